# Hawkmoth-TICAL

Hawkmoth-TICAL is the background skew, gain and offset calibrator of an eight-lane 64 GT/s PAM4 ADC-based
receiver, built in ASAP7 at a 1.0 GHz word clock. Each of the eight lane partitions (`tical_lane`, hardened once
and placed eight times) corrects a word of 32 7-bit samples per rx_clk cycle with one three-tap FIR per sub-ADC and
correlates the returned decisions and error signs with its samples and slopes. The top (`tical_top`) accumulates
those statistics in one 128x64 SRAM per lane and sends coefficient steps back, holding each lane's mean skew
correction at exactly zero. The design is described in the Hawkmoth-TICAL specification and its ports and
registers in the Hawkmoth-TICAL interface specification, both in `doc/`.

![the top routed, with its eight lane partitions and eight SRAMs](runs/tical_top_route.png)

The lane partition is shown placed in `runs/tical_lane_place.png`.

The design is **not signed off**. Both levels have been taken to GDS and through a whole `signoff run`, recorded in
`runs/signoff.csv`: the lane partition in lane run 16 and the top, on that lane's GDS and views, in top run 8. Both
runs end in SIGNOFF FAIL. No whole run has been made since, so the verdicts below are still those of lane run 16
and top run 8.

Several of their failures have been traced and fixed in the sources since, each checked by a partial run named in
the table: the gate-level simulation failures were bench faults (both levels now pass `gatesim` on the run 16 and
run 8 netlists), the lane's mutant bars are met, the scan ports and their exceptions are constrained by mode (`sdc`
and `exceptions` pass on both routed databases), the top's chains pass the lanes first (so `equiv` and `rtl` find no
rewired macro input), the cause of most DRC markers at both levels was found in the threshold recovery stage, and
the cal_clk tree was rebalanced at the top. Still open are the lane's timing, slew, router violations, LVS and DRC,
the top's small setup and hold misses, and the cal_clk skew on a routed top. Every open item stands in
`signoff/pending` with its figure. The RTL changes after its freeze are listed in the specification's section RTL
freeze.

## Targets and measured results

