A0: notch keep-out, lane-pin margins, clock and register swaps for hold
=======================================================================

A0 on the RTL of 1968a7c and the lane of ``top_route_12.rst``, taken again
from that record's detailed route (``5_3_droute.odb``) through the hold
ECO stage, the timing ECO stage, the final stage and the GDS, on the flow of
this record's commits (``make top-final``: the first form, with a full
route, at 12 threads for the hold ECO stage and 4 after it; the guided
route, which the flow now takes and the sign-off judged, at 10).

What ``top_route_13.rst`` left, and the causes read here
--------------------------------------------------------

The notch markers. The router's two markers sat on the notch's west edge,
where the die's outline gives the router an obstruction flush with the
edge (``obstruction M3 (108.000, 213.840) to (857.088, 311.040)`` in the
database; the floorplan's own obstruction is set back 0.2 um). The rows of
the leg end there in tap cells. Both markers are line ends of wires that
reach a via on a vertical track right at the edge: an M2 end 13 nm from the
edge (``net32177``, whose driver ``hold32177`` sits in the row under the
notch at x = 107.946 to 108.324 um), and an M4 end 61 nm from it, where the
technology LEF asks 72 nm beside a wide shape (``SPACINGTABLE ... WIDTH
0.025 0.072``). The notch's own pins on that edge are on M4 and M6
(x = 107.616 to 108.000 um); no supply wire runs on M3 or M5 within
0.12 um of the edge.

Flat timing. A probe of ``make check-flat-timing``'s sessions with full
paths (func at SS, func and shift at FF, the sign-off's SPEF of
``top_route_13.rst``) showed three causes:

- The SDC's port budgets count from the register nearest the mean clock
  arrival. The sign-off times each lane by its view, so the mean is over the
  top's registers; flat, it is over the lanes' registers too, and the flat
  session picked ``u_lane3/context_word1[54]`` (579.8 ps at FF). The port
  paths were then timed against another reference than the sign-off's.
- ``rst_n`` into ``u_lane0/u_reset_sync.stage1`` (-54.8 ps in shift mode at
  FF): the lane's constraints take ``rst_n`` as asynchronous, with
  ``set_false_path -hold`` from the port, and its view has no hold check
  there; flat, the top's shift SDC timed it.
- The lane's view gives each input pin one scalar setup and one scalar hold
  figure, computed at the sharp edges of the lane's own session. Flat, the
  top's long wires bring slow edges: ``u_lane7/hold7525/A`` (the lane's
  first cell behind ``in_data[48]``) saw 95.6 ps of slew at SS and took
  60.9 ps. Flat read ``u_lane7/input_data[48]`` at -33.6 ps where the view
  read +9.5 ps at the pin (43 ps apart); the ``eth_tready`` pins were 23 to
  25 ps apart in setup at SS (``u_lane5`` +6.3 against -17.5) and 11 ps in
  hold at FF (``u_lane1`` +8.0 against -2.8). A view of the routed lane
  written with 80 ps of input transition on the data pins and 38 ps on
  ``clk`` (a probe, not in the flow) moved the setup figures by 5.6 to
  17.2 ps and the hold figures by -0.6 to -17.4 ps.

With the first two mended in the check (below) and the same database, flat
timing read setup -33.6 ps at SS (31 endpoints, all lane pins' registers),
hold +20.5 ps at SS and -2.8 ps at FF (``u_lane1/u_output.show1``, from
``eth1_tready``).

Changes
-------

- ``flow/top/hold_eco.tcl``: obstructions 0.12 um wide on M3 and M5 along
  the notch's west edge before the route (``TOP_NOTCH_KEEPOUT_UM``,
  ``TOP_NOTCH_KEEPOUT_LAYERS``); the stage fails if a pin or a supply wire
  lies in one. The slew and capacitance margin of its repair went from 5% to
  20%.
- ``flow/top/eco.tcl``, functional round:

  - lane clocks: the cell that drives a lane's clock pin one threshold step
    slower where the lane's inputs are short of the lane margin, kept if the
    worst of the inputs' and the outputs' setup gains, the inputs' hold keeps
    the lane's hold target and the clock pin's slew at SS stays within 60 ps;
  - paths into lane pins repaired to a setup margin of 45 ps at SS and hold
    targets of 10 ps at SS and 15 ps at FF (``TOP_ECO_LANE_*``), the
    differences that flat timing showed;
  - where no cell of a short hold path can be slowed: the launch register one
    step slower, then the clock buffer of the capturing register one step
    faster, then that of the launch register one step slower, each kept if
    the endpoint gains and the setup and hold that it moves keep their
    targets;
  - each search's paths sorted by slack over every path group (unsorted, the
    first of a lane's input paths was ``rst_n``'s max-delay path at
    +330.7 ps), and each search's paths read in full before the next search
    (a second search freed them and the session stopped in
    ``sta::Properties::getProperty``).
