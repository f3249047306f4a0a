Lane to GDS and its first sign-off run
======================================

Run: ``make lane-final lane-abstract`` (THREADS=8), then
``signoff run signoff/hte_lane.toml -j 8 --out build/signoff/hte_lane-1``, on
commit 4990722's flow and the RTL of commit 5f8ae9f, 2026-12-20.

.. image:: lane_final.png

The lane was taken from its placed database through the clock tree, routing
and fill to GDS. The tree is built of BUFx12 with clock wires estimated as
M5, and the SRAM clock pins hang on the register tree. After the tree the
SDC is read again, so that the port budgets count from the tree's mean
arrival, and setup and hold are repaired. Global routing had no overflow at
23% usage, and detailed routing ended with no violation after 5 iterations.

Lines from the run::

   PASS  slack        36 of 36 items passed, 143 s
   PASS  lvs          7 of 7 items passed, 212 s
   FAIL  crossings    4 of 5 items passed, 238 s
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage1 (clk).
   PASS  routing      6 of 6 items passed, 414 s
   PASS  gatesim      2 of 2 items passed, 639 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (4_place)
     - Routed (hte_lane-1)
   * - setup WNS, func SS
     - +1.1 ps
     - +9.2 ps
   * - hold, func FF
     - not repaired
     - +5.2 ps
   * - setup WNS, shift SS
     - +5.2 ns
     - +5.36 ns
   * - cells
     - 20,215
     - 25,158
   * - utilisation (cells and SRAMs over the core)
     - 46.9%
     - 50.7%
   * - clock latency at SS, skew, slew at TT
     - ideal
     - 257 ps, 35 ps, 33 ps
   * - static IR drop
     - not run
     - 0.21% (1.5 mV at 25.4 mW)
   * - DRC markers beyond a stock block's
     - not run
     - 0

The worst setup paths run from ``eth_tready`` into the output stage's clock
gate enables (+10.5 ps) and from the synchronised reset to the gated
``eth_*`` outputs (+24 ps). The clock tree and hold repair added 3,800 hold
buffers and 1,047 tree cells, which is most of the growth from 20,215 to
25,158 cells.

Three checks failed. The crossing of ``rst_n`` had an entry for the
functional mode only, and the shift mode now has its own. The lane's own
mutant draw caught 25 of 30 and 13 of 20 in control logic (bars 26 and 14);
the bench has since been extended. ``record`` failed because
``runs/signoff.csv`` had no row for the lane yet.
