===========
release-1.2
===========

Release 1.2 builds the three-lane derivative, ``oce_lane_3l`` and ``helmond_oce_3l``, from a clean checkout with the release bars, and runs the two-lane release again on the same commit.
Each run below cloned its commit into a new folder, linked its build folder to an empty one, and ran once: ``make release-3l NUM_CORES=8`` for the derivative and ``make release NUM_CORES=6`` for the two-lane block, side by side on the 15 cores of the machine.

Run release-1.2-a
=================

Commit ``718cf5a`` holds the flow of ``072ed12`` and the derivative's figures recorded from that commit's build.
The derivative's run took 94 minutes and ended with exit status 2, and the two-lane run took 90 minutes and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS oce_lane_3l: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS helmond_oce_3l: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   MISSED clock-report

   SIGNOFF PASS oce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS helmond_oce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every own check and fault target of both runs passed but the derivative's clock report, which failed on the plan's trunk budget of 145 ps at SS:

.. code-block:: text

   FAIL trunk core_clk u_block/g_lane[0].u_lane/array_clk SS: 153.7 ps, limit 145
   FAIL trunk core_clk u_block/g_lane[1].u_lane/core_clk SS: 147.9 ps, limit 145
   PASS insertion core_clk func SS: 335.5 ps, limit 350
   PASS lane pins core_clk func SS: 25.2 ps over 6 pins, u_block/g_lane[2].u_lane/array_clk first, u_block/g_lane[0].u_lane/array_clk last, limit 30

Flat timing passed, but its hold at FF, +1.1 ps, lies under the +5 ps margin, on paths inside lane 0 from ``core_clk`` registers to the angular unit's ``array_clk`` registers.
The power report gives hold cells at 4.87% of the block's cell area (549.4 of 11,284.1 um2), over the 4.0% that release 1.2 aims at.
The derivative's figures equal those of the earlier build of ``072ed12``, on which they were recorded, and the two-lane sign-off figures equal release 1.1's recorded ones to the last digit recorded.

Lane pins after routing
-----------------------

The matching of lane pins after routing (``flow/scripts/top_lane_pins.tcl``) read the pins as follows on the routed top, in the flow's own session with the lanes' views:

.. code-block:: text

   u_block/g_lane[0].u_lane: pins 9.2 ps apart, the later at 148.9 ps at SS.
   u_block/g_lane[0].u_lane: pins at 136.6 and 148.9 ps (slow).
   u_block/g_lane[0].u_lane: pins at 81.0 and 87.2 ps (fast).
   u_block/g_lane[1].u_lane: pins at 140.7 and 133.2 ps (slow), after four swaps
   u_block/g_lane[2].u_lane: pins at 125.6 and 124.0 ps (slow)

Lane 0's ``array_clk`` pin stood at 148.9 ps before any swap, past the limit of 142 ps, so every swap was refused and its pins stayed 9.2 ps off their aim at FF.
The pins came late on the near lanes because the tree stage balances them to the latest pin on placement estimates with 18 ps delay stages, and routing then took 12 to 25 ps from the long trunks but nothing from the stages: lane 0's ``array_clk`` trunk holds three of them and lane 2's none.
Lane 1's swaps slowed its ``core_clk`` trunk to 140.7 ps, which the clock report read as 147.9 ps.
The clock report reads each pin at the cells it drives inside the lane, 4.2 to 4.5 ps behind ``array_clk`` and 5.8 to 6.5 ps behind ``core_clk``, whose net also leads 19 um into the lane to a delay buffer of the lane's tree.

Trial top3l-pins
================

The matching now ranks each swap by how far the lane's pins miss their aim at FF plus ten times how far the later pin passes the limit at SS, so that a late pin is sped up first, and it counts with each pin what the clock report reads beyond it (``LANE_PIN_OVER_LIMIT``, ``LANE_PIN_INSIDE``, limit 144 ps).
Trial top3l-pins ran only the final stage of the top again on the routed database of release-1.2-a, then flat timing and the clock report.

.. code-block:: text

   clkbuf_delay_2 as BUFx2_ASAP7_75t_SL, pins 7.8 ps apart
   clkbuf_delay_4 as BUFx2_ASAP7_75t_SL, pins 6.8 ps apart
   clkbuf_delay_3 as BUFx2_ASAP7_75t_SL, pins 5.9 ps apart
   u_block/g_lane[0].u_lane: pins at 136.6 and 138.8 ps (slow).
   u_block/g_lane[0].u_lane: pins at 81.0 and 83.9 ps (fast).
   u_block/g_lane[1].u_lane: pins at 132.9 and 133.2 ps (slow).
   u_block/g_lane[1].u_lane: pins at 81.3 and 82.7 ps (fast).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2-a
     - top3l-pins
   * - trunk to lane 0 ``core_clk`` / ``array_clk`` at SS (ps)
     - 142.4 / 153.7
     - 142.4 / 143.0
   * - trunk to lane 1 ``core_clk`` / ``array_clk`` at SS (ps)
     - 147.9 / 137.5
     - 139.4 / 137.5
   * - lane pins within, SS / TT / FF (ps)
     - 25.2 / 12.7 / 5.3
     - 14.5 / 6.4 / 5.3
   * - flat hold at FF, func / shift / capture (ps)
     - +1.1 / +1.1 / +1.0
     - +4.8 / +4.8 / +4.7
   * - clock report
     - 2 trunks over 145 ps
     - passed

