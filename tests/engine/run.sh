#!/bin/bash
# Filter engine unit test: lint, parse, simulate against the reference model
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/engine}
seeds=${SEEDS:-"1 2 3"}
segments=${SEGMENTS:-4000}
mkdir -p "$build"
cd "$repo"

rtl="rtl/dbf_pkg.sv rtl/clock_gate.sv rtl/beta_table.sv rtl/tc_table.sv rtl/chroma_qp_table.sv"
rtl="$rtl rtl/edge_params.sv rtl/luma_decision.sv rtl/luma_filter.sv rtl/chroma_filter.sv rtl/filter_engine.sv"
bench="tb/models/ICGx1_ASAP7_75t_R.sv tests/engine/segment_model.sv tests/engine/filter_engine_tb.sv"
failed=0

echo "engine: lint"
if ! verilator --lint-only -Wall -Irtl tests/engine/lint.vlt $rtl tb/models/ICGx1_ASAP7_75t_R.sv \
     --top-module filter_engine; then
  echo "engine: lint FAILED"
  failed=1
fi

echo "engine: parse with read_slang"
if ! yosys -q -p "read_slang $rtl tb/models/ICGx1_ASAP7_75t_R.sv --top filter_engine" > "$build/parse.log" 2>&1; then
  cat "$build/parse.log"
  echo "engine: parse FAILED"
  failed=1
fi

echo "engine: build testbench"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Irtl $rtl $bench \
     --top-module filter_engine_tb -Mdir "$build/obj" -o filter_engine_tb > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "engine: build FAILED"
  exit 1
fi

for seed in $seeds; do
  echo "engine: seed $seed, $segments segments"
  "$build/obj/filter_engine_tb" +verilator+seed+$seed +segments=$segments > "$build/seed_$seed.log" 2>&1
  status=$?
  grep "filter_engine_tb: \(PASS\|passes\|bS\|tag\|chroma step\)" "$build/seed_$seed.log"
  if [ $status -ne 0 ] || ! grep -q "PASS [0-9]* FAIL 0" "$build/seed_$seed.log"; then
    echo "engine: seed $seed FAILED"
    failed=1
  fi
done

# Both inputs valid in one cycle must fail the run
echo "engine: collision of the two inputs"
if "$build/obj/filter_engine_tb" +collide > "$build/collide.log" 2>&1; then
  echo "engine: collision not detected, FAILED"
  failed=1
elif grep -q "valid in one cycle" "$build/collide.log"; then
  echo "engine: collision stopped the run by the assertion"
else
  tail -5 "$build/collide.log"
  echo "engine: collision run failed for another reason, FAILED"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "engine: FAIL"
  exit 1
fi
echo "engine: PASS"
