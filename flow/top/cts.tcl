# ============================================================
# cts.tcl  SRAM clock, branch latency, repair
# ============================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------
# Each pin is clocked from the leaf of the nearest register that shared its
# clock before the tree was built, through a buffer of its own beside the
# SRAM, driven from the same net as that leaf's buffer, so that the SRAM
# and the leaf's registers sit at the same depth of the tree. Joined to the
# leaf net itself, the two pins' 50 fF gave the leaf's far registers
# 66.6 ps of clock slew at TT against 60 (top run 15).
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm peers
  set sram_box [[$iterm getInst] getBBox]
  set pin_x [$sram_box xMin]
  set pin_y [expr { ([$sram_box yMin] + [$sram_box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach peer $peers {
    lassign [$peer getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $peer
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 972 "No register shares the clock of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_driver [$leaf getFirstOutput]
  if { $leaf_driver == "NULL" || [[$leaf_driver getInst] findITerm A] == "NULL" } {
    utl::error FLW 974 "Leaf [$leaf getName] has no buffer to branch from."
  }
  set leaf_buffer [$leaf_driver getInst]
  set source_net [[$leaf_buffer findITerm A] getNet]
  if { ![dict exists $sram_buffers [$leaf getName]] } {
    set name clkbuf_sram_[dict size $sram_buffers]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation [expr { $pin_x - 4 * $dbu }] $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block ${name}_clk]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $sram_net
    dict set sram_buffers [$leaf getName] $sram_net
  }
  set sram_net [dict get $sram_buffers [$leaf getName]]
  $iterm connect $sram_net
  utl::info FLW 973 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$sram_net getName], beside [$leaf_buffer getName] of [$best getName]."
}

# ------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------
# Branch latency
# ------------------------------------------------------------
# The tiles' flops are clocked at the tile pin's arrival plus the tile's
# own mean flop arrival, which the tile's views state. Each branch of the
# top (a region's free-running flops, or one clock gate's flops) is brought
# to that time: first a common delay ahead of each region's root, until its
# latest branch is there, then a delay ahead of each earlier branch.
set clock_file [open $::env(TOP_TILE_CLOCK_SS)]
set clock_text [read $clock_file]
close $clock_file
if { ![regexp {mean_ps ([0-9.]+)} $clock_text -> tile_latency] } {
  utl::error FLW 977 "No mean flop arrival in $::env(TOP_TILE_CLOCK_SS)."
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# Flops below a net, through the tree's buffers; gates start branches of their own
proc branch_flops { net } {
  set flops {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend flops [plain [$inst getName]]
      } elseif { [regexp {^BUF} $master] && [[$inst findITerm Y] getNet] != "NULL" } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

proc flop_arrivals { } {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
      dict set arrivals [plain [get_full_name $cell]] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean_of { flops arrivals } {
  set total 0.0
  foreach flop $flops {
    set total [expr { $total + [dict get $arrivals $flop] }]
  }
  return [expr { $total / max(1, [llength $flops]) }]
}

set ::latency_master [[ord::get_db] findMaster $::env(TOP_LATENCY_BUFFER)]
set ::latency_count 0

# Buffers in a chain ahead of one input pin, beside it
proc delay_pin { iterm count } {

  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for { set k 0 } { $k < $count } { incr k } {
    set name clock_latency_$::latency_count
    incr ::latency_count
    set buffer [odb::dbInst_create [ord::get_db_block] $::latency_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set delayed [odb::dbNet_create [ord::get_db_block] ${name}_clk]
    $delayed setSigType CLOCK
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
  }
}

# Branches: the driver pin that a delay goes in front of, and the branch's flops
set branches {}
foreach region $::regions {
  set free_inst [$block findInst ${region}_free]
  dict set branches $region free [list [$free_inst findITerm A] [branch_flops [dict get $::region_free $region]]]
}
foreach entry $::gates {
  lassign $entry region gate
  dict set branches $region [plain [$gate getName]] \
    [list [$gate findITerm CLK] [branch_flops [[$gate findITerm GCLK] getNet]]]
}

set tile_pins [get_pins u_tile_*/clk]
set step $::env(TOP_LATENCY_STEP_PS)
set tolerance $::env(TOP_LATENCY_TOLERANCE_PS)

# The tiles: when a branch of the top cannot be brought early enough (the
# collector's gated branch of 2,310 flops ran 47 ps after the tiles' flops,
# top run 15), every column's leaf is delayed alike, so that the tiles meet
# the top's latest branch instead.
proc tile_target { tile_pins tile_latency } {
  set total 0.0
  foreach pin $tile_pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $tile_pins] + $tile_latency }]
}
# Only the head's branches count here: the spine's regions hang from the
# leaves and would move with them.
set arrivals [flop_arrivals]
set latest 0.0
foreach region { head } {
  foreach { name branch } [dict get $branches $region] {
    if { [llength [lindex $branch 1]] > 0 } {
      set latest [expr { max($latest, [mean_of [lindex $branch 1] $arrivals]) }]
    }
  }
}
set count [expr { int(floor(($latest - $tolerance - [tile_target $tile_pins $tile_latency]) / $step)) }]
if { $count > 0 } {
  foreach leaf $::trunk_leaves {
    delay_pin [[$block findInst $leaf] findITerm A] $count
  }
  estimate_parasitics -placement
}
utl::info FLW 995 [format "Latest branch of the top at %.1f ps; %d buffers ahead of each column's leaf." \
  $latest [expr { max(0, $count) }]]

for { set round 0 } { $round < 4 } { incr round } {
  set target [tile_target $tile_pins $tile_latency]
  set arrivals [flop_arrivals]
  set added 0
  foreach region $::regions {
    # common delay: the region's latest branch to the target
    set latest 0.0
    foreach { name branch } [dict get $branches $region] {
      if { [llength [lindex $branch 1]] > 0 } {
        set latest [expr { max($latest, [mean_of [lindex $branch 1] $arrivals]) }]
      }
    }
    set root [[$block findInst [lindex [dict get $::region_root $region] 1]] findITerm A]
    set count [expr { int(floor(($target - $tolerance - $latest) / $step)) }]
    if { $count > 0 } {
      delay_pin $root $count
      incr added $count
      set latest [expr { $latest + $count * $step }]
    }
    # each earlier branch on its own
    foreach { name branch } [dict get $branches $region] {
      lassign $branch pin flops
      if { [llength $flops] == 0 } {
        continue
      }
      set mean [expr { [mean_of $flops $arrivals] + max(0, $count) * $step }]
      set own [expr { int(floor(($target - $tolerance - $mean) / $step)) }]
      if { $own > 0 } {
        delay_pin $pin $own
        incr added $own
      }
      utl::info FLW 978 [format "Round %d: %s %s, %d flops at %.1f ps, %d buffers; target %.1f ps." \
        $round $region $name [llength $flops] $mean [expr { max(0, $own) }] $target]
    }
  }
  estimate_parasitics -placement
  if { $added == 0 } {
    break
  }
}
utl::info FLW 979 "$::latency_count buffers ahead of the top's branches."

# Leaves: the large branches of the head spread over about 90 ps (top trial
# 18), so every leaf buffer whose flops are still early gets a delay of its
# own.
set arrivals [flop_arrivals]
set leaf_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set flops {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [regexp {^(SDF|DFF)} $master] } {
      lappend flops [plain [[$iterm getInst] getName]]
    }
  }
  if { $driver == "" || [llength $flops] == 0 || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set count [expr { int(floor(($target - $tolerance - [mean_of $flops $arrivals]) / $step)) }]
  if { $count > 0 } {
    delay_pin [[$driver getInst] findITerm A] $count
    incr leaf_buffers $count
  }
}
estimate_parasitics -placement
utl::info FLW 987 "$leaf_buffers buffers ahead of early leaves."

# The port delays count from the mean arrival, which the buffers moved
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

report_clock_skew
