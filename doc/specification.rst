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
cells of a lane plus the cells of the top, comes nearest 233,000 cells. With
the estimates of `Budgets`_, 8 lanes give 8 x 27,000 + 30,000 = 246,000 cells
(13,000 over) and 7 lanes give 219,000 (14,000 under), so 8 is nearest. These
are the plan's estimates, and the cell counts of the first synthesis replace
them. The output ports and SRAMs follow the lane count, so the block has eight
output ports and 32 SRAMs.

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
register of the register slave, or the output skid buffer for
``eth_tready``). Each lane output comes straight from a flop, except that
``eth_tvalid`` may be a flop gated by the lane's synchronised reset. The
lane's port budgets (see `Lane port budgets`_) rest on this rule.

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

The lanes sample ``rst_n`` separately and can leave reset one cycle apart. The
top therefore raises ``wlanP_tready`` only when every lane's ``ready`` is 1.
The ingress stage of each port applies the rule for the first frame after a
reset, which uses ``sof`` (see the Interface document, section Reset).

Top pipeline
------------

A beat passes five registers of the top before it reaches a lane:

1. The ingress register at the port's pins, followed by a skid FIFO of four
   entries, so that ``wlanP_tready`` is registered and a port sustains one
   frame per 8 cycles.
2. The lookup and request stage. On a frame's first beat the station index
   reads the station-to-lane table, and the port requests that lane. The
   table has 256 entries of 3 bits and one read port for each input port. It
   is written over the register port and resets to station modulo
   ``LANES``.
3. The grant register of the lane's allocator. Each lane has a round-robin
   allocator over the eight ports. It grants whole frames and closes in one
   cycle.
4. The hub register. The hub is an 8-input one-hot AND-OR for each lane and
   bit.
5. The transit register in the band above the lane. It limits the bus's
   wires to about 350 um in a cycle and gives all lanes the same latency.

The lane input register follows.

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
lane's previous frame started. Frames of one input port leave in their
arrival order, and the order of frames from different ports to one lane is
free (see the Interface document, section Flow and order).

Throughput
~~~~~~~~~~

The ports are input-queued, so a frame that waits for a busy lane holds back
the frames behind it on its port. A lane reaches 150 Mframe/s when the head
frames of the ports that feed it do not collide, for example when the stations
of port P are owned by lane P modulo ``LANES``. The workload run uses that
mapping to measure throughput. Under uniformly spread stations an input-queued
8x8 switch carries about 62% of its load, about 740 Mframe/s. The uniform run
measures that figure and reports it as information, not as a target.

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
     - output register and a skid buffer registered on ``eth_tready``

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
apart. All per-frame work in the lane relies on this spacing.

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
counter macro. An update enters a queue at the frame's last beat. It reads the
SRAM, adds in two registered 32-bit halves and writes back within 8 cycles.
Because frame starts are at least 8 advancing cycles apart, at most two last
beats fall within 8 cycles (a long frame followed by a one-beat frame), so the
queue needs room for two frame updates beside any register write that waits in
it. When the next update is for the same station and its
read would return a stale word, the adder takes the pending sum instead.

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
     - Stages
     - Cycles
   * - top
     - ingress, lookup and request, grant, hub, transit
     - 5
   * - lane
     - lane input register, buffer, five-beat window, two parse stages,
       build, two shift stages, output
     - 11
   * - total
     -
     - 16 (at most 18)

The lane's 11 cycles are the plan's estimate. The latency run prints the
measured total.

The budget is split at the lane boundary. The top captures the first beat in
the lane input register at edge 5 at the latest. The lane raises
``eth_tvalid`` at most 12 edges later, so the total is at most 17 cycles.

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
at the pins at the same edge, and holds the words until the access ends. The
registered request is synchronised into ``clk`` with ``hte_sync``, and the
completion is synchronised back into ``reg_clk`` the same way. Address, data
and response cross as held words that are stable before the synchronised
signal that qualifies them arrives, so their paths are bounded by a maximum
delay below one ``clk`` period.

