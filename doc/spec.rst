Hawkmoth-TICAL specification
============================

Hawkmoth-TICAL calibrates the offset, gain and sampling skew of the 32 time-interleaved sub-ADCs in each of the
eight lanes of a 64 GT/s PAM4 ADC receiver, in the background, while data flows. Each lane corrects one word of 32
samples per rx_clk cycle with one three-tap FIR per sub-ADC, which gives 32 GS/s per lane and 256 GS/s per block at
the 1.0 GHz word clock. Each lane also correlates the decisions and error signs that the equalizer returns with its
own samples and slopes. The top accumulates these statistics in one SRAM per lane and sends coefficient steps back,
holding the mean of each lane's 32 skew corrections at exactly zero because common phase belongs to the CDR. The
block is built in ASAP7 in two levels. Ports, registers and entry formats are given in the Interface specification.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Level
     - Module
     - Instances
     - Units
   * - Partition
     - ``tical_lane``
     - ``u_lane_0`` to ``u_lane_7``
     - ``tical_fir`` (one per sub-ADC), ``tical_coef_bank``, ``tical_dec_unpack``, ``tical_slope_history``,
       ``tical_corr`` (one per sub-ADC), ``tical_frame_ctl``, two ``tical_async_fifo`` crossings,
       ``tical_lane_regs``, ``tical_ring_node``
   * - Top
     - ``tical_top``
     - 1
     - eight ``tical_lane_ctl`` with their ``tical_sram_128x64``, ``tical_top_regs``, ``tical_ring_node``,
       synchronizers and clock muxes

The partition is hardened once and placed eight times in R0, so one abstract serves every lane. SRAMs, clock gates,
clock muxes and synchronizers are instantiated only through the wrappers ``tical_sram_128x64``,
``tical_clock_gate``, ``tical_clock_mux``, ``tical_sync`` and ``tical_reset_sync``. The package ``tical_pkg``
holds the shared constants: ``N_SUB`` (32), ``COEF_W``, the frame sum widths, the entry widths and
``DEC_LAG_OFFSET``.

.. list-table:: Planned size
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Cells at synthesis
     - Cell ceiling in sign-off
     - Basis
   * - Partition
     - about 64,000
     - 52,000
     - 63,768 in lane run 10 at ``COEF_W`` 5
   * - Top
     - about 37,000
     - 28,000
     - 37,101 in top run 8, with about 5,400 port buffers added in the floorplan

The first estimates were 26,000 cells a partition and 14,000 at the top. The planned size is the measured one, since
the excess comes from units whose widths the function fixes (32 FIR columns, 32 correlators, both coefficient banks
with exact mean removal, the 2,048-bit slope history, one output inverter on every scan flop and eight lane
controllers with 64-bit read-modify-write adders). Nothing is padded or cut. Sign-off's size check allows 1.5 times
the ceiling, and both levels pass it. The account by unit is in the run record on size and coefficient width.

Samples and coefficients
------------------------

An input sample x is a 7-bit two's complement code (-64 to 63). A corrected sample y is 8-bit two's complement in
half-LSB units (-128 to 127), so an uncorrected sample leaves as 2x. Sub-ADC i occupies ``adc_data[7i+6:7i]`` and
``corr_data[8i+7:8i]``.

Each sub-ADC has three coefficients of C = ``COEF_W`` bits (5 in ``tical_pkg``, accepted 5 to 8), each two's
complement from -2^(C-1) to 2^(C-1)-1. C sets the resolution and never the range.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 20 20

   * - Coefficient
     - Symbol
     - Value
     - Full range
     - LSB at C = 5
   * - gain
     - cg
     - g = cg / 2^(C+3)
     - ±6.25 %
     - 0.39 %
   * - offset
     - co
     - o = co · 2^(4-C) LSB
     - ±8 LSB
     - 0.5 LSB
   * - skew
     - cs
     - s = cs / 2^(C+3) of the 31.25 ps sample period
     - ±6.25 % (±1.95 ps)
     - 122 fs

Correction
----------

The FIR of sub-ADC i computes, in half-LSB units::

    y_i = sat8(round(2 · ((1 + g_i) · x_i + o_i + s_i · (x_(i+1) - x_(i-1)) / 2)))

Its exact integer form, with dx = x_(i+1) - x_(i-1) (-127 to 127, 8 bits), is::

    T = x · 2^(C+4) + 2 · cg · x + co · 2^8 + cs · dx
    y = sat8((T + 2^(C+2)) >>> (C+3))

The shift is arithmetic, so the rounding is half up, toward plus infinity, and sat8 clamps to -128..127. T and
the rounding constant fit in C + 12 bits. Any arrangement that gives the same y for every input is allowed, for
example adding the unit-gain term 2x after taking the floor of the other terms.

The neighbour x_(i-1) of sub-ADC 0 is sub-ADC 31 of the previous word, and x_(i+1) of sub-ADC 31 is sub-ADC 0 of
the next word. A word is corrected with the active coefficient bank as it stands in the cycle in which the word is
in S2.

With every coefficient at a limit and any neighbours, a sample within ±48 LSB corrects to at most 62.95 LSB before
rounding (\|y\| ≤ 126), so such samples never saturate. Larger samples can saturate, and the receiver's gain control
is expected to keep samples inside ±48 LSB.

Pipeline and latency
--------------------

Word n is the word that S1 holds in rx_clk cycle n, that is, the value of ``adc_data`` captured by the rising edge
that begins cycle n.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Stage
     - Holds word n in
     - Register
     - Work before it
   * - S1
     - cycle n
     - input word, flops at the south edge
     - port buffer
   * - S2
     - cycle n+1
     - aligned word and sub-ADC 31 of the previous word
     - none, so that S1 holds the next word
   * - S3
     - cycle n+2
     - sum and carry rows of T
     - slope, Booth recoding, carry-save tree of every term of T
   * - S4
     - cycle n+3
     - corrected samples
     - carry-propagate add, round, saturate
   * - S5
     - cycle n+4
     - corrected word, flops at the north edge, driving ``corr_data``
     - none, the word travels 130 um north

