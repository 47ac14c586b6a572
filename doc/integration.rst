=======================
Helmond-OCE integration
=======================

Helmond-OCE is a hard block with a single instance in the chip.
Its die is 117.18 x 163.08 um, taller than wide, and its core of 115.02 x 160.92 um leaves a margin of 1.08 um on every side.
The outline is frozen.
The block holds two instances of the hardened lane ``oce_lane``, each 108 x 71.82 um, stacked from south to north, and the shared logic lies in a strip along the south edge.
Its clocks and resets enter at the southwest corner, which is placed beside the chip's clock generator.
Pins, the node word, the output stream and the registers are given in the Helmond-OCE interface, and sizes and budgets in the Helmond-OCE implementation.

The block's LEF (run top-close-5) places the signal pins on three edges, as below.
Positions are taken along the edge from the southwest corner of the die.
On the west and east edges the pins of lane 0 lie from 16.99 to 80.76 um and those of lane 1 from 92.59 to 156.36 um, and the north edge has no pins.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - layer
     - position (um)
     - ports
   * - west
     - M4
     - 16.99 to 156.36
     - ``node_valid[1:0]``, ``node_ready[1:0]``, ``node_data[127:0]``
   * - east
     - M4
     - 16.99 to 156.36
     - ``code_valid[1:0]``, ``code_ready[1:0]``, ``code_data[63:0]``, ``code_last[1:0]``, ``code_bytes[3:0]``
   * - south
     - M5
     - 1.01 to 5.35
     - ``core_clk``, ``hclk``, ``scan_clk_0``, ``scan_clk_1``, ``scan_clk_2``
   * - south
     - M5
     - 6.91 to 7.99
     - ``core_rst_n``, ``hresetn``
   * - south
     - M5
     - 10.03 to 66.60
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``, ``hreadyout``, ``hresp``
   * - south
     - M5
     - 68.59 to 116.18
     - ``test_mode``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``

Signals are routed on M2 to M7 in the top level and on M2 to M6 inside the lanes, so the top routes over the lanes on M7.
The power grid is laid out as below, and the chip reaches the supply pins ``VDD`` and ``VSS`` on M9, where the bumps land (Power).
The LEF obstructs every layer from M1 to M9 over the whole outline of the block, so no chip wire or via may cross it. The abstract writer stops the obstructions at the block's highest shape, 1.06 um below the north edge, so ``make handoff`` widens them to the outline, and the lane's flow abstract is widened the same way.
The 1.06 um above it, in the die margin along the north edge, holds no shape of the block.

.. list-table:: Metal layers
   :header-rows: 1

   * - layer
     - top level
     - lanes
   * - M1
     - rails
     - rails
   * - M2
     - rails and signals
     - rails and signals
   * - M3, M4
     - signals
     - signals
   * - M5
     - signals, and straps at a 5.4 um pitch in the top's own rows
     - signals, and straps at a 2.7 um pitch with six more pairs over each SRAM
   * - M6
     - signals, and straps at a 5.4 um pitch in the top's own rows
     - signals, and straps at a 5.4 um pitch, which are the lane's supply pins
   * - M7
     - signals, and straps at a 5.4 um pitch over the whole core
     -
   * - M8, M9
     - power meshes, a pair of 2 um VDD and VSS straps every 6 um
     -

Clocks
======

``core_clk`` runs at 850 MHz and ``hclk`` at 400 MHz, asynchronous to each other.
Either clock can run slower, in any ratio to the other.
The insertion delay of ``core_clk`` from the block's pin to its registers is at most 350 ps at SS, so that the chip's tree can balance it with the octree builder and with the consumer of the coded streams.
The port budgets (Helmond-OCE implementation, Port budgets) count from the mean clock arrival at the block's registers, and the chip's paths to and from the ports must fit them.
A node input, for example, must reach its pin within 500 ps of the ``core_clk`` edge at the block's registers.

The measured insertion delays below give the earliest and the latest arrival of a rising clock edge at the block's registers, counted from the pin and through the lanes' trees, without on-chip variation (run top-close-5).
The figures of ``core_clk`` and ``hclk`` are the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock pins in the block's Liberty views, in which the lanes' trees are those of the lane's own views.
The falling edge arrives up to 20 ps later at SS, and its figures are in the same views.
The Liberty views are written in func mode, where the shift clocks are stopped, so the shift clocks' figures come from the flat clock report of the same run (``make clock-report``).

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
     - source
   * - ``core_clk``
     - 218.6–288.5
     - 165.4–225.6
     - 132.1–191.6
     - Liberty
   * - ``hclk``
     - 91.7–101.6
     - 67.9–75.3
     - 54.2–60.6
     - Liberty
   * - ``scan_clk_0``
     - 227.4–278.1
     - 165.4–207.4
     - 129.7–168.3
     - clock report
   * - ``scan_clk_1``
     - 258.6–300.2
     - 196.8–230.3
     - 160.2–191.2
     - clock report
   * - ``scan_clk_2``
     - 258.7–309.5
     - 190.4–241.1
     - 152.3–203.2
     - clock report

