# ============================================================
# views.tcl  Raw timing model of one corner, the LEF and constraints
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model as write_timing_model writes it. scripts/view_fold.py writes the
# hand-off view from it and the netlist's measured port timing.
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
file mkdir $::env(VIEW_RAW_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_RAW_DIR)/${design}_$corner.lib

if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  if { $design == "lku_tile" } {
    exec python3 $::env(COMMON_FLOW_DIR)/lef_outline_obs.py $::env(VIEW_DIR)/$design.lef
  }
}

# ------------------------------------------------------------
# Mean flop arrival
# ------------------------------------------------------------
# The level above balances its own flops to this figure, and the chip's
# clock tree balances the block to it.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if { [llength $arrivals] == 0 } {
  utl::error FLW 990 "No flop clock pins found for the mean arrival."
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
  set total [expr { $total + $arrival }]
}
set summary [open $::env(VIEW_DIR)/${design}_${corner}_clock.txt w]
puts $summary [format "flops %d mean_ps %.1f min_ps %.1f max_ps %.1f" [llength $arrivals] \
  [expr { $total / [llength $arrivals] }] [lindex $arrivals 0] [lindex $arrivals end]]
close $summary

# ------------------------------------------------------------
# Stand-alone constraints
# ------------------------------------------------------------
# The project's constraints take the port reference from the sign-off's
# helper on this machine, which chooses the register whose clock arrives
# nearest the mean. The hand-off copies name that register instead, with
# each file that they source written in place. Every mode's clock enters at
# the same pin and reaches the registers through the same tree, so the
# register chosen for the flow's clock serves each mode's clock.
proc handoff_text { path reference } {
  set source_file [open $path]
  set text [read $source_file]
  close $source_file
  set lines {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if { [regexp {^source .*sdc\.tcl$} $line] } {
      continue
    }
    if { [regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> included] } {
      lappend lines "# $included, as written in place"
      lappend lines [handoff_text [file join [file dirname $path] $included] $reference]
      continue
    }
    if { [regexp {^set (\S+) \[at_mean_arrival (\S+)\]$} $line -> variable clock] } {
      lappend lines "# Port reference: the register whose clock arrives nearest the mean"
      lappend lines "set $variable \[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"
      continue
    }
    if { [regexp {at_mean_arrival|mean_clock_arrival} $line] } {
      utl::error FLW 994 "$path: a use of the sign-off helper that the hand-off copy cannot resolve: $line"
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

if { $corner == "ss" } {
  set chosen [array names ::clock_arrival::chosen]
  if { [llength $chosen] != 1 } {
    utl::error FLW 993 "Expected one port reference from the flow's constraints, found [llength $chosen]."
  }
  set reference [string map {[ \\[ ] \\]} [lindex [split [lindex $chosen 0] ,] 1]]
  file mkdir $::env(VIEW_DIR)/handoff
  foreach path $::env(VIEW_HANDOFF_SDCS) {
    set handoff [open $::env(VIEW_DIR)/handoff/[file tail $path] w]
    puts $handoff [handoff_text $path $reference]
    close $handoff
  }
}
