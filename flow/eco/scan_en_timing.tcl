# ============================================================
# scan_en_timing.tcl  scan_en to each clock gate, after the ECO
# ============================================================
# Sign-off holds scan_en constant in each mode, so the new branches to the
# gates' test enables are timed here, under the flow's constraints: the
# core_clk cycle in the tile, the 5 ns bound from the port at the top. One
# corner a session (CORNERS).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set report [open $::env(ECO_TIMING_REPORT) w]
set worst ""
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [get_pins [$inst getName]/SE]
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $report "[$inst getName]/SE no path"
    set worst "none"
    continue
  }
  set path [lindex $paths 0]
  set slack [expr { [$path slack] * 1e12 }]
  set arrival [expr { [$path data_arrival_time] * 1e12 }]
  puts $report [format "%-40s arrival %8.1f ps  slack %8.1f ps" [$inst getName]/SE $arrival $slack]
  if { $worst != "none" && ($worst == "" || $slack < $worst) } {
    set worst $slack
  }
}
if { $worst == "none" || $worst == "" } {
  puts $report "FAIL a gate's test enable has no timed path"
} elseif { $worst < 0 } {
  puts $report [format "FAIL worst slack %.1f ps" $worst]
} else {
  puts $report [format "PASS worst slack %.1f ps" $worst]
}
close $report
