# Top placement settings of the place-and-route tool, before global placement
# They are kept in the database for every later step.

# No repairs against crosstalk
# The tool's default repair buffers nets into or over hardened blocks, and
# resets, for crosstalk that no limit of the sign-off asks for. At global
# route it put 16,351 buffers on 14,035 nets of the top and missed setup by
# 216 ps.
set_signoff_parts -noise_cures 0

# Every input and output keeps a buffer of its own
# Repair took out the input buffers of three ring inputs, which sign-off's
# electrical check asks for at each port that switches.
set_opt_config -keep_port_buffers 1

# Upper layers for the nets that cross the cluster column
# The scan ports of the northern clusters' chains sit on the south edge,
# 250 to 420 um from their cluster pins, and still carry the request and
# prediction budgets in the functional mode. Estimated on the lower layers,
# repair strung a BUFx6f every 30 um on them, so they are kept to M5 to M7.
# rst_n reaches registers over the whole band within one cycle less the
# tree's latency, so it gets the same layers.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set long_nets {}

# Scan nets longer than 200 um between their port and a cluster pin
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set port [$bterm getBBox]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set length [expr {(abs($x - [$port xMin]) + abs($y - [$port yMin])) / double($units)}]
    if {$length > 200.0} {
      lappend long_nets [$net getName]
    }
  }
}

lappend long_nets [[[$block findBTerm rst_n] getNet] getName]

# Ring inputs of outline B
# Without the east strip no row lies near the ring pins, and the middle
# channel is blocked, so each ring input drives about 190 um of wire across
# the channel to its buffer in the band. The port's driver sets the slew by
# the wire's capacitance, and ring_in_data[8] reached 323 ps in sign-off
# against 320; on M5 to M7 the wires grew to 47 fF and 495 ps. Double
# spacing takes the coupling off these wires.
set strip_x [expr {round(($::env(BAND_WIDTH) + $::env(CLUSTER_WIDTH) + $::env(CLUSTER_EAST_MARGIN)) * $units)}]
if {[[$block getDieArea] xMax] <= $strip_x} {
  create_ndr -name ring_spaced -spacing {M2:M7 *2}
  foreach bterm [$block getBTerms] {
    if {[string match ring_in_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      assign_ndr -ndr ring_spaced -net [[$bterm getNet] getName]
    }
  }
}
set long_nets [lsort -unique $long_nets]
set_net_routing -layers M5-M7 [get_nets $long_nets]
utl::info FLW 962 "[llength $long_nets] nets on M5 to M7: [join $long_nets { }]"
