Hawkmoth-TICAL integration notes
================================

Hawkmoth-TICAL is delivered as one hard block, ``tical_top``, which contains eight copies of the hardened lane
partition ``tical_lane`` (``u_lane_0`` to ``u_lane_7``) and eight ``fakeram7_128x64`` SRAMs. These notes give what
a chip team needs to place it: the outline and pins, the layers and supplies, the clocks, the constraints by mode,
resets, scan and the register ring. The function, derivations and port behaviour are in the Hawkmoth-TICAL
specification and the Hawkmoth-TICAL interface specification.

The block is not signed off. Its last whole sign-off is the closing ``make signoff`` of release 1.0 on commit
e453f90 (lane run 17 and top run 11), in which both levels ended in SIGNOFF FAIL. Its verdicts and open rows are
in the README and in the release record in ``runs/``. The figures below were read from that run's reports,
databases and delivery, and each names the run that made it. The few that the closing run does not contain are
kept from an earlier run, which is named beside them, and are listed at the end with what was not checked.
Figures that rest on the typical-only SRAM model or on the partition's abstract views are marked as estimates.

The partition views in ``views/tical_lane`` are lane run 32's, the first layout of the RTL of commit 7f5be1b,
written by ``make handoff`` from its final database. Lane run 34, on the same lane RTL, wrote them again the same
byte for byte but for the first line. Against lane run 24's views the abstract did not change (the
outline and the 797 pins with their layers and shapes are the same), and the models moved on most ports, since the
placement is a new one. The moves that bear most on the top's hold at the partition's edges, from
``scripts/view_compare.py`` at FF, are listed below. The table after it compares lane run 24 with release 1.0 and
is kept for that step.

.. list-table:: Partition model figures at FF, lane run 32 against lane run 24 (ps)
   :header-rows: 1
   :widths: 20 40 20

   * - Port
     - Figure
     - Moves
   * - ``rx_clk``
     - clock tree insertion, latest / earliest
     - -33.0 / -17.1
   * - ``ring_out_data``
     - clock to output (ring_clk)
     - -38.3 to -11.9 on all 8 bits
   * - ``ring_in_frame``
     - hold (ring_clk)
     - +12.9
   * - ``scan_out``
     - clock to output (rx_clk, falling)
     - -41.3 to +10.6
   * - ``sum_data``
     - clock to output (cal_clk)
     - -43.2 to +56.7, 57 of 61 bits
   * - ``coef_ready``
     - clock to output (cal_clk)
     - -14.1
   * - ``adc_data``
     - hold (rx_clk)
     - -29.3 to -13.6 on all 224 bits

Until then the partition views in ``views/tical_lane`` were lane run 24's, written by ``make handoff`` from
a lane built with the slew margins, one routing ECO round and the threshold ECO. ``scripts/view_compare.py``
compares them with release 1.0's (lane run 17's) pin by pin. The abstract did not change: the outline, the 797
pins with their layers and shapes, and the blocked layers are the same. In each model every input pin now carries a
max_transition of 320 ps, which the tool's writer leaves out (the supply pins VDD and VSS carry it too), and pin
capacitances moved by at most 2.35 fF. The timing figures that moved by more than 5 ps at SS or FF are below, as
the range of the moves over a port's bits and the number of bits that moved. Every other figure moved by 5 ps or
less. The typical model was compared the same way, and its table is not shown.

