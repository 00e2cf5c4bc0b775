#!/usr/bin/env bash
# Four-state reset check in Poppy
# tools/reset_xcheck.sh [RTL_FILE_LIST | NETLIST.v]
set -uo pipefail

build=${CHECK_BUILD:-build/checks}/reset_xcheck
icg_model=${ICG_MODEL:-tb/models/ICGx1_ASAP7_75t_R.sv}
seed=${SEED:-1}
mkdir -p "$build"

design=${1:-rtl/files.f}
for input in "$design" "$icg_model" tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v; do
    if [[ ! -r $input ]]; then
        echo "reset_xcheck: FAIL, cannot read $input"
        exit 1
    fi
done

# An RTL file list, or a netlist with the kit's cell models and no timing
if [[ $design == *.v ]]; then
    python3 scripts/scan_shift.py models "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$build/cells.v" || exit 1
    sources=("$design" "$build/cells.v" -nospecify)
else
    sources=(-f "$design" "$icg_model")
fi

# Registers start at X, which is Poppy's default in four states
echo "reset_xcheck: simulating $design from X, seed $seed"
poppy sim "${sources[@]}" tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
    scripts/reset_xcheck_tb.sv --top reset_xcheck_tb --seed "$seed" --threads 2 \
    > "$build/sim.log" 2>&1
status=$?
grep '^reset_xcheck:' "$build/sim.log"

# Pass only on a clean exit that printed the testbench's own verdict
if [[ $status -ne 0 ]] || ! grep -q '^reset_xcheck: PASS' "$build/sim.log"; then
    tail -n 20 "$build/sim.log" | grep -v '^reset_xcheck:'
    echo "reset_xcheck: FAIL (simulator exit $status, log $build/sim.log)"
    exit 1
fi
