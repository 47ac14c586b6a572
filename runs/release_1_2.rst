===========
release-1.2
===========

Release 1.2 builds the three-lane derivative, ``oce_lane_3l`` and ``helmond_oce_3l``, from a clean checkout with the release bars, and runs the two-lane release again on the same commit.
Each release run below cloned its commit into a new folder, linked its build folder to an empty one, and ran once: ``make release-3l NUM_CORES=8`` for the derivative and ``make release NUM_CORES=6`` for the two-lane block, side by side on the 15 cores of the machine.
Release 1.2 is the build of commit ``6595bb0`` (runs release-1.2-c and release-1.2-c-two-lane), which meets every target of the derivative with lane views that read the lane ports as flat timing does.
The builds of ``21c65d5`` (run release-1.2), which missed two targets, and of ``22c94af`` (run release-1.2-b), whose lane views misread the ports, are superseded; their records stay below.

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

This section reads the report as it stood at run release-1.2, when it judged each group of lane pins by its worst slack; it now judges each pin by the view's own error (section Port views).

``make port-paths-3l`` times the paths across each lane's data ports twice in func mode, setup at SS and hold at FF, one corner a session: on the top alone with the lane's Liberty view, and flat with both levels' netlists and SPEF.
On the build of release-1.2 it failed 34 of its 48 rows, and on the two-lane build of release-1.2-a-two-lane, whose figures equal release 1.1's, 19 of 32 (runs/port_paths_3l.rst and runs/port_paths_2l.rst now hold the per-pin reports of release-1.2-b and release-1.2-b-two-lane):

.. code-block:: text

   setup -74.5 u_block/g_lane[2].u_lane cfg_* in
   setup -55.7 u_block/g_lane[2].u_lane core_rst_n in
   hold  -25.8 u_block/g_lane[0].u_lane node_* out
   hold  -22.9 u_block/g_lane[2].u_lane node_* out

The wire behind the lane's pins is gone: the largest data port net of the derivative's lane holds 0.78 fF (``cfg_addr[6]``, pins included), against 7.54 fF (``code_bytes[1]``) in release 1.1's, and each view's pin capacitance equals its net's.
Flat timing still reads the port paths up to 74.5 ps worse for setup and 25.8 ps worse for hold than the top does with the views.
On the one path read in full (lane 2, ``cfg_wdata[7]``), the top's net reaches the lane pin with 255 to 398 ps of slew, and the lane's first hold buffer then takes 208 ps in flat timing, while the view's setup check at that slew takes 18.3 ps off.
The other rows were not read path by path then; section Port views gives the causes.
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

The trial meets both targets, and the settings were committed after run release-1.2, but it is not a release (run release-1.2-b, below, then built them as one): it ran at other thread counts than the release, from a build folder that held release-1.2's placement, and its figures are not recorded.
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
   * - 15 to 20
     - 180, 185, 186, 187, 189, 189
   * - 21 to 30
     - 191, 193, 193, 195, 196, 198, 198, 199, 199, 200
   * - 31 to 41
     - 201, 201, 201, 202, 202, 202, 202, 202, 203, 203, 204

No draw found a violation.
The loop was first stopped after seed 14, with 27 windows never drawn.
It was started again from seed 15 with ``DRC_FROM=15``, reading seeds 1 to 14 from their reports, and ran at the lowest priority beside the trials and release runs below; it stopped by itself after seed 41, when every one of the 204 windows had been drawn, before any run of ten seeds without a new window.
The table and map are in runs/drc_coverage_top_1_2.rst (``scripts/drc_coverage.py``).
The seeds took 447 to 1,758 s each, the longer ones while other runs loaded the machine, 16,425 s in all.

Run release-1.2-b
=================

Commit ``22c94af`` holds the flow of ``21c65d5`` with the lane settings of trial lane3l-hold, the figures recorded from that trial's build, and documents.
The derivative's run (release-1.2-b) took 88 minutes and the two-lane run (release-1.2-b-two-lane) 79, side by side, and both ended with exit status 0: every sign-off passed with the release bars, every own check and fault target passed, and both hand-off sets were built and read back.

.. code-block:: text

   SIGNOFF PASS oce_lane_3l: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS helmond_oce_3l: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   SIGNOFF PASS oce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS helmond_oce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

