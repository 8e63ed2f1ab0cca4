#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ram_check.sh  -  RAM cell models against the RTL RAM
# ----------------------------------------------------------------------------
# usage: tb/top/netlist/ram_check.sh OUTDIR
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$1
mkdir -p "$out"
cd "$out"
library=$(yosys-config --datdir)/ecp5

# ============================================================================
# Netlist of the RAM shapes, mapped as in the design
# ============================================================================
yosys -q -l synth.log -p "read_slang -D SYNTHESIS $library/cells_bb.v $root/rtl/common/tsn_ram_sdp.sv \
  $here/ram_bench.sv --top ram_bench; synth_ecp5 -top ram_bench -nowidelut; \
  rename ram_bench ram_bench_netlist; tee -q -o utilization.rpt stat; write_verilog -noattr ram_bench_netlist.v"
python3 "$root/tb/top/netlist_models.py" "$library" ecp5_models.v

# ============================================================================
# Build and run
# ============================================================================
verilator --cc --exe --build -j 4 --top-module ram_check -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-SPECIFYIGN --x-assign unique --x-initial unique -I"$library" \
  --Mdir obj -o ram_check ecp5_models.v "$root/rtl/common/tsn_ram_sdp.sv" "$here/ram_bench.sv" \
  ram_bench_netlist.v "$here/ram_check.sv" "$here/ram_check.cpp" > verilator.log 2>&1 \
  || { tail -20 verilator.log; echo "FAIL ram check: build failed"; exit 2; }
./obj/ram_check
