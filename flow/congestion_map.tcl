# Demand and capacity of each gcell and routing layer of a global route

read_db $::env(STAGE_ODB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Gcell grid of the router
# The grid lists the lower edge of each gcell; the last gcell of a row or
# column runs to the die edge and may be larger than the others.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  utl::error FLW 1201 "[$block getName] has no gcell grid: the database is not globally routed"
}
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2
    || [lindex $grid_x 0] != [$die xMin] || [lindex $grid_y 0] != [$die yMin]} {
  utl::error FLW 1201 "the gcell grid does not start at the die corner"
}
set edges(x) [concat $grid_x [$die xMax]]
set edges(y) [concat $grid_y [$die yMax]]
set columns [llength $grid_x]
set rows [llength $grid_y]

# Index of the interval of bounds that holds a value
proc interval {bounds value} {
  set index [lsearch -bisect -integer $bounds $value]
  return [expr {min(max($index, 0), [llength $bounds] - 2)}]
}

# Reach of each gcell, from its centre to the next gcell's centre
# The router counts tracks and wires on the edges between gcell centres, so
# we count both on this reach, and a gcell stands for its east edge on
# horizontal layers and its north edge on vertical ones.
foreach axis {x y} {
  set reaches($axis) [lindex $edges($axis) 0]
  for {set index 1} {$index < [llength $edges($axis)] - 1} {incr index} {
    lappend reaches($axis) [expr {([lindex $edges($axis) $index] + [lindex $edges($axis) $index+1]) / 2}]
  }
  lappend reaches($axis) [lindex $edges($axis) end]
}

# Routing layers and their adjustments, as the router script sets them
set layers {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  lappend layers $name
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set along($name) [expr {$horizontal ? "x" : "y"}]
  set across($name) [expr {$horizontal ? "y" : "x"}]
  set direction($name) [expr {$horizontal ? "H" : "V"}]
  set adjustment($name) [$layer getLayerAdjustment]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    utl::error FLW 1202 "routing layer $name has no tracks"
  }
  set tracks($name) [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
}
if {$layers eq ""} {
  utl::error FLW 1202 "no routing layers are set"
}

# Tracks in each gcell row of a horizontal layer, or column of a vertical one
foreach name $layers {
  set axis $across($name)
  for {set band 0} {$band < [llength $edges($axis)] - 1} {incr band} {
    set band_tracks($name,$band) 0
  }
  foreach track $tracks($name) {
    if {$track >= [lindex $edges($axis) 0] && $track < [lindex $edges($axis) end]} {
      incr band_tracks($name,[interval $edges($axis) $track])
    }
  }
}

# Blockages: macro obstructions and pins, supply wires and their vias
# Macros and straps take every track within one pitch of them. A shape of a
# via stack (via metal or fill patch) at least a pitch wide takes the
# tracks that lie wholly on it, a narrower one those whose wire would break
# the spacing to it, and each at least the nearest track. These rules came
# closest to the router's own capacities: the spacing rule alone left a
# false hot column of M3 under every M5 strap. Spans are kept per track,
# so that shapes on top of one another count once.
proc add_blockage {layer x_min y_min x_max y_max {small 0}} {
  set name [$layer getName]
  set die $::die
  if {![info exists ::along($name)]
      || $x_max <= [$die xMin] || $x_min >= [$die xMax] || $y_max <= [$die yMin] || $y_min >= [$die yMax]} {
    return
  }
  set box [dict create x [list $x_min $x_max] y [list $y_min $y_max]]
  lassign [dict get $box $::across($name)] low high
  if {!$small} {
    set margin [$layer getPitch]
  } elseif {$high - $low >= [$layer getPitch]} {
    set margin [expr {-[$layer getWidth] / 2}]
  } else {
    set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  }
  set first [expr {[lsearch -bisect -integer $::tracks($name) [expr {$low - $margin}]] + 1}]
  set last [lsearch -bisect -integer $::tracks($name) [expr {$high + $margin - 1}]]
  if {$small && $first > $last} {
    set centre [expr {($low + $high) / 2}]
    set first [expr {max(0, [lsearch -bisect -integer $::tracks($name) $centre])}]
    if {$first + 1 < [llength $::tracks($name)]
        && [lindex $::tracks($name) $first+1] - $centre < $centre - [lindex $::tracks($name) $first]} {
      incr first
    }
    set last $first
  }
  for {set track $first} {$track <= $last} {incr track} {
    lappend ::spans($name,$track) [dict get $box $::along($name)]
  }
}

