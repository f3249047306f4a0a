A0 routing on the 70.2 um band
==============================

A0 from its clock tree (run record Top clock tree with chains stitched by
clock group) through ``make top-grt`` and ``make top-final``, flow of
commits 6a50bb6 and 1918da6, 8 threads for the global stages and 10 for
detailed routing.

Global route (``flow/top/grt.tcl``, adjustment 0.15 on M2 to M7): no
overflow after 11 rounds, 1,403,597 um of wire on 61,693 nets::

    Total         17114959       2182807           12.75%             0 /  0 /  0

Repair on the global route's parasitics, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS
     - Hold
   * - read off the global route
     - -174.4 / -11,825.8 ps, 453 endpoints
     - not read
   * - after the setup round (230 buffers removed, 238 inserted, 1,274 resized)
     - -77.8 / -634.5 ps, 21 endpoints
     - 535 endpoints, worst -31.0 ps
   * - after the hold round (2 buffers, 15 resized) and the incremental route
     - -199.9 / -3,993.7 ps
     - -2.1 ps
   * - after the second setup round with every buffer kept (``grt_repair.tcl``)
     - -136.5 / -2,692.3 ps
     - -2.1 ps

The first round's figure is read before its own new and resized cells are
routed; the incremental route put the bridge's command bus back at -199.9 ps.
What is left (``reports/5_2_repair.txt``)::

    -136.5 u_bridge_core/lane_address[1]$_DFF_P_/QN register_bus[7].u_stage/lane_address[1]$_DFF_P_/D
    -133.6 wlan5_tuser[2] port[5].u_ingress/lookup_column[5]$_SDFF_PP0_/D
     -88.8 u_bridge_core/lane_data[31]$_DFF_P_/QN register_bus[7].u_stage/lane_write_data[31]$_DFF_P_/D

- The bridge's command bus runs from the bridge in the west of the band to
  the register stage over lane 7, about 800 um in one cycle, through eight
  BUFx12f repeaters of 90 to 108 ps each. It is launched behind the bridge's
  clock gate (931.0 ps at SS, late) and caught on branch 7. The plan keeps
  every wire under about 350 um a cycle; this bus breaks that, and the fix
  is in the RTL (a stage that passes the command on towards the far lanes),
  not in the flow.
- The ``wlan5_tuser`` inputs carry five hold buffers (two HB4xp67 of 139 and
  161 ps) between the port and the ingress register, for the input's hold at
  FF against a leg register clocked late.
- The ``ethL_tready`` inputs miss by about 77 ps at SS for the reasons given
  in the tree's record.

Detailed route (``flow/top/route.tcl``, 10 threads): 49,154 violations after
the first iteration, 11,747 after the second, 716 after the fourth and
between 3 and 9 from the thirteenth on; the router spent its remaining
iterations on those few and went on into its guide-tile repair, where one worker ran for more
than 20 minutes on the end-of-line check.
