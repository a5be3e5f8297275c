# Detours through free spare gates, timed on a routed layout
# Each sample register feeds its own D twice over: first straight from its
# QN, then through a free spare of SPARE_DETOUR_KIND in a group at a chosen
# distance, with one input or every input of the spare on QN. Both are
# routed and extracted as the metal-only stage does it, and the detour is
# the slack that the spare and its two wires cost. Nothing is written back.

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib $::env(SPARE_DETOUR_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set kind $::env(SPARE_DETOUR_KIND)
set clock_name $::env(SPARE_DETOUR_CLOCK)
set period [get_property [get_clocks $clock_name] period]

# Spare roles of each gate kind
# A spare flop has no detour: a change that uses one ends a path at its D
# and starts another at its Q, so it is measured by no kind here.
set kind_roles {
  nand2 {nand2_0 nand2_1} nor2 {nor2_0 nor2_1} inv {inv_0 inv_1} aoi22 aoi22 oai22 oai22
  mux {mux_0 mux_1} xor2 xor2 buf {buf_0 buf_1}
}
if {![dict exists $kind_roles $kind]} {
  utl::error FLW 1043 "no detour for spare kind $kind; the gate kinds are [join [dict keys $kind_roles] {, }]"
}
set roles [dict get $kind_roles $kind]
set inputs_mode $::env(SPARE_DETOUR_INPUTS)
if {$inputs_mode ni {all one}} {
  utl::error FLW 1044 "SPARE_DETOUR_INPUTS is $inputs_mode, not all or one"
}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(LEVEL_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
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

# Group centres, as the metal-only stage measures them
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    dict lappend members $group [center $inst]
  }
}
set spares {}
dict for {group points} $members {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set group_center [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  foreach role $roles {
    set inst [$block findInst ${group}_$role]
    if {$inst ne "NULL" && [is_free $inst $group]} {
      lappend spares [list $inst $group $group_center]
    }
  }
}
if {[llength $spares] == 0} {
  utl::error FLW 1040 "no free spare $kind in $::env(STAGE_ODB)"
}

# Registers of the core clock with a QN net, outside the spare groups
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {[$clock_iterm getNet] eq "NULL" || [clock_port [$clock_iterm getNet]] ne $clock_name} {
    continue
  }
  if {[[$inst findITerm QN] getNet] eq "NULL" || [[$inst findITerm D] getNet] eq "NULL"} {
    continue
  }
  lappend registers $inst
}

