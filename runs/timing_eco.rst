Timing ECO on the routed levels
===============================

The sign-off run of lane run 16 missed setup by 20.0 ps at SS, hold by 7.5 ps at FF and the 320 ps slew limit on
134 pins at SS. Routing had taken the lane's parasitics from the global-route estimate, and no repair had run on the
detailed-routed wires. The timing ECO (``flow/timing_eco.tcl``) is a stage of its own that make runs on each level's
``5_2_route.odb``, after the routing ECO and the threshold recovery and ahead of the flow's fill and final steps
(``make lane-timing-eco``, ``make top-timing-eco``, and part of ``lane-route`` when ``LANE_TIMING_ECO=1`` and of
``top-route`` when ``TOP_TIMING_ECO=1`` is given; the trials below before top run 12 gave one switch for both,
``TIMING_ECO=1``).

Stage
-----

The stage extracts the routed wires with the platform's RC rules and reads the result at the slow and the fast
corner. It then runs ``repair_design`` with a 10 % slew and capacitance margin, ``repair_timing -setup`` with a
10 ps margin and ``repair_timing -hold`` with a 10 ps margin, all in the flow's merged timing at both corners.
Every cell that the repair left alone is locked during legalization. Nets whose pins, cells or cell places changed
lose their wires and get new guides from incremental global routing, and the detailed router routes them again.
Fillers go back where the database had them. A second extraction closes the stage with the same report as the first.
The database from before is kept as ``5_2_route_pre_timing.odb``, and a stamp of digests lets make skip the stage
until the routed database, the script or the level's settings change.

Trial on lane run 16
--------------------

The stage ran on a copy of lane run 16's ``5_2_route.odb`` (after threshold recovery) with 4 threads. Its report
before repair reads sign-off's figures::

    timing_eco: before slow setup worst -20.032532 ps, 5 failing endpoints, total -67.9 ps, u_regs/view_index[0]$_SDFFE_PN0P_/QN -> u_coef_bank/view_offset[1]$_DFFE_PP_/D
    timing_eco: before fast hold worst -7.474618 ps, 4 failing endpoints, total -28.9 ps, u_coef_bank/offset_shadow[29][4]$_DFFE_PP_/QN -> u_coef_bank/skew_active[1][66]$_DFFE_PP_/SI
    timing_eco: before slow slew 134 pins over the limit
    timing_eco: before fast slew 40 pins over the limit

A separate OpenSTA session in sign-off's functional mode (the lane's constraints with the functional file, every
threshold's SS or FF Liberty and the fakeram, ``6_final.spef``) gave the same: setup -20.0 ps on 5 endpoints
(TNS -67.9 ps), FF hold -7.5 ps on 2 endpoints (TNS -14.5 ps), 134 slew violators at SS and 40 at FF. The
merged timing counts 4 hold endpoints where the functional mode counts 2.

The repair::

    [INFO RSZ-0034] Found 40 slew violations.
    [INFO RSZ-0038] Inserted 52 buffers in 40 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0046] Found 57 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 60 hold buffers.
    timing_eco: 112 cells added, 4.16 um2 of them hold buffers named hold*
    timing_eco: 252 nets to route again

The 40 slew nets each drive several of the 134 pins, so 52 buffers cover them. Setup closed by sizing alone in the
repair's own estimate, from -20.0 ps to +15.3 ps. Hold repair counts 57 endpoints because of its 10 ps margin. The 60
hold buffers take 4.16 um2, 0.05 % of the lane's 8,737 um2 of cells, which raises the hold-repair account from
1.10 % to about 1.15 % against the 8 % limit.

The read-back select
--------------------

``view_index`` is the index field of the coefficient select register, which the register ring writes. It picks one
of the 32 sub-ADCs' offset, gain and skew entries through the shadow-index mux and a 32-to-1 select, and the
result is loaded into ``view_offset``, ``view_gain`` and ``view_skew``, which the ring reads back at the three
coefficient addresses. The failing path is therefore the register read-back select, not part of the correction
datapath. Sizing five cells on it (two larger cells and three to a lower threshold) closed it in the repair's
estimate, so no pipeline stage is needed on present figures.

Detailed routing
----------------

