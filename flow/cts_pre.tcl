# Before the clock tree
# Clock wires are estimated on M5, where the tree is routed, rather than by
# the platform's mean of all layers.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off here and hung on
# the register tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    lappend ::sram_clocks [list $inst [$net getName]]
    $pin disconnect
  }
}
utl::info FLW 921 "[llength $::sram_clocks] SRAM clock pins held back from the tree"