.. list-table:: Partition model figures that moved by more than 5 ps, lane run 24 against lane run 17 (ps)
   :header-rows: 1
   :widths: 18 30 26 26

   * - Port
     - Figure
     - SS: moves, bits moved
     - FF: moves, bits moved
   * - ``adc_data``
     - hold (rx_clk)
     - -12.5 to +0.9, 127 of 224
     - -10.3 to +1.5, 97 of 224
   * - ``adc_data``
     - setup (rx_clk)
     - -2.4 to +10.2, 85 of 224
     - -1.7 to +9.2, 64 of 224
   * - ``cdr_lock``
     - setup (rx_clk)
     - +0.0 to +7.0, 1 of 1
     - +0.0 to +6.3, 1 of 1
   * - ``coef_data``
     - hold (cal_clk)
     - -3.5 to +7.3, 1 of 12
     - -2.8 to +7.0, 1 of 12
   * - ``coef_data``
     - setup (cal_clk)
     - -6.9 to +4.1, 2 of 12
     - -6.6 to +3.2, 1 of 12
   * - ``coef_ready``
     - clock to output (cal_clk)
     - -5.5 to +0.0, 1 of 1
     - within 5
   * - ``corr_data``
     - clock to output (rx_clk)
     - -13.5 to +5.0, 116 of 256
     - -9.6 to +3.9, 79 of 256
   * - ``dec_data``
     - hold (rx_hclk)
     - -0.7 to +6.9, 5 of 192
     - +0.0 to +7.0, 8 of 192
   * - ``dec_data``
     - setup (rx_hclk)
     - -6.7 to +0.6, 5 of 192
     - -6.6 to +0.0, 6 of 192
   * - ``ring_in_data``
     - hold (ring_clk)
     - -6.0 to +5.7, 2 of 8
     - within 5
   * - ``ring_in_data``
     - setup (ring_clk)
     - -29.2 to +12.6, 6 of 8
     - -15.0 to +7.5, 5 of 8
   * - ``ring_in_frame``
     - hold (ring_clk)
     - -25.4 to +0.0, 1 of 1
     - -11.9 to +0.0, 1 of 1
   * - ``ring_in_frame``
     - setup (ring_clk)
     - +0.0 to +45.9, 1 of 1
     - +0.0 to +21.8, 1 of 1
   * - ``ring_out_data``
     - clock to output (ring_clk)
     - -6.4 to +8.2, 5 of 8
     - within 5
   * - ``ring_out_frame``
     - clock to output (ring_clk)
     - +0.0 to +7.0, 1 of 1
     - within 5
   * - ``rx_hclk``
     - clock insertion, late
     - within 5
     - +0.0 to +5.2, 1 of 1
   * - ``rx_rst_n``
     - setup (rx_hclk)
     - +0.0 to +5.9, 1 of 1
     - within 5
   * - ``scan_in``
     - hold (rx_clk)
     - -10.8 to +11.8, 6 of 8
     - -6.0 to +8.5, 4 of 8
   * - ``scan_in``
     - setup (rx_clk)
     - -13.4 to +9.5, 6 of 8
     - -8.9 to +5.6, 3 of 8
   * - ``scan_out``
     - clock to output (falling edge) (ring_clk)
     - -57.0 to +0.0, 1 of 1
     - -22.4 to +0.0, 1 of 1
   * - ``scan_out``
     - clock to output (falling edge) (rx_clk)
     - -51.4 to +14.8, 3 of 7
     - -23.9 to +9.5, 3 of 7
   * - ``sum_data``
     - clock to output (cal_clk)
     - -75.4 to +36.3, 32 of 61
     - -88.3 to +13.2, 36 of 61
   * - ``sum_data``
     - clock to output (rx_clk)
     - -24.1 to +7.6, 51 of 61
     - -17.7 to +6.2, 49 of 61

