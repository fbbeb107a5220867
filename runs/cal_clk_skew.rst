cal_clk skew through the hierarchy
==================================

The specification limits cal_clk to 100 ps of skew over every register and SRAM clock pin of both levels, with
insertion within 595 ps. ``scripts/clock_insertion.py --judge-cal`` over the routed top of top run 8 and the routed
lane of lane run 16 (``make flat-timing``, SS) read 190.3 ps over 3,919 sinks, from 389.1 to 579.4 ps. Top run 9
repeats the top from synthesis to the clock tree with the structure below, on 3 threads through placement and 4
for the tree, with the views of lane run 16.

Where the 190.3 ps came from
----------------------------

The same measurement, with the sinks grouped by where they sit (top run 8, lane run 16, SS, extracted
parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival (ps)
   * - inside one partition, from its cal_clk pin
     - 83
     - 73.3 to 75.9
   * - partition cal_clk pins (sinks less 73.3 ps)
     - 8
     - 429.7 to 503.6 (lane 7 at 503.6, the others up to 464.5)
   * - partition sinks
     - 664
     - 503.0 to 579.4
   * - strip flops and latches (controllers, ring node, lockup latches)
     - 3,193
     - 485.3 to 549.6
   * - top registers
     - 46
     - 458.9 to 464.1
   * - scan-out retiming flops
     - 8
     - 544.0 to 559.1
   * - SRAM clock pins
     - 8
     - 389.1 to 471.4

The spread inside a partition is 2.6 ps. The eight partition pins spread over 73.9 ps, and the partitions'
sinks end 29.8 ps after the strip's latest flop. The SRAMs, 92.6 to 100.8 ps ahead of their controllers' earliest
flops (lane 7's only 13.9 ps), set the low end. The 190.3 ps ran from ``u_lane_ctl_5``'s SRAM to lane 7's sinks,
and without the SRAMs the skew was still 120.5 ps.

Two structures caused it. The tree builder gives a macro clock pin a tree of its own, so each partition pin hung
on two BUFx12 below its tap, about 55 ps after the tap, while the strip's local tree under the same tap was built
without regard to the partition's own 75.9 ps. And the eight scan-out retiming flops on the east edge, up to
170 um south of the strip, were counted into lane 7's column. They pulled ``cal_clk_tap_7`` into the channel
between lanes 6 and 7 at y = 114 um, which made that column's pin, SRAM and local tree 60 to 100 ps later than
the other columns at the tree (``u_lane_7/cal_clk`` at 562.6 ps against 467.0 to 479.2 ps, placement parasitics).

Fix
---

``flow/tical_top/pre_cts.tcl`` holds the partition pins off the tree as it does the SRAM pins, and gives the
retiming flops a tap of their own (``cal_clk_tap_retime``), fed from the east half of the trunk one level ahead
of the column taps. The builder then grows a register tree only under each tap (``CTS_ARGS -clk_nets``).

``flow/tical_top/post_cts.tcl`` hangs each partition pin and each SRAM pin directly on its column's tap. It reads
the partition's cal_clk insertion from ``max_clock_tree_path`` in its slow Liberty view (75.9 ps) and then, with
placement parasitics at SS, adds BUFx4 stages beside the tap ahead of each branch that is early: each column's
local tree and each partition pin to the latest column's mean arrival, the SRAMs to 45 ps ahead of their
column's earliest flop, the top registers to 45 ps ahead of that arrival. An SRAM whose stage took it within
40 ps of its flops loses the stage again. CTS dummy loads are not counted as sinks. The flow's log::

    cts: partition cal_clk insertion 75.89107 ps at SS
    cts: balance round 1, target 596.2 ps, 24 delay buffers
    cts: balance round 5, target 596.2 ps, 0 delay buffers
    cts: u_lane_ctl_7 SRAM 30.0 ps ahead, one delay stage removed
    cts: 48 cal_clk delay buffers

Those arrivals include the constraints' clock port environment and read about 40 ps later than the measurement
script's.

Result
------

``scripts/clock_insertion.py --judge-cal`` over top run 9's tree database (netlist and placement parasitics
written from ``4_cts.odb`` with the tree on M5) and lane run 16's routed netlist and parasitics::

    clock         sinks   min ps   max ps  skew ps
    cal_clk        3919    475.1    571.6     96.5
    pass cal_clk insertion: 571.6 ps, limit 595 ps
    pass cal_clk skew: 96.5 ps over 3919 sinks, limit 100 ps

.. list-table::
   :header-rows: 1

   * - Figure (ps unless stated)
     - Top run 8
     - Top run 9, at the tree
   * - cal_clk insertion, SS
     - 389.1 to 579.4
     - 475.1 to 571.6
   * - cal_clk skew, SS / TT / FF
     - 190.3 / not run / not run
     - 96.5 / 66.7 / 56.2
   * - partition pins, SS
     - 429.7 to 503.6
     - 476.4 to 495.7
   * - partition sinks, SS
     - 503.0 to 579.4
     - 549.7 to 571.6
   * - strip flops and latches, SS
     - 485.3 to 559.1
     - 540.7 to 568.7
   * - top registers, SS
     - 458.9 to 464.1
     - 514.1 to 521.1
   * - SRAM lead over its controller's flops, SS
     - 13.9 to 140.0
     - 36.8 to 84.6
   * - SRAM lead over its controller's flops, TT / FF
     - not run
     - 29.6 to 60.6 / 24.8 to 48.5
   * - cal_clk insertion, TT / FF
     - not run
     - 392.1 to 458.8 / 344.1 to 400.3
   * - rx_clk with rx_hclk skew, insertion, SS (TT, FF)
     - 39.5, 236.1
     - 39.5, 237.7 (36.8, 190.1; 35.8, 164.5)
   * - setup WNS at SS / FF after the tree's repair
     - +11.6 / +283.4
     - -0.3 (1 endpoint) / +200.6
   * - hold WNS at SS / FF after the tree's repair
     - +31.8 / +9.2
     - +29.8 / +10.0
   * - hold buffers after the tree
     - 1,155 (84.2 um2, 1.6 %)
     - 835 (60.9 um2, 1.2 %)
   * - cells after the tree
     - 44,913
     - 44,294

Top run 8's arrivals are from its routed database, its setup, hold and cell figures from its tree database. The
setup and hold figures are the flow's own (``flow/tical_top/report_clocks.tcl`` on ``4_cts.odb``, merged
modes, placement parasitics). Before repair the tree gave -49.0 ps on 87 endpoints at SS, against -10.5 ps on 8
in run 8: the SRAMs now lead their controllers by about 50 ps instead of 100 ps, which takes the difference from
the read-modify-write paths out of the SRAMs into ``sram_wdata``, and the top registers lead by about 45 ps
instead of 50 to 90 ps. Repair closed it to -0.3 ps with 226 threshold swaps.

