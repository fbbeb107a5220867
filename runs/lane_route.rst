Lane partition: scan, clock tree and routing
============================================

Runs 11 to 16 take the lane from the placed trial netlist to GDS. They share the settings of run 10
(``runs/lane_place.rst``) and add the scan chains, the clock trees and routing, on 8 threads (run 16 routes on 12).

Run 11, regions in the way of the tree
--------------------------------------

The chains were stitched after global placement by ``flow/scan_chains.tcl``: 7,661 flops in four domains
(rx_clk 7,315, rx_hclk 195, cal_clk 82, ring_clk 69), eight chains of 957 or 958 flops, three lockup latches
inside chain 7 where it changes domain and one at the end of every chain. The clock tree then stopped in its
detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 25 instances:
    [INFO DPL-0035]  clkbuf_6_24__f_rx_clock
    [ERROR DPL-0036] Detailed placement failed.

Tree buffers join no placement group, and the FIR column regions keep other cells out except in their ten-site
channels, which can't hold a BUFx12. The regions had done their work at placement, so they are removed before the
tree (``flow/tical_lane/pre_cts.tcl``).

Run 12, rx_hclk early
---------------------

The tree was built with SLVT BUFx12, BUFx8 and BUFx4 and clock wires estimated on M5. The half-rate tree has a
fortieth of the word clock's sinks and came out 74 ps earlier at SS, so hold repair put 1,576 buffers on the
decision crossing. Setup showed -145.5 ps on one SI pin of the step FIFO, reached through a lockup latch: in the
flow's merged timing the functional clocks also time the hop between two domains of a chain, which only scan_clk
ever clocks. Two fixes followed:

- ``flow/tical_lane/post_cts.tcl`` adds BUFx4 delay stages at the rx_hclk root until its mean insertion is
  within 15 ps of rx_clk at SS (two stages, 69 ps to 7 ps).
- The merged constraints cut paths that a functional clock starts through a lockup latch.

Run 13, congestion above the FIR band
-------------------------------------

After the tree setup was +57.7 ps and hold +9.8 ps at the flow's 10 ps margin, with 1,080 hold buffers. Global
routing then ran 30 extra iterations in 34 minutes and stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              515676        386874           75.02%             0 /  4 / 1116
    M5              380679        209220           54.96%             0 /  5 / 1282
    M6              240037         24274           10.11%             2 /  1 / 30
    [ERROR GRT-0116] Global routing finished with congestion.

All overflow lay between y = 100 and 120 um, the band just north of the FIR columns where the placer had packed
the slope history at the 0.70 placement density. Every FIR output crosses that band on its way north, so the
vertical layers M3 and M5 ran out while M4 and M6 stayed under 40 %. Run 14 lowered the placement density to
0.63, which moved part of the overflow to the adc capture band at y = 10 to 20 um (1,181 after ten extra
iterations), so global routing now reserves 10 % of the M3 and M5 tracks for pin access instead of the platform's
25 % (``flow/tical_lane/global_route.tcl``). With both, global routing finished in 7 minutes with no overflow and
M3 at 68 % of its derated tracks.

Run 14, a doubly driven chain port
----------------------------------

Timing repair after global routing stopped on the first chain port::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'scan_6_lockup_end/Q' and net 'scan_out[6]'

The stitch script had removed the port's tie cell only where a buffer stood between them. After global placement
the tie drove the port directly, so every ``scan_out`` net kept its tie beside the chain's lockup latch. The
script now disconnects the tie in both cases, and it buffers the chain ports, which the flow had left unbuffered
because they were constant or unread at placement. The floorplan check of the chains now also fails on a net with
more than one driver. Neither the chain walk of that check nor the scan shift simulation had shown the fault.

Run 15, through routing
-----------------------

With both fixes the chains are unchanged (eight of 957 or 958 flops, 7,661 in all) and every chain port has one
driver and a buffer. After the tree (``make lane-clock-report`` on ``4_cts.odb``), insertion at SS and FF, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - rx_clk, all 7,323
     - 245.7 / 262.6 / 308.1
     - 152.3 / 168.1 / 213.6
   * - rx_clk, S5 (256)
     - 266.8 / 270.1 / 274.5
     - 172.1 / 176.0 / 181.6
   * - rx_clk, adc capture (217)
     - 271.1 / 273.8 / 276.7
     - 176.9 / 180.1 / 183.5
   * - rx_hclk, all 196
     - 260.5 / 263.4 / 298.5
     - 167.2 / 169.5 / 187.1
   * - rx_clk and rx_hclk together
     - 245.7 / 262.6 / 308.1
     - 152.3 / 168.2 / 213.6
   * - cal_clk, all 83
     - 97.6 / 100.1 / 109.9
     - 57.8 / 60.0 / 65.0
   * - ring_clk, all 70
     - 144.3 / 149.2 / 159.3
     - 88.7 / 93.8 / 98.9

The lane clocks thus meet the 250 ps aim within 25 ps at the S5 flops, stay under the 350 ps limit, and rx_clk and
rx_hclk sinks lie within 62 ps of each other, inside the plan's 80 ps. Repair after the tree met setup (+53.4 ps)
and hold at the 10 ps margin with 1,190 hold buffers. Global routing finished in 7.7 minutes with no overflow (M3
68.6 %, M5 51.2 % of derated tracks), and its repair found no setup violation and left hold at +0.5 ps after
153 endpoints had been repaired.

