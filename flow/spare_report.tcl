# Spare cells of a level: place list and reach
# Fails when a group lost a cell, when a spare input is off its tie or clock
# net, or when a spare output drives anything.

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set expected $::env(SPARE_GROUP_CELLS)

set groups {}
set rows {}
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g\d+)_} $name -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  lappend rows [list $name $master [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
  dict lappend groups $group $inst
  if {![$inst isFixed] || (![$inst isDoNotTouch] && ![string match SDFH* $master])} {
    utl::warn FLW 980 "$name is not fixed, or a gate not dont_touch"
    incr faults
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        utl::warn FLW 981 "$name/$pin is open"
        incr faults
      } elseif {$pin eq "CLK"} {
        if {[$net getSigType] ne "CLOCK"} {
          utl::warn FLW 982 "$name/CLK is on [$net getName], not on the clock tree"
          incr faults
        }
      } elseif {[$net getName] ne "${group}_zero"} {
        utl::warn FLW 983 "$name/$pin is on [$net getName], not on its tie"
        incr faults
      }
    } elseif {$net ne "NULL" && !([string match TIELO* $master] && [$net getName] eq "${group}_zero")} {
      utl::warn FLW 984 "$name/$pin drives [$net getName]"
      incr faults
    }
  }
}

set centers {}
dict for {group members} $groups {
  if {[llength $members] != $expected} {
    utl::warn FLW 985 "$group has [llength $members] cells, not $expected"
    incr faults
  }
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  lappend centers [list $group [expr {$x / [llength $members] / $units}] [expr {$y / [llength $members] / $units}]]
}
if {[llength $centers] == 0} {
  utl::error FLW 986 "no spare groups in $::env(STAGE_ODB)"
}

# Farthest register from a group, Manhattan, centre to centre
set farthest 0.0
set farthest_name ""
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF|DHL|DLL)} $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set nearest 1e9
  foreach center $centers {
    lassign $center group group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}

set channel [open $::env(SPARE_CSV) w]
puts $channel "instance,cell,x_um,y_um"
foreach row [lsort -index 0 $rows] {
  lassign $row name master x y
  puts $channel [format "%s,%s,%.3f,%.3f" $name $master $x $y]
}
close $channel

# Share of the level's cells, counted as the stage reports count them
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
puts [format "figure spare_groups %d" [dict size $groups]]
puts [format "figure spare_cells %d" [llength $rows]]
puts [format "figure spare_share_pct %.2f (of %d cells)" [expr {100.0 * [llength $rows] / $cells}] $cells]
puts [format "figure registers %d" $registers]
puts [format "figure farthest_register_um %.1f (%s)" $farthest $farthest_name]
puts "figure spare_faults $faults"
if {$faults > 0} {
  utl::error FLW 987 "$faults spare cell faults"
}
