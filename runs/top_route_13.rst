A0: the SDC read after the extraction, threshold-swap ECO in both modes
=======================================================================

A0 on the RTL of 1968a7c and the lane of ``top_route_12.rst``, taken again
from that record's detailed route (``5_3_droute.odb``) through the hold
ECO stage, the timing ECO stage, the final stage and the GDS, on the flow of
this record's commits, by ``make top-eco`` and ``make top-final`` at 12 and
13 threads.

Why the last hold misses stood
------------------------------

On ``top_route_12.rst`` the timing ECO stage read hold +2.4 ps at FF on the
route's extraction, and the sign-off -6.0 ps on the same database
(``wlan6_tuser[5]`` into ``port[6].u_ingress/lookup_row[8]``), where the
setup figures agreed. Probes on that ``6_final.odb`` in OpenROAD (func SDC,
the worst endpoint and ``u_lane3/eth_tready``)::

    SDC read before the SPEF, FF alone        +40.3 ps   +44.1 ps
    SDC read before the SPEF, SS and FF       +2.4 ps    +6.2 ps
    SPEF read before the SDC, FF alone        -6.03 ps   -2.22 ps   (the sign-off's figures)
    SPEF read before the SDC, SS and FF       -5.71 ps   -1.90 ps

The sign-off's SPEF and the stage's own extraction gave the same figures.
The frame ports' budgets count from the register nearest the mean clock
arrival (``at_mean_arrival``), which the SDC picks when it is read; every
stage of the flow reads the SDC before any parasitics, so the pick is made
on clock latencies without wires, and at the input ports the hold ECO and
the timing ECO worked to a reference 8.4 ps away from the sign-off's. With
both corners loaded the pick differs from a single-corner session's by
0.3 ps here.

The fix: the hold ECO stage and the timing ECO stage load the database
with no SDC, read the extraction, then the mode's SDC
(``flow/top/hold_eco.tcl``, ``flow/top/eco.tcl``). The earlier stages are
unchanged; their port paths are still timed against the wire-less pick.

Hold ECO stage, again
---------------------

Its inputs had changed (``5_4_hold.stamp`` renewed), and it now also times
``reg_rst_n`` as shift mode does (from ``reg_clk``'s mean register arrival
with no minimum delay), since the sign-off's shift mode had read -0.6 ps at
SS and -2.9 ps at TT into ``u_reg_reset_sync/stage1`` through two cells that
a threshold swap slows by too little (a trial of the timing ECO on the old
database took ``input89`` from BUFx4_L to BUFx4_R and left that endpoint at
-1.8 ps at FF). ``reports/5_4_hold_round.txt``::

    before setup_ss_ps -122.8 hold_ff_ps -26.2 hold_ss_ps -17.4
    endpoints short of target: 942, ports left: 0
    ... 31 registers left for lack of setup (the worst port[6] lookup_row[8], 38.4 ps)
    u_lane0/eth_tready: HB4xp67_ASAP7_75t_SL hold_ss_ps 34.0 hold_ff_ps 1.9 setup_ss_ps 28.3
    u_lane2/eth_tready: HB2xp67_ASAP7_75t_L hold_ss_ps 40.0 hold_ff_ps 15.6 setup_ss_ps 38.2
    u_reg_reset_sync/stage1$_DFF_P_/D: HB2xp67_ASAP7_75t_L hold_ss_ps 32.2 hold_ff_ps 12.1
    cells_added 918
    after setup_ss_ps -122.8 hold_ff_ps -5.4 hold_ss_ps 23.0 (new nets unextracted)
    nets routed again: 1698
    route: full
    router_violations 2

With the wired pick the stage saw 942 endpoints short of its targets, where
it had seen 546, and added 918 delay cells (547 before). Its full route took
41 min 25 s (6 h 12 min of CPU, peak 18.5 GB); violations by iteration
43,688, 9,664, 7,411, 434, 115, 108 ... 11, 8, 2 from the 16th on;
1,320,677 um of wire. The two markers are at the notch's edge again,
Metal Spacing to the notch's obstruction on M2 at (107.987, 214.524) (net
``net32177``) and on M4 at (107.939, 244.752) (``port[6].u_ingress/_0881_``).