The first trial kept the guides of every net. Pin access took 8 minutes, and track assignment then laid every net
again over wires that the router keeps in its first iterations::

    [INFO DRT-0157] Number of guides:     680642
    [INFO DRT-0184] Done with 318653 vertical wires in 4 frboxes and 219342 horizontal wires in 7 frboxes.
        Completing 30% with 1104552 violations.

The lane's first full routing had 7,694 violations at the same point, so the trial was stopped. The stage now clears
the guides of every net that keeps its wires, and only the 252 changed nets are assigned and routed::

    [INFO DRT-0157] Number of guides:     7746
    [INFO DRT-0184] Done with 2795 vertical wires in 4 frboxes and 2471 horizontal wires in 7 frboxes.
        Completing 10% with 0 violations.
        elapsed time = 00:03:16, memory = 12400.04 (MB).

In the second trial, pin access took 16.5 minutes on a machine loaded with other jobs (load average 20 on
15 cores). The kernel's out-of-memory killer then ended the router at 15.5 GB resident, 3 minutes into its first
iteration, while other jobs held most of the machine's 47 GB. No repaired database was written, so the figures
after repair are the repair's own estimates and no extraction after routing exists. The database placed by
the repair is kept as ``5_2_timing_eco_placed.odb`` for the next trial.

The top's trial below shows that clearing the guides is not enough. With 293 guides and 12 wires in track
assignment, the top's first iteration still stood at 224,972 violations after its first batch, 3 minutes 20 seconds
in, at 15.1 GB. Two short runs of the router on top run 8's unchanged database, each with one two-pin net's wire removed and only
that net guided, found the cause. Without extraction the first batch ended at 25 violations. With
``extract_parasitics`` run first in the same session, it ended at 225,136, as in the trial. Extraction reorders the
routed wires in the database, and the router reads them back with violations all over the level. The stage now
writes its database before the closing extraction, but its first extraction still runs in the routing session and
must move to a session of its own, whose parasitics the stage then reads with ``read_spef -corner``. That change
was not made or tried. Until it is, make runs the stage only when its level's switch is given, and by default the
routed database passes to the fill step as before.

Trial on top run 8
------------------

The stage ran on a copy of top run 8's ``5_2_route.odb`` with lane run 16's views::

    timing_eco: before slow setup worst 11.673773 ps, 0 failing endpoints, total 0.0 ps, u_lane_1/corr_data[29] -> corr_data_1[29]
    timing_eco: before fast hold worst 3.938738 ps, 0 failing endpoints, total 0.0 ps, u_ring_node/out_data[5]$_SDFF_PN0_/QN -> u_lane_0/ring_in_data[5]
    timing_eco: before slow slew 0 pins over the limit
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    timing_eco: 21 cells added, 1.24 um2 of them hold buffers named hold*
    timing_eco: 42 nets to route again

The stage times the flow's merged constraints, in which both modes run in one pass. There the top has no setup
miss, while sign-off's functional mode misses by 4.6 ps at ``u_lane_ctl_6/sram_wdata[60]``, so a 10 ps setup
margin leaves that path alone. Sign-off's FF hold miss of 1.8 ps is on a scan hop (``u_lane_ctl_4/debug_done`` to
the SI of ``u_lane_ctl_4/passes``), and whether one of the 19 hold buffers went on it was not checked. The database
of top run 8 also names the cal_clk trunk nets after their driving buffers, so the extraction's internal nodes of
those nets (``cal_clk_half_0:65``, ``cal_clk_tap_6:71``) read back as pins of the buffers, with over 1,000 STA-1652 warnings, and those
nets lose part of their parasitics. A top built after the renaming of those nets does not have this fault. Repair
against sign-off's own modes, one constraint set a mode, would close both gaps and was not written.

The router's pin access took 3 minutes 25 seconds, and the run was stopped in its first iteration.

Figures
-------

