A0: the SDC read after the extraction, threshold-swap ECO in both modes
======================================================================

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
