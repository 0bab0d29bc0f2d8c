#!/usr/bin/env bash
# Usage: tests/gate/gate_sim.sh START OUT [SEED] [--break-reset]
#   START is random, ones or unknown. ENGINE_NETLIST and TILE_NETLIST name the final netlists.
#   --break-reset ties the clk reset synchronizer's reset pins high in the copy of the engine netlist, and the
#   simulation must then fail.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
start=${1:-}
out=${2:-}
seed=${3:-1}
broken=${4:-}
engine_netlist=${ENGINE_NETLIST:-build/engine/final.v}
tile_netlist=${TILE_NETLIST:-build/tile/final.v}
timeout_s=${GATE_TIMEOUT:-14400}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

if [ "$start" != random ] && [ "$start" != ones ] && [ "$start" != unknown ] || [ -z "$out" ]; then
  echo "GATE FAIL usage: tests/gate/gate_sim.sh random|ones|unknown OUT [SEED] [--break-reset]"
  exit 1
fi
for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "GATE FAIL $tool not found"
    exit 1
  fi
done
for file in "$engine_netlist" "$tile_netlist" "$cells"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v; do
  if [ ! -f "$file" ]; then
    echo "GATE FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$out"

# NETLISTS
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have the same functions, so they are
# simulated as their RVT twins.
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$engine_netlist" > "$out/engine.v"
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$tile_netlist" > "$out/tile.v"
if [ "$broken" = --break-reset ]; then
  sed -i -E '/DFFASRHQNx1_ASAP7_75t_R \\reset_sync\//,/;/ s/\.RESETN\([^)]*\)/.RESETN(1'"'"'b1)/' "$out/engine.v"
  if [ "$(grep -c "RESETN(1'b1)" "$out/engine.v")" != 2 ]; then
    echo "GATE FAIL the two reset synchronizer flops of clk were not found in $engine_netlist"
    exit 1
  fi
fi

# COMPILE
# The kit's sequential cells are replaced by tests/gate/asap7_state_cells.v, so that their start state can be set.
# The kit's specify blocks give "sorry: ifnone" warnings, which do not touch its function.
begin=$(date +%s)
if ! iverilog -g2012 -o "$out/gate.vvp" -s aln_engine_gate_tb \
    tests/gate/asap7_state_cells.v tb/fakeram_256x128.sv tb/fakeram_256x64.sv tests/gate/aln_engine_gate_tb.sv \
    "$out/engine.v" "$out/tile.v" "$cells"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v \
    > "$out/compile.log" 2>&1; then
  echo "GATE FAIL compile error after $(( $(date +%s) - begin )) s, see $out/compile.log"
  exit 1
fi
compiled=$(date +%s)

# SIMULATE
log=$out/$start.log
timeout "$timeout_s" vvp -n "$out/gate.vvp" +start="$start" +seed="$seed" +vec=tests/cases/misc.vec \
  +tbw=tests/cases/misc.tbw > "$log" 2>&1
status=$?
echo "compile $(( compiled - begin )) s, simulation $(( $(date +%s) - compiled )) s" >> "$log"
verdict=$(grep -m1 '^GATE ' "$log")
if [ $status -eq 124 ]; then
  echo "GATE FAIL time-out after $timeout_s s, see $log"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "GATE FAIL simulation ended without a verdict (exit $status), see $log"
  exit 1
fi
echo "$verdict"
tail -n 1 "$log"
[ "$verdict" = "GATE PASS" ]