The latency counts rx_clk rising edges from the one that captures a word at the ADC pins to the one that launches
its corrected word, both included, and is 5. The requirement allows 6, and the sixth is held in reserve for timing
closure.

Cycle 0 is the first cycle in which the lane's synchronized rx_clk reset is released. S1 still holds its reset
value of 0 during cycle 0, so the first word captured after a reset is word 1. The later stages have no reset of
their own and are flushed with zeros from S1 during the reset, so ``corr_data`` is 0 until word 1 reaches it in
cycle 5.

Decisions
---------

The equalizer returns on rx_hclk the decisions and error signs of two consecutive words per rx_hclk cycle. In
``dec_data`` bits 95 to 0 carry the earlier word and bits 191 to 96 the later one. Sample i of a word uses bits
3i+1 to 3i for its level code (0 to 3 for -3, -1, +1 and +3) and bit 3i+2 for its error sign (1 when the sample lies
above its level, sgn(e) = +1, and 0 for sgn(e) = -1).

rx_hclk rising edges coincide with every other rx_clk rising edge. The lane learns their phase by sampling an
rx_hclk toggle register on rx_clk, so either phase works. The phase is known well within the 32 cycles for which
the lock state stays low after a reset. The rx_hclk capture register is copied into an rx_clk register one edge
later, the earlier word first. A pair captured by the rx_hclk edge that begins cycle k therefore enters the
statistics as the earlier word in cycle k+1 and as the later word in cycle k+2.

The slope of word n at sub-ADC i is the sign of x_(i+1) - x_(i-1) at S2, with the neighbours of the FIR, kept as
two bits (non-zero, negative). It is shifted into the 32-entry ``tical_slope_history`` at the edge that ends S2,
so the newest entry in cycle t holds word t - 2 and the oldest holds word t - 33. In cycle t the correlators read
the slope of word::

    t - 1 - dec_lag - DEC_LAG_OFFSET

where dec_lag is the value of the lane register ``DEC_LAG`` in cycle t (0 to 31) and ``DEC_LAG_OFFSET`` is 1, a
constant of ``tical_pkg``. The entry read is number dec_lag + ``DEC_LAG_OFFSET`` - 1, counting the newest as 0.

Let A be the number of rx_clk periods from the edge that captures word n at ``adc_data`` to the rx_hclk edge that
captures the decisions of word n as the earlier word. That edge begins cycle n + A, and the decisions enter in
cycle n + A + 1, so they meet the slope of their own word when::

    dec_lag = A - DEC_LAG_OFFSET

``DEC_LAG_OFFSET`` is the smallest A that the pipeline supports, because the slope of word n reaches the history
only in cycle n + 2. A must therefore lie between 1 and 32.

Statistics
----------

In every cycle t in which the lane is active, the correlator of sub-ADC i adds one term to each of four sums. The
lane is active while its lock state (see Lock) is high, the lane's ``CTRL.enable`` is set and it is out of reset.
Nothing is added in other cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 44 14 20

   * - Sum
     - Term in cycle t
     - Width
     - Range over a frame
   * - O_i, offset
     - y_i of word t-3 (the S4 sample)
     - 18, signed
     - -131,072 to 130,048
   * - G_i, gain
     - sgn(e_i) · d_i of the decision word of cycle t
     - 13, signed
     - -3,072 to 3,072
   * - K_i, skew
     - sgn(e_i) · sgn(slope_i), +1 when the error sign and the slope agree, where the slope read in cycle t is
       not zero
     - 12, signed
     - -1,024 to 1,024
   * - N_i, votes
     - 1 where the slope read in cycle t is not zero
     - 11, unsigned
     - 0 to 1,024

A frame holds exactly 1,024 terms, which sets each width. The offset sum reaches 1,024 · (-128) = -2^17, which
needs 18 bits. The gain sum reaches ±3 · 1,024, which is beyond the ±2,048 of 12 bits. The skew sum reaches +1,024,
one above the 11-bit maximum, and the vote count reaches 1,024. No sum can overflow within a frame. The offset sum
takes the corrected sample, so the offset loop sees its own correction.

Lock
----

The lane keeps its own lock state on rx_clk. A counter advances in every cycle in which ``cdr_lock``, seen through a
two-stage ``tical_sync``, is high and ``cal_rst_n``, seen through the lane's own ``tical_reset_sync`` on rx_clk, is
released, and it stops at 32. Any other cycle clears the counter, and so does the lane's reset. The lock state is
high in the cycles in which the counter stands at 32. A loss of lock that the synchronizer sees, however short,
therefore holds the lock state low for at least 32 cycles, and so does every ``cal_rst_n``. ``lock_cal`` is the
lock state passed through a two-stage ``tical_sync`` on cal_clk and held low during ``cal_rst_n``. At 800 MHz
that synchronizer cannot miss a low state of 32 ns, so every loss of lock and every reset of either side reaches
the top. ``STATUS.lock`` reads the lock state.

The lock state exists to keep the lane and the top in step. Without it a ``cal_rst_n`` alone, or a glitch of
``cdr_lock`` too short for ``lock_cal`` to show, could leave the lane's epoch different from the top's expected
epoch, and every later entry would then be dropped.

Frames
------

A 10-bit word counter wc is 0 in cycle 0, advances by one in every cycle and wraps at 1,024. Sub-ADC i closes its
frame in the cycle in which wc = 32i + 31. In that cycle its four sums, as they stood before the cycle's term, are
pushed into the sum FIFO with its index, a valid bit and an epoch bit, and the sums restart with the cycle's term.
A frame is therefore 1,024 consecutive cycles, and one entry leaves every 32 cycles, from sub-ADC 0 to 31 in turn.
Entries are pushed whether the lane is active or not. An entry that meets the sum FIFO's write side held in reset
is lost.

Three kinds of cycle are void events:

