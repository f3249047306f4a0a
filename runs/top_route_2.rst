Top global route: the layers' adjustment
========================================

Probes with ``make top-grt-probe`` (``flow/top/grt_probe.tcl``: the route
stage's layers, M2 to M7 for signals and M4 to M7 for the clock, with
``-allow_congestion`` so that the report is written) on the A0 databases of
run record Top clock tree with chains stitched by clock group. The overflow is
the router's total over all gcell edges after the rounds given.

.. list-table::
   :header-rows: 1

   * - Database
     - Adjustment
     - Rounds
     - Overflow
     - Tracks in use
   * - placed (4_place)
     - 0.25 on M2 to M7
     - 5
     - 352 (M2 51, M4 156, M6 145)
     - 14.5%
   * - after the tree (5_cts)
     - 0.25 on M2 to M7
     - 3
     - 1,357 (M2 355, M4 474, M6 511)
     - 14.7%
   * - after the tree (5_cts)
     - 0.25 on M2 and M3, 0.15 on M4 to M7
     - 10
     - 108
     - 13.6%
   * - after the tree (5_cts)
     - 0.15 on M2 to M7
     - 7
     - 0
     - 12.7%

The router's own lines for the last probe::

    M2             2697482        619449           22.96%             0 /  0 /  0
    M4             2570518        625968           24.35%             0 /  0 /  0
    M6             2426381        394557           16.26%             0 /  0 /  0
    M7             3655951         19561            0.54%             0 /  0 /  0
    Total         17114959       2179596           12.74%             0 /  0 /  0

The demand is horizontal (M2, M4 and M6) and local to the hub cluster; the
vertical layers are barely used (M5 4.7%, M7 0.5%). A route stage at 0.25
was still in its overflow rounds after 21 of 30 (about 3 minutes a round by
then) and was stopped. The route stage now takes 0.15 on M2 to M7; A0's
global route at 0.15 ended with no overflow after 11 rounds.

B0, whose band is 54.54 um against A0's 70.2 um, ended its route stage at
0.15 with 487 overflows after 30 rounds (M6 382, M4 71, M2 17). Probes on
B0 after the tree:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Rounds
     - Overflow
   * - 0.05 on M2 to M7
     - 15
     - 257 (M4 59, M6 197)
   * - 0.15 on M2 to M5, 0 on M6 and M7
     - 15
     - 0

M6 and M7 carry the grid's straps, which the router already counts as
blockages (30% and 32% of their tracks), so B0's route stage takes 0 on
them and 0.15 below.
