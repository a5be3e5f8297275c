# Spare cells of a level: place list, use by a metal-only change, ties and reach

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach name {SPARE_GROUP_CELLS SPARE_REACH SPARE_TIE_FANOUT SPARE_TIE_DISTANCE SPARE_SHARE_MIN SPARE_SHARE_MAX} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 1050 "$name is not set to a number"
  }
}
set expected $::env(SPARE_GROUP_CELLS)
set reach $::env(SPARE_REACH)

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

# Own reach of each gate kind, from routed detours through it; the flops
# take SPARE_REACH
set kind_reach [list flop $reach]
if {![info exists ::env(SPARE_KIND_REACH)]} {
  utl::error FLW 1057 "SPARE_KIND_REACH is not set"
}
foreach item $::env(SPARE_KIND_REACH) {
  if {![regexp {^([a-z0-9]+)=(.+)$} $item -> kind value] || ![string is double -strict $value] || $value <= 0} {
    utl::error FLW 1057 "unreadable reach $item in SPARE_KIND_REACH"
  }
  if {$kind eq "flop" || ![dict exists $kind_roles $kind]} {
    utl::error FLW 1057 "SPARE_KIND_REACH gives a reach for $kind, which is no gate kind of the spares"
  }
  dict set kind_reach $kind $value
}
foreach kind [dict keys $kind_roles] {
  if {![dict exists $kind_reach $kind]} {
    utl::error FLW 1057 "SPARE_KIND_REACH gives no reach for $kind"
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
set faulty {}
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
        dict set faulty $name 1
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
    if {[llength $wired] > 0} {
      dict set faulty $name 1
    }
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

dict for {group members} $groups {
  if {[llength $members] != $expected} {
    utl::warn FLW 985 "$group has [llength $members] cells, not $expected"
    incr faults
  }
}
if {[dict size $groups] == 0} {
  utl::error FLW 986 "no spare groups in $::env(STAGE_ODB)"
}

proc pin_distance {first second} {
  lassign [$first getAvgXY] found first_x first_y
  lassign [$second getAvgXY] found second_x second_y
  return [expr {(abs($first_x - $second_x) + abs($first_y - $second_y)) / $::units}]
}

# Ties
# Each group's tie cell alone drives its net, and holds at most
# SPARE_TIE_FANOUT inputs, each within SPARE_TIE_DISTANCE um of its output
# pin. The wire figure is the net's routed length.
set tie_fanout {0 -}
set tie_distance {0.0 -}
set tie_wire {0.0 -}
foreach group [lsort [dict keys $groups]] {
  set tie [$block findInst ${group}_tie_lo]
  set net [$block findNet ${group}_zero]
  if {$tie eq "NULL" || $net eq "NULL"} {
    utl::warn FLW 1051 "$group has no tie cell ${group}_tie_lo or no net ${group}_zero"
    incr faults
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || [[lindex $drivers 0] getInst] ne $tie || [llength [$net getBTerms]] > 0} {
    utl::warn FLW 1051 "${group}_zero is not driven by ${group}_tie_lo alone"
    incr faults
    continue
  }
  set output [lindex $drivers 0]
  if {[llength $loads] > $::env(SPARE_TIE_FANOUT)} {
    utl::warn FLW 1052 "${group}_tie_lo holds [llength $loads] inputs, more than $::env(SPARE_TIE_FANOUT)"
    incr faults
  }
  if {[llength $loads] > [lindex $tie_fanout 0]} {
    set tie_fanout [list [llength $loads] ${group}_zero]
  }
  foreach iterm $loads {
    set distance [pin_distance $output $iterm]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$distance > $::env(SPARE_TIE_DISTANCE)} {
      utl::warn FLW 1053 [format "%s is %.1f um from its tie ${group}_tie_lo, more than %s um" $pin $distance $::env(SPARE_TIE_DISTANCE)]
      incr faults
    }
    if {$distance > [lindex $tie_distance 0]} {
      set tie_distance [list $distance $pin]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire getLength] / $units > [lindex $tie_wire 0]} {
    set tie_wire [list [expr {[$wire getLength] / $units}] ${group}_zero]
  }
}

# Clock port of a clock net, back through the tree's buffers and gates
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
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Free cells by kind, the flops by the port of their clock, in buckets of
# 10 um
set bucket 10.0
set kind_cells {}
set kind_buckets {}
set changed 0
foreach group [dict keys $groups] {
  foreach inst [dict get $groups $group] {
    regexp {^spare_g\d+_(.+)$} [$inst getName] -> role
    if {[odb::dbStringProperty_find $inst eco_gate] ne "NULL"} {
      set changed 1
      continue
    }
    if {![dict exists $role_kind $role] || [dict exists $faulty [$inst getName]]} {
      continue
    }
    set kind [dict get $role_kind $role]
    if {$kind eq "flop"} {
      set clock_net [[$inst findITerm CLK] getNet]
      set kind flop:[expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    }
    lassign [center $inst] x y
    dict lappend kind_cells $kind [list $x $y [$inst getName]]
    dict lappend kind_buckets $kind,[expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}] [list $x $y [$inst getName]]
  }
}

proc nearest_cell {kind x y} {
  set best {1e9 -}
  set span [expr {int(ceil($::reach / $::bucket))}]
  set i [expr {int(floor($x / $::bucket))}]
  set j [expr {int(floor($y / $::bucket))}]
  for {set di -$span} {$di <= $span} {incr di} {
    for {set dj -$span} {$dj <= $span} {incr dj} {
      set key $kind,[expr {$i + $di}],[expr {$j + $dj}]
      if {![dict exists $::kind_buckets $key]} {
        continue
      }
      foreach cell [dict get $::kind_buckets $key] {
        set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
        if {$distance < [lindex $best 0]} {
          set best [list $distance [lindex $cell 2]]
        }
      }
    }
  }
  if {[lindex $best 0] <= $::reach || ![dict exists $::kind_cells $kind]} {
    return $best
  }
  foreach cell [dict get $::kind_cells $kind] {
    set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance [lindex $cell 2]]
    }
  }
  return $best
}

