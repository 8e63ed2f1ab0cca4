#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_gcl.sh  -  build the gate engine testbench once and run one test
# ----------------------------------------------------------------------------
# usage: tb/unit/sched/run_gcl.sh TEST
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/sched/tb_gcl
mkdir -p "$out"

sources=("$root/rtl/pkg/tsn_pkg.sv" "$root/rtl/common/tsn_ram_sdp.sv"
         "$root/rtl/sched/tsn_sched_arith.sv" "$root/rtl/sched/tsn_sched_gcl.sv"
         "$root/tb/unit/sched/tb_gcl.sv" "$root/tb/unit/sched/gcl_bridge.cpp"
         "$root"/model/src/*.cpp)
binary=$out/obj/Vtb_gcl

# build once per source change
(
  flock 9
  stale=0
  [ -x "$binary" ] || stale=1
  for f in "${sources[@]}"; do [ "$f" -nt "$binary" ] && stale=1; done
  [ $stale = 0 ] && exit 0
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_gcl \
    -CFLAGS "-std=c++17 -I$root/model/include" \
    -Mdir "$out/obj" -o Vtb_gcl "${sources[@]}" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }
) 9> "$out/.lock"

log=$out/$1.log
"$binary" +test="$1" | tee "$log"
grep -q "^PASS $1\$" "$log"
