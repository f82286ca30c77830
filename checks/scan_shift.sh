#!/bin/bash
set -u
run=$1
tile=$2
top=${3:-}
script=checks/scan_shift.py

for netlist in "$tile" $top; do
    if [ ! -f "$netlist" ]; then
        echo "scan shift: no netlist $netlist" >&2
        exit 1
    fi
done
rm -rf "$run"
mkdir -p "$run"

# NETLIST TRACE
tile_module=$SCAN_SHIFT_TILE_MODULE
top_module=$SCAN_SHIFT_TOP_MODULE
python3 $script trace "$tile" $tile_module "$run/$tile_module.json" "$run/plusargs" > "$run/trace.log" || exit 1
level=$tile_module
core_chains=4
sources=("$tile")
defines=()
for define in ${SCAN_SHIFT_DEFINES:-}; do
    defines+=("${SCAN_SHIFT_DEFINE}$define")
done
if [ -n "$top" ]; then
    python3 $script trace "$top" $top_module "$run/$top_module.json" "$run/plusargs" --tile "$run/$tile_module.json" \
        >> "$run/trace.log" || exit 1
    level=$top_module
    core_chains=15
    sources=("$SCAN_SHIFT_SRAM" "$tile" "$top")
    defines+=("${SCAN_SHIFT_DEFINE}SCAN_SHIFT_TOP")
fi

# SIMULATION
libraries=()
while read -r file; do
    libraries+=($SCAN_SHIFT_LIBRARY "$file")
done < "$SCAN_SHIFT_CELL_LIST"
start=$SECONDS
status=0
taskset -c "$SCAN_SHIFT_CPUS" timeout "$SCAN_SHIFT_TIME_LIMIT" $SCAN_SHIFT_SIM "${libraries[@]}" "${sources[@]}" \
    "$SCAN_SHIFT_TB" "${defines[@]}" $(cat "$run/plusargs") "+seed=$SCAN_SHIFT_SEED" \
    > "$run/simulation.log" 2>&1 || status=$?

# RESULT
python3 $script judge "$run/$level.json" "$run/simulation.log" "$run/report.txt" --core-chains $core_chains \
    --balance "$SCAN_SHIFT_BALANCE" --status $status --seconds $((SECONDS - start))
