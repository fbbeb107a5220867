Testbench
=========

``signoff run signoff/tical_top.toml --only lock,design,bench`` on the committed RTL and bench passed all twelve
runs (design 14 of 14 items, bench 33 of 33), with these figures from the workload run::

    FIGURE gsps 256.0
    FIGURE latency_cycles 5

The runs took 42 s in all under signoff's measure, over the 40 s that it asks for, and 37.6 to 49 s of wall time
at load averages of 3 to 10. The bench found three disagreements between the RTL and the specification while both
were written. Decision terms entered the statistics one cycle earlier than the specification said, so every
gain and skew frame sum near a frame edge differed (lane 1, sub-ADC 22: G = 672 against 668), and the
specification and model were corrected to the RTL's timing. The datapath was not reset, so ``corr_data`` showed
twice the pins' samples during a lane reset, and S1 now resets. A ring packet sent in the first two cycles after
``ring_rst_n`` rose was lost, and the interface specification now states the three-cycle release of the ring's
reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12

   * - Run
     - What it checks
     - Simulated
   * - workload
     - eight lanes with update passes, every corrected word bit-exact against the scoreboard, throughput, latency,
       register read-back
     - 12 us
   * - offset_loop
     - per-sub-ADC offsets of 1 and 2 LSB settle within one code of the expected value and stay there
     - 14 us
   * - lock_return
     - lock loss in mid-frame and its return, LOCK and STATUS, SRAM rows through the debug read, coefficients
     - 16 us
   * - skew_mean
     - zero skew sum at every commit, a skew driven to its limit with ``skew_sat`` set
     - 26 us
   * - reset_steps
     - a lane reset at 16 points of the step sequence, no partial commit
     - 16 us
   * - update_fast
     - ``UPDATE_FRAMES`` 1 and 2, every step against the model, every sub-ADC stepped
     - 16 us
   * - range_limits
     - hard update passes, samples at 48 LSB never saturate, full scale saturates bit-exact
     - 12 us
   * - reset_alone
     - each reset alone in mid-traffic, status 0x82 in reset, an access in the first cycle after it ends
     - 19 us
   * - reset_min
     - from a random start (``+quiet_start +verilator+rand+reset+2``), every reset released at its 160 ns minimum
       and 1.2 us of traffic with no packet and an idle ring, then 160 ns resets across sum FIFO, cal and ring
       handshake cycles, then all together; the same run is the lane's third
     - 19 us
   * - ring_access
     - back-to-back packets, statuses 0x81 to 0x84, unclaimed hops, read-back of every register
     - 14 us
   * - dec_lag_change
     - an equalizer latency and ``DEC_LAG`` change while running, voided frames, SRAM rows afterwards
     - 14 us
   * - scan_modes
     - shift mode on scan_clk in mid-traffic, then every reset and recovery
     - 6 us

Two planted faults in a copy of the RTL, a frozen skew rotation and a missing 32-word void guard, were caught.

Weaknesses
----------

- ``range_limits`` does not bring every coefficient to its limit (the largest reached are 4, 4 and 5 codes of
  15 and 16). At ``COEF_W`` 5 that needs 15 or more passes, about 40 us, which does not fit the time budget. Only
  ``skew_mean`` reaches a limit.
- The gsps figure counts each lane's samples per cycle of its own rx_clk, scaled to 1.000 ns. Over the
  down-spread clocks of the workload the sum is about 255.4 GS/s.
- Where the ports cannot show the cycle of a race (an entry arriving during a pass, a commit that changes no
  output, an aborted pass), the scoreboard keeps each possible outcome and lets later outputs decide.
- The sum FIFO's never-full property is seen only through the frame and vote counts in the SRAM rows and the
  RTL's own assertion. Only 11 of the 32 skews are read back at each commit check. ``scan_out`` is not checked.
- Coverage has not been run yet.

Mutants
-------

``signoff run signoff/tical_top.toml --only mutants -j 6`` took 1,176 s and caught 25 of the 30 mutants drawn over
all modules (83.3 %, against 85 %), and enough of the 20 drawn in control logic to pass that item. The five
survivors are a tap bit of the slope history stuck at 1, the read-side clear of the sum FIFO stuck at 0, one
frame-close select of a vote count stuck at 0, the skew shadow's lower saturation test stuck at 1, and one
gain-step bit of one correlator stuck at 1. Each needs a sharper check in the bench, and the item stands in
``signoff/pending``. An earlier attempt of the same check stopped inside signoff with a FileNotFoundError on one of
its proof logs, and the next attempt ran through.
