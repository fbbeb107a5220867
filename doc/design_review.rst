Hawkmoth-TICAL design review
============================

The architecture plan was checked before design work by working concrete cases through it. Rows R1 to R9 are the
faults found in the first plan, rows C1 to C3 those found in the revised plan, and rows C4 to C6 those found in the
review of the changes to scan order and cal_clk balance. Each row gives the failing case,
its severity, the change made and the run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or decision
     - Covered by
   * - R1
     - The offset sum was taken from the raw sample at S2, which does not move with the offset coefficient. A
       sub-ADC with a +1.5 LSB offset at ``COEF_W`` 6 sees the same sign every pass and walks to the negative rail,
       leaving a 14.5 LSB error.
     - high
     - The offset sum takes the corrected sample at S4.
     - ``+test=offset_loop``
   * - R2
     - Counts and coefficients shared row 4i+3 of an SRAM without a write mask. The clear after a lock return
       either zeroed the coefficients or kept power-up contents, the pass's write-back overwrote arriving counts,
       and a 200 ns clear let seven sums arrive at a four-entry FIFO.
     - high
     - Coefficients live only in the partition and the top sends steps. Only the accumulator writes rows, and a
       restart mask makes the next arrival write instead of add, so no clearing pass exists.
     - ``+test=lock_return``, also on the netlist from random SRAM contents
   * - R3
     - Removing a rounded mean neither zeroed it nor stayed in range. 17 of 32 skews stepping down left a
       committed sum of +15, and a skew at +31 became +32 and wrapped to -32.
     - high
     - Floor of the mean from every skew and one more LSB from the remainder in rotating order, with two guard
       bits, saturation and the ``skew_sat`` status bit.
     - ``+test=skew_mean``, asserting a zero sum after every commit and with a skew at its limit
   * - R4
     - A lane reset during a step sequence (sets 0 to 8 in the shadow bank, 9 to 11 in the FIFO) let the
       controller resume at set 12 and commit a mix of reset and new values.
     - high
     - A commit is taken only when all 32 sets were written since the last commit or reset. The top abandons the
       sequence when ``lock_cal`` falls, and the lane discards entries and reloads its shadow set while its lock
       state is low.
     - ``+test=reset_steps``, with each lane reset at each point of a sequence
   * - R5
     - The corrected-word output spent the partition's clock insertion. At SS, 350 ps of insertion, 97 ps of
       clock-to-output and 47 ps of output buffer reach 511 ps against the 470 ps left by the 500 ps budget, before
       any top wire.
     - high
     - The partition aims at 250 ps of insertion, uses low-threshold cells for S5 and its output buffers, and
       takes its 0.81 ns output budget from the top's.
     - the clock-tree run of ``tical_lane`` (S5 flops at 203.3 to 216.4 ps at SS, lane run 16) and flat timing
       over both levels (``corr_data`` +13.3 ps at SS, top run 8 with lane run 16)
   * - R6
     - With one frame per update the commit reached the lane about 280 words after the pass started, so sub-ADCs
       0 to 7 closed frames under the old coefficients, were stepped twice and then cycled.
     - medium
     - A frame holding a commit, a ``DEC_LAG`` write or an inactive cycle, or starting within 32 words after
       one, is void and dropped by the top.
     - ``+test=update_fast``, comparing every step with the model
   * - R7
     - The 8-bit half-LSB output could not hold the correction range. A +5.3 % gain saturated every code from 61
       up, and a +16 LSB offset every code from 48 up.
     - medium
     - Ranges narrowed to ±6.25 % gain, ±8 LSB offset and ±6.25 % of the sample period for skew, so samples
       within ±48 LSB never saturate.
     - ``+test=range_limits``, with samples at 48 LSB and full scale after hard update passes. The run reaches 4,
       4 and 5 codes of the 15 and 16 at the limits, not the limits themselves, which need about 40 us of
       passes at ``COEF_W`` 5. Only ``+test=skew_mean`` drives a coefficient to its limit.
   * - R8
     - A reset of one side of a crossing could read a stale entry. ``cal_rst_n`` cleared the step FIFO's write
       pointer while slot 0 held the previous commit, and the rx side read it and applied it again.
     - medium
     - Both sides hold while either is in reset, pointers clear only when both are held, and a side leaves reset
       only after the echo of its own reset has ended. The minimum reset length includes that round trip.
     - ``+test=reset_alone`` and ``+test=reset_min``
   * - R9
     - The sum FIFO could fill during the 160-cycle clear after a lock return, with no defined outcome.
     - medium
     - The clearing pass is gone (R2), the accumulator pops every entry within 24 cal_clk cycles, and an
       assertion checks that the sum FIFO is never full in func mode.
     - ``+test=lock_return`` with the assertion on
   * - C1
     - Commits void the frames that the next update needs. With ``UPDATE_FRAMES`` at 1 or 2, some sub-ADCs never
       collect a valid frame between commits, and the lane stops updating for good.
     - high
     - A pass starts only when every sub-ADC has accumulated ``UPDATE_FRAMES`` valid frames since its restart.
       The epoch bit and the passed mask drop frames taken under old coefficients.
     - ``+test=update_fast``
   * - C2
     - The top's IR-drop budget left out the partitions' current, which all flows through the top grid.
     - medium
     - The top's IR analysis loads each ``tical_lane`` at its M6 pins with the partition power measured in the
       sustained workload, and the top grid is sized for it. The 1.0 % and 2.0 % split stands.
     - the top's ``ir`` check. Top run 8's whole sign-off run loaded each ``tical_lane`` with 0.0 W, since only
       the SRAMs had a power entry. Each partition is now loaded with lane run 16's 37.3 mW. On top run 8
       (``--only ir``) VDD drops 0.88 % with the load (0.85 % without), and VSS stays at 0.996 % (6.97 mV at a
       clock buffer of the top registers). The entry was lost from the configuration in a merge, so top run 11,
       the closing run of release 1.0, loaded the partitions with 0.0 W again. With the entry back (lane run
       17's 37.3 mW), ``--only ir,power`` on top run 11 reads 0.87 % on VSS and 0.88 % on VDD
   * - C3
     - The ring had no defined outcome for an access to a busy node or to a domain in reset.
     - medium
     - A 12-byte packet with seven wait slots, a read-data byte and a status byte. Busy, reset, no-such-register
       and timeout return an error status. The first three change nothing. A timeout cannot occur at the
       specified clocks, and its access stays outstanding until the target clock runs or its domain is reset.
     - ``+test=ring_access``
   * - C4
     - With the top's segment last in each chain, ``scan_out`` is driven by the segment's lockup latch, which
       opens on scan_clk's falling edge and changes the port about 6 ns after the rising edge, against the 5 ns
       output budget.
     - high
     - One rising-edge retiming flop per chain after the latch (D tied high, so ``scan_out`` stays 0 in
       ``func``), and the stitching check looks at the latch.
     - Top run 25, routed, with lane run 34: ``scripts/scan_shift.py`` passes the eight chains of 8,101 to 8,110
       flops; sign-off's ``slack``, which times the shift mode at SS, TT and FF with ``scan_out``'s 5 ns budget,
       passes (shift hold +18.4 / +9.4 / +4.8 ps at SS / TT / FF); flat shift hold over both levels +18.4 / +9.4 /
       +4.8 ps (``scripts/flat_timing.py``).
   * - C5
     - A partition's cal_clk pin led by the lane clocks' 250 ps insertion puts its sinks 165 to 200 ps early,
       since the partition's own cal_clk insertion is about 75 ps (83 sinks), and the strip's sinks then past
       595 ps.
     - high
     - Each partition pin hangs directly on its column's tap, and the strip's local trees are balanced to the
       tap plus the 75.9 ps read from the partition's slow Liberty view.
     - ``scripts/clock_insertion.py`` flat over routed top run 25 with lane run 34: insertion 461.3 to 559.5 ps
       at SS over 4,175 sinks, within 595 ps; skew 98.2 ps, within 100 ps.
   * - C6
     - If the balance moves the controllers' flops later, an SRAM clocked more than about 170 ps ahead of them
       loses the hold of its read data at SS (218 ps clock-to-output, typical view only), and one clocked less
       than about 40 ps ahead loses its input hold at FF.
     - medium
     - Each SRAM is held about 45 ps ahead of its controller's earliest flop, within the 40 to 170 ps window,
       and a delay stage that takes it under 40 ps is dropped.
     - Top run 25, routed: sign-off's ``slack`` meets hold at every SRAM input pin at FF (the top's worst hold
       +4.8 ps at FF) and setup on the read data at SS (the top's worst setup +62.7 ps). In the flow's view the
       SRAMs lead their controllers' earliest flops by 48.1 to 62.9 ps at SS (the cal_clk trim's last report);
       the leads were not read over both levels. The read-data hold rests on the typical-only
       SRAM view and is an estimate.

The 595 ps cal_clk insertion across the die was first measured at the clock-tree run of the top and then through
the hierarchy on top run 8 (389.1 to 579.4 ps) and top run 9 (475.1 to 571.6 ps at the tree).
