# Metal-only change on the spare cells of a routed layout
# The change file names each new gate by kind and inputs, and which load pins
# move onto it. Every gate goes on a free spare of its kind, and only the
# wiring changes: no cell is added, removed, resized or moved, and fill, ties
# and the clock tree stay as they are. The start may carry earlier changes,
# whose gates stay as they are.

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $library/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach lib $::env(METAL_ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(FLOW_DIR)/dont_use.tcl
read_db $::env(METAL_ECO_START)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/metal_eco_check.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set reach $::env(METAL_ECO_REACH)
set far_margin $::env(METAL_ECO_FAR_MARGIN)
set report [open $::env(METAL_ECO_REPORT) w]
puts $report "# Metal-only change of [[ord::get_db_block] getName] from [file tail $::env(METAL_ECO_START)] by [file tail $::env(METAL_ECO_CHANGE)], written by flow/metal_eco.tcl"

proc note {text} {
  puts $::report $text
  puts $text
}

proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Gate table: spare, distance and the slack of each changed path, as far as
# the stage has measured them
proc slack_table {} {
  if {[dict size $::chosen] == 0} {
    return
  }
  note ""
  note [format "%-8s %-20s %6s | %-25s | %-25s | %-25s | %-25s" gate spare um "placed before setup/hold" "placed after" "routed before" "routed after"]
  foreach name $::gate_order {
    if {![dict exists $::chosen $name]} {
      continue
    }
    set row [format "%-8s %-20s %6.1f" $name [[dict get $::chosen $name] getName] [dict get $::distances $name]]
    foreach label {placed_before placed_after routed_before routed_after} {
      set cell [format "%-25s" -]
      if {[dict exists $::slacks $name $label]} {
        set cell [format "%12s %12s" [slack_text [dict get $::slacks $name $label setup]] [slack_text [dict get $::slacks $name $label hold]]]
      }
      append row " | $cell"
    }
    note $row
  }
}

# A failed run ends its report with the table so far and the failing step
proc stop {id text} {
  slack_table
  note "stopped: FLW-$id $text"
  close $::report
  utl::error FLW $id $text
}
set chosen {}
set distances {}
set slacks {}

# Change file
# Each kind's inputs, all of which a gate must name once
set kind_pins {
  nand2 {A B} nor2 {A B} xor2 {A B} inv {A} buf {A}
  aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2} mux {A1 A2 B1 B2}
}
set gates {}
set gate_order {}
set moves {}
set channel [open $::env(METAL_ECO_CHANGE)]
set line_number 0
foreach line [split [read $channel] "\n"] {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      lassign $words - name kind
      if {![dict exists $kind_pins $kind]} {
        stop 1001 "line $line_number: unknown kind '$kind'"
      }
      set inputs {}
      set named {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^(\w+)=(reg|gate|pin):(.+)$} $word -> pin type value]} {
          stop 1001 "line $line_number: cannot read '$word'"
        }
        if {$pin ni [dict get $kind_pins $kind] || $pin in $named} {
          stop 1001 "line $line_number: $kind takes [join [dict get $kind_pins $kind] {, }] once each, not '$pin'"
        }
        if {$type eq "gate" && ![dict exists $gates $value]} {
          stop 1001 "line $line_number: gate $value is not defined above"
        }
        lappend named $pin
        lappend inputs $pin $type $value
      }
      if {[llength $named] != [llength [dict get $kind_pins $kind]]} {
        stop 1001 "line $line_number: $kind needs [join [dict get $kind_pins $kind] {, }]"
      }
      if {[dict exists $gates $name]} {
        stop 1001 "line $line_number: gate $name given twice"
      }
      dict set gates $name [dict create kind $kind inputs $inputs]
      lappend gate_order $name
    }
    move {
      lassign $words - from reach_pattern
      if {![regexp {^(reg|inst):(.+)$} $from -> from_type from_name]} {
        stop 1001 "line $line_number: cannot read '$from'"
      }
      set targets {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^(q|qn|same|inverse)=(\w+)$} $word -> polarity target]} {
          stop 1001 "line $line_number: cannot read '$word'"
        }
        dict set targets $polarity $target
      }
      lappend moves [list $from_type $from_name $reach_pattern $targets $line_number]
    }
    default {
      stop 1001 "line $line_number: unknown edit '[lindex $words 0]'"
    }
  }
}
close $channel
foreach move $moves {
  foreach target [dict values [lindex $move 3]] {
    if {![dict exists $gates $target]} {
      stop 1001 "line [lindex $move 4]: no gate $target"
    }
  }
}

