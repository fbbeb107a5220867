Top: scan, clock tree and routing
=================================

Top runs 5 and 6 take the top from the placed trial netlist towards GDS on 4 threads, with the lane's views of lane
run 14 (written one corner to a session from that run's clock-tree database). The lane's outline and pins did not
change after lane run 14, so the abstract is the routed lane's, but its Liberty arcs carry placement parasitics.

Scan
----

The top had kept plain flops. ``flow/tical_top/scan_flops.tcl`` now swaps them for scan flops after the floorplan,
and ``flow/tical_top/scan.tcl`` moves each ``u_lane_0/scan_in[k]`` pin onto a net of its own, which the top's
segment k then drives through its end latch. The top's 3,302 flops (3,231 on cal_clk, 71 on ring_clk) form eight
segments of 412 or 413 flops, with one lockup latch inside segment 7 and one at the end of each. The scan shift
simulation of the placed top with the lanes of lane run 14 passed every chain (8,068 to 8,077 flops a chain).

Run 5, the stock tree
---------------------

The tree builder covered the 760 um strip with nine levels. cal_clk reached the sinks between 401 and 692 ps at
SS, a skew of 213 ps, well over the plan's 100 ps. Setup after repair was -37.5 ps on 44 endpoints, hold +29.5 ps
at SS and +9.9 ps at FF after 1,254 endpoints were repaired. Global routing ended with no overflow (M5 at
20.8 %).

Run 6, a cal_clk trunk
----------------------

``flow/tical_top/pre_cts.tcl`` lays a buffered line of BUFx16f from the cal_clk mux at the strip's west end to
the middle of the strip, and an H-tree from there to one tap in each lane's column. Each lane's cal_clk pin hangs
on its column's tap, and the tree builder grows a local tree under each tap (``CTS_ARGS -clk_nets``). The SRAM
clock pins are held off the tree and join their column's tap afterwards.

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold)
     - Run 5
     - Run 6
   * - cal_clk at the top's flops (ps)
     - 401 to 692
     - up to 600.6 (``u_top_regs``)
   * - cal_clk at the lane pins (ps)
     - 
     - 490 to 509, plus 61 to 74 inside the lane
   * - cal_clk at the SRAMs (ps)
     - 
     - 411
   * - setup WNS after the tree (ps)
     - -37.5
     - -35.6 (TNS -1,345, 87 endpoints)
   * - setup WNS after global routing (ps)
     - 
     - -37.2 (36 endpoints)
   * - hold WNS, SS / FF (ps)
     - +29.5 / +9.9
     - +30.2 / +5.7
   * - hold buffers
     - 
     - 769 (56 um2, 1.1 % of cell area)
   * - cells
     - 
     - 44,526 (5,203 um2), 22.8 % SLVT
   * - global-route overflow
     - 0
     - 0

The remaining setup misses are the broadcast paths from ``u_top_regs`` to the eight lane controllers (the
deadband and update settings into ``sram_wdata`` and the step flops), which sizing does not close. Registering the
broadcast settings inside each ``tical_lane_ctl`` would remove them, which is an RTL change after the freeze and
goes to an ECO. The top's own cal_clk sinks reach 600.6 ps, 5.6 ps over the 595 ps limit. The SRAMs are clocked
about 100 ps ahead of the lane controllers' flops on purpose, which cleared their 50 ps hold requirement at FF.

Detailed routing of run 6 first stopped when its process was ended after the first iteration (16,940 violations
after iteration 0). Restarted from the global-route database on 8 threads, it ended with no violation after
35 minutes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Setup repair in this top takes about 15 s a move with both corners loaded, so it works on the worst endpoints only
(``TNS_END_PERCENT`` 5, no last gasp), which costs total negative slack.

The routed top, from ``flow/tical_top/report_clocks.tcl`` on ``6_final.odb`` with the flow's extracted parasitics
and the lane views of lane run 14 (``build/tical_top/reports/6_2_report_clocks.txt``)::

    slow setup wns     -16.7 ps  tns      -188.5 ps  failing 26
    slow hold  wns      27.7 ps  tns         0.0 ps  failing 0
    fast setup wns     279.8 ps  tns         0.0 ps  failing 0
    fast hold  wns       7.0 ps  tns         0.0 ps  failing 0
    cells 44526  area 5202.9 um2  hold buffers 769  area 56.1 um2 (1.1 %)

The flow's own drop analysis in the final report, with the grid fed at its top straps, read 3.43 mV on VDD and
2.97 mV on VSS (0.5 % and 0.4 % of 0.7 V), against the top's 2.0 %. The project's scripts on ``6_final.odb``
(``make measure-top``) read:

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - ``scripts/utilization.py``
     - 11.1 % of the core outside the macros; channels 8.016 um west and east of every partition, 6.24 um to
       the south edge (limit 10 um)
   * - ``scripts/slvt_share.py``
     - 22.83 % of 44,526 cells (limit 25 %)
   * - ``scripts/hold_account.py``
     - 769 hold buffers, 56.1 um2, 0.99 % of cell area (limit 8 %): scan 0.10 %, other 0.89 %, lane-clock
       crossings and SRAM pins none. An estimate of the buffers each corner needs alone: SS 0.01 %, TT 0.04 %,
       FF 0.10 %.

The hold account puts no buffer on the SRAM pins, while the SRAMs' inputs needed hold repair in run 5. Its path
classes follow the structure within 200 nets forward, so buffers in front of an SRAM input behind other logic may
count as other. This was not checked by hand.

Not run on the top: the GDS merge, which waits for the routed lane's GDS, the scan shift on the routed netlists, flat
timing with the routed lane, and the sign-off command.
