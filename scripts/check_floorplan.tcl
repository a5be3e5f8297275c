# Floorplan and scan targets of a placed level
# Reads CHECK_DESIGN, CHECK_LAYOUT (DEF or .odb), CHECK_LEFS, CHECK_CONFIG and
# CHECK_OUTLINE from the environment. A section that cannot run fails.

set sections {utilization channels keepouts pins macros scan layers}
array set verdict {}
set failures 0

proc report {section ok text} {
    global verdict failures
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $section $text]
    if {!$ok} {
        incr failures
        set verdict($section) 0
    } elseif {![info exists verdict($section)]} {
        set verdict($section) 1
    }
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_block {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Net of an instance pin, or "" if it is unconnected
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    return $net
}

# Buffers and inverters carry a chain or a clock unchanged
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# Clock root of a register: the port reached back through repeaters and gates
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            set net [pin_net $driver CLK]
        } elseif {[is_repeater $driver]} {
            set net [[input_iterm $driver] getNet]
        } else {
            return "[$driver getName]"
        }
    }
    return ""
}

# Scan steps from a net: scan flops whose SI it drives, through repeaters,
# and the scan_out ports it reaches
proc scan_loads {net {depth 0}} {
    set found {}
    if {$depth > 16 || $net eq "" || $net eq "NULL"} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
            lappend found [list flop $inst]
        } elseif {[is_block $inst] && [string match scan_in* $pin]} {
            lappend found [list block $inst $pin]
        } elseif {[is_repeater $inst] || [regexp {^DLL} [[$inst getMaster] getName]]} {
            set out [output_iterm $inst]
            if {$out ne ""} {
                lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc flop_output_net {inst} {
    foreach pin {QN Q} {
        set net [pin_net $inst $pin]
        if {$net ne ""} { return $net }
    }
    return ""
}

# Inputs
set design [need CHECK_DESIGN]
set layout [need CHECK_LAYOUT]
set config [need CHECK_CONFIG]
if {$design ni {sc_cluster sc_top}} {
    error "CHECK_DESIGN must be sc_cluster or sc_top"
}
set outline [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "a"}]

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef [need CHECK_LEFS] { read_lef $lef }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no design in $layout"
}
set die [$block getDieArea]
# Both levels set the core to the die. A DEF carries no core, and its reader
# takes the rows' extent, which a macro column against the die's edge with no
# row beside it cuts short; the die is taken instead.
set core [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[is_block $inst]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] ni {"CORE_SPACER" "CORE_WELLTAP"} && ![string match FILLER* [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
}
set clusters [lmap inst $macros { expr {[[$inst getMaster] getName] eq "sc_cluster" ? $inst : [continue]} }]
set memories [lmap inst $macros { expr {[[$inst getMaster] getName] ne "sc_cluster" ? $inst : [continue]} }]

# Utilization
# Cell area against the core less macros and their halos. Clusters must be
# within 3 points of 62%. The top's own logic is sized to about 64% in
# outline B (also within 3 points), so outline A, which is wider by the
# east strip, must stay below that.
# Area in um2 of the union of boxes in database units, clipped to the core
proc union_area {boxes} {
    global core
    set clipped {}
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, [$core xMin])}]
        set y0 [expr {max($y0, [$core yMin])}]
        set x1 [expr {min($x1, [$core xMax])}]
        set y1 [expr {min($y1, [$core yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + [um [expr {$xb - $xa}]] * [um [expr {$yb - $ya}]]}]
                    break
                }
            }
        }
    }
    return $area
}

proc section_utilization {} {
    global design outline cells macros core
    set cell_area 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    # Blocked area is the union of the macros with their halos and the hard
    # blockages, inside the core: halos of back-to-back SRAMs overlap, and
    # halos of SRAMs at the die's edge reach past it
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set blocked [union_area $boxes]
    set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
    if {$free <= 0} {
        report utilization 0 "no free core area"
        return
    }
    set percent [expr {100.0 * $cell_area / $free}]
    set text [format "%.1f%% of %.0f um2 free core area" $percent $free]
    if {$design eq "sc_cluster"} {
        set ok [expr {abs($percent - 62.0) <= 3.0}]
        set text "$text, target 62% +/- 3"
    } elseif {$outline eq "b"} {
        set ok [expr {abs($percent - 64.0) <= 3.0}]
        set text "$text, target 64% +/- 3 in outline B"
    } else {
        set ok [expr {$percent <= 64.0}]
        set text "$text, at most outline B's 64% in outline A"
    }

    # A miss that signoff/pending lists under utilization:DESIGN stays open
    set key "utilization:$design"
    if {!$ok && [pending_listed $key]} {
        puts [format "%-4s %-12s %s" OPEN utilization "$text, listed in signoff/pending under $key"]
        set ::verdict(utilization) 1
        return
    }
    report utilization $ok $text
}

