#!/bin/sh
# Four-state simulation of sbd_top in Icarus: no control output unknown after reset
# Usage: scripts/fourstate.sh [RTL_ROOT], RTL_ROOT defaulting to this checkout
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=${1:-$root}
out=$root/build/fourstate
mkdir -p "$out"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$root/design.json" "$rtl_root")
iverilog -g2012 -o "$out/sim" -s sbd_fourstate_tb $files "$root/tb/sbd_fourstate_tb.v" > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo "FOURSTATE FAIL: the RTL does not compile in Icarus"
  exit 1
}
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep FOURSTATE || true
grep -q "^FOURSTATE PASS" "$out/run.log" || exit 1
