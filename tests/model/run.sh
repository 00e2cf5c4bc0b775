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
