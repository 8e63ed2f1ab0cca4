# ----------------------------------------------------------------------------
# netlist.tcl  -  hierarchical synthesis for netlist simulation
# ----------------------------------------------------------------------------
yosys -import

# ============================================================================
# Read and elaborate
# ============================================================================
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set root  [file normalize [file join [file dirname [info script]] ..]]
set files {}
foreach line [split [read [open $::env(RTL_F)]] "\n"] {
  if {$line ne ""} { lappend files [file join $root $line] }
}
read_slang -D SYNTHESIS --keep-hierarchy $cells {*}$files --top palomar_top
hierarchy -check -top palomar_top

# ============================================================================
# One module per distinct body
# ============================================================================
# The frontend names every instance's module after its path. Identical
# copies are merged, so the simulator compiles a repeated unit once.
set dedup [file join $root tb top netlist_dedup.py]
write_rtlil elaborated.il
puts [exec python3 $dedup elaborated.il shared.il]

# Flattened, the merged design must equal the elaborated one
foreach name {elaborated shared} {
  design -reset
  read_rtlil $name.il
  hierarchy -check -top palomar_top
  flatten
  write_rtlil ${name}_flat.il
}
puts [exec python3 $dedup --compare elaborated_flat.il shared_flat.il]

design -reset
read_rtlil shared.il
hierarchy -check -top palomar_top

# ============================================================================
# Map with the hierarchy kept
# ============================================================================
# Same mapping as synth.tcl, carry chains included, without flattening
set carry_map [file join $root flow carry_map.v]
synth_ecp5 -top palomar_top -nowidelut -noflatten -cmp2softlogic -run begin:map_gates
techmap -map $carry_map
synth_ecp5 -top palomar_top -nowidelut -noflatten -cmp2softlogic -run map_gates:

tee -o utilization.rpt stat -top palomar_top
write_verilog -noattr palomar_top.v