The flat clock report of the same run reads ``core_clk`` at 256.2–314.4 ps at SS, 185.1–244.8 ps at TT and 143.9–206.3 ps at FF, up to 38 ps later than the Liberty views.
It drives the clock port from a BUFx2, which the views leave out, and times the lanes' trees on their own extraction inside the top, where they come about 12 ps later than in the lane's views.
The chip's tree should be balanced to the clock report's figures less its own driver's delay.

Resets
======

``core_rst_n`` can be asserted at any time, without a clock, and released at any time.
The block synchronizes its release to ``core_clk``.
A reset on ``core_rst_n`` cancels the slice in flight, whose words then end without ``code_last``.
The consumer drops the words of that slice that it has received, and the octree builder starts a new slice once the lane is enabled again.

``hresetn`` is asserted asynchronously and must be released synchronously to ``hclk``, as AHB-Lite requires.
Its release has the AHB-Lite input budget of 1,250 ps after the ``hclk`` edge, like every other bus input.
``hreadyout`` is 1 and ``hresp`` 0 from the first ``hclk`` edge in reset, since both come from registers.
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
Chains 8 to 23 pass from a lane chain on ``scan_clk_1`` or ``scan_clk_2`` into a top segment on ``scan_clk_0`` through a lockup latch that is transparent while ``scan_clk_0`` is low, from 2500 to 5000 ps.
The bit launched at 1667 or 3333 ps passes the latch once it is open, and the latch holds it through the ``scan_clk_0`` edge at 5000 ps, where the segment's first flop takes it.
This phase of the latch was chosen for this stagger (Helmond-OCE design review, DR-11), and shift timing is signed off for these edges alone.
A shift clock that rises elsewhere in the period can make the segment take the wrong bit.

Chain definition
----------------

The chain definition is written by ``make handoff``, which traces each chain through the routed netlists of both levels and compares it with the definitions written when the chains were stitched.
It is written in two forms.
``scan/helmond_oce_scan.def`` is a DEF ``SCANCHAINS`` section with one chain ``chain_C`` for each chain, in partition ``group_G`` (``G`` = ``C / 8``), from ``START PIN scan_in[C]`` to ``STOP PIN scan_out[C]``.
Its stages are ``ORDERED`` from the scan input, each flop as ``( IN SI ) ( OUT QN )`` and each lockup latch as ``( IN D ) ( OUT Q )``.
Instance names are paths from the top with ``/`` as divider and their brackets escaped (``g_lane\[0\].u_lane/u_lane_regs/...``).
``scan/helmond_oce_scan.tsv`` gives one row for each stage and a last row for the scan output, with these columns.

.. list-table:: Chain table
   :header-rows: 1

   * - column
     - content
   * - ``chain``
     - chain number ``C``, 0 to 23
   * - ``group``
     - shift group, ``C / 8``
   * - ``scan_in``, ``scan_out``
     - the chain's ports
   * - ``position``
     - stage number from 0 at the scan input, latches included, with the scan output last
   * - ``kind``
     - ``flop``, ``latch`` or ``port``
   * - ``instance``
     - instance name as in the DEF, or ``scan_out[C]`` on the last row
   * - ``clock``
     - shift clock of the stage (``-`` on the last row)
   * - ``inverted``
     - 1 where the value at the stage's input is the inverse of the value shifted in at ``scan_in[C]``

Every scan flop has only a QN output, so the chain inverts at every flop, and the ``inverted`` column alternates from one flop to the next.
A lockup latch does not invert and adds no shift stage, so a bit takes one ``scan_clk`` cycle for each flop between ``scan_in`` and ``scan_out``.
The value at ``scan_out`` is the inverse of the value shifted in when the chain holds an odd number of flops.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - group
     - flops
     - lockup latch
     - ``scan_out`` inverted
   * - 0, 6 and 7
     - 0
     - 361
     - none
     - yes
   * - 1 to 5
     - 0
     - 360
     - none
     - no
   * - 8 to 13
     - 1
     - 360
     - at position 357
     - no
   * - 14 and 15
     - 1
     - 361
     - at position 356
     - yes
   * - 16 to 23
     - 2
     - 361
     - at position 344
     - yes