# Reach
# Every register must have a free spare of each kind within SPARE_REACH um,
# centre to centre as the metal-only stage measures a leg, and a free flop
# on its own clock. A layout that carries a change reports the registers
# that its change left farther from some kind, without failing: the stage
# checks the legs of what it used, and the spares left serve the next one.
# The same holds for each gate kind's own reach (SPARE_KIND_REACH) where
# that is shorter.
set kinds [lsort -unique [dict values $role_kind]]
set registers 0
set beyond 0
set farthest {}
set beyond_own {}
set beyond_any 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF|DHL|DLL)} $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  lassign [center $inst] x y
  set clock_iterm [$inst findITerm CLK]
  set clock [expr {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" ? "" : [clock_port [$clock_iterm getNet]]}]
  set past_own 0
  foreach kind $kinds {
    set key [expr {$kind eq "flop" ? "flop:$clock" : $kind}]
    lassign [nearest_cell $key $x $y] distance cell
    if {![dict exists $farthest $key] || $distance > [lindex [dict get $farthest $key] 0]} {
      dict set farthest $key [list $distance [$inst getName]]
    }
    set own [dict get $kind_reach $kind]
    dict incr beyond_own $key 0
    if {$distance > $own} {
      dict incr beyond_own $key
      set past_own 1
    }
    # The logger stops a message after 1,000 lines, so every register past a
    # reach gets a plain line too, which the cases read
    set text [expr {$cell eq "-" ? "no free $key" : [format "nearest free %s %s at %.1f um" $key $cell $distance]}]
    if {$distance > $reach} {
      incr beyond
      if {$changed} {
        utl::warn FLW 1054 "register [$inst getName]: $text, beyond the reach of $reach um after the change"
        puts "far_after_change register [$inst getName]: $text, beyond the reach of $reach um"
      } else {
        utl::warn FLW 1055 "register [$inst getName]: $text, beyond the reach of $reach um"
        puts "far register [$inst getName]: $text, beyond the reach of $reach um"
        incr faults
      }
    } elseif {$distance > $own} {
      if {$changed} {
        utl::warn FLW 1059 "register [$inst getName]: $text, beyond the $key reach of $own um after the change"
        puts "far_after_change register [$inst getName]: $text, beyond the $key reach of $own um"
      } else {
        utl::warn FLW 1058 "register [$inst getName]: $text, beyond the $key reach of $own um"
        puts "far register [$inst getName]: $text, beyond the $key reach of $own um"
        incr faults
      }
    }
  }
  incr beyond_any $past_own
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
set share [expr {100.0 * [llength $rows] / $cells}]
if {$share < $::env(SPARE_SHARE_MIN) || $share > $::env(SPARE_SHARE_MAX)} {
  utl::warn FLW 1056 [format "spare cells are %.2f%% of the level's cells, outside %s to %s%%" $share $::env(SPARE_SHARE_MIN) $::env(SPARE_SHARE_MAX)]
  incr faults
}
puts [format "figure spare_share_pct %.2f (of %d cells)" $share $cells]
puts [format "figure registers %d" $registers]
foreach key [lsort [dict keys $farthest]] {
  lassign [dict get $farthest $key] distance name
  set value [expr {$distance < 1e9 ? [format %.1f $distance] : "none"}]
  puts [format "figure farthest_register_%s_um %s (%s)" [string map {: _} $key] $value $name]
}
puts [format "figure registers_beyond_reach %d (kind and register pairs past %s um)" $beyond $reach]
foreach key [lsort [dict keys $beyond_own]] {
  set own [dict get $kind_reach [lindex [split $key :] 0]]
  puts [format "figure registers_beyond_own_reach_%s %d (past %s um)" [string map {: _} $key] [dict get $beyond_own $key] $own]
}
puts [format "figure registers_beyond_own_reach_any %d (of %d registers)" $beyond_any $registers]
puts [format "figure tie_fanout_max %d (%s)" {*}$tie_fanout]
puts [format "figure tie_input_um_max %.1f (%s)" {*}$tie_distance]
puts [format "figure tie_wire_um_max %.1f (%s)" {*}$tie_wire]
foreach kind [dict keys $kind_roles] {
  set used_count [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
  set free_count [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
  puts [format "figure spare_%s %d used, %d free" $kind $used_count $free_count]
}
puts "figure spare_faults $faults"
if {$faults > 0} {
  utl::error FLW 987 "$faults spare cell faults"
}
