==========================
Helmond-OCE implementation
==========================

Helmond-OCE is built at two levels.
The lane partition ``oce_lane`` is hardened once and placed twice (``LANES`` = 2, chosen as given under Cell budget), stacked from south to north, both at orientation R0.
The top level ``helmond_oce`` holds the shared logic (AHB-Lite slave, register file, clock-domain bridge, the top end of each lane's ``cfg_*`` and ``sts_*`` bus, reset synchronizers and the top scan segments), the port buffers, the test clock multiplexers and clock trunks, the scan lockup latches and the top power grid.
The coding rules and the memories are given in the Helmond-OCE specification, and the ports and registers in the Helmond-OCE interface.

RTL freeze is declared at the RTL of commit c380082, and the outline below is set from the areas measured on it.
Later RTL changes need a reason from a report, a review finding or a failing test, given in the commit.

Partitions
==========

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - clocks seen
   * - ``oce_lane``
     - 2
     - node input, prefetch, angular, planar, direct, bin sequencer, coder, packer, lane registers, three ``fakeram7_256x32`` and one ``fakeregfile_128x64``
     - ``core_clk`` pin (``core_clk`` in func and capture, the lane's own shift clock in shift) and ``array_clk`` pin (``core_clk`` in func and capture, ``scan_clk_2`` in shift)
   * - ``helmond_oce``
     - 1
     - shared logic, port buffers, clock multiplexers and trunks, lockup latches, top grid
     - ``core_clk``, ``hclk``, ``scan_clk_0``, ``scan_clk_1``, ``scan_clk_2``

The lane has two clock pins and one synchronous reset pin, and every clock-domain crossing lies in the top.
The ``array_clk`` pin clocks the lane's two clock-gated arrays, the 64 x 16-bit laser table and the packer's output FIFO.
Both pins carry ``core_clk`` in func and capture, so the lane's constraints define ``core_clk`` on both pins in those modes and the lane times ``core_clk`` alone.
The lane has the same three modes as the top, and its timing views are written from its capture constraints as well, so that the top can time ``scan_en`` into it.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - capture
     - setup uncertainty
   * - ``core_clk``
     - 1176 ps (850 MHz)
     - stopped
     - 10 ns
     - 35 ps in func, 300 ps in capture
   * - ``hclk``
     - 2500 ps, asynchronous to ``core_clk``
     - stopped
     - stopped
     - 75 ps
   * - ``scan_clk_0``, ``scan_clk_1``, ``scan_clk_2``
     - stopped
     - 5 ns, rising at 0, 1667 and 3333 ps
     - stopped
     - 150 ps

Setup uncertainty is 3% of each period, and hold uncertainty is 10 ps on every clock.
The shift clocks are staggered by a third of their period by the chip's test controller, to limit the tester's supply current.

.. list-table:: Case analysis
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_in``
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 1
     - 2 ns input delay against the shift clock of its group
   * - capture
     - 1
     - free, 2 ns input delay against ``core_clk``
     - 2 ns input delay against ``core_clk``

``scan_en`` is left free in capture, where its paths to the scan flops, the clock gates, the SRAM wrappers and the multiplexer selects are timed (Helmond-OCE design review, DR-10).
The scan inputs are held at 0 in func by the chip's test controller, and the func mode states this by case analysis, because the scan flops' SI arcs have no condition and a 2 ns input delay cannot be met at 1176 ps (DR-14).
In shift and capture each port is timed against the clock that its registers take in that mode.

Every lane clock pin is driven by its own test clock multiplexer at the southwest corner, which gives four lane multiplexers.
The shared ``core_clk`` registers and the ``hclk`` registers have multiplexers of their own.

.. list-table:: Clock multiplexers
   :header-rows: 1

   * - output
     - func
     - shift
     - capture
   * - lane ``K`` ``core_clk`` pin
     - ``core_clk``
     - ``scan_clk_K``
     - ``core_clk``
   * - lane ``K`` ``array_clk`` pin
     - ``core_clk``
     - ``scan_clk_2``
     - ``core_clk``
   * - shared ``core_clk`` registers
     - ``core_clk``
     - ``scan_clk_0``
     - ``core_clk``
   * - shared ``hclk`` registers
     - ``hclk``
     - ``scan_clk_0``
     - ``core_clk``

A multiplexer selects the shift clock when ``test_mode`` and ``scan_en`` are both 1.
The shift clocks are not defined in capture, so the multiplexers pass only ``core_clk`` there.

In func the two pins of a lane carry ``core_clk`` through different multiplexers and trunks, and paths run between the two trees inside the lane (laser table to laser search, and packer logic to and from the output FIFO).
The top therefore balances all four lane pins against each other (Clock tree).
In shift the two pins carry different clocks, with ``array_clk`` 3333 ps after the ``core_clk`` pin in lane 0 and 1667 ps after it in lane 1.
No chain crosses between the pins, and the lane's own shift timing must cover both offsets, because the one hardened lane is placed in both positions.

Clock gates are instantiated in the RTL through a wrapper around the ASAP7 ICG.
Its test enable is ``scan_en``, which opens every gate in shift.
The wrapper also opens the gate while its domain is in reset, so that the registers behind it take their reset values (DR-18).

Paths between ``core_clk`` and ``hclk`` pass only through the bridge's two-flop synchronizers and its held registers.
They are bounded by a maximum delay of one ``core_clk`` period with clock latency ignored, and have no hold check.

Resets
======

``core_rst_n`` and ``hresetn`` are both active low and asserted asynchronously.
The registers themselves take a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

``core_rst_n`` is released through two-flop synchronizers, one for each lane on that lane's clock, placed beside the lane's clock pins, and one for the shared logic on its own clock.
Their stages are registers with an asynchronous clear, which synthesis maps to the kit's ``DFFASRHQNx1``, so in simulation too the release reaches the registers of the domain after the edge that makes it.
The ``core_rst_n`` port itself also forces ``node_ready`` and ``code_valid`` low at the top, and each lane's synchronized reset keeps them low until the lane's registers have left reset, also after a pulse that falls between two edges.
They fall without a clock edge, and no word moves at the edge where the registers take their reset values.

``hresetn`` is released by the system synchronously to ``hclk``, and the AHB-Lite slave uses it directly.
Its address-phase capture and pending flag are reset by the port itself, and the ``ready`` register behind ``hreadyout`` is set at the first ``hclk`` edge in reset, so an access in the first cycle after the release is captured whatever drives ``hready``.
``hreadyout`` and ``hresp`` are driven from registers, with no combinational path from ``hresetn`` to a bus output, so ``hresetn`` takes the AHB-Lite input budget of 1,250 ps like every other bus input.

The bridge's held address, lane select, write data and read data registers have no reset.
Its request, acknowledge and link flags are reset by their own domain, and each side starts traffic only after the other side has echoed its state, as the specification describes under the clock-domain bridge.
A transfer in flight therefore either completes with its own address and data or is dropped.

In test mode each reset synchronizer is bypassed by its reset port, and the reset synchronizers are the only registers outside the scan chains.

Scan
====

The design has 24 chains, 8 for each shift group.
Lane ``K`` has 12 chains, 8 on its ``core_clk`` pin in group ``K`` and 4 on its ``array_clk`` pin in group 2, mapped to the top chains as given in the Helmond-OCE interface (Scan chains).
Chain ``C`` enters at ``scan_in[C]``, runs through its lane chain and then through one top segment of shared registers, and leaves at ``scan_out[C]``.
The top segments shift on ``scan_clk_0``, and the 16 chains 8 to 23 pass a lockup latch where they enter their segment.
Scan outputs are gated by ``test_mode``, and the SRAM wrappers hold chip enable and write enable low while ``scan_en`` is 1.

Each lockup latch is a ``DLLx1``, transparent while ``scan_clk_0`` (the capturing clock) is low (DR-11).
It opens at 2500 ps, passes the bit that its lane launched at 1667 or 3333 ps, closes at the capture edge at 5000 ps and holds the bit through it.
No latch adds a shift stage.
The margins below are before cell delays and uncertainty.

.. list-table:: Lockup latch timing, one shift period
   :header-rows: 1

   * - group
     - launch
     - latch open
     - capture and latch close
     - launch to close
     - close to next launch
   * - 1
     - 1667 ps
     - 2500 to 5000 ps
     - 5000 ps
     - 3333 ps
     - 1667 ps
   * - 2
     - 3333 ps
     - 2500 to 5000 ps
     - 5000 ps
     - 1667 ps
     - 3333 ps

A latch transparent while the launching clock is low would fail on group 2.
``scan_clk_2`` is high from 3333 to 5833 ps, so that latch would be closed at 5000 ps and the segment's first flop would take the previous bit.

The chain definition counts flops only.
The ASAP7 scan flop has only a QN output and every stage inverts, which the chain definition states for each chain.

The lane holds 4,230 flops.
The laser table and the output FIFO put 1,376 of them on the ``array_clk`` pin, about a third, and the ``core_clk`` pin takes 2,854.
The shared part holds 193 flops.
All 24 chains then hold (2 x 4,230 + 193) / 24 = 360.5 flops each, and the top segments are sized to make up the difference.
The figures below are those of the stitched placement (run scan-stitch in the run records).

.. list-table:: Chain lengths
   :header-rows: 1

   * - chains
     - lane pin
     - lane flops
     - top segment
     - chain
   * - 0 to 15
     - ``core_clk``
     - 356 or 357
     - 3 to 5
     - 360 or 361
   * - 16 to 23
     - ``array_clk``
     - 344
     - 16 or 17
     - 360 or 361

Every chain is 360 or 361 flops long, well within 5% of each other, and 16 lockup latches stand where chains 8 to 23 enter their segments.

Each shift clock drives the flops of its own group's lane chains, and ``scan_clk_0`` drives every top segment as well.

.. list-table:: Flops on each shift clock
   :header-rows: 1

   * - clock
     - flops
   * - ``scan_clk_0``
     - 2,854 (lane 0, ``core_clk`` pin) + 193 (shared) = 3,047
   * - ``scan_clk_1``
     - 2,854 (lane 1, ``core_clk`` pin)
   * - ``scan_clk_2``
     - 2 x 1,376 = 2,752 (both ``array_clk`` pins)

Group 0 carries about 7% more flops than group 1 and 11% more than group 2.
This breaks no limit, and the stagger still spreads the edges (DR-17).

Floorplan
=========

Outline
-------

The outline is set at RTL freeze from the areas measured on the placed levels of the frozen RTL, with scan flops swapped in and the chains stitched (run lane-freeze-1 for the lane, run scan-stitch for the top's own cells).
The lane holds 3,453.4 um2 of standard cells and four SRAMs of

   3 x 8.36 x 42.0 + 8.36 x 33.6 = 1,053.4 + 280.9 = 1,334.3 um2,

and the top holds 243.0 um2 of its own cells.
At 53% utilization (standard cells of both levels and the 8 SRAMs over the core), the core is

   (2 x 3,453.4 + 243.0 + 2 x 1,334.3) / 0.53 = 9,818.3 / 0.53 = 18,525 um2.

A 1.4:1 rectangle of that area, taller than wide, is sqrt(18,525 / 1.4) = 115.03 um wide and 161.04 um tall.
The core is set to 2,130 sites by 596 rows, 115.02 x 160.92 um (18,509 um2, 53.0%, 1.399:1).
The die adds a margin of 1.08 um (four rows) on every side, which gives 117.18 x 163.08 um.

.. list-table::
   :header-rows: 1

   * - outline at RTL freeze
     - width (um)
     - height (um)
   * - die
     - 117.18
     - 163.08
   * - core
     - 115.02
     - 160.92
   * - lane partition
     - 108.00
     - 71.82

The outline stays taller than wide.
A wide outline of the same area (161 x 115 um) would give lane strips of (115 - 12 - 4) / 2 = 49.5 um, which still hold the 42 um planar buffers but leave only 7.5 um of rows above them.

Strips
------

.. list-table::
   :header-rows: 1

   * - region
     - size
     - position
     - contents
   * - shared strip
     - 115.02 x 12 um
     - south edge
     - shared logic, test clock multiplexers, reset synchronizers, lockup latches, south port buffers
   * - lane 0
     - 108 x 71.82 um
     - on the shared strip
     - ``oce_lane``
   * - channel
     - 108 x 4 um
     - south of lane 1
     - clock trunks of lane 1's two clock pins, its ``cfg_*``, ``sts_*`` and scan buses
   * - lane 1
     - 108 x 71.82 um
     - on the channel
     - ``oce_lane``
   * - port-buffer columns
     - 3.0 um (west) and 4.02 um (east) by 160.92 um
     - west and east edges
     - buffers of the node and code ports

The lanes are 108 um wide, placed 3.0 um from the core's west edge on an M4 track of their pins.
A lane is 71.82 um (266 rows) tall, which is more than the 42 um of a planar buffer and leaves 29.82 um of rows above the SRAMs along the whole lane.
The stack is 12 + 2 x 71.82 + 4 = 159.64 um tall and leaves 1.28 um free along the north edge.
A lane strip is 108 x 71.82 = 7,756.6 um2 and holds the lane's 4,787.7 um2 of placed cells and SRAMs, which is 61.7%.
The 2,995.8 um2 of the core outside the lanes holds the top's 243.0 um2 of shared logic, port buffers, multiplexers and latches, and leaves room for the trunk repeaters, so the core as a whole comes to 53.0%.

As placed (run top-strip in the run records), lane 0 stands 11.88 um above the core's south edge and lane 1 3.78 um above lane 0, the multiples of 2.16 um nearest the 12 um strip and the 4 um channel, because rows and the lanes' pin tracks meet on that grid.
The core's rows come to 115.02 x 160.92 um (1.399:1).
The lane's M5 straps start 1.644 um from its west edge, which lines them up with the top's straps and reaches the rails east of the context store, so ``core_rst_n`` stands 2.5 um east of the middle of the south edge.

The node stream enters every lane from the west and the code stream leaves at the east.
The top routes the ``cfg_*``, ``sts_*`` and scan buses of lane 1 north over lane 0 on M7 and drops them into the channel south of lane 1.

Lane floorplan
--------------

The units run west to east in the lane's data-flow order (Helmond-OCE specification, Units and pipeline).
The three planar buffers sit together along the lane's south edge under the planar unit, and the context store sits along the same edge under the coder.
Each SRAM is flush with the south edge at orientation R0 (pins on its west edge) or MY (pins on its east edge), whichever makes its pin edge face its unit.
A channel of at least 5 um runs beside every pin edge for the hold buffers, because every SRAM input needs 50 ps of hold at each corner, which takes about five buffers.
The four SRAMs and their channels take 4 x 8.36 + 4 x 5 = 53.4 um of the 108 um south edge.
The middle of the south edge is kept free of SRAMs for the two clock pins, with the planar buffers west of it and the context store east of it.
The ``array_clk`` tree spans the lane as the ``core_clk`` tree does, from the laser table in the angular unit to the output FIFO in the packer at the east end, so the two trees are of similar depth.

.. list-table:: Lane pins
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west (71.82 um)
     - ``node_valid``, ``node_ready``, ``node_data[63:0]``
     - 66
   * - east (71.82 um)
     - ``code_valid``, ``code_ready``, ``code_data[31:0]``, ``code_last``, ``code_bytes[1:0]``
     - 37
   * - south (108 um)
     - ``core_clk`` at the middle and ``array_clk`` beside it, ``core_rst_n``, ``cfg_*``, ``sts_*``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 104

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west (160 um)
     - ``node_valid``, ``node_ready``, ``node_data``, each lane's group beside its lane
     - 132
   * - east (160 um)
     - ``code_valid``, ``code_ready``, ``code_data``, ``code_last``, ``code_bytes``, each lane's group beside its lane
     - 74
   * - south, west end
     - ``core_clk``, ``hclk``, ``scan_clk_0``, ``scan_clk_1``, ``scan_clk_2``, ``core_rst_n``, ``hresetn``
     - 7
   * - south
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 140

No other top port is planned, and a new one needs a name that a port budget covers.

Layers and power grid
=====================

.. list-table::
   :header-rows: 1

   * - layers
     - top
     - lane
   * - M1, M2
     - rails in the top's own rows
     - rails
   * - M2 to M6
     - signals
     - signals
   * - M5, M6
     - straps in the top's own rows
     - straps, the M6 straps being the lane's power pins
   * - M7
     - signals, and straps over the whole core
     -
   * - M8, M9
     - power meshes
     -

Signals stop at M6 inside a lane, so the top can route over the lanes on M7.
The lane's M5 straps stand at a 2.7 um pitch, and each memory has six pairs of M5 straps of its own at a 1.08 um pitch across its M4 supply bars, which took the lane's drop from 1.02% to 0.28% (runs lane-route-2 and lane-freeze-3).
Bumps stand at a 50 um pitch over the block on M9, with VDD and VSS alternating along rows and columns.
Each bump is modelled by source points on every M9 strap of its net under the bump pad (DR-12).
One point a bump reads about twice the drop.
Until the chip fixes the bump grid against the block, the grid is taken centred on the core, which puts 3 x 4 bumps (6 a rail) of 16 um at x = 7.51, 57.51 and 107.51 um and y = 5.46, 55.46, 105.46 and 155.46 um in core coordinates.
The sign-off source points are written from the routed top into ``signoff/helmond_oce.bumps.toml`` (``make bump-sources``).

IR drop
-------

The limit is 3% static drop per rail at 1.25 times the larger of two workloads.
Static drop scales with the load, which makes this 3 / 1.25 = 2.4% at the workload itself, shared out between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - at the workload
     - at 1.25 times the workload
     - measured from
   * - ``helmond_oce``
     - 2.0%
     - 2.5%
     - bumps to the lanes' M6 pins and the top's cells
   * - ``oce_lane``
     - 0.4%
     - 0.5%
     - the lane's M6 pins to its cells
   * - sum
     - 2.4%
     - 3.0%
     -

The two workloads are the functional peak (the sustained workload bench run with all lanes coding) and shift (pseudo-random patterns on all groups, with every clock gate forced open by ``scan_en``).

.. list-table:: SRAM power for IR analysis
   :header-rows: 1

   * - macro
     - func
     - shift
   * - ``fakeregfile_128x64``
     - 4 mW
     - 0.1 mW
   * - ``fakeram7_256x32``
     - 2.5 mW
     - 0.1 mW
   * - one lane
     - 11.5 mW
     - 0.4 mW
   * - block
     - 23 mW
     - 0.8 mW

The first estimate for the top is about 1.6% at 2 W/mm2, scaled from an ASAP7 grid with 50 um bumps and sources on the straps under each pad.
Note that the SRAMs alone give 23 mW, or 1.26 W/mm2 over the 0.0182 mm2 core, and this estimate is weak until the workload's power is measured.

Clock tree
==========

The ``core_clk`` tree starts at the southwest corner and reaches both clock pins of each lane at the middle of its south edge.
With the pins at x = 57 um and y = 12 and 87.82 um in core coordinates, the trunks are 69 and 144.8 um long, and lane 0's two trunks take a balancing delay.
Inside a lane the farthest register is 54 + 71.82 = 125.8 um from the mid-south pins, against 179.8 um from a corner pin (DR-15).

The two pins of a lane are fed by different multiplexers and trunks, and the lane times the paths between their trees as paths of one clock.
The top's 30 ps of skew therefore holds between all four lane pins, and the lane's 40 ps between its registers on both pins.

.. list-table:: Clock budget at SS
   :header-rows: 1

   * - item
     - insertion
     - skew
   * - top, from ``core_clk`` to each of the four lane pins (multiplexer, trunk, balancing delay)
     - 120 ps
     - 30 ps between all four lane pins
   * - lane, from either pin to its registers
     - 210 ps
     - 40 ps over the registers of both pins
   * - margin
     - 20 ps
     - 10 ps
   * - limit
     - 350 ps
     - 80 ps

Each lane pin has a trunk of its own from its multiplexer, north along the west edge of the core and east below the lane, with a BUFx12f every 75 um at most.
The far lane's multiplexers take ``core_clk`` and ``scan_clk_2`` from the ports ahead of the port buffers, and its two trunks take no balancing delay.
The near lane's trunks are delayed at the multiplexer end by BUFx2 stages, until each pin is at most one stage ahead of the far lane's later pin.
M2 is taken out of the channel below the far lane, so that its trunks run east on M4.
After routing, the two pins of each lane are matched on extracted parasitics by the threshold voltage of the buffers on their trunks, which moves no cell or wire.
They are matched at FF with the ``array_clk`` pin 3 ps ahead, because the lane's thinnest paths between its two trees run from ``core_clk`` registers to the packer, and no pin may pass 115 ps at SS.
On the two-lane block a stage on the routed top then buffers every lane input over 100 ps of slew or more than 60 um from its driver, because the lane views hold each data pin to 160 ps and slews read before extraction lie up to a third under sign-off's, and repairs hold at the lane paths to 10 ps on the extracted parasitics (``flow/scripts/top_eco.tcl``).

Inside a lane the tree builder hangs each clock gate on the tree like a register and builds the gated subtree below it.
After the tree is built, a buffer that feeds only a gate is bypassed, so are the root buffers of gated subtrees of up to 48 registers, and each gate is sized for what it then drives.
The prefetch and angular pipe gates are ICGx3, the eight packer gates ICGx5, and the 64 laser-table gates stay ICGx1.
Once the tree is built, the lane's flow constraints make ``array_clk`` a clock of its own, with 15 ps of hold uncertainty between the two pins against 10 ps within each, so that hold between the two trees is repaired with room for the top's trunks.

In release 1.0 the trunks take 91.4 to 116.7 ps at SS, so the four lane pins lie within 25.3 ps of each other, and the lane trees take 195.1 to 204.8 ps (``make clock-report``, run top-close-5).
``core_clk`` insertion is 314.4 ps with 58.2 ps of skew at SS, and the lane's registers alone span 30.9 ps (``make lane-clocks``, run lane-close-2).

The shared registers are balanced to the mean arrival at the lanes' registers.
The top's clock buffers are LVT, and the trunks and test clock multiplexers SLVT, except for trunk buffers that the matching moves to LVT or RVT.
Inside the lane the tree buffers and clock gates are SLVT, and the delay buffers that the tree builder puts ahead of the ungated registers are bypassed while those registers come more than half a buffer after the gated ones. With LVT buffers the two-lane lane's ``array_clk`` tree took 223.3 ps at SS, over its plan (run release-1.4-a).
The SRAMs' clock pins are balanced with the registers around them rather than put on a tree of their own.

``scan_clk_0`` and ``scan_clk_1`` reach the ``core_clk`` pins of lanes 0 and 1, and ``scan_clk_2`` reaches both ``array_clk`` pins, each through that pin's multiplexer and trunk.
``scan_clk_0`` also clocks the shared registers in shift.
Each shift clock's skew is held within 80 ps.

Hold repair and leakage
=======================

Most hold repair in a lane lies on the scan connections, where one register's ``QN`` drives the next one's ``SI`` with no logic between.
The chains are stitched after global placement, and chain neighbours mostly share a leaf buffer of the tree that is built later: at the scan inputs the capture clock comes 2.7 ps before to 2.7 ps after the launch clock for 80% of the connections (lane-close-2, placement estimate after the tree).
Reordering the chains after the tree would therefore save little, and the chains keep their order.
What sets the hold on a scan connection is the register's own clock to ``QN`` at FF, against the scan input's hold time and the 10 ps of uncertainty.

After the tree is built, each register goes to RVT unless its data input or its output sits on a path with less than 40 ps of setup slack on the placement estimate, or its output drives more than eight pins.
Sign-off read setup 19.5 ps below that estimate in lane-close-2, and nets of high fanout are buffered again after global routing, where one such RVT register lost 26 ps.
An RVT ``SDFHx1`` takes 39.5 ps from clock to ``QN`` at FF against 32.6 ps in LVT, which halves the hold repair on the scan connections, and it leaks a sixth as much at SS.
Its clock pin loads the tree 3% less.

Hold is then repaired with the kit's ``HB1xp67`` delay cell alone.
The platform bars every fractional-drive cell to ease pin access in dense logic, but this cell gives about the delay of a ``BUFx2`` at FF on four sites instead of five, and the hold cells stand one to a scan connection rather than in clusters.
The hold margin of the lane's flow is the 5 ps that sign-off must keep at FF, plus the largest gap between the estimate after the tree and sign-off's extraction at endpoints repaired near the margin (6.9 ps at scan inputs, 3.9 ps at data inputs, lane-close-2), plus the 2.3 ps that the lane lost in flat timing (top-close-5), which gives 14.2 ps.
The estimate after global routing is no closer to sign-off (8.5 ps at most), so hold is not repaired later instead.
At the top, the lanes' data inputs are held to 22 ps, 6 ps over the top's margin, because their trunks are matched only after routing, and sign-off read 11.4 ps below the estimate at ``node_data`` of lane 1 in top-close-5.

After routing, threshold swaps recover leakage at both levels, SLVT to LVT and then LVT to RVT, on cells whose setup slack at SS stays at least 25 ps on the flow's extraction and whose hold at FF stays at least 10 ps, with no new slew, capacitance or fanout violation.
The flow's extraction read the lane's worst setup at 20.58 ps where sign-off read 20.6 ps in lane-close-2, and paths from the lane's inputs read 6 ps less in flat timing than in the lane (trial lane-hold-1), so the floor keeps the specification's 15 ps with 4 ps to spare.
Slews are judged against the kit's 320 ps less the flow's 20% slew margin, and the driver of a net already past that keeps its threshold.
Clock cells and hold cells keep their thresholds, and so do the cells between a level's data ports (or, at the top, the lanes' pins) and the first registers, because each level times those paths against port budgets that the other level's side can overrun: flat timing read a path from ``node_valid`` into lane 1 54 ps short once the lane's side had been slowed to the floor.
The swaps are chosen on a copy of the routed database in a session of their own, because extraction rewrites the routed wires of the database it runs on, and only the chosen masters are applied before the final database is written.
The three flavours of a cell share one footprint and one set of pins, so no wire moves, and the swap is refused for any master whose size or pins differ.

The final report of each level runs no drop analysis of its own.
The stock analysis feeds the grid from every top strap and takes the memories at their Liberty power, so its figure (4.24% on VDD in the lane in release 1.0) matches neither the sign-off check, which feeds each level from its own supply points, nor the project's analysis at 1.25 times the workloads (IR drop, above), and those two stand.

Port budgets
============

Every budget counts from the mean clock arrival at the registers of the level where it is set (DR-16).
The top sees a lane through the lane's timing model, and flat timing of the top with the two lanes checks the sum.
The lane's timing views are written with a clock of its own on each clock pin, so that every port is timed against the pin whose registers it reaches, and views written before the lane's tree is built carry no clock tree delay.

.. list-table::
   :header-rows: 1

   * - ports
     - top port
     - lane pin
     - clock (func)
   * - ``node_valid``, ``node_data``, ``code_ready``
     - 500 ps input delay
     - 560 ps input delay
     - ``core_clk``
   * - ``node_ready``, ``code_valid``, ``code_data``, ``code_last``, ``code_bytes``
     - 470 ps output delay
     - 530 ps output delay
     - ``core_clk``
   * - ``cfg_*`` (lane inputs)
     -
     - 700 ps input delay, registered at both ends
     - ``core_clk``
   * - ``sts_*`` (lane outputs)
     -
     - 700 ps output delay, registered at both ends
     - ``core_clk``
   * - AHB-Lite
     - 1250 ps each way
     -
     - ``hclk``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (no lane pin)
     - 2 ns each way in shift and capture
     - 2 ns each way in shift and capture
     - held in func

The top's share of a node or code path is 560 - 500 = 530 - 470 = 60 ps, for the port buffer and the wire to the lane's pin.
The lane keeps 1176 - 560 = 616 ps from its west pins to its registers and 1176 - 530 = 646 ps from its registers to its east pins, less uncertainty and OCV.

Cell budget
===========

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top
   * - cells
     - 25,105 (first synthesis)
     - 3,000 (planned)
   * - standard-cell area
     - 3,270 um2 (first synthesis)
     - 450 um2 (planned)
   * - cells, ceiling
     - 32,000
     - 6,000
   * - hold buffers, over all modes
     - under 8% of cell area
     - under 8% of cell area
   * - SLVT cells
     - at most 32%
     - at most 32%

The block's target is about 51,000 cells.
With two lanes it has 2 x 25,105 + 3,000 = 53,210 cells, and with three it would have 3 x 25,105 + 3,000 = 78,315.
``LANES`` is therefore 2.
Each lane codes one bin per cycle, so the block codes 1.7 Gbins/s at 850 MHz.

The flow lists LVT first among the threshold-voltage libraries (LVT, RVT, SLVT), because the coder's range loop needs LVT cells to meet 1176 ps at the slow corner.
With RVT cells the loop misses by about 150 ps before placement.

SRAM timing
===========

The kit gives both SRAMs a typical view only, with a clock-to-output of 218 ps and 50 ps of setup and hold on every input.
Sign-off derates an instance that has only a typical view by 10%, which gives 240 ps.
The design is planned at 330 ps (1.5 times the typical figure), because there is no slow view.
An SRAM read path at SS then leaves 1176 - 35 - 330 = 811 ps, before OCV, for the logic after the macro and the capturing register.
This is why the coder reads the context store two cycles ahead into a register (DR-2).
Every timing figure that rests on the SRAMs is an estimate.

Measured results are kept in the run table under ``runs/``, and the README compares them with these budgets.

Three-lane derivative
=====================

The derivative ``helmond_oce_3l`` builds the same RTL with three lanes under the levels ``oce_lane_3l`` and ``helmond_oce_3l``, with the flow settings below in their own configurations.
Every derivative option is read from the environment and is off in the two-lane configurations.

The outline follows the rule of the two-lane block, from the levels placed with scan flops and chains (run record derivative).
The lane holds 3,448.4 um2 of cells and 1,334.3 um2 of SRAM, and the top 283.1 um2 of its own cells, so the core is

   (3 x 3,448.4 + 283.1 + 3 x 1,334.3) / 0.53 = 27,606 um2,

or 140.42 x 196.59 um at 1.4:1.
It is set to 2,600 sites by 728 rows (140.40 x 196.56 um, 53.0%, 1.400:1), with the die 1.08 um larger on every side (142.56 x 198.72 um).
The lane strip is 7.02 um narrower than the core, as in the two-lane block, and 218 rows tall (133.38 x 58.86 um), which leaves 0.54 um above the third lane.
The lane's floorplan keeps the two-lane arrangement from the data flow: node stream on the west edge, code stream on the east edge, planar buffers straddling the middle with the clock pins between them, and the context store under the coder.
The wider and lower strip leaves about 16.6 um of rows above the 42 um planar buffers and 19 um of full-height rows east of the context store.

.. list-table:: Clock budget of the derivative at SS
   :header-rows: 1

   * - item
     - insertion
     - skew
   * - top, from ``core_clk`` to each of the six lane pins
     - 145 ps
     - 30 ps between all six lane pins, at SS, TT and FF
   * - lane, from either pin to its registers
     - 185 ps
     - 40 ps over the registers of both pins
   * - margin
     - 20 ps
     - 10 ps
   * - limit
     - 350 ps
     - 80 ps

Lane 2's pins are 208 um of trunk from the clock pins.
Trunks over two stages take BUFx16f drivers, the top's clock nets are routed on M6 and M7 (so the channels keep their M2), and a lane's reset synchronizer hangs on the trunk one stage before the pin.
On the placed top this gives 126.0 to 138.2 ps at the six lane pins at SS (run top3l-trunks-2).
The lane's tree is built as in the two-lane block.

The lane's M5 straps stand at half the two-lane pitch (1.35 um), because the whole lane shifts in one group.
In shift both clock pins of lane K take ``scan_clk_K``, and the lane is stitched as 8 chains of all its flops, each entering through a buffer at its ``scan_in`` pin.
Every port buffer of the lane is placed at its pin and held there, so that the lane's timing view has no wire behind a pin.
The lane's repair after the tree and after global routing aims at 25 ps of setup slack instead of 0, because global routing took 33 ps from the paths between the configuration registers and the angular pair registers (run lane3l-2), and the lane's target is +15 ps.

The top routes over the lanes on M7, which the lane's abstract leaves free.
OpenROAD's global router takes a hardened block as an obstruction on every routing layer up to the top one, so it counted 94,576 M7 resources on the derivative's top against 599,739 without the lanes, and sent the buses and chain ends of lanes 1 and 2 round lane 0 through the 3 um west column, where they overflowed (run top3l-1).
During the router's own calls the lane's master is therefore typed as a pad, whose obstructions the router takes shape by shape and whose pins keep the access that a block's pins get.
The detailed router and every later step read the lane as a block.

After global placement the cells of the bus slave, the bridge and the shared reset synchronizer are moved into the shared strip at the same x, because the buses of lanes 1 and 2 pull them into the west column and the channel below lane 1, and the shared clock's tree then follows them there.
The lane pins are matched after routing as in the two-lane block, with ``array_clk`` aimed 3 ps ahead of ``core_clk`` at FF, under the plan's 145 ps at SS less 1 ps.
Each pin counts what the clock report reads beyond it inside the lane, 4.5 ps behind ``array_clk`` and 6.5 ps behind ``core_clk``, whose net also leads to a delay buffer of the lane's tree 19 um inside.
The tree stage balances the near lanes' trunks to the latest pin with delay stages on placement estimates, and routing takes 12 to 25 ps from the long trunks but nothing from the stages, so after routing the near lanes' pins come late.
The matching therefore ranks each threshold swap by the lanes' miss at FF plus ten times the excess of the later pin over the limit, so that a late pin is sped up before the other is slowed (run record release-1.2).
Flat timing reads the paths from ``core_clk`` registers to the packer's ``array_clk`` registers inside a lane worse than the lane alone, by the mismatch of the lane's two pins that the matching leaves (up to 13.4 ps at FF) and by the derates on the two trunks, since the launch takes the early arrival and the capture the late one (12.3 ps at FF, less 2.4 ps of common path).
The derivative's lane repairs hold to 14.2 ps, as the two-lane lane does, and its flow SDC gives the paths between its two clock pins a hold uncertainty of 36 ps, the usual 10 ps and both of those parts; a repair to 20.2 ps everywhere put most of its cells on scan connections, where the pins' mismatch does not reach (run record release-1.2, trials lane3l-hold and lane3l-views-c).

The lane's views come from OpenSTA's ``write_timing_model``, which sets the derates aside, finds each check as a scalar at the slews of its session (none at the ports), and gives each output its latest arrival for hold too.
``flow/scripts/view_checks.tcl`` finds the checks again with the derates of the lane's ports.sdc, setup at the largest data slew and smallest clock slew and hold the other way round, writes the largest data slew as each timed data pin's ``max_transition``, and moves the fast view's clock-to-output arcs to the earliest arrival (``LANE_VIEW_CLOCK_SLEW``, ``LANE_VIEW_INPUT_SLEW``).
The clock ranges hold the slews that the top's trunks give the lane pins, and the smallest data slew, 3 ps, lies below the 4.4 ps read at a node pin at FF. With those views every lane pin reads within 3.3 ps of flat timing (run record release-1.2, run release-1.2-c).
