# A spare gate whose input was taken off its tie, and a spare that lost its
# placement status: the spare report must name both
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set gate [$block findInst spare_g000_nand2_0]
set gate_net [[$gate findITerm A] getNet]
$gate_net setDoNotTouch 0
$gate setDoNotTouch 0
[$gate findITerm A] disconnect
$gate_net setDoNotTouch 1
$gate setDoNotTouch 1
[$block findInst spare_g001_xor2] setPlacementStatus PLACED
write_db $::env(CASE_OUT)
