#!/bin/sh
# Builds the partition unit testbench with Verilator and runs every test mode once.
set -e
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/part_rtl/unit}
THREADS=${THREADS:-3}

verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tmr_part_unit_tb -Mdir "$OUT" -o tmr_part_unit_tb \
  rtl/tmr_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv \
  rtl/models/fakeram_32x46.v rtl/models/fakeram7_64x28.v rtl/models/fakeram7_128x64.v \
  rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v \
  rtl/tmr_clock_gate.sv rtl/tmr_sram_32x46.sv rtl/tmr_sram_64x56.sv rtl/tmr_sram_128x64.sv \
  rtl/tmr_sram_256x64.sv rtl/tmr_rf_64x64.sv rtl/tmr_lzc.sv rtl/tmr_heap_stage.sv \
  rtl/tmr_handle_state.sv rtl/tmr_part_ctrl.sv rtl/tmr_part.sv tests/unit/tmr_part_unit_tb.sv \
  > "$OUT.build.log"

status=0
for test in random ties reset wide near; do
  result=$("$OUT/tmr_part_unit_tb" +test=$test +seed=1 +slots=40000 | grep -E "BENCH|Assertion" | head -1)
  echo "test=$test: $result"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
