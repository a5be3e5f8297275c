# Pins of sc_cluster from the committed pin order
# Every pin is on the west edge, which faces the top's band. The order keeps
# each pin's layer and shape from release 1.2, which the top's band routing
# and the chip's integration read. The shapes are drawn by odb because
# place_pin centres a pin and rounds its half width, which makes the M6 pins
# 1 nm wider than the abstract of 1.2.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set shapes {M4 {0.084 0.024} M6 {0.069 0.032}}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name edge layer offset
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "no port $name in the design"
  }
  if {$edge ne "west" || ![dict exists $shapes $layer]} {
    utl::error FLW 932 "pin $name: $edge edge on $layer, only west pins on M4 or M6 are placed"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign [dict get $shapes $layer] length thickness
  set y_low [expr {round($offset * $units)}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] 0 $y_low \
    [expr {round($length * $units)}] [expr {$y_low + round($thickness * $units)}]
  $bpin setPlacementStatus "FIRM"
}
close $file
