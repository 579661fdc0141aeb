#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/unit/front_end}
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_end_tb -Mdir "$out/obj" -o front_end_tb \
  tests/unit/front_end_tb.sv \
  rtl/front_end.sv rtl/input_unit.sv rtl/record_queue.sv rtl/block_queue.sv \
  rtl/displacement_decoder.sv rtl/minmax_tree.sv rtl/node_reduction.sv rtl/node_scheduler.sv \
  rtl/sram_64x256.sv rtl/models/fakeram7_64x256.v > "$out/build.log"

failures=0

run() {
  local scenario=$1
  local seed=$2
  shift 2
  local directory="$out/${scenario}_${seed}"
  python3 tests/unit/front_end_vectors.py "$scenario" --seed "$seed" --out "$directory" --model > "$directory.vectors.log"
  if "$out/obj/front_end_tb" +dir="$directory" +seed="$seed" "$@" > "$directory.log" 2>&1 \
      && grep -q "^PASS" "$directory.log"; then
    echo "pass  $scenario seed $seed $*"
  else
    echo "FAIL  $scenario seed $seed $*"
    failures=$((failures + 1))
  fi
  grep -E "^(jobs|cycles|held|worst)" "$directory.log" | sed 's/^/      /'
}

run directed 1
run directed 2 +job_stall=50 +group_stall=50 +slot_delay=40
run latency 1 +max_latency=18
run level5 1 +max_period=256
run mixed 1 +max_period=256
run full 1 +release_hold=3000 +expect_full=1 +timeout=5000
for seed in 1 2 3 4; do
  run malformed "$seed" +job_stall=30 +group_stall=30
  run random "$seed" +job_stall=40 +group_stall=40 +slot_delay=30 +release_delay=60
done
run malformed 5 +job_interval=1 +slot_delay=1 +release_delay=1
run random 5 +job_interval=1 +slot_delay=1 +release_delay=1
run random 6 +hold_at=300 +hold_cycles=150
run level5 2 +hold_at=300 +hold_cycles=100
run mixed 2 +hold_at=500 +hold_cycles=100 +job_stall=30

echo "$failures failed"
[ "$failures" -eq 0 ]
