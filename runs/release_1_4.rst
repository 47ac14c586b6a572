===========
Release 1.4
===========

Release 1.4 mends two faults of the lane reset in both blocks and lays both out again from the patched copy of the frozen RTL.
``rtl/`` stays release 1.2's. ``make sources`` copies it with the model, bench and cases to ``build/src`` and applies the patches of ``eco/``: ECO 1 on the two-lane block only, then on both blocks ``eco/eco2_reset_sync.patch`` and ``eco/eco2_reset_handshake.patch``.
Every level is a new run of the flow from synthesis, so ECO 1's stages on release 1.2's databases are no longer part of the build.

The faults
==========

The laser table takes its reset value through its write data, which the lane's reset forces to 0 while every entry's clock gate is held open (DR-53).
Its clear rested on the gated edge at which the lane's reset synchronizer releases, and the synchronizer's two stages were instances of the kit's ``DFFASRHQNx1``, whose simulation models change ``QN`` in the same time step as that edge.
A simulator may then let the entries see the release there and take the request register's data, so that the table reads the last written word after ``core_rst_n``.
This was reported for Icarus and Verilator. The project's bench did not show it with Verilator 5.046 (sign-off's bench check), nor with Icarus 13 and the kit's cell models, on the released RTL of either block, at eight phases of the release against the clock and with random initial values.
The mend writes the two stages as registers with an asynchronous clear, which synthesis maps to the same kit cell with an inverter after it, so that the release reaches every register of the domain after the edge, in simulation as in the netlist.

A ``core_rst_n`` pulse between two edges opened ``code_valid`` again as soon as it ended, because the top gated the handshakes with the port alone, while the lane's synchronized reset stays low until the second edge after the pulse (DR-54).
The mend gates ``node_ready`` and ``code_valid`` with each lane's synchronized reset as well.

The bench's ``+test=core_reset`` run now starts by reading every laser entry after power-up, fills every table, asserts ``core_rst_n`` after a table write and reads every entry again, and ends with six pulses of 100 ps, each 50 ps after an edge, at six points of a slice.
The always-on core reset check also covers a pulse between edges.
On the released RTL of both blocks the run fails at the first pulse and passes with the mends::

    BENCH FAIL core_reset: node_ready 00 code_valid 01 after a core_rst_n pulse, before the second core_clk edge after it (at 31503.426 ns, core cycle 26789)

Its table checks pass on the released RTL too, so no test at the ports separates the two synchronizers in these simulators.
Each top level's sign-off carries a fault target that builds the blocks without the handshake mend and must fail the bench, and it was caught at both levels.
There is no fault target for the synchronizer mend, because no bench run fails without it.

The runs
========

Run release-1.4-a laid out both blocks from synthesis at commit ``4540ee5``, eight threads each, side by side.
Both lanes signed off. The three-lane lane equals release 1.2's to every recorded figure, since its RTL and settings are the same.
Both tops failed sign-off's slew limit at one bridge register's ``SI`` pin (325.8 ps and 326.5 ps against 320 ps), on the net from a lane's ``scan_out`` pin, which the global router had read at 19.2 fF of wire and the extraction at 25.5 fF.
The two-lane block's clock report also read the lane's ``array_clk`` tree at 223.3 ps against the plan's 210 ps, on the laser table's gated branches, and the ``core_clk`` skew at 80.5 ps at SS against 80.

Commit ``9d55c24`` gives the two-lane lane the derivative's tree settings (SLVT buffers and clock gates, trimmed delay buffers), and both tops repair after global routing 30% below the slew limit, where placement keeps 20%.
Run release-1.4-b redid the two-lane lane from its tree and the three-lane top from global routing.
The three-lane top then signed off (run release-1.4-b-3l), and so did both of its levels with the release bars.
The two-lane top stopped at global placement, because the lane's chain definition, which the lane's placement writes, had been deleted with the lane's later stages.
Placing the lane again in another folder gave a database whose checksum equals the run's (``79a4d6385d28680bf16c`` at global placement), and its chain definition was copied in.