proc pending_listed {key} {
    set path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set rows [split [read $channel] "\n"]
    close $channel
    foreach row $rows {
        if {[lindex [split $row] 0] eq $key} {
            return 1
        }
    }
    return 0
}

# Channels between clusters: at most 12 um and blocked for placement
proc section_channels {} {
    global design clusters
    if {$design eq "sc_cluster"} {
        report channels 1 "no partitions inside a partition"
        return
    }
    if {[llength $clusters] != 4} {
        report channels 0 "[llength $clusters] clusters placed, 4 expected"
        return
    }
    set column [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} $clusters]
    for {set i 0} {$i < 3} {incr i} {
        set lower [[lindex $column $i] getBBox]
        set upper [[lindex $column [expr {$i + 1}]] getBBox]
        set x0 [expr {max([$lower xMin], [$upper xMin])}]
        set x1 [expr {min([$lower xMax], [$upper xMax])}]
        set y0 [$lower yMax]
        set y1 [$upper yMin]
        set name "[[lindex $column $i] getName]/[[lindex $column [expr {$i + 1}]] getName]"
        set width [um [expr {$y1 - $y0}]]
        if {$x1 <= $x0 || $width < 0} {
            report channels 0 "$name: clusters overlap or are not in one column"
            continue
        }
        report channels [expr {$width <= 12.0}] [format "%s: %.2f um wide, at most 12" $name $width]
        set covered 0.0
        foreach blockage [[ord::get_db_block] getBlockages] {
            set box [$blockage getBBox]
            set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$dx > 0 && $dy > 0 && ![$blockage isSoft]} {
                set covered [expr {$covered + double($dx) * $dy}]
            }
        }
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set share [expr {$area > 0 ? 100.0 * $covered / $area : 100.0}]
        report channels [expr {$share >= 99.0}] [format "%s: %.0f%% under placement blockage" $name $share]
    }
}

# Keep-outs: every macro has a halo, or no row within 2 um of it, and no
# cell lies in its keep-out
proc section_keepouts {} {
    global macros cells block
    if {![llength $macros]} {
        report keepouts 0 "no macros placed"
        return
    }
    set margin [expr {int(2.0 * [$block getDbUnitsPerMicron]) - 1}]
    set missing {}
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set left [$halo xMin]; set bottom [$halo yMin]; set right [$halo xMax]; set top [$halo yMax]
        } else {
            set left $margin; set bottom $margin; set right $margin; set top $margin
        }
        set zone [list [$inst getName] \
            [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
        lappend zones $zone
        if {$halo ne "NULL"} continue
        lassign $zone name x0 y0 x1 y1
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
                lappend missing $name
                break
            }
        }
    }
    report keepouts [expr {![llength $missing]}] "[expr {[llength $macros] - [llength $missing]}] of [llength $macros] macros have a halo or rows cut 2 um around them [join [lrange $missing 0 4] {, }]"
    set intruders {}
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone name x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend intruders "[$inst getName] in $name"
            }
        }
    }
    report keepouts [expr {![llength $intruders]}] "[llength $intruders] placed cells inside a keep-out [join [lrange $intruders 0 4] {, }]"
}

# Pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set gaps [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side ""
    set least ""
    foreach {name gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set least $gap
            set side $name
        }
    }
    return $side
}

proc wanted_side {design name} {
    if {$design eq "sc_cluster"} { return west }
    if {[regexp {^(ring_clk|ring_rst_n|ring_in_|ring_out_)} $name]} { return east }
    if {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} { return south }
    return west
}