Detailed routing went from 35,859 violations after its first iteration to 2,713 after the fifth and 109 after
the twenty-first, stayed at 108 or 109 for three iterations, and then fell by a few violations an iteration, to 55
after the thirty-first (lane run 15, ``5_2_route``). The breakdown at 108 was::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    Metal Spacing        6      0     35      0      1      0      2      0
    eolKeepOut           0      9     15      0      6      0      9      0

Most of what is left lies on M3, the most crowded layer. The run had not finished when it had to stop, so the lane
has no routed database, GDS or views from it yet. Its detailed routing had run 2 hours 40 minutes on 8 threads,
beside the top's routing on 8 more. Capping the router's iterations and repairing the rest by an ECO, or more room
on M3 at placement, are the candidates for the next run.

Run 16, to GDS
--------------

Run 16 restarts from run 15's global-route database (the same settings up to there) with three changes to the
routing stage, all in ``make lane-route``:

- The router stops at its 40th iteration (``DETAILED_ROUTE_END_ITERATION``) and runs on 12 threads.
- A routing ECO stage (``flow/tical_lane/route_eco.tcl``) can remove the wires of every signal net that the router's
  report names and route them again from their guides.
- A threshold recovery stage (``flow/tical_lane/vt_recover.tcl``) swaps SLVT logic cells with setup slack to spare
  for their LVT twins, which have the same outline and pins, in batches of 800, and takes a batch back if the worst
  setup slack falls below 15 ps or the slack before the stage, or if hold gets worse.

