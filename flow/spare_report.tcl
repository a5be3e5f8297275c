# Spare cells of a level: place list, use by a metal-only change, and reach

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set expected $::env(SPARE_GROUP_CELLS)

# Spare roles that each gate kind of a change file can take
set kind_roles {
  nand2 {nand2_0 nand2_1}
  nor2  {nor2_0 nor2_1}
  inv   {inv_0 inv_1}
  aoi22 {aoi22}
  oai22 {oai22}
  mux   {mux_0 mux_1}
  xor2  {xor2}
  buf   {buf_0 buf_1}
  flop  {flop_0 flop_1}
}
set role_kind {}
dict for {kind roles} $kind_roles {
  foreach role $roles {
    dict set role_kind $role $kind
  }
}

# Gates of the change file
set change_gates {}
if {[info exists ::env(SPARE_CHANGE_FILE)] && $::env(SPARE_CHANGE_FILE) ne ""} {
  set change_file $::env(SPARE_CHANGE_FILE)
  if {![file readable $change_file]} {
    utl::error FLW 988 "cannot read the change file $change_file"
  }
  set channel [open $change_file]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {![regexp {^\s*gate(\s|$)} $line]} {
      continue
    }
    if {![regexp {^\s*gate\s+(\S+)\s+(\S+)} $line -> gate kind] || ![dict exists $kind_roles $kind]} {
      utl::error FLW 988 "unreadable gate at line $number of $change_file: $line"
    }
    if {[dict exists $change_gates $gate]} {
      utl::error FLW 988 "gate $gate is given twice in $change_file"
    }
    dict set change_gates $gate $kind
  }
  close $channel
  utl::info FLW 989 "[dict size $change_gates] gates in $change_file"
}

# Place list of the base layout
# Positions are compared as the list prints them, in nm.
set base {}
if {[info exists ::env(SPARE_BASE_CSV)] && $::env(SPARE_BASE_CSV) ne ""} {
  set base_file $::env(SPARE_BASE_CSV)
  if {![file readable $base_file]} {
    utl::error FLW 990 "cannot read the base place list $base_file"
  }
  set channel [open $base_file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set header [split [lindex $lines 0] ","]
  set columns {}
  foreach column {instance cell x_um y_um orient} {
    set index [lsearch -exact $header $column]
    if {$index < 0} {
      utl::error FLW 990 "base place list $base_file has no $column column"
    }
    lappend columns $index
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line ","]
    if {[llength $fields] != [llength $header]} {
      utl::error FLW 990 "unreadable line in $base_file: $line"
    }
    set values [lmap index $columns { lindex $fields $index }]
    dict set base [lindex $values 0] [lrange $values 1 end]
  }
}

# Every spare cell
set groups {}
set rows {}
set gate_spares {}
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g\d+)_(.+)$} $name -> group role]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set flop [string match SDFH* $master]
  dict lappend groups $group $inst
  set tie "${group}_zero"

  set wired {}
  set driven 0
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
      } elseif {[$net getName] ne $tie} {
        lappend wired input $pin [$net getName]
      }
    } elseif {$net ne "NULL" && !($role eq "tie_lo" && [$net getName] eq $tie)} {
      lappend wired output $pin [$net getName]
      incr driven
    }
  }

  # Used or free
  # The change stage marks every spare it wires with the property eco_gate.
  # A used spare may keep inputs on its tie, so only its output is checked.
  set property [odb::dbStringProperty_find $inst eco_gate]
  if {$property eq "NULL"} {
    set use free
    foreach {direction pin net} $wired {
      if {$direction eq "input"} {
        utl::warn FLW 983 "$name/$pin is on $net, not on its tie"
      } else {
        utl::warn FLW 984 "$name/$pin drives $net, and $name carries no eco_gate property"
      }
      incr faults
    }
    if {!$flop && ![$inst isDoNotTouch]} {
      utl::warn FLW 980 "$name is a free gate but not dont_touch"
      incr faults
    }
  } else {
    set use [$property getValue]
    dict lappend gate_spares $use $name
    if {![dict exists $change_gates $use]} {
      utl::warn FLW 991 "$name carries eco_gate $use, which names no gate of the change file"
      incr faults
    } elseif {![dict exists $role_kind $role] || [dict get $role_kind $role] ne [dict get $change_gates $use]} {
      utl::warn FLW 992 "$name is a $role spare, but gate $use is of kind [dict get $change_gates $use]"
      incr faults
    }
    if {$driven == 0} {
      utl::warn FLW 993 "$name carries eco_gate $use, but its output drives no net"
      incr faults
    }
    if {[$inst isDoNotTouch]} {
      utl::warn FLW 994 "$name is used by gate $use but is still dont_touch"
      incr faults
    }
  }
  if {![$inst isFixed]} {
    utl::warn FLW 980 "$name is not fixed"
    incr faults
  }

  set box [$inst getBBox]
  lappend rows [list $name $master [format %.3f [expr {[$box xMin] / $units}]] \
    [format %.3f [expr {[$box yMin] / $units}]] [$inst getOrient] $use $role]
}

