#!/bin/sh
# Build and run the write-back path unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/back/writeback}
mkdir -p "$build"

echo "building in $build"
verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM --assert -O2 -j 2 \
  --timescale 1ns/1ps --top-module writeback_path_tb -Mdir "$build" -o writeback_path_tb \
  "$root/rtl/dbf_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/transpose_half.sv" "$root/rtl/transpose_buffer.sv" "$root/rtl/crossing_control.sv" \
  "$root/rtl/writeback_queue.sv" "$root/rtl/packer.sv" "$root/rtl/writeback_path.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tests/writeback/writeback_path_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo FAIL; exit 1; }

status=0
run() {
  echo "run: $*"
  if ! "$build/writeback_path_tb" "$@" > "$build/run.log" 2>&1; then
    cat "$build/run.log"
    echo "FAIL: $*"
    return 1
  fi
  cat "$build/run.log"
  grep -q '^PASS$' "$build/run.log" || { echo "FAIL: $*"; return 1; }
}

# Random traffic at three ready patterns and seeds, then a reset in mid-traffic
run +seed=1 +ready=0 +jobs=600 || status=1
run +seed=2 +ready=1 +jobs=600 || status=1
run +seed=3 +ready=2 +jobs=600 || status=1
run +seed=4 +ready=1 +jobs=600 +reset || status=1

# A write over a pending half must trip the assertion
echo "run: +seed=5 +provoke (must fail on the overwrite assertion)"
if "$build/writeback_path_tb" +seed=5 +provoke +jobs=600 > "$build/provoke.log" 2>&1 \
   && ! grep -q "crossing passes are pending" "$build/provoke.log"; then
  tail -n 5 "$build/provoke.log"
  echo "FAIL: the overwrite went unnoticed"
  status=1
else
  grep -m 1 "crossing passes are pending" "$build/provoke.log" || { tail -n 5 "$build/provoke.log"; echo "FAIL: stopped for another reason"; status=1; }
fi

if [ $status -eq 0 ]; then echo "PASS"; else echo "FAIL"; fi
exit $status
