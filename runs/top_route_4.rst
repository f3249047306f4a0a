A0's first routed database, GDS and sign-off run
================================================

Database: A0 by the flow of commits 1918da6 (through the clock tree and the
global route) and 6a50bb6 (route stage), on the RTL of 90fc9a6 and the lane of
run hte_lane; detailed routing ran to the router's own end at 10 threads.
The route stage's fill and report, cut short then, were run again from its
routed database (``5_2_droute.odb``, now ``5_3_droute.odb``) by the split
route stage of commit b9ce3ab, whose detailed-route commands are those that
made it; ``make top-final REV=A0 THREADS=6`` then wrote the final database,
netlist, SPEF, the layout picture ``top_final_1.png`` and the GDS.

Detailed route
--------------

61 iterations in 2 h 36 min (49,154 violations after the first, 716 after
the fourth, 3 to 9 from the thirteenth). Left: 3 metal-spacing markers on M2
at x = 107.99 um, against the lane row's obstruction edge::

    violation type: Metal Spacing
        bbox = (107.9870, 264.2040) - (108.0000, 264.2220) on Layer M2

1,277,070 um of wire (M2 323,960, M3 247,787, M4 393,929, M5 74,724, M6
226,565, M7 10,103) and 966,172 vias; 2,351,338 filler cells.

Final stage (``reports/6_final.txt``, extracted)
------------------------------------------------

::

    wns_ps -173.8
    tns_ps -12486.4
    worst_hold_ps -16.7
    cells 58683
      -173.8 wlan5_tuser[0] port[5].u_ingress/lookup_column[14]$_SDFF_PN0_/D
      -107.3 u_bridge_core/lane_target[4]$_DFFE_PP_/QN u_bridge_core/response_data[53]$_SDFFCE_PP0P_/D

The extracted clock tree is slower than its estimates: the top's registers at
903.5 ps at SS against 774.5 ps after the tree, the lanes' at 883.6 ps
(-19.9 ps against the top's).

Sign-off run
------------

``signoff run signoff/hte.toml -j 8 --out build/signoff/hte`` on commit
b9ce3ab, 2026-12-20. Passed: lock, size, design, bench, coverage, mutants,
equiv, rtl, structure, grid, macros, lvs (metal and vias traced to the cells'
pins; the kit has no LVS deck), parasitics, corners, power, placement and
drc (the deck on 551 of the die's 2,752 windows; 470,823 markers in the 17
rules that stock blocks break too). Those checks failed only on their
pending rows, which described a top with no routed database. Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause, and what has changed since
   * - slack
     - setup func SS -173.6 ps, 446 of 29,586 endpoints, -12.48 ns in all
       (``wlan5_tuser[0]`` into ``port[5].u_ingress``); hold func FF
       -16.7 ps on 97 endpoints (ingress beat to slot registers); hold in
       shift mode -705.5 ps at SS from ``scan_en`` to ``u_station_table``
     - hold buffers on the ``wlanP_tuser`` inputs (now hold repair keeps
       30 ps of setup slack, and the tree balances gated and ungated
       registers); the register bus (now two cycles each way, RTL of
       4198145); the shift SDC timed the ``reg_clk`` copy of ``scan_en``
       against ``clk``'s registers (fixed at 92eee45)
   * - electrical
     - 434 pins over the 320 ps slew limit at SS, up to 597 ps on
       ``register_bus[7].u_stage/lane_write_data[27]``; the 36 scan inputs
       drive logic with no buffer
     - the global-route estimate is well below the extracted wire; slew is
       now repaired to 60% of the limit there, and the scan inputs get
       buffers (commit bacc2a7)
   * - gatesim
     - all 24 runs stopped at time 0 on ``no_overflow`` in the lanes
     - the lanes' assertions now wait for the first reset (RTL of ff88df9)
   * - crossings
     - 148 crossings of the register port with no entry; ``rst_n`` reaches
       the lanes' pins
     - entries added at 8e088a4

   * - routing
     - the router's 3 metal-spacing markers on M2 at x = 107.99 um
     - not repaired yet
   * - faults
     - the planted faults of the cell check and of flat timing: the command
       fails without the fault
     - the cell check took LANES from the routed counts (fixed: it reads the
       placed databases); flat timing fails while the top misses timing
   * - record
     - runs/signoff.csv has no row for hte
     - a run worth recording comes with the top's first passing timing

The run ended ``SIGNOFF FAIL hte (not signed off): 10 passed``, the other
failures being the pending rows with nothing under them. Its figures:
58,683 cells as placed, 9,973.3 um2 of cells, 1,277,071 um of wire, 240.4 mW
(lanes at 25.83 mW each from their own run), static drop VDD 1.50% and
VSS 1.27% at 630 feed points, clock latency 903.5 ps, skew 149.6 ps and port
skew 86.9 ps at SS; coverage 98.7% and 97.6%; mutants 29 of 30 and 20 of 20
(the survivor is the checksum unit's reset constant, which every frame's
start overwrites).

Flat timing (``scripts/flat_timing.py`` with the ordering fix of commit
0fe7c29, both levels' final netlists, the top's sign-off SPEF and the lane
flow's SPEF read with ``-path`` for each of the 8 copies)::

    flat timing: func  ss  setup WNS   -163.7 ps  TNS   -15652.0 ps  hold    -2.5 ps  parasitics top+lanes
    flat timing: func  ff  setup WNS     68.7 ps  TNS        0.0 ps  hold   -28.9 ps  parasitics top+lanes
    flat timing: shift ss  setup WNS    510.6 ps  TNS        0.0 ps  hold  -704.0 ps  parasitics top+lanes
    flat timing: shift ff  setup WNS    634.5 ps  TNS        0.0 ps  hold  -520.7 ps  parasitics top+lanes

The flat hold at FF is worst inside the lanes (``u_lane3/u_output.skid_valid``,
from ``eth3_tready``, -28.9 ps), 12 ps worse than the lane's view gives at
the top. The first run of the check, with the SDC read before the SPEF, put
the port budgets on an ideal clock and read -938.9 ps; that ordering is
fixed. A missing SPEF now fails the check once both levels are routed, which
it did when given the old file name::

    flat timing: no parasitics build/signoff/hte/parasitics/slow.spef for top:ss
    flat timing: FAIL

The project's other checks on this database (``make checks``): scan shift
through every chain at both levels (36 top chains of 150 to 4,509 flops,
0 wrong), four-state reset, SLVT (lane 8.7%, top 4.7%), lane utilisation
(45.98%) and channels (10.8 um) passed. The cell check failed when it took
LANES from the routed counts (8 x 25,158 + 58,683 = 259,947, against which 7
lanes would be nearest); the plan sets LANES from the cells as placed, which
give 8 x 20,215 + 51,987 = 213,707 and 8, so the check now reads the placed
databases for the rule and prints the routed total beside it.
