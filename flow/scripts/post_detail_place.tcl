# buffers from placement repair come without supply connections
global_connect

# Port buffers at their pins, so that the block's timing view has no long wire behind a pin.
# They are then FIRM, and later legalization leaves them beside the pin.
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$bterm getName] in {core_clk array_clk}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2 - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, ([$box yMin] + [$box yMax]) / 2 - $row_height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 950 "[llength $moved] port buffers placed at their pins."
}
