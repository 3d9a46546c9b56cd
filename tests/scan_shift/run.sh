#!/usr/bin/env bash
# Scan shift simulation of one level's stitched netlist
#
# Usage: run.sh LEVEL [--fault]
# STAGE=NAME picks the database build/LEVEL/NAME.odb; the default is the latest stage after stitching.
# DATABASE=PATH and REPORT=PATH take a database and stitching log from elsewhere.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
level=${1:?usage: run.sh LEVEL [--fault]}
fault=${2:-}
threads=${THREADS:-3}
kit=${FLOW_HOME:-}/platforms/asap7
out=$root/build/scan_shift/$level
[ "$fault" = "--fault" ] && out=$root/build/scan_shift/$level-fault
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "scan_shift: $*"
  echo "SCAN-SHIFT FAIL"
  exit 1
}

for tool in openroad yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$kit/lib/NLDM" ] || fail "no ASAP7 kit under \$FLOW_HOME"
rm -rf "$out"
mkdir -p "$out"

# Pick the latest database after scan stitching
# A later stage older than the one before it is left from an earlier run, so the walk stops there.
stitch_stage=3_2_scan_chains
database=""
if [ -n "${DATABASE:-}" ]; then
  database=$DATABASE
elif [ -n "${STAGE:-}" ]; then
  database=$root/build/$level/$STAGE.odb
else
  for candidate in $(ls "$root/build/$level"/*.odb 2> /dev/null | sort -V); do
    name=$(basename "$candidate" .odb)
    if [ "$(printf '%s\n%s\n' "$stitch_stage" "$name" | sort -V | head -n 1)" != "$stitch_stage" ]; then
      continue
    fi
    if [ -n "$database" ] && [ "$candidate" -ot "$database" ]; then
      break
    fi
    database=$candidate
  done
fi
[ -n "$database" ] && [ -f "$database" ] || fail "no stitched database build/$level/${STAGE:-$stitch_stage or later}.odb"
report=${REPORT:-$root/build/$level/logs/$stitch_stage.log}
[ -f "$report" ] || fail "no stitching report $report"
echo "scan_shift: $level from $database ($(date -r "$database" '+%F %T'))"
echo "scan_shift: chain lengths from $report ($(date -r "$report" '+%F %T'))"

# Write the netlist without physical-only cells
start=$SECONDS
INPUT=$database OUTPUT=$out/netlist.v openroad -exit -no_splash "$here/write_netlist.tcl" \
  > "$out/write_netlist.log" 2>&1 || { tail -n 20 "$out/write_netlist.log"; fail "netlist not written"; }
grep "^write_netlist:" "$out/write_netlist.log"
netlist=$out/netlist.v

# Read the netlist into Yosys, with the kit cells, macros and tiles as black boxes
cell_libs=$(ls "$kit"/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_TT_nldm_*.lib* | tr '\n' ' ')
macro_models=$(ls "$root"/rtl/sim/fake*.v | tr '\n' ' ')
blocks=()
block_read=""
if [ "$level" = "attn_engine" ]; then
  tile=$root/build/scan_shift/bank_tile
  [ -f "$tile/chains.json" ] && [ -f "$tile/netlist.v" ] || fail "run the bank_tile level first"
  blocks=(--block "bank_tile=$tile/chains.json")
  block_read="read_verilog -lib $tile/netlist.v"
fi
netlist_json() {
  yosys -q -l "$out/$2.log" -p "read_liberty -lib $cell_libs; read_verilog -lib $macro_models; $block_read;
    read_verilog $1; hierarchy -top $level; write_json $out/$2.json" > /dev/null 2>&1
}

# Break one chain link in a copy, for the deliberate bad input
if [ "$fault" = "--fault" ]; then
  netlist_json "$netlist" netlist || fail "yosys could not read the netlist, see $out/netlist.log"
  python3 "$here/chains.py" --json "$out/netlist.json" --top "$level" --out "$out" "${blocks[@]}" \
    --break-link "$netlist" "$out/netlist_broken.v" || fail "link not broken"
  netlist=$out/netlist_broken.v
fi

# Trace the chains against the flow's report
netlist_json "$netlist" netlist || fail "yosys could not read the netlist, see $out/netlist.log"
python3 "$here/chains.py" --json "$out/netlist.json" --top "$level" --report "$report" --out "$out" "${blocks[@]}" \
  | tee "$out/chains.log"
trace_status=${PIPESTATUS[0]}
[ "$trace_status" -le 2 ] && [ -f "$out/chains.svh" ] || fail "chain trace failed"
echo "scan_shift: netlist read and traced in $((SECONDS - start)) s"

# Model the standard cells from the kit's Liberty functions, and each clock gate type with the ICG model
cat "$out/cell_types.txt" > "$out/all_types.txt"
[ "$level" = "attn_engine" ] && cat "$tile/cell_types.txt" >> "$out/all_types.txt"
types=$(sort -u "$out/all_types.txt" | grep -v '^ICG' | tr '\n' ' ')
gates=$(sort -u "$out/all_types.txt" | grep '^ICG' | tr '\n' ' ')
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cell_libs; select -none; select -add $types;
  write_verilog -noattr -selected $out/cell_models.v" > /dev/null 2>&1 || fail "cell models not written"
for type in $types; do
  grep -q "^module $type(" "$out/cell_models.v" || fail "no model for $type"
done
echo "// Clock gate cells of the netlist" > "$out/clock_gates.v"
for type in $gates; do
  printf '\nmodule %s (output GCLK, input ENA, input SE, input CLK);\n  scan_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n' \
    "$type" >> "$out/clock_gates.v"
done
echo "scan_shift: $(echo $types | wc -w) standard cell types modelled from Liberty, $(echo $gates | wc -w) clock gate types"

# Build the bench with Verilator
sources=("$netlist")
[ "$level" = "attn_engine" ] && sources+=("$tile/netlist.v")
sources+=("$out/cell_models.v" "$out/clock_gates.v" "$here/cells/scan_clock_gate.v" $macro_models "$here/scan_shift_tb.sv")
echo "scan_shift: building with Verilator, $threads jobs"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -Wno-COMBDLY -Wno-LATCH -O1 -CFLAGS -O1 -j "$threads" --top-module scan_shift_tb -I"$out" \
  --Mdir "$out/obj" -o scan_shift "${sources[@]}" > "$out/verilator.log" 2>&1 \
  || { tail -n 30 "$out/verilator.log"; fail "Verilator build failed"; }
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift the pattern through every chain
start=$SECONDS
"$out/obj/scan_shift" | tee "$out/sim.log"
echo "scan_shift: simulated in $((SECONDS - start)) s, log $out/sim.log"
grep -q "^scan_shift: simulation pass" "$out/sim.log" || fail "the simulation found broken chains"
[ "$trace_status" -eq 0 ] || fail "the chain trace found faults"
echo "SCAN-SHIFT PASS"