On the ``clk`` side, ``csr_addr[13]`` selects the top's registers (the
station-to-lane table, identity and status). Otherwise bits 12:10 select the
lane, and bits 9:0 go to that lane as ``reg_addr``. The bridge answers a
refused access itself (see the Interface document, sections Address map and
Reset), and the access reaches no lane.

The bridge drives one command bus (``reg_we``, ``reg_addr``, ``reg_wdata``)
common to all lanes, with one ``reg_req`` for each lane. Only one access is in
flight at a time, so the responses of the lanes are merged into one bus after
each lane's ``reg_rdata`` is gated by its ``reg_ack``. Both buses are
registered in the band above each lane, like the frame buses, so that no wire
spans more than about 350 um in a cycle.

Floorplan
---------

The outline is an L. The receive reorder engine sits in its northeast notch.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contains
   * - lane
     - 95.04 x 138.24
     - four SRAMs and the lane's cells
   * - lane row along the south edge
     - 835.92 x 138.24
     - the 8 lanes with 7 channels of 10.8 um
   * - south strip
     - 846.72 x 5.4
     - output port buffers
   * - band above the lanes
     - 846.72 x 45.36
     - ingress of ports 0 to 3, hub, transit registers, register bus stages
   * - northwest leg
     - 108 x 97.2
     - ingress of ports 4 to 7, register bridge, station table, clock and
       reset entry
   * - notch
     - 738.72 x 97.2
     - nothing

The sizes follow from the lane and the band:

- The lane row is 8 x 95.04 + 7 x 10.8 = 835.92 um wide. Each channel is
  10.8 um, within the limit of 12 um.
- The block is 835.92 + 2 x 5.4 = 846.72 um wide, which leaves 5.4 um between
  the row and the east and west edges.
- The block is 5.4 + 138.24 + 45.36 + 97.2 = 286.2 um tall.
- The bounding box is 846.72 x 286.2 = 242,331.26 um2. The notch is
  (846.72 - 108) x 97.2 = 738.72 x 97.2 = 71,803.58 um2, so the block's area
  is 170,527.68 um2.

The band's depth of 45.36 um is set by the routing tracks that B0 needs (see
`Revision B0`_), not by its cells.

