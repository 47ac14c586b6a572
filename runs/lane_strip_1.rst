============
lane-strip-1
============

``oce_lane`` at commit c380082 was placed in the plan's lane strip, an outline of 108 x 71.82 um (2000 sites by 266 rows) with the rows one row short of the south and north edges and the memories on the south edge as before.
It met setup at SS with ideal clocks, 37 ps better than lane-53, but the gate after placement (``make check-place-lane``) failed on its supplies.

.. code-block:: text

   detailedplace__timing__setup__ws 84.2353
   detailedplace__design__instance__count 24691
   PASS  macros: 4 macros, 0 problems
   PASS  legal placement: check_placement is clean
   FAIL  supply pins: 1330 not on VDD or VSS place1911/VDD place1911/VSS place1910/VDD place1910/VSS
   [WARNING PSM-0038] Unconnected shape on net VDD at (103.140um, 0.531um) - (108.000um, 0.549um), layer: M1.
   [WARNING PSM-0039] Unconnected instance u_coder/_1035_/VDD at location (107.541um, 4.860um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   PASS  grid VSS: connected

Two faults showed:

* The M5 straps repeated every 5.4 um from 0.3 um, which puts the last VDD strap at 102.9 um.
  The rows east of the context store start at 103.14 um, so their VDD rails up to the height of the store (about 35 um) had no strap at all.
  The VSS strap of the same pair, 0.19 um further east, just reached them.
  The M5 offset is now 1.644 um, which puts a pair at 103.32 um and lines the lane's straps up with the top's own M5 straps next to the lane, and the south pins keep out of the new strap band.
* The 1,330 buffers that placement repair adds came without supply connections, because the flow runs no ``global_connect`` after them.
  ``flow/scripts/post_detail_place.tcl`` now runs it after detailed placement at both levels.

The signoff tool's ``grid`` check would have found both faults only after routing.

Not checked: hold (clocks ideal), routing and IR drop of the new strap positions.
