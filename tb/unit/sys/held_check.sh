#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# held_check.sh  -  routed check of the time base's held-register crossings
# ----------------------------------------------------------------------------
# usage: tb/unit/sys/held_check.sh good|logic
# Places and routes the held-register fixture out of context and exits 0
# when the crossing check gives the outcome that the case expects.
set -euo pipefail

case_name=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/sys/held/$case_name
rm -rf "$out"
mkdir -p "$out"
cd "$out"

defines=""
case $case_name in
  good)  ;;
  logic) defines="-D HELD_LOGIC" ;;
  *)     echo "held_check: unknown case $case_name"; exit 2 ;;
esac

# ============================================================================
# Synthesis, place and route with the dump hook
# ============================================================================
TMPDIR=/tmp yosys -q -l synth.log -p "read_slang $defines $root/rtl/common/tsn_sync.sv \
  $root/rtl/common/tsn_reset_sync.sv $root/tb/unit/sys/held_fixture.sv --top held_fixture; \
  synth_ecp5 -top held_fixture -json held_fixture.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json held_fixture.json \
  --freq 50 --seed 1 --post-route "$root/flow/postroute_dump.py" --log pnr.log -q

# ============================================================================
# Check and expected outcome
# ============================================================================
set +e
python3 "$root/scripts/cdc_check.py" postroute.json held_fixture.json \
  --port-domain clk_tx=tx --port-domain clk_core=core --tick-ports 0 --txc-paths 0 > check.txt 2>&1
status=$?
set -e
cat check.txt

case $case_name in
  good)  [ $status -eq 0 ] && grep -q "^Time snapshot .* 8 registers" check.txt \
           && grep -q "^Time set, step and rate .* 8 registers" check.txt ;;
  logic) [ $status -eq 1 ] && grep -q "^FAIL Time snapshot read through" check.txt ;;
esac
