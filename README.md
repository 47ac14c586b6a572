# Helmond-OCE

Helmond-OCE is the octree geometry encoder of an automotive lidar compression chip.
Each lane takes the octree nodes of one slice in breadth-first order on a 64-bit valid/ready stream and returns the slice as an arithmetic-coded byte stream on a 32-bit valid/ready stream, coding one bin per cycle with planar, angular and direct coding.
The block holds two lanes and a shared part with a 32-bit AHB-Lite slave on its own clock, and is implemented in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![routed top, run release-1.1](runs/top_release_1_1.png)

The picture is the routed top `helmond_oce` of release 1.1 (117.18 x 163.08 um), drawn from its database by `scripts/layout_picture.py`: the die outline, the two lanes with their SRAMs and register files, the placed cells of the top and of the lanes in two shades, and the clock trunks from the ports to the lanes' `core_clk` and `array_clk` pins, widened. Fillers, taps, decaps and the power grid are not drawn.

## Status

Release 1.2 is built from commit `6595bb0`, release 1.1 from commit `ea08644` and release 1.0 from commit `26c9fcb`.
After `ea08644` the two-lane flow changed only in options that are off there, and its release run still gives release 1.1's figures (runs release-1.2-a-two-lane to release-1.2-c-two-lane).
The commits after `6595bb0` add documents, run records and report copies only; built from the head of `main`, both configurations are release 1.2's.
RTL freeze is declared at commit `c380082`, with the outline in the specification (die 117.18 x 163.08 um, core 115.02 x 160.92 um, lane 108 x 71.82 um).
After the freeze the top's RTL changed once, in commit `373a0ca`, so that `hreadyout` and `hresp` come from registers and `hresetn` takes the AHB-Lite budget (Helmond-OCE design review, DR-28).
The lane's RTL is that of `c380082`, and releases 1.1 and 1.2 change no RTL of either level.

Release 1.2 adds the three-lane derivative `helmond_oce_3l` (section below) and keeps the two-lane block as it was.
A clean checkout of `6595bb0` passes the derivative's release run with `SIGNOFF PASS oce_lane_3l` and `SIGNOFF PASS helmond_oce_3l` and the two-lane release run with `SIGNOFF PASS oce_lane` and `SIGNOFF PASS helmond_oce`, all with the release bars and every own check and fault target passed (runs release-1.2-c and release-1.2-c-two-lane).
Every target of the statement of work is met in both configurations, and the derivative's figures are in the table below.
The first release build, of `21c65d5` (run release-1.2), missed flat hold at FF (+4.8 ps against +5 ps) and the hold-cell share (4.87% against 4.0%), and `22c94af` (run release-1.2-b) met both, but its lane views, as `write_timing_model` writes them, read the lane ports up to 56.5 ps of setup and 20.5 ps of hold better than flat timing.
`6595bb0` gives the derivative's lane views whose checks are found again with the derates and the slew ranges of the lane pins, and 36 ps of hold uncertainty between the lane's two clock pins in its flow SDC, which covers what flat timing adds to the paths between them (trials lane3l-views-b and lane3l-views-c): every view error is within 3.3 ps, and flat hold at FF is +8.4 ps.
`signoff/pending` is empty, and no sign-off item is open.

Release 1.1 wins back the area and leakage that release 1.0 spent on hold repair and fast cells.
After the tree, registers go to RVT where setup allows, hold is repaired with the kit's `HB1xp67` delay cell to a margin derived from measured gaps, and after routing threshold swaps recover leakage, with setup kept at 25 ps and cells on paths across each level's boundary left alone (implementation plan, Hold repair and leakage; run record hold-leakage).

