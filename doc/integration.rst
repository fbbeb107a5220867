Hawkmoth-TICAL integration notes
================================

Hawkmoth-TICAL is delivered as one hard block, ``tical_top``, which contains eight copies of the hardened lane
partition ``tical_lane`` (``u_lane_0`` to ``u_lane_7``) and eight ``fakeram7_128x64`` SRAMs. These notes give what
a chip team needs to place it: the outline and pins, the layers and supplies, the clocks, the constraints by mode,
resets, scan and the register ring. The function, derivations and port behaviour are in the Hawkmoth-TICAL
specification and the Hawkmoth-TICAL interface specification.

The block is not signed off. The last whole sign-off runs are the closing ``make signoff`` of release 1.0 (lane
run 17 and top run 11, commit e453f90), and both ended in SIGNOFF FAIL; their verdicts, open rows and figures are
in the README and in the release record in ``runs/``. The lane of that run repeats lane run 16 up to its threshold
recovery, so the partition figures of lane run 16 below still hold for it, except that its DRC is clean. The top
of that run differs from top run 8 in its chain order and its cal_clk tree: its setup reads -17.5 ps, hold -0.5 ps
at FF, cal_clk skew 111.2 ps over both levels, IR drop 0.87 % on VSS, and it has 4 pins over the slew limit. The
sections below were not yet brought to top run 11's figures, and every figure names the run that made it. Figures that rest on the typical-only SRAM model or on the
partition's abstract views are marked as estimates. What was not checked is listed at the end.

Outline and placement
---------------------

The die of ``tical_top`` is 763.344 by 230.04 um, read from top run 8's routed database. The core is inset 1.08 um
on every side. The partitions sit in a row along the south edge, and the SRAMs with the lane controllers
form a strip along the north edge. Every partition and SRAM is placed in R0, so one abstract serves all eight
copies.

.. list-table:: Macros, as placed in top run 8
   :header-rows: 1
   :widths: 22 20 18 40

   * - Instance
     - Size (um)
     - Orientation
     - Lower-left corner (um)
   * - ``u_lane_N``, ``tical_lane``
     - 86.4 x 172.8
     - R0
     - x = 8.016 + 94.416 N, y = 6.24
   * - ``u_lane_ctl_N/u_sram/u_ram``, ``fakeram7_128x64``
     - 16.72 x 21.6
     - R0
     - x = 51.216 + 94.416 N, y = 191.856

The lane pitch of 94.416 um is the partition width plus an 8.016 um channel. The same channel separates lane 0
and lane 7 from the west and east die edges. A band of 15 rows (6.24 um from the die edge to the partitions) holds
the south port buffers. The strip starts at y = 180.36 um and holds 165 rows for the lane controllers, followed
by 15 rows for the north port buffers.

Pins
----

Every signal pin lies on a routing track of its layer (48 nm pitch), 0.024 um wide and 0.192 um deep from the die
edge. Pins on the north and south edges are on M5, and pins on the west and east edges are on M4. Each lane pin
sits straight across the die edge from the partition pin that it feeds, so a lane's buses keep their sub-ADC order under and over its
column. The positions below are pin centres, read from top run 8's routed database. Budgets are given under
Constraints.

.. list-table:: Signal pins of tical_top
   :header-rows: 1
   :widths: 16 24 8 10 12 30

   * - Interface
     - Ports
     - Width
     - Clock
     - Edge, layer
     - Position (um)
   * - ADC word, lane N
     - ``adc_data_N``
     - 224
     - ``rx_clk_N``
     - south, M5
     - x = 27.180 to 74.364, plus 94.416 N
   * - lane clocks and controls, lane N
     - ``rx_clk_N``, ``rx_hclk_N``, ``rx_rst_n_N``, ``cdr_lock_N``
     - 4
     - 
     - south, M5
     - ``rx_clk_N`` at x = 51.036 + 94.416 N, the other three at 0.096 um steps east of it
   * - corrected word, lane N
     - ``corr_data_N``
     - 256
     - ``rx_clk_N``
     - north, M5
     - x = 27.180 to 74.460, plus 94.416 N
   * - decisions and error signs, lane N
     - ``dec_data_N``
     - 192
     - ``rx_hclk_N``
     - north, M5
     - interleaved with ``corr_data_N``, x = 27.948 to 75.036, plus 94.416 N
   * - calibration, ring and test controls
     - ``cal_clk``, ``cal_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``
     - 7
     - 
     - west, M4
     - y = 202.668 to 203.820 in that order, at 0.192 um steps
   * - ring input
     - ``ring_in_frame``, ``ring_in_data``
     - 1 + 8
     - ``ring_clk``
     - west, M4
     - y = 204.012 (frame) and 204.204 to 205.548 (data 0 to 7)
   * - ring output
     - ``ring_out_frame``, ``ring_out_data``
     - 1 + 8
     - ``ring_clk``
     - east, M4
     - y = 135.084 (frame) and 135.276 to 136.620 (data 0 to 7)
   * - scan input
     - ``scan_in``
     - 8
     - ``scan_clk``
     - west, M4
     - chain k at y = 17.052 + 21.6 k
   * - scan output
     - ``scan_out``
     - 8
     - ``scan_clk``
     - east, M4
     - chain k at y = 17.052 + 21.6 k