- a commit cycle, the first cycle in which the active bank holds a new commit (the cycle whose S2 word first uses
  it)
- the first cycle with a newly written ``DEC_LAG``, which is the cycle after the write, whether or not the value
  changed
- every cycle in which the lane is not active, and every cycle before cycle 0

A frame is void when a void event falls in one of its 1,024 cycles or in one of the 32 cycles before its first
cycle, and its entry then carries valid = 0. The first frame of every sub-ADC after a reset is void.

The 32-cycle guard covers the S2 to S4 delay of the offset sum and the return of the decisions. The last word
corrected before a commit is word m - 2 for a commit cycle m, and with A ≤ 32 its decisions enter by cycle m + 31.
A valid frame starts in cycle m + 33 or later.

The lane's epoch bit toggles in every commit cycle. It is 0 after the lane's reset and in every cycle in which the
lock state is low. An entry carries the epoch of the last cycle of its frame, which is the cycle before its push.
A commit cycle that is also a push cycle therefore leaves the pushed entry with the old epoch, and valid, because
the commit lies outside it.

Sum and step entries
--------------------

A sum entry (``SUM_W`` = 61 bits) carries the four sums of one frame, the sub-ADC index, valid (the frame is not
void) and the epoch. A step entry (``STEP_W`` = 12 bits) carries a sub-ADC index and a step of -1, 0 or +1 for each
of its three coefficients, or a commit marker that carries nothing else. The bit positions and step codes are given
in the Interface specification, section Entry formats.

Coefficient bank
----------------

``tical_coef_bank`` holds an active and a shadow set of coefficients per sub-ADC, all 0 after the lane's reset,
and a 32-bit written mask. It pops at most one entry of the step FIFO per rx_clk cycle. While the lock state is
high it handles one entry at a time, and a step entry occupies it for three cycles.

A step entry adds each of its steps to the shadow coefficient, saturating at the range, and sets the written bit of
its index. A commit entry is taken only when every written bit is set. Otherwise it is ignored and
``STATUS.commit_rejected`` is set. A commit that is taken proceeds as follows:

1. S is the sum of the 32 shadow skew coefficients, exact in C + 5 bits.
2. q = floor(S / 32) (S shifted right arithmetically by 5) and r = S mod 32 (the five low bits of S, 0 to 31).
3. Every shadow skew becomes cs_j - q - [j in R], where R is the r sub-ADCs rot, rot+1, ..., rot+r-1 (mod 32).
   Each difference needs C + 1 bits, is computed with two guard bits and is then saturated to the range.
4. rot becomes (rot + r) mod 32. It is 0 after the lane's reset.
5. At one rx_clk edge, the new sets are written into both the shadow and the active bank, the written mask clears,
   the epoch toggles, ``COMMITS`` advances and ``STATUS.skew_sat`` is set if any coefficient saturated in step 3
   and cleared otherwise.

Gain and offset pass from shadow to active unchanged. The 32 active skews then sum to S - 32q - r = 0 at every word,
unless ``skew_sat`` is set, and the next commit removes what saturation left. For example, when 17 of 32 zero skews
step down, S = -17, q = -1 and r = 15. Every skew rises by one and the 15 sub-ADCs from rot lose one again, which
leaves the sum at 0.

The sum S is built serially, one shadow skew per cycle. A commit entry popped in cycle p that is taken makes cycle
p + 37 its commit cycle, and the bank pops nothing in between. A rejected commit occupies the bank for two cycles.
Nothing outside the bank depends on this latency, since the top learns of a commit only through the epoch of later
entries.

While the lock state is low the bank pops and discards every entry, copies the active set into the shadow set and
clears the written mask, so a step sequence abandoned by the top is never committed in part. A commit in progress
when the lock state falls is abandoned, and no bank changes. The top stops pushing within 6 ns of the lock state
falling (one rx_clk period into the synchronizer, three cal_clk periods through it, one cal_clk period to react).
An entry it pushed before then reaches the bank and is discarded within a further 7 ns (three rx_clk periods for
the pointer and one pop for each of the four slots). Both together stay well inside the 32 cycles for which the
lock state is held low.

Lane controller
---------------

``tical_lane_ctl`` owns its lane's ``tical_sram_128x64``, a single-port 128 x 64 macro without a write mask whose
read data is valid the cycle after the read. Every row is written by the accumulator alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Row
     - Content for sub-ADC i
   * - 4i
     - offset sum, 64-bit two's complement
   * - 4i+1
     - gain sum, 64-bit two's complement
   * - 4i+2
     - skew sum, 64-bit two's complement
   * - 4i+3
     - frame count F in bits 63 to 40, vote count N in bits 39 to 0, both unsigned

The controller keeps three 32-bit masks (restart, ready and passed), an expected epoch and the position of a
running pass.

Accumulation
~~~~~~~~~~~~