| target | specification | release 1.0 (`26c9fcb`) | release 1.1 (`ea08644`) | release 1.2, three lanes (`6595bb0`) | source |
|---|---|---|---|---|---|
| hold cells | at most 4.0% of cell area over the block (releases 1.1 and 1.2), under 8% (specification) | 7.6% (8,114 buffers) | 3.1% (3,978 cells, 233.5 um2) | 3.54% (6,692 cells, 394.5 um2) | `make power-report`, `make hold-report` |
| standard-cell leakage at SS, 100 C | release 1.1: at least 25% below release 1.0; release 1.2: reported by level | 1,358.1 uW | 361.5 uW, 73.4% lower | 814.1 uW: lane 261.1 uW, top 30.7 uW | `make power-report`, kit's Liberty |
| total power at TT, workload | reported | 55.48 mW (46.95 mW in the memories) | 54.99 mW | 82.74 mW | sign-off |
| cell area | reported | 7,791.4 um2 (top and two lanes) | 7,435.2 um2 | 11,134.4 um2 (top and three lanes) | `make power-report` |
| core_clk, lane | 850 MHz (1176 ps) at SS; func setup at least +15 ps | setup +20.6 ps, hold +10.6 ps | setup +18.2 ps, hold +11.3 ps | setup +20.9 ps, hold +8.5 ps | sign-off |
| core_clk, top | 850 MHz | setup +147.9 ps (func, SS), hold +4.6 ps (capture, FF) | setup +127.2 ps (func, SS), hold +14.3 ps (FF) | setup +24.6 ps (func, SS), hold +15.2 ps (capture, FF) | sign-off |
| AHB-Lite ports | 1,250 ps in and out, `hresetn` included | `hresetn` +911.6 ps, `hreadyout` +984.3 ps (func, SS) | met in every mode (sign-off port budgets) | met in every mode (sign-off port budgets) | sign-off |
| flat timing | setup at least +15 ps (func, SS), hold at least +5 ps at FF, every mode | setup +19.9 ps, hold +8.3 ps | setup +17.4 ps, hold +9.6 ps | setup +21.1 ps, hold +8.4 ps | `make flat-timing` |
| core_clk insertion | at most 350 ps at every corner | 314.4 ps (SS), 244.8 ps (TT), 206.3 ps (FF) | 312.3 ps (SS), 238.5 ps (TT), 200.8 ps (FF) | 319.9 ps (SS), 244.9 ps (TT), 207.7 ps (FF) | `make clock-report` |
| core_clk skew | at most 80 ps at every corner; lane pins within 30 ps | 58.2 ps (SS), 59.7 ps (TT), 62.4 ps (FF) | 41.0 ps (SS), 38.9 ps (TT), 45.6 ps (FF) | 44.1 ps (SS), 38.2 ps (TT), 41.0 ps (FF); lane pins within 12.9, 12.8 and 15.7 ps | same |
| shift clock skew | at most 80 ps each | at most 50.9 ps | at most 41.0 ps | at most 38.7 ps | same |
| trunks | at most 120 ps (two lanes) and 145 ps (three lanes) to each lane pin at SS (plan) | 91.4 to 116.7 ps | 98.1 to 116.1 ps | 131.2 to 144.1 ps | same |
| lane tree | at most 210 ps (two lanes) and 185 ps (three lanes) at SS (plan) | 195.1 to 204.8 ps; skew 30.9 ps over the lane's registers | 196.2 to 206.4 ps; skew 31.4 ps over the lane's registers | 164.8 to 183.2 ps; skew 38.7 ps over the lane's registers | same, and `make lane-clocks` |
| shift through lockup latches | setup met in shift | 0.0 ps at the latches | borrow, window left and launched slack listed per latch | 16 latches: at most 1,406.0 ps borrowed, at least 1,065.7 ps of window left at SS | `make worst-paths` |
| throughput | at least 980 bins per 1000 cycles a lane; three lanes: at least 2,940 for the block | 999.3 (1.70 Gbins/s, 220.6 Mnodes/s at 7.701 bins per node) | same | 999.3 a lane, 2,995.3 for the block (2.55 Gbins/s, 325.6 Mnodes/s at 7.82 bins per node) | bench run workload |
| die area | two lanes 19,100 to 19,120 um2; three lanes 27,900 to 29,250 um2 at 1.38 to 1.42 | 19,109.7 um2 | 19,109.7 um2 | 28,329.5 um2, height over width 1.394 | sign-off goal |
| cells | about 51,000 (two lanes) | 48,469 at synthesis, 57,218 routed | 48,469 at synthesis, 53,117 routed | 72,233 at synthesis, 79,960 routed | ORFS synthesis, `make power-report` |
| SLVT share | at most 32% of cells | 18.8% | 3.1% | 4.3% | `make check-final-top` |
| scan | 24 chains within 5% | 24 chains of 360 or 361 flops, shift simulation passes | same | 24 chains of 536 or 537 flops, 8 per lane, shift simulation passes | `make scan-shift` |
| IR drop, sign-off | top 2.0%, lane 0.4% at the workload | top 0.84%, lane 0.28% | top 0.83%, lane 0.28% | top 1.25%, lane 0.235% | sign-off |
| IR drop, 1.25 times | 3% per rail, functional and shift; shares of 2.5% at the top and 0.5% in the lane | worst 0.964% | worst shift group 0.848% (VSS); lane share 0.528% in shift, missed | worst 0.963% (functional, VDD); top share at most 0.819%, lane at most 0.312% | `make ir-lane ir-top` |
| DRC, LVS | no class of error beyond a stock block's | pass; 110 of the top's 204 and 75 of the lane's 88 windows drawn | pass; 83 of the lane's 88 and all 204 of the top's windows drawn | pass | sign-off, `make drc-coverage` |

