Slew margins at placement and global routing
============================================

The slew misses that sign-off found on lane run 23 (60 pins on three nets) and top run 16 (one pin) had all
passed the flow's repair, which ran without ``SLEW_MARGIN`` or ``CAP_MARGIN``: the nets met 320 ps on the
flow's estimate and came out over it once routed and extracted. This record gives the gap between the two,
the margins taken from it, and the runs that judge them at global routing.

How the flow's figure is read
-----------------------------

``flow/slew_report.tcl`` lists the 20 worst input pins at SS and, for each net that drives them or that
``SLEW_DRIVERS`` names by its driving cell, the driver, the loads, the spread of the pins and the slew at the
worst load. In the global routing step (``POST_GLOBAL_ROUTE_TCL``) it reads the session's own routes, after
the flow's last repair and incremental routing, so its figures are those that the repair saw. Run alone
(``make lane-slew-report``, ``make top-slew-report``) on a saved ``5_1_grt.odb`` it has to route again from
the placement, which gives other routes: on the same lane database a second routing put a FIR net at 433.8 ps
that the flow's own routes had repaired, so the figures below come from the step itself.

The two builds below repeat the closing run's lane and top to global routing: the same commit's flow, the
same thread counts and the committed partition views (lane run 23 and top run 16 to that point). Their
databases are not kept.

Gap between the flow and sign-off
---------------------------------

.. list-table:: Slew at the worst load at SS, ps
   :header-rows: 1
   :widths: 34 14 12 12 14 14

   * - Net (driver)
     - Loads, spread
     - Placement estimate
     - Global routes
     - Sign-off
     - Ratio to global routes
   * - lane ``u_coef_bank/net3414`` (``place3415``, BUFx10, LVT in the flow, SLVT at sign-off)
     - 55, 59.8 x 23.5 um
     - 176.1
     - 229.8
     - 374.9 (``place3411/A``), 371.9 (``_12302_/C``)
     - 1.63
   * - lane ``u_coef_bank/_04066_`` (``_09417_``, OR5x1, SLVT)
     - 7, 53.4 x 18.9 um
     - 225.5
     - 290.7
     - over 320, under 371.9
     - 1.10 to 1.28
   * - lane ``u_coef_bank/_04049_`` (``_09400_``, OR4x1, SLVT)
     - 6, 60.5 x 21.3 um
     - 229.9
     - 276.8
     - over 320, under 371.9
     - 1.16 to 1.34
   * - top ``u_ring_node/u_handshake/net8286`` (``place8286``, BUFx3, LVT)
     - 1, 195.9 um
     - 
     - 222.8
     - 353.6 (``place8285/A``)
     - 1.59

Sign-off's figures are those of the closing run (``runs/closing_run.rst``); it named only the two worst lane
pins, both on ``net3414``, so the OR nets' own figures lie between the limit and 371.9 ps. The top's global
route figure comes from the tree trial below, whose placement is top run 16's. The lane's global-routing step
repaired 15 nets (20 buffers) at 320 ps; its worst pins after that were the scan-enable nets of the slope
history (319.5 ps), which sign-off does not time in the functional mode.

The largest gap, 1.63 on the select net whose 55 loads sit in the coefficient bank's crowded capture band,
asks the flow to keep such a net under 320 / 1.63 = 196 ps. ``SLEW_MARGIN = 40`` (192 ps) does that at
both levels, and ``CAP_MARGIN = 20`` keeps the load within the limit with room for the routed coupling.
Counted on the same global routes (routed again, test inputs held at 0), the lane has 20 nets over 288 ps,
62 over 240 ps and 291 over 192 ps; the top 19, 49 and 250. A buffer or two for each of about 300 nets is
under 1 % of either level's cells.

The handshake hop along the strip
---------------------------------

The top's miss is on the ring node's register read data. ``u_top_regs`` builds ``register_rdata`` in the
middle of the clock strip (its read multiplexer at x = 367 to 371 um, beside the broadcast registers that it
reads), and the handshake that captures it for the ring sits with the ring node at the strip's west end
(x = 16 to 25 um), beside the ring ports. Each of the eight bits crosses 350 um. Timing-driven global
placement buffered each bit three times (the cells named ``place*``) and went on placing with those buffers,
which it spread unevenly (``place8287`` at 320, ``place8286`` at 286 and ``place8285`` at 90 um), so a BUFx3
was left with a 196 um hop. The handshake's own 265 cells lie together within x = 16 to 25 um; only its 28
buffers stand along the strip. The placement follows the data flow, and no region or bound is needed: the
hop's length is left to the repair, which the margin now makes split it.

Partition pins without a slew limit
-----------------------------------

The same report at the top, on the flow's own global routes, lists the partitions' reset and clock pins as
its worst (top tree trial below):

.. code-block:: text

    slew_report: pin u_lane_7/ring_rst_n                      1803.6 ps  net net10025
    slew_report: pin u_lane_7/cal_rst_n                        756.3 ps  net net10026
    slew_report: pin u_lane_0/ring_clk                         349.3 ps  net net10141
    slew_report: net net10025  driver place10025  BUFx6f_ASAP7_75t_L  8 loads, pins over 661.3 x 1.6 um, worst load 1803.6 ps

OpenSTA's ``write_timing_model`` writes no limit on a model's pins, so neither the top's repair nor its
sign-off has a slew limit at a partition input, while the partition was built and signed off with each input
driven by a BUFx2 (``constraints/tical_lane.sdc``). ``scripts/liberty_pin_limits.py`` now gives every input
pin of the partition views the limit of the partition's own first cells (``max_transition : 320``), so that the
top repairs these nets and its sign-off checks them.

