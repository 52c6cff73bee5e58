#!/bin/sh
# Lint the window unit and run its testbench with Verilator
set -e
cd "$(dirname "$0")/../.."
OUT=build/window/bench
SRAM="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$OUT"
test -f "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" || { echo "missing SRAM models under $SRAM"; exit 1; }

UNIT="rtl/rxfec_code_pkg.sv rtl/rxfec_pkg.sv rtl/rxfec_stream_pkg.sv rtl/rxfec_window_pkg.sv rtl/rxfec_clock_gate.sv
      rtl/rxfec_gf_log.sv rtl/rxfec_decoder.sv rtl/rxfec_sram_512x32.sv rtl/rxfec_syndrome_ram.sv
      rtl/rxfec_update.sv rtl/rxfec_retire.sv rtl/rxfec_scheduler.sv rtl/rxfec_window.sv"
BANKS="rtl/rxfec_bank_pkg.sv rtl/rxfec_sram_1024x64.sv rtl/rxfec_bank.sv rtl/rxfec_result_queue.sv
       rtl/rxfec_flip_buffer.sv rtl/rxfec_writeback.sv rtl/rxfec_column_pass.sv rtl/rxfec_banks.sv"
MODELS="tests/stream/cell_models.sv tests/window/sram_2p_model.sv
        $SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
FLAGS="--timescale-override 1ns/1ps +define+FUNCTIONAL -Wno-SPECIFYIGN"

for top in rxfec_sram_512x32 rxfec_syndrome_ram rxfec_update rxfec_retire rxfec_scheduler rxfec_window; do
  verilator --lint-only -Wall $FLAGS tests/window/lint.vlt $MODELS $UNIT $BANKS --top-module $top \
    -Wno-DECLFILENAME -Wno-MULTITOP 2>&1 | grep "%" && exit 1 || true
done

verilator --binary --timing -j ${VERILATOR_JOBS:-4} --build-jobs ${VERILATOR_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style $FLAGS \
  --top-module window_bench -Mdir "$OUT/obj" -o window_bench \
  $MODELS $UNIT $BANKS tests/window/window_bench.sv > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/obj/window_bench" +verilator+quiet | grep -v "Verilog \$finish" | tee "$OUT/run.log"
tail -1 "$OUT/run.log" | grep -q " 0 failed"
