#!/bin/sh
# Equivalence of a netlist with the RTL (tools/eqcheck.sh TOP NETLIST STAGES WORK RTL_FILES..)
set -eu

top=$1
netlist=$2
stages=$3
shift 3
rm -rf "$1"
mkdir -p "$1/in"
# eqcheck refuses paths through links (build/ is one) and inputs in its own folder.
work=$(realpath "$1")
shift

libraries=""
for file in $SLOW_LIBERTY; do
  libraries="$libraries'$(realpath "$file")', "
done

# Reference
# scan_out is tied low in the RTL and carries the chains in the layout, so it
# is compared in neither. scan_en is held low in the job below.
"${SYNTH:-gatesyn}" ref --top "$top" $(for file in $SLOW_LIBERTY; do echo --lib "$file"; done) \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
# Values that the RTL leaves open (unique case, a default of x) may take any
# value in the netlist, which the job must then allow.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" > "$work/open_values.txt"; then
  golden_x=dont_care
  echo "eqcheck.sh: the RTL leaves these values open, and the netlist may take any value there:"
  cat "$work/open_values.txt"
fi
if grep -E '^z ' "$work/in/ref.findings"; then
  echo "eqcheck.sh: the RTL holds a three-state value" >&2
  exit 1
fi

# Netlist without scan_out
python3 - "$top" "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

top, netlist, output = sys.argv[1:4]
text = open(netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"eqcheck.sh: the netlist has no module {top}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck.sh: the netlist has no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("eqcheck.sh: no single declaration of scan_out")
open(output, "w").write(text)
EOF

cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "eqcheck exit $status (0 is equivalent) in $work"
exit $status
