#!/usr/bin/env bash
# Score store overlap test
#
# Usage: run.sh run|fault

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/score_overlap
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/score_overlap}
threads=${THREADS:-2}
mode=${1:-}

fail() {
  echo "score_overlap: $*"
  echo "SCORE-OVERLAP FAIL"
  exit 1
}

case $mode in
  run) cases=(clean) ;;
  fault) cases=(first late) ;;
  *) fail "usage: run.sh run|fault" ;;
esac
command -v verilator > /dev/null || fail "verilator not found"

# Build with unique power-up values
mkdir -p "$build"
echo "score_overlap: building with Verilator from $rtl"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps --assert --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O1 -CFLAGS -O1 -j "$threads" \
  --top-module score_overlap_tb --Mdir "$build/obj" -o score_overlap \
  "$rtl/sim/fakeregfile_128x64.v" "$rtl/fp32_weight.sv" "$rtl/score_ram.sv" "$rtl/score_store.sv" \
  "$here/score_overlap_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; fail "build failed"; }
echo "score_overlap: built in $((SECONDS - start)) s"

# Power-up states: zeros, ones and three random seeds
starts=(zero ones seed1 seed2 seed3)

start_arguments() {
  case $1 in
    zero) echo "+verilator+rand+reset+0" ;;
    ones) echo "+verilator+rand+reset+1" ;;
    seed*) echo "+verilator+rand+reset+2 +verilator+seed+${1#seed}" ;;
  esac
}

# Accept a clean run that ends with the pass line
check_run() {
  local log=$1 status=$2
  if grep -q "Assertion failed" "$log"; then
    echo "assertion fired on clean traffic: $(grep -m 1 "Assertion failed" "$log")"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -qx "SCORE-OVERLAP PASS" "$log"; then
    echo "simulation ended with status $status and no pass line"
    return 1
  fi
  echo "no assertion, exit status 0"
}

# Accept a fault run only when the overlap assertion stopped it after the injection
check_fault() {
  local log=$1 status=$2 message line
  if [ "$status" -eq 0 ]; then
    echo "simulation ended with status 0"
    return 1
  fi
  message=$(sed -n '/score driven beside the lookup tag/,$p' "$log" \
    | grep -m 1 -E "%Error: score_store\.sv:[0-9]+: Assertion failed in score_overlap_tb\.dut")
  if [ -z "$message" ]; then
    echo "exit status $status without the assertion after the injection: $(grep -m 1 -E "%Error|%Fatal" "$log")"
    return 1
  fi
  line=$(echo "$message" | sed -E 's/.*score_store\.sv:([0-9]+):.*/\1/')
  if ! sed -n "${line}p" "$rtl/score_store.sv" | grep -q "!(sl_valid && lookup_1)"; then
    echo "assertion at score_store.sv:$line is not the overlap check"
    return 1
  fi
  echo "assertion score_store.sv:$line fired at $(echo "$message" | cut -d' ' -f1), exit status $status"
}

# Simulate every case from every start
passed=0
failed=0
for name in "${cases[@]}"; do
  for power_up in "${starts[@]}"; do
    log=$build/$name-$power_up.log
    "$build/obj/score_overlap" $(start_arguments "$power_up") +case="$name" > "$log" 2>&1
    status=$?
    if verdict=$(check_$mode "$log" "$status"); then
      passed=$((passed + 1))
      echo "score_overlap: $name, $power_up start: $verdict"
    else
      failed=$((failed + 1))
      echo "score_overlap: $name, $power_up start: FAIL, $verdict, log $log"
    fi
  done
done

# Summarize
echo "score_overlap: $mode, $passed passed, $failed failed"
[ "$failed" -eq 0 ] || fail "$failed of $((passed + failed)) runs failed"
if [ "$mode" = fault ]; then
  echo "score_overlap: the assertion caught every injected overlap"
fi
echo "SCORE-OVERLAP PASS"
