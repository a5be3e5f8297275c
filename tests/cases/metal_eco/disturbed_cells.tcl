# Changed layout with one cell of each kind of fault: added, removed, resized, moved
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]

set moved [$block findInst u_combine.bucket\\\[0\\\]\\\[0\\\]\$_DFFE_PP_]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [$site getWidth]}] $y

# The gate that drives the moved register, in another drive strength
set resized [[[$moved findITerm D] getNet] getITerms]
foreach iterm $resized {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set resized [$iterm getInst]
    break
  }
}
set master [[$resized getMaster] getName]
set other NULL
foreach drive {1 2 3 4} {
  set name [regsub {x[0-9]+(_ASAP7)} $master "x${drive}\\1"]
  if {$name ne $master && [$db findMaster $name] ne "NULL"} {
    set other [$db findMaster $name]
    break
  }
}
if {$other eq "NULL"} {
  error "no other drive strength of $master"
}
$resized swapMaster $other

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