Release 1.0's figures are from runs lane-close-2 and top-close-5, release 1.1's from run release-1.1, which a clean checkout of `ea08644` reproduced exactly (run release-1.1-check), and release 1.2's from run release-1.2-c.
Throughput scales with the lane count: the statement of work's 2.55 Gbins/s assumes three lanes, and its 425 Mnodes/s six bins per node, where the bench's workload codes 7.8.
Mutants: the lane's bench catches 27 of 30 and 19 of 20 in control logic, the two-lane top's 30 of 30 and 20 of 20, and the three-lane top's 30 of 30 and 17 of 20.
The four lane survivors are argued equivalent in the testbench README.
Coverage by the sign-off command reaches 100% of the lines and branches at every level, and CI runs it.

Known misses of release 1.2:

- The two-lane block keeps the lane views of release 1.1, which OpenSTA's `write_timing_model` writes alone: it sets the derates aside, finds each check as a scalar at ideal slews on the clock and data pins, and gives each output its latest arrival for hold too. They read paths across the lane ports up to 94.5 ps of setup at SS and 16.4 ps of hold at FF better than flat timing (`make port-paths`, run port-views-2l), so the two-lane block's timing at the lane boundary stands on flat timing, which passes. The derivative's lane views have their checks found again by `flow/scripts/view_checks.tcl` and read every lane pin within 3.3 ps (`make port-paths-3l`, run release-1.2-c), where the views of `22c94af` gave away 56.5 and 20.5 ps (run port-views-a).
- The block's own Liberty views in both hand-off sets come from `write_timing_model` as well, with the same kinds of error at the block's ports (integration notes, Three-lane derivative).

Weak points: the derivative's clock budget has little left, with a trunk at 144.1 ps against the plan's 145 ps and lane 2's `array_clk` tree at 183.2 ps against 185 ps at SS (clock report of run release-1.2-c).
Flat hold at FF, +8.4 ps, now sits on a path between two `core_clk` registers inside lane 2, but the paths from `core_clk` to `array_clk` registers inside a lane still depend on the lane's 36 ps of hold uncertainty between its pins covering the pins' mismatch after matching (up to 13.4 ps seen) and the derates on the two trunks (12.3 ps at FF), as the run record release-1.2 derives.
The block's hold cells are 3.54% of its cell area against the 4.0% aimed at, and the top's hold cells at the lane data inputs rose from 314 to 373 with the corrected views, whose cause was not read path by path.
The memories' leakage and power rest on their typical-only view and are estimates.
The block's Liberty views give `core_clk` insertion below the flat clock report, as the integration notes explain.
The mutant of the output FIFO's reserve that the three-lane bench now catches on lane 2 (`+test=reserve`) is caught on no lane of the two-lane top, because the two-lane cases stay as released.
With the machine loaded, sign-off's bench check of the three-lane top takes 109 to 138 s, over the 40 s that its description allows for all runs together; the runs take about 4 s, and the rest is the compile of the three-lane model.

