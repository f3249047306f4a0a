A0 on the RTL of 1968a7c: placement density and delay-cell padding
===================================================================

The detailed route of ``top_route_7.rst`` (placement density 0.60, hold
margin 15 ps) converged far more slowly than A0's route of the RTL of
ff88df9 and was stopped in its 18th iteration. That record found 7,679
delay cells in its ``5_2_repair.odb`` and the ingress regions' 10 um bins
at about 0.65 of cell area. This record rebuilds A0 from the committed
files on a new build machine and compares three placements of the same
netlist, judged at the tree, at the global route and in the first
iterations of the detailed route.

Runs, each ``make top-grt`` then ``make top-droute`` on commit 91bc4c6 (the
flow of 0825e9e with ``TOP_DENSITY`` settable on make's command line and
``TOP_HOLD_CELL_PAD_SITES``, sites of padding on each side of every delay
cell in the legalisations after hold repair):

* A: the committed settings (density 0.60, no padding, hold margin 15 ps),
  ``build/hte``, 7 threads, stopped in its first global-route stage;
* B: density 0.50 and one site of padding, ``make top-grt TOP_DIR=build/hte_d50
  TOP_DENSITY=0.50 TOP_HOLD_CELL_PAD_SITES=1``, 7 threads, detailed route at
  8 threads;
* C: as B, with hold margin 10 ps (``TOP_HOLD_MARGIN_PS=10``), from B's
  ``4_place.odb`` (a copy of B's folder to that stage), 7 threads, detailed
  route at 6 threads.

Rebuilt lane
------------

The lane was rebuilt on this machine by ``make lane-abstract lane-final
THREADS=8`` (30 minutes to its views) and signed off again by ``signoff run
signoff/hte_lane.toml -j 1``::

    figures: ... setup_slack_ns=0.009239 hold_slack_ns=0.005451 timed_endpoints=26866 ...
    SIGNOFF PASS hte_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

the same slack as ``lane_queue_1.rst`` run 6. Run A reproduced
``top_route_7.rst`` to the figure at placement (+0.8 ps, 53,656 cells) and
after the tree (-20.9 ps, TNS -35.5 ps, hold -22.9 ps, 80,957 instances),
and was stopped there, so that its threads served run C.

Placement and tree
------------------

Placement picture: ``top_place_4.png`` (run B's ``4_place.odb``, made by
``flow/top/image.py``): at 0.50 the top's logic covers more of the band
and of the leg than in ``top_place_3.png``, compared by eye; the hubs' and
allocators' cells (grey and red) stay over lanes 0 to 4.

``flow/scripts/cell_density.py`` (standard-cell area over each 10 um bin's
area outside the lanes; delay cells are masters HB*):

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Densest bin
     - Bins over 0.60 / 0.65 / 0.70
     - Delay cells
     - WNS (ps)
     - Hold (ps)
     - Cells (top)
   * - A, ``4_place``
     - 0.55
     - 0 / 0 / 0
     - 0
     - +0.8
     - +19.7 (ideal)
     - 53,656
   * - B, ``4_place``
     - 0.48
     - 0 / 0 / 0
     - 0
     - +0.1
     - +19.9 (ideal)
     - 54,321
   * - A, ``5_cts``
     - 0.94
     - 43 / 12 / 7
     - 7,151
     - -20.9
     - -22.9
     - 64,965
   * - B, ``5_cts``
     - 0.71
     - 5 / 1 / 1
     - 6,738
     - -9.9
     - -24.0
     - 65,330
   * - C, ``5_cts``
     - 0.70
     - 4 / 1 / 1
     - 4,814
     - -8.0
     - -24.0
     - 63,409

The densest bins of A after the tree hold the station table's gated clock
branches: 188 BUFx12 and 157 scan flops in the two bins at x = 30 to 40 um,
y = 180 to 200 um. The bins with the most delay cells lie along the notch's
west edge (x = 100 to 110 um, y = 220 to 280 um), where the wlan6 and wlan7
inputs enter: 453 HB4xp67_R in the two bins at y = 250 to 270 um in A,
about 200 a bin in B and C. Both kinds stay where they are with the lower
density; they are only less crowded by other logic.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run, stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew / cap pins over
     - Delay cells
     - Cells (top)
   * - A of ``top_route_7.rst``, ``5_1_grt``
     - -210.5
     - -1,577.5
     - -59.4
     - 66 / 1
     -
     - 67,563
   * - A of ``top_route_7.rst``, ``5_2_repair``
     - -16.1
     - -128.6
     - -32.1
     - 0 / 0
     - 7,679
     - 67,749
   * - B, ``5_1_grt``
     - -39.8
     - -95.3
     - -53.1
     - 0 / 0
     -
     - 68,579
   * - B, ``5_2_repair``
     - -0.5
     - -0.5
     - -53.1
     - 0 / 0
     - 8,008
     - 68,665
   * - C, ``5_1_grt``
     - -11.9
     - -86.8
     - -31.2
     - 0 / 0
     -
     - 66,088
   * - C, ``5_2_repair``
     - -9.4
     - -16.2
     - -31.2
     - 0 / 0
     - 5,402
     - 66,151

No overflow in either; B's route used 13.21% of the tracks (M2 26.1%, M4
25.2%, M3 13.2%, M6 14.9%, M5 4.1%, M7 0.4%), 1,450,012 um of wire. Run C's
global-route stage finished at 10 ps of hold margin, which the placement
of ``top_route_7.rst`` did not (GRT-0183 in the hold round's incremental
route).

