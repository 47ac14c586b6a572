===========
scan-stitch
===========

The lane and the top at commit c380082 were placed with the chains stitched after global placement (``flow/scripts/scan_stitch.tcl`` and ``scan_stitch_top.tcl`` as ``POST_GLOBAL_PLACE_TCL``), in the outlines of lane-strip-2 and top-strip, on 4 threads.
The top read the lane's chain definition with its views.

.. code-block:: text

   lane  4230 flops: core_clk 2854 (chains 0-5 357, 6-7 356), array_clk 1376 (chains 8-11 344), spread 3.8%
   top   24 chains of 360-361 flops, segments 3-5 (chains 0-15) and 17 (chains 16-23), 16 lockup latches
   shift simulation, lane: PASS, 12 chains, 485 cycles
   shift simulation, top with both lanes: PASS, 24 chains, 489 cycles

Each lane chain runs up the west half of its slab of flops and back down the east half, so both of its ends lie at the south edge beside the scan pins.
The lane's flop-to-flop scan wiring is about 6.5 mm, plus about 1.6 mm to the pins, and repair after stitching added 4 buffers.
One step of lane chain 10 is 78 um long, where its slab spans two separate groups of array flops.

The shift simulation (``scripts/scan_shift_sim.py``) runs the netlist in Icarus with the kit's cell models and the project's memory models, shifts on the staggered clocks with ``scan_en`` changed only while every clock is stopped low, and checks each chain's output against its definition, inverted at every stage.
``tests/faults/scan_shift.sh`` shows it rejecting a definition with one flop left out, a netlist with two SI pins swapped, and, at the top, latches that are transparent on the wrong phase, which make exactly chains 16 to 23 one stage long (DR-11).

Not checked: shift timing at SS and FF, which is the sign-off timing's, and the chains after clock tree synthesis and routing.
The simulation has zero delay, so a race would show as a failure, not as a false pass.
