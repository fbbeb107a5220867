The closing run on commit f0ed530
=================================

``make signoff`` ran from a clean clone of commit f0ed530 with an empty ``build/``, from 03:32:13 UTC on
2026-12-29 (lane run 34 and top run 25 in the run table). The machine had just been replaced, so nothing was
taken over from an earlier build. Commit 892b7bd is the latest RTL change: a write that raises
max(UPDATE_FRAMES, 1) clears every ready bit of each lane controller (the specification's section RTL freeze).
The lane controllers are part of the top, so the lane's RTL is the same as lane run 32's. The commits after
892b7bd change the bench, the two models, their tests, the specifications and the README. Thread counts are those
that the makefiles fix, and the top's flow up to routing ran at ``nice -n 10``, as the script starts it. No
step was restarted or changed by hand. For the first hour, until 04:32, a ``.ci/run`` of the same commit in a
clone of its own ran beside it at ``nice -n 19``, and passed. The run ended at 06:40:23 with ``make signoff:
every step passed``, after 3 h 8 min. The top was built on the committed partition views, which are lane run
32's.

An earlier ``make signoff`` of the same RTL (lane run 33 and top run 24), on commit 892b7bd, was cut off by the
shutdown of the machine it ran on, during the top's sign-off and the flat timing check. Its build and logs were
lost with the machine, so none of its figures stands in this record or in the README.

Run time by stage
-----------------

From ``build/signoff_stages.log`` and the flows' logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - lane synthesis to the clock tree
     - 03:32:13
     - 19 min
   * - lane global routing
     - 03:51
     - 5.7 min, setup +49.8 ps in the flow's view
   * - lane detailed routing (12 threads)
     - 03:56:43
     - 29.2 min, 21.7 GB at its peak, 0 violations after 8 iterations (24,253, 4,337, 3,726, 135, 10, 1, 1, 0)
   * - lane routing ECO, threshold recovery and ECO, final stage
     - 04:25:55
     - 9.7 min, ending at 04:35:38
   * - lane views and delivery
     - 04:35:38
     - 5.5 min
   * - lane sign-off (``-j 6``)
     - 04:41:07
     - 26.5 min, ending at 05:07:37
   * - top synthesis to the clock tree (nice 10)
     - 03:32:13
     - 21 min
   * - top global routing
     - 03:54
     - 9.1 min
   * - top detailed routing (8 threads, nice 10)
     - 04:03:09
     - 57.3 min, 14.3 GB at its peak, 0 violations after 7 iterations (16,267, 2,561, 1,775, 41, 3, 3, 0)
   * - top threshold ECO, cal_clk trim and fill (4 threads)
     - 05:00:26
     - 14.6 min
   * - top final stage
     - 05:15:03
     - 11.8 min
   * - top sign-off (``-j 10``)
     - 05:26:52
     - 51.1 min, ending at 06:18:00; DRC ended last, at 3,060 s
   * - project's checks and delivery
     - 05:27:13
     - 1 h 13 min, ending at 06:40:23; flat timing 35 min of it

Lane run 34
-----------

Lane run 34 repeats lane run 32 from synthesis: global routing ends with setup +49.8 ps, the routing ECO finds
nothing to repair, threshold recovery swaps 4,000 cells to LVT (29.79 to 23.61 % SLVT, setup +60.5 ps) and the
threshold ECO swaps nothing (hold +7.8 ps at FF). The four views that ``make handoff-lane`` wrote are the same
as the committed ones byte for byte, except for the first line, which names the source; the committed views were
left as they are. The lane's sign-off::

    SIGNOFF PASS tical_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

It recorded the same 16 figures in ``runs/signoff.csv`` as lane run 32 (setup +58.6 ps, hold +7.8 ps, 8,767 um2
of cells, 36.46 mW), so the file's lane rows did not change. ``rebuilt`` passed 4 of 4 against the committed
views. The mutant survivors are 99, 100 and 101, as in lane run 32.

Top run 25
----------

The top's flow repeats what the RTL of commit 892b7bd gives on lane run 32's views. The threshold ECO found hold
at -4.9 ps at FF in the flow's routed view and took it to +4.8 ps with six swaps, with setup at +62.7 ps, no pin
over the slew limit and 18.65 % SLVT::

    vt_eco: before: worst setup 62.7 ps (slow), worst hold -4.9 ps (fast), 0 pins over the slew limit, 18.65 % SLVT
    vt_eco: after: worst setup 62.7 ps (slow), worst hold 4.8 ps (fast), 0 pins over the slew limit, 18.65 % SLVT

The cal_clk trim found the sinks at 496.0 to 591.1 ps, a skew of 95.1 ps in the flow's view (top run 23: 82.8
ps). It slowed the cell ``cal_clk_tap_retime`` by two threshold flavors and the delay buffer of SRAM 5 by one,
and took back the swaps on SRAMs 6 and 7, which would have cut their lead under 40 ps. SRAM 7 stays 48.1 ps
ahead of its controller, at 496.0 ps, under the 501.1 ps that the trim aims the SRAMs at::

    cal_clk_trim: after: sinks 496.0 to 591.1 ps, skew 95.1 ps, 47.0 ps without the SRAMs
    cal_clk_trim: wrote 5_2_route.odb, 3 cells swapped

