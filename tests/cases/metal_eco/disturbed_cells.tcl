# Changed layout with one cell of each kind of fault: added, removed, resized, moved
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]

set moved [$block findInst u_combine.bucket\\\[0\\\]\\\[0\\\]\$_DFFE_PP_]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [$site getWidth]}] $y

set resized [$block findInst _058645_]
$resized swapMaster [$db findMaster NOR2x2_ASAP7_75t_R]

set filler {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set filler $inst
    break
  }
}
odb::dbInst_destroy $filler

set added [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] case_added_buffer]
$added setLocation 0 0
$added setPlacementStatus PLACED
write_db $::env(CASE_OUT)
