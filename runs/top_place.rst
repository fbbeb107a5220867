Top placement
=============

All top runs use 4 threads, synthesis at WC with LVT, RVT and SLVT cells, ``-noabc`` and the lane as a black box
from its Liberty. Timing is at placement with ideal clocks, setup at SS, before any setup repair (the flow repairs
setup after the clock tree).

Runs 1 to 3, early lane abstract
--------------------------------

Runs 1 to 3 placed the top on an early abstract of the lane: the outline and pins that the lane's own pin and grid
scripts give, with estimated Liberty arcs (250 ps of clock insertion inside the arcs). Run 1 (600.9 by 189.3 um)
was the first full-size placement, with all 16 macros legal in R0. The lane controllers settled around their own
SRAMs without guides, and the north and south port buffers in their bands, but the top ring node landed at
x = 195 um, pulled by ``u_top_regs``. Run 2 fenced the ring node at the strip's west end and met cal_clk
(+16.8 ps), and a global route of it showed no overflow (M5 at 22 %). Run 3 followed the lane's outline of 86.4 by
172.8 um: the die grew to 763.344 by 230.04 um at a pitch of 94.416 um with 8.016 um channels, and cal_clk fell to
-48.9 ps. Its worst path ran from the deadband and update registers of ``u_top_regs`` at x = 276 um through
about 330 ps of buffering to ``u_lane_ctl_5`` and ``u_lane_ctl_6``, then through the threshold shifter and the
shared 64-bit adder into ``sram_wdata`` and the step flops.

Run 4, the lane's own views
---------------------------

Run 4 used the abstract and Liberty that ``make lane-views`` wrote from lane run 10, and a placement guide that
holds ``u_top_regs`` in the middle of the strip. From ``build/tical_top/reports/3_6_report_place.txt``::

    clock rx_clk_0   wns  -5004.3 ps  tns -1117637.9 ps  failing 224
    clock rx_hclk_0  wns    698.0 ps  tns        0.0 ps  failing 0
    clock cal_clk    wns    -15.3 ps  tns      -44.4 ps  failing 6
    macro u_lane_0                     R0   (8.016, 6.240) legal
    macro u_lane_ctl_0/u_sram/u_ram    R0   (51.216, 191.856) legal
    macro faults 0
    cells 43636  area 4809.1 um2

cal_clk now meets its placement target of -62 ps. Every rx_clk failure is an ``adc_data`` input of a lane: the
lane's views were written from its placed database, before its clock tree, and carry clock-tree-path arcs of 4.2
to 7.3 ns that the timer takes off every setup check at the partition's inputs. With those arcs stripped from a
scratch copy of the views, every lane's rx_clk port paths showed +319 ps. The views must be written from the lane's
database after its clock tree, which is the next stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (early abstract)
     - Run 4 (lane views)
   * - Die (um)
     - 763.344 x 230.04
     - 763.344 x 230.04
   * - cal_clk WNS / TNS (ps)
     - -48.9 / -1,272
     - -15.3 / -44.4
   * - rx_clk WNS (ps)
     - +66.9
     - -5,004 (view arcs before the lane's clock tree)
   * - Cells placed
     - 43,147
     - 43,636
   * - Cell area (um2)
     - 4,759
     - 4,809

Unmet and unchecked
-------------------

- rx_clk at the partition inputs, as above, until the lane's views come from its clock-tree database.
- The top holds 37,126 cells at synthesis and 43,636 at placement (about 5,400 of them port buffers), over the
  plan's 14,000 and the 28,000 of the locked configuration. Each lane controller is about 4,400 cells.
- The remaining cal_clk paths end in ``u_lane_ctl_6`` and ``u_lane_ctl_7``. Registering the broadcast settings
  inside each lane controller would remove the long wire from ``u_top_regs``.
- Clock tree, routing, hold, IR drop and the top's scan swap and chain stitching were not run. The lane views carry
  no scan arcs, so shift timing through the partitions is not checked.

Run 10, chains through the lanes first
--------------------------------------

Up to run 8 each top chain ran from ``scan_in`` through the top's own segment into lane 0, so placement moved
``u_lane_0``'s scan inputs from the ports to the segments' end latches. Sign-off's ``equiv`` and ``rtl`` checks
compare macro inputs with the RTL, and both counted those 8 inputs as differences in top run 8::

    fail macros: 8 of 4272 macro inputs differ from the synthesised netlist: u_lane_0/scan_in[0], ...

Run 10 reverses the order. Chain k now enters lane 0 from ``scan_in[k]`` and passes lanes 0 to 7 as the RTL connects
them, and ``flow/tical_top/scan.tcl`` stitches the top's segment k between lane 7's ``scan_out[k]`` and the port.
The segment's end latch drives the rising-edge retiming flop in front of ``scan_out[k]``, which before took lane
7's output. Only the top's ``scan_out`` is rewired. The run went from synthesis through placement on 4 threads,
with the lane's views of lane run 16, and its stitching printed::

    scan: chain 0, 412 flops, 0 lockup latches inside, first u_lane_ctl_2/passed\[13\]$_SDFFE_PP0P_, last u_lane_ctl_5/passed\[12\]$_SDFFE_PP0P_
    scan: chain 7, 413 flops, 1 lockup latches inside, first u_lane_ctl_0/debug_data\[43\]$_DFFE_PP_, last u_ring_node/address\[0\]$_SDFFE_PN0P_
    scan: 8 retiming flops between the segments' end latches and scan_out

The same run tried the constraints by mode, in which the chain ports of both levels carry a budget in shift only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (routed, whole sign-off run)
     - Run 10 (placement)
   * - ``equiv``, macro inputs that differ
     - 8 of 4,272
     - 0 (6 of 6 items pass)
   * - ``rtl``, macro inputs that differ
     - 8 of 4,272
     - 0
   * - ``rtl``, undecided registers
     - 29 of 3,251
     - 0
   * - ``crossings`` and ``structure``
     - pass
     - pass (64 scan hops, 9 latches listed)
   * - ``sdc``, ``constrained``, ``exceptions``
     - ``sdc`` fails on ``scan_in`` and ``scan_out`` in func
     - pass in the early run (38 of 38 ``sdc`` items)
   * - scan shift, ``scripts/scan_shift.py``
     - 8 chains of 8,069 to 8,078 flops pass
     - 8 chains of 8,069 to 8,078 flops pass (64,598 of 64,598 flops)
   * - cal_clk setup WNS / TNS at placement
     - -33.0 / -360.8 ps (22 endpoints)
     - -112.5 / -4,990.4 ps (128 endpoints)

The ``equiv``, ``rtl``, ``crossings`` and ``structure`` figures of run 10 come from ``signoff run --only`` on the
placed database, and the constraint checks from ``signoff run --early`` on it. With the same constraints,
``signoff run --only sdc,exceptions`` on run 8's routed database (54 minutes, one session at a time) passes 38 of
38 ``sdc`` items, where run 8 failed ``input_delay`` and ``output_delay`` in func, and each of the 26 exceptions
matches a path. The synthesized netlist equals run
8's, and the scan stitching comes after global placement, so the wider cal_clk miss at placement is a different
global placement. Its worst paths are functional broadcasts from ``u_top_regs`` to ``u_lane_ctl_2``, not scan
paths, and they were not looked into.

Unchecked: the clock tree, routing, hold repair and a whole sign-off run of this order. In shift the top's
``scan_in`` now reaches only ``u_lane_0``, whose Liberty checks its scan inputs against rx_clk, which the top holds in
shift, so that hop is timed by the lane's scan budget and by flat timing only, not by the top's own shift timing.
