=========
lane-tree
=========

``oce_lane`` at commit c380082, placed as in lane-strip-2 (the same database, +31.0 ps), was given its clock tree three times: with the tree builder's stock clusters (lane-tree-1), with larger clusters and a buffer for each memory clock pin (lane-tree-2), and with the root buffers moved onto the clock pins (lane-tree-3).
lane-tree-3 was routed as lane-route-1 and lane-route-2.
Every run builds the tree on both corners' libraries with LVT buffers (BUFx4, BUFx8 and BUFx12), estimates clock wires at M5's resistance, takes the memories' clock pins off before the tree and puts them back after it, reads the flow constraints again with the tree built, and repairs setup and hold with a hold margin of 15 ps.

Arrivals below are the mean of early and late arrival at each register's clock pin, as the port budgets count them, from placement parasitics.
The skew is the spread between the first and the last register.

.. code-block:: text

   lane-tree-1
   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 1423
   [INFO CTS-0100]  Leaf buffers 156
   [INFO CTS-0207]  Dummy loads inserted 134
             314.3 network latency u_coder/context_store/macro/rclk

   lane-tree-2, clock path at SS (fanout, load, slew, delay, time)
        2   11.3   91.9   40.3 1216.8 ^ core_clk (in)
        2    2.3   16.6   39.8 1256.6 ^ clkbuf_0_core_clk/Y (BUFx8_ASAP7_75t_L)

   lane-tree-3
   slow: 4230 registers, min 176.1 mean 202.5 max 223.8 ps
   fast: 4230 registers, min 101.6 mean 118.1 max 129.8 ps

lane-tree-1 missed both clock budgets, with 253 ps of insertion and 66 ps of skew at SS.
The ungated registers on ``core_clk`` were split into clusters of about eight, with 156 leaf buffers and 134 dummy loads, three to four levels deep.
Each memory clock pin hung on the leaf of its nearest register and added 25 fF to it, so those leaves and their registers came late (up to 291 ps), and the context store's clock arrived at 314 ps.
Hold repair then took 3,190 buffers, and for about 2,600 of its iterations the worst endpoint stayed at the context store's read address, at -11.9 ps.

lane-tree-2 allows leaves of up to 24 registers within 25 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), which left 58 leaf buffers and 12 dummy loads on the ungated registers and halved the clock cells.
Each memory clock pin now takes a buffer of its own, driven from the net above the nearest register's leaf, which brings the memories to within 15 ps of the registers around them.
The skew met its budget, but insertion was still 239 ps.
The clock path showed why: the tree builder places its root buffers amid their sinks, about 50 um from the pins, and the port's BUFx2 drove that wire in 40 ps with a 92 ps slew, which slowed the root buffer too.
In lane-tree-3 the hook moves the roots onto their pins before the memories' buffers are added, which saves about 37 ps on the ``core_clk`` pin and 20 ps on the ``array_clk`` pin.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-tree-1
     - lane-tree-2
     - lane-tree-3
     - budget
   * - insertion at SS, mean (ps)
     - 252.7
     - 239.4
     - 202.5
     - 210
   * - skew at SS (ps)
     - 66.2
     - 38.6
     - 47.7
     - 40
   * - insertion at FF, mean (ps)
     - 140.1
     - 131.7
     - 118.1
     -
   * - skew at FF (ps)
     - 34.1
     - 22.2
     - 28.2
     -
   * - memory clock pins at SS, late (ps)
     - 282 to 314
     - 253 to 266
     - 207 to 220
     -
   * - clock cells
     - 960 (152.8 um2)
     - 490 (84.5 um2)
     - 490 (84.5 um2)
     -
   * - setup WNS at SS after repair (ps)
     - +13.9
     - +10.3
     - +22.7
     -
   * - hold WNS at FF after repair (ps)
     - +14.9
     - +14.0
     - +14.0
     -
   * - hold buffers
     - 3,190 (232.6 um2, 6.1%)
     - 2,990 (218.0 um2, 5.9%)
     - 2,996 (218.4 um2, 5.9%)
     - 8% of cell area
   * - SLVT cells
     - 19.2%
     - 19.5%
     - 19.5%
     - 32%

The skew of lane-tree-3 is set by its groups.
The ungated registers arrive from 176 to 202 ps at SS, the registers behind the angular unit's pipeline gate from 208 to 224 ps, because that gate hangs two buffers below the root, and the output FIFO on the ``array_clk`` pin from 210 to 215 ps.

Of the 2,996 hold buffers, 2,317 end on a scan flop's SI, which loops to the flop's own QN until the chains are stitched, 102 on memory inputs and 577 on other inputs.

Not checked: the stitched chains, whose hold repair will replace the SI loops' buffers, and the skew of lane-tree-3 against its 40 ps budget, which it misses by 8 ps.