# Pin access of macros
# The router keeps open the edge from a pin's gcell to the gcell outside the
# macro on the pin's tracks, with no adjustment taken off them. Without
# this every pin front of an SRAM reads as over capacity.
proc open_pin_access {layer x_min y_min x_max y_max macro} {
  set name [$layer getName]
  if {![info exists ::along($name)]} {
    return
  }
  set box [dict create x [list $x_min $x_max] y [list $y_min $y_max]]
  set outline [dict create x [list [$macro xMin] [$macro xMax]] y [list [$macro yMin] [$macro yMax]]]
  set axis $::along($name)
  lassign [dict get $box $axis] low high
  lassign [dict get $outline $axis] macro_low macro_high
  set index [interval $::edges($axis) [expr {($low + $high) / 2}]]
  set size [expr {[lindex $::edges($axis) $index+1] - [lindex $::edges($axis) $index]}]
  if {$low - $macro_low <= $macro_high - $high} {
    set inset [expr {$low - $macro_low}]
    incr index -1
  } else {
    set inset [expr {$macro_high - $high}]
  }
  if {$inset > $size || $index < 0 || $index >= [llength $::edges($axis)] - 2} {
    return
  }
  lassign [dict get $box $::across($name)] low high
  set first [expr {[lsearch -bisect -integer $::tracks($name) [expr {$low - 1}]] + 1}]
  set last [lsearch -bisect -integer $::tracks($name) $high]
  for {set track $first} {$track <= $last} {incr track} {
    set ::open($name,$track,$index) 1
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set shapes {}
  foreach shape [$master getObstructions] {
    lappend shapes $shape 0
  }
  foreach mterm [$master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend shapes $shape $signal
      }
    }
  }
  foreach {shape signal} $shapes {
    if {[$shape getTechLayer] eq "NULL"} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $transform apply $rect
    add_blockage [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    if {$signal} {
      open_pin_access [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getBBox]
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          add_blockage [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1
        }
      } else {
        add_blockage [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {[$box getWireShapeType] eq "DRCFILL"}]
      }
    }
  }
}

# Blocked tracks of each gcell
# Any shape on a track within the gcell's reach blocks it, a via landing
# included: counting only tracks covered along half the reach left our
# capacities further from the router's.
foreach key [array names spans] {
  lassign [split $key ,] name track
  set coordinate [lindex $tracks($name) $track]
  set axis $across($name)
  if {$coordinate < [lindex $edges($axis) 0] || $coordinate >= [lindex $edges($axis) end]} {
    continue
  }
  set band [interval $edges($axis) $coordinate]
  set axis $along($name)
  set indices [dict create]
  foreach span $spans($key) {
    lassign $span low high
    set first [interval $reaches($axis) $low]
    set last [interval $reaches($axis) [expr {$high - 1}]]
    for {set index $first} {$index <= $last} {incr index} {
      dict set indices $index 1
    }
  }
  foreach index [dict keys $indices] {
    if {![info exists open($name,$track,$index)]} {
      incr blocked($name,$index,$band)
    }
  }
}
foreach key [array names open] {
  lassign [split $key ,] name track index
  incr opened($name,$index,[interval $edges($across($name)) [lindex $tracks($name) $track]])
}

