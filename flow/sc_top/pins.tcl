# Pins of sc_top from the committed pin order
# Offsets count along each edge from the south-west corner, so west, north
# and south pins stay put between the outlines and east pins follow the edge.
set width $::env(OUTLINE_WIDTH)
set thickness {M4 0.024 M5 0.024 M6 0.032}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name edge layer offset
  set size [dict get $thickness $layer]
  switch $edge {
    west  { set location [list 0 $offset] }
    east  { set location [list $width $offset] }
    south { set location [list $offset 0] }
    north { set location [list $offset $::env(OUTLINE_HEIGHT)] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size $size] -force_to_die_boundary
}
close $file
