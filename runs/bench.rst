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
     - lock loss in mid-frame and its return, LOCK and STATUS, SRAM rows through the debug read, coefficients,
       an accumulation granted as the lock falls, a lock return that voids one frame by two cycles
     - 45 us
   * - skew_mean
     - zero skew sum at every commit, a skew driven to its limit with ``skew_sat`` set
     - 26 us
   * - reset_steps
     - a lane reset at 16 points of the step sequence, no partial commit, a lock loss at a commit's apply cycle
     - 23 us
   * - update_fast
     - ``UPDATE_FRAMES`` 1 and 2, every step against the model, every sub-ADC stepped, ``UPDATE_FRAMES`` raised
       with every ready bit set, and raised again with no entry reaching any controller
     - 69 us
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
   * - lane_registers
     - lane 0 only: ``COEF_SEL`` kept across ``DEC_LAG`` and ``CTRL`` writes, ``DEC_LAG`` kept across reads, view
       selects in mid-frame voiding nothing, SRAM rows afterwards
     - 12 us
   * - bank_limits
     - lane 0 only, at ``DEC_LAG`` 21: gains past half range both ways, two skews through the lower half without
       ``skew_sat``, a skew common to every sub-ADC, lock lost late in three passes with the shadow read back, a
       lane reset with offsets set
     - 48 us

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

The lane's own check runs the workload, scan_modes, lane_registers and bank_limits. The last two run only there,
because the top's bench already has twelve runs. Every mutant of the lane's check sits in ``u_lane_0``, so both
work on lane 0 alone. The lane's sign-off run 16 caught 23 of 30 mutants and 12 of 20 in control logic. With the two
runs, ``signoff run signoff/tical_lane.toml --only lock,design,bench,mutants -j 3`` caught all 30 and 17 of 20,
in 404 s. The four runs took 16.1 s under signoff's measure.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14

   * - Mutant
     - Change
     - Caught by
   * - 1
     - bit 0 of ``skew_active[13]`` stuck at 0 in the register view
     - bank_limits
   * - 7
     - ``dec_lag_write`` decodes every writable address but ``DEC_LAG``
     - lane_registers
   * - 9
     - slope history entry 21, bit 62 stuck at 1
     - bank_limits
   * - 17, 107
     - ``offset_active[8]`` and ``offset_active[22]`` lose their reset
     - bank_limits
   * - 18, 20
     - top Booth digit of the gain in FIR 31 and FIR 5 decoded wrongly for codes 8 to 15 and -16 to -9
     - bank_limits
   * - 23
     - the lower saturation test of ``skew_sat`` at -8 instead of -16, for sub-ADC 19
     - bank_limits
   * - 93
     - ``DEC_LAG`` loaded while its address stands without a write strobe, and not by the write
     - lane_registers
   * - 95
     - ``view_index`` loaded by every register write
     - lane_registers
   * - 98
     - ``skew_shadow[22]`` not reloaded from the active bank while unlocked
     - bank_limits
   * - 109
     - ``skew_shadow[9]`` not loaded with its centred value at a commit
     - bank_limits

Three control mutants survive. Mutant 100 keeps ``apply_stage`` past a lock loss for one cycle, which nothing
reads while the lock counter needs 32 cycles to return. Mutant 99 commits ``gain_active[16]`` when the lock falls in
exactly the cycle in which ``apply_stage`` rises. No run aims at that cycle. Mutant 101 leaves
``offset_shadow[29]`` unreloaded while unlocked. The same change made by hand in a scratch copy of the RTL was
caught by bank_limits at a lock loss, but the drawn mutant was not, and the difference was not found.

The top's mutants were not rerun, as none of its twelve runs changed.
``signoff run signoff/tical_top.toml --only lock,design,bench -j 3`` still passes all twelve (bench 33 of 33
items), in 40 s under signoff's measure.


Mutants after commit 7f5be1b
----------------------------

