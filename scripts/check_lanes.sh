#!/usr/bin/env bash
# Lane count elaboration check
set -euo pipefail

cd "$(dirname "$0")/.."
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="rtl/sim/fakeram_256x128.v rtl/sim/fakeram_256x64.v rtl/sim/fakeregfile_128x64.v rtl/sim/ICGx1_ASAP7_75t_L.v"
work=build/lanes
mkdir -p "$work"

# Elaborate the whole design at one lane count
elaborate() {
  local lanes=$1
  sed "s/parameter int LANES = [0-9]*;/parameter int LANES = ${lanes};/" rtl/attn_pkg.sv > "$work/attn_pkg_${lanes}.sv"
  local others
  others=$(for f in $files; do [ "$f" = rtl/attn_pkg.sv ] || printf '%s ' "$f"; done)
  yosys -p "read_slang $work/attn_pkg_${lanes}.sv $others $models --top attn_engine; hierarchy -top attn_engine" \
    > "$work/lanes_${lanes}.log" 2>&1
}

# Check both legal values
for lanes in 8 16; do
  echo "lanes: elaborating LANES=${lanes}"
  if ! elaborate "$lanes"; then
    echo "lanes: FAIL, LANES=${lanes} does not elaborate (see $work/lanes_${lanes}.log)"
    exit 1
  fi
done

# Check that an illegal value stops elaboration
for lanes in 4 32; do
  echo "lanes: elaborating LANES=${lanes}, expecting an error"
  if elaborate "$lanes"; then
    echo "lanes: FAIL, LANES=${lanes} elaborated"
    exit 1
  fi
  if ! grep -q "LANES must be 8 or 16" "$work/lanes_${lanes}.log"; then
    echo "lanes: FAIL, LANES=${lanes} failed for another reason (see $work/lanes_${lanes}.log)"
    exit 1
  fi
done

echo "lanes: PASS"
