============
lane-strip-2
============

``oce_lane`` at commit c380082 in the lane strip, with the M5 strap offset and the supply connection of lane-strip-1 fixed, passes the gate after placement and the floorplan check.
Its views at ``3_place`` fed top-strip.

.. code-block:: text

   Design area 4787 um^2 62% utilization.
   worst slack max 31.0
   worst slack min -5.4
   CHECK PLACE PASS (0 failed)
   PASS  outline: die 108.000 x 71.820 um, core 108.000 x 71.280 um
   PASS  utilization: 61.7% (4787 um2 over the 7757 um2 die), target 59.4 +- 4.0%

The worst setup path at SS runs from the lane register port's request flag (``u_lane_regs/request_valid``) into the laser table read of the angular unit and ends on ``u_angular/pair_odd[3]``, 1082.1 ps of data against 1113.1 ps required.
A load of 101 and one of 52 on the placement buffers of the table's read select take 181 ps of it.
Setup slack moved from +84.2 to +31.0 ps between the two runs, with the same RTL and outline, so placement alone spreads it by about 50 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-53
     - lane-strip-1
     - lane-strip-2
   * - outline
     - 116.802 x 77.76 um
     - 108 x 71.82 um
     - 108 x 71.82 um
   * - setup WNS at SS
     - +47.1 ps
     - +84.2 ps
     - +31.0 ps
   * - hold WNS at FF, ideal clocks
     - -7.4 ps
     - -5.7 ps
     - -5.4 ps
   * - utilization over the outline
     - 53.1% (over the core)
     - 61.7%
     - 61.7%
   * - gate after placement
     - not run
     - FAIL (supplies)
     - PASS

.. figure:: lane_strip_2.png

   lane-strip-2 after detailed placement: angular unit red, prefetch orange, node input yellow, planar unit green, bin sequencer teal, coder blue, packer violet, memories grey.

Not checked: hold after a clock tree (the memories' 50 ps input hold shows as -5.4 ps already with ideal clocks), scan stitching, routing, and the hold-buffer channels beside the memories under real repair.
