# Flat timing of a level with its hardened blocks as routed netlists and SPEF

proc fail {message} {
  puts "fail $message"
  exit 1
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

# Netlist of a routed database
if {[info exists ::env(FLAT_WRITE_ODB)]} {
  read_db [input_file $::env(FLAT_WRITE_ODB)]

  # Fill, decap and tap cells carry no signal and have no Liberty
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [setting FLAT_WRITE_NETLIST]
  input_file $::env(FLAT_WRITE_NETLIST)
  exit 0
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
set design [setting FLAT_DESIGN]

# Libraries of the corner
# One corner a session: with both loaded the clock latencies mix corners.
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
if {![link_design -no_black_boxes $design]} {
  fail "link of $design: a cell or module is in no netlist or Liberty file"
}
puts "figure instances [llength [get_cells -hierarchical *]]"

# Constraints before the wires
# The cluster's own constraints hold nothing that the flat run lacks: its
# clock, uncertainty and derates are the top's, and its case analysis on
# test_mode and scan_en comes down from the top's pins through buffers.
set sdc_files [lmap file [setting FLAT_SDC] { input_file $file }]
set ::sdc_mode $mode

# Port budgets keep the reference registers of the session on the views
if {[info exists ::env(FLAT_PORT_REFERENCE)]} {
  set ::port_reference_pins [dict create]
  set report [open [input_file $::env(FLAT_PORT_REFERENCE)]]
  foreach line [split [read $report] \n] {
    if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
      dict set ::port_reference_pins $clock $pin
    }
  }
  close $report
  foreach clock {clk ring_clk} {
    if {![dict exists $::port_reference_pins $clock]} {
      fail "no reference register of $clock in $::env(FLAT_PORT_REFERENCE)"
    }
    puts "reference $clock [dict get $::port_reference_pins $clock]"
  }
}
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
if {[llength [all_clocks]] == 0} {
  fail "the constraints make no clock"
}

# Parasitics of the level, then of each block at its instance
read_spef [input_file [setting FLAT_SPEF]]
set blocks [setting FLAT_BLOCK_SPEFS none]
if {$blocks eq "none"} {
  set blocks {}
}
foreach {instance spef} $blocks {
  read_spef -path $instance [input_file $spef]
}

# Port budgets count from the mean clock arrival, which needs the wires
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Reference registers of the port budgets, for the flat sessions
if {![info exists ::env(FLAT_PORT_REFERENCE)]} {
  foreach {clock edge} [list clk [expr {[info exists ::core_edge] ? $::core_edge : ""}] \
                             ring_clk [expr {[info exists ::ring_edge] ? $::ring_edge : ""}]] {
    set at [lsearch -exact $edge -reference_pin]
    if {$at >= 0} {
      set pin [lindex $edge [expr {$at + 1}]]
      if {[catch {get_full_name $pin} name]} {
        set name $pin
      }
      puts "reference $clock $name"
    }
  }
}

# On-chip variation as sign-off applies it
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The top's constraints name only its own typical-only memories. The
# cluster's fakeram_256x64 takes the cluster's 10% here, on the library cell,
# which sits nowhere but in the clusters, so it needs no instance prefix.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Parasitic annotation
# Unused memory outputs drive nets with no load and no wire, and the spare
# cells' outputs drive no net at all, so the SPEF has none of them. Every
# other driver must be annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set partial -1
set scopes [dict create]
foreach line [split $text \n] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $partial < 0} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    # An open pin gives no net, or NULL in the sessions against the views
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] == 0 || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] == 1
        && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr dangling
    } else {
      incr unannotated
      if {$unannotated <= 20} {
        puts "unannotated $name"
      }
      set scope top
      set instance [lindex [split $name /] 0]
      if {[string first / $name] > 0 && [llength [get_cells -quiet $instance]]
          && ![llength [get_lib_cells -quiet -of_objects [get_cells $instance]]]} {
        set scope $instance
      }
      dict incr scopes $scope
    }
  }
}
if {$partial < 0} {
  fail "no parasitic annotation report"
}
puts "figure unannotated_dangling_$tag $dangling"
puts "figure unannotated_$tag [expr {$unannotated + $partial}]"
dict for {scope count} $scopes {
  puts "unannotated_in $scope $count"
}

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e6} {
    fail "no $check path at $tag"
  }
  puts "figure ${check}_$tag [format %.4f [expr {$slack / 1000.0}]]"
}
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts "figure clock_mean_${name}_${tag}_ps [format %.1f [mean_clock_arrival $name]]"
  }
}

# Worst paths
with_output_to_variable setup_paths {
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
}
with_output_to_variable hold_paths {
  report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1
}
puts $setup_paths
puts $hold_paths
report_checks -path_delay min_max -slack_max 0 -group_path_count 20 -format end

# Worst path of each check, one line
foreach {check paths} [list setup $setup_paths hold $hold_paths] {
  set worst ""
  foreach block [lrange [split [string map [list Startpoint: \x01] $paths] \x01] 1 end] {
    if {[regexp {^\s*(\S+).*Endpoint: (\S+).*\s(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> from to slack]
        && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $from $to]
    }
  }
  if {$worst eq ""} {
    fail "empty $check report at $tag"
  }

  # A path that starts or ends at a memory rests on its typical view
  set note ""
  foreach end [lrange $worst 1 2] {
    set cell [get_cells -quiet $end]
    if {[llength $cell] && [lsearch -exact [lmap lib_cell $typical_only { get_full_name $lib_cell }] \
          [get_full_name [get_lib_cells -quiet -of_objects $cell]]] >= 0} {
      set note " estimate"
    }
  }
  puts "path ${check}_$tag [format %.4f [expr {[lindex $worst 0] / 1000.0}]] [lindex $worst 1] [lindex $worst 2]$note"
}

# Worst path to every endpoint under a bound, for the slack classes
# (scripts/slack_classes.py): FLAT_PATHS names the report, FLAT_PATHS_BOUND
# the bound in ps, for setup and hold alike.
if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS) ne ""} {
  set bound [setting FLAT_PATHS_BOUND]
  set out [open $::env(FLAT_PATHS) w]
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -path_delay $delay -slack_max $bound -group_path_count 100000 -endpoint_path_count 1 \
        -fields {input_pins fanout cap slew} -digits 2
    }
    puts $out $text
  }
  close $out
}

# Verdict
if {$unannotated + $partial > 0} {
  fail "[expr {$unannotated + $partial}] drivers without parasitics at $tag"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack at $tag: setup [format %.4f [expr {$setup / 1000.0}]] ns, hold [format %.4f [expr {$hold / 1000.0}]] ns"
}
puts "pass $tag"
