# ============================================================
# eco.tcl  Scan output buffers, hold and setup repair, routed database
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
# One read for each corner: read once, the fast corner's hold came out a few
# ps better than sign-off's, which reads the parasitics a corner at a time.
if { [env_var_exists_and_non_empty CORNERS] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
  }
} else {
  read_spef $::env(ECO_SOURCE)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A threshold flavour swap keeps the cell's layout, so it is no change here.
proc flavourless { master } {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [flavourless [[$inst getMaster] getName]] [$inst getLocation]]
}

# ------------------------------------------------------------
# Scan output buffers
# ------------------------------------------------------------
# A scan output port must not sit on the net of its chain's last flop,
# which may also feed logic. Chain stitching now puts a buffer beside each
# such port; an older database may still have the port on the flop's net,
# and then the port moves to a net of its own, driven by a buffer beside
# the port from the flop's net.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] == 1 && [regexp {^(SDF|DFF)} [[[[lindex $drivers 0] getInst] getMaster] getName]] } {
    lappend unbuffered $bterm
  }
}
# Fill and decap cells came after the first detailed route, and a decap
# beside a pin can leave it no access point, so all of them go until the
# ECO is routed.
set ::reroute 0
proc start_reroute { } {
  if { $::reroute } {
    return
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  utl::info FLW 980 "Removed $removed fill and decap cells."
  global_route -start_incremental
  set ::reroute 1
}

if { [llength $unbuffered] > 0 } {
  start_reroute
}

set buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffered 0
foreach bterm $unbuffered {
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$buffer_master getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - $row_height, ([$box yMin] + [$box yMax]) / 2)) }]
  # Plain names: a bracket in an instance name is escaped differently in the
  # netlist and the parasitics
  set name eco_[string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set port_net [odb::dbNet_create $block $name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr buffered
}
utl::info FLW 981 "Buffered $buffered scan output ports."

# ------------------------------------------------------------
# Threshold swaps for slew
# ------------------------------------------------------------
# repair_design judges the wires by its own estimate, and left standard-cell
# pins over the Liberty slew limit on the extracted wires (top run of 27
# December: the net of _33365_ at 320.2 ps after the second pass). The
# drivers of standard-cell pins whose slew on the extracted wires lies
# within ECO_SLEW_SWAP_MARGIN percent of the limit go one threshold flavour
# faster, which keeps their layout and their wires. The swaps come before
# the slew repair, so that the repair buffers (and routes again) only what
# a swap cannot mend, such as a net that a port drives.
proc eco_faster_flavour { master } {
  foreach { slow fast } { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL } {
    if { [string match *$slow $master] } {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}
# Standard-cell pins whose slew on the extracted wires is over a limit, in
# ps. Ports and the tiles' pins have no Liberty limit and are left out. The
# limit is set on the design for the report only and lifted again after it.
proc eco_slow_pins { limit_ps } {
  set block [ord::get_db_block]
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set_max_transition 1e9 [current_design]
  set pins {}
  foreach line [split $slew_report "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 } {
      continue
    }
    set owner [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $owner == "NULL" || [[$owner getMaster] isBlock] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

set slew_swaps 0
if { [env_var_exists_and_non_empty ECO_SLEW_SWAP_MARGIN] } {
  set slow_drivers [dict create]
  foreach pin [eco_slow_pins [expr { $::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_SWAP_MARGIN) / 100.0) }]] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if { $inst != "NULL" && ![[$inst getMaster] isBlock] } {
        dict set slow_drivers [$inst getName] $inst
      }
    }
  }
  dict for { name inst } $slow_drivers {
    set faster [[ord::get_db] findMaster [eco_faster_flavour [[$inst getMaster] getName]]]
    if { $faster != "NULL" && [$faster getWidth] == [[$inst getMaster] getWidth] } {
      $inst swapMaster $faster
      incr slew_swaps
    }
  }
}
utl::info FLW 979 "Swapped $slew_swaps drivers of nets near the slew limit on the extracted wires to a faster threshold flavour."

# ------------------------------------------------------------
# Slew and capacitance repair
# ------------------------------------------------------------
# Repair before routing works on estimated wires, and detailed routing
# detours long nets in the head and the spine, so a few inputs end over the
# Liberty slew limit on the extracted wires (62 pins at SS, top run 14).
# Buffers go in on the extracted parasitics and are routed below.
# The incremental global route plans only the nets that change after it
# starts: begun after the repair, it left the repair's new nets without
# guides, and the detailed route left 13 of them unrouted (clean run of
# 8b32ede, seen only in the sign-off's parasitics check). It starts first.
# The repair, and with it the route, runs only where a standard-cell pin is
# over the limit less the margin or a pin over its capacitance limit, once
# the swaps are in.
set design_buffers 0
set repair_pins 0
set cap_over 0
if { [env_var_exists_and_non_empty ECO_REPAIR_DESIGN] && $::env(ECO_REPAIR_DESIGN) } {
  set repair_pins [llength [eco_slow_pins [expr { $::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) }]]]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set cap_report [sta::redirect_string_end]
  set cap_over [regexp -all {\(VIOLATED\)} $cap_report]
  utl::info FLW 978 "$repair_pins standard-cell pins over the slew limit less $::env(ECO_SLEW_MARGIN)%, $cap_over pins over their capacitance limit."
}
if { $repair_pins > 0 || $cap_over > 0 } {
  start_reroute
  set design_before [llength [$block getInsts]]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  set design_buffers [expr { [llength [$block getInsts]] - $design_before }]
}
utl::info FLW 989 "$design_buffers buffers from slew and capacitance repair."