Detailed routing repeated run 15's course to the 32nd iteration (55 violations) and ended at the 40th with 28,
after 3 hours 14 minutes (the top's routing ran beside it for 50 minutes) and 24.1 GB at its peak::

    [INFO DRT-0199]   Number of violations = 28.
    Viol/Layer          M2     M3     M5
    EOL                  0      1      1
    Metal Spacing        0     14      0
    Short                0      3      0
    eolKeepOut           3      3      3

The violations lie in two spots: y = 12 to 17 um, where the adc capture meets the coefficient bank, and
y = 113 to 118 um, at the slope history. Most are M3 wires against the supply's via stacks under the M5 straps.
The ECO stage's first round removed the wires of the 23 signal nets named there; the router then reported 582
violations after its first pass and 192 after its third iteration, at 2.5 minutes an iteration, and the round was
stopped. Ripping up whole nets undoes more than it mends here, so the stage now runs no round by default and the
router's 28 violations stand in the GDS. The DRC of the sign-off run gives their effect on the layout.

The threshold recovery, with the routed lane's extracted parasitics in the flow's merged timing::

    vt_recover: 29.57 % SLVT, worst setup slack -20.2 ps, worst hold slack -7.4 ps, target 24.0 %
    vt_recover: 4000 cells swapped, 23.37 % SLVT, worst setup slack -20.0 ps, worst hold slack -7.4 ps

So the routed lane misses setup by 20 ps and hold by 7 ps in the flow's own view before the recovery, and the
recovery changes neither. The flow's drop analysis in the final report, with the grid fed at its top straps, read
6.75 mV on VDD and 6.16 mV on VSS (1.07 % and 0.98 % of 0.63 V; the limit is 1.0 %).

``make measure-lane`` on ``6_final.odb`` with the flow's extracted parasitics (``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - ``scripts/utilization.py``
     - 61.23 % of the core (plan 62 % +- 3), 66,780 cells, 8,801.6 um2 of cells
   * - ``scripts/slvt_share.py``
     - 23.37 % of 64,565 logic cells are SLVT (limit 25 %)
   * - ``scripts/clock_insertion.py``, SS
     - rx_clk 194.9 to 234.4 ps, rx_hclk 227.6 to 234.5 ps, 39.6 ps over both (limit 80 ps); S5 flops 203.3 to
       216.4 ps (aim 250 ps, limit 350 ps); cal_clk 73.3 to 75.9 ps, ring_clk 100.5 to 110.1 ps
   * - ``scripts/hold_account.py``
     - 1,328 hold buffers, 96.8 um2, 1.10 % of cell area (limit 8 %): lane-clock crossings 0.62 %, scan 0.36 %,
       other 0.12 %, SRAM pins none

The views that the top reads were written from run 16's ``6_final.odb``, one corner to an OpenROAD session
(``make lane-views``).

Sign-off of run 16
------------------

``signoff run signoff/tical_lane.toml --record -j 8`` (signoff 1.6d) ended in SIGNOFF FAIL: 17 checks passed, 9
failed::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 134 pins over; worst u_coef_bank/place3411/A 0.3829 ns (at most 0.32)
    FAIL  slack        27 of 30 items passed
        fail setup/func/SS: -0.020033 ns (at least 0), u_regs/view_index[0]$_SDFFE_PN0P_/QN to u_coef_bank/view_offset[1]$_DFFE_PP_/D; 5 of 15325 endpoints miss, by 0.06788 ns in all
        fail hold/func/FF: -0.007475 ns (at least 0), u_coef_bank/offset_shadow[29][4]$_DFFE_PP_/QN to u_coef_bank/skew_active[1][66]$_DFFE_PP_/SI; 2 of 15309 endpoints miss
    FAIL  lvs          5 of 7 items passed
        fail shorts: 3 shorts: u_coef_bank/_00975_ to u_coef_bank/net3257, ...
    FAIL  gatesim      0 of 4 items passed
        fail synth/test=workload: fails from seed2, seed3, ones: %Error: tical_lane_ctl.sv:471: Assertion failed in tical_tb.dut.u_lane_ctl_0
        fail final/test=scan_modes: fails from seed1, seed2, seed3, ones: BENCH FAIL ring: data 0x7f outside a packet at cycle 277
    FAIL  drc          2 of 7 items passed
        fail rule/V1.M2.EN.2: 11660 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
    FAIL  routing      3 of 22 items passed
        fail rules/Corner_Spacing/M3: 5536 in .../routing/violations.txt
    FAIL  exceptions   2 of 3 items passed
        fail paths: 4 of 22 exceptions match no path in any mode: set_max_delay at constraints/tical_lane_func.sdc:12, ...
    FAIL  sdc          20 of 24 items passed
        fail input_delay/func: scan_in[0], ...: the clock does not reach the -reference_pin, so the port is not timed
    FAIL  mutants      0 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught

Passed: lock, placement, size, structure, design, grid, parasitics, corners, equiv, crossings, coverage, bench,
rtl, constrained, clocks, power (37.3 mW) and ir (0.49 % against 1.0 %). The setup and hold misses are those that the
flow saw before the threshold recovery, so the recovery cost no slack. The shorts and the 6 shapes missing from the
GDS lie at the router's unresolved violations. The gate-level failure from random starts appears at the lane
controller's assertion on ``sum_wait``, which is RTL of the top; it was not diagnosed, nor was the final netlist's
``scan_modes`` failure, nor the cause of the widespread V1 enclosure markers. A timing and slew ECO on the routed
lane, and a routing fix for the two hot spots, were not attempted.

Constraints by mode on run 16
-----------------------------

Run 16's ``sdc`` failure had one cause at both levels. The chain ports' budgets counted from scan_clk, which
reaches no register in the functional mode, and in shift the data ports counted from lane clocks that the root
muxes hold, so the ports that carry nothing in a mode were budgeted and untimed there. The four functional
exceptions on the chain ports matched no path for the same reason.

Each port budget in ``signoff/tical_lane.toml`` now names its mode: the data and crossing ports ``func``, the chain
ports ``shift``. ``constraints/tical_lane.sdc`` sets each port's delay only in its budget's mode, as sign-off names
the mode in ``SIGNOFF_MODE``, and the flow and the views still take every delay. A port without a budget in a mode is
bounded by the scan_clk period there, with no hold relation: ``scan_in`` in func, the data and crossing ports in
shift. The exceptions on ``scan_out`` in func went, since the lockup latch bound already covers its paths.

``signoff run signoff/tical_lane.toml --only sdc,exceptions`` on run 16's routed database, one session at a time
(28 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``sdc``
     - 20 of 24 items pass; ``input_delay`` and ``output_delay`` fail in both modes
     - 24 of 24 items pass
   * - ``exceptions``
     - 4 of 22 exceptions match no path
     - 0 of 24 match no path

The early run on run 16's placement passes ``sdc``, ``constrained`` and ``exceptions`` too. Slack in the new
bounds was not read, and no whole run followed.

Routing ECO on the supply stacks (lane run 20)
----------------------------------------------

The router's last 28 violations in lane run 17 (the rebuild of ``release_1.0.rst``, ``reports/5_route_drc.rpt``) lie
at y = 12.1 to 15.4 um, x = 52.6 to 74.2 um, with one more at y = 117.7 um. Fourteen are M3 wires against a supply
via stack: thirteen at the M5 stripes' x positions 52.6, 58.0, 63.4, 68.8 and 74.2 um, which are 5.4 um apart, and
the one at y = 117.7 um. The other fourteen are end-of-line rules on M2, M3 and M5 and three M3 shorts between
coefficient bank nets, all at x = 55.6 to 62.0 um, within 2.5 um of the stripes at 58.0 and 63.4 um. Under each M5
stripe pair a stack joins every row's M2 rail: VIA23, an M3 pad, VIA34 and VIA45, the M3 pad 90 by 34 nm. Each stack
takes the M3 tracks beside it, in rows that the coefficient bank and the capture fill.

Two runs of the router on lane run 17's router output, each an OpenROAD session of its own:

- Without any change, from the routed database (it keeps every wire), on 4 threads: 70 violations after each of
  its first three iterations (new M1 and M2 spacing, the 28 among them), 27 after the fourth and the fifth, and
  it was stopped in the sixth. The router on its own does not clear them.
- With the supply via stacks removed (``ROUTE_ECO_MODE = supply``): every stack shape (VIA23, VIA34, VIA45 and the
  M3 pad) of VDD and VSS whose centre lies within 1.6 um across and 0.6 um along the stripes of a violation goes,
  196 shapes in all, about 49 stacks, and the router runs on from the routed database, on 8 threads:

.. list-table:: Violations by iteration, supply stacks removed
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 56
     - 56
     - 56
     - 11
     - 11
     - 3
     - 3
     - 0

After the first iteration no M3 spacing to a supply shape was left; the M1 and M2 spacing that the first pass
brings went by the third, and the shorts and end-of-line violations by the seventh. The run took 29 min with
pin access.

Lane run 20 takes this through the flow: lane run 17's router output from the rebuild, then ``make lane-final`` and
``make lane-views`` on commit c41de3e, whose routing ECO stage ran the same round on 8 threads and repeated the
counts above iteration for iteration (0 violations after the 7th), followed by the threshold recovery (4,000
cells to LVT, 23.37 % SLVT, setup -20.9 ps) and the threshold ECO (``timing_eco.rst``: setup +19.2 ps, hold
+2.7 ps, 60 slew pins, 56 swaps), and ``make handoff-lane LANE_RUN=20``.

``signoff run signoff/tical_lane.toml -j 4`` on lane run 20 (35 min) ended in SIGNOFF FAIL with 26 checks passed:
routing (5 of 5) and lvs (7 of 7) now pass, as do slack (30 of 30), drc and the function checks. Three did not:

- ir failed: 1.12 % on VSS and 1.16 % on VDD against 1.0 %, at ``clkbuf_leaf_437_rx_clock`` (67.986, 12.96 um) and
  ``clkbuf_leaf_431_rx_clock`` (71.28, 13.23 um), where lane run 17 read 0.49 %. Five neighbouring stripes (x =
  52.6 to 74.2 um) lost their stacks in the same rows, so those rows' M2 rails had no feed over up to 16 um
  around two leaf clock buffers.
- electrical stayed open on its row: 60 pins over the slew limit at SS, 40 at TT and FF, worst 375.0 ps.
- record failed on setup_slack_ns (+19.2 ps against the -20.0 ps that the closing run recorded), since this run
  was not a ``--record`` run.

The stage therefore removes less (commit after c41de3e): only the stack of the supply net that a violation names,
within 0.15 um across and 0.3 um along the stripe of the violation, which is the stack whose M3 pad the
violating wire runs beside; a violation between two signal nets removes nothing. On lane run 17's router output
that is 56 shapes, 14 stacks, where the first setting removed 196.

Lane run 21 is lane run 17's router output through the stage chain of commit 11043e9 (``make lane-final``, which runs
``lane-post-route``, then ``make lane-views`` and ``make handoff-lane LANE_RUN=21``). Its routing ECO removed 56
shapes, and the router's count over the 13 iterations that it ran was 56, 56, 56, 11, 11, 4, 4, 3, 3, 1, 1, 1
and 1::

    route_eco: round 1 removes 56 supply via and M3 pad shapes near the 28 violations
    route_eco: round 1 leaves 1 violations

The one left is a short on M3 between two coefficient bank nets, ``u_coef_bank/_00109_`` and ``u_coef_bank/_01255_``,
at x = 62.32 um, y = 13.41 to 13.63 um, 1.1 um from the nearest stripe and beside no supply shape, so the stage
removes nothing for it. The recovery and the threshold ECO then gave setup +19.2 ps and hold +2.0 ps.

``signoff run signoff/tical_lane.toml -j 8`` on lane run 21 (33 min): SIGNOFF FAIL with 25 checks passed. ir now
passes, 0.62 % on VDD at ``clkbuf_leaf_464_rx_clock`` (56.538, 14.31 um) and 0.48 % on VSS, against 1.16 % in lane
run 20 and 0.49 % in lane run 17; slack, drc and the function checks pass. Routing and lvs stay open on that one
short, electrical on the 60 slew pins, and record fails on the setup figure, since the run was not a ``--record``
run.

.. list-table:: The routing ECO's settings on lane run 17's router output
   :header-rows: 1

   * - Run
     - Stacks removed
     - Router violations
     - IR drop, VDD / VSS
   * - lane run 17 (no ECO)
     - none
     - 28
     - 0.49 % (sign-off of lane run 16)
   * - lane run 20
     - both nets, 1.6 um across and 0.6 um along every violation: 196 shapes
     - 0
     - 1.16 % / 1.12 %, over the 1.0 % limit
   * - lane run 21
     - the named net, beside the violating wire: 56 shapes
     - 1 short
     - 0.62 % / 0.48 %
   * - trial, not in the flow
     - the named net, 1.6 um across and 0.6 um along every violation that names it: 120 shapes
     - 1 short (``u_coef_bank/_00975_`` and ``u_coef_bank/_06813_`` at x = 62.0 um, y = 13.4 um)
     - not measured

A second round that removes the wires of the two shorted nets and routes them again from lane run 21's routed
database went 55, 24, 24, 5 and 1 over its first five iterations and was stopped in the sixth; it is not in the
flow. The trial with 120 shapes removed ran on 8 threads from the same router output (56, 56, 56, 11, 11, 3, 3, 2,
2, 1, 1, 1 and 1 over 13 iterations) and ended at one short 0.3 um from lane run 21's. The spot at x = 62 um, y =
13.4 to 13.6 um, 1.1 to 1.4 um west of the stripe at 63.4 um, thus stays crowded while only the named net's stacks
go. Lane run 20, which removed the other supply net's stacks there as well, ended without a violation there; whether
those stacks are the reason was not tested.

Lane run 22: a second round of the routing ECO
----------------------------------------------

Lane run 21's last short (``u_coef_bank/_00109_`` to ``u_coef_bank/_01255_`` on M3 at x = 62.32 um, y = 13.41 to
13.63 um) names two signal nets and no supply net, so the narrow setting finds nothing to remove for it. Lane run
20, which removed both supply nets' stacks within 1.6 by 0.6 um of every violation, had cleared that spot. The
stage therefore got a second round (``ROUTE_ECO_ROUNDS = 2``) that uses lane run 20's setting, but only at what the
first round left (``ROUTE_ECO_WIDE_ROUND``, ``ROUTE_ECO_WIDE_DX``, ``ROUTE_ECO_WIDE_DY``).

