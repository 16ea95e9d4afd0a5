# ============================================================
# pdn.tcl  Power grid of the top, fed from the bumps
# ============================================================

source $::env(TOP_FLOORPLAN_FIGURES)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------
# Standard cell rails as the platform draws them
set rail_width 0.018
set rail_pitch 0.54
# The deck wants V6 cuts 45 nm apart, and pdngen places them 34 nm apart
set v6_cut_pitch $m7_cut_pitch
# Cut columns in each M2-to-M7 stack
set stack_columns 4
# Cut pitch of the stacks. pdngen rounds it down to a whole number of each
# on-grid layer's tracks: 78 nm gave V4 cuts on adjacent M5 tracks, 48 nm
# apart, 24 nm of space against the deck's 34 (V4.S, top run 15). 96 nm
# puts them on every other M5 track (72 nm of space), V2 and V3 on every
# other M3 track as before.
set stack_cut_pitch 0.096
# Default V8 arrays break the deck's spacing between wide M8 and M9 straps
set v8_cut_pitch 0.114
# Only the SRAM's M4 rails need these; 3 mW asks little of them
set sram_m5_width 0.12
set sram_m5_spacing 0.96
set sram_m5_pitch 2.16
set sram_m6_width 0.288
set sram_m6_spacing 1.872
set sram_m6_pitch 4.32

# ------------------------------------------------------------
# Die grid
# ------------------------------------------------------------
# M8 and M9 straps are laid out from the bump grid, so that every bump
# finds three straps of its own net under its pad.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_m9_offset -starts_with POWER -extend_to_boundary

# The head's rows end 1 um short of the tiles, and the die grid's nearest
# VSS strap stands 4 um inside them, so large buffers at the rows' ends
# dropped most (7.47 mV at wire7764, top run 14; 5.99 mV with this strap).
# One more VSS strap runs down the head's east edge, just inside the rows.
set head_vss_x [expr { $head_width - 1.0 - $m7_width / 2 - 0.05 }]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $die_width -offset $head_vss_x \
  -number_of_straps 1 -nets VSS -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
# The M2-to-M7 stacks stand at every rail under every M7 strap. Drawn as
# wide as the strap, they walled off 15 M3 tracks each, off the track grid,
# and the router left M3 shorts and spacing markers against them in the
# head and the spine (top run 14). They are kept to a few cuts and put on
# the routing tracks of the layers that they cross.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $stack_cut_pitch \
  -max_columns $stack_columns -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ------------------------------------------------------------
# Tiles
# ------------------------------------------------------------
# The M7 straps drop onto the tiles' M6 straps wherever they cross. The top
# routes no signal over a tile, so there the M7 pitch is halved, and each
# tile's M6 strap is fed every 2.7 um: with the sign-off's resistances and
# each tile at its own power, the drop at tile 3 read 8.00 mV with the die
# grid's pitch and 6.01 mV with this one. The straps' offset counts from the
# tile's origin, so each column's tiles get a grid of their own.
set tile_columns [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "lku_tile" } {
    dict lappend tile_columns [lindex [$inst getOrigin] 0] [$inst getName]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_m7_pitch [expr { $m7_pitch / 2 }]
set column 0
foreach x [lsort -integer [dict keys $tile_columns]] {
  set offset [expr { fmod($m7_offset - double($x) / $dbu, $tile_m7_pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $tile_m7_pitch }]
  }
  define_pdn_grid -name tiles_$column -voltage_domains CORE -macro -instances [dict get $tile_columns $x]
  add_pdn_stripe -grid tiles_$column -layer M7 -width $m7_width -spacing [expr { $tile_m7_pitch / 2 - $m7_width }] \
    -pitch $tile_m7_pitch -offset $offset -starts_with POWER
  add_pdn_connect -grid tiles_$column -layers {M6 M7} -cut_pitch $v6_cut_pitch
  add_pdn_connect -grid tiles_$column -layers {M7 M8}
  incr column
}

# ------------------------------------------------------------
# Histogram SRAM
# ------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch \
  -offset 1.0 -starts_with POWER
add_pdn_stripe -grid sram -layer M6 -width $sram_m6_width -spacing $sram_m6_spacing -pitch $sram_m6_pitch \
  -offset 1.0 -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_cut_pitch