Before repair, the figures are sign-off's and the OpenSTA session's, which agree. After repair, they are the repair's
own estimate, with the routed parasitics on unchanged nets and no wire estimate on new ones, and the extraction
after routing was never reached.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane run 16, functional mode
     - Before (sign-off, OpenSTA)
     - After repair (estimate, unrouted)
   * - Setup at SS
     - -20.0 ps, 5 endpoints, TNS -67.9 ps
     - +15.3 ps
   * - Hold at FF
     - -7.5 ps, 2 endpoints, TNS -14.5 ps
     - 60 hold buffers for 57 endpoints under the 10 ps margin
   * - Slew over 320 ps
     - 134 pins at SS, 40 at FF, worst 382.9 ps
     - 52 buffers on the 40 driving nets
   * - Hold-repair account
     - 1.10 %
     - about 1.15 %
   * - Detailed routing
     - 28 violations
     - not finished

Extraction in a session of its own
----------------------------------

Both trials above extracted the routed wires in the session that then routed again. Extraction re-encodes the
routed wires and drops the router's patch shapes (the same cause as the lane's V1 enclosure markers), and the
router then read violations all over the level. The stage now extracts in ``flow/timing_eco_parasitics.tcl``,
which writes only ``5_2_timing_eco_before.spef``, and ``flow/timing_eco.tcl`` reads that file at each corner and
refuses one older than the routed database. The closing extraction follows the database's last write.

With that change the stage ran again on a copy of top run 8's ``5_2_route.odb`` (``make top-timing-eco
TIMING_ECO=1``, 4 threads, beside other runs)::

    timing_eco: before slow setup worst 11.673773 ps, 0 failing endpoints, total 0.0 ps, u_lane_1/corr_data[29] -> corr_data_1[29]
    timing_eco: before fast hold worst 3.938738 ps, 0 failing endpoints, total 0.0 ps, u_ring_node/out_data[5]$_SDFF_PN0_/QN -> u_lane_0/ring_in_data[5]
    timing_eco: 21 cells added, 1.24 um2 of them hold buffers named hold*
    timing_eco: 42 nets to route again
    [INFO DRT-0199]   Number of violations = 172.

.. list-table:: First detailed-routing iteration of the top's ECO
   :header-rows: 1

   * - Extraction
     - Violations
     - Time
   * - in the routing session
     - 224,972 in the first batch, stopped
     - 
   * - in a session of its own
     - 172 after the whole iteration
     - 29.8 min on 4 threads

The later iterations had not ended when this record was written, so the router's final count, the timing after
the closing extraction and a sign-off run of the repaired top were not measured. The stage stays off by default.

Lane, with extraction in its own session
----------------------------------------

The stage ran on lane run 16's router output after the threshold recovery with its parasitics in a session of its
own (``make lane-vt-recover``, then ``make lane-timing-eco TIMING_ECO=1``, 4 threads, beside the closing run). The
recovery repeated lane run 16's figures exactly (4,000 cells to LVT, 23.37 % SLVT, setup -20.0 ps), so this
database is the one that the closing run's lane reached before its final stage. The stage's own lines::

    timing_eco: before slow setup worst -20.032532 ps, 5 failing endpoints, total -67.9 ps, u_regs/view_index[0]$_SDFFE_PN0P_/QN -> u_coef_bank/view_offset[1]$_DFFE_PP_/D
    timing_eco: before fast hold worst -7.474618 ps, 4 failing endpoints, total -28.9 ps, u_coef_bank/offset_shadow[29][4]$_DFFE_PP_/QN -> u_coef_bank/skew_active[1][66]$_DFFE_PP_/SI
    timing_eco: before slow slew 134 pins over the limit
    timing_eco: before fast slew 40 pins over the limit
    timing_eco: 112 cells added, 4.16 um2 of them hold buffers named hold*
    timing_eco: 252 nets to route again

The router read 3,090 violations after its first iteration (12.4 min) and 104 after the fourteenth, then rose
each time its schedule widened the repair boxes, the same way that the lane's own routing rose from 171 to 782 at
its seventeenth iteration, but without coming down again:

.. list-table:: Violations after each detailed-routing iteration of the lane's ECO (iterations 0 to 39)
   :header-rows: 1

   * - Iterations
     - Violations
   * - 0 to 7
     - 3,090, 334, 229, 159, 126, 122, 113, 111
   * - 8 to 16
     - 111, 111, 111, 109, 107, 106, 104, 104, 104
   * - 17 to 24
     - 413, 406, 399, 398, 398, 398, 189, 187
   * - 25 to 32
     - 1,027, 989, 989, 989, 989, 801, 797, 797
   * - 33 to 39
     - 2,858, 2,807, 2,804, 2,804, 2,173, 2,168, 2,168

