# On top of the used-spare case, a spare NAND2 whose output was put on a
# net without an eco_gate property: the spare report must name it
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set spare [$block findInst spare_g001_nand2_1]

$spare setDoNotTouch 0
[$spare findITerm Y] connect [odb::dbNet_create $block eco_case_nand]
$spare setDoNotTouch 1
write_db $::env(CASE_OUT)