The latch stands between the last lane flop of the chain and the first flop of its top segment, and is clocked by ``scan_clk_0``.
The chains of run top-close-5 hold 8,653 flops and 16 latches in all.

Power
=====

The static IR drop limit is 3% per rail at 1.25 times the larger of the functional and the shift workload, or 2.4% at the workload.
The block uses all of it, 2.0% in its top level and 0.4% in each lane, measured from its bumps.
Any drop in the bumps, the package and the chip's grid above them is outside this share.

The block's IR results assume 16 um bumps on M9 at a 50 um pitch, with VDD and VSS alternating along rows and columns.
The grid starts from a VDD bump at (7.51, 5.46) um in core coordinates, or (8.59, 6.54) um in die coordinates, which centres it on the core.
This puts 3 x 4 bumps over the block, six for each rail, at x = 7.51, 57.51 and 107.51 um and y = 5.46, 55.46, 105.46 and 155.46 um in core coordinates.
The sign-off source points of these bumps are kept in ``signoff/helmond_oce.bumps.toml``, and the IR scripts take the same grid from the ``BUMPS`` variable of the Makefile.
If the chip's bump grid falls elsewhere over the block, the IR analysis is run again with the real positions.

Hand-off views
==============

``make handoff`` writes the hand-off set from the routed databases of both levels that ``make signoff`` leaves in the build folder, into ``build/handoff`` or the folder given as ``HANDOFF``.
``make release`` runs it after sign-off.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``gds/helmond_oce.gds``
     - the routed top with both lanes merged
   * - LEF
     - ``lef/helmond_oce.lef``, ``lef/oce_lane.lef``
     - the block's abstract with outline, pins, supply pins and obstructions, and the lane's abstract
   * - Liberty
     - ``lib/helmond_oce_slow.lib``, ``lib/helmond_oce_typical.lib``, ``lib/helmond_oce_fast.lib``
     - timing model of the block in func mode at SS, TT and FF
   * - lane Liberty
     - ``lib/oce_lane_slow.lib``, ``lib/oce_lane_typical.lib``, ``lib/oce_lane_fast.lib``
     - the lane's timing views at SS, TT and FF, on which the top netlist is timed
   * - netlist
     - ``netlist/helmond_oce.v``, ``netlist/oce_lane.v``
     - the final Verilog netlist of each level, with scan and hold buffers
   * - SPEF
     - ``spef/helmond_oce.spef``, ``spef/oce_lane.spef``
     - extracted parasitics of each level
   * - SDC
     - ``sdc/helmond_oce_func.sdc``, ``sdc/helmond_oce_shift.sdc``, ``sdc/helmond_oce_capture.sdc``
     - the project constraints of each mode, with the files that they source copied in
   * - scan chain definition
     - ``scan/helmond_oce_scan.def``, ``scan/helmond_oce_scan.tsv``
     - the 24 chains (Test)
   * - IR results
     - ``ir/top/``, ``ir/lane/``
     - worst static drop of each rail for each workload and shift group (``results.tsv``), voltage maps of each rail and workload, the power of each instance, and the top's bump positions
   * - checksums
     - ``SHA256SUMS``
     - SHA-256 of every file above

The Liberty views are written for func mode only, one view for each corner (slow, typical and fast for SS, TT and FF).
Each view is written in an OpenSTA session with its corner alone and with the flat design, both netlists with their SPEF, so that a path from a block port into a lane is timed as flat timing times it (``scripts/block_views.py``).
The setup and hold checks at the inputs are found again with the derates of the func constraints, at the slews that the constraints' driving cell gives each input.
Each output has two clock-to-output arcs, the latest arrival for setup and the earliest for hold, and the second carries ``sdf_cond : "earliest"`` only so that OpenSTA keeps both arcs.
The delay arcs carry no derates, so the chip must apply the 5% derates of the func constraints to the block cell as it does to its own cells.
With the func constraints' drive (``BUFx2_ASAP7_75t_R``) and 5 fF loads, each view reads every timed block port within 5 ps of flat timing at SS and FF (``make handoff-view-ports``, Helmond-OCE run record block-views), and a chip that drives or loads the block otherwise should time the block's boundary flat.
Their clock tree paths are those given under Clocks.
The test inputs and outputs have no arcs in these views, because func holds them at 0, and neither have the inputs that reach no logic (``node_data`` bits 63 to 58 of each lane and ``htrans[0]``).
Shift and capture timing at the ports is given by the shift and capture SDC, on the netlists and SPEF.
In each SDC the port budgets of a clock count from the register clock pin of the routed top that stands nearest its mean arrival, named in the file, or from the clock's port where the clock reaches no register of the top.

``make handoff`` reads every view back before it writes ``SHA256SUMS``, and stops if any of these reads fails.