Timing ECO stage
----------------

The stage (``flow/top/eco.tcl``) now chooses threshold swaps alone in two
rounds, each in one mode's SDC read after the extraction: a shift round
that mends only paths from the ports that the functional mode does not time
for hold (``reg_rst_n``, ``scan_in*``, ``scan_en``), then a functional round:
the resizer's setup swaps, then the cells of each path still short of setup
swapped faster where hold allows, then hold (the cells of each short path,
from the endpoint back, one step slower while the setup through the cell
keeps 3 ps), then slew (each violating pin's driver one step faster). Each
round's swaps are made by ``eco_apply.py``, which checks outline, pins and
every wire.

Shift round: no endpoint short from those ports (``reg_rst_n`` now has its
delay cell); 18 endpoints short from other ports, left to the functional
round.

First functional round (launch registers and delay cells not yet swapped
for setup)::

    before setup_ss_ps -102.9 hold_ff_ps -6.1 hold_ss_ps 20.0
    after setup swaps setup_ss_ps -11.0 hold_ff_ps -6.1 hold_ss_ps 20.0
    hold endpoints short of target: 18
    after hold swaps setup_ss_ps -11.0 hold_ff_ps 3.2 hold_ss_ps 20.0
    slew pins over 310 ps: 15, after slew swaps 14

The setup left after the resizer's swaps ran from
``steer[6].u_allocator/select[5]``, an SDFHx1_L, through cells all of the
super-low flavour already, and from ``ethL_tready`` through the repair
stage's HB1xp67_L in front of the lane pin (-6.8 ps at ``u_lane7``), which
the resizer leaves alone. A second form swapped the launch register alone
(``select[5]`` to SDFHx1_SL: -11.0 to +7.3 ps at ``hub_keep[12]``), which
left -6.8 ps at the lane pins; the stage's form of this record tries the
launch register and every cell of each short path.

The stage's form of this record (``make top-final THREADS=12``, 01:38 to
01:53 for both rounds, the fill, the final stage and the GDS),
``reports/5_4_eco_round.txt``::

    before setup_ss_ps -102.9 hold_ff_ps -6.1 hold_ss_ps 20.0
    after setup swaps setup_ss_ps -11.0 hold_ff_ps -6.1 hold_ss_ps 20.0
    setup swap: steer[6].u_allocator/select[5] SDFHx1_L to SDFHx1_SL for steer[6].u_hub/hub_keep[12], -11.0 to 7.3 ps
    setup swap: hold_lane_pin_340960 HB1xp67_L to HB1xp67_SL for u_lane7/eth_tready, -6.8 to -0.4 ps
    setup swap: hold_eco_58642158 HB1xp67_L to HB1xp67_SL for port[3].u_ingress/lookup_row[10], -5.2 to -0.8 ps
    setup swap: hold_input_register_9941538 HB1xp67_L to HB1xp67_SL for port[3].u_ingress/lookup_row[10], -0.8 to 4.0 ps
    setup swap: hold34153 HB4xp67_R to HB4xp67_L for port[3].u_ingress/lookup_row[10], 4.0 to 33.2 ps
    after setup path swaps setup_ss_ps -0.4 hold_ff_ps -6.1 hold_ss_ps 20.0
    hold endpoints short of target: 18
    after hold swaps setup_ss_ps -0.4 hold_ff_ps 3.2 hold_ss_ps 20.0
    slew pins over 310 ps: 15, after slew swaps 14
    cells_swapped 673

