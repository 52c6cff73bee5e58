#!/bin/sh
# Idle standard-cell power against full load, from the gate-level workload run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${POWER_NETLIST:-build/rxfec/6_final.v}
db=${POWER_DB:-build/rxfec/6_final.odb}
spef=${POWER_SPEF:-}
work=build/power/${POWER_WORK:-final}
# An ECO revision runs its own patched bench and design description
bench_dir=${POWER_BENCH:-tb}
design=${POWER_DESIGN:-design.json}
limit=15
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
scope=rxfec_power_top/bench/dut
mkdir -p "$work"

fail() {
  echo "IDLE POWER FAIL $*"
  exit 1
}

# Inputs and tools
for file in "$netlist" "$db" "$liberty" $spef; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in verilator openroad python3; do
  command -v $tool > /dev/null || fail "missing $tool"
done
plusargs=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["bench"]["plusargs"][0])') \
  || fail "no bench plusargs in $design"
[ "$plusargs" = "+test=workload" ] || fail "first bench run is $plusargs, not the workload"

# Cell models
python3 tests/power/liberty_cells.py "$liberty" tests/power/sequential_cells.sv "$work/cells.new.sv" \
  || fail "cell models"
if cmp -s "$work/cells.new.sv" "$work/cells.sv"; then
  rm "$work/cells.new.sv"
else
  mv "$work/cells.new.sv" "$work/cells.sv"
fi

# Gate-level bench, built again only when an input has changed. The
# tracing set-up is one long function a scope, which takes hours to compile
# with optimization, so the slow code is compiled without it.
sources="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $work/cells.sv tests/power/sequential_cells.sv $netlist
  $bench_dir/rxfec_tb_pkg.sv $bench_dir/rxfec_tb.sv tests/power/power_top.sv"
binary="$work/obj/rxfec_power"
if [ -x "$binary" ] && [ -z "$(find $sources tests/power/run.sh -newer "$binary")" ]; then
  echo "gate-level bench is up to date"
else
  echo "building the gate-level bench from $netlist"
  rm -rf "$work/obj"
  verilator --binary --timing -j 2 --timescale 1ns/1ps --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module rxfec_power_top -Mdir "$work/obj" -o rxfec_power $sources > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "gate-level bench build, see $work/build.log"; }
fi
bench="$binary +verilator+seed+1 $plusargs +period_ns=10"

# A first run gives the windows, and the bench must pass on the netlist
echo "workload run for the windows"
$bench > "$work/windows.log" 2>&1 || fail "workload run ended with an error, see $work/windows.log"
grep -q "^BENCH PASS" "$work/windows.log" || fail "workload run does not pass on the netlist, see $work/windows.log"
figure() {
  sed -n "s/^FIGURE $1 //p" "$work/windows.log"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$load_start" ] && [ -n "$load_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "window figures missing from the workload run"

# POWER_SWAP_WINDOWS=1 exchanges the two windows, a bad input that must fail
if [ "${POWER_SWAP_WINDOWS:-0}" = 1 ]; then
  echo "windows swapped"
  load_window="$idle_start $idle_end"
  idle_window="$load_start $load_end"
else
  load_window="$load_start $load_end"
  idle_window="$idle_start $idle_end"
fi

# One run a window, both at once
dump() {
  name=$1
  set -- $2
  $bench +saif="$work/$name.raw.saif" +window_start_ns="$1" +window_end_ns="$2" > "$work/$name.log" 2>&1
}
echo "dump runs: load $load_window ns, idle $idle_window ns"
dump load "$load_window" &
load_run=$!
dump idle "$idle_window" &
idle_run=$!
wait $load_run || fail "load run ended with an error, see $work/load.log"
wait $idle_run || fail "idle run ended with an error, see $work/idle.log"
for window in load idle; do
  grep -q "BENCH FAIL" "$work/$window.log" && fail "bench failure in the $window run, see $work/$window.log"
  grep -q "^POWER WINDOW START" "$work/$window.log" || fail "no dump in the $window run"
done
set -- $load_window
python3 tests/power/saif_window.py "$work/load.raw.saif" "$work/load.saif" --start-ns "$1" --end-ns "$2" --scope $scope \
  || fail "load SAIF"
set -- $idle_window
python3 tests/power/saif_window.py "$work/idle.raw.saif" "$work/idle.saif" --start-ns "$1" --end-ns "$2" --scope $scope \
  || fail "idle SAIF"

# Power of each window
for window in load idle; do
  echo "power of the $window window"
  POWER_DB="$db" POWER_SAIF="$work/$window.saif" POWER_SCOPE=$scope POWER_SPEF="$spef" \
    POWER_RESULT="$work/$window.power" FLOW_SETUP=flow/rxfec/setup.tcl \
    openroad -exit -no_init -no_splash -threads 4 -log "$work/$window.power.log" tests/power/power.tcl \
    > /dev/null 2>&1 || fail "power of the $window window, see $work/$window.power.log"
  [ -s "$work/$window.power" ] || fail "no power result for the $window window"
done

python3 tests/power/verdict.py "$work/load.power" "$work/idle.power" --limit $limit \
  --load-window "$load_window" --idle-window "$idle_window"
