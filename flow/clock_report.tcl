# Clock arrival and skew of a flat top, by register group

proc fail {message} {
  puts "fail $message"
  error $message
}

proc input_file {name} {
  if {![file readable $name] || ![file isfile $name] || [file size $name] == 0} {
    fail "input $name is missing, unreadable or empty"
  }
  return $name
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
if {$corner ni {ss ff}} {
  fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set tag ${corner}_$mode

# Libraries of the corner
set library [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set process [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [input_file $library/asap7sc7p5t_[format $group $vt $process]]
  }
}
foreach lib [setting FLAT_MACRO_LIBS none] {
  if {$lib ne "none"} {
    read_liberty [input_file $lib]
  }
}

# Netlists
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog [input_file $netlist]
}
set design [setting FLAT_DESIGN]
if {![link_design -no_black_boxes $design]} {
  fail "link of $design: a cell or module is in no netlist or Liberty file"
}

# Parasitics of the level, then of each block at its instance
read_spef [input_file [setting FLAT_SPEF]]
set blocks {}
set block_spefs [setting FLAT_BLOCK_SPEFS none]
if {$block_spefs ne "none"} {
  foreach {instance spef} $block_spefs {
    read_spef -path $instance [input_file $spef]
    lappend blocks $instance
  }
}

# Constraints of the mode, read once the wires are in
set ::sdc_mode $mode
set ::clock_tree_built 1
foreach file [setting FLAT_SDC] {
  read_sdc [input_file $file]
}
set_propagated_clock [all_clocks]

# Drivers without parasitics
# The report lists every driver without a SPEF net, unused memory outputs
# included. Only those on a clock path are held against the session.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  fail "no parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# Groups of sinks
# Memories are the cells of no standard-cell library. The ring clock stays
# in the top's ring stop, so it has the top's registers alone.
proc sink_group {pin blocks} {
  set name [get_full_name $pin]
  set scope top
  foreach block $blocks {
    if {[string first $block/ $name] == 0} {
      set scope $block
    }
  }
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![string match *_ASAP7_75t_* [get_property $cell name]]} {
    return sram_$scope
  }
  return $scope
}

set expected [dict create \
  clk [concat top $blocks sram_top [lmap block $blocks { string cat sram_ $block }]] \
  ring_clk top]

# Clock path of a sink, from the clock port
# Each point is {pin cell arrival}. The rising edge at the sink is followed
# back to the port, so the transition flips at the input of each inverter.
proc clock_path {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set points {}
  set transition rise
  foreach point [$path pins] {
    set cell_name port
    if {![$point is_top_level_port]} {
      set cell_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $point]] name]
    }
    lappend points [list $point $cell_name [get_property $point arrival_max_$transition]]
    if {[get_property $point direction] eq "output" && [regexp {^(CK)?INV} $cell_name]} {
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
  }
  return [lreverse $points]
}

proc figure {name value} {
  puts "figure $name $value"
}

proc ps {value} {
  format %.1f $value
}

# Sinks of each clock
# Arrivals are the late ones of the rising edge, so they carry the late
# derates of the constraints, as the setup checks see them.
foreach clock_name {clk ring_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    fail "the constraints make no clock $clock_name"
  }
  set source [get_full_name [get_property $clock sources]]
  set groups [dict create]
  foreach group [dict get $expected $clock_name] {
    dict set groups $group {}
  }

  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "$name has no arrival of $clock_name at $tag"
    }
    set points [clock_path $pin]
    if {[llength $points] == 0 || [get_full_name [lindex $points 0 0]] ne $source} {
      fail "$name has no clock path from $source at $tag"
    }
    set levels 0
    set gated 0
    set entry ""
    foreach point $points {
      lassign $point point_pin cell point_arrival
      set point_name [get_full_name $point_pin]
      if {[get_property $point_pin direction] eq "output"} {
        incr levels
        if {[string match ICG* $cell]} {
          set gated 1
        }
        if {[dict exists $unannotated $point_name]} {
          fail "clock driver $point_name has no parasitics at $tag"
        }
      }
      if {$entry eq "" && [string first / $point_name] > 0} {
        set scope [lindex [split $point_name /] 0]
        if {$scope in $blocks} {
          set entry $point_arrival
        }
      }
    }
    dict lappend groups [sink_group $pin $blocks] [list $arrival $levels $entry $pin $gated]
  }

  # Arrival, skew and depth of each group
  set all {}
  dict for {group sinks} $groups {
    set count [llength $sinks]
    if {$count == 0} {
      fail "no sinks of $clock_name in group $group at $tag"
    }
    set arrivals [lmap sink $sinks { lindex $sink 0 }]
    set levels [lmap sink $sinks { lindex $sink 1 }]
    set all [concat $all $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set prefix ${clock_name}_$group
    figure ${prefix}_sinks_$tag $count
    figure ${prefix}_min_${tag}_ps [ps $low]
    figure ${prefix}_mean_${tag}_ps [ps [expr {[tcl::mathop::+ {*}$arrivals] / $count}]]
    figure ${prefix}_max_${tag}_ps [ps $high]
    figure ${prefix}_skew_${tag}_ps [ps [expr {$high - $low}]]
    figure ${prefix}_levels_min_$tag [tcl::mathfunc::min {*}$levels]
    figure ${prefix}_levels_max_$tag [tcl::mathfunc::max {*}$levels]
    figure ${prefix}_gated_$tag [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 4 }]]

    # A block's sinks split at its first cell: the top's trunk above, the
    # block's own tree below
    set entries [lmap sink $sinks { lindex $sink 2 }]
    if {[lindex $entries 0] ne ""} {
      set own [lmap sink $sinks { expr {[lindex $sink 0] - [lindex $sink 2]} }]
      figure ${prefix}_trunk_min_${tag}_ps [ps [tcl::mathfunc::min {*}$entries]]
      figure ${prefix}_trunk_max_${tag}_ps [ps [tcl::mathfunc::max {*}$entries]]
      figure ${prefix}_own_min_${tag}_ps [ps [tcl::mathfunc::min {*}$own]]
      figure ${prefix}_own_max_${tag}_ps [ps [tcl::mathfunc::max {*}$own]]
    }

    # Paths of the earliest and the latest sink, with the fanout of each driver
    set ordered [lsort -real -index 0 $sinks]
    foreach {end sink} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
      set index 0
      set previous 0.0
      foreach point [clock_path [lindex $sink 3]] {
        lassign $point point_pin cell arrival
        set fanout -
        if {[get_property $point_pin direction] ne "input"} {
          set fanout [llength [sta::net_load_pins [get_nets -of_objects $point_pin]]]
        }
        puts [format "point %s_%s_%s %2d %7.1f %6.1f %4s %s %s" $prefix $end $tag $index $arrival \
          [expr {$arrival - $previous}] $fanout [get_full_name $point_pin] $cell]
        set previous $arrival
        incr index
      }
    }
  }

  # Whole clock
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  figure ${clock_name}_all_sinks_$tag [llength $all]
  figure ${clock_name}_all_min_${tag}_ps [ps $low]
  figure ${clock_name}_all_mean_${tag}_ps [ps [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
  figure ${clock_name}_all_max_${tag}_ps [ps $high]
  figure ${clock_name}_all_skew_${tag}_ps [ps [expr {$high - $low}]]
}

puts "pass $tag"
