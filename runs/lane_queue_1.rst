Lane with the two-entry output queue
====================================

Cause
-----

On the top's global route the ``ethL_tready`` inputs missed setup by 22 to
51 ps (A0 and B0, ``top_tree_4.rst``). Inside the lane, ``eth_tready`` went
into the enables of the output stage's two clock gates, which the lane met
at its budget of 480 ps with 38.8 ps to spare (sign-off run of
``lane_signoff_5.rst``)::

    slack max setup 0.038791 u_output.u_skid_gate.u_icg/ENA eth_tready
    slack max setup 0.063834 u_output.u_out_gate.u_icg/ENA eth_tready

The top has 35 ps of port buffer and wire on this path, but the 5% derates
on its clock paths, with no common-path credit between the reference
register (930.9 ps at SS, late) and the lane's clock pin (580.6 ps, early),
take about 100 ps of the 60 ps that the two budgets left it
(``top_probe_6.rst``).

Fix
---

The output stage is a two-entry queue (``rtl/lane/hte_lane_output.sv``):
``eth_tready`` reaches only its count, read pointer and two entry-select
registers, the entries load through clock gates whose enables come from
registers, and each ``eth`` output is one AND-OR gate from the selects and
the entries. The lane's budgets are 600 ps for ``eth_tready`` and 500 ps for
the outputs (Lane port budgets in the specification). The bench passes
unchanged (1,200.5 Mframe/s, 16 of 16 top runs). In the lane draw the
mutants are caught 29 of 30 and 19 of 20 in control logic; the new survivor,
``advance`` stuck at 1 in ``move[1]`` of the window, lets a beat step into
an empty window position during a stall and can only bring a frame out one
cycle sooner after a stall, which the interface leaves free (traced port by
port in the mixed and errors runs, beats and order unchanged).

Runs
----

Each a whole lane flow to the final stage with ``LANE_DIR`` of its own, at
4 threads; figures from ``reports/6_final.txt`` (extracted) and
``reports/5_route.txt`` (the route's estimate).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Route estimate
     - Extracted setup
     - Extracted hold (FF)
     - Cells
   * - lane sign-off 5
     - old output stage, 480 ps
     - 
     - +27.7 ps
     - +5.3 ps
     - 25,064
   * - 1
     - queue, 560 ps and 520 ps, hold margin 10 ps
     - 
     - -6.6 ps (``show1`` to ``eth_tuser[8]``)
     - +2.2 ps
     - 25,624
   * - 2
     - 600 ps and 500 ps, hold margin 25 ps
     - global route overflowed (179), stopped
     - 
     - 
     - 31,312 after the tree
   * - 3
     - hold margin 15 ps
     - +2.9 ps
     - -6.6 ps (read pointer to ``u_parser.head``)
     - +9.7 ps
     - 26,835
   * - 4
     - setup margin 10 ps
     - +8.2 ps
     - -13.6 ps (same paths)
     - +9.0 ps
     - 26,884
   * - 5
     - estimates' wire capacitance x 1.15
     - +1.8 ps
     - +9.3 ps (``eth_tready`` to ``show1``)
     - +3.5 ps
     - 26,872
   * - 6
     - the scale at SS alone, hold repaired at TT and FF
     - +4.5 ps
     - +6.0 ps (``eth_tready`` to ``count[1]``)
     - +5.5 ps (TT +16.7 ps)
     - 26,948

The outputs met their 500 ps budget from run 3 on. Runs 3 and 4 then
missed on the buffer's read pointer and its fanout tree of 66, 111 and 49
loads into the parser's head registers (a BUFx3 at 244.8 ps into 38.8 fF),
which the extraction read 10 to 22 ps slower than the route's estimate, as
on the top's long nets (``top_route_6.rst``). With the estimates' wire
capacitance scaled by 1.15 (run 5, ``build/hte_lane`` of commit b54129a)
the extracted setup is +9.3 ps, the ready input now worst, the outputs at
+16.5 ps, and hold +3.5 ps at FF, 9.1% SLVT. No sign-off run of it has been
made. Its hold is below the 12 ps by which flat timing read the old lanes'
hold worse than their views.

Sign-off
--------

``signoff run signoff/hte_lane.toml -j 3`` on run 5 (``build/hte_lane`` of
b54129a): SIGNOFF FAIL, 26 checks passed, slack and record failed::

    FAIL  slack        32 of 36 items passed, 632 s
        fail hold/func/TT: -0.002558 ns (at least 0), eth_tready to u_output.count[1]$_SDFF_PP0_/D; 1 of 10591 endpoints miss
        fail hold/func/FF: -0.001358 ns (at least 0), eth_tready to u_output.count[1]$_SDFF_PP0_/D; 1 of 10591 endpoints miss
    PASS  drc          3 of 3 items passed, 1121 s
    PASS  mutants      2 of 2 items passed, 1218 s
    FAIL  record       13 of 17 items passed, 0 s

Setup +7.4 ps at SS (+5.43 ns in shift), IR drop 0.210%, 51.5% utilisation
of the core, port skew 32.8 ps, coverage 99.5% of lines and 98.3% of
branches, DRC on 36 of 154 windows and LVS clean. The record check compares
with the recorded run of the old RTL. Hold misses on the one input that now
reaches registers one gate from its pin: the flow repairs hold at FF alone,
on an estimate whose wire capacitance is scaled for both corners, and the
sign-off's TT corner, with its longer clock path and so a larger share lost
to the derates, is the worse. The scale is to apply to the slow corner only,
with hold repaired at TT as well, in the next run.

Run 6
-----

The flow now scales the wire capacitance at the slow corner alone and
repairs hold at TT as well as FF (a27b054). ``signoff run
signoff/hte_lane.toml -j 6 --record`` on ``build/hte_lane`` of that
commit::

    PASS  slack        36 of 36 items passed, 118 s
    PASS  drc          3 of 3 items passed, 683 s
    PASS  mutants      2 of 2 items passed, 742 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hte_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane sign-off 5 (old output stage)
     - Run 5
     - Run 6
   * - setup at SS
     - +27.7 ps
     - +7.4 ps
     - +9.2 ps
   * - hold (worst corner)
     - +5.3 ps
     - -2.6 ps (TT)
     - +5.5 ps (FF)
   * - scan shift setup
     - +5.14 ns
     - +5.43 ns
     - +5.40 ns
   * - IR drop
     - 0.167%
     - 0.210%
     - 0.210%
   * - port skew
     - 
     - 32.8 ps
     - 27.9 ps
   * - cells as placed
     - 25,064
     - 26,872
     - 26,948

Mutants 29 of 30 and 19 of 20 in control logic, coverage 99.5% of lines
and 98.3% of branches, DRC on 36 of 154 windows and LVS clean, 25.8 mW.
