#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  interface budget script on a routed fixture
# ----------------------------------------------------------------------------
# usage: tests/cases/io_budget/run.sh CASE
# CASE good routes the fixture and expects the budget to pass. nodelay
# routes it without the input delay and expects a hold failure. missing
# and nopath take a copy of the good dump without an I/O cell or without
# the route from a data pin to its IDDR, and nodump runs without a dump;
# each expects the script to fail. network gives the copy 3 ns of pips from
# RXC's DCC to the IDDRs and 1 ns from TXC's DCC to its output register,
# beyond the assumed network and its skew, and expects both to fail.
set -euo pipefail

case_name=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=good
defines=""
if [ "$case_name" = nodelay ]; then
  build=nodelay
  defines="-D NO_DELAY"
fi
out=$root/build/io_budget/route_$build

# ============================================================================
# Synthesis, place and route, one build per variant at a time
# ============================================================================
mkdir -p "$out"
exec 9> "$out/.lock"
flock 9
if [ ! -s "$out/postroute.json" ] || [ "$case_name" = good ] || [ "$case_name" = nodelay ]; then
  rm -f "$out/postroute.json"
  cd "$out"
  rtl=(rtl/ecp5/tsn_pll.sv rtl/ecp5/tsn_iddr.sv rtl/ecp5/tsn_oddr.sv rtl/common/tsn_sync.sv
       rtl/common/tsn_reset_sync.sv)
  TMPDIR=/tmp yosys -q -l synth.log -p "read_slang -D SYNTHESIS $defines $(yosys-config --datdir)/ecp5/cells_bb.v \
    ${rtl[*]/#/$root/} $root/tests/cases/io_budget/io_top.sv --top io_top; \
    hierarchy -check -top io_top; synth_ecp5 -top io_top -json io_top.json"

  # Device pins for the fixture's ports; a one-bit port stands for bit 0
  python3 - io_top.json "$root/flow/palomar.lpf" > io_top.lpf <<'PY'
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
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json io_top.json --lpf io_top.lpf \
    --freq 125 --seed 1 --post-route "$root/flow/postroute_dump.py" --log pnr.log -q
fi

# ============================================================================
# Planted faults on a copy of the dump
# ============================================================================
work=$root/build/io_budget/$case_name
mkdir -p "$work"
dump=$work/postroute.json
case $case_name in
  good|nodelay) cp "$out/postroute.json" "$dump" ;;
  missing|nopath|network)
    python3 - "$out/postroute.json" "$dump" "$case_name" <<'PY'
import json, sys
dump = json.load(open(sys.argv[1]))
if sys.argv[3] == "missing":
    del dump["cells"]["a_rxd[2]$tr_io"]
elif sys.argv[3] == "network":
    for net in dump["nets"].values():
        for user in net["users"]:
            if user[1] == "CLK" and user[0].startswith(("a_rxd", "a_rx_ctl")):
                user[2] = 3000
            if user[1] == "CLK" and user[0] == "a_txc$tr_io$IOL":
                user[2] = 1000
else:
    for net in dump["nets"].values():
        net["users"] = [u for u in net["users"] if u[0] != "a_rxd[1]$tr_io$IOL" or u[1] not in ("PADDI", "DI")]
json.dump(dump, open(sys.argv[2], "w"))
PY
    ;;
  nodump) rm -f "$dump" ;;
  *) echo "run.sh: unknown case $case_name"; exit 2 ;;
esac
flock -u 9

# ============================================================================
# Budget and expected outcome
# ============================================================================
set +e
python3 "$root/scripts/io_budget.py" "$dump" --lpf "$out/io_top.lpf" --rgmii a0 \
  --pins rst_n,spi_sck,spi_cs_n,spi_mosi,spi_miso,a_mdc,a_mdio,pps_out > "$work/budget.txt" 2>&1
status=$?
set -e
cat "$work/budget.txt"

case $case_name in
  good)    [ $status -eq 0 ] ;;
  nodelay) [ $status -eq 1 ] && grep -q "^FAIL RGMII receive a0: .*hold margin -" "$work/budget.txt" ;;
  missing) [ $status -eq 1 ] && grep -q "^FAIL .*a_rxd\[2\].* missing" "$work/budget.txt" ;;
  nopath)  [ $status -eq 1 ] && grep -q "^FAIL .*a_rxd\[1\].* no route" "$work/budget.txt" ;;
  network) [ $status -eq 1 ] && grep -q "^FAIL RGMII receive a0: .*hold margin -" "$work/budget.txt" \
             && grep -q "^FAIL RGMII transmit a0 at 1000 Mb/s: setup margin -" "$work/budget.txt" ;;
  nodump)  [ $status -eq 2 ] ;;
esac