A trial on a copy of lane run 21's build, with the first round's database and report as its input and the second
round run in a session of its own (8 threads), removed 20 shapes and routed clean: 24, 24, 24, 5, 1 and 0
violations. The committed chain then ran the first round and the second round in one session: the second went 2,
2, 2, 2, 2, 2, 1, 1, 1 and 1 and kept the short where it was. The stage now runs each round in a session of its
own (``ROUTE_ECO_ROUND``, a loop in ``mk/lane.mk``). Lane run 22 is lane run 17's router output through that chain
(``make lane-post-route`` on a copy of the build, 8 threads for the rounds)::

    route_eco: round 1: 28 violations in .../reports/5_route_drc.rpt
    route_eco: round 1 removes 56 supply via and M3 pad shapes near the 28 violations
    route_eco: round 1 leaves 1 violations
    route_eco: round 2: 1 violations in .../reports/5_route_eco_drc.rpt
    route_eco: round 2 removes 20 supply via and M3 pad shapes of both nets within 1.6 by 0.6 um of the 1 violations
    route_eco: round 2 leaves 0 violations

The first round went 56, 56, 56, 11, 11, 4, 4, 3, 3, 1, 1, 1 and 1 in 31.6 min (21.9 GB at its peak), as in lane run
21, and the second 24, 24, 24, 5, 1 and 0 in 13.9 min (22.2 GB), as in the trial. The threshold recovery (4,000
cells, 23.37 % SLVT) and the threshold ECO (54 swaps: setup -20.7 to +19.9 ps and hold -7.5 to +2.0 ps in the
flow's view, 134 to 60 slew pins, 23.45 % SLVT) followed. The chain had the lane's timing ECO switched on; it did
not route (``timing_eco.rst``), wrote no database and is off again, so lane run 22's database is the threshold
ECO's, which is what the chain gives with it off. The fill, final report, views (one corner a session) and
``make handoff-lane LANE_RUN=22`` followed, and the views in ``views/tical_lane`` are lane run 22's.

``signoff run signoff/tical_lane.toml --record -j 8`` on lane run 22 (14 min) passed 24 checks: routing (0 violations,
no open or short over 64,497 signal nets), lvs, drc, ir (0.61 % on VDD at ``u_slope_history/entries[0][361]``,
0.48 % on VSS), slack (setup +19.9 ps; hold +21.1 / +13.1 / +2.0 ps at SS / TT / FF) and every function check.
routing and lvs failed only on their rows in ``signoff/pending`` ("nothing fails under the pending row: remove the
row"), and electrical stayed open on the 60 slew pins. The folder it ran in had no ``../shared``, so lock read
N/A. With the two rows removed, a second whole run in the same build with that folder present ended in::

    SIGNOFF OPEN tical_lane (not signed off): 27 passed; open: electrical; not applicable: frozen, macros, antenna, levels, faults, record


Lane run 24: the margins, and a pin without access point in the routing ECO
---------------------------------------------------------------------------

Lane run 24 is the committed flow with the slew margins of ``slew_margin.rst``, from lane run 23's global
placement on (the same synthesis, floorplan and global placement, rebuilt from a clean build), on the
makefiles' thread counts, beside the top's trials. Detailed routing read 36,793 violations after its first
iteration (35,859 in lane run 23), 12,884 after the second, 85 after the 21st and 9 after the 40th, in 2 h 42.8
min and 27.7 GB at its peak::

    Viol/Layer          M2     M3     V3     M4
    CutSpcTbl            0      0      1      0
    Metal Spacing        0      7      0      0
    Short                1      2      0      1

The routing ECO's first round removed 24 supply via and M3 pad shapes near the 9 violations and routed again;
ten minutes in, the router stopped on a pin of a net that the round had not touched::

    [ERROR DRT-1231] Pin corr\[13\].u_corr/vote_count\[5\]$_DFF_P_/SE does not have access point
    Error: route_eco.tcl, 208 DRT-1231

``flow/tical_lane/route_eco.tcl`` now catches that stop, reads the pins that it names from the round's log,
removes the wires of their nets too and routes again, up to three times; a stop that names no new pin is an
error. Run again on the same database::

    route_eco: round 1: corr\[13\].u_corr/vote_count\[5\]$_DFF_P_/SE has no access point; the wires of net6419 are removed too
    route_eco: round 1 routes again (1 pins cleared)

The second try stopped the same way on another pin that no round had touched, and the third try went on::

    route_eco: round 1: u_coef_bank/offset_held\[3\]$_DFF_P_/D has no access point; the wires of u_coef_bank/offset_selected\[3\] are removed too
    route_eco: round 1 routes again (2 pins cleared)

Each stop costs about ten minutes of the router's setup before it names one pin, so pins are cleared one at a
time. The third try routed, at 107, 181, 135, 135, 93 and 93 violations after its first iterations, where lane run 23's
first round had gone 56 to 1; it had not ended when this record was written, so lane run 24's chain after
routing, its views and its sign-off did not run.

The third try ended at 92 violations after its 15 iterations (25 M1 and 36 M2 spacing, 23 rechecks, 6 shorts on M2
and M3, 2 cut spacing), where the round had found 9, and wrote the database; the chain was stopped in the second
round.

Lane run 24's chain and sign-off
--------------------------------

``make lane-final ROUTE_ECO_ROUNDS=0`` then took lane run 24's chain up again. The chain's list of the databases
that it has written (``5_2_post_route.started``, ``mk/eco.mk``) got a digest only after a whole stage, so the
first round's database, written inside the routing ECO stage, read as new router output and became
``5_2_route_router.odb``. The chain thus ran on the first round's result with the 92 violations, with the
router's report of 9 beside it (the database before the round is kept as ``5_2_route_pre_eco.odb``). The
threshold recovery and the threshold ECO followed::

    vt_eco: before: worst setup -22.0 ps (slow), worst hold 3.3 ps (fast), 6 pins over the slew limit, 23.29 % SLVT
    vt_eco: after: worst setup 47.9 ps (slow), worst hold 3.3 ps (fast), 0 pins over the slew limit, 23.34 % SLVT
    vt_eco: wrote 5_2_route.odb, 35 cells swapped

Against lane run 23 (134 slew pins before the threshold ECO, 60 after it), the flow's view has 6 before and
none after. The fill, final report, views, ``make handoff-lane LANE_RUN=24`` and ``signoff run
signoff/tical_lane.toml -j 6 --out build/signoff/lane24`` (24 min) followed::

    SIGNOFF FAIL tical_lane (not signed off): 26 passed; failed: electrical, rebuilt, record; not applicable: frozen, macros, antenna, levels, faults

- electrical: no pin over a limit in any mode and corner; the worst slew is 314.3 ps at SS
  (``u_coef_bank/_13160_/A1``) and 276.5 / 278.6 ps at TT / FF. It fails only on its row in ``signoff/pending``:
  "nothing fails under the pending row tical_lane:electrical:slew/*: remove the row". Lane run 23 had 60 pins
  over, worst 374.9 ps.
- rebuilt: the committed views are lane run 22's (2,853 to 2,937 entries differ by corner).
- record: setup slack +47.9 ps against the +19.9 ps recorded, since this is not a ``--record`` run.
- routing (0 of 64,868 signal nets open, 0 shorts, 0 rule violations), lvs, drc (258 rules), ir (0.49 % on VDD at
  ``clkbuf_6_48__f_rx_clock``, 0.42 % on VSS) and slack (setup +47.9 ps at SS; hold +24.8 / +13.5 / +3.3 ps at
  SS / TT / FF, in func and shift) pass, as do the function checks.

So the margins mend the lane's slew at sign-off. The router's own report for this database lists the first
round's 92 violations, six of them shorts, where sign-off's routing and lvs find no short and its deck (on 36 of
the die's 162 windows) no marker; what the router counts there was not looked into further. A build of the
flow with one routing ECO round gives this database: the round on the router's database, then the chain from
the round's result (lane runs 26 and 27 below).

``mk/lane.mk`` now adds each routing ECO round's database to the chain's list as the round writes it, so that a
chain stopped in a later round starts again from the router's database.

Lane run 26: the router's 9 left standing
-----------------------------------------

Since the first round had raised the router's count from 9 to 92, ``route_eco.tcl`` was given a rule that a
round leaving more violations than it found is not taken. Lane run 26 is lane run 24's router database
(``5_2_route_pre_eco.odb``) through the chain with that rule, on the makefiles' thread counts: the round
repeated lane run 24's three stops on the same pins and its 92, and was not taken::

    route_eco: round 1 leaves 92 violations
    route_eco: round 1 is not taken, since it left more than the 9 it found, so the 9 violations stand

The threshold recovery, the threshold ECO, the fill, the final report, the views, ``make handoff-lane
LANE_RUN=26`` and ``signoff run signoff/tical_lane.toml -j 6 --out build/signoff/lane26`` followed. Sign-off's
routing failed on the router's 9 (3 of 9 items passed: one V3 cut spacing, five M3 spacing to VDD and VSS,
and the three shorts) and its lvs on the three shorts between nets::

    fail shorts: 3 shorts: VSS to u_coef_bank/_04256_, u_coef_bank/_00863_ to u_coef_bank/_00915_, u_coef_bank/_00562_ to u_coef_bank/net3020

So lane run 24's first round, which raised the router's own count, had mended all nine violations that
sign-off sees, and its 92 markers are none that sign-off's routing check counts. The rule is withdrawn, and the flow runs the one round
that lane run 24 ran (``ROUTE_ECO_ROUNDS = 1``; a second round would remove both supply nets' stacks around
each of the 92). Lane run 24's views, from that round's database, are the committed views. Lane run 27 below
built the chain again from the router's database, as ``make signoff`` does.

A round that takes the router's stored access points (``detailed_route -no_pin_access``; every signal pin of the
first 2,001 cells of the router's database has one) was tried on the router's database of lane run 24, since
each stop on DRT-1231 had come after the round's own pin access: it stopped on the same pin, ten minutes in, and
is not in the flow.

Lane run 25: half the supply stacks in the two bands, a trial at global routing
-------------------------------------------------------------------------------

The router's last violations in lane runs 17 to 24 lay in two bands at the ends of the FIR columns: 1 to 3 um
south of the columns' south edge (the coefficient bank's capture, y = 12.1 to 15.4 um) and 3 to 8 um north of
their north edge (the slope history, y = 113.6 to 117.7 um), most of them M3 wires beside the supply stacks
under the M5 stripes. Lane run 25 tried the grid's design at the cause: a script after ``pdngen``
(``POST_PDN_TCL``) removed every second stack in those bands (y = 11.61 to 15.93 um and 112.86 to 118.26 um),
keeping a stack where its stripe's index among its net's stripes and its rail's row index have the same
parity, so that every rail keeps a feed at every second stripe of its net (10.8 um apart) and no rail goes
without::

    pdn_stacks: removed 304 and kept 304 supply via stacks in 2 bands (y = 11.61 to 15.93 um, y = 112.86 to 118.26 um)

The flow's own drop analysis (``analyze_power_grid``, placement parasitics) on lane run 24's clock tree
database, with and without those stacks, each a session of its own:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst drop
     - VSS worst drop
   * - every stack (lane run 24)
     - 7.51 mV (1.19 %)
     - 6.15 mV (0.98 %)
   * - every second stack in the two bands
     - 7.51 mV (1.19 %)
     - 7.53 mV (1.19 %)

This analysis reads about twice what sign-off does (1.19 % against sign-off's 0.49 % on lane run 24's final
database), so the change is judged by its ratio: the worst drop on VSS rises 22 %, which on sign-off's 0.42 %
would be about 0.5 %.

Lane run 25 is lane run 24's synthesis (the same netlist) with that grid, from the grid step on (same global
placement as lane run 24, 8 threads). Global routing ended with no overflow and 744 more M3 tracks free (45.31 %
used against 45.29 %), no setup violation and 251 hold endpoints repaired (173 in lane run 24). The slew report
at its end::

    slew_report: pin fir[13].u_fir/_1143_/A                    412.3 ps  net net3830
    slew_report: net net3830                      driver place3831                    BUFx5_ASAP7_75t_L     24 loads, pins over   1.2 x  67.8 um, worst load  412.3 ps (limit 320.0)

