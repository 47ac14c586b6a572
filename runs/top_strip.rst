=========
top-strip
=========

``helmond_oce`` at commit c380082 was placed in the plan's outline: a core of 114 x 160 um (rows of 113.994 x 159.84 um) in a die of 116.16 x 162.16 um, the lanes stacked from south to north at orientation R0.
It read the views of lane-strip-2 at ``3_place``, written with a clock for each lane pin and the clock tree paths zeroed (top-interim).

.. code-block:: text

   worst slack max 205.8
   worst slack min 9.8
   g_lane[0].u_lane/node_valid (oce_lane)  791.36  546.46  244.90 (MET)
   hresp (output)                       1175.00  969.18  205.82 (MET)
   PASS  utilization: 53.8% (9805 um2 over the 18240 um2 core), target 53.0 +- 4.0%

The worst setup path at SS is ``hresetn`` through the slave's gates to ``hresp``, against the 800 ps budget of ``hresetn`` and the 1250 ps output budget.
The path of top-interim, ``node_valid[0]`` into lane 0, is now timed against the lane's ``core_clk`` pin with no macro clock tree delay, and has 244.9 ps.
Its input buffer and wire take 46 ps of the 60 ps that the top keeps for a node or code path.

Lane 0 stands 11.88 um above the core's south edge and lane 1 3.78 um above lane 0, each the multiple of 2.16 um nearest the plan's 12 um strip and 4 um channel.
The lanes' west edge is 3.0 um in from the core, on an M5 track.
The first run of this outline (top-strip-0, on the views of lane-strip-1) gave +202.3 ps at SS with the same worst paths.

.. list-table::
   :header-rows: 1

   * - figure
     - top-interim
     - top-strip
   * - die
     - 122.85 x 172.8 um
     - 116.16 x 162.16 um
   * - setup WNS at SS
     - -162.1 ps
     - +205.8 ps
   * - setup TNS at SS
     - -323.8 ps
     - 0
   * - hold WNS at FF, ideal clocks
     - -324.5 ps
     - +9.8 ps
   * - ``node_valid[0]`` into lane 0
     - -162.1 ps
     - +244.9 ps
   * - top cells, area
     - 3,862, 236 um2
     - 3,679, 231 um2

.. figure:: top_strip.png

   top-strip after detailed placement: lanes grey, slave red, bridge blue.

Not checked: every figure here rests on lane views from an unbuilt tree and on ideal clocks at the top.
The clock trunks, the balancing of the four lane pins, and flat timing with both lanes are still to come.