Global routing of top run 9 (``make grt`` of the flow on ``4_cts.odb``, 4 threads, 19 minutes) ended with no
overflow (11.85 % of the resources used). Setup with global-route parasitics was -37.3 ps on 111 endpoints before
repair (run 8: -38.4 ps on 67) and +4.5 ps after it (run 8: +2.5 ps), and 21 more hold buffers took hold to
+10.1 ps in the flow's merged timing::

    final |       3 |     107 |        3 |      0 |     2 |    +0.0% |    4.494 |        0.0 |        0.0 |      0 | u_lane_ctl_1/sram_wdata\[47\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 21 hold buffers.

The clock measurement was not repeated on the global-route database.

Open
----

- The skew passes by 3.5 ps, at the tree with placement parasitics only. Top run 9 was not taken past global
  routing, and the sign-off extraction will move the figure. The delay stages move a branch by 15 to 30 ps, so the partitions'
  sinks still spread over 21.9 ps, and lane 5's sinks are the latest.
- ``u_lane_ctl_5``'s SRAM leads its earliest controller flop by 36.8 ps at SS, below the 40 ps that its inputs'
  hold at FF asks for. The balance saw 49.9 ps in the flow's own view. The flow's hold repair covers those inputs
  at FF (+10.0 ps), so the cost is hold buffers, not a failure. At TT five SRAMs lead by less than 40 ps.
- The SRAM and top register leads trade setup on the read-modify-write and broadcast paths for skew. The tree
  ended at -0.3 ps of setup at SS, and global routing's repair at +4.5 ps.
- The 48 delay stages are SLVT BUFx4; the SLVT share of top run 9 was not measured.
- ring_clk, which has no skew limit, spreads over 471.9 ps at SS and was not touched.

Routed: top run 11
------------------

Top run 11, the closing ``make signoff`` of release 1.0, built the tree above and routed it. Over its routed
database and lane run 17 (``scripts/clock_insertion.py --judge-cal``, flat, SS) cal_clk read 111.2 ps of skew over
3,919 sinks, 462.9 to 574.1 ps. The sinks by group, from the script's per-sink lines in its STA log:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival at SS (ps)
   * - partition sinks, lanes 0 and 1
     - 166
     - 568.7 to 573.2
   * - partition sinks, lanes 2 to 5
     - 332
     - 541.3 to 551.9
   * - partition sinks, lanes 6 and 7
     - 166
     - 516.5 to 523.6
   * - controller flops, columns 0 and 1
     - 788
     - 548.0 to 574.1
   * - controller flops, columns 2 to 7
     - 2,364
     - 512.2 to 570.9
   * - top registers
     - 46
     - 502.4 to 506.8
   * - scan-out retiming flops
     - 8
     - 513.7 to 516.8
   * - SRAM clock pins
     - 8
     - 462.9 to 517.0

The tree step had the eight partitions' sinks within 19.6 ps (592.2 to 611.8 ps in its own view), and routed
they spread over 56.7 ps, the west columns late and the east ones early. Without the SRAMs the skew is 71.7 ps,
so the SRAM leads, which the tree step sets at 45 ps, add the rest. Two SRAMs lead their controllers' earliest
flops by only 33.4 and 33.5 ps (columns 1 and 5), below the 40 ps that input hold at FF asks for.

Global-route parasitics do not show the spread either. The tree database of top run 11, routed globally and
read at SS with the flow's constraints, put the partitions' sinks at 610.7 to 638.0 ps, lanes 6 and 7 at 629.7
and 620.9 ps, in the middle rather than the earliest. A balance at global routing would therefore move the
wrong branches, and a first version of that step was stopped before it wrote a database.

Balance on the routed top
-------------------------

With ``TOP_TIMING_ECO=1``, the top's timing ECO sources ``flow/tical_top/cal_clk_balance.tcl`` (``TIMING_ECO_CLOCK_TCL``)
once the extracted parasitics are read, ahead of its repair. It finds each branch under a column tap with the delay
stages that the tree step put there, reads the branch's arrivals, and moves every column branch by whole BUFx4
stages (about 22.5 ps at SS) to the target that leaves the column mid-points closest together, a branch giving up
at most the stages it has and no sink ending later than the latest one does already. Each SRAM then follows its
column to 40 to 62.5 ps ahead of the column's earliest flop, and the top registers follow 45 ps ahead. The ECO
routes the changed nets with the rest of its repair.

On top run 11's routed database and extraction (an OpenROAD run that edited the database in memory and wrote
nothing), with the flow's constraints, the step read::

    cal_clk_balance: lane_0       603.1 to 603.1 ps, 3 delay stages
    cal_clk_balance: lane_7       548.9 to 548.9 ps, 1 delay stages
    cal_clk_balance: target 577.1 ps, column mid-points within 19.5 ps, 9 stage moves
    cal_clk_balance: 7 delay stages added, 5 removed

Those arrivals include the constraints' clock port environment and read 32 to 35 ps over the measurement
script's at the partitions.

