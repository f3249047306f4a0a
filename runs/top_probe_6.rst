Probes on A0's routed database of the flow of 9c1f715
=====================================================

Scratch runs on the database of ``top_route_5.rst`` (RTL of ff88df9), made
to find why its extracted setup (-86.9 ps) is so far from its global route's
(-22.8 ps) and why the port paths miss in both directions. No database of
these runs is kept, and none of them is a stage of the flow.

Global-route estimate against extraction
----------------------------------------

The same paths timed on ``5_2_repair.odb`` with ``estimate_parasitics
-global_routing`` and on ``6_final.odb`` with the final stage's SPEF, both at
SS:

* ``steer[3].u_allocator/select[7]`` to ``steer[3].u_hub/hub_last``: +21.4 ps
  estimated, -86.9 ps extracted. The grant reaches 70 loads through three
  buffers (14, 34 and 22 loads); their delays rose from 76.1, 94.9 and
  142.9 ps to 83.5, 104.1 and 184.9 ps, and the hub's OR3x1 into a 15 fF
  net from 99.9 to 121.4 ps (output slew 176 to 230 ps).
* ``steer[7].u_hub/lane_data[19]`` to ``u_lane7/in_data[19]``: +10.3 ps
  estimated, -83.6 ps extracted. The last net, a BUFx5 to the lane pin, had
  a wire delay of 199.1 ps and a pin slew of 602.6 ps on the estimate, and
  264.8 ps and 802.8 ps extracted.

The estimate's own SPEF (``estimate_parasitics -global_routing -spef_file``)
against the extracted one, net by net: over the 5,261 nets of more than
10 fF the extracted capacitance is 1.14 times the estimate at the median
for 10 to 40 fF and 1.01 to 1.03 times above, and the resistance 0.89 to
0.94 times. The totals agree; the gap is in the delay of the few long,
resistive nets whose slew is already far over the 320 ps limit on the
estimate (``net20810``: 43.0 fF and 10.8 kOhm estimated, 51.4 fF and
7.1 kOhm extracted, 199 ps against 265 ps of wire delay). This route was
made before the committed flow repairs slew and capacitance to 60% of their
limits on the global route (bacc2a7), which buffers such nets.

Repair on the extraction, then an incremental route
----------------------------------------------------

A trial stage after detailed routing: extraction (65,082 nets, 3 minutes),
the SPEF read for both corners, ``repair_design`` at 20% margin,
``repair_timing`` for setup and for hold, legalisation of the new and
resized cells only, the wires of the 1,598 nets they touched destroyed, an
incremental global route and ``detailed_route``. On the extracted
parasitics, with the placement estimate for the changed nets: 536 slew
violations repaired (312 buffers, 177 resized), setup from -83.6 ps to
-43.1 ps (131 cells resized, 2 buffers), worst left ``u_lane7/eth_tready``;
hold from -37.8 ps to -8.8 ps at FF (198 buffers), worst left
``u_lane0/eth_tready``.

The detailed route did not keep the other nets' wires: its first iteration
reported 1,065,905 violations at 10% and 2,710,678 at 50%, against 48,895 at
the end of a whole route's first iteration, at 19 GB. It was stopped there.
A change after detailed routing therefore costs a whole detailed route of
the top (1 h 27 min to 1 h 51 min at 8 threads), and timing has to be met on
the global route.

Port windows
------------

The SDC times every port from the mean register arrival
(``at_mean_arrival``), which OpenSTA models as a reference pin. The
reference register's clock path and the capturing register's share the
trunk, but the 5% derates apply to both in full, with no common-path credit.
On the committed flow's global route (``build/hte/5_2_repair.odb``):

* ``wlan0_tdata[67]`` into ``port[0].u_ingress/beat_data[67]``, a port
  straight into a flop: the reference register at 565.9 ps (FF, early) and
  the capturing one at 667.9 ps (FF, late), so that hold asks for about
  96 ps of delay at FF; at SS the same pair stands at 930.9 ps and 847.7 ps.
  Hold repair put three HB4xp67_R on it (126.3, 131.5 and 113.4 ps at SS;
  42.9, 45.9 and 38.3 ps at FF): hold +41.0 ps, setup -10.9 ps.
* ``wlan1_tuser[0]``: the station is predecoded at the ingress register, so
  each tuser bit fans out to 16 decoders. Hold at FF -32.2 ps on
  ``lookup_column[5]`` (no buffer on that branch), setup at SS -23.8 ps on
  ``lookup_column[4]`` (a BUFx2 and an HB4xp67 on that branch).
* ``eth5_tready`` into ``u_lane5/eth_tready``: 35 ps of port buffer and
  wire, and -22.2 ps. The lane's own budget for this pin was 480 ps against
  the block's 420 ps, and the derates on the two clock paths (the
  reference register late at 930.9 ps, the lane's clock pin early at
  580.6 ps) take about 100 ps.
* The ``eth`` outputs met at SS with 0.9 to 39.5 ps (``eth1_tuser[10]`` from
  the lane's reset register worst) and at FF with 105.8 ps or more.

The delay cells' own ratio of SS to FF delay in the Liberty views is 1.82
(HB1xp67_L to HB4xp67_L) to 2.0 (the _R cells), at a mid slew and load; in
these chains, with their slow slews, it was 2.9.
