#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one named step and record its outcome
step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}


# Start the tile flow through placement, beside the simulations
# The top's early check needs only the tile's views, so they come from the placed tile here.
flow_log="$log_dir/tile-flow.log"
echo "ci: tile-flow: started in the background, log $flow_log"
flow_start=$SECONDS
make bank_tile bank_tile-abstract attn_engine-synth ABSTRACT_STAGE=3_4_detail_place THREADS="$threads" > "$flow_log" 2>&1 &
flow_pid=$!

# Reference model and its cases
step model-tests python3 -m pytest -q model
step cases-current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# Elaboration at every lane count
step lanes bash scripts/check_lanes.sh

# Unit benches
step unit-tile-datapath make -C tests/unit/tile_datapath all
step unit-tile-compute bash tests/unit/tile_compute/run.sh
step unit-top make -C tests/unit/top all

# Bench, coverage and mutants through the sign-off tool
step signoff-attn-engine signoff run signoff/attn_engine.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci.attn_engine -j "$threads"
step signoff-bank-tile signoff run signoff/bank_tile.toml --only lock,design,bench \
  --out build/signoff/ci.bank_tile -j "$threads"

# Step timing check of the bench, and its failure on steps that start early
step bench-fault make -C tb fault

# Bank access latency, and its failure on a shortened path
step bank-latency make -C tests/bank_latency run
step bank-latency-fault make -C tests/bank_latency fault

# Reset values in four-state simulation
step reset-x make -C tests/reset_x run
step reset-x-fault make -C tests/reset_x fault

# Overlap assertion of the score store, and its firing on injected overlaps
step score-overlap make -C tests/unit/score_overlap run
step score-overlap-fault make -C tests/unit/score_overlap fault

# Directed tile cases of mutants 90 and 20, and their failure on equal tiles
step mutant-cases make -C tests/mutant_cases run
step mutant-cases-fault make -C tests/mutant_cases fault

# Collect the tile flow
if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "ci: tile-flow: PASS ($((SECONDS - flow_start)) s)"
else
  failed=$((failed + 1))
  failures+=("tile-flow")
  echo "ci: tile-flow: FAIL, last lines of $flow_log:"
  tail -n 15 "$flow_log" | sed 's/^/    /'
fi

# Floorplan targets of the placed tile, and the check's failure on a moved macro
step tile-floorplan-check openroad -python -exit scripts/check_floorplan.py --level bank_tile build/bank_tile/3_4_detail_place.odb
step tile-floorplan-check-fault make floorplan-check-fault

# Constraints of each level before routing
step early-bank-tile signoff run signoff/bank_tile.toml --early build/bank_tile/3_4_detail_place.odb \
  --out build/signoff/ci.bank_tile.early -j "$threads"
step early-attn-engine signoff run signoff/attn_engine.toml --early build/attn_engine/1_synth.v \
  --out build/signoff/ci.attn_engine.early -j "$threads"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
