The closing run on commit 0a8c250
=================================

``make signoff`` ran from a clean clone of commit 0a8c250 with an empty ``build/`` (lane run 23 and top run 16 in
the run table), started at 21:04:29 UTC. Thread counts are those that the makefiles fix: the lane's flow on 8
threads, its detailed routing on 12 and its routing ECO on 8; the top's flow on 4 and its detailed routing on 8;
the threshold ECO and the cal_clk trim on 4; the lane's sign-off on 6 jobs and the top's on 10; the measurement
scripts on 2. ``scripts/make_signoff.sh`` runs the lane and the top's flow to routing side by side. The top is
built from synthesis on the committed partition views, which are lane run 22's; the lane's ``rebuilt`` check found
the views rebuilt by this run equal to them (4 of 4 items), so the top was built on the final lane views of the
same run. Later commits change only run records, documents, ``runs/signoff.csv``, ``signoff/pending``, the
picture, a comment in ``mk/eco.mk``, the timing ECO's script, which is off by default, and the cal_clk branch
search, whose change matters only for an SRAM that the rehang moved, which this run does not do;
``timing_eco.rst`` and ``cal_clk_skew.rst`` record the trials that judged those.

The lane repeated lane run 22 from synthesis on: its router read 35,859 violations after the first iteration and
28 after the last, as in lane runs 16, 17 and 22; the routing ECO's two rounds went 56 to 1 and 24 to 0; the
threshold recovery swapped 4,000 cells and the threshold ECO 54; the final netlist is byte for byte lane run 22's,
and its figures in ``runs/signoff.csv`` did not change. The top was rebuilt from synthesis, where top runs 12 to 15
went on from top run 12's router output, so its routing and its figures differ from top run 15's.

Run time by stage
-----------------

