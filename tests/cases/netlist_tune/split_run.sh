#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# split_run.sh  -  reset net split on a small design
# ----------------------------------------------------------------------------
# usage: tests/cases/netlist_tune/split_run.sh [copy_input | fresh_nets]
# copy_input plants a fault in one copy and passes only if the checks report
# it. fresh_nets checks that every copy drives a net of its own.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/netlist_tune
mode=${1:-}
case $mode in
  ""|copy_input|fresh_nets) ;;
  *) echo "split test: unknown mode $mode"; exit 1 ;;
esac
out=$root/build/tests/netlist_tune_split/${mode:-clean}
library=$(yosys-config --datdir)/ecp5
check="python3 $case_dir/split_check.py"
rm -rf "$out"
mkdir -p "$out/split_top"
cd "$out"

# ============================================================================
# Synthesis and netlist pass
# ============================================================================
# Thresholds small enough that both reset nets of the fixture are split
export NETLIST_TUNE_SPLIT_LOADS=8
export NETLIST_TUNE_GROUP_LOADS=4

echo "$case_dir/split_top.sv" > rtl.f
(cd split_top && SYNTH_TOP=split_top RTL_F=../rtl.f yosys -q -l synth.log -c "$root/flow/synth.tcl")
python3 "$root/scripts/netlist_tune.py" split_top/mapped.json split_top/tuned.json > tune.txt
cat tune.txt

if [ "$mode" = fresh_nets ]; then
  $check fresh_nets split_top/mapped.json split_top/tuned.json
  exit 0
fi

# The synchronizer's flip-flop gets copies for u_left and u_right, the LUT of
# rst | clear one for u_cluster.u_side.
if ! grep -qx "netlist_tune: 2 reset nets of more than 8 LSR loads split, 3 driver copies" tune.txt; then
  echo "split test: expected 2 split nets and 3 driver copies"
  exit 1
fi
$check copies split_top/mapped.json split_top/tuned.json tune.txt

if [ -n "$mode" ]; then
  $check fault split_top/tuned.json split_top/fault.json
  if $check copies split_top/mapped.json split_top/fault.json tune.txt > fault_check.txt \
     || ! grep -q "inputs differ" fault_check.txt; then
    echo "split test: fault $mode not caught by the netlist check"
    exit 1
  fi
  cat fault_check.txt
  mv split_top/fault.json split_top/tuned.json
fi

# ============================================================================
# Simulation of RTL, mapped and tuned netlists
# ============================================================================
python3 "$case_dir/tune_check.py" outputs split_top/mapped.json mapped_sim.json
python3 "$case_dir/tune_check.py" outputs split_top/tuned.json tuned_sim.json

yosys -q -p "read_slang $case_dir/split_top.sv --top split_top; proc; flatten; opt_clean;
             rename split_top split_reference; write_verilog -noattr reference.v"
for netlist in mapped tuned; do
  yosys -q -p "read_json ${netlist}_sim.json; rename split_top split_$netlist; opt_clean -purge
               write_verilog -noattr $netlist.v"
done
iverilog -g2012 -DNO_INCLUDES -I "$library" -o tb_split.vvp "$case_dir/tb_split.sv" \
  reference.v mapped.v tuned.v "$library/cells_sim.v" "$case_dir/dcca_sim.v"
vvp -n tb_split.vvp +seed=11 | tee sim.log

if [ -n "$mode" ]; then
  if ! grep -q "^FAIL tb_split" sim.log || ! grep -q "^MISMATCH" sim.log; then
    echo "split test: fault $mode not caught by the simulation"
    exit 1
  fi
  echo "split test: fault $mode caught by the netlist check and the simulation"
  exit 0
fi
grep -q "^PASS tb_split" sim.log
echo "split test: pass"
