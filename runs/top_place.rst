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
