# SRAM placement of sc_cluster
# Each pair faces its pins across a shared access channel: the west macro
# is mirrored (MY) so that its pins face east.

set block [ord::get_db_block]

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Keep-out of MACRO_HALO on every side, the same as the rows cut by the taps
proc set_halo {name} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}

# x on the site grid, y on the M4 track pitch, so the pins stay on track
proc place_pair {names x y width channel} {
  set site 0.054
  set track 0.048
  set y [expr {round($y / $track) * $track}]
  set west_x [expr {round($x / $site) * $site}]
  set east_x [expr {ceil(($west_x + $width + $channel) / $site) * $site}]
  place_macro -macro_name [lindex $names 0] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [lindex $names 1] -location [list $east_x $y] -orientation R0
  foreach name $names {
    set_halo $name
  }
  return [expr {$east_x + $width}]
}

set edge_margin 1.0
# Backs of facing pairs stand 1 um apart: abutted, the SRAMs' obstructions
# broke the metal spacing rule between them on M1 to M4
set back_gap 1.0
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]

# The north row ends at the east edge, which leaves the west strip for the
# pin logic and the adder trees, between the SRAM outputs and the partial
# pins. It holds two pairs of weight SRAMs, with 14 um channels for their
# 521 pins a side. The pairs stand back to back: their backs carry no pins,
# and the halos alone would leave no row between them.
set weights [macros_of fakeram7_64x256]
if {[llength $weights] != 5} {
  utl::error FLW 931 "[llength $weights] weight SRAMs, 5 expected"
}
set y [expr {floor(($die_height - $edge_margin - 46.8) / 0.048) * 0.048}]
set x [expr {$die_width - $edge_margin - 2 * (2 * 33.25 + 14.0) - $back_gap}]
foreach {west east} [lrange $weights 0 3] {
  set x [expr {[place_pair [list $west $east] $x $y 33.25 14.0] + $back_gap}]
}

# The south row holds the three pairs of counter banks back to back, one
# pair for each table with a 4.5 um channel, and the fifth weight SRAM at the
# west edge, mirrored so that its pins face east. Between them lies a block
# of logic under the mouth of the first north channel: the traffic from
# that channel turns down into it, and the 10 um between the fifth SRAM and
# the north row carries only the west pins' wires.
# The counter channels carry 141 pins a side on M4. At 4.5 um, against 6 um
# in release 1.2, they leave the logic block under the first north channel
# most of its width in the narrower outline; at global route their vertical
# layers came within a track of capacity at the mouths (runs/release_2_0.rst).
set counter_channel 4.5
set x [expr {$die_width - $edge_margin - 3 * (2 * 16.72 + $counter_channel) - 2 * $back_gap}]
set single [lindex $weights 4]
set single_x [expr {ceil($edge_margin / 0.054) * 0.054}]
place_macro -macro_name $single -location [list $single_x $edge_margin] -orientation MY
set_halo $single
foreach table {0 1 2} {
  set banks {}
  foreach name [macros_of fakeram_256x64] {
    if {[string first "table\[$table\]" [string map {\\ {}} $name]] >= 0} {
      lappend banks $name
    }
  }
  set x [expr {[place_pair $banks $x $edge_margin 16.72 $counter_channel] + $back_gap}]
}
