#!/bin/sh
# Four-state reset simulation of a gate-level netlist with Icarus Verilog
set -e
cd "$(dirname "$0")/../.."
NETLIST=${NETLIST:-build/rxfec/1_synth.v}
OUT=build/gates/xprop_$(basename "$NETLIST" .v)${FAULT:+_fault}
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$OUT"
for file in "$NETLIST" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"; do
  test -f "$file" || { echo "XPROP FAIL missing $file"; exit 1; }
done

python3 tests/gates/icarus_cells.py "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "$OUT/cells.v"

# Twelve frames with line errors, of which the first is left off
python3 -m model --frames 12 --ber 1e-3 --seed 5 --skip-frames 1 --out "$OUT/line.hex"

# With FAULT=1 the reset of the lock_lost interrupt bit is tied off, which
# the check must find.
if [ "$FAULT" = 1 ]; then
  python3 tests/gates/netlist_fault.py "$NETLIST" "$OUT/netlist_fault.v" \
    "${FAULT_INSTANCE:-u_regs.irq_status[0]\$_DFF_PN0_}" RESET_B "1'b1"
  NETLIST="$OUT/netlist_fault.v"
fi

iverilog -g2012 -DFUNCTIONAL -o "$OUT/xprop_bench.vvp" -s xprop_bench \
  "$OUT/cells.v" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$NETLIST" tests/gates/xprop_bench.sv > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }
vvp -n "$OUT/xprop_bench.vvp" +line="$OUT/line.hex" | tee "$OUT/run.log"
grep -q "^XPROP PASS$" "$OUT/run.log" && ! grep -q "XPROP FAIL" "$OUT/run.log"
