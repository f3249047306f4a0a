A0 with delay cells on the frame inputs and a slew limit at the lane pins
=========================================================================

A0 on the RTL of 1968a7c, taken again from the first global-route stage
(``5_1_grt.odb`` of ``top_route_9.rst``) by the repair stage of 8555f7b,
then routed, put through the ECO stage and streamed to GDS by ``make
top-droute THREADS=13`` and ``make top-final``. The lane is the one signed
off in ``top_route_8.rst``.

Causes
------

Station inputs' hold. In ``top_route_9.rst`` hold missed at every corner at
the lookup registers behind the station inputs (-40.3 ps at FF at
sign-off). Both hold rounds of the repair stages stopped there::

    [INFO RSZ-0046] Found 2051 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -70.235 | -33106.168 | port[2].u_ingress/slot[1].user[10]$_DFF_P_/D
    final |      67 |       1 |            0 |    +0.1% | -29.429 |  -304.894 | port[6].u_ingress/lookup_row[5]$_SDFF_PP0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

On the stage's database, 212 registers stood below the 10 ps margin at FF
and every one of them lay behind a frame input. The input delay is taken
from the clock's mean arrival, so each input path carries the early and
late derates of about 650 ps of tree. At FF the lookup registers' clock
arrived 85.9 ps after the input's reference register, against 61 ps of
data path. The sign-off read that path 11.3 ps below the final stage's own
extraction (-40.3 against -29.0 ps).

Lane pins. A probe of the flat timing of ``top_route_9.rst`` compared
``u_lane7/input_data[52]`` (flat -45.7 ps) with the same path on the lane's
view (+56.0 ps, worst pin of lane 7). The 101.7 ps gap splits as::

    lane data path, pin to register, input slew (545 ps at the pin)    +89.9
    lane data path, late derate                                         +9.6
    lane clock tree, early derate                                      +11.0
    clock slew at the lane's clk pin (106 ps flat, 0 in the view)      -15.0
    clk pin load and the arc's pin-to-buffer wire                       +6.0

``write_timing_model`` writes scalar checks at the SDC's input slew (0 ps)
and drops the derates, and the view's pins carry no slew limit, so neither
the top's repair nor the sign-off's electrical check saw lanes 4 to 7
driven through nets of 4.5 to 6.3 kohm at 240 to 707 ps, against the
320 ps limit of the lanes' input buffers. With ``set_max_transition 320``
on the design, the repair stage's input database had 322 lane pins over the
limit, the lanes' scan inputs up to 2.64 ns.

Fix
---

The repair stage (``flow/top/grt_repair.tcl``)

- holds every pin to 320 ps of slew and gives the paths captured in the
  lanes 46 ps of setup uncertainty (21 ps for the derates) before its setup
  round,
- puts a delay cell in front of each frame input whose hold at FF is short
  of 25 ps (``TOP_INPUT_HOLD_MARGIN_PS``), stepped up a ladder of delay
  cells while its setup at SS keeps 30 ps, and then one beside each
  register behind the inputs that is still short.

Repair stage
------------

``reports/5_2_repair.txt`` against the same stage of ``top_route_9.rst``
(global-route estimates; the new figures include the lane pins' setup
uncertainty)::

                                  top_route_9      this run
    slew repair, first round      --               1,339 buffers on 570 nets
    setup before its round        --               -60.2 ps (u_lane7/in_keep[3])
    delay cells at inputs         --               521 (351 HB1xp67_L ... 66 HB4xp67_R)
    delay cells at registers      --               147
    cells                         66,151           68,195
    wns_ps                        -9.4             -20.5
    worst_hold_ps (FF)            -31.2            +1.4

The setup misses moved from the allocators' grants to the station inputs'
windows (``wlan7_tuser[5]`` into ``port[7].u_ingress/lookup_row[4]``,
-20.5 ps), where a port's cell and a register's cell stack on one path:
the ladder checks setup only when it steps a cell up, not after the first
cell is placed.

The incremental route at the end of the stage left the 668 nets of the new
delay cells without a guide, since its router had been set up before the
cells existed (a check of ``5_2_repair.odb``: ``nets 71676 without guides
668``). The first pass of the stage, which moved the cells inside the
incremental route, stopped with signal 11 in
``GlobalRouter::addDirtyNet``. The detailed-route stage now routes globally
again when any net has no guide.

Detailed route
--------------

The detailed-route stage found the 668 nets without a guide and routed the
design globally again (no overflow after 10 extra rounds, 13.34% of the
tracks, 1,467,193 um). Violations after each iteration, against the route
of ``top_route_9.rst``::

    iteration            0      1      2     3     4    5   10   14   21  last
    top_route_9     45,168  9,757  8,242   692   211  193   93   14    5     5
    this run        43,530  9,525  7,802   444   133   98   15    5    3     3

The route ended at its 30th iteration after 1 h 31 min at 13 threads (15 h
9 min of CPU, peak 17.5 GB), with 1,323,534 um of wire and 1,019,799 vias.
The 3 markers left are Metal Spacing on M2 between a wire and the notch's
edge at x = 108.0 um (``net32347`` at y = 230.0 and 238.2 um,
``net32849`` at y = 219.0 um).

