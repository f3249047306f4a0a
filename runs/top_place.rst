Top placement
=============

Runs: ``make top-place`` (REV=A0, THREADS=4) on commit 8f4406e's flow with
the lane's placed views, 2026-12-20.

.. image:: top_place.png

The first placement of the top missed by 55 ps. Every one of the worst paths
started at the read-slot select of an input port's skid queue in the leg and
ended at a far lane's hub register in the band::

   worst paths: slack_ps start end
      -55.4 port[7].u_ingress/read_slot[0]$_SDFFE_PP1P_/QN steer[5].u_hub/hub_data[126]$_DFF_P_/D
      -49.0 port[7].u_ingress/read_slot[0]$_SDFFE_PP1P_/QN steer[6].u_hub/hub_data[126]$_DFF_P_/D
      -43.8 port[7].u_ingress/read_slot[3]$_SDFFE_PP0P_/QN steer[0].u_hub/hub_data[108]$_DFF_P_/D

The select drives a four-way mux of 162 bits and then eight hubs' AND-OR
trees, so its fanout and the wire from the leg to the hubs share one cycle.
The placement stage that reached positive slack (``flow/top/place.tcl`` as
committed) uses the ingress guides during global placement only, lets
timing repair and legalisation move cells up to 400 um across the band and
the leg in three rounds, and puts the guides back on the legal placement.
The same paths are then the worst, with positive slack::

   wns_ps 0.7
   tns_ps 0.0
     0.7 port[7].u_ingress/read_slot[1]$_SDFFE_PP0P_/QN steer[5].u_hub/hub_data[112]$_DFF_P_/D
     1.5 port[3].u_ingress/lookup_column[1]$_SDFF_PP0_/QN port[3].u_ingress/head_start[1]$_SDFFE_PP0P_/D
     2.0 u_bridge_core/lane_target[4]$_DFFE_PP_/QN u_bridge_core/response_data[40]$_SDFFCE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - top-place
   * - setup WNS at SS
     - -55.4 ps
     - +0.7 ps
   * - TNS
     - -858.7 ps
     - 0
   * - hold, ideal clock
     - +19.9 ps
     - +19.5 ps
   * - cells (own logic)
     - 45,062
     - 44,884
   * - SLVT
     - 10.0%
     - 4.2%

The placement check (``flow/top/check_floorplan.py``) passes: 13.5% of the
top's rows are used, 11,198 scan flops are on their chains, the channels
hold one repeater, and the south strip holds every output port buffer. It
also shows that the transit registers of lanes 5 to 7 were placed outside
their guides, nearer the hubs, so the wire to those lanes' input registers
is long. Timing at the top is read from the lane's views, with ideal clocks
and placement parasitics; the clock tree, routing and flat timing are still
to come.
