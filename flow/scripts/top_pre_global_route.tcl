# margin of the repair after global routing
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)

# The trunks of the northern lanes run east to their pins in the channel below each lane, where
# the router took 55 um of each on M2 at 46 ohm/um (runs top-freeze-3 and top-close-2), and lane
# 1's pins came 8 to 18 ps after their estimates. M2 is taken out of those channels, so the runs
# go to M4.
# The global router takes a hardened block as an obstruction on every routing layer up to the
# top one, M7 included, although the lane's abstract obstructs only M1 to M6, which leaves M7 for
# the top's signals over the lanes. On the derivative's placed top it counted 94,576 M7 resources
# with the lanes and 599,739 without them, so the buses and chain ends of lanes 1 and 2 went
# round lane 0 through the 3 um west column and overflowed there (run top3l-1). With
# ROUTE_OVER_LANES the lane's master is typed as a pad during the router's own calls only: a
# pad's obstructions are taken shape by shape, on M1 to M6 here, and its pins keep the access
# that a block's get. The detailed router reads the abstract as it is.
if {[info exists ::env(ROUTE_OVER_LANES)] && $::env(ROUTE_OVER_LANES)
    && [info commands ::oce_stock_global_route] eq ""} {
  rename ::global_route ::oce_stock_global_route
  proc ::global_route {args} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getName] eq "oce_lane"} { lappend masters $master }
      }
    }
    foreach master $masters { $master setType PAD }
    set code [catch {uplevel 1 [list ::oce_stock_global_route {*}$args]} result options]
    foreach master $masters { $master setType BLOCK }
    return -options $options $result
  }
  utl::info FLW 931 "The global router sees the lanes' obstructions shape by shape, M7 over them is free."
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# In the derivative the top's clock nets route on M6 and M7 and need no such channel.
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)] && $::env(MIN_CLK_ROUTING_LAYER) in {M6 M7}} {
  return
}
set lowest {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oce_lane"} {
    set south [lindex [$inst getLocation] 1]
    if {$lowest eq "" || $south < $lowest} { set lowest $south }
  }
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "oce_lane"} continue
  set south [lindex [$lane getLocation] 1]
  if {$south == $lowest} continue
  set east 0
  foreach pin_name {core_clk array_clk} {
    lassign [[$lane findITerm $pin_name] getAvgXY] found pin_x pin_y
    set east [expr {max($east, $pin_x)}]
  }
  set channel [list [expr {[$core xMin] / double($dbu)}] [expr {($south - 4 * $row_height) / double($dbu)}] \
                 [expr {$east / double($dbu) + 2.0}] [expr {$south / double($dbu)}]]
  set_global_routing_region_adjustment $channel -layer M2 -adjustment 1.0
  utl::info FLW 930 "No M2 in the channel below [$lane getName], [join $channel { }] um."
}
