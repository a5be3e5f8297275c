# Decap in the east strip of outline A
# Every free site of the strip's rows is filled here, after the taps, with
# fixed decap cells and, in gaps under the smallest decap, fill cells. No
# other cell can then be placed there. Outline B has no strip.
# The rows level with the middle channel stay free for the ring pins' port
# buffers. Filled, they left ring_in_data[28] driving 198 um of wire from
# the pin to its buffer in the band, at 332 ps of slew against 320.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set strip_x [expr {round(($::env(BAND_WIDTH) + $::env(CLUSTER_WIDTH) + $::env(CLUSTER_EAST_MARGIN)) * $units)}]
set die [$block getDieArea]

if {[$die xMax] - $strip_x > 0} {
  set decaps {}
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    set master [$db findMaster ${name}_ASAP7_75t_R]
    lappend decaps [list $master [$master getWidth]]
  }

  # Cells already in the strip, such as taps
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $strip_x} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set count 0
  set channel_low [expr {round((2.112 + 2 * $::env(CLUSTER_HEIGHT) + $::env(CLUSTER_CHANNEL)) * $units)}]
  set channel_high [expr {$channel_low + round($::env(CLUSTER_CHANNEL) * $units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $strip_x} {
      continue
    }
    if {[$box yMax] > $channel_low && [$box yMin] < $channel_high} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {max([$box xMin], $strip_x)}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    set y [$box yMin]

    # Free spans of this row in the strip
    set blocked {}
    foreach item $taken {
      lassign $item x_low y_low x_high y_high
      if {$y_low < [$box yMax] && $y_high > $y} {
        lappend blocked [list $x_low $x_high]
      }
    }
    set blocked [lsort -integer -index 0 $blocked]
    lappend blocked [list [$box xMax] [$box xMax]]
    foreach span $blocked {
      lassign $span end next
      while {$x < $end} {
        set placed 0
        foreach decap $decaps {
          lassign $decap master decap_width
          if {$x + $decap_width <= $end} {
            set inst [odb::dbInst_create $block $master "strip_decap_$count"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr count
            set x [expr {$x + $decap_width}]
            set placed 1
            break
          }
        }
        if {!$placed} {
          break
        }
      }
      set x [expr {max($x, $next)}]
    }
  }
  global_connect
  utl::info FLW 951 "$count decap and fill cells in the east strip"
}
