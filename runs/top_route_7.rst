A0 on the RTL of 1968a7c: placement to global route
====================================================

Database: ``build/hte`` made by ``make top-grt THREADS=8`` on commit
e7bdd72, with stage ``5_2_repair`` by the flow of 0825e9e, on the
signed-off lane of ``lane_queue_1.rst`` (run 6). It is the first top on
the lane's output queue. The flow's changes against ``top_route_6.rst``
(bacc2a7), each from a figure of that route:

* the estimates' wire capacitance is scaled by 1.15 at SS alone (FF keeps
  the platform's figures, as the lane's), and the clock wires are set for
  each corner;
* the first setup round on the global route keeps the slew repair's
  buffers (``-skip_buffer_removal``); that route's round had removed 136,
  and 141 pins ended over the slew limit after extraction;
* slew and capacitance are repaired again (to 60% of the limits) after each
  hold round;
* the chain inputs ``scan_in`` are freed after the tree with shift mode's
  minimum input delay, so that their nets are buffered and their hold is
  repaired (that route missed shift hold from ``scan_in[1]`` by 57.4 ps);
* setup margin 10 ps (was 0) and hold margin 15 ps (was 10);
* ``scan_out[3]`` is timed against ``reg_clk`` in the functional SDC, and
  the static crossing entry that named the reg_clk chain's last flop is
  gone;
* a delay cell in front of each lane input pin that the hold round leaves
  short (below).

Placement picture: ``top_place_3.png`` (made by ``flow/top/image.py`` from
``4_place``). The top's logic fills the west third of the band and the leg
beside the notch's inner corner, where the frame ports sit on the notch's
edges; lanes 4 to 7 are reached by long wires east along the band.

Stages
------

Times at 8 threads: synthesis 1 min, floorplan and grid 2 min, global
placement 5 min, placement with repair 3 min, tree 18 min, global route
with its repairs (``5_1_grt``) 68 min, second round (``5_2_repair``) 6 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew / cap pins over
     - Cells (top)
   * - ``4_place``
     - +0.8
     - 0
     - +19.7 (ideal clock)
     - 1 / 0
     - 53,656
   * - ``5_cts``
     - -20.9
     - -35.5
     - -22.9
     - 22 / 0
     - 64,965
   * - ``5_1_grt``
     - -210.5
     - -1,577.5
     - -59.4
     - 66 / 1
     - 67,563
   * - ``5_2_repair``
     - -16.1
     - -128.6
     - -32.1
     - 0 / 0
     - 67,749

Global route: no overflow, 12.84% of the tracks (17,076,582) in use,
1,415,202 um of wire. The tree: 4,026 buffers; mean register arrival at SS
841.3 ps for the top, 859.0 ps for the lanes (spread 5.9 ps), at FF 541.4
and 553.8 ps.

The lane pins' hold
-------------------

After the tree every ``ethL_tready`` stood at -20 to -28 ps of hold at FF
with 110 to 123 ps of setup at SS (a probe on ``5_cts.odb`` with placement
estimates). The path is the port, its BUFx4 and the lane's pin; the lane's
view asks 111.1 ps of hold there at FF. ``repair_timing -hold`` put no
buffer on these nets, in the stage and in a probe round at 5 ps of margin
and 20 ps of setup margin ("final | 2 | 0 | ... | u_lane0/eth_tready").
A probe with one delay cell in front of each pin gave, at placement:

.. list-table::
   :header-rows: 1

   * - Cell
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - HB1xp67_L / _R
     - +81.2 / +70.9
     - -5.4 / -5.7
   * - HB2xp67_L / _R
     - +61.4 / +45.4
     - +2.9 / +3.7
   * - HB3xp67_L / _R
     - +42.3 / +15.7
     - +10.5 / +16.6
   * - HB4xp67_L / _R
     - +17.9 / -15.2
     - +17.0 / +27.1

``mend_lane_pin_hold`` in ``flow/top/grt_repair.tcl`` now puts such a cell
at each short lane pin after the second hold round and steps it up while
hold at FF is under 10 ps and setup at SS keeps 15 ps. In ``5_2_repair``
it took four pins::

    lane pin hold: u_lane0/eth_tready HB4xp67_ASAP7_75t_L hold_ff_ps 11.7 setup_ss_ps 22.5
    lane pin hold: u_lane1/eth_tready HB4xp67_ASAP7_75t_L hold_ff_ps 13.5 setup_ss_ps 21.0
    lane pin hold: u_lane2/eth_tready HB3xp67_ASAP7_75t_L hold_ff_ps 11.4 setup_ss_ps 37.1
    lane pin hold: u_lane3/eth_tready HB3xp67_ASAP7_75t_L hold_ff_ps 13.4 setup_ss_ps 33.9

Its figures are placement estimates; on the incremental global route the
same pins read -9.3 ps (``eth0_tready``), -8.7 ps and -5.7 ps of setup at
SS, so the choice by placement estimates is about 30 ps optimistic.

The first global-route round
----------------------------

