# Spare cell groups
# A late functional change that is metal-only can use only cells already in
# the base layers, so groups of spare gates and flops are spread over the
# standard-cell area on a grid of SPARE_PITCH um, one group a point. They are
# placed after global placement, so the scan chains never see them, and fixed
# before the clock tree. Gates and ties are dont_touch, which keeps every
# repair off them. The flops' clock pins are on the core clock, so that the
# tree balances them with the registers and a change needs no clock wiring;
# they are left free because the tree builder refuses a dont_touch sink.
# Every other input is held by the group's tie cell. The mix and the pitch
# are derived in the floorplan document.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $units)}]
set halo [expr {round($::env(MACRO_HALO) * $units)}]

set group_cells {
  nand2_0 NAND2x1_ASAP7_75t_L   nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L    nor2_1  NOR2x1_ASAP7_75t_L
  inv_0   INVx2_ASAP7_75t_L     inv_1   INVx2_ASAP7_75t_L
  aoi22   AOI22x1_ASAP7_75t_L   oai22   OAI22x1_ASAP7_75t_L
  mux_0   AO22x1_ASAP7_75t_L    mux_1   AO22x1_ASAP7_75t_L
  xor2    XOR2x1_ASAP7_75t_L
  buf_0   BUFx4_ASAP7_75t_L     buf_1   BUFx4_ASAP7_75t_L
  flop_0  SDFHx1_ASAP7_75t_R    flop_1  SDFHx1_ASAP7_75t_R
  tie_lo  TIELOx1_ASAP7_75t_R   tie_hi  TIEHIx1_ASAP7_75t_R
}

# A group stands on two rows, each cell on the row with less width so far,
# so that it fits the access channels between SRAMs
set lower_width 0
set upper_width 0
set layout {}
foreach {name master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "no master $master_name for the spare cells"
  }
  if {$lower_width <= $upper_width} {
    lappend layout $name $master 0 $lower_width
    incr lower_width [$master getWidth]
  } else {
    lappend layout $name $master 1 $upper_width
    incr upper_width [$master getWidth]
  }
}
set group_width [expr {max($lower_width, $upper_width)}]

# Occupied spans of each row
# Fixed cells (taps, port buffers), macros with their halo, placement
# blockages and the keep-out boxes, where global routing ran over capacity.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]

set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_file $::env(SPARE_KEEPOUT)
set keepouts 0
set channel [open $keepout_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
    utl::error FLW 971 "unreadable keep-out line in $keepout_file: $line"
  }
  lappend obstacles [lmap value $line { expr {round($value * $units)} }]
  incr keepouts
}
close $channel

