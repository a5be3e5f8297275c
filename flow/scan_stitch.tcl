# Scan stitching by location, after global placement
# SCAN_CHAINS lists clock:first:count. The flops of each clock are ordered
# in a serpentine over rows of 10 um and cut into count chains, from
# scan_in[first] onwards. The clock of a flop is traced back through
# buffers, inverters and clock gates to its port, so no chain mixes clocks.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "no port $name for the scan chains"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A spot in the core next to a pin, for the buffer that serves it
proc pin_location {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - 2 * $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - 2 * $margin)}]
  return [list $x $y]
}

# Group the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock $inst
}

set row_height [expr {10.0 * $units}]
set tie_nets {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock first count
  if {![dict exists $flops $clock]} {
    utl::error FLW 912 "no scan flops on clock $clock"
  }

  # Serpentine order
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $start $end]

    # Folded chains run out along the south half of their band and back
    # along the north half, so that both ends lie at the west edge, next to
    # the scan pins, and no long wire runs between a chain end and its pin.
    if {[info exists ::env(SCAN_FOLD)] && $::env(SCAN_FOLD)} {
      set ys [lsort -integer [lmap inst $members { lindex [$inst getLocation] 1 }]]
      set middle [lindex $ys [expr {[llength $ys] / 2}]]
      set outward {}
      set inward {}
      foreach inst $members {
        lassign [$inst getLocation] x y
        if {$y < $middle} {
          lappend outward [list $x $inst]
        } else {
          lappend inward [list $x $inst]
        }
      }
      set members [concat [lmap item [lsort -integer -index 0 $outward] { lindex $item 1 }] \
                          [lmap item [lsort -integer -decreasing -index 0 $inward] { lindex $item 1 }]]
    }

    # scan_in through a buffer at its pin to the first flop, then QN to SI
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set previous [port_net $block "scan_in\[$index\]"]
    if {[info exists ::env(SCAN_FOLD)] && $::env(SCAN_FOLD)} {
      set in_net [odb::dbNet_create $block "scan_in_$index"]
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $in_net
      $buffer setLocation {*}[pin_location $in_port]
      $buffer setPlacementStatus PLACED
      set previous $in_net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # The port leaves its tie net for a net of its own, driven by a buffer
    # from the last flop. Synthesis puts every scan_out port that is tied
    # low on one net, so the net itself cannot be taken over.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} {
      utl::error FLW 915 "no port scan_out\[$index\] for the scan chains"
    }
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      lappend tie_nets $tie_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    if {[info exists ::env(SCAN_FOLD)] && $::env(SCAN_FOLD)} {
      $buffer setLocation {*}[pin_location $out_port]
    } else {
      $buffer setLocation {*}[[lindex $members end] getLocation]
    }
    $buffer setPlacementStatus PLACED

    utl::info FLW 913 "scan chain $index on $clock: [llength $members] flops"
  }
  dict unset flops $clock
}

# Tie cells and nets that no longer drive anything
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties $iterm
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm $ties {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

dict for {clock insts} $flops {
  utl::warn FLW 914 "[llength $insts] scan flops on clock '$clock' are in no chain"
}