The run was stopped in its fortieth iteration at 2,168 violations, against the 28 of the database it started
from, 2 h 11 min after the stage started. The worst slew pins (``u_coef_bank/place3411/A``) and the setup
endpoints (``u_coef_bank/view_offset``) lie in the coefficient bank, whose band at y = 12 to 17 um is one of the two
spots where lane run 16's router already ended with violations; where the 112 added cells were placed was not
read. The stage did not close the lane's timing on a routed database in this trial; it stays off by default, and
the lane's setup, hold and slew misses stand in ``signoff/pending``.

Top run 12, with the cal_clk balance
------------------------------------

Top run 12 rebuilt the top from synthesis with the lane controller's deadband registers (see the specification's
section RTL freeze) on the committed partition views, and ran the stage on its routed database with the cal_clk
balance (``flow/tical_top/cal_clk_balance.tcl``, ``runs/cal_clk_skew.rst``) sourced ahead of the repair
(``make top-route TOP_TIMING_ECO=1``, 4 threads)::

    timing_eco: before slow setup worst 9.664130 ps, 0 failing endpoints, total 0.0 ps, u_lane_1/corr_data[29] -> corr_data_1[29]
    timing_eco: before fast hold worst -1.060097 ps, 2 failing endpoints, total -2.1 ps, u_top_regs/debug_start[4]$_SDFF_PN0_/QN -> u_lane_ctl_1/passes[3]$_SDFFE_PN0P_/SI
    timing_eco: before slow slew 0 pins over the limit
    cal_clk_balance: target 554.7 ps, column mid-points within 18.5 ps, 8 stage moves
    cal_clk_balance: 3 delay stages added, 10 removed
    [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    timing_eco: 23 cells added, 0.95 um2 of them hold buffers named hold*
    timing_eco: 57 nets to route again

Its detailed routing of the 57 nets did not converge. Violations by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 4
     - 16
     - 17
     - 20
   * - Violations
     - 347
     - 142
     - 130
     - 130
     - 573
     - 567

From the 4th to the 16th iteration the 130 stood still (metal spacing 70 on M1 and 57 on M2, 3 shorts on M2). At
the 17th they grew to 573 on M2 to M6, mostly end-of-line keep-out. The run was stopped in its 21st iteration, about 1 h 15 min
after the stage started. Spacing on M1 that no iteration changes points at cells placed where their own
M1 shapes clash with a neighbour's, which the router can't move; where the 130 markers lay was not read, since
the router writes its report only at the end. The stage therefore stays off at the top as well. Top run 12 went on
from its routed database as the router left it, without the stage, to judge the deadband registers in sign-off.

Threshold ECO
-------------

``flow/vt_eco.tcl`` mends the same misses without moving a wire. An ASAP7 cell's SLVT, LVT and RVT twins have
the same outline and pin shapes, which ``flow/vt_twins.tcl`` checks for each pair before a swap, so the routed
wires stay valid and no routing follows. With the routed wires extracted in a session of their own
(``flow/timing_eco_parasitics.tcl``) and read at both corners in the flow's merged timing, each round:

- swaps the driver of each pin over the slew limit to SLVT;
- swaps each cell on the worst path to an endpoint within 3 ps of missing setup at SS to SLVT, if the cell's own
  hold slack is 10 ps or more and the SLVT share stays at 24.5 % or less;
- swaps each cell on the worst path to an endpoint within 2 ps of missing hold at FF one flavor slower (SLVT to LVT,
  LVT to RVT), if its own setup slack is 40 ps or more; clock-network cells and port buffers keep their flavor.

A set of swaps is kept only if no worst slack falls below both its value before and the margin and no slew pin is
added; a rejected set is tried again in halves. The stage runs by default (``make lane-vt-eco``, ``make
top-vt-eco``, and in ``lane-route`` and ``top-route``), and the threshold recovery uses the same twin check.

Lane run 19 is lane run 17's routed database from the rebuild of ``release_1.0.rst`` (the router's 28 violations,
after the threshold recovery) with the stage, then the flow's fill, final and view steps and ``make handoff-lane``.
The stage's own lines (1 min 37 s on 4 threads)::

    vt_eco: before: worst setup -20.0 ps (slow), worst hold -7.5 ps (fast), 134 pins over the slew limit, 23.37 % SLVT
    vt_eco: round 1 slew: 15 swaps kept, setup -20.0 ps, hold -7.5 ps, 60 slew pins
    vt_eco: round 1 setup: 33 swaps kept, setup 20.3 ps, hold -7.5 ps, 60 slew pins
    vt_eco: round 1 hold: 8 swaps kept, setup 20.3 ps, hold 2.7 ps, 60 slew pins
    vt_eco: after: worst setup 20.3 ps (slow), worst hold 2.7 ps (fast), 60 pins over the slew limit, 23.45 % SLVT