A buffer of the placement's repair drives 24 loads over 67.8 um of one FIR column; the repair after global
routing had passed it, and the hold repair and incremental routing after it reroute nets, as in lane run 24
(``slew_margin.rst``). Lane run 24's chain had met sign-off's slew limit with the grid as it is (above), so the
trial ended at global routing: it was not routed, and the grid change is not in the flow.

Lane run 27: a third stop on DRT-1231
-------------------------------------

Lane run 27 is the lane of the closing run on commit f164035 (``closing_run_f164035.rst``), built from synthesis
with the committed flow. It repeated lane run 24 through detailed routing (36,793 violations after the first
iteration, 85 after the 21st, 9 after the 40th: one V3 cut spacing, five M3 spacing and three shorts). The
routing ECO's round then stopped on the same two pins as lane run 24's, and its third try, with both nets
cleared, went 107, 181, 135, 135, 93 and 93 violations as in lane run 24, but stopped in its next iteration on a
third pin that no round had touched::

    [ERROR DRT-1231] Pin u_coef_bank/skew_active\[1\]\[21\]$_DFFE_PP_/SI does not have access point
    route_eco: round 1: u_coef_bank/skew_active\[1\]\[21\]$_DFFE_PP_/SI has no access point; the wires of u_coef_bank/_00539_ are removed too
    route_eco: round 1 routes again (3 pins cleared)

