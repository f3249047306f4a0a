First synthesis and the lane count
==================================

Runs: ``make lane-place`` and ``make top-place`` on the RTL of commit
4a7ab20, THREADS=4, 2026-12-19. The counts were read by ``make checks`` from
the lane's placed database and from the top's globally placed and stitched
database (``4_2_stitch.odb``, before timing repair).

The lane count is the one whose placed total (``LANES`` times the lane's
cells plus the top's cells) comes nearest 233,000 cells. The first synthesis
and placement of each level gave these counts (taps, fill and decap left out,
the lanes counted as macros at the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesised
     - Placed
     - SLVT placed
   * - ``hte_lane``
     - 19,933
     - 20,215
     - 9.1%
   * - ``hte`` (own logic)
     - 36,984
     - 44,575
     - 4.2%

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Total as placed
     - Distance from 233,000
   * - 6
     - 165,865
     - 67,135
   * - 7
     - 186,080
     - 46,920
   * - 8
     - 206,295
     - 26,705

``LANES`` is therefore 8, with eight output ports and 32 SRAMs. Lines from
``make checks`` (``scripts/check_cells.py``)::

   cells: lane 20215, top 44575, 8 x 20215 + 44575 = 206295 (88.5% of 233000)
   cells: LANES 6/7/8 give 165865 / 186080 / 206295, so 8; 8 built

The lane came out at 20,000 cells against the plan's estimate of 27,000, and
the top at 44,600 against 30,000. The top's excess is the ingress and skid
registers (11,200 flops with the hub and transit registers) and the port and
repeater buffers that placement added. The block is smaller than the
requirements' 233,000 cells because the lanes need fewer cells than
estimated; no logic was added to reach a size.
