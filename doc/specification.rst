Specification
=============

The header translation engine (``hte``) receives 802.11 data frames from the
receive reorder engine on eight AXI4-Stream ports, translates each header to
Ethernet II and passes the frames to the packet fabric on one port per lane.
Top logic steers each whole frame through an 8x8 crossbar to the lane that
owns the frame's station. Each lane parses the 802.11 header, reads the
station's context, builds the Ethernet header with an optional 802.1Q tag,
strips the 802.11 header and realigns the payload, checks the IPv4 header
checksum, sums the L4 payload and updates the station's counters. A register
port on its own clock reaches the station-to-lane table, the contexts and the
counters.

Everything seen at the ports and registers is given in the Interface document,
which this document does not repeat. The block is built in ASAP7 and closes at
1.2 GHz at the slow corner.

Frame rate
----------

A minimum-size 100GbE frame occupies 64 bytes on the wire plus 20 bytes of
preamble and inter-frame gap, which is 84 bytes or 672 bits. At 100 Gb/s it
lasts 6.72 ns, so one port carries at most 148.8 Mframe/s. The design takes
150 Mframe/s as the rate of one port. A lane spends 8 cycles on each frame,
which gives a clock of 8 x 150 MHz = 1.2 GHz, a period of 0.833 ns. Eight
lanes carry 8 x 150 = 1,200 Mframe/s. Six lanes, the smallest accepted count,
would carry 900 Mframe/s.

Number of lanes
~~~~~~~~~~~~~~~

``LANES`` is 8. The count is the one whose placed total, ``LANES`` times the
cells of a lane plus the cells of the top, comes nearest 233,000 cells. The
first placement of each level (run first placement, both levels) gave these
counts, without taps, fill and decap and with the lanes counted as macros at
the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesised
     - Placed
   * - ``hte_lane``
     - 19,933
     - 20,215
   * - ``hte`` (own logic, globally placed and stitched, before repair)
     - 36,984
     - 44,575

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Total as placed
     - Distance from 233,000
   * - 6
     - 6 x 20,215 + 44,575 = 165,865
     - 67,135
   * - 7
     - 7 x 20,215 + 44,575 = 186,080
     - 46,920
   * - 8
     - 8 x 20,215 + 44,575 = 206,295
     - 26,705

Eight lanes come nearest. The output ports and SRAMs follow the lane count, so
the block has eight output ports and 32 SRAMs. Later stages change the counts.
After its clock tree and routing (run hte_lane-1) the lane has 25,158 cells,
of which 3,800 are hold buffers and 1,047 are tree cells. The top after
timing repair (run top-place) has 44,884.

Levels
------

The design has two levels. ``hte_lane`` is one lane, hardened once and placed
eight times as ``u_lane0`` to ``u_lane7``. ``hte`` is the top. It contains the
ingress logic, the steering crossbar, the register bridge and the lanes as hard
macros. Revision A0 is ``hte`` as first signed off. Revision B0 is the same top
on a smaller outline with the A0 lane unchanged (see `Revision B0`_).

Lane boundary
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - raw reset pin of the ``clk`` domain, synchronised inside the lane
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, wired to the test enables of the clock gates
   * - ``scan_in``
     - in
     - 4
     - chain inputs, unused in RTL because the flow stitches the chains
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied to 0 in RTL
   * - ``in_valid``
     - in
     - 1
     - a beat from the top's transit register, at most one per cycle
   * - ``in_data``
     - in
     - 128
     - beat bytes, byte 0 in bits 7:0
   * - ``in_keep``
     - in
     - 16
     - ``tkeep`` as received
   * - ``in_user``
     - in
     - 16
     - ``wlanP_tuser`` of the frame's first beat (station in 7:0, flags in
       15:8), repeated on each beat of the frame
   * - ``in_last``
     - in
     - 1
     - last beat of the frame
   * - ``credit``
     - out
     - 1
     - registered, one pulse for each beat that leaves the input buffer
   * - ``ready``
     - out
     - 1
     - registered, 0 during reset and 1 once the 256-cycle SRAM clear after
       it is done
   * - ``reg_req``
     - in
     - 1
     - one-cycle pulse that starts a register access to this lane
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, valid with ``reg_req``
   * - ``reg_addr``
     - in
     - 10
     - bit 9 selects counters (1) or context (0), bits 8:1 the station and
       bit 0 the word, valid with ``reg_req``
   * - ``reg_wdata``
     - in
     - 64
     - write data, valid with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - registered one-cycle pulse that ends the access
   * - ``reg_rdata``
     - out
     - 64
     - read data, valid with ``reg_ack`` and 0 for a write
   * - ``eth_tdata``
     - out
     - 128
     - drives ``ethL_tdata``
   * - ``eth_tkeep``
     - out
     - 16
     - drives ``ethL_tkeep``
   * - ``eth_tuser``
     - out
     - 40
     - drives ``ethL_tuser``
   * - ``eth_tlast``
     - out
     - 1
     - drives ``ethL_tlast``
   * - ``eth_tvalid``
     - out
     - 1
     - drives ``ethL_tvalid``
   * - ``eth_tready``
     - in
     - 1
     - from ``ethL_tready``