An arriving sum entry is accepted only when ``lock_cal`` is high, its valid bit is set, its epoch equals the
expected epoch and the passed bit of its index is clear. Any other entry is popped and dropped. An accepted entry
for sub-ADC i is written into its four rows when restart[i] is set (F = 1, N from the entry), which clears
restart[i]. Otherwise it is added by read, add and write (sums modulo 2^64, F plus one modulo 2^24, N plus the
entry's count modulo 2^40). After either, ready[i] is set when F ≥ max(``UPDATE_FRAMES``, 1) and cleared otherwise. A write
that raises max(``UPDATE_FRAMES``, 1) clears every ready bit one cal_clk cycle after it lands, and an accumulation
granted before such a write compares F with the raised value, so each sub-ADC qualifies again at its next accepted
entry. Every restart bit is set after ``cal_rst_n`` and whenever ``lock_cal`` is low, so no clearing pass exists
and the SRAM's contents after power-up never matter.

In func mode the controller pops every entry within 24 cal_clk cycles of its arrival at the head of the sum FIFO.
Entries arrive at most once per 32 rx_clk cycles (32 ns). A slot is therefore held for at most 3.75 ns of pointer
synchronization, 30 ns to the pop and 3 ns for the pop to be seen at the write side, so at most two of the four
slots are ever in use and the FIFO is never full. An assertion checks this.

Update pass
~~~~~~~~~~~

A pass starts when the top's ``CTRL.enable`` is set, ``lock_cal`` is high, every ready bit is set and no pass is
running. It visits sub-ADCs 0 to 31 in order. A visit reads the four rows of its sub-ADC, sets restart[i] and
passed[i], clears ready[i] and pushes one step entry, waiting for ``coef_ready`` if needed. Each coefficient steps
by one LSB against the sign of its statistic when the statistic exceeds its deadband, and by 0 otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Coefficient
     - Statistic
     - Step when
     - Register, reset value
   * - offset
     - offset sum O (row 4i)
     - \|O\| > F << DB_OFFSET
     - ``DB_OFFSET``, 8
   * - gain
     - gain sum G (row 4i+1)
     - \|G\| > F << DB_GAIN
     - ``DB_GAIN``, 4
   * - skew
     - skew sum K (row 4i+2)
     - \|K\| > N >> DB_SKEW
     - ``DB_SKEW``, 3

The comparisons are exact at full width. At the reset values the offset moves when its mean sample lies beyond
0.125 LSB, the gain when its mean correlation passes 1/64 per word and the skew when its votes lean by more than
one in eight. After the 32nd visit the pass pushes a commit entry, toggles the expected epoch, clears every passed
bit and advances ``PASSES``.

A pass starts only when every sub-ADC has accumulated ``UPDATE_FRAMES`` valid frames since its restart, so each
step rests on frames taken under the coefficients of the previous commit. The passed mask drops frames of visited
sub-ADCs, which were taken under the coefficients that the pass is replacing, and the epoch drops frames that were
closed before the lane applied the commit. Each lane controller takes the deadband registers into a register of
its own one cycle after their write and reads that copy at each visit. It reads ``UPDATE_FRAMES`` at each
accepted entry, and a raise clears every ready bit (Accumulation), so a pass after a raise rests on the raised
count even where no entry is accepted between the write and the pass. Clearing the top's ``CTRL.enable`` stops new passes and lets a running pass finish.

SRAM port
~~~~~~~~~

The port serves three requesters in fixed priority: the accumulator, the update pass and the debug read. A grant
covers a whole operation (the accumulator's reads and writes for one entry, a visit's four reads, or one debug read)
and no other requester's access falls inside it, so a read, add and write is never interleaved with a pass read.
The acceptance of an entry is decided when its operation is granted, and a visit sets its restart and passed bits
when it is granted. A visit does not hold the port while it waits for ``coef_ready``. The SRAM's chip enable is held
low while ``test_mode`` is 1.

Lock loss
~~~~~~~~~

While ``lock_cal`` is low the controller drops every arrival, abandons a running pass without its commit, sets
every restart bit, clears every ready and passed bit and sets the expected epoch to 0. An accumulation already
granted completes, and its rows are then covered by the restart mask. The lane's coefficients are frozen meanwhile,
because no commit reaches them.

Register ring
-------------

The ring carries one symbol per ring_clk cycle, 8 data bits and a frame bit. It enters at the top's west edge,
passes the top node (node 0) and then the nodes of lanes 0 to 7 (nodes 1 to 8), and leaves at the east edge. Every
node forwards every symbol with exactly one cycle of delay, so the ring adds 9 cycles. Idle symbols carry frame 0
and data 0.

A packet is 12 symbols, of which only the first carries frame 1. Its header holds a write bit and a 4-bit hop
count. Every node forwards the hop count less one (mod 16) and claims the packet when the count it receives is 0,
so the host addresses node h with hop h. A frame bit inside a packet ends it and starts a new one. The host must
start packets at least 12 ring_clk cycles apart.

When byte 2 reaches the claiming node, the node checks the target domain (rx_clk of its lane for a lane node,
cal_clk for the top node). If the target's reset, seen through a two-stage ``tical_sync`` on ring_clk, is
asserted, the status is 0x82. If the node's previous handshake is still open, the status is 0x81. Otherwise the
node starts a four-phase handshake through ``tical_cfg_handshake`` carrying the write bit, address and write data.
The target acts on the synchronized rising request in one target-clock cycle. It answers a read from the register
selected by the address in that cycle, performs a write in that cycle, and returns the read data and an error flag
(no such register) held with its acknowledge. A target that leaves reset with the request already high does not act
on it, and the node drops a request whose target enters reset and reports 0x82.

The outcome is fixed when byte 10 passes the node. The node writes the read data into byte 10 for a successful
read and 0 otherwise, and writes the status into byte 11. With no acknowledge by then the status is 0x84, and the
request stays raised until it is acknowledged or the target enters reset, so a later packet to the node reports
0x81 until the handshake closes. At the specified clocks (ring_clk 100 MHz, target at 800 MHz or faster) the
acknowledge is seen within 4 ring_clk cycles of byte 2 and the handshake is closed within 8, so the read data is
ready for byte 10 and the node is free for a packet 12 cycles later. A timeout therefore means that the target clock
is stopped or far below its frequency, and the access is performed if that clock resumes before a reset of its
domain. Busy, reset and no-such-register outcomes change nothing.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 48

   * - Clock (SDC name)
     - Port
     - Period
     - Relation
   * - ``rx_clk_0`` to ``rx_clk_7`` (``rx_clk`` in the partition)
     - ``rx_clk_N``
     - 1.000 ns
     - lane word clock from its CDR, up to 5,000 ppm down-spread, lanes mutually asynchronous
   * - ``rx_hclk_0`` to ``rx_hclk_7`` (``rx_hclk``)
     - ``rx_hclk_N``
     - 2.000 ns
     - rx_clk divided by 2 outside, synchronous with its rx_clk, within 25 ps at the pins
   * - ``cal_clk``
     - ``cal_clk``
     - 1.250 ns
     - core PLL, asynchronous to all
   * - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns
     - asynchronous to all
   * - ``scan_clk``
     - ``scan_clk``
     - 10.0 ns
     - shift mode only

rx_hclk is a clock of its own port, synchronous with its lane's rx_clk, with the 25 ps pin offset applied as source
latency, so rx_hclk to rx_clk paths are timed in both directions. Every other crossing passes a ``tical_sync``, a
``tical_reset_sync``, a ``tical_async_fifo`` or a ``tical_cfg_handshake`` and is bounded by a maximum delay of the
shorter of its two periods, without clock latency. The lane clocks arrive within 350 ps of their top pins with
rx_clk and rx_hclk sinks within 80 ps of each other. cal_clk arrives within 595 ps, with 100 ps of skew over the
top's and every partition's sinks together.

In func mode a lane's rx_clk may stop and run again. Ring accesses to the lane then time out (0x84), the top's
pass for the lane waits while its step FIFO is full, and the other domains go on. cal_clk must run in func mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - a ``tical_clock_mux`` at every domain root (rx_clk, rx_hclk, cal_clk and ring_clk in each partition,
       cal_clk and ring_clk at the top) selects scan_clk, every ``tical_clock_gate`` is forced on through its
       test enable, the SRAMs are disabled and the chains shift

Every domain must be reset after shift mode before it is used in func mode.

Resets
------

Each domain has its own active-low reset pin: ``rx_rst_n_N`` for lane N's rx_clk and rx_hclk logic, ``cal_rst_n``
and ``ring_rst_n``. A pin is asserted asynchronously and reaches its logic only through a two-stage
``tical_reset_sync`` per clock, and every flop with a reset resets synchronously with its clock running, because
ASAP7 scan flops have no asynchronous reset. Each side of a crossing holds while its own reset, the other side's
reset or the echo of its own reset from the other side is asserted, and clears its pointers and storage only once it
has seen the other side held. No port accepts a transfer while the logic behind it is in reset: S1 and the rx_hclk
capture register hold their reset values, ``coef_ready`` and ``sum_valid`` are low while their FIFO side is held,
and the ring answers 0x82.

A reset of lane N's ``rx_rst_n_N`` alone clears that lane's S1 and rx_hclk capture registers, coefficient banks,
rotation, written mask, epoch, commit counter, status bits, registers, word counter, sums, lock counter and decision
phase. The rest of the datapath and the slope history are flushed with the zeros of S1 while the reset lasts.
Both FIFOs of the lane are held and cleared on both sides. The lane's lock state and ``lock_cal`` go low, so the
top's controller for lane N drops its arrivals, abandons its pass and restarts. Other lanes, the ring and the SRAM
contents are not affected, and the lane node answers 0x82 for the lane's registers.

A reset of ``cal_rst_n`` alone clears the top's controllers and registers (every restart bit set, expected epoch 0,
``PASSES`` 0) and the cal_clk side of every lane's FIFOs, whose rx_clk sides are held and cleared with them. Every
lane sees the reset on rx_clk and holds its lock state low, so it voids its frames, discards step entries, reloads
its shadow set and clears its epoch. The active coefficients are kept and the datapath keeps correcting with them.
The SRAM contents are kept, and the top node answers 0x82 for the top's registers.

