#!/bin/bash
# usage: equiv_rtl.sh TOP WORK GOLDEN.sv CANDIDATE.sv SHARED.sv...
# A module before and after a change that should keep its behaviour: each side is
# synthesized alone with the same settings, and the netlists are compared register
# by register from the first cycle. EQUIV_LIBS, EQUIV_CLOCKS and EQUIV_BUDGET come
# from the environment.
set -euo pipefail

top=$1
work=$(realpath -m "$2")
golden=$(realpath "$3")
candidate=$(realpath "$4")
shift 4
shared=()
for file in "$@"; do
  shared+=("$(realpath "$file")")
done
script=$(realpath tools/equiv_rtl.tcl)

rm -rf "$work"
mkdir -p "$work/in"
for side in golden candidate; do
  source_file=${!side}
  gatesyn "$script" "$top" "$work/in/$side.v" "${shared[@]}" "$source_file" \
    > "$work/$side.log" 2>&1 || { tail -20 "$work/$side.log"; exit 1; }
done

lib_list=""
for lib in $EQUIV_LIBS; do
  lib_list+="'$lib', "
done
clocks=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
cat > "$work/rtl.yaml" <<JOB
input_paths:
  - 'in/golden.v'
  - 'in/candidate.v'
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${lib_list%, }]
registers: paired
clock: [$clocks]
budget_wall_s: $EQUIV_BUDGET
threads: ${THREADS:-4}
report_json: rtl.json
JOB

cd "$work"
status=0
eqcheck --config rtl.yaml > rtl.log 2>&1 || status=$?
grep -h 'Verdict' rtl.log | cut -c1-400
if [ $status -ne 0 ]; then
  echo "$top: not shown equivalent (exit $status)"
  exit 1
fi
echo "$top: equivalent"
