#!/bin/sh
# Scan shift simulation through every chain of a stitched netlist, with Icarus Verilog
set -e
cd "$(dirname "$0")/../.."
NETLIST=${NETLIST:-build/rxfec/4_place.v}
OUT=build/gates/scan_$(basename "$NETLIST" .v)${FAULT:+_$FAULT}
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$OUT"
for file in "$NETLIST" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"; do
  test -f "$file" || { echo "SCAN FAIL missing $file"; exit 1; }
done

python3 tests/gates/icarus_cells.py "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "$OUT/cells.v"
python3 tests/gates/scan_chains.py "$NETLIST" "$OUT/cells.v" "$OUT/chains.txt" > "$OUT/chains.log" \
  || { cat "$OUT/chains.log"; exit 1; }
cat "$OUT/chains.log"

# FAULT=scan_en holds scan_en low. FAULT=flop ties the scan enable of the
# middle flip-flop of chain 5 low, on a copy of the netlist that the chain
# trace still accepts. FAULT=clock moves the middle flip-flop of the first
# chain outside clk_core onto clk_core, which the trace must refuse.
BENCH_ARGS=""
case "$FAULT" in
  "") ;;
  scan_en) BENCH_ARGS="+scan_enable_low" ;;
  flop)
    victim=$(awk '$1 == 5 { flops[n++] = $3 } END { print flops[int(n / 2)] }' "$OUT/chains.txt.flops")
    python3 tests/gates/netlist_fault.py "$NETLIST" "$OUT/netlist_fault.v" "$victim" SCE "1'b0"
    NETLIST="$OUT/netlist_fault.v"
    ;;
  clock)
    chain=$(awk '$4 != "clk_core" { print $1; exit }' "$OUT/chains.txt.flops")
    victim=$(awk -v chain="$chain" '$1 == chain { flops[n++] = $3 } END { print flops[int(n / 2)] }' \
      "$OUT/chains.txt.flops")
    python3 tests/gates/netlist_fault.py "$NETLIST" "$OUT/netlist_fault.v" "$victim" CLK clk_core
    NETLIST="$OUT/netlist_fault.v"
    ;;
  *) echo "SCAN FAIL unknown fault $FAULT"; exit 1 ;;
esac
if [ "$NETLIST" = "$OUT/netlist_fault.v" ]; then
  python3 tests/gates/scan_chains.py "$NETLIST" "$OUT/cells.v" "$OUT/chains.txt" > "$OUT/chains_fault.log" \
    || { grep "SCAN" "$OUT/chains_fault.log"; exit 1; }
fi

iverilog -g2012 -DFUNCTIONAL -o "$OUT/scan_bench.vvp" -s scan_bench \
  "$OUT/cells.v" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$NETLIST" tests/gates/scan_bench.sv > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }
vvp -n "$OUT/scan_bench.vvp" +chains="$OUT/chains.txt" $BENCH_ARGS | tee "$OUT/run.log"
grep -q "^SCAN PASS$" "$OUT/run.log" && ! grep -q "SCAN FAIL" "$OUT/run.log"