A reset of ``ring_rst_n`` alone clears every ring node. A packet on the ring is lost. The nodes send idle symbols
during the reset, forward any later symbols of the packet unchanged and act on none of them. Every open handshake
is withdrawn. An access that its target has already performed stays performed, and the
registers keep their values.

Minimum length
~~~~~~~~~~~~~~

Every reset pin must be held low for at least 16 ring_clk periods (160 ns), with every clock running. A two-stage
synchronizer passes a level within three periods of its clock (one period to the first sampling edge, one more if
that edge resolves to the old value, and one for the second stage), and a level held for two periods is always
captured. A synchronized reset lasts at least L - 2T for a pin low for L. The longest chain below needs 35 ns, so
the minimum leaves a margin of more than four.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Pin
     - Chain that the reset must clear
     - Low time L
   * - ``rx_rst_n``
     - rx_clk and rx_hclk reset synchronizers (two periods each)
     - ≥ 4 ns
   * - ``rx_rst_n``
     - FIFO exchange: the rx side's synchronized reset must outlast its trip to cal_clk (3 · 1.25 ns) and the echo
       back (3 · 1.0 ns)
     - ≥ 6.75 + 2 · 1.0 = 8.75 ns
   * - ``rx_rst_n``
     - lane node sees the target in reset on ring_clk (two ring periods)
     - ≥ 20 + 2 · 1.0 = 22 ns
   * - ``cal_rst_n``
     - cal_clk synchronizers and the lanes' rx_clk view (two periods each)
     - ≥ 2.5 ns
   * - ``cal_rst_n``
     - FIFO exchange from the cal_clk side (3 · 1.0 ns there, 3 · 1.25 ns back)
     - ≥ 6.75 + 2 · 1.25 = 9.25 ns
   * - ``cal_rst_n``
     - top node sees the target in reset on ring_clk
     - ≥ 20 + 2 · 1.25 = 22.5 ns
   * - ``ring_rst_n``
     - ring_clk synchronizers (two periods)
     - ≥ 20 ns
   * - ``ring_rst_n``
     - open handshake: the request clears within 40 ns of the pin falling, the target drops its acknowledge within
       four of its periods (5 ns), and this must precede the earliest release at L + 10 ns so that the first packet
       after the reset finds the node free
     - ≥ 35 ns

After ``rx_rst_n`` or ``cal_rst_n`` the lock state needs 32 more cycles before the lane is active, which is not part
of the reset.

Scan
----

