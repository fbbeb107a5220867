Lane congestion: sub-ADC columns from the input word to the correlator
======================================================================

Lane run 16's detailed routing stopped at its 40th iteration with 28 violations in two spots, y = 12 to 17 um
(input capture and the coefficient bank's shared logic, just south of the FIR columns) and y = 113 to 118 um
(the slope history, just north of them). In that placement each FIR column, with the coefficients it reads first,
is fenced to its own x range between 8 % and 64 % of the core's height, and the correlators, the 2,048 slope
history flops and the input word are left to the placer. Its placement put the cells as follows.

.. list-table:: Lane run 16's placement by unit (``3_place.odb``)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Mean y (um)
   * - FIR columns
     - 26,040
     - 3,383.1
     - 66.5
   * - correlators
     - 16,485
     - 2,034.8
     - 140.1
   * - coefficient bank
     - 6,948
     - 1,008.8
     - 14.7
   * - slope history flops
     - 2,048
     - 746.5
     - 86.5
   * - slope history taps
     - 3,609
     - 306.5
     - 84.0
   * - input word (``samples_s1``)
     - 217
     - 79.1
     - 2.7

The coefficient bank's free logic and the input word fill the 13.6 um band south of the columns to about 88 %,
and the slope history sits in the channels and across the columns' north edge, which every FIR output crosses.

Trials
------

The three trials start from lane run 16's synthesis and change only ``flow/tical_lane/floorplan.tcl``. The slope
history flops are given to a sub-ADC by tracing each shift chain back through D to the FIR that feeds its head,
since synthesis renames the entry array. They ran on 4, 3 and 6 threads beside other work, while lane run 15's placement and global route, which lane
run 16 took over, ran on 8. Placement and global routing repeat exactly only at one thread count, so no control
run of the committed fences at the trials' thread counts stands beside them, and the comparison of extra
iterations is not exact. None reached detailed routing, and none is in the committed flow.

Trial A put each sub-ADC's input word, FIR, coefficients, slope history slice and correlator (47,711 cells) into
one fence from 8 % to 90 % of the core's height, with channels of six sites. At the clock tree the coefficient
bank's mean removal, now spread over the whole height of the columns, started repair at -781.6 ps
(``u_coef_bank/extra_mask[28]``) and ended at +0.16 ps, where lane run 16 ended at +53.4 ps. Global routing
then did not clear its overflow in 30 extra iterations, and began to drop the clock nets' non-default rules::

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_rx_clock

The run was stopped there. Lane run 16's global route cleared its overflow after 13 extra iterations.

Trial C kept lane run 16's fences and spread the capture band instead: the FIR fences start at 11 % of the
core's height instead of 8 %, which leaves the coefficient bank and the input word 18.8 um instead of 13.6 um, and
end at 66 % instead of 64 %. Setup after the tree was +56.9 ps, but global routing was still clearing overflow at
its 29th extra iteration when the run was stopped.

Trial B split each column in two fences, the FIR side from 8 % to 56 % and the correlator with its slope history
slice from 56 % to 90 %. Detailed placement failed with ``DPL-0017 cannot place instance
corr[9].u_corr/offset_sum[17]``, since the upper fences were about 72 % full before any repair buffer.

.. list-table:: Trials against lane run 16
   :header-rows: 1

   * - Run
     - Fences
     - Setup after the tree, SS (ps)
     - Global route
   * - lane run 16
     - FIR columns 8 % to 64 %, ten-site channels
     - +53.4
     - overflow cleared after 13 extra iterations, 653,264 um
   * - trial A
     - one column fence from input word to correlator, 8 % to 90 %, six-site channels
     - +0.16
     - overflow not cleared after 30 extra iterations, stopped
   * - trial B
     - FIR fence 8 % to 56 %, correlator fence 56 % to 90 %
     - not reached
     - not reached (DPL-0017)
   * - trial C
     - lane run 16's fences from 11 % to 66 %
     - +56.9
     - overflow not cleared after 29 extra iterations, stopped

Trial D: fewer supply via stacks on M3
--------------------------------------

Most of lane run 16's last router violations are M3 wires against the supply's via stacks under the M5 stripes
(``Metal Spacing`` and corner spacing to VDD and VSS at x = 58.025 um, y = 13 to 15 um, in sign-off's routing
report). Every M5 stripe joins the M2 rails of every row through a V2-V3-V4 stack, which takes M3 and M4 tracks
at each stripe. Trial D keeps the fences and settings of lane run 16 and halves the M5 stripes (pitch 10.8 um
instead of 5.4 um in ``flow/tical_lane/pdn.tcl``), so that half of those stacks go. The M6 straps and the
partition's pins stay as they are. Placement, the clock tree and global routing ran on lane run 16's thread
counts (8), from lane run 16's synthesis:

.. list-table:: Trial D against lane run 16 at global route
   :header-rows: 1

   * - Figure
     - lane run 16
     - trial D
   * - M3 resource / demand (usage)
     - 605,983 / 415,573 (68.58 %)
     - 620,987 / 416,356 (67.05 %)
   * - M5 resource / demand (usage)
     - 429,309 / 219,621 (51.16 %)
     - 440,105 / 218,244 (49.59 %)
   * - extra iterations to clear overflow
     - 13
     - 10
   * - wire length, vias
     - 653,264 um, 628,545
     - 647,742 um, 623,729
   * - global route time
     - 7.7 min
     - 8.1 min (beside other runs)

Global routing is only slightly easier: the stacks are a small share of the M3 resource that global routing
counts, while the detailed router meets them as fixed shapes in the crowded bands. Detailed routing is the test.
On lane run 16's 12 threads, beside the closing run's sign-off, its first iteration ended at 32,774 violations
against lane run 16's 35,859 (8.6 % fewer) after 9.3 min (8.1 min in lane run 16), and the out-of-memory killer then ended the trial's router,
which had been set to go first (21.8 GB), during the closing run's sign-off. Whether the two hot spots clear was
therefore not seen. The partition's IR drop with half the stripes was not measured; lane run 16 read 0.49 % against
the 1.0 % share. Trial D is not in the committed flow.

Trial D routed
--------------

Trial D's router was started again from its global-route database on 8 threads, with nothing else taking its
memory first. Its violations by iteration, against lane run 17 (the closing run, 12 threads, which repeats lane
run 16's routing):

.. list-table:: Router violations by iteration
   :header-rows: 1

   * - Iteration
     - 1
     - 2
     - 3
     - 4
     - 8
     - 12
     - 17
   * - lane run 17
     - 35,859
     - 11,446
     - 11,160
     - 3,806
     - 1,895
     - 492
     - 171
   * - trial D
     - 32,774
     - 9,700
     - 8,757
     - 2,387
     - 1,180
     - 363
     - 170

Trial D starts with fewer violations, and by the 17th iteration the two are level: the stripes are not what
holds the last violations. The run ended in its 18th iteration when the machine was shut down, and its build
was lost with it; it was not run again.

Lane runs 18 and 18D: the register view's index registered
--------------------------------------------------------------

The coefficient bank's register view takes its sub-ADC index through a register of its own (5 flops), for lane run
17's setup miss (``u_regs/view_index`` to ``u_coef_bank/view_offset``, -20.0 ps at SS). Lane run 18 rebuilt the
lane from synthesis with that RTL and the committed flow, lane run 18D with trial D's stripes as well. Neither
passed global routing::

    lane run 18    M3 69.37 %  M5 48.34 %  overflow 7 (M3 1, M5 6)
    lane run 18D   M3 68.08 %  M5 46.54 %  overflow 9 (M3 3, M4 1, M5 5); 11 with 60 congestion iterations

Each overflow lies at y = 13.7 to 14.8 um, x = 59 to 67 um, on the slope history's entries and the coefficient
bank's nets, the spot where lane runs 16 and 17 leave violations after detailed routing. Five more flops moved
the placement enough to tip global routing there, so the band has no margin left, and the RTL change is not in
the committed design until the band does. On lane run 17's global-route database with placement parasitics,
the view path reads +118.5 ps at SS where sign-off reads -20.0 ps after routing, so the flow's estimate does not
see this miss before detailed routing.

Finding
-------

At 62 % utilization the columns cannot take the correlators and the slope history as hard fences. A column that
holds its whole sub-ADC needs about 204 um2 of cells, so at 62 % it would be about 157 um tall in its 2.09 um, which
leaves no room for the shared logic, and the coefficient bank's mean removal, which reaches every column, then
spans the whole height. A later attempt would keep the FIR fences and guide the correlators and slope history
towards their columns without fencing them, and it would start from the platform's global-route layer
adjustment (0.25), since the flow's 0.10 on M3 and M5 hides congestion from global routing that the detailed router
then meets. Neither was run.
