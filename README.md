# Helmond-OCE

Helmond-OCE is the octree geometry encoder of an automotive lidar compression chip.
Each lane takes the octree nodes of one slice in breadth-first order on a 64-bit valid/ready stream and returns the slice as an arithmetic-coded byte stream on a 32-bit valid/ready stream, coding one bin per cycle with planar, angular and direct coding.
The block holds two lanes and a shared part with a 32-bit AHB-Lite slave on its own clock, and is implemented in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![placed lane, run lane-strip-2](runs/lane_strip_2.png)

The picture is the placed lane partition `oce_lane` (108 x 71.82 um, run lane-strip-2), with its three planar buffers and its context store on the south edge.

## Status

The design is **not signed off**.
The flow stops after detailed placement at both levels: clock trees, routing, GDS, views from a routed lane and the full `signoff run` are not built yet, and RTL freeze is not declared.
What has passed is listed below, with the run or check that gave it.
Figures are from commit `a5d7c3e` (RTL of commit `c380082`, unchanged since).

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 850 MHz (1176 ps) at SS | lane placed WNS +31.0 ps, TNS 0 | run lane-strip-2, ideal clocks, placement parasitics |
| core_clk, top | 850 MHz | top placed worst slack +205.8 ps | run top-strip, lanes by interim views of lane-strip-2 |
| hold | clean in every mode at SS and FF | not judged (no clock tree yet) | |
| throughput | at least 980 bins per 1000 cycles a lane | 1001.8 | `FIGURE lane_bins_per_kcycle`, bench run workload |
| cells | about 51,000 | 48,469 at synthesis (2 x 23,748 lane, 973 top) | ORFS synthesis of both levels |
| lanes | 2 or 3, nearest 51,000 cells | 2 (three would give 72,217) | same |
| SLVT share | at most 32% of cells | 20.8% in the placed lane | run lane-53 |
| utilization | 53%, 1.4:1 outline, taller than wide | 53.8% over a 114 x 160 um core | run top-strip, floorplan check |
| insertion, skew | 350 ps, 80 ps | not built | |
| scan | 24 chains within 5% | flops swapped to scan flops, chains not stitched | |
| hold buffers | under 8% of cell area | not built | |
| IR drop | 3% at 1.25 times the larger load | not analyzed | |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass; `--early` passes on the placed lane and the top netlist | CI |

Mutants: the lane's bench catches 27 of 30 and 19 of 20 in control logic, and the top's 30 of 30 and 20 of 20.
The four lane survivors are argued equivalent in the testbench README.
Coverage by the sign-off command reaches 100% of the lines and branches of the RTL at the top.
It joins CI at RTL freeze.
The four-state Icarus check (`scripts/four_state.sh`) finds no unknown control output after reset.
No item is listed in `tb/pending` or `signoff/pending`, because no full sign-off run has been made.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, Python 3.11 with pytest, and GNU make.

## Use

    make ci                # the test command: model tests, sign-off function checks, lane flow to placement, early checks
    make place-lane        # lane: synthesis, floorplan, placement
    make place-top         # top, with interim lane views from views-lane
    python3 tests/gen_cases.py   # regenerates tests/cases from the reference model

`.ci/run` installs what CI needs and calls `make ci`.
Build results go to `build/`, which can be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation plan, integration notes, design review table |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`), wrappers (`rtl/lib`) and the project's own macro models (`rtl/models`) |
| `model/` | bit-exact Python reference model, reference decoder and register map |
| `tests/` | model tests, the case generator and the generated cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each mode at each level, and the flow SDC |
| `flow/` | ORFS configurations and the floorplan, power-grid, scan and check hooks |
| `scripts/` | floorplan check and layout pictures |
| `signoff/`, `designs/` | sign-off configuration of each level and the locked limits |
| `runs/` | table and records of the decisive runs, with pictures |
