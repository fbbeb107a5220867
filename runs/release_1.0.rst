Release 1.0 and the closing run
===============================

Release 1.0 is commit f0743fd, which adds only documents, run records, ``runs/signoff.csv`` and
``signoff/pending`` to commit e453f90, the commit that the closing run built. Releases are named by their commit;
the repository holds no tags. The design is **not signed off**:
neither level reached SIGNOFF PASS, and the open rows are listed below.

The closing run
---------------

``make signoff`` ran from a clean clone of commit e453f90 with an empty ``build/`` (lane run 17 and top run 11 in
the run table), started at 19:00:38 UTC. Thread counts are those that the makefiles fix: the lane's flow on 8
threads and its detailed routing on 12, the top's flow on 4 and its detailed routing on 8, the lane's sign-off on 6
jobs and the top's on 10, and the measurement scripts on 2. ``scripts/make_signoff.sh`` runs the lane and the top's
flow to routing side by side; the top is routed on the committed partition views, and the lane's ``rebuilt`` check
then found the views rebuilt by this run equal to them (4 of 4 items; the bodies of the LEF and of the three Liberty
files are byte for byte the same). The top was therefore built on the final lane views of the same run.

The lane's flow repeated lane run 16 step for step up to the end of detailed routing (35,859 violations after the
first iteration, 28 after the fortieth) and its threshold recovery repeated it too (4,000 cells to LVT, 23.37 %
SLVT, setup -20.0 ps). The difference is the recovery's parasitics, which now come from a session of their own,
so the router's patch shapes stay in the database.

Run time by stage
~~~~~~~~~~~~~~~~~

