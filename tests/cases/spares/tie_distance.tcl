# The tie cell of spare_g002 moved 8 um east of its group: the spare report
# must find its inputs too far from it
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tie [$block findInst spare_g002_tie_lo]
set units [$block getDbUnitsPerMicron]

lassign [$tie getLocation] x y
$tie setDoNotTouch 0
$tie setPlacementStatus PLACED
$tie setLocation [expr {$x + 8 * $units}] $y
$tie setPlacementStatus FIRM
$tie setDoNotTouch 1
write_db $::env(CASE_OUT)
