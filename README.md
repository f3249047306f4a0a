# hte: receive header translation engine

`hte` translates 802.11 data frames from the receive reorder engine into
Ethernet II frames for the packet fabric. Eight 128-bit AXI4-Stream input
ports feed an 8x8 steering crossbar with a round-robin allocator per lane,
and each of eight lanes parses the 802.11 header, reads the station's context
from SRAM, builds the Ethernet header with an optional 802.1Q tag, realigns
the payload, checks the IPv4 header, sums the L4 payload and updates the
station's counters. A register port on its own 250 MHz clock reaches the
station-to-lane table, the contexts and the counters. The block is built in
ASAP7 at 1.2 GHz as two levels: the lane partition `hte_lane`, hardened once
and placed eight times, and the top `hte` on an L-shaped outline.

![the block, placed: the L outline with the reorder engine's notch in the northeast, the eight lanes along the south edge](runs/top_place.png)

The design is **not signed off**. A0 on the current RTL (1968a7c) was
taken again from its detailed route through the hold ECO stage, the timing
ECO stage and the final stage to GDS (runs/top_route_14.rst, flow of
0d82e7b). The hold ECO stage now keeps the router's vias off the notch's
west edge and routes the design in detail along the earlier global route's
guides for every net that it does not touch (no marker, where each earlier
route left 2 to 6 at that edge; a new global route of every net had put the
hubs' broadcast nets at 344 ps of slew). The timing ECO stage now swaps the
lanes' clock drivers one threshold step slower where the lanes' inputs are
short, holds paths into lane pins to the margins that flat timing calls for,
and mends hold where no cell of a path can be slowed by the launch register
and the clock buffers of the two registers. The whole sign-off run, with
`--record`, on that GDS (its figures in runs/signoff.csv): setup and
hold met in both modes at every corner (+5.3 ps at SS, +4.3 ps at FF);
DRC, LVS, routing (no marker), clocks, the SDC, constraint and exception
checks, placement, grid, macros, power (245.5 mW), IR drop (VDD 1.38%,
VSS 1.42%), parasitics, corners, levels, gate-level simulation,
equivalence, the RTL match, structure, size, crossings, design, bench,
coverage, mutants and goals passing; the electrical check open with one
pin over the 320 ps slew limit (332.7 ps at SS, behind a BUFx2 that the
hold ECO stage's own slew repair put in); 8 of the 9 planted faults caught,
the ninth waiting on flat timing. Its verdict was SIGNOFF FAIL only because
three pending rows (slack, routing, record) no longer applied; they have
been removed, which leaves the electrical and faults rows open. Flat timing reads
-16.7 ps of setup and -0.6 ps of hold, only behind `eth0_tready` and
`eth1_tready`, where the lane's views read 11 to 43 ps better than flat
timing. The rebuilt lane passed its whole run (SIGNOFF PASS). Every open
item is listed in `signoff/pending` with its figure.

The route before (runs/top_route_13.rst, flow of 94d7fae) had setup
-0.17 ps at one endpoint and hold +2.3 ps at FF at sign-off, 9 slew pins at
up to 354.3 ps and 2 router markers at the notch's edge.

The route before that (runs/top_route_12.rst, flow of 709aaa1) had setup +1.0 ps
at SS and hold -6.0 ps at FF at 15 endpoints at sign-off, and 6 slew pins at
336 ps.

The earlier route of the same RTL (runs/top_route_9.rst, flow of 2bc4c45)
was taken through the sign-off checks by group: setup met in both modes at
every corner (+5.5 ps at SS), hold -40.3 ps at FF at the station inputs'
windows, and LVS, placement, grid, macros, power, IR drop, electrical,
parasitics, corners, gate-level simulation, equivalence, the RTL match,
structure, size and crossings passing.

Earlier tops: A0 on the RTL of 90fc9a6 was taken through the sign-off
command (runs/top_route_4.rst), and A0 on the RTL of ff88df9 was routed by
the flow of bacc2a7 with setup -94.5 ps at SS, extracted
(runs/top_route_6.rst). On the current RTL the placement was spread
(density 0.50 in place of 0.60) and the delay cells padded, after a
detailed route at 0.60 converged too slowly (runs/top_route_7.rst,
runs/top_route_8.rst).

The RTL was frozen at commit 90fc9a6 and has changed since, each time for a
reason from a report of a routed top: at 4198145 (the register bus takes
two cycles each way, with the assertions that its multicycle paths rest on)
and ff88df9 (the RTL assertions wait for the first reset), recorded in
runs/rtl_register_bus.rst, and at 1968a7c (the lane's output stage is a
two-entry queue whose registers alone take `eth_tready`, so that the lane
can give the top more of the `ethL_tready` budget), recorded in
runs/top_probe_6.rst and runs/lane_queue_1.rst. The RTL is frozen at
1968a7c: later changes need a reason from a report, a review finding or a
failing test, and are recorded in runs/.

The lane partition `hte_lane` is signed off on that RTL (SIGNOFF PASS,
runs/lane_queue_1.rst, flow of a27b054, figures in runs/signoff.csv), and
again, with the same slack, after a rebuild from the committed files on a
new build machine (runs/top_route_8.rst).

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, lane | 0.833 ns | setup WNS +9.2 ps, routed, SIGNOFF PASS | runs/lane_queue_1.rst run 6, a27b054 (RTL of 1968a7c) |
| core clock at SS, top | 0.833 ns | current RTL: A0 of the guided hold ECO route and the lane-pin margins, setup met in both modes at every corner at sign-off, +5.3 ps at SS (whole run with --record); flat timing -16.7 ps at lanes 0 and 1's output queues from eth0_tready and eth1_tready; the route before, -0.17 ps at one endpoint; first routed A0 (90fc9a6) -173.6 ps at sign-off; not signed off | runs/top_route_14.rst, 0d82e7b; runs/top_route_13.rst, 94d7fae; runs/top_route_4.rst |
| hold at FF, top | 0 | current RTL: A0 of the guided hold ECO route, met in both modes at every corner at sign-off, +4.3 ps at FF, +16.3 ps at TT, +23.4 ps at SS (918 delay cells, 520 threshold swaps); flat timing -0.6 ps at FF at u_lane1/u_output.show1 from eth1_tready; the route before, +2.3 ps at FF; first routed A0 -16.7 ps at sign-off | runs/top_route_14.rst, 0d82e7b; runs/top_route_13.rst, 94d7fae; runs/top_route_4.rst |
| hold, lane | 0 | +5.5 ps at FF, +7.4 ps at TT | runs/lane_queue_1.rst run 6 |
| scan shift, lane | 10 ns | setup WNS +5.40 ns | runs/lane_queue_1.rst run 6 |
| throughput | 900 Mframe/s, 149.5 per lane | 1,200.5 Mframe/s, 8 lanes | bench run workload, 0985a32 |
| latency, no contention | 18 cycles | 17 cycles | bench run latency, 0985a32 |
| uniform stations (information) | none | 770.9 Mframe/s | bench run uniform, 0985a32 |
| SLVT share, each level | 32% | lane 8.4%, top 5.4%, both routed (current RTL) | make check-slvt, runs/top_route_14.rst |
| plain channels between lanes | 12 um | 10.4 um (A0 routed, current RTL) | make check-channels, runs/top_route_14.rst |
| lane utilisation at placement start | 46% | 45.91% | make checks, lane of ff88df9 |
| static IR drop, lane share | 1.0% | 0.210% | runs/lane_queue_1.rst run 6 |
| DRC and LVS, lane | no marker beyond a stock block's | pass (DRC on 36 of 154 windows) | runs/lane_queue_1.rst run 6 |
| DRC and LVS, top | no marker beyond a stock block's | current RTL: DRC pass and LVS pass in the whole run on the GDS of runs/top_route_14.rst; the route before, DRC pass on 551 of 2,752 windows (471,927 markers in the 16 rules that stock blocks break too) | runs/top_route_14.rst, 0d82e7b; runs/top_route_13.rst, 94d7fae |
| static IR drop, top share | 2.0% | current RTL, A0 routed: VDD 1.38%, VSS 1.42% at sign-off (whole run); first routed A0: VDD 1.50%, VSS 1.27% | runs/top_route_14.rst; runs/top_route_13.rst; runs/top_route_4.rst |
| cells as placed, about 233,000 | information | 217,129: 8 x 20,351 (lane) + 54,321 (top), current RTL at density 0.50; routed: 8 x 26,948 + 68,753 = 284,337 | make check-cells, runs/top_route_14.rst |
| mutants, top draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | CI bench, 0985a32 |
| mutants, lane draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | runs/lane_queue_1.rst |
| coverage | 90% lines and branches | 98.7%, 97.6% (top); 99.5%, 98.3% (lane) | CI bench, 0985a32; runs/lane_queue_1.rst |

Figures that rest on the SRAM's typical-only timing view are estimates.

## Known weaknesses

- The reference model accepts either runt value for a frame that is not a
  data frame and is between 24 bytes and its parsed header length, and for a
  mesh frame with AE = 11; the interface fixes the rule, the bench does not.
- The bench takes a lane as quiet 32 cycles after the fabric's ready rises
  before it holds consecutive output frames 8 cycles apart; the interface
  bounds no such time.
- Mutants that change nothing at the ports survive: the bridge's command
  load stuck at 1 and the counter's write-back of an unchanged word (top
  draw, seed 2), an extra context-word SRAM read (lane draw), and, in the top
  draw of the frozen RTL, bit 0 of the checksum unit's payload sum reset to 1,
  which every frame's start clears before it is read (29 of 30 caught).
- In the lane draw of the RTL of 1968a7c, `advance` stuck at 1 in the
  window's `move[1]` survives: a beat steps into an empty window position
  during a stall, so a frame can leave one cycle sooner after a stall, with
  the same beats in the same order, which the interface leaves free. The
  lane's mutant runs use the workload run alone, which has no back-pressure,
  so a lane mutant that acts only in a stall is judged there without one.
- The lane's worst setup and hold paths now start at `eth_tready` (+6.0 ps
  setup into the queue's count, extracted by the flow), which reaches the
  output queue's registers one gate from the pin. Both levels scale the wire
  capacitance of their estimates at the slow corner alone, since the lane's
  hold missed at TT and FF when the fast corner was scaled as well
  (runs/lane_queue_1.rst).
- The transit registers of lanes 5 to 7 are placed near the hubs rather than
  over their lanes, so the wire to those lanes' input registers is long; the
  placer pulls them there because the hubs sit next to the ingress ports.
- Every port path of the top loses about 100 ps at SS and 60 ps at FF to
  the 5% derates on its clock paths, which the reference register and the
  capturing register or lane pin share without common-path credit
  (runs/top_probe_6.rst). With the lane taking 600 ps of the `ethL_tready`
  budget, those pins had 110 to 123 ps of setup after the tree of A0 on the
  current RTL and missed hold at FF by 20 to 28 ps, since the lane's view
  asks 111 ps of hold there; `repair_timing` puts no buffer in front of a
  lane pin, so the flow puts one delay cell there, chosen on placement
  estimates, which left -5.7 to -9.3 ps of setup on the global route
  (runs/top_route_7.rst). The input windows of `wlanP_tuser` (predecoded at
  the ingress register, so that each bit reaches 16 lookup registers through
  a decoder) missed hold by up to 32.1 ps at FF on that global route, and no
  hold round closes them; registering the station raw and decoding it after
  would widen the window, at the cost of the table lookup's cycle. Hold
  repair puts about 1,300 delay cells on input port nets, between the port
  and its BUFx4, most of them along the notch's edges; one such cell drove a
  27 fF wire at 635 ps of slew (-210.5 ps of setup) until the second round
  resized around it.
- The global route's parasitic estimate is below the extraction on long
  nets: setup went from -136.5 to -173.8 ps on A0's first route, from -22.8
  to -86.9 ps on the second and from -23.7 to -94.5 ps on the third, despite
  slew repair to 60% of the limit (runs/top_route_6.rst). The estimates now
  scale wire capacitance by 1.15 at SS, which the lane met (+9.3 ps
  extracted); no top has been extracted with it.
  Earlier trials of cells added after the detailed route lost the other
  nets' wires (runs/top_probe_6.rst; on the lane, 772 rerouted nets gave
  714,801 violations at 80% of the first iteration); their order of steps
  is not recorded in full. A probe on the routed lane with the global
  router following the edits from before the first one kept every other
  wire and ended with no violation (runs/lane_eco_probe.rst), but the same
  on A0 lost them again (over 4.7 million violations in the first
  iteration, then checkConnectivity errors on 10,981 nets that ended the
  session; runs/top_route_12.rst). The hold ECO stage (`top-hold`,
  flow/top/hold_eco.tcl) therefore sizes its delay cells on the route's own
  extraction and then routes the whole design again in detail, along the
  earlier global route's guides for every net that it does not touch
  (`TOP_HOLD_ECO_ROUTE = guided`; 38 min at 10 threads on A0); a new global
  route of every net (`full`) had put the hubs' broadcast nets on M2 and M3
  detours, from 205 to 344 ps of slew (runs/top_route_14.rst). The
  timing ECO stage after it (`top-eco`, flow/top/eco.tcl) mends setup,
  hold and slew on the extraction by threshold swaps alone, which keep
  every wire, in a shift round and a functional round, and also swaps the
  lanes' clock drivers and, for hold, launch registers and the clock
  buffers of registers (runs/top_route_14.rst); it cannot mend a long
  net's slew, nor a path whose cells are all of the fastest flavour
  already (runs/top_route_13.rst), and the hold ECO stage's own slew
  repair sizes its buffers on the earlier route's extraction (a BUFx2 over
  192 um at 332.7 ps on runs/top_route_14.rst). The swaps are made by flow/scripts/eco_apply.py in
  a database of its own, which checks every net's wire after writing, since
  the resizer's own session destroyed the wires of the swapped cells' nets
  (runs/top_route_9.rst).
