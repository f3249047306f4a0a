A0 on the RTL of ff88df9, routed by the committed flow
======================================================

Database: ``build/hte`` of commit 20a83d3 (flow of bacc2a7, with the route
ended at the 30th iteration by 7e87c1c), on the lane of
``lane_signoff_5.rst``. It continues run 5 of ``top_tree_4.rst`` (global
route at setup -23.8 ps and hold -32.2 ps), through ``make top-droute`` and
``make top-final`` at 8 threads, and a sign-off run. Layout picture:
``top_final_3.png``.

Detailed route
--------------

53,880 violations after the first iteration, 14,348 after the second, 233
after the 11th and 6 at the 30th, where it ended (1 h 27 min at 8 threads,
peak 14.0 GB). All six are metal spacing on M2 and M4 between wires of
``port[5].u_ingress`` and the notch's routing obstruction, at x = 107.94 to
108.00 um::

    violation type: Metal Spacing
        srcs: obstruction: ... net:port\[5\].u_ingress/_0946_
        bbox = (107.9870, 226.1340) - (108.0000, 226.1520) on Layer M2

The obstruction stands 0.2 um east of the leg's edge (x = 107.8 um), so that
the pins on the notch's edges keep their spacing. The router uses that
strip, which lies outside the block's outline, and its wires there end
within spacing of the obstruction. Seen in all three routes of A0; not
repaired.

Final stage
-----------

Extracted, from ``reports/6_final.txt``::

    wns_ps -94.5
    tns_ps -10433.6
    worst_hold_ps -30.3
      -94.5 u_lane5/credit steer[5].u_allocator/credit_return$_SDFF_PP0_/D
      -93.2 steer[1].u_allocator/select[0]$_SDFF_PP0_/QN steer[1].u_hub/hub_data[86]$_DFF_P_/D
    ss_worst_hold_ps -17.2
    ff_wns_ps 133.8
    ff_worst_hold_ps -30.3

The slew repair to 60% of the limit on the global route did not close the
gap to extraction: setup fell from -23.7 ps (global route, after fill) to
-94.5 ps, and 141 pins are still over the 320 ps slew limit at SS (up to
556 ps). The same two paths on both databases:

.. list-table::
   :header-rows: 1

   * - Path, net
     - Global route
     - Extracted
   * - ``u_lane5/credit`` to ``credit_return``, slack
     - +8.8 ps
     - -94.5 ps
   * - its lane clock pin (launch, SS late)
     - 655.9 ps
     - 689.7 ps
   * - its BUFx2 into a 124 um wire, wire capacitance
     - 40.6 fF
     - 47.1 fF
   * - that wire and the AND2 behind it
     - 229.1 ps
     - 259.9 ps
   * - ``steer[1]`` grant to ``hub_data[86]``, slack
     - +10.0 ps
     - -93.2 ps
   * - its 60-load grant net, capacitance
     - 59.7 fF
     - 68.1 fF
   * - the AO222 behind that net
     - 177.6 ps
     - 212.2 ps

Each long net carries 11 to 16% more wire capacitance once extracted, and
its delay rises by 13 to 40%. The flow now scales the estimates' wire
capacitance by 1.15 (``flow/top/load.tcl``), from the placement on, so
that repair on the global route sees these nets as the extraction will.

The clock tree, extracted: the top's registers at 892.6 ps mean arrival at
SS and the lanes' at 887.6 ps (-5.0 ps), the lanes spread over 27.5 ps;
at FF 621.5 ps and 614.0 ps.

Sign-off, in part
-----------------

The whole run (``--only`` every check but DRC, at 6 threads, beside a DRC
run of its own) was stopped by the machine's memory limit in its routing
check, after lock, size, design, structure, bench, equivalence, coverage,
RTL and gate-level simulation had passed (gatesim: the RTL assertions now
wait for the first reset, and every run passes). A second run of the
crossing, clock, electrical and slack checks::

    OPEN  crossings    6 of 11 items passed, 542 s
    OPEN  electrical   4 of 13 items passed, 1916 s
        fail slew/func/SS: 141 pins over; worst port[2].u_ingress/slot[1].data[33]$_DFF_P_/SI 0.5561 ns (at most 0.32)
        fail capacitance/shift/SS: 1 pins over; worst scan_in_33_buffer3008/Y 187.8 fF (at most 184.3)
    OPEN  slack        23 of 30 items passed, 1918 s
        fail setup/func/SS: -0.094543 ns (at least 0), u_lane5/credit to steer[5].u_allocator/credit_return$_SDFF_PP0_/D; 796 of 29588 endpoints miss, by 16.41 ns in all
        fail hold/func/TT: -0.006313 ns (at least 0), wlan1_tuser[0] to port[1].u_ingress/lookup_column[5]$_SDFF_PP0_/D; 6 of 29496 endpoints miss
        fail hold/func/FF: -0.015075 ns (at least 0), eth1_tready to u_lane1/eth_tready; 26 of 29496 endpoints miss, by 0.1401 ns in all
        fail hold/shift/SS: -0.05738 ns (at least 0), scan_in[1] to port[0].u_ingress/slot[0].keep[3]$_DFF_P_/SI; 4 of 43519 endpoints miss
        fail hold/shift/FF: -0.041431 ns (at least 0), scan_in[0] to u_bridge_core/lane_data[22]$_DFF_P_/SI; 30 of 43519 endpoints miss

The crossings check found the lanes' ``rst_n`` pins taken by the reset
entries (a shift-only entry comes first in shift mode); with the ``other``
entry first and one reset entry for both modes, a run of the crossings
check alone on the same database passed all three (8 of 10 items). Left
open: ``u_bridge_front.acknowledge``, where the placement now ends the
reg_clk scan chain, reaches ``scan_out[3]``, which the SDC times against
clk, and the static entry for the chain's former end matches nothing.

Setup misses on the long nets of the final stage's report. Hold misses at
the ports: the ``ethL_tready`` inputs at FF, the ``wlanP_tuser`` windows at
TT, and in shift mode the scan inputs, whose buffers (bacc2a7) left them
short at every corner. The DRC run of this database had not ended when the
work was landed.