# ------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------
# Delay buffers on the endpoints that miss hold by less than the margin
# (tile run 6: one scan input at FF, -3.1 ps at sign-off). New cells are
# placed and routed below.
set hold_buffers 0
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN) } {
  start_reroute
  set hold_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set hold_buffers [expr { [llength [$block getInsts]] - $hold_before }]
}
utl::info FLW 988 "$hold_buffers hold buffers."

# ------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------
# Threshold swaps only, one flavour faster at a time along the worst paths.
# The flavours share their layout, so no wire has to change.
proc faster_flavour { master } {
  foreach { slow fast } { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL } {
    if { [string match *$slow $master] } {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

set swapped 0
for { set round 0 } { $round < $::env(ECO_SWAP_ROUNDS) } { incr round } {
  set paths [find_timing_paths -path_delay max -slack_max [expr { $::env(ECO_SETUP_MARGIN) }] \
    -group_path_count $::env(ECO_SWAP_PATHS) -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  set round_swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell == "" } {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if { $inst == "NULL" } {
        continue
      }
      set faster [[ord::get_db] findMaster [faster_flavour [[$inst getMaster] getName]]]
      if { $faster != "NULL" && [$faster getWidth] == [[$inst getMaster] getWidth] } {
        $inst swapMaster $faster
        incr round_swaps
      }
    }
  }
  incr swapped $round_swaps
  if { $round_swaps == 0 } {
    break
  }
}
report_worst_slack -max
utl::info FLW 984 "Swapped $swapped cells to a faster threshold flavour."

# The nets of the source's leftover route violations, routed with the
# ECO's own nets where the route is local
set routed_locally 0
set leftover [dict create]
set leftover_keepouts {}
if { [env_var_exists_and_non_empty ECO_LOCAL_ROUTE_ROUNDS] } {
  source $::env(COMMON_FLOW_DIR)/eco_rounds.tcl
  if { [env_var_exists_and_non_empty ECO_SOURCE_DRC] } {
    set leftover [eco_report_nets $block $::env(ECO_SOURCE_DRC)]
    # A leftover violation against a supply net or a macro is cleared by a
    # keep-out there, which the net's new route must go round.
    set leftover_keepouts [eco_fixed_keepouts $block $::env(ECO_SOURCE_DRC)]
  }
  utl::info FLW 977 "[dict size $leftover] nets of the source's route violations."
  if { [dict size $leftover] > 0 } {
    start_reroute
  }
}

# A threshold swap keeps the cell's layout and pins, so with no new cell
# the routed wires stand as they are and only the GDS is written again.
if { $::reroute } {
  # Cells that were there before stay put: only new and resized cells move
  # into the free sites.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [flavourless [[$inst getMaster] getName]]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # ------------------------------------------------------------
  # Reroute what changed
  # ------------------------------------------------------------
  # Only the nets of new and moved cells lose their wires: the incremental
  # global route plans only nets whose pins changed, so a wire taken from any
  # other net would leave it open.
  set changed 0
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [flavourless [[$inst getMaster] getName]] [$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set changed_nets [$net getName] $net
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  utl::info FLW 982 "$changed cells new, resized or moved; their nets are routed again."

  # Access points as the flow's global route stage finds them. Without them
  # the router found none on untouched pins (DRT-1231).
  pin_access

  # A route of the whole top takes about two hours, so the top routes only
  # the changed nets, and the nets of the source's own leftover route
  # violations, with every other wire held (eco_rounds.tcl). Where that
  # local route fails, the whole design is routed as below.
  if { [env_var_exists_and_non_empty ECO_LOCAL_ROUTE_ROUNDS] } {
    set route [dict merge $changed_nets $leftover]
    set results $::env(RESULTS_DIR)
    set stem $::env(ECO_LOCAL_STEM)
    set local_log [open $results/${stem}.txt w]
    proc local_note { text } {
      puts $::local_log $text
      puts $text
    }
    local_note "[dict size $route] nets to route: [lsort [dict keys $route]]"
    write_db $results/${stem}_pins.odb
    if { [catch { eco_route_rounds $block $results/${stem}_pins.odb $route $results $stem \
                    $::env(ECO_LOCAL_ROUTE_ROUNDS) $::env(ECO_CHECK_STRIP_UM) local_note $leftover_keepouts } routed] } {
      local_note "local route failed, the whole design is routed: $routed"
    } else {
      local_note "local route: $routed"
      set routed_locally 1
    }
    close $local_log
    file delete -force $results/${stem}_pins.odb
  }

  if { $routed_locally } {
    # The fill goes in on the locally routed database, in a session of its own
    set ::env(ECO_FILL_IN) $routed
    set ::env(ECO_FILL_OUT) $::env(RESULTS_DIR)/6_1_fill.odb
    eco_session $::env(COMMON_FLOW_DIR)/eco_fill.tcl $::env(RESULTS_DIR)/$::env(ECO_LOCAL_STEM)_fill.log
    file delete -force $routed
    utl::info FLW 976 "Changed nets routed locally; fill placed on the routed database."
  } else {
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1

    # Every signal net with more than one pin must be routed.
    set unrouted {}
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
        continue
      }
      if { [$net getWire] == "NULL" } {
        lappend unrouted [$net getName]
      }
    }
    if { [llength $unrouted] > 0 } {
      utl::error FLW 985 "[llength $unrouted] nets are not routed after the ECO's route: [lrange $unrouted 0 9]"
    }
    utl::info FLW 986 "Every signal net is routed."

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
  }
} else {
  utl::info FLW 983 "No new cells: the routing stands; only threshold flavours changed."
}

if { !($::reroute && $routed_locally) } {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