Top run 12 ran the step in its timing ECO, on its own routed database (``runs/timing_eco.rst``)::

    cal_clk_balance: target 554.7 ps, column mid-points within 18.5 ps, 8 stage moves
    cal_clk_balance: 3 delay stages added, 10 removed

The ECO's detailed routing did not converge (130 violations from its 4th iteration, 567 from its 18th) and was
stopped, so no balanced tree has been routed and the step's effect on the skew after routing was not measured. The
step stays off by default with the rest of the top's timing ECO.

Top run 12
----------

Top run 12 (the lane controllers' deadband registers, 120 more cal_clk flops; ``top_route.rst``) was routed
without the balance. ``make flat-timing`` over its routed database and lane run 17 read cal_clk at SS::

    cal_clk        4039    424.7    556.0    131.2
    FAIL cal_clk skew: 131.2 ps over 4039 sinks, limit 100 ps

By group, from the script's per-sink lines: the controller flops 507.6 to 556.0 ps, the partitions' sinks 515.9 to
547.9 ps (lane 6 earliest, lane 1 latest), the top registers 496.1 to 540.1 ps and the SRAMs 424.7 to 490.2 ps.
Without the SRAMs the spread is 59.9 ps (71.7 ps in top run 11). Each SRAM leads its column's earliest flop by 37.8
ps (column 5) to 82.9 ps (column 7), so column 5 is again below the 40 ps that input hold at FF asks for, and the
SRAM of column 7, at 424.7 ps, sets the skew.

Threshold trim of the SRAMs
---------------------------

``make flat-timing`` over top run 14 (top run 12's routed database after the threshold ECO, ``runs/top_route.rst``)
and lane run 21 read the same cal_clk figures as top run 12: 131.2 ps over 4,039 sinks, 424.7 to 556.0 ps at SS.

The flow's own view of the same database (its merged timing with the partitions' Liberty views, the arrivals that
the tree step and ``flow/tical_top/cal_clk_trim.tcl`` read) puts every sink about 33 to 39 ps later, and the SRAMs
about 6 ps further ahead of the flops than the script over both levels does. Per branch, at SS:

.. list-table:: cal_clk branches of top run 14 in the flow's view (ps)
   :header-rows: 1

   * - Column
     - Flops (tree)
     - Partition pin plus insertion
     - SRAM
     - SRAM's own delay stages
   * - 0
     - 571.0 to 578.4
     - 577.4
     - 500.7
     - 2
   * - 1
     - 576.2 to 595.1
     - 579.0
     - 526.0
     - 3
   * - 2
     - 551.5 to 566.8
     - 554.7
     - 498.4
     - 2
   * - 3
     - 563.7 to 586.6
     - 569.7
     - 512.4
     - 2
   * - 4
     - 546.4 to 556.4
     - 567.8
     - 484.6
     - 2
   * - 5
     - 556.6 to 570.1
     - 561.5
     - 506.8
     - 3
   * - 6
     - 544.6 to 557.2
     - 548.4
     - 494.3
     - 1
   * - 7
     - 544.4 to 551.3
     - 563.9
     - 457.3
     - 0

The top registers read 532.3 to 537.1 ps and the retiming flops 534.4 to 537.3 ps. Without the SRAMs the sinks
spread over 62.9 ps; the SRAM of column 7, which the tree step hung on its tap with no stage of its own, lies
137.8 ps ahead of column 1's latest flop. Skew under 100 ps therefore needs the SRAMs of columns 4, 6 and 7 later,
and column 7's by about 38 ps, while each keeps its 40 ps lead over its column's earliest flop for input hold at
FF.

``flow/tical_top/cal_clk_trim.tcl`` does that by threshold swaps on each early SRAM's clock path, first its own
delay stages and then the cells that clock only its column, keeping a swap only while the SRAM stays 43 ps ahead
of its column, no other sink ends later than before, and worst setup and hold keep their values. On top run 14's
database with lane run 20's views (a trial on a copy; OpenROAD, 4 threads, 7 minutes)::

    cal_clk_trim: sram_4: cal_clk_delay_sram_4_3 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L, SRAM 484.6 to 494.7 ps, lead 51.8 ps, setup 9.6 ps, hold 3.7 ps
    cal_clk_trim: sram_4: cal_clk_delay_sram_4_3 to BUFx4_ASAP7_75t_R taken back (lead 34.5 ps)
    cal_clk_trim: sram_4: cal_clk_delay_sram_4_1 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L, SRAM 494.7 to 498.5 ps, lead 48.0 ps, setup 9.6 ps, hold 3.7 ps
    cal_clk_trim: sram_6: cal_clk_delay_sram_6_1 to BUFx4_ASAP7_75t_L taken back (lead 40.3 ps)
    cal_clk_trim: sram_6: cal_clk_tap_6 BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, SRAM 494.3 to 499.3 ps, lead 50.2 ps, setup 9.6 ps, hold 3.7 ps
    cal_clk_trim: sram_7: cal_clk_tap_7 BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, SRAM 457.3 to 462.6 ps, lead 88.0 ps, setup 9.6 ps, hold 3.7 ps
    cal_clk_trim: sram_7: cal_clk_tap_7 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, SRAM 462.6 to 471.5 ps, lead 89.6 ps, setup 9.6 ps, hold 3.7 ps
    cal_clk_trim: after: sinks 471.5 to 595.1 ps, skew 123.6 ps, 62.9 ps without the SRAMs

The swaps close columns 4 and 6. Column 7's SRAM has no stage of its own, and slowing its tap moves its column's
flops as well (by 16.8 ps against the SRAM's 14.2 ps), so it stays 23.6 ps short of the aim. The stage is in the
top's chain after the routed database's ECOs (``make top-cal-clk-trim``, on by default).

Hanging that SRAM one stage lower needs routing. ``flow/tical_top/cal_clk_rehang.tcl``, the top's timing ECO's clock
step, moves the clock pin of an SRAM that has no stage of its own from its tap's net to the output of its
column's first delay stage, which stands beside the tap, so that no cell is added or moved. In the trial it moved
the SRAM of column 7 under ``cal_clk_delay_lane_7_1`` (about 484.5 ps, 60 ps ahead of its column) and left 2 nets to
route again. The router's first iteration over the whole top read 127 violations, spread evenly over the die
from its first tenth on, and every later iteration read 127 again; the trial was ended by the out-of-memory killer
in its 11th iteration, beside the lane's routing ECO and CI. Where the 127 markers lay was not read (the router
writes its report at the end). The top's timing ECO therefore stays off (``TOP_TIMING_ECO=0``), and with it the
rehang.

Top run 15 (top run 12's routed database through the committed chain on lane run 22's views) ran the trim in its
chain and kept the same five swaps on four cells as the trial above (the two stages of column 4's SRAM to LVT, the
taps of columns 6 and 7 to LVT and column 7's on to RVT; the stage's last line counts swaps:
``cal_clk_trim: wrote 5_2_route.odb, 5 cells swapped``). ``make flat-timing`` over top run 15 and lane run 22 then
read::

    cal_clk        4039    438.3    556.0    117.7
    FAIL cal_clk skew: 117.7 ps over 4039 sinks, limit 100 ps

against 131.2 ps before the trim. The row stays in ``signoff/pending``.

Fifth attempt: the rehang with the timing ECO's routing mended
--------------------------------------------------------------

With the timing ECO's two routing faults mended (``timing_eco.rst``, seventh attempt), the top's chain ran with
``TOP_TIMING_ECO=1`` on a copy of the closing run's top (top run 16) from its router database, on the committed
views (4 threads, beside the closing run). The threshold ECO swapped 3 cells; the timing ECO then read::

    cal_clk_rehang: latest sink 568.7 ps, SRAMs aimed at 468.7 ps or later
    cal_clk_rehang: sram_7 at 441.1 ps would come to about 475.5 ps under cal_clk_delay_lane_7_1 (at most 485.6 ps)
    cal_clk_rehang: sram_7 moved under cal_clk_delay_lane_7_1, about 475.5 ps
    timing_eco: 1 cells added, 0.00 um2 of them hold buffers named hold*
    timing_eco: 4 nets to route again
    timing_eco: 0 nets with unchanged pins lost their wires in the incremental global routing and are routed again
    timing_eco: 33 nets that are not routed again leave their non-default rule for the routing
    timing_eco: after fast hold worst -5.492107 ps, 54 failing endpoints, total -172.8 ps, u_lane_ctl_7/sram_wdata[0]$_DFF_P_/QN -> u_lane_ctl_7/u_sram/u_ram/wd_in[0]

The router went 55, 4, 4, 2 and stood at 2 until it stopped after its ninth iteration: two M2 shorts at
x = 216.4 um, y = 191.8 um, each between a net of ``u_lane_ctl_2`` and one of ``u_ring_node/u_handshake``,
none of them a net that the stage routed again. The second threshold ECO mended the hold with 31 swaps (worst
hold +1.5 ps at FF, setup +10.0 ps at SS, no slew pin). The cal_clk trim then stopped on the rehung SRAM, which the
branch search filed under its column's stage; it now keeps such an SRAM a branch of its own and, run again on the
same database, swapped nothing::

    cal_clk_trim: before: sinks 476.6 to 568.7 ps, skew 92.0 ps, 65.4 ps without the SRAMs
    cal_clk_trim: before: sram_7 499.5 ps, 20.9 ps ahead of its column's earliest flop
    cal_clk_trim: nothing swapped

``scripts/clock_insertion.py --judge-cal`` over this database (its netlist, and parasitics extracted from it at
SS) with lane run 22's routed netlist and parasitics in the partitions read::

    cal_clk        4039    443.5    535.2     91.8
    pass cal_clk skew: 91.8 ps over 4039 sinks, limit 100 ps

The skew passes, but the SRAM of column 7 came to 499.5 ps, 24 ps past the rehang's estimate and past the 485.6 ps
that keeps it 43 ps ahead of its column: it leads its controller's flops by 20.9 ps, where the specification asks
40 to 170 ps (the lower end is the SRAM's input hold at FF, which the 54 hold misses above show). The estimate
took the SRAM's present wire delay, and the new wire from the stage's output is longer. The rehang is therefore
not taken: ``TOP_TIMING_ECO`` stays 0, the two shorts stand, and the cal_clk row keeps the closing run's figure.
Hanging the SRAM under a stage whose estimate leaves room for the new wire, or under a delay cell of its own
placed beside its clock pin, was not tried.


Sixth attempt: a delay stage of its own for every SRAM at the tree step
-----------------------------------------------------------------------

The tree step hung each SRAM straight on its column's tap and gave it a delay stage, beside the tap, only
while it was more than 25 ps ahead of its aim, so column 7's SRAM, which got none, had no cell of its own
that the trim could slow without moving its column. ``flow/tical_top/post_cts.tcl`` now gives every SRAM a
stage of its own, ``cal_clk_delay_sram_K_0`` (BUFx4, SLVT), placed west of the macro's halo at the height of
its clock pin and legalized and routed with the rest. The balance then adds a further stage while an SRAM is
more than 15 ps ahead of its aim of 45 ps before its column's earliest flop (25 ps before), and removes such a
stage again if it took the SRAM within 40 ps; the SRAM's own stage stays. The branch search, the trim's cell
list and the stage removal know the new stage by its name.

At the tree, with placement parasitics and the partition's insertion from its slow view (75.8 ps), the step
reads (the top from top run 16's global placement, with the slew margins and pin limits of
``runs/slew_margin.rst``; arrivals at SS in ps):

.. list-table::
   :header-rows: 1

   * - Column
     - SRAM
     - Earliest flop
     - Lead, threshold 25 ps
     - SRAM, threshold 15 ps
     - Lead, threshold 15 ps
   * - 0
     - 526.5
     - 581.2
     - 54.7
     - 526.5
     - 54.7
   * - 1
     - 525.0
     - 588.7
     - 63.7
     - 546.7
     - 42.0
   * - 2
     - 529.6
     - 588.8
     - 59.2
     - 529.6
     - 59.2
   * - 3
     - 513.7
     - 577.2
     - 63.5
     - 535.7
     - 41.5
   * - 4
     - 524.1
     - 591.1
     - 67.0
     - 545.8
     - 45.3
   * - 5
     - 522.8
     - 587.5
     - 64.7
     - 544.5
     - 43.0
   * - 6
     - 542.7
     - 578.5
     - 35.8
     - 542.7
     - 35.8
   * - 7
     - 541.0
     - 594.8
     - 53.8
     - 541.0
     - 53.8

With the 15 ps threshold the sinks spread from 526.5 to 608.3 ps (81.8 ps; the partition pin of column 6 is the
latest), against 513.7 to 608.3 ps (94.6 ps) with 25 ps. Without the SRAMs and the top registers, which are held
45 ps ahead by design, the columns spread over 31.1 ps. Column 6's SRAM is 35.8 ps ahead with its own stage
alone, since that column's flops start 16 ps before its partition pin; the stage is not removed, and hold at
the SRAM's inputs is left to the hold repair and sign-off. The routed figures follow.

The top with the 15 ps threshold (and the ring_clk pin buffers, the margins and the pin limits of
``slew_margin.rst``) was routed on 6 threads (top run 17, a trial: 0 router violations after 7 iterations, 46.9 min) and
its chain run after routing: the threshold ECO (setup +8.7 ps, hold +1.3 to +5.5 ps at FF with 2 swaps, no slew
pin in the flow's own timing) and the trim, in the flow's merged timing with the committed partition views::

    cal_clk_trim: before: sinks 459.6 to 541.7 ps, skew 82.1 ps, 43.7 ps without the SRAMs
    cal_clk_trim: before: sram_0 459.6 ps, 54.3 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_1 480.6 ps, 37.2 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_2 468.7 ps, 57.5 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_3 478.6 ps, 39.9 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_4 487.9 ps, 42.6 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_5 486.1 ps, 39.3 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_6 473.5 ps, 32.2 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_7 474.0 ps, 51.5 ps ahead of its column's earliest flop
    cal_clk_trim: nothing swapped

Against top run 16 (112.1 ps over both levels, 65.4 ps without the SRAMs in the trim's view), the skew in the
flow's view is 82.1 ps and the top's own spread 43.7 ps. Each SRAM's routed lead is 0.4 to 4.8 ps under the tree
step's estimate (54.7, 42.0, 59.2, 41.5, 45.3, 43.0, 35.8 and 53.8 ps), where the SRAMs hung straight on their
taps had come out up to 45 ps off, so the tree step now sets each SRAM where it ends. Four SRAMs lead by less
than the 40 ps that input hold at FF asks for, though: the three whose second stage the 15 ps threshold added
(columns 1, 3 and 5) and column 6's, whose column has a shallow local tree. The skew does not need that: it has
18 ps to spare. The measurement over both levels was not made, since no routed lane of the same flow existed
then.

The tree step was changed on that reading: an SRAM gets a further stage only while it is more than 22 ps ahead
of its aim (about one stage), and a column whose SRAM leads by less than 43 ps with its own stage alone has its
local tree delayed by one stage, which moves the column's flops and neither the SRAM nor the partition pin. The
trim aims at 90 ps in the flow's view (``CAL_CLK_TRIM_SKEW``), so that it takes up the leads that the larger
threshold leaves. The next trial routes that.

Top run 18 (a trial, from the same global placement, 6 threads: 0 router violations after 5 iterations,
47.9 min; threshold ECO setup +8.7 ps, hold +6.3 ps at FF, no slew pin in the flow's timing) routed the tree
step with the 22 ps threshold, the column's local tree slowed where its SRAM stays under the aim (in its first
version, a whole delay stage on the local tree, every column's tree was delayed in the first balance round,
before the balance had brought the columns to their target, and the trial was stopped at the tree), and
the trim aimed at 90 ps. At the tree, column 6's local tree buffer went to LVT (its SRAM from 35.8 to 41.1 ps
ahead); RVT was taken back, since its latest flop would have come 1.0 ps after the latest sink. Routed and
extracted, in the flow's view::

    cal_clk_trim: before: sinks 454.4 to 540.4 ps, skew 85.9 ps, 44.0 ps without the SRAMs
    cal_clk_trim: before: sram_0 458.4 ps, 54.1 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_1 458.3 ps, 58.9 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_2 467.7 ps, 58.0 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_3 454.4 ps, 62.8 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_4 486.2 ps, 42.1 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_5 462.4 ps, 61.5 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_6 472.0 ps, 37.2 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_7 472.6 ps, 51.4 ps ahead of its column's earliest flop
    cal_clk_trim: latest sink 540.4 ps, SRAMs aimed at 450.4 ps or later; setup 8.7 ps, hold 6.3 ps
    cal_clk_trim: nothing swapped

The skew is 85.9 ps in the flow's view, and every SRAM but column 6's (37.2 ps) and column 4's (42.1 ps, with
a second stage that its 22.0 ps deficit had just earned) leads by 51 to 63 ps. Since this view reads the SRAMs
about 6 ps further ahead than the measurement over both levels, those two would read about 31 and 36 ps there.
The tree step therefore aims the SRAMs at 50 ps (``sram_lead``), 5 ps over the routed shift, which by the
estimates of this run gives column 4 no second stage (deficit 17.0 ps) and leaves column 6 where it is. Column
6's local tree needs about 15 ps more, which would make its latest flop the latest sink by about 7 ps; that, or
the specification's route for a lead under 40 ps (hold met by sign-off at every SRAM input pin at FF), is open.
Neither run was measured over both levels, and sign-off did not run on either.

Top run 19 (a trial from the same placement, 6 threads: 0 router violations after 7 iterations, 54.8 min; the
threshold ECO took hold from -0.2 to +6.5 ps at FF, setup +8.7 ps, no slew pin in the flow's timing) routed the
committed tree step with the SRAMs aimed at 50 ps. At the tree, column 4's SRAM kept its own stage alone (67.0
ps ahead at the estimate) and column 6's local tree buffer went to LVT again. Routed, in the flow's view::

    cal_clk_trim: before: sinks 454.0 to 540.6 ps, skew 86.6 ps, 45.3 ps without the SRAMs
    cal_clk_trim: before: sram_0 458.0 ps, 54.8 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_1 458.0 ps, 60.2 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_2 467.0 ps, 57.6 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_3 454.0 ps, 62.7 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_4 464.9 ps, 63.0 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_5 462.0 ps, 61.5 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_6 471.6 ps, 37.0 ps ahead of its column's earliest flop
    cal_clk_trim: before: sram_7 472.0 ps, 51.4 ps ahead of its column's earliest flop
    cal_clk_trim: nothing swapped

Seven SRAMs lead by 51.4 to 63.0 ps and the skew is 86.6 ps in the flow's view. Column 6's SRAM, at 37.0 ps
(about 31 ps over both levels), is the one open point of the tree step; the trim does not act, since every SRAM
is within 90 ps of the latest sink. Not measured over both levels, and no sign-off ran.

Column 6's SRAM on its tap's input: top run 20
----------------------------------------------

Column 6's tap is the latest of the trunk: its pair stage sits at the east end, so the balance gives column 6's
flops no delay stage, and its SRAM, on its own stage under the tap, leads them by only 37 ps. Slowing the
column's first-level tree buffers by threshold flavor added 5 ps at the tree (top runs 18 and 19); RVT was taken
back, since the column's latest flop would have become the latest sink. The tree step now hangs the SRAM's own
stage one level up, on the tap's input net, where a column's SRAM still leads by less than the aim with its own
stage alone: that moves the SRAM earlier by the tap's delay (about 26 ps at the tree; the tap buffers are
BUFx16f) and leaves the column's flops and partition pin where they are. The move is taken back if the SRAM
would then come before both the trim's aim (``CAL_CLK_TRIM_SKEW`` under the latest sink) and every other
SRAM, so that it never widens the skew past what the trim aims at; the routed top's trim can then move the SRAM
later again by its stage's threshold. The trim, the balance and the rehang find such a stage through
``collect_column`` (``cal_clk_procs.tcl``), and the trim's walk up an SRAM's clock path stops at the tap's input
net.

Top run 20 is the committed top flow with that step, rebuilt from synthesis on the committed partition views
(lane run 22's), 4 threads up to global routing and 6 for detailed routing. At the tree::

    cts: column 6 SRAM 38.1 ps ahead, its stage hung on its tap's input: 54.3 ps ahead

.. list-table:: SRAM leads at the tree step, placement parasitics (ps)
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SRAM arrival
     - 526.4
     - 524.8
     - 530.2
     - 535.3
     - 524.2
     - 523.0
     - 529.7
     - 542.9
   * - earliest flop of the column
     - 582.2
     - 586.4
     - 592.0
     - 595.3
     - 588.0
     - 584.6
     - 584.0
     - 597.2
   * - lead
     - 55.8
     - 61.6
     - 61.8
     - 60.0
     - 63.8
     - 61.6
     - 54.3
     - 54.3

The latest sink at the tree is partition 6's pin with its insertion (612.0 ps) and the earliest column 5's SRAM
(523.0 ps), 89.0 ps apart; without the SRAMs the columns spread from 554.2 ps (the top registers, held 45 ps
ahead) to 612.0 ps.

Routed on 6 threads (0 router violations after 7 iterations, 50.2 min, 13.4 GB at its peak), with the threshold
ECO (``vt_eco: before: worst setup 9.7 ps (slow), worst hold 1.6 ps (fast), 0 pins over the slew limit``,
``after: worst setup 9.7 ps (slow), worst hold 8.1 ps (fast)``), the trim as it then stood read, in the flow's
view::

    cal_clk_trim: before: sinks 466.9 to 582.1 ps, skew 115.2 ps, 69.8 ps without the SRAMs
    cal_clk_trim: before: sram_6 466.9 ps, 48.7 ps ahead of its column's earliest flop
    cal_clk_trim: sram_6: cal_clk_delay_sram_6_0 to BUFx4_ASAP7_75t_L taken back (lead 36.1 ps)
    cal_clk_trim: sram_6: cal_clk_tap_6 to BUFx16f_ASAP7_75t_L taken back (no later)
    cal_clk_trim: after: sinks 466.9 to 582.1 ps, skew 115.3 ps, 69.8 ps without the SRAMs

Column 6's SRAM now leads by 48.7 ps routed (37.0 ps in top run 19), but the skew rose: this build's placement
differs from top run 19's (top runs 17 to 19 went on from top run 16's placement; top run 20 is rebuilt from
synthesis on views that now carry pin limits), and its columns came apart once routed. The branch windows on the
routed database with the trim's extraction (an OpenROAD session that reads them and writes nothing):

.. list-table:: Earliest flop of each column, tree step against routed (ps)
   :header-rows: 1

   * - Column
     - tree step
     - routed
     - routed less tree step
     - tap output, routed
   * - 0
     - 582.2
     - 532.9
     - -49.3
     - 397.6
   * - 1
     - 586.4
     - 538.4
     - -48.0
     - 401.3
   * - 2
     - 592.0
     - 558.5
     - -33.5
     - 416.4
   * - 3
     - 595.3
     - 561.7
     - -33.6
     - 422.4
   * - 4
     - 588.0
     - 531.1
     - -56.9
     - 391.1
   * - 5
     - 584.6
     - 525.9
     - -58.7
     - 391.0
   * - 6
     - 584.0
     - 515.6
     - -68.4
     - 427.1
   * - 7
     - 597.2
     - 533.9
     - -63.3
     - 423.6

The placement parasitics of the tree step read each column 34 to 68 ps later than routing does, and by how
much depends on where the column's pair stage sits on the trunk: the pair nearest the root (columns 2 and 3)
least, the east pair (columns 6 and 7) most. The balance at the tree thus delays the near columns by the
error of the far ones, and columns 2 and 3 end 25 to 45 ps after the rest (column 3's latest flop, 582.1 ps,
is the latest sink). With its SRAM held 43 ps ahead, column 6's early flops (515.6 ps) then set a skew of at
least 582.1 - 472.6 = 109.5 ps, whatever the trim does to the SRAMs.

The trim therefore slows the early columns first, on the routed database and by threshold swaps alone
(``cal_clk_trim.tcl``, "Columns first"): a column (or the retiming flops) whose earliest flop lies more than
the aim less 43 ps before the latest sink has its tap, then the buffers on its tap's output, moved one flavor
slower a step at a time, each step kept only if the column moved later, no sink ends after the latest, setup
and hold hold as for the SRAMs, and an SRAM that moved with it still leads by 43 ps. The top registers, held
ahead by design, stay. The chain after routing ran again on top run 20's router output with that trim::

    cal_clk_trim: column 0: 1 cells (cal_clk_tap_0) one flavor slower, earliest flop 532.9 to 537.8 ps, setup 9.7 ps, hold 8.1 ps
    cal_clk_trim: column 4: 1 cells (cal_clk_tap_4) one flavor slower, earliest flop 531.1 to 536.2 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column 5: 1 cells (cal_clk_tap_5) one flavor slower, earliest flop 525.9 to 531.0 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column 5: 1 cells (cal_clk_tap_5) one flavor slower, earliest flop 531.0 to 540.0 ps, setup 9.7 ps, hold 5.8 ps
    cal_clk_trim: column 6: 1 cells (cal_clk_tap_6) one flavor slower, earliest flop 515.6 to 520.6 ps, setup 9.7 ps, hold 7.3 ps
    cal_clk_trim: column 6: 1 cells (cal_clk_tap_6) one flavor slower, earliest flop 520.6 to 529.6 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column 6: 2 cells (cal_clk_delay_lane_6_1, clkbuf_0_cal_clk_tap_6) one flavor slower, earliest flop 529.6 to 534.6 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column 6: 2 cells (cal_clk_delay_lane_6_1, clkbuf_0_cal_clk_tap_6) one flavor slower, earliest flop 534.6 to 543.8 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column 7: 1 cells (cal_clk_tap_7) one flavor slower, earliest flop 532.7 to 537.7 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column retime: 1 cells (cal_clk_tap_retime) one flavor slower, earliest flop 512.3 to 515.7 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column retime: 1 cells (cal_clk_tap_retime) one flavor slower, earliest flop 515.7 to 521.9 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column retime: 1 cells (cal_clk_delay_tree_retime_1) one flavor slower, earliest flop 521.9 to 525.8 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: column retime: 1 cells (cal_clk_delay_tree_retime_1) one flavor slower, earliest flop 525.8 to 533.6 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: columns: sinks 466.7 to 582.1 ps, skew 115.4 ps, 58.5 ps without the SRAMs
    cal_clk_trim: sram_6: cal_clk_delay_sram_6_0 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L, SRAM 466.7 to 479.2 ps, lead 64.5 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: sram_6: cal_clk_delay_sram_6_0 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, SRAM 479.2 to 499.2 ps, lead 44.5 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: after: sinks 492.3 to 582.1 ps, skew 89.9 ps, 58.5 ps without the SRAMs
    cal_clk_trim: wrote 5_2_route.odb, 25 cells swapped

.. list-table:: SRAM leads after the trim, top run 20 routed, flow's view (ps)
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SRAM arrival
     - 492.3
     - 492.8
     - 494.5
     - 501.2
     - 496.4
     - 492.3
     - 499.2
     - 495.7
   * - lead
     - 45.5
     - 45.5
     - 64.0
     - 60.4
     - 48.7
     - 47.7
     - 44.5
     - 43.1

Every SRAM leads its flops by 43.1 to 64.0 ps and the skew is 89.9 ps in the flow's view (115.2 ps before the
trim), with setup +9.7 ps and hold +8.3 ps at FF in the flow's timing. Without the SRAMs the top's sinks now
spread over 58.5 ps, from the top registers (523.6 ps, held ahead by design) to column 3. The measurement over
both levels and sign-off follow below.

