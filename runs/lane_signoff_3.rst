Lane signed off
===============

Run: ``signoff run signoff/hte_lane.toml -j 6 --out build/signoff/hte_lane-3``
on commit a7faa10, 2026-12-20, on the same GDS and database as runs
hte_lane-1 and hte_lane-2.

With the lane's figures recorded by hte_lane-2 and its pending rows removed,
the whole run passes::

   PASS  slack        36 of 36 items passed, 118 s
   PASS  crossings    6 of 6 items passed, 437 s
   PASS  coverage     3 of 3 items passed, 709 s
   PASS  gatesim      2 of 2 items passed, 793 s
   PASS  rtl          7 of 7 items passed, 928 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1125 s
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hte_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Two of the 15,937 compare points of ``rtl`` (``u_shifter.rotate[0]`` and
``u_shifter.rotate_low[0]``) rest on 20,000 random cycles rather than a
proof, as the tool notes. Figures that rest on the SRAM's typical-only
timing view are estimates. The lane's own project checks (scan shift,
utilisation, SLVT) are run by ``make checks`` and are not part of this run.
