=======================
Helmond-OCE integration
=======================

Helmond-OCE is a hard block, planned at 116.16 x 162.16 um and taller than wide, with a single instance in the chip.
The outline is fixed at RTL freeze, and until then this size can change.
Its clocks and resets enter at the southwest corner, which is placed beside the chip's clock generator.
The node inputs of its two lanes are on the west edge facing the octree builder, the coded outputs on the east edge, and the AHB-Lite and scan ports on the south edge.
The block uses every metal layer up to M9, so no chip wire crosses it.
Pins, the node word, the output stream and the registers are given in the Helmond-OCE interface, and sizes and budgets in the Helmond-OCE implementation.

Clocks
======

``core_clk`` runs at 850 MHz and ``hclk`` at 400 MHz, asynchronous to each other.
The insertion delay of ``core_clk`` from the block's pin to its registers is at most 350 ps at SS, so that the chip's tree can balance it with the octree builder and with the consumer of the coded streams.
The port budgets (Helmond-OCE implementation, Port budgets) count from the mean clock arrival at the block's registers, and the chip's paths to and from the ports must fit them.
A node input, for example, must reach its pin within 500 ps of the ``core_clk`` edge at the block's registers.
The measured insertion delay is given by the block's Liberty views.

Resets
======

``core_rst_n`` can be asserted at any time, without a clock, and released at any time.
The block synchronizes its release to ``core_clk``.

``hresetn`` is asserted asynchronously and must be released synchronously to ``hclk``, as AHB-Lite requires.
Its release must arrive within 800 ps of the ``hclk`` edge that launches it, because it also forces ``hreadyout`` high through a gate, and that path must fit one ``hclk`` period with the 1,250 ps output budget.
The AHB-Lite slave uses it without a synchronizer.

The two resets are independent, and the effect of each alone is given in the Helmond-OCE interface (Resets).
In test mode ``core_rst_n`` reaches the registers without its synchronizer, so the tester changes it only while every clock is stopped.

Octree builder
==============

The builder must do the following for every slice that it sends to a lane.

* Send the nodes in breadth-first order, with ``depth`` never falling within the slice.
* Send at most 2**17 nodes, and set ``last`` on the final one only.
* Set ``only_child`` when the node's parent has one occupied child.
* Set ``direct`` only on a node that is eligible (``depth`` at least the lane's ``DMIN`` and ``only_child`` set) and whose points all share one position. Send that point's full-resolution position in ``x``, ``y`` and ``z``, set ``dup`` when two points share it, and send no descendant of the node afterwards.
* Send the origin in ``x``, ``y`` and ``z`` for every other node, and leave ``dup`` at 0.
* Leave bits 63 to 58 at 0.

The builder must use the same ``DMIN`` as the lane.
A node with ``direct`` set that the lane finds not eligible is coded as an ordinary node, and the slice then lacks the descendants that a decoder expects.

Software
========

A lane is loaded while it is idle, which it is after reset.

#. Read ``STATUS`` and check that ``idle`` is 1.
#. Write ``ORIGIN_XY`` and ``ORIGIN_Z``.
#. Write ``PARAMS`` (``NL``, ``DMIN``, ``PTH``).
#. Write ``LASER[0]`` to ``LASER[NL-1]``, sorted ascending.
#. Write ``CTRL`` with ``enable`` set.

The lane then codes slice after slice, with a 256-cycle sweep before each.
To reload a lane, software clears ``enable``, waits for ``STATUS.idle`` (the lane first finishes the slice in flight and delivers its last word), writes the new values and sets ``enable`` again.
The next slice's first word may already wait at the port, and the new values apply to the whole of that slice.
A write to ``ORIGIN_*``, ``PARAMS`` or ``LASER`` while the lane is not idle gets an ERROR response and changes nothing.
A reset of ``hclk`` alone keeps every lane's values, and a reset of ``core_clk`` clears them.

Test
====

The chip's test controller drives the shift clocks, ``test_mode``, ``scan_en`` and the 24 chains (chain ``C`` belongs to group ``C / 8``).
In functional operation it holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0.

.. list-table::
   :header-rows: 1

   * - step
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - ``scan_clk_0``, ``scan_clk_1`` and ``scan_clk_2`` at 200 MHz, rising at 0, 1667 and 3333 ps of the 5 ns period
   * - capture
     - 1
     - 0
     - ``core_clk`` at 100 MHz

Every clock must be stopped low while ``scan_en`` changes (Helmond-OCE design review, DR-19), because at 50% duty some shift clock is always high and a clock multiplexer would cut its pulse.
``core_clk`` and ``hclk`` are stopped in shift, and the shift clocks in capture.
The stagger between the shift clocks is set by the test controller, and the block's lockup latches rely on it.
Every scan flop has only a QN output, so each chain inverts at every stage, as the chain definition states.

Power
=====

The static IR drop limit is 3% per rail at 1.25 times the larger of the functional and the shift workload, or 2.4% at the workload.
The block uses all of it, 2.0% in its top level and 0.4% in each lane, measured from its bumps.
Any drop in the bumps, the package and the chip's grid above them is outside this share.
The block's IR results assume bumps at a 50 um pitch with VDD and VSS alternating, centred on the block's core.
If the chip's bump grid falls elsewhere over the block, the IR analysis is run again with the real positions.

Hand-off views
==============

Each view is built by the project's Makefile from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the block's layout, top and lanes merged
   * - LEF
     - abstract with outline, pins and obstructions
   * - Liberty
     - one view for each corner (SS, TT, FF) and mode (func, shift, capture), each written in a session with that corner alone
   * - netlist
     - the final Verilog netlist of each level, with scan and hold buffers
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints for func, shift and capture
   * - scan chain definition
     - the 24 chains with their ports, groups, flop counts and inversion
   * - IR results
     - static drop of each rail at both levels, for the functional and the shift workload

The SRAMs are the PDK's abstract memories, which have no layout, and the GDS holds them as empty cells under their macro names.
