#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  global routing fixture with and without route_globals.py
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/route_globals
out=$root/build/route_globals
rm -rf "$out"
mkdir -p "$out"
cd "$out"

TMPDIR=/tmp yosys -q -l synth.log -p "read_slang $here/fixture.sv --top fixture; \
  synth_ecp5 -top fixture -nowidelut -json fixture.json"

place_and_route() {
  local name=$1
  shift
  mkdir -p "$name"
  (cd "$name" && nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json ../fixture.json \
    --lpf "$here/fixture.lpf" --seed 1 --textcfg fixture.config "$@" \
    --post-route "$root/flow/postroute_dump.py" --log pnr.log -q > stdout.txt)
}

unrouted() {
  python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['unrouted'])" "$1/postroute.json"
}

# ============================================================================
# nextpnr alone leaves some of the ten EBR clocks unrouted
# ============================================================================
place_and_route stock
count=$(unrouted stock)
echo "nextpnr alone: $count unrouted nets"
[ "$count" -gt 0 ] || { echo "FAIL the fixture no longer shows the skipped clocks"; exit 1; }

# ============================================================================
# With the script every net is routed and the bitstream packs
# ============================================================================
place_and_route fixed --post-route "$root/flow/route_globals.py"
count=$(unrouted fixed)
echo "with route_globals.py: $count unrouted nets"
[ "$count" -eq 0 ] || { echo "FAIL $count nets still unrouted"; exit 1; }
grep -h "route_globals:" fixed/stdout.txt
ecppack fixed/fixture.config fixed/fixture.bit

# ============================================================================
# Nets that nextpnr routed are routed again identically
# ============================================================================
routed_nets=$(python3 - stock/postroute.json <<'PY'
import json, sys
dump = json.load(open(sys.argv[1]))
names = [n for n, v in dump["nets"].items()
         if v["driver"] and dump["cells"][v["driver"][0]]["type"] == "DCCA" and v["routed"]]
print(" ".join(sorted(names)[:3]))
PY
)
[ -n "$routed_nets" ] || { echo "FAIL no routed global net to compare"; exit 1; }
index=0
for net in $routed_nets; do
  index=$((index + 1))
  ROUTE_GLOBALS_SELFTEST=$net place_and_route "same$index" --post-route "$root/flow/route_globals.py"
  grep -h "route_globals:" "same$index/stdout.txt"
done

# ============================================================================
# A wrong tap table makes the comparison fail
# ============================================================================
python3 - <<'PY'
import json
path = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/globals.json"
layout = json.load(open(path))
for tap in layout["taps"].values():
    tap["lx1"], tap["rx0"] = tap["lx1"] - 1, tap["rx0"] - 1
json.dump(layout, open("bad_globals.json", "w"))
PY
net=${routed_nets%% *}
if ROUTE_GLOBALS_SELFTEST=$net ROUTE_GLOBALS_LAYOUT=$out/bad_globals.json \
   place_and_route bad --post-route "$root/flow/route_globals.py" > bad.txt 2>&1; then
  echo "FAIL the comparison passed with a wrong tap table"
  exit 1
fi
grep -h "route_globals:" bad.txt bad/stdout.txt | head -1
echo "PASS route_globals fixture"