Lane run 24's third try had routed to the end in the same session layout (one session, three tries), so the
router's course after such a stop is not repeatable from run to run, and three tries are not a bound that a build
can rely on. ``route_eco.tcl`` now allows six tries; each must still name a pin that is not cleared yet. The
fourth try was routing when the closing run was stopped, so lane run 27 has no routed database after the round,
no views and no sign-off.

Lane runs 28 to 30: the mended RTL at global routing
-----------------------------------------------------

Lane run 28 is the lane of the closing run on commit 7f5be1b (``closing_run_7f5be1b.rst``), the first build of
the RTL that commit mended, from synthesis with the committed flow. Its netlist differs from lane run 24's in the
ring node only, but the placement is a new one. Global routing stopped after its 30 extra iterations, with the
overflow at two GCells of the coefficient bank's capture band (x = 65.0 to 66.7 um, y = 14.25 to 14.82 um)::

    M3              605983        435083           71.80%             0 /  1 /  1
    M4              392924        124005           31.56%             1 /  0 /  2
    M5              429309        224288           52.24%             0 /  1 / 24
    Total          2027494        973466           48.01%             1 /  2 / 27
    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 8%
    [ERROR GRT-0116] Global routing finished with congestion.

Lane run 29 is the same clock tree database, routed again with 8 % of the M3 and M5 tracks reserved instead of
10 % (``flow/tical_lane/global_route.tcl``, commit 6361ae2). The overflow was gone after 15 extra iterations
(72, 16 and 2 overflowed GCells at the 5th, 10th and 15th), with M3 at 68.39 % and M5 at 50.71 % of their
derated tracks. The flow's repair then ran as before (374 slew violations at the margin, 529 buffers in 296
nets, 18 cells resized for setup, 168 hold endpoints), but its own routes at the end of the step left one net
far over the limit::

    slew_report: pin fir[20].u_fir/place3647/A                 399.6 ps  net skew_coefs[103]
    slew_report: net skew_coefs[103]              driver u_coef_bank/_07518_          INVx2_ASAP7_75t_R      9 loads, pins over   2.6 x  51.8 um, worst load  399.6 ps (limit 320.0)