All four levels' figures equal their rows in ``runs/signoff.csv`` to the digits that sign-off prints: the derivative's those recorded from trial lane3l-hold, which ran at 4 and 6 threads, and the two-lane block's those of release 1.1.
Flat timing and the clock report:

.. code-block:: text

   PASS setup func SS: worst 16.9 ps over 27034 endpoints, 0 failing
   PASS hold func FF: worst 8.0 ps over 26891 endpoints, 0 failing
   PASS hold shift FF: worst 8.1 ps over 26958 endpoints, 0 failing
   PASS hold capture FF: worst 8.0 ps over 40089 endpoints, 0 failing
   PASS insertion core_clk func SS: 309.6 ps, limit 350
   PASS skew core_clk func SS: 40.4 ps over 12812 sinks, limit 80
   PASS lane pins core_clk func SS: 13.2 ps over 6 pins, u_block/g_lane[2].u_lane/array_clk first, u_block/g_lane[0].u_lane/core_clk last, limit 30
   PASS trunk core_clk u_block/g_lane[0].u_lane/core_clk SS: 140.9 ps, limit 145
   PASS lane tree core_clk u_block/g_lane[2].u_lane/array_clk SS: 178.9 ps over 1376 sinks, limit 185

Insertion is 309.6, 239.0 and 203.7 ps at SS, TT and FF, skew 40.4, 35.2 and 45.8 ps, lane pins within 13.2, 10.1 and 12.5 ps, trunks 127.7 to 140.9 ps and lane trees 164.9 to 178.9 ps at SS, and the shift clocks' skew at most 41.5 ps.
Sign-off reads the lane at +16.8 ps of setup (func, SS) and +8.7 ps of hold (FF), and the top at +85.2 ps of setup (func, SS) and +14.6 ps of hold (capture, FF).
The worst flat hold path at FF runs inside lane 2, from ``u_planar/u_node_queue/head_data[94]`` (``core_clk``) to the scan input of ``u_packer/items/storage[1].item[19]`` behind a clock gate on ``array_clk``, whose tree starts 9.7 ps after the ``core_clk`` tree's at FF.

The hold report (runs/hold_release_1_2.rst) gives 6,027 hold cells, 355.1 um2 and 3.20% of the block's cell area: 1,852 a lane (1,466 on scan connections, 221 at lane data inputs, 165 other) and 471 at the top (39, 314 and 118).
The power report (runs/power_release_1_2.rst) gives 79,237 standard cells and 11,089.5 um2 for the block, 4.3% SLVT, and standard-cell leakage at SS of 261.6 uW a lane, 29.1 uW at the top and 813.7 uW for the block; sign-off's power at TT is 82.72 mW.
At 1.25 times both workloads (``make ir-lane-3l ir-top-3l``) the top's share is at most 0.819% (functional, VDD) and 0.455% in shift, the lane's at most 0.147% (functional) and 0.311% (shift, VSS), and the block's worst 0.963% (functional, VDD); sign-off reads 1.25% at the top and 0.235% in the lane at the workload.
The 16 lockup latches borrow at most 1,412.1 ps at SS and keep at least 1,062.7 ps of window (runs/release_1_2_paths_top.rst, runs/release_1_2_paths_lane.rst).
The picture runs/top_release_1_2.png is drawn from this run's routed top.

Port views
==========

``make port-paths`` now judges each lane pin by the view's own error.
On the worst path through the pin, an input is read at the required time of the top's pin that drives it, and an output at the arrival at the first top pin that it reaches, in both sessions; a pin group fails where an error is below -5 ps, time that the view gives away.
The worst slack of each group, which the report judged by before, also holds the top's port budgets: they count from the mean clock arrival over the registers that each session sees, and flat timing counts the lanes' registers into that mean, which moved the budgets of the node and code ports by 28.7 ps at FF on the path read in full (run port-views-b, hold at lane 0's ``code_data[13]``: the reference register's clock arrives 151.9 ps after the edge in the top alone and 180.6 ps in flat timing).
The fault target now asks that 10 fF more on ``node_data[0]`` in the lane's SPEF grow the view error at that pin by more than 5 ps on every lane; on the build of release-1.2-b it grows from -14.2, -9.5 and -5.9 ps to -85.0, -80.6 and -42.7 ps.

The three readings below ran on the build of trial lane3l-hold, whose netlists, SPEF and views equal those of release-1.2-b (the figures of both are equal), and the fourth on the build of release-1.2-b itself.