A later closing ``make signoff``, on commit 0a8c250 (lane run 23 and top run 16, run record The closing run on
commit 0a8c250), rebuilt both levels from RTL; its lane repeated lane run 22 to the same final netlist, and its
views equal the committed ones. No whole sign-off passed there either: the lane is open on 60 slew pins alone,
with slack, routing, DRC, LVS and IR drop passing; the top fails on one slew pin (353.6 ps against 320 ps at SS, in
the ring node's handshake) and is open on levels, with slack (setup +10.0 ps, hold +5.6 ps at FF), routing, DRC,
LVS and IR drop (0.88 %) passing. The top was rebuilt from synthesis there, so its placement and routing differ
from top run 11's in detail (42,379 placed cells against 44,975). The outline, pins, macro places, layers and
supplies below come from the committed floorplan, pin and grid scripts of both runs, but the two runs' abstracts
were not compared pin by pin. The figures below remain those of release 1.0's closing run unless another run is
named.

Outline and placement
---------------------

The die of ``tical_top`` is 763.344 by 230.04 um, read from top run 21's routed database. The core is inset 1.08
um on every side. The partitions sit in a row along the south edge, and the SRAMs with the lane controllers
form a strip along the north edge. Every partition and SRAM is placed in R0, so one abstract serves all eight
copies.

.. list-table:: Macros, as placed in top run 21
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
by 15 rows for the north port buffers. The rows, channels and macro positions are those of top run 21's routed
database, read by ``scripts/integration_figures.tcl``, which finds the same figures as in top run 11, the
top of release 1.0.

Pins
----

Every signal pin lies on a routing track of its layer (48 nm pitch), 0.024 um wide and 0.192 um deep from the die
edge. Pins on the north and south edges are on M5, and pins on the west and east edges are on M4. Each lane pin
sits straight across the die edge from the partition pin that it feeds, so a lane's buses keep their sub-ADC
order under and over its column. The positions below are pin centres, read from top run 21's routed database by
``scripts/integration_figures.tcl``, which also finds every lane pin straight across from the partition pin
that it feeds, and the same positions as in top run 11. Budgets are given under Constraints.

.. list-table:: Signal pins of tical_top, top run 21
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

The block has 5,449 signal pins in top run 21, every one on its layer's track: 5,408 on the south and north edges, 24 on the west edge and 17 on
the east edge. The abstract LEF that the closing run delivers carries the same pins.
Each lane's 224 ADC inputs, 256 corrected outputs and 192 decision inputs span 48 um of its column, so the chip's
front end and equalizer must connect to them in the same sub-ADC order (sub-ADC i in ``adc_data_N[7i+6:7i]``,
``corr_data_N[8i+7:8i]`` and ``dec_data_N`` bits 3i+2 to 3i and 96+3i+2 to 96+3i).

Layers and keep-outs
--------------------

The block owns every layer from M1 to M7 over its whole outline. The top routes signals on M2 to M7 and runs its
M7 power straps across the whole die (top run 21 has no signal wire on M1 and 15,184 um on M7, against 13,955 um in top run 11). The chip may route
over the block only on M8 and above. No chip-level route over the block has been tried.

.. list-table:: Layers by level, lane run 17 and top run 11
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
     - abstract blocks M1 to M7 over the whole outline; VDD and VSS pins on M7 (73 shapes each)

In top run 21 the top's signal wires inside the partition outlines are only the access to the partitions' edge
pins (6.5 um on M4 and 155.8 um on M5), and over the SRAMs they run on M5 to M7 (14,725, 10,454 and 6,159 um),
with 13.2 um of access to the SRAM pins on M4. Keep-outs inside the block are a
1.08 um halo of rows around every partition and SRAM, the 8.016 um channels, and the 1.08 um core inset on each
edge. The chip must keep its own cells and its wires on M1 to M7 outside the die outline.

.. list-table:: Power straps of tical_top, top run 21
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

Offsets count from the core's lower-left corner. The widths, pitches and offsets were read from the special nets
of top run 21's routed database by ``scripts/integration_figures.tcl``, and equal top run 11's.

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS, in one voltage domain at the kit's 0.7 V nominal. It has no power
switches, level shifters or isolation. The chip connects its grid to the 73 VDD and 73 VSS straps on M7 (top run
11).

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
     - VDD 0.49 % (3.43 mV), VSS 0.48 % (3.34 mV), both at rx_clk tree buffers
     - lane run 17, sign-off ``ir`` check
   * - ``tical_top``, partitions unloaded
     - 2.0 %
     - VDD 0.85 % (5.92 mV), VSS 0.87 % (6.09 mV), both at ``u_lane_ctl_2``'s SRAM, with each SRAM loaded
       with 5.3 mW and each partition with 0 W (estimate)
     - top run 11, sign-off ``ir`` check
   * - ``tical_top``, partitions loaded
     - 2.0 %
     - VDD 0.88 % (6.17 mV), VSS 0.87 % (6.09 mV), with each partition loaded with 37.3 mW at its M6 pins
       (estimate)
     - top run 11, ``signoff run --only ir,power``

The top's ``ir`` check in the closing run loaded every partition with 0 W, because the entry that gives
``tical_lane`` its power had been lost from the top's sign-off configuration. With the entry back, the same
databases read the loaded figures above. The two levels' worst drops add to 1.37 % of the 3 % limit.

The top draws 53.96 mW in the sustained workload at TT (top run 11, sign-off ``power`` check). Of this, 11.6 mW is
in its own cells and 42.4 mW in the eight SRAMs. Each SRAM counts 5.3 mW: 2.3 mW from the internal and leakage
figures of its typical view and the 3 mW that the sign-off configuration adds for it. The SRAM figures are
estimates, since the SRAM has no characterized power model. The 53.96 mW does not include the partitions, whose
Liberty views carry no power. A partition draws 37.26 mW in the same workload (lane run 17), and the top's power
check with each partition counted at 37.3 mW reads 352.4 mW for the block (top run 11, ``--only ir,power``), an
estimate since it rests on the SRAM figures and on the partition's one figure.

Clocks
------

Every clock enters at a pin of its own and reaches a ``tical_clock_mux`` at its domain root, which passes
scan_clk instead in shift mode. The lane clocks go straight from their south pins to the partition under them.
cal_clk, ring_clk and scan_clk enter on the west edge at the strip. cal_clk runs on a buffered trunk along the
strip and an H-tree to one tap per lane column, one for the top registers and one for the scan-out retiming flops.
Each partition's cal_clk pin and each SRAM's clock pin hang directly on their column's tap (Hawkmoth-TICAL
specification, section Clock trees). Top run 11 was built with this tree.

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

