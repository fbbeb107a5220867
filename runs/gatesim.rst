Gate-level simulation and the top's RTL comparison
==================================================

The whole sign-off runs of lane run 16 and top run 8 failed gate-level simulation at both levels, and the top's
``rtl`` check left 29 registers undecided. Four faults lay behind them, three in the testbench and one in a
comparison setting. None was in the logic. The checks below were run again with ``signoff run ... --only`` on the
netlists of those two runs, since the only RTL change adds an input that feeds an assertion alone.

Causes and fixes
----------------

The ring host took the ring as quiet from time 0, although the bench holds ``ring_rst_n`` low from then on.
The ring nodes reset synchronously behind a two-stage ``tical_reset_sync``, so from a random start their frame
bits show for the first two ring_clk cycles, and the host collected those as a packet that nobody had sent. The
host now counts the time from 0 to the first release of the ring's reset as disturbed, as it already did for
later resets. Every top run failed on this from seeds 1 and 2 and from all ones::

    BENCH FAIL ring: packet of cycle -8 cut after 1 bytes
    BENCH FAIL ring: a packet nobody sent came back at cycle 12

The bench set its clocks low in initial blocks. From the all-ones start that is a falling edge at time 0, so
every falling-edge count of the bench (ring host, lane agents, reset requests) ran one cycle ahead. The
landing windows of register accesses moved by a ring cycle, and the scoreboard's commit windows by an rx_clk
cycle. The clocks now start low by declaration::

    BENCH FAIL 13270000: lane 0 WORD_CNT reads 33, the model's counter reads 35 to 37 in cycles 10586 to 10592
    BENCH FAIL lane 6 cycle 5005: corrected word 5001 differs from the model (1 account(s)): first sample
        mismatch sub-ADC 26: x=-47 y=-95 expected -96 (coefficients o=-1 g=1 s=1)

In ``scan_modes`` the chains of the final lane netlist shift through the ring flops, so the ring output carried
scan data for the 30 ring cycles of shift mode. The agents stopped checking ``corr_data`` then, but the ring
host did not. Shift mode now disturbs the ring host like a reset, until the reset that must follow it::

    BENCH FAIL ring: data 0x7f outside a packet at cycle 277
    BENCH FAIL ring: packet of cycle 276 cut after 2 bytes

The lane controller's ``sum_wait`` assertion was gated by the synchronized cal_clk reset. From a random start
that reset and the counter both begin at random levels, so the check read a count that no reset had cleared,
and it failed at the first cal_clk edge. A ``disable iff`` on the synchronized reset fails the same way, as a
small Verilator test showed. The controller now also receives the ``cal_rst_n`` pin, which is low from time 0,
and the assertion is disabled while either is asserted::

    [1000] %Error: tical_lane_ctl.sv:471: Assertion failed in tical_tb.dut.u_lane_ctl_0: 'assert' failed.

The top's ``rtl`` check compared the scan inputs of ``u_lane_0``, which the top's scan segments drive in the
layout and the top's ``scan_in`` drives in the RTL. These 8 differing macro inputs were the differences elsewhere
that kept the 29 undecided ``sram_wdata`` bits from resting on random runs. The random runs did not disagree with
the RTL. With those pins held at 0 in both designs (``[[inserted]]``), every register's next state is proved,
and ``equiv`` passes as well::

    before: 29 of 3251 registers' next states are undecided, with differences elsewhere: u_lane_ctl_0.sram_wdata[41] ...
    before: 8 of 4272 macro inputs differ from the RTL: u_lane_0/scan_in[0] ...
    after:  3251 of 3251 registers' next states proved equal to the RTL
    after:  4272 of 4272 macro inputs proved equal to the RTL

Quiet start
-----------

A run that starts from a random state was added at both levels: ``reset_min`` with ``+quiet_start`` and
``+verilator+rand+reset+2``. Every reset pin is released at its 160 ns minimum from time 0, and the traffic runs
for 1,200 ns with no packet. The ring output must be idle from the fourth ring_clk edge until the first packet,
and the lane agents hold ``corr_data`` to 0 in reset and to the uncalibrated model after it. The top already has
twelve runs, so this run takes the place of its plain ``reset_min``. ``make quiet-start-bad`` builds the bench
with a ring node whose frame bit resets to 1 (``tests/cases/ring_node_frame_in_reset.sv``), which the other runs
do not notice, and that run fails on it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Lane run 16 and top run 8
     - After the fixes
   * - top gatesim
     - 0 of 24 items pass (12 runs, synthesized and final)
     - 24 of 24 items pass from seeds 1 to 3 and all ones
   * - top bench
     - 12 of 12 runs pass, 36.5 s
     - 12 of 12 pass, 37.1 s
   * - top rtl
     - registers undecided, macros fail
     - 6 of 6 items pass
   * - top equiv
     - macros fail
     - 6 of 6 items pass
   * - lane gatesim
     - 0 of 4 items pass (2 runs)
     - 6 of 6 items pass (3 runs) from seeds 1 to 3 and all ones
   * - lane bench
     - 2 of 2 runs pass, 3.4 s
     - 3 of 3 pass, 8.8 s

The commands were ``signoff run signoff/tical_top.toml --only design,bench,gatesim,rtl -j 2``, ``--only equiv``
and ``signoff run signoff/tical_lane.toml --only design,bench,gatesim -j 1``, each with ``--out`` in a build
folder of its own. Each item of the gatesim check covers the synthesized or the final netlist and the four
starts.

Not run: synthesis of either level (the netlists of lane run 16 and top run 8 were used), coverage and mutants
with the changed ``reset_min`` run, and the lane's ``rtl`` and ``equiv`` checks, whose RTL did not change. The
quiet start does not check ``scan_out``, which the final lane netlist drives from a functional flop in the
functional mode.
