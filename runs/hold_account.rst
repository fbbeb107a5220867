Hold-repair account of lane run 16 and top run 8
================================================

Each level's flow repairs hold once after the clock tree, with the slow and fast corners loaded together,
``scan_en`` and ``test_mode`` free and a margin of 10 ps (``HOLD_SLACK_MARGIN``). The repair names its buffers
``hold<n>``. ``scripts/hold_account.py`` counts them on the routed database and then times the level at SS, TT
and FF, in func and in shift as sign-off does, with the level's extracted parasitics (``6_final.spef``). The top
reads the lane through the views of lane run 16.

Method
------

In each corner and mode, the worst hold path through every hold buffer is found, together with the delay of
every hold buffer on it. With all of them removed, the path's slack would fall by their summed delay. Where that
leaves it negative, the path's buffers are counted from the largest delay down until they cover the shortfall,
and each counted buffer goes to the class of that path at that corner. A buffer whose path meets hold in both
modes with every hold buffer on it removed is not counted at that corner. The loads are left as they are, so the
per-corner figures are estimates.

.. list-table::
   :header-rows: 1

   * - Path class
     - Path
   * - SRAM pins
     - ends on a pin of an SRAM
   * - scan
     - ends on a scan flop's SI, a lockup latch's D, a partition's ``scan_in`` or a ``scan_out`` port
   * - lane-clock crossings
     - launched on rx_clk and captured on rx_hclk of the same lane, or the reverse
   * - other
     - any other path

In each mode the session cuts the input of a scan flop that the held scan enable deselects, and every path of a
clock that the mode holds at its pin (``scripts/mode_cuts.tcl``, as in flat timing). The worst slack of a class
with the buffers is read over all endpoints, and over the rx_clk to rx_hclk paths apart, since a crossing can
hide behind another path to the same endpoint. Without the buffers it is the lower of that and the worst buffered
path of the class less the hold buffers on it.

Results
-------

``make measure-lane measure-top`` runs the account. The figures below come from its two hold-account commands,
run with ``--threads 1`` on the routed databases of lane run 16 and top run 8. Areas are in um2 and as a share of the
level's cell area (lane 8,801.6 um2, top 5,717.9 um2 without the partitions, SRAMs, fill and decap). Slacks are
the worst hold slack of the class in ps, with the buffers and without them.

