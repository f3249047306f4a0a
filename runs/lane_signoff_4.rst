Lane rebuilt from the committed files
=====================================

The build folder was empty, so the lane was rebuilt from synthesis with
``make lane-abstract`` and ``make lane-final`` (flow of commit bdaaaf5, 8
threads, then 4 for the GDS), and its views were written one corner a
session. Run: ``signoff run signoff/hte_lane.toml -j 4 --out
build/signoff/hte_lane`` (run hte_lane)::

   PASS  routing      6 of 6 items passed, 495 s
   PASS  slack        36 of 36 items passed, 506 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hte_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures are those of run hte_lane-3: setup +9.2 ps at SS, hold +5.2 ps at
FF, 25,158 cells as placed and routed, 0 router violations, static drop
0.21%, 25.8 mW at TT. The flow's own report of the final database
(``reports/6_final.txt``) reads +10.5 ps and +5.2 ps.