The setup swaps are the view path's cells (``u_regs/view_index``, its buffers, the coefficient bank's select
tree and the ``view_offset``, ``view_gain`` and ``view_skew`` flops), the hold swaps the launching and capturing
flops of the two scan hops in ``u_coef_bank`` and four flops on other hops, to RVT. The 60 pins left lie on three nets whose
drivers were SLVT already or are now: ``u_coef_bank/place3415`` (BUFx10, 56 pins spread over 60 um of the band at
y = 7 to 31 um), ``u_coef_bank/_09417_`` (OR5x1, 8 pins over 54 um) and ``u_coef_bank/_09400_`` (OR4x1, 7 pins
over 61 um); their slew is set by the wire, which only a buffer or a larger cell with new wiring mends.

``signoff run signoff/tical_lane.toml -j 4`` on lane run 19 (33 min) ended in SIGNOFF FAIL with 24 checks
passed. Slack failed only because the setup and hold rows of ``signoff/pending`` had nothing left under them
(setup +20.3 ps at SS, hold +2.7 ps at FF); record failed on the setup figure, which differs from the recorded
one; routing, lvs and electrical stayed open on their rows (the router's 28 violations, the 3 shorts, 60 slew
pins at SS and 40 at TT and FF). The committed lane views are lane run 19's until lane run 20 below.

Top run 13 is top run 12's routed database with the stage, on lane run 19's views, then the top's final step::

    vt_eco: before: worst setup 9.7 ps (slow), worst hold -1.1 ps (fast), 0 pins over the slew limit, 21.93 % SLVT
    vt_eco: round 1 hold: 4 swaps kept, setup 9.7 ps, hold 3.7 ps, 0 slew pins
    vt_eco: after: worst setup 9.7 ps (slow), worst hold 3.7 ps (fast), 0 pins over the slew limit, 21.93 % SLVT

``signoff run signoff/tical_top.toml --only slack,electrical,clocks -j 2`` on top run 13: setup +9.7 ps at SS,
hold +3.7 ps at FF, slack failing only on the hold row of ``signoff/pending``, which had nothing left under it;
electrical and clocks passed.

The timing ECO after the threshold ECO
-------------------------------------

After the threshold ECO only the three wire-bound slew nets are left at the lane, so the timing ECO was tried on
lane run 20's database after the threshold ECO with every margin at zero (``TIMING_ECO_SETUP_MARGIN``,
``TIMING_ECO_HOLD_MARGIN``, ``TIMING_ECO_SLEW_MARGIN`` and ``TIMING_ECO_CAP_MARGIN`` 0) and the router stopped at the
15th iteration (``TIMING_ECO_END_ITERATION``), 4 threads::

    timing_eco: before slow setup worst 19.173662 ps, 0 failing endpoints, total 0.0 ps, u_rx_reset_sync/rst_n$_DFF_P_/QN -> u_coef_bank/gain_shadow[9][0]$_DFFE_PP_/D
    timing_eco: before fast hold worst 2.678996 ps, 0 failing endpoints, total 0.0 ps, u_coef_bank/gain_shadow[19][2]$_DFFE_PP_/QN -> u_coef_bank/skew_shadow[20][1]$_DFFE_PP_/SI
    timing_eco: before slow slew 60 pins over the limit
    timing_eco: 4 cells added, 0.00 um2 of them hold buffers named hold*
    timing_eco: 8 nets to route again
    [INFO DRT-0199]   Number of violations = 422.

