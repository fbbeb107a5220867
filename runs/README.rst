Run table
=========

Placement figures (lane runs 1 to 10, top runs 1 to 4) use ideal clocks. Setup is timed at SS (0.63 V, 100 C)
with 5 % derate and 3 % uncertainty, hold at FF, both in the flow's merged timing (``test_mode`` and ``scan_en``
free). From lane run 11 and top run 5 on, clocks are propagated through the built trees, and the figures are the
flow's own after its last repair, with placement or global-route parasitics as the stage gives. Lane runs 16, 17, 22
and 23 and top runs 8, 11, 15 and 16 were run whole through ``signoff run --record``; lane run 17 and top run 11 are the closing
``make signoff`` of ``release_1.0.rst``, and lane run 23 and top run 16 the closing ``make signoff`` of
``closing_run.rst``; lane run 27 and top run 21 are the closing ``make signoff`` of ``closing_run_f164035.rst``,
which was stopped in the lane's routing ECO; lane runs 28 to 30 and 32 and top runs 22 and 23 are that of
``closing_run_7f5be1b.rst``; lane run 34 and top run 25 are the closing ``make signoff`` of
``closing_run_f0ed530.rst``, which ran whole, and lane run 33 and top run 24 the one before it, cut off by a
machine shutdown; figures marked 'sign-off' are that command's, with its own extraction at each corner;
``runs/signoff.csv`` holds the figures that lane run 34 and top run 25 recorded (lane run 34's are lane run
32's). Records of the
runs that decided something are in ``lane_place.rst``, ``lane_route.rst``, ``top_place.rst``, ``top_route.rst``,
``size.rst``, ``bench.rst``, ``gatesim.rst``, ``flat_timing.rst``, ``hold_account.rst``, ``cal_clk_skew.rst``,
``drc_v1.rst``, ``lane_congestion.rst``, ``timing_eco.rst``, ``release_1.0.rst``, ``closing_run.rst``,
``closing_run_f164035.rst``, ``closing_run_7f5be1b.rst``, ``closing_run_f0ed530.rst``,
``slew_margin.rst`` and ``views_order.rst``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 14 14 12 12 10 8

   * - Run
     - Stage
     - Die (um)
     - rx_clk WNS / TNS (ps)
     - cal_clk WNS / TNS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
     - Overflow
     - DRC
   * - lane 1
     - placement
     - 95.9 x 191.8
     - -5.4 / -10.3
     - +205.9 / 0
     - not read
     - 8,812
     - not run
     - not run
   * - lane 2 to 6
     - detailed placement failed
     - 95.9 x 191.8
     - 
     - 
     - 
     - 
     - not run
     - not run
   * - lane 7
     - placement
     - 95.9 x 191.8
     - -73.6 / -15,454
     - +196.9 / 0
     - -28.8 (rx_hclk)
     - 8,810
     - not run
     - not run
   * - lane 8
     - placement
     - 95.9 x 191.8
     - +37.3 / 0
     - +186.0 / 0
     - not read
     - 8,733
     - not run
     - not run
   * - lane 9
     - placement
     - 89.4 x 178.8
     - +71.9 / 0
     - +196.3 / 0
     - not read
     - 8,453
     - not run
     - not run
   * - lane 10
     - placement
     - 86.4 x 172.8
     - +70.6 / 0
     - +212.4 / 0
     - -28.8 (rx_hclk), -3.4 (rx_clk)
     - 8,455
     - not run
     - not run
   * - lane 11
     - clock tree failed (DPL-0036)
     - 86.4 x 172.8
     - 
     - 
     - 
     - 
     - not run
     - not run
   * - lane 12
     - clock tree
     - 86.4 x 172.8
     - -145.5 (a scan hop, flow timing only)
     - 
     - +10.0, 1,576 hold buffers
     - 
     - not run
     - not run
   * - lane 13
     - global route failed (GRT-0116)
     - 86.4 x 172.8
     - +57.7 at the tree
     - 
     - +9.8, 1,080 hold buffers
     - 
     - 2,495
     - not run
   * - lane 14
     - global route failed (RSZ-0074)
     - 86.4 x 172.8
     - 
     - 
     - 
     - 
     - 1,181 after 10 iterations at density 0.63, then 0 with the M3 and M5 reserve
     - not run
   * - lane 15
     - detailed route, not finished
     - 86.4 x 172.8
     - +53.4 at the tree, no violation after global routing
     - 
     - +0.5 after global routing, 1,328 hold buffers
     - 
     - 0
     - 55 after 31 router iterations, not finished
   * - lane 16
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - 86.4 x 172.8
     - -20.0 / -67.9 (5 endpoints, sign-off)
     - 
     - -7.5 (2 endpoints, sign-off)
     - 8,737 (sign-off)
     - 0
     - 28 after 40 router iterations; 13,161 DRC markers in 36 of 162 windows
   * - lane trial A
     - global routing, stopped (one fence a sub-ADC from input word to correlator)
     - 86.4 x 172.8
     - +0.16 after the tree
     - 
     - 
     - 
     - not cleared after 30 extra iterations
     - not run
   * - lane trial C
     - global routing, stopped (FIR fences from 11 % of the height, capture band spread)
     - 86.4 x 172.8
     - +56.9 after the tree
     - 
     - 
     - 
     - not cleared after 29 extra iterations
     - not run
   * - lane trial B
     - detailed placement failed (FIR and correlator fences a sub-ADC, DPL-0017)
     - 86.4 x 172.8
     - 
     - 
     - 
     - 
     - not run
     - not run
   * - lane trial D
     - detailed routing, first iteration (half the M5 stripes; stopped by the memory limit)
     - 86.4 x 172.8
     - 
     - 
     - 
     - 
     - 0 after 10 extra iterations (13 in lane run 16)
     - 32,774 after the router's first iteration (35,859 in lane run 16)
   * - lane 17
     - GDS, the closing ``make signoff`` on e453f90 (SIGNOFF FAIL: only the stale drc row fails; routing, lvs, slack, electrical open)
     - 86.4 x 172.8
     - -20.0 / -67.9 (5 endpoints, sign-off)
     - 
     - -7.5 (2 endpoints, sign-off)
     - 8,737 (sign-off)
     - 0
     - 28 after 40 router iterations; 0 DRC markers in 36 of 162 windows
   * - lane 19
     - GDS: lane run 17's routed database (the rebuild) through the threshold ECO (``timing_eco.rst``)
     - 86.4 x 172.8
     - +20.3 / 0 (sign-off)
     - 
     - +2.7 (sign-off)
     - 8,737 (sign-off)
     - 0
     - 28 (router); sign-off routing and lvs open
   * - lane 20
     - GDS: lane run 17's router output through the routing ECO on the supply stacks (196 shapes), the threshold recovery and the threshold ECO (``lane_route.rst``)
     - 86.4 x 172.8
     - +19.2 / 0 (sign-off)
     - 
     - +2.7 (sign-off)
     - 8,737 (sign-off)
     - 0
     - 0 (routing ECO); sign-off routing and lvs pass, ir 1.16 % fails
   * - lane 21
     - GDS: as lane run 20, with the routing ECO removing only the stack beside each violating wire (56 shapes), on commit 11043e9; whole sign-off run (SIGNOFF FAIL: record, which a run without ``--record`` fails on changed figures; routing, lvs and electrical open)
     - 86.4 x 172.8
     - +19.2 / 0 (sign-off)
     - 
     - +2.0 (sign-off)
     - 8,737 (sign-off)
     - 0
     - 1 short (routing ECO); drc passes, ir 0.62 %
   * - lane 22
     - GDS: lane run 17's router output through the committed chain with the routing ECO's second round in a session of its own (56 and 20 shapes), the recovery and the threshold ECO, commit a87f6cd (the timing ECO tried in the chain, did not route, and is off); whole sign-off run with ``--record`` (SIGNOFF FAIL: routing and lvs pass, failing only on their pending rows; with the rows removed, a second run: SIGNOFF OPEN, 27 checks pass, electrical open on 60 slew pins)
     - 86.4 x 172.8
     - +19.9 / 0 (sign-off)
     - 
     - +2.0 (sign-off)
     - 8,737 (sign-off)
     - 0
     - 0 (routing ECO); drc passes, lvs clean, ir 0.61 %
   * - lane 23
     - GDS: the closing run of ``closing_run.rst``, ``make signoff`` from a clean clone of commit 0a8c250; repeats lane run 22 from synthesis on (same router counts, same final netlist); whole sign-off run with ``--record`` (SIGNOFF OPEN: 27 checks pass, electrical open on 60 slew pins)
     - 86.4 x 172.8
     - +19.9 / 0 (sign-off)
     - 
     - +2.0 (sign-off)
     - 8,737 (sign-off)
     - 0
     - 0 (routing ECO); drc passes, lvs clean, ir 0.61 %
   * - lane 24
     - GDS: the committed flow with the slew margins (``slew_margin.rst``), from lane run 23's global placement, rebuilt; the routing ECO's first round (three stops on DRT-1231, 9 to 92 router markers), then the chain after it (``lane_route.rst``); its views are the committed views; ``signoff run -j 6`` (SIGNOFF FAIL: electrical only on its pending row with no slew pin, worst 314.3 ps; rebuilt, since the views were lane run 22's then; record, not a ``--record`` run)
     - 86.4 x 172.8
     - +47.9 / 0 (sign-off)
     - 
     - +3.3 (sign-off)
     - 8,820.8 (sign-off)
     - 0
     - 92 (router, after the ECO round); routing, lvs and drc pass, ir 0.49 %
   * - lane 25
     - global routing (trial): lane run 24's netlist with every second supply stack removed in two bands (``lane_route.rst``); not routed, not in the flow
     - 86.4 x 172.8
     - no setup violation at global routing (flow)
     - 
     - not read
     - not read
     - 0
     - not run
   * - lane 26
     - GDS: lane run 24's router database through the chain with a rule that rejected the ECO round (9 to 92), withdrawn after this run; ``signoff run -j 6`` (routing fails on the router's 9, lvs on its three shorts)
     - 86.4 x 172.8
     - see ``lane_route.rst``
     - 
     - see ``lane_route.rst``
     - not read
     - 0
     - 9 (router, and sign-off's routing); lvs 3 shorts
   * - lane 27
     - GDS: the closing run of ``closing_run_f164035.rst``, ``make signoff`` from a clean clone of commit f164035; repeats lane run 24 from synthesis through detailed routing (36,793 to 9 violations); the routing ECO's third try stopped on a third pin (``lane_route.rst``), and the run was stopped in its fourth
     - 86.4 x 172.8
     - not read; the run was stopped in the routing ECO
     - 
     - not read
     - not read
     - 0
     - 9 (router); the routing ECO did not end
   * - lane 28
     - global routing: the closing run of ``closing_run_7f5be1b.rst``, the mended RTL of commit 7f5be1b from synthesis; global routing stopped with overflow in the coefficient bank's capture band (``lane_route.rst``)
     - 86.4 x 172.8
     - +5.6 (worst of all clocks, flow, after the tree)
     - 
     - +10.0 (all corners, flow, after the tree)
     - not read
     - 27 (M3 1, M4 2, M5 24)
     - not run
   * - lane 29
     - global routing: lane run 28's clock tree with 8 % of the M3 and M5 tracks reserved; one net at 399.6 ps at SS in the step's routes, stopped three minutes into detailed routing
     - 86.4 x 172.8
     - not read
     - 
     - not read
     - not read
     - 0 (15 extra iterations)
     - not run
   * - lane 30
     - detailed routing: lane run 29 with a second slew repair on the step's final routes (worst pin 313.8 ps at SS); detailed routing from 23:55 UTC, killed by the out-of-memory killer in its fifth iteration (39,481, 15,630, 14,448 and 6,346 violations after the first four); started again alone at 04:26 UTC, 3,513 violations after the tenth iteration, stopped
     - 86.4 x 172.8
     - +1.2 (worst of all clocks, flow, global routes)
     - 
     - +1.9 (all corners, flow, global routes)
     - not read
     - 0
     - 3,513 (router, after ten iterations); stopped
   * - lane 31
     - global routing: lane run 30's synthesis with the FIR columns from 10 % of the core height (was 8 %); not in the flow
     - 86.4 x 172.8
     - not read
     - 
     - not read
     - not read
     - 2,004 after 30 extra iterations
     - not run
   * - lane 32
     - sign-off: lane run 30's global placement with the FIR column regions removed before legalization (commit 82439b2); detailed routing 0 violations after 8 iterations in 1 h 4 min; SIGNOFF PASS, 28 checks
     - 86.4 x 172.8
     - +58.6 (worst of all clocks, sign-off)
     - 
     - +7.8 (all corners, sign-off)
     - 8,767.0
     - 0 after 1 extra iteration
     - 0 (router); drc passes
   * - lane 33
     - ``make signoff`` on commit 892b7bd (the raise of UPDATE_FRAMES that clears the ready bits, in the top only): cut off by the shutdown of the machine during the top's sign-off; its build and logs were lost, and no figure of it is kept
     - 86.4 x 172.8
     - 
     - 
     - 
     - 
     - 
     - 
   * - lane 34
     - sign-off: the closing ``make signoff`` on commit f0ed530 from a clean clone, the same lane RTL as lane run 32; detailed routing 0 violations after 8 iterations in 29.2 min; views the same as lane run 32's but for the first line; SIGNOFF PASS, 28 checks, the same 16 recorded figures as lane run 32
     - 86.4 x 172.8
     - +58.6 (worst of all clocks, sign-off)
     - 
     - +7.8 (all corners, sign-off)
     - 8,767.0
     - 0
     - 0 (router); drc passes
   * - top 1
     - placement
     - 600.9 x 189.3
     - +74.7 / 0
     - -11.1 / -55.3
     - not read
     - 4,565
     - not run
     - not run
   * - top 2
     - placement
     - 600.9 x 189.3
     - +69.1 / 0
     - +16.8 / 0
     - not read
     - 4,614
     - none
     - not run
   * - top 3
     - placement
     - 763.3 x 230.0
     - +66.9 / 0
     - -48.9 / -1,272
     - not read
     - 4,759
     - not run
     - not run
   * - top 4
     - placement
     - 763.3 x 230.0
     - -5,004 / -1,117,638 (lane views before the lane's clock tree)
     - -15.3 / -44.4
     - not read
     - 4,809
     - not run
     - not run
   * - top 5
     - global route (stock clock tree)
     - 763.3 x 230.0
     - 
     - -37.5 / 
     - +9.9
     - 
     - 0
     - not run
   * - top 6
     - routed, final report (cal_clk trunk)
     - 763.3 x 230.0
     - +155.7 (corr_data, at global route)
     - -16.7 / -188.5 (26 endpoints)
     - +7.0
     - 5,203
     - 0
     - 0 (router)
   * - top 7
     - stopped in the tree's repair: scan_out[7] at -633.1 ps in the flow's merged timing
     - 763.3 x 230.0
     - 
     - 
     - 
     - 
     - 
     - not run
   * - top 8
     - GDS, whole sign-off run (SIGNOFF FAIL; scan-out retiming, own tap for the top registers)
     - 763.3 x 230.0
     - +13.3 (corr_data, flat timing)
     - -4.6 / -4.6 (1 endpoint, sign-off); +22.0 in the flow
     - -1.8 (1 endpoint, sign-off)
     - 5,245
     - 0
     - 0 (router); 55,257 DRC markers in 370 of 1,848 windows
   * - top 9
     - global routing (partition pins on the taps, balanced cal_clk branches; cal_clk skew 96.5 ps at SS at the tree)
     - 763.3 x 230.0
     - 
     - +4.5 / 0 (in the flow); -0.3 at the tree
     - +10.1
     - 
     - 0
     - not run
   * - top 10
     - placement (chains through lanes 0 to 7 ahead of the top's segments)
     - 763.3 x 230.0
     - +321.1
     - -112.5 / -4,990.4 (128 endpoints)
     - not read
     - 5,061
     - not run
     - not run
   * - top 11
     - GDS, the closing ``make signoff`` on e453f90, on the committed lane views (SIGNOFF FAIL: the stale drc row, slack, electrical and levels)
     - 763.3 x 230.0
     - +15.5 (corr_data, flat timing)
     - -17.5 / -63.9 (7 endpoints, sign-off)
     - -0.5 (1 endpoint, sign-off)
     - 5,259 (sign-off)
     - 0
     - 0 (router); 0 DRC markers in 370 windows
   * - top 12
     - GDS, the lane controllers' deadband registers, on the committed lane views; the timing ECO with the cal_clk balance stopped, the routed database kept (``top_route.rst``; sign-off ``--only`` timing and function checks)
     - 763.3 x 230.0
     - +9.7 (corr_data_1, sign-off)
     - +32.2 / 0 (sign-off)
     - -1.1 (1 endpoint, sign-off)
     - not read
     - 0
     - 0 (router); DRC deck not run
   * - top 13
     - GDS: top run 12's routed database through the threshold ECO, on lane run 19's views (``timing_eco.rst``)
     - 763.3 x 230.0
     - +9.7 (corr_data_1, sign-off)
     - 
     - +3.7 (sign-off)
     - not read
     - 0
     - 0 (router); DRC deck not run
   * - top 14
     - GDS: top run 12's routed database through the threshold ECO, on lane run 20's views; whole sign-off run (SIGNOFF FAIL: record, which a run without ``--record`` fails on changed figures; levels open)
     - 763.3 x 230.0
     - +9.6 (sign-off)
     - 
     - +3.7 (sign-off)
     - 5,066.6 (sign-off)
     - 0
     - 0 (router); drc passes
   * - top 15
     - GDS: top run 12's routed database through the committed chain (threshold ECO and cal_clk trim) on lane run 22's views, with lane run 22's GDS; whole sign-off run with ``--record`` (SIGNOFF OPEN: levels open)
     - 763.3 x 230.0
     - +9.4 (sign-off)
     - 
     - +3.7 (sign-off)
     - 5,066.6 (sign-off)
     - 0
     - 0 (router); drc passes, lvs clean, ir 0.88 %
   * - top 16
     - GDS: the closing run of ``closing_run.rst``, rebuilt from synthesis on the committed views (lane run 22's, equal to lane run 23's) with lane run 23's GDS; whole sign-off run with ``--record`` (SIGNOFF FAIL: electrical fails on 1 slew pin, levels open)
     - 763.3 x 230.0
     - +10.0 (sign-off)
     - 
     - +5.6 (sign-off)
     - 5,068.8 (sign-off)
     - 0
     - 0 (router, 8 iterations); drc passes, lvs clean, ir 0.88 %
   * - top 17
     - routing and the chain after it (trial, 6 threads): top run 16's global placement with the slew margins, the partition views' pin limits, the ring_clk pin buffers and a delay stage for every SRAM (``slew_margin.rst``, ``cal_clk_skew.rst``); no sign-off run
     - 763.3 x 230.0
     - +8.7 (flow)
     - 
     - +5.5 (flow)
     - not read
     - 0
     - 0 (router, 7 iterations)
   * - top 18
     - as top run 17, with the tree step's 22 ps SRAM threshold and the local tree slowed for column 6 (trial, 6 threads); no sign-off run
     - 763.3 x 230.0
     - +8.7 (flow)
     - 
     - +6.3 (flow)
     - not read
     - 0
     - 0 (router, 5 iterations)
   * - top 19
     - as top run 18, with the SRAMs aimed at 50 ps (trial, 6 threads); no sign-off run
     - 763.3 x 230.0
     - +8.7 (flow)
     - 
     - +6.5 (flow)
     - not read
     - 0
     - 0 (router, 7 iterations)
   * - top 20
     - the committed top flow rebuilt from synthesis on lane run 22's views with the pin limits (trial, routing on 6 threads), with the trim's columns phase; its routed database was then measured over both levels with lane run 24 (cal_clk skew 85.6 ps, column 6's SRAM 38.8 ps ahead of its controller), and the chain run again with the trim that reads each SRAM against its own controller (102.9 ps in the flow's view); no sign-off run (``cal_clk_skew.rst``)
     - 763.3 x 230.0
     - +9.7 (flow)
     - 
     - +8.3 (flow)
     - not read
     - 0
     - 0 (router, 7 iterations, 50.2 min)
   * - top 21
     - GDS: the closing run's top, rebuilt from synthesis on lane run 24's views (routing on 8 threads), with the threshold ECO (nothing swapped) and the cal_clk trim (108.5 to 93.7 ps in the flow's view)
     - 763.3 x 230.0
     - +16.0 (flow)
     - 
     - +5.3 (flow)
     - not read
     - 0
     - 0 (router, 7 iterations, 57.1 min); no final stage and no sign-off, since the run was stopped
   * - top 22
     - sign-off: the top of ``closing_run_7f5be1b.rst``, the mended RTL from synthesis on lane run 24's views (flow to routing at nice 10); threshold ECO: hold -11.9 to -2.9 ps at FF with 6 swaps, two scan hops between lane controllers left; cal_clk trim 128.9 to 116.0 ps in the flow's view (36 swaps); the chain and final stage run again on lane run 32's views gave the same figures; SIGNOFF PASS, 29 checks; not in ``signoff.csv``
     - 763.3 x 230.0
     - +49.6 (sign-off)
     - 
     - +2.1 (sign-off)
     - 5,062.0
     - 0
     - 0 (router, 7 iterations, 1 h 31.8 min at nice 10)
   * - top 23
     - sign-off: the committed top flow from synthesis on lane run 32's views (commit b1540b1); threshold ECO: hold -2.0 to +4.1 ps at FF with 2 swaps; cal_clk trim: nothing swapped, 82.8 ps in the flow's view; flat cal_clk skew 84.6 ps over both levels; SIGNOFF PASS, 29 checks
     - 763.3 x 230.0
     - +41.6 (sign-off)
     - 
     - +4.1 (sign-off)
     - 5,070.5
     - 0
     - 0 (router, 8 iterations, 1 h 32.9 min)
   * - top 24
     - ``make signoff`` on commit 892b7bd: cut off by the shutdown of the machine during its sign-off and the flat timing check; its build and logs were lost, and no figure of it is kept
     - 763.3 x 230.0
     - 
     - 
     - 
     - 
     - 
     - 
   * - top 25
     - sign-off: the closing ``make signoff`` on commit f0ed530 from a clean clone, on lane run 32's views with lane run 34's GDS; threshold ECO: hold -4.9 to +4.8 ps at FF with 6 swaps; cal_clk trim: 3 swaps, 95.1 ps in the flow's view; flat cal_clk skew 98.2 ps over both levels; SIGNOFF PASS, 29 checks
     - 763.3 x 230.0
     - +62.7 (sign-off)
     - 
     - +4.8 (sign-off)
     - 5,115.3
     - 0
     - 0 (router, 7 iterations, 57.3 min)

The closing run's lane run 17 and top run 11 were built a second time from the same design for the release runs
(``release_1.0.rst``), and every figure read there repeated.

Top runs 1 to 3 used an early abstract of the lane (its outline and pins from the lane's own pin and grid
scripts, with estimated Liberty arcs), so their timing across the partition boundary is an estimate. Top run 2
was taken through global routing once, with no overflow. Cell area excludes macros, taps and fill. The top's area
is its own cells only.
