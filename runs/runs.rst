Runs
====

One row for each run that decided something. Slack is at SS (0.63 V,
100 C) in the functional mode, hold at FF; the area is the die's. Each run
has its record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first placement
     - ``hte_lane``
     - placed
     - +38.3
     - 0
     - +11.8 (ideal clock)
     - not run
     - not run
     - 13,317
     - first_synthesis
   * - hte_lane-1
     - ``hte_lane``
     - GDS, sign-off
     - +9.2
     - 0
     - +5.2
     - 0
     - 0
     - 13,317
     - lane_signoff_1
   * - hte_lane-2
     - ``hte_lane``
     - sign-off, recorded
     - +9.2
     - 0
     - +5.2
     - 0
     - 0
     - 13,317
     - lane_signoff_2
   * - hte_lane-3
     - ``hte_lane``
     - SIGNOFF PASS
     - +9.2
     - 0
     - +5.2
     - 0
     - 0
     - 13,317
     - lane_signoff_3
   * - first placement
     - ``hte``
     - placed
     - -55.4
     - -858.7
     - +19.9 (ideal clock)
     - not run
     - not run
     - 172,406
     - top_place
   * - top-place
     - ``hte``
     - placed
     - +0.7
     - 0
     - +19.5 (ideal clock)
     - not run
     - not run
     - 172,406
     - top_place
   * - top CTS, stock tree
     - ``hte``
     - clock tree, repair stopped
     - -256.6 (before repair)
     - not recorded
     - -1,049.9 (scan enable, flow's own constraint)
     - not run
     - not run
     - 172,406
     - top_cts_1
   * - top CTS, own trunk
     - ``hte``
     - clock tree, repair stopped
     - -258.5 (before repair)
     - -15,168.8
     - not recorded
     - not run
     - not run
     - 172,406
     - top_cts_1
   * - global route probe, hubs clustered
     - ``hte``
     - global route (3 rounds)
     - not recorded
     - not recorded
     - not recorded
     - 66,600
     - not run
     - 172,406
     - top_route_1
   * - global route probe, density 0.3
     - ``hte``
     - global route (3 rounds)
     - not recorded
     - not recorded
     - not recorded
     - 252,808
     - not run
     - 172,406
     - top_route_1
   * - global route probe, hubs over lanes
     - ``hte_b0``
     - global route (3 rounds)
     - not recorded
     - not recorded
     - not recorded
     - 2,357,584
     - not run
     - 161,895
     - top_route_1
   * - placement, band 70.2 um, no register bus stage
     - ``hte``
     - placed
     - -105.4
     - -1,993.7
     - not recorded
     - not run
     - not run
     - 193,685
     - top_route_1
   * - placement, band 70.2 um, register bus stages
     - ``hte``
     - placed
     - +0.3
     - 0
     - +19.7 (ideal clock)
     - not run
     - not run
     - 193,685
     - top_cts_2
   * - placement, band 54.54 um, register bus stages
     - ``hte_b0``
     - placed
     - +0.5
     - 0
     - +19.8 (ideal clock)
     - not run
     - not run
     - 181,961
     - top_cts_2
   * - top CTS, A0
     - ``hte``
     - clock tree, repaired
     - -45.2
     - -260.4
     - -55.7
     - not run
     - not run
     - 193,685
     - top_cts_2
   * - top CTS, B0
     - ``hte_b0``
     - clock tree, repaired
     - -51.8
     - -256.8
     - -147.0
     - not run
     - not run
     - 181,961
     - top_cts_2
   * - global route probe after the tree, B0
     - ``hte_b0``
     - global route (3 rounds)
     - not recorded
     - not recorded
     - not recorded
     - 11,877
     - not run
     - 181,961
     - top_route_1
   * - hte_lane (rebuilt)
     - ``hte_lane``
     - SIGNOFF PASS
     - +9.2
     - 0
     - +5.2
     - 0
     - 0
     - 13,317
     - lane_signoff_4
   * - top CTS, A0, chains by clock group
     - ``hte``
     - clock tree, repaired
     - -48.3
     - -911.0
     - -5.3
     - not run
     - not run
     - 193,685
     - top_cts_3
   * - top CTS, B0, chains by clock group
     - ``hte_b0``
     - clock tree, repaired
     - -51.8
     - -773.0
     - -6.9
     - not run
     - not run
     - 181,961
     - top_cts_3
   * - global route probes, A0 and B0, layer adjustment
     - ``hte``, ``hte_b0``
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 1,357 at 0.25 to 0 at 0.15 (A0)
     - not run
     - 193,685
     - top_route_2
   * - A0 route
     - ``hte``
     - global route, repaired; detailed route not ended
     - -136.5
     - -2,692.3
     - -2.1
     - 0
     - 3 to 9 (router, not ended)
     - 193,685
     - top_route_3
   * - A0 first routed database, sign-off
     - ``hte``
     - GDS, sign-off run (not signed off)
     - -173.6
     - -12,480
     - -16.7
     - 0
     - 3 (router); sign-off DRC pass on 551 windows
     - 193,685
     - top_route_4
   * - hte_lane on the RTL of ff88df9
     - ``hte_lane``
     - SIGNOFF PASS
     - +27.7
     - 0
     - +5.3
     - 0
     - 0
     - 13,258
     - lane_signoff_5
   * - A0 on the RTL of ff88df9, tree balance of gated registers (9c1f715)
     - ``hte``
     - global route, repaired
     - -22.8
     - -113.1
     - -2.8
     - 0
     - not run
     - 193,593
     - top_tree_4
   * - A0 on the RTL of ff88df9, scan-input buffers and slew repair (bacc2a7)
     - ``hte``
     - global route, repaired
     - -23.8
     - -195.4
     - -32.2
     - 0
     - not run
     - 193,593
     - top_tree_4
   * - A0 on the RTL of ff88df9 routed by the flow of 9c1f715
     - ``hte``
     - detailed route, extracted (no GDS, no sign-off run)
     - -86.9
     - -10,862.3
     - -11.6
     - 0
     - 2 (router)
     - 193,593
     - top_route_5
   * - B0 on the RTL of ff88df9 (bacc2a7)
     - ``hte_b0``
     - global route, repaired
     - -50.6
     - -524.0
     - -5.5
     - 0
     - not run
     - 181,875
     - top_tree_4
   * - A0 on the RTL of ff88df9 routed by the committed flow (bacc2a7, route ended at 30 iterations)
     - ``hte``
     - GDS, extracted; sign-off run in part
     - -94.5
     - -10,433.6
     - -30.3
     - 0
     - 6 (router)
     - 193,593
     - top_route_6
   * - B0 on the RTL of ff88df9, detailed route (bacc2a7)
     - ``hte_b0``
     - detailed route, stopped at iteration 12
     - 
     - 
     - 
     - 0
     - 1,566 (router, iteration 11)
     - 181,875
     - top_route_6
   * - lane with the output queue, estimates' wire capacitance x 1.15 (b54129a)
     - ``hte_lane``
     - GDS, sign-off run (slack and record fail)
     - +7.4
     - 0
     - -2.6 (TT), -1.4 (FF)
     - 0
     - not run
     - 13,377
     - lane_queue_1
   * - lane with the output queue, scale at SS alone, hold at TT and FF (a27b054)
     - ``hte_lane``
     - GDS, SIGNOFF PASS
     - +9.2
     - 0
     - +5.5
     - 0
     - 0
     - 13,377
     - lane_queue_1
   * - A0 on the RTL of 1968a7c, hold margin 15 ps (e7bdd72, 5_2 by 0825e9e)
     - ``hte``
     - global route; detailed route stopped in its 18th iteration
     - -16.1
     - -128.6
     - -32.1
     - 0
     - 1,970 (router, iteration 18; 292 after the 17th)
     - 193,593
     - top_route_7
   * - A0 on the RTL of 1968a7c, hold margin 10 ps, from the same placement
     - ``hte``
     - tree; global-route stage stopped (GRT-0183, GRT-0171)
     - -8.8 (tree)
     - -13.7 (tree)
     - -22.9 (tree)
     - 
     - 
     - 193,593
     - top_route_7
   * - B0 on the RTL of 1968a7c, hold margin 15 ps (0825e9e)
     - ``hte_b0``
     - first global-route stage
     - -191.2
     - -20,791.8
     - -32.1
     - 0
     - 
     - 181,875
     - top_route_7
   * - A0 on the RTL of 1968a7c, density 0.50, padded delay cells, hold margin 15 ps (run B, 91bc4c6)
     - ``hte``
     - global route; detailed route stopped in its 3rd iteration
     - -0.5
     - -0.5
     - -53.0 (SS), -43.0 (FF)
     - 0
     - 46,895 after the 1st iteration
     - 193,593
     - top_route_8
   * - A0 on the RTL of 1968a7c, density 0.50, padded delay cells, hold margin 10 ps (run C, settings of fc35bc5)
     - ``hte``
     - global route; detailed route stopped in its 2nd iteration
     - -9.4
     - -16.2
     - -31.2
     - 0
     - 45,168 after the 1st iteration
     - 193,593
     - top_route_8
   * - A0 on the RTL of 1968a7c, routed with the ECO stage (settings of fc35bc5, 2bc4c45)
     - ``hte``
     - GDS, sign-off by group (DRC not run)
     - +5.5
     - 0
     - -40.3
     - 0
     - 5 router markers (notch obstruction)
     - 193,593
     - top_route_9
   * - A0 on the RTL of 1968a7c, delay cells on the frame inputs, lane pins held to 320 ps of slew (8555f7b, 131f587)
     - ``hte``
     - GDS, sign-off slack only (LVS killed out of memory, DRC not run)
     - +4.2
     - 0
     - -38.4 (-53.3 at SS)
     - 0
     - 3 router markers (notch edge)
     - 193,593
     - top_route_10
   * - A0 of top_route_10 through the hold ECO stage (this record's flow), 266 cells added or resized
     - ``hte``
     - hold ECO stage's route (5_4_hold); setup ECO, GDS and sign-off not run
     - -58.5 (stage's own figure, before the ECO)
     - not recorded
     - +4.6 (+21.6 at SS), stage's own figures, new nets unextracted
     - 0
     - 2 router markers
     - 193,593
     - top_route_11
   * - A0 rebuilt on a new machine: clock-net mend, hold ECO with a full route, 439 threshold swaps (flow of 709aaa1)
     - ``hte``
     - sign-off by group: slack, parasitics, corners, electrical, routing, placement, grid, macros, lvs, lock, levels, clocks
     - +1.0
     - 0
     - -6.0 (15 endpoints; shift -2.9 at TT)
     - 0
     - 2 router markers (notch edge)
     - not recorded
     - top_route_12
   * - A0 of top_route_12's detailed route, hold and timing ECOs with the SDC read after the extraction (flow of 94d7fae), 918 delay cells, 673 threshold swaps
     - ``hte``
     - GDS, sign-off by group, every check (no whole run)
     - -0.17 (1 endpoint)
     - -0.17
     - +2.3 (met at every corner, both modes)
     - 0
     - pass (551 windows); 2 router markers (notch edge)
     - 266,590
     - top_route_13
   * - A0 of top_route_12's detailed route, hold ECO with the notch keep-out and the guided route, timing ECO with lane clock drivers, lane-pin margins and register and clock-buffer swaps (flow of 0d82e7b), 918 delay cells, 520 threshold swaps
     - ``hte``
     - GDS, whole sign-off run with ``--record`` (open: electrical, 1 pin; faults, 8 of 9)
     - +5.3
     - 0
     - +4.3 (met at every corner, both modes)
     - 0
     - pass; routing check passing (no marker)
     - 266,590
     - top_route_14