# Samples
# Registers are drawn at random, and each takes a spare whose group centre
# lies within a micrometre of the distance. Every register and spare serves
# one sample. The distances take turns, one sample each a round, so that a
# kind with one cell a group still reaches the far ones.
expr {srand($::env(SPARE_DETOUR_SEED))}
proc shuffled {items} {
  set keyed [lmap item $items { list [expr {rand()}] $item }]
  return [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
}
set samples {}
set taken {}
set found {}
for {set round 0} {$round < $::env(SPARE_DETOUR_SAMPLES)} {incr round} {
  foreach distance $::env(SPARE_DETOUR_DISTANCES) {
    dict incr found $distance 0
    foreach register [shuffled $registers] {
      if {[dict exists $taken [$register getName]]} {
        continue
      }
      lassign [center $register] register_x register_y
      set near {}
      foreach spare $spares {
        lassign $spare inst group group_center
        lassign $group_center group_x group_y
        set metric [expr {abs($register_x - $group_x) + abs($register_y - $group_y)}]
        if {abs($metric - $distance) <= 1.0 && ![dict exists $taken [$inst getName]]} {
          lappend near [list $inst $group $metric]
        }
      }
      if {[llength $near] == 0} {
        continue
      }
      lassign [lindex [shuffled $near] 0] inst group metric
      dict set taken [$register getName] 1
      dict set taken [$inst getName] 1
      lassign [center $inst] spare_x spare_y
      lappend samples [list $register $inst $group $distance $metric [expr {abs($register_x - $spare_x) + abs($register_y - $spare_y)}]]
      dict incr found $distance
      break
    }
  }
}
set samples [lsort -real -index 3 $samples]
dict for {distance count} $found {
  if {$count < $::env(SPARE_DETOUR_SAMPLES)} {
    utl::warn FLW 1041 "only $count samples at $distance um"
  }
}

proc worst_slack {register} {
  set name [$register getName]
  set paths [find_timing_paths -to [get_pins $name/D] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 1042 "no timing path to $name/D"
  }
  return [get_property [lindex $paths 0] slack]
}

# Wiring of a pass, routed and extracted as the metal-only stage does it
proc route_pass {name edits} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set touched {}
  foreach {iterm net} $edits {
    foreach changed [list [$iterm getNet] $net] {
      if {$changed ne "NULL"} {
        dict set touched [$changed getName] $changed
      }
    }
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set drc_report $::env(LEVEL_DIR)/${name}_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "figure ${name}_router_violations $violations"
  extract $name
}

# Reference: each register's QN straight into its own D
set edits {}
foreach sample $samples {
  set register [lindex $sample 0]
  lappend edits [$register findITerm D] [[$register findITerm QN] getNet]
}
route_pass spare_detours_${kind}_${inputs_mode}_reference $edits
set reference {}
foreach sample $samples {
  set register [lindex $sample 0]
  set wire [[[$register findITerm QN] getNet] getWire]
  dict set reference [$register getName] [list [worst_slack $register] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]
}

# Detours: QN through the spare into D
# With SPARE_DETOUR_INPUTS=one, QN drives a single input, the next one for
# each sample, as a change wires each input from a net of its own. The
# other inputs are taken off the tie and left open, because a low tie holds
# the output of a NAND2, AOI22, OAI22 or AO22 constant and the timer then
# does not time through it. With all, every input is on QN.
set edits {}
set index 0
set sample_inputs {}
foreach sample $samples {
  lassign $sample register inst group
  [$block findNet ${group}_zero] setDoNotTouch 0
  $inst setDoNotTouch 0
  set source [[$register findITerm QN] getNet]
  set net [odb::dbNet_create $block spare_detour_$index]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  set inputs [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $inputs]
  set driven [expr {$inputs_mode eq "all" ? -1 : $index % [llength $inputs]}]
  set position 0
  foreach iterm $inputs {
    lappend edits $iterm [expr {$driven < 0 || $position == $driven ? $source : "NULL"}]
    incr position
  }
  lappend sample_inputs [expr {$driven < 0 ? "all" : [[[lindex $inputs $driven] getMTerm] getName]}]
  lappend edits [output_iterm $inst] $net [$register findITerm D] $net
  incr index
}
route_pass spare_detours_${kind}_$inputs_mode $edits

set channel [open $::env(SPARE_DETOUR_CSV) w]
puts $channel "register,cell,spare,kind,input,distance_um,group_um,spare_um,routed_um,detour_ps,slack_ps"
foreach sample $samples input $sample_inputs {
  lassign $sample register inst group distance metric leg
  set name [$register getName]
  lassign [dict get $reference $name] reference_slack reference_length
  set slack [worst_slack $register]
  set routed [expr {([[[[$register findITerm QN] getNet] getWire] getLength] - $reference_length \
    + [[[[$register findITerm D] getNet] getWire] getLength]) / $units}]
  set detour [expr {$reference_slack - $slack}]
  puts $channel [format "%s,%s,%s,%s,%s,%g,%.2f,%.2f,%.2f,%.1f,%.1f" $name [[$register getMaster] getName] [$inst getName] \
    $kind $input $distance $metric $leg $routed $detour $slack]
  puts [format "detour %-48s %-22s %-3s %5.1f um %6.1f um routed %6.1f ps" $name [$inst getName] $input $metric $routed $detour]
}
close $channel
puts [format "figure detour_budget_ps %.1f (10%% of %.0f ps)" [expr {$period / 10.0}] $period]