.. list-table::
   :header-rows: 1
   :widths: 18 6 18 8 10 10 10 10

   * - Level
     - Corner
     - Path class
     - Buffers
     - Area (um2)
     - Share (%)
     - WHS with (ps)
     - WHS without (ps)
   * - tical_lane (lane run 16)
     - SS
     - lane-clock crossings
     - 174
     - 12.68
     - 0.14
     - +109.1
     - -29.4
   * - tical_lane (lane run 16)
     - SS
     - SRAM pins
     - 0
     - 0.00
     - 0.00
     - none
     - none
   * - tical_lane (lane run 16)
     - SS
     - scan
     - 12
     - 0.87
     - 0.01
     - +20.6
     - -61.0
   * - tical_lane (lane run 16)
     - SS
     - other
     - 0
     - 0.00
     - 0.00
     - +21.2
     - +21.2
   * - tical_lane (lane run 16)
     - SS
     - all, against 8 %
     - 186
     - 13.56
     - 0.15
     - 
     - 
   * - tical_lane (lane run 16)
     - TT
     - lane-clock crossings
     - 280
     - 20.41
     - 0.23
     - +63.9
     - -29.4
   * - tical_lane (lane run 16)
     - TT
     - SRAM pins
     - 0
     - 0.00
     - 0.00
     - none
     - none
   * - tical_lane (lane run 16)
     - TT
     - scan
     - 18
     - 1.31
     - 0.01
     - +4.3
     - -49.3
   * - tical_lane (lane run 16)
     - TT
     - other
     - 0
     - 0.00
     - 0.00
     - +20.1
     - +10.2
   * - tical_lane (lane run 16)
     - TT
     - all, against 8 %
     - 298
     - 21.72
     - 0.25
     - 
     - 
   * - tical_lane (lane run 16)
     - FF
     - lane-clock crossings
     - 398
     - 29.01
     - 0.33
     - +33.7
     - -34.1
   * - tical_lane (lane run 16)
     - FF
     - SRAM pins
     - 0
     - 0.00
     - 0.00
     - none
     - none
   * - tical_lane (lane run 16)
     - FF
     - scan
     - 62
     - 4.52
     - 0.05
     - -7.5
     - -43.5
   * - tical_lane (lane run 16)
     - FF
     - other
     - 0
     - 0.00
     - 0.00
     - +9.4
     - +4.2
   * - tical_lane (lane run 16)
     - FF
     - all, against 8 %
     - 460
     - 33.53
     - 0.38
     - 
     - 
   * - tical_top (top run 8)
     - SS
     - lane-clock crossings
     - 0
     - 0.00
     - 0.00
     - none
     - none
   * - tical_top (top run 8)
     - SS
     - SRAM pins
     - 0
     - 0.00
     - 0.00
     - +123.0
     - +31.1
   * - tical_top (top run 8)
     - SS
     - scan
     - 17
     - 1.24
     - 0.02
     - +32.0
     - -33.1
   * - tical_top (top run 8)
     - SS
     - other
     - 83
     - 6.05
     - 0.11
     - +54.4
     - -304.9
   * - tical_top (top run 8)
     - SS
     - all, against 8 %
     - 100
     - 7.29
     - 0.13
     - 
     - 
   * - tical_top (top run 8)
     - TT
     - lane-clock crossings
     - 0
     - 0.00
     - 0.00
     - none
     - none
   * - tical_top (top run 8)
     - TT
     - SRAM pins
     - 47
     - 3.43
     - 0.06
     - +58.1
     - -9.9
   * - tical_top (top run 8)
     - TT
     - scan
     - 36
     - 2.62
     - 0.05
     - +12.8
     - -43.3
   * - tical_top (top run 8)
     - TT
     - other
     - 124
     - 9.04
     - 0.16
     - +35.3
     - -276.6
   * - tical_top (top run 8)
     - TT
     - all, against 8 %
     - 207
     - 15.09
     - 0.26
     - 
     - 
   * - tical_top (top run 8)
     - FF
     - lane-clock crossings
     - 0
     - 0.00
     - 0.00
     - none
     - none
   * - tical_top (top run 8)
     - FF
     - SRAM pins
     - 104
     - 7.58
     - 0.13
     - +22.7
     - -32.3
   * - tical_top (top run 8)
     - FF
     - scan
     - 67
     - 4.88
     - 0.09
     - -1.8
     - -51.7
   * - tical_top (top run 8)
     - FF
     - other
     - 176
     - 12.83
     - 0.22
     - +3.9
     - -263.5
   * - tical_top (top run 8)
     - FF
     - all, against 8 %
     - 347
     - 25.30
     - 0.44
     - 
     - 

Of the buffers on the databases, the lane's 1,328 (96.8 um2, 1.10 %) and the top's 1,224 (89.2 um2, 1.56 %) are
well under the 8 % limit. By where they sit (their loads and the clocks of their fan-in), the lane's are 0.62 %
on lane-clock crossings, 0.36 % on scan and 0.12 % other, and the top's 0.41 % on SRAM pins, 0.25 % on scan and
0.90 % other.

The counted buffers are far fewer than the inserted ones. At FF the lane needs 460 of its 1,328 buffers and the
top 347 of 1,224. Most of the rest served paths that no mode times: with ``scan_en`` free, the flow also
timed the D pins on scan_clk. A first version of the account, which timed the flow's merged constraints, found
900 of the lane's buffers with their worst path on a D pin on scan_clk. The 10 ps margin accounts for others. 58
lane buffers and 133 top buffers lie on no path that either mode times (resets and other paths cut for hold).

The lane's crossings need buffers at every corner, SS included: the decision crossing from rx_hclk into
``u_dec_unpack`` would miss hold by 29 to 34 ps without its chain of six buffers, since rx_hclk may reach its pin
25 ps before rx_clk. The top's largest need is a chain of 23 buffers on ``u_lane_0/ring_in_data[3]``, without
which the ring word into lane 0 would miss hold by 264 ps at FF and 305 ps at SS. The top has no lane-clock
crossing of its own.

Not checked
-----------

The account was not compared with a rerun of hold repair per corner, and a removed buffer's load change was not
timed. The shift hold misses that stand (lane -7.5 ps, top -1.8 ps, both on SI pins at FF) are the levels' own
sign-off results. The top's paths into the partitions end at the views' checks, so hops into ``scan_in`` are not
timed in shift at the top; flat timing covers them (see the flat timing record).
