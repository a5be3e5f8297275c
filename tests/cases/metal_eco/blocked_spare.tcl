# Base layout with M2 blocked over each spare that the case change uses, so
# that global route passes and detailed routing cannot reach their pins. With
# M1 to M3 blocked, the 3.1 layout of outline A overflowed one edge beside a
# blocked spare already in global route, which the overflow case covers.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set channel [open $::env(CASE_SPARES)]
set header [split [gets $channel] ","]
set used {}
while {[gets $channel line] >= 0} {
  set fields [split $line ","]
  if {[lindex $fields [lsearch $header use]] ne "free"} {
    lappend used [lindex $fields [lsearch $header instance]]
  }
}
close $channel
if {[llength $used] == 0} {
  error "no used spare in $::env(CASE_SPARES)"
}

foreach name $used {
  set box [[$block findInst $name] getBBox]
  foreach layer {M2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "blocked [llength $used] spares"
write_db $::env(CASE_OUT)
