#!/usr/bin/env bash
# Equivalence of a stage's netlist against the RTL, with eqcheck
# Usage: tools/equiv.sh NETLIST.v WORK_FOLDER, with DESIGN naming another design description than design.json
# eqcheck refuses paths through links and inputs in its own folder, so the work folder is resolved
# and the inputs go one folder below it. The scan outputs are taken off both sides and scan_en is
# held low, as the chains are compared in functional mode only.
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
libs=$PLATFORM_DIR/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}")
macro_libs=()
for macro in $MACROS; do
  macro_libs+=(--lib "$libs/$macro.lib")
done

gatesyn ref --top alf_top --lib "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "${macro_libs[@]}" \
  --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" $rtl

python3 - "$netlist" "$work/in/net.v" <<'STRIP'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"^(\s*)output\s+\[15:0\]\s*scan_out\s*;", r"\1wire [15:0] scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + rest)
STRIP

liberty=$(ls "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz \
  "$libs"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib \
  $(for macro in $MACROS; do echo "$libs/$macro.lib"; done) | sed "s/.*/'&'/" | paste -sd, -)

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'alf_top'
verilog_design2_top: 'alf_top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
budget_wall_s: 1200
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml | tee verdict.txt | tail -3