With the gap of up to 1.63 between these routes and sign-off (``slew_margin.rst``), nets at 300 ps here can miss
320 ps there, and two more nets stood at 309.5 and 312.1 ps. As the platform flow's global routing script runs
it, the step repairs slew on its first global routes and routes the nets that the repair and the legalisation
changed only after that, so those routes are never repaired. Lane run 29 was stopped three minutes into detailed
routing.

Lane run 30 adds a second slew repair with the same margins on the step's final routes, followed by
legalisation and incremental routing (``flow/tical_lane/post_global_route.tcl``, commit a92b154), from the same
clock tree database. It found 18 nets over the margin, resized 8 cells and added 21 buffers on 14 nets.

.. list-table:: The flow's global routes at SS after the step
   :header-rows: 1

   * - Figure
     - Lane run 29
     - Lane run 30
   * - worst input pin
     - 399.6 ps (``fir[20].u_fir/place3647/A``)
     - 313.8 ps (``u_coef_bank/_08299_/C2``)
   * - nets over 300 ps
     - 3
     - 1 (``u_coef_bank/_00455_``, an SDFHx1 LVT scan flop, 5 loads over 46.9 x 9.4 um)
   * - worst setup / hold slack (merged modes)
     - not read
     - +1.2 / +1.9 ps