# Cells by role
proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers by name, as the RTL calls them
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^(.+?)\$_} [$inst getName] -> base]} {
    dict lappend registers [string map {\\ {}} $base] $inst
  }
}

proc register_output {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "no single register $name"
  }
  set inst [lindex [dict get $::registers $name] 0]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register $name has no QN net"
  }
  return $iterm
}

# Changes already made on the start
# A gate name stands once in a layout, for the spare report and the nets
# eco_NAME. A start that holds a gate of this file is therefore a second run
# of the change, or an earlier change took the name.
set earlier {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst eco_gate]
  if {$property ne "NULL"} {
    dict set earlier [$property getValue] "on [$inst getName]"
  }
}
set property [odb::dbStringProperty_find $block eco_gates_left_out]
if {$property ne "NULL"} {
  foreach name [$property getValue] {
    dict set earlier $name "left out"
  }
}
foreach name $gate_order {
  if {[dict exists $earlier $name]} {
    stop 1003 "gate $name is already in the start layout ([dict get $earlier $name]): the change was made on it before, or an earlier change took the name"
  }
  if {[$block findNet eco_$name] ne "NULL"} {
    stop 1003 "net eco_$name is already in the start layout"
  }
}
if {[dict size $earlier] > 0} {
  note "the start carries [dict size $earlier] gates of earlier changes"
}

# Every register the file names, with its line
foreach name $gate_order {
  foreach {pin type value} [dict get $gates $name inputs] {
    if {$type eq "reg" && [catch {register_output $value} message]} {
      stop 1002 "gate $name: $message"
    }
  }
}
foreach move $moves {
  if {[lindex $move 0] eq "reg" && [catch {register_output [lindex $move 1]} message]} {
    stop 1002 "line [lindex $move 4]: $message"
  }
}

# The scan chains are not part of the function, so a scan input never moves
# and counts as another register's load.
proc is_scan_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SI SE}}]
}

# Patterns have * as their only wildcard and are matched against names as the
# RTL gives them, without the database's escapes, so that a bus bit
# (u_combine.bucket[0]*) reads as written.
proc matches {pattern inst} {
  set glob [string map [list \\ \\\\ \[ \\\[ \] \\\] ? \\?] $pattern]
  return [string match $glob [string map {\\ {}} [$inst getName]]]
}

# A cell named as the RTL gives it, or with the database's escapes
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  }
  return $inst
}

# Fan-out classes
# Each cell's fan-out is followed to registers and ports. A pin moves only if
# all it reaches matches the move's pattern, and stays if none of it does.
# Through a repeater that feeds both, the walk goes on to the repeater's loads.
proc reaches {inst pattern} {
  set key "[$inst getName] $pattern"
  if {[dict exists $::reach_memo $key]} {
    return [dict get $::reach_memo $key]
  }
  dict set ::reach_memo $key {0 0}
  set matched 0
  set other 0
  set iterm [output_iterm $inst]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      set other 1
    }
    foreach load [input_loads $net] {
      set load_inst [$load getInst]
      if {[is_register $load_inst]} {
        if {[matches $pattern $load_inst] && ![is_scan_pin $load]} {
          set matched 1
        } else {
          set other 1
        }
      } else {
        lassign [reaches $load_inst $pattern] load_matched load_other
        set matched [expr {$matched || $load_matched}]
        set other [expr {$other || $load_other}]
      }
    }
  }
  dict set ::reach_memo $key [list $matched $other]
  return [list $matched $other]
}
set reach_memo {}

proc select_loads {net pattern parity found_name} {
  upvar $found_name found
  foreach load [input_loads $net] {
    set inst [$load getInst]
    set pin "[string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]"
    if {[is_register $inst]} {
      if {[matches $pattern $inst] && ![is_scan_pin $load]} {
        lappend found(move) [list $load $parity]
      }
      continue
    }
    lassign [reaches $inst $pattern] matched other
    if {$matched && !$other} {
      lappend found(move) [list $load $parity]
    } elseif {$matched && [is_repeater $inst]} {
      set inverting [string match INV* [[$inst getMaster] getName]]
      select_loads [[output_iterm $inst] getNet] $pattern [expr {$parity ^ $inverting}] found
    } elseif {$matched} {
      lappend found(mixed) $pin
    }
  }
}

