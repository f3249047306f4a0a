Lane sign-off run with the extended bench
=========================================

Run: ``signoff run signoff/hte_lane.toml -j 6 --record --out
build/signoff/hte_lane-2`` on commit bf38abb, 2026-12-20, on the same GDS
and database as run hte_lane-1.

The bench's workload run now exercises every lane with untranslatable
frames, source gaps, back-pressure, counter reads and a reset under
back-pressure, and the crossing of ``rst_n`` has its shift-mode entry.
Every check passed but ``record``, which found the pending row
``hte_lane:record`` with nothing failing under it, because this run wrote
the lane's figures to ``runs/signoff.csv``. The row has been removed::

   PASS  crossings    6 of 6 items passed, 196 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  mutants      2 of 2 items passed, 1167 s
           note: survivor 110 (control): rtl/lane/hte_lane_context.sv:178: u_context.word0_access stuck at 1 in 'context_waiting && word0_access', in the logic of u_context.word0_enable
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row hte_lane:record: remove the row
   SIGNOFF FAIL hte_lane (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - hte_lane-1
     - hte_lane-2
   * - crossings
     - rst_n unlisted in shift
     - pass
   * - mutants, all and control
     - 25 of 30, 13 of 20
     - 30 of 30, 19 of 20
   * - setup WNS func SS, hold func FF
     - +9.2 ps, +5.2 ps
     - +9.2 ps, +5.2 ps
   * - power (workload)
     - 25.4 mW
     - 25.9 mW

The surviving mutant only adds SRAM reads of context word 0 while a
register request waits; the word is loaded from the SRAM only the cycle
after a lookup or a word-0 read, whose read already takes the same
address, so no output changes.
