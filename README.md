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
off (SIGNOFF PASS, run hte_lane-3 in runs/, and again as run hte_lane after a
rebuild from the committed files). The top has its own clock trunk and goes
through global routing (`make top-grt`, no overflow in A0 and B0); detailed
routing and GDS (`make top-final`) have not finished a run yet, so no sign-off
run of the top exists, and its open items are listed in `signoff/pending`
with their figures.

The RTL is frozen at commit 90fc9a6. Later RTL changes need a reason from a
report, a review finding or a failing test, and are recorded in runs/.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, lane | 0.833 ns | setup WNS +9.2 ps, routed, SIGNOFF PASS | hte_lane-3, a7faa10; hte_lane, 1918da6 |
| core clock at SS, top | 0.833 ns | A0 setup WNS +2.4 ps placed, -48.3 ps after the clock tree, -136.5 ps on the global route (B0 -51.8 ps after the tree); not signed off | A0 route, 1918da6 (runs/top_cts_3.rst, runs/top_route_3.rst) |
| hold at FF, top | 0 | A0 -5.3 ps, B0 -6.9 ps after the clock tree; A0 -2.1 ps on the global route | top CTS and A0 route, 1918da6 |
| hold at FF, lane | 0 | +5.2 ps | hte_lane-3 |
| scan shift, lane | 10 ns | setup WNS +5.36 ns | hte_lane-3 |
| throughput | 900 Mframe/s, 149.5 per lane | 1,200.5 Mframe/s, 8 lanes | bench run workload, 240a5bf |
| latency, no contention | 18 cycles | 17 cycles | bench run latency, 240a5bf |
| uniform stations (information) | none | 770.9 Mframe/s | bench run uniform, 240a5bf |
| SLVT share, each level | 32% | lane 8.7% routed, top 4.7% on the global route | hte_lane, A0 route at 1918da6 |
| plain channels between lanes | 12 um | 10.8 um | make checks |
| lane utilisation at placement start | 46% | 45.98% | make checks |
| static IR drop, lane share | 1.0% | 0.21% | hte_lane-1 |
| DRC and LVS, lane | no marker beyond a stock block's | pass | hte_lane-3 |
| static IR drop, top share | 2.0% | 1.32% VDD, 1.31% VSS, estimated on the placed top (not a sign-off figure) | flow/top/power.tcl, 7024daf |
| cells as placed, about 233,000 | information | 213,707: 8 x 20,215 (lane) + 51,987 (top) | lane placement; A0 placement at 1918da6 |
| mutants, top draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor is unobservable) | CI bench, 90fc9a6 |
| mutants, lane draw | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | bf38abb |
| coverage | 90% lines and branches | 98.7%, 97.6% (top); 99.5%, 98.3% (lane) | CI bench, 90fc9a6 and dd0693d |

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
- The lane's worst setup paths run from `eth_tready` into the output
  stage's clock-gate enables (+10.5 ps) and from the synchronised reset to
  the gated `eth_*` outputs (+24 ps), in run hte_lane-3.
- The transit registers of lanes 5 to 7 are placed near the hubs rather than
  over their lanes, so the wire to those lanes' input registers is long; the
  placer pulls them there because the hubs sit next to the ingress ports.
- The `ethL_tready` inputs have 60 ps in the top between the block's budget
  and the lane's. The port buffer now sits under its lane, and the miss
  remains (A0 -45.2 ps after the tree, about -77 ps on the global route):
  the 5% derates on the top's clock tree, which the reference register and
  the lane's pin do not share, take more than the 60 ps (runs/top_cts_3.rst).
- The bridge's command bus reaches the register stage over lane 7 in one
  cycle across about 800 um, against the plan's 350 um a cycle (A0 -136.5 ps
  on the global route); the fix is a further stage in the RTL
  (runs/top_route_3.rst).
- Hold repair puts its buffers on the `wlanP_tuser` inputs ahead of the
  ingress registers, which then miss setup (A0 -133.6 ps on the global
  route).
- The drop solver draws each lane's current at the middle of its M5 supply
  pins, so the M6 pair that the grid runs across the lanes' middle serves the
  model more than the silicon.

## Building and testing

    make ci          # the CI test: bench, coverage and mutants, the lane through global placement, early sign-off
    make lane-final  # the lane to GDS (lane-abstract writes its views)
    make top-final   # the top to GDS through top-place, top-cts, top-grt and top-route (REV=B0 for the B0 outline)
    make top-grt-probe PROBE_INPUT=5_cts.odb PROBE_ADJUSTMENT="M2-M7 0.15"   # a global route that writes nothing back
    make top-query QUERY=script.tcl QUERY_INPUT=5_cts.odb                     # an own script on a stage's database
    make signoff     # every level to GDS, the sign-off command on each, the project's own checks
    make handoff     # GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of one revision (REV=A0 or B0)
    make checks      # the project's own checks on what is built
    make check-faults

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
