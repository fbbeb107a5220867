# Hawkmoth-TICAL

Hawkmoth-TICAL is the background skew, gain and offset calibrator of an eight-lane 64 GT/s PAM4 ADC-based
receiver, built in ASAP7 at a 1.0 GHz word clock. Each of the eight lane partitions (`tical_lane`, hardened once
and placed eight times) corrects a word of 32 7-bit samples per rx_clk cycle with one three-tap FIR per sub-ADC and
correlates the returned decisions and error signs with its samples and slopes. The top (`tical_top`) accumulates
those statistics in one 128x64 SRAM per lane and sends coefficient steps back, holding each lane's mean skew
correction at exactly zero. The design is described in the Hawkmoth-TICAL specification and its ports and
registers in the Hawkmoth-TICAL interface specification, both in `doc/`.

![the top routed, with its eight lane partitions and eight SRAMs](runs/tical_top_route.png)

The picture is top run 16, the closing run's top on the RTL before commit 7f5be1b. The lane partition is shown
routed in `runs/tical_lane_route.png` (lane run 32, the current RTL).

The design is **not signed off** as a whole. The lane partition of the current RTL is: lane run 32 ends in
**SIGNOFF PASS** (28 checks pass, `signoff run --record`, setup +58.6 ps and hold +7.8 ps, no router violation, IR
drop 0.41 %, 36.5 mW), and `views/tical_lane` holds its views. The top has no layout on those views with a final
database or sign-off yet. The RTL was
changed at commit 7f5be1b, after the last closing run, for three faults that bench runs found against the
specification (the ring node's outcome at byte 10, the lane controller's ready bits and an accumulation's choices
taken at its grant; the specification's section RTL freeze). A `make signoff` of that RTL from a clean clone
(`runs/closing_run_7f5be1b.rst`, lane runs 28 to 30 and top run 22) did not end:

- The lane's global routing stopped on overflow in the coefficient bank's capture band, and then left one net at
  399.6 ps at SS in its own routes. The step now reserves 8 % of the M3 and M5 tracks, where it reserved 10 %,
  and repairs slew a second time on its final routes (worst pin 313.8 ps, `runs/lane_route.rst`). The detailed
  routing of lane run 30 was killed by the out-of-memory killer in its fifth iteration, with a CI run and a bench
  run beside it. Started again alone, it fell by only 5 to 8 % an iteration (3,513 violations after the tenth, at
  up to 22 minutes an iteration) and was stopped. Its violations lay in rows that legalization had packed to
  100 % along the FIR column regions' edges, with cells that global placement had put inside the columns. The
  lane's placement now removes those regions before legalization (lane run 32, `runs/lane_route.rst`). On the
  same global placement every 2 um band of rows then stays under 75 %, and global routing needs one extra
  iteration, with M3 and M5 at 54.84 and 20.80 % of their tracks (68.39 and 50.71 % before), setup +49.8 ps and
  the worst slew 191.9 ps in the flow's view. Its detailed routing ended with no violation after eight
  iterations in 1 h 4 min, where lane run 23 had left 28 after 40 iterations in 2 h 33 min. Its sign-off passes
  every check (`runs/closing_run_7f5be1b.rst`), and a second final database built from its router's output in
  separate sessions was the same byte for byte, with the same views (`runs/views_order.rst`).
- Top run 22 was routed on lane run 24's views and has no final stage. Lane run 32's models differ from lane run
  24's at the partition's edges by up to 43 ps at FF (the integration notes), so the top's timing must be read
  again on the new views before its sign-off.
- Top run 22 is routed on lane run 24's views with 0 router violations, setup +26.1 ps and hold +2.1 ps in the
  flow's view, and cal_clk skew 116.0 ps in the flow's view after its trim.

Every layout and sign-off figure below is therefore that of the RTL before commit 7f5be1b, from the closing run on
commit 0a8c250 (`runs/closing_run.rst`), one `make signoff` from a clean clone with an empty `build/` (lane run
23 and top run 16). It took both levels from RTL to GDS, ran `signoff run --record` on each, the project's own
checks and `make handoff`, in 5 h 20 min:

- `tical_lane`: SIGNOFF OPEN, 27 checks pass; electrical is open on 60 pins over the slew limit at SS, on three
  nets whose drivers are SLVT already, so that the wire sets the slew.
- `tical_top`: SIGNOFF FAIL, 27 checks pass; electrical fails on 1 pin over the slew limit at SS and TT
  (353.6 ps against 320 ps, in the ring node's handshake), a miss that is new in this run, since the top was
  rebuilt from synthesis; levels is open, since the lane has not passed.
- The project's own checks pass, except the cal_clk skew over both levels: 112.1 ps against 100 ps.

Slack passes at both levels and every corner (lane setup +19.9 ps and hold +2.0 ps at FF; top setup +10.0 ps and
hold +5.6 ps at FF), and so do flat timing over both levels, routing, DRC, LVS and IR drop. The open items stood
in `signoff/pending` with their figures, causes and attempts; after the fixes below, only the cal_clk skew row is
left there, and the other rows wait for a closing run to confirm their removal. The bench, coverage and mutant
figures in the table are those of the current RTL and bench (`signoff run --only lock,design,bench,coverage,mutants`).

Since that closing run the flow fixes each open row at the step that made it. None of this has been through a
whole `make signoff`. A closing run from a clean clone of commit f164035 (lane run 27 and top run 21,
`runs/closing_run_f164035.rst`) was stopped after 6 h in the lane's routing ECO, before either level had its
final database or sign-off:

- Slew: repair at placement and after global routing keeps 40 % below the slew limit and 20 % below the load
  limit at both levels (`SLEW_MARGIN`, `CAP_MARGIN`), from the measured gap between the flow's global-route
  slew and sign-off's (1.63 on the lane's select net, 1.59 on the top's handshake hop; `runs/slew_margin.rst`).
  Lane run 24, built with the margins, has no pin over the slew limit at sign-off (worst 314.3 ps at SS), and
  passes routing, LVS, DRC, IR drop (0.49 %) and slack there (setup +47.9 ps, hold +3.3 ps at FF), in a
  `signoff run` that was not a `--record` run (`runs/lane_route.rst`). The lane's slew row is removed. Top runs
  17 to 22 have no slew pin in the flow's own routed timing, so the top's slew row is removed too; no top
  sign-off has run since the margins.
- Partition views: each model is put in a fixed order of its timing groups, since the tool writes a pin's groups
  in an order that changed between runs and failed the lane's `rebuilt` check (`runs/views_order.rst`), and every
  input pin gets the 320 ps slew limit of the partition's first cells, which the tool leaves out. The committed
  views are lane run 32's, from the current RTL. Against release 1.0's, no pin of the abstract
  moved (the integration notes list the model figures that did).
- cal_clk: every SRAM has a delay stage of its own beside its clock pin, so that the tree step sets each SRAM
  where it ends and the routed top's trim can move each SRAM alone. The trim first slows columns that arrive
  early and then reads each SRAM against its own controller's flops. On top run 20 the skew over both levels was
  85.6 ps, with column 6's SRAM 38.8 ps ahead of its controller, under the 40 ps asked; with the controller-based
  trim, top run 21 reads 93.7 ps in the flow's view with every SRAM 44.5 to 56.4 ps ahead of its controller, and
  top run 22 116.0 ps, neither measured over both levels (`runs/cal_clk_skew.rst`).
- The lane's routing ECO stops when the router finds a pin without access point (DRT-1231) and clears that pin's
  net before it routes again. Lane run 27 stopped three times, once more than lane run 24 on the same database,
  so the round now allows six tries (`runs/lane_route.rst`).
- `make signoff` starts the top's sign-off only after the lane's, since the top's `levels` check reads the lane's
  own run. The top's levels row is removed, since lane run 24 fails its sign-off on nothing but rows that are
  gone now; it stands or falls with the next closing run's lane.

Known weaknesses of the current RTL and bench, found by the bench and by reading, are not yet mended:

- A raised UPDATE_FRAMES reaches a sub-ADC's ready bit only at its next accepted entry. Where no entry is accepted
  between the write and a pass start (the lane's own CTRL.enable off, or its rx_clk stopped), the pass starts on
  the frames counted before. This follows the specification's "reads UPDATE_FRAMES at each accepted entry" and
  breaks its "a pass starts only when every sub-ADC has accumulated UPDATE_FRAMES valid frames".
- A target reset seen at the edge that forwards byte 10 now gives status 0x84, not 0x82, since the outcome is
  fixed at that edge. No bench run checks that case.
- The bench's model takes every entry whose frame closed before a lane's reset pin fell, so it cannot show an
  entry that the controller drops because its grant came after `lock_cal` fell; the `lock_loss_granted` phase
  accepts both outcomes and saw only the added one on the mended RTL.

Release 1.0 (commit f0743fd, `runs/release_1.0.rst`; the repository holds no tags) is an earlier state. It rests
on the closing run of commit e453f90 (lane run 17 and top run 11), in which both levels ended in SIGNOFF FAIL. The runs between the two
closing runs (lane runs 18 to 22, top runs 12 to 15) are in `runs/README.rst`.

## Targets and measured results

Every figure comes from the closing run on commit 0a8c250 (lane run 23, top run 16) unless the run column names
another. Run records are in `runs/`, and `runs/signoff.csv` holds the figures that lane run 32 and top run 16 recorded. Setup is timed at SS (0.63 V,
100 C) and hold at SS, TT and FF, with 5 % derate, 3 % setup uncertainty and 8 ps hold uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| whole sign-off, lane | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass (lane run 23, the RTL before commit 7f5be1b: SIGNOFF OPEN, 27 pass; lane run 17: SIGNOFF FAIL) | lane run 32, `signoff run --record` |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; electrical fails on 1 slew pin, levels open, since the lane has not passed (top run 15: SIGNOFF OPEN, 28 pass; top run 11: SIGNOFF FAIL, 25 pass) | top run 16, `signoff run --record` |
| release bars | SIGNOFF PASS with `--release` | not run on the closing run; on release 1.0's design, lane SIGNOFF FAIL (25 checks pass) and top SIGNOFF FAIL (26 checks pass) | `signoff run --release` on a rebuild of release 1.0's closing run (`runs/release_1.0.rst`) |
| throughput | 256 GS/s | 256.0 GS/s | bench workload, both levels |
| ADC pins to corrected word | at most 6 rx_clk cycles | 5 | bench workload, both levels |
| coverage | 90 % of lines and branches | lane 98.8 / 98.4 %, top 99.4 / 99.1 % | `signoff run --only lock,design,bench,coverage[,mutants]` on commit 87adb87, both levels |
| mutants | 85 % caught, 70 % in control logic | top 29 of 30 (96.7 %), control 19 of 20 (95 %), survivors 6 and 95, which no input at the top's ports can tell apart (`runs/bench.rst`); lane 100 %, control 85 % (lane run 23, the RTL before commit 7f5be1b) | top: `signoff run --only lock,design,bench,coverage,mutants` on commit 87adb87; lane: lane run 23, `signoff run --record` |
| gate-level simulation | every bench run passes on the netlists | lane 10 of 10, top 24 of 24 (the RTL and bench before commit 7f5be1b) | lane run 23 and top run 16 (`gatesim`) |
| lane setup, SS | met | +58.6 ps (lane run 23: +19.9 ps; lane run 17: -20.0 ps on 5 endpoints) | lane run 32, `signoff run --record` |
| lane hold, worst over SS / TT / FF | met | +7.8 ps (lane run 23: +2.0 ps at FF; lane run 17: -7.5 ps at FF) | lane run 32, `signoff run --record` |
| top setup, SS | met | +10.0 ps (top run 11: -17.5 ps on 7 broadcast paths into the SRAM write data) | top run 16, `signoff run --record` |
| top hold, SS / TT / FF | met | +13.4 / +9.6 / +5.6 ps (top run 11: -0.5 ps at FF on a scan hop) | top run 16, `signoff run --record` |
| slew | 320 ps | lane 60 pins over at SS (worst 374.9 ps at `u_coef_bank/place3411/A`, three wire-bound nets), unmet; top 1 pin over at SS and TT (353.6 ps at `u_ring_node/u_handshake/place8285/A`), unmet | lane run 23 and top run 16 (`electrical`) |
| lane clock insertion at SS | 250 ps aimed, at most 350 ps | rx_clk 195.1 to 233.9 ps, S5 flops 203.5 to 216.6 ps | `scripts/clock_insertion.py`, lane run 23 |
| rx_clk and rx_hclk sinks together | within 80 ps | 39.4 ps in the lane, 38.8 ps in each lane of the top | `scripts/clock_insertion.py`, lane run 23 and flat over top run 16 |
| cal_clk over both levels | within 595 ps, 100 ps skew | 423.2 to 535.2 ps, 112.1 ps skew over 4,039 sinks at SS, skew unmet (117.7 ps in top run 15, 111.2 ps in top run 11) | `scripts/clock_insertion.py` flat over top run 16 with lane run 23 |
| corr_data at the top, SS (R5) | met | +11.9 ps worst over the eight lanes, S5 clock pins at 282.2 to 289.9 ps | `scripts/flat_timing.py`, top run 16 with lane run 23 |
| flat timing over both levels | met | func setup +11.9 ps (rx_clk) and +48.9 ps (cal_clk) at SS; func hold +45.9 / +26.4 / +9.4 ps and shift hold +13.4 / +9.6 / +2.0 ps at SS / TT / FF | `scripts/flat_timing.py`, top run 16 with lane run 23 |
| lane detailed routing | no violation | 28 router violations after 40 iterations in 2 h 33 min, 0 after the routing ECO's two rounds (29.9 and 15.7 min); routing check passes | lane run 23 |
| top detailed routing | no violation | 0 after 8 iterations in 41.5 min | top run 16 |
| DRC | no class of error beyond a stock block's | lane none in 36 of 162 windows (13,161 in lane run 16, before the threshold recovery's fix); top none in 370 of 1,848 windows (55,257 in top run 8) | lane run 23, top run 16 |
| LVS | clean | lane clean (lane run 17: 3 shorts at the router's violations); top clean | lane run 23, top run 16 |
| IR drop | lane 1.0 %, top 2.0 % | lane 0.61 %; top 0.88 % with each partition loaded with its 37.3 mW | lane run 23, top run 16 (`ir`) |
| power | 3 mW an SRAM | lane 37.3 mW; top 352.5 mW with the partitions loaded, 340.8 mW of it in the macros as the power check accounts them (estimate, typical-only SRAM model) | lane run 23, top run 16 (`power`) |
| lane hold-repair account | at most 8 % of cell area | 1,328 buffers inserted, 1.10 %; needed at SS / TT / FF 0.15 / 0.25 / 0.38 % (table below) | `scripts/hold_account.py`, lane run 23 |
| top hold-repair account | at most 8 % of cell area | 862 buffers inserted, 1.13 %; needed at SS / TT / FF 0.12 / 0.18 / 0.26 % (table below; SRAM-pin figures are estimates) | `scripts/hold_account.py`, top run 16 |
| partition outline | 1:2, at most 14,930 um2 | 86.4 x 172.8 um, 14,929.9 um2 | lane run 23 |
| partition utilization | 62 % | 61.23 % | `scripts/utilization.py`, lane run 23 |
| SLVT share | at most 25 % of cells | lane 23.45 % after threshold recovery and ECO; top 21.93 % | `scripts/slvt_share.py`, both levels |
| scan chains | 8 a level, every chain shifts | lane 8 chains of 957 or 958 flops pass; top 8 chains of 8,084 to 8,093 flops pass | `scripts/scan_shift.py` on both routed netlists |
| reset check | no control output unknown after reset | pass at both levels | `scripts/reset_xcheck.py` |
| channels | at most 10 um | 8.016 um | `scripts/utilization.py`, top run 16 |
| lane cells | about 64,000 planned | 63,768 at synthesis, 64,565 placed | lane run 23 |
| top cells | about 37,000 planned | 36,570 at synthesis, 42,379 placed | top run 16 |

### Hold-repair account by corner

Hold-buffer area each corner needs, by the class of the path that needs it, as area in um2 and share of the
level's cell area, with the class's worst hold slack with the buffers and without them. A buffer counts at a corner
when its worst hold path would fail there without the hold buffers on it (`runs/hold_account.rst`, and the
specification's section Hold repair). Closing run (lane run 23, top run 16), func and shift. Load changes are not
re-timed, so these figures are estimates, and the SRAM-pin figures also rest on the typical-only SRAM model.

| level, corner | lane-clock crossings | SRAM pins | scan | other | total (limit 8 %) |
| --- | --- | --- | --- | --- | --- |
| lane SS | 12.68 um2, 0.14 %, +108.8 / -29.7 ps | none | 0.87 um2, 0.01 %, +25.0 / -60.9 ps | 0, +21.1 / +21.1 ps | 0.15 % |
| lane TT | 20.56 um2, 0.23 %, +63.7 / -29.7 ps | none | 1.39 um2, 0.02 %, +13.1 / -49.1 ps | 0, +20.2 / +10.2 ps | 0.25 % |
| lane FF | 29.09 um2, 0.33 %, +33.5 / -34.3 ps | none | 4.59 um2, 0.05 %, +2.0 / -43.1 ps | 0, +9.4 / +4.2 ps | 0.38 % |
| top SS | none | 0, +70.2 / +70.2 ps | 0.58 um2, 0.01 %, +13.4 / -15.6 ps | 6.12 um2, 0.11 %, +54.2 / -300.6 ps | 0.12 % |
| top TT | none | 0, +35.6 / +35.6 ps | 1.02 um2, 0.02 %, +9.6 / -21.0 ps | 8.89 um2, 0.16 %, +34.9 / -271.1 ps | 0.18 % |
| top FF | none | 0, +14.5 / +14.5 ps | 1.75 um2, 0.03 %, +5.6 / -25.1 ps | 12.47 um2, 0.22 %, +20.8 / -258.2 ps | 0.26 % |

The flows inserted more buffers than any one corner needs (lane 1,328 buffers, 1.10 %; top 862, 1.13 %), since
they repair with scan_en free and the merged timing puts many of them on paths that no mode captures.

## RTL freeze

The RTL in `rtl/` was frozen at commit 0219aa2, as the specification's section RTL freeze states. Until the
first sign-off it changes only where a failing test, a review finding or a timing report gives the reason, and each
change is listed there. The three changes of commit 7f5be1b (the ring node's outcome at byte 10, the lane
controller's ready bits and an accumulation's choices taken at its grant) are the latest. The specification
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
| `make signoff` | both levels from RTL to GDS, `signoff run --record` on each, the project's own checks and `make handoff` (`scripts/make_signoff.sh`); the lane and the top's flow up to routing run side by side, the top on the committed partition views, which the lane's `rebuilt` check holds to the views rebuilt in the same run; each step's start and end go to `build/signoff_stages.log`; it takes about five hours |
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