ECO stage
---------

The first pass of the ECO stage stopped on its own outline check::

    FAIL: eco: hold38569 went from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, whose outline or pins differ

The resizer's threshold swap takes a delay cell for the buffer of the same
function. Delay cells are now marked do-not-touch in that session (commit
131f587). The second pass, ``reports/5_4_eco_round.txt`` and the log of
``eco_apply.py``::

    before setup_ss_ps -58.5 hold_ff_ps -32.5 hold_ss_ps -52.3
    cells_swapped 79
    after (swapped cells' nets estimated) setup_ss_ps 5.2 hold_ff_ps -32.5 hold_ss_ps -52.3
    after slew_violations 14 capacitance_violations 0
    eco_apply: 79 cells swapped, 71676 nets' wires unchanged, wrote build/hte/5_4_eco.odb

Setup on the extraction was -58.5 ps before the swaps (``port[6].u_ingress``
``head_start[3]``), against -16.5 ps in ``top_route_9.rst``.

Final stage
-----------

``reports/6_final.txt`` (the stage's own extraction, read for each
corner)::

                        top_route_9   this run
    ss_wns_ps                 +5.5       +5.2
    ss_worst_hold_ps         -27.0      -52.3
    ff_worst_hold_ps         -29.0      -32.5
    slew_violations              0         14
    cells                   66,151     68,195
    cells_slvt                5.3%       5.1%

The station inputs' windows are no longer the worst hold paths. At FF the
worst behind a frame input is ``port[7].u_ingress/slot[1].data[93]``
(-9.3 ps). Hold now misses at the lanes' ``eth_tready`` pins, at SS worst::

    u_lane2/eth_tready   -52.3      u_lane5/eth_tready   -10.9
    u_lane3/eth_tready   -45.9      u_lane4/eth_tready   -10.0
    u_lane6/eth_tready   -24.2      u_lane1, u_lane7      -5.6

    eth2_tready (in)                   6.6   868.4
    input83/Y (BUFx6f_ASAP7_75t_SL)   16.7   885.1
    u_lane2/eth_tready (hte_lane)      2.9   888.0   data arrival
    u_lane2/clk                              756.1   with uncertainty
    library hold time                 184.2  940.3   data required

The lane's view asks 184.2 ps of hold at this pin at SS. On the repair
stage's global-route estimate the worst hold over both corners was +1.4 ps,
and the lane-pin delay cells, which are sized on hold at FF alone, went to
lanes 0 and 1 only; the route's extraction put these pins 40 to 50 ps
lower. Why the estimate and the extraction part so far on a path of one
buffer was not traced: the inputs' drivers (BUFx6f_SL after the setup
round with the lanes' added uncertainty) and the lanes' clock arrival
against the inputs' reference register are the first things to compare.
The 14 slew violations are on ``u_station_table`` pins, up to 414 ps
against 320 ps.

The project's own checks
------------------------

``make check-netlists check-slvt check-cells check-channels check-scan-top``
on the final databases::

    slvt share: hte_lane 8.4%, hte 5.1% SLVT, at most 32% at each level
    cells: routed, for information: lane 26948, top 68195, all 8 x 26948 + 68195 = 283779
    cells: lane 20351, top 54321, all 8 x 20351 + 54321 = 217129 (about 233000 asked, 93.2%)
    lane channels: 8 lanes, channels 10.368 to 10.368 um (widest u_lane6 to u_lane7), limit 12 um
    scan hte: 36 chains, lengths 150 to 4509, 13677 own scan flops, 4609 cycles shifted, 0 chains wrong

each PASS.

Sign-off
--------

``signoff run signoff/hte.toml --only slack,parasitics,corners --out
build/signoff/hte_slack`` (-j 6) and ``--only lvs,lock,levels --out
build/signoff/hte_lvs`` (-j 2), side by side. The LVS run's extraction was
killed by the kernel's out-of-memory killer (``Killed process 10034
(python3) ... anon-rss:18951968kB``) while the slack run, flat timing and
a CI run shared the machine, so LVS and levels have no verdict on this
database. The reports of the slack run, functional mode, against
``top_route_9.rst``::

                              top_route_9                     this run
    setup at SS               +5.5 ps                         +4.2 ps (wlan0_tuser[2] into port[0].u_ingress/lookup_column[15])
    setup at FF               +157.9 ps                       +160.6 ps
    hold at SS                -30.6 ps, 14 endpoints          -53.3 ps, 7 endpoints (all eth_tready lane pins)
    hold at TT                -36.3 ps, 24 endpoints          -43.8 ps, 9 endpoints
    hold at FF                -40.3 ps, 353 endpoints         -38.4 ps, 51 endpoints
    worst behind a frame input, FF   -40.3 ps (lookup_row)    -8.0 ps (wlan1_tuser[15] into beat_user[15])