- The repair stage's estimates put the lanes' clock pins earlier against the
  mean register arrival than the route does. At FF on A0 of the flow of
  8555f7b the placement estimate had `u_lane2/clk` 89.7 ps before the
  inputs' reference register and the extraction 65.0 ps, so hold at
  `u_lane2/eth_tready` read -9.4 ps on the placement estimate, and at least
  +10 ps on the global route's, which chose the stage's cells, against
  -38.4 ps at sign-off (runs/top_route_11.rst). The hold ECO stage mends
  these pins.
- Every stage before the hold ECO reads the SDC before any parasitics, so
  its port budgets count from a reference register picked on clock
  latencies without wires: the final stage of runs/top_route_13.rst, which
  read it so too, read -11.2 ps of setup at `u_lane7/eth_tready` where the
  timing ECO, which reads the SDC after the extraction, read -0.4 ps and
  the sign-off -0.17 ps. The two ECO stages and now the final stage read it
  after the extraction. They load both corners, whose pick of the
  reference register differed from a single corner's by 0.3 ps at FF in a
  probe (runs/top_route_13.rst).
- Every A0 route up to runs/top_route_13.rst left 2 to 6 metal-spacing
  markers at the notch's west edge at x = 108 um, where the die's outline
  gives the router an obstruction flush with the edge: line ends of wires
  that reach a via on a vertical track right at the edge. The hold ECO
  stage now puts obstructions 0.12 um wide on M3 and M5 along that edge
  before its route, and the route of runs/top_route_14.rst had no marker;
  the notch's south-facing edge has no such keep-out, and no marker was
  seen there.
