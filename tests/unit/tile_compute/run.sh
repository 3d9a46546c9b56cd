#!/usr/bin/env bash
# Tile compute unit benches

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
bench_dir=tests/unit/tile_compute
out=build/tile_compute/unit
mkdir -p "$out"
export TMPDIR=/tmp

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(lint logit softmax lanes drain tile)
fi

failures=0
declare -A built

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# Stop at once when a tool is missing
for tool in verilator yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

compute_rtl=(
  rtl/clock_gate.sv
  rtl/fp32_logit.sv
  rtl/fp32_mul.sv
  rtl/fp32_add.sv
  rtl/fp32_weight.sv
  rtl/softmax_unit.sv
  rtl/reciprocal.sv
  rtl/score_ram.sv
  rtl/score_store.sv
  rtl/value_lanes.sv
  rtl/result_drain.sv
  rtl/tile_compute.sv
)
sim_models=(rtl/sim/ICGx1_ASAP7_75t_L.v rtl/sim/fakeregfile_128x64.v)

# Package copy with LANES = 8
package_for() {
  local lanes=$1
  if [ "$lanes" = 16 ]; then
    echo rtl/attn_pkg.sv
    return
  fi
  mkdir -p "$out/lanes$lanes"
  sed "s/parameter int LANES = 16;/parameter int LANES = $lanes;/" rtl/attn_pkg.sv > "$out/lanes$lanes/attn_pkg.sv"
  if ! grep -q "parameter int LANES = $lanes;" "$out/lanes$lanes/attn_pkg.sv"; then
    echo "FAIL: cannot set LANES = $lanes in a copy of rtl/attn_pkg.sv" >&2
    exit 1
  fi
  echo "$out/lanes$lanes/attn_pkg.sv"
}

# Lint with Verilator at both lane counts and elaborate with yosys
run_lint() {
  for lanes in 16 8; do
    local package
    package=$(package_for "$lanes")
    echo "lint: verilator, LANES $lanes"
    if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL "$bench_dir/lint.vlt" \
        --top-module tile_compute "$package" "${sim_models[@]}" "${compute_rtl[@]}" > "$out/lint_$lanes.log" 2>&1; then
      cat "$out/lint_$lanes.log"
      fail "verilator lint at LANES $lanes"
    fi
    echo "lint: yosys read_slang, LANES $lanes"
    if ! yosys -q -l "$out/yosys_$lanes.log" -p "read_slang $package ${sim_models[*]} ${compute_rtl[*]}; \
        hierarchy -check -top tile_compute; proc; check -assert" > /dev/null 2>&1; then
      tail -20 "$out/yosys_$lanes.log"
      fail "yosys check at LANES $lanes"
    fi
  done
}

# Generate vectors from the reference model
generate() {
  local bench=$1
  local file=$out/$bench.vec
  echo "$bench: generating vectors"
  if ! python3 "$bench_dir/gen_compute_vectors.py" "$bench" --model-dir model --out "$file"; then
    fail "$bench vector generation"
    return 1
  fi
}

# Build one bench and run it
simulate() {
  local name=$1
  local top=$2
  local lanes=$3
  shift 3
  local package
  package=$(package_for "$lanes")
  local objects=$out/obj_${name}_$lanes
  if [ -z "${built[$objects]:-}" ]; then
    echo "$name: building $top at LANES $lanes"
    rm -rf "$objects"
    if ! verilator --binary --timing -j 2 --top-module "$top" -Mdir "$objects" -o bench "$bench_dir/lint.vlt" \
        "$package" "${sim_models[@]}" "${compute_rtl[@]}" "$bench_dir/$top.sv" > "$objects.build.log" 2>&1; then
      tail -20 "$objects.build.log"
      fail "$name build at LANES $lanes"
      return
    fi
    built[$objects]=1
  fi
  echo "$name: running at LANES $lanes $*"
  "$objects/bench" "$@" > "$objects.run.log" 2>&1
  grep -v "^- " "$objects.run.log" | grep -v "done, " | tail -12
  if ! grep -q ": PASS" "$objects.run.log"; then
    fail "$name at LANES $lanes $*"
  fi
}

for step in "${steps[@]}"; do
  case $step in
    lint)
      run_lint
      ;;
    logit)
      generate logit && simulate logit tb_fp32_logit 16 +vectors="$out/logit.vec"
      ;;
    softmax)
      # Take a score every slot at both lane counts, and at the recursion's minimum spacing
      if generate softmax; then
        simulate softmax tb_softmax 16 +vectors="$out/softmax.vec" +spacing=8
        simulate softmax tb_softmax 8 +vectors="$out/softmax.vec" +spacing=16
        simulate softmax tb_softmax 16 +vectors="$out/softmax.vec" +spacing=6
      fi
      ;;
    lanes)
      if generate lanes; then
        simulate lanes tb_value_lanes 16 +vectors="$out/lanes.vec"
        simulate lanes tb_value_lanes 8 +vectors="$out/lanes.vec"
      fi
      ;;
    drain)
      if generate drain; then
        simulate drain tb_result_drain 16 +vectors="$out/drain.vec"
        simulate drain tb_result_drain 8 +vectors="$out/drain.vec"
      fi
      ;;
    tile)
      if generate tile; then
        simulate tile tb_tile_compute 16 +vectors="$out/tile.vec"
        simulate tile tb_tile_compute 8 +vectors="$out/tile.vec"
      fi
      ;;
    *)
      fail "unknown step $step"
      ;;
  esac
done

if [ "$failures" -ne 0 ]; then
  echo "tile compute unit benches: $failures FAILED"
  exit 1
fi
echo "tile compute unit benches: PASS"
