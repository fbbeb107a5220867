# Hawkmoth-TICAL

Hawkmoth-TICAL is the background skew, gain and offset calibrator of an eight-lane 64 GT/s PAM4 ADC-based
receiver, built in ASAP7 at a 1.0 GHz word clock. Each of the eight lane partitions (`tical_lane`, hardened once
and placed eight times) corrects a word of 32 7-bit samples per rx_clk cycle with one three-tap FIR per sub-ADC and
correlates the returned decisions and error signs with its samples and slopes. The top (`tical_top`) accumulates
those statistics in one 128x64 SRAM per lane and sends coefficient steps back, holding each lane's mean skew
correction at exactly zero. The design is described in the Hawkmoth-TICAL specification and its ports and
registers in the Hawkmoth-TICAL interface specification, both in `doc/`.

![the top routed, with its eight lane partitions and eight SRAMs](runs/tical_top_route.png)

The picture is top run 15. The lane partition is shown routed in `runs/tical_lane_route.png` (lane run 22).

The design is **not signed off**. Release 1.0 is the commit whose message begins `Release 1.0:` (tag `release-1.0`); against commit e453f90 it changes only documents, run records, `runs/signoff.csv` and `signoff/pending`. It rests (`runs/release_1.0.rst`) on one `make signoff` from a clean
clone of commit e453f90 with an empty `build/` (the closing run: lane run 17 and top run 11), which took both levels
from RTL to GDS, ran `signoff run --record` on each, the project's own checks and `make handoff`. Both levels end in
SIGNOFF FAIL:

- `tical_lane`: 23 checks pass; routing, lvs, slack and electrical are open with their rows in `signoff/pending`;
  drc fails only because its pending row no longer matches anything (the deck found no marker outside the stock
  classes), and the row is removed since.
- `tical_top`: 25 checks pass; slack and levels are open; electrical fails on 4 pins over the slew limit, a miss that is new in this run and now stands in `signoff/pending`; drc fails only because its pending row no longer matches anything, and the row is removed since.

Open at the lane are 28 router violations in two crowded spots with the 3 shorts that LVS finds there, setup
-20.0 ps on 5 endpoints, hold -7.5 ps on a scan hop at FF and 134 pins over the slew limit. Open at the top are
setup -17.5 ps on 7 broadcast paths into the SRAM write data, hold -0.5 ps on a scan hop at FF, 4 pins over the
slew limit, the levels check (the lane has not passed a whole run) and the cal_clk skew of 111.2 ps over both levels (limit 100 ps). Each open item stands in
`signoff/pending` with its figure and its attempts. The RTL changes after its freeze are listed in the
specification's section RTL freeze.

Since release 1.0 the top's lane controllers register the broadcast deadbands (the specification's section RTL
freeze), and three stages run on each level's routed database ahead of its fill step (`mk/eco.mk`): the routing ECO
at the lane, which removes the supply via stacks beside the router's last violations and routes on from the routed
database; the threshold recovery; and the threshold ECO, which mends slew, setup and hold by threshold swaps alone,
so that no wire moves (`runs/timing_eco.rst`, `runs/lane_route.rst`). None of the runs below is a `make signoff`
from a clean checkout. Lane run 22 and top run 15 were `--record` runs: `runs/signoff.csv` holds their figures, and
the rows of the table further down that they changed name them; the other rows stay the closing run's:

- Lane run 19, lane run 17's routed database through the threshold ECO: setup +20.3 ps and hold +2.7 ps in
  sign-off; slack passes, and the slew pins fall from 134 to 60 on three nets whose drivers are SLVT already.
- Lane run 20, lane run 17's router output through the routing ECO (196 supply via shapes removed), the recovery and
  the threshold ECO: the router's 28 violations go to 0, and routing and lvs pass in sign-off with slack, drc and
  every function check (26 checks); the IR drop rises to 1.16 % against 1.0 %, so the stage now removes only the
  stack beside each violating wire.