proc row_spans {row_box obstacles} {
  set spans {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x1 > [$row_box xMin] && $x0 < [$row_box xMax]} {
      lappend spans [list $x0 $x1]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# A free run of a row for the whole group, as near to x as the row allows
proc free_start {row spans width x} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set best {}
  set gaps {}
  set start $origin
  foreach span $spans {
    lassign $span x0 x1
    lappend gaps [list $start $x0]
    set start [expr {max($start, $x1)}]
  }
  lappend gaps [list $start [$box xMax]]
  foreach gap $gaps {
    lassign $gap low high
    set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
    set high [expr {$high - $width}]
    if {$high < $low} {
      continue
    }
    set want [expr {$x - $width / 2}]
    set want [expr {$origin + (($want - $origin) / $site) * $site}]
    set place [expr {min(max($want, $low), $origin + (($high - $origin) / $site) * $site)}]
    set distance [expr {abs($place + $width / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $place $distance]
    }
  }
  return $best
}

# The row just above a span, if the span is free there too
proc upper_row {rows row_box x0 x1 obstacles} {
  foreach item $rows {
    lassign $item row_y row
    set box [$row getBBox]
    if {[$box yMin] == [$row_box yMax] && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      foreach span [row_spans $box $obstacles] {
        lassign $span low high
        if {$low < $x1 && $high > $x0} {
          return ""
        }
      }
      return $row
    }
  }
  return ""
}

# Core clock for the flops
set clock_bterm [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  utl::error FLW 972 "no clock net $::env(SPARE_CLOCK) for the spare flops"
}
set clock_net [$clock_bterm getNet]

# Groups on the grid, then near far registers
# A group goes on each grid point that has room within half a pitch. Then,
# while a register is farther than SPARE_REACH um from every group, a group
# goes as near to the farthest one as the rows allow.
set core [$block getCoreArea]
set half [expr {$pitch / 2}]
set reach [expr {round($::env(SPARE_REACH) * $units)}]
set targets {}
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend targets [list $x $y $half]
  }
}
set grid_points [llength $targets]

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set group 0
set skipped 0
set added 0
set centers {}
set unreachable {}
set index 0
set filling 0
while {1} {
  if {$index < [llength $targets]} {
    lassign [lindex $targets $index] x y radius
    incr index
  } else {
    set farthest -1
    foreach register $registers {
      if {[dict exists $unreachable $register]} {
        continue
      }
      lassign $register register_x register_y
      set nearest 1e18
      foreach center $centers {
        lassign $center center_x center_y
        set nearest [expr {min($nearest, abs($register_x - $center_x) + abs($register_y - $center_y))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_register $register
      }
    }
    if {$farthest <= $reach} {
      break
    }
    lassign $far_register x y
    set radius $reach
    set filling 1
    dict set unreachable $far_register 1
  }

  set found {}
  foreach item $rows {
    lassign $item row_y row
    set row_box [$row getBBox]
    set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
    if {$dy > $radius || [$row_box xMax] < $x - $radius || [$row_box xMin] > $x + $radius} {
      continue
    }
    set start [free_start $row [row_spans $row_box $obstacles] $group_width $x]
    if {$start eq "" || $dy + [lindex $start 1] > $radius} {
      continue
    }
    set place_x [lindex $start 0]
    set upper [upper_row $rows $row_box $place_x [expr {$place_x + $group_width}] $obstacles]
    if {$upper eq ""} {
      continue
    }
    set cost [expr {$dy + [lindex $start 1]}]
    if {$found eq "" || $cost < [lindex $found 0]} {
      set found [list $cost $row $place_x $upper]
    }
  }
  if {$found eq ""} {
    incr skipped
    continue
  }
  if {$filling} {
    incr added
  }
  lassign $found cost row place_x upper
  set group_rows [list $row $upper]
  set name [format "spare_g%03d" $group]
  incr group

  set tie_net [odb::dbNet_create $block "${name}_zero"]
  foreach {cell master level offset} $layout {
    set master_name [$master getName]
    set cell_row [lindex $group_rows $level]
    set inst [odb::dbInst_create $block $master "${name}_$cell"]
    $inst setOrient [$cell_row getOrient]
    $inst setLocation [expr {$place_x + $offset}] [[$cell_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$master_name eq "TIELOx1_ASAP7_75t_R"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {![string match SDFH* $master_name]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  set box [$row getBBox]
  set end_x [expr {$place_x + $group_width}]
  lappend obstacles [list $place_x [$box yMin] $end_x [[$upper getBBox] yMax]]
  lappend centers [list [expr {($place_x + $end_x) / 2}] [$box yMax]]
}
utl::info FLW 973 [format "%d spare groups of %d cells: %d on the %.1f um grid (%d points with no room), %d near far registers, %d keep-out boxes" \
  $group [expr {[llength $group_cells] / 2}] [expr {$group - $added}] $::env(SPARE_PITCH) \
  [expr {$skipped - [dict size $unreachable] + $added}] $added $keepouts]
utl::info FLW 974 "[expr {[dict size $unreachable] - $added}] registers at global placement with no room for a group within $::env(SPARE_REACH) um"

# Supply pins of the new cells
global_connect