The incremental routing of the second repair moved another net above the margin, ``u_coef_bank/_00455_``, so a
single extra repair does not bound the step's routes. It stays under the limit in the flow's view, and the
threshold ECO after routing can swap its driver; whether sign-off reads it under 320 ps is open until the run's
sign-off.

Lane runs 30 to 32: detailed routing at the FIR columns' edges
---------------------------------------------------------------

Lane run 30's detailed routing was started again from its global routing database, alone on the machine, on 12
threads. It repeated the killed start's counts exactly and then fell by only 5 to 8 % an iteration, at 11 to 22
minutes each, where lane run 23 had 2,713 violations after its sixth iteration and 109 after its 22nd:

.. list-table:: Lane run 30's detailed routing, from 04:26 UTC
   :header-rows: 1

   * - Iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 39,481
     - 15,630
     - 14,448
     - 6,346
     - 5,058
     - 4,603
     - 4,257
     - 3,944
     - 3,682
     - 3,513
   * - Minutes
     - 15.1
     - 18.5
     - 17.6
     - 20.5
     - 10.8
     - 11.6
     - 12.3
     - 13.0
     - 15.2
     - 21.7

At that rate the 40 iterations would not have ended within the run, so it was stopped in its 11th iteration. The
router's report after the sixth iteration puts 3,644 of the 4,603 violations in the rows at y = 10 to 16 um, x = 35
to 80 um, and most of the rest at y = 110 to 118 um. These are the rows just outside the south (14.67 um) and north
(110.3 um) edges of the FIR column regions. Cell area per 2 um band of rows in ``3_place.odb`` reads 82.5 and
102.0 % at y = 10 and 12 um and 90 to 104 % from y = 110 to 121 um, against 50 to 65 % elsewhere. After global
placement (``3_3_place_gp.odb``) the same rows read 50 to 60 %. The pile is made by legalization: the global
placer keeps each column's cells in its region but lets other cells in, and legalization moves every such cell to
the nearest site outside the regions. Of the 1,363 cells in the rows at y = 11.5 to 14.7 um, 380 had been placed 18
to 51 um further north. Those rows hold 351 slope history cells, whose place is north of the columns, and 933
coefficient bank cells.

Lane run 31 moved the columns' south edge from 8 % to 10 % of the core height, from lane run 30's synthesis. The
pile moved with the edge (100.1, 91.9 and 104.9 % at y = 12 to 16 um), into rows that the columns' wires already
crowd, and global routing ended its 30 extra iterations with 2,004 overflow (1,060 on M3 and 907 on M5). It is not
in the flow.

Lane run 32 keeps the columns at 8 % and removes their regions before legalization
(``flow/tical_lane/pre_detail_place.tcl``, commit 82439b2), so that legalization keeps global placement's
spread. The S5 strip stays a region. Legalization alone on lane run 30's global placement gave:

.. list-table:: Legalization of lane run 30's global placement
   :header-rows: 1

   * - Figure
     - With the column regions
     - Regions removed
   * - mean / largest move
     - 1.4 / 53.7 um
     - 0.2 / 1.4 um
   * - HPWL after legalization / after improvement
     - 473,102 / 379,688 um
     - 345,851 / 325,330 um
   * - densest 2 um band of rows, south / north of the columns
     - 102.0 / 104.0 %
     - 74.8 / 72.8 %

Lane run 32 then ran legalization, the clock tree and global routing with the committed flow on 8 threads. Its
placement is in ``tical_lane_place.png`` (FIR and correlator columns shaded by sub-ADC, the coefficient bank in
orange along the south edge, the slope history in teal). Global routing needed one extra iteration where lane run
30 needed 15, and the flow's second slew repair found nothing over its margin:

.. list-table:: Lane runs 30 and 32 after global routing (the flow's own routes and timing)
   :header-rows: 1

   * - Figure
     - Lane run 30
     - Lane run 32
   * - M3 / M5 usage of derated tracks
     - 68.39 / 50.71 %
     - 54.84 / 20.80 %
   * - wire length
     - 670,390 um
     - 514,984 um
   * - worst setup / hold slack after the clock tree
     - +5.6 / +10.0 ps
     - +57.8 / +10.0 ps
   * - worst setup / hold slack after global routing
     - +1.2 / +1.9 ps
     - +49.8 / +10.0 ps
   * - worst input slew at SS
     - 313.8 ps
     - 191.9 ps (``net4747``, a scan enable buffer with 32 loads)
   * - global routing step
     - 27.4 min
     - 14.4 min

Its detailed routing started at 08:31 UTC on 12 threads, in the closing run's clone brought to commit 193b8ee
(``closing_run_7f5be1b.rst``), and ended with no violation after eight iterations in 1 h 3.6 min (21.5 GB at its
peak), so the routing ECO had nothing to repair::

    [INFO DRT-0199]   Number of violations = 24253.
    [INFO DRT-0199]   Number of violations = 4337.
    [INFO DRT-0199]   Number of violations = 3726.
    [INFO DRT-0199]   Number of violations = 135.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    route_eco: nothing to repair

Lane run 23, on the RTL before commit 7f5be1b, had taken 2 h 33 min to its 40th iteration and left 28 violations
for two ECO rounds.
