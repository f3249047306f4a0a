Runs
====

One row for each run that decided something. Slack is at SS (0.63 V,
100 C) in the functional mode, hold at FF; the area is the die's. Each run
has its record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first placement
     - ``hte_lane``
     - placed
     - +38.3
     - 0
     - +11.8 (ideal clock)
     - not run
     - not run
     - 13,317
     - first_synthesis
   * - hte_lane-1
     - ``hte_lane``
     - GDS, sign-off
     - +9.2
     - 0
     - +5.2
     - 0
     - 0
     - 13,317
     - lane_signoff_1
   * - hte_lane-2
     - ``hte_lane``
     - sign-off, recorded
     - +9.2
     - 0
     - +5.2
     - 0
     - 0
     - 13,317
     - lane_signoff_2
   * - hte_lane-3
     - ``hte_lane``
     - SIGNOFF PASS
     - +9.2
     - 0
     - +5.2
     - 0
     - 0
     - 13,317
     - lane_signoff_3
   * - first placement
     - ``hte``
     - placed
     - -55.4
     - -858.7
     - +19.9 (ideal clock)
     - not run
     - not run
     - 172,406
     - top_place
   * - top-place
     - ``hte``
     - placed
     - +0.7
     - 0
     - +19.5 (ideal clock)
     - not run
     - not run
     - 172,406
     - top_place
