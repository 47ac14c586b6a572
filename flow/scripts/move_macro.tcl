read_db $::env(MOVE_FROM)
set block [ord::get_db_block]

# the westmost memory onto the middle of the next one, 10 nm above the south edge
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [list [lindex [$inst getLocation] 0] $inst]
  }
}
set memories [lsort -integer -index 0 $memories]
set moved [lindex $memories 0 1]
set neighbour [lindex $memories 1 1]
lassign [$neighbour getLocation] x y
set width [[$moved getMaster] getWidth]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - $width / 2}] [expr {$y + 10}]
$moved setPlacementStatus FIRM
utl::info FLW 903 "Moved [$moved getName] onto [$neighbour getName]."
write_db $::env(MOVE_TO)
