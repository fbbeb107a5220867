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

State at the end
----------------

The lane is signed off and its views are committed. The top has no final database or sign-off from this run. The
second clone's build folder holds lane run 32 whole and top run 22 routed, with its chain to be run again. Lane
run 32's models differ from lane run 24's, on which top run 22 was routed, by up to 43 ps at FF at the partition's
edges (the integration notes), so the top's hold must be read again on the new views before its sign-off.