The trial took the limit at 137 ps with the pins' readings left out and a cost weight of one, and the committed settings were then run in the same session on the same database and chose the same eight swaps, so the figures stand for them.
The worst flat hold path is still in lane 0, from ``u_lane_regs/sts_rdata[28]`` to the scan input of ``u_angular/g_entry[43].entry[9]``, with the capture clock 21.8 ps after the launch inside the lane.
Lane 0's ``array_clk`` trunk now has every stage at SLVT and is 2.9 ps behind ``core_clk`` at FF, against an aim of 3 ps ahead, and ``core_clk`` cannot be slowed further inside the trunk budget.

Run release-1.2
===============

Commit ``21c65d5`` adds the matching of trial top3l-pins to the flow of ``718cf5a``, behind options that only the derivative's top sets.
The derivative's run (release-1.2) took 108 minutes and the two-lane run (release-1.2-two-lane) 106, and both ended with exit status 0, with every own check and fault target passed and the hand-off sets built and read back.

.. code-block:: text

   SIGNOFF PASS oce_lane_3l: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS helmond_oce_3l: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   SIGNOFF PASS oce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS helmond_oce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's netlist and SPEF equal those of release-1.2-a, and the top's netlist differs from it in four cells only: three delay stages of lane 0's ``array_clk`` trunk are SLVT instead of LVT, and one buffer of lane 1's ``core_clk`` trunk is LVT instead of RVT.
Flat timing and the clock report read as the trial did:

.. code-block:: text

   PASS setup func SS: worst 23.5 ps over 27034 endpoints, 0 failing
   PASS hold func FF: worst 4.8 ps over 26885 endpoints, 0 failing
   PASS hold capture FF: worst 4.7 ps over 40089 endpoints, 0 failing
   PASS insertion core_clk func SS: 324.8 ps, limit 350
   PASS skew core_clk func SS: 52.1 ps over 12811 sinks, limit 80
   PASS lane pins core_clk func SS: 14.5 ps over 6 pins, u_block/g_lane[2].u_lane/array_clk first, u_block/g_lane[0].u_lane/array_clk last, limit 30
   PASS trunk core_clk u_block/g_lane[0].u_lane/array_clk SS: 143.0 ps, limit 145
   PASS lane tree core_clk u_block/g_lane[2].u_lane/array_clk SS: 184.6 ps over 1376 sinks, limit 185

Insertion is 324.8, 245.6 and 202.9 ps at SS, TT and FF, skew 52.1, 35.4 and 37.8 ps, and the shift clocks' skew at most 43.4 ps.

The project's analysis at 1.25 times both workloads (``make ir-lane-3l ir-top-3l``) gives each level's share:

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - VDD (%)
     - VSS (%)
     - share (%)
   * - top
     - functional
     - 0.819
     - 0.759
     - 2.5
   * - top
     - shift, all three groups
     - 0.456
     - 0.355
     - 2.5
   * - lane
     - functional
     - 0.144
     - 0.147
     - 0.5
   * - lane
     - shift, the whole lane
     - 0.251
     - 0.311
     - 0.5

The block's worst is 0.963% (functional, VDD), against 3%, and sign-off reads 1.25% at the top and 0.235% in the lane at the workload.
The power report (runs/power_release_1_2.rst) gives standard-cell leakage at SS of 257.5 uW a lane and 28.9 uW at the top, 801.4 uW for the block, and 3.9% SLVT cells.
The hold report (runs/hold_release_1_2.rst) gives 9,318 hold cells, 4.87% of the block's cell area, over the 4.0% aimed at: 3,039 a lane, of which 2,512 on scan connections, and 201 at the top (35 on scan connections, 69 at lane data inputs, 97 other).
The worst paths of both levels, with each lockup latch's borrow and window, are in runs/release_1_2_paths_top.rst and runs/release_1_2_paths_lane.rst.

Port paths
==========

``make port-paths-3l`` times the paths across each lane's data ports twice in func mode, setup at SS and hold at FF, one corner a session: on the top alone with the lane's Liberty view, and flat with both levels' netlists and SPEF.
On the build of release-1.2 it fails 34 of its 48 rows (runs/port_paths_3l.rst), and on the two-lane build of release-1.2-a-two-lane, whose figures equal release 1.1's, 19 of 32 (runs/port_paths_2l.rst):

.. code-block:: text

   setup -74.5 u_block/g_lane[2].u_lane cfg_* in
   setup -55.7 u_block/g_lane[2].u_lane core_rst_n in
   hold  -25.8 u_block/g_lane[0].u_lane node_* out
   hold  -22.9 u_block/g_lane[2].u_lane node_* out