Top trials at global routing
----------------------------

Both start from the top's global placement above (top run 16's), with ``SLEW_MARGIN = 40``, ``CAP_MARGIN =
20``, the partition views with their pin limits, and the tree step's delay stage for every SRAM
(``runs/cal_clk_skew.rst``), on 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At global routing
     - Top run 16's flow (tree trial)
     - Margins and pin limits
   * - placement repair
     - (not read)
     - 138 slew and 9 capacitance violations at the margins: 337 buffers in 131 nets
   * - repair after global routing
     - (not read)
     - 175 slew violations: 283 buffers in 166 nets; 33 hold endpoints, 37 hold buffers; no setup violation
   * - ``u_ring_node/u_handshake/net8286`` (``place8286``)
     - 195.9 um, 222.8 ps
     - 48.0 um, 68.4 ps
   * - ``u_lane_k/ring_rst_n``, ``u_lane_k/cal_rst_n``
     - up to 1,803.6 and 756.3 ps
     - under 192 ps
   * - ``u_lane_0/ring_clk``
     - 349.3 ps
     - 275.1 ps
   * - worst other pin
     - 315.7 ps
     - 192.0 ps
   * - global routing overflow
     - 0
     - 0

Every data net meets 192 ps. The partition clock pins are sinks of the ring_clk tree, which the repair does not
touch: its builder serves two partitions from one leaf buffer between them, so lanes 0, 3, 4 and 7 hang on
branches of about 115 um. The tree step (``flow/tical_top/post_cts.tcl``) now gives such a pin, more than 60 um
from its driver, a clock buffer of its own beside it. In the next trial, which also had the second repair
above, those buffers' inputs read at most 191.5 ps (``ring_clk_pin_4/A``) and every pin at most 191.9 ps.

Lane margin trial at global routing
-----------------------------------

``SLEW_MARGIN = 40`` and ``CAP_MARGIN = 20`` in the lane's configuration, on the lane build above from its
global placement on (``3_3_place_gp.odb`` is the same in both), 8 threads as in the flow. The slew report ran
in the global routing step:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At global routing
     - Without margins (lane run 23's flow)
     - With the margins
   * - placement repair
     - no violation
     - 43 slew violations at 192 ps: 57 buffers in 31 nets, 13 cells resized
   * - repair after global routing
     - 15 slew violations: 20 buffers in 15 nets
     - 248 slew violations: 356 buffers in 207 nets, 68 cells resized
   * - ``u_coef_bank/net3414`` (``place3415``)
     - 55 loads over 59.8 x 23.5 um, 229.8 ps
     - 20 loads over 28.2 x 12.4 um, 68.0 ps
   * - ``u_coef_bank/_04066_`` (``_09417_``)
     - 7 loads, 290.7 ps
     - 3 loads over 20.2 x 1.1 um, 83.1 ps
   * - ``u_coef_bank/_04049_`` (``_09400_``)
     - 6 loads, 276.8 ps
     - 2 loads over 26.2 x 3.2 um, 100.3 ps
   * - global routing overflow (first routing)
     - 0 on every layer, 45.34 % used, 653,264 um
     - 0 on every layer, 45.29 % used, 652,462 um
   * - setup repair
     - no violation found
     - no violation found
   * - hold repair (margin 10 ps)
     - 153 endpoints, worst hold after it +0.5 ps
     - 173 endpoints, worst hold after it +2.1 ps
   * - cells after the step
     - 64,565
     - 64,942 (+0.6 %)
   * - worst input pins after the step
     - 319.5 ps (scan enable of the slope history)
     - 365.2 ps (``u_slope_history/entries[1][879]/D``, an INVx1 over 50 um), 358.3 ps (``gain_coefs[64]``
       into ``fir[12]``), 316.2 ps; then 260 ps and less

The three nets that sign-off had found over the limit now read 68 to 100 ps, overflow stays at zero, setup
has no violation and hold after repair is 1.6 ps better. The step ends, though, with two nets over 320 ps that
the repair had passed: the repair runs right after the first global routing, and the hold repair and the
incremental routing that follow reroute nets. This build went on to detailed routing as it is (below).

A second repair at the end of the step
--------------------------------------

A trial on a copy of the same build (4 threads) added a second slew and capacitance repair with the same
margins at the end of the global routing step (``POST_GLOBAL_ROUTE_TCL``), followed by incremental routing and
the slew report. It found 34 nets over 192 ps and added 47 buffers in 28 nets, and after its own incremental
routing the step ended worse than without it:

.. code-block:: text

    slew_report: pin u_coef_bank/_10130_/A1                    457.5 ps  net u_coef_bank/_00946_
    slew_report: pin fir[17].u_fir/_1162_/A                    409.2 ps  net skew_coefs[88]
    slew_report: pin u_coef_bank/_07896_/C                     330.6 ps  net u_coef_bank/net3111

The incremental routing after each repair took 92, 43 and 22 s and ended without overflow, so it moved other
nets out of the edges that the new buffers filled; in the coefficient bank's band those nets come out longer.
Each repair there makes room for itself at the cost of other nets. The second repair is not taken at the lane.
On the top, whose global routing uses 12 % of its resources, the same second repair found one net and left
every net under 192 ps; without it the top had none over 192 ps either, apart from the partition clock pin
below, so it is not taken there either.