Insertion and skew were measured on the routed databases with extracted parasitics by
``scripts/clock_insertion.py``, once on the partition alone (``make measure-lane``) and once flat over both levels
from the top's clock pins (``make flat-timing``), with the routed netlist and parasitics of lane run 17 in every
partition. Neither measurement uses an abstract view.

.. list-table:: Insertion and skew at SS
   :header-rows: 1
   :widths: 22 22 30 26

   * - Clock
     - Limit
     - Measured
     - Run
   * - ``rx_clk``, inside a partition
     - insertion 350 ps (250 ps aimed)
     - 194.9 to 234.4 ps over 7,323 sinks; S5 flops 203.3 to 216.4 ps
     - lane run 17, partition alone
   * - ``rx_hclk``, inside a partition
     - insertion 350 ps
     - 227.6 to 234.5 ps over 196 sinks
     - lane run 17, partition alone
   * - ``rx_clk`` and ``rx_hclk`` sinks together
     - skew 80 ps
     - 39.6 ps inside a partition
     - lane run 17, partition alone
   * - ``rx_clk_N`` and ``rx_hclk_N`` from the top's pins
     - skew 80 ps, insertion 350 ps
     - 39.5 ps over 7,519 sinks in each lane, insertion 196.6 to 236.1 ps; S5 flops 205.0 to 218.1 ps
     - top run 11 with lane run 17, flat
   * - ``rx_clk`` and ``rx_hclk`` at TT and FF
     - 
     - skew 36.8 ps, insertion up to 190.1 ps at TT; 35.8 ps and 164.5 ps at FF
     - top run 9 at the clock tree with lane run 16 (placement parasitics at the top, estimate)
   * - ``cal_clk`` over both levels
     - insertion 595 ps, skew 100 ps
     - 462.9 to 574.1 ps, skew 111.2 ps over 3,919 sinks, skew unmet
     - top run 11 with lane run 17, flat
   * - ``cal_clk`` over both levels at TT and FF
     - skew 100 ps
     - skew 66.7 ps at TT, 56.2 ps at FF
     - top run 9 at the clock tree with lane run 16 (placement parasitics at the top, estimate)
   * - ``cal_clk`` inside a partition
     - 
     - 73.3 to 75.9 ps from the partition pin over 83 sinks
     - lane run 17, partition alone
   * - ``ring_clk``
     - none
     - 100.5 to 110.1 ps inside a partition; 109.4 to 552.8 ps over both levels (443.4 ps over 632 sinks)
     - lane run 17; top run 11 with lane run 17, flat
   * - ``scan_clk``
     - none
     - not measured by the project's scripts
     - 