The lane controllers' 64 added flops moved the top's placement, and with it the tree: top run 23's latest sink was
550.7 ps. Which cells set the 591.1 ps was not read.

The top's sign-off::

    SIGNOFF PASS tical_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top run 25 at sign-off, against top run 23 (the top of the closing run on commit 7f5be1b)
   :header-rows: 1

   * - Figure
     - Top run 25
     - Top run 23
   * - setup at SS (output ``corr_data_0`` / inside the top)
     - +62.7 / +65.1 ps
     - +41.6 ps worst
   * - hold at SS / TT / FF
     - +18.4 / +9.4 / +4.8 ps
     - +21.9 / +11.4 / +4.1 ps
   * - pins over the slew limit, worst pin at SS
     - 0, 271.4 ps
     - 0, 273.0 ps
   * - wire length
     - 552,647 um
     - 548,679 um
   * - cell area, placed cells, cells at synthesis
     - 5,115.3 um2, 42,348, 35,792
     - 5,070.5 um2, 41,950, 35,662
   * - IR drop, power
     - 0.88 %, 353.9 mW
     - 0.88 %, 353.7 mW
   * - coverage, lines / branches
     - 99.44 / 99.41 %
     - 99.4 / 99.1 %
   * - mutants, all / control; survivors
     - 96.7 / 95 %; 6 and 95
     - 96.7 / 95 %; 6 and 95
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - DRC
     - none in 370 of 1,848 windows
     - none in 370 of 1,848 windows

The worst hold at every corner is a scan hop inside lane controller 6 (``restart[15]`` to ``job_step[0]`` at TT
and FF, ``passed[7]`` to ``ready[18]`` at SS). ``runs/signoff.csv`` took the top's new figures: cell area,
hold and setup slack, power, cells at synthesis, timed endpoints and wire length. The sign-off notes that the
bench runs took 77 s in all, over the 40 s above which it calls gate-level simulation and mutants slow.

The project's checks
--------------------

Each of them printed PASS. ``make handoff`` and ``make handoff-check-gds`` ran after them:

.. list-table:: The project's checks on lane run 34 and top run 25
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, lane and top
     - pass; lane 8 chains of 957 or 958 flops (7,661), top 8 chains of 8,101 to 8,110 flops (64,854)
   * - reset check
     - pass at both levels
   * - lane: utilization, SLVT share, clocks, hold account
     - 61.44 %; 23.61 % SLVT; rx_clk 182.3 to 203.9 ps, rx_hclk up to 218.3 ps, skew 35.9 ps, S5 flops 193.8 to
       197.2 ps; 1,283 hold buffers, 1.06 % of the cell area, needed 0.04 / 0.12 / 0.27 % at SS / TT / FF; the
       same figures as lane run 32
   * - top: channels, SLVT share, hold account
     - widest channel 8.016 um; 18.65 % SLVT; 843 hold buffers, 1.10 %, needed 0.12 / 0.18 / 0.25 %
   * - cal_clk over both levels at SS
     - 461.3 to 559.5 ps over 4,175 sinks, skew 98.2 ps (100 ps allowed; top run 23: 84.6 ps over 4,111)
   * - lane clocks through the top at SS
     - rx_clk and rx_hclk up to 218.9 ps, skew 35.4 ps in each lane, S5 flops 194.9 to 198.3 ps
   * - flat timing at SS
     - func setup +65.1 ps (cal_clk) and +61.3 ps at the worst ``corr_data`` bit (``corr_data_4[194]``); func
       hold +39.4 ps; shift hold +18.4 ps
   * - flat timing at TT / FF
     - func hold +22.4 / +10.7 ps; shift hold +9.4 / +4.8 ps
   * - delivery
     - ``make handoff`` and ``make handoff-check-gds`` pass; every partition instance is found at its place in
       the top's GDS

State at the end
----------------

Both levels of the current RTL are signed off in one ``make signoff`` from a clean clone: lane run 34 and top
run 25, each in SIGNOFF PASS, with every project check passing on them, so ``signoff/pending`` is empty. The
cal_clk skew over both levels passes with 1.8 ps to spare. No ``--release`` run was made.