- The lane's view gives each input pin one scalar setup and one scalar hold
  figure, computed at the sharp edges of the lane's own session, where the
  top's long wires bring slow edges: flat timing read the lanes' input
  registers up to 43 ps worse in setup at SS and 11 ps worse in hold at FF
  than the views at their pins (runs/top_route_14.rst). The timing ECO
  stage holds paths into lane pins to margins of 45 ps of setup and 15 ps
  of hold at FF, which closes flat timing at every lane pin but
  `eth0_tready` and `eth1_tready`, whose windows at the top are narrower
  than those differences. Views written with the top's slews as input
  transitions, and a limit on the slew at the lane pins, are not made.
- In the GDS, drawn metal crosses a lane's edge and reaches the top's own
  M4 pins only through the pin shapes, which the platform's layer map
  streams on the pin datatype (251). The lanes' M5 wires end at
  y = 143.592 um and the top's begin at 143.613 um. A probe with the kit's
  deck on clips of the GDS of runs/top_route_10.rst, reading datatype 0
  alone, found 2,432 M5.S.2 markers along the lanes' top edges and 114
  M4.W.5 markers at the top's pins, and none once the pin shapes of the top
  cell were copied to datatype 0. The sign-off reads pin shapes as metal
  and does not see these gaps. A chip-level deck that reads drawing
  datatypes alone would. The top's GDS stage now copies the top cell's pin
  shapes to datatype 0 (flow/scripts/pins_to_drawing.py). The sign-off's
  DRC passed on a GDS made so (runs/top_route_13.rst); the probe on clips
  read at datatype 0 alone has not been run again.