Every flop is a scan flop, and chains are stitched after synthesis (the partition's RTL ties ``scan_out`` low).
Each partition has eight chains from ``scan_in[k]`` on its west edge to ``scan_out[k]`` on its east edge. A chain is
kept to one clock tree where its length allows, and wherever it changes tree it passes a lockup latch, transparent
while the launching clock is low. Each partition ends every chain with a lockup latch on its last tree, and the top
ends each of its segments with one. No chain ends on a synchronizer's first stage. Chain lengths follow from the
first synthesis.

At the top, chain k runs from ``scan_in[k]`` through lanes 0 to 7, then through the top's own segment k, and leaves
at ``scan_out[k]``. The RTL connects every partition scan pin as the layout does: ``scan_in[k]`` drives lane 0, each
lane drives the next, and lane 7 drives ``scan_out[k]``. At placement the top's segment k is stitched between lane
7's ``scan_out[k]`` and the port, so that only the top's ``scan_out`` is connected differently from the RTL. Every
hop between partitions leaves a lockup latch, and lane 0 takes ``scan_in`` from the tester half a period after the
rising edge.

The end latch of a top segment would change ``scan_out[k]`` about 6 ns after the rising edge, after the tester's
5 ns output budget. Each chain therefore ends on a rising-edge retiming flop after that latch, which gives
``scan_out`` a full cycle. Every top chain is one flop longer for it.

.. list-table:: Scan-out retiming flop of chain k
   :header-rows: 1

   * - Pin
     - Connection
   * - cell
     - ``scan_top_K_retime``, SDFHx1
   * - ``CLK``
     - the cal_clk root, which carries scan_clk in shift
   * - ``SI``
     - the end latch of the top's segment k
   * - ``SE``
     - ``scan_en``
   * - ``D``
     - tied high, so that ``scan_out[k]`` stays 0 in the functional mode
   * - ``QN``
     - ``scan_out[k]``

Clock trees
-----------

Each domain root is the output of its ``tical_clock_mux``, and each root gets a tree of its own. The partition
builds its trees from SLVT BUFx12, BUFx8 and BUFx4 cells with the clock wires estimated on M5. Its rx_hclk tree has
a fortieth of the rx_clk tree's sinks and would reach them about 70 ps earlier at SS, so BUFx4 delay stages at the
rx_hclk root bring its mean insertion within 15 ps of rx_clk's. The partition's own lane-clock insertion at SS is
then 194.9 to 234.4 ps at the rx_clk sinks of the routed partition, with rx_clk and rx_hclk sinks within 39.6 ps of
each other (lane run 16 of the run records), and it is counted into the partition's Liberty arcs.

The top's cal_clk tree starts with a buffered trunk from the mux at the strip's west end to the middle of the
strip and an H-tree from there to one tap in each lane's column, one for the top registers and one for the
scan-out retiming flops on the east edge. A local tree under each tap reaches the lane controller's flops. Each
partition's cal_clk pin hangs directly on its column's tap, so that the partition's pin is reached early by the
partition's own insertion (75.9 ps at SS in its Liberty view). The SRAM and partition clock pins are held off the
tree while it is built and joined to their column's tap afterwards. BUFx4 delay stages then bring each local tree
and each partition pin to the latest column's mean arrival at SS, and hold each SRAM and the top registers about
45 ps ahead of it. An SRAM must be clocked at least 40 ps and at most 170 ps before its controller's flops at SS:
the lower bound gives its inputs their hold at FF, and the upper bound keeps its read data's hold at SS.
Routed and extracted, the SRAMs come out 38 to 88 ps ahead and set the cal_clk skew over both levels, so a trim on
the routed database slows cells on an early SRAM's clock path to their slower threshold twins, which moves no wire,
while the SRAM stays 43 ps ahead of its column and no other sink ends later (run record cal_clk skew through
the hierarchy). An SRAM without a delay stage of its own can only move with its column this way.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is 1:2 (width to height) at 62 % utilization. The plan's estimate of 5,300 um2 of cells (66
by 132 um) is replaced by the first synthesis at ``COEF_W`` 5, which measured 8,012 um2. With 558 um2 for the scan
flops that replace plain flops after synthesis and 3 % for the clock tree, the cells take 8,830 um2, so the core
needs 14,240 um2 at 62 %. The die is 86.4 by 172.8 um, and its core, inset 1.08 um on every side, is 84.24 by
170.64 um (14,375 um2). Placement then measured 58.8 %, which the clock tree and hold buffers are expected to
raise to about 62 % (lane run 10 of the run records).
The data flow runs south to north in three bands: S1, S2 and the slope logic along the south edge, the 32 FIR
columns in sub-ADC order in the middle, and S5, the decision capture, correlators, slope history and crossings along
the north edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins, west to east or south to north
   * - south
     - M5
     - ``adc_data`` in sub-ADC order, with ``rx_clk``, ``rx_hclk``, ``rx_rst_n`` and ``cdr_lock`` at the centre
       (228 pins)
   * - north
     - M5
     - at the west end ``cal_clk``, ``cal_rst_n``, ``sum_*``, ``coef_*`` and ``lock_cal``, then for each sub-ADC
       in order its ``corr_data`` byte and its six ``dec_data`` bits, and at the east end ``ring_clk``,
       ``ring_rst_n``, ``scan_clk``, ``scan_en`` and ``test_mode`` (533 pins)
   * - west
     - M4
     - ``ring_in_data``, ``ring_in_frame``, ``scan_in``
   * - east
     - M4
     - ``ring_out_data``, ``ring_out_frame``, ``scan_out``

The north edge offers 1,800 M5 tracks at the 48 nm pitch over 86.4 um, so its 533 pins fit at every third track.
Ring and scan leave east and enter west, so lane N's outputs face lane N+1's inputs across one channel. The
partition routes M1 to M6.

Top
~~~~

The top die is 763.344 by 230.04 um, derived from the partition's outline. The eight partitions sit in R0 in a
row along the south edge at a lane pitch of 94.416 um, the partition width plus an 8.016 um channel
(8 · 86.4 + 7 · 8.016 = 747.3 um), above a band of rows about 4 um deep for the south port buffers. No channel is wider than 10 um. The strip along the
north edge holds, in each lane's column, the lane's SRAM (16.72 by 21.6 um) in R0 with its M4 pins on its west edge
facing its lane controller, and a band of rows for the north port buffers. Each lane's 448 corrected-word and
decision bits run straight north through its own column on M5 and M7, over the SRAM, which blocks only M1 to M4. The
top ring node and the cal_clk, ring_clk and scan_clk roots sit at the strip's west end. The top routes M1 to M7.