# Demand: nets whose guides run on from the gcell into the next one
# This is the router's usage of the edge. A net of a non-default rule takes
# the tracks that its width and its spacing on both sides span (three for
# the clock rule's double spacing), which gave the router's demand of every
# layer exactly. Covering counts each net with a guide over the gcell, with
# the nets that end there and the via stacks that pass through.
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  array unset covered_by_net
  array unset crossed_by_net
  array unset consumption
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      set consumption([$layer getName]) \
        [expr {int(ceil(double([$layer_rule getWidth] + 2 * [$layer_rule getSpacing]) / [$layer getPitch]))}]
    }
  }
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists along($name)]} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set column_low [interval $edges(x) [$box xMin]]
    set column_high [interval $edges(x) [expr {[$box xMax] - 1}]]
    set row_low [interval $edges(y) [$box yMin]]
    set row_high [interval $edges(y) [expr {[$box yMax] - 1}]]
    for {set column $column_low} {$column <= $column_high} {incr column} {
      for {set row $row_low} {$row <= $row_high} {incr row} {
        set covered_by_net($name,$column,$row) 1
        if {$along($name) eq "x" ? $column < $column_high : $row < $row_high} {
          set crossed_by_net($name,$column,$row) 1
        }
      }
    }
  }
  foreach key [array names crossed_by_net] {
    set name [lindex [split $key ,] 0]
    incr demand($key) [expr {[info exists consumption($name)] ? $consumption($name) : 1}]
  }
  foreach key [array names covered_by_net] {
    incr covering($key)
  }
}

if {$guides == 0} {
  utl::error FLW 1204 "no net has route guides on the routing layers"
}

# Map
# Capacity is the free tracks less the layer's adjustment, rounded down.
# The adjustment is held in single precision (0.2 reads as 0.2000000030),
# so the product is rounded to a millionth first: 15 tracks at 20% must
# give 12, not 11.
set figure_names {tracks blocked capacity demand covering}
set channel [open $::env(CONGESTION_CSV) w]
puts $channel [join [concat {column row x_min y_min x_max y_max layer direction} $figure_names] ,]
foreach name $layers {
  set totals [dict create]
  for {set row 0} {$row < $rows} {incr row} {
    set y_min [expr {[lindex $edges(y) $row] / $units}]
    set y_max [expr {[lindex $edges(y) $row+1] / $units}]
    for {set column 0} {$column < $columns} {incr column} {
      set key $name,$column,$row
      set band [expr {$along($name) eq "x" ? $row : $column}]
      set index [expr {$along($name) eq "x" ? $column : $row}]
      set figures(tracks) $band_tracks($name,$band)
      set figures(blocked) [expr {[info exists blocked($name,$index,$band)] ? $blocked($name,$index,$band) : 0}]
      set pin_tracks [expr {[info exists opened($name,$index,$band)] ? $opened($name,$index,$band) : 0}]
      set free [expr {$figures(tracks) - $figures(blocked) - $pin_tracks}]
      set figures(capacity) [expr {int(floor(round($free * (1.0 - $adjustment($name)) * 1e6) / 1e6)) + $pin_tracks}]
      set figures(demand) [expr {[info exists demand($key)] ? $demand($key) : 0}]
      set figures(covering) [expr {[info exists covering($key)] ? $covering($key) : 0}]
      set values {}
      foreach figure $figure_names {
        dict incr totals $figure $figures($figure)
        lappend values $figures($figure)
      }
      puts $channel [format "%d,%d,%.3f,%.3f,%.3f,%.3f,%s,%s,%s" $column $row \
        [expr {[lindex $edges(x) $column] / $units}] $y_min [expr {[lindex $edges(x) $column+1] / $units}] $y_max \
        $name $direction($name) [join $values ,]]
    }
  }
  puts [format "figure layer %s %s adjustment %.2f %s" $name $direction($name) $adjustment($name) \
    [join [lmap figure $figure_names {format "%s %d" $figure [dict get $totals $figure]}]]]
}
close $channel
puts "figure gcells $columns x $rows"
utl::info FLW 1203 "congestion map of [llength $layers] layers written to $::env(CONGESTION_CSV)"
