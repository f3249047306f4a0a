Interface
=========

The engine takes 802.11 data frames from the receive reorder engine on eight
AXI4-Stream ports (``wlan0`` to ``wlan7``), translates each header to
Ethernet II and hands the frames to the packet fabric on one AXI4-Stream port
per lane (``eth0`` to ``eth7``). A register port on its own clock reaches the
station-to-lane table, the station contexts and the station counters. This
page gives everything that is seen at the ports, and is the reference for the
testbench and the reference model.

``LANES`` is 8. Every figure below that depends on it is given for 8.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, low active
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the ``reg_clk`` domain, low active
   * - ``wlanP_tdata``
     - in
     - 128
     - ``clk``
     - frame bytes, byte 0 of the beat in bits 7:0
   * - ``wlanP_tkeep``
     - in
     - 16
     - ``clk``
     - byte enables, bit i for byte i
   * - ``wlanP_tuser``
     - in
     - 16
     - ``clk``
     - sideband, see below
   * - ``wlanP_tlast``
     - in
     - 1
     - ``clk``
     - last beat of the frame
   * - ``wlanP_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``wlanP_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``wlanP_tvalid``
   * - ``ethL_tdata``
     - out
     - 128
     - ``clk``
     - Ethernet frame bytes, byte 0 in bits 7:0
   * - ``ethL_tkeep``
     - out
     - 16
     - ``clk``
     - byte enables
   * - ``ethL_tuser``
     - out
     - 40
     - ``clk``
     - sideband, see below
   * - ``ethL_tlast``
     - out
     - 1
     - ``clk``
     - last beat of the frame
   * - ``ethL_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``ethL_tready``
     - in
     - 1
     - ``clk``
     - beat taken by the fabric
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register request, four-phase
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``csr_addr``
     - in
     - 14
     - ``reg_clk``
     - 64-bit word address
   * - ``csr_wdata``
     - in
     - 64
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - access complete
   * - ``csr_err``
     - out
     - 1
     - ``reg_clk``
     - access refused, valid while ``csr_ack`` is high
   * - ``csr_rdata``
     - out
     - 64
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - tester
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - tester
     - chain inputs: 0 to 2 for the top's ``clk`` chains, 3 for its
       ``reg_clk`` chain, 4L+4 to 4L+7 for lane L
   * - ``scan_out``
     - out
     - 36
     - tester
     - chain outputs, numbered as ``scan_in``

P runs over 0 to 7 and L over 0 to ``LANES`` - 1.

Streams
-------

Both directions follow AXI4-Stream: a beat moves on a rising edge of ``clk``
at which ``tvalid`` and ``tready`` are both high. Once ``tvalid`` is high it
stays high, with the beat unchanged, until the beat moves. ``ethL_tvalid``
never waits for ``ethL_tready``. While ``ethL_tvalid`` is low, ``ethL_tdata``,
``ethL_tkeep``, ``ethL_tuser`` and ``ethL_tlast`` are 0.

Frames are packed. ``tkeep`` is all ones on every beat but the last, and on
the last beat its ones are contiguous from bit 0. The input may break this
rule (see `Bad input`_); the output never does, except for the zero-length
frame described there.
Bytes of an output beat beyond its ``tkeep`` are 0.

Input sideband
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Valid
     - Meaning
   * - 7:0
     - station
     - first beat
     - station index, 0 to 255
   * - 14:8
     - flags
     - first beat
     - opaque to the engine, copied to the output
   * - 15
     - sof
     - every beat
     - 1 on the first beat of a frame, 0 on every other beat

Output sideband
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Valid
     - Meaning
   * - 7:0
     - station
     - every beat
     - station index of the input frame
   * - 15:8
     - flags
     - every beat
     - ``wlanP_tuser[15:8]`` of the input frame's first beat, as received
       (bit 15 is therefore 1)
   * - 16
     - first
     - every beat
     - 1 on the first beat of the output frame, 0 on the others
   * - 17
     - translated
     - every beat
     - the frame was translated to Ethernet II; 0 when it passes unchanged
   * - 18
     - tagged
     - every beat
     - an 802.1Q tag was inserted
   * - 19
     - ipv4
     - every beat
     - translated, and the EtherType is 0x0800
   * - 20
     - ipv4_good
     - last beat
     - the IPv4 header is whole and its checksum is correct
   * - 21
     - runt
     - every beat
     - the frame ended inside its 802.11 header; it passes unchanged
   * - 22
     - bad_keep
     - last beat
     - some beat of the input frame broke the ``tkeep`` rule
   * - 23
     - ta_mismatch
     - every beat
     - translated, and the transmitter address (A2) differs from the
       station context's address
   * - 39:24
     - l4_sum
     - last beat
     - ones' complement sum of the L4 payload

