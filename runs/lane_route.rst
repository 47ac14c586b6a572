==========
lane-route
==========

``oce_lane`` at commit c380082 was routed from the tree of lane-tree-3, streamed to GDS and signed off in full, twice.
lane-route-1 used the stock design repair at global route.
lane-route-2 adds a fanout limit of 40 to that repair (``flow/scripts/pre_global_route.tcl``), and is the lane's database.
Both routed without a global-route overflow and with no router violation left, and detailed routing took 20 and 21 minutes on 8 cores.

.. code-block:: text

   lane-route-1, sign-off
   PASS  slack        54 of 54 items passed
   PASS  clocks       18 of 18 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 20 pins over; worst u_angular/_14715_/B 0.3312 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.0177 % (at most 0.4), 7.12 mV at u_coder/context_store/macro (97.924, 16.944)
   Net u_angular/net1668
    Total capacitance: 74.35-106.13
    Number of loads: 152
    u_angular/place1669/Y output (BUFx10_ASAP7_75t_L)

Setup met by 1.8 ps at SS, on the laser table read that lane-strip-2 named, and hold by 12.2 ps at FF, on the context store's write mask.
The slews that failed all hang on one net, the laser table's read select, which placement repair gave to a single BUFx10 with 152 loads.
Global-route estimates kept it under the 320 ps limit, extraction did not (331 ps at SS, 329 ps at FF), and a slew margin of 20% for the repair at global route split nothing.
A fanout limit of 40, set for that repair alone, split 134 nets with 160 buffers, and setup rose from +1.8 to +41.3 ps at sign-off, because the same net lies on the worst path.
The split moved the slew failures rather than ending them.
The repair drives each new net with a BUFx2, and 337 pins behind them read up to 343 ps at SS (net5186, 40 loads, 34 to 49 fF), while TT and FF now pass.
Sign-off reads no fanout limit, so the limit stays in the flow, and those buffers still need a larger size.

.. code-block:: text

   lane-route-2, sign-off
   PASS  slack        54 of 54 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 337 pins over; worst u_planar/_2945_/B 0.3427 ns (at most 0.32)
   Net net5186
    Total capacitance: 34.39-49.33
    Number of loads: 40
    fanout5187/Y output (BUFx2_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-1
     - lane-route-2
   * - global-route overflow
     - 0
     - 0
   * - setup WNS / TNS at SS, global route (ps)
     - +1.8 / 0
     - +11.4 / 0
   * - router violations, first to last iteration
     - 6,664, 621, 366, 11, 0
     - 6,821, 685, 342, 3, 0
   * - setup WNS / TNS at SS, sign-off (ps)
     - +1.8 / 0
     - +41.3 / 0
   * - hold WNS / TNS at FF, sign-off (ps)
     - +12.2 / 0
     - +11.1 / 0
   * - clock arrival at SS, mean (ps)
     - 187.9
     - 188.0
   * - clock skew at SS (ps)
     - 43.5
     - 44.1
   * - port skew (ps)
     - 24.8
     - 24.6
   * - hold buffers
     - 3,016 (219.9 um2, 5.9%)
     - +11.1 / 0BUF
   * - SLVT cells
     - 19.5%
     - 19.4%
   * - cells, utilization over the outline
     - 26,470, 65.6%
     - 26,632, 65.8%
   * - wire length, vias
     - 98,200 um, 242,411
     - 99,869 um, 244,099
   * - slew over the limit, SS
     - 20 pins, 331 ps
     - 337 pins, 343 ps
   * - static IR drop, VDD / VSS
     - 1.02% / 1.00%
     - 1.02% / 1.00%
   * - power at TT
     - 27.5 mW, of which 23.5 mW in the memories
     - 27.5 mW, of which 23.5 mW in the memories

Clock arrival and skew are sign-off's, over the registers of both clock pins.
The skew is about 4 ps over the lane's 40 ps budget, and insertion is within its 210 ps.
Most of the hold buffers end on the scan flops' SI pins, which loop to their own QN until the chains are stitched (lane-tree).

The drop stands at the context store, which draws 4 mW at the middle of the east edge and takes its supply from the M5 straps that cross its M4 bars.
It is two and a half times the lane's 0.4% share, and needs a denser grid over the memories, which these runs leave as it was.

Both sign-off runs failed structure (scan ports unused until the chains are stitched, and six node word bits and two register write bits that no [[allow]] entry lists yet), electrical and ir, and passed every other check that applies, drc and lvs included.
The rows stand in ``signoff/pending``, and the figures of lane-route-2 were recorded in ``runs/signoff.csv``.

Not checked: the stitched chains and their hold repair, a larger size for the fanout buffers, IR drop with the top's grid and bumps, and drc on the 52 of 88 windows that sign-off left out.