- ``flow/top/final.tcl``: the SDC read after the extraction, as in the ECO
  stages.
- ``scripts/flat_timing.py``: a session of the top with the lanes' views
  first, which prints the registers that the SDC picks; the flat session
  reads the mode's SDC with those registers in place of ``at_mean_arrival``
  (written to the work folder), and applies the lane's own ``rst_n`` hold
  exception at each lane copy's pin.

Hold ECO stage (full route)
---------------------------

``reports/5_4_hold_round.txt``::

    before setup_ss_ps -122.8 hold_ff_ps -26.2 hold_ss_ps -17.4
    endpoints short of target: 942, ports left: 0
    cells_added 918
    after setup_ss_ps -84.4 hold_ff_ps -5.4 hold_ss_ps 23.0 (new nets unextracted)
    cells_added_or_resized 928
    notch keep-out on M3: (107.880, 213.840) to (108.000, 311.040) um
    notch keep-out on M5: (107.880, 213.840) to (108.000, 311.040) um
    nets routed again: 1714
    route: full
    nets without a wire: 0
    router_violations 0

The repair at 20% found 11 slew violations on the earlier route's
extraction and put in 10 buffers. The global route had no overflow (13.30%
of the tracks); the detailed route ended with no violation after 32 min
(5 h 16 min of CPU, peak 18.7 GB).

The new route moved hold: the timing ECO's shift round read -11.7 ps at FF
(the SDC read after the extraction), where ``top_route_13.rst`` read
-6.1 ps, at ``port[4].u_ingress/slot[3].data[98]/SI``, a scan path with no
cell between two registers of one gated slot clock, whose leaf
``clkbuf_4_9_0_...slot_clk`` took 45.8 ps at FF against 20.8 ps for the
launch register's leaf. The hubs' broadcast nets, at 205 ps of slew on the
earlier route's extraction, came out at 340 to 345 ps (``place26133``, a
BUFx5, 171 um of wire: 27.5 um on M2, 54.4 um on M3 for sinks 1.6 um
apart, 87.2 um on M4), so the 20% margin did not reach them.

Timing ECO stage
----------------

``reports/5_4_eco_round.txt`` (functional round)::

    before setup_ss_ps -84.7 hold_ff_ps -11.7 hold_ss_ps 8.2
    after setup swaps setup_ss_ps 4.6 hold_ff_ps -11.7 hold_ss_ps 8.2
    lane clock swaps: 4            (u_lane4 to u_lane7, BUFx6f_L to BUFx6f_R)
    setup path swaps: 16
    after setup path swaps setup_ss_ps 5.0 hold_ff_ps -11.7 hold_ss_ps 8.2
    hold swaps: 22
    hold register swaps: 21, hold clock swaps: 6
    left: port[4].u_ingress/slot[3].data[98]$_DFF_P_/SI ff short by 0.6 ps
    after hold swaps setup_ss_ps 3.2 hold_ff_ps 2.4 hold_ss_ps 20.0
    after slew swaps, pins over 310 ps: 10
    cells_swapped 547

Lanes 0 to 3 kept their clock drivers: a slower one took their inputs'
hold at FF under the lane target (``u_lane0`` 12.3 to 9.5 ps). The clock
pins' slew at SS went from 38 ps to 46 ps on lanes 4 to 7.

The final stage (its SDC now read after the extraction) read the same
figures: setup +3.2 ps at SS (``eth1_tready`` into ``u_lane1``), hold
+2.4 ps at FF, 9 slew violations (the eight hubs' ``_1520_/C2`` at 341 to
345 ps, ``place25412/A`` at 321.8 ps), 68,753 cells (5.4% SLVT).

Flat timing
-----------