Every lane input goes straight into a flop (the lane input register, the input
register of the register slave, or the output queue's count, read pointer and
entry selects for ``eth_tready``). Each lane output comes straight from a
flop, except that the ``eth`` outputs are one gate from their flops: the
output queue's entry named by a registered select, gated by the lane's
synchronised reset. The lane's port budgets (see `Lane port budgets`_) rest
on this rule.

The top sends a lane at most one register request at a time and waits for its
``reg_ack``. It sends none while the lane's ``ready`` is 0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - ``clk``
     - 0.833 ns (1.2 GHz)
     - 10 ns (100 MHz)
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

Both clocks carry 25 ps of setup uncertainty and 8 ps of hold uncertainty.
Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast corners.

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held at 0 by
case analysis. In ``shift`` the tester drives both clock pins at 100 MHz, and
``scan_en`` is a timed input, so that its paths to the scan enables and to the
test enables of the clock gates are timed.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain, which is the top's ``clk`` logic, the
``clk`` side of the register bridge and every lane. ``reg_rst_n`` resets the
``reg_clk`` side of the bridge. What each reset does at the ports is given in
the Interface document, section Reset.

Each reset pin enters through ``hte_reset_sync``, two flops without an
asynchronous reset that synchronise assertion and release alike. The top has
one synchroniser for each domain, and each lane has its own for ``rst_n``.
All other registers take a synchronous reset from their domain's synchroniser.
Assertion is synchronised too because an asynchronous edge would change
``wlanP_tready`` and the clock-gate enables between clock edges, inside a
neighbour's input window, while the other registers need a clock edge to
reset anyway.

The synchronised reset gates the ``tready`` and ``tvalid`` outputs, so that no
transfer is taken or offered at the first edge of a reset. The clock-gate
wrapper ORs the synchronised reset into its enable, so that the reset reaches
registers whose gate is closed.

In the top, each unit (every ingress port, hub and allocator, the station
table and the ``clk`` side of the bridge) takes its reset from a flop of its
own one cycle after the synchroniser. The synchroniser then drives a few dozen
loads instead of every register and clock gate across the 850 um of the band,
a path that missed by 286 ps at SS after the first clock tree. Only the
``wlanP_tready`` gates read the synchroniser directly. A unit that runs one
cycle into a reset changes nothing that the reset does not clear, and one that
leaves reset a cycle late is still held by the 256-cycle clear of the lanes.

The lanes sample ``rst_n`` separately and can leave reset one cycle apart. The
top therefore raises ``wlanP_tready`` only when every lane's ``ready`` is 1.
The ingress stage of each port applies the rule for the first frame after a
reset, which uses ``sof`` (see the Interface document, section Reset).

Top pipeline
------------

A first beat is accepted at edge 0 and reaches the lane input register at
edge 5. The top's registers on the way are these:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Job
   * - 0
     - ingress register
     - takes the beat at the port's pins, so that ``wlanP_tready`` is
       registered
   * - 1
     - skid queue entry, head register and head descriptor
     - the station lookup is written with the first beat into a skid queue
       of four entries, the head register holds a copy of the oldest beat
       for the hub, and the head descriptor requests the lane
   * - 2
     - grant
     - the lane's allocator grants the port
   * - 3
     - hub register
     - the beat leaves the lane's hub
   * - 4
     - transit register
     - the beat crosses the band above the lane
   * - 5
     - lane input register
     - the beat enters the lane

The station-to-lane table has 256 entries of 3 bits and one read port for
each input port. It is written over the register port and resets to station
modulo ``LANES``. A write is registered with its station decoded into a row
and a column of 16, so that each entry's clock-gate enable is a 3-input AND,
and it lands one cycle after the bridge issues it, well before the access is
acknowledged. The head register of each skid queue is loaded from the ingress
register while the queue holds at most one beat and from the entry behind
the head otherwise, so that the hub reads a flop rather than the queue's
4:1 entry mux, at no cost in latency. Each lane has a round-robin allocator over the eight ports,
which grants whole frames and closes in one cycle. The hub is an 8-input
one-hot AND-OR for each lane and bit. The transit register limits the bus's
wires to about 350 um in a cycle and gives all lanes the same latency. The
skid queue lets a port sustain one frame per 8 cycles behind the registered
``wlanP_tready``.

