#!/bin/sh
# Lint the window unit and run its testbench with Verilator. The banks come from
# BANKS (a behavioural stand-in until rxfec_banks lands).
set -e
cd "$(dirname "$0")/../.."
BANKS=${BANKS:-build/window/rxfec_banks_standin.sv}
OUT=build/window/bench
mkdir -p "$OUT"
test -f "$BANKS" || { echo "missing banks model $BANKS"; exit 1; }

UNIT="rtl/rxfec_code_pkg.sv rtl/rxfec_pkg.sv rtl/rxfec_window_pkg.sv rtl/rxfec_clock_gate.sv
      rtl/rxfec_gf_log.sv rtl/rxfec_decoder.sv rtl/rxfec_sram_512x32.sv rtl/rxfec_syndrome_ram.sv
      rtl/rxfec_update.sv rtl/rxfec_retire.sv rtl/rxfec_scheduler.sv rtl/rxfec_window.sv"
MODELS="tests/stream/cell_models.sv tests/window/sram_2p_model.sv"

for top in rxfec_sram_512x32 rxfec_syndrome_ram rxfec_update rxfec_retire rxfec_scheduler rxfec_window; do
  verilator --lint-only -Wall tests/window/lint.vlt $MODELS $UNIT "$BANKS" --top-module $top \
    -Wno-DECLFILENAME -Wno-MULTITOP 2>&1 | grep -v "RM_IHPSG13\|sg13g2_slgcp" | grep "%" && exit 1 || true
done

verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module window_bench -Mdir "$OUT/obj" -o window_bench \
  $MODELS $UNIT "$BANKS" tests/window/window_bench.sv > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/obj/window_bench" +verilator+quiet | grep -v "Verilog \$finish" | tee "$OUT/run.log"
tail -1 "$OUT/run.log" | grep -q " 0 failed"