``make check-flat-timing`` with the final stage's SPEF for the top (the
sign-off's of this database not yet written) and the lane's whole run's::

    flat timing: func  ss  setup WNS    -23.2 ps  TNS      -79.5 ps  hold    17.9 ps
    flat timing: func  ff  setup WNS    145.5 ps  TNS        0.0 ps  hold     2.4 ps
    flat timing: shift ss  setup WNS    546.5 ps  TNS        0.0 ps  hold    17.9 ps
    flat timing: shift ff  setup WNS    647.0 ps  TNS        0.0 ps  hold     2.4 ps

Hold is met flat in both modes. The setup misses are the output queues of
lanes 0 and 1 from ``eth0_tready`` and ``eth1_tready`` (``u_lane1/
u_output.count[1]`` -23.2 ps, ``u_lane0`` -21.4 ps), whose view slack is
the top's worst (+3.2 and +4.2 ps): there the lane's clock driver could not
be slowed, nor the input buffer sped up, without taking hold at FF under
the lane target, so the window at those pins is narrower than the
differences between flat and view.

The guided route
----------------

The full route's new global route is what moved the broadcast nets, so the
hold ECO stage got a third route mode, ``guided`` (now the flow's): the
global router follows the stage's edits from before the first one, so that
only the nets it touches get new guides, and then every wire is taken off
and the design routed in detail along the guides. It ran from the same
``5_3_droute.odb`` in a build folder of its own beside the first
(``make top-final TOP_DIR=build/hte_w THREADS=10``, the stamps' paths
rewritten to that folder), and was moved to ``build/hte`` for the sign-off.
Its stage report is the full route's but for ``route: guided``; the
detailed route took 37 min 33 s (5 h 25 min of CPU, peak 17.9 GB) with
violations by iteration 43,868, 9,570, 7,576, 460, 109, 70, 70, 3, 3, 2,
2, 0, and 1,321,316 um of wire; no marker.

Timing ECO on it (``reports/5_4_eco_round.txt``, functional round)::

    before setup_ss_ps -113.3 hold_ff_ps -5.9 hold_ss_ps 22.8
    after setup swaps setup_ss_ps 5.3 hold_ff_ps -5.9 hold_ss_ps 22.8
    lane clock swaps: 6            (u_lane2 to u_lane7)
    setup path swaps: 16
    hold swaps: 16
    hold register swaps: 0, hold clock swaps: 0
    left: u_lane1/eth_tready ff short by 5.2 ps     (+9.8 ps against the lane target of 15)
    left: u_lane0/eth_tready ff short by 3.2 ps
    after hold swaps setup_ss_ps 5.3 hold_ff_ps 3.8 hold_ss_ps 22.8
    slew swap: wire41570 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slew at place22448/A 360.1 to 332.7 ps
    cells_swapped 520

The final stage: setup +5.3 ps at SS, hold +3.8 ps at FF, one slew
violation (``place22448/A``, 332.7 ps, behind ``wire41570``, a BUFx2 that
the stage's own slew repair put in on the earlier route's extraction),
68,753 cells (5.4% SLVT). The hubs' broadcast nets are under the limit
again. Layout picture: ``top_final_8.png``.

Sign-off
--------

One whole run on this GDS, ``signoff run signoff/hte.toml --record -j 14``
(default ``--out``), from 06:50; its lines as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    6 of 6 items passed, 94 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 142 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 245 s
    PASS  crossings    9 of 9 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 600 s
    PASS  placement    4 of 4 items passed, 1529 s
    PASS  grid         7 of 7 items passed, 2044 s
    PASS  lvs          7 of 7 items passed, 2310 s
    PASS  drc          3 of 3 items passed, 2982 s
    PASS  macros       7 of 7 items passed, 2984 s
    OPEN  electrical   11 of 13 items passed, 3227 s
          fail slew/func/SS: 1 pins over; worst place22448/A 0.3327 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst place22448/A 0.3327 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 3227 s
    FAIL  slack        30 of 31 items passed, 3228 s
          fail pending/*: nothing fails under the pending row hte:slack: remove the row
    PASS  corners      11 of 11 items passed, 3228 s
    PASS  power        4 of 4 items passed, 5621 s

Setup and hold are met in both modes at every corner; the slack check's
one failing item is the stale ``hte:slack`` row, which has been removed.
From the run's ``timing/MODE/CORNER/sta.tsv``: setup +5.3 ps at SS
(``steer[5].u_allocator/select[4]`` into ``steer[5].u_hub/hub_data[27]``),
+111.6 ps at TT, +153.4 ps at FF; hold +23.4 ps at SS, +16.3 ps at TT,
+4.3 ps at FF (``wlan7_tuser[5]`` into ``port[7].u_ingress/lookup_row[9]``),
the same in shift mode. DRC and LVS pass on the new GDS.

The rest of the run (the routing check takes the die in 7 strips of
``drt::check_drc``, one at a time, 6 to 40 min each beside the other
checks)::

    PASS  clocks       16 of 16 items passed, 7066 s
    PASS  constrained  19 of 19 items passed, 7067 s
    PASS  exceptions   3 of 3 items passed, 7067 s
    PASS  sdc          21 of 21 items passed, 7068 s
    PASS  ir           2 of 2 items passed, 7751 s      (VDD 1.38%, VSS 1.42%)
    FAIL  routing      6 of 7 items passed, 8144 s
          fail pending/*: nothing fails under the pending row hte:routing: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    OPEN  faults       8 of 9 items passed, 73 s
          error flat_clock_too_fast: the command fails without the fault: make: *** [flow/checks.mk:117: check-flat-timing] Error 1
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row hte:record: remove the row
    figures: ... power_mw=245.52 period_ns=0.833 setup_slack_ns=0.005349 hold_slack_ns=0.004307 timed_endpoints=76357 ...
    SIGNOFF FAIL hte (not signed off): 26 passed; failed: routing, slack, record; open: electrical, faults; not applicable: frozen, antenna, rebuilt

The three failures are pending rows under which nothing failed any more:
the routing check passed with no marker, and the run wrote its figures to
runs/signoff.csv. The rows ``hte:slack``, ``hte:routing`` and
``hte:record`` have been removed; ``hte:electrical`` and ``hte:faults``
stay, with this run's figures. A run of the routing check alone beside it
(``--only routing -j 9``, its own ``--out``) took its strips one at a time
too and was stopped unfinished.

Own checks
----------

``make check-slvt check-cells check-channels check-scan-top`` passed: SLVT
8.4% in the lane and 5.4% in the top (limit 32%); 217,129 cells as placed
(8 x 20,351 + 54,321; 284,337 routed, 8 x 26,948 + 68,753); lane channels
10.368 um (limit 12 um); 36 chains flushed, 4,609 cycles, 0 wrong.

``make check-flat-timing`` with the whole run's SPEF::

    flat timing: func  ss  setup WNS    -16.7 ps  TNS      -32.5 ps  hold    15.7 ps
    flat timing: func  ff  setup WNS    139.7 ps  TNS        0.0 ps  hold    -0.6 ps
    flat timing: shift ss  setup WNS    547.9 ps  TNS        0.0 ps  hold    15.7 ps
    flat timing: shift ff  setup WNS    648.0 ps  TNS        0.0 ps  hold    -0.6 ps

The setup misses are three: ``u_lane1/u_output.count[1]`` -16.7 ps,
``u_lane0/u_output.count[1]`` -11.5 ps and ``u_lane1/u_output.count[0]``
-4.4 ps, all from ``eth1_tready`` and ``eth0_tready``; the hold miss is
``u_lane1/u_output.show1`` -0.6 ps from ``eth1_tready``. Every other lane
pin meets flat, lane 7's input registers among them (-33.6 ps before). On
this route the timing ECO left ``u_lane1/eth_tready`` at +9.8 ps of hold at
FF by the view, 5.2 ps short of the lane target, with no cell to slow
within the setup keep, and lanes 0 and 1 kept their clock drivers.
A check written here, seen to fail: ``scripts/flat_timing.py`` with a lane
view that does not exist prints ``flat timing: no lane view ... for ss``
and ``flat timing: FAIL``.

Next
----

- The lane's views: write each corner's view with the top's slews as input
  transitions (the slow view with the slow edges, the fast view with sharp
  data and the clock edge the top gives), and give the lane pins a slew
  limit in the views, so that the sign-off sees what flat timing sees; the
  top's flow then runs again from its first stage that reads the views.
- ``eth0_tready`` and ``eth1_tready``: the top's window is narrower than the
  lane's output queue needs once slow edges count; more of the port budget
  to the top, or the lane's queue register one gate nearer the pin.
- The one slew pin: the hold ECO stage's slew repair sizes its buffers on
  the earlier route's extraction (a BUFx2 for 192 um here); a margin on
  wire length, or a slew repair after the route with a route of its own.
- A whole sign-off run took 2 h 16 min at the top (-j 14), the routing
  check's strips last: start it as soon as the GDS is written.
