A0 on the current RTL and lane, through the global route
========================================================

The RTL of ff88df9 (register bus in two cycles, runs/rtl_register_bus.rst)
and the lane of runs/lane_signoff_5.rst (95.904 um wide, 0.06 um narrower
than before, so every lane in the row moved) were taken from synthesis to
the global route. Top synthesis: 45,853 cells (45,298 before). All runs at
SS with placement parasitics after the tree and global-route parasitics
after it; hold at FF.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - After the tree: setup WNS / TNS, hold
     - On the global route after repair: setup WNS / TNS, hold, overflow
   * - 1: lane views of the old lane, tree as before, hold repair keeping
       60 ps of setup slack
     - b44b909
     - -46.1 / -1,080.2 ps, -4.7 ps
     - stopped during the global route
   * - 2: new lane views, tree as before
     - b44b909
     - -14.5 / -142.6 ps, -11.8 ps
     - stopped during the global route, for run 4
   * - 3: as 2, and the leaf balance of gated and ungated registers with the
       lanes' pins padded to the top's registers (a stage run on run 2's
       placement)
     - b44b909 with the tree of 9c1f715
     - +0.3 / 0 ps, -29.4 ps (hold repair kept 60 ps of setup slack and
       added 2 buffers)
     - not run
   * - 4: as 3, hold repair keeping 30 ps
     - 9c1f715
     - +0.4 / 0 ps, -9.9 ps
     - -22.8 / -113.1 ps, -2.8 ps, no overflow (12.71% of the tracks)
   * - 5: as 4, with the 36 scan inputs buffered (a new placement) and slew
       and capacitance repaired to 60% of their limits on the global route
     - bacc2a7 (the committed flow)
     - -18.1 / -91.0 ps, -9.2 ps
     - -23.8 / -195.4 ps, -32.2 ps, no overflow (12.82%)

Run 2 is where the new lane shows: its faster view (setup +27.7 ps against
+9.2 ps) took the ``ethL_tready`` miss after the tree from -45.2 to
-10.8 ps.

The gated registers
-------------------

The tree builder takes each clock gate as a sink at the depth of the
registers and gives the gated net a tree of its own. After the tree of run 2
the ungated registers stood at 708.1 ps and the gated ones at 801.2 ps, so
the ungated port registers (the ingress lookup registers, for example) sat
early against the mean arrival that the port budgets count from, and the
inputs into the late gated registers needed hold buffers on nets shared
with them. The inputs ``wlanP_tuser`` missed setup by 45.8 ps in run 1
behind a BUFx2 and an HB4xp67 of 190 ps at SS.

Tried first and dropped: moving each late gate's clock pin one level up the
tree (306 gates). The gated registers went from 764.4 to 772.7 ps, later, not
earlier: the higher nets are spread, and the gate's new wire cost more than
the buffer it skipped.

Kept (``flow/top/cts.tcl``): pad buffers in front of each leaf net that
drives only ungated registers, in rounds that measure the pads' delay, up to
the gated registers' mean (run 3: 708.1, 778.4, 792.7 ps against 801.2 ps
over three rounds, 319 leaf nets), then the branch balance with its target
raised to the top's registers where these stand later than the lanes' (the
lanes' pins took three pads each). Tree buffers went from 2,302 to 3,931;
the top's registers stand at 800.3 ps and the lanes' at 811.7 ps at SS.

Hold repair keeping 60 ps of setup slack left the ``wlan7_tuser`` inputs
30.7 ps short of hold after the tree (run 3); at 30 ps it left -9.9 ps after
the tree and -2.8 ps on the global route (run 4).

Run 5's slew repair on the global route inserted 1,411 buffers in 1,078
nets (1,428 slew violations against the 60% target); hold repair then found
1,869 endpoints and, keeping 30 ps of setup slack, left the ``wlan1_tuser``
inputs both 23.8 ps short of setup and 32.2 ps short of hold at the same
ingress register (``port[1].u_ingress/lookup_column``): the input's window,
300 ps of outside delay at SS against none at FF with 5% derates on an
800 ps tree, leaves the repair little room. Run 4 had put those inputs at
-13.4 ps and hold within 2.8 ps from another placement; which of the two
changes of run 5 moved them is not known.

What is left on the global route (run 4, ``reports/5_2_repair.txt``)::

   -22.8 eth7_tready u_lane7/eth_tready
   -22.1 eth6_tready u_lane6/eth_tready
   -13.4 wlan4_tuser[3] port[4].u_ingress/lookup_column[1]$_SDFF_PP0_/D
   -11.3 eth5_tready u_lane5/eth_tready

The placement picture of run 5 is ``top_place_2.png``.

B0
--

B0 by the committed flow (bacc2a7) on the same RTL and lane, 4 threads:
after the tree -67.6 ps (TNS -2,532.4 ps) and hold -10.8 ps, the
``wlan1_tuser`` inputs worst behind two HB4xp67 hold cells (119 and 158 ps at
SS) that hold repair placed despite the 30 ps it keeps; on the global route
no overflow (13.10% of the tracks), -95.0 ps after the first repair (the
allocator's grant into the hub over lane 4, in B0's 54.54 um band) and,
after the second setup round, -50.6 ps (TNS -524.0 ps) and hold -5.5 ps::

   -50.6 eth4_tready u_lane4/eth_tready
   -50.4 eth2_tready u_lane2/eth_tready
   -33.4 wlan3_tuser[7] port[3].u_ingress/lookup_row[5]$_SDFF_PP0_/D

The B0 floorplan check passed (strip 15.66 um, 6.05% of the A0 area; A0's
check passed too, on the committed flow's placement).