Bits marked "last beat" are 0 on every other beat. Bits 17, 18, 19, 21 and 23
are fixed by the first 80 bytes of the frame, which the lane holds before the
first output beat leaves. Bits 20 and 22 and the sum can depend on any input
beat, so they are carried on the last beat only.

Frame translation
-----------------

Bytes are numbered from 0 at the start of the input frame. The input frame
length N is 16 times the number of beats less one, plus the length of the
last beat, which is the number of contiguous ones of its ``tkeep`` counted
from bit 0 (0 to 16).

Header parse
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Where
     - Rule
   * - frame control
     - bytes 0, 1
     - version = byte0[1:0], type = byte0[3:2], subtype = byte0[7:4],
       ToDS = byte1[0], FromDS = byte1[1], Protected = byte1[6],
       Order = byte1[7]
   * - A1, A2, A3
     - bytes 4, 10, 16
     - 6 bytes each
   * - A4
     - byte 24
     - present when ToDS and FromDS are both 1
   * - QoS control
     - next 2 bytes
     - present when subtype bit 3 is 1 (QoS data)
   * - HT control
     - next 4 bytes
     - present with QoS control when Order is 1
   * - security header
     - next 4 or 8 bytes
     - present when Protected is 1; 8 bytes when bit 5 of its fourth byte
       (ExtIV) is 1, else 4
   * - mesh control
     - next 6, 12 or 18 bytes
     - present with QoS control when bit 0 of its second byte (Mesh Control
       Present) is 1; mesh flags are its first byte, AE = flags[1:0];
       6 bytes for AE = 00, 12 for 01 (extended A4 at offset 6),
       18 for 10 (A5 at offset 6, A6 at offset 12)
   * - LLC/SNAP
     - next 8 bytes
     - AA AA 03 00 00 00 or AA AA 03 00 00 F8, then the EtherType
       (big-endian)

The header length S is the offset just past the LLC/SNAP header, at most 70
bytes.

A frame is a data frame when version is 0, type is 2 and subtype bit 2 is 0
(Null and QoS Null frames carry no data).

The destination and source addresses follow the 802.11s address table.

.. list-table::
   :header-rows: 1

   * - ToDS
     - FromDS
     - AE
     - DA
     - SA
   * - 0
     - 0
     - 00 or none
     - A1
     - A2
   * - 0
     - 1
     - 00 or none
     - A1
     - A3
   * - 0
     - 1
     - 01
     - A1
     - extended A4
   * - 1
     - 0
     - 00 or none
     - A3
     - A2
   * - 1
     - 1
     - 00 or none
     - A3
     - A4
   * - 1
     - 1
     - 10
     - A5
     - A6

Any other AE (11, or 01 or 10 against other DS bits) makes the frame
untranslatable.

Outcome
~~~~~~~

A frame is translated when it is a data frame, its AE is valid, its LLC/SNAP
header is one of the two above, and N >= S. Its output is

1. DA (6 bytes), SA (6 bytes),
2. when context bit ``tag_en`` is 1, 81 00 and the context's TCI
   (big-endian), and
3. the EtherType (2 bytes), then input bytes S to N - 1 unchanged.

The output length is M = 14 + 4 x tagged + N - S.

A frame is a runt when N is less than the length of some field that its own
earlier fields call for (frame control, duration, the three addresses and
sequence control make 24 bytes, then each optional field in turn, up to and
including the LLC/SNAP header). The rule applies to every frame, whatever its type, with the fields as the
table above gives them, and a mesh control with AE = 11 counts as 6 bytes.
A frame that is a runt, or is not translated
for any other reason, passes unchanged: the output carries the same N bytes.
Its status has ``translated`` = 0, ``tagged`` = ``ipv4`` = ``ipv4_good`` =
``ta_mismatch`` = 0 and ``l4_sum`` = 0.