Over both levels (``make flat-timing`` on top run 20's final database, as trimmed above, with lane run 24's
final netlist and parasitics; SS, with TT and FF beside it)::

    pass cal_clk insertion: 543.7 ps, limit 595 ps
    pass cal_clk skew: 85.6 ps over 4039 sinks, limit 100 ps

Flat timing passed at every corner: func setup +21.6 ps (rx_clk_7) and hold +44.9 ps at SS, func hold +28.1 ps
at TT and +12.4 ps at FF, shift hold +24.8 / +13.5 / +3.3 ps at SS / TT / FF. Each SRAM against its own
controller's 409 flops, from the script's per-sink lines:

.. list-table:: SRAM leads over both levels, top run 20 with lane run 24, SS (ps)
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SRAM clock pin
     - 458.1
     - 458.6
     - 460.2
     - 466.7
     - 462.1
     - 458.1
     - 464.8
     - 461.4
   * - controller's earliest flop
     - 501.5
     - 502.0
     - 505.2
     - 524.2
     - 508.4
     - 507.0
     - 503.5
     - 502.4
   * - lead
     - 43.4
     - 43.3
     - 44.9
     - 57.6
     - 46.4
     - 48.9
     - 38.8
     - 41.0

The skew passes for the first time over both levels, but column 6's SRAM leads its controller by 38.8 ps,
under the 40 ps that input hold at FF asks for. The trim had read 44.5 ps there: it measured each SRAM against
the earliest flop under its column's tap, and a controller's flops do not all hang there (column 2: 64.0 ps in
the trim, 44.9 ps over both levels). The trim now reads each SRAM against its own controller's flops wherever
they hang. Run again on top run 20's router output (the same chain), it read column 7's SRAM 34.6 ps ahead of
its controller before the trim, where the tap's view had said 53.0 ps; its columns phase took that to 50.9 ps,
and it then kept column 6's SRAM one step earlier than before, since the second step would have left 40.7 ps::

    cal_clk_trim: sram_6: cal_clk_delay_sram_6_0 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L, SRAM 466.7 to 479.2 ps, lead 60.7 ps, setup 9.7 ps, hold 8.3 ps
    cal_clk_trim: sram_6: cal_clk_delay_sram_6_0 to BUFx4_ASAP7_75t_R taken back (lead 40.7 ps)
    cal_clk_trim: after: sinks 479.2 to 582.1 ps, skew 102.9 ps, 58.5 ps without the SRAMs