Flow control
~~~~~~~~~~~~

Flow control is one credit per beat. The top holds 8 credits for each lane
after reset and sends a beat only while it holds a credit. The lane returns a
credit for each beat that leaves its input buffer, through a register at its
boundary and a transit register on the way back. The loop takes 7 cycles:
grant, hub, transit, lane input register, buffer write, credit register and
return transit. A lane that is to take one beat per cycle must therefore hold
at least 7 credits. It has 8, which covers the loop with one to spare, and the
input buffer has 8 entries so that it can never overflow.

An allocator never starts a frame on a lane less than 8 cycles after that
lane's previous frame started. The order in which frames leave is given in
the Interface document, section Flow and order.

Throughput
~~~~~~~~~~

The ports are input-queued, so a frame that waits for a busy lane holds back
the frames behind it on its port. A lane reaches 150 Mframe/s when the head
frames of the ports that feed it do not collide, for example when the stations
of port P are owned by lane P modulo ``LANES``. The workload run uses that
mapping to measure throughput. Under uniformly spread stations an input-queued
8x8 switch carries about 62% of its load. The uniform run measures that case
and reports it as information, not as a target.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Bench run
     - Measured
   * - stations of port P owned by lane P
     - workload
     - 1,200.5 Mframe/s over 8 lanes, 150.06 Mframe/s a lane
   * - uniformly spread stations
     - uniform
     - 770.9 Mframe/s (64% of 1,200)

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - input buffer
     - credited FIFO of 8 entries behind the lane input register
   * - header parser
     - frame control, fourth address, QoS control, HT control, mesh control,
       security header and LLC/SNAP, over a window of five beats (80 bytes,
       enough for the longest header of 70 bytes)
   * - context unit
     - contexts in two 256x64 SRAMs and counters in two more, the register
       slave, the counter update queue with forwarding, and the SRAM clear
       after reset
   * - header builder
     - DA and SA by the 802.11s address table, the optional 802.1Q tag from
       the context, and the EtherType from LLC/SNAP
   * - byte shifter
     - strips the 802.11 header and realigns the payload behind the new
       header, across beats
   * - checksum unit
     - IPv4 header check and ones' complement L4 payload sum, on the input
       stream beside the parse window
   * - output stage
     - a two-entry output queue (output register and skid buffer), whose
       count, read pointer and entry selects alone take ``eth_tready``

