==========
derivative
==========

The first runs of the three-lane derivative, ``oce_lane_3l`` and ``helmond_oce_3l``, from commit 7875ffa onwards.
Each ran on the flow's own SDC at SS for setup and FF for hold unless sign-off is named.

Outline
=======

Run lane3l-place placed the lane in the plan's estimated strip (133.596 x 58.86 um) with scan flops and its 8 chains stitched, and run top3l-place placed the top with the lane's placed abstract.

.. code-block:: text

   lane   cells 3,448.4 um2   memories 1,334.3 um2   (4 SRAMs)
   top    cells   283.1 um2   (4,544 instances, taps included)

At 53% over the cells of both levels and the 12 SRAMs the core is (3 x 3,448.4 + 283.1 + 3 x 1,334.3) / 0.53 = 27,606 um2, or 140.42 x 196.59 um at 1.4:1.
It is set to 2,600 sites by 728 rows, 140.40 x 196.56 um (27,597 um2, 53.0%, 1.400:1), and the die to 142.56 x 198.72 um (28,329.5 um2, height over width 1.394), inside the locked goals of 27,900 to 29,250 um2 and 1.38 to 1.42.
The lane strip keeps the two-lane block's margins: 7.02 um narrower than the core (2,470 sites, 133.38 um) and 218 rows (58.86 um), which the three lanes, the 12 um shared strip and two channels fill with 0.54 um to spare.
The lane then fills its strip at 60.9%.

The first floorplan at the final outline stopped, because the middle of the 133.38 um strip (66.69 um) lies in the band of M5 straps that the south pins keep out of.
The clock pin now takes the nearest free track within 0.6 um of the middle when no track within 0.1 um is free (66.97 um here), which leaves the two-lane block's pins where they were.

Trunks
======

Runs top3l-trunks-1 and 2 built the top's trunks and tree on the placed top with the lane's views from its tree stage, and timed each lane pin from the ``core_clk`` port in a session per corner (``make trunk-report-3l``, placement parasitics).

.. list-table::
   :header-rows: 1

   * - run
     - trunks
     - far lane core_clk / array_clk at SS (ps)
     - lane pins at SS (ps)
     - at TT (ps)
     - at FF (ps)
   * - top3l-trunks-1
     - as release 1.1: BUFx12f every 75 um, clock wires on M4 to M7
     - 144.2 / 127.0
     - 127.0 to 144.2
     - 100.2 to 118.1
     - 81.4 to 104.3
   * - top3l-trunks-2
     - BUFx16f on trunks over two stages, clock wires on M6 and M7, reset synchronizer one stage earlier
     - 133.3 / 126.0
     - 126.0 to 138.2
     - 99.3 to 105.5
     - 80.5 to 91.1

In top3l-trunks-1 the last stage of lane 2's ``core_clk`` trunk took 28 ps, against 12 ps on its ``array_clk`` trunk, for the wire to the reset synchronizer hung on the same net.
The plan's split of 145 ps to any lane pin and 185 ps inside the lane stands: top3l-trunks-2 leaves 11.7 ps to the far pin on placement estimates, and the lane pins are within 12 ps at SS, 6 ps at TT and 11 ps at FF, against the 30 ps budget.
Routing adds to the trunks (8 to 18 ps in release 1.1 before M2 was taken out of the channel), so the routed figure is still to be read.

Lane
====

Run lane3l-1 built the lane from synthesis to GDS on 10 threads, with SLVT clock buffers and gates, the M5 straps at half pitch, and every port buffer placed at its pin (181 buffers).
Sign-off (``make signoff-lane-3l``) failed on three items:

.. code-block:: text

   fail constant_output: scan_out[8] to scan_out[11]
   fail unread_input: scan_in[8] to scan_in[11]
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3]
   SIGNOFF FAIL oce_lane_3l (not signed off): 25 passed; failed: structure, electrical, record

