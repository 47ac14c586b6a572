# Helmond-OCE

Helmond-OCE is the octree geometry encoder of an automotive lidar compression chip.
Each lane takes the octree nodes of one slice in breadth-first order on a 64-bit valid/ready stream and returns the slice as an arithmetic-coded byte stream on a 32-bit valid/ready stream, coding one bin per cycle with planar, angular and direct coding.
The block holds two lanes and a shared part with a 32-bit AHB-Lite slave on its own clock, and is implemented in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.
The three-lane derivative `helmond_oce_3l` is built from the same RTL.

![routed top helmond_oce, run release-1.4-d](runs/top_two_lane_1_4.png)

The picture is the routed two-lane top of release 1.4 (117.18 x 163.08 um, run release-1.4-d), drawn by `scripts/layout_picture.py`. Fillers, taps, decaps and the power grid are not drawn, and the clock trunks are widened.

## Results

| target | specification | 1.4, two lanes | 1.4, three lanes | 1.3, two lanes |
|---|---|---|---|---|
| hold cells | at most 4.0% of cell area (releases 1.1 on), under 8% (specification) | 2.81% | 3.54% | 3.16% |
| cell leakage, SS, 100 C | reported | 560.0 uW | 816.1 uW | 382.8 uW |
| total power, TT, workload | reported | 55.41 mW | 82.76 mW | 55.17 mW |
| cell area | reported | 7,506.7 um2 | 11,135.8 um2 | 7,533.4 um2 |
| lane, core_clk | setup at least +15 ps (func, SS) | setup +25.1 ps, hold +9.9 ps | setup +20.9 ps, hold +8.5 ps | setup +28.2 ps, hold +10.9 ps |
| top, core_clk | 850 MHz | setup +25.2 ps, hold +15.7 ps | setup +21.2 ps, hold +15.6 ps | setup +40.4 ps, hold +7.5 ps |
| AHB-Lite ports | 1,250 ps in and out | met in every mode | met in every mode | met in every mode |
| flat timing | setup at least +15 ps (SS), hold at least +5 ps (FF) | +24.3 ps, +8.9 ps | +20.5 ps, +8.4 ps | +19.5 ps, +9.3 ps |
| core_clk insertion | at most 350 ps | 294.2 ps (SS), 225.0 ps (TT), 191.1 ps (FF) | 337.0 ps (SS), 249.7 ps (TT), 209.0 ps (FF) | 319.1 ps (SS), 242.5 ps (TT), 199.6 ps (FF) |
| core_clk skew | at most 80 ps, lane pins within 30 ps | 71.6 ps (SS), 54.2 ps (TT), 48.2 ps (FF) | 59.6 ps (SS), 33.9 ps (TT), 40.8 ps (FF) | 44.3 ps (SS), 43.2 ps (TT), 44.8 ps (FF) |
| shift clock skew | at most 80 ps | at most 51.7 ps | at most 49.2 ps | at most 39.1 ps |
| trunks, SS (plan) | 120 ps (two lanes), 145 ps (three) | 100.1 to 109.5 ps | 132.7 to 145.1 ps (lane 0 `array_clk` missed) | 96.1 to 118.5 ps |
| lane tree, SS (plan) | 210 ps (two lanes), 185 ps (three) | 167.5 to 185.8 ps | 165.2 to 183.6 ps | 200.1 to 206.6 ps |
| lockup latches, SS | setup met in shift | at most 1,390.9 ps borrowed, window at least 1,086.3 ps | at most 1,399.9 ps borrowed, window at least 1,072.5 ps | at most 1,389.5 ps borrowed, window at least 1,085.5 ps |
| throughput, bins per 1000 cycles | 980 a lane, 2,940 for three lanes | 999.3 (1.70 Gbins/s) | 2,995.3 (2.55 Gbins/s) | 999.3 (1.70 Gbins/s) |
| die area | 19,100 to 19,120 um2 (two lanes), 27,900 to 29,250 um2 (three) | 19,109.7 um2 | 28,329.5 um2 | 19,109.7 um2 |
| cells, routed | about 51,000 (two lanes) | 53,419 | 79,968 | 53,894 |
| SLVT share | at most 32% | 4.4% | 4.3% | 3.4% |
| scan | 24 chains within 5% | 364 or 365 flops | 536 or 537 flops | 366 or 367 flops (chains 0 to 15), 361 (16 to 23) |
| IR drop, workload | top 2.0%, lane 0.4% | 0.84%, 0.235% | 1.25%, 0.235% | 0.84%, 0.28% |
| IR drop, 1.25 times | 3% per rail, lane share 0.5% | 1.339% (shift, VSS), lane 0.473% | 0.963% (functional, VDD), lane 0.312% | 0.998%, lane 0.528% (missed) |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | pass |
| timing views | lane and block views within 5 ps of flat timing at every port | lane views within 5 ps but `code_data[4]` at SS, -8.7 ps, and lane 1's `sts_rdata`, -5.8 ps (missed); block views within 1.6 ps | lane views within 5 ps but lane 1's `sts_rdata` at SS, -5.2 ps (missed); block views within 1.8 ps | lane views within 5 ps but `code_bytes` at SS, -10.9 ps (missed); block views within 2.4 ps |

The release 1.4 figures come from runs release-1.4-d (two lanes: the lane of run release-1.4-b, the top of run release-1.4-c with its closing stage of commit `a3006a2`) and release-1.4-b-3l (three lanes, commit `9d55c24`), and the release 1.3 figures from run eco1-d.
The memories' leakage and power rest on their typical-only view and are estimates.
The [release record](runs/releases.rst) gives the source of every figure, releases 1.0 and 1.1, mutants, coverage and the weak points.

