source [file join [file dirname [info script]] dont_use.tcl]
# Spare cell sites
# A late functional change that is metal-only can use only cells already in
# the base layers, so sites of spare gates and flops are spread over the
# standard-cell area. A site holds two groups, each with its own tie cell:
# the even group carries the flops, multiplexers, inverters, a NAND2 and a
# spare tie-high, the odd one the other gates. Sites go where they bring the
# most registers within SPARE_REACH um of a cell of every kind, and within
# the kind's own reach of SPARE_KIND_REACH where that is shorter, until
# every register is, or the sites reach 2% of the level's cells. They are
# placed after global placement, so the scan chains never see them, and
# fixed before the clock tree. Gates and ties are dont_touch, which keeps
# every repair off them. The flops' clock pins are on a clock of
# SPARE_CLOCK, so that the tree balances them with the registers and a
# change needs no clock wiring; they are left free because the tree builder
# refuses a dont_touch sink. The mix, reach and tie bounds are derived in
# the floorplan document.

# The flow sources its hooks within procs of its own. The placement runs as
# a procedure body in a namespace of its own, whose variables its procs share.
namespace eval spare_sites {}
apply {{} {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable units [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $units)}]
  set clocks $::env(SPARE_CLOCK)
  variable main_clock [lindex $clocks 0]

  # Groups of a site, the cells to keep nearest the middle first
  set group_cells {
    {flop_0 SDFHx1_ASAP7_75t_R  nand2_0 NAND2x1_ASAP7_75t_L
     mux_0  AO22x1_ASAP7_75t_L  inv_0   INVx2_ASAP7_75t_L
     flop_1 SDFHx1_ASAP7_75t_R  mux_1   AO22x1_ASAP7_75t_L
     inv_1  INVx2_ASAP7_75t_L   tie_hi  TIEHIx1_ASAP7_75t_R}
    {xor2   XOR2x1_ASAP7_75t_L  aoi22   AOI22x1_ASAP7_75t_L
     oai22  OAI22x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
     nor2_0 NOR2x1_ASAP7_75t_L  buf_0   BUFx4_ASAP7_75t_L
     nor2_1 NOR2x1_ASAP7_75t_L  buf_1   BUFx4_ASAP7_75t_L}
  }
  variable tie_master TIELOx1_ASAP7_75t_R
  variable role_kinds {
    nand2_0 nand2 nand2_1 nand2 nor2_0 nor2 nor2_1 nor2 inv_0 inv inv_1 inv
    aoi22 aoi22 oai22 oai22 mux_0 mux mux_1 mux xor2 xor2 buf_0 buf buf_1 buf
  }
  variable kinds [lsort -unique [dict values $role_kinds]]

  # Own reach of each gate kind
  # A kind whose own reach is shorter than SPARE_REACH counts its distances
  # longer by the difference, so that one bound serves every kind. The
  # flops take SPARE_REACH.
  variable reach_offsets {}
  if {![info exists ::env(SPARE_KIND_REACH)]} {
    utl::error FLW 978 "SPARE_KIND_REACH is not set"
  }
  foreach item $::env(SPARE_KIND_REACH) {
    if {![regexp {^([a-z0-9]+)=(.+)$} $item -> kind value] || ![string is double -strict $value] || $value <= 0} {
      utl::error FLW 978 "unreadable reach $item in SPARE_KIND_REACH"
    }
    if {$kind ni $kinds} {
      utl::error FLW 978 "SPARE_KIND_REACH gives a reach for $kind, which is no gate kind of the spares"
    }
    dict set reach_offsets $kind [expr {round(max(0.0, $::env(SPARE_REACH) - $value) * $units)}]
  }
  foreach kind $kinds {
    if {![dict exists $reach_offsets $kind]} {
      utl::error FLW 978 "SPARE_KIND_REACH gives no reach for $kind"
    }
  }
  proc reach_offset {kind} {
    variable reach_offsets
    return [expr {[dict exists $reach_offsets $kind] ? [dict get $reach_offsets $kind] : 0}]
  }

  proc master {name} {
    variable db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 970 "no master $name for the spare cells"
    }
    return $master
  }

  # Rows
  # Rows at one height form a level. Every row must lie on the site grid of
  # the core, and be as high as the first.
  set core [$block getCoreArea]
  variable origin [$core xMin]
  variable row_height 0
  variable site_width 0
  variable orients {}
  set levels {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {$site_width == 0} {
      set site_width $site
      set row_height [$box dy]
    }
    if {$site != $site_width || [$box dy] != $row_height || ([$box xMin] - $origin) % $site_width != 0} {
      utl::error FLW 975 "row [$row getName] is off the site grid or of another height"
    }
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  variable level_base [tcl::mathfunc::min {*}[dict keys $levels]]

  # Site layouts
  # Each group stands on one, two or three rows, the latter for the narrow
  # channels between SRAMs, and a site stacks the even group under the odd
  # one, both centred. Cells take the row with the least width so far,
  # largest first, and each row is filled from the middle outwards in the
  # order of the group, the tie cell first, so that every input lies near
  # the tie and every kind near the middle of the site.
  proc pack {cells rows} {
    variable tie_master
    set widths [lrepeat $rows 0]
    set members [lrepeat $rows {}]
    set order 0
    set sized {}
    foreach {role name} $cells {
      lappend sized [list $role $name [[master $name] getWidth] [incr order]]
    }
    foreach item [lsort -integer -decreasing -index 2 $sized] {
      set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
      lset widths $row [expr {[lindex $widths $row] + [lindex $item 2]}]
      lset members $row [concat [lindex $members $row] [list $item]]
    }
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset members $row [concat [list [list tie_lo $tie_master [[master $tie_master] getWidth] 0]] [lindex $members $row]]
    lset widths $row [expr {[lindex $widths $row] + [[master $tie_master] getWidth]}]

    set layout {}
    for {set row 0} {$row < $rows} {incr row} {
      set left {}
      set right {}
      set left_width 0
      set right_width 0
      foreach item [lsort -integer -index 3 [lindex $members $row]] {
        if {$left_width <= $right_width} {
          set left [linsert $left 0 $item]
          incr left_width [lindex $item 2]
        } else {
          lappend right $item
          incr right_width [lindex $item 2]
        }
      }
      set x 0
      foreach item [concat $left $right] {
        lassign $item role name width
        lappend layout [list $role $name $row $x]
        incr x $width
      }
    }
    return [list [tcl::mathfunc::max {*}$widths] $layout]
  }

  # Shapes: rows, width, cells, and the farthest that the nearest cell of a
  # kind lies from the middle, with the kind's reach offset
  variable shapes {}
  foreach rows {1 2 3} {
    lassign [pack [lindex $group_cells 0] $rows] even_width even_layout
    lassign [pack [lindex $group_cells 1] $rows] odd_width odd_layout
    set width [expr {max($even_width, $odd_width)}]
    set cells {}
    foreach part {0 1} group_width [list $even_width $odd_width] layout [list $even_layout $odd_layout] {
      set shift [expr {(($width - $group_width) / 2 / $site_width) * $site_width}]
      foreach item $layout {
        lassign $item role name row x
        lappend cells [list $part $role $name [expr {$part * $rows + $row}] [expr {$x + $shift}]]
      }
    }
    set offsets {}
    foreach item $cells {
      lassign $item part role name row x
      if {[dict exists $role_kinds $role]} {
        set kind [dict get $role_kinds $role]
      } elseif {$role eq "flop_0"} {
        set kind flop
      } else {
        continue
      }
      set offset [expr {abs($x + [[master $name] getWidth] / 2 - $width / 2) + abs(($row - $rows) * $row_height + $row_height / 2) + [reach_offset $kind]}]
      if {![dict exists $offsets $kind] || $offset < [dict get $offsets $kind]} {
        dict set offsets $kind $offset
      }
    }
    lappend shapes [list [expr {2 * $rows}] $width $cells [tcl::mathfunc::max {*}[dict values $offsets]]]
  }
  variable site_cells [llength [lindex $shapes 0 2]]

  # Occupied spans of each level
  # Fixed cells (taps, port buffers), macros with their halo, placement
  # blockages and the keep-out boxes, where global routing ran over capacity.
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

  set blocked {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $level_base) / $row_height)}]
    for {set y [expr {$level_base + $first * $row_height}]} {$y < $y1} {incr y $row_height} {
      if {$y + $row_height > $y0 && [dict exists $levels $y]} {
        dict lappend blocked $y [list $x0 $x1]
      }
    }
  }

  proc subtract {spans cuts} {
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      set kept {}
      foreach span $spans {
        lassign $span low high
        if {$cut_high <= $low || $cut_low >= $high} {
          lappend kept $span
          continue
        }
        if {$cut_low > $low} {
          lappend kept [list $low $cut_low]
        }
        if {$cut_high < $high} {
          lappend kept [list $cut_high $high]
        }
      }
      set spans $kept
    }
    return $spans
  }

  variable free {}
  dict for {y spans} $levels {
    set cuts {}
    if {[dict exists $blocked $y]} {
      set cuts [dict get $blocked $y]
    }
    dict set free $y [subtract [lsort -integer -index 0 $spans] $cuts]
  }

  # Free runs of a site's rows from one level up, each as the lowest and
  # highest start on the site grid for the width
  proc runs {level rows width} {
    variable free
    variable row_height
    variable origin
    variable site_width
    if {![dict exists $free $level]} {
      return {}
    }
    set runs [dict get $free $level]
    for {set row 1} {$row < $rows && [llength $runs] > 0} {incr row} {
      set above [expr {$level + $row * $row_height}]
      if {![dict exists $free $above]} {
        return {}
      }
      set joint {}
      foreach a $runs {
        foreach b [dict get $free $above] {
          set low [expr {max([lindex $a 0], [lindex $b 0])}]
          set high [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$high > $low} {
            lappend joint [list $low $high]
          }
        }
      }
      set runs $joint
    }
    set starts {}
    foreach run $runs {
      lassign $run low high
      set low [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$origin + (($high - $width - $origin) / $site_width) * $site_width}]
      if {$high >= $low} {
        lappend starts [list $low $high]
      }
    }
    return $starts
  }

  # Spots for a site near (x, y): on each start level and run the place
  # nearest to x, where every kind has a cell within reach of (x, y). A spot
  # is its distance counted to its farthest kind, shape, place, level and
  # centre.
  proc spots {x y reach} {
    variable shapes
    variable level_base
    variable row_height
    variable site_width
    variable origin
    set found {}
    set first [expr {max(0, ($y - $reach - $level_base) / $row_height - 6)}]
    foreach shape $shapes {
      lassign $shape rows width cells spread
      set radius [expr {$reach - $spread}]
      for {set level [expr {$level_base + $first * $row_height}]} {$level <= $y + $reach} {incr level $row_height} {
        set center_y [expr {$level + $rows * $row_height / 2}]
        if {abs($center_y - $y) > $radius} {
          continue
        }
        foreach run [runs $level $rows $width] {
          lassign $run low high
          set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
          set place [expr {min(max($want, $low), $high)}]
          set distance [expr {abs($place + $width / 2 - $x) + abs($center_y - $y)}]
          if {$distance <= $radius} {
            lappend found [list [expr {$distance + $spread}] $shape $place $level [expr {$place + $width / 2}] $center_y]
          }
        }
      }
    }
    return $found
  }

  # Registers and their clocks
  # Global placement leaves some registers over macros and in crowded
  # channels, which the later stages move by up to 100 um. The sites are
  # placed for the registers where a legalization puts them, which is taken
  # back at once.
  proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set master_name [[$driver getMaster] getName]
      if {[string match ICG* $master_name]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set net [[$driver findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }
  detailed_placement
  variable registers {}
  set design_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr design_cells
    }
    if {![regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set clock_iterm [$inst findITerm CLK]
    set clock [expr {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" ? "" : [clock_port [$clock_iterm getNet]]}]
    if {$clock ni $clocks} {
      set clock $main_clock
    }
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock [$inst getName]]
  }
  foreach item $placed {
    lassign $item inst location orient
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
  }

  # Reach while placing
  # Registers still move by a micrometre or two in the later stages, so the
  # sites are placed for 4 um less than the reach.
  variable reach [expr {round(($::env(SPARE_REACH) - 4.0) * $units)}]
  variable bucket [expr {10 * $units}]
  variable buckets {}
  set index 0
  foreach register $registers {
    lassign $register x y
    dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $index
    incr index
  }

  proc near_registers {x y radius} {
    variable bucket
    variable buckets
    set result {}
    for {set i [expr {($x - $radius) / $bucket}]} {$i <= ($x + $radius) / $bucket} {incr i} {
      for {set j [expr {($y - $radius) / $bucket}]} {$j <= ($y + $radius) / $bucket} {incr j} {
        if {[dict exists $buckets [list $i $j]]} {
          lappend result {*}[dict get $buckets [list $i $j]]
        }
      }
    }
    return $result
  }

  proc within {x y radius} {
    variable registers
    set result {}
    foreach index [near_registers $x $y $radius] {
      lassign [lindex $registers $index] register_x register_y
      if {abs($register_x - $x) + abs($register_y - $y) <= $radius} {
        lappend result $index
      }
    }
    return $result
  }

  # Each register's distance to the nearest cell of each kind, flops by clock
  variable nearest
  array unset nearest
  array set nearest {}
  proc cover {x y kind} {
    variable nearest
    variable reach
    variable registers
    foreach index [near_registers $x $y $reach] {
      lassign [lindex $registers $index] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {![info exists nearest($index,$kind)] || $distance < $nearest($index,$kind)} {
        set nearest($index,$kind) $distance
      }
    }
  }

  # The flops of other clocks than the main one are placed last, and counted
  # only once they are
  proc shortfall {index {other_clocks 1}} {
    variable kinds
    variable main_clock
    variable nearest
    variable registers
    set clock [lindex $registers $index 2]
    set counted $kinds
    if {$other_clocks || $clock eq $main_clock} {
      lappend counted flop:$clock
    }
    set worst 0
    foreach kind $counted {
      if {![info exists nearest($index,$kind)]} {
        return 1e18
      }
      set worst [expr {max($worst, $nearest($index,$kind) + [reach_offset $kind])}]
    }
    return $worst
  }

  # Sites, each as its cells and the clock of its second flop
  variable sites {}
  proc add_site {spot} {
    variable block
    variable free
    variable main_clock
    variable orients
    variable role_kinds
    variable row_height
    variable sites
    lassign $spot distance shape place level
    lassign $shape rows width cells
    set site [llength $sites]
    set members {}
    foreach item $cells {
      lassign $item part role name row x
      set y [expr {$level + $row * $row_height}]
      set inst [odb::dbInst_create $block [master $name] [format "spare_g%03d_%s" [expr {2 * $site + $part}] $role]]
      $inst setOrient [dict get $orients $y]
      $inst setLocation [expr {$place + $x}] $y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend members [list $part $role $inst $center_x $center_y]
      if {[dict exists $role_kinds $role]} {
        cover $center_x $center_y [dict get $role_kinds $role]
      } elseif {$role eq "flop_0"} {
        cover $center_x $center_y flop:$main_clock
      }
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$level + $row * $row_height}]
      dict set free $y [subtract [dict get $free $y] [list [list $place [expr {$place + $width}]]]]
    }
    lappend sites [list $members $main_clock]
    return $site
  }

  proc is_free {spot} {
    lassign $spot distance shape place level
    lassign $shape rows width
    foreach run [runs $level $rows $width] {
      if {$place >= [lindex $run 0] && $place <= [lindex $run 1]} {
        return 1
      }
    }
    return 0
  }

  set site_limit [expr {int(0.02 * $design_cells / 0.98 / $site_cells)}]

  # Sites where they serve the most registers
  # Candidate spots lie every 3 um along the free runs, from start levels
  # about 2 um apart. The candidate that brings the most registers within
  # the reach, counted to its farthest kind, takes a site, until none brings
  # any. Gains only fall as sites are added, so a candidate is counted again
  # only when it comes to the front. A second pass, within the share, does
  # the same for a reach 1 um shorter, for registers that move farther.
  set step [expr {3 * $units}]
  set level_step [expr {max(1, (2 * $units) / $row_height) * $row_height}]
  set top_level [tcl::mathfunc::max {*}[dict keys $free]]
  set cover_sites 0
  set margin_sites 0
  foreach pass {0 1} {
    set pass_reach [expr {$reach - $pass * $units}]
    set candidates {}
    foreach shape $shapes {
      lassign $shape rows width cells spread
      for {set level $level_base} {$level <= $top_level} {incr level $level_step} {
        foreach run [runs $level $rows $width] {
          lassign $run low high
          for {set place $low} {$place <= $high} {incr place $step} {
            set place [expr {$origin + (($place - $origin) / $site_width) * $site_width}]
            set center_x [expr {$place + $width / 2}]
            set center_y [expr {$level + $rows * $row_height / 2}]
            set served [within $center_x $center_y [expr {$pass_reach - $spread}]]
            if {[llength $served] > 0} {
              lappend candidates [list [llength $served] $rows [list 0 $shape $place $level $center_x $center_y] $served]
            }
          }
        }
      }
    }
    set unserved {}
    for {set index 0} {$index < [llength $registers]} {incr index} {
      if {$pass == 0 || [shortfall $index 0] > $pass_reach} {
        dict set unserved $index 1
      }
    }
    set candidates [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $candidates]]
    while {[llength $candidates] > 0 && [dict size $unserved] > 0 && [llength $sites] < $site_limit} {
      lassign [lindex $candidates 0] gain rows spot served
      set candidates [lrange $candidates 1 end]
      set now 0
      foreach index $served {
        if {[dict exists $unserved $index]} {
          incr now
        }
      }
      if {$now == 0} {
        continue
      }
      if {$now < $gain} {
        set position [lsearch -integer -decreasing -bisect -index 0 $candidates $now]
        set candidates [linsert $candidates [expr {$position + 1}] [list $now $rows $spot $served]]
        continue
      }
      if {![is_free $spot]} {
        continue
      }
      add_site $spot
      incr [expr {$pass ? "margin_sites" : "cover_sites"}]
      foreach index $served {
        dict unset unserved $index
      }
    }
  }

  # Sites next to far registers
  # A register still farther than the reach from a cell of some kind takes a
  # site at the spot nearest to it.
  variable unreachable {}
  proc far_registers {kind {other_clocks 1}} {
    variable nearest
    variable reach
    variable registers
    variable unreachable
    set far {}
    set index 0
    foreach register $registers {
      if {$kind eq ""} {
        set distance [shortfall $index $other_clocks]
      } elseif {"flop:[lindex $register 2]" ne $kind} {
        set distance 0
      } elseif {[info exists nearest($index,$kind)]} {
        set distance $nearest($index,$kind)
      } else {
        set distance 1e18
      }
      if {$distance > $reach && ![dict exists $unreachable $index]} {
        lappend far [list $distance $index]
      }
      incr index
    }
    return [lmap item [lsort -real -decreasing -index 0 $far] { lindex $item 1 }]
  }

  proc nearest_spot {index} {
    variable reach
    variable registers
    lassign [lindex $registers $index] x y
    return [lindex [lsort -real -index 0 [spots $x $y $reach]] 0]
  }

  set far_sites 0
  while {[llength $sites] < $site_limit} {
    set far [far_registers "" 0]
    if {[llength $far] == 0} {
      break
    }
    set spot [nearest_spot [lindex $far 0]]
    if {$spot eq ""} {
      dict set unreachable [lindex $far 0] 1
      continue
    }
    add_site $spot
    incr far_sites
  }

  # Flops on the other clocks
  # The second flop of a site moves to another clock where that brings the
  # most of its registers within reach, and a register of that clock with
  # no site near takes one of its own. Every site keeps a flop on the main
  # clock.
  set clock_flops {}
  foreach clock [lrange $clocks 1 end] {
    dict set clock_flops $clock 0
    while {1} {
      set far [far_registers flop:$clock]
      if {[llength $far] == 0} {
        break
      }
      set best {}
      set site 0
      foreach item $sites {
        lassign $item members site_clock
        if {$site_clock eq $main_clock} {
          lassign [lsearch -inline -index 1 $members flop_1] part role inst flop_x flop_y
          set gain 0
          foreach index $far {
            lassign [lindex $registers $index] register_x register_y
            if {abs($register_x - $flop_x) + abs($register_y - $flop_y) <= $reach} {
              incr gain
            }
          }
          if {$gain > 0 && ($best eq "" || $gain > [lindex $best 0])} {
            set best [list $gain $site]
          }
        }
        incr site
      }
      if {$best ne ""} {
        set site [lindex $best 1]
      } elseif {[llength $sites] < $site_limit && [set spot [nearest_spot [lindex $far 0]]] ne ""} {
        set site [add_site $spot]
        incr far_sites
      } else {
        dict set unreachable [lindex $far 0] 1
        continue
      }
      lset sites $site 1 $clock
      lassign [lsearch -inline -index 1 [lindex $sites $site 0] flop_1] part role inst flop_x flop_y
      cover $flop_x $flop_y flop:$clock
      dict incr clock_flops $clock
    }
  }

  # Ties and clocks
  # Each group's inputs are held by its own tie cell on the net
  # spare_gNNN_zero, and each flop's clock pin is on the net of its clock
  # port.
  set clock_nets {}
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 972 "no clock net $clock for the spare flops"
    }
    dict set clock_nets $clock [$bterm getNet]
  }
  set site 0
  foreach item $sites {
    lassign $item members site_clock
    foreach part {0 1} {
      set tie_net [odb::dbNet_create $block [format "spare_g%03d_zero" [expr {2 * $site + $part}]]]
      foreach member $members {
        lassign $member member_part role inst
        if {$member_part != $part} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {[$mterm getIoType] eq "OUTPUT"} {
            if {$role eq "tie_lo"} {
              $iterm connect $tie_net
            }
          } elseif {[$mterm getName] eq "CLK"} {
            $iterm connect [dict get $clock_nets [expr {$role eq "flop_1" ? $site_clock : $main_clock}]]
          } else {
            $iterm connect $tie_net
          }
        }
        if {![string match flop_* $role]} {
          $inst setDoNotTouch 1
        }
      }
      $tie_net setDoNotTouch 1
    }
    incr site
  }

  set cells [expr {[llength $sites] * $site_cells}]
  utl::info FLW 973 [format "%d spare sites of %d cells in two groups, %d cells (%.2f%% of %d): %d where they serve most, %d more for a 1 um margin, %d next to far registers; %d keep-out boxes" \
    [llength $sites] $site_cells $cells [expr {100.0 * $cells / ($design_cells + $cells)}] [expr {$design_cells + $cells}] \
    $cover_sites $margin_sites $far_sites $keepouts]
  dict for {clock count} $clock_flops {
    utl::info FLW 974 "$count spare flops on $clock"
  }
  set shorter {}
  dict for {kind offset} $reach_offsets {
    if {$offset > 0} {
      lappend shorter [format "%s %.1f um" $kind [expr {($reach - $offset) / double($units)}]]
    }
  }
  utl::info FLW 979 "placed for [format %.1f [expr {$reach / double($units)}]] um[expr {[llength $shorter] ? ", [join $shorter {, }]" : " for every kind"}]"
  set far [far_registers ""]
  if {[llength $far] > 0} {
    set names [lmap index [lrange $far 0 9] { lindex $registers $index 3 }]
    utl::warn FLW 977 [format "%d registers lie farther than %.1f um from a spare of some kind at placement, with %d of at most %d sites: %s" \
      [llength $far] [expr {$reach / double($units)}] [llength $sites] $site_limit [join $names ", "]]
  }

  # Supply pins of the new cells
  global_connect
} ::spare_sites}
