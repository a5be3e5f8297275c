# Legal placement, supply connections and routed nets of a saved stage
# Reads CHECK_LAYOUT (a DEF), CHECK_LEFS and CHECK_ROUTED (1 after detailed
# routing) from the environment and prints one "figure" line per result.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_LAYOUT)
set block [ord::get_db_block]

# Placement, macros included
set illegal 0
if {[catch {check_placement -verbose} message]} {
    puts "check_placement: $message"
    set illegal 1
}
puts "figure illegal_placement $illegal"

# Supplies: every supply pin on its net, and each net in one piece
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "figure unconnected_supply_pins $unconnected"

set broken_grid 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_power_grid $net: $message"
        incr broken_grid
    }
}
puts "figure broken_supply_nets $broken_grid"

# Signal nets with two or more pins but no wire
if {$::env(CHECK_ROUTED)} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 10} {
                puts "unrouted: [$net getName]"
            }
        }
    }
    puts "figure unrouted_nets $unrouted"
}
