# Cells of a metal-only change: every instance keeps its cell, place,
# orientation and status. Sourced by the stage, or run alone on a layout
# against the state file of its start (METAL_ECO_STATE).

proc design_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $state]
}

proc compare_states {start end allowed} {
  set faults 0
  set before [dict create]
  foreach item $start {
    dict set before [lindex $item 0] [lrange $item 1 end]
  }
  set after [dict create]
  foreach item $end {
    dict set after [lindex $item 0] [lrange $item 1 end]
  }
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name values} $before {
    if {![dict exists $after $name]} {
      utl::warn FLW 1020 "$name was removed"
      dict incr counts removed
      continue
    }
    lassign $values master location orient status
    lassign [dict get $after $name] new_master new_location new_orient new_status
    if {$master ne $new_master} {
      utl::warn FLW 1021 "$name changed from $master to $new_master"
      dict incr counts resized
    }
    if {$location ne $new_location || $orient ne $new_orient || $status ne $new_status} {
      utl::warn FLW 1022 "$name moved from $location $orient $status to $new_location $new_orient $new_status"
      dict incr counts moved
    }
  }
  dict for {name values} $after {
    if {![dict exists $before $name]} {
      utl::warn FLW 1023 "$name was added"
      dict incr counts added
    }
  }
  dict for {figure count} $counts {
    puts "figure cells_$figure $count"
    incr faults $count
  }
  return $faults
}

proc write_state {state path} {
  set channel [open $path w]
  foreach item $state {
    puts $channel $item
  }
  close $channel
}

proc read_state {path} {
  set channel [open $path]
  set state {}
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      lappend state $line
    }
  }
  close $channel
  return $state
}

if {[info exists ::env(METAL_ECO_STATE)] && ![info exists ::env(METAL_ECO_START)]} {
  read_db $::env(STAGE_ODB)
  set faults [compare_states [read_state $::env(METAL_ECO_STATE)] [design_state [ord::get_db_block]] {}]
  if {$faults > 0} {
    utl::error FLW 1011 "$faults cells other than wiring changed"
  }
}
