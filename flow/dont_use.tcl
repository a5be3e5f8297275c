# Dont-use cells of flow/dont_use.txt, from DONT_USE_CELLS
# The bar lasts only for the session, and the stock detail-place step sets
# none, so every hook and script that chooses or sizes cells sources this
# once the libraries are read. It runs in a proc because hooks are sourced
# within the flow's own procs.

proc apply_dont_use {} {
  if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
    utl::error FLW 1101 "DONT_USE_CELLS is missing or empty"
  }
  set_dont_use $::env(DONT_USE_CELLS)

  set total 0
  foreach pattern $::env(DONT_USE_CELLS) {
    set barred 0
    foreach cell [get_lib_cells -quiet $pattern] {
      if {[get_property $cell dont_use]} {
        incr barred
      }
    }
    if {$barred == 0} {
      utl::error FLW 1102 "dont-use pattern $pattern bars no library cell"
    }
    incr total $barred
  }
  utl::info FLW 1103 "dont-use: $total library cells barred by [llength $::env(DONT_USE_CELLS)] patterns"
}
apply_dont_use