# Each gate of the change file on exactly one spare, but for those that the
# change left out of this layout for want of a load
set left_out {}
set property [odb::dbStringProperty_find $block eco_gates_left_out]
if {$property ne "NULL"} {
  set left_out [$property getValue]
}
foreach gate $left_out {
  if {![dict exists $change_gates $gate]} {
    utl::warn FLW 995 "gate $gate, left out by the change, is not in the change file"
    incr faults
  } else {
    puts "left_out $gate"
  }
}
dict for {gate kind} $change_gates {
  if {$gate in $left_out} {
    if {[dict exists $gate_spares $gate]} {
      utl::warn FLW 996 "gate $gate was left out by the change but is on a spare"
      incr faults
    }
  } elseif {![dict exists $gate_spares $gate]} {
    utl::warn FLW 995 "gate $gate ($kind) of the change file is on no spare"
    incr faults
  } elseif {[llength [dict get $gate_spares $gate]] > 1} {
    utl::warn FLW 996 "gate $gate is on [llength [dict get $gate_spares $gate]] spares: [join [dict get $gate_spares $gate] {, }]"
    incr faults
  }
}

# Spares against the base layout
if {[info exists base_file]} {
  set seen {}
  foreach row $rows {
    lassign $row name master x y orient
    dict set seen $name 1
    if {![dict exists $base $name]} {
      utl::warn FLW 998 "$name is not in the base place list"
      incr faults
    } elseif {[dict get $base $name] ne [list $master $x $y $orient]} {
      lassign [dict get $base $name] base_master base_x base_y base_orient
      utl::warn FLW 997 "$name moved: $base_master at ($base_x, $base_y) $base_orient in the base, $master at ($x, $y) $orient now"
      incr faults
    }
  }
  foreach name [lsort [dict keys $base]] {
    if {![dict exists $seen $name]} {
      utl::warn FLW 999 "$name of the base place list is not in the layout"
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

set rows [lsort -index 0 $rows]
set channel [open $::env(SPARE_CSV) w]
puts $channel "instance,cell,x_um,y_um,orient,use"
foreach row $rows {
  puts $channel [join [lrange $row 0 5] ","]
}
close $channel

# Used spares, then use by kind
set used {}
set free {}
foreach row $rows {
  lassign $row name master x y orient use role
  if {$use ne "free"} {
    puts [format "used %-16s %-20s %s" $use $name $master]
  }
  if {[dict exists $role_kind $role]} {
    dict incr [expr {$use eq "free" ? "free" : "used"}] [dict get $role_kind $role]
  }
}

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
foreach kind [dict keys $kind_roles] {
  set used_count [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
  set free_count [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
  puts [format "figure spare_%s %d used, %d free" $kind $used_count $free_count]
}
puts "figure spare_faults $faults"
if {$faults > 0} {
  utl::error FLW 987 "$faults spare cell faults"
}