The block has 5,449 signal pins: 5,408 on the south and north edges, 24 on the west edge and 17 on the east edge.
Each lane's 224 ADC inputs, 256 corrected outputs and 192 decision inputs span 48 um of its column, so the chip's
front end and equalizer must connect to them in the same sub-ADC order (sub-ADC i in ``adc_data_N[7i+6:7i]``,
``corr_data_N[8i+7:8i]`` and ``dec_data_N`` bits 3i+2 to 3i and 96+3i+2 to 96+3i).

Layers and keep-outs
--------------------

The block owns every layer from M1 to M7 over its whole outline. The top routes signals on M2 to M7 and runs its
M7 power straps across the whole die. The chip may route over the block only on M8 and above. No chip-level route
over the block has been tried.

.. list-table:: Layers by level
   :header-rows: 1
   :widths: 18 20 30 32

   * - Level
     - Signal routing
     - Power grid
     - Seen from the level above
   * - ``tical_lane``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps
     - abstract blocks M1 to M6 over the whole outline; VDD and VSS pins on M6 (32 shapes each)
   * - ``fakeram7_128x64``
     - 
     - M4 rails
     - blocks M1 to M4; pins on M4 on its west edge
   * - ``tical_top``
     - M2 to M7
     - M1 and M2 rails, M5, M6 and M7 straps
     - VDD and VSS pins on M7 (73 shapes each)

The top routes over the partitions on M7 only and over the SRAMs on M5 to M7. Keep-outs inside the block are a
1.08 um halo of rows around every partition and SRAM, the 8.016 um channels, and the 1.08 um core inset on each
edge. The chip must keep its own cells and its wires on M1 to M7 outside the die outline.

