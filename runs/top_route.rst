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

Run 7, a live scan output
-------------------------

Run 7 started again from synthesis on the views that ``flow/tical_lane/views.tcl`` wrote from lane run 15's global-route
database, one corner to a session (``build/top_dev/lane_views_grt``). It was stopped during the tree's timing
repair::

    repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 5 -skip_last_gasp -setup -max_iterations 30 -verbose
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -633.080 |     -732.2 |    -5250.6 |    149 | scan_out[7]
    final |       0 |     404 |       12 |      0 |     3 |    +0.0% | -625.640 |     -178.7 |     -753.4 |     12 | scan_out[7]

Lane run 15 gave the chain ports their own drivers, so the lane's Liberty now has arcs to ``scan_out``. Each lane
chain ends on a lockup latch, which opens on the falling edge of the clock, so lane 7's ``scan_out`` changes about
5.5 ns into the 10 ns shift cycle, after the 5 ns that the scan output budget leaves. With ``TNS_END_PERCENT`` at
5, repair then spent every move on those endpoints and none on cal_clk.

Two changes followed:

- ``flow/tical_top/scan.tcl`` puts a rising-edge scan flop (``scan_top_K_retime``, SDFHx1) between
  ``u_lane_7/scan_out[k]`` and the port buffer of ``scan_out[k]``, clocked from the cal_clk root, which passes
  scan_clk in shift. Its D is tied high, so with ``scan_en`` low it holds ``scan_out`` at 0, as the RTL's lane ties
  it. Every top chain is one flop longer. ``constraints/tical_top.sdc`` bounds its SI in functional mode like the
  hops into the partitions, by the scan_clk period with no hold relation.
- ``flow/tical_top/pre_cts.tcl`` gives the 46 flops of ``u_top_regs``, which broadcast their settings to all eight
  lane controllers, a tap of their own on the pair net of their column (``cal_clk_tap_regs``). On their column's
  tap, under a local tree for about 500 sinks, they had been the latest cal_clk sinks (600.6 ps at SS in run 6).

Run 8, routed with timing met in the flow
-----------------------------------------