# Pins to move, found on the start layout
set planned {}
set planned_lines {}
set mixed_pins {}
foreach move $moves {
  lassign $move from_type from_name pattern targets line_number
  if {$from_type eq "reg"} {
    set net [[register_output $from_name] getNet]
    set names {0 qn 1 q}
  } else {
    set inst [find_cell $from_name]
    if {$inst eq "NULL" || [output_iterm $inst] eq "NULL" || [[output_iterm $inst] getNet] eq "NULL"} {
      stop 1002 "line $line_number: no driving cell $from_name"
    }
    set net [[output_iterm $inst] getNet]
    set names {0 same 1 inverse}
  }
  array unset found
  set found(move) {}
  set found(mixed) {}
  select_loads $net $pattern 0 found
  # A pin that feeds both kinds is left to the check of copies below
  if {[llength $found(move)] == 0 && [llength $found(mixed)] == 0} {
    stop 1004 "line $line_number: no load of $from_name reaches only $pattern"
  }
  foreach item $found(move) {
    lassign $item iterm parity
    set polarity [dict get $names $parity]
    if {![dict exists $targets $polarity]} {
      stop 1004 "line $line_number: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads the $polarity polarity of $from_name, which the move gives no gate"
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $planned_lines $pin_name]} {
      stop 1004 "line $line_number: $pin_name is moved by line [dict get $planned_lines $pin_name] already"
    }
    dict set planned_lines $pin_name $line_number
    lappend planned [list $iterm [dict get $targets $polarity] $line_number]
  }
  foreach pin $found(mixed) {
    lappend mixed_pins [list $pin $line_number]
  }
}

# A gate that feeds both kinds of register must be handled by the file: a
# line that moves that gate's own loads of the same pattern to a copy.
set handled {}
foreach move $moves {
  if {[lindex $move 0] eq "inst"} {
    lappend handled "[string map {\\ {}} [lindex $move 1]] [lindex $move 2]"
  }
}
foreach item $mixed_pins {
  lassign $item pin line_number
  set inst_name [lindex [split $pin /] 0]
  set pattern [lindex [lindex $moves [lsearch -index 4 $moves $line_number]] 2]
  if {"$inst_name $pattern" ni $handled} {
    stop 1005 "line $line_number: $pin feeds both the moved and other registers, and the change does not copy it"
  }
  note "mixed $pin (line $line_number), handled by the change file"
}

# Gates with no load in this layout
# Outlines were buffered apart, so a polarity that one layout's loads need
# can be missing in the other's. Such gates take no spare.
set needed {}
foreach item $planned {
  dict set needed [lindex $item 1] 1
}
set growing 1
while {$growing} {
  set growing 0
  foreach name [dict keys $needed] {
    foreach {pin type value} [dict get $gates $name inputs] {
      if {$type eq "gate" && ![dict exists $needed $value]} {
        dict set needed $value 1
        set growing 1
      }
    }
  }
}
set left_out {}
foreach name $gate_order {
  if {![dict exists $needed $name]} {
    lappend left_out $name
    note "gate $name drives no load in this layout and is left out"
  }
}
set gate_order [lmap name $gate_order {expr {[dict exists $needed $name] ? $name : [continue]}}]
if {[llength $left_out] > 0} {
  set property [odb::dbStringProperty_find $block eco_gates_left_out]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block eco_gates_left_out [join $left_out " "]
  } else {
    $property setValue [join [concat [$property getValue] $left_out] " "]
  }
}

