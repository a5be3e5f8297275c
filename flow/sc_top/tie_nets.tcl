# Nets named after a port they no longer reach
# The scan stitching takes the top's own scan_out ports off the tie-low net
# that synthesis gave them. That net keeps a port's name, scan_out[0], for
# the SRAM inputs that it still ties, and a DEF reader that joins nets to
# ports by name then ties the SRAM to the port as well. Such nets get the
# name that write_verilog would give them.

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net} {
    continue
  }
  set name "net_[regsub -all {\W} [$net getName] _]"
  $net rename $name
  utl::info FLW 971 "net [$bterm getName] of no port renamed $name"
}