Run release-1.4-c then built the two-lane top from global placement and signed it off with two misses.
Five of lane 1's ``cfg_wdata`` pins read up to 172.0 ps of slew against the 160 ps that the lane's views set, on nets that run 77 um from one buffer, and hold in capture mode at FF read -0.9 ps from ``node_valid[1]`` to lane 1, which the flow's repair had passed over for setup (58.9 ps).
Commit ``a3006a2`` adds a stage on the routed top (``flow/scripts/top_eco.tcl``), ECO 1's top stage without its ``ID`` change: it buffers every lane pin over 100 ps of slew or more than 60 um from its driver and repairs hold at the lane paths to 10 ps, on the top's extracted parasitics, where a hold cell may take setup down to the stage's 20 ps margin.
Run release-1.4-d ran it on the top of run release-1.4-c.

The stage buffered 39 lane pins and put 15 hold cells at lane paths, 54 cells in all, with no cell moved or resized and 106 nets routed again::

    [INFO FLW-0961] 39 lane pins over 100.0 ps of slew or 60.0 um from their driver buffered.
    [INFO FLW-0954] 15 hold cells at lane paths, 0 taken out for setup.
    [INFO FLW-0951] After: worst max slack at slow on 448 lane paths 31.4 ps.
    [INFO FLW-0951] After: worst min slack at fast on 420 lane paths 10.3 ps.
    [INFO FLW-0958] 54 cells added, 0 resized, 106 nets rerouted.

The derivative's top met the slew limit and hold without the stage, and is built without it.

Sign-off
========

Each level was signed off with ``--record`` in its run, and then again with the release bars from the project's checkout, on the same databases::

    SIGNOFF PASS oce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS helmond_oce: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS oce_lane_3l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS helmond_oce_3l: 31 passed; not applicable: frozen, antenna, rebuilt

The top levels' fault target was caught::

    caught by bench:run/test=core_reset: BENCH FAIL core_reset: node_ready 000 code_valid 001 after a core_rst_n pulse,
    before the second core_clk edge after it (at 40658.586 ns, core cycle 34574)

Every own check and fault target of both blocks passed, and both hand-off sets were built and read back with their fault targets, except three own-check misses that ``signoff/pending`` lists:

- ``make port-paths`` (two lanes): the lane views read ``code_data[4]`` 8.3 ps (lane 0) and 8.7 ps (lane 1), and lane 1's ``sts_rdata[24]`` 5.8 ps, better than flat timing at SS, against 5 ps. The lane's port nets run inside the lane before their first buffer (DR-46). Release 1.3 read 10.9 ps at ``code_bytes[0]``.
- ``make clock-report-3l``: the trunk to lane 0's ``array_clk`` pin reads 145.1 ps at SS against the plan's 145 ps. The matching after routing ended its estimate at 146.1 ps against its 144 ps aim on that lane, with no faster swap left, where release 1.2 read 144.1 ps.
- ``make port-paths-3l``: lane 1's ``sts_rdata[16]`` reads 5.2 ps better in the views than in flat timing at SS, against 5 ps. Release 1.2 read every pin within 3.3 ps.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, two lanes
     - 1.4, two lanes
     - 1.2, three lanes
     - 1.4, three lanes
   * - lane setup / hold (func)
     - +28.2 / +10.9 ps
     - +25.1 / +9.9 ps
     - +20.9 / +8.5 ps
     - +20.9 / +8.5 ps
   * - top setup / hold (func)
     - +40.4 / +7.5 ps
     - +25.2 / +15.7 ps
     - +24.6 / +15.2 ps
     - +21.2 / +15.6 ps
   * - flat setup SS / hold FF
     - +19.5 / +9.3 ps
     - +24.3 / +8.9 ps
     - +21.1 / +8.4 ps
     - +20.5 / +8.4 ps
   * - ``core_clk`` insertion, SS
     - 319.1 ps
     - 294.2 ps
     - 319.9 ps
     - 337.0 ps
   * - ``core_clk`` skew, SS
     - 44.3 ps
     - 71.6 ps
     - 44.1 ps
     - 59.6 ps
   * - trunks, SS
     - 96.1 to 118.5 ps
     - 100.1 to 109.5 ps
     - 131.2 to 144.1 ps
     - 132.7 to 145.1 ps
   * - lane trees, SS
     - 200.1 to 206.6 ps
     - 167.5 to 185.8 ps
     - 164.8 to 183.2 ps
     - 165.2 to 183.6 ps
   * - hold cells
     - 3.16%
     - 2.81%
     - 3.54%
     - 3.54%
   * - cell leakage, SS
     - 382.8 uW
     - 560.0 uW
     - 814.1 uW
     - 816.1 uW
   * - total power, TT, workload
     - 55.17 mW
     - 55.41 mW
     - 82.74 mW
     - 82.76 mW
   * - cells, routed
     - 53,894
     - 53,419
     - 79,960
     - 79,968
   * - lane IR share, 1.25 times shift
     - 0.528% (missed)
     - 0.473%
     - 0.312%
     - 0.312%

