#!/bin/sh
# Reference model self-test
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/model_selftest}
mkdir -p "$build"

echo "model: building the self-test in $build"
verilator --binary --timing -j 2 -Wno-fatal --Mdir "$build" --top-module model_selftest \
  "$root/model/hevc_deblock_pkg.sv" "$root/tests/model/model_selftest.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "model: build failed"; exit 1; }

echo "model: running"
"$build/Vmodel_selftest" | tee "$build/run.log"
grep -q "MODEL PASS" "$build/run.log"

echo "model: building the picture order self-test in $build/order"
verilator --binary --timing -j 2 -Wno-fatal --Mdir "$build/order" --top-module order_selftest \
  "$root/model/hevc_deblock_pkg.sv" "$root/model/stitch_model.sv" "$root/tests/model/order_selftest.sv" \
  > "$build/order_build.log" 2>&1 \
  || { tail -20 "$build/order_build.log"; echo "model: picture order build failed"; exit 1; }

echo "model: running the picture order self-test"
"$build/order/Vorder_selftest" | tee "$build/order_run.log"
grep -q "ORDER PASS" "$build/order_run.log"
