Integration notes
=================

``hte`` is placed in the data-plane SoC as one hard block with an L-shaped
outline. The receive reorder engine sits in the block's northeast notch and
drives the eight input ports on the notch's two inner edges. The packet fabric
takes the output ports on the south edge. The register port, both clocks, both
resets and the scan ports are on the west edge. The ports themselves are
specified in the Interface document, and the floorplan in the Specification,
section Floorplan.

Hand-off views
--------------

Both revisions are delivered. The views of each revision's top are written
from that revision's routed database. The lane views are written once, from
the routed lane database, and delivered unchanged with both revisions.
``make lane-final lane-abstract`` writes the lane's GDS, LEF and Liberty
views, from the routed lane database of run hte_lane-1. The top's views, and
a make target that writes every hand-off view of a revision, wait for the
top's clock tree and routing, which have not been run yet.

.. list-table::
   :header-rows: 1

   * - View
     - A0
     - B0
   * - ``hte`` GDS
     - A0 top
     - B0 top
   * - ``hte`` netlist, with the lanes as instances of ``hte_lane``
     - A0 top
     - B0 top
   * - ``hte`` LEF
     - A0 outline and pins
     - B0 outline and pins
   * - ``hte`` Liberty, SS and FF
     - A0 top
     - B0 top
   * - ``hte`` SPEF, for each corner
     - A0 top
     - B0 top
   * - ``hte`` SDC, ``func`` and ``shift``
     - one set
     - the same set
   * - ``hte_lane`` GDS, netlist, LEF, Liberty (SS and FF), SPEF and SDC
     - one set
     - the same files
   * - pin order, one file per edge
     - one set
     - the same files

A revision is handed off when it signs off. The hand-off of B0 also requires
that the lane databases of both revisions are identical, and that a scripted
comparison of the two revisions' pins finds every pin off the moved edge in
its A0 place and the pins on it in their A0 order.

Power feed
----------

``hte`` has no pads of its own. The SoC is a flip-chip design with copper
pillar bumps, and its bumps land on the block's M9 straps, which are the top
metal of the kit. The bump array is taken at 60 um pitch, the finest pitch in
common production for copper pillars, with ``VDD`` and ``VSS`` bumps
alternating in a checkerboard. Each bump has a 30 um pad, about half the
pitch, which is the usual pillar diameter at that pitch. A pad that wide covers
four or five M9 straps of its own net.

Only the bumps whose centres lie inside the L outline feed the block. The
bumps over the notch belong to the reorder engine. The block's own figures
are:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 ``VDD``
     - A0 ``VSS``
     - B0 ``VDD``
     - B0 ``VSS``
   * - bumps over the block
     - 29
     - 29
     - 23
     - 23
   * - feed points on M9
     - 630
     - 630
     - 570
     - 540

A pad is connected to every M9 strap of its net that runs under it. The
sign-off check is fed at the crossings of those straps with the same net's M8
straps inside the pad, since the drop solver has its nodes there. A strap
under a pad with no such crossing is fed once, at the pad's centre.
``make top-power-sources`` (``flow/top/power_sources.py``) reads the grid of
each revision, places the points and writes the ``[power]`` tables in
``signoff/hte_power.toml`` and ``signoff/hte_b0_power.toml``, so the points
follow the grid whenever it changes.
The drop above the M9 straps, in the bumps and the SoC's package, belongs to
the chip's budget.

Pin sides and order
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - notch's south-facing inner edge, next to the inner corner
     - ``wlan0`` to ``wlan3``, on M5 and M7
     - 4 x 163 = 652
   * - notch's west-facing inner edge (east side of the leg)
     - ``wlan4`` to ``wlan7``, on M4 and M6
     - 4 x 163 = 652
   * - south edge
     - ``eth0`` to ``eth7``, each port under its lane
     - 8 x 187 = 1,496
   * - west edge
     - register port (146), ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
       (4) and scan (73)
     - 223
   * - north and east edges
     - none
     - 0

An input port has 162 input pins and ``wlanP_tready``. An output port has 186
output pins and ``ethL_tready``. The block has 3,023 signal pins.

The order of the pins along each edge is kept in the repository as one file
per edge, which the pin placement reads, and the files are delivered with both
revisions. The ``wlan`` pins follow the reorder engine's pin order. Lanes are
numbered from west to east, so ``eth0`` is the westmost output port. Each
``eth`` pin stands below the lane pin that it connects to, so that the wires
across the south strip are short and straight.

Clocks and resets at the boundary
---------------------------------

``clk`` must be the clock that times the reorder engine's and the fabric's
port registers, because the budgets of the ``wlan`` and ``eth`` ports are
synchronous to it. The port budgets count from the mean clock arrival at the
block's port registers. The block's Liberty view gives the insertion delay from
the ``clk`` pin to those registers, and the SoC's tree is balanced to it.
Inside the block the top's tree must allow for the lanes' own insertion delay,
which the lane's Liberty view gives as 225 ps at SS and 139 ps at FF from its
clock pin (run hte_lane-1).

``reg_clk`` runs at up to 250 MHz and needs no phase relation to ``clk``. It
may stop, and frames never depend on it.

``rst_n`` and ``reg_rst_n`` are asynchronous inputs that are synchronised
inside the block. They may be asserted together or alone, in any order. Their
minimum width and their effect are given in the Interface document, section
Reset. The block drives no clock or reset out.

In scan shift the tester drives both clock pins at 100 MHz.

Port budgets
------------

