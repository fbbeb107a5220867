Flat timing of top run 8 with lane run 16
=========================================

``scripts/flat_timing.py`` times both levels in one sta session: the lane's routed netlist under each of the
eight instances with its own parasitics, the top's routed netlist and parasitics, and the top's constraints of
each mode. It is the project's check of what the partition views leave out. Its first run over top run 8 and
lane run 16 disagreed with the top's own sign-off, which reads the lane through its Liberty views::

    FF shift hold:
      scan_clk          -272.3   -288595.7     1544  u_lane_ctl_5/entry[5]$_DFFE_PP_/D
    SS func setup:
      cal_clk          -4209.3    -29867.0        9  u_lane_ctl_7/entry[2]$_DFFE_PP_/SI
      scan_clk         -4738.0    -37850.3        8  scan_out[1]

Sign-off of top run 8 read -1.8 ps for shift hold at FF, at ``u_lane_ctl_4/passes[0]/SI``, and -4.6 ps for
functional setup at SS. The flat script was wrong. The partition views were not at fault.

Cause
-----

In shift, 1,527 of the 1,544 failing endpoints were D pins of the lane controllers at the top, reached from the
partitions' sum FIFOs and lock synchronizers (worst ``u_lane_5/u_sum_fifo/rd_binary[1]`` to
``u_lane_ctl_5/entry[5]/D``). In shift every flop runs on scan_clk, the partition's flops early through its own
root mux and tree, the lane controllers late on the cal_clk trunk, so these paths miss hold by up to 272 ps. With
scan_en held high, no scan flop captures D. The ASAP7 scan flops carry, beside the setup and hold arcs on D and
SI that depend on SE, one unconditional arc on each, so case analysis on scan_en leaves both inputs timed. The
other 17 endpoints were SI pins: two scan hops in each lane and the top's one.