# Pins of the start layout on each changed path
set path_pins {}
foreach item $planned {
  lassign $item iterm target
  dict lappend path_pins $target "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Slack through pins
proc worst_slack {pins corner delay} {
  set worst ""
  foreach pin $pins {
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] == 0} {
      stop 1006 "no pin $pin in the timer"
    }
    foreach path [find_timing_paths -through $sta_pin -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc path_slacks {label} {
  foreach name $::gate_order {
    set pins {}
    if {[dict exists $::path_pins $name]} {
      set pins [dict get $::path_pins $name]
    }
    if {[dict exists $::gate_pins $name]} {
      lappend pins [dict get $::gate_pins $name]
    }
    if {[llength $pins] == 0} {
      continue
    }
    dict set ::slacks $name $label setup [worst_slack $pins slow max]
    dict set ::slacks $name $label hold [worst_slack $pins fast min]
  }
}
set gate_pins {}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(LEVEL_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Start: routed, then on placement wires
extract metal_start
path_slacks routed_before
estimate_parasitics -placement
path_slacks placed_before

set start_state [design_state $block]
write_state $start_state $::env(LEVEL_DIR)/metal_eco_start.state
# Congestion markers of the flow's global route would read as the change's
foreach category [$block getMarkerCategories] {
  if {[string match "Global route*" [$category getName]]} {
    odb::dbMarkerCategory_destroy $category
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Free spares of each kind, by group
set roles {
  nand2 {nand2_0 nand2_1} nor2 {nor2_0 nor2_1} inv {inv_0 inv_1} aoi22 aoi22 oai22 oai22
  mux {mux_0 mux_1} xor2 xor2 buf {buf_0 buf_1} flop {flop_0 flop_1}
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc is_free {inst group} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$mterm getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne "${group}_zero")} {
      return 0
    }
  }
  return 1
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    dict set groups $group 1
  }
}
set groups [lsort [dict keys $groups]]

# Anchors: the cells each gate joins, other than new gates
proc anchor {inst} {
  return [concat [center $inst] [list [string map {\\ {}} [$inst getName]]]]
}

proc source_net {type value} {
  switch -- $type {
    reg {
      return [[register_output $value] getNet]
    }
    pin {
      lassign [split $value /] inst_name pin
      set inst [find_cell $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        stop 1002 "no net on pin $value"
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set anchors {}
foreach name $gate_order {
  dict set anchors $name {}
}
foreach name $gate_order {
  foreach {pin type value} [dict get $gates $name inputs] {
    if {$type eq "gate"} {
      continue
    }
    set driver [net_driver_inst [source_net $type $value]]
    if {$driver ne "NULL"} {
      dict lappend anchors $name [anchor $driver]
    }
  }
}
foreach item $planned {
  lassign $item iterm target
  dict lappend anchors $target [anchor [$iterm getInst]]
}

# Choice of spares
# Each gate takes the free spare of its kind whose longest leg, to any cell
# the gate joins, is shortest, and that leg is its distance. A spare midway
# between inputs far apart is then as far as the wire it adds, not as near
# as their mean. Gates choose from the loads back, move by move in the
# file's order: a gate then counts the spares already chosen for the gates
# it drives, and those of its own inputs where chosen, so that a chain stays
# together and each of its legs is measured.
set choice_order {}
foreach move $moves {
  set queue [lsort -unique [dict values [lindex $move 3]]]
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$name in $choice_order || $name ni $gate_order} {
      continue
    }
    lappend choice_order $name
    foreach {pin type value} [dict get $gates $name inputs] {
      if {$type eq "gate"} {
        lappend queue $value
      }
    }
  }
}
foreach name $gate_order {
  if {$name ni $choice_order} {
    lappend choice_order $name
  }
}

set far {}
set used_cells {}
foreach name $choice_order {
  set kind [dict get $gates $name kind]
  if {![dict exists $roles $kind]} {
    stop 1001 "gate $name: unknown kind $kind"
  }
  set points [dict get $anchors $name]
  foreach {pin type value} [dict get $gates $name inputs] {
    if {$type eq "gate" && [dict exists $chosen $value]} {
      lappend points [anchor [dict get $chosen $value]]
    }
  }
  foreach other $gate_order {
    foreach {pin type value} [dict get $gates $other inputs] {
      if {$type eq "gate" && $value eq $name && [dict exists $chosen $other]} {
        lappend points [anchor [dict get $chosen $other]]
      }
    }
  }
  if {[llength $points] == 0} {
    stop 1007 "gate $name joins no placed cell"
  }

  # Longest leg, then the sum of legs
  set best {}
  foreach group $groups {
    foreach role [dict get $roles $kind] {
      set inst [$block findInst ${group}_$role]
      if {$inst eq "NULL" || [$inst getName] in $used_cells || ![is_free $inst $group]} {
        continue
      }
      lassign [center $inst] x y
      set longest 0.0
      set total 0.0
      set farthest ""
      foreach point $points {
        lassign $point point_x point_y point_name
        set leg [expr {abs($point_x - $x) + abs($point_y - $y)}]
        set total [expr {$total + $leg}]
        if {$leg >= $longest} {
          set longest $leg
          set farthest $point_name
        }
      }
      if {[llength $best] == 0 || $longest < [lindex $best 0] || ($longest == [lindex $best 0] && $total < [lindex $best 1])} {
        set best [list $longest $total $inst $farthest]
      }
    }
  }
  if {[llength $best] == 0} {
    stop 1008 "gate $name: no free spare $kind left"
  }
  lassign $best distance total inst farthest
  dict set chosen $name $inst
  dict set distances $name $distance
  lappend used_cells [$inst getName]
  if {$distance > $reach} {
    lappend far $name
  }
  note [format "gate %-8s %-5s on %-20s %5.1f um to its farthest cell, %s" $name $kind [$inst getName] $distance $farthest]
}

# Edits
# The tie nets are dont_touch against repair, so they are opened for the cut
# and closed again.
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

foreach name $gate_order {
  set inst [dict get $chosen $name]
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  set tie [$block findNet ${group}_zero]
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block eco_$name]
  [output_iterm $inst] connect $net
  touch $net
  foreach {pin type value} [dict get $gates $name inputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      stop 1001 "gate $name: [[$inst getMaster] getName] has no input $pin"
    }
    if {$type eq "gate"} {
      set source [$block findNet eco_$value]
    } else {
      set source [source_net $type $value]
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $source
    touch $source
  }
  $tie setDoNotTouch 1
  odb::dbStringProperty_create $inst eco_gate $name
  dict set gate_pins $name "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"
}
foreach item $planned {
  lassign $item iterm target
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet eco_$target]
}
note "pins moved: [llength $planned]"

# Placement wires
# A spare beyond the reach stands only if its paths keep the margin. Every
# such gate is judged before the stage stops, so that its message names all.
estimate_parasitics -placement
path_slacks placed_after
set short {}
foreach name $far {
  report_checks -through [get_pins [dict get $gate_pins $name]] -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  set setup [dict get $slacks $name placed_after setup]
  if {$setup eq "" || $setup < $far_margin} {
    lappend short [format "%s (%s, %.1f um, %s ps)" $name [dict get $gates $name kind] [dict get $distances $name] [slack_text $setup]]
  } else {
    note [format "gate %s: %.1f um is beyond the reach, taken with %.1f ps on placement wires" $name [dict get $distances $name] $setup]
  }
}
if {[llength $short] > 0} {
  stop 1009 [format "no free spare within %.0f um, and less than %s ps of setup on placement wires, for %s" \
    $reach $far_margin [join $short ", "]]
}

# Routing
# Every net that gained or lost a pin is routed again whole. Antennas are
# cured with metal alone, since a diode would be a new cell.
proc overflow_edges {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
file delete $::env(LEVEL_DIR)/metal_eco_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $::env(LEVEL_DIR)/metal_eco_congestion.rpt
set overflow [overflow_edges $::env(LEVEL_DIR)/metal_eco_congestion.rpt]
note "global route overflow: $overflow gcell edges"
if {$overflow > 0} {
  stop 1010 "the change leaves $overflow gcell edges over capacity"
}

set drc_report $::env(LEVEL_DIR)/metal_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -bridge_antennas -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna [check_antennas]
note "router violations $violations, antenna violations $antenna"
if {$violations > 0 || $antenna > 0} {
  stop 1010 "the change leaves $violations router and $antenna antenna violations"
}

# Nothing but wiring changed
set faults [compare_states $start_state [design_state $block] {}]
if {$faults > 0} {
  stop 1011 "$faults cells other than wiring changed"
}

# Routed timing
extract metal_eco
path_slacks routed_after
set negative 0
dict for {name labels} $slacks {
  if {[dict exists $labels routed_after]} {
    set setup [dict get $labels routed_after setup]
    set hold [dict get $labels routed_after hold]
    if {($setup ne "" && $setup < $::env(METAL_ECO_SETUP_MARGIN)) || ($hold ne "" && $hold < $::env(METAL_ECO_HOLD_MARGIN))} {
      incr negative
    }
  }
}
if {$negative > 0} {
  stop 1012 "$negative changed paths have setup at SS under $::env(METAL_ECO_SETUP_MARGIN) ps or hold at FF under $::env(METAL_ECO_HOLD_MARGIN) ps"
}
slack_table

# Result, as the flow's fill stage would leave it
note "nets rerouted: [dict size $touched_nets]"
close $report
write_db $::env(METAL_ECO_ODB)
