# Hawkmoth-TICAL

Hawkmoth-TICAL is the background skew, gain and offset calibrator of an eight-lane 64 GT/s PAM4 ADC-based
receiver, built in ASAP7 at a 1.0 GHz word clock. Each of the eight lane partitions (`tical_lane`, hardened once
and placed eight times) corrects a word of 32 7-bit samples per rx_clk cycle with one three-tap FIR per sub-ADC and
correlates the returned decisions and error signs with its samples and slopes. The top (`tical_top`) accumulates
those statistics in one 128x64 SRAM per lane and sends coefficient steps back, holding each lane's mean skew
correction at exactly zero. The design is described in the Hawkmoth-TICAL specification and its ports and
registers in the Hawkmoth-TICAL interface specification, both in `doc/`.

![the top routed, with its eight lane partitions and eight SRAMs](runs/tical_top_route.png)

The picture is top run 25, routed on lane run 32's views. The lane partition is shown routed in
`runs/tical_lane_route.png` (lane run 32; lane run 34 gave the same sign-off figures and views).

## Status

Both levels of the current RTL were built in one `make signoff` from a clean clone of commit f0ed530, with an
empty `build/` (lane run 34 and top run 25, `runs/closing_run_f0ed530.rst`), and both end in **SIGNOFF PASS**
(`signoff run --record`):

| level | run | checks | setup at SS | hold, worst corner | other figures |
| --- | --- | --- | --- | --- | --- |
| `tical_lane` | lane run 34 | 28 pass | +58.6 ps | +7.8 ps | no slew pin, no router violation, IR drop 0.41 %, 36.5 mW |
| `tical_top` | top run 25 | 29 pass | +62.7 ps | +4.8 ps | no slew pin, no router violation, IR drop 0.88 %, 353.9 mW with the partitions and SRAMs |

The project's own checks pass on the same two databases (scan shift of every chain, reset check, utilization,
SLVT share, clock insertion, hold-repair account, flat timing over both levels), the cal_clk skew over both
levels included (98.2 ps against 100 ps), so `signoff/pending` holds no row. `make signoff` took 3 h 8 min
(03:32 to 06:40 UTC). `views/tical_lane` holds lane run 32's views: lane run 34 wrote them again, the same byte
for byte but for the first line, and the top was placed, clocked and routed on them. The release bars
(`signoff run --release`) were not run, and no release has been declared since release 1.0.

Known weaknesses of the current RTL, bench and layout, found by the bench, the runs and reading, are not mended:

- A target reset seen at the edge that forwards byte 10 gives status 0x84, not 0x82, since the outcome is fixed
  at that edge. No bench run checks that case.
- The bench's model takes every entry whose frame closed before a lane's reset pin fell, so it cannot show an
  entry that the controller drops because its grant came after `lock_cal` fell. The `lock_loss_granted` phase
  accepts both outcomes and saw only the added one on the mended RTL.
- The lane's own mutant draw leaves control mutants 99, 100 and 101 in the coefficient bank alive (lane runs 32
  and 34), and the top's leaves 6 and 95 (top run 25), which no input at the top's ports can tell apart
  (`runs/bench.rst`).
- The cal_clk skew over both levels, 98.2 ps against 100 ps (top run 25 with lane run 34), leaves 1.8 ps. In
  the flow's view the trim left SRAM 7 at 496.0 ps, 48.1 ps ahead of its controller and under the 501.1 ps that it
  aims the SRAMs at, since a slower SRAM 7 would have come within 40 ps of its controller.
- The partition's Liberty views carry the 320 ps max_transition of `scripts/liberty_pin_limits.py` on the supply
  pins VDD and VSS too. Timing does not read it.

Release 1.0 (commit f0743fd, `runs/release_1.0.rst`; the repository holds no tags) is an earlier state, on the
closing run of commit e453f90 (lane run 17 and top run 11), in which both levels ended in SIGNOFF FAIL.

## Targets and measured results