Every SRAM now leads its controller by 43.1 to 60.7 ps in the flow's view, and the skew there is 102.9 ps, set
by column 6's SRAM. Over both levels that SRAM would come about 20 ps earlier than in the measurement above,
which gives about 99 ps; this database was not measured over both levels again.

Top run 21: the closing run's top
---------------------------------

Top run 21 is the top of the closing run on commit f164035 (``closing_run_f164035.rst``), rebuilt from synthesis on
lane run 24's views with the committed tree step and trim. At the tree, column 6's SRAM was 36.6 ps ahead of its
column's flops with its own stage alone, so the stage went up to the tap's input (52.9 ps ahead); no other column
needed it, and the balance added 37 delay buffers in three rounds. Routed, the threshold ECO found nothing to
swap (no slew pin, setup +16.0 ps, hold +5.4 ps at FF in the flow's view). The trim then read each SRAM against its
own controller's flops::

    cal_clk_trim: before: sinks 497.2 to 605.7 ps, skew 108.5 ps, 62.4 ps without the SRAMs
    cal_clk_trim: before: sram_7 514.0 ps, 34.5 ps ahead of its controller's earliest flop
    cal_clk_trim: columns: sinks 499.6 to 605.7 ps, skew 106.1 ps, 56.2 ps without the SRAMs
    cal_clk_trim: columns: sram_7 513.9 ps, 46.2 ps ahead of its controller's earliest flop
    cal_clk_trim: sram_6: cal_clk_delay_sram_6_0 to BUFx4_ASAP7_75t_R taken back (lead 27.4 ps)
    cal_clk_trim: sram_7: cal_clk_delay_sram_7_0 to BUFx4_ASAP7_75t_L taken back (lead 36.2 ps)
    cal_clk_trim: after: sinks 512.0 to 605.7 ps, skew 93.7 ps, 56.2 ps without the SRAMs
    cal_clk_trim: wrote 5_2_route.odb, 15 cells swapped

The columns phase slowed the taps of columns 5 and 6 and the retiming flops' tap and stage, which also moved column
7's controller 11.7 ps later (34.5 to 46.2 ps behind its SRAM), so its earliest flops hang under one of those taps
and not under column 7's; which one was not read. The SRAM
phase then slowed the own stages of SRAMs 0, 1, 4, 5 and 6 by one or two flavor steps, each kept 40 ps and the
3 ps guard ahead of its controller:

.. list-table:: SRAM leads after the trim, top run 21 routed, flow's view (ps)
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SRAM arrival
     - 517.7
     - 516.4
     - 521.3
     - 526.1
     - 520.8
     - 515.8
     - 512.0
     - 513.9
   * - lead over its controller
     - 44.5
     - 48.6
     - 48.3
     - 56.4
     - 45.2
     - 46.7
     - 47.3
     - 46.2

The skew in the flow's view is 93.7 ps, against 108.5 ps before the trim and 102.9 ps for the same trim on top run
20. The trim left setup at +16.0 ps and hold at +5.3 ps at FF (+5.4 ps before it) in the flow's view. This database was not measured
over both levels, since the closing run was stopped before the lane of the same run was final; on top run 20 the
measurement over both levels read 4.3 ps less skew than the flow's view.

Top runs 22 and 23 on the mended RTL
------------------------------------

Top run 22 was built on lane run 24's views, and top run 23 on lane run 32's, with no other difference in the
top's flow. In the flow's routed view top run 22 read 128.9 ps before its trim and 116.0 ps after it (36 swaps),
since its latest sinks at 614.3 ps are the top's own flops, which the trim cannot make earlier. Top run 23's tree
ended with its latest sink at 550.7 ps and the top's own flops within 58.8 ps, so the trim found nothing to swap:

.. list-table:: cal_clk at SS
   :header-rows: 1

   * - Figure
     - Top run 22, flow's view after the trim
     - Top run 23, flow's view
     - Top run 23 with lane run 32, both levels
   * - sinks
     - 498.3 to 614.3 ps
     - 468.0 to 550.7 ps
     - 441.4 to 525.9 ps over 4,111 sinks
   * - skew
     - 116.0 ps
     - 82.8 ps
     - 84.6 ps
   * - SRAM lead over its controller
     - 43.1 to 61.6 ps
     - 37.0 to 63.0 ps
     - not read

The measurement over both levels (``make flat-timing``) meets the 100 ps limit, so the cal_clk skew row is gone
from ``signoff/pending``. Column 7's SRAM leads its controller by 37.0 ps in the flow's view, under the 40 ps
that the balance aims at; sign-off's hold at the SRAM's inputs at FF passes. Which of the partition views'
figures moved the top's tree was not read.
