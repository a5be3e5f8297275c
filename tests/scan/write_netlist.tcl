# Verilog netlist of a placed or routed level, for the scan shift simulation
# Reads SCAN_DEF, SCAN_LEFS and writes SCAN_NETLIST.

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# Tap, fill and decap cells have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
