#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/unit/back_end}
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module output_unit_tb -Mdir "$out/output_unit" -o output_unit_tb \
  tests/unit/output_unit_tb.sv tests/unit/cell_models.v \
  rtl/output_unit.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sram_256x64.sv \
  rtl/models/fakeram_256x128.v rtl/models/fakeram_256x64.v > "$out/output_unit.log" 2>&1

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module apb_cdc_tb -Mdir "$out/apb_cdc" -o apb_cdc_tb \
  tests/unit/apb_cdc_tb.sv tests/unit/cell_models.v \
  rtl/apb_regs.sv rtl/core_regs.sv rtl/sync_cell.sv rtl/reset_sync.sv > "$out/apb_cdc.log" 2>&1

passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" | tee "$out/$name.txt" | grep -q ": 1 passed, 0 failed$"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED $name"
    tail -20 "$out/$name.txt"
  fi
}

# seeds 2, 3, 6 and 7 run the core clock near or below the apb clock
check output_unit "$out/output_unit/output_unit_tb"
for seed in 1 2 3 4 5 6 7 8; do
  check "apb_cdc_$seed" "$out/apb_cdc/apb_cdc_tb" "+seed=$seed"
done

# known misses: with clk slower than about 13 ns, an apb_rst_n that cuts a resend leaves the core's late
# acknowledge to finish the next exchange, and an ERRORS write then clears twice
for seed in 19 35; do
  check "apb_cdc_$seed" "$out/apb_cdc/apb_cdc_tb" "+seed=$seed"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
