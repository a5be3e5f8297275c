# Figures of a saved stage: cells, area, utilization, Vt mix and slack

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
  foreach lib $::env(REPORT_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics of the stage: estimates up to the tree, extraction once routed
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics eq "extraction"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(LEVEL_DIR)/[file rootname [file tail $::env(STAGE_ODB)]].spef
  write_spef $spef
  read_spef $spef
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Port budgets count from the mean clock arrival, which needs the wires
read_sdc $::env(FLOW_SDC)

# Registers that a signal port reaches through logic alone
proc is_register {inst} {
  return [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]
}

proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            if {![string match ICG* [[$inst getMaster] getName]]} {
              dict set found [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
              continue
            }
            if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} {
              continue
            }
            if {![dict exists $seen [$other_net getName]]} {
              dict set seen [$other_net getName] 1
              lappend next $other_net
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# Cells
set block [ord::get_db_block]
set counts [dict create total 0 macro 0 physical 0 R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr counts physical
    continue
  }
  dict incr counts total
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
# Free area: the die less the union of the macros with their halos and the
# hard blockages, the floorplan check's count
set die [$block getDieArea]
set core_area [expr {[$die dx] * [$die dy] / double($units * $units)}]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margins [list $halo $halo $halo $halo]
  if {[$inst getHalo] ne "NULL"} {
    set keepout [$inst getHalo]
    set margins [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
  }
  lassign $margins west south east north
  lappend boxes [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clipped {}
set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
  foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
        set blocked [expr {$blocked + ($xb - $xa) * ($yb - $ya) / double($units * $units)}]
        break
      }
    }
  }
}
set free_area [expr {$core_area - $blocked}]
set total [dict get $counts total]

puts "figure cells $total"
puts "figure cell_area_um2 [format %.1f $cell_area]"
puts "figure macros [dict get $counts macro] ([format %.1f $macro_area] um2)"
puts "figure core_um2 [format %.1f $core_area]"
puts "figure free_um2 [format %.1f $free_area]"
puts "figure utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
foreach vt {R L SL} {
  puts "figure vt_${vt}_pct [format %.1f [expr {100.0 * [dict get $counts $vt] / $total}]]"
}
foreach corner {slow fast} {
  puts "figure setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts "figure hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
}
report_tns

# Functional mode as sign-off times it, scan_en and test_mode held low
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach corner {slow fast} {
  puts "figure func_setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts "figure func_hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
}
report_tns
if {$::clock_tree_built} {
  # Clock tree at each corner, in both modes
  foreach {mode scan_en test_mode} {func 0 0 shift 1 1} {
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $test_mode [get_ports test_mode]
    foreach corner {slow fast} {
      puts "clock tree: mode $mode, corner $corner"
      report_clock_skew -setup -corner $corner -digits 1
      report_clock_skew -hold -corner $corner -digits 1
      report_clock_latency -corner $corner -digits 1
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Port registers against the mean clock arrival of their own clock's
  # registers, slow corner. Macros' clock pins are left out of the mean.
  set on_ports [dict create]
  foreach name [port_registers $block] {
    dict set on_ports $name 1
  }
  set worst 0.0
  foreach clock [all_clocks] {
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [file dirname [get_full_name $pin]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      if {[dict exists $on_ports $name]} {
        lappend port_arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set clock_name [get_property $clock full_name]
    puts "figure register_clock_mean_${clock_name}_ps [format %.1f $mean]"
    foreach arrival $port_arrivals {
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
  }
  puts "figure port_register_clock_offset_ps [format %.1f $worst]"
}
# Clock pins
# Repair leaves clock nets alone, so the worst slew on a clock net's load
# is reported for check-flow, ahead of sign-off's electrical check.
if {$::clock_tree_built} {
  set worst_clock_slew 0.0
  set worst_clock_pin none
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst_clock_slew} {
        set worst_clock_slew $slew
        set worst_clock_pin [get_full_name $pin]
      }
    }
  }
  puts "figure clock_pin_slew_worst_ps [format %.1f $worst_clock_slew] ($worst_clock_pin)"
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1

# Worst path to every endpoint under a bound, setup at the slow corner and
# hold at the fast one in the functional mode, for the slack classes
# (scripts/slack_classes.py)
if {[info exists ::env(REPORT_PATHS)] && $::env(REPORT_PATHS) ne ""} {
  set bound [expr {[info exists ::env(REPORT_PATHS_BOUND)] ? $::env(REPORT_PATHS_BOUND) : 50}]
  set out [open $::env(REPORT_PATHS) w]
  foreach {delay corner} {max slow min fast} {
    with_output_to_variable text {
      report_checks -path_delay $delay -corner $corner -slack_max $bound -group_path_count 100000 \
        -endpoint_path_count 1 -fields {input_pins fanout cap slew} -digits 2
    }
    puts $out $text
  }
  close $out
}