From ``build/signoff_stages.log`` and the flow's logs, on this machine's 15 cores with the branches side by side:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - lane synthesis to global routing
     - 19:00:38
     - 26 min (synthesis 3.1, floorplan and placement 11.2, clock tree 3.5, global routing 8.2)
   * - lane detailed routing (12 threads)
     - 19:26:39
     - 3 h 18 min 40 s, 24.1 GB at its peak, 28 violations
   * - lane threshold recovery, fill, final report and picture
     - 22:45:21
     - 6.3 min
   * - lane views, three corners
     - 22:51:39
     - 2 min
   * - lane delivery (``handoff-lane``)
     - 22:53:43
     - 2.6 min
   * - lane sign-off (6 jobs)
     - 22:56:21
     - 32 min
   * - top synthesis to global routing
     - 19:00:38
     - 33 min (synthesis 1.9, floorplan and placement 9.4, clock tree 10.6, global routing 11.1)
   * - top detailed routing (8 threads)
     - 19:33:35
     - 52 min 13 s, 14.6 GB at its peak, 0 violations
   * - top final stage (waits for the lane's GDS)
     - 22:53:46
     - 8.8 min
   * - top sign-off (10 jobs)
     - 23:02:31
     - 60.8 min (drc 3,640 s on 10 jobs)
   * - project checks and delivery
     - 23:02:40
     - 1 h 22 min 25 s, ending at 00:25:05 (waits for both final databases first)
   * - whole run
     - 19:00:38
     - 5 h 24 min 27 s; ``make signoff`` exits 1 with ``make signoff failed: lane top checks``

Lane detailed routing is two thirds of the run. The top waited 2 h 27 min for the lane after its routing ended at 20:26:15.

Verdicts
~~~~~~~~

``signoff run signoff/tical_lane.toml --record -j 6`` (lane run 17)::

    SIGNOFF FAIL tical_lane (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, electrical; not applicable: frozen, macros, antenna, levels, faults

The one failed check is the pending row itself::

    FAIL  drc          3 of 4 items passed, 1535 s
            fail pending/*: nothing fails under the pending row tical_lane:drc: remove the row

With the threshold recovery's extraction in its own session, the deck found no marker outside the classes that
stock blocks break too (lane run 16: 13,161 in 36 windows, 11,660 of them V1.M2.EN.2), and the 6 database shapes
missing from lane run 16's GDS are gone. The row is removed from ``signoff/pending``, and ``signoff run
signoff/tical_lane.toml --only drc,lvs,routing`` on the same database then read ``PASS  drc  3 of 3 items passed``
with lvs and routing open. The open items are those of lane run 16: 28 router violations with the 3 shorts at them,
setup -20.0 ps on 5 endpoints, hold -7.5 ps at FF on a scan hop, and 134 pins over the slew limit at SS. Crossings,
sdc, exceptions, mutants (100 %, control 85 %), gatesim (10 of 10) and rebuilt (4 of 4) pass.

``signoff run signoff/tical_top.toml --record -j 10`` (top run 11)::

    SIGNOFF FAIL tical_top (not signed off): 25 passed; failed: drc, electrical; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

drc failed in the same way, on its own pending row (``nothing fails under the pending row tical_top:drc``): the
deck found no marker outside the stock classes in 370 of 1,848 windows, where top run 8 read 55,257, all inside the
partition outlines. The row is removed. electrical fails on a miss that is new in this run and had no row::

    fail slew/func/SS: 4 pins over; worst u_ring_node/u_handshake/place12643/A 0.405 ns (at most 0.32), scan_top_5_retime/SI 0.332 ns (at most 0.32)

It now stands in ``signoff/pending``; its cause was not looked into. Open are setup -17.5 ps on 7 of 10,813 endpoints
(``u_top_regs/deadband_skew`` to ``u_lane_ctl_3/sram_wdata``, the broadcast settings into the SRAM write data; top
run 8 read -4.6 ps on one such path), hold -0.5 ps at FF on a scan hop (``u_lane_ctl_4/debug_data`` to the SI of
``u_lane_ctl_5/debug_data``), and levels, since the lane has not passed a whole run. equiv (6 of 6) and rtl (6 of
6) pass with the chain order that passes the lanes first, routing reads 0 violations, LVS is clean, and IR drop is
0.87 % on VSS and 0.85 % on VDD at an SRAM. That run loaded each partition with 0.0 W, since the entry that
gives each ``tical_lane`` its 37.3 mW had been lost from the top's configuration in a merge. With the entry back,
``signoff run signoff/tical_top.toml --only ir,power -j 2`` on the same databases read 0.87 % (6.09 mV) on VSS
and 0.88 % (6.17 mV) on VDD, both passing, and 352.4 mW in the block with the partitions counted.

Project checks
~~~~~~~~~~~~~~

From ``build/signoff_checks.log`` and ``build/measure/``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.py``, lane and top
     - PASS: lane 8 chains of 957 or 958 flops, top 8 chains of 8,069 to 8,078 flops
   * - ``scripts/reset_xcheck.py``
     - PASS at both levels
   * - ``scripts/utilization.py``
     - PASS: lane 61.23 % (plan 62 % +- 3); top channels 8.016 um (limit 10 um)
   * - ``scripts/slvt_share.py``
     - PASS: lane 23.37 %, top 20.56 % (limit 25 %)
   * - ``scripts/clock_insertion.py``, lane
     - PASS: rx_clk and rx_hclk 39.6 ps together, at most 234.5 ps
   * - ``scripts/clock_insertion.py``, flat over both levels
     - FAIL: cal_clk skew 111.2 ps over 3,919 sinks (limit 100 ps), insertion 462.9 to 574.1 ps (limit 595 ps);
       each lane's rx_clk and rx_hclk pass (39.5 ps, at most 236.1 ps)
   * - ``scripts/hold_account.py``
     - PASS at SS, TT and FF at both levels (table in the README and the specification's section Hold repair)
   * - ``scripts/flat_timing.py``
     - FAIL: rx_clk setup -20.0 ps on 5 endpoints in each lane and cal_clk setup -17.5 ps at SS; shift hold -7.5 ps on 17 SI pins at FF; func hold +9.4 ps at FF; each miss is the levels' own; corr_data (R5) +15.5 ps worst at SS
   * - ``make handoff``, ``make handoff-check-gds``
     - PASS: 23 files in ``build/handoff`` (lane GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC for func and shift; top GDS with the partitions merged, LEF, hierarchical and flat powered netlists, SPEF at three corners, SDC for both modes); KLayout finds the top cell and each of the eight partition instances at its place

Release runs
~~~~~~~~~~~~

``signoff run signoff/tical_lane.toml --release -j 4`` on the closing run's lane, beside the closing run's own
sign-off, ended::

    SIGNOFF FAIL tical_lane (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical; not applicable: frozen, macros, antenna, levels, faults

The release bars take no pending row, so every open row fails; drc failed on the row that was still in
``signoff/pending`` when the run started.

The closing run's build folder was not kept, and a first release run of the top on it was ended by the machine's
memory limit. For the release runs below, the release's design (the flow, constraints and RTL of commit e453f90)
was built again from synthesis in an empty ``build/`` at the makefiles' thread counts, by ``make lane-final
lane-views`` beside ``make top-route LANE_VIEWS=views/tical_lane``, then ``make top-final`` and ``make
handoff-lane``. The rebuild repeated the closing run: the lane's router read the same count at each of its 40
iterations (35,859 after the first, 28 after the last; 2 h 52 min on 12 threads here), the threshold recovery again
swapped 4,000 cells (23.37 % SLVT, setup -20.0 ps), the lane's LEF and three Liberty views equal the committed ones
apart from their header line, and the top routed with no violation (43 min on 8 threads). Both runs used the
sign-off configurations of this commit, in which the top loads each partition with its 37.3 mW.

``signoff run signoff/tical_lane.toml --release -j 3`` on the rebuilt lane (43 min)::

    SIGNOFF FAIL tical_lane (not signed off): 25 passed; failed: routing, lvs, slack, electrical; not applicable: frozen, macros, antenna, levels, faults

``signoff run signoff/tical_top.toml --release -j 10`` on the rebuilt top (49 min, drc 2,924 s)::

    SIGNOFF FAIL tical_top (not signed off): 26 passed; failed: slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Each failed check is an open row of ``signoff/pending`` with the closing run's figure (lane setup -20.0 ps on 5
endpoints, hold -7.5 ps at FF, 134 slew pins at SS, 28 router violations with 3 shorts; top setup -17.5 ps on 7
endpoints, hold -0.5 ps at FF, 4 slew pins at SS, levels), and drc passes at both levels. The top's record check
fails on one figure::

    fail power_mw: 352.36, recorded as 53.964 (within 1.08)

``runs/signoff.csv`` holds the closing run's 53.964 mW, which counted the eight partitions at 0 W; with each
partition loaded the block draws 352.36 mW. The figure is left as the closing run recorded it, since only a
recorded run writes that file.

Open rows
---------

``signoff/pending`` after the closing run, by class, against the rows before it (lane run 16 and top run 8):

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Class
     - Before (lane run 16, top run 8)
     - After (closing run)
   * - lane slack
     - setup -20.0 ps (5 endpoints), hold -7.5 ps at FF
     - the same; the timing ECO's routing diverged (``timing_eco.rst``)
   * - lane electrical
     - 134 slew pins at SS
     - the same
   * - lane routing
     - 28 router violations
     - the same; trial D (half the M5 stripes) read 8.6 % fewer violations after the router's first iteration and
       was not routed further (``lane_congestion.rst``)
   * - lane lvs
     - 3 shorts, 6 shapes missing from the GDS
     - 3 shorts
   * - lane drc
     - 13,161 markers
     - none; row removed
   * - top slack
     - setup -4.6 ps (1 endpoint), hold -1.8 ps at FF
     - setup -17.5 ps (7 endpoints), hold -0.5 ps at FF
   * - top electrical
     - no row (passed)
     - 4 slew pins at SS; row added
   * - top drc
     - 55,257 markers
     - none; row removed
   * - top levels
     - the lane has no passing run
     - the same
   * - ``cal_clk_skew``
     - 190.3 ps
     - 111.2 ps
   * - ``flat_timing``
     - rx_clk setup -20.0 ps, cal_clk -4.5 ps at SS; shift hold -7.5 ps on 17 SI pins at FF
     - rx_clk setup -20.0 ps on 5 endpoints in each lane and cal_clk setup -17.5 ps at SS; shift hold -7.5 ps on 17 SI pins at FF; func hold +9.4 ps at FF, each as in the levels' own runs

The two 'tool:' rows of earlier runs (a rewired macro input at ``u_lane_0``'s scan inputs) closed with the chain
order that passes the lanes first: equiv and rtl pass at the top. The lane's crossings check failed on lane run
16's database with the constraints by mode (an entry for the chain end that matched nothing); the entry went before
the closing run, which passes crossings at both levels.