The two-lane lane's SLVT tree shortens its lane trees by about 20 ps and the block's insertion at SS by 25 ps, and raises the standard-cell leakage at SS from 382.8 to 560.0 uW, of which 395.7 uW is now in SLVT cells.
The block's skew at SS rose to 71.6 ps, inside the 80 ps, and its cause was not read register by register.

Not checked
===========

- The builds were not made from one untouched clean checkout. Run release-1.4-a's synthesis, floorplan and placement of both lanes and the derivative's top up to global routing come from ``4540ee5``, whose inputs to those steps equal those of ``9d55c24`` and ``a3006a2``; the two-lane lane's placement was repeated at the later commit with the same checksum.
- ``make release`` was not run as one step. Its parts ran on these databases: the flow and sign-off with ``--record``, the own checks, sign-off with the release bars, and the hand-off with its fault targets.
- No bench run fails on the released synchronizer, so the synchronizer mend rests on the reasoning above and on equivalence and gate-level simulation of the mended netlists.


Report lines
============

Two lanes, run release-1.4-d (``make flat-timing clock-report port-paths``)::

    PASS setup func SS: worst 24.3 ps over 18376 endpoints, 0 failing
    PASS hold func SS: worst 35.9 ps over 18233 endpoints, 0 failing
    PASS setup func FF: worst 312.6 ps over 18376 endpoints, 0 failing
    PASS hold func FF: worst 8.9 ps over 18233 endpoints, 0 failing
    PASS skew core_clk func SS: 71.6 ps over 8665 sinks, limit 80
    PASS insertion core_clk func SS: 294.2 ps, limit 350
    PASS trunk core_clk g_lane[0].u_lane/core_clk SS: 106.8 ps, limit 120
    PASS lane tree core_clk g_lane[0].u_lane/core_clk SS: 167.5 ps over 2906 sinks, limit 210
    PASS trunk core_clk g_lane[0].u_lane/array_clk SS: 100.1 ps, limit 120
    PASS lane tree core_clk g_lane[0].u_lane/array_clk SS: 185.8 ps over 1376 sinks, limit 210
    PASS trunk core_clk g_lane[1].u_lane/core_clk SS: 107.4 ps, limit 120
    PASS lane tree core_clk g_lane[1].u_lane/core_clk SS: 168.0 ps over 2906 sinks, limit 210
    PASS trunk core_clk g_lane[1].u_lane/array_clk SS: 109.5 ps, limit 120
    PASS lane tree core_clk g_lane[1].u_lane/array_clk SS: 184.7 ps over 1376 sinks, limit 210
    FAIL setup SS g_lane[0].u_lane code_* out: flat 343.0 ps; view error -8.3 ps at code_data[4], limit -5
    FAIL setup SS g_lane[1].u_lane code_* out: flat 323.5 ps; view error -8.7 ps at code_data[4], limit -5
    FAIL setup SS g_lane[1].u_lane sts_* out: flat 589.7 ps; view error -5.8 ps at sts_rdata[24], limit -5

Three lanes, run release-1.4-b-3l::

    PASS setup func SS: worst 20.5 ps over 27034 endpoints, 0 failing
    PASS hold func SS: worst 43.1 ps over 26892 endpoints, 0 failing
    PASS setup func FF: worst 295.2 ps over 27034 endpoints, 0 failing
    PASS hold func FF: worst 8.4 ps over 26892 endpoints, 0 failing
    PASS skew core_clk func SS: 59.6 ps over 12812 sinks, limit 80
    PASS insertion core_clk func SS: 337.0 ps, limit 350
    FAIL trunk core_clk u_block/g_lane[0].u_lane/array_clk SS: 145.1 ps, limit 145
    FAIL setup SS u_block/g_lane[1].u_lane sts_* out: flat 662.5 ps; view error -5.2 ps at sts_rdata[16], limit -5
