RTL changes after the freeze: register bus and assertions
=========================================================

The RTL was frozen at commit 90fc9a6. The changes below were made at commits
4198145 and ff88df9, each for a reason from a report of A0's first routed
database (flow of commit 1918da6, routed at 6a50bb6's route stage) or of the
first top sign-off run on it.

Register bus (commit 4198145)
-----------------------------

Reason: the route stage's report (``reports/5_route.txt``, global-route
parasitics on the routed database) and the final stage's (``reports/6_final.txt``,
extracted) gave::

    -137.7 u_bridge_core/lane_address[1]$_DFF_P_/QN register_bus[7].u_stage/lane_address[1]$_DFF_P_/D
    -107.3 u_bridge_core/lane_target[4]$_DFFE_PP_/QN u_bridge_core/response_data[53]$_SDFFCE_PP0P_/D

The first is the bridge's command bus into the register stage over lane 7,
about 800 um from the bridge in the leg, launched behind the bridge's clock
gate (931.0 ps at SS) and taken on branch 7 (776 ps); the data path is
720 ps of which eight BUFx12f repeaters take 90 to 108 ps each. The second is
the lane target's select in the bridge's answer mux, which the placer put
near the stages, so the select crosses the band and the answer comes back in
one cycle. A stage of relay registers would have needed a place of its own
in the band; the handshake of the register port already leaves time, so the
two paths were given two cycles instead:

- Command words: the bridge loads them on accepting an access (IDLE), then
  spends SETTLE and DECODE before it raises a lane's request; the stage takes
  the request a cycle later and the lane takes the words from the stage only
  with it. The words were already two cycles old when used; nothing in the
  RTL changed but an assertion, ``command_words_settled`` in the top, that
  they did not change in the two cycles before a request leaves the bridge.
- Answer: each register stage now holds its read data from its lane's
  acknowledge on (it passed it for one cycle before), and the bridge, on
  seeing the acknowledge of the lane in hand, waits one cycle in a new state
  COLLECT before it loads the answer. The assertion ``lane_answer_settled``
  in the bridge checks that the stages' read data and the lane target did
  not change in the cycle before the answer is taken. A lane access takes one
  cycle more than before.

``constraints/hte_func.sdc`` gives both a multicycle path of 2 for setup,
with the hold check left at the launching edge. The bench passes unchanged
(12 runs; throughput and latency figures unchanged: 1,200.5 Mframe/s,
17 cycles). ``make check-register-bus`` runs the bench's register run with
the assertions on; ``make check-faults`` plants a bridge that raises the
request a cycle early (``tests/register_bus/early_request.patch``) and a
stage that does not hold its read data (``unheld_read_data.patch``), and
the run stops on ``command_words_settled`` and on ``lane_answer_settled``
respectively::

    %Error: hte.sv:459: Assertion failed in hte_tb.dut.command_words_settled: 'assert' failed.
    %Error: hte_bridge_core.sv:143: Assertion failed in hte_tb.dut.u_bridge_core.lane_answer_settled: 'assert' failed.

Top synthesis went from 45,298 to 45,853 cells (the 512 read-data
registers with an enable).

Assertions wait for the first reset (commit ff88df9)
----------------------------------------------------

Reason: the first top sign-off run's gate-level simulation failed all 24 of
its runs at time 0::

    %Error: hte_lane_counter_queue.sv:46: Assertion failed in hte_tb.dut.u_u_lane7.u_context.u_counter.u_queue.no_overflow

The gate-level runs start from random states; the lanes are simulated from
their RTL there, and the lanes' two assertions (``no_overflow``,
``no_early_lookup``) were disabled only while the reset was high, so a random
queue state failed them before the first reset. Each assertion now also
waits for a flag that the first reset sets; the flag drives nothing and
synthesis removes it. The lane's netlist is not the same as before (19,510
cells against 19,933 for the unchanged RTL, which gives the recorded netlist
byte for byte), so the lane is rebuilt and signed off again from this commit.
