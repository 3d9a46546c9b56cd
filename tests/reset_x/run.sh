#!/usr/bin/env bash
# Four-state reset simulation
#
# Usage: run.sh [--fault PATCH]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset_x
build=$root/build/reset_x/run
patch=""
if [ "${1:-}" = "--fault" ]; then
  patch=$2
  build=$root/build/reset_x/fault
fi

fail() {
  echo "reset_x: $*"
  echo "RESET-X FAIL"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Take the RTL as it is, or a patched copy
rm -rf "$build"
mkdir -p "$build"
source_root=$root
if [ -n "$patch" ]; then
  head -n 1 "$patch" | grep -qx "deliberate test bug" || fail "$patch is not a deliberate test bug"
  cp -r "$root/rtl" "$build/rtl"
  patch -s -d "$build" -p1 < "$patch" || fail "$patch does not apply"
  source_root=$build
  echo "reset_x: RTL copy in $build/rtl with $(basename "$patch") applied"
fi

# List the RTL of the top level, then the macro and clock-gate models
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "no file list in design.json"
sources=()
for file in $files; do
  sources+=("$source_root/$file")
done
sources+=("$source_root"/rtl/sim/*.v "$here/reset_x_tb.sv")

# Compile; -gsupported-assertions skips the concurrent assertions Icarus cannot run
echo "reset_x: compiling ${#sources[@]} files with Icarus"
start=$SECONDS
iverilog -g2012 -gsupported-assertions -o "$build/reset_x.vvp" -s reset_x_tb "${sources[@]}" \
  > "$build/compile.log" 2>&1 || { tail -n 20 "$build/compile.log"; fail "compilation failed"; }

# Accept only the notes on constant part-selects in always_comb, which widen
# a process's sensitivity to the whole vector and leave its results unchanged
known='sorry: constant selects in always_\* processes are not fully supported'
notes=$(grep -c "$known" "$build/compile.log")
others=$(grep -v "$known" "$build/compile.log" | grep -iE 'sorry|error|warning')
if [ -n "$others" ]; then
  echo "$others"
  fail "unexpected compiler messages"
fi
echo "reset_x: compiled in $((SECONDS - start)) s, $notes constant-select notes at:"
grep "$known" "$build/compile.log" | cut -d: -f1,2 | sort -u | sed "s|$source_root/||; s/^/  /"

# Simulate
echo "reset_x: simulating"
start=$SECONDS
vvp -n "$build/reset_x.vvp" | tee "$build/sim.log"
echo "reset_x: simulated in $((SECONDS - start)) s, log $build/sim.log"
grep -qx "RESET-X PASS" "$build/sim.log" || { grep -qx "RESET-X FAIL" "$build/sim.log" || echo "RESET-X FAIL"; exit 1; }
