# Macro placement of sc_top
# The clusters stand in one column on the east side, u_cluster0 in the north
# and u_cluster3 in the south, with their pins facing the band. The band's
# SRAMs stand along its west edge with their pins facing east: the two
# metadata SRAMs at the north and south ends, the eight local-history banks
# in one column in between.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set height $::env(OUTLINE_HEIGHT)
set width $::env(OUTLINE_WIDTH)
set band $::env(BAND_WIDTH)
set halo $::env(MACRO_HALO)

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Keep-out around an instance: west, south, east and north in microns
proc set_halo {name west south east north} {
  odb::dbBox_create [[ord::get_db_block] findInst $name] \
    [dbu $west] [dbu $south] [dbu $east] [dbu $north]
}

proc hard_blockage {x_low y_low x_high y_high} {
  odb::dbBlockage_create [ord::get_db_block] \
    [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
}

# Clusters
# x on the site and M5 grids, y on the M4 and M6 grids (0.192 um), so that
# the clusters' pins stay on the top's tracks. The cluster's height and the
# channel are whole numbers of that grid, so every channel is exactly the
# same, 11.904 um.
set cluster_width $::env(CLUSTER_WIDTH)
set cluster_height $::env(CLUSTER_HEIGHT)
set channel $::env(CLUSTER_CHANNEL)
set cluster_x [snap $band 0.432]
set cluster_y0 [expr {ceil(2.0 / 0.192) * 0.192}]
set clusters {}
for {set index 3} {$index >= 0} {incr index -1} {
  set y [expr {$cluster_y0 + (3 - $index) * ($cluster_height + $channel)}]
  set name u_cluster$index
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 941 "no instance $name"
  }
  place_macro -macro_name $name -location [list $cluster_x $y] -orientation R0
  lappend clusters [list $name $y]
}
set cluster_east [expr {$cluster_x + $cluster_width}]

# Halos of the clusters: 2 um towards the band, the margins at the die's
# edges, nothing towards the channels, which are blocked as a whole. A halo
# is kept as a box, which is normalized, so a south margin larger than the
# north one turned into a north halo and left rows under u_cluster3. Its
# north side, towards a blocked channel, takes the same margin.
foreach entry $clusters {
  lassign $entry name y
  set south [expr {$name eq "u_cluster3" ? $y : 0.0}]
  set north [expr {$name eq "u_cluster0" ? $height - $y - $cluster_height : $south}]
  set east [expr {min($width - $cluster_east, $::env(CLUSTER_EAST_MARGIN))}]
  set_halo $name $halo $south $east $north
}

# Channels between the clusters, blocked for placement from the band's halo
# to the east edge of the column
for {set index 0} {$index < 3} {incr index} {
  set y_low [expr {$cluster_y0 + $index * ($cluster_height + $channel) + $cluster_height}]
  hard_blockage [expr {$cluster_x - $halo}] $y_low \
    [expr {$cluster_east + $::env(CLUSTER_EAST_MARGIN)}] [expr {$y_low + $channel}]
}

# Rows in the channels end at the band's halo, so that no rail runs
# through a channel without straps to feed it. In outline A the middle
# channel keeps its rows in the east strip, under the strip's own straps,
# for the port buffers of the ring pins.
set cut_x [dbu [expr {$cluster_x - $halo}]]
set strip_x [dbu [expr {$cluster_east + $::env(CLUSTER_EAST_MARGIN)}]]
set die_x [[$block getDieArea] xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $cut_x} {
    continue
  }
  set in_channel 0
  set in_middle 0
  for {set index 0} {$index < 3} {incr index} {
    set y_low [dbu [expr {$cluster_y0 + $index * ($cluster_height + $channel) + $cluster_height}]]
    set y_high [expr {$y_low + [dbu $channel]}]
    if {[$box yMax] > $y_low && [$box yMin] < $y_high} {
      set in_channel 1
      set in_middle [expr {$index == 1}]
    }
  }
  if {!$in_channel} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($cut_x - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
  set width [$site getWidth]
  set east_x [expr {$origin_x + (($strip_x - $origin_x + $width - 1) / $width) * $width}]
  set east_sites [expr {([$box xMax] - $east_x) / $width}]
  if {$in_middle && $east_sites > 0} {
    odb::dbRow_create $block ${name}_strip $site $east_x $origin_y $orient HORIZONTAL $east_sites $width
  }
}


# Band SRAMs
# x on the site grid, y on the M4 pitch, so the pins stay on track
proc place_sram {name x y orientation} {
  set x [snap $x 0.054]
  set y [snap $y 0.048]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set halo $::env(MACRO_HALO)
  set_halo $name $halo $halo $halo $halo
}

set meta [macros_of fakeram7_64x256]
set meta_height 46.8
if {[llength $meta] != 2} {
  utl::error FLW 942 "[llength $meta] metadata SRAMs, 2 expected"
}
place_sram [lindex $meta 0] $halo $halo MY
place_sram [lindex $meta 1] $halo [expr {$height - $halo - $meta_height - 0.048}] MY

# Local-history banks in one column against the west edge, pins facing
# east, spread evenly between the metadata SRAMs. As facing pairs they took
# 25 um of the band, and the logic column beside them, which carries the
# vertical buses to the clusters, ran out of vertical tracks.
set banks [macros_of fakeram7_256x32]
set bank_width 8.36
set bank_height 42.0
set low [expr {2 * $halo + $meta_height}]
set high [expr {$height - 2 * $halo - $meta_height}]
set count [llength $banks]
set gap [expr {($high - $low - $count * $bank_height) / ($count + 1)}]
if {$gap < 2.0} {
  utl::error FLW 943 "local-history banks leave [format %.2f $gap] um between them"
}
for {set index 0} {$index < $count} {incr index} {
  place_sram [lindex $banks $index] $halo [expr {$low + $gap + $index * ($bank_height + $gap)}] MY
}

# Rows between the banks end east of the column, since the gaps are too
# short for a row clear of the halos
set column_x [dbu [expr {[snap $halo 0.054] + $bank_width + $halo}]]
set column_low [dbu $low]
set column_high [dbu $high]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_x || [$box yMin] < $column_low || [$box yMax] > $column_high} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set east_x [expr {$origin_x + (($column_x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $east_x $origin_y $orient HORIZONTAL $sites $site_width
  }
}
