# Base layout with M1 to M3 blocked over the spare XOR2 that the change takes first
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set box [[$block findInst spare_g035_xor2] getBBox]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
write_db $::env(CASE_OUT)