## Three-lane derivative

The derivative `helmond_oce_3l` carries the three lanes and 12 SRAMs that the statement of work plans, for 2.55 Gbins/s.
It is the frozen RTL with `LANES` = 3: `rtl/top3l/helmond_oce_3l.sv` instantiates `helmond_oce` with three lanes and adds no logic, and its levels are `oce_lane_3l` (the lane hardened to a 133.38 x 58.86 um strip, three instances, cell name still `oce_lane`) and `helmond_oce_3l` (die 142.56 x 198.72 um).
Each level has its own design description, sign-off configuration and locked limits, and the derivative builds into `build_3l` through the same targets with `-3l` appended (`make signoff-lane-3l`, `make release-3l`).
The bench takes the lane count and the top's name from the defines `OCE_LANES` and `OCE_TOP`, and its three-lane cases are in `tests/cases_3l`.
The integration notes say how the derivative's lane views differ from release 1.1's cell of the same name.
The two-lane block stays the product's main configuration, and its flow scripts changed only where a derivative option is read, each off by default.

![routed derivative top, run release-1.2-c](runs/top_release_1_2.png)

The picture is the routed top `helmond_oce_3l` of release 1.2 (run release-1.2-c, 142.56 x 198.72 um), drawn as release 1.1's: the die outline, the three lanes with their SRAMs and register files, the placed cells of the top and of the lanes in two shades, and the clock trunks from the ports to the lanes' `core_clk` and `array_clk` pins, widened.
The trunks run up the west column, and the shared strip lies along the south edge.

How the derivative was reached is in run record derivative: the outline from the placed levels, the trunks tried first, the lane's repair to 25 ps of setup, the global router's model of a hardened block (the top now routes over the lanes on M7), the bus slave and bridge moved into the shared strip, and the matching of lane pins.
Run record release-1.2 holds the release runs and the last trials.

## Release 1.2

Release 1.2 was built from a clean checkout of commit `6595bb0` into an empty build folder by `make release-3l NUM_CORES=8` (run release-1.2-c), and the two-lane release ran beside it from another clean checkout of the same commit by `make release NUM_CORES=6` (run release-1.2-c-two-lane).
Both ended with exit status 0: every sign-off passed with the release bars, every own check and fault target passed, and each hand-off set was built and read back.
The derivative's recorded figures in `runs/signoff.csv` were written by `--record` on the build of trial lane3l-views-c, at the release's 8 threads, and those of run release-1.2-c equal them to the digits that sign-off prints; the two-lane figures equal release 1.1's in the same way.
The two-lane flow read files that changed after `ea08644` (options that are off there, and report targets), so its release ran again on `6595bb0` as the statement of work asks.
Three earlier pairs of release runs did not make the release: on `718cf5a` (release-1.2-a) the derivative's clock report failed on the trunk budget (153.7 ps against 145), which led to the matching of lane pins; on `21c65d5` (release-1.2) flat hold at FF (+4.8 ps) and the hold-cell share (4.87%) missed their targets, which led to the lane settings of trial lane3l-hold; and `22c94af` (release-1.2-b) passed every step, but its lane views read the lane ports up to 56.5 ps better than flat timing, which led to the corrected views and the lane's hold uncertainty between its pins (trials lane3l-views to lane3l-views-c).
The hand-off set of the derivative is built apart in `build_3l/handoff` and read back by `make handoff-3l`.
Run record release-1.2 holds the runs, and runs/hold_release_1_2.rst, runs/power_release_1_2.rst, runs/release_1_2_paths_top.rst, runs/release_1_2_paths_lane.rst and runs/port_paths_3l.rst are the reports of run release-1.2-c (runs/port_paths_2l.rst of release-1.2-c-two-lane).

## Release 1.1