The cal_clk sinks of the flat measurement fall into the groups below. The ranges are the ``measure: sink`` lines of
cal_clk in the measurement's timing log (rise arrival at SS).

.. list-table:: cal_clk arrival at SS by group, top run 11 with lane run 17
   :header-rows: 1
   :widths: 50 14 36

   * - Sinks
     - Count
     - Arrival (ps)
   * - lane controllers' flops
     - 3,152
     - 512.2 to 574.1
   * - sinks inside the partitions
     - 664
     - 516.5 to 573.2
   * - ring node, cal_clk side
     - 31
     - 563.6 to 565.5
   * - end latches of the top's scan segments
     - 8
     - 529.3 to 569.6
   * - cal_rst_n synchronizer
     - 2
     - 546.5 to 552.7
   * - top registers
     - 46
     - 502.4 to 506.8
   * - scan-out retiming flops
     - 8
     - 513.7 to 516.8
   * - SRAM clock pins
     - 8
     - 462.9 to 517.0

The routed block misses the cal_clk skew limit by 11.2 ps. The SRAM clock pins set the low end (``u_lane_ctl_4``'s
at 462.9 ps), since the tree clocks each SRAM ahead of its controller's flops on purpose. Without them the sinks
span 502.4 to 574.1 ps (71.7 ps). The top run 9 estimate of 96.5 ps at the clock tree, with placement parasitics,
did not hold after routing. An SRAM must be clocked 40 to 170 ps ahead of its controller's flops at SS
(Hawkmoth-TICAL specification, section Clock trees). In top run 11 each SRAM leads its controller's earliest flop
by 33.4 to 59.6 ps at SS, and those of ``u_lane_ctl_1`` and ``u_lane_ctl_5`` lead by only 33.5 and 33.4 ps. The
hold account still reads +14.6 ps at the SRAM pins at FF without any hold buffer (top run 11), but that figure rests
on the SRAM's typical-only view and is an estimate.

Constraints
-----------

Each level has one constraint file for both modes and one file a mode, which sets the mode's case analysis. The
chip reads the top's files. The closing run's delivery also writes them out for each mode (``tical_top_func.sdc``
and ``tical_top_shift.sdc`` in ``build/handoff``).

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
port path (Hawkmoth-TICAL interface specification, section Ports of tical_top). Top run 11's sign-off timing
applied these settings at SS, TT and FF in both modes, and its ``sdc`` check passes.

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

The timing exceptions of the top are listed below with their reasons. Sign-off's ``exceptions`` check of top run
11 found a path and a written reason for each of the 26 exceptions, and its ``constrained`` check found no
unconstrained endpoint in either mode.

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

.. list-table:: Timing by mode, both levels flat, top run 11 with lane run 17
   :header-rows: 1
   :widths: 30 70

   * - Mode, check, corner
     - Worst slack
   * - func, setup, SS
     - -20.0 ps on 5 rx_clk endpoints in each lane (``u_coef_bank/view_offset``), -17.5 ps on 7 cal_clk endpoints
       (worst at ``u_lane_ctl_3/sram_wdata[59]``)
   * - func, hold, SS / TT / FF
     - +44.0 / +25.0 / +9.4 ps
   * - ``corr_data``, setup at SS and hold at FF
     - +15.5 ps (``corr_data_4``) and +200.2 ps (``corr_data_7``)
   * - shift, setup, SS
     - +3,520.9 ps
   * - shift, hold, SS / TT / FF
     - +20.6 / +4.3 / -7.5 ps, at FF on 17 SI pins

