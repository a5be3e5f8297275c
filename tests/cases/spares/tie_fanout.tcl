# The inputs of both groups of the first site on the even group's tie, as
# one tie held a whole group before: the spare report must find 36 inputs
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tie [$block findNet spare_g000_zero]
set other [$block findNet spare_g001_zero]
$tie setDoNotTouch 0
$other setDoNotTouch 0

foreach iterm [$other getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie
    if {![string match spare_g001_flop* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
$tie setDoNotTouch 1
$other setDoNotTouch 1
write_db $::env(CASE_OUT)