Every figure is lane run 34's or top run 25's, as the run column says. Run records are in `runs/`, and
`runs/signoff.csv` holds the figures that both runs recorded. Setup is timed at SS (0.63 V, 100 C) and hold at SS,
TT and FF, with 5 % derate, 3 % setup uncertainty and 8 ps hold uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| whole sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | lane run 34, `signoff run --record` |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | top run 25, `signoff run --record` |
| release bars | SIGNOFF PASS with `--release` | not run | |
| throughput | 256 GS/s | 256.0 GS/s | bench workload, both levels |
| ADC pins to corrected word | at most 6 rx_clk cycles | 5 | bench workload, both levels |
| coverage | 90 % of lines and branches | lane 98.8 / 98.4 %, top 99.4 / 99.4 % | lane run 34 and top run 25 (`coverage`) |
| mutants | 85 % caught, 70 % in control logic | lane 100 %, control 85 % (survivors 99, 100 and 101); top 96.7 %, control 95 % (survivors 6 and 95, which no input at the top's ports can tell apart, `runs/bench.rst`) | lane run 34 and top run 25 (`mutants`) |
| gate-level simulation | every bench run passes on the netlists | lane 12 of 12, top 24 of 24 | lane run 34 and top run 25 (`gatesim`) |
| lane setup, SS | met | +58.6 ps | lane run 34, `signoff run --record` |
| lane hold, SS / TT / FF | met | +24.9 / +14.9 / +7.8 ps | lane run 34, `signoff run --record` |
| top setup, SS | met | +62.7 ps (`corr_data_0`; +65.1 ps inside the top) | top run 25, `signoff run --record` |
| top hold, SS / TT / FF | met | +18.4 / +9.4 / +4.8 ps | top run 25, `signoff run --record` |
| slew | 320 ps | no pin over at either level (worst 260.6 ps in the lane and 271.4 ps at the top, both at SS) | lane run 34 and top run 25 (`electrical`) |
| lane clock insertion at SS | 250 ps aimed, at most 350 ps | rx_clk 182.3 to 203.9 ps, rx_hclk up to 218.3 ps, S5 flops 193.8 to 197.2 ps | `scripts/clock_insertion.py`, lane run 34 |
| rx_clk and rx_hclk sinks together | within 80 ps | 35.9 ps in the lane, 35.4 ps in each lane of the top | `scripts/clock_insertion.py`, lane run 34 and flat over top run 25 |
| cal_clk over both levels | within 595 ps, 100 ps skew | 461.3 to 559.5 ps, 98.2 ps skew over 4,175 sinks at SS | `scripts/clock_insertion.py` flat over top run 25 with lane run 34 |
| corr_data at the top, SS (R5) | met | +61.3 ps worst over the eight lanes (`corr_data_4`) | `scripts/flat_timing.py`, top run 25 with lane run 34 |
| flat timing over both levels | met | func setup +65.1 ps (cal_clk) and +61.3 ps (rx_clk, `corr_data`) at SS; func hold +39.4 / +22.4 / +10.7 ps and shift hold +18.4 / +9.4 / +4.8 ps at SS / TT / FF | `scripts/flat_timing.py`, top run 25 with lane run 34 |
| lane detailed routing | no violation | 0 after 8 iterations in 29 min; routing check passes | lane run 34 |
| top detailed routing | no violation | 0 after 7 iterations in 57 min; routing check passes | top run 25 |
| DRC | no class of error beyond a stock block's | lane none in 36 of 162 windows; top none in 370 of 1,848 windows | lane run 34, top run 25 (`drc`) |
| LVS | clean | clean at both levels | lane run 34, top run 25 (`lvs`) |
| IR drop | lane 1.0 %, top 2.0 % | lane 0.41 %; top 0.88 % with each partition loaded with its power | lane run 34, top run 25 (`ir`) |
| power | 3 mW an SRAM | lane 36.5 mW; top 353.9 mW with the partitions loaded, 340.8 mW of it in the macros as the power check accounts them (estimate, typical-only SRAM model) | lane run 34, top run 25 (`power`) |
| lane hold-repair account | at most 8 % of cell area | 1,283 buffers inserted, 1.06 %; needed at SS / TT / FF 0.04 / 0.12 / 0.27 % (table below) | `scripts/hold_account.py`, lane run 34 |
| top hold-repair account | at most 8 % of cell area | 843 buffers inserted, 1.10 %; needed at SS / TT / FF 0.12 / 0.18 / 0.25 % (table below; SRAM-pin figures are estimates) | `scripts/hold_account.py`, top run 25 |
| partition outline | 1:2, at most 14,930 um2 | 86.4 x 172.8 um, 14,929.9 um2 | lane run 34 |
| partition utilization | 62 % | 61.44 % | `scripts/utilization.py`, lane run 34 |
| SLVT share | at most 25 % of cells | lane 23.61 % after threshold recovery and ECO; top 18.65 % | `scripts/slvt_share.py`, lane run 34 and top run 25 |
| scan chains | 8 a level, every chain shifts | lane 8 chains of 957 or 958 flops pass; top 8 chains of 8,101 to 8,110 flops pass | `scripts/scan_shift.py` on lane run 34's and top run 25's netlists |
| reset check | no control output unknown after reset | pass at both levels | `scripts/reset_xcheck.py` |
| channels | at most 10 um | 8.016 um | `scripts/utilization.py`, top run 25 |
| lane cells | about 64,000 planned | 64,051 at synthesis, 64,717 placed | lane run 34 |
| top cells | about 37,000 planned | 35,792 at synthesis, 42,348 placed | top run 25 |

### Hold-repair account by corner

Hold-buffer area each corner needs, by the class of the path that needs it, as area in um2 and share of the
level's cell area, with the class's worst hold slack with the buffers and without them. A buffer counts at a corner
when its worst hold path would fail there without the hold buffers on it (`runs/hold_account.rst`, and the
specification's section Hold repair). Lane run 34 and top run 25, func and shift. Load changes are not
re-timed, so these figures are estimates, and the SRAM-pin figures also rest on the typical-only SRAM model.

| level, corner | lane-clock crossings | SRAM pins | scan | other | total (limit 8 %) |
| --- | --- | --- | --- | --- | --- |
| lane SS | 2.84 um2, 0.03 %, +133.4 / -5.1 ps | none | 0.87 um2, 0.01 %, +24.9 / -39.7 ps | 0, +33.5 / +20.8 ps | 0.04 % |
| lane TT | 9.11 um2, 0.10 %, +76.7 / -14.7 ps | none | 1.31 um2, 0.01 %, +14.9 / -37.8 ps | 0, +19.4 / +8.1 ps | 0.12 % |
| lane FF | 21.21 um2, 0.24 %, +41.5 / -23.8 ps | none | 2.62 um2, 0.03 %, +7.8 / -31.7 ps | 0, +10.7 / +2.6 ps | 0.27 % |
| top SS | none | 0, +70.2 / +70.2 ps | 0.15 um2, 0.00 %, +18.4 / -5.7 ps | 6.63 um2, 0.12 %, +51.6 / -289.1 ps | 0.12 % |
| top TT | none | 0, +35.8 / +35.8 ps | 0.58 um2, 0.01 %, +9.4 / -15.5 ps | 9.26 um2, 0.17 %, +33.5 / -258.1 ps | 0.18 % |
| top FF | none | 0, +16.8 / +16.8 ps | 1.17 um2, 0.02 %, +4.8 / -19.7 ps | 12.54 um2, 0.22 %, +21.6 / -241.2 ps | 0.25 % |

The flows inserted more buffers than any one corner needs (lane 1,283 buffers, 1.06 %; top 843, 1.10 %), since
they repair with scan_en free and the merged timing puts many of them on paths that no mode captures.

## RTL freeze

The RTL in `rtl/` was frozen at commit 0219aa2, as the specification's section RTL freeze states. Until the
first sign-off it changes only where a failing test, a review finding or a timing report gives the reason, and each
change is listed there. The latest is commit 892b7bd: a write that raises max(UPDATE_FRAMES, 1) clears every
ready bit of each lane controller, and an accumulation in flight takes the raised count. The specification
reserves an `eco/` folder for changes asked for as ECOs on the released design; none has been asked for, so the
folder does not exist. At the freeze the lane partition is 86.4 by 172.8 um (14,930 um2) for 62 % utilization of
its core, and the top is 763.344 by 230.04 um.

The timing ECO (`flow/timing_eco.tcl`, `LANE_TIMING_ECO=1` or `TOP_TIMING_ECO=1`) and the cal_clk rehang that the
top's timing ECO runs (`flow/tical_top/cal_clk_rehang.tcl`) are not part of the closing flow. They stay in the
tree, off by default and outside CI, and ran last in the trials of `runs/timing_eco.rst` on commit 5e04ec5.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`build/` holds every result and is never committed.

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (below) |
| `make signoff` | both levels from RTL to GDS, `signoff run --record` on each, the project's own checks and `make handoff` (`scripts/make_signoff.sh`); the lane and the top's flow up to routing run side by side, the top on the committed partition views, which the lane's `rebuilt` check holds to the views rebuilt in the same run; each step's start and end go to `build/signoff_stages.log`; its latest run took 3 h 8 min (`runs/closing_run_f0ed530.rst`) |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final` | the lane partition by stage; each stage restarts from the database that the one before saved; `lane-route` ends with the stages on the routed database (`lane-post-route`, `mk/eco.mk`): the routing ECO, which removes the supply via stacks at the router's last violations and routes on from the routed database (`ROUTE_ECO_MODE = supply`), the threshold recovery, the threshold ECO (`lane-vt-eco`, threshold swaps for slew, setup and hold, no wire moved) and the timing ECO (`lane-timing-eco`, sizing and buffering with the changed nets routed again), which runs only with `LANE_TIMING_ECO=1`; the chain's stamp reruns it only when a script, a setting or the router's database changes |
| `make lane-views` | the lane's abstract LEF and Liberty models, one corner to an OpenROAD session |
| `make lane-clock-report` | insertion by clock and corner at the lane's registers, its S5 flops and its capture flops |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top by stage, on the lane's views; `top-route` ends with the threshold ECO, with `TOP_TIMING_ECO=1` the timing ECO with the cal_clk balance, and the cal_clk trim, which slows early columns and then SRAMs by threshold swaps on the routed top (`top-post-route`) |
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