Power grid
----------

The partition grid uses M1 and M2 rails with straps on M5 and M6 and brings its power pins out on M6. Each M5 strap
joins every row's M2 rail through a via stack (V2, an M3 pad, V3 and V4). Where the router ends with an M3 wire
against such a stack, the routing ECO removes that one stack and routes again, and the rail there is fed by the
stacks of the neighbouring straps. Where a short between two signal nets is left after that, a second round removes
both supply nets' stacks within 1.6 um across and 0.6 um along the strap around it (76 shapes in all in lane run 22,
whose drop is 0.61 %) (run record Lane partition: scan, clock tree and routing). The top grid
adds M7 straps over the whole die, joins every partition at its M6 pins and reaches each SRAM's M4 rails through
straps in the strip. The SRAMs are counted at 3 mW each.

The static IR-drop limit of 3 % per rail is shared between the levels because their drops are in series. A
partition may drop 1.0 % from its M6 pins, held ideal, to any cell. The top may drop 2.0 % from its supply pins to
every partition's M6 pins and every SRAM's rails, with each partition loaded at its M6 pins by its power in the
sustained workload. A cell in a partition therefore sees at most 3.0 %. At the 0.7 V nominal supply the shares are
7 mV and 14 mV.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers of each port path. At the top the partition is a
macro whose timing arcs include its own clock insertion, so the top counts from the partition's clock pins, while
the partition counts from its own registers, one insertion I later. The partition aims at I = 250 ps of lane-clock
insertion at every sink at SS, within the 350 ps limit. The top allots itself 40 ps from a south port to a partition
pin and 60 ps from a partition's north pin across the strip to a north port. Setup uncertainty is 3 % of the period
(30 ps on rx_clk).

.. list-table::
   :header-rows: 1
   :widths: 20 13 17 50

   * - Partition port
     - Clock
     - Budget (min, max)
     - Derivation
   * - ``adc_data``
     - rx_clk
     - input 0.05, 0.19 ns
     - 400 ps at the top plus 40 ps of top path less I. The minimum takes no top path and the 350 ps insertion
       limit.
   * - ``dec_data``
     - rx_hclk
     - input 0.55, 0.71 ns
     - 900 ps at the top plus 60 ps less I, and for the minimum 900 less 350 ps
   * - ``corr_data``
     - rx_clk
     - output 0.0, 0.81 ns
     - the top leaves 1,000 - 30 - 500 = 470 ps from the partition's clock pin to its port. Less 60 ps of strip
       and I, 160 ps remain for the S5 clock-to-output and the output buffer, so the partition's output delay is
       970 - 160 = 810 ps.
   * - ``ring_*``
     - ring_clk
     - input 0.0, 5.0 ns, output 0.0, 5.0 ns
     - a hop between neighbours needs the two budgets to sum to the period less uncertainty (9.7 ns) plus the
       channel wire and the ring_clk skew between the partitions, which leaves those 300 ps. Lane 7's output
       meets the top's 4.5 ns at the east port while its ring_clk insertion and the east wire stay under 500 ps.
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - input 0.0, 6.0 ns, output 0.0, 4.0 ns
     - the lockup latch launches half a period late, so ``scan_out`` arrives by an estimated 5.2 ns (allowed
       5.7 ns) and the receiving partition keeps 3.7 ns, with 300 ps for wire and skew
   * - ``sum_*``, ``coef_*``, ``lock_cal``
     - cal_clk
     - input 0.0, 0.65 ns, output 0.0, 0.65 ns
     - the partition keeps 1,212.5 - 650 = 562 ps of the cycle after uncertainty, and the top's side keeps
       650 ps less the 100 ps cal_clk skew

Finding R5 of the design review sets the corrected-word figures. At 250 ps insertion an RVT scan flop's 97 ps and an
output buffer's 47 ps take 144 of the 160 ps, so the S5 flops and the output buffers use low-threshold cells to keep
a margin against insertion above its target. The top's own ports keep the requirement's budgets: ``adc_data`` input
400 ps, ``corr_data`` output 500 ps, ``dec_data`` input 900 ps and ring 4.5 ns each way. Its scan ports take the
tester's 5 ns in and out, and the retiming flops launch ``scan_out`` on the rising edge, well inside it.
Asynchronous inputs (resets and ``cdr_lock``) are bounded by one period of the fastest clock that samples them. The
first clock-tree run reports the insertion at the S5 flops, and flat timing over both levels reports the
``corr_data`` paths at SS.

Hold repair
-----------

Hold is met at SS, TT and FF with 8 ps of uncertainty and 5 % derate in both modes. Each level's flow repairs
hold once after its clock tree, with the slow and fast corners loaded together, ``scan_en`` and ``test_mode`` free
and a margin of 10 ps, and again after global routing. The repair's buffers are named ``hold<n>``. The
specification's limit is at most 8 % of each level's cell area for hold-repair buffers.

The account by corner and path class comes from ``scripts/hold_account.py`` on each level's routed database with
its extracted parasitics, timed in func and in shift as sign-off times them, one corner at a time. At each corner
the worst hold path through every hold buffer is found with the delay of every hold buffer on it. Where the
path's slack less those delays would be negative, the buffers are counted from the largest delay down until they
cover the shortfall, and each counted buffer goes to the class of that path at that corner; a buffer whose path
meets hold in both modes without it is not counted at that corner. The classes are: lane-clock crossings (rx_clk
to rx_hclk of one lane, or the reverse), SRAM pins (ending on an SRAM pin), scan (ending on a scan flop's SI, a
lockup latch's D, a partition's ``scan_in`` or a ``scan_out`` port) and other. Loads are not re-timed with the
buffers removed, so the figures by corner are estimates, and those at SRAM pins rest on the typical-only SRAM
model as well.