In func, the failing paths started at ``scan_in`` (5,000 ps input delay on scan_clk, captured on cal_clk at a
first scan flop of the top's segments) and ended at ``scan_out`` (from the retiming flops on cal_clk). The
functional constraints hold scan_clk low at its pin. The flat session reads the constraints before it
propagates the clocks, so the port budgets count from scan_clk's ideal edge, and the held clock still launched
and captured at the ports. Sign-off counts them from a register that the held clock never reaches, which leaves
the ports untimed in that mode.

The views of lane run 16 were written one corner to an OpenROAD session, from the lane's constraints without
``set_driving_cell``, so no port driver is counted into their arcs. Their scan inputs carry checks against rx_clk
only, which shift holds low, so the top's sign-off doesn't time the hops into the partitions in shift. Flat
timing does, and finds no miss there, since each hop leaves a lockup latch that is transparent while scan_clk is
low. The hops below were read at FF in a separate sta session on the same inputs, loaded as the flat script
loads them, with the shift constraints.

.. list-table::
   :header-rows: 1

   * - Scan hop, FF shift, flat
     - Worst hold slack (ps)
     - Worst setup slack (ps)
   * - top segment into ``u_lane_0`` and lane k into lane k+1
     - +5,005.1 (``scan_top_7_lockup_end`` to ``u_lane_0``)
     - +2,823.4 (``scan_top_2_lockup_end`` to ``u_lane_0``)
   * - ``u_lane_7`` into the retiming flops
     - +4,804.4 (``u_lane_7/scan_7_lockup_end``)
     - 

Fix
---

``scripts/mode_cuts.tcl``, which the flat session sources after reading a mode's constraints, cuts every path
from and to a clock whose source pin the mode holds constant (scan_clk in func), and cuts the input of each scan
flop that its held SE deselects (D in shift, SI in func). The scan hops then count in shift only, where they
belong. ``tests/cases/measure_shift_bad.v`` holds one scan hop whose capture flop hangs eight buffers down
scan_clk. ``make flat-timing-bad`` runs it in shift, and the script fails on the SI pin while the D pin of the
same flop is left out::

    scan flop inputs that the held scan enable deselects, not timed: 2
    FAIL SS shift hold: WNS -110.6 ps in scan_clk, TNS -110.6 ps
    cases/flat_shift: fails as it must

Every STA session of the measurement targets now runs on ``measure_threads`` threads (2 by default); the runs
below used one, through the same arguments as ``make flat-timing``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, top run 8 with lane run 16
     - Before
     - After
   * - FF shift hold (ps)
     - -272.3, 1,544 endpoints
     - -7.5, 17 endpoints (two SI pins a lane and ``u_lane_ctl_4/passes[0]/SI``)
   * - FF func hold (ps)
     - -7.5 (SI in each lane), cal_clk -1.8 (SI)
     - +6.4 (ring_clk), no SI pin timed
   * - SS func setup (ps)
     - -4,738.0 (scan_clk), -4,209.3 (cal_clk, SI)
     - -20.0 (rx_clk, 5 endpoints a lane), cal_clk -4.5
   * - SS shift hold (ps)
     - -310.5, 1,454 endpoints
     - +20.6
   * - SS shift setup (ps)
     - +529.6 (path delay)
     - +2,435.7
   * - SS func hold (ps)
     - +20.6 (SI in each lane)
     - +45.9
   * - TT shift hold (ps)
     - -281.7, 1,500 endpoints
     - +4.3
   * - TT func hold (ps)
     - +4.3 (SI in each lane)
     - +26.4
   * - corrected word, SS setup and FF hold (ps)
     - +13.3 and +200.6
     - +13.3 and +200.6

The shift hold misses that remain are those that each level's own sign-off reports: -7.5 ps at FF on the SI of
``u_coef_bank/skew_active[1][66]`` inside every lane (lane run 16) and -1.8 ps on
``u_lane_ctl_4/passes[0]/SI`` at the top (top run 8). The flat session reads them alike, so the views hide no
hold miss at FF. Functional setup now matches the top's sign-off (-4.5 ps at ``u_lane_ctl_6/sram_wdata[60]``)
and the lane's (-20.0 ps at ``u_coef_bank/view_offset[1]``).

Not checked
-----------

The insertion and skew run over both levels was not repeated, since the fix doesn't touch it.
Scan capture is no mode of the project, so no session times it. In a capture cycle on scan_clk, the D paths from
the partitions into the lane controllers would miss hold by up to 272 ps at FF, and those flops would capture
wrong values. The top's sign-off still leaves the scan hops into the partitions untimed in shift, and only this
flat session covers them.

Top run 14 with lane run 21
---------------------------

``make flat-timing`` over top run 14 and lane run 21 (their ``6_final`` netlists and parasitics, 2 threads a
session), after the threshold ECO had closed each level's own setup and hold:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - func setup (ps)
     - +11.4 (``corr_data_1[29]``); cal_clk +32.2 at ``u_lane_ctl_4/sram_wdata[59]``
     - not timed
     - not timed
   * - func hold (ps)
     - +45.9
     - +26.4
     - +9.4
   * - shift setup (ps)
     - +3,564.4
     - not timed
     - not timed
   * - shift hold (ps)
     - +25.0
     - +13.1
     - +2.0

Each corner's session ends in PASS; the make target fails only on its clock part, the cal_clk skew of 131.2 ps
(``cal_clk_skew.rst``). The misses of top run 11 with lane run 17 (rx_clk setup -20.0 ps in every lane, cal_clk setup
-17.5 ps, shift hold -7.5 ps on 17 SI pins) are gone, as in the levels' own runs. Shift hold at FF, +2.0 ps, is the
thinnest margin of the table.

``make flat-timing`` over top run 15 and lane run 22 read the same except SS func setup +11.2 ps (``corr_data_1[29]``)
and SS shift hold +20.2 ps; func hold is +45.9 / +26.4 / +9.4 ps and shift hold +20.2 / +13.1 / +2.0 ps at SS / TT /
FF, and every corner's session ends in PASS. The ``flat_timing`` row is removed from ``signoff/pending``; the target
still fails on the cal_clk skew, 117.7 ps (``cal_clk_skew.rst``).