The check itself::

    PASS  parasitics   3 of 3 items passed, 2528 s
    OPEN  slack        24 of 30 items passed, 2530 s
            fail hold/func/SS: -0.053311 ns (at least 0), eth2_tready to u_lane2/eth_tready; 7 of 29496 endpoints miss, by 0.1618 ns in all
            fail hold/func/TT: -0.043786 ns (at least 0), eth2_tready to u_lane2/eth_tready; 9 of 29496 endpoints miss, by 0.1396 ns in all
            fail hold/func/FF: -0.038392 ns (at least 0), eth2_tready to u_lane2/eth_tready; 51 of 29496 endpoints miss, by 0.242 ns in all
            (shift mode: the same worst paths; 7, 10 and 52 endpoints)
    PASS  corners      11 of 11 items passed, 2530 s
    figures: period_ns=0.833 setup_slack_ns=0.00425 hold_slack_ns=-0.053311

Setup is met in both modes at every corner. At FF the 51 misses are the eth_tready pins of lanes 0 to 3 and 6 (-38.4
to -10.6 ps), registers of ``port[7].u_ingress`` behind its own ingress
register (-9.3 ps at ``slot[1].data[93]``) and 27 registers behind frame
inputs (-8.0 ps at worst). The delay cells took the station inputs'
windows from -40.3 to within 8 ps, and moved setup's worst path onto them
(+4.2 ps at SS, against the allocators' +5.5 ps before).

Flat timing
-----------

``make check-flat-timing`` with the slack run's SPEF of the top and the
lane's sign-off SPEF for each of its 8 copies, 4 threads::

    flat timing: func  ss  setup WNS     -8.6 ps  TNS      -69.4 ps  hold   -69.6 ps  parasitics top+lanes
    flat timing: func  ff  setup WNS    156.8 ps  TNS        0.0 ps  hold   -48.2 ps  parasitics top+lanes
    flat timing: shift ss  setup WNS    545.9 ps  TNS        0.0 ps  hold   -69.6 ps  parasitics top+lanes
    flat timing: shift ff  setup WNS    649.1 ps  TNS        0.0 ps  hold   -48.2 ps  parasitics top+lanes
    flat timing: FAIL

Lane 7's input registers, -45.7 ps on the earlier route, now meet: the
worst setup is at the station inputs' lookup registers (-8.6 ps at
``port[0].u_ingress/lookup_column[15]``, +4.2 ps at sign-off). Hold misses
inside lanes 2 and 3 at ``u_output.show1`` and ``count[1]`` from
``ethL_tready`` (-69.6 ps at SS), the flat side of the lane-pin misses
above. The shift-mode miss at ``rst_n`` into a lane's reset synchroniser
(-47.6 ps before) is no longer among the worst.

Next
----

- Size the lane pins' delay cells on hold at both corners, and give the
  lane pins the derates' share of hold uncertainty as well as of setup.
- Check a delay cell's setup before it is placed, not only when it steps
  up, so that a port's and a register's cells do not stack past the keep.
- Route the repair stage's new nets within the stage (a global route of
  the whole design after the delay cells) rather than in the next stage.
- Keep the notch's inner edge free of M2 wires, and find which of the
  top's DRC rules the sign-off takes as stock.

DRC of the earlier database
---------------------------

``signoff run signoff/hte.toml --only drc`` was started on the GDS of
``top_route_9.rst`` at 3 parallel jobs and stopped after 3 h 10 min, when
the deck had finished 233 of the 551 windows it had cut, so that check has
no result. The markers in the finished windows' reports, by rule::

    V7.M8.AUX.2   157,431      M5.S.5       1,554      M3.A.1, M3.W.1  55, 54
    V5.M6.AUX.2    41,620      GATE.S.1     1,350      M2.A.1              34
    V4.M5.AUX.2    38,265      V0.S.1         380      V1.M2.EN.2          31
    V6.M7.AUX.2    24,371      GCUT.AUX.1     330      M5.W.5              10
    V2.M3.AUX.2    19,103      M4.W.5         252      M2.S.2, M2.S.6    4, 4
    M1.S.2         15,427      M4.S.3          58      M3.S.2, M3.S.6    4, 4
    LIG.S.4-5      15,060      M4.S.4          52      N/PSELECT.W.1     4, 4
    M4.S.5         11,706      M1.S.6          41      M1.S.4-5, M1.A.1  2, 1
    V1.S.4          2,778

The lane's sign-off run (``hte_lane``) found 13,658 markers in 11 rules
that the sign-off takes as ones that stock blocks break too (V4.M5.AUX.2,
V2.M3.AUX.2, M1.S.2, LIG.S.4-5, M4.S.5, V1.S.4, V0.S.1, M1.S.6, M4.S.3,
M4.S.4, GATE.ACTIVE.S.4). The rest, the AUX.2 enclosure rules of V5 to V7
over the top's grid among them, are the top's own; whether the sign-off
counts them as stock was not seen. GATE.S.1, GCUT.AUX.1, M4.W.5 and M5.S.5
cluster at the notch's inner corner (x = 107.8 to 110.3 um, y = 206 to
214 um).