The three RTL changes of commit 7f5be1b changed the top's drawn mutants. ``signoff run signoff/tical_top.toml
--only lock,design,bench,coverage,mutants`` gave:

.. list-table::
   :header-rows: 1

   * - Commit
     - All
     - Control
     - Survivors
   * - f64ef0e (the three new phases, update_frames_raised on lanes 0, 3 and 6)
     - 28 of 30
     - 17 of 20
     - 6, 29, 95, 100, 105
   * - f9d549e (update_frames_raised on all eight lanes)
     - 28 of 30
     - 17 of 20
     - 6, 29, 95, 100, 105
   * - 2045ac2 (one sub-ADC of each lane held three frames behind)
     - 29 of 30 (96.7 %)
     - 17 of 20 (85 %)
     - 6, 95, 100, 105

Mutant 29 inverts bit 18 of lane controller 5's ready mask wherever another sub-ADC's entry ends
(``ready[entry_index] <= ready_new``), so that the bit toggles. While every sub-ADC gathers frames at the same rate
that moves a pass start by a frame at most, which no run checked. The update_frames_raised phase now voids frames
of one sub-ADC of each lane by DEC_LAG writes of the lane's own value, which the specification counts as void
events, so that it lags three frames behind, and fails a lane that commits before that sub-ADC holds the raised
count. The same change made by hand in a scratch copy of the RTL, in lane controller 5 alone, failed update_fast on
the corrected words of lane 5. On the RTL of commit f8929c4 update_fast, ring_access and lock_return fail inside
their new phases.

Mutant 6 is the read-side clear of the sum FIFO stuck at 0, as in the first draw above. Mutants 95, 100 and 105
invert or hold a bit of a lane's lock counter (``lock_count``, in ``rtl/tical_lane.sv`` and as the coefficient
bank reads it). Why no run catches them was not looked into, and they stand as misses of the bench.

Mutants after commit 87adb87
----------------------------

Mutant 100 inverts bit 1 of the lock counter's next value, so the lock state rises 30 cycles after ``cdr_lock``
instead of 32 and a frame whose guard opens in the last two low cycles still counts. The lock_loss_granted phase
of lock_return now raises ``cdr_lock`` on every lane in the cycle in which sub-ADC 7 closes, which voids sub-ADC
9's next frame by two cycles, and reads row 39 of each lane after the lanes are reset. The change made by hand in
lane 4 of a scratch copy of the RTL failed with::

    BENCH FAIL 43360000: lane 4 sram row 39 (sub-ADC 9, frames and votes) byte 5 reads 0x03, model 0x02

Mutant 105 lets the skew bank take a commit while the lock state is low. That shows only when the lock state falls
at the edge that raises the bank's apply stage. The new commit_lock_loss phase of reset_steps drives half the skews
of every lane each way, so that a pass changes all 32, stops each lane's rx_clk as its next pass starts, lets the
bank take one step entry per burst of edges, and drops ``cdr_lock`` after the 33rd edge of the last burst. A skew
applied alone then shows in the corrected words. The change made by hand, on every lane and on each lane alone,
failed reset_steps on the corrected words. Both hand changes passed on the bench before these phases, and the
real RTL passes the new bench.

Mutants 6 and 95 stay, and no test can catch either at the top's ports:

- Mutant 95 inverts bit 4 of the lock counter wherever it is read. Its only readers are the counter's own
  increment and hold, so the counter runs 16, 1, 18, 3 and so on, still reaches 32 in the 32nd cycle, and only bit
  4 moves while it holds. Every clear loads 0 in both versions. Enumerating both counters together from reset over
  the clear input gave 34 reachable state pairs with the lock state equal in each (a scratch script, not kept).
