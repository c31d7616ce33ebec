#!/bin/bash
# ============================================================================
# prove.sh  Reference with gatesyn, then an eqcheck proof
# ============================================================================
# Arguments come from make in the environment:
#   PROVE_TOP PROVE_RTL PROVE_NETLIST PROVE_WORK PROVE_HINTS PROVE_LIBS
#   PROVE_CLOCKS PROVE_CONSTANTS PROVE_REMOVE_PORTS PROVE_BUDGET THREADS
set -euo pipefail

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
mkdir -p "$PROVE_WORK"
work=$(realpath "$PROVE_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$PROVE_NETLIST" "$work/in/netlist.v"

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------
lib_args=()
for lib in $PROVE_LIBS; do
    lib_args+=(--lib "$lib")
done
port_args=()
for port in $PROVE_REMOVE_PORTS; do
    port_args+=(--remove-port "$port")
done
gatesyn ref --top "$PROVE_TOP" "${lib_args[@]}" "${port_args[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $PROVE_RTL \
    > "$work/reference.log" 2>&1 || { tail -n 30 "$work/reference.log"; exit 1; }

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------
quote_list() {
    local out=""
    for item in "$@"; do
        out+="${out:+, }'$item'"
    done
    printf '%s' "$out"
}
libs=$(quote_list $(for lib in $PROVE_LIBS; do realpath "$lib"; done))
clocks=$(quote_list $PROVE_CLOCKS)
template=$(dirname "$0")/equiv_job.yaml.in
sed -e "s|@TOP@|$PROVE_TOP|g" \
    -e "s|@LIBS@|$libs|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$PROVE_CONSTANTS|" \
    -e "s|@HINTS@|$(realpath "$PROVE_HINTS")|" \
    -e "s|@BUDGET@|$PROVE_BUDGET|" \
    -e "s|@THREADS@|$THREADS|" \
    -e '/^# /d' "$template" > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof: only exit 0 passes
# ----------------------------------------------------------------------------
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
tail -n 5 run.log
exit $status