Every figure names the run that made it. Run records are in `runs/`, and `runs/signoff.csv` holds the figures of
the recorded sign-off runs. Setup is timed at SS (0.63 V, 100 C) and hold at FF with 5 % derate and 3 % setup
uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| whole sign-off, lane | SIGNOFF PASS | SIGNOFF FAIL: 17 checks pass; mutants, gatesim, routing, drc, lvs, slack, electrical, sdc, exceptions fail | lane run 16 (`runs/lane_route.rst`) |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; gatesim, equiv, rtl, drc, slack, sdc, levels fail | top run 8 (`runs/top_route.rst`) |
| throughput | 256 GS/s | 256.0 GS/s | bench workload, both sign-off runs |
| ADC pins to corrected word | at most 6 rx_clk cycles | 5 | bench workload, both sign-off runs |
| coverage | 90 % of lines and branches | top 98.8 / 98.2 %, lane 97.7 / 95.7 % | both sign-off runs |
| mutants | 85 % caught, 70 % in control logic | top 29 of 30 (96.7 %), control 16 of 20 (80 %) in top run 8; lane 30 of 30 (100 %), control 17 of 20 (85 %) with the lane_registers and bank_limits runs (`runs/bench.rst`) | top run 8, lane mutants run |
| gate-level simulation | every bench run passes on the netlists | both levels pass from seeds 1 to 3 and all ones, on lane run 16's and top run 8's synthesized and final netlists, after three bench faults and the sum_wait assertion's reset were fixed | `signoff run --only gatesim` (`runs/gatesim.rst`) |
| lane setup, SS | met | -20.0 ps on 5 of 15,325 endpoints, unmet | lane run 16, sign-off |
| lane hold, SS / TT / FF | met | +20.7 / +4.3 / -7.5 ps (2 endpoints), unmet at FF | lane run 16, sign-off |
| top setup, SS | met | -4.6 ps on 1 of 10,805 endpoints, unmet | top run 8, sign-off |
| top hold, SS / TT / FF | met | +32.0 / +12.8 / -1.8 ps (1 endpoint), unmet at FF | top run 8, sign-off |
| lane clock insertion at SS | 250 ps aimed, at most 350 ps | rx_clk 194.9 to 234.4 ps, S5 flops 203.3 to 216.4 ps | `scripts/clock_insertion.py` on lane run 16 |
| rx_clk and rx_hclk sinks together | within 80 ps | 39.6 ps | lane run 16 |
| corr_data at the top, SS (R5) | met | +13.3 ps worst over the eight lanes, S5 clock pins at 288 to 291 ps | `scripts/flat_timing.py`, top run 8 with lane run 16 |
| cal_clk over both levels | within 595 ps, 100 ps skew | 389.1 to 579.4 ps, 190.3 ps skew over 3,919 sinks, skew unmet (top run 8, routed); 475.1 to 571.6 ps, 96.5 ps skew at SS (66.7 TT, 56.2 FF) at the tree of top run 9, on placement parasitics, not yet routed | `scripts/clock_insertion.py`, top runs 8 and 9 with lane run 16 (`runs/cal_clk_skew.rst`) |
| flat timing over both levels | met | rx_clk setup -20.0 ps and cal_clk -4.5 ps at SS, shift hold -7.5 ps at FF on 17 SI pins, each as in the levels' own runs; the earlier -272.3 ps and -4.7 ns came from the script's mode handling, now fixed | `scripts/flat_timing.py`, top run 8 with lane run 16 (`runs/flat_timing.rst`) |
| lane detailed routing | no violation | 28 router violations after 40 iterations, unmet | lane run 16 |
| top detailed routing | no violation | 0 | top run 8 |
| DRC | no class of error beyond a stock block's | lane 13,161 markers in 36 of 162 windows, top 55,257 in 370 of 1,848, unmet; the threshold recovery stage had dropped the router's patch shapes, and with it fixed four 10 um windows of lane run 16 read 0 V1.M2.EN.2 and 0 M3.S.6 (from 1,402 and 165) | both sign-off runs; `runs/drc_v1.rst` |
| LVS | clean | lane 3 shorts and 6 missing shapes, top clean | both sign-off runs |
| IR drop | lane 1.0 %, top 2.0 % | lane 0.49 %; top 0.996 % on VSS at a clock buffer of the top registers, the same with or without the partitions' load; VDD 0.85 % unloaded (whole run) and 0.88 % with each partition loaded with its 37.3 mW | lane run 16; top run 8 with `--only ir` |
| power | 3 mW an SRAM | lane 37.3 mW; top 54.1 mW for its own cells and the SRAMs at 3 mW each, with the partitions drawing nothing in that run (estimate, typical-only SRAM model) | both sign-off runs (`power`) |
| lane hold-repair account | at most 8 % of cell area | 1,328 buffers inserted, 1.10 %; needed at SS / TT / FF 0.15 / 0.25 / 0.38 % (table below) | `scripts/hold_account.py` on lane run 16 |
| top hold-repair account | at most 8 % of cell area | 1,224 buffers inserted, 1.56 %; needed at SS / TT / FF 0.13 / 0.26 / 0.44 % (table below; SRAM-pin figures are estimates) | `scripts/hold_account.py` on top run 8 |
| partition outline | 1:2 | 86.4 x 172.8 um | lane run 10 |
| partition utilization | 62 % | 61.23 % | `scripts/utilization.py` on lane run 16 |
| SLVT share | at most 25 % of cells | lane 23.37 % after threshold recovery; top 19.72 % | `scripts/slvt_share.py` on lane run 16 and top run 8 |
| scan chains | 8 a level, every chain shifts | lane 8 of 957 or 958 flops pass; top 8 chains of 8,069 to 8,078 flops pass | `scripts/scan_shift.py` on lane run 16's routed netlist, and on top run 8's with lane run 15's global-route netlist |
| reset check | no control output unknown after reset | pass at both levels | `scripts/reset_xcheck.py` |
| channels | at most 10 um | 8.016 um between partitions and at both ends | `scripts/utilization.py` on top run 8 |
| lane cells | about 64,000 planned, 52,000 ceiling checked at 1.5 times | 63,768 at synthesis; sign-off's size check passes | lane run 16 |
| top cells | about 37,000 planned, 28,000 ceiling checked at 1.5 times | 37,101 at synthesis, 45,002 placed; sign-off's size check passes | top run 8 |

### Hold-repair account by corner

Hold-buffer area each corner needs, by the class of the path that needs it, as area in um2 and share of the
level's cell area, with the class's worst hold slack with the buffers and without them. A buffer counts at a corner
when its worst hold path would fail there without the hold buffers on it (`runs/hold_account.rst`). Lane run 16 and
top run 8, func and shift. Load changes are not re-timed, so these figures are estimates, and the SRAM-pin figures
also rest on the typical-only SRAM model.

| level, corner | lane-clock crossings | SRAM pins | scan | other | total (limit 8 %) |
| --- | --- | --- | --- | --- | --- |
| lane SS | 12.68 um2, 0.14 %, +109.1 / -29.4 ps | none | 0.87 um2, 0.01 %, +20.6 / -61.0 ps | 0, +21.2 / +21.2 ps | 0.15 % |
| lane TT | 20.41 um2, 0.23 %, +63.9 / -29.4 ps | none | 1.31 um2, 0.01 %, +4.3 / -49.3 ps | 0, +20.1 / +10.2 ps | 0.25 % |
| lane FF | 29.01 um2, 0.33 %, +33.7 / -34.1 ps | none | 4.52 um2, 0.05 %, -7.5 / -43.5 ps | 0, +9.4 / +4.2 ps | 0.38 % |
| top SS | none | 0, +123.0 / +31.1 ps | 1.24 um2, 0.02 %, +32.0 / -33.1 ps | 6.05 um2, 0.11 %, +54.4 / -304.9 ps | 0.13 % |
| top TT | none | 3.43 um2, 0.06 %, +58.1 / -9.9 ps | 2.62 um2, 0.05 %, +12.8 / -43.3 ps | 9.04 um2, 0.16 %, +35.3 / -276.6 ps | 0.26 % |
| top FF | none | 7.58 um2, 0.13 %, +22.7 / -32.3 ps | 4.88 um2, 0.09 %, -1.8 / -51.7 ps | 12.83 um2, 0.22 %, +3.9 / -263.5 ps | 0.44 % |