These are the figures of ``make flat-timing`` (``scripts/flat_timing.py``) in the closing run, which reads the
routed netlists and parasitics of both levels. The sign-off runs of each level give the same misses (lane run 17:
setup -20.0 ps on 5 endpoints and hold -7.5 ps at FF on 2 SI pins; top run 11: setup -17.5 ps on 7 endpoints, from
``u_top_regs/deadband_skew`` to ``u_lane_ctl_3/sram_wdata``, and hold -0.5 ps at FF on the SI pin of
``u_lane_ctl_5/debug_data[24]``). The 17 SI pins of the flat shift hold are the partition's two in each lane and the
top's one, and their slacks add up to the flat run's total of -116.2 ps.

Resets
------

Each domain has its own active-low reset pin: ``rx_rst_n_N`` for lane N's rx_clk and rx_hclk logic,
``cal_rst_n`` for the cal_clk logic of the top and of every partition, and ``ring_rst_n`` for every ring node.
Each pin may be asserted asynchronously and is released through a two-stage reset synchronizer for each clock.
Every flop resets synchronously, so the clocks must run during reset. What a reset of one domain alone does is
given in the Hawkmoth-TICAL specification, section Resets.

Every reset pin must be held low for at least 16 ring_clk periods (160 ns) with every clock running. The longest
chain that a reset must clear needs 35 ns (``ring_rst_n``), so the minimum leaves a margin of more than four. The
testbench applies the resets at that length from a random start state, alone and together, and those runs passed
on the RTL and on the routed netlist in top run 11's sign-off (``bench`` and ``gatesim``).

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
first word captured after the reset reaches it, in cycle 5, counting as cycle 0 the first cycle in which lane N's
synchronized reset is released.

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

.. list-table:: Composition of each top chain, top run 11 with lane run 17
   :header-rows: 1
   :widths: 26 22 52

   * - Segment
     - Flops
     - Lockup latches
   * - lane 0 to lane 7, each
     - 957 or 958
     - one at the end of every chain, three more inside chain 7 where it changes clock domain
   * - top segment k
     - 412 or 413
     - one at the end of every segment, one more inside segment 7
   * - retiming flop
     - 1
     - 
   * - whole chain
     - 8,069 to 8,078
     - 64,598 flops in the eight chains

The scan shift simulation (``make scan-shift-top``) passed all eight chains on top run 11's routed netlist with
lane run 17's routed netlist in the partitions, and ``make scan-shift-lane`` passed the partition's eight chains
(7,661 flops) on lane run 17's. Top run 11 is the first routed top with the chain order above.

Shift timing of the routed block, flat over both levels (top run 11 with lane run 17), reads +3,520.9 ps of setup
at SS and -7.5 ps of hold at FF. The hold misses are the partition's own two SI pins in each lane and one SI pin in
the strip (under Constraints), so no hop between partitions and no hop into the top's segment misses hold. The
top's sign-off in shift (top run 11) reads ``scan_out`` with +4,627.9 ps of setup at SS and +25.3 ps of hold at
FF against the 5 ns budget, and the retiming flops' SI with +3,631.1 ps of setup at SS. The partition's
``scan_out`` budget is 4.0 ns and its ``scan_in`` budget 6.0 ns, from the lockup latch that launches half a period
late. The slack of each hop into a partition was last read on its own by flat timing of top run 8 with lane run 16,
with the earlier chain order in which each chain passed the top's segment before lane 0: +5,005.1 ps of hold at FF
and +2,823.4 ps of setup in shift.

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
   * - top power, 53.96 mW, and the block's total of about 352 mW
     - top run 11, lane run 17
     - SRAMs at 5.3 mW each from their typical view and the 3 mW added for each; partitions carry no power in
       their Liberty views, so their 37.26 mW is added by hand
   * - top IR drop with the partitions unloaded, 0.87 %
     - top run 11, sign-off ``ir``
     - SRAMs at 5.3 mW each, partitions at 0 W
   * - top IR drop with the partitions loaded, 0.88 %
     - top run 11, ``--only ir,power``
     - SRAMs at 5.3 mW, partitions as a current of 37.3 mW at their M6 pins
   * - hold at the SRAM pins, +14.6 ps at FF, and the SRAM clock lead that it rests on
     - top run 11
     - typical-only SRAM view (218 ps clock-to-output), with 10 % derate
   * - hold-repair account, SRAM pins (top 0 buffers at every corner)
     - top run 11
     - typical-only SRAM view; load changes not re-timed
   * - the top's sign-off setup and hold (-17.5 ps and -0.5 ps) and every path across the partition edge in it
     - top run 11
     - partition Liberty views of lane run 17, written per corner from the routed lane
   * - cal_clk skew at TT and FF
     - top run 9
     - placement parasitics at the top
   * - lane clocks at TT and FF through the top
     - top run 9
     - placement parasitics at the top