The router's first iteration left 422 violations on M2 to M6 (160 shorts) after 12 min, and its second iteration
stood at 30 % done with 345 after a further 20 min, when the trial was stopped to free the machine for lane run
21. Where the four buffers were placed and where the shorts lay was not read. The lane's slew row stays open with
these three attempts: the buffering of lane run 16, the threshold swaps of lane runs 19 to 21 (134 pins to 60)
and this trial. A fix that the flow's own repair could make before routing, a slew margin for ``repair_design``
at placement and global routing, where the routed wires of these nets came out longer than their estimate, was
not tried; it needs a lane run from placement.

Not run
-------

No detailed routing of either trial finished, so neither the router's time and violation count nor the timing
after a second extraction was measured. The fill, final, GDS and view steps after the stage, and ``signoff run`` on a
repaired database, were not run. The stage's margins were not tuned, and the top's figures before repair were not
measured in a separate OpenSTA session.

The lane's timing ECO in lane run 22
------------------------------------

Lane run 22 ran the committed chain (``make lane-post-route``) on lane run 17's router output with the routing ECO's
two rounds (``lane_route.rst``) and the lane's timing ECO switched on with every margin at zero, routing on 8
threads for at most 15 iterations. After the threshold ECO (setup +19.9 ps, hold +2.0 ps, 60 slew pins) the stage
read::

    timing_eco: before slow slew 60 pins over the limit
    timing_eco: before fast slew 40 pins over the limit
    timing_eco: 4 cells added, 0.00 um2 of them hold buffers named hold*
    timing_eco: 8 nets to route again
    timing_eco: detailed routing took 25.6 min and left 26 violations
    Error: timing_eco.tcl, 195 timing_eco: the design has unrouted nets

The router went 404, 93, 54, 40, 40, 26 and then stood at 26 to the 15th iteration. All 26 are metal spacing
between clock nets and the supply, at eight places (for instance x = 35.1 um, y = 141.0 um and x = 40.1 um,
y = 168.4 um): ``ring_clock`` (10), ``clknet_0_rx_clock`` (4), ``clknet_0_ring_clock`` (4), ``clknet_0_scan_clk``
(3), ``cal_clock`` (3) and one rx_hclk delay net. None of the eight nets to route is among them, so the stage
disturbs clock wires that it did not mean to touch; which step does (the incremental global routing, or the
legalization, whose largest move was 5.2 um) was not found. The stage wrote no database, the chain stopped, and
the timing ECO is off again at both levels (``LANE_TIMING_ECO=0``). Lane run 22 goes on from the threshold ECO's
database, which is what the chain writes with the stage off; its stamp was written for that setting. The lane's
slew row keeps its 60 pins, with this fourth attempt added.

Reading lane run 22's placed ECO database (``5_2_timing_eco_placed.odb``, which the stage writes before its detailed
routing) showed 78 nets without a wire, where the stage's input had none: the 8 nets that it meant to route again
and 70 whose pins had not changed, among them two rx_clk leaf nets, four ``samples_s1`` nets and nets of the
coefficient bank. 77 of them had no guide either. The incremental global routing routes again more nets than the
stage changed and drops their wires; the stage then cleared the guides of every net whose pins were unchanged, so
the router had nothing to route them by. The stage now keeps
the guides of such a net and routes it again. The same trial on a copy of lane run 22's database, with that fix::

    timing_eco: 4 cells added, 0.00 um2 of them hold buffers named hold*
    timing_eco: 8 nets to route again
    timing_eco: 70 nets with unchanged pins lost their wires in the incremental global routing and are routed again

The router then had 2,745 guides and went 2,447, 895, 757, 633, 567, 538, 535, 520, 502, 486, 478, 469, 461, 450 and
450 over its 15 iterations (8 threads), and the stage ended::

    timing_eco: detailed routing took 44.8 min and left 438 violations
    timing_eco: after slow setup worst -6.581291 ps, 1 failing endpoints, total -6.6 ps, u_rx_reset_sync/rst_n$_DFF_P_/QN -> u_coef_bank/gain_shadow[9][0]$_DFFE_PP_/D
    timing_eco: after fast hold worst 1.760328 ps, 0 failing endpoints, total 0.0 ps, u_coef_bank/gain_shadow[19][2]$_DFFE_PP_/QN -> u_coef_bank/skew_shadow[20][1]$_DFFE_PP_/SI
    timing_eco: after slow slew 23 pins over the limit
    timing_eco: after fast slew 22 pins over the limit