The flow inserted more buffers than any one corner needs (lane 1,328 buffers, 1.10 %; top 1,224, 1.56 %), since it
repaired with scan_en free and its merged timing put many of them on D paths clocked by scan_clk, which no mode
captures.

## RTL freeze

The RTL in `rtl/` was frozen at commit 0219aa2, as the specification's section RTL freeze states. Until the
first sign-off it changes only where a failing test, a review finding or a timing report gives the reason, and each
change is listed there. The `eco/` patch route is kept for changes asked for as ECOs on the released design. At the
freeze the lane partition is 86.4 by 172.8 um (14,930 um2) for 62 % utilization of its core, and the top is
763.344 by 230.04 um.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`build/` holds every result and is never committed.

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (below) |
| `make signoff` | both levels from RTL to GDS, `signoff run --record` on each, the project's own checks and `make handoff` (`scripts/make_signoff.sh`); the lane and the top's flow up to routing run side by side, the top on the committed partition views, which the lane's `rebuilt` check holds to the views rebuilt in the same run; each step's start and end go to `build/signoff_stages.log`; it takes about five hours |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final` | the lane partition by stage; each stage restarts from the database that the one before saved; `lane-route` also runs the routing ECO stage (no round by default), the threshold recovery stage and the timing ECO stage (`lane-timing-eco`, and `top-timing-eco` in `top-route`), which runs only with `TIMING_ECO=1` until its routing works |
| `make lane-views` | the lane's abstract LEF and Liberty models, one corner to an OpenROAD session |
| `make lane-clock-report` | insertion by clock and corner at the lane's registers, its S5 flops and its capture flops |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top by stage, on the lane's views |
| `make scan-shift-lane`, `scan-shift-top` | the scan shift simulation of every chain (`scripts/scan_shift.py`) |
| `make reset-xcheck` | the four-state Icarus reset check of both levels (`scripts/reset_xcheck.py`) |
| `make measure-lane`, `measure-top`, `flat-timing` | utilization and channels, SLVT share, clock insertion and skew, hold-repair account, and flat timing over both levels |
| `make handoff` | the delivery of both levels from their final databases into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (partition), netlists, SPEF by corner and SDC for `func` and `shift`; `make handoff-check-gds` streams the top's GDS into KLayout and finds each partition instance at its place |

`make test` runs, with the lane's placement beside the simulations:

- the reference model's self-test (`python3 -m unittest`),
- `signoff run --only lock,design,bench,coverage` at both levels, with `mutants` at the top,
- the reset check, and the measurement scripts on their bad inputs from `tests/cases/`, each of which must fail,
- the lane through global placement with its scan chains, failing on an unconstrained endpoint, a constraint that
  matches nothing, an illegal macro or an unconnected supply,
- the floorplan and scan check of the placed lane (`scripts/check_floorplan.py`), and the same check on wrong
  target files from `tests/cases/`, which must fail,
- the scan shift simulation of the placed lane, and the same simulation with a chain cut, opened or doubly driven
  by a case from `tests/cases/`, which must fail,
- `signoff run --early` on the placed lane and on the top's synthesized netlist.

The own scripts stand in for what `signoff` does not measure: a scan shift through every chain, a four-state
reset check, flat timing over both levels, insertion and skew through the hierarchy, utilization and channel
widths, the SLVT share and the hold-repair account. `signoff` itself is never wrapped or repeated by them.

Each top chain passes lanes 0 to 7 before the top's own segment, so every partition scan pin is connected as in
the RTL and only the top's `scan_out` is rewired at placement. On top run 10's placement the top's `equiv` and `rtl`
checks find no differing macro input; top run 8's routed layout still has the earlier order.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `tical_pkg.sv` holds `COEF_W` and the entry formats |
| `sim/` | the simulation model of the kit's `fakeram7_128x64`, which ships an empty stub |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model in Python |
| `constraints/` | SDC by level, with one file a mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts by level: floorplan, pins, macros, power grid, scan, clock tree, routing; `flow/scan_chains.tcl` stitches the chains of either level |
| `mk/` | make targets by level and for the own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, the open items (`signoff/pending`) and design descriptions |
| `scripts/` | the project's own checks |
| `tests/` | the model's self-test, the reset-check bench and the bad inputs of every own check (`tests/cases/`) |
| `doc/` | specification, interface specification, design review and integration notes |
| `runs/` | the run table, run records, layout pictures, report excerpts and `signoff.csv` |