Hold left is the station inputs' windows, as before: B's worst is
``wlan5_tuser[2]`` into ``port[5].u_ingress/beat_user[2]``, -43.0 ps at FF
and -53.0 ps at SS (a query on ``5_2_repair.odb``, both corners on the
global route's parasitics; the stage's summary gives the worse), where at FF the capturing
flop's clock arrives 69.6 ps after the input's reference flop
(``port[4].u_ingress/beat_data[0]``) at the early and late derates, and
setup on the same inputs' lookup registers is down to -0.5 ps, so no hold
round adds delay there. C's worst is ``wlan6_tuser[6]`` at -31.2 ps. The
lane pins' delay cells (``mend_lane_pin_hold``) were HB1xp67_L at each
``ethL_tready`` in B and C, with 10.1 to 19.3 ps of hold and 44.4 to
56.9 ps of setup by placement estimates.

Detailed route
--------------

Violations after each iteration (from 0), against the two earlier routes of
A0 (``top_route_7.rst``: the settings of 0825e9e at 12 threads; ff88df9:
the RTL before the output queue, at 8 threads)::

    iteration            0      1      2     3     4
    top_route_7     57,374 16,266 15,291 4,071 2,868
    ff88df9         53,880 14,348 13,141 1,887   953
    B               46,895 10,541
    C               45,168

B's first iteration took 38 minutes at 8 threads and its second 41; C's
first took about an hour at 6 threads. Both routes were stopped (B in its third
iteration, C in its second) so that these results could be
committed; neither wrote a database.

The markers after B's second iteration, binned by
``flow/scripts/drc_hotspots.py`` on ``reports/5_route_drc.rpt-1.rpt``::

    markers 10541 in 106 bins of 20 um
    by type and layer: Lef58EolKeepOut M2 3102, Metal Spacing M3 1126, Lef58EolKeepOut M4 1050, Short M2 809, ...
    bin x    200.0 y    160.0:   522  Lef58EolKeepOut M2 237, Lef58SpacingEndOfLine M2 58, Short M2 47
    bin x    220.0 y    160.0:   511  Lef58EolKeepOut M2 222, Lef58SpacingEndOfLine M2 53, Metal Spacing M3 47
    bin x    180.0 y    160.0:   487  Lef58EolKeepOut M2 177, Short M2 58, Lef58SpacingEndOfLine M2 48
    bin x     40.0 y    180.0:   482  Lef58EolKeepOut M2 159, Lef58EolKeepOut M4 58, Short M2 47
    bin x    240.0 y    160.0:   473  Lef58EolKeepOut M2 207, Short M2 53, Lef58SpacingEndOfLine M2 48
    bin x     40.0 y    200.0:   452  Lef58EolKeepOut M2 165, Metal Spacing M3 69, Lef58SpacingEndOfLine M2 41
    ...
    top 12 bins hold 5137 of 10541 markers

The busiest bins are not the densest. The row at y = 160 to 180 um, x = 180
to 260 um (0.35 to 0.41 of cell area) holds the eight hubs' output
multiplexers side by side: in the bin at x = 200 um, 290 AO222x2 and 185
AO22x1 of all eight ``steer[*].u_hub``, with 135 BUFx6f. That is the
crossbar's wiring, crowding M2 at the cells' pins. The bins at x = 40 to
60 um, y = 180 to 220 um are the station table and its gated clock
branches, the densest bins of the placement. Of the delay-cell columns
along the notch's west edge (x = 100 to 110 um, y = 210 to 280 um) only the
bin at x = 100 um, y = 200 um (372 markers) is among the twelve.

What this decides
-----------------

* The committed flow takes run C's settings (fc35bc5): density 0.50, one
  site of padding around each delay cell, hold margin 10 ps. On the router's
  first iteration both spread placements left about a fifth fewer
  violations than the settings of 0825e9e, and B's second iteration left
  10,541 against 16,266 and 14,348; C has 2,514 fewer cells than B and
  the better hold, B the better setup.
* Whether the route converges is not known: no route of these settings ran
  past its second iteration. The next route should be read at its fifth
  iteration against the table above.
* Open causes for the route: the hubs' multiplexer rows above lanes 3 to 4,
  and the station table's gated clock branches; B0 has not been run with
  these settings.

Times at 7 threads on this machine, for B: floorplan to placement 38
minutes, tree 25, the two global-route stages about 115.
