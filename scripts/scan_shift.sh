#!/bin/sh
# Scan shift simulation of a netlist through all twelve chains
# Usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb [scan_chains.txt]
# SCAN_SIMULATOR=icarus runs Icarus in place of Verilator.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_BUILD:-$root/build/scan}
compile_limit=${SCAN_COMPILE_TIMEOUT:-1800}
run_limit=${SCAN_RUN_TIMEOUT:-600}

fail() {
  echo "scan_shift: $*"
  echo "SCAN FAIL"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb [scan_chains.txt]"
netlist=$(realpath "$1" 2>/dev/null) || fail "no netlist $1"
[ -f "$netlist" ] || fail "no netlist $1"
chain_list=
if [ $# -eq 2 ]; then
  [ -f "$2" ] || fail "no stitching report $2"
  chain_list=$(realpath "$2")
fi
for tool in yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
mkdir -p "$out"
rm -f "$out/trace.json" "$out/capture.txt"

# Netlist of a database
case $netlist in
  *.odb)
    command -v openroad > /dev/null || fail "openroad is not installed"
    written=$out/$(basename "$netlist" .odb).v
    echo "read_db $netlist" > "$out/write_netlist.tcl"
    echo "write_verilog $written" >> "$out/write_netlist.tcl"
    timeout 600 openroad -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
      fail "openroad could not write the netlist, see $out/write_netlist.log"
    netlist=$written
    ;;
  *.v) ;;
  *) fail "$1 is neither a .v netlist nor an .odb database" ;;
esac

# Cell models from the kit's typical Liberty
# The netlist uses LVT and SLVT cells. Yosys cannot model the ICG
# statetables, so those cells are skipped here and the clock gate comes from
# tb/cells.
liberty=
for vt in LVT SLVT; do
  for group in AO OA INVBUF SIMPLE SEQ; do
    file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | sort | head -n 1)
    [ -n "$file" ] || fail "no ${group} ${vt} typical Liberty in the platform"
    liberty="$liberty $file"
  done
done
hand_models=$(ls "$root"/tb/cells/*.sv) || fail "no cell models in tb/cells"
macro_models=$(ls "$root"/rtl/macros/*.sv) || fail "no macro models in rtl/macros"
{
  for model in $hand_models; do
    echo "read_verilog -sv -lib $model"
  done
  for file in $liberty; do
    echo "read_liberty -nooverwrite -ignore_miss_func $file"
  done
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null 2>&1 ||
  fail "yosys could not build the cell models, see $out/cells.log"

# Chains as the netlist connects them
python3 "$root/scripts/scan_shift.py" prepare "$netlist" \
  --liberty $liberty \
  --models "$out/cells.v" $hand_models $macro_models \
  --physical "$out/physical_cells.v" \
  --out "$out/trace.json" || fail "the netlist could not be traced"
cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' "$out/trace.json")

# Simulation
# Verilator starts every flop from a random value and Icarus from X, so
# nothing but the shifted pattern can match at the outputs.
sources="$hand_models $out/cells.v $out/physical_cells.v $macro_models $netlist $root/tb/scan_shift_tb.sv"
simulator=${SCAN_SIMULATOR:-verilator}
case $simulator in
  verilator)
    command -v verilator > /dev/null || fail "verilator is not installed"
    rm -rf "$out/obj"
    timeout "$compile_limit" verilator --binary --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --top-module scan_shift_tb --Mdir "$out/obj" --build-jobs 4 -CFLAGS -O1 \
      $sources > "$out/compile.log" 2>&1 ||
      fail "the netlist did not compile, or took over ${compile_limit} s, see $out/compile.log"
    run="$out/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1"
    ;;
  icarus)
    command -v iverilog > /dev/null || fail "iverilog is not installed"
    rm -f "$out/sim.vvp"
    timeout "$compile_limit" iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb \
      $sources > "$out/compile.log" 2>&1 ||
      fail "the netlist did not compile, or took over ${compile_limit} s, see $out/compile.log"
    run="vvp -n $out/sim.vvp"
    ;;
  *) fail "SCAN_SIMULATOR must be verilator or icarus" ;;
esac
timeout "$run_limit" $run +cycles=$cycles +capture="$out/capture.txt" > "$out/run.log" 2>&1 ||
  fail "the simulation failed, or took over ${run_limit} s, see $out/run.log"

# Check
if [ -n "$chain_list" ]; then
  python3 "$root/scripts/scan_shift.py" check "$out/trace.json" "$out/capture.txt" --scan-chains "$chain_list" && exit 0
else
  python3 "$root/scripts/scan_shift.py" check "$out/trace.json" "$out/capture.txt" && exit 0
fi
exit 1