- B0's detailed route on the RTL of ff88df9 converged far more slowly than
  A0's (1,566 violations after 11 iterations against 233) and was stopped
  in its 12th; its band is shown for global routing only. On the current
  RTL B0 reached its first global-route stage with no overflow (13.32% of
  the tracks) at setup -191.2 ps (runs/top_route_7.rst). A0's detailed
  route on the current RTL (hold margin 15 ps, 7,679 delay cells) converged
  slowly too: 1,905 violations after 11 iterations, 292 after 17 and 1,970
  after the 18th, where it was stopped (runs/top_route_7.rst). The crowding
  of its placement after hold repair is the cause that the flow now acts on
  (density 0.50, padded delay cells; runs/top_route_8.rst); with these
  settings A0's route left 692 violations after its 4th iteration and 5 at
  its 30th (runs/top_route_9.rst). B0 has not been run with these settings.
- The station inputs' windows at the ingress registers: with the placement
  at density 0.50 and hold repaired to 15 ps, hold at `wlan5_tuser[2]` was
  -43.0 ps at FF and -53.0 ps at SS on the global route, where the
  capturing flop's clock arrives 69.6 ps after the input's reference flop
  at the derates, with -0.5 ps of setup on the same inputs' lookup
  registers (runs/top_route_8.rst, run B).
