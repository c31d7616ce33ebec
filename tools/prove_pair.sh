#!/bin/bash
# ============================================================================
# prove_pair.sh  eqcheck proof of one netlist against another
# ============================================================================
# Arguments come from make in the environment:
#   PAIR_TOP PAIR_GOLDEN PAIR_CANDIDATE PAIR_LIBS PAIR_CLOCKS PAIR_WORK
#   PAIR_BUDGET THREADS
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
mkdir -p "$PAIR_WORK"
work=$(realpath "$PAIR_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$PAIR_GOLDEN" "$work/in/golden.v"
cp "$PAIR_CANDIDATE" "$work/in/candidate.v"

lib_args=()
for lib in $PAIR_LIBS; do
    lib_args+=(--lib "$(realpath "$lib")")
done
clock_args=()
for clock in $PAIR_CLOCKS; do
    clock_args+=(--clock "$clock")
done

# Register by register, from the first frame
cd "$work"
start=$(date +%s)
status=0
eqcheck in/golden.v in/candidate.v --top "$PAIR_TOP" "${lib_args[@]}" "${clock_args[@]}" \
    --paired --threads "$THREADS" --wall "$PAIR_BUDGET" \
    --report report.json --log eqcheck.log > run.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
tail -n 5 run.log
exit $status