Record had no figures of the derivative to compare with.
The first two are the tied-off scan ports, now listed under ``[[allow]]`` with their reason.
The two scan inputs met the first flop of their chain directly, since the hold repair put no cell there, so each chain now enters through a buffer at its pin.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane3l-1
     - target
   * - func setup at SS
     - +5.1 ps
     - at least +15 ps
   * - hold at FF, every mode
     - +8.5 ps
     - at least +5 ps
   * - IR drop, workload
     - 0.235%
     - 0.4%
   * - ``block_bins_per_kcycle``, ``lane_bins_per_kcycle``
     - 2,995.3 and 999.3
     - 2,940 and 980
   * - cells at synthesis, placed
     - 23,744 and 25,749
     - reported
   * - power at TT, workload
     - 27.41 mW
     - reported

The worst setup paths run from ``u_lane_regs/request_write`` to the angular unit's ``pair_odd`` and ``pair_even`` registers.
The tree builder had put two delay buffers (``delaybuf_0_core_clk``, ``delaybuf_1_core_clk``) ahead of the ungated registers to balance them against the gated subtrees, and in the SLVT tree they came late: ungated registers 170.2 to 192.8 ps at SS, gated ones 141.8 to 172.3 ps (``make lane-clocks-3l``), 51.1 ps of skew.
The late launch at ``request_write`` costs those paths about 20 ps, and the latest register is 7.8 ps over the plan's 185 ps.
After the tree, delay buffers are now bypassed while the ungated registers' mean arrival stays more than half a buffer after the gated ones'.
Trial lane3l-tree-2, on the placement of lane3l-1, bypassed one: the means were 185.2 and 172.1 ps.

Run lane3l-2 rebuilt the lane from global placement with both fixes (``make signoff-lane-3l VARIANT=run2``).
The tree builder's first delay buffer was bypassed (ungated registers at 184.5 ps, gated at 171.6 ps on placement parasitics), and every chain enters through its buffer.

