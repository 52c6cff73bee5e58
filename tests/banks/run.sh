#!/bin/sh
# Lint the bank RTL and run the unit testbench; prints "N passed, M failed" last
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/banks/${BANKS_WORK:-tb}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$work"
cd "$root"

# BANKS_RTL points at another copy of the RTL, for example a deliberately broken one
src=${BANKS_RTL:-rtl}
rtl="$src/rxfec_code_pkg.sv $src/rxfec_bank_pkg.sv $src/rxfec_clock_gate.sv $src/rxfec_sram_1024x64.sv
  $src/rxfec_bank.sv $src/rxfec_result_queue.sv $src/rxfec_flip_buffer.sv $src/rxfec_writeback.sv
  $src/rxfec_column_pass.sv $src/rxfec_banks.sv"
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# The library models carry timing blocks and a timescale that Verilator ignores
lint_ok=1
if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale-override 1ns/1ps tests/banks/lint.vlt \
    $rtl $models --top-module rxfec_banks > "$work/lint.log" 2>&1; then
  lint_ok=0
  cat "$work/lint.log"
fi

if ! verilator --binary --timing --assert -j ${VERILATOR_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale-override 1ns/1ps +define+FUNCTIONAL -Mdir "$work/obj" \
    $rtl $models ${BANKS_TB:-tests/banks/banks_tb.sv} --top-module banks_tb > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$work/obj/Vbanks_tb" > "$work/sim.log" 2>&1
status=$?
grep -v "^- " "$work/sim.log" | grep -v "^$" | grep -v "passed, .* failed" 
summary=$(grep "passed, .* failed" "$work/sim.log" | tail -1)
passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed.*/\1/p')
failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) failed$/\1/p')
passed=${passed:-0}
failed=${failed:-1}
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "simulation ended with status $status"
  failed=$((failed + 1))
fi

# Result queue on its own, filled to its last place
if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale-override 1ns/1ps +define+FUNCTIONAL -Mdir "$work/queue_obj" \
    $src/rxfec_clock_gate.sv $src/rxfec_result_queue.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    tests/banks/queue_tb.sv --top-module queue_tb > "$work/queue_build.log" 2>&1; then
  "$work/queue_obj/Vqueue_tb" > "$work/queue_sim.log" 2>&1
  grep "^PASS\|^FAIL\|^mismatch" "$work/queue_sim.log"
  queue_summary=$(grep "passed, .* failed" "$work/queue_sim.log" | tail -1)
  queue_passed=$(echo "$queue_summary" | sed -n 's/^\([0-9]*\) passed.*/\1/p')
  queue_failed=$(echo "$queue_summary" | sed -n 's/.* \([0-9]*\) failed$/\1/p')
  passed=$((passed + ${queue_passed:-0}))
  failed=$((failed + ${queue_failed:-1}))
else
  tail -20 "$work/queue_build.log"
  echo "FAIL queue bench build"
  failed=$((failed + 1))
fi

if [ "$lint_ok" -eq 1 ]; then
  passed=$((passed + 1))
else
  echo "FAIL lint"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