``ta_mismatch`` compares A2 with context bits 47:0 of word 0, A2's byte 0
against bits 7:0.

Checksums
~~~~~~~~~

For a translated frame with EtherType 0x0800 the IPv4 header starts at input
byte S. Let V and IHL be the high and low nibble of byte S. For any other
frame, ``ipv4_good`` and ``l4_sum`` are 0.

- ``ipv4_good`` is 1 when V = 4, IHL >= 5, S + 4 x IHL <= N, and the ones'
  complement sum of the header's 16-bit big-endian words is 0xFFFF.
- ``l4_sum`` is the ones' complement sum (16-bit additions with the carry
  added back in) of input bytes S + 4 x IHL to N - 1, taken as big-endian
  16-bit words, a last odd byte as the high byte of a word whose low byte is
  0, starting from 0. It is given when V = 4, IHL >= 5 and
  S + 4 x IHL <= N, whatever the header checksum, and is 0 otherwise.

The sum is formed as the checksum module of J. C. Hamerski's TCP/IP offload
architecture forms it ("Desenvolvimento de uma Arquitetura Parametrizável
para Processamento da Pilha TCP/IP em Hardware", section 5.2.2.2): adjacent
octets paired into 16-bit words and added in ones' complement. The engine
stops short of the complement and the pseudo-header, which the host adds for
L4 checksum completion.

Counters
~~~~~~~~

Every frame that reaches a lane, translated or not, adds 1 to its station's
frame count and N to its byte count in that lane.

Bad input
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a beat other than the last with ``tkeep`` not all ones
     - the beat counts as 16 bytes; ``bad_keep`` on the last output beat
   * - a last beat with ``tkeep`` not contiguous from bit 0, or 0
     - its length is the count of contiguous ones from bit 0; ``bad_keep``
   * - a frame of no bytes (one beat, ``tkeep`` 0)
     - one output beat with ``tkeep`` 0, ``runt`` and ``bad_keep`` set
   * - a frame that ends inside its header
     - passes unchanged with ``runt`` set
   * - a management, control, Null or non-zero-version frame
     - passes unchanged
   * - no RFC 1042 or bridge-tunnel LLC/SNAP header
     - passes unchanged
   * - an invalid mesh AE
     - passes unchanged
   * - ``sof`` set on a beat in mid-frame
     - ignored; ``sof`` is only read after a reset
   * - a frame longer than 65,535 bytes
     - outside this specification; its byte count adds N modulo 65,536

Flow and order
--------------

Each input port accepts one beat per cycle while it has room; ``wlanP_tready``
is registered. Frames leave each lane in the order in which that lane took
them. Frames of one input port are taken from it in arrival order, so frames
of one port and one station leave in order while the station's table entry is
unchanged. After a write that moves the station, its frames still in the old
lane may leave after later frames in the new one. Frames from several ports to
one lane are granted round-robin, so a port that requests the lane waits for
at most one frame from each other port.

A frame's lane is that of its station in the station-to-lane table as it
stands when the frame's first beat enters its port's queue, one cycle after
it is accepted. A
frame whose first beat is accepted after a table write is acknowledged uses
the new entry; for a frame accepted before, the order is free.

A lane starts at most one frame every 8 cycles and takes one beat per cycle,
so it carries 150 Mframe/s of frames of up to 8 beats. The ports are
input-queued: a frame that waits for a busy lane holds back the frames behind
it on its port.

Latency, from the edge at which the first beat is accepted to the edge at
which ``ethL_tvalid`` rises with the first output beat, is at most 18 cycles
without contention, for every header type. Without contention means that,
since the engine last held no frame, every ``ethL_tready`` has stayed high,
and every frame has had its first five beats (all of a shorter frame) accepted
in consecutive cycles and has started at least 8 cycles after its lane's
previous frame started and after that frame's last beat was accepted.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester raises
``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable and holds
all four until ``csr_ack`` rises. ``csr_err`` and ``csr_rdata`` are valid
while ``csr_ack`` is high, and are 0 while it is low. The requester then lowers ``csr_req``; the engine
lowers ``csr_ack`` after it, and a new request may be raised once
``csr_ack`` is low. An access that is refused (``csr_err`` = 1) changes
nothing and reads 0. A write that is taken returns ``csr_rdata`` = 0.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``csr_addr``
     - Register
     - Access
   * - 0x2000 + S
     - station-to-lane entry of station S, bits 2:0
     - read, write
   * - 0x2100
     - identity: bits 3:0 ``LANES``, bits 63:32 0x48544530
     - read
   * - 0x2101
     - status: bit 0 ready (reset and SRAM clear done)
     - read
   * - 1024 L + 2 S + W
     - word W of station S's context in lane L
     - read, write
   * - 1024 L + 512 + 2 S + W
     - word W of station S's counters in lane L (W = 0 frames, 1 bytes)
     - read, write

L is 0 to 7, S is 0 to 255 and W is 0 or 1.

Any other address is refused, as are a write to the identity or status word,
a write of a lane number of ``LANES`` or more to the table, and any access to
a lane number of ``LANES`` or more. Unused bits of the table entries read 0
and are ignored on write.

Station context
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Name
     - Use
   * - 0
     - 47:0
     - ``ta``
     - expected transmitter address, compared with A2
   * - 0
     - 63:48
     -
     - stored, not used
   * - 1
     - 15:0
     - ``tci``
     - 802.1Q tag control (PCP, DEI, VID)
   * - 1
     - 16
     - ``tag_en``
     - insert the 802.1Q tag
   * - 1
     - 63:17
     -
     - stored, not used

Every bit reads back as written.

Registers against frames
~~~~~~~~~~~~~~~~~~~~~~~~

A write to context word 0 is held in the lane and does not change what frames
or reads see. A later write to word 1 of the same station writes both words
at once. A write to word 1 of another station writes that word alone and
keeps the held word 0; a second write to word 0 replaces it. A ``clk``
reset discards the held word. A read returns
the words that frames use. Each frame uses a whole context: the one before
the word-1 write or the one after it. A frame whose first beat is accepted
after the word-1 write is acknowledged uses the new context.

A counter write sets one word to the written value. Frame updates and
register accesses to the counters of one lane are applied in one order, so
that no update is lost or applied twice: every frame is counted either before
the write (and overwritten by it) or after it (and added to the written
value). A frame whose last beat is accepted after the write is acknowledged is
counted after it. A frame whose last output beat has left before
``csr_req`` rose is counted before it. For frames in between the order is
free.

A counter read returns a count that includes every frame whose last output
beat left before ``csr_req`` rose, and no frame whose last beat is accepted
after ``csr_ack`` rises. Counters wrap at 2^64.

Reset
-----

Each reset pin is synchronised to its clock, assertion and release alike, and
must be held low for at least 4 cycles of its clock. A reset starts at the
second rising edge after its pin falls and ends at the second rising edge
after it rises.

``rst_n`` resets the ``clk`` domain: the steering logic, every lane and the
``clk`` side of the register bridge. From the start of that reset,
``wlanP_tready`` and ``ethL_tvalid`` are low, and frames in the engine are
lost, including those cut off in mid-frame on either side. The station table
returns to station modulo ``LANES``. After the reset ends every lane clears
its contexts and counters to 0, which takes 256 cycles; ``wlanP_tready``
rises when every lane has finished, at most 260 cycles after the reset ends.
During the reset and the clear, register accesses complete with ``csr_err``
set and change nothing. An access in progress when the reset starts completes
the same way, unless the ``clk`` side had already answered it. That answer
then stands, and the reset may undo a write that was acknowledged without
error. The status word reads 1 whenever it can be read, so software polls it
until an access completes without ``csr_err``. Frames are not affected by
``reg_rst_n``.

After a ``clk`` reset, each input port discards beats until it sees one with
``sof`` set, and takes that beat as the first beat of a frame. A frame that
the engine had in flight is lost, and the fabric finds the start of the next
output frame by status bit ``first``.

``reg_rst_n`` resets the ``reg_clk`` side of the bridge. During that reset
``csr_ack`` is low. An access already handed to the ``clk`` side completes
there, and its response is dropped. A request raised in the first cycle after
the reset ends is taken once the ``clk`` side has finished any earlier access.

Scan
----

In scan shift ``scan_en`` is 1 and both clocks run at up to 100 MHz. Each
chain shifts one bit a cycle from ``scan_in[i]`` to ``scan_out[i]``. The
chains' lengths and order are in the integration notes. With ``scan_en`` at 0
the chains have no effect on function.