.. list-table:: Worst view error at a lane pin (ps), setup at SS and hold at FF
   :header-rows: 1

   * - run
     - views
     - setup
     - hold
     - failing groups of 48
   * - port-views-a (release-1.2-b's build)
     - as released
     - -56.5 (lane 2, ``core_rst_n``)
     - -20.5 (lane 1, ``core_rst_n``)
     - 38
   * - port-views-b, ``PORT_NO_DERATE=1``
     - as released
     - -33.8 (lane 0, ``cfg_wdata[12]``)
     - -8.2 (lane 2, ``node_valid``)
     - 21
   * - port-views-c
     - checks found again (``flow/scripts/view_checks.tcl``)
     - -3.7 (lane 2, ``sts_error``)
     - -2.8 (lane 2, ``node_data[15]``)
     - 0
   * - port-views-2l (release-1.2-b-two-lane's build)
     - as released
     - -94.5 (lane 1, ``core_rst_n``)
     - -16.4 (lane 0, ``core_rst_n``)
     - 26 of 32

OpenSTA's ``write_timing_model`` writes the lane's views, and its source shows three causes, each seen in the readings above:

* It sets the derates aside, so the check arcs at the lane's inputs hold no on-chip variation, while flat timing derates every cell and net inside the lane. Setting the derates aside in both sessions (port-views-b) takes the worst setup error at ``core_rst_n``, which fans out to every register of the lane, from -56.5 to -16.2 ps, and that of the node inputs from -25.0 ps (``node_valid``) to -0.2 ps.
* It finds each check at the slews that its session gives the ports, none by default (the views' constraints leave the driving cell out, since it would enter every arc): a clock pin at 0 ps, where the top's trunks give 25 to 47 ps at SS, and a data pin at 0 ps, where the top's bus nets give up to 222 ps. The checks are scalars, with no slew index.
* Its clock-to-output arcs take the latest arrival at each output and serve the earliest too, so hold at the lane's outputs reads up to 5.6 ps better than flat timing (``code_valid``), and more once the clock pins are given their slew.

``flow/scripts/view_checks.tcl`` finds every check again as ``write_timing_model`` does, from an input delay of 0 on the pin to every register it reaches, but with the derates of the lane's ports.sdc and at slews from ranges that the top is held to: setup at the largest data slew (160 ps) and the smallest clock slew, hold at the smallest data slew (5 ps) and the largest clock slew, the clock ranges holding the slews measured at the lane pins of trial lane3l-hold's top (``LANE_VIEW_CLOCK_SLEW``, ``LANE_VIEW_INPUT_SLEW``).
The largest data slew becomes each timed data pin's ``max_transition`` in the view, so that the top's repair and sign-off keep it, and ``make port-paths`` checks the slews at the lane pins against the ranges.
The fast view's clock-to-output arcs are moved to the earliest arrival from the lane's registers; the view then serves setup at FF with that arrival too, which the setup slack at FF allows (+284.0 ps flat, func).
With those views on the same top (port-views-c, the views written again from the lane's routed database, the top unchanged) every view error lies within -3.7 ps.

Trial lane3l-views
==================

Trial lane3l-views set both options, wrote the lane's views again from the routed lane of release-1.2-b, built the top from synthesis with them (6 threads), signed it off without the release bars, and ran flat timing, the clock report, the hold report and the port-path report.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2-b
     - lane3l-views
   * - top sign-off setup (func, SS) / hold (capture, FF) (ps)
     - +85.2 / +14.6
     - +19.9 / +12.7
   * - top cell area (um2), excepted endpoints
     - 235.92, 394
     - 244.91, 412
   * - flat setup at SS / hold at FF (ps)
     - +16.9 / +8.0
     - +16.8 / +4.3
   * - hold cells of the block
     - 6,027, 3.20%
     - 6,095, 3.24% (539 at the top)
   * - lane pins within, SS / TT / FF (ps)
     - 13.2 / 10.1 / 12.5
     - 17.4 / 14.3 / 13.9
   * - worst view error, setup / hold (ps)
     - -56.5 / -20.5
     - -4.3 / -2.9

The top's sign-off now reads the lane's ports as flat timing does, and its setup falls to +19.9 ps, at the node inputs that the views now time at the 160 ps slew limit.
The port-path report passes every view error and every slew range but one: at FF the least slew on a timed data pin is 4.5 ps (lane 0, ``node_data[29]``), under the view's 5 ps, so the hold checks there rest on a slew 0.5 ps above the pin's.
Flat hold at FF falls to +4.3 ps, under the +5 ps margin, on the path that release-1.2-b reads at +8.0 ps: the rebuilt top starts lane 2's ``array_clk`` tree 13.4 ps after its ``core_clk`` tree at FF, against 9.7 ps, and the matching of lane pins can mend no more, since that lane's ``core_clk`` trunk reads 143.3 ps at SS against the budget and its ``array_clk`` trunk is SLVT throughout.
The options are committed off (``flow/oce_lane_3l/config.mk``), and release 1.2 keeps the views of ``write_timing_model``; the lane pins of a top built with the corrected views, and the least data slew, are what is left to solve before they can be released.


Trials lane3l-views-b and lane3l-views-c
========================================

Both trials built both levels of the derivative from synthesis in clean checkouts, at 8 threads, with the corrected views on (the smallest data slew set to 3 ps, under the 4.5 ps read in trial lane3l-views), signed both off with ``--record``, and ran flat timing, the clock report, the lane clocks, the hold report and the power report.
They differ only in the hold uncertainty that the lane's flow SDC gives the paths between its two clock pins: 27 ps in lane3l-views-b and 36 ps in lane3l-views-c, against 22 ps in release-1.2-b.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2-b
     - lane3l-views-b
     - lane3l-views-c
   * - lane sign-off setup at SS / hold at FF (ps)
     - +16.8 / +8.7
     - +25.1 / +8.5
     - +20.9 / +8.5
   * - top sign-off setup (func, SS) / hold (capture, FF) (ps)
     - +85.2 / +14.6
     - +16.1 / +10.4
     - +24.6 / +15.2
   * - flat setup at SS / hold at FF (ps)
     - +16.9 / +8.0
     - +25.1 / +2.5
     - +21.1 / +8.4
   * - hold cells of the block
     - 6,027, 3.20%
     - 6,225, 3.30%
     - 6,692, 3.54%
   * - hold cells a lane / at the top
     - 1,852 / 471
     - 1,902 / 519
     - 2,050 / 542
   * - lane pins within, SS / TT / FF (ps)
     - 13.2 / 10.1 / 12.5
     - 6.4 / 12.7 / 17.7
     - 12.9 / 12.8 / 15.7
   * - core_clk insertion at SS (ps), lane trees at SS (ps)
     - 309.6, 164.9 to 178.9
     - 327.6, 164.9 to 183.2
     - 319.9, 164.8 to 183.2

In lane3l-views-b flat hold at FF falls to +2.5 ps, on a path inside lane 1 from ``u_coder/low[30]`` (``core_clk``) to the data input of ``u_packer/items/storage[1].item[6]``, behind a clock gate on ``array_clk``.
The lane alone reads that path at +21.8 ps at FF.
Read at the lane pins in the top's own session at FF, lane 1's ``core_clk`` pin arrives at 76.1 to 88.3 ps and its ``array_clk`` pin at 83.4 to 95.7 ps, early to late under the derates, so the pins' mismatch of 7.3 ps, as the matching of lane pins reads it midway, grows to 19.6 ps for hold, where the launch takes the early arrival and the capture the late one, less 2.4 ps of common path.
The lane's extra hold uncertainty between its pins has to cover both parts, up to 13.4 ps of mismatch (trial lane3l-views) and 12.3 ps of derates at FF, while the routed lane also gives back part of its 14.2 ps repair margin on some of these paths (the path above reads 4.8 ps against the flow SDC's 27 ps).
Lane3l-views-c therefore raises the uncertainty to 36 ps, the usual 10 ps plus those two parts.
It costs 148 hold cells a lane, the block's hold cells rise to 3.54% against the 4.0% target, and flat hold at FF is +8.4 ps, now on a path inside lane 2 between two ``core_clk`` registers of the angular unit that the lane alone reads at +8.5 ps.
The port-path report on lane3l-views-c's build is in the section on run release-1.2-c.
Commit ``6595bb0`` holds the settings of lane3l-views-c and its recorded figures.

Run release-1.2-c
=================

Commit ``6595bb0`` holds the settings of trial lane3l-views-c and the figures recorded from its build.
The derivative's run (release-1.2-c) took 110 minutes and the two-lane run (release-1.2-c-two-lane) 91, side by side with the DRC coverage loop above at the lowest priority, and both ended with exit status 0: every sign-off passed with the release bars, every own check and fault target passed, and both hand-off sets were built and read back.

.. code-block:: text

   SIGNOFF PASS oce_lane_3l: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS helmond_oce_3l: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   SIGNOFF PASS oce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS helmond_oce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The derivative's figures equal those of trial lane3l-views-c, which ran at the same 8 threads, and its hold and power reports are the same files; the two-lane figures equal release 1.1's.
Flat timing and the clock report:

.. code-block:: text

   PASS setup func SS: worst 21.1 ps over 27034 endpoints, 0 failing
   PASS hold func FF: worst 8.4 ps over 26886 endpoints, 0 failing
   PASS hold shift FF: worst 8.4 ps over 26958 endpoints, 0 failing
   PASS hold capture FF: worst 8.4 ps over 40089 endpoints, 0 failing
   PASS insertion core_clk func SS: 319.9 ps, limit 350
   PASS skew core_clk func SS: 44.1 ps over 12811 sinks, limit 80
   PASS lane pins core_clk func SS: 12.9 ps over 6 pins, u_block/g_lane[2].u_lane/array_clk first, u_block/g_lane[2].u_lane/core_clk last, limit 30
   PASS trunk core_clk u_block/g_lane[2].u_lane/core_clk SS: 144.1 ps, limit 145
   PASS lane tree core_clk u_block/g_lane[2].u_lane/array_clk SS: 183.2 ps over 1376 sinks, limit 185

Insertion is 319.9, 244.9 and 207.7 ps at SS, TT and FF, skew 44.1, 38.2 and 41.0 ps, lane pins within 12.9, 12.8 and 15.7 ps, trunks 131.2 to 144.1 ps and lane trees 164.8 to 183.2 ps at SS, and the shift clocks' skew at most 38.7 ps.
Sign-off reads the lane at +20.9 ps of setup (func, SS, from ``u_lane_regs/request_addr[7]`` to ``u_angular/pair_odd[12]``) and +8.5 ps of hold (FF), and the top at +24.6 ps of setup (func, SS, at lane 2's ``node_valid``) and +15.2 ps of hold (capture, FF).
The worst flat hold path at FF runs inside lane 2 between two ``core_clk`` registers of the angular unit, which the lane alone reads at +8.5 ps.

The hold report (runs/hold_release_1_2.rst) gives 6,692 hold cells, 394.5 um2 and 3.54% of the block's cell area: 2,050 a lane (1,623 on scan connections, 221 at lane data inputs, 206 other) and 542 at the top (44, 373 and 125).
The power report (runs/power_release_1_2.rst) gives 79,960 standard cells and 11,134.4 um2 for the block, 4.3% SLVT, and standard-cell leakage at SS of 261.1 uW a lane, 30.7 uW at the top and 814.1 uW for the block; sign-off's power at TT is 82.74 mW.
At 1.25 times both workloads the top's share is at most 0.819% (functional, VDD) and 0.455% in shift, the lane's at most 0.146% (functional) and 0.312% (shift, VSS), and the block's worst 0.963% (functional, VDD); sign-off reads 1.25% at the top and 0.235% in the lane at the workload.
The 16 lockup latches borrow at most 1,406.0 ps at SS and keep at least 1,065.7 ps of window (runs/release_1_2_paths_top.rst, runs/release_1_2_paths_lane.rst).

``make port-paths-3l`` on this build (runs/port_paths_3l.rst) passes every pin group: the worst view error is -3.3 ps for setup (``sts_rdata[11]``) and -2.1 ps for hold (``node_data[54]``), the clock pins see 24.8 to 45.5 ps at SS and 21.1 to 42.3 ps at FF, inside the views' ranges, and the data pins 4.4 to 126.6 ps, inside 3 to 160 ps.
The largest wire on a lane data port net is 0.40 fF (``cfg_wdata[17]``).
``make port-paths`` on the two-lane build fails as before, with the views of release 1.1 (-94.5 ps setup and -16.4 ps hold at ``core_rst_n``), and its report equals runs/port_paths_2l.rst byte for byte.
The picture runs/top_release_1_2.png is drawn from this run's routed top.