Flat timing (top run 11 with lane run 17) reads the routed netlists of both levels instead of the views, and finds
the same worst slacks as the sign-off of each level. That checks the views for the functional mode and for shift
hold. The flat clock measurement of the same runs also reads the partitions' routed netlist, so the cal_clk and
lane-clock figures at SS are not estimates. The top of the closing run was routed on the committed partition
views, and the lane's ``rebuilt`` check in lane run 17 found the views rebuilt by that run equal to them (4 of 4
items), so top run 11 rests on lane run 17's own views.

What was not checked
--------------------

Both levels of the current RTL pass sign-off: lane run 34 and top run 25, each in SIGNOFF PASS, built in one
``make signoff`` from a clean clone (run record The closing run on commit f0ed530). The project's checks pass on
the same two databases, the cal_clk skew over both levels included (98.2 ps against 100 ps). The tables of these notes give the figures of the run that each of them
names, and many are still those of earlier runs.

- The release bars were not met. No ``--release`` run was made on lane run 34 or top run 25; the release runs of
  release 1.0, on a rebuild of its closing run's design, failed on every open row of that time, and the top's also
  on its record of the power figure (run record Release 1.0 and the closing run).
- The timing ECO stage is off at both levels; its trials are in the run records Timing ECO on the routed levels
  and cal_clk skew through the hierarchy.

The following figures are kept from an earlier run, because the closing run does not contain them:

- The lane clocks and the cal_clk skew at TT and FF through the top (top run 9, at the clock tree with placement
  parasitics). The closing run measured the clocks flat at SS only.
- The slack of each scan hop into a partition on its own (top run 8 with lane run 16, earlier chain order). The
  closing run's flat shift timing gives the worst slack of each corner, and no hop is among its misses, but the
  hops' own slack was not read.

The following were not run or cannot be run with what the block has:

- DRC outside the deck's sample. The deck ran on 36 of the lane's 162 windows (lane run 17) and 370 of the top's
  1,848 (top run 11), and its markers in the 13 and 17 rules that stock blocks also break (17,562 and 157,220) are
  not judged.
- Antenna rules. Sign-off's antenna check reports no result at both levels (lane run 17, top run 11) because the
  kit has no antenna rules.
- Chip-level IR drop. The block's share covers the drop from its M7 pins, held ideal. The chip's grid up to those
  pins, dynamic IR drop and electromigration were not analysed.
- The SRAM. ``fakeram7_128x64`` has no layout, so its cells are empty in the GDS, and DRC and LVS do not see
  inside it. Its timing has a typical view only, and its power is that view's figures plus the 3 mW counted for
  it.
- Scan capture, which is not a mode of the block. No session times a capture cycle.
- ``ring_clk`` skew, which has no limit. It spreads over 443.4 ps over both levels (top run 11 with lane run 17) and
  was not balanced.
- ``scan_clk`` insertion and skew, which the project's scripts do not measure.
- A timing model of ``tical_top``. The closing run's delivery holds the top's abstract LEF, routed GDS with the
  partitions merged, netlists, SPEF at three corners and constraints for both modes, with the partition's
  abstract, Liberty views and SPEF, but no Liberty view of the top.
- No chip-level route over or around the block, and no timing against the chip's own clock sources, has been
  made.
