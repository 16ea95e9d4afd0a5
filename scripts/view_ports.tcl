# ============================================================
# view_ports.tcl  Port timing of a block's netlist, for its Liberty view
# ============================================================

# One OpenSTA session, run from the project's root, at one corner. It reads
# a level's routed netlist with its extracted parasitics (for the top, the
# tiles' netlists and parasitics as well, so that paths into and out of the
# tiles are timed as built) and measures, for each port bit and each
# transition at the port, over a grid of clock pin transitions and input
# transitions:
#
#   inputs   the setup and hold margins against the clock pin, as a Liberty
#            check arc holds them (setup: data arrival - capture clock
#            latency + library setup; hold: capture clock latency - data
#            arrival + library hold), with the sign-off's derates on the
#            paths behind the port (late data and early capture clock for
#            setup, the reverse for hold), for each clock transition and
#            input transition; and once without derates, at the first point
#            of each axis, as a check of the measurement
#   outputs  the latest and the earliest arrival from the clock pin's edge,
#            without derates, for each clock transition, at one output load
#
# Each figure is read from the slack at the port, with the port delays at 0
# against an ideal clock edge, no uncertainty and no path exceptions, so a
# margin or an arrival is the netlist's own:
#   input setup margin  = period - setup slack at the input
#   input hold margin   = - hold slack at the input
#   output late arrival = period - setup slack at the output
#   output early arrival = hold slack at the output
# scripts/view_fold.py writes these figures into the view that
# write_timing_model wrote. table.tsv appears only when the session ends
# normally.
#
# Inputs (environment):
#   VP_CORNER            SS | FF | TT (recorded only)
#   VP_LIBERTY           the standard cell and macro Liberty files of the corner
#   VP_DESIGN            the level's module name
#   VP_NETLISTS          the level's netlist, then the netlists of its blocks
#   VP_SPEF              the level's parasitics
#   VP_INSTANCE_SPEFS    instance=file pairs: the blocks' parasitics (may be empty)
#   VP_CLOCK             the clock port
#   VP_PERIOD_PS         the clock period
#   VP_CLOCK_SLEWS_PS    the clock pin transitions of the grid
#   VP_INPUT_SLEWS_PS    the input transitions of the grid
#   VP_LOAD_FF           the load on the outputs
#   VP_LOAD2_FF          the second output load, for the wire behind each output
#   VP_DERATE_EARLY, VP_DERATE_LATE   the sign-off's cell and net derates
#   VP_OUT               output folder

set out $::env(VP_OUT)
file mkdir $out
file delete $out/table.tsv
set table [open $out/table.partial w]

proc record {args} {
    puts $::table [join $args \t]
    flush $::table
}

record session $::env(VP_CORNER) $::env(VP_DESIGN)
suppress_msg 1212
foreach library $::env(VP_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(VP_NETLISTS) {
    record input netlist [file normalize $netlist] [file size $netlist]
    read_verilog $netlist
}
link_design $::env(VP_DESIGN)
record input spef [file normalize $::env(VP_SPEF)] [file size $::env(VP_SPEF)]
read_spef $::env(VP_SPEF)
foreach pair $::env(VP_INSTANCE_SPEFS) {
    lassign [split $pair =] instance spef
    if { [llength [get_cells -quiet $instance]] != 1 } {
        puts "PROBLEM no instance $instance for $spef"
        exit 1
    }
    record input spef [file normalize $spef] [file size $spef] $instance
    read_spef -path $instance $spef
}

set period $::env(VP_PERIOD_PS)
set clock_port [get_ports $::env(VP_CLOCK)]
create_clock -name view_clk -period $period $clock_port
set_propagated_clock [all_clocks]
set input_objects [all_inputs -no_clocks]
set output_objects [all_outputs]
set inputs [lsort [lmap object $input_objects {get_full_name $object}]]
set outputs [lsort [lmap object $output_objects {get_full_name $object}]]
set_load $::env(VP_LOAD_FF) $output_objects
record grid clock_slews {*}$::env(VP_CLOCK_SLEWS_PS)
record grid input_slews {*}$::env(VP_INPUT_SLEWS_PS)
record conditions period $period load $::env(VP_LOAD_FF) \
    derate_early $::env(VP_DERATE_EARLY) derate_late $::env(VP_DERATE_LATE)

proc set_derates { early late } {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early $early $kind
        set_timing_derate -late $late $kind
    }
}

# The slack at a port of one kind and transition, or none where no
# constrained path passes the port
proc port_slack { port kind } {
    set slack [get_property [get_ports $port] $kind]
    if { $slack eq "" || $slack eq "INF" || abs($slack) > 1e20 } {
        return none
    }
    return $slack
}

