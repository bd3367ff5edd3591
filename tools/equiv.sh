#!/bin/sh
set -e
[ $# -ge 4 ] || { echo "usage: $0 WORK NETLIST STAGES RTL..." >&2; exit 5; }

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}

work=$1
netlist=$2
stages=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"

# The proof refuses links and inputs beside its job, so the inputs are copied
# one folder below the real work folder.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/weaverbird.v"
cp -r "$stages" "$work/in/stages"

"$synth" ref --top weaverbird --all-boxes $(for lib in $libs; do echo --lib $lib; done) \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@"

# an x in the reference may take any value only where the RTL leaves it open
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# With scan inserted the proof compares the functional mode, and the scan
# simulation covers the test modes. The pads are boxes to the proof, so a
# constant on the scan_en port does not pass through its pad: in both designs
# the pad's output is cut and tied to 0, since the RTL's clock gates read it too.
tie_scan_enable() {
    python3 - "$1" <<'TIE' || { echo "equiv: no net on the scan_en pad in $1" >&2; exit 5; }
import re, sys
path = sys.argv[1]
text = open(path).read()
pad = re.search(r"u_pad_scan_en\s*\((.*?)\);", text, re.S)
if not pad:
    sys.exit(1)
net = re.search(r"\.p2c\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pad.group(1))
if not net:
    sys.exit(0 if re.search(r"\.p2c\s*\(\s*\)", pad.group(1)) else 1)
body = pad.group(1).replace(net.group(0), ".p2c()")
text = text[:pad.start(1)] + body + text[pad.end(1):]
name = net.group(1).strip()
if name.startswith("\\"):
    name += " "
module = re.search(r"module\s+weaverbird\b.*?endmodule", text, re.S)
end = module.end() - len("endmodule")
text = text[:end] + f" assign {name} = 1'b0;\n" + text[end:]
open(path, "w").write(text)
TIE
}

constants=""
if grep -q "sg13g2_sdfrbp" "$work/in/weaverbird.v"; then
    tie_scan_enable "$work/in/weaverbird.v"
    tie_scan_enable "$work/in/reference.v"
    constants="constants: {scan_en: 0, test_mode: 0}
"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/weaverbird.v', 'in/reference.v.boxes']
verilog_design1_top: 'weaverbird'
verilog_design2_top: 'weaverbird'
liberty_files: [$(echo $libs | sed 's/ /, /g')]
mode: replace
reset: {rst_n: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, afe_clk, spi_clk]
control_rule: off
hints: ['in/stages']
threads: 4
${constants}budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$(realpath "$work")"
"$equiv" --config job.yaml
