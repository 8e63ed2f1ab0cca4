#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_smoke.sh  -  top_smoke on the synthesized netlist
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${NETLIST_BUILD:-$PWD/build/tb/top_netlist}"
limit=${NETLIST_BUILD_LIMIT:-5400}
mkdir -p "$build"

# The lock is held from the first build step until the test has started, so
# a second run cannot replace the binary under a running test
exec 9> "$build/.lock"
flock 9

echo "netlist: synth_ecp5 -nowidelut with the hierarchy kept (flow/netlist.tcl), identical unit copies merged"

# ============================================================================
# RAM cell models
# ============================================================================
bash tb/top/netlist/ram_check.sh "$build/ram_check" > "$build/ram_check.log" 2>&1 || {
  tail -15 "$build/ram_check.log"
  echo "FAIL rel_netlist_smoke: the RAM cell models disagree with the RTL RAM"
  exit 2
}
grep -E "ram check" "$build/ram_check.log"

# ============================================================================
# Synthesis, Verilator and C++ build
# ============================================================================
# A build that runs past the limit is stopped and fails
start=$SECONDS
status=0
timeout --kill-after=60 "$limit" make -s -C tb/top netlist BUILD="$build" > "$build/make.log" 2>&1 || status=$?
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  tail -20 "$build/make.log"
  echo "FAIL rel_netlist_smoke: netlist build did not finish within $limit s"
  exit 2
elif [ "$status" -ne 0 ]; then
  tail -40 "$build/make.log"
  echo "FAIL rel_netlist_smoke: netlist build failed"
  exit 2
fi
echo "netlist build: $((SECONDS - start)) s"
cat "$build/netlist/summary.txt" "$build/netlist/blocks.txt"
awk '/=== design hierarchy ===/ { total = 1 }
     total && NF == 2 && $2 ~ /^(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$/ { print "netlist cells: " $2, $1 }' \
  "$build/netlist/utilization.rpt"

# ============================================================================
# Run
# ============================================================================
flock -s 9
start=$SECONDS
status=0
"$build/Vtb_netlist" --test top_smoke "$@" || status=$?
echo "netlist run: $((SECONDS - start)) s"
exit "$status"
