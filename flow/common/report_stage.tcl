# ============================================================
# report_stage.tcl  Paths of a stage's database, one corner a session
# ============================================================
# REPORT_STAGE names the database (4_cts, 5_1_grt, ...). From the clock
# tree stage on, clocks are propagated; from global routing on, wires are
# estimated from the global routes.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(LAYER_PARASITICS_FILE)
if { ![string match 3_* $stage] } {
  set_propagated_clock [all_clocks]
}
if { [string match 5_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
puts "\n==== $stage, corner $corner: setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format summary -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

puts "\n==== $stage, corner $corner: hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 25 -endpoint_path_count 1 -format summary -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1

puts "\n==== $stage, corner $corner: clocks"
report_clock_skew -digits 1
report_clock_min_period