From ``build/signoff_stages.log`` and the flow's logs, on this machine's 15 cores with the branches side by side:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - lane synthesis to global routing
     - 21:04:29
     - 20.5 min (synthesis 2.2, floorplan 0.6, placement 8.3, clock tree 2.7, global routing 6.9)
   * - lane detailed routing (12 threads)
     - 21:25:01
     - 2 h 33 min 15 s, 24.4 GB at its peak, 28 violations
   * - lane routing ECO, two rounds (8 threads)
     - 00:01:19
     - 29.9 min (56 to 1 violations) and 15.7 min (24 to 0), with the sessions around them 52.6 min
   * - lane threshold recovery, threshold ECO, fill, final report and picture
     - 00:53:58
     - 8.7 min
   * - lane views, three corners
     - 01:02:42
     - 2.1 min
   * - lane delivery (``handoff-lane``)
     - 01:04:45
     - 2.2 min
   * - lane sign-off (6 jobs)
     - 01:06:55
     - 23.9 min
   * - top synthesis to global routing
     - 21:04:29
     - 23.2 min
   * - top detailed routing (8 threads)
     - 21:27:39
     - 41 min 33 s, 14.2 GB at its peak, 0 violations after 8 iterations
   * - top threshold ECO, cal_clk trim and fill
     - 22:11:45
     - 6.9 min
   * - top final stage (waits for the lane's GDS)
     - 01:05:07
     - 7.6 min
   * - top sign-off (10 jobs)
     - 01:12:44
     - 53.9 min (drc 3,224 s on 10 jobs)
   * - project checks and delivery
     - 01:13:00
     - 1 h 11 min, ending at 02:24:07
   * - whole run
     - 21:04:29
     - 5 h 19 min 38 s; ``make signoff`` exits 1 with ``make signoff failed: top checks``

Lane detailed routing is about half of the run. The top waited 2 h 47 min for the lane after its routing ended at
22:18:36. Beside the run, trials of the timing ECO ran niced on 4 threads, and one routing trial on 8 (``timing_eco.rst``), so the stage
times above are not those of an idle machine.

Verdicts
--------

``signoff run signoff/tical_lane.toml --record -j 6`` (lane run 23)::

    SIGNOFF OPEN tical_lane (not signed off): 27 passed; open: electrical; not applicable: frozen, macros, antenna, levels, faults, record

The one open check is the slew row (``signoff/pending``)::

    fail slew/func/SS: 60 pins over; worst u_coef_bank/place3411/A 0.3749 ns (at most 0.32), u_coef_bank/_12302_/C 0.3719 ns (at most 0.32)

Slack passes with setup +19.9 ps at SS and hold +21.1 / +13.1 / +2.0 ps at SS / TT / FF; routing (0 router
violations), lvs, drc (no marker outside the 13 rules that stock blocks break too, in 36 of 162 windows), ir
(0.61 %), rebuilt (4 of 4), mutants, gatesim (10 of 10) and every other check pass.

``signoff run signoff/tical_top.toml --record -j 10`` (top run 16)::

    SIGNOFF FAIL tical_top (not signed off): 27 passed; failed: electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

electrical fails on a miss that is new in this run and had no row::

    fail slew/func/SS: 1 pins over; worst u_ring_node/u_handshake/place8285/A 0.3536 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_ring_node/u_handshake/place8285/A 0.3263 ns (at most 0.32)

The threshold ECO in the top's chain had found 3 pins over and left this one::

    vt_eco: after: worst setup 10.0 ps (slow), worst hold 5.6 ps (fast), 1 pins over the slew limit, 21.94 % SLVT
    vt_eco: left slew u_ring_node/u_handshake/place8285/A

It now stands in ``signoff/pending`` with the trial that mended it (``timing_eco.rst``). Slack passes with setup
+10.0 ps and hold +13.4 / +9.6 / +5.6 ps at SS / TT / FF; routing (0 violations), lvs, drc (no marker outside the
17 rules that stock blocks break too, in 370 of 1,848 windows), ir (0.88 %), power (352.5 mW with the partitions
loaded) and the function checks pass. levels is open, since the lane has not passed.

Project checks
--------------

From ``build/signoff_checks.log`` and ``build/measure/``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.py``, lane and top
     - PASS: lane 8 chains of 957 or 958 flops, top 8 chains of 8,084 to 8,093 flops (64,718 flops)
   * - ``scripts/reset_xcheck.py``
     - PASS at both levels
   * - ``scripts/utilization.py``
     - PASS: lane 61.23 % (plan 62 % +- 3); top channels 8.016 um (limit 10 um)
   * - ``scripts/slvt_share.py``
     - PASS: lane 23.45 %, top 21.93 % (limit 25 %)
   * - ``scripts/clock_insertion.py``, lane
     - PASS: rx_clk and rx_hclk 39.4 ps together, at most 234.5 ps; S5 flops 203.5 to 216.6 ps
   * - ``scripts/clock_insertion.py``, flat over both levels
     - FAIL: cal_clk skew 112.1 ps over 4,039 sinks (limit 100 ps), insertion 423.2 to 535.2 ps (limit 595 ps);
       each lane's rx_clk and rx_hclk pass (38.8 ps, at most 235.6 ps)
   * - ``scripts/hold_account.py``
     - PASS at SS, TT and FF at both levels: lane 1,328 buffers, 1.10 % of cell area; top 862 buffers, 1.13 %
   * - ``scripts/flat_timing.py``
     - PASS at SS, TT and FF: func setup +11.9 ps (rx_clk, ``corr_data_1[29]``) and +48.9 ps (cal_clk) at SS;
       func hold +45.9 / +26.4 / +9.4 ps and shift hold +13.4 / +9.6 / +2.0 ps at SS / TT / FF; corr_data (R5)
       +11.9 ps worst over the eight lanes at SS
   * - ``make handoff``, ``make handoff-check-gds``
     - PASS: 21 files in ``build/handoff`` (and the sessions' logs); KLayout finds the top cell and each of the eight partition instances
       at its place

Open rows
---------

``signoff/pending`` after the closing run, by class, against the rows before it (lane run 22 and top run 15):

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Class
     - Before (lane run 22, top run 15)
     - After (closing run)
   * - lane electrical
     - 60 slew pins at SS, six attempts
     - the same, with a seventh attempt (the timing ECO's routing faults mended, 624 router violations after
       the first iteration, stopped)
   * - top electrical
     - no row (0 slew pins)
     - 1 slew pin at SS and TT; row added, with the threshold ECO in the run and two trials of the timing ECO
   * - top levels
     - the lane has no passing run
     - the same
   * - ``cal_clk_skew``
     - 117.7 ps
     - 112.1 ps, with a fifth attempt (the rehang: 91.8 ps, but column 7's SRAM 20.9 ps ahead of its flops
       against 40 ps)

No ``--release`` run was made on this build.
