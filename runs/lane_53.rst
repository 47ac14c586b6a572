=======
lane-53
=======

``oce_lane`` at commit c380082, placed at 53% in an outline of 116.802 x 77.76 um, met setup at SS with ideal clocks.
It stood in for the lane while the top's floorplan was tried, and its views at ``3_place`` fed top-interim.

.. code-block:: text

   detailedplace__timing__setup__ws 47.057
   detailedplace__timing__hold__ws -7.42915
   detailedplace__design__instance__count 24774
   detailedplace__design__instance__area 4788.14

The worst path is the coder's range update (``u_coder/range_shift[1]`` through the range multiplier and adder to ``u_coder/ev_count[0]``), 1057.0 ps of data against 1104.1 ps required.

This outline was not the plan's lane strip.
It was replaced by lane-strip-1 and lane-strip-2, which use the strip of 108 x 71.82 um.

Not checked: the supply connections of the buffers added by placement repair (the gate of lane-strip-1 did not exist yet), hold after a clock tree, and routing.