``5_1_grt`` ended at -210.5 ps on ``wlan1_tdata[110]``: its hold round put
an HB4xp67_R between the port and the port's BUFx4, driving the 27.0 fF
wire to that buffer at a slew of 635.4 ps (339.8 ps of delay), and a
second one behind the buffer::

     1   27.0  635.4  339.8 1715.3 ^ hold30934/Y (HB4xp67_ASAP7_75t_R)
     1    1.0   38.8  147.6 1862.9 ^ input266/Y (BUFx4_ASAP7_75t_L)
     1    0.7   32.9   88.5 1951.4 ^ hold30935/Y (HB4xp67_ASAP7_75t_R)

The second round's setup repair (resizing 121 cells, 2 buffers) took the
whole top to -16.1 ps, and its slew repair left no pin over.

Left at the global route
------------------------

* Setup: ``steer[7].u_hub/lane_data`` into ``u_lane7/in_data`` (-16.1 ps),
  ``wlan2_tuser[2]`` into ``beat_user`` (-12.1 ps), the ``ethL_tready``
  pins behind their delay cells (-5.7 to -9.3 ps) and ``wlan3_tuser[5]``
  into ``lookup_row`` (-7.7 ps).
* Hold at FF: only the station inputs' predecoded registers,
  ``wlanP_tuser`` into ``lookup_row`` and ``lookup_column`` (-32.1 ps on
  ``wlan4_tuser[2]``, -30.6 ps on ``wlan1_tuser[7]``). Each tuser bit
  reaches its ``beat_user`` register and, through a 4-to-16 decoder, 16
  lookup registers, with the 300 ps input budget at SS and no minimum
  delay at FF: the hold round (margin 15 ps, setup kept at 30 ps) leaves
  these. The RTL registers the station predecoded on purpose (it takes the
  decode out of the table lookup's cycle); registering it raw and decoding
  after would widen the window, and is left as an open item.

Detailed route
--------------

``make top-final THREADS=12`` from ``5_2_repair.odb`` (route ended at the
30th iteration, as in ``top_route_6.rst``). Violations after each
iteration, against A0's route of the RTL of ff88df9 (8 threads)::

    iteration (from 0)   0      1      2     3     4     5     6     7     8     9    10    11    12   13   14   15   16    17
    this route      57,374 16,266 15,291 4,071 2,868 2,626 2,545 2,464 2,240 2,063 1,905 1,317 1,111  887  441  335  292 1,970
    ff88df9         53,880 14,348 13,141 1,887   953   744   507   463   419   383   233   137   101   46

The route of ff88df9 ended at its 30th iteration with 6. This one rose
again to 1,970 in its 18th iteration (eolKeepOut 447 on M4, shorts 192 on
M2 and 184 on M4) and was stopped there, 3 h 9 min after it started; no
database was written. Its iterations took 4 to 24 minutes each.

After the 10th iteration (1,905) the violations were shorts (375 on M2,
241 on M4), end-of-line keep-outs (225 on M2, 309 on M4, 101 on M3) and
spacing; the total wire length was the same as that route's (1,293,736
against 1,294,926 um). From the 9th iteration on a few hard regions held
each iteration for 8 to 20 minutes on one or two threads (iteration 10:
21 min of CPU in 13 min).

What this database has more of: 7,679 delay cells (HB1 to HB4xp67)
against 5,361 in ``5_2_repair.odb`` of ff88df9, spread over the ingress
regions (bins of 10 um there rose from about 0.55 to 0.65 of cell area),
from the hold margin of 15 ps (was 10) and the fast corner's unscaled wire
capacitance. Both databases have about 1,300 delay cells on input port
nets, between the port and its BUFx4 (1,295 here, 1,315 there), most of
them in 20 um bins along the notch's edges (up to 188 in one bin), where
the port registers of the frame inputs sit.

Second run from the tree: hold margin 10 ps
-------------------------------------------

``make top-grt TOP_HOLD_MARGIN_PS=10 THREADS=6`` in a copy of the cache
from ``4_place.odb`` (the same placement), while the route above ran.

* Tree stage (``5_cts``): 78,661 instances against 80,957, setup -8.8 ps
  (TNS -13.7 ps) against -20.9 ps, hold -22.9 ps (the ``ethL_tready``
  pins, as before), 22 slew pins over.
* Global-route stage (``5_1_grt``): the first setup round reached +5.7 ps
  (-15.7 ps at 15 ps of hold margin). The hold round then stopped, with 2,301
  endpoints to repair, when its incremental route failed on a frame input::

      [ERROR GRT-0183] Net wlan2_tuser[13]: heap underflow during 3D maze routing.
      WARNING: hold repair stopped: GRT-0183

  and after the slew repair the stage's closing incremental route stopped
  with ``[ERROR GRT-0171] Invalid index for position (295, 374).`` No
  database was written.

The committed flow keeps 15 ps (``flow/top.mk``): at 10 ps the global-route
stage does not finish on this placement. The cause of the router's error
was not looked into.

B0 on the same RTL
------------------

``make top-grt REV=B0 THREADS=3`` on commit 0825e9e, beside the runs above.
Tree stage: setup -1.5 ps, hold -34.3 ps. First global-route stage
(``5_1_grt``): no overflow, 13.32% of the tracks (16,807,448) in use,
setup -191.2 ps (``steer[3].u_allocator/select[6]`` into the hub, and
``port[7].u_ingress/head_user[3]`` into the hubs), TNS -20,791.8 ps, hold
-32.1 ps, 162 slew pins over, 69,119 cells in the top. Its second round was
still running when the session's runs were stopped; no detailed route.
