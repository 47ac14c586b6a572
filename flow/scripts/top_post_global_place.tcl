# The bus slave, the bridge and the shared reset synchronizer are pulled toward the buses of
# lanes 1 and 2, so global placement put some of their cells in the west column and the channel
# below lane 1. Their registers then
# spread the shared clock's tree over the die, whose branch points the legalizer moved into the
# west column, and a leaf 55 um from its sinks gave 122 ps of clock slew (run top3l-over2). They
# are moved into the shared strip at the same x, before the chains are stitched by location.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + round(12.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_block/u_bridge/*} $name] && ![string match {u_block/u_ahb_slave/*} $name]
      && ![string match {u_block/u_shared_reset_sync/*} $name]} continue
  if {[$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$y + $height <= $strip_top} continue
  $inst setLocation $x [expr {$strip_top - $height}]
  incr moved
}
utl::info FLW 932 "Moved $moved cells of the bus slave, the bridge and the shared reset synchronizer into the shared strip."

source $::env(OCE_ROOT)/flow/scripts/scan_stitch_top.tcl