Release 1.1 was built from a clean checkout of commit `7db0557` into an empty build folder on 8 threads (run release-1.1), and its fixes up to commit `d844344` were rebuilt in that checkout from the stage each changed: the lane from its leakage swaps, the top from its floorplan and then from its tree.
Both levels were then signed off with `--record`, and the recorded figures were committed as `ea08644`.
`make release` then ran in the same checkout at `ea08644`, whose flow inputs equal those of `d844344`: `SIGNOFF PASS oce_lane` and `SIGNOFF PASS helmond_oce` with the release bars and every recorded figure within its tolerance, every own check and fault target passed (power-report among them), and the hand-off set was built and read back.
A clean checkout of `ea08644` was then run through `make release NUM_CORES=8` from an empty build folder (run release-1.1-check, 61 minutes): both levels gave `SIGNOFF PASS`, every own check passed, and the netlists, sign-off figures, flat timing, clock, power and IR reports equal those of run release-1.1.
Hold cells by level and class are in runs/hold_release_1_1.rst (`make hold-report`).
The two-lane release ran again from clean checkouts of `718cf5a`, `21c65d5`, `22c94af` and `6595bb0` (runs release-1.2-a-two-lane, release-1.2-two-lane, release-1.2-b-two-lane and release-1.2-c-two-lane), whose two-lane flow differs from `ea08644` only in options that are off there: all three passed, and their sign-off figures equal release 1.1's recorded ones to the last digit recorded.
DRC coverage of the top (`make drc-coverage-top`) ran on the GDS of run release-1.2-a-two-lane, because the machine that held release-1.1-check's build was replaced; sign-off's draw and seeds 1 to 41 drew all of the top's 204 windows with no violation, and the loop stopped there (run record release-1.2, runs/drc_coverage_top_1_2.rst).
Known misses of release 1.1: at 1.25 times the shift workload the lane's own VDD drop is 0.528%, over the 0.5% share that the design review (DR-44) gives the lane, though the block's total of 0.848% is inside the 3% limit (run release-1.1-check).
Its scan-shift fault target did not test the lockup-latch fault: the target looked for `DLLx1_ASAP7_75t_R`, which the leakage swaps had turned into SLVT latches, so that fault was skipped without an error. The target now matches latches of every threshold, and on the release 1.1 build it rejects the fault (8 of 24 chains fail).
The misreading of port paths by lane views that `write_timing_model` writes alone, which the two-lane block of release 1.2 keeps (known misses above), holds for release 1.1 too (runs/port_paths_2l.rst), where the wire behind some lane pins (up to 7.5 fF) comes on top.
Weak points of release 1.1: flat setup at SS is +17.4 ps, inside lane 1 on paths from its inputs, and the lane's own worst is +18.2 ps on configuration register paths; flat hold at FF is +9.6 ps.
DRC coverage of the lane by further seeds on the GDS of run release-1.1-check covered 83 of its 88 windows with no violation and stopped after seed 25, ten seeds in a row without a new window; the five never drawn are listed in run record release-1.1-check.
The earlier failed runs of the release (release-1.1-a to c) are in run record hold-leakage, and the tables are in runs/power_release_1_1.rst and runs/release_1_1_paths_*.rst.

## Release 1.0

To rebuild release 1.0, check out commit `de57749` into a clean folder, link `build` to an empty folder and run `make release` on 8 threads. That commit holds the flow, constraints and recorded figures of `26c9fcb`, and its `release` target passes only the release bars. This rebuild has not been run again since release 1.0 was made.

Release 1.0 was built from a clean checkout of commit `26c9fcb` into an empty build folder, on 8 threads, by `make signoff SIGNOFF_ARGS='--release --record'` followed by `make handoff handoff-fault`.
signoff refuses `--record` with `--release`, because a release compares its figures with the committed record, so both sign-off steps of that run ended in `SIGNOFF ERROR` and were run again in the same checkout with `SIGNOFF_ARGS=--release` (the `release` target now passes only that).
Both then gave `SIGNOFF PASS`, with every recorded figure within its tolerance: `SIGNOFF PASS oce_lane` and `SIGNOFF PASS helmond_oce`.
The run rebuilt the same final DEF and netlists as runs lane-close-2 and top-close-5, byte for byte.
In the same run every own check and fault target passed (layout checks, scan shift, four-state, flat timing, clock report, lane clocks, IR at 1.25 times both workloads, worst paths and drop maps), `make handoff` built the hand-off set and read each view back with its tool, and `make handoff-fault` saw each damaged view rejected; it took 77 minutes, and the two sign-off steps about 15 more.
Its sign-off, flat timing, clock report, IR and worst-path figures equal those above.
The DRC draws with seeds 1 to 4 ran on the GDS of runs lane-close-2 and top-close-5 (run record drc-release), and cover 75 of the lane's 88 windows and 110 of the top's 204, with no violation; the rest of the die was not checked by any deck.
CI (`.ci/run` from a fresh clone with an empty HOME) passed on commit `b1a513e` in 580 s.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, Python 3.11 with pytest, and GNU make.