## Status

Release 1.4 mends two faults of the lane reset in both blocks: the reset synchronizer's stages are registers, so that its release reaches the lane's registers after the edge in simulation as in the netlist, and `node_ready` and `code_valid` also wait for each lane's own reset after a `core_rst_n` pulse between two edges (design review, DR-53 and DR-54; run record [release-1.4](runs/release_1_4.rst)).
The frozen RTL in `rtl/` is patched by `eco/eco2_reset_sync.patch` and `eco/eco2_reset_handshake.patch`, on top of ECO 1 for the two-lane block, and every level is laid out again by the flow from that copy.
Its figures come from the builds of commit `9d55c24`, with the two-lane top's closing stage of commit `a3006a2`.

The two-lane block gives `SIGNOFF PASS` with the release bars at both levels (runs release-1.4-b and release-1.4-d), and every own check and fault target passes except `make port-paths`, which `signoff/pending` lists:

- The lane views read `code_data[4]` at SS 8.3 and 8.7 ps, and lane 1's `sts_rdata[24]` 5.8 ps, better than flat timing, over the 5 ps aimed at, because of the lane's port wires inside the lane (design review, DR-46). Flat timing of those paths passes.

The lane's IR share at 1.25 times the shift workload is now 0.473%, inside its 0.5%, which releases 1.1 to 1.3 missed.

The three-lane derivative gives `SIGNOFF PASS` with the release bars at both levels (run release-1.4-b-3l), and every own check and fault target passes except two, which `signoff/pending` lists:

- The trunk to lane 0's `array_clk` pin reads 145.1 ps at SS against the plan's 145 ps. The specification's insertion (337.0 ps) and skew (59.6 ps) are met.
- Lane 1's `sts_rdata` outputs read 5.2 ps better in the lane views than in flat timing at SS, against the 5 ps aimed at. Flat timing of those paths passes with 662.5 ps of setup.

The bench's core reset run fails at the first `core_rst_n` pulse on the released RTL of both blocks and passes with the mends, and a fault target of each top level builds the blocks without the handshake mend and must fail it.
No port-level test separates the two synchronizers: the laser tables read 0 after every reset on the released RTL too, in Verilator 5.046 and Icarus 13.

Release 1.3 (ECO 1, commit `f342b0b`, run eco1-d) was `SIGNOFF PASS` at both ECO levels, with the lane views' `code_bytes[0]` error of 10.9 ps and the lane's 0.528% IR share at 1.25 times the shift workload as its known misses. Release 1.4 supersedes it.
The [release record](runs/releases.rst) gives every release and lists the weak points.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest, GNU make, patch, rsync and flock.

## Use

    make ci                # the test command: model tests, sign-off function checks with coverage
                           # and mutants, and early checks at all four levels (each lane on its
                           # placed database, each top on its netlist), lane placement gates
    make sources           # build/src: rtl, model, tb and tests with the release patches of eco/
    make signoff           # every level from a clean checkout: lane to GDS and its signoff run, its
                           # views, the top to GDS and its signoff run, then the project's own checks
    make release           # make signoff with the release bars, then the hand-off set and the
                           # fault targets of the hand-off and the DRC draws
    make signoff-lane      # lane: synthesis to GDS, then the full signoff run
    make signoff-top       # top to GDS on the lane's views, then the full signoff run
    make handoff           # build/handoff: GDS, LEF, Liberty, netlists, SPEF, mode SDC, chain
                           # definition and IR results, each read back by its tool
    make TARGET-3l         # any target for the three-lane derivative, in build_3l
    python3 tests/gen_cases.py   # regenerates tests/cases and tests/cases_3l from the reference model

Every own check is a make target with a fault target that must fail on a bad input, as the [release record](runs/releases.rst) lists.
`make signoff` takes hours, goes on past a miss and fails at the end if anything missed.
`.ci/run` installs what CI needs and calls `make ci`.
Build results go to `build/` and the derivative's to `build_3l/`, each of which can be a link to a cache folder.
The RTL in `rtl/` stays as frozen at release 1.2, and both blocks are built from the copy that `make sources` writes to `build/src` (`build_3l/src`) with the patches of `eco/` applied: ECO 1 on the two-lane block only, then the reset mends on both.

ECO 1's stage scripts and make rules (`eco/eco1/`, `flow/scripts/eco1_*.tcl`, `flow/scripts/eco_procs.tcl`, `scripts/eco_chains.py`, `scripts/eco_patch_cells.py`, `eco/eco1_lane_patch.v`, `eco/eco1_length_adder.v`, `eco/eco1_patch_synth.ys`) and its sign-off configurations (`signoff/*_eco1.toml`, `designs/*_eco1.json`) are kept outside the build and CI. They run at commit `9194e1e`, where `make release-eco1` builds release 1.3.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation plan, integration notes, design review table |
| `rtl/` | SystemVerilog of the lane, both tops, wrappers and macro models |
| `eco/` | patches of the frozen RTL, model, bench and cases by release (ECO 1, the reset mends), and ECO 1's stage files |
| `model/` | bit-exact Python reference model, reference decoder and register map |
| `tests/` | model tests, the case generator and the generated cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each mode at each level, and the flow SDC |
| `flow/` | ORFS configurations and the floorplan, power-grid, scan and check hooks |
| `scripts/` | layout checks, scan shift and four-state simulations, flat timing, clock, IR, path, DRC and hand-off scripts |
| `signoff/`, `designs/` | sign-off configuration of each level and the locked limits |
| `runs/` | run table, run records and the release record |
| `mk/` | make rules of the hand-off set and the reports |