Run 8 repeats run 7 with both changes, from synthesis, on 4 threads with routing on 8 (``top_route_cores``), beside
the lane's detailed routing. The flow's figures (setup at SS, hold at FF, with placement or global-route
parasitics, and for the routed top the flow's extracted parasitics in ``flow/tical_top/report_clocks.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - setup WNS after the tree, before / after repair (ps)
     - -35.6 after repair (87 endpoints)
     - -10.5 (8 endpoints) / +11.6
   * - hold buffers after the tree
     - 
     - 1,155
   * - setup WNS at global route, after repair (ps)
     - -37.2 (36 endpoints)
     - +2.5 (67 endpoints repaired), 69 more hold buffers
   * - detailed routing
     - 0 violations, 35 min
     - 0 violations, 49 min on 8 threads
   * - routed: SS setup, SS hold, FF setup, FF hold (ps)
     - -16.7, +27.7, +279.8, +7.0
     - +22.0, +32.0, +280.0, +4.3
   * - cells, hold buffers
     - 44,526, 769 (1.1 %)
     - 45,002, 1,224 (89.2 um2, 1.7 %)
   * - flow IR drop, VDD / VSS
     - 0.5 % / 0.4 %
     - 0.62 % / 0.46 %

The routed top (``build/tical_top/reports/6_2_report_clocks.txt``)::

    slow setup wns      22.0 ps  tns         0.0 ps  failing 0
    slow hold  wns      32.0 ps  tns         0.0 ps  failing 0
    fast setup wns     280.0 ps  tns         0.0 ps  failing 0
    fast hold  wns       4.3 ps  tns         0.0 ps  failing 0
    cells 45002  area 5245.4 um2  hold buffers 1224  area 89.2 um2 (1.7 %)

The tree builder put each partition's cal_clk pin on a macro tree of its own under its column's tap, two BUFx12
deep, which delays the pin: ``u_lane_7/cal_clk`` was reached at 750.7 ps at SS after the tree with placement
parasitics (the report's ``network latency u_lane_7/cal_clk`` read 608.0 ps), against 490 to 509 ps in run 6.
Timing across the partition's edge is met, since the partition's Liberty carries that insertion, but the plan's
insertion and skew figures for cal_clk are further off than in run 6 (below).

The routed top's netlist first failed to read back in the scan shift simulation: Verilator stopped on 21 trunk nets
that shared the name of the buffer driving them (Verilog gives nets and instances one name space).
``flow/tical_top/net_names.tcl`` now renames such nets after the tree (``post_cts.tcl``); for run 8 the same script
was run on ``6_1_fill.odb`` and the final report was made again, which gives the same names. The scan shift of the
routed top, with the lane's global-route netlist of lane run 15 under the eight instances, then passed every chain
(8,069 to 8,078 flops, the retiming flops included).

The GDS was merged with lane run 16's GDS. The top was built on lane views from lane run 15's global-route database,
and the sign-off run reads the views of lane run 16 (``make lane-views``).

Sign-off of run 8
-----------------

``signoff run signoff/tical_top.toml --record -j 6`` (signoff 1.6d) ended in SIGNOFF FAIL: 22 checks passed, 7
failed::

    FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.00455 ns (at least 0), u_top_regs/deadband_skew[4]$_SDFFE_PN0P_/QN to u_lane_ctl_6/sram_wdata[60]$_DFF_P_/D; 1 of 10805 endpoints miss
        fail hold/func/FF: -0.001838 ns (at least 0), u_lane_ctl_4/debug_done$_SDFF_PN0_/QN to u_lane_ctl_4/passes[0]$_SDFFE_PN0P_/SI; 1 of 10698 endpoints miss
    FAIL  equiv        5 of 6 items passed
        fail macros: 8 of 4272 macro inputs differ from the synthesised netlist: u_lane_0/scan_in[0], ...
    FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL ring: a packet nobody sent came back at cycle 12
    FAIL  rtl          4 of 6 items passed
        error registers: 29 of 3251 registers' next states are undecided, with differences elsewhere: u_lane_ctl_0.sram_wdata[41], ...
    FAIL  drc          3 of 8 items passed
        fail rule/V1.M2.EN.2: 49830 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
    FAIL  sdc          36 of 38 items passed
        fail input_delay/func: scan_in[0], ...: the clock does not reach the -reference_pin, so the port is not timed
    FAIL  levels       0 of 1 items passed
        fail tical_lane: no run of its own has judged this GDS

Passed: lock, placement, size, design, structure, grid, parasitics, electrical, corners, crossings, macros, bench,
coverage, power (54.1 mW, the SRAMs at 3 mW and the lanes by their Liberty, so an estimate), routing, lvs, ir
(1.00 % against 2.0 %), clocks, exceptions, constrained, goals and mutants (29 of 30, 16 of 20). The structure and
crossings checks pass since this run lists the scan lockup latches and every crossing with its scheme in
``signoff/tical_top.toml``; a first run with ``--only`` had found 9 unlisted latches and 623 unlisted crossings.

What was not done: no timing ECO for the two endpoints that miss by 4.6 and 1.8 ps; the gate-level failure, the 29
undecided registers and the DRC markers (which lie mostly in the lane controllers' strip, and which stock blocks
do not show) were not diagnosed; the equiv and rtl failures on ``u_lane_0``'s scan inputs stand as 'tool:' rows.

Run 12, the deadband registers
------------------------------

Top run 11's sign-off missed setup at SS by 17.5 ps on 7 endpoints from ``u_top_regs/deadband_skew`` through the
lane controller's threshold shifter and 64-bit adder to ``u_lane_ctl_3/sram_wdata``. Each lane controller now
takes the three deadbands into registers of its own (15 flops a controller, the specification's section RTL
freeze), and top run 12 rebuilt the top from synthesis with that RTL and the committed flow, on the committed lane
views (lane run 17) and with lane run 17's GDS and views for its final stage. The timing ECO with the cal_clk
balance was tried on its routed database and stopped (``timing_eco.rst``); the run went on from the database as
the router left it, which is what make builds with the stage off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top run 11
     - Top run 12
   * - slow setup after the tree (flow, merged modes)
     - +6.8 ps
     - +17.8 ps
   * - detailed routing
     - 0 violations, 52 min 13 s
     - 0 violations, 37 min 41 s
   * - sign-off setup at SS, worst
     - -17.5 ps, cal_clk, 7 endpoints
     - +9.7 ps, ``corr_data_1[29]`` from ``u_lane_1`` (rx_clk_1)
   * - sign-off setup at SS, cal_clk
     - -17.5 ps
     - +32.2 ps, ``u_lane_ctl_4/job_step[0]`` to ``u_lane_ctl_4/sram_wdata[59]``
   * - sign-off hold at FF
     - -0.5 ps, 1 endpoint
     - -1.1 ps, 1 endpoint in both modes
   * - slew over 320 ps
     - 4 pins at SS, 3 at TT and FF
     - none
   * - cal_clk over both levels at SS (``scripts/clock_insertion.py``, flat)
     - 111.2 ps skew, 462.9 to 574.1 ps
     - 131.2 ps skew, 424.7 to 556.0 ps (``cal_clk_skew.rst``)

The figures of top run 12 come from ``signoff run signoff/tical_top.toml --only slack,electrical,clocks -j 2``
and from ``--only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings -j 2`` on the same
build, whose eleven checks all passed (bench 33 of 33, gatesim 24 of 24, mutants, coverage, equiv, rtl,
structure, crossings); drc, lvs, routing, power, ir and the other layout and project checks were not run on it. The hold miss is a scan hop, from
``u_top_regs/debug_start[4]`` through one hold buffer to the SI of ``u_lane_ctl_1/passes[3]``: at FF the top
register's clock arrives at 334.5 ps and the controller flop's at 413.0 ps, since the tree step sets the top
registers 45 ps ahead of the columns at SS. The four slew pins of top run 11 were not diagnosed, and top run 12,
whose placement differs from the synthesis on, has none; that does not show why run 11 had them.

``make flat-timing`` on top run 12 with lane run 17 read, at SS, rx_clk setup -20.0 ps on 5 endpoints in each lane
(the lane's own ``view_offset`` miss), cal_clk setup +32.2 ps and corr_data +11.4 ps at worst; at FF, func hold
+9.4 ps and shift hold -7.5 ps on 17 SI pins (TNS -116.8 ps), the lanes' own ``skew_active`` hop. The top's own
-1.1 ps hop of sign-off is not among the 17, and why flat timing does not show it was not looked into.

Top runs 13 and 14, the threshold ECO
-------------------------------------

Top run 12's sign-off left one hold miss, -1.1 ps at FF on the scan hop ``u_top_regs/debug_start[4]`` to the SI of
``u_lane_ctl_1/passes[3]``. The threshold ECO on the routed top (``flow/vt_eco.tcl``, ``timing_eco.rst``) swapped four
cells on that hop and its twin one flavor slower, with no wire moved::

    vt_eco: before: worst setup 9.6 ps (slow), worst hold -1.1 ps (fast), 0 pins over the slew limit, 21.93 % SLVT
    vt_eco: round 1 hold: 4 swaps kept, setup 9.6 ps, hold 3.7 ps, 0 slew pins
    vt_eco: after: worst setup 9.6 ps (slow), worst hold 3.7 ps (fast), 0 pins over the slew limit, 21.93 % SLVT

Top run 13 ran it on lane run 19's views (``signoff run --only slack,electrical,clocks``: setup +9.7 ps, hold
+3.7 ps, electrical and clocks passed). Top run 14 ran it on lane run 20's views through ``make top-final`` (the
stage chain of ``mk/eco.mk``, commit 77a594e), with lane run 20's GDS merged, and then ``signoff run
signoff/tical_top.toml -j 8`` whole (64 min, drc 3,846 s): SIGNOFF FAIL with 28 checks passed.

- Passed among them: slack (setup +9.6 ps at SS, hold +3.7 ps at FF), electrical, clocks, routing, drc (370 of
  1,848 windows), lvs, ir (0.88 % on VDD at ``u_lane_6``, 0.87 % on VSS, against 2 %), power, and every function
  and logic check.
- levels stays open: lane run 20's own run did not pass, so no run of the lane has judged the GDS that the top
  merges.
- record failed, since the run was not a ``--record`` run and its figures differ from the closing run's in
  ``runs/signoff.csv``: cell area 5,066.6 um2 (5,259.4 recorded), setup slack +9.6 ps (-17.5 ps recorded), 20,765
  timed endpoints (20,285), and power 352.49 mW, which counts each partition's 37.3 mW where the closing run
  counted none (``release_1.0.rst``).

No top run was made on lane run 21's views, and how far they differ from lane run 20's at the partition's ports was
not measured.

Top run 15, on lane run 22's views
----------------------------------

Top run 15 is top run 12's routed database (kept as ``5_2_route_router.odb``) through the committed post-route chain
(``make top-post-route``, commit f910e03 with the later edits of ``mk/eco.mk`` and the lane's configuration) on lane
run 22's views: the threshold ECO (the same four hold swaps as top run 14: hold -1.1 to +3.7 ps at FF, setup
+9.4 ps) and the cal_clk trim (five swaps, ``cal_clk_skew.rst``), then the flow's route and finish steps with lane
run 22's GDS merged, the clock report and the picture. The build was a copy of top run 14's, so the steps were run
one by one rather than by ``make top-final``, which would have started again from synthesis on the newer views.

``signoff run signoff/tical_top.toml --record -j 10`` (47 min), after lane run 22's own run::

    SIGNOFF OPEN tical_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup +32.2 ps at SS inside the top (``u_lane_ctl_4/job_step[0]`` to ``sram_wdata[59]``), +9.4 ps as the
  recorded figure; hold +20.2 / +13.9 / +3.7 ps at SS / TT / FF.
- electrical: no pin over the slew limit (worst 313 ps at ``u_top_regs/_2713_/A``), none over capacitance.
- routing, drc, lvs: clean; ir 0.88 % on VDD at ``u_lane_6`` and 0.87 % on VSS, against 2 %; power 352.5 mW in
  the workload at TT with each partition counted at its 37.3 mW (estimate: typical-only SRAM model).
- levels: open, since lane run 22's own run did not pass (electrical, 60 slew pins).
- record: its 15 figures were written to ``runs/signoff.csv``.
