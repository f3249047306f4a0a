Top clock tree with chains stitched by clock group
==================================================

Both revisions were rebuilt from synthesis (RTL of commit 90fc9a6) on the
lane of run hte_lane (SIGNOFF PASS, the lane's views written one corner a
session) through ``make top-cts``, with three changes against run record
Top clock tree on the 70.2 um band:

- ``flow/top/scan_stitch.py`` visits each clock group whole: the branch that
  the tree will give the flop (the nearest lane clock pin in x, or the leg)
  and the clock gate in front of it. The chains keep the snake order within
  a group, and the groups follow each other in the snake's order of their
  centres. A0 has 369 ``clk`` groups and 4 ``reg_clk`` groups (B0 375 and 5),
  so a chain changes group a few hundred times instead of at every gated
  flop.
- Hold repair may use the platform's delay cells (HB1xp67 to HB4xp67, low
  and regular threshold) and 20% of the cells, where the first tree's repair
  stopped at its 10% limit after 7,037 BUFx2 (RSZ-0060).
- The ``ethL_tready`` port buffers join the south strip under their lanes
  with the other eth ports' buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, before
     - A0, now
     - B0, before
     - B0, now
   * - placed setup WNS at SS
     - +0.3 ps
     - +2.4 ps
     - +0.5 ps
     - +0.5 ps
   * - hold violations found by the tree stage's repair at FF
     - not recorded
     - 6,038 endpoints, worst -65.6 ps
     - not recorded
     - 7,434 endpoints
   * - worst hold after repair
     - -55.7 ps
     - -5.3 ps
     - -147.0 ps
     - -6.9 ps
   * - setup WNS / TNS at SS after repair
     - -45.2 / -260.4 ps
     - -48.3 / -911.0 ps
     - -51.8 / -256.8 ps
     - -51.8 / -773.0 ps
   * - cells
     - 61,403
     - 58,212
     - 61,912
     - 59,494

The tree itself is unchanged: 2,293 tree buffers in A0, top registers at
774.5 ps mean at SS and the lanes' registers at 758.7 ps (-15.8 ps).

What is left at SS (A0, ``reports/5_cts_setup.txt``)::

   -48.3 wlan6_tuser[1] port[6].u_ingress/beat_user[1]$_DFF_P_/D
   -46.8 wlan7_tuser[1] port[7].u_ingress/lookup_column[4]$_SDFF_PP0_/D
   -45.2 eth6_tready u_lane6/eth_tready
   -41.5 eth7_tready u_lane7/eth_tready

The ``ethL_tready`` path is now the port, a BUFx6f under the lane and the
lane pin (22.3 ps and 23.5 ps at SS), so the wire that the first tree's
record blamed is gone, and the miss is the same. It is the clocks: the input
delay counts from a register at the top's mean arrival (825.9 ps at SS with
the late derate), and lane 6's pin is reached at 491.5 ps with the early
derate, plus the view's own insertion. The 5% derates on about 800 ps of
tree that the two paths do not share, and no reconvergence credit for an
input delay's reference pin, take more than the 60 ps between the block's
420 ps and the lane's 480 ps (lane 0, whose pin shares the most trunk with
the reference register, misses by 10.7 ps). Moving a lane's clock later
would take the same from its outputs to the top, which have 12.9 ps (lane 7
``ready``) to 19.5 ps (lane 7 ``credit``) at this stage.

The ``wlanP_tuser`` misses carry the hold buffers that the repair put on the
input ports (an HB4xp67 of 149.5 ps and a BUFx2 of fanout 8 at 107 ps slew on
``wlan7_tuser[1]``): the input's minimum delay of 0 counts from the early
reference, and the ingress registers of branch 0 are reached late at FF.