The wire behind the lane's pins is gone: the largest data port net of the derivative's lane holds 0.78 fF (``cfg_addr[6]``, pins included), against 7.54 fF (``code_bytes[1]``) in release 1.1's, and each view's pin capacitance equals its net's.
Flat timing still reads the port paths up to 74.5 ps worse for setup and 25.8 ps worse for hold than the top does with the views.
On the one path read in full (lane 2, ``cfg_wdata[7]``), the top's net reaches the lane pin with 255 to 398 ps of slew, and the lane's first hold buffer then takes 208 ps in flat timing, while the view's setup check at that slew takes 18.3 ps off.
The other rows were not read path by path, and the cause is open.
Flat timing of those paths passes, at +83.2 ps of setup and +26.4 ps of hold at the worst, so the block's timing stands on flat timing, not on the top's own sign-off, at the lane boundary.
On the build of release-1.2-a the fault target loads ``node_data[0]`` with 10 fF more in a copy of the lane's SPEF, and the report then reads flat setup through that pin 86 ps lower on every lane and fails.

Trial lane3l-hold
=================

Release-1.2 misses two targets, flat hold at FF (+4.8 ps against +5 ps) and hold cells (4.87% of the block's cell area against 4.0%), and both come from the same setting.
The lane's hold repair aimed at 20.2 ps everywhere (run record derivative) to cover the paths between its two clock pins, which flat timing reads worse than the lane alone because the top leaves the pins apart.
The scan connections took most of it: 2,512 of the lane's 3,039 hold cells sit on them, against 1,419 of 1,833 in release 1.1's lane at 14.2 ps.
The lane's flow SDC already gives the paths between the pins a hold uncertainty of its own, so trial lane3l-hold aims the repair at 14.2 ps again and raises that uncertainty from 15 to 22 ps, 20.2 - 14.2 = 6 ps for the pins and 1 ps for the 0.2 ps that release-1.2 missed.
It ran the lane again from the tree on the placement of release-1.2 (4 threads), wrote its views, built the top again from synthesis with them (6 threads), and ran flat timing, the clock report, the hold report and both sign-offs.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2
     - lane3l-hold
   * - lane sign-off setup at SS / hold at FF (ps)
     - +23.4 / +14.3
     - +16.8 / +8.7
   * - flat setup at SS / hold at FF (ps)
     - +23.5 / +4.8
     - +16.9 / +8.0
   * - hold cells of the block
     - 9,318, 549.4 um2, 4.87%
     - 6,027, 355.1 um2, 3.20%
   * - hold cells a lane / at the top
     - 3,039 / 201
     - 1,852 / 471
   * - trunks at SS (ps)
     - 128.5 to 143.0
     - 127.7 to 140.9
   * - lane pins within, SS / TT / FF (ps)
     - 14.5 / 6.4 / 5.3
     - 13.2 / 10.1 / 12.5

The trial meets both targets, and the settings are committed after release 1.2, but it is not a release: it ran at other thread counts than the release, from a build folder that held release-1.2's placement, and its figures are not recorded.
Its lane setup falls to +16.8 ps, near the +15 ps margin, and the flow read 15.3 ps before the leakage swaps against 22.1 ps in release-1.2, so the loss comes before them; which paths lost it was not read.
The top gains 245 hold cells at the lane data inputs (314 against 69), whose cause was not read either.
Sign-off of the trial without the release bars:

.. code-block:: text

   SIGNOFF PASS oce_lane_3l: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   fail cell_area_um2: 235.92, recorded as 220.38 (within 4.41)
   fail excepted_endpoints: 394, recorded as 406 (within 0.02)
   SIGNOFF FAIL helmond_oce_3l (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the top but the record passes, at a hold slack of +14.6 ps and 82.72 mW.
Its figures were then recorded with ``--record`` (runs/signoff.csv), so that a release run can build these settings against them; that run, with the power report and every own check, is still to come, and at another thread count its figures may fall outside the record's tolerances (the top's 394 excepted endpoints, for one, must match within 0.02).

DRC coverage of the two-lane top
================================

The GDS of release-1.1-check went with the machine that built it, so ``make drc-coverage-top`` ran on the two-lane GDS of run release-1.2-a-two-lane, whose sign-off figures equal release 1.1's, at four threads and lowest priority beside the other runs.
Each seed draws sign-off's 41 windows of the top anew, and the windows covered count sign-off's own draw of the run too.

.. list-table::
   :header-rows: 1

   * - top seeds
     - windows covered, of 204
   * - sign-off's draw
     - 41
   * - 1 to 4
     - 66, 83, 96, 106
   * - 5 to 9
     - 112, 120, 130, 144, 151
   * - 10 to 14
     - 159, 164, 167, 174, 177

No draw found a violation.
The loop was stopped after seed 14, with 27 windows never drawn and still adding three to seven windows a seed, so it had not reached its end of ten seeds without a new window.
The map of the windows and the list of those never drawn are in runs/drc_coverage_top_1_2.rst (``scripts/drc_coverage.py``), and those 27 windows are not checked by any deck.
The seeds took 447 to 1,758 s each, the longer ones while the release runs loaded the machine.
