# A spare inverter used by gate case_inv of change.eco and marked as the
# change stage marks it: the spare report must pass and list it as used
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set register [$block findInst {g_slot\[0\].u_adder.partial\[10\]$_DFF_P_}]
set spare [$block findInst spare_g000_inv_0]
set tie [$block findNet spare_g000_zero]

$tie setDoNotTouch 0
$spare setDoNotTouch 0
[$spare findITerm A] connect [[$register findITerm QN] getNet]
[$spare findITerm Y] connect [odb::dbNet_create $block eco_case_inv]
odb::dbStringProperty_create $spare eco_gate case_inv
$tie setDoNotTouch 1
write_db $::env(CASE_OUT)
