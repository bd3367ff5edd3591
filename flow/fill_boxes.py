import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
layers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
count = 0
with open(sys.argv[2], "w") as out:
    for number, name in layers.items():
        for shape in top.shapes(layout.layer(number, 22)).each():
            box = shape.bbox()
            out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
if count == 0:
    raise SystemExit("fill boxes: no metal fill in the GDS")
print(f"fill boxes: {count}")