.. code-block:: text

   LANE CLOCKS 4234 registers, 140.0 to 177.7 ps at SS, skew 37.7 ps
   SIGNOFF FAIL oce_lane_3l (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Only the record fails, because no figures of the derivative are recorded yet; they are recorded at the release.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane3l-1
     - lane3l-2
     - target
   * - func setup at SS
     - +5.1 ps
     - +3.1 ps
     - at least +15 ps
   * - hold at FF, every mode
     - +8.5 ps
     - +9.0 ps
     - at least +5 ps
   * - registers' clock arrival at SS, lane alone
     - 141.8 to 192.8 ps
     - 140.0 to 177.7 ps
     - 185 ps (plan)
   * - skew over the lane's registers
     - 51.1 ps
     - 37.7 ps
     - 40 ps (plan)
   * - IR drop, workload
     - 0.235%
     - 0.235%
     - 0.4%
   * - power at TT
     - 27.41 mW
     - 27.39 mW
     - reported

.. image:: lane3l_2.png

The picture is the routed lane of lane3l-2, drawn by ``scripts/layout_picture.py`` with its cells shaded by unit.

The tree now meets the plan's 185 ps and 40 ps inside the lane, but setup did not gain: the worst paths still run from the lane's configuration registers (``u_lane_regs/request_addr[7]``) to the angular unit's ``pair_odd`` and ``pair_even`` registers, through the decode of the laser-table write, at +3.1 ps.
The leakage swaps found 29 endpoints under their 25 ps floor before they started, so the miss is set before routing ends.
The +15 ps margin of the lane is not met, and that closure is open.


Run lane3l-3 took the placement of lane3l-2 and repaired setup to 25 ps instead of 0 after the tree and after global routing (``SETUP_SLACK_MARGIN``).
Global routing took 33 ps from the configuration-register paths in lane3l-2, and its repair then had nothing to do at +1.6 ps.
With the margin the repair after global routing resized 99 cells and added 10 buffers, and sign-off reads:

.. code-block:: text

   setup_slack_ns=0.025206 hold_slack_ns=0.008448 power_mw=27.385 cell_area_um2=3613.4
   SIGNOFF FAIL oce_lane_3l (not signed off): 27 passed; failed: record

Again only the record fails.
The tree is unchanged (``LANE CLOCKS 4234 registers, 140.0 to 177.5 ps at SS, skew 37.5 ps``), and ``make ir-lane-3l`` gives 0.251% (VDD) and 0.316% (VSS) in shift against the 0.5% share.

Top
===

Run top3l-1 built the top with the views of lane3l-1 and the trunks of top3l-trunks-2, and stopped at global routing with 1,918 overflows, and at 1,285 once M2 was given back to the channels (the trunks no longer use it).

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      132779     22656    17.06%      2 / 0 / 284
   M3      160607     27269    16.98%      0 / 1 / 293
   M7       63999      3485     5.45%      1 / 8 / 602

The overflow sits over the west end of lane 0 and the channel below lane 1 (x 0 to 30 um, y 50 to 90 um), in cells whose capacity is zero.
The nets there are those that cross lane 0 from the shared strip to lanes 1 and 2: register buses (``cfg_wdata``, ``sts_rdata``) and the chain ends of lanes 1 and 2 on their way to the lockup latches in the shared strip (``scan_lockup_22`` takes lane 2's chain 6 at y = 6.3 um from y = 138 um).
The placed top shows cells of the bridge in the west column beside lane 0 and in the channel below lane 1, where those buses run.
Trial top3l-fence put the bus slave and the bridge (924 cells) into a region over the shared strip, and detailed placement then failed on 278 other cells of the strip (port buffers, repair buffers, lockup latches, reset synchronizers), which the placer keeps out of any region whether it is inclusive or exclusive.
The fence was taken out again.


The cause is the global router's model of a hardened block, not the floorplan.
The router takes a block as an obstruction on every routing layer up to the top one, although the lane's abstract obstructs only M1 to M6 and leaves M7 to the top.
On the placed top it counted 94,576 M7 resources with the lanes and 599,739 without them, and the guides of every net from lane 1 or 2 ran through the 3 um west column.
Typed as a pad, the lane's obstructions are taken shape by shape and its pins keep a block's access, and the same top then routed globally with no overflow:

.. code-block:: text

   M7 resources   94,576 (lane as a block)   599,739 (lane as a pad)
   total overflow  1,285                      0
   wire length    56,683 um                  41,179 um

The derivative's top now types the lane as a pad during the global router's own calls only (``ROUTE_OVER_LANES``), and the detailed router reads the abstract as it is.
Runs top3l-over and top3l-over2 (the latter with the views of lane3l-3) continued from the tree of top3l-1 and routed with no violation.

Sign-off of top3l-over2, with lane3l-3 below it, failed on four checks:

.. code-block:: text

   fail slew/func/TT: 122.47 ps (at most 60), u_block/u_bridge/u_core_up_echo_sync/meta$_DFF_P_/CLK; 64 of 219 pins over
   fail rules/Short/M6: 1 in .../routing/violations.txt: clknet_2_0_0_u_block/shared_clock and inst:u_block/g_lane[0].u_lane
   fail oce_lane: build_3l/signoff/lane/report.json says FAIL
   SIGNOFF FAIL helmond_oce_3l (not signed off): 26 passed; failed: routing, clocks, levels, record

The lane's own run had failed only on the record, as above.
The slew and the short both came from the shared clock's tree.
Global placement had put 79 cells of the bus slave and the bridge, and the shared reset synchronizer, in the west column and the channel below lane 1, pulled by the buses of lanes 1 and 2.
The tree then spanned the die, the legalizer moved its branch points from over the lanes into the west column, and a leaf buffer stood 55 um from its 17 sinks in the strip.
Those cells are now moved into the strip at the same x after global placement, before the chains are stitched, and on the placed trial top3l-over4 every buffer of the shared clock's tree lies in the strip (y 8.6 to 10.8 um).

Flat timing of top3l-over2 failed on hold at FF (-7.0 ps, 28 endpoints), on paths inside lane 1 from ``core_clk`` registers to the packer's ``array_clk`` registers.
Lane 1's ``array_clk`` pin came 8.4 ps after its ``core_clk`` pin at FF, against the aim of 3 ps ahead, because the matching of lane pins after routing kept every pin under the two-lane block's 115 ps and so made no swap.
With the derivative's limit of 142 ps (top3l-over3) three swaps left lane 1's pins 2.4 ps apart at FF, and flat timing passed:

.. list-table::
   :header-rows: 1

   * - flat timing, worst (ps)
     - top3l-over2
     - top3l-over3
   * - func setup at SS
     - +25.2
     - +25.2
   * - func hold at FF
     - -7.0
     - +1.4
   * - shift hold at FF
     - -7.0
     - +1.5
   * - capture hold at FF
     - -7.1
     - +1.3

The hold at FF still lies under the +5 ps margin, on the same paths, now in lane 2, at +1.4 ps against +8.4 ps for the lane alone.
The derivative's lane therefore repairs hold to 20.2 ps instead of 14.2 ps, which the release run builds.

IR drop of the lane
===================

``make ir-lane-3l`` on the GDS of lane3l-2, at 1.25 times each workload, with the whole lane shifting as one group:

.. code-block:: text

   level  workload group  rail  power mW  drop mV  drop %  verdict  worst at
   lane   func     -      VDD      19.26     1.01   0.144   PASS     clkbuf_2_2_0_core_clk_regs (101.6820, 32.4000)
   lane   shift    all    VDD      10.72     1.78   0.254   PASS     u_coder/low_adder/_271_ (132.5430, 24.8400)
   lane   func     -      VSS      19.26     1.03   0.147   PASS     clkbuf_memory_0 (104.2740, 31.0500)
   lane   shift    all    VSS      10.72     2.19   0.312   PASS     u_coder/low_adder/_270_ (132.9750, 25.1100)

The lane holds its 0.5% share in both workloads, against 0.528% in shift for release 1.1's lane, with the M5 straps at half pitch.
The top's share is open until the top is routed.

Bench
=====

The derivative's bench runs every case with lane 2 coding too, and the workload run starts the three lanes within 39 cycles of each other on slices of 5,149, 5,231 and 4,967 nodes and 40,007, 40,004 and 40,000 bins.
It gives 999.3 bins per 1000 cycles for the slowest lane and 2,995.3 for the block (120,011 bins over 40,066 cycles), which is 2.546 Gbins/s and 325.6 Mnodes/s at 850 MHz at 7.82 bins per node.
Coverage is 100% of lines and branches at both levels, and the mutants caught are 27 of 30 and 19 of 20 in the lane and 29 of 30 and 17 of 20 at the top.
Of the top's survivors, one (lane 2's output FIFO reserve one entry short, mutant 29) was a real gap that no case reached.
No older run reaches it on any lane: the FIFO never held more than 5 items in them, or 7 with the mutant.
The reserve run (``+test=reserve``, case ``tests/cases_3l/reserve``) stalls each lane's output after every word in turn, so that one pass holds 3 items in the FIFO when the last node is coded, and that node's last three bins and the flush add 6 more.
With the mutant the ninth item overruns the 8 entries, and the run fails (``case reserve lane 2 word 2: got last 1 bytes 3 data 00c7ff22, expected last 0 bytes 3 data 7bc7ff22``).
The top's mutants are now 30 of 30 and 17 of 20 caught, and the two-lane bench, whose cases are unchanged, gives every figure as before.
The same mutant on lanes 0 and 1 of the two-lane top is still caught by no run there, because its case files stay as released; this is listed as a weakness of release 1.1.
With the machine loaded, sign-off's bench check of the three-lane top took 47 s, over the 40 s that its description allows for all runs together; the runs take about 4 s, and the rest is the compile of the three-lane model.

