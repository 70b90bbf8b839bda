#!/bin/sh
# B1's clear run with both error counters loaded near saturation, on the patched RTL
#
# Saturation takes 2^32 - 1 error events, so sbd_preload_top forces both
# counters to 0xFFFF_FFFD when the bench asks. That reaches inside the
# design, which sign-off's bench may not do and a netlist would not allow,
# so this run is built here with Verilator from B1's copy (make b1-sources).
set -u
cd "$(dirname "$0")/.."
out=build/b1-saturation
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c 'import json; d = json.load(open("eco/b1_design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || exit 1

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$out/obj" -o bench --top-module sbd_preload_top -Ibuild/b1/tb -Ibuild/b1/rtl -Ibuild/b1/rtl/macros \
  $files build/b1/tb/sbd_preload_top.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "b1_saturation: the bench with the preload did not build"
  exit 1
}

"$out/obj/bench" +test=clear +preloaded_counters +period_ns=1 > "$out/clear.log" 2>&1
status=$?
grep "4294967295 before\|saturated\|^SUMMARY" "$out/clear.log"
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$out/clear.log" && grep -q "^NOTE saturated clears checked" "$out/clear.log" \
    && ! grep -q "%Error\|BENCH FAIL" "$out/clear.log"; then
  echo "b1_saturation: pass"
else
  grep -m5 "^ERROR\|%Error" "$out/clear.log"
  echo "b1_saturation: FAIL (exit $status, $out/clear.log)"
  exit 1
fi