The lane's size is the plan's estimate at 46% utilization (standard cells and
macros over the lane's core). The core is 95.04 x 138.24 = 13,138.33 um2, and
the four SRAMs take 4 x 16.72 x 42 = 2,808.96 um2 of it (21.4%). At 46% that
leaves 0.46 x 13,138.33 - 2,808.96 = 3,234.67 um2 for 27,000 cells, about
0.12 um2 a cell. The first synthesis gives the lane's cell area, and the
lane's width is revised so that cells and macros fill 46% of its core. The
row, the block's width and its area then follow from the formulas above.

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
   * - ``eth_*`` outputs and ``eth_tready``
     - the fabric's 420 ps, plus about 60 ps for the top's port buffers and
       the wiring across the south strip
     - 480 ps

Outside the lane, the register-to-register paths are a clock-to-output delay
and a short wire across the band, which 250 ps covers. Since each lane port
is a flop, the lane needs little of the remaining 833 - 25 - 250 = 558 ps. On
the ``eth`` ports it has 833 - 25 - 480 = 328 ps between its flop and the pin.

Power grid
----------

The rails are ``VDD`` and ``VSS``. Followpins run on M1 and M2. Straps run on
M5 inside each lane and in the top's regions. Sparse M6 and M7 straps cross
the block and drop onto the lanes' M5 supply pins. A mesh on M8 and M9 carries
power alone. The notch has no grid.

The block has no pads. In the SoC the chip's bumps reach it through the M8 and
M9 mesh, and the bump map is not part of this block, so the top is fed over
its M9 supply pins. Drop above those pins belongs to the chip's grid. Each
lane is fed at its M5 supply pins.

IR drop
~~~~~~~

The static drop is at most 3% per rail for the block. The lane's drop and the
top's drop add along the path to a lane's cells, so the limit is divided
as 1.0% in the lane, measured from its M5 pins, and 2.0% in the top, measured
from the M9 pins to the lanes' pins and the top's cells. The top's grid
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
so the drops it judges are those at 0.7 V.

Clock plan
----------

``clk`` enters on the west edge and reaches the leg's clock entry. The top's
tree runs as a trunk along the band, with taps to each lane's clock pin on the
lane's north edge and to the top's register groups. The top's registers are
balanced to the arrival at the lanes' internal registers, which the lane's
timing view gives, so that the paths across the lane boundary see little skew.
``reg_clk`` has a small tree in the leg.

The clock gates are ``hte_clock_gate``, an ASAP7 ICG whose test enable is
driven by ``scan_en`` and whose enable includes the synchronised reset.

Scan
----

The design is full scan. Every flop is a scan flop except the flops of the
reset and crossing synchronisers. Each lane has 4 chains, and the top has 3
``clk`` chains and 1 ``reg_clk`` chain. No chain crosses between the two
clocks. The lanes' chains go straight to top-level pins, so the block has
4 x ``LANES`` + 4 = 4 x 8 + 4 = 36 scan inputs and 36 scan outputs, numbered as
in the Interface document, section Ports. The chains' lengths and order are in
the integration notes, section Scan chains.

Shift runs at 100 MHz. The scan ports have 4.0 ns outside the block in each
direction, 40% of the 10 ns shift period. This figure is the plan's, since
no scan budget is otherwise given.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - cells as placed
     - 27,000 per lane and about 30,000 in the top (plan's estimates)
   * - SLVT cells
     - at most 32% of the cells at each level, with LVT for flops and clock
       buffers
   * - placed setup at SS, with scan, clock gates, 5% OCV and uncertainty
     - within 42 ps (5% of the period) before routing starts
   * - hold inside the lane
     - 6 ps kept for flat timing

The top's estimate is itemized below. The first synthesis replaces it with
counts.

.. list-table::
   :header-rows: 1

   * - Top logic
     - Cells
   * - ingress registers and skid FIFOs
     - 6,450 flops and 2,600 muxes
   * - station table with eight read ports
     - 3,200
   * - hub AND-OR
     - 5,200
   * - hub registers
     - 1,300
   * - transit registers
     - 1,300
   * - port buffers
     - 3,000
   * - repeaters
     - 2,000 to 4,000
   * - allocators, credits and bridge
     - 2,000
   * - total
     - 27,050 to 29,050, taken as about 30,000

Revision B0
-----------

In B0 the reorder engine takes a strip of 6% of the block's area along the
notch's south-facing inner edge, out of the band. The strip's area is
0.06 x 170,527.68 = 10,231.66 um2. Over the edge's 738.72 um it is
10,231.66 / 738.72 = 13.85 um deep, so the band under the notch keeps
45.36 - 13.85 = 31.51 um.

The band's depth is set by the lane buses that cross it. Each lane's bus is
162 wires (128 data, 16 keep, 16 user, last and valid) plus its credit return,
163 in all. With the hub above lanes 0 to 2, the buses of lanes 3 to 7 cross
the line between lanes 2 and 3, which is 5 x 163 = 815 wires. A hub further
east would be worse, because all eight port buses (8 x 162 = 1,296 wires)
would then cross. The long horizontal wires run on M4 (48 nm pitch) and M6
(64 nm pitch).

.. list-table::
   :header-rows: 1

   * - Band
     - Depth (um)
     - M4 tracks
     - M6 tracks
     - Total
     - Used by 815 wires
   * - A0
     - 45.36
     - 945
     - 708
     - 1,653
     - 49%
   * - B0
     - 31.51
     - 656
     - 492
     - 1,148
     - 71%

The remaining 333 tracks of the B0 band carry the M6 straps, the clock trunk
and the register buses. The B0 top is taken through global routing with the
lane abstracts before the A0 outline is frozen.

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