Each budget is the delay outside the block, the same in both directions on an
interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget
   * - frames in, from the reorder engine
     - ``wlanP_*``
     - ``clk``
     - 300 ps
   * - frames out, to the packet fabric
     - ``ethL_*``
     - ``clk``
     - 420 ps
   * - register port
     - ``csr_*``
     - ``reg_clk``
     - 1.8 ns
   * - scan, in ``shift`` mode
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 100 MHz shift clock
     - 4.0 ns

The least delay outside the block is taken as 0, so the block closes hold
against a neighbour that adds none. Each input is taken as driven by a
``BUFx4_ASAP7_75t_R``, and each output as loaded with 5 fF.

Register port timing
--------------------

An access is a four-phase handshake on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Step
     - Requester
     - Block
   * - 1
     - raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``,
       all within the port budget after one ``reg_clk`` edge
     - captures all four in flops at the pins at that edge
   * - 2
     - holds all four
     - raises ``csr_ack`` with ``csr_err`` and ``csr_rdata`` at one edge
   * - 3
     - lowers ``csr_req``
     -
   * - 4
     -
     - lowers ``csr_ack`` and returns ``csr_err`` and ``csr_rdata`` to 0
   * - 5
     - may raise the next request at the first edge at which it sees
       ``csr_ack`` low
     -

The block samples the command words only in its pin flops, at the edge that
also captures ``csr_req``, so the words need no setup beyond the port budget.
The outputs change only at rising edges of ``reg_clk``. The time from step 1
to step 2 includes two synchronisers and the lane's wait for a free SRAM
cycle, so it is not fixed, and the requester waits for ``csr_ack``. With
``clk`` at 1.2 GHz and ``reg_clk`` at 250 MHz or slower, ``csr_ack`` rises at
most 11 ``reg_clk`` cycles after the edge that captures ``csr_req``:

- The request leaves for the ``clk`` side at the next edge. After a completed
  handshake the earlier access has cleared by then. After a ``reg_clk`` reset
  that cut off an access the ``clk`` side had just taken, the request waits
  for that access to clear, at most 2 cycles more.
- The completion reaches the ``reg_clk`` synchroniser at most 21.5 ns after
  the request leaves: the 0.75 ns crossing bound and one ``clk`` period to
  the ``clk`` synchroniser, 23 ``clk`` cycles to the completion, and 0.75 ns
  back. The 23 cycles are the synchroniser's second flop, SETTLE, DECODE, the
  lane request (LANE), the register stage, the lane's input register and
  request flag, at most 12 cycles to a counter's answer (2 waiting to enter the
  update queue behind two frame updates, 5 in the queue, 5 in the counter
  pipeline and the acknowledge flop), the register stage, COLLECT, REPLY and
  the completion flop. A context access answers sooner, after at most one
  cycle's wait for a frame's lookup.
- 21.5 ns is within 6 ``reg_clk`` periods, so the synchroniser's first flop
  takes the completion at the sixth edge after the request leaves at the
  latest, its second flop at the seventh, and ``csr_ack`` rises at the eighth:
  9 cycles after the capture, 11 after such a reset.

Abstracts
---------

The lane abstract is written from the routed lane database, because the top's
clock tree is balanced to the lane's internal clock arrival and an abstract
taken before routing gives a different latency. The lane's LEF gives its outline
(96.336 x 138.24 um), the signal pins on its north edge
(frame input, credit, ready, register slave, clock, reset and scan) and south
edge (``eth_*``), the supply pins on M5 and obstructions on M1 to M5.

Each Liberty view, of the lane and of the top, is written in a session with
one corner loaded and from constraints without a driving cell on the clock
pin. Both rules keep hold misses at the next level visible. With several
corners loaded the fast view would take the slow clock-to-output, and a
driving cell would add its delay to every arc.

The block's LEF states the L outline, so that the reorder engine can be placed
in the notch. The SRAM macro has a typical view only, so each timing figure in
the views that rests on it is an estimate.

Scan chains
-----------

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The lanes' chains are
wired straight to the top's pins.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Length (flops)
   * - 0 and 1
     - top
     - ``clk``
     - 3,683 each
   * - 2
     - top
     - ``clk``
     - 3,682
   * - 3
     - top
     - ``reg_clk``
     - 150
   * - 4L + 4 to 4L + 7
     - lane L
     - ``clk``
     - 1,280 to 1,281

The lengths are those of the stitched netlists, as the scan check of
``make checks`` reads them. The top holds 11,198 scan flops, 11,048 on its
``clk`` side and 150 on its ``reg_clk`` chain. A lane holds 5,123. The flow
balances the chains of a level to within one flop, and every chain shifts
through in the scan check.

The order of the flops in each chain is the flow's stitching by placement, as
the level's netlist holds it. ASAP7's scan flop has an inverted output only,
so a chain can invert between flops, and the number of inversions along each
chain is read from the same netlist. The synchroniser flops are in no chain.

Changes in B0
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - B0 against A0
   * - notch
     - 15.66 um (58 rows) deeper along its south-facing inner edge, so
       748.656 x 112.86 um
   * - area
     - 6.05% smaller, 181,960.97 um2 against 193,684.92 um2
   * - bounding box
     - unchanged
   * - ``wlan0`` to ``wlan3`` pins
     - move south with the edge and keep their order
   * - all other pins
     - in their A0 places
   * - lanes
     - the same databases and views, possibly at other places
   * - top netlist, clock tree, routing and views
     - built again
   * - ports, registers, port budgets and latency
     - unchanged

The identity word is the same in both revisions.