The lane's stages are counted from its input register (E0) to the edge at
which ``eth_tvalid`` rises (E12).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - lane input register
   * - E1
     - buffer write, with the keep decode, bytes past the frame's end
       cleared, and the length and bad-keep flag stored
   * - E2
     - buffer read into window position 0, with the 8-cycle start spacing and
       the credit, lookup and count pulses registered
   * - E3 to E6
     - window positions 1 to 4
   * - E7
     - parse stage 1
   * - E8
     - parse stage 2 (header length S, EtherType, IPv4 version and IHL,
       runt, translated, and the shift D = S - H)
   * - E9
     - header builder and checksum set-up
   * - E10
     - shift stage 1 (whole-beat select and the checksum's beat sums)
   * - E11
     - shift stage 2 (rotate by 0, 4, 8 or 12 bytes, checksum totals and
       the IPv4 check)
   * - E12
     - output register (rotate by 0 to 3 bytes, header overlay, ``tkeep``
       and ``tuser``), and ``eth_tvalid`` rises

With ``eth_tready`` high the lane takes one beat per cycle and one frame per 8
cycles indefinitely. The header window waits for five beats on each frame, so
the latency does not depend on the header type. A frame that is not translated
takes the same path with no header built and no shift, so its latency is the
same.

Frame spacing
~~~~~~~~~~~~~

The lane enforces the minimum of 8 cycles between frame starts a second time,
where it reads its input buffer, and counts only cycles in which its
pipeline advances. Back-pressure on ``eth_tready`` lets the buffer fill, and
when it drains, two short frames would otherwise start closer than 8 cycles
apart.

The lane spaces frame starts by 8 advancing cycles once more at the window's
exit. A frame whose first beats arrive with gaps is held in the window until
its five beats are in, and the next frame would otherwise close up behind it.
Each frame carries its context with it in a queue of two entries. All
per-frame work in the lane relies on this spacing.

Contexts
~~~~~~~~

The context unit reads both context macros at the station's address when a
frame's first beat leaves the input buffer. The 128-bit context then travels
with the frame through the window and parse stages to the header builder and
the transmitter address check, so that no frame can use another frame's
context.

A write to context word 0 is staged in the lane. Both macros are written in one
cycle when word 1 of the same station is written, so that a frame never sees
half a context. The outcomes are given in the Interface document, section
Registers against frames.

Counters
~~~~~~~~

Each station has a 64-bit frame count and a 64-bit byte count, one in each
counter macro. An update enters a queue at the frame's last beat and
passes this pipeline:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - issue, SRAM read at the station, and the station compare for
       forwarding registered
   * - t+1
     - SRAM data registered
   * - t+2
     - low 32-bit add, on the previous operation's low sum when forwarding
       (a register write takes its own value)
   * - t+3
     - high 32-bit add with the registered carry
   * - t+4
     - write-back

Because frame starts are at least 8 advancing cycles apart, at most two last
beats fall within 8 cycles (a long frame followed by a one-beat frame), so the
queue needs room for two frame updates beside any register write that waits in
it. Operations issue at t and t+1 at most and then not before t+6, which gives
two operations per six cycles against a need of one per eight. Only an
operation one cycle behind the previous one can read a stale word, and only
that case forwards.

A register write to a counter enters the same queue as a new base value, in
order with the frame updates, so that an update in flight cannot restore the
old count.

Each frame uses one read of the context macros and one read and one write of
the counter macros. Of every 8 cycles, 7 cycles of the context macros and 6 of
the counter macros are left for register accesses.

Status timing
~~~~~~~~~~~~~

The status bits that depend only on the first 80 bytes are set on the first
output beat, because the window holds those bytes before that beat leaves.
``ipv4_good``, ``bad_keep`` and ``l4_sum`` can depend on any input beat, so
they leave with the last beat. The checksum sums run as beats arrive and are
corrected for the header bytes once the parse is known, so that they are
ready with the last beat and add no bubble or latency.

Latency
~~~~~~~

Latency runs from the edge at which the first beat is accepted (edge 0) to the
edge at which ``ethL_tvalid`` rises for it, without contention.

.. list-table::
   :header-rows: 1

   * - Level
     - Edges
     - Cycles
   * - top
     - accepted at edge 0, lane input register at edge 5
     - 5
   * - lane
     - E0 to E12 (see `Lane pipeline`_)
     - 12
   * - total
     - ``eth_tvalid`` rises at edge 17
     - 17 (at most 18)

The latency run prints 17. The one cycle under the limit of 18 is the only
margin, so a stage added at either level must be matched by one taken out.

Memories
--------

All 32 macros are the platform's ``fakeram_256x64``, four in each lane, behind
the wrapper ``hte_sram_256x64``. The macro measures 16.72 x 42 um, has one
port and its pins on one edge on M4, and gives read data 218 ps after the
clock. A read takes one cycle, and the data is valid in the cycle after a read
(enable 1, write 0). A write replaces the word.

The macro's Liberty is typical only, so it is derated by 10%. Its read then
takes 218 x 1.1 = 240 ps of the 833 ps cycle. A figure that rests on this
view is an estimate. The macro's shipped simulation model ORs a write into the
word, so the testbench uses the project's own model.

Register bridge
---------------

The ``reg_clk`` side of the bridge is in the northwest leg. It captures
``csr_req``, ``csr_we``, ``csr_addr`` and ``csr_wdata`` in ``reg_clk`` flops
at the pins at the same edge. The words are held until the access ends. In a
``reg_clk`` reset they reload at every ``reg_clk`` edge, but they stay for the
one ``reg_clk`` period in which the request is high, and the ``clk`` side has
copied them within 3.25 ns of the request's launch. The registered request
is synchronised into ``clk`` with ``hte_sync``, and the completion is
synchronised back into ``reg_clk`` the same way. Address, data
and response cross as held words that are stable before the synchronised
signal that qualifies them arrives, so their paths are bounded by a maximum
delay below one ``clk`` period.

On the ``clk`` side, ``csr_addr[13]`` selects the top's registers (the
station-to-lane table, identity and status). Otherwise bits 12:10 select the
lane, and bits 9:0 go to that lane as ``reg_addr``. The bridge answers a
refused access itself (see the Interface document, sections Address map and
Reset), and the access reaches no lane.

The bridge drives one command bus (``reg_we``, ``reg_addr``, ``reg_wdata``)
common to all lanes, with one ``reg_req`` for each lane. Both buses are
registered in the band above each lane, like the frame buses. The stage over
the farthest lane is about 800 um from the bridge, so the command words and
the answer each take two cycles to cross, and the bridge's states allow for
it:

- The bridge loads the command words on accepting an access (IDLE), decodes
  it (SETTLE, DECODE) and only then raises the lane's ``reg_req``. The stage
  takes the request a cycle later, and the lane takes the words from the
  stage only with the request, so the words have been on the bus for two
  cycles when they are used.
- A stage holds its lane's ``reg_rdata`` from the lane's ``reg_ack`` on. Only
  one access is in flight at a time. The bridge, on seeing the acknowledge of
  the lane in hand (LANE), waits a cycle (COLLECT) and then loads the answer,
  selected by the lane target that it set at DECODE, and replies (REPLY).

Both are multicycle paths of two cycles in the functional constraints. The
assertions ``command_words_settled`` (top) and ``lane_answer_settled``
(bridge) check in every bench run that the words did not change in the cycle
before they are taken, and each has been seen to fail on a design that breaks
it (``make check-faults``).

Floorplan
---------

The outline is an L. The receive reorder engine sits in its northeast notch.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contains
   * - lane
     - 96.336 x 138.24
     - four SRAMs and the lane's cells
   * - lane row along the south edge
     - 846.288 x 138.24
     - the 8 lanes with 7 channels of 10.8 um
   * - south strip
     - 856.656 x 5.4
     - output port buffers
   * - band above the lanes
     - 856.656 x 70.2
     - ingress of ports 0 to 3, hub, transit registers, register bus stages
   * - northwest leg
     - 108 x 97.2
     - ingress of ports 4 to 7, register bridge, station table, clock and
       reset entry
   * - notch
     - 748.656 x 97.2
     - nothing

The lane's size follows from its cells and SRAMs at 46% utilisation over a
core 137.70 um tall:

- The standard cells take 3,263.3 um2, counted as their scan twins, and the
  four SRAMs take 4 x 16.72 x 42 = 2,809.0 um2, 6,072.3 um2 in all.
- At 46% the core is 6,072.3 / 0.46 / 137.70 = 95.87 um wide.
- One row is added north and south (137.70 + 2 x 0.27 = 138.24 um) and
  0.216 um east and west, and the width is rounded up to a step of
  0.432 um, so the lane is 96.336 x 138.24 um with a core of
  95.904 x 137.70 um.
- The utilisation is 6,072.3 / (95.904 x 137.70) = 45.98% at the start of
  placement (``make checks``) and 50.65% routed (run hte_lane-1), after the
  clock tree and hold buffers.

The block's sizes follow from the lane and the band, as the top floorplan's
build report gives them:

- The lane row is 8 x 96.336 + 7 x 10.8 = 846.288 um wide. Each channel is
  10.8 um (``make checks``), within the limit of 12 um.
- The block is 846.288 + 2 x 5.184 = 856.656 um wide, which leaves 5.184 um
  between the row and the east and west edges.
- The block is 5.4 + 138.24 + 70.2 + 97.2 = 311.04 um tall.
- The bounding box is 856.656 x 311.04 = 266,454.28 um2. The notch is
  (856.656 - 108) x 97.2 = 748.656 x 97.2 = 72,769.36 um2, so the block's
  area is 193,684.92 um2.

The band's depth of 70.2 um is set by the horizontal routing at the hub, not
by its cells. At 45.36 um the first global route overflowed 66,600 times on
M2, M4 and M6 next to the ingress ports, where every port's bus meets every
hub and every hub's bus leaves for its lane (run record Top global route
probes and the band's depth). The deeper band gives that region about 55%
more horizontal track.

Inside the lane, data flows from the north edge (input bus, credit, register
slave and clock) to the south edge (output bus). The SRAMs stand flush with
the lane's east and west edges, two on each side, mirrored so that their pins
face the centre. The context pair is in the north half and the counter pair in
the south half.

Lanes route on M1 to M5 and have their supply pins on M5. The top routes on
M1 to M7 and crosses the lanes on M6 and M7. The channels are plain and hold
no cells. The lane row, the band and the leg are fenced, so that top cells
stay out of the lanes, and the notch carries no cell, wire or grid.

The hub stands in the band above lanes 0 to 2, next to the notch's inner
corner where all input pins are. Lanes are numbered from west to east. The
pin sides and order are given in the integration notes, section Pin sides and
order.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's port budgets follow from the top's floorplan. Each budget is the
delay outside the lane.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the lane
     - Budget
   * - ``in_*``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - from the top's transit and bridge registers in the band above the lane
     - 250 ps
   * - ``credit``, ``ready``, ``reg_ack``, ``reg_rdata``
     - to the top's return registers in the band above the lane
     - 250 ps
   * - ``eth_*`` outputs
     - the fabric's 420 ps, plus about 80 ps for the top's port buffers, the
       wiring across the south strip and the top's on-chip variation
     - 500 ps
   * - ``eth_tready``
     - the fabric's 420 ps, plus about 180 ps for the top's port buffer, the
       wiring and the top's on-chip variation
     - 600 ps

