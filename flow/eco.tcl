# ECO on the routed layout, on extracted wires
# Threshold-voltage recovery, then timing and electrical repair. Where the
# repair changes cells, the touched nets are routed again incrementally and
# the fill is redone. Writes the result over the flow's routed database, so
# the final stage streams it out.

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
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source [file join [file dirname [info script]] dont_use.tcl]
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

proc extract {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(LEVEL_DIR)/eco.spef
  write_spef $spef
  read_spef $spef
  read_sdc $::env(FLOW_SDC)
}

proc design_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $state]
}


extract
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
utl::info FLW 951 [format "before: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# Threshold-voltage recovery
# Repair reaches for SLVT wherever a path is short, and leaves it on cells
# that later moves gave slack. Each SLVT logic cell whose paths keep the
# band's slack in hand goes back to LVT, in falling bands, and a band is
# taken back whole if the design's setup slack would fall below the floor.
# A swap changes the input load, so it can cost a critical driver a few ps
# even on a cell with much slack. Clock tree buffers stay SLVT, because the
# tree's latency is budgeted with them.
set setup_floor [expr {min($start_setup, $::env(ECO_SETUP_FLOOR))}]
set candidates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  if {[regexp {^(DECAP|FILLER|TAP|ICG)} $master] || [regexp {^(clkbuf|clkload|clknet)} [get_full_name $inst]]} {
    continue
  }

  # Dont-use twins stay out
  if {[get_property [lindex [get_lib_cells */[regsub {_SL$} $master {_L}]] 0] dont_use]} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  lappend candidates [list $slack [get_full_name $inst] $master]
}
set swapped 0
foreach band $::env(ECO_VT_BANDS) {
  set batch {}
  foreach candidate $candidates {
    lassign $candidate slack name master
    if {$slack >= $band} {
      lappend batch [list $name $master]
    }
  }
  set remaining {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] < $band} {
      lappend remaining $candidate
    }
  }
  set candidates $remaining
  foreach item $batch {
    lassign $item name master
    replace_cell [get_cells $name] [regsub {_SL$} $master {_L}]
  }
  set setup [sta::worst_slack -max]
  if {$setup < $setup_floor} {
    foreach item $batch {
      lassign $item name master
      replace_cell [get_cells $name] $master
    }
    utl::info FLW 952 [format "band %s ps: %d cells would leave setup at %.1f ps, kept SLVT" $band [llength $batch] $setup]
    break
  }
  incr swapped [llength $batch]
  utl::info FLW 953 [format "band %s ps: %d cells to LVT, setup %.1f ps" $band [llength $batch] $setup]
}
utl::info FLW 954 "$swapped cells from SLVT to LVT"

# Timing and electrical repair
# Fill comes out first: with every row full, hold repair finds no room for
# ends that meet hold but not its margin. Cells that repair moves count as
# a change, since their wires are gone too.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers
set before [design_state]

# Nets behind test_mode
# The flow's constraints hold test_mode low, so the timer gives the nets
# behind it no slew and repair passes them by. In outline B the inverted
# test_mode net to the reset bypasses reached 362 ps against 320 after
# routing. They are repaired with the case lifted, ahead of the other
# repairs: after them the same call left that net as it was.
set test_port [get_ports -quiet test_mode]
if {[llength $test_port] && ![catch {unset_case_analysis $test_port}]} {
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $test_port
}

# A fifth of each slew limit is kept in hand: sign-off's extraction read a
# scan net of outline B at 320.5 ps where this one had kept 10%.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# Hold repair, bounded
# Only ends under the margin are padded. By default the repair also pads ends
# that meet it narrowly for as long as the rows have room, and some 3,700
# scan-shift ends stand at 20 to 25 ps: on one cluster layout outline B took
# 4,308 cells for 126 ends. Setup keeps its own margin, because a hold cell
# on a shared input buffer also slows the setup path behind it. A late change
# must not grow the block unseen, so the stage stops when hold repair adds
# more than ECO_HOLD_CELLS cells; the repair is capped just above the bound.
set cells_before [llength [$block getInsts]]
set hold_cap [expr {100.0 * ($::env(ECO_HOLD_CELLS) + 1) / $cells_before}]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $setup_margin -max_buffer_percent $hold_cap
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
utl::info FLW 957 "hold repair added $hold_cells cells, bound $::env(ECO_HOLD_CELLS)"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
if {$hold_cells > $::env(ECO_HOLD_CELLS)} {
  utl::error FLW 958 "hold repair added $hold_cells cells, over the bound of $::env(ECO_HOLD_CELLS)"
}

# Hold repair drops delay cells beside the driver, and one in outline B drove
# 80 um of scan wire to its flop at 350 ps, so the electrical repair runs
# once more behind it.
repair_design -slew_margin 20 -cap_margin 10

set changed [expr {[design_state] ne $before}]
utl::info FLW 955 "repair changed the netlist: $changed"

# Incremental routing of what the repair touched
if {$changed} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(LEVEL_DIR)/eco_drc.rpt
}
filler_placement [lsort -unique $fill_masters]
global_connect
check_placement
if {$changed} {
  extract
}

set end_setup [sta::worst_slack -max]
set end_hold [sta::worst_slack -min]
utl::info FLW 956 [format "after: setup %.1f ps, hold %.1f ps" $end_setup $end_hold]
write_db $::env(ECO_ODB)
