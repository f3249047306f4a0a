A0 on the RTL of 1968a7c routed, with the ECO stage
====================================================

Run C of ``top_route_8.rst`` (density 0.50, one site of padding around each
delay cell, hold margin 10 ps: the committed settings of fc35bc5) taken from
its ``5_2_repair.odb`` through the detailed route, the new ECO stage
(``5_4_eco``, commit aaa6997), fill, the final stage and the GDS, by ``make
top-droute THREADS=14`` and then ``make top-final THREADS=14``, on the lane
signed off in ``top_route_8.rst``. Layout picture: ``top_final_4.png``
(``reports/6_final.png`` of the final stage).

Detailed route
--------------

Violations after each iteration, from the first, against the two earlier
routes of A0 (``top_route_7.rst``: density 0.60 and hold margin 15 ps, at
12 threads; ff88df9: the RTL before the output queue, at 8 threads)::

    iteration            0      1      2     3     4    5    6    7   10   14   21   29
    top_route_7     57,374 16,266 15,291 4,071 2,868
    ff88df9         53,880 14,348 13,141 1,887   953                233
    this run        45,168  9,757  8,242   692   211  193  183  133   93   14    5    5

The first iteration gave the same count as run C at 6 threads. The route
ended at its 30th iteration with 5 violations, after 1 h 47 min at 14
threads (16 h 38 min of CPU, peak 15.0 GB), 1,322,025 um of wire and
1,012,264 vias. All 5 lie at the notch's routing obstruction at x = 108 um,
as in every earlier route of A0 (``top_route_6.rst``)::

    Metal Spacing          M2  (107.9870, 220.3920) - (108.0000, 220.4100)  net32849
    Metal Spacing          M4  (107.9390, 219.6960) - (108.0000, 219.7200)  port[4].u_ingress/_0961_
    Metal Spacing          M4  (108.0000, 213.8160) - (108.1730, 213.8400)  wlan0_tuser[3]
    Metal Spacing          M6  (107.9470, 213.7920) - (108.0000, 213.8400)  net28240
    Lef58CutSpacingTable   V3  (108.1440, 213.8160) - (108.1620, 213.8400)  wlan0_tuser[3]

The hub multiplexer rows and the station table's clock branches, where
the markers of run B's second iteration lay, left none at the end.

ECO stage
---------

``reports/5_4_eco_round.txt``, on the route's own extraction (both
corners read from one extraction, scan_en timed as an input as in every
repair stage), and the log of ``flow/scripts/eco_apply.py``::

    before setup_ss_ps -16.5 hold_ff_ps -29.0 hold_ss_ps -27.0
    cells_swapped 20
    after (swapped cells' nets estimated) setup_ss_ps 5.5 hold_ff_ps -29.0 hold_ss_ps -27.0
    after slew_violations 0 capacitance_violations 0
    eco_apply: 20 cells swapped, 69632 nets' wires unchanged, wrote build/hte/5_4_eco.odb

Setup on the extraction was -16.5 ps before the swaps, against -94.5 ps on
the route of ff88df9 (``top_route_6.rst``): the estimates' wire capacitance
scaled by 1.15 at SS, and the slew repair kept through setup repair, closed
most of the gap between the global route and the extraction. Twenty cells
(AO222x2, OR3x1 and INVx1 of the hubs and allocators, and the buffers of
their grant nets) swapped to the super-low threshold brought it to +5.5 ps.
The stage's worst hold, at FF, is ``wlan6_tuser[6]`` into
``port[6].u_ingress/lookup_row[5]``, -29.0 ps: the station input windows
again, which the swaps leave as they were.

The first pass of the stage (commit aaa6997) wrote the database of the
timing session itself. The sign-off's LVS of that pass (``--only
lvs,lock,levels``) found::

    FAIL  lvs          5 of 7 items passed, 1608 s
            fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 433.776 161.037 um, ...
            fail opens: 53 of 69634 nets open: head_user[2] (steer[0].u_hub/_1429_/C2 on M1 at 224.505 161.883 um does not reach port[0].u_ingress/_2864_/Y), ...

``head_user[2]`` had no ``ROUTED`` part in that ``6_final.def``: it is a
net of ``steer[6].u_hub/_1429_``, one of the swapped cells. In that session
the resizer has the global router update the nets of each changed cell,
which destroyed their wires; a trial on the lane showed every wire kept
with five swaps by ``replace_cell`` and changed after ``repair_timing``,
with the incremental route closed or not. The 13 wires that KLayout joined
when streaming that DEF ("Joining path ... because of short-edged begin or
end segments") gave the 11 missing pieces; the DEF of the corrected pass has
none. The stage now only chooses the swaps in that session and
``flow/scripts/eco_apply.py`` makes them on ``5_3_droute.odb`` in a
database of its own and compares every net's wire after writing (seen to
fail on a scratch run that destroys one wire before writing, on an unknown
master and on OAI22x1 against OAI21x1). The figures below are of the
corrected pass (commit 2bc4c45); the first pass's final stage read +7.0 ps
with the 53 nets unrouted.