## Use

    make ci                # the test command: model tests, sign-off function checks with coverage,
                           # lane flow to placement, early checks
    make signoff           # every level from a clean checkout: lane to GDS and its signoff run, its
                           # views, the top to GDS and its signoff run, then the project's own checks
    make signoff-lane      # lane: synthesis to GDS, then the full signoff run
    make views-lane        # lane: LEF and Liberty at SS, FF and TT, one corner a session
    make signoff-top       # top to GDS on the lane's views, then the full signoff run
    make bump-sources      # rewrites signoff/helmond_oce.bumps.toml from the routed top
    make release           # make signoff with the release bars, then the hand-off set and the
                           # fault targets of the hand-off and the DRC draws
    make handoff           # build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, mode
                           # SDC, scan chain definition and IR results, each read back by its tool
    make drc-seeds         # sign-off drc with seeds 1 to 4 at both levels, and the windows covered
    make drc-coverage      # further seeds, one level at a time, until every window is drawn or ten
                           # seeds in a row add none; lists the windows never drawn
    make power-report      # cell area, hold cells, cells and leakage by threshold at SS and TT, and
                           # sign-off's power, for each level and the whole block
    make hold-report       # hold cells by level and by class (scan connection, lane data input, other)
    make trunk-report      # core_clk at each lane pin on the top's tree stage, one corner a session
    make port-paths        # paths across the lane ports, flat timing against the top with the lane's
                           # views, and the lane's port nets (a report whose FAIL is a listed miss)
    make TARGET-3l         # any target above for the three-lane derivative, in build_3l
    python3 tests/gen_cases.py   # regenerates tests/cases and tests/cases_3l from the reference model

The project's own checks are separate targets, each with a fault target that must fail on a bad input: `check-final-lane` and `check-final-top` (outline, pins, layers, chains, hold-buffer and SLVT shares; `check-final-fault`), `scan-shift` (`scan-shift-fault`), `four-state` (`four-state-fault`), `flat-timing` (`flat-timing-fault`), `clock-report` (`clock-report-fault`), `ir-lane` and `ir-top` (`ir-fault`), `worst-paths` (`worst-paths-fault`), `power-report` (`power-report-fault`), `ir-maps` (`ir-maps-fault`), `drc-seeds` and `drc-coverage` (`drc-seeds-fault`) and `handoff` (`handoff-fault`).
`lane-clocks` reports the lane's register clock arrival by clock gate.
`make signoff` takes hours and goes on past a miss, and fails at the end if anything missed.
Sign-off reads the build folder relative to the project (`build`), because it records the files it judges only there, and the top's level check needs the lane's run on the same GDS.

`.ci/run` installs what CI needs and calls `make ci`.
Build results go to `build/` and the derivative's to `build_3l/`, each of which can be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation plan, integration notes, design review table |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`), the derivative's top (`rtl/top3l`), wrappers (`rtl/lib`) and the project's own macro models (`rtl/models`) |
| `model/` | bit-exact Python reference model, reference decoder and register map |
| `tests/` | model tests, the case generator and the generated cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each mode at each level, and the flow SDC |
| `flow/` | ORFS configurations and the floorplan, power-grid, scan and check hooks |
| `scripts/` | floorplan and layout check, scan shift and four-state simulations, flat timing, clock report, lane clocks, IR drop and maps, worst paths, DRC windows, hand-off views, bump sources, layout pictures |
| `signoff/`, `designs/` | sign-off configuration of each level and the locked limits |
| `runs/` | table and records of the decisive runs, with pictures, drop maps and worst-path tables |
| `mk/` | make rules of the hand-off set and the release reports |