Outside the lane, the register-to-register paths are a clock-to-output delay
and a short wire across the band, which 250 ps covers. Since each lane port
is a flop, the lane needs little of the remaining 833 - 25 - 250 = 558 ps. On
the ``eth`` outputs it has 833 - 25 - 500 = 308 ps between its flops and the
pin, and from ``eth_tready`` 833 - 25 - 600 = 208 ps to its flops. The top
times its ports from its registers' mean clock arrival over a clock path of
about 900 ps at SS, and the 5% derates on that path, with no common-path
credit between the reference register and the lane's clock pin, take about
100 ps at each port; the earlier split of 480 ps left the top 60 ps and its
``ethL_tready`` inputs missed by 22 to 51 ps on the global route.

Power grid
----------

The rails are ``VDD`` and ``VSS``. Followpins run on M1 and M2. Straps run on
M5 inside each lane and in the top's regions. M6 and M7 straps, 0.544 um wide
in pairs at 10.8 um pitch, cross the block and drop onto the lanes' M5 supply
pins. A mesh of 2.0 um straps on M8 and M9, in pairs at 6.4 um pitch, carries
power alone. The notch has no grid.

A row whose rail would lie on a horizontal edge of the outline loses its part
along that edge, because pdngen draws no rail on the outline itself. This
removes the band's top row east of the leg, the leg's top row and the south
strip's bottom row, so that every cell has both rails inside the outline.

The drop solver draws a hardened block's current from one node per supply
pin, tied to the centre of every shape of that pin. Each lane's current
therefore enters its M5 pin strips at their middle (y = 74.52 um), not along
their length as the lane's cells draw it. An extra M6 pair crosses the lanes
there, ``VDD`` below the middle and ``VSS`` above, and the M8 mesh is offset so
that the gap between a ``VDD`` and a ``VSS`` strap lies over the same line.
This pair serves the solver's model more than the silicon. West-edge pins keep
clear of it.

The block has no pads. It is fed by the SoC's bumps, which land on its M9
straps, as the Integration notes, section Power feed, give them. Each lane is
fed at its M5 supply pins.

IR drop
~~~~~~~

The static drop is at most 3% per rail for the block. The lane's drop and the
top's drop add along the path to a lane's cells, so the limit is divided
as 1.0% in the lane, measured from its M5 pins, and 2.0% in the top, measured
from the bumps' feed points on M9 to the lanes' pins and the top's cells. The top's grid
carries the lanes' current over long M6 and M7 straps, and the lane's grid is
short and dense, which sets the larger share on the top. Each SRAM is counted
at 2 mW, so 8 mW per lane and 64 mW for the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V (typical)
     - At 0.63 V (SS)
   * - lane
     - 1.0%
     - 7.0 mV
     - 6.3 mV
   * - top
     - 2.0%
     - 14.0 mV
     - 12.6 mV
   * - block
     - 3.0%
     - 21.0 mV
     - 18.9 mV

The sign-off check computes power and drop at the typical corner, its default,
so the drops it judges are those at 0.7 V. The lane's drop, fed at its M5
pins, is 0.21% (1.5 mV at 25.4 mW, run hte_lane-1) against its share of 1.0%.
Before routing, the top's drop was estimated with ``flow/top/power.tcl`` in
the sign-off check's way (the sign-off's layer resistances, each lane at its
signed-off 25.9 mW, the top's cells at default activity) on the placed top of
commit 7024daf. With M6 to M9 at 21.6 um it dropped 8.34% on ``VDD`` and
9.63% on ``VSS``, most of it along the lanes' M5 strips from their middle to
the nearest M6 strap. The grid above gives 1.32% and 1.31%.

Clock plan
----------

``clk`` enters on the west edge. The top's trunk is built by the flow, not by
the tree builder. It runs from a root buffer at the pin along a corridor of
2.16 um kept free above the transit registers, through three feed buffers to
the band's centre, and from there in a balanced binary tree along the same
corridor to one tap above each lane, so that every tap is nine BUFx24 stages
and the same length of wire from the pin. Each tap drives its lane's clock pin
and a branch buffer for the top's registers nearest that lane. The leg, which
holds the most registers, takes a tap of its own from the first feed buffer.
The tree builder then grows the branches, the nets behind the clock gates and
``reg_clk``'s small tree in the leg.