proc ps { value } {
    return [format %.3f $value]
}

# ------------------------------------------------------------
# Outputs: arrival from the clock pin, without derates
# ------------------------------------------------------------
# For each clock transition, at the one output load set before the first
# arrival (the timer keeps each net's reduced parasitics from the first
# arrival that it computes, which a later set_load would not reach): the
# latest and the earliest arrival.
set_derates 1.0 1.0
set_output_delay 0 -clock view_clk $output_objects
foreach clock_slew $::env(VP_CLOCK_SLEWS_PS) {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
        foreach rf {rise fall} {
            set late [port_slack $port slack_max_$rf]
            set early [port_slack $port slack_min_$rf]
            record out $port $rf $clock_slew \
                [expr { $late eq "none" ? "none" : [ps [expr { $period - $late }]] }] \
                [expr { $early eq "none" ? "none" : [ps $early] }]
        }
    }
}
# The same at a second load, for the wire between each output's driver and
# its pin, which write_timing_model's tables leave out. The timer keeps each
# net's reduced parasitics from its first arrival, which a later set_load
# does not reach, so the parasitics are read again: the level's first,
# since a read of it drops the blocks' parasitics, then the blocks'.
set_load $::env(VP_LOAD2_FF) $output_objects
read_spef $::env(VP_SPEF)
foreach pair $::env(VP_INSTANCE_SPEFS) {
    lassign [split $pair =] instance spef
    read_spef -path $instance $spef
}
record conditions load2 $::env(VP_LOAD2_FF)
foreach clock_slew $::env(VP_CLOCK_SLEWS_PS) {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
        foreach rf {rise fall} {
            set late [port_slack $port slack_max_$rf]
            set early [port_slack $port slack_min_$rf]
            record out2 $port $rf $clock_slew \
                [expr { $late eq "none" ? "none" : [ps [expr { $period - $late }]] }] \
                [expr { $early eq "none" ? "none" : [ps $early] }]
        }
    }
}
unset_output_delay -clock view_clk $output_objects

# ------------------------------------------------------------
# Inputs: setup and hold margins against the clock pin
# ------------------------------------------------------------
# A port that no path passes can read a slack of 0, not none: an unread
# input (test_mode) did so at the first point of the grid. Which port and
# transition a path passes is therefore taken from the paths that the timer
# finds from the port, at the first, underated, measurement, and the
# derated ones follow it.
set_input_delay 0 -clock view_clk $input_objects
set timed [dict create]

proc has_path { port rf delay } {
    return [expr { [llength [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay]] > 0 }]
}

proc record_inputs { label clock_slew input_slew } {
    foreach port $::inputs {
        foreach rf {rise fall} {
            set setup [port_slack $port slack_max_$rf]
            set hold [port_slack $port slack_min_$rf]
            if { $label eq "nominal" } {
                set setup_timed [expr { $setup ne "none" && [has_path $port $rf max] }]
                set hold_timed [expr { $hold ne "none" && [has_path $port $rf min] }]
                dict set ::timed $port $rf [list $setup_timed $hold_timed]
                if { !$setup_timed } { set setup none }
                if { !$hold_timed } { set hold none }
            } else {
                lassign [dict get $::timed $port $rf] setup_timed hold_timed
                if { !$setup_timed } { set setup none }
                if { !$hold_timed } { set hold none }
            }
            record in $port $rf $label $clock_slew $input_slew \
                [expr { $setup eq "none" ? "none" : [ps [expr { $::period - $setup }]] }] \
                [expr { $hold eq "none" ? "none" : [ps [expr { -$hold }]] }]
        }
    }
}

set first_clock [lindex $::env(VP_CLOCK_SLEWS_PS) 0]
set first_input [lindex $::env(VP_INPUT_SLEWS_PS) 0]
set_input_transition $first_clock $clock_port
set_input_transition $first_input $input_objects
record_inputs nominal $first_clock $first_input

set_derates $::env(VP_DERATE_EARLY) $::env(VP_DERATE_LATE)
foreach clock_slew $::env(VP_CLOCK_SLEWS_PS) {
    set_input_transition $clock_slew $clock_port
    foreach input_slew $::env(VP_INPUT_SLEWS_PS) {
        set_input_transition $input_slew $input_objects
        record_inputs derated $clock_slew $input_slew
    }
}

record bits [expr { [llength $inputs] + [llength $outputs] }]
close $table
file rename -force $out/table.partial $out/table.tsv
puts "SESSION DONE [llength $inputs] inputs [llength $outputs] outputs"
