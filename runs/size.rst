Size and coefficient width
==========================

The plan puts 26,000 cells in each partition and 14,000 in the top. The first syntheses counted far more, and the
coefficient width ``COEF_W``, the one size parameter that the specification leaves open (5 to 8), moves the count
by only a few percent.

.. list-table:: Lane cells at synthesis
   :header-rows: 1

   * - Synthesis
     - ``COEF_W``
     - Cells
     - Notes
   * - Yosys ``synth`` and ``abc -D 1000``, RVT
     - 5
     - 38,235
     - unit study of the RTL
   * - same
     - 6
     - 39,364
     - 
   * - same
     - 8
     - 47,070
     - 
   * - flow (hierarchical, ``-noabc``, LVT, RVT and SLVT), first run
     - 6
     - 68,624
     - before the slope history became a shift register
   * - flow, lane run 10
     - 5
     - 63,768
     - 8,012 um2, 7,661 flops

``COEF_W`` is set to 5, the accepted value that comes nearest the planned 26,000 cells. The partition is still
2.5 times the plan. The largest units in the flow's synthesis of run 10 are the 32 FIR columns (855 cells and
105 um2 each), the 32 correlators (544 to 613 cells each), the coefficient bank (7,401 cells), the slope history
(5,685 cells) and the frame control (1,628 cells). Every flop is a scan flop, and ASAP7's only scan flop (SDFH)
has a QN output alone, so about 7,700 of the 8,800 inverters of the lane sit on flop outputs. A full adder costs
about three cells in this mapping, and the statistics' widths, both coefficient banks and the 2,048-bit slope
history are fixed by the specification. Nothing was padded or cut.

The locked configuration gives 52,000 cells for the lane and 28,000 for the top, and the sign-off size check allows
1.5 times that in the synthesized netlist, so both levels pass it (63,768 in lane run 16 and 37,101 in top run 8).

The top's own logic was 22,728 cells in a Yosys unit synthesis with the lanes as black boxes, 94 % of it in the
eight lane controllers (2,660 cells each, with a 64-bit read-modify-write adder and three 32-bit masks). The flow's
synthesis of top run 8 counted 37,101 cells, and the floorplan adds about 5,400 port buffers.

Corrected planned size
----------------------

The planned size is corrected to the measured one: about 64,000 cells a partition and 37,000 at the top, some
550,000 in all with the port buffers. The specification's table of planned size carries these figures.

.. list-table:: Planned size
   :header-rows: 1

   * - Level
     - First estimate
     - Corrected
     - Measured
     - Sign-off ceiling
   * - Partition
     - 26,000
     - 64,000
     - 63,768 (lane run 10 and lane run 16)
     - 52,000, checked at 1.5 times
   * - Top
     - 14,000
     - 37,000
     - 37,101 (top run 8)
     - 28,000, checked at 1.5 times