The top's registers are balanced to the lanes' internal registers, whose
arrival is the lane pin's arrival plus the insertion delay of the lane's
timing view. Each branch that arrives early at SS gets BUFx2 pads in front of
its branch buffer, counted from the measured delay of a pad and added in
rounds until no branch lacks a whole pad. A stock tree of the whole net put
its root at the centre of the L's bounding box and reached the registers at
about 1 ns, against 750 ps for the trunk (run record Top clock tree, first
runs).

The lane's tree (run hte_lane-1) gives these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean register arrival from the lane's clock pin
     - 257 ps
     - 188 ps
     - 150 ps
   * - insertion delay in the lane's Liberty view
     - 225 ps
     -
     - 139 ps

The skew is 35 ps, the skew at the lane's ports 18 ps and the clock slew
33 ps at TT. The top's tree allows for the insertion delay of the lane's view,
225 ps at SS and 139 ps at FF, when it balances its own registers to the
lanes.

The clock gates are ``hte_clock_gate``, an ASAP7 ICG whose test enable is
driven by ``scan_en`` and whose enable includes the synchronised reset.

Scan
----

The design is full scan. Every flop is a scan flop except the flops of the
reset and crossing synchronisers. Each lane has 4 chains, and the top has 3
``clk`` chains and 1 ``reg_clk`` chain. No chain crosses between the two
clocks. The lanes' chains go straight to top-level pins, so the block has
4 x ``LANES`` + 4 = 4 x 8 + 4 = 36 scan inputs and 36 scan outputs, numbered as
in the Interface document, section Ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
   * - ``hte_lane``
     - 4 of 1,280 to 1,281 flops
     - 5,123
   * - ``hte`` (own logic)
     - 3 ``clk`` chains and 1 ``reg_clk`` chain
     - 11,198

Every one of the 36 chains shifts through in the scan check of
``make checks``. The chains' lengths and order are in the integration notes,
section Scan chains.

Shift runs at 100 MHz. The scan ports have 4.0 ns outside the block in each
direction, 40% of the 10 ns shift period. This figure is the plan's, since
no scan budget is otherwise given.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Measured
   * - cells as placed
     - ``LANES`` chosen nearest 233,000 cells in all
     - 20,215 a lane and 44,575 in the top (first placement), 206,295 in all
   * - SLVT cells
     - at most 32% of the cells at each level, with LVT for flops and clock
       buffers
     - 8.7% in the lane routed (hte_lane-1), 4.2% in the top placed
       (top-place)
   * - placed setup at SS, with scan, clock gates, 5% OCV and uncertainty
     - within 42 ps (5% of the period) before routing starts
     - +0.7 ps in the top with the lanes by their views (top-place)
   * - hold inside the lane
     - 6 ps kept for flat timing
     - +5.2 ps at FF, routed (hte_lane-1)

The top came out at 44,575 placed cells against the 30,000 estimated. The
excess is the ingress and skid registers, which with the hub and transit
registers hold most of the top's 11,198 scan flops, and the port and repeater
buffers that placement added.
The block is smaller than 233,000 cells because the lanes need fewer cells
than the 27,000 estimated. No logic is added to reach a size.

The lane's hold slack is 0.8 ps less than the 6 ps kept for flat timing.
Flat timing with parasitics has not been run yet and decides whether the
margin suffices.

Revision B0
-----------

In B0 the reorder engine takes a strip of at least 6% of the block's area
along the notch's south-facing inner edge, out of the band. Exactly 6% would
be 0.06 x 193,684.92 / 748.656 = 15.52 um deep. The strip is rounded up to
whole rows, so that the neighbour gets at least 6%, and is 58 rows of 0.27 um,
15.66 um deep.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - area (um2)
     - 193,684.92
     - 193,684.92 - 15.66 x 748.656 = 181,960.97
   * - strip's share of the A0 area
     -
     - 15.66 x 748.656 / 193,684.92 = 6.05%
   * - band under the notch (um)
     - 70.2
     - 70.2 - 15.66 = 54.54
   * - notch (um)
     - 748.656 x 97.2
     - 748.656 x 112.86

Away from the hub, the band carries the lane buses. Each lane's bus is 162
wires (128 data, 16 keep, 16 user, last and valid) plus its credit return,
163 in all. With the hub next to the ingress ports, the buses of lanes 3 to 7
cross the line between lanes 2 and 3, which is 5 x 163 = 815 wires. The long
horizontal wires run on M4 (48 nm pitch) and M6 (64 nm pitch), and each layer
has the depth over its pitch in whole tracks.

