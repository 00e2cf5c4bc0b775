#!/usr/bin/env bash
# Scan shift simulation in Poppy
# tools/scan_shift.sh [NETLIST]
set -uo pipefail

netlist=${1:-build/flow/final.v}
build=${CHECK_BUILD:-build/checks}/scan_shift
seed=${SEED:-1}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

for input in "$netlist" tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v; do
    if [[ ! -r $input ]]; then
        echo "scan_shift: FAIL, cannot read $input"
        exit 1
    fi
done

# Trace the chains and make the run-time cell models
python3 scripts/scan_shift.py trace "$netlist" "$build/scan_chains.svh" || exit 1
python3 scripts/scan_shift.py models "$cell_models" "$build/cells.v" || exit 1

# Shift from X with the cells' functional models
echo "scan_shift: simulating $netlist, seed $seed"
poppy sim "$netlist" "$build/cells.v" tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
    scripts/scan_shift_tb.sv -I "$build" -nospecify --top scan_shift_tb --seed "$seed" --threads 2 \
    > "$build/sim.log" 2>&1
status=$?
grep '^scan_shift:' "$build/sim.log"

# Pass only on a clean exit that printed the testbench's own verdict
if [[ $status -ne 0 ]] || ! grep -q '^scan_shift: PASS' "$build/sim.log"; then
    grep -v '^scan_shift:' "$build/sim.log" | tail -n 20
    echo "scan_shift: FAIL (simulator exit $status, log $build/sim.log)"
    exit 1
fi
