A0 on the current RTL, routed by the flow of 9c1f715
====================================================

Database: run 4 of top_tree_4.rst (RTL of ff88df9, the lane of
lane_signoff_5.rst, the tree's balance of gated registers, hold repair
keeping 30 ps of setup slack), detailed-routed and taken through the fill
and final stages by ``make build/hte/6_final.odb REV=A0 THREADS=8`` at
commit 9c1f715, whose route stage ran to the router's own end. It is not
the committed flow's database: that one also buffers the scan inputs and
repairs slew to 60% on the global route (bacc2a7), and ends the route at the
30th iteration (7e87c1c). No GDS or sign-off run was made of it. Layout
picture: ``top_final_2.png``.

Detailed route: 48,895 violations after the first iteration, 12,442 after
the second, 694 after the fourth, 4 after the 14th and 2 from the 27th on;
the 58th (guide tiles) then ran alone on one core for about 30 minutes, and
the route ended with 2 markers, 1 h 51 min in all at 8 threads. Both are
metal spacing against the notch's routing obstruction, at x = 107.94 to
108.00 um on M2 and M4, as in A0's first route: the obstruction's edge at
the leg's width of 108 um is where the router leaves them.

Final stage (``reports/6_final.txt``, extracted)::

    wns_ps -86.9
    tns_ps -10862.3
    worst_hold_ps -11.6
    cells 61601
      -86.9 steer[3].u_allocator/select[7]$_SDFF_PP0_/QN steer[3].u_hub/hub_last$_DFF_P_/D
      -83.6 steer[7].u_hub/lane_data[19]$_DFF_P_/QN u_lane7/in_data[19]
      -71.7 steer[2].u_allocator/select[5]$_SDFF_PP0_/QN steer[2].u_hub/hub_data[62]$_DFF_P_/D
    ss_worst_hold_ps -4.1
    ff_wns_ps 129.9
    ff_worst_hold_ps -11.6

Against the first routed A0 (-173.8 ps, -16.7 ps) the register bus and the
input windows are gone from the worst paths. What is left are the
allocators' grants into the hubs' AND-OR and the hubs' registers into the
lanes over lanes 3 and 7, which stood above -15 ps on the global route: the
extraction is slower than the global route's estimate, as in the first
route. The clock tree: the top's registers at 867.2 ps at SS and the lanes'
at 860.9 ps (800.3 and 811.7 ps after the tree). 359 pins are over the slew
limit at SS in the flow's own report, up to 590 ps; the committed flow's
slew repair on the global route was made after this route's global stage.
