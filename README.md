# Helmond-OCE

Helmond-OCE is the octree geometry encoder of an automotive lidar compression chip.
Each lane takes the octree nodes of one slice in breadth-first order on a 64-bit valid/ready stream and returns the slice as an arithmetic-coded byte stream on a 32-bit valid/ready stream, coding one bin per cycle with planar, angular and direct coding.
The block holds two lanes and a shared part with a 32-bit AHB-Lite slave on its own clock, and is implemented in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

![placed lane, run lane-strip-2](runs/lane_strip_2.png)

The picture is the placed lane partition `oce_lane` (108 x 71.82 um, run lane-strip-2), with its three planar buffers and its context store on the south edge.

## Status

The design is **not signed off**.
The lane partition has been routed and run through the full `signoff` once (run lane-route-2, before its scan chains were stitched): every check that applies passes, slack in all three modes at both corners, clocks, gate-level simulation, equivalence, crossings, routing, DRC, LVS and power included, except structure (scan ports tied while unstitched), slew at SS on 337 pins behind fanout buffers, and IR drop (1.02% against the lane's 0.4%).
These stand in `signoff/pending`.
The top is placed only: its clock trunks, routing, GDS and sign-off are not built, and RTL freeze is not declared.
Figures are from commit `c380082` of the RTL, which has not changed since, and from the runs named.

| target | specification | measured | source |
|---|---|---|---|
| core_clk, lane | 850 MHz (1176 ps) at SS | setup +41.3 ps, hold +11.1 ps, every mode and corner | run lane-route-2, full sign-off |
| core_clk, top | 850 MHz | placed worst slack +205.8 ps | run top-strip, lanes by interim views |
| insertion, lane | at most 210 ps of the 350 ps | 186.3 ps (core_clk pin), 191.4 ps (array_clk pin) at SS | run lane-route-2 |
| skew, lane | 40 ps of the 80 ps | 44.1 ps at SS over both pins | run lane-route-2 |
| throughput | at least 980 bins per 1000 cycles a lane | 1001.8 | `FIGURE lane_bins_per_kcycle`, bench run workload |
| cells | about 51,000 | 48,469 at synthesis (2 x 23,748 lane, 973 top) | ORFS synthesis of both levels |
| lanes | 2 or 3, nearest 51,000 cells | 2 (three would give 72,217) | same |
| hold buffers | under 8% of cell area | 5.9% in the lane | run lane-route-2 |
| SLVT share | at most 32% of cells | 19.4% in the lane | run lane-route-2 |
| utilization | 53%, 1.4:1 outline, taller than wide | 53.8% over a 114 x 160 um core | run top-strip, floorplan check |
| scan | 24 chains within 5% | 24 chains of 360 or 361 flops, shift simulation passes | run scan-stitch |
| IR drop | 3% at 1.25 times the larger load | lane 1.02% at the functional workload (limit 0.4%); shift workload and top not analyzed | run lane-route-2 |
| sign-off | SIGNOFF PASS at both levels | lane FAIL on structure, slew and IR; top not run | `signoff/pending` |

Mutants: the lane's bench catches 27 of 30 and 19 of 20 in control logic, and the top's 30 of 30 and 20 of 20.
The four lane survivors are argued equivalent in the testbench README.
Coverage by the sign-off command reaches 100% of the lines and branches of the RTL at the top.
It joins CI at RTL freeze.
The four-state Icarus check (`scripts/four_state.sh`) finds no unknown control output after reset.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off.
It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, Python 3.11 with pytest, and GNU make.

## Use

    make ci                # the test command: model tests, sign-off function checks, lane flow to placement, early checks
    make place-lane        # lane: synthesis, floorplan, placement
    make signoff-lane      # lane: clock tree, routing, GDS, then the full signoff run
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
