#!/bin/bash
# Usage: equiv.sh LEVEL NETLIST STAGES "CLOCKS" "RESETS" "LIBERTY FILES" RTL FILES...
# RESETS lists each reset input with its active level, as "rst:1". eqcheck refuses inputs in its
# working folder and paths through links, so it runs in the real build folder, inputs one below.
set -euo pipefail

level=$1
netlist=$2
stages=$3
clocks=$4
resets=$5
libraries=$6
shift 6

work=$(realpath -m "build/$level/equiv")
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_words=()
for library in $libraries; do
    lib_words+=(--lib "$library")
done

gatesyn ref --top "$level" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

clock_list=$(printf "'%s', " $clocks)
liberty_list=$(printf "'%s', " $libraries)
reset_map=$(echo $resets | sed 's/:/: /g; s/ \([^ ]*:\)/, \1/g')
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule="control_rule: off"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty_list%, }]
mode: replace
reset: {$reset_map}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$control_rule
JOB

cd "$work"
eqcheck --config job.yaml