Before the ECO stage existed, a trial on the lane's route
(``build/hte_lane/5_1_droute.odb``, one thread) repaired hold to a 40 ps
margin with 286 delay cells (388 cells in all), legalised the new cells
alone (largest move 9.1 um), destroyed the wires of the 772 nets they
touched, ran an incremental global route and the detailed router: its
first iteration read 320,967 violations at 30% and 714,801 at 80%, as the
top's trial of ``top_probe_6.rst`` did, and was stopped. The stage on the
same database swapped 26 cells (setup at SS +6.0 to +18.2 ps, hold at SS
+20.7 to +12.9 ps); with its undo condition forced true it restored
+6.0 ps.

Final stage
-----------

``reports/6_final.txt`` (OpenRCX extraction, read for each corner; the
stage's own figures, not sign-off's)::

    wns_ps 5.5
    tns_ps 0.0
    worst_hold_ps -29.0
    slew_violations 0
    capacitance_violations 0
    cells 66151
    cells_lvt 30219 45.7%
    cells_rvt 32458 49.1%
    cells_slvt 3474 5.3%
    ss_wns_ps 5.5
    ss_worst_hold_ps -27.0
    ff_wns_ps 167.4
    ff_worst_hold_ps -29.0

The worst setup paths are the allocators' grants into the hubs
(``steer[6]`` ``select[7]`` to ``hub_data[105]``, +5.5 ps) and the station
lookup (``port[3].u_ingress`` ``lookup_column[7]`` to ``next_start[1]``,
+7.0 ps). The GDS (``6_final.gds``, 209 cells, the lane's GDS merged) was
streamed by KLayout from the DEF.

The project's own checks
------------------------

On ``6_final.odb`` of both levels (``make check-slvt check-cells
check-channels check-netlists check-scan-lane check-scan-top``)::

    slvt share: hte_lane 8.4%, hte 5.3% SLVT, at most 32% at each level
    cells: routed, for information: lane 26948, top 66151, all 8 x 26948 + 66151 = 281735
    cells: lane 20351, top 54321, all 8 x 20351 + 54321 = 217129 (about 233000 asked, 93.2%)
    lane channels: 8 lanes, channels 10.368 to 10.368 um (widest u_lane6 to u_lane7), limit 12 um
    scan hte_lane: 4 chains, lengths 1281 to 1282, 5127 own scan flops, 1350 cycles shifted, 0 chains wrong
    scan hte: 36 chains, lengths 150 to 4509, 13677 own scan flops, 4609 cycles shifted, 0 chains wrong

each PASS.

Sign-off
--------

``signoff run signoff/hte.toml --only GROUP --out build/signoff/hte_GROUP``
for the groups timing (-j 4), layout (-j 4), logic (-j 2), gatesim (-j 2)
and lvs, lock and levels (-j 2), side by side on the corrected pass. DRC,
which takes about 3 hours at the top, was not run; bench, coverage and
mutants are the CI's and were not run here. Results::

    PASS  lock         2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  lvs          7 of 7 items passed, 1415 s
    PASS  gatesim      24 of 24 items passed, 519 s
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  crossings    9 of 10 items passed
            fail pending/*: nothing fails under the pending row hte:crossings: remove the row
    PASS  placement    4 of 4 items passed, 640 s
    PASS  grid         7 of 7 items passed, 1172 s
    PASS  macros       7 of 7 items passed, 1579 s
    PASS  power        4 of 4 items passed, 1983 s
    PASS  ir           2 of 2 items passed, 3863 s
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row hte:electrical: remove the row
    PASS  corners      11 of 11 items passed
    OPEN  slack        24 of 30 items passed
            fail hold/func/SS: -0.03063 ns (at least 0), wlan6_tuser[6] to port[6].u_ingress/lookup_row[7]$_SDFF_PP0_/D; 14 of 29496 endpoints miss
            fail hold/func/TT: -0.036274 ns (at least 0), wlan6_tuser[6] to port[6].u_ingress/lookup_row[5]$_SDFF_PP0_/D; 24 of 29496 endpoints miss
            fail hold/func/FF: -0.040273 ns (at least 0), wlan6_tuser[6] to port[6].u_ingress/lookup_row[5]$_SDFF_PP0_/D; 353 of 29496 endpoints miss, by 1.812 ns in all
            fail hold/shift/SS: -0.03063 ns ..., 14 of 43519 endpoints miss
            fail hold/shift/TT: -0.036274 ns ..., 25 of 43519 endpoints miss
            fail hold/shift/FF: -0.040273 ns ..., 354 of 43519 endpoints miss, by 1.815 ns in all

The layout group's routing check ended after 6,236 s::

    OPEN  routing      5 of 9 items passed, 6236 s
            fail rules/Lef58CutSpacingTable/V3: 1 ...
            fail rules/Metal_Spacing/M2: 1 ... net32849 and obstruction ...
            fail rules/Metal_Spacing/M4: 2 ...
            fail rules/Metal_Spacing/M6: 1 ... net28240 and obstruction ...
    figures: die_area_um2=2.6659e+05 core_area_um2=2.6659e+05 cell_area_um2=10819 wire_length_um=1.322e+06 power_mw=244.89

the router's 5 markers at the notch's obstruction and nothing else. While
it ran, the reports of its tiles 17 and 21 held 58 and 24 markers on
``u_station_table`` nets (x = 10 to 50 um, y = 180 to 220 um), which are
not among its results. The timing group's clocks, sdc, constrained and
exceptions checks had not finished 85 minutes into the run, when this
record was written.

The drop solver's logs (``ir/VDD.log``, ``ir/VSS.log``): worst drop 1.38%
on VDD and 1.42% on VSS, against the top's 2.0% share. The slack check is open: each of its misses stands under the pending row
``hte:slack`` (its text, printed after each line, is left out here). The
crossings and electrical checks pass on this database; their pending rows
are removed. Setup in the timing group's reports, worst over all paths:
+5.5 ps at SS, +108.4 ps at TT and +157.9 ps at FF in the functional mode
(``steer[6].u_allocator/select[7]`` into ``steer[6].u_hub/hub_data[105]``
at SS, as in the flow), +548.9 ps and +614.3 ps at SS and TT in shift
mode. The worst hold at FF::

    clock clk, reference register port[3].u_ingress/beat_data[27]   0.6035 ns (early)
    wlan6_tuser[6] -> hold33584 (BUFx4) -> input1221 (BUFx4, 13 loads) -> AND4x1
    data arrival at port[6].u_ingress/lookup_row[5]/D                0.6648 ns
    capture clock at lookup_row[5]/CLK                               0.6894 ns (late)
    uncertainty 8.0 ps, hold time 5.7 ps, required                   0.7031 ns
    slack                                                           -38.3 ps (first pass), -40.3 ps (corrected pass)

The two clock paths share the trunk down to ``clk_trunk_2_0``; the rest is
the early and late derates and the lookup registers' branch, which carries
four BUFx2 of padding towards the lanes' arrival.

Flat timing
-----------

``make check-flat-timing`` with the timing group's SPEF of the top
(``CHECKS_TOP_SPEF_SS``, ``_FF`` set to ``build/signoff/hte_timing/parasitics``)
and the lane's sign-off SPEF for each of its 8 copies, 3 threads, 16
minutes::

    flat timing: func  ss  setup WNS    -45.7 ps  TNS     -134.1 ps  hold   -30.9 ps  parasitics top+lanes
    flat timing: func  ff  setup WNS    148.3 ps  TNS        0.0 ps  hold   -43.1 ps  parasitics top+lanes
    flat timing: shift ss  setup WNS    548.9 ps  TNS        0.0 ps  hold   -41.9 ps  parasitics top+lanes
    flat timing: shift ff  setup WNS    647.5 ps  TNS        0.0 ps  hold   -47.6 ps  parasitics top+lanes
    flat timing: FAIL

The setup misses end at ``u_lane7/input_data[52]`` (-45.7 ps),
``input_keep[3]`` (-32.0 ps), ``input_data[84]`` (-25.4 ps),
``input_keep[12]`` and ``input_data[2]``: inside lane 7, where the top timed
against the lane's view reads +5.5 ps at worst, so the view is optimistic
for these input pins by up to 51 ps. Hold at SS misses inside the lanes at
``u_output.show1`` (-30.9 ps in lane 2, from ``ethL_tready``), at FF at the
station windows (-43.1 ps), and in shift mode at FF at ``rst_n`` into
``u_lane0/u_reset_sync.stage1`` (-47.6 ps; the sign-off takes that input
as a listed crossing) and the station windows.