.. list-table:: Power straps of tical_top
   :header-rows: 1
   :widths: 12 16 18 18 36

   * - Layer
     - Direction
     - Width, spacing (um)
     - Pitch, offset (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54, 0
     - rails on the top's own rows
   * - M5
     - vertical
     - 0.12, 0.072
     - 5.4, 2.7
     - bands, channels and strip, cut at the partitions; lands on the SRAMs' M4 rails
   * - M6
     - horizontal
     - 0.288, 0.096
     - 5.4, 1.35
     - bands, channels and strip, cut at the partitions
   * - M7
     - vertical
     - 0.544, 0.48
     - 10.8, 5.4
     - whole die; lands on the partitions' M6 pins with V6 cuts at 78 nm pitch; these straps are the block's
       supply pins

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS, in one voltage domain at the kit's 0.7 V nominal. It has no power
switches, level shifters or isolation. The chip connects its grid to the 73 VDD and 73 VSS straps on M7.

The specification's static IR-drop limit is 3 % a rail, at 3 mW for each SRAM. Because the drops of the two levels
add, the limit is shared between them (Hawkmoth-TICAL specification, section Power grid). A partition holds 1.0 %
(7 mV) from its M6 pins, held ideal, to any of its cells. The top holds 2.0 % (14 mV) from its M7 pins, held ideal,
to every partition's M6 pins and every SRAM's rails, with each partition drawing its own power at its M6 pins.
Nothing of the 3 % is left for the chip, so the chip's own drop to the block's M7 pins must be budgeted by the
chip outside this limit.

.. list-table:: Static IR drop by level
   :header-rows: 1
   :widths: 16 14 34 36

   * - Level
     - Share
     - Measured worst drop
     - Run
   * - ``tical_lane``
     - 1.0 %
     - VDD 0.49 % (3.43 mV), VSS 0.48 % (3.34 mV)
     - lane run 16, sign-off ``ir`` check
   * - ``tical_top``
     - 2.0 %
     - VDD 0.88 % (6.17 mV at ``u_lane_6``), VSS 0.996 % (6.97 mV at a clock buffer of the top registers),
       with each partition loaded with 37.3 mW and each SRAM with 3 mW (estimate)
     - top run 8, ``signoff run --only ir``
   * - ``tical_top``, partitions unloaded
     - 2.0 %
     - VDD 0.85 % (5.92 mV at ``u_lane_ctl_2``'s SRAM), VSS 0.996 % (6.97 mV)
     - top run 8, whole sign-off run

The sum of the two levels' worst drops is about 1.5 % of the 3 % limit. The partition load of 37.3 mW is lane run
16's power in the sustained workload at TT. The top's own power is 54.1 mW in the same workload (top run 8), with
each SRAM counted at 3 mW because the SRAM model has no power data, so this figure is an estimate. It does not
include the partitions, whose Liberty views carry no power. The block's total of about 352 mW (54.1 mW plus eight
times 37.3 mW) is an estimate and was not measured in one run.

Clocks
------

Every clock enters at a pin of its own and reaches a ``tical_clock_mux`` at its domain root, which passes
scan_clk instead in shift mode. The lane clocks go straight from their south pins to the partition under them.
cal_clk, ring_clk and scan_clk enter on the west edge at the strip. cal_clk runs on a buffered trunk along the
strip and an H-tree to one tap per lane column, and each partition's cal_clk pin hangs directly on its column's
tap (Hawkmoth-TICAL specification, section Clock trees).

.. list-table:: Clocks at the pins of tical_top
   :header-rows: 1
   :widths: 18 10 12 60

   * - Clock
     - Period
     - Pin
     - What the chip must provide
   * - ``rx_clk_N``
     - 1.000 ns
     - south, lane N
     - lane N's CDR word clock, up to 5,000 ppm down-spread, asynchronous to every other lane
   * - ``rx_hclk_N``
     - 2.000 ns
     - south, lane N
     - ``rx_clk_N`` divided by 2 outside the block, within 25 ps of ``rx_clk_N`` at the pins in either direction
   * - ``cal_clk``
     - 1.250 ns
     - west
     - 800 MHz from the core PLL, asynchronous to all others
   * - ``ring_clk``
     - 10.0 ns
     - west
     - asynchronous to all others
   * - ``scan_clk``
     - 10.0 ns
     - west
     - shift clock, used only with ``test_mode`` high; held low in the functional mode

The 25 ps relation between ``rx_hclk_N`` and ``rx_clk_N`` is the chip's to meet. The block's constraints model it
as a source latency of -25 to +25 ps on ``rx_hclk_N`` and time the paths between the two clocks in both
directions.

.. list-table:: Insertion and skew at SS
   :header-rows: 1
   :widths: 22 22 30 26

   * - Clock
     - Limit
     - Measured
     - Run
   * - ``rx_clk``, inside a partition
     - insertion 350 ps (250 ps aimed)
     - 194.9 to 234.4 ps; S5 flops 203.3 to 216.4 ps
     - lane run 16, routed (``make measure-lane``)
   * - ``rx_hclk``, inside a partition
     - insertion 350 ps
     - 227.6 to 234.5 ps
     - lane run 16, routed
   * - ``rx_clk`` and ``rx_hclk`` sinks together
     - skew 80 ps
     - 39.6 ps inside a partition; 39.5 ps from the top's pins with insertion up to 236.1 ps
     - lane run 16; top run 8 with lane run 16, routed
   * - ``rx_clk`` and ``rx_hclk`` at TT and FF
     - 
     - skew 36.8 ps, insertion up to 190.1 ps at TT; 35.8 ps and 164.5 ps at FF
     - top run 9 at the clock tree with lane run 16 (placement parasitics at the top, estimate)
   * - ``cal_clk`` over both levels
     - insertion 595 ps, skew 100 ps
     - 389.1 to 579.4 ps, skew 190.3 ps over 3,919 sinks, unmet
     - top run 8 with lane run 16, routed
   * - ``cal_clk`` over both levels, balanced tree
     - insertion 595 ps, skew 100 ps
     - 475.1 to 571.6 ps, skew 96.5 ps (66.7 ps at TT, 56.2 ps at FF)
     - top run 9 at the clock tree with lane run 16 (placement parasitics at the top, estimate)
   * - ``cal_clk`` inside a partition
     - 
     - 73.3 to 75.9 ps from the partition pin
     - lane run 16, routed
   * - ``ring_clk``
     - none
     - 100.5 to 110.1 ps inside a partition; 471.9 ps of spread over the top
     - lane run 16; top run 9 at the clock tree
   * - ``scan_clk``
     - none
     - not measured
     - 

The routed block of top run 8 misses the cal_clk skew limit. The tree that meets it (top run 9) was taken through
global routing only, and its skew was read at the tree with placement parasitics, so the 96.5 ps figure is an
estimate until a routed top is measured. The cal_clk figures inside the top count the partitions' own insertion
from their slow Liberty view (75.9 ps), which is an abstract view. The SRAMs are clocked 40 to 170 ps ahead of
their controllers' flops on purpose, and top run 9 leads them by 36.8 to 84.6 ps at SS. The upper bound rests on
the SRAM's typical-only view and is an estimate.

Constraints
-----------

Each level has one constraint file for both modes and one file a mode, which sets the mode's case analysis. The
chip reads the top's files.

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 12 12 30 36

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Files
     - Clocks that time registers
   * - func
     - 0
     - 0
     - ``constraints/tical_top.sdc`` and ``constraints/tical_top_func.sdc``
     - ``rx_clk_N``, ``rx_hclk_N``, ``cal_clk``, ``ring_clk``; ``scan_clk`` held low
   * - shift
     - 1
     - 1
     - ``constraints/tical_top.sdc`` and ``constraints/tical_top_shift.sdc``
     - ``scan_clk`` at every domain root; ``rx_clk_N`` and ``rx_hclk_N`` held low

Sign-off names the mode in the environment variable ``SIGNOFF_MODE``, and the shared file then sets each budget
only in the mode where its port carries data. Without it, the files time both modes in one pass with the
functional clocks and scan_clk logically exclusive, which is how the flow uses them. ``test_mode`` and ``scan_en``
must be constant in each mode and may change only while the clocks are stopped. Every domain must be reset after
shift before it is used in the functional mode.

Every clock has 8 ps of hold uncertainty and 3 % of its period as setup uncertainty (30 ps on rx_clk, 60 ps on
rx_hclk, 37.5 ps on cal_clk and 300 ps on ring_clk and scan_clk). Cell and net delays are derated by 5 % early and
late, and the SRAMs by 10 %, because their model has a typical view only. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs load 2 fF. Budgets count from the mean clock arrival at the registers of each
port path (Hawkmoth-TICAL interface specification, section Ports of tical_top).

.. list-table:: Port budgets of tical_top
   :header-rows: 1
   :widths: 30 12 24 34

   * - Ports
     - Mode
     - Budget (min, max)
     - Clock
   * - ``adc_data_N``
     - func
     - input 400, 400 ps
     - ``rx_clk_N``
   * - ``corr_data_N``
     - func
     - output 0, 500 ps
     - ``rx_clk_N``
   * - ``dec_data_N``
     - func
     - input 900, 900 ps
     - ``rx_hclk_N``
   * - ``ring_in_data``, ``ring_in_frame``
     - func
     - input 4.5, 4.5 ns
     - ``ring_clk``
   * - ``ring_out_data``, ``ring_out_frame``
     - func
     - output 0, 4.5 ns
     - ``ring_clk``
   * - ``scan_in``
     - shift
     - input 5.0, 5.0 ns
     - ``scan_clk``
   * - ``scan_out``
     - shift
     - output 0, 5.0 ns
     - ``scan_clk``
   * - every other data port
     - shift
     - input 5.0, 5.0 ns, output 0, 5.0 ns
     - ``scan_clk``, as the tester drives and samples them in shift

The timing exceptions of the top are listed below with their reasons. Sign-off's ``exceptions`` check, run alone on top run 8's routed database
with these files, found a path for each of the 26 exceptions.

.. list-table:: Timing exceptions of tical_top
   :header-rows: 1
   :widths: 8 34 58

   * - Mode
     - Exception
     - Meaning and reason
   * - both
     - ``rx_rst_n_N`` and ``cdr_lock_N`` to the partition pins: max delay 1.0 ns, no hold
     - These pins are asynchronous and reach logic only through two-stage synchronizers inside the partition, so
       one rx_clk period bounds them.
   * - both
     - ``cal_rst_n``: max delay 1.25 ns, ``ring_rst_n``: max delay 10 ns, no hold
     - Both resets are asserted at any time and enter two-stage reset synchronizers at the top and in every
       partition, so each is bounded by one period of its clock.
   * - func
     - ``ring_clk`` to and from ``cal_clk``: max delay 1.25 ns, no hold
     - The top ring node reaches the cal_clk registers through a four-phase handshake. Request and acknowledge
       pass two-stage synchronizers while address, data and response are held, so the held bits need only settle
       within one cal_clk period.
   * - func
     - ``rx_clk_N`` to ``cal_clk``: max delay 1.0 ns, no hold
     - Each partition shows its sum FIFO's head entry, written on rx_clk, at ``sum_data``. The lane controller
       samples it on cal_clk only after the Gray pointer has crossed, and the entry is held until then.
   * - func
     - into ``u_lane_*/scan_in`` and through ``u_lane_7/scan_out``: max delay 10 ns, no hold
     - With ``scan_en`` low no scan flop captures SI, so the hops between partitions carry no functional data.
       They are bounded by the scan_clk period. The partition's Liberty keeps these arcs against its functional
       clocks because the model loses the scan enable.
   * - func
     - ``scan_in`` and ``scan_out`` ports: max delay 10 ns, no hold
     - The chain ports carry nothing in this mode (``scan_out`` is held at 0), so they get the scan_clk period
       instead of a budget.
   * - func
     - SI of the retiming flops ``scan_top_*_retime``: max delay 10 ns
     - The flop takes SI only with ``scan_en`` high. Its hold stays timed, since the end latch opens half a period
       before the flop samples.
   * - func
     - ``scan_clk`` held at 0 by case analysis
     - scan_clk is idle in this mode, so the partitions' scan pins are timed only in shift.
   * - shift
     - ``rx_clk_*`` and ``rx_hclk_*`` held at 0 by case analysis
     - The partitions' root muxes select scan_clk, so the lane clock pins reach no register, and the lane ports
       are timed on scan_clk with the scan budget.
   * - flow only
     - functional clocks and scan_clk logically exclusive
     - With both modes in one pass, each root mux passes its functional clock and scan_clk together, although
       they never run together behind it.

The partition carries its own exceptions, which its Liberty views already contain: its asynchronous pins are
bounded by 1.0 ns (``ring_rst_n`` by 10 ns), its crossings between rx_clk and cal_clk or ring_clk by 1.0 ns, and
in the functional mode each path through a lockup latch by 1.0 ns, each without a hold relation. The views are
written from the partition's functional constraints, so they carry no shift timing. The hops between partitions in
shift are timed only by flat timing over both levels (below).

.. list-table:: Timing by mode, both levels flat, top run 8 with lane run 16
   :header-rows: 1
   :widths: 30 70

   * - Mode, check, corner
     - Worst slack
   * - func, setup, SS
     - -20.0 ps on 5 rx_clk endpoints in each lane, -4.5 ps on cal_clk at ``u_lane_ctl_6/sram_wdata[60]``
   * - func, hold, FF
     - +6.4 ps
   * - ``corr_data``, setup at SS and hold at FF
     - +13.3 ps and +200.6 ps
   * - shift, setup, SS
     - +2,435.7 ps
   * - shift, hold, FF
     - -7.5 ps on two SI pins in each lane and -1.8 ps on ``u_lane_ctl_4/passes[0]/SI``

These are the figures of ``make flat-timing``, which reads the routed netlist and parasitics of both levels. The
sign-off runs of each level give the same misses (lane run 16: setup -20.0 ps, hold -7.5 ps; top run 8: setup
-4.6 ps, hold -1.8 ps).

Resets
------

Each domain has its own active-low reset pin: ``rx_rst_n_N`` for lane N's rx_clk and rx_hclk logic,
``cal_rst_n`` for the cal_clk logic of the top and of every partition, and ``ring_rst_n`` for every ring node.
Each pin may be asserted asynchronously and is released through a two-stage reset synchronizer for each clock.
Every flop resets synchronously, so the clocks must run during reset. What a reset of one domain alone does is
given in the Hawkmoth-TICAL specification, section Resets.

Every reset pin must be held low for at least 16 ring_clk periods (160 ns) with every clock running. The longest
chain that a reset must clear needs 35 ns (``ring_rst_n``), so the minimum leaves a margin of more than four.

.. list-table:: Low time each reset needs, from the specification's section Minimum length
   :header-rows: 1
   :widths: 18 50 32

   * - Pin
     - Longest chain to clear
     - Low time needed
   * - ``rx_rst_n_N``
     - lane node sees the target in reset on ring_clk
     - 22 ns
   * - ``cal_rst_n``
     - top node sees the target in reset on ring_clk
     - 22.5 ns
   * - ``ring_rst_n``
     - an open ring handshake withdrawn before the earliest release
     - 35 ns
   * - every pin
     - required minimum
     - 160 ns

A sequence for power-up or a return from shift mode is:

1. Start every clock and hold ``test_mode`` and ``scan_en`` low.
2. Assert ``ring_rst_n``, ``cal_rst_n`` and every ``rx_rst_n_N`` for at least 160 ns. The order of assertion and
   release is free.
3. Wait three ring_clk cycles after ``ring_rst_n`` rises before sending the first ring packet.
4. After ``cdr_lock_N`` is high and ``rx_rst_n_N`` and ``cal_rst_n`` are released, lane N needs 32 rx_clk cycles
   before its lock state rises and it takes part in calibration. A loss of lock holds it out for at least 32
   cycles again.

A ring access to a domain still in reset returns status 0x82 and changes nothing. ``corr_data_N`` is 0 until the
first word captured after the reset reaches it, in cycle 5 when the first cycle after the release of lane N's
synchronized reset counts as cycle 0.

Scan
----

Every flop of both levels is a scan flop on one of eight chains. The tester sets ``test_mode`` and ``scan_en`` to 1,
which puts scan_clk on every domain root, forces every clock gate on, disables the SRAMs and shifts every chain
through SI. The tester drives ``scan_in[k]`` on the west edge half a scan_clk period after the rising edge and
samples ``scan_out[k]`` on the east edge within its 5 ns budget. No capture mode is defined or timed.

Chain k runs from ``scan_in[k]`` through lanes 0 to 7, then through the top's own segment k, then through a
rising-edge retiming flop, to ``scan_out[k]``. Every hop from one partition to the next, and from lane 7 into the
top's segment, leaves a lockup latch that is transparent while its clock is low. The retiming flop
(``scan_top_K_retime``) is clocked from the cal_clk root, which carries scan_clk in shift, and has its D tied high,
so ``scan_out[k]`` stays 0 in the functional mode. It gives ``scan_out`` a full cycle after the segment's end
latch, which would otherwise change the port about 6 ns after the rising edge.

.. list-table:: Composition of each top chain, top run 10
   :header-rows: 1
   :widths: 26 22 52

   * - Segment
     - Flops
     - Lockup latches
   * - lane 0 to lane 7, each
     - 957 or 958
     - one at the end of every chain, three more inside chain 7 where it changes clock domain (lane run 16)
   * - top segment k
     - 412 or 413
     - one at the end of every segment, one more inside segment 7
   * - retiming flop
     - 1
     - 
   * - whole chain
     - 8,069 to 8,078
     - 64,598 flops in the eight chains

The scan shift simulation (``make scan-shift-top``) passed all eight chains on top run 10's placed netlist with
the chain order above, and on top run 8's routed netlist with lane run 15's netlist in the partitions. Top run 8
was routed with the earlier order, in which each chain passed the top's segment before lane 0, with the same
lengths. A routed top with the order above has not been built, so its shift timing has not been measured. The
``scan_out`` budget of the partition is 4.0 ns and its ``scan_in`` budget 6.0 ns, from the lockup latch that
launches half a period late. Flat timing of top run 8 with lane run 16 reads the hops into the partitions at FF in
shift with +5,005.1 ps of hold and +2,823.4 ps of setup.

Register ring
-------------

The chip's ring host drives ``ring_in_data`` and ``ring_in_frame`` on the west edge and receives
``ring_out_data`` and ``ring_out_frame`` on the east edge, both on ring_clk with the 4.5 ns budgets above. The
packet format, hop addressing, status codes and outcomes of concurrent requests are given in the Hawkmoth-TICAL
interface specification, section Register ring, with its section Concurrent requests, and the register maps in its
section Registers. The node behaviour is in the Hawkmoth-TICAL specification, section Register ring.

The main rules for a host follow from those sections. Packets are 12 symbols long and start at least 12 ring_clk
cycles apart. Hop 0 addresses the top's registers and hops 1 to 8 address lanes 0 to 7. A packet leaves
``ring_out`` 9 ring_clk cycles after it entered, with the read data in byte 10 and the status in byte 11. The host
waits three ring_clk cycles after releasing ``ring_rst_n`` before its first packet.

Estimates
---------

.. list-table:: Figures that rest on a model
   :header-rows: 1
   :widths: 36 34 30

   * - Figure
     - Run
     - Model
   * - top power, 54.1 mW
     - top run 8
     - SRAMs counted at 3 mW each, no power model
   * - top IR drop with the partitions loaded
     - top run 8, ``--only ir``
     - SRAMs at 3 mW, partitions as a current of 37.3 mW at their M6 pins
   * - SRAM clock lead and read-data hold at SS
     - top run 9 at the tree
     - typical-only SRAM view (218 ps clock-to-output), with 10 % derate
   * - hold-repair account, SRAM pins (top 0.13 % at FF)
     - top run 8
     - typical-only SRAM view; load changes not re-timed
   * - top timing across the partition edge, top run 8's sign-off setup and hold
     - top run 8
     - partition Liberty views of lane run 16, written per corner from the routed lane
   * - cal_clk insertion and skew of the balanced tree
     - top run 9
     - placement parasitics at the top, partition insertion from its slow Liberty view
   * - lane clocks at TT and FF through the top
     - top run 9
     - placement parasitics at the top

Flat timing (top run 8 with lane run 16) reads the routed netlists of both levels instead of the views, and finds
the same worst slacks as the top's sign-off. That checks the views for the functional mode and for shift hold.

What was not checked
--------------------

No whole sign-off run has passed at either level. Lane run 16 failed mutants, gatesim, routing, drc, lvs, slack,
electrical, sdc and exceptions. Top run 8 failed gatesim, equiv, rtl, drc, slack, sdc and levels. Since then, partial
runs have shown fixes for sdc and exceptions (both levels on their routed databases), gatesim (both levels on the
run 16 and run 8 netlists), the lane's mutant score, and equiv and rtl with the new chain order (top run 10 at
placement). None of these fixes has gone through a whole run. Still open are:

- the lane's setup (-20.0 ps), hold (-7.5 ps at FF), slew (134 pins over the limit at SS), 28 router violations,
  3 shorts and 6 missing shapes in LVS, and 13,161 DRC markers (lane run 16);
- the top's setup (-4.6 ps) and hold (-1.8 ps at FF) and 55,257 DRC markers, most of them inside the partition
  outlines (top run 8). The cause of the main DRC classes was found and checked in four 10 um windows only;
- the cal_clk skew on a routed top. Top run 8 reads 190.3 ps, and the balanced tree of top run 9 was not routed;
- shift timing of a routed top with the current chain order;
- the timing ECO stage, whose routing has not finished at either level.

The following were not run or cannot be run with what the block has:

- Antenna rules. Sign-off's antenna check reports no result at both levels (lane run 16, top run 8) because the
  kit has no antenna rules.
- Chip-level IR drop. The block's share covers the drop from its M7 pins, held ideal. The chip's grid up to those
  pins, dynamic IR drop and electromigration were not analysed.
- The SRAM. ``fakeram7_128x64`` has no layout, so its cells are empty in the GDS, and DRC and LVS do not see
  inside it. Its timing has a typical view only and no power data.
- Scan capture, which is not a mode of the block. No session times a capture cycle.
- ``ring_clk`` skew, which has no limit. It spreads over 471.9 ps at the top (top run 9 at the tree) and was not
  balanced.
- The top was built on the partition views of lane run 15's global-route database and signed off with those of
  lane run 16. The routed partition did not change outline or pins between them.
- No abstract or timing model of ``tical_top`` is built. The hand-off is the top's routed GDS, netlist, SPEF and
  constraints, with the partition's abstract and timing views.
- No chip-level route over or around the block, and no timing against the chip's own clock sources, has been
  made.
