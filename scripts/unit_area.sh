#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# unit_area.sh  -  synthesize one unit alone and report its cells
# ----------------------------------------------------------------------------
# usage: scripts/unit_area.sh MODULE [OUTDIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
module=$1
out=${2:-$root/build/area/$module}
mkdir -p "$out"
cd "$out"

files=()
while read -r line; do
  [ -n "$line" ] && files+=("$root/$line")
done < <(cd "$root" && make -s rtl-list)

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -q -l synth.log -p "read_slang -D SYNTHESIS $cells ${files[*]} --top $module; \
  hierarchy -check -top $module; synth_ecp5 -top $module -nowidelut; tee -q -o stat.rpt stat"

# LUT sites: one per LUT4, two per CCU2C, four per DPR16X4
awk -v module="$module" '
  $2 == "LUT4"    { lut = $1 }
  $2 == "CCU2C"   { ccu = $1 }
  $2 ~ /^TRELLIS_FF$/ { ff = $1 }
  $2 == "DP16KD"  { ebr = $1 }
  $2 == "TRELLIS_DPR16X4" { dpr = $1 }
  $2 == "MULT18X18D" { mult = $1 }
  END {
    if (lut == "") { print "unit_area: no LUT4 count in stat.rpt"; exit 1 }
    printf "%-20s LUT4 %6d  CCU2C %5d  sites %6d  FF %6d  DPR16X4 %4d  DP16KD %3d  MULT %d\n",
      module, lut, ccu, lut + 2 * ccu + 4 * dpr, ff, dpr, ebr, mult
  }' stat.rpt
