==========================
Helmond-OCE design review
==========================

The plan of Helmond-OCE was reviewed before design work by working concrete cases through it and recomputing its budgets.
Each finding below was shown with a failing case, and each fix is now part of the Helmond-OCE specification, interface or implementation.
Findings DR-24 to DR-27 come from a second review of the plan against the coding rules and the resets.
Findings DR-28 to DR-32 come from a reading of the reports, run records, constraints and testbench of the first signed-off build (runs lane-freeze-3 and top-freeze-3).
Findings DR-33 to DR-40 come from a reading of release 1.0 (runs lane-close-2 and top-close-5) and of one ``make signoff`` from a clean checkout of it.
Findings DR-41 to DR-45 come from a review of the plan for the three-lane derivative, and DR-46 to DR-48 from a reading of release 1.1.
Findings DR-49 to DR-52 come from a review of the plan for ECO 1 (release 1.3), which adds ``SLICE_BYTES`` to release 1.2's routed two-lane block.
Findings DR-53 and DR-54 come from RTL simulation of release 1.3's resets at the block's ports, and apply to both blocks.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Sibling nodes whose entries share one 32-bit planar-buffer word both read it before the first writes. The second write-back restores the first node's old entry, because the macro has no write mask.
     - serious
     - Each node writes back the merged word in the cycle after its compare, before the next read, and a bypass register holding the last written word is matched on the word address.
     - ``+test=siblings``, on all three axes
   * - DR-2
     - With the context store read one cycle ahead, the SRAM output, select, bypass, range multiply and renormalization take about 1,100 to 1,200 ps against about 1,090 ps.
     - serious
     - The store is read two cycles ahead into a register, with a bypass at distances one and two. The SRAM is planned at 330 ps.
     - placed timing of the coder loop at SS, run record in runs/, and ``+test=ctx_reuse``
   * - DR-3
     - Under backpressure a carry run held in the output FIFO overflows it when it resolves, or deadlocks the lane when the resolving bin is never coded.
     - serious
     - A valid/ready bin queue lets the coder stall on any bin. The packer keeps the run as a count, and its almost-full flag reserves two items for each bin in flight plus the flush.
     - ``+test=carry``, with direct-coded points whose low bits are all ones
   * - DR-4
     - Writes to an enabled lane got ERROR, so the enable itself could not be cleared, and only a core reset of every lane stopped a lane.
     - serious
     - The control register is writable at any time. Clearing the enable stops the lane at its slice end and sets ``STATUS.idle``, and only parameter and table writes to a lane that is not idle get ERROR.
     - ``+test=reload``
   * - DR-5
     - With inputs always valid, the next slice's first node arrives while the last write-back is pending, and the sweep either fights it for the port or lets an old entry survive.
     - serious
     - The lane drains the last write-back and context update, then clears the buffers, context store, bypass registers and trackers.
     - ``+test=back_to_back``, checked slice by slice
   * - DR-6
     - A node planar on all three axes with one child has six planar bins. Written back only after coding, its entries reach the next node's read 7 cycles after its own read, beyond the 5-cycle turnaround.
     - serious
     - Entries and tracker updates are formed from the occupancy byte and eligibility, ahead of coding.
     - the bench's turnaround assertion in every run, and the throughput figure on all-planar single-child nodes
   * - DR-7
     - A bridge write whose request has crossed is performed after a reset of ``hclk`` alone has cleared the held address and data, so 0 is written to lane register 0.
     - serious
     - The held address, lane select and data registers have no reset. Only the request and acknowledge flags are reset.
     - ``+test=hclk_reset``, with ``hresetn`` at several phases of a bridge write and the parameters read back
   * - DR-8
     - A core reset after a request has crossed clears the acknowledge, and the core side then repeats a write that was answered with ERROR.
     - serious
     - Each flag is reset by its own domain's reset and by the other domain's reset through a synchronizer.
     - ``+test=core_reset``, with an access in the first cycle after the reset ends
   * - DR-9
     - ``node_ready`` and ``code_valid`` come from registers, so at the edge where a synchronous reset takes effect a node is accepted and a word delivered, and both are lost.
     - serious
     - Both are forced low by the asynchronously asserted core reset. The AHB-Lite side is as fixed in DR-26.
     - ``+test=core_reset`` and ``+test=hclk_reset``, each in mid-traffic with an access in the first cycle after the reset
   * - DR-10
     - ``scan_en`` was held by case analysis in every mode, so its paths to scan flops, clock gates, SRAM wrappers and multiplexer selects were never timed, and the lane's views had no arc on it.
     - serious
     - ``scan_en`` is free in capture with a 2 ns input delay, and the lane's views are written from its capture constraints too.
     - sign-off timing in capture at both levels, and the lane's timing views, which carry setup and hold arcs on ``scan_en`` (``make views-lane``)
   * - DR-11
     - A lockup latch transparent while the launching clock is low is closed at 5000 ps for group 2, so the segment takes the previous bit and those 8 chains are one stage longer than defined.
     - serious
     - Every latch is transparent while ``scan_clk_0``, the capturing clock, is low.
     - the scan shift simulation through every chain against the chain definition (``make scan-shift``), which fails on latches of the wrong phase (``make scan-shift-fault``)
   * - DR-12
     - One source point per bump reads about 2.7% drop at the top at about 2 W/mm2, over the top's share.
     - serious
     - Each bump is modelled by points on every M9 strap of its net under the pad, and the 2.4% is shared as 2.0% at the top and 0.4% in the lane.
     - sign-off IR drop at both levels, and the project's IR script at 1.25 times both workloads (``make ir-lane ir-top``)
   * - DR-13
     - With two lanes of 8 chains each, chains 16 to 23 (group 2) would hold only top segments, about 13 flops against about 541 on every other chain.
     - serious
     - The block is built with two lanes. Each lane has a second clock pin, ``array_clk``, with its own test clock multiplexer at the top, carrying ``core_clk`` in func and capture and ``scan_clk_2`` in shift. It clocks the laser table and the output FIFO (1,387 of the lane's 4,230 flops), which form the lane's chains 8 to 11 in group 2, and the top segments are sized so that every chain holds about 365 flops. The top balances all four lane pins within 30 ps.
     - the chain-length script, and the scan shift simulation through every chain
   * - DR-14
     - The scan flop's SI arcs have no condition, so a 2 ns input delay on the scan inputs fails in func at 1176 ps.
     - minor
     - The scan inputs are held at 0 in func by case analysis, and the 2 ns budget applies in shift and capture.
     - sign-off timing in func
   * - DR-15
     - From a corner clock pin the lane tree reaches its far register after about 180 ps before real slews, which leaves too little of the 350 ps.
     - minor
     - The lane clock pin is at the middle of its south edge, clock cells are LVT, and the budget is 120 ps at the top and 210 ps in the lane.
     - the insertion and skew script (``make clock-report``)
   * - DR-16
     - The lane's and the top's port budgets differed by the lane's insertion delay, depending on where each was measured.
     - minor
     - Every budget counts from the mean clock arrival at its level's registers, and flat timing checks the sum.
     - the flat timing script (``make flat-timing``)
   * - DR-17
     - All top segments shift on ``scan_clk_0``, so group 0 carries lane 0's ``core_clk`` flops and the shared registers, 3,047 flops against 2,854 in group 1 and 2,752 in group 2, or 7 to 11% more.
     - minor
     - None, because no limit is broken and the stagger still spreads the edges.
     - the shift-workload IR run, reported by group (``make ir-lane ir-top``)
   * - DR-18
     - A register behind a clock gate that is closed during reset never sees an edge and misses its reset.
     - minor
     - The gate wrapper opens the gate while its domain is in reset.
     - the four-state Icarus run (``make four-state``), which fails on a gate wrapper that stays closed in reset (``make four-state-fault``)
   * - DR-19
     - At 50% duty some shift clock is always high, so changing ``scan_en`` while they run cuts a pulse in a clock multiplexer.
     - minor
     - Every clock is stopped low while ``scan_en`` changes (Helmond-OCE integration, Test).
     - the scan shift simulation (``make scan-shift``), which follows that protocol
   * - DR-20
     - The kit's SRAM models OR a write into the array, and the context store's model has single-port pins that match neither its LEF nor its Liberty.
     - minor
     - The project's own models replace them and state what a read and a write of one word at one edge return.
     - every bench run on RTL and on the netlists
   * - DR-21
     - The node word did not carry a direct-coded point's position below the node's depth, and nothing kept the source from sending the node's descendants.
     - minor
     - The word carries the point's full-resolution position, and the builder sends no descendant of a direct-coded node. Eligibility is as fixed in DR-25.
     - ``+test=direct_shallow``
   * - DR-22
     - The bin count contradicted itself, and a rule packing both outcomes of a bin into one word was not needed by an encoder and could not always be kept.
     - minor
     - Every node has at least five bins, and the packing rule is dropped.
     - the model's assertion of the minimum over every test case
   * - DR-23
     - The 256-cycle sweep makes 980 bins per 1000 cycles unreachable on short slices.
     - minor
     - The workload codes slices of at least 2,500 nodes a lane, the figure runs from a slice's first bin to its last, and the sweep and flush are reported apart.
     - ``+test=workload``, its ``FIGURE`` line
   * - DR-24
     - Contexts of direct-coded nodes used position bits below the node's depth, which a decoder does not have yet. A node of side 8 at x = 64 with its point at x = 69 formed its laser, buffer address and plane compare from 69.
     - serious
     - Every context is formed from the origin masked to the node's depth, and the position bins are equiprobable.
     - the reference decoder's round trip over every test case, and ``+test=direct_shallow``
   * - DR-25
     - The node word could not tell an isolated point from several points in one child, and the lane had no source for the direct flag and point count. An eligibility rule based on occupancy could not be repeated by a decoder.
     - serious
     - The word carries ``direct`` and ``dup`` bits. Eligibility (depth at least ``DMIN`` and ``only_child``, both known to a decoder) decides only whether the flag is coded.
     - the model's round trip, and ``+test=direct_shallow``
   * - DR-26
     - When another slave drives ``hready``, the first access after ``hresetn`` is lost. The slave's registers were still held by the release synchronizer, a low ``hreadyout`` cannot extend the address phase of a transfer not yet selected, and AHB-Lite requires ``hreadyout`` high in reset.
     - serious
     - The address-phase capture and pending flag are reset by ``hresetn`` directly, which AHB-Lite releases synchronously, and ``hreadyout`` is high in reset.
     - ``+test=hclk_reset``, with ``hresetn`` alone, an access in the first cycle after it and an independent ``hready``
   * - DR-27
     - Nodes of a new slice prefetched before the lane goes idle keep laser indices from the old table after a reload.
     - serious
     - A new slice's first word waits undecoded until the previous slice has drained, the enable is set and the sweep is done.
     - ``+test=reload``, reloading the table with the next slice's word waiting
   * - DR-28
     - The chip releases ``hresetn`` 1,000 ps after the ``hclk`` edge, which meets the AHB-Lite input budget of 1,250 ps, but the block was timed with 800 ps for it. The path from ``hresetn`` through the gate to ``hreadyout`` and ``hresp`` could not fit 1,250 ps in and 1,250 ps out of one 2,500 ps period at all.
     - serious
     - ``hreadyout`` and ``hresp`` come straight from their registers, which take their reset values at the first ``hclk`` edge in reset, so no path leads from ``hresetn`` to a bus output. ``hresetn`` takes the 1,250 ps budget in every mode and in the flow SDC.
     - sign-off timing of ``hresetn`` at 1,250 ps in func, shift and capture (run top-close-5), ``+test=hclk_reset`` from the first ``hclk`` edge in reset, and the four-state run
   * - DR-29
     - The throughput figure read 1001.8 bins per 1000 cycles, above the one bin per cycle that a lane codes, because its window ended at the last node handshake and the last node's bins are coded after it.
     - minor
     - The window runs from the first node taken to the last word delivered, so it holds every bin of the slice, and a figure above 1000 fails the run.
     - ``+test=workload``, ``FIGURE lane_bins_per_kcycle`` 999.3
   * - DR-30
     - In the lane the registers behind the prefetch, angular and packer clock gates came 12 to 24 ps after the ungated ones at SS. This put the lane's ``core_clk`` skew at 42.3 ps against 40 ps, and its trees inside the top at 210.8 to 215.2 ps against 210 ps.
     - minor
     - After the tree is built, a buffer that feeds only a gate is bypassed, and so is the single root buffer of a gated subtree of up to 48 registers, and each gate is sized for what it then drives. Hold between the lane's two pins is repaired with 5 ps more uncertainty, for the top's two trunks.
     - ``make lane-clocks`` (30.9 ps, run lane-close-2) and ``make clock-report`` (lane trees of 195.1 to 204.8 ps, run top-close-5)
   * - DR-31
     - The trunk to lane 1's ``core_clk`` pin took 123.9 ps at SS against 120 ps, through the port buffer, a 144 um route with its last 55 um on M2, and the delay that every other pin was balanced to.
     - minor
     - The far lane's multiplexers take their clocks from the ports ahead of the port buffers, M2 is taken out of the channel where its trunks run east, the far lane's trunks take no balancing stage, and after routing the two pins of each lane are matched on extracted parasitics by the threshold of their trunk buffers, with no pin past 115 ps.
     - ``make clock-report``, trunk and lane pin lines at SS, TT and FF (91.4 to 116.7 ps at SS, run top-close-5)
   * - DR-32
     - The run records gave the lane's worst setup path at placement only, so nothing said which paths limit the signed-off build.
     - minor
     - ``make worst-paths`` lists the five worst setup paths at SS and hold paths at FF in each mode of each level from the sign-off timing, with start and end points, skew, data delay, stages and the largest delay on the path.
     - the run records lane-close and top-close
   * - DR-33
     - Hold repair took 7.6% of the block's cell area (3,804 buffers in each lane), under the 8% limit by 0.4 points, so a later change needing a few hundred more buffers would cross it. Most of them sit on scan connections, repaired to a round 15 ps margin on chains stitched before the tree exists.
     - serious
     - Chain neighbours were found to share a leaf already (capture clock within 2.7 ps of launch at 80% of the scan inputs), so the chains keep their order. After the tree, registers go to RVT where setup allows, whose clock to ``QN`` at FF is 7 ps longer. Hold is repaired with ``HB1xp67`` alone, to a margin of 14.2 ps derived from the measured gap to sign-off's extraction (6.9 ps) and the lane's loss in flat timing (2.3 ps).
     - ``make check-final-top`` and ``make power-report``, 3.1% of cell area over the block (run release-1.1), with flat hold at FF of +9.6 ps
   * - DR-34
     - SLVT cells were 18.8% of the block's cells and gave 72% of its standard-cell leakage at SS (978 of 1,358 uW by the kit's Liberty, ``make power-report`` on release 1.0).
     - minor
     - Before the final report of each level, threshold swaps chosen on a copy in a session of their own (SLVT to LVT, then LVT to RVT) keep setup at SS at 25 ps and hold at FF at 10 ps on the flow's extraction, with no new slew, capacitance or fanout violation. Clock and hold cells keep their thresholds, and the swapped masters share their footprints, so no wire moves.
     - ``make power-report``, standard-cell leakage at SS 361.5 uW against 1,358.1 uW (run release-1.1), and sign-off
   * - DR-35
     - Hold at the top's node inputs into lane 1 read +4.6 ps at FF in capture (``node_data[102]``), 11.4 ps under the flow's estimate, because the lane pins' trunks are matched only after routing.
     - minor
     - After hold repair the top holds the lanes' data inputs to 22 ps, 6 ps over its margin, with a delay cell of their own where setup allows.
     - sign-off hold at FF in capture, +14.3 ps at the top (run release-1.1)
   * - DR-36
     - Shift setup read 0.0 ps at the lockup latches, which borrow 1.19 to 1.39 ns, and no record gave the window left in the transparent phase or the slack of the path a latch launches.
     - minor
     - ``make worst-paths`` lists, for each lockup latch, the chain and the groups it joins, the time borrowed, the window left and the slack of the path it launches, at SS, TT and FF, checked against sign-off's own shift timing.
     - ``make worst-paths``, runs/release_1_1_paths_top.rst (run release-1.1)
   * - DR-37
     - The top's LEF obstructed M1 to M9 only up to 162.02 um, 1.06 um short of the north edge, and the lane's 0.031 um short, because the abstract writer bloats each layer to the bounding box of the block's shapes.
     - minor
     - Both abstracts are widened to the outline after they are written, and the hand-off read-back fails any routing layer of the block whose obstructions leave part of the outline open.
     - ``make handoff`` and ``make handoff-fault`` (run release-1.1)
   * - DR-38
     - The README picture drew the M5 to M7 straps over everything, so the memories, the cell areas, the shared strip and the trunks could not be read.
     - minor
     - ``scripts/layout_picture.py`` draws the outline, the lanes, the memories, the placed cells of each level and the clock trunks from the routed databases, and no power grid.
     - runs/top_release_1_1.png (run release-1.1)
   * - DR-39
     - Sign-off's DRC checks a draw of windows, and five draws had left 94 of the top's 204 windows and 13 of the lane's 88 unchecked.
     - minor
     - ``make drc-coverage`` runs further seeds, one level at a time, until every window is drawn or ten seeds in a row add none, and lists the windows never drawn.
     - run release-1.1-check: the lane at 83 of 88 windows after seed 25, five never drawn and listed; the top's draws on the two-lane GDS of run release-1.2-a-two-lane, whose figures equal release 1.1's, in run record release-1.2
   * - DR-40
     - The lane's final report ended with the flow's own drop analysis, 4.24% on VDD and 3.67% on VSS at SS, fed from every top strap and with the memories at their Liberty power, against the project's 0.540% at 1.25 times the workload.
     - minor
     - The final reports of both levels run no drop analysis of their own. The implementation plan says which analyses stand: sign-off's, and the project's at 1.25 times both workloads.
     - the final report logs of run release-1.1
   * - DR-41
     - Lane 2's pins sit about 208 um of trunk from the southwest corner. Built as in release 1.1, its trunk would take 153 to 160 ps at SS and, with release 1.1's lane trees of 196 to 206 ps, the far lane would reach 350 to 361 ps against the 350 ps limit.
     - serious
     - At SS at most 145 ps from the ``core_clk`` port to any lane pin and at most 185 ps inside the lane. Trunks over two stages get BUFx16f drivers, the top's clock nets route on M6 and M7, and a lane's reset synchronizer hangs one stage before the pin. The lane's tree is SLVT, and the tree builder's delay buffers ahead of the ungated registers are trimmed until they meet the gated ones.
     - ``make clock-report-3l`` (run release-1.2-b): trunks 127.7 to 140.9 ps and lane trees 164.9 to 178.9 ps at SS, insertion 309.6 ps, lane pins within 13.2, 10.1 and 12.5 ps at SS, TT and FF. Run release-1.2-a read 153.7 ps on a trunk, and the matching of lane pins after routing now speeds a late pin first (run record release-1.2)
   * - DR-42
     - Over a window from the first lane's first bin to the last lane's last bin, three slices of unequal bin counts give 2,560 to 2,780 bins per 1000 cycles, under 2,940, with every lane coding one bin a cycle.
     - serious
     - The derivative's workload starts the three lanes together on slices of at least 2,500 nodes whose bin counts are equal within 1%, and the bench prints ``FIGURE block_bins_per_kcycle`` over that window.
     - ``+test=workload`` of the derivative's bench, slices of 40,007, 40,004 and 40,000 bins, 2,995.3 bins per 1000 cycles and 999.3 for the slowest lane, recorded by sign-off as ``bench_block_bins_per_kcycle`` (runs lane3l-2 and release-1.2-b)
   * - DR-43
     - ``LANES`` defaults to 2 and neither the bench nor the design description may override a parameter, so the sign-off of a three-lane netlist would compare it with two-lane RTL.
     - serious
     - The thin top ``helmond_oce_3l`` instantiates ``helmond_oce`` with ``LANES`` = 3 and adds no logic. The bench takes the lane count and the top's name from the defines ``OCE_LANES`` and ``OCE_TOP``, which the derivative's design descriptions set. The lane keeps its cell name under the level ``oce_lane_3l``.
     - ``SIGNOFF PASS oce_lane_3l`` and ``SIGNOFF PASS helmond_oce_3l`` with the release bars, equivalence and bench with 192-bit ``node_data`` (run release-1.2-b)
   * - DR-44
     - At 1.25 times the shift workload the lane's VDD drop was 0.540% in release 1.0 and 0.528% in release 1.1, at the coder's range adder, over its 0.5% share, and in the derivative the whole lane shifts as one group.
     - serious
     - The shares of 2.5% at the top and 0.5% in the lane hold in both workloads, checked by the project's analysis per level and rail. The derivative's lane has its M5 straps at half pitch, which doubles the via stacks from M2 to M5.
     - run release-1.1-check lists release 1.1's shares (lane VDD in shift 0.528%, a known miss); ``make ir-lane-3l ir-top-3l`` (run release-1.2-b): lane at most 0.311% (VSS, shift), top at most 0.819% (VDD, functional), block at most 0.963%
   * - DR-45
     - A die-area band set before the derivation allowed 51.7% to 54.2% utilization and a 1.48:1 die.
     - minor
     - A locked goal holds height over width to 1.38 to 1.42 beside the area band, and the floorplan check holds the derivative's top to 53% utilization and a 1.4 aspect.
     - the derived outline, 142.56 x 198.72 um, 28,329.5 um2, 1.394 (run record derivative); sign-off's goals and ``make check-final-top-3l`` on the routed top (run release-1.2-b)
   * - DR-46
     - Some lane pins of release 1.1 lead to about 10 fF of wire inside the lane before the first buffer, which the lane's Liberty view does not show, and the top needed delay-cell rules at the lane pins to work round it.
     - minor
     - In the derivative's lane every port buffer is placed at its pin and held there, and each chain enters through a buffer at its ``scan_in`` pin.
     - ``make port-paths-3l`` and ``make port-paths`` (runs/port_paths_3l.rst, runs/port_paths_2l.rst): the largest wire on a data port net of the derivative's lane is 0.40 fF (``cfg_wdata[17]``, 0.70 fF with its pins, run release-1.2-c) against 7.54 fF in release 1.1's. The report judges each pin by the view's own error. Views that OpenSTA's ``write_timing_model`` writes alone set the derates aside, find scalar checks at ideal pin slews and give outputs their latest arrival for hold, and gave away up to 56.5 ps for setup at SS and 20.5 ps for hold at FF (run port-views-a, build of ``22c94af``). The derivative's views have their checks found again by ``flow/scripts/view_checks.tcl`` and read every pin within 3.3 ps (run release-1.2-c); the lane's hold uncertainty between its clock pins, 36 ps, keeps flat hold at FF at +8.4 ps with them (trials lane3l-views to lane3l-views-c). The two-lane block keeps its views as released, up to 94.5 and 16.4 ps off (run port-views-2l), a known miss
   * - DR-47
     - The top of release 1.1 held 312 hold cells, 9.2% of its own cell area, with no breakdown by cause.
     - minor
     - ``make hold-report`` gives the hold cells by level and by class. In release 1.1, 117 of the top's 123 other cells sit on the AHB-Lite inputs into the bus registers, which the specification's minimum input delay of 0 ps requires, and 99 at the lanes' data inputs.
     - runs/hold_release_1_1.rst (run release-1.1-check) and runs/hold_release_1_2.rst (run release-1.2-c): the block holds 6,692 hold cells, 3.54% of its cell area against the 4.0% aimed at, 1,623 of each lane's 2,050 on scan connections; the derivative's top holds 542 (13.4% of its own area), 373 of them at lane data inputs and 125 other. Run release-1.2 was at 4.87% with the lane's repair aimed at 20.2 ps everywhere; the lane now aims at 14.2 ps and gives the paths between its two clock pins their own hold uncertainty (run record release-1.2)
   * - DR-48
     - Release 1.1 had not been built from a clean checkout of its record commit, and DRC draws had left 8 lane and 94 top windows of its GDS unchecked.
     - minor
     - A clean checkout of ``ea08644`` was built through ``make release``, and ``make drc-coverage`` runs further seeds on its GDS.
     - run release-1.1-check: all figures equal to release 1.1's; DRC coverage of the lane stopped at 83 of 88 windows after seed 25 (five never drawn, listed there); the top's draws covered all 204 windows after seed 41 with no violation (run record release-1.2, runs/drc_coverage_top_1_2.rst)
   * - DR-49
     - The lane's chains are strips of equal count from west to east, so about 45 new flops beside the register block land in one or two strips, and top chains ``c`` and ``c`` + 8 both grow, to about 405 or 383 stages against 360 on chains 16 to 23. A top ECO that does not write the top's chain definition again leaves 360-stage definitions against 365-stage chains.
     - serious
     - Six new flops enter each of the lane's eight ``core_clk`` chains at its start, the lockup latches and shared segments stay, and both chain definitions are written again, the top's from the lane's (``scripts/eco_chains.py``).
     - ``make scan-shift`` and ``make handoff-chains`` on the ECO'd block, ``make eco1-chains-test`` and ``make eco1-chains-fault`` (run record eco1): lane chains 0 to 7 at 362 or 363 flops, top chains 0 to 15 at 366 or 367 and 16 to 23 at 361, 1.7% apart. The lane's chains are held to 5% within each clock group (344 on ``array_clk``), since the shared segments finish them
   * - DR-50
     - The prefetch and angular registers near the register block are clocked through a gate that closes once a slice's last node has left the pipeline, several cycles before its last word is delivered, so a ``SLICE_BYTES`` flop there keeps the previous slice's value. About 45 more clock pins on the register block's ungated leaf would slow the launch of the lane's worst path (``request_addr``).
     - serious
     - The new flops take two leaves of their own (24 flops each, the tree's cluster size), each a ``BUFx8`` driven from the ungated register tree's net that drives the nearest leaf of the register block.
     - equivalence against the patched synthesis, the sign-off's gate-level simulation of the bench on the ECO'd netlist, and the lane's sign-off at SS (run eco1-d): setup +28.2 ps against +18.2 ps in release 1.2, with the request registers' outputs buffered beside them and 82 start cells swapped to a faster threshold
   * - DR-51
     - The block's port paths end on registers inside the lanes, which the top's own session does not time, so the block's Liberty views cannot be corrected from the top alone.
     - medium
     - The block's views are written, and their checks found again, in a session that holds the flat design with its parasitics, one corner a session, and each hand-off set is compared with flat timing at every block port at SS and FF.
     - ``make handoff-view-ports`` and its fault target (run record block-views): every port within 2.4 ps of flat timing at SS and FF in runs views-2l-e and views-3l-e, against up to 170 ps with release 1.2's views; ``make port-paths`` on the ECO'd block for the lane views (run record eco1)
   * - DR-52
     - The two-lane lane reads 0.528% at 1.25 times the shift workload against the 0.5% share of DR-44, and an ECO that keeps the grid and adds shifting flops cannot recover it.
     - medium
     - The share stays a listed miss inherited from release 1.1 and is reported again on the ECO'd lane. The 3% limit per rail holds.
     - ``make ir-lane ir-top`` on the ECO'd block (run record eco1). Release 1.4's lane, laid out again with its SLVT tree, reads 0.473% (run release-1.4-d)
   * - DR-53
     - The laser table's clear rests on the gated ``array_clk`` edge at which the lane's reset synchronizer releases. Its two stages were instances of the kit's ``DFFASRHQNx1``, whose simulation models change ``QN`` in the same time step as the edge, so a simulator may let the entries see the release there and take the request's write data. The table then reads the last written word after ``core_rst_n`` (reported for Icarus and Verilator). The project's bench with Verilator 5.046 and Icarus 13 does not show it at the ports.
     - medium
     - The synchronizer's stages are written as registers with an asynchronous clear, which synthesis maps to the same kit cell, so every register of the domain sees the release after the edge, in simulation as in the netlist.
     - ``+test=core_reset`` reads every laser entry after power-up and after a core reset that follows table writes (passes with either synchronizer), equivalence and gate-level simulation of each level (run record release-1.4)
   * - DR-54
     - A ``core_rst_n`` pulse that falls between two edges opens ``code_valid`` again as soon as it ends, while the lane's synchronized reset stays low until the second edge after it and the lane's registers still hold their values. A word then moves at the edge where the registers take their reset values.
     - serious
     - ``node_ready`` and ``code_valid`` are gated with each lane's synchronized reset as well as with the port, so they stay 0 until the lane's registers have left reset.
     - ``+test=core_reset`` pulses ``core_rst_n`` at six points of a slice, the bench's core reset check covers such pulses in every run, and a fault target of each top level builds the blocks without the gate and must fail the bench
