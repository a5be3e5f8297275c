# Port timing of a routed level, or of its Liberty model in a wrapper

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

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc figure {args} {
  puts "figure [join $args]"
}

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  format %.3f $value
}

set side [setting CHECK_SIDE]
if {$side ni {layout model}} {
  fail "unknown side $side"
}
set corner [setting CHECK_CORNER]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "unknown corner $corner"
}

# Libraries of the corner, the memories and the blocks
set library [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [input_file $library/asap7sc7p5t_[format $group $vt $process]]
  }
}
foreach lib [setting CHECK_MACRO_LIBS] {
  read_liberty [input_file $lib]
}

# The design: the routed database and its wires, or the model alone
if {$side eq "layout"} {
  read_db [input_file [setting CHECK_ODB]]
  read_spef [input_file [setting CHECK_SPEF]]
} else {
  read_liberty [input_file [setting CHECK_MODEL_LIB]]
  read_verilog [input_file [setting CHECK_WRAPPER]]
  if {![link_design [setting CHECK_WRAPPER_TOP]]} {
    fail "link of the model's wrapper"
  }
}

# Constraints as the views were written with them
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc [input_file [setting CHECK_SDC]]
source [input_file [setting CHECK_PORTS]]

foreach port [get_ports *] {
  figure port [get_full_name $port] 1
}
dict for {name properties} $model_ports {
  if {[llength [get_ports -quiet $name]] != 1} {
    fail "the model's port $name is not a port of the $side"
  }
}

# Clock pins: shortest period and pulse widths of the sinks
# The model's pulse widths stand at its clock pin, so each sink's need is
# moved there by the width that its clock tree takes off the pulse.
if {$side eq "layout"} {
  dict for {name properties} $model_ports {
    if {[lindex $properties 0] ne "clock"} {
      continue
    }
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
      fail "the constraints make no clock on $name"
    }
    with_output_to_variable text {report_clock_min_period -clocks $clock}
    if {![regexp {period_min = ([-0-9.]+)} $text -> period]} {
      fail "no shortest period of $name"
    }
    figure period $name $period

    set half [expr {[get_property $clock period] / 2.0}]
    with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 3}
    set needs {high {} low {}}
    foreach entry [lrange [split [string map [list "\nPin: " \x01] "\n$text"] \x01] 1 end] {
      if {![regexp {clock (\S+) \((?:rise|fall) edge\)} $entry -> owner] || $owner ne $name} {
        continue
      }
      if {[regexp {([-0-9.]+)\s+required pulse width \((high|low)\)} $entry -> required level]
          && [regexp {([-0-9.]+)\s+actual pulse width} $entry -> actual]} {
        dict lappend needs $level [expr {$required + $half - $actual}]
      }
    }
    foreach level {high low} {
      if {[llength [dict get $needs $level]] == 0} {
        fail "no $level pulse width check of $name"
      }
      figure pulse $level $name [number [tcl::mathfunc::max {*}[dict get $needs $level]]]
    }
  }
}

# Inputs without an arc in the model, timed as the constraints stand
dict for {name properties} $model_ports {
  lassign $properties kind clocks
  if {$kind eq "input" && [llength $clocks] == 0} {
    set ends [find_timing_paths -from [get_ports $name] -path_delay min_max -group_path_count 1]
    figure unmodelled $name [llength $ends]
  }
}

# Output delays at the clock edge
dict for {name properties} $model_ports {
  lassign $properties kind clocks
  if {$kind ne "output"} {
    continue
  }
  if {[llength $clocks] != 1} {
    fail "the model relates output $name to [llength $clocks] clocks"
  }
  set_output_delay 0 -clock [get_clocks $clocks] [get_ports $name]
}

# Checks of the inputs, clock by clock, by the worst slack from each edge
set inputs {}
dict for {name properties} $model_ports {
  if {[lindex $properties 0] eq "input"} {
    foreach clock [lindex $properties 1] {
      dict lappend inputs $clock $name
    }
  }
}
dict for {clock names} $inputs {
  foreach name $names {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
  foreach name $names {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock] \
          -path_delay $delay -group_path_count 1]
        set slack none
        if {[llength $ends] > 0} {
          set slack [number [get_property [lindex $ends 0] slack]]
        }
        figure $check $name $clock $edge $slack
      }
    }
  }
}

# Arrival and transition of the outputs
dict for {name properties} $model_ports {
  if {[lindex $properties 0] ne "output"} {
    continue
  }
  set port [get_ports $name]
  foreach edge {rise fall} {
    foreach delay {max min} {
      figure arrival $delay $name $edge [number [get_property $port arrival_${delay}_$edge]]
      figure slew $delay $name $edge [number [get_property $port actual_${edge}_transition_$delay]]
    }
  }
}

# Clock tree latency, as the model gives it: without the derates, which
# the model's user applies. A hardened block among the sinks is listed with
# its pin's arrival and transition, to which its own tree is added.
if {$side eq "layout"} {
  unset_timing_derate
  set blocks {}
  if {[info exists ::env(CHECK_BLOCKS)]} {
    set blocks $::env(CHECK_BLOCKS)
  }
  dict for {name properties} $model_ports {
    if {[lindex $properties 0] ne "clock"} {
      continue
    }
    set port [get_ports $name]
    set sinks [all_registers -clock [get_clocks $name] -clock_pins]
    set edges [list rise 0.0 fall [expr {[get_property [get_clocks $name] period] / 2.0}]]
    foreach {edge time} $edges {
      figure clock_slew $name $edge [number [get_property $port slew_max_$edge]]
      foreach delay {min max} {
        set arrivals {}
        foreach sink $sinks {
          set arrival [number [get_property $sink arrival_${delay}_$edge]]
          if {$arrival eq "none"} {
            continue
          }
          set cell [get_property [get_cells -of_objects $sink] ref_name]
          if {$cell in $blocks} {
            set sink_name [get_full_name $sink]
            figure block_arrival $name $edge $delay $sink_name $cell [number [expr {$arrival - $time}]]
            figure block_slew $name $edge $delay $sink_name $cell [number [get_property $sink slew_${delay}_$edge]]
          } else {
            lappend arrivals [expr {$arrival - $time}]
          }
        }
        if {[llength $arrivals] == 0} {
          fail "no clock arrival at the sinks of $name"
        }
        set worst [expr {$delay eq "min" ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]}]
        figure latency $delay $name $edge [number $worst]
      }
    }
  }
}

puts "pass $side $corner"