- Lane run 21, the same with that setting (56 shapes), on the committed flow and views: the router ends at one
  short between two coefficient bank nets, and a whole `signoff run` passes 25 checks (slack with setup +19.2 ps
  and hold +2.0 ps, ir at 0.62 %, drc and every function check), leaves routing and lvs open on that short and
  electrical on the 60 slew pins, and fails record, since it was not a `--record` run.
- Top run 14, top run 12's routed database through the threshold ECO on lane run 20's views: hold +3.7 ps at FF
  and setup +9.6 ps at SS in sign-off; a whole `signoff run` passes 28 checks (slack, electrical, drc, lvs, ir and
  the function checks among them), leaves levels open for want of a passing lane run, and fails record only,
  since its figures differ from the closing run's recorded ones.
- Lane run 22, lane run 17's router output through the committed chain, whose routing ECO now runs a second round
  in a session of its own, removing both supply nets' stacks around the one short that the first round leaves
  (76 shapes in all): the router's 28 violations go to 0, and a whole `signoff run --record` passes routing and
  lvs with ir at 0.61 %, slack (setup +19.9 ps, hold +2.0 ps), drc and every function check, and is open on
  electrical alone, the 60 slew pins of three wire-bound nets (`signoff/pending`). Buffering those nets in the
  timing ECO did not route (`runs/timing_eco.rst`).
