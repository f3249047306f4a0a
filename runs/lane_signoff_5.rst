Lane rebuilt on the RTL of commit ff88df9
=========================================

Run: ``make lane-abstract THREADS=8`` and ``make lane-final THREADS=4`` on
commit ff88df9 (RTL changes recorded in rtl_register_bus.rst), then
``signoff run signoff/hte_lane.toml -j 4 --record --out
build/signoff/hte_lane``, 2026-12-20. The only change to the lane's RTL is
that its two assertions wait for the first reset; synthesis removes them
and their flag, and still gave another netlist: 19,510 cells against
19,933.

::

   PASS  slack        36 of 36 items passed, 610 s
   PASS  gatesim      2 of 2 items passed, 664 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1109 s
           note: survivor 110 (control): rtl/lane/hte_lane_context.sv:188: u_context.word0_access stuck at 1 in 'context_waiting && word0_access', in the logic of u_context.word0_enable
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hte_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - hte_lane-3 (RTL of 90fc9a6)
     - this run (RTL of ff88df9)
   * - cells after synthesis
     - 19,933
     - 19,510
   * - cells as placed
     - 25,158
     - 25,064
   * - die
     - 13,317.5 um2
     - 13,257.8 um2 (95.904 x 138.24 um)
   * - setup WNS func SS
     - +9.2 ps
     - +27.7 ps
   * - hold func FF
     - +5.2 ps
     - +5.3 ps
   * - clock latency SS, skew, port skew
     - not recorded here
     - 254.7 ps, 38.7 ps, 23.1 ps
   * - power (workload), static drop
     - 25.9 mW, 0.21%
     - 25.8 mW, 0.167%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (95%)
   * - coverage, lines and branches
     - 99.5%, 98.3%
     - 99.5%, 98.4%

The lane's worst setup paths are now from the synchronised reset to the
``eth_tuser`` outputs (+31.3 ps in the flow's final report). The smaller
outline moves every lane in the top's floorplan, so the top was placed again
from its floorplan on these views.
