#!/bin/sh
# Bench runs with the bank writer's retire-order check bound in
#
# The check reaches inside the design, so it cannot be part of sign-off's
# bench, which also runs on the netlists. It is built here with Verilator
# from the RTL and bench files of design.json, and every bench run must end
# in BENCH PASS with no assertion.
set -u
cd "$(dirname "$0")/.."
out=build/retire_check
mkdir -p "$out"

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
runs=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir "$out/obj" -o bench --top-module sbd_tb -Itb -Irtl -Irtl/macros \
  $files tb/retire_order_check.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "retire_check: the bench with the check did not build"
  exit 1
}

failed=0
for run in $runs; do
  name=${run#+test=}
  "$out/obj/bench" "$run" +period_ns=1 > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "BENCH PASS" "$out/$name.log" && grep -q "retire order:" "$out/$name.log" \
      && ! grep -q "%Error" "$out/$name.log"; then
    echo "pass  $name: $(grep 'retire order:' "$out/$name.log" | tail -1)"
  else
    echo "FAIL  $name (exit $status): $(grep -m1 '%Error\|FAIL' "$out/$name.log")"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "retire_check: $failed runs failed"
  exit 1
fi
echo "retire_check: every run passed"
