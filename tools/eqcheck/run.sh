#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/eqcheck/run.sh LEVEL NETLIST NAME [THREADS]" >&2
  exit 2
fi
level=$1
netlist=$2
name=$3
threads=${4:-4}

# Read the RTL from RTL_DIR and work in build/BUILD_NAME, by default rtl and the level
rtl_dir=${RTL_DIR:-rtl}
build_name=${BUILD_NAME:-$level}

# Work in the real folder, inputs one folder below
# The checker refuses paths through a symbolic link and inputs in its working folder.
work=$(readlink -f build)/$build_name/eq-$name
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: $netlist against the RTL of $level in $rtl_dir, in $work"

# Collect the slow corner libraries
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeregfile_128x64.lib")

# Pick the clocks and boxes of the level
boxes=()
case $level in
  are_slice)
    clocks="core_clk, d2d0_clk, d2d1_clk, d2d2_clk, d2d3_clk" ;;
  are_requant)
    clocks="core_clk" ;;
  are_top)
    clocks="core_clk, d2d0_clk, d2d1_clk, d2d2_clk, d2d3_clk, ring_clk"
    boxes=(--blackbox are_slice --blackbox are_requant) ;;
  *)
    echo "equivalence: unknown level $level" >&2
    exit 2 ;;
esac

# Write the reference without its scan outputs
sources=("$rtl_dir/are_pkg.sv")
for file in "$rtl_dir"/are_*.sv; do
  [ "$file" = "$rtl_dir/are_pkg.sv" ] || sources+=("$file")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
echo "equivalence: writing the reference"
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 2; }

# Copy the netlist without its scan outputs
# Stitched chains drive scan_out, which the RTL ties low, so the port becomes a plain wire here.
python3 - "$netlist" "$work/in/net.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + top + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
ports = [port for port in ports if port != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput(\s+(?:wire\s+)?\[\d+:\d+\]\s+scan_out\s*;)", r"wire\1", text, count=1)
open(target, "w").write(text)
EOF

# Take the synthesis stages as hints
stages=build/$build_name/synth/stages
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# Keep the glitch rule where there is one clock
# With several clocks it refuses every crossing, so it is off and crossings are left to sign-off.
control=""
case $clocks in
  *,*) control="control_rule: off" ;;
esac

# Write the job
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
$control
constants: {scan_en: 0}
$hints
threads: $threads
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
EOF

# Run the check; only a proof passes
echo "equivalence: running the checker"
status=0
(cd "$work" && eqcheck --config job.yaml > stdout.txt 2>&1) || status=$?
grep "Verdict" "$work/stdout.txt" || tail -5 "$work/stdout.txt"
if [ $status -ne 0 ]; then
  echo "equivalence: $level ($name) FAILED with exit $status" >&2
  exit 1
fi
echo "equivalence: $level ($name) passed"