- Top run 15, top run 12's routed database through the committed chain on lane run 22's views (the threshold ECO
  and a new cal_clk trim of the SRAMs by threshold swaps), merged with lane run 22's GDS: a whole `signoff run
  --record` ends in SIGNOFF OPEN with 28 checks passed (slack with setup +9.4 ps and hold +3.7 ps, electrical with
  no slew pin, routing, drc, lvs, ir at 0.88 %, power and every function check) and levels open, since the lane has
  not passed. Over both levels, flat timing passes at every corner, and the cal_clk skew is 117.7 ps against
  100 ps (`signoff/pending`).

## Targets and measured results

Every figure comes from the closing run on commit e453f90 unless the run column names another. Run records are in
`runs/`, and `runs/signoff.csv` holds the figures that the closing run recorded. Setup is timed at SS (0.63 V,
100 C) and hold at SS, TT and FF, with 5 % derate, 3 % setup uncertainty and 8 ps hold uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| whole sign-off, lane | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; electrical open on 60 slew pins (lane run 17: SIGNOFF FAIL, 23 pass; routing, lvs, slack, electrical open) | lane run 22, `signoff run --record`, second run with the updated `signoff/pending` |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; levels open, since the lane has not passed (top run 11: SIGNOFF FAIL, 25 pass) | top run 15, `signoff run --record` |
| release bars | SIGNOFF PASS with `--release` | lane SIGNOFF FAIL (25 checks pass; routing, lvs, slack, electrical fail, since the release bars take no pending row); top SIGNOFF FAIL (26 checks pass; slack, electrical and levels fail on their open rows, and record on the power figure, 352.36 mW with the partitions loaded against the closing run's recorded 53.964 mW with them at 0 W) | `signoff run --release` on a rebuild of the closing run's design, which repeated lane run 17 and top run 11 (`runs/release_1.0.rst`) |
| throughput | 256 GS/s | 256.0 GS/s | bench workload, both levels |
| ADC pins to corrected word | at most 6 rx_clk cycles | 5 | bench workload, both levels |
| coverage | 90 % of lines and branches | lane 98.8 / 98.4 %, top 99.4 / 99.4 % | both levels |
| mutants | 85 % caught, 70 % in control logic | lane 100 %, control 85 %; top 29 of 30 (96.7 %), control 16 of 20 (80 %) | both levels |
| gate-level simulation | every bench run passes on the netlists | lane 10 of 10, top 24 of 24 | both levels (`gatesim`) |
| lane setup, SS | met | +19.9 ps (lane run 17: -20.0 ps on 5 endpoints) | lane run 22, `signoff run --record` |
| lane hold, SS / TT / FF | met | +21.1 / +13.1 / +2.0 ps (lane run 17: -7.5 ps at FF) | lane run 22, `signoff run --record` |
| top setup, SS | met | +9.4 ps (top run 11: -17.5 ps on 7 broadcast paths into the SRAM write data) | top run 15, `signoff run --record` |
| top hold, SS / TT / FF | met | +20.2 / +13.9 / +3.7 ps (top run 11: -0.5 ps at FF on a scan hop) | top run 15, `signoff run --record` |
| slew | 320 ps | lane 60 pins over at SS (worst 374.9 ps at `u_coef_bank/place3411/A`, three wire-bound nets), unmet; top 0 pins over (worst 313 ps) | lane run 22 and top run 15 (`electrical`) |
| lane clock insertion at SS | 250 ps aimed, at most 350 ps | rx_clk 194.9 to 234.4 ps, S5 flops 203.3 to 216.4 ps | `scripts/clock_insertion.py`, lane run 17 |
| rx_clk and rx_hclk sinks together | within 80 ps | 39.6 ps in the lane, 39.5 ps in each lane of the top | `scripts/clock_insertion.py`, lane run 17 and flat over top run 11 |
| cal_clk over both levels | within 595 ps, 100 ps skew | 438.3 to 556.0 ps, 117.7 ps skew over 4,039 sinks at SS, skew unmet (111.2 ps in top run 11, 131.2 ps in top runs 12 and 14) | `scripts/clock_insertion.py` flat over top run 15 with lane run 22 |
| corr_data at the top, SS (R5) | met | +15.5 ps worst over the eight lanes, S5 clock pins at 280.5 to 291.2 ps | `scripts/flat_timing.py`, top run 11 with lane run 17 |
| flat timing over both levels | met | func setup +11.2 ps (rx_clk) and +32.2 ps (cal_clk) at SS; func hold +45.9 / +26.4 / +9.4 ps and shift hold +20.2 / +13.1 / +2.0 ps at SS / TT / FF | `scripts/flat_timing.py`, top run 15 with lane run 22 |
| lane detailed routing | no violation | 28 router violations after 40 iterations in 3 h 19 min (lane run 17), 0 after the routing ECO's two rounds (76 supply via shapes removed, 31.6 and 13.9 min); routing check passes | lane run 22 |
| top detailed routing | no violation | 0 after 52 min | top run 11 |
| DRC | no class of error beyond a stock block's | lane none in 36 of 162 windows (13,161 in lane run 16, before the threshold recovery's fix); top none in 370 of 1,848 windows (55,257 in top run 8) | both levels |
| LVS | clean | lane clean (lane run 17: 3 shorts at the router's violations); top clean | lane run 22, top run 15 |
| IR drop | lane 1.0 %, top 2.0 % | lane 0.61 % on VDD, 0.48 % on VSS; top 0.88 % on VDD and 0.87 % on VSS with each partition loaded with its 37.3 mW | lane run 22, top run 15 (`ir`) |
| power | 3 mW an SRAM | lane 37.3 mW; top 54.0 mW in the workload at TT, 42.4 mW of it in the macros as the power check accounts them (estimate, typical-only SRAM model) | both levels (`power`) |
| lane hold-repair account | at most 8 % of cell area | 1,328 buffers inserted, 1.10 %; needed at SS / TT / FF 0.15 / 0.25 / 0.38 % (table below) | `scripts/hold_account.py`, lane run 17 |
| top hold-repair account | at most 8 % of cell area | 829 buffers inserted, 1.05 %; needed at SS / TT / FF 0.13 / 0.18 / 0.26 % (table below; SRAM-pin figures are estimates) | `scripts/hold_account.py`, top run 11 |
| partition outline | 1:2, at most 14,930 um2 | 86.4 x 172.8 um, 14,929.9 um2 | lane run 17 |
| partition utilization | 62 % | 61.23 % | `scripts/utilization.py`, lane run 17 |
| SLVT share | at most 25 % of cells | lane 23.37 % after threshold recovery; top 20.56 % | `scripts/slvt_share.py`, both levels |
| scan chains | 8 a level, every chain shifts | lane 8 chains of 957 or 958 flops pass; top 8 chains of 8,069 to 8,078 flops pass | `scripts/scan_shift.py` on both routed netlists |
| reset check | no control output unknown after reset | pass at both levels | `scripts/reset_xcheck.py` |
| channels | at most 10 um | 8.016 um | `scripts/utilization.py`, top run 11 |
| lane cells | about 64,000 planned | 63,768 at synthesis, 64,565 placed | lane run 17 |
| top cells | about 37,000 planned | 37,101 at synthesis, 44,975 placed | top run 11 |

### Hold-repair account by corner

Hold-buffer area each corner needs, by the class of the path that needs it, as area in um2 and share of the
level's cell area, with the class's worst hold slack with the buffers and without them. A buffer counts at a corner
when its worst hold path would fail there without the hold buffers on it (`runs/hold_account.rst`, and the
specification's section Hold repair). Closing run (lane run 17, top run 11), func and shift. Load changes are not
re-timed, so these figures are estimates, and the SRAM-pin figures also rest on the typical-only SRAM model.

| level, corner | lane-clock crossings | SRAM pins | scan | other | total (limit 8 %) |
| --- | --- | --- | --- | --- | --- |
| lane SS | 12.68 um2, 0.14 %, +109.1 / -29.4 ps | none | 0.87 um2, 0.01 %, +20.6 / -61.0 ps | 0, +21.2 / +21.2 ps | 0.15 % |
| lane TT | 20.41 um2, 0.23 %, +63.9 / -29.4 ps | none | 1.31 um2, 0.01 %, +4.3 / -49.3 ps | 0, +20.1 / +10.2 ps | 0.25 % |
| lane FF | 29.01 um2, 0.33 %, +33.7 / -34.1 ps | none | 4.52 um2, 0.05 %, -7.5 / -43.5 ps | 0, +9.4 / +4.2 ps | 0.38 % |
| top SS | none | 0, +70.3 / +70.3 ps | 0.87 um2, 0.02 %, +31.8 / -12.8 ps | 6.42 um2, 0.11 %, +44.0 / -302.2 ps | 0.13 % |
| top TT | none | 0, +35.1 / +35.1 ps | 1.17 um2, 0.02 %, +15.5 / -18.4 ps | 9.40 um2, 0.16 %, +25.0 / -277.6 ps | 0.18 % |
| top FF | none | 0, +14.6 / +14.6 ps | 1.82 um2, 0.03 %, -0.5 / -22.8 ps | 13.12 um2, 0.23 %, +13.1 / -265.7 ps | 0.26 % |

The flows inserted more buffers than any one corner needs (lane 1,328 buffers, 1.10 %; top 829, 1.05 %), since
they repair with scan_en free and the merged timing puts many of them on paths that no mode captures.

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
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final` | the lane partition by stage; each stage restarts from the database that the one before saved; `lane-route` ends with the stages on the routed database (`lane-post-route`, `mk/eco.mk`): the routing ECO, which removes the supply via stacks at the router's last violations and routes on from the routed database (`ROUTE_ECO_MODE = supply`), the threshold recovery, the threshold ECO (`lane-vt-eco`, threshold swaps for slew, setup and hold, no wire moved) and the timing ECO (`lane-timing-eco`, sizing and buffering with the changed nets routed again), which runs only with `LANE_TIMING_ECO=1`; the chain's stamp reruns it only when a script, a setting or the router's database changes |
| `make lane-views` | the lane's abstract LEF and Liberty models, one corner to an OpenROAD session |
| `make lane-clock-report` | insertion by clock and corner at the lane's registers, its S5 flops and its capture flops |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top by stage, on the lane's views; `top-route` ends with the threshold ECO and, with `TOP_TIMING_ECO=1`, the timing ECO with the cal_clk balance (`top-post-route`) |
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