* OpenROAD reads the top netlist on the lane's LEF and slow Liberty, and links it with its two lanes.
* OpenROAD reads the block's LEF, and checks its pins against the netlist's ports, their edges and layers, the supply pins on M9, and that the obstructions cover the whole outline on every routing layer that the block uses (M1 to M9). It reads the three Liberty views, checks their pins and arcs against the ports and that the insertion delay of ``core_clk`` and ``hclk`` is largest at SS and smallest at FF, and links a wrapper that places the block.
* OpenSTA reads each mode's SDC on the final netlist, with no unmatched object and no warning, and checks that it sets what the project constraints set on the routed top.
* The GDS is checked to hold the lane's layout, placed twice, and the chain definition to match the chains traced through the netlists.

The set of run top-close-5 passed each of these reads.

The session logs are left in ``work/`` beside the set, outside the checksums.
The SRAMs are the PDK's abstract memories, which have no layout, and the GDS holds them as empty cells under their macro names.

Three-lane derivative
=====================

The derivative ``helmond_oce_3l`` is a block of its own, with a die of 142.56 x 198.72 um and the three lanes stacked from south to north over the shared strip.
Its ports are those of ``helmond_oce`` with three lanes (``node_data`` of 192 bits, ``code_data`` of 96 bits, three of each valid, ready, last and byte-count bit).
It holds three instances of a lane cell named ``oce_lane``, like the two-lane block, but the derivative's cell is 133.38 x 58.86 um, with its own pins, grid and chains.
Its LEF, GDS and Liberty views differ from the two-lane block's cell of the same name, so the two cells must never meet in one library, and the derivative's hand-off set is built apart, in ``build_3l/handoff``.
The release run builds that set (``make handoff-3l``) and reads each view back: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode, the scan chain definition and the IR results of both workloads.
OpenSTA's ``write_timing_model``, which writes every Liberty view of this project, sets the derates aside, finds each check as a scalar at the slews that its session gives the ports (none, since the views' constraints leave the driving cell out), and gives each output its latest arrival for hold too.
The derivative's lane views have their checks found again with the derates and at the slew ranges of the lane pins, and their outputs at FF take the earliest arrival (``flow/scripts/view_checks.tcl``), so they read every lane pin within 3.3 ps of flat timing (``make port-paths-3l``, run release-1.2-c); written by ``write_timing_model`` alone they read up to 56.5 ps of setup and 20.5 ps of hold better (run port-views-a).
Each data pin of those views carries a ``max_transition`` of 160 ps, the largest slew at which their setup checks hold.
The two-lane lane views have their checks found again as the derivative's do, from release 1.3 on.
The block's own views in both hand-off sets are written on the flat design, as described under Hand-off views, and read every block port within 1.8 ps of flat timing at SS and FF (runs release-1.4-d and release-1.4-b-3l).

Release 1.3
===========

Release 1.3 is release 1.2's two-lane block with ECO 1 (Helmond-OCE run record eco1).
The block's ports, pins and outline, the lane's ports and pins, and the clock and scan structure are those of release 1.2.
What changes for an integrator:

* ``ID`` reads 0x0CE0_0101, so that software can tell release 1.3 from the earlier ones.
* Each lane has the read-only register ``SLICE_BYTES`` at offset 0x030, the length in bytes of the last slice counted by ``SLICES`` (interface, Slice length). A logger reads ``SLICES``, ``SLICE_BYTES`` and ``SLICES`` again, and takes the length when both counts agree.
* Each of the top chains 0 to 15 is six stages longer, at 366 or 367 flops, and chains 16 to 23 keep 361. The hand-off set's chain definition is written again from the lane's.
* The lane views on which the top is timed, and the block's own Liberty views, read every port within 5 ps of flat timing, so the block's boundary can be timed on its views at the func constraints' drive and load.
* The lane's views hold each timed data pin to a 160 ps slew, and the top buffers the release's nets that exceeded it.

Release 1.4
===========

Release 1.4 keeps the ports, pins, outlines, register map and ``ID`` of release 1.3 (two lanes) and release 1.2 (three lanes), and lays both blocks out again (Helmond-OCE run record release-1.4).
What changes for an integrator:

* ``node_ready`` and ``code_valid`` stay 0 after a ``core_rst_n`` pulse between two edges until the lanes' registers have left reset, at the second edge after the pulse.
* Each lane's laser table reads 0 after ``core_rst_n`` in RTL simulation as in the netlist.
* The two-lane block's chains hold 364 or 365 flops each, and the hand-off set's chain definition is the one its flow writes.
* Both hand-off sets are built from the new databases, so their GDS, LEF, Liberty, netlists and SPEF replace the earlier releases'.
