#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest.sh  -  crossing checker on the fixture, good and planted faults
# ----------------------------------------------------------------------------
# usage: tests/cases/postroute/selftest.sh CASE
# CASE is good, unsync, logic, skew or nodump, which run the fixture and
# exit 0 when the checker gives the outcome the case expects. CASE partial
# (ports A0 and B0 with the PLL and time base) or lane (the device cut to
# lane 0) places, routes and checks a partial top.
set -euo pipefail

case_name=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/postroute/selftest/$case_name
rm -rf "$out"
mkdir -p "$out"
cd "$out"

# ============================================================================
# Partial tops
# ============================================================================
# The pins come from the device constraint file, cut to the ports that the
# partial top has. A one-bit port there stands for bit 0 of the device's.
if [ "$case_name" = partial ] || [ "$case_name" = lane ]; then
  top=${case_name}_top
  files=("$root/rtl/pkg/tsn_pkg.sv")
  for f in $(ls "$root"/rtl/*/*.sv | grep -v -e '/tsn_pkg.sv$' -e '/palomar_top.sv$' | sort); do files+=("$f"); done

  # The device's own synthesis and netlist pass, so that the cut keeps the
  # local reset registers and register copies apart as the device does
  printf '%s\n' "${files[@]}" "$root/tests/cases/postroute/$top.sv" > rtl.f
  SYNTH_TOP=$top RTL_F=rtl.f TMPDIR=/tmp yosys -q -l synth.log -c "$root/flow/synth.tcl"
  python3 "$root/scripts/netlist_tune.py" mapped.json $top.json > tune.txt

  python3 - "$top.json" "$root/flow/palomar.lpf" > "$top.lpf" <<'PY'
import json, re, sys
netlist = json.load(open(sys.argv[1]))
top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")][0]
ports = {name: len(port["bits"]) for name, port in top["ports"].items()}
for line in open(sys.argv[2]):
    found = re.search(r'(COMP|PORT) "([^"\[]+)(\[(\d+)\])?"', line)
    if not found:
        print(line, end="")
        continue
    name, index = found.group(2), found.group(4)
    if name not in ports:
        continue
    if index is None or (ports[name] == 1 and index == "0"):
        print(line.replace(found.group(0), '%s "%s"' % (found.group(1), name)), end="")
    elif ports[name] > 1 and int(index) < ports[name]:
        print(line, end="")
PY

  case $case_name in
    partial) exec bash "$root/flow/postroute.sh" . $top.json $top.lpf 2 4 ;;
    lane)    exec bash "$root/flow/postroute.sh" . $top.json $top.lpf 2 6 ;;
  esac
fi

defines=""
[ "$case_name" = unsync ] && defines="-D UNSYNC"
[ "$case_name" = logic ] && defines="-D LOGIC_AHEAD"

# ============================================================================
# Synthesis and out-of-context place and route with the dump hook
# ============================================================================
TMPDIR=/tmp yosys -q -l synth.log -p "read_slang $defines $root/rtl/common/tsn_sync.sv \
  $root/rtl/common/tsn_reset_sync.sv $root/rtl/common/tsn_ram_sdp.sv \
  $root/tests/cases/postroute/cdc_fixture.sv --top cdc_fixture; \
  synth_ecp5 -top cdc_fixture -json cdc_fixture.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json cdc_fixture.json \
  --freq 50 --seed 1 --post-route "$root/flow/postroute_dump.py" --log pnr.log -q

# A copy of the dump with the tick bus routed 20 ns slower
if [ "$case_name" = skew ]; then
  python3 - <<'PY'
import json
dump = json.load(open("postroute.json"))
for name, net in dump["nets"].items():
    if name.startswith("tick_gray"):
        for user in net["users"]:
            user[2] += 20000
json.dump(dump, open("postroute.json", "w"))
PY
fi
[ "$case_name" = nodump ] && rm postroute.json

# ============================================================================
# Check and expected outcome
# ============================================================================
set +e
python3 "$root/scripts/cdc_check.py" postroute.json cdc_fixture.json \
  --port-domain clk_tx=tx --tick-ports 1 --txc-paths 0 > check.txt 2>&1
status=$?
set -e
cat check.txt

case $case_name in
  good)   [ $status -eq 0 ] ;;
  unsync) [ $status -eq 1 ] && grep -q "^FAIL unlisted crossing: direct" check.txt ;;
  logic)  [ $status -eq 1 ] && grep -q "^FAIL logic ahead of synchronizer: u_status_sync" check.txt ;;
  skew)   [ $status -eq 1 ] && grep -q "^FAIL timestamp transfer error" check.txt ;;
  nodump) [ $status -eq 2 ] ;;
  *)      echo "selftest: unknown case $case_name"; exit 2 ;;
esac