- The reg_clk scan chain ends on whichever flop the placement puts last.
  `scan_out[3]` is now timed against reg_clk in the functional SDC and the
  static crossing entry that named a flop is gone; the crossing check has
  not been run on a netlist since.
- The register bus's two-cycle paths rest on two assertions that every bench
  run checks (`command_words_settled`, `lane_answer_settled`); no formal
  proof was run.
- In the flat timing of A0's first route, hold at FF inside the lanes from
  the `ethL_tready` inputs is 12 ps worse than the lane's view gives at the
  top (-28.9 against -16.7 ps).
- The drop solver draws each lane's current at the middle of its M5 supply
  pins, so the M6 pair that the grid runs across the lanes' middle serves the
  model more than the silicon.

## Building and testing

    make ci          # the CI test: bench, coverage and mutants, the lane through global placement, early sign-off
    make lane-final  # the lane to GDS (lane-abstract writes its views)
    make top-final   # the top to GDS through top-place, top-cts, top-grt, top-droute, top-hold, top-eco and top-route (REV=B0 for the B0 outline)
    make top-grt-probe PROBE_INPUT=5_cts.odb PROBE_ADJUSTMENT="M2-M7 0.15"   # a global route that writes nothing back
    make top-query QUERY=script.tcl QUERY_INPUT=5_cts.odb                     # an own script on a stage's database
    make signoff     # every level to GDS, the sign-off command on each, the project's own checks
    make handoff     # GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of one revision (REV=A0 or B0)
    make checks      # the project's own checks on what is built, the register bus's assertions among them
    make check-faults # each of them on a planted bad input, where it must fail

The test command is `make ci`, which `.ci/run` calls. `build/` holds every
result and is rebuilt from the committed files.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD
and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
its Python module, Python 3 with docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `tb/` | the self-checking testbench and the SRAM model |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, scan and four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing and stream stages |
| `pins/` | pin order of the input edges, outputs and west edge |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