- Mutant 6 leaves the sum FIFO's read-side Gray pointer uncleared. After a reset whose read count was not a
  multiple of 8 the lane shows up to eight empty entries on ``sum_valid``, which breaks the interface
  specification's meaning of that pin. Both resets that clear the pointer also hold the lock state and
  ``lock_cal`` low, so every entry read then has its valid bit clear and the top drops it, and no valid frame
  closes for about 1,088 cycles after the reset. It shows only at the partition's pins, which the top's bench does
  not watch.

A bench fault was mended with these phases. After a mismatch the bench kept checking against the closest account,
which could still be waiting on an aborted pass and was then dropped, so that the run ended in a null-pointer
error instead of a bench failure.

``signoff run signoff/tical_top.toml --only lock,design,bench,coverage,mutants -j 2`` on the bench of commit
87adb87, and the same run of the lane without mutants, gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage (lines / branches)
     - Mutants, all
     - Mutants, control
     - Survivors
   * - top
     - 12 runs pass (bench 33 of 33), 89 s
     - 99.43 / 99.10 %
     - 29 of 30 (96.7 %), 1 shown equivalent by the check
     - 19 of 20 (95 %), 2 shown equivalent by the check
     - 6, 95
   * - lane
     - 6 runs pass (bench 13 of 13), 41 s
     - 98.84 / 98.40 %
     - not run
     - not run
     - not run

The runs took 89 s in all, over the 40 s that the check asks for, with a detailed routing run beside them; the
check notes it and passes. lock_return now simulates 45.3 us and reset_steps 22.8 us.

The raise with no entry after it (commit 892b7bd)
------------------------------------------------

The lane controller of commit 892b7bd clears every ready bit when a write raises max(UPDATE_FRAMES, 1). The
update_frames_raised_idle phase of update_fast tests it. It resets the top, waits until every ready bit is set at
UPDATE_FRAMES 1, then writes CTRL.enable 0 to lanes 0 to 6, so that their frames are void, and stops lane 7's
rx_clk. After 1.5 us it raises UPDATE_FRAMES to 8 and sets the top's CTRL.enable. It then checks that:

- no lane commits and PASSES stays as the model has it for 3 us;
- lane 7 does not commit in the 1.5 us after its clock runs again. The phase first checks that one of lane 7's
  sub-ADCs is at least two frames short of the raised count.

Once the lanes' statistics run again, every lane must pass. The raise from 1 to 8 sets bit 3 alone. The bench
model and ``model/tical_model.py`` clear the ready bits at the raise too, and ``tests/test_model.py`` has a case
for it. That case fails on the model before the change.

Builds of the bench with the update_fast run alone (Verilator, seed 1; the same commands as signoff's bench):

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - commit 892b7bd
     - BENCH PASS, 68.8 us simulated
   * - lane controller of the commit before 892b7bd
     - BENCH FAIL at 46.3 us, inside the phase: the corrected words of lanes 0 to 6 show a commit that the model
       does not expect
   * - 892b7bd, with lane controller 7 alone of the commit before (a scratch copy; phase raising to 6)
     - BENCH FAIL at 60.1 us: lane 7's corrected words show a commit once its clock runs again

With the phase raising to 6, the top's mutants check left mutant 26 alive. Mutant 26 holds bit 3 of the raise
comparison at 0 in lane controller 2. The phase now raises to 8.
``signoff run signoff/tical_top.toml --only lock,design,bench,coverage,mutants -j 3`` on commit 78df9c7 gave:

- bench: 12 runs, 33 of 33 items passed. The runs took 95 s in all under signoff's measure, with both levels'
  detailed routing running beside them.
- coverage: lines 99.44 % and branches 99.41 %.
- mutants: 29 of 30 (96.7 %) and control 19 of 20 (95 %). The survivors are 6 and 95, the same as above.

The lane's runs do not include update_fast.

The bench model takes a register write into its account when the bench sends it, not when it lands. An entry
accepted in the few ring cycles between the two is compared with the new count by the model. The controller
compares it with the old count and then clears the bit at the raise. The two disagree only when that entry brings
F to the raised count. No run aims at that window.

