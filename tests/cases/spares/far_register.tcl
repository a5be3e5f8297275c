# A register whose every spare group within the reach and 10 um more was
# taken out: the spare report must name it. The register is the one nearest
# to the middle of spare_g000, and its name goes beside the database.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

lassign [center [$block findInst spare_g000_nand2_0]] spare_x spare_y
set register ""
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$register eq "" || $distance < $nearest} {
    set register $inst
    set nearest $distance
  }
}
lassign [center $register] register_x register_y

# Groups with a cell within the radius go whole, with their tie nets
set radius [expr {$::env(SPARE_REACH) + 10.0}]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    lassign [center $inst] x y
    if {abs($x - $register_x) + abs($y - $register_y) <= $radius} {
      dict set groups $group 1
    }
  }
}
foreach group [dict keys $groups] {
  [$block findNet ${group}_zero] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group] && [dict exists $groups $group]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach group [dict keys $groups] {
  odb::dbNet_destroy [$block findNet ${group}_zero]
}
puts "case: [dict size $groups] groups taken out around [$register getName]"

set channel [open $::env(CASE_OUT).register w]
puts -nonewline $channel [$register getName]
close $channel
write_db $::env(CASE_OUT)
