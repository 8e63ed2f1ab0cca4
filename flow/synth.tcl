# ----------------------------------------------------------------------------
# synth.tcl  -  Yosys synthesis for the LFE5U-85F
# ----------------------------------------------------------------------------
yosys -import

# ============================================================================
# Read and elaborate
# ============================================================================
# The ECP5 cell library is read as blackboxes so that the wrappers in
# rtl/ecp5 can name primitives with their parameters.
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set root  [file normalize [file join [file dirname [info script]] ..]]
set files {}
foreach line [split [read [open $::env(RTL_F)]] "\n"] {
  if {$line ne ""} { lappend files [file join $root $line] }
}
read_slang -D SYNTHESIS $cells {*}$files --top palomar_top
hierarchy -check -top palomar_top

# ============================================================================
# Map
# ============================================================================
synth_ecp5 -top palomar_top -nowidelut -json mapped.json

tee -o utilization.rpt stat