.. list-table:: Hold-repair account of the closing run (lane run 17, top run 11): area needed by path class, share of the level's cell area, and the class's worst hold slack with and without the hold buffers
   :header-rows: 1
   :widths: 12 22 22 22 22 10

   * - Level, corner
     - Lane-clock crossings
     - SRAM pins
     - Scan
     - Other
     - Total
   * - lane SS
     - 12.68 um2, 0.14 %, +109.1 / -29.4 ps
     - none
     - 0.87 um2, 0.01 %, +20.6 / -61.0 ps
     - 0, +21.2 / +21.2 ps
     - 0.15 %
   * - lane TT
     - 20.41 um2, 0.23 %, +63.9 / -29.4 ps
     - none
     - 1.31 um2, 0.01 %, +4.3 / -49.3 ps
     - 0, +20.1 / +10.2 ps
     - 0.25 %
   * - lane FF
     - 29.01 um2, 0.33 %, +33.7 / -34.1 ps
     - none
     - 4.52 um2, 0.05 %, -7.5 / -43.5 ps
     - 0, +9.4 / +4.2 ps
     - 0.38 %
   * - top SS
     - none
     - 0, +70.3 / +70.3 ps
     - 0.87 um2, 0.02 %, +31.8 / -12.8 ps
     - 6.42 um2, 0.11 %, +44.0 / -302.2 ps
     - 0.13 %
   * - top TT
     - none
     - 0, +35.1 / +35.1 ps
     - 1.17 um2, 0.02 %, +15.5 / -18.4 ps
     - 9.40 um2, 0.16 %, +25.0 / -277.6 ps
     - 0.18 %
   * - top FF
     - none
     - 0, +14.6 / +14.6 ps
     - 1.82 um2, 0.03 %, -0.5 / -22.8 ps
     - 13.12 um2, 0.23 %, +13.1 / -265.7 ps
     - 0.26 %

The flows inserted more buffers than any one corner needs: the lane 1,328 (96.8 um2, 1.10 % of 8,801.6 um2) and
the top 829 (60.4 um2, 1.05 % of 5,731.9 um2, its own cells without partitions, SRAMs, fill and decap), since
they repair with ``scan_en`` free and the merged timing puts buffers on paths that no mode captures. Both levels
stay far inside the 8 % limit at every corner. The lane's scan hop at FF (-7.5 ps) and the top's (-0.5 ps) are the
hold misses that sign-off reports.

RTL freeze
----------

The RTL in ``rtl/`` was frozen at commit 0219aa2, whose last change passes lane 7's ``scan_out`` to the top's
``scan_out``. Until the first sign-off the RTL may still change where a failing test, a design review finding or a
timing report gives the reason. Each such change names its reason in its commit and in the table below, and the
build then starts again from synthesis. The ``eco/`` route serves only a change that is asked for as an ECO on the
released design: a script on the routed database, with any RTL or test change as a patch in ``eco/`` that the build
applies to a copy, and a sign-off configuration of its own with the same limits and a ``[frozen]`` table.

.. list-table:: Changes after the freeze
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The lane controller receives the ``cal_rst_n`` pin as ``rst_n_pin``, and its ``sum_wait`` assertion is
       checked only while both that pin and the synchronized reset are released. No logic changes.
     - From a random start state the synchronized reset and the counter both begin at unknown levels, and the
       lane's gate-level simulation failed the assertion at the first cal_clk edge. The check is an immediate
       assertion, since Icarus, which the reset check uses, does not compile the concurrent form.
   * - The comment on the top's chain order in ``rtl/tical_top.sv``. No logic changes.
     - The chains pass lanes 0 to 7 ahead of the top's own segment, as the RTL connects them.
   * - Each lane controller registers the three deadbands before its threshold shifter (15 flops a
       controller). A deadband write reaches the pass one cal_clk cycle later.
     - The top's setup report of top run 11 (the closing ``make signoff`` of release 1.0): -17.5 ps at SS on 7
       endpoints from ``u_top_regs/deadband_skew`` through the shifter and the 64-bit adder to
       ``u_lane_ctl_3/sram_wdata``, about 0.2 ns of it in the buffers and wire from the register file.
   * - The ring node takes no pending-outcome update at the edge that forwards byte 10, so that bytes 10 and 11
       report the outcome as it stood at that edge.
     - The ``ring_late_acknowledge`` phase of bench run ``ring_access`` (and the lane's bench run of that
       name): an acknowledge that reached the node at that edge gave byte 10 = 0 with status 0x80.
   * - The lane controller sets or clears ready[i] at every accepted entry, where it could only set it.
     - The ``update_frames_raised`` phase of bench run ``update_fast``: with UPDATE_FRAMES raised after every
       ready bit was set, a pass started at once on the frames counted before.
   * - Each accumulation registers the restart-or-add choice and the frame count it compares with
       UPDATE_FRAMES at its grant (9 flops a controller).
     - The ``lock_loss_granted`` phase of bench run ``lock_return``: an accumulation granted just before
       ``lock_cal`` fell read the restart mask that the lock loss had set, and wrote its later rows as a restart
       (F = 1).
   * - A write that raises max(UPDATE_FRAMES, 1) clears every ready bit at the next cal_clk edge, no pass starts
       in the write's own cycle, and an accumulation in flight takes the raised count (8 flops a controller).
     - The ``update_frames_raised_idle`` phase of bench run ``update_fast``: with every ready bit set, the
       statistics of lanes 0 to 6 off and lane 7's rx_clk stopped, UPDATE_FRAMES raised and the update
       enabled, a pass started at once on lanes 0 to 6, and on lane 7 once its clock ran again.

At the freeze the partition outline is 86.4 by 172.8 um (14,930 um2), sized for 62 % utilization of its 84.24 by
170.64 um core, and the top outline that follows from it is 763.344 by 230.04 um (175,600 um2).
