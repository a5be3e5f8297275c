# Changed layout with one cell of each kind of fault: added, removed, resized, moved
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]

proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      return [$other getInst]
    }
  }
  return NULL
}

proc other_drive {master} {
  foreach drive {1 2 3 4} {
    set name [regsub {x[0-9]+(_ASAP7)} $master "x${drive}\\1"]
    if {$name ne $master && [[ord::get_db] findMaster $name] ne "NULL"} {
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

# The first register by name whose data comes from a gate with another
# drive strength, so that no cell name of the layout is needed
set moved NULL
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {[string match spare_* $name] || ![regexp {^(DFF|SDFH)} [[$inst getMaster] getName]]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    continue
  }
  set resized [driver $data]
  if {$resized ne "NULL" && ![regexp {^(DFF|SDFH|DHL|DLL|ICG)} [[$resized getMaster] getName]]
      && [other_drive [[$resized getMaster] getName]] ne "NULL"} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  error "no register with a gate of another drive strength on its data pin"
}

lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [$site getWidth]}] $y

# The swap can shift a flipped cell's origin, so the gate is put back where
# it stood and counts as resized alone.
set location [$resized getLocation]
$resized swapMaster [other_drive [[$resized getMaster] getName]]
$resized setLocation {*}$location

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
puts "moved [$moved getName], resized [$resized getName]"
write_db $::env(CASE_OUT)
