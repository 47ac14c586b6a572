====
Runs
====

The runs up to top-strip stopped after detailed placement, with ideal clocks and parasitics estimated from placement.
The lane-tree runs stopped after the clock tree and its timing repair, with propagated clocks and placement parasitics.
The lane-route, lane-freeze, lane-close, top-route, top-freeze and top-close runs were routed, and their slack is sign-off's, from the func view and extracted parasitics; hold is the worst over the three modes.
Slack is setup at SS (``slow``) and hold at FF (``fast``), from the flow's own SDC unless said otherwise.
Area counts standard cells and memories, and at the top only the top's own cells.
Utilization counts as the floorplan check does: the lane over its outline, and the top with the cells and memories of both lanes over its core.
A timing figure that passes through a memory rests on its typical view with 10% derate, and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - outline (um)
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area (um2)
     - cells
     - utilization
   * - :doc:`lane-first <lane_first>`
     - ``oce_lane``
     - before c380082
     - 149.58 x 66.15
     - placed
     - -295.5
     - -66,664.7
     - -7.2
     - -
     - -
     - 4,943
     - not kept
     - 50%
   * - :doc:`lane-53 <lane_53>`
     - ``oce_lane``
     - c380082
     - 116.802 x 77.76
     - placed
     - +47.1
     - 0
     - -7.4
     - -
     - -
     - 4,788
     - 24,774
     - 53.1% (core)
   * - :doc:`top-interim <top_interim>`
     - ``helmond_oce``
     - c380082
     - 122.85 x 172.8
     - placed, lane-53 views
     - -162.1
     - -323.8
     - -324.5
     - -
     - -
     - 236
     - 3,862
     - not measured
   * - :doc:`lane-strip-1 <lane_strip_1>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - placed, gate failed
     - +84.2
     - 0
     - -5.7
     - -
     - -
     - 4,786
     - 24,691
     - 61.7%
   * - :doc:`lane-strip-2 <lane_strip_2>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - placed
     - +31.0
     - 0
     - -5.4
     - -
     - -
     - 4,787
     - 24,699
     - 61.7%
   * - top-strip-0 (:doc:`top_strip`)
     - ``helmond_oce``
     - c380082
     - 116.16 x 162.16
     - placed, lane-strip-1 views
     - +202.3
     - 0
     - +10.0
     - -
     - -
     - 231
     - 3,679
     - not measured
   * - :doc:`top-strip <top_strip>`
     - ``helmond_oce``
     - c380082
     - 116.16 x 162.16
     - placed, lane-strip-2 views
     - +205.8
     - 0
     - +9.8
     - -
     - -
     - 231
     - 3,679
     - 53.8%
   * - :doc:`lane-tree-1 <lane_tree>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - clock tree
     - +13.9
     - 0
     - +14.9
     - -
     - -
     - 5,172
     - 28,849
     - 66.7%
   * - :doc:`lane-tree-2 <lane_tree>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - clock tree
     - +10.3
     - 0
     - +14.0
     - -
     - -
     - 5,090
     - 28,179
     - 65.6%
   * - :doc:`lane-tree-3 <lane_tree>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - clock tree
     - +22.7
     - 0
     - +14.0
     - -
     - -
     - 5,090
     - 28,185
     - 65.6%
   * - :doc:`lane-route-1 <lane_route>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS
     - +1.8
     - 0
     - +12.2
     - 0
     - 0
     - 5,091
     - 28,204
     - 65.6%
   * - :doc:`lane-route-2 <lane_route>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS
     - +41.3
     - 0
     - +11.1
     - 0
     - 0
     - 5,103
     - 28,366
     - 65.8%
   * - :doc:`lane-freeze-1 <lane_freeze>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS
     - +20.7
     - 0
     - +9.5
     - 0
     - 0
     - 5,166
     - 27,469
     - 66.6%
   * - :doc:`lane-freeze-2 <lane_freeze>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS
     - +13.6
     - 0
     - +10.2
     - 0
     - 0
     - 5,190
     - 27,808
     - 66.9%
   * - :doc:`lane-freeze-3 <lane_freeze>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS, SIGNOFF PASS
     - +11.5
     - 0
     - +9.8
     - 0
     - 0
     - 5,188
     - 27,788
     - 66.9%
   * - :doc:`top-route <top_freeze>`
     - ``helmond_oce``
     - c380082
     - 116.16 x 162.16
     - routed, GDS, lane-route-2 views
     - +113.7
     - 0
     - +2.2
     - 0
     - 0
     - 188
     - not kept
     - not measured
   * - :doc:`top-freeze-1 <top_freeze>`
     - ``helmond_oce``
     - c380082
     - 117.18 x 163.08
     - routed, GDS
     - +156.9
     - 0
     - -185.8
     - 0
     - 0
     - 195
     - 1,572
     - not measured
   * - :doc:`top-freeze-2 <top_freeze>`
     - ``helmond_oce``
     - c380082
     - 117.18 x 163.08
     - routed, GDS
     - +158.0
     - 0
     - -0.4
     - 0
     - 0
     - 211
     - 1,791
     - 57.6%
   * - :doc:`top-freeze-3 <top_freeze>`
     - ``helmond_oce``
     - c380082
     - 117.18 x 163.08
     - routed, GDS, SIGNOFF PASS
     - +156.1
     - 0
     - +3.7
     - 0
     - 0
     - 221
     - 1,928
     - 57.6%
   * - :doc:`lane-close <lane_close>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS, SIGNOFF PASS
     - +38.2
     - 0
     - +9.1
     - 0
     - 0
     - 5,171
     - 27,653
     - 66.7%
   * - :doc:`lane-close-2 <lane_close>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS, SIGNOFF PASS
     - +20.6
     - 0
     - +10.6
     - 0
     - 0
     - 5,173
     - 27,683
     - 66.7%
   * - :doc:`top-close-1 <top_close>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - routed, GDS, flat hold -4.1
     - not kept
     - not kept
     - +8.6
     - 0
     - 0
     - not kept
     - not kept
     - not kept
   * - :doc:`top-close-2 <top_close>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - routed, GDS, trunk 130.7
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
     - not kept
   * - :doc:`top-close-3 <top_close>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - routed, GDS, flat hold -16.0
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
     - not kept
   * - :doc:`top-close-4 <top_close>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - routed, GDS, flat hold +1.2
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
     - not kept
   * - :doc:`top-close-5 <top_close>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - routed, GDS, SIGNOFF PASS
     - +147.9
     - 0
     - +4.6
     - 0
     - 0
     - 215
     - 1,852
     - 57.4%
   * - :doc:`lane-hold-1 <hold_leakage>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS (flow's extraction)
     - +13.8
     - 0
     - +9.8
     - 0
     - 0
     - 5,000
     - 25,667
     - 64.5%
   * - :doc:`top-hold-1 <hold_leakage>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - routed, GDS, flat timing
     - +12.8 (flat)
     - 0
     - +9.2 (flat)
     - 0
     - 0
     - 201
     - 1,724
     - 55.5%
   * - :doc:`lane-hold-2 <hold_leakage>`
     - ``oce_lane``
     - c380082
     - 108 x 71.82
     - routed, GDS, sign-off without synthesis views
     - +18.2
     - 0
     - +11.3
     - 0
     - 0
     - 5,000
     - 25,667
     - 64.5%
   * - :doc:`lane3l-place <derivative>`
     - ``oce_lane_3l``
     - c380082
     - 133.596 x 58.86
     - placed, chains stitched
     - 
     - 
     - 
     - 
     - 
     - 4,782.7
     - 
     - 60.8%
   * - :doc:`top3l-trunks-2 <derivative>`
     - ``helmond_oce_3l``
     - c380082
     - 142.776 x 199.8
     - tree, placement parasitics
     - far lane pin 133.3 ps
     - 
     - 
     - 
     - 
     - 283.1 (placed)
     - 4,544 (placed)
     - 
   * - :doc:`lane3l-1 <derivative>`
     - ``oce_lane_3l``
     - c380082
     - 133.38 x 58.86
     - routed, GDS, sign-off
     - +5.1
     - 0
     - +8.5
     - 0
     - 0
     - 4,955.0
     - 25,749
     - 63.1%
   * - :doc:`lane3l-2 <derivative>`
     - ``oce_lane_3l``
     - c380082
     - 133.38 x 58.86
     - routed, GDS, flow report
     - +3.1 (flow)
     - 0
     - +4.4 (flow)
     - 0
     - 0
     - 
     - 
     - 
   * - :doc:`top3l-1 <derivative>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - global route failed
     - 
     - 
     - 
     - 1,285
     - 
     - 
     - 
     - 

   * - :doc:`lane3l-3 <derivative>`
     - ``oce_lane_3l``
     - c380082
     - 133.38 x 58.86
     - routed, GDS, sign-off
     - +25.2
     - 0
     - +8.4
     - 0
     - 0
     - 
     - 
     - 
   * - :doc:`top3l-over2 <derivative>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - routed, GDS, sign-off (clock slew, one short)
     - 0.0
     - 0
     - +13.0
     - 0
     - 1
     - 
     - 
     - 
   * - :doc:`top3l-over3 <derivative>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - lane pins matched, flat timing
     - +25.2 (flat)
     - 0
     - +1.3 (flat)
     - 0
     - 
     - 
     - 
     - 
   * - :doc:`top3l-over4 <derivative>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - tree (trial)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release-1.2-a <release_1_2>`
     - ``oce_lane_3l``
     - c380082
     - 133.38 x 58.86
     - release run (718cf5a), sign-off
     - +23.4
     - 0
     - +14.3
     - 0
     - 0
     - 3,687.9
     - 26,882
     - 
   * - :doc:`release-1.2-a <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - release run (718cf5a), sign-off; clock report failed (trunk 153.7 ps)
     - 0.0
     - 0
     - +15.3
     - 0
     - 0
     - 220.4
     - 1,881
     - 
   * - :doc:`release-1.2-a-two-lane <release_1_2>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - release run (718cf5a), sign-off, both levels
     - 0.0
     - 0
     - +14.3
     - 0
     - 0
     - 204.6
     - 
     - 
   * - :doc:`top3l-pins <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - final stage again, flat timing
     - +23.5 (flat)
     - 0
     - +4.8 (flat)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`lane3l-hold <release_1_2>`
     - ``oce_lane_3l``
     - c380082
     - 133.38 x 58.86
     - tree to GDS again (trial), sign-off slack
     - +16.8
     - 0
     - +8.7
     - 0
     - 0
     - 3,618
     - 25,696
     - 
   * - :doc:`lane3l-hold <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - top again from synthesis (trial), sign-off (record failed), flat timing
     - +16.9 (flat)
     - 0
     - +8.0 (flat)
     - 0
     - 0
     - 235.9
     - 
     - 
   * - :doc:`release-1.2 <release_1_2>`
     - ``oce_lane_3l``
     - c380082
     - 133.38 x 58.86
     - release run (21c65d5), sign-off
     - +23.4
     - 0
     - +14.3
     - 0
     - 0
     - 3,687.9
     - 26,882
     - 
   * - :doc:`release-1.2 <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - release run (21c65d5), sign-off, flat timing
     - 0.0
     - 0
     - +15.3
     - 0
     - 0
     - 220.4
     - 1,881
     - 
   * - :doc:`release-1.2-two-lane <release_1_2>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - release run (21c65d5), sign-off, both levels
     - 0.0
     - 0
     - +14.3
     - 0
     - 0
     - 204.6
     - 
     - 
   * - :doc:`release-1.2-b <release_1_2>`
     - ``oce_lane_3l``
     - c380082
     - 133.38 x 58.86
     - release run (22c94af), sign-off
     - +16.8
     - 0
     - +8.7
     - 0
     - 0
     - 3,617.9
     - 25,696
     - 
   * - :doc:`release-1.2-b <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - release run (22c94af), sign-off, flat timing; superseded by release-1.2-c
     - +16.9 (flat)
     - 0
     - +8.0 (flat)
     - 0
     - 0
     - 235.9
     - 2,149
     - 
   * - :doc:`release-1.2-b-two-lane <release_1_2>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - release run (22c94af), sign-off, both levels
     - 0.0
     - 0
     - +14.3
     - 0
     - 0
     - 204.6
     - 
     - 
   * - :doc:`port-views-a <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - port-path report on the build of release-1.2-b; worst view error at a pin
     - -56.5 (view)
     - 
     - -20.5 (view)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`port-views-b <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - port-path report, derates set aside (build of lane3l-hold)
     - -33.8 (view)
     - 
     - -8.2 (view)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`port-views-c <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - port-path report, lane views with checks found again, top unchanged (build of lane3l-hold)
     - -3.7 (view)
     - 
     - -2.8 (view)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`port-views-2l <release_1_2>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - port-path report on the build of release-1.2-b-two-lane
     - -94.5 (view)
     - 
     - -16.4 (view)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`lane3l-views <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - lane views with checks found again, top again from synthesis (trial), sign-off, flat timing
     - +16.8 (flat)
     - 0
     - +4.3 (flat)
     - 0
     - 0
     - 244.9
     - 
     - 
   * - :doc:`lane3l-views-b <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - lane views with checks found again, 27 ps of hold uncertainty between the lane's pins, both levels from synthesis (trial), sign-off, flat timing
     - +25.1 (flat)
     - 0
     - +2.5 (flat)
     - 0
     - 0
     - 245.1
     - 2,249
     - 
   * - :doc:`lane3l-views-c <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - as lane3l-views-b with 36 ps between the lane's pins (trial), sign-off with ``--record``, flat timing
     - +21.1 (flat)
     - 0
     - +8.4 (flat)
     - 0
     - 0
     - 244.8
     - 2,269
     - 
   * - :doc:`release-1.2-c <release_1_2>`
     - ``oce_lane_3l``
     - c380082
     - 133.38 x 58.86
     - release run (6595bb0), sign-off
     - +20.9
     - 0
     - +8.5
     - 0
     - 0
     - 3,629.9
     - 25,897
     - 
   * - :doc:`release-1.2-c <release_1_2>`
     - ``helmond_oce_3l``
     - c380082
     - 142.56 x 198.72
     - release run (6595bb0), sign-off, flat timing; release 1.2
     - +21.1 (flat)
     - 0
     - +8.4 (flat)
     - 0
     - 0
     - 244.8
     - 2,269
     - 
   * - :doc:`release-1.2-c-two-lane <release_1_2>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - release run (6595bb0), sign-off, both levels
     - 0.0
     - 0
     - +14.3
     - 0
     - 0
     - 204.6
     - 
     - 
   * - :doc:`drc-coverage-top <release_1_2>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - DRC seeds 15 to 41 on the GDS of release-1.2-a-two-lane: 204 of 204 windows drawn, no violation
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - :doc:`views-2l-e <block_views>`
     - ``helmond_oce``
     - 373a0ca
     - 117.18 x 163.08
     - hand-off views of release 1.2's two-lane block written on the flat design: every port within 2.4 ps of flat timing at SS and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`views-3l-e <block_views>`
     - ``helmond_oce_3l``
     - 373a0ca
     - 142.56 x 198.72
     - the same on release 1.2's derivative: every port within 1.4 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`eco1-a <eco1>`
     - ``oce_lane``
     - ECO 1
     - 108.00 x 71.82
     - ECO 1 lane stage on release 1.2's routed lane, sign-off: the read path into sts_rdata[4]
     - -65.3
     - 
     - +11.0
     - 
     - 0
     - 
     - 
     - 
   * - :doc:`eco1-b <eco1>`
     - ``oce_lane``
     - ECO 1
     - 108.00 x 71.82
     - round two on extracted parasitics, threshold swaps under 20 ps, sign-off
     - +14.8
     - 0
     - +10.2
     - 
     - 0
     - 
     - 
     - 
   * - :doc:`eco1-top-b <eco1>`
     - ``helmond_oce``
     - ECO 1
     - 117.18 x 163.08
     - top stage on eco1-b's lane views, sign-off: 3 lane pins over 160 ps of slew
     - 0.0
     - 0
     - +8.3
     - 
     - 0
     - 
     - 
     - 
   * - :doc:`eco1-d <eco1>`
     - ``oce_lane``
     - ECO 1
     - 108.00 x 71.82
     - request registers buffered, swaps under 28 ps, sign-off with --record: SIGNOFF PASS
     - +28.2
     - 0
     - +10.9
     - 
     - 0
     - 3,657.6
     - 25,981
     - 
   * - :doc:`eco1-d <eco1>`
     - ``helmond_oce``
     - ECO 1
     - 117.18 x 163.08
     - slew buffers from 100 ps or 60 um, sign-off with --record: SIGNOFF PASS; flat +19.5 / +9.3 ps
     - 0.0
     - 0
     - +7.5
     - 
     - 0
     - 218.2
     - 1,932
     - 
   * - :doc:`release-1.3 <eco1>`
     - ``helmond_oce``
     - ECO 1
     - 117.18 x 163.08
     - make release-eco1 from a clean clone: release 1.2's databases again, both ECO stages, SIGNOFF PASS with --release at both levels, equal to eco1-d; own checks passed but port-paths; hand-off built and read back; its fault targets cut short at landing
     - 0.0
     - 0
     - +7.5
     - 
     - 0
     - 218.2
     - 1,932
     - 
   * - :doc:`release-1.4-a <release_1_4>`
     - ``oce_lane``
     - reset mends, ECO 1
     - 108.00 x 71.82
     - routed from synthesis (4540ee5), sign-off with --record: SIGNOFF PASS; array_clk tree 223.3 ps against 210
     - +20.7
     - 0
     - +1.1
     - 0
     - 0
     - 3,651.6
     - 25,886
     - 
   * - :doc:`release-1.4-a <release_1_4>`
     - ``helmond_oce``
     - reset mends, ECO 1
     - 117.18 x 163.08
     - routed (4540ee5), SIGNOFF FAIL: slew 325.8 ps at a bridge SI pin; core_clk skew 80.5 ps at SS (flat)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release-1.4-a-3l <release_1_4>`
     - ``oce_lane_3l``
     - reset mends
     - 133.38 x 58.86
     - routed from synthesis (4540ee5), sign-off with --record: SIGNOFF PASS, equal to release 1.2
     - +20.9
     - 0
     - +8.5
     - 0
     - 0
     - 3,629.9
     - 25,897
     - 
   * - :doc:`release-1.4-a-3l <release_1_4>`
     - ``helmond_oce_3l``
     - reset mends
     - 142.56 x 198.72
     - routed (4540ee5), SIGNOFF FAIL: slew 326.5 ps at a bridge SI pin
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release-1.4-b <release_1_4>`
     - ``oce_lane``
     - reset mends, ECO 1
     - 108.00 x 71.82
     - from the tree (9d55c24), SLVT tree: SIGNOFF PASS with --record and with --release; lane trees 167.5 to 185.8 ps
     - +25.1
     - 0
     - +6.3
     - 0
     - 0
     - 3,639.7
     - 25,688
     - 
   * - :doc:`release-1.4-c <release_1_4>`
     - ``helmond_oce``
     - reset mends, ECO 1
     - 117.18 x 163.08
     - from global placement (9d55c24): SIGNOFF FAIL, 5 lane pins up to 172.0 ps of slew against 160, hold -0.9 ps in capture at FF
     - 
     - 
     - -0.9
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release-1.4-d <release_1_4>`
     - ``helmond_oce``
     - reset mends, ECO 1
     - 117.18 x 163.08
     - closing stage on the routed top (a3006a2), 54 cells: SIGNOFF PASS with --record and with --release; flat +24.3 / +8.9 ps; lane views' code_data[4] 8.7 ps missed
     - +25.2
     - 0
     - +11.8
     - 0
     - 0
     - 227.3
     - 2,043
     - 
   * - :doc:`release-1.4-b-3l <release_1_4>`
     - ``helmond_oce_3l``
     - reset mends
     - 142.56 x 198.72
     - from global routing (9d55c24), repair 30% below the slew limit: SIGNOFF PASS with --record and with --release at both levels; flat +20.5 / +8.4 ps; trunk 145.1 ps and one view error 5.2 ps missed
     - +21.2
     - 0
     - +15.6
     - 0
     - 0
     - 246.2
     - 2,277
     - 

Hold of the placed runs is shown before any clock tree or hold repair, and only says that the memories' 50 ps input hold is not met by bare wires.