``eco_apply``: 673 cells swapped, 72,226 nets' wires unchanged. The path
left at -0.4 ps is ``eth7_tready`` into ``u_lane7``: the input buffer and
the delay cell in front of the pin are of the super-low flavour now, and
the lane's view asks 93.6 ps of setup at the pin. The final stage's own
figures (its SDC read before the extraction, as in every stage but the two
ECOs) were setup -11.2 ps at SS at the same pin and hold +3.7 ps at FF,
68,745 cells (46.0% LVT, 48.4% RVT, 5.6% SLVT), 9 slew violations; the
GDS was streamed at 01:53 with 7,434 pin shapes copied to drawing.

Slew: the pins over the limit are long nets that the hold stage's new route
left over it, which no threshold swap mends:

- ``place26134`` (BUFx5, at x = 157 um) drives the ``C2`` pins of the eight
  hubs' ``_1515_`` at x = 274 to 279 um: 359.8 ps, 350.4 ps at SL;
- ``wire40698`` (BUFx16f, at (323, 102) um) drives ``wire40697`` at
  (478, 146) um: 334.8 ps, 326.2 ps at SL;
- ``place27939`` (BUFx3, at the notch's edge) drives ``port[6]``'s
  ``slot[*].data[113]``: 327.4 ps, 313.6 ps at SL.

On ``top_route_12.rst`` the same kind of net (``port[6]``'s ``data[115]``)
read 336 ps. The hold ECO stage repairs slew on the earlier route's
extraction with a 5% margin, and its full route then lengthens some nets;
a wider margin there, or a slew repair on the new route with a route of its
own, would mend them, and neither was run.

Sign-off
--------

Group runs on this GDS, each with its own ``--out``, side by side from
01:38 to 03:21 (the function group from 01:38, on the same RTL; the
others from 01:54 on the final database; no run was killed and the
machine kept 20 GB free or more)::

    --only design,bench,coverage,mutants            -j 2   build/signoff/hte_function
    --only slack,parasitics,corners,electrical,clocks,sdc,constrained,exceptions
                                                    -j 5   build/signoff/hte
    --only lvs,lock,levels                          -j 2   build/signoff/hte_lvs
    --only drc                                      -j 6   build/signoff/hte_drc
    --only size,equiv,rtl,structure,crossings,frozen,gatesim
                                                    -j 3   build/signoff/hte_logic
    --only placement,macros,grid,routing,antenna,power,ir
                                                    -j 3   build/signoff/hte_layout
    --only faults,goals,rebuilt                     -j 4   build/signoff/hte_faults
    --only bench,goals                              -j 3   build/signoff/hte_goals

Results (the runs' own lines, the pending rows' text left out)::

    PASS  design       14 of 14 items passed, 13 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 876 s
    OPEN  electrical   7 of 13 items passed, 1383 s
          fail slew/func/SS: 9 pins over; worst steer[7].u_hub/_1515_/C2 0.3543 ns (at most 0.32), steer[5].u_hub/_1515_/C2 0.3542 ns
          (the same 9 pins at TT and FF and in shift mode)
    PASS  parasitics   3 of 3 items passed, 1385 s
    OPEN  slack        29 of 30 items passed, 1386 s
          fail setup/func/SS: -0.000169 ns (at least 0), eth7_tready to u_lane7/eth_tready; 1 of 29588 endpoints miss
    PASS  corners      11 of 11 items passed, 1386 s
    PASS  constrained  19 of 19 items passed, 4942 s
    PASS  clocks       16 of 16 items passed, 4942 s
    PASS  exceptions   3 of 3 items passed, 4942 s
    PASS  sdc          21 of 21 items passed, 4944 s
    figures: period_ns=0.833 setup_slack_ns=-0.000169 hold_slack_ns=0.002299 timed_endpoints=76357
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 614 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  drc          3 of 4 items passed, 4196 s
          fail pending/*: nothing fails under the pending row hte:drc: remove the row
          note: the deck ran on 551 of the die's 2752 windows; --seed draws others
          note: 471927 markers lie in 16 rules that stock blocks break too, and are not judged
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 135 s
    PASS  crossings    9 of 9 items passed, 137 s
    PASS  gatesim      24 of 24 items passed, 212 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 383 s
    PASS  grid         7 of 7 items passed, 548 s
    PASS  macros       7 of 7 items passed, 918 s
    PASS  power        4 of 4 items passed, 919 s      (245.52 mW)
    PASS  ir           2 of 2 items passed, 1884 s     (VDD 1.377%, VSS 1.423%, limit 2%)
    OPEN  routing      5 of 7 items passed, 3003 s
          fail rules/Metal_Spacing/M2: 1 ... net32177 and obstruction
          fail rules/Metal_Spacing/M4: 1 ... obstruction
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  faults       8 of 9 items passed, 85 s
          error flat_clock_too_fast: the command fails without the fault: make: *** [flow/checks.mk:114: check-flat-timing] Error 1
    ERROR goals        0 of 3 items passed, 0 s      (no bench in that run: "this run measured no figure bench_mframes_per_s")
    PASS  bench        16 of 16 items passed, 67 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_mframes_per_s=1200.5 bench_lanes=8 bench_latency_cycles=17 lane_mframes_per_s=150.06

Hold now meets in both modes at every corner: the worst is +2.3 ps at FF
(``wlan5_tdata[13]`` into ``port[5].u_ingress/beat_data[13]``), +13.4 ps at
TT and +20.7 ps at SS. Setup misses at one endpoint by 0.17 ps, the one
that the timing ECO had left at -0.4 ps; setup at TT is +95.3 ps there.
DRC passed on this route, the first since ``top_route_6.rst``; the
``hte:drc`` pending row was removed. The electrical, routing and faults
items and the record row stay pending. No run here was made with
``--record``, and no whole run of the top was made, so runs/signoff.csv
has no row for ``hte``.

Own checks
----------

``make check-slvt check-cells check-channels check-scan-top`` passed: SLVT
8.4% in the lane and 5.6% in the top (limit 32%); 217,129 cells as placed
(8 x 20,351 + 54,321; 284,329 routed, 8 x 26,948 + 68,745); lane channels
10.368 um (limit 12 um); 36 chains flushed, 4,609 cycles, 0 wrong.

``make check-flat-timing`` (the timing run's SPEF and the lane's whole
run's) failed::

    flat timing: func  ss  setup WNS    -33.6 ps  TNS     -194.0 ps  hold     0.3 ps
    flat timing: func  ff  setup WNS    144.6 ps  TNS        0.0 ps  hold   -17.7 ps
    flat timing: shift ss  setup WNS    547.4 ps  TNS        0.0 ps  hold   -38.4 ps
    flat timing: shift ff  setup WNS    647.3 ps  TNS        0.0 ps  hold   -54.8 ps

The setup misses are lane 7's input registers (``u_lane7/input_data[48]``
-33.6 ps, ``[61]``, ``input_user[15]``), the hold misses the lanes' output
queues (``u_lane1/u_output.show1`` -17.7 ps at FF) and, in shift mode,
``u_lane0/u_reset_sync.stage1`` (-54.8 ps at FF). The top's changes of this
record did not reach inside the lanes, and these figures moved little from
``top_route_12.rst``.

Next
----

- The one setup miss: the path has no cell left to speed up. A probe on
  this ``6_final.odb`` (OpenROAD, SS and FF, the sign-off's SPEF read
  before the func SDC, not committed) swapped lane 7's clock pad
  ``clk_pad_1866`` from BUFx6f_L to BUFx6f_R::

      before  eth7_setup_ss -0.39  eth7_hold_ff 54.48  wns_ss -0.39  whs_ff 3.24  whs_ss 20.03
      after   eth7_setup_ss  6.59  eth7_hold_ff 51.98  wns_ss  5.09  whs_ff 3.24  whs_ss 20.03

  so one swap of the pad's threshold would close setup with hold
  unchanged at its worst; the clock slew at that pin and the sign-off
  were not read, and the flow does not make the swap yet.
- Slew: a slew repair in the hold ECO stage with a wider margin, or one on
  the new route with a route of its own.
- The notch markers: cells and wire ends kept a little further from the
  notch's edge.
