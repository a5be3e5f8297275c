# Scan flop swap, after the floorplan
# ASAP7's only scan flop is SDFH, with QN alone, so each DFFHQN takes the
# SDFH of its size and Vt under the same name. Flops that match SCAN_SKIP
# (synchronizer first stages) stay plain. SI is joined when the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set skip_patterns {}
if {[info exists ::env(SCAN_SKIP)]} {
  set skip_patterns $::env(SCAN_SKIP)
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "no port $name for the scan chains"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]
set swapped 0
set skipped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr skipped
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 902 "scan swap: $swapped flops now SDFH, $skipped left plain"
