# ============================================================
# scan.tcl  Scan flop swap and placement-ordered chain stitching
# ============================================================

namespace eval scan {
  # Buffer between a scan output port and its chain's last flop, where port
  # buffering left none
  variable output_buffer BUFx2_ASAP7_75t_L
  variable output_buffers 0
}

# ------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------
# dbInst swapMaster refuses masters with extra pins, so each flop is
# rebuilt under its own name with the scan twin's master.
proc scan::swap_flops { enable_port { keep_masters {} } } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set kept 0
    foreach pattern $keep_masters {
      if { [string match $pattern $master_name] } {
        set kept 1
      }
    }
    if { $kept } {
      continue
    }
    if { ![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
      if { [[$inst getMaster] isSequential] && ![string match ICG* $master_name] } {
        utl::error FLW 901 "Flop $master_name of [$inst getName] has no scan twin."
      }
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_${suffix}]
    if { $twin == "NULL" } {
      utl::error FLW 902 "Scan twin SDF${edge}x${drive}_${suffix} is not loaded."
    }

    set name [$inst getName]
    set connections {}
    foreach term {D CLK QN} {
      lappend connections $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {term net} $connections {
      if { $net != "NULL" } {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  utl::info FLW 903 "Swapped $swapped flops to scan flops."
}

# ------------------------------------------------------------
# Port-side nets
# ------------------------------------------------------------
# Port buffering may already stand between a scan port and the logic.
proc scan::input_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set load [lindex $loads 0]
    if { [regexp {^(BUF|HB)[0-9x]} [[[$load getInst] getMaster] getName]] } {
      foreach iterm [[$load getInst] getITerms] {
        if { [$iterm isOutputSignal] } {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc scan::drive_output { port source_net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sink $bterm
  set driver_net $port_net

  foreach iterm [$port_net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isOutputSignal] && [regexp {^(BUF|HB)[0-9x]} $master_name] } {
      set sink [[$iterm getInst] findITerm A]
      set driver_net [$sink getNet]
    }
  }

  # The RTL ties each scan output low, and that tie cell goes with its net.
  foreach iterm [$driver_net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }

  # A port that port buffering left alone (a tied output) gets a buffer of
  # its own beside the port, so that the port is never on the last flop's
  # functional net. The buffer is placed at the port; detailed placement
  # legalizes it.
  if { $sink == $bterm } {
    set master [[ord::get_db] findMaster $::scan::output_buffer]
    if { $master == "NULL" } {
      utl::error FLW 906 "Scan output buffer $::scan::output_buffer is not loaded."
    }
    set name scan_out_buffer_[string map {[ {} ] {}} $port]
    set buffer [odb::dbInst_create $block $master $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
    set y [expr { max([$core yMin], min([$core yMax] - $row_height, ([$box yMin] + [$box yMax]) / 2)) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
    [$buffer findITerm Y] connect $port_net
    incr ::scan::output_buffers
  }
  $sink connect $source_net
  if { $driver_net != $port_net && [llength [$driver_net getITerms]] == 0 && [llength [$driver_net getBTerms]] == 0 } {
    odb::dbNet_destroy $driver_net
  }
}

# ------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------
# Flops are cut into vertical stripes of equal count, one a chain, in the
# order of the scan ports along the edge. Each chain runs down the west half
# of its stripe and back up the east half, so both ends lie near the ports.
#
# With band_west (um) above zero, the flops east of it (a long horizontal
# region such as the top's spine, whose ports are at its west end) take the
# last chains instead, in horizontal bands: each of those chains runs east
# along one band and back west along the next, so both of its ends lie at
# the region's west end and no port net runs along the region.
proc scan::stitch_chains { max_length avoid_last_pattern { chain_count 0 } { band_west 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west_limit [expr { round($band_west * $dbu) }]

  set flops {}
  set banded {}
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      set flop [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      if { $west_limit > 0 && [lindex $flop 1] > $west_limit } {
        lappend banded $flop
      } else {
        lappend flops $flop
      }
    }
  }

  set inputs {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      lappend inputs $index
    }
  }
  set inputs [lsort -integer $inputs]
  if { $chain_count > 0 } {
    set inputs [lrange $inputs 0 [expr { $chain_count - 1 }]]
  }
  set chains [llength $inputs]
  set flop_count [expr { [llength $flops] + [llength $banded] }]

  # Chains for the banded region, in proportion to its flops, so that the
  # longest chain of either part is as short as it can be.
  set band_chains 0
  if { [llength $banded] > 0 } {
    set best_length $flop_count
    for { set n 1 } { $n < $chains } { incr n } {
      set longest_part [expr { max(([llength $flops] + $chains - $n - 1) / ($chains - $n), ([llength $banded] + $n - 1) / $n) }]
      if { $longest_part < $best_length } {
        set best_length $longest_part
        set band_chains $n
      }
    }
    if { $band_chains == 0 } {
      utl::error FLW 908 "[llength $banded] flops east of $band_west um and [llength $flops] west of it need at least two chains."
    }
  }
  set stripe_chains [expr { $chains - $band_chains }]
  set length [expr { ([llength $flops] + $stripe_chains - 1) / $stripe_chains }]
  if { $band_chains > 0 } {
    set band_length [expr { ([llength $banded] + $band_chains - 1) / $band_chains }]
  } else {
    set band_length 0
  }
  if { max($length, $band_length) > $max_length } {
    utl::error FLW 904 "$flop_count flops need chains of [expr { max($length, $band_length) }], above $max_length, on $chains ports."
  }

  set orders {}
  set flops [lsort -integer -index 1 $flops]
  for { set chain 0 } { $chain < $stripe_chains } { incr chain } {
    set stripe [lrange $flops [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
    set middle [lindex $stripe [expr { [llength $stripe] / 2 }] 1]
    set down {}
    set up {}
    foreach flop $stripe {
      if { [lindex $flop 1] < $middle } {
        lappend down $flop
      } else {
        lappend up $flop
      }
    }
    lappend orders [concat [lsort -integer -decreasing -index 2 $down] [lsort -integer -index 2 $up]]
  }

  # Bands by height, two a chain: out east along the first, back west along
  # the second.
  set banded [lsort -integer -index 2 $banded]
  set band_count [expr { 2 * $band_chains }]
  set total [llength $banded]
  for { set chain 0 } { $chain < $band_chains } { incr chain } {
    set bands {}
    foreach band [list [expr { 2 * $chain }] [expr { 2 * $chain + 1 }]] {
      set first [expr { $band * $total / $band_count }]
      set after [expr { ($band + 1) * $total / $band_count }]
      lappend bands [lrange $banded $first [expr { $after - 1 }]]
    }
    lappend orders [concat [lsort -integer -index 1 [lindex $bands 0]] [lsort -integer -decreasing -index 1 [lindex $bands 1]]]
  }

  set longest 0
  set wire 0.0
  foreach chain $inputs order $orders {
    # A synchronizer's first stage must not drive a scan output.
    set last [expr { [llength $order] - 1 }]
    for { set i $last } { $i > 0 } { incr i -1 } {
      if { ![string match $avoid_last_pattern [[lindex $order $i 0] getName]] } {
        break
      }
    }
    if { $i != $last } {
      set order [concat [lrange $order 0 [expr { $i - 1 }]] [lrange $order [expr { $i + 1 }] end] [list [lindex $order $i]]]
    }

    set source [scan::input_net "scan_in\[$chain\]"]
    set previous {}
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if { $source == "NULL" } {
        set source [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        $output connect $source
      }
      if { $previous != {} } {
        set wire [expr { $wire + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2]) }]
      }
      set previous $flop
    }
    scan::drive_output "scan_out\[$chain\]" $source
    set longest [expr { max($longest, [llength $order]) }]
  }

  utl::info FLW 905 [format "Stitched %d flops into %d chains, longest %d, %.0f um between flops." \
    $flop_count $chains $longest [expr { $wire / $dbu }]]
  if { $band_chains > 0 } {
    utl::info FLW 909 "$band_chains chains in bands for the $total flops east of $band_west um."
  }
  utl::info FLW 907 "Buffered $::scan::output_buffers scan output ports."
}
