# After the clock tree
source [file join [file dirname [info script]] dont_use.tcl]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM clocks onto the register tree
# Each SRAM gets a buffer of its own on the register tree. The buffer is tried
# on the nearest nets of the tree that arrive 30 to 150 ps ahead of the
# registers' mean clock arrival, each timed, and kept on the one that
# clocks the SRAM closest to that mean. A leaf net of the registers would
# carry 25 fF a pin across the channel and clock the SRAM some 250 ps late.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set candidates 16
set window_early 150.0
set window_late 30.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffer tree below a root net, through buffers and inverters alone
proc tree_nets {root} {
  set nets [list $root]
  set result {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend result $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $result
}

proc mean_register_arrival {block} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$clock_pin ne ""} {
      set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Useful skew behind clock gates
# CLOCK_DELAY_GATES lists clock gates whose registers capture late paths
# from registers behind other gates and launch only into paths with slack to
# spare. Each gate's output gets one buffer of CLOCK_DELAY_CELL ahead of its
# subtree, which clocks those registers one buffer's delay later.
if {[info exists ::env(CLOCK_DELAY_GATES)] && [string trim $::env(CLOCK_DELAY_GATES)] ne ""} {
  set delay_cell [get_lib_cells -quiet */$::env(CLOCK_DELAY_CELL)]
  if {[llength $delay_cell] == 0} {
    utl::error FLW 934 "no clock delay cell $::env(CLOCK_DELAY_CELL)"
  }
  estimate_parasitics -placement
  foreach gate $::env(CLOCK_DELAY_GATES) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      utl::error FLW 935 "no clock gate $gate"
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$output eq "NULL" || $net eq "NULL"} {
      utl::error FLW 936 "clock gate $gate drives no net"
    }
    set before [mean_register_arrival $block]
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } else { continue }
    }]
    set probe [lindex $loads 0]
    set old [get_property $probe arrival_max_rise]
    lassign [$output getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins $loads -buffer_name clock_delay -net_name clock_delay \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    estimate_parasitics -placement
    utl::info FLW 937 [format "%s: %d loads clocked %.1f ps later, register mean %.1f -> %.1f ps" $gate \
      [llength $loads] [expr {[get_property $probe arrival_max_rise] - $old}] $before [mean_register_arrival $block]]
  }
  detailed_placement
}

set units [$block getDbUnitsPerMicron]
set number 0
foreach entry $::sram_clocks {
  lassign $entry sram root_name
  set root [$block findNet $root_name]
  set sram_pin [$sram findITerm clk]
  lassign [$sram_pin getAvgXY] found x y

  # Nearest tree nets whose arrival leaves room for one buffer and its wire.
  # The buffer stands beside the net's sink nearest to the SRAM and drives
  # the long wire itself, so the tree net only gains a short stub.
  set target [mean_register_arrival $block]
  set near {}
  set any {}
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match sram_clock_* [$net getName]]} {
      continue
    }
    set closest ""
    set distance 1e30
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set gap [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$gap < $distance} {
        set distance $gap
        set closest [list $sink_x $sink_y]
      }
    }
    lappend any [list $distance $net $closest]
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $target - $window_early && $arrival < $target - $window_late} {
      lappend near [list $distance $net $closest]
    }
  }
  if {[llength $near] == 0} {
    set near $any
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$candidates - 1}]]

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$number"]
  set leaf [odb::dbNet_create $block "sram_clock_$number"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $sram_pin connect $leaf
  $buffer setPlacementStatus PLACED

  set best ""
  set best_error 1e30
  foreach item $near {
    lassign $item distance net place
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}$place
    estimate_parasitics -placement
    set target [mean_register_arrival $block]
    set arrival [get_property [get_pins "[$sram getName]/clk"] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $item
      set best_arrival $arrival
      set best_target $target
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best distance best place
  $buffer setLocation {*}$place
  [$buffer findITerm A] connect $best
  utl::info FLW 933 "[$sram getName] on [$best getName]: clock at [format %.1f $best_arrival] ps, registers [format %.1f $best_target] ps"
  incr number
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 932 "$number SRAM clock pins hung on the register tree"

# Repair with the tree built
# The stock step repairs before this hook runs, so SKIP_CTS_REPAIR_TIMING is
# set and the repair happens here, on the propagated clocks of the SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