.. list-table::
   :header-rows: 1

   * - Band
     - Depth (um)
     - M4 tracks
     - M6 tracks
     - Total
     - Used by 815 wires
   * - A0
     - 70.2
     - 1,462
     - 1,096
     - 2,558
     - 32%
   * - B0
     - 54.54
     - 1,136
     - 852
     - 1,988
     - 41%

The hub's own region needs more, which the global route of each revision
shows (run records).

B0 reuses the A0 lane databases unchanged. The strip leaves the lane row as
it is, so the lanes keep their A0 places and channels unless the B0 top moves
them. The top's logic, clock tree and routing are redone. Pins off the moved
edge keep their A0 places, and pins on it keep their order. B0 meets every
target that A0 meets, with the same limits.

Sign-off levels
---------------

Three configurations are signed off: ``hte_lane``, ``hte`` for A0 and
``hte_b0`` for B0, which takes the same limits as A0. The lane has no
testbench of its own. It is tested where it stands, in all eight copies, by
the top's testbench, and its power comes from the top's workload run. The
workload run prints the figures ``mframes_per_s`` and ``lanes``. Only the
latency run prints ``latency_cycles``, because it is the only run without
contention.

Results
~~~~~~~

Runs are named by their record in the project's run table.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Result
     - Run
   * - ``hte_lane``
     - setup WNS, ``func`` at SS
     - +9.2 ps
     - lane_queue_1, run 6 (SIGNOFF PASS)
   * - ``hte_lane``
     - hold, ``func``
     - +5.5 ps at FF, +7.4 ps at TT
     - lane_queue_1, run 6
   * - ``hte_lane``
     - setup WNS, ``shift``
     - +5.40 ns
     - lane_queue_1, run 6
   * - ``hte_lane``
     - static IR drop
     - 0.210% (1.47 mV at 25.8 mW)
     - lane_queue_1, run 6
   * - ``hte_lane``
     - DRC and LVS
     - pass
     - lane_queue_1
   * - ``hte``
     - setup WNS at SS and hold at FF on the global route
     - -22.8 ps and -2.8 ps (flow of 9c1f715); -23.8 ps and -32.2 ps (flow
       of bacc2a7)
     - top_tree_4
   * - ``hte``
     - setup WNS at SS and hold at FF, routed and extracted by the flow of
       9c1f715 (no sign-off run)
     - -86.9 ps and -11.6 ps
     - top_route_5
   * - ``hte``
     - setup WNS at SS and hold at FF, routed and extracted by the flow of
       bacc2a7 (RTL of ff88df9; sign-off run in part)
     - -94.5 ps and -30.3 ps
     - top_route_6
   * - ``hte``
     - setup WNS at SS and hold at FF at sign-off, first routed A0 (RTL of
       90fc9a6)
     - -173.6 ps and -16.7 ps
     - top_route_4
   * - ``hte``
     - flat setup WNS at SS and hold at FF, first routed A0
     - -163.7 ps and -28.9 ps
     - top_route_4
   * - ``hte``
     - static IR drop, first routed A0
     - VDD 1.50%, VSS 1.27%
     - top_route_4
   * - ``hte``
     - DRC and LVS, first routed A0
     - pass (DRC on 551 of 2,752 windows)
     - top_route_4
   * - ``hte``
     - latency
     - 17 cycles
     - bench run latency
   * - ``hte``
     - throughput
     - 1,200.5 Mframe/s
     - bench run workload

On the global route of the RTL of ff88df9 the top's worst setup paths are
the ``ethL_tready`` inputs into the lanes, whose 60 ps between the block's
budget of 420 ps and the lane's of 480 ps the 5% derates on the top's clock
tree overrun, and the ``wlanP_tuser`` inputs into the ingress lookup
registers, whose window between 300 ps of outside delay at SS and none at FF
the hold repair leaves little room in. The lane of 1968a7c takes 600 ps of
the ready budget. Routed and extracted, the long nets from the lanes' credit
outputs to the allocators and from the allocators' grants into the hubs are
the worst (-94.5 ps).

The mutant draws are caught 30 of 30, and 20 of 20 in control logic, at the
top and 29 of 30, and 19 of 20 in control logic, in the lane. The lane's
survivors change nothing that the interface constrains: an extra SRAM read
returns data that no output uses, and a window move during a stall lets a
frame leave a cycle sooner with the same beats. The bench covers 98.7% of
the RTL's lines and 97.6% of its branches at the top, and 99.5% and 98.3% in
the lane.

The top on the current RTL (1968a7c) has not been routed. The RTL of ff88df9
was routed twice and streamed to GDS once, and its sign-off run was cut
short; the figures of the first routed A0 are of the RTL before the register
bus took two cycles.