Every net was routed, but with 438 router violations, and the buffers took the slew pins only from 60 to 23 while
setup fell to -6.6 ps. The 78 nets do not route back around the kept wires in 15 iterations. This is the lane slew
row's fifth attempt; the database was not signed off, and the stage stays off.

A sixth attempt put the buffers in without the resizer (``TIMING_ECO_REPAIR=split``, a trial on another copy of
lane run 22's database, 8 threads): a BUFx4 (SLVT) beside the driver of each slew net with at most 12 loads, and one
at the middle of the farther half of the loads otherwise::

    timing_eco: slew net u_coef_bank/net3414, 55 loads, buffer for the farther 28 at (50.382, 22.439)
    timing_eco: slew net u_coef_bank/_04066_, 7 loads, buffer beside its driver
    timing_eco: slew net u_coef_bank/_04049_, 6 loads, buffer beside its driver
    timing_eco: slew net net4903, 29 loads, buffer for the farther 15 at (59.839, 11.862)
    timing_eco: 8 nets to route again
    timing_eco: 43 nets with unchanged pins lost their wires in the incremental global routing and are routed again
    timing_eco: detailed routing took 31.3 min and left 234 violations
    timing_eco: after slow setup worst 29.000914 ps, 0 failing endpoints, total 0.0 ps, u_rx_reset_sync/rst_n$_DFF_P_/QN -> u_coef_bank/gain_shadow[9][0]$_DFFE_PP_/D
    timing_eco: after fast hold worst 2.063169 ps, 0 failing endpoints, total 0.0 ps, u_coef_bank/offset_active[0][134]$_SDFFCE_PN0P_/QN -> u_coef_bank/offset_shadow[26][1]$_DFFE_PP_/SI
    timing_eco: after slow slew 6 pins over the limit
    timing_eco: after fast slew 0 pins over the limit

Even with no trial move, the incremental global routing took the wires of 43 nets whose pins had not changed. The
router went 1,545, 604, 534, 432, 396, 322, 314, 295, 274, 271, 258, 237, 237, 234 and 234. The buffers would mend
the slew (60 to 6 pins at SS, none at FF, in the stage's own extraction) and keep setup and hold, but the 51 nets do
not route back into the coefficient bank's band in 15 iterations. Where the 234 markers lie was not read. The
database was not signed off, and the stage stays off.

Where the sixth attempt's 234 markers lie, read from the stage's report afterwards: 171 of them lie within x = 50
to 60 um and y = 10 to 20 um, the capture band of the coefficient bank that held the router's last violations
before the routing ECO (``lane_route.rst``). ``net4903``, one of the two long slew nets, has its driver (a BUFx5
at y = 70.2 um) and 24 of its 29 loads at y = 9.5 to 14.0 um, and the split put its new buffer at (59.8, 11.9),
inside the band; ``u_coef_bank/net3414`` has its 55 loads spread over x = 24.6 to 84.2 um and y = 7.3 to
30.8 um. Ten of the markers lie on ``ring_clock``, a clock net that the stage did not touch.

Seventh attempt: the stage's two routing faults
-----------------------------------------------

Why the incremental global routing takes the wires of unchanged nets was read in OpenROAD's source
(``src/grt/src/GlobalRouter.cpp``, a stored version older than the binary here): ``-end_incremental`` runs
``updateDirtyRoutes``, which, while any GCell edge overflows and ``-allow_congestion`` is not given, picks every
signal net whose present wire crosses an overflowed edge, destroys its wire and routes it again, for up to 31
passes. On a routed block every wire counts against the edges' capacity, so a few new nets in a crowded band
overflow it. The stage now gives ``-allow_congestion`` at ``-start_incremental`` and ``-end_incremental``. The
sixth attempt again on another copy of lane run 22's database, on 4 threads (the thread count differs from the
sixth attempt's 8, so the router's figures do not compare step for step)::

    timing_eco: 4 slew nets split
    timing_eco: 8 nets to route again
    timing_eco: 0 nets with unchanged pins lost their wires in the incremental global routing and are routed again

The router read 650 violations after its first iteration (1,545 in the sixth attempt). The trial ran beside the
closing run's routing and was ended by the out-of-memory killer, which the trial's own score pointed at, in the
router's second iteration. Run again with the second change below as well (14 clock nets without their rule), it
read 624 after its first iteration and was stopped in its second, to leave the machine to the closing run's
sign-off; where those markers lay was not read, since the router writes its report only at the end. The lane's
slew row keeps its 60 pins with this seventh attempt added.

The top's 127 markers that stood still in the rehang trial (``cal_clk_skew.rst``) were read by running the stage
with ``TIMING_ECO_END_ITERATION=1`` on a copy of top run 15's database (4 threads): all 127 are metal spacing
on M1 and M2, every one of them on a clock net that carries the tree builder's non-default rule (double spacing)
or between such a net and VDD or VSS, along the clock strip at y = 190 to 199 um (``clknet_0_cal_clk_tap_5``
13, ``clknet_0_cal_clk_tap_0`` 10, ``clknet_0_cal_clk_tap_6`` 10, the tap nets ``cal_clk_tap_N_net``,
``ring_clk_root`` and others). None of those nets was to be routed again. Read back from the database, their wires
break the rule beside the cells' pins and the rails, where the routing that laid them ended with no marker. The
stage now lifts the rule from every net that it does not route again for its detailed routing and puts it back
after (33 nets at the top, 14 at the lane). The same trial with that change::

    cal_clk_rehang: sram_7 moved under cal_clk_delay_tree_7_1, about 502.2 ps
    timing_eco: 2 cells added, 0.15 um2 of them hold buffers named hold*
    timing_eco: 6 nets to route again
    timing_eco: 0 nets with unchanged pins lost their wires in the incremental global routing and are routed again
    timing_eco: 33 nets that are not routed again leave their non-default rule for the routing
    timing_eco: detailed routing took 28.6 min and left 0 violations
    timing_eco: after slow setup worst 9.431150 ps, 0 failing endpoints, total 0.0 ps, u_lane_1/corr_data[29] -> corr_data_1[29]
    timing_eco: after fast hold worst 3.664846 ps, 0 failing endpoints, total 0.0 ps, u_lane_ctl_2/ready[9]$_SDFF_PP0_/QN -> u_lane_ctl_2/ready[31]$_SDFF_PP0_/SI

The router read 1 violation after its first iteration and 0 after its second (127 in every iteration before). The
whole top chain with ``TOP_TIMING_ECO=1`` on the closing run's top is in ``cal_clk_skew.rst``. Both changes are in
``flow/timing_eco.tcl``; the stage stays off at both levels, since neither level has a trial that routed clean and
met every limit with it.

The top's new slew pin
----------------------

The closing run's top (top run 16, rebuilt from synthesis) ends with one pin over the slew limit that its
threshold ECO could not mend (``u_ring_node/u_handshake/place8285/A``, 353.6 ps at SS in sign-off;
``closing_run.rst``). The trial of the whole chain with ``TOP_TIMING_ECO=1`` on a copy of top run 16
(``cal_clk_skew.rst``, fifth attempt) had the stage's repair put one buffer (``wire11031``, a BUFx2) into that
196 um handshake net, at x = 216.4 um among ``u_lane_ctl_2``'s cells::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    timing_eco: after slow slew 0 pins over the limit

Its routing left two M2 shorts there, each between one of the two handshake nets and a ``u_lane_ctl_2`` net that
the stage did not route again and had left without guides. A second routing round in an OpenROAD session of its own
(a scratch script on that copy, not in the flow) gave those two ``u_lane_ctl_2`` nets their guides from the
router's database, removed the wires of the four nets and ran the detailed router with the clock nets' rule lifted,
on 8 threads: 81, 2, 2 and 0 violations in 19.3 minutes. The threshold ECO's report on the result, in the flow's
timing::

    vt_eco: before: worst setup 10.0 ps (slow), worst hold 1.5 ps (fast), 0 pins over the slew limit, 21.93 % SLVT
    vt_eco: nothing swapped

So the buffer mends the pin and routes clean in two rounds. The database also carries the cal_clk rehang, which is
not taken, and was not signed off. Giving the timing ECO such a second round, and running it at the top with the
rehang off, is the next step for the top's slew row; neither was run.

