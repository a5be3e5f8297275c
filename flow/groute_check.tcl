# Global route of a placed level, for its overflow by layer and the routes
# of the ring nets
read_db $::env(STAGE_ODB)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/groute_check_congestion.rpt

# Ring nets: layers of their guides, their span and whether they keep to
# the middle channel east of the band. A guide may reach 1 um past the
# channel's edges, which is less than a gcell and a half.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band [expr {$::env(BAND_WIDTH) * $units}]
set channel_low [expr {round((2.112 + 2 * $::env(CLUSTER_HEIGHT) + $::env(CLUSTER_CHANNEL)) * $units)}]
set channel_high [expr {$channel_low + round($::env(CLUSTER_CHANNEL) * $units)}]
set tolerance [expr {round(1.0 * $units)}]
set outside 0
set count 0
foreach bterm [$block getBTerms] {
  if {![string match ring_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr count
  set layers {}
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  set stray 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr layers [[$guide getLayer] getName]
    set x_low [expr {min($x_low, [$box xMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    if {[$box xMax] > $band && ([$box yMin] < $channel_low - $tolerance || [$box yMax] > $channel_high + $tolerance)} {
      set stray 1
    }
  }
  incr outside $stray
  puts [format "ring net %-22s layers %-28s x %7.2f to %7.2f  y %7.2f to %7.2f%s" [$net getName] \
    [join [lmap {layer n} $layers {format %s:%d $layer $n}] { }] \
    [expr {$x_low / double($units)}] [expr {$x_high / double($units)}] \
    [expr {$y_low / double($units)}] [expr {$y_high / double($units)}] \
    [expr {$stray ? "  leaves the channel" : ""}]]
}
puts "figure ring_nets $count"
puts "figure ring_nets_outside_channel $outside"
