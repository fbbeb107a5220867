Lane partition placement
========================

All lane runs use ASAP7 with synthesis at WC, LVT, RVT and SLVT cells, no adder map, ``-noabc``, hierarchical
synthesis, the scan swap from DFFHQN to SDFH after the floorplan, and 8 threads. The RTL was still changing up to
run 9, so cell counts move a little between runs.

Run 1, pins only
----------------

The first placement had the pins in sub-ADC order and no other guide. In the picture the 32 FIR columns formed a
ring around the coefficient bank, which fans out to all of them, and the S5 flops sat with their FIR, 80 to
150 um from the north pins. The only failing paths were ``corr_data`` outputs (``fir[16]``, -5.4 ps).

Runs 2 to 7, data-flow bands
----------------------------

The FIR columns and their coefficient flops were made hard regions in sub-ADC order across the middle band, with
the S5 flops in a strip under the north pins. The placer keeps other cells out of a region, so every column needs
a channel for repair buffers and the bank's shared logic. Runs 2 to 6 stopped in detailed placement::

    [ERROR DPL-0036] Detailed placement failed.

with 180 to 474 cells that global placement had left in the channels. Run 4 also stopped with GPL-0301 (a region
115 % full), because flattened names had put 402 coefficient flops into column 0. The fix was to assign the
coefficient flops to their column by a breadth-first search of their fanout, to keep 12-site channels between
columns, and to allow detailed placement a displacement of 400 rows. Run 7 placed, met every internal path and
lost 74 ps on all 256 ``corr_data`` outputs: the inverter on each S5 flop's QN belonged to its FIR group, stayed in
the middle band, and the output path ran 80 um south and back.

Run 8, the output strip
-----------------------

The QN inverters joined the strip, and the S5 flops, their inverters and the port buffers were made SLVT, as
finding R5 of the design review asks. The output path now spends 89 ps of the 160 ps that the 810 ps budget
leaves (from ``build/tical_lane/reports/3_place_slack.txt`` and the path report of run 10)::

    fir[27].u_fir/corrected[7] CLK->QN   51.3  SDFHx1_ASAP7_75t_SL
    fir[27].u_fir/_1573_                 14.3  INVx1_ASAP7_75t_SL
    output608                            23.4  BUFx2_ASAP7_75t_SL
    slack                               +70.6

Runs 9 and 10, outline from the measured area
---------------------------------------------

The die was recomputed from the synthesized area (8,012 um2), with 558 um2 for the scan swap and 3 % for the
clock tree, at 62 % utilization: 86.4 by 172.8 um, core 84.24 by 170.64 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 10
   * - Die (um)
     - 95.9 x 191.8
     - 86.4 x 172.8
   * - Utilization at placement
     - 50 %
     - 58.8 %
   * - rx_clk WNS / TNS at SS (ps)
     - -73.6 / -15,454
     - +70.6 / 0
   * - cal_clk WNS / TNS at SS (ps)
     - +196.9 / 0
     - +212.4 / 0
   * - Cells placed (logic, with taps)
     - 66.7k
     - 61,808 / 64,023
   * - Cell area (um2)
     - 8,810
     - 8,455

The tightest internal rx_clk path of run 10 (+110.8 ps) is the coefficient read-back mux from
``u_regs/view_index`` to ``u_coef_bank/view_offset``. A clean rebuild of run 10 gave the same figures and took
14.7 minutes: synthesis 3:21, floorplan 1:06, global placement 4:58, resizing 0:46 and detailed placement 3:03.
``signoff run --early`` on its ``3_place.odb`` passed lock, taps, sdc, constrained and exceptions in both modes
(SIGNOFF PARTIAL).

Unmet and unchecked
-------------------

- Hold at FF with ideal clocks is -28.8 ps on two rx_hclk endpoints of the reset synchronizer, where the 25 ps
  source latency of rx_hclk is applied early and late, and -3.4 ps on 87 rx_clk endpoints of the decision
  unpack, where rx_hclk launches 25 ps early by design. Hold repair belongs to the clock-tree stage and was not
  run.
- SLVT cells are 29 % of the cells at placement, over the 25 % limit.
- The lane holds 63,768 cells at synthesis, over the planned 26,000 (see ``size.rst``).
- Clock tree, routing, IR drop and chain stitching were not run.
