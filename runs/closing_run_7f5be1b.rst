The closing run on commit 7f5be1b
=================================

``make signoff`` was started from a clean clone of commit 7f5be1b with an empty ``build/`` at 22:05:42 UTC (lane
runs 28 to 30 and top run 22 in the run table). It is the first build of the RTL that commit mended (the ring
node's outcome at byte 10, the lane controller's ready bits and an accumulation's choices taken at its grant;
the specification's section RTL freeze). Thread counts are those that the makefiles fix, and the top's flow up to
routing ran at a lower priority (``nice -n 10``) than the lane's. The top was built on the committed partition
views, which are lane run 24's.

The run did not end. The lane's global routing stopped with overflow, and the lane was taken up again from its
clock tree database twice, each time after a change to its global routing step (``lane_route.rst``):

- lane run 28, commit 7f5be1b: 27 overflow after 30 extra iterations; ``make signoff``'s lane branch ended there
  (22:54:18), and its checks branch was stopped by hand, since it could not run without the lane;
- lane run 29, commit 6361ae2 (8 % of the M3 and M5 tracks reserved instead of 10 %): no overflow, but one net at
  399.6 ps at SS in the step's own routes; stopped three minutes into detailed routing;
- lane run 30, commit a92b154 (a second slew repair on the step's final routes): no overflow, worst pin 313.8 ps
  at SS, setup +1.2 ps and hold +1.9 ps in the flow's merged timing. Its detailed routing ran from 23:55 and was
  killed by the out-of-memory killer at 01:29, in its fifth iteration, while a CI run and a sign-off bench and
  mutant run shared the machine with it (``openroad.bin``, 21.6 GB resident). It was not started again, since a
  new start could not end before the run had to be stopped, and the router writes nothing before its end.

The lane's later steps run from a script outside the repository that repeats ``scripts/make_signoff.sh``'s lane,
top and checks branches with the same targets, thread counts and stage log, started in the clone with the tree
of commit a92b154. Later commits change the bench, documents and run records, and one comment in
``flow/tical_lane/post_global_route.tcl``.

Run time by stage
-----------------

From ``build/signoff_stages.log`` and the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - lane synthesis to the clock tree
     - 22:05:42
     - 29.5 min
   * - lane global routing, lane run 28
     - 22:35
     - 18.5 min, stopped with GRT-0116
   * - lane global routing, lane run 30
     - 23:27:38
     - 27.4 min (15 extra iterations, the flow's repair and the second slew repair)
   * - lane detailed routing (12 threads)
     - 23:55
     - 1 h 34 min, killed by the out-of-memory killer in the fifth iteration at 23.9 GB; 39,481, 15,630, 14,448
       and 6,346 violations after the first four (lane run 24: 36,793 and 12,884 after the first two)
   * - top synthesis to global routing (nice 10)
     - 22:05:42
     - 43 min
   * - top detailed routing (8 threads, nice 10)
     - 22:48
     - 1 h 31 min 47 s, 14.6 GB at its peak, 0 violations after 7 iterations (16,021, 2,421, 1,717, 37, 2, 2, 0)
   * - top threshold ECO, cal_clk trim and fill (4 threads)
     - 00:20
     - 60 min, ending at 01:20:33; the top then waits for the lane's GDS and views

Top run 22
----------

The threshold ECO found no pin over the slew limit in the flow's routed view, and setup at +26.1 ps, but hold at
-11.9 ps at FF; six threshold swaps took it to -2.9 ps, and two scan hops between lane controllers in different
columns were left::

    vt_eco: before: worst setup 26.1 ps (slow), worst hold -11.9 ps (fast), 0 pins over the slew limit, 17.55 % SLVT
    vt_eco: left min fast -2.9 ps u_lane_ctl_4/debug_data[10]$_DFFE_PP_/QN -> u_lane_ctl_3/debug_data[60]$_DFFE_PP_/SI
    vt_eco: left min fast -1.9 ps u_lane_ctl_4/entry[19]$_DFFE_PP_/QN -> u_lane_ctl_6/passes[0]$_SDFFE_PN0P_/SI

The cal_clk trim then slowed the early columns and the SRAMs by 36 threshold swaps:

.. list-table:: cal_clk in the flow's routed timing at SS
   :header-rows: 1

   * - Figure
     - Before the trim
     - After the trim
   * - sinks of the top
     - 485.4 to 614.3 ps, 128.9 ps of skew
     - 498.3 to 614.3 ps, 116.0 ps of skew
   * - without the SRAMs
     - 88.3 ps
     - 76.1 ps
   * - SRAM lead on its own controller's earliest flop
     - 44.3 to 68.5 ps
     - 43.1 to 61.6 ps
   * - setup / hold (merged modes)
     - +26.1 / -2.9 ps
     - +26.1 / +2.1 ps

The worst hold path after the trim, read in a session of its own on the filled database with the trim's
parasitics at FF, is the scan hop from lane controller 4 to lane controller 3, which crosses from one half of the
cal_clk trunk to the other. The capturing column's clock comes 84 ps after the launching one's, of which 21.4 ps
is common path, and the half that feeds column 3 has the longer wires (slews of 77.8, 89.6 and 72.7 ps at the
inputs of ``cal_clk_half_0``, ``cal_clk_pair_1`` and ``cal_clk_tap_3``)::

    358.0 ^ u_lane_ctl_4/debug_data[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    437.2 v u_lane_ctl_3/debug_data[60]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    442.0 ^ u_lane_ctl_3/debug_data[60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      2.1   slack (MET)

Whether the same spread between the trunk's halves also sets most of the 76.1 ps that the top's own flops span
at SS was not read.

Top run 21 had read 108.5 ps before its trim and 93.7 ps after it. The latest sinks, at 614.3 ps, are not
SRAMs, and the trim only slows clocks, so the skew is set by the spread of the top's own flops, 76.1 ps, and by
the SRAMs' 40 ps window below their controllers. The flow's view reads about 6 ps more than the measurement over
both levels (``cal_clk_skew.rst``), which has not run on this top, since it needs the lane's final views.

Detailed routing taken up again
-------------------------------

The same clone, brought to commit cc255bb (later commits changed the bench, documents and run records only), took
lane run 30's detailed routing up again at 04:26 UTC from its global routing database, with the top's branch
waiting on the lane's views as before and nothing else on the machine. The router repeated the first start's
counts and then fell by 5 to 8 % an iteration, to 3,513 violations after its tenth iteration at 07:19, at 11 to 22
minutes an iteration (``lane_route.rst``). It was stopped there, since its 40 iterations would not have ended
within the run. Its violations lie in the rows that legalization packs along the FIR column regions' edges, and
the lane's placement now removes those regions before legalization (lane run 32, commit 82439b2). Neither level
of this run has a final database, views or sign-off, and top run 22 still waits in the build folder for a lane.

Lane run 32 and the lane's sign-off
-----------------------------------

A second clone, on commit 193b8ee, took over lane run 32's global routing database (``lane_route.rst``) and top run
22's build folder, and ran the same branches from the lane's detailed routing onward at 08:31 UTC. The lane's
detailed routing ended with no violation in 1 h 4 min, the routing ECO had nothing to repair, and the threshold
recovery took the SLVT share from 29.79 to 23.61 % with setup +60.5 ps and hold +7.8 ps in the flow's routed view.
The final stage ended at 09:49, views and delivery at 09:57.

The branch's sign-off then failed ``rebuilt`` on the fast model alone: the script that copies the run's views
into the clone's ``views/tical_lane`` wrote that file 1.4 s after the check had read the committed one. The
branches were stopped, and ``signoff run signoff/tical_lane.toml --record -j 12`` ran again on the same build from
10:15 to 10:48:

    SIGNOFF PASS tical_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

.. list-table:: Lane run 32 at sign-off
   :header-rows: 1

   * - Figure
     - Lane run 32
     - Lane run 23
   * - setup / hold slack, worst over the corners
     - +58.6 / +7.8 ps
     - +19.9 / +2.0 ps
   * - pins over the slew limit
     - 0
     - 60
   * - wire length
     - 408,535 um
     - 541,752 um
   * - cell area, utilization
     - 8,767.0 um2, 61.44 %
     - 8,737.0 um2, 61.23 %
   * - IR drop, power
     - 0.41 %, 36.5 mW
     - 0.61 %, 37.3 mW
   * - mutants, all / control
     - 100 / 85 %
     - 100 / 85 %

The top's branch had started the top's chain on the routed database again, since its stamp names the first
clone's paths, and was stopped in the cal_clk trim. The project's checks did not run.

The top on lane run 32's views
------------------------------

Two tops went forward from 14:30 UTC on commit b1540b1, each in a clone of its own with lane run 32's build
folder, whose final database, views, delivery and sign-off stood as above. Neither clone ran the lane's steps
again. The committed views are lane run 32's, so ``LANE_VIEWS=views/tical_lane`` gives both the same models.

- Top run 22's router output, with its routed-database chain and final stage run again on lane run 32's views.
  The threshold ECO and the cal_clk trim gave exactly the figures above (hold -11.9 to -2.9 ps, then +2.1 ps,
  and 116.0 ps of cal_clk skew in the flow's view), since the worst paths are the top's own scan hops. Its
  sign-off (``-j 6``, 15:57 to 18:25) ended in SIGNOFF PASS with 29 checks, setup +49.6 ps and hold +2.1 ps at
  FF. Its project checks were stopped at 17:55, when top run 23 had reached its sign-off, and its figures
  are not in ``signoff.csv``.
- Top run 23, the top's committed flow from synthesis on the committed views, with ``make signoff``'s targets
  and thread counts (``resume3.sh`` outside the repository, the same branches as ``scripts/make_signoff.sh``
  without the lane's). It is the top that the README, ``signoff.csv`` and the delivery describe.

.. list-table:: Top run 23 by stage
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - synthesis to the clock tree (4 threads)
     - 14:48:49
     - 38.1 min
   * - global routing
     - 15:27
     - 15.1 min
   * - detailed routing (8 threads)
     - 15:43
     - 1 h 32 min 52 s, 14.5 GB at its peak, 0 violations after 8 iterations (15,764, 2,408, 1,797, 41, 5, 2,
       2, 0)
   * - threshold ECO, cal_clk trim and fill (4 threads)
     - 17:16
     - 19 min
   * - final stage
     - 17:35
     - 13.4 min
   * - sign-off (``-j 10``)
     - 17:48:52
     - 1 h 41 min, ending at 19:30:01; DRC ended last, at 6,060 s, with the project's checks beside it

The threshold ECO found hold at -2.0 ps at FF in the flow's routed view and took it to +4.1 ps with two swaps,
with setup at +41.6 ps and no pin over the slew limit. The cal_clk trim found nothing to swap::

    cal_clk_trim: columns: sinks 468.0 to 550.7 ps, skew 82.8 ps, 58.8 ps without the SRAMs
    cal_clk_trim: after: sram_7 482.9 ps, 37.0 ps ahead of its controller's earliest flop
    cal_clk_trim: nothing swapped

Top run 23 differs from top run 22 in the partition's views alone, since no file of the top's flow changed
between their commits. Its latest cal_clk sink comes 63.6 ps earlier (550.7 against 614.3 ps), and the top's
own flops span 58.8 ps where top run 22's spanned 88.3 ps before its trim. Which of the views' figures moved the
tree this much was not read.

The sign-off::

    SIGNOFF PASS tical_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top run 23 at sign-off, against top run 16 (the closing run on commit 0a8c250)
   :header-rows: 1

   * - Figure
     - Top run 23
     - Top run 16
   * - setup at SS / hold at FF
     - +41.6 / +4.1 ps
     - +10.0 / +5.6 ps
   * - pins over the slew limit
     - 0
     - 1
   * - wire length
     - 548,679 um
     - 553,304 um
   * - cell area, placed cells
     - 5,070.5 um2, 41,950
     - 5,068.8 um2, 42,379
   * - IR drop, power
     - 0.88 %, 353.7 mW
     - 0.88 %, 352.5 mW
   * - mutants, all / control
     - 96.7 / 95 %
     - not comparable (bench before commit 87adb87)

The project's checks ran on lane run 32 and top run 23 in the same clone. The lane's, and the reset check, ran at
14:48 beside the top's flow. The top's scan shift, measurements, flat timing and the delivery ran beside the
top's sign-off. At 18:13 the branch was split so that flat timing and the delivery ran beside the top's
measurements, whose end the stage log therefore does not hold. Each of them printed PASS:

.. list-table:: The project's checks on lane run 32 and top run 23
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, lane and top
     - pass; eight chains at each level
   * - reset check
     - pass at both levels
   * - lane: utilization, SLVT share, clocks, hold account
     - 61.44 %; 23.61 % SLVT; rx_clk and rx_hclk 182.3 to 218.3 ps, skew 35.9 ps; hold buffers 1.06 % of the
       cell area, needed 0.04 / 0.12 / 0.27 % at SS / TT / FF
   * - top: channels, SLVT share, hold account
     - widest channel 8.016 um; 17.54 % SLVT; hold buffers 1.12 %, needed 0.11 / 0.17 / 0.24 %
   * - cal_clk over both levels at SS
     - 441.4 to 525.9 ps over 4,111 sinks, skew 84.6 ps (100 ps allowed)
   * - lane clocks through the top at SS
     - rx_clk and rx_hclk up to 218.9 ps, skew 35.4 ps in each lane
   * - flat timing at SS
     - func setup +41.6 ps (cal_clk) and +62.1 ps at the worst ``corr_data`` bit; func hold +39.4 ps; shift hold
       +21.9 ps
   * - flat timing at TT / FF
     - func hold +22.4 / +10.7 ps; shift hold +11.4 / +4.1 ps
   * - delivery
     - ``make handoff`` and ``make handoff-check-gds`` pass; every partition instance is found at its place in
       the top's GDS

State at the end
----------------

Both levels of the current RTL are signed off: lane run 32 and top run 23, each in SIGNOFF PASS, and the
project's checks pass on them, the cal_clk skew over both levels (84.6 ps) included, so ``signoff/pending`` is
empty. The two levels were not built in one ``make signoff``: lane run 32 starts from lane run 30's global
placement of this run, and the top's clone took its lane over. No ``--release`` run was made.
