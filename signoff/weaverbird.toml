include = ["signoff/weaverbird.limits.toml", "signoff/common.toml"]
design = "design.json"

# 165 MHz grade; the layout is built at this period
[vars]
core_period = "6.0605"
