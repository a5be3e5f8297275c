# A spare buffer moved one site to the right: against the place list of the
# untouched database the spare report must find it
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set spare [$block findInst spare_g003_buf_0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

lassign [$spare getLocation] x y
$spare setDoNotTouch 0
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + $site}] $y
$spare setPlacementStatus FIRM
$spare setDoNotTouch 1
write_db $::env(CASE_OUT)