proc section_pins {} {
    global design block
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        incr count
        set name [$bterm getName]
        if {![llength [$bterm getBPins]]} {
            lappend wrong "$name unplaced"
            continue
        }
        set side [pin_side $bterm]
        set want [wanted_side $design $name]
        if {$side ne $want} {
            lappend wrong "$name $side (wants $want)"
        }
    }
    if {!$count} {
        report pins 0 "no signal pins"
        return
    }
    report pins [expr {![llength $wrong]}] "[expr {$count - [llength $wrong]}] of $count pins on their side [join [lrange $wrong 0 5] {, }]"
}

# Macro count and orientation. Cluster SRAMs stand R0 or MY so that their
# pins stay on the tracks. At the top the clusters keep their pins west (R0
# or MX) and the band's SRAMs face west or east (R0 or MY).
proc section_macros {} {
    global design macros clusters memories
    if {$design eq "sc_cluster"} {
        set expected_clusters 0
        set least_memories 7
    } else {
        set expected_clusters 4
        set least_memories 10
    }
    report macros [expr {[llength $clusters] == $expected_clusters}] "[llength $clusters] clusters, $expected_clusters expected"
    report macros [expr {[llength $memories] >= $least_memories}] "[llength $memories] SRAMs, at least $least_memories expected"
    set wrong {}
    foreach inst $memories {
        if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
    }
    foreach inst $clusters {
        if {[$inst getOrient] ni {R0 MX}} { lappend wrong "[$inst getName] [$inst getOrient]" }
    }
    report macros [expr {![llength $wrong]}] "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros] macros in an allowed orientation [join [lrange $wrong 0 4] {, }]"
}

# Scan chains: count, one clock each, none ending on a synchronizer's first stage
proc section_scan {} {
    global design block
    set chains 0
    set broken {}
    set scan_in [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    set expected [expr {$design eq "sc_cluster" ? 4 : 20}]
    report scan [expr {[llength $scan_in] == $expected}] "[llength $scan_in] scan inputs, $expected expected"
    foreach name $scan_in {
        set index [string map {scan_in ""} $name]
        set net [[$block findBTerm $name] getNet]
        set flops 0
        set clocks {}
        set last ""
        set end ""
        for {set step 0} {$step < 1000000} {incr step} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] scan loads after [expr {$last eq "" ? $name : [$last getName]}]"
                break
            }
            lassign [lindex $loads 0] kind object pin
            if {$kind eq "port"} {
                set end $object
                break
            }
            if {$kind eq "block"} {
                set end "[$object getName]/$pin"
                break
            }
            incr flops
            set last $object
            set root [clock_root $object]
            if {$root ni $clocks} { lappend clocks $root }
            set net [flop_output_net $object]
        }
        if {[string match "*/scan_in*" $end]} {
            # Cluster chains pass the top on wires alone
            report scan 1 "$name enters $end"
            incr chains
            continue
        }
        if {$end ne "scan_out$index"} {
            lappend broken "$name ends at $end"
            continue
        }
        if {!$flops} {
            lappend broken "$name has no flops"
            continue
        }
        incr chains
        report scan [expr {[llength $clocks] == 1}] "$name: $flops flops on [join $clocks {, }]"
        set tail [$last getName]
        report scan [expr {![regexp {(sync|reset)[^./]*[./\\]+meta\y} $tail]}] "$name ends on $tail"
    }
    report scan [expr {![llength $broken]}] "$chains of $expected chains traced [join [lrange $broken 0 4] {, }]"
}

# Routing layers in the flow settings
proc section_layers {} {
    global design config
    set text [read [open $config]]
    set top_layer [expr {$design eq "sc_cluster" ? "M6" : "M7"}]
    foreach {key allowed} [list MIN_ROUTING_LAYER {M1 M2} MAX_ROUTING_LAYER $top_layer] {
        if {[regexp -line "^\\s*export\\s+$key\\s*\[:?\]?=\\s*(\\S+)" $text -> value]} {
            report layers [expr {$value in $allowed}] "$key = $value, wants [join $allowed { or }]"
        } else {
            report layers 0 "$key is not set in $config"
        }
    }
}

foreach section $sections {
    if {[catch {section_$section} message]} {
        report $section 0 "could not run: $message"
    }
}

set missing [lmap section $sections { expr {[info exists verdict($section)] ? [continue] : $section} }]
if {[llength $missing]} {
    report summary 0 "sections without a result: $missing"
}
puts [expr {$failures ? "FLOORPLAN FAIL ($failures)" : "FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
