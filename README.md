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

The design is **not signed off**. The lane partition `hte_lane` is signed
off on the current RTL (SIGNOFF PASS, runs/lane_signoff_5.rst, commit
34574bc). The top `hte` has been taken once to GDS and through the sign-off
command (A0 on the RTL of 90fc9a6, runs/top_route_4.rst): setup missed by
173.6 ps at SS and hold by 16.7 ps at FF, with slew, scan-input buffer,
crossing and gate-level-simulation failures, and DRC, LVS, IR, power,
equivalence and the rest passing. The RTL changes, the constraints and the
flow changes those findings called for are in, and the top on them has been
built through global routing (A0: setup -22.8 ps, hold -2.8 ps, no
overflow; runs/top_tree_4.rst) and, by the flow of commit 9c1f715, through
detailed routing and extraction (setup -86.9 ps, hold -11.6 ps, 2 router
markers; runs/top_route_5.rst), with no GDS or sign-off run of it. Every open
item of the top is listed in `signoff/pending` with its figure.

The RTL was frozen at commit 90fc9a6. It has changed since at commits
4198145 (the register bus takes two cycles each way, with the assertions
that its multicycle paths rest on) and ff88df9 (the RTL assertions wait for
the first reset), each for a reason from a report of the first routed top
(runs/rtl_register_bus.rst). The RTL is frozen at ff88df9: later changes
need a reason from a report, a review finding or a failing test, and are
recorded in runs/.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, lane | 0.833 ns | setup WNS +27.7 ps, routed, SIGNOFF PASS | lane sign-off 5, 34574bc (RTL of ff88df9) |
| core clock at SS, top | 0.833 ns | current RTL: A0 -86.9 ps routed and extracted (flow of 9c1f715; -22.8 ps on its global route), -23.8 ps on the global route (flow of bacc2a7); B0 -50.6 ps on the global route (bacc2a7); first routed A0 (RTL of 90fc9a6): -173.6 ps at sign-off; not signed off | runs/top_route_5.rst, runs/top_tree_4.rst; runs/top_route_4.rst, b9ce3ab |
| hold at FF, top | 0 | current RTL: -11.6 ps routed (9c1f715), -32.2 ps on the global route (bacc2a7), B0 -5.5 ps on the global route; first routed A0: -16.7 ps at sign-off | as above |
| hold at FF, lane | 0 | +5.3 ps | lane sign-off 5 |
| scan shift, lane | 10 ns | setup WNS +5.14 ns | lane sign-off 5 |
| throughput | 900 Mframe/s, 149.5 per lane | 1,200.5 Mframe/s, 8 lanes | bench run workload, 0985a32 |
| latency, no contention | 18 cycles | 17 cycles | bench run latency, 0985a32 |
| uniform stations (information) | none | 770.9 Mframe/s | bench run uniform, 0985a32 |
| SLVT share, each level | 32% | lane 7.6% routed, top 3.5% on the global route | lane sign-off 5; top flow of bacc2a7 |
| plain channels between lanes | 12 um | 10.8 um (first routed A0) | make checks on runs/top_route_4.rst's database |
| lane utilisation at placement start | 46% | 45.91% | make checks, lane of ff88df9 |
| static IR drop, lane share | 1.0% | 0.167% | lane sign-off 5 |
| DRC and LVS, lane | no marker beyond a stock block's | pass | lane sign-off 5 |
| DRC and LVS, top | no marker beyond a stock block's | pass on the first routed A0 (DRC on 551 of 2,752 windows) | runs/top_route_4.rst |
| static IR drop, top share | 2.0% | VDD 1.50%, VSS 1.27% at sign-off of the first routed A0 | runs/top_route_4.rst |
| cells as placed, about 233,000 | information | 211,866: 8 x 19,922 (lane) + 52,490 (top); routed, first A0: 259,947 | make checks; runs/top_route_4.rst |
| mutants, top draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | CI bench, 0985a32 |
| mutants, lane draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | lane sign-off 5 |
| coverage | 90% lines and branches | 98.7%, 97.6% (top); 99.5%, 98.4% (lane) | CI bench, 0985a32; lane sign-off 5 |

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
- The lane's worst setup paths run from the synchronised reset to the
  `eth_tuser` outputs (+31.3 ps in the flow's final report of the lane of
  runs/lane_signoff_5.rst).
- The transit registers of lanes 5 to 7 are placed near the hubs rather than
  over their lanes, so the wire to those lanes' input registers is long; the
  placer pulls them there because the hubs sit next to the ingress ports.
- The `ethL_tready` inputs have 60 ps in the top between the block's budget
  and the lane's, which the 5% derates on the top's clock tree, not shared by
  the reference register and the lane's pin, overrun. With the faster lane of
  the current RTL they are the top's worst setup paths on the global route
  (-22.8 ps, runs/top_tree_4.rst).
- The global route's parasitic estimate is well below the extraction in the
  top: on A0's first route the clock tree went from 774.5 ps to 903.5 ps, setup
  from -136.5 to -173.8 ps and 434 pins over the slew limit
  (runs/top_route_4.rst); on the route of the flow of 9c1f715 setup went from
  -22.8 to -86.9 ps, now on the allocator-to-hub and hub-to-lane paths
  (runs/top_route_5.rst). Slew is now repaired to 60% of the limit on the
  global route; a setup margin there, or an estimate scaled to the
  extraction, has not been tried.
- Both A0 routes left 2 or 3 metal-spacing markers where wires pass the
  notch's routing obstruction at x = 108 um, which no stage repairs yet.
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
    make top-final   # the top to GDS through top-place, top-cts, top-grt, top-droute and top-route (REV=B0 for the B0 outline)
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
