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

The design is **not signed off**, and no whole `signoff run` of either level has been made yet. Both levels have
scan chains and clock trees. The top is routed with no router violation, on lane views written from the lane's
clock-tree database. The lane was still in detailed routing, and so neither level has its GDS yet. Every miss
stands in `signoff/pending` with its figure. The RTL is frozen (see RTL freeze below).

## Targets and measured results

Every figure names the run that made it. Run records are in `runs/`, and `runs/signoff.csv` holds the figures of
the recorded sign-off runs. Setup is timed at SS (0.63 V, 100 C) and hold at FF with 5 % derate and 3 % setup
uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 256 GS/s | 256.0 GS/s | bench workload (`runs/bench.rst`) |
| ADC pins to corrected word | at most 6 rx_clk cycles | 5 | bench workload |
| bench runs | all pass | 12 of 12 | `runs/bench.rst` |
| coverage | 90 % of lines and branches | top 98.8 / 98.2 %, lane 97.7 / 95.7 % | `signoff run --only coverage` |
| mutants | 85 % caught | 29 of 30 (96.7 %), control 16 of 20 | `signoff run --only mutants` |
| lane clock insertion at SS | 250 ps aimed, at most 350 ps | 245.7 to 308.1 ps, 270.1 ps mean at the S5 flops | lane run 15 at the tree (`runs/lane_route.rst`) |
| rx_clk and rx_hclk sinks together | within 80 ps | 62 ps | lane run 15 at the tree |
| lane setup after the tree | met | +53.4 ps | lane run 15 |
| lane hold after global routing | met | +0.5 ps (10 ps margin not reached on every endpoint), 1,328 hold buffers | lane run 15 |
| lane global routing | no overflow | 0 (M3 68.6 %, M5 51.2 % of derated tracks) | lane run 15 |
| lane hold-repair account | at most 8 % of cell area | 0.99 % at the tree (crossings 0.61, scan 0.26, other 0.11 %); 1.10 % after global routing | `scripts/hold_account.py` on lane run 15 |
| partition outline | 1:2 | 86.4 x 172.8 um | lane run 10 |
| partition utilization | 62 % | 58.8 % at placement, 61.1 % after the tree, 61.2 % after global routing | `scripts/utilization.py` on lane run 15 |
| SLVT share | at most 25 % of cells | 29.6 % of lane cells, unmet; 22.8 % of top cells | `scripts/slvt_share.py` on lane run 15, top run 6 |
| scan chains | 8 a level, every chain shifts | lane 8 of 957 or 958 flops pass; top 8 of 8,068 to 8,077 pass (placed top on the lanes of run 14) | `scripts/scan_shift.py` |
| reset check | no control output unknown after reset | pass at both levels | `scripts/reset_xcheck.py` |
| cal_clk at the top | within 595 ps, 100 ps skew with the partitions' sinks | top flops up to 600.6 ps, lane pins 490 to 509 ps plus 61 to 74 ps inside, unmet | top run 6 (`runs/top_route.rst`) |
| top cal_clk setup | met | -37.2 ps on 36 endpoints after global routing, unmet | top run 6 |
| top hold | met | +5.7 ps at FF, 769 hold buffers (1.1 % of cell area) | top run 6 |
| corr_data at the top, SS | met | +155.7 ps | top run 6 |
| channels | at most 10 um | 8.016 um between partitions and at both ends | top run 6 |
| lane cells | 26,000 planned, 52,000 locked | 63,768 at synthesis, unmet (`runs/size.rst`) | lane run 15 |
| top cells | 14,000 planned, 28,000 locked | 44,526 after the tree, unmet | top run 6 |
| top after routing, SS setup / FF hold | met | -16.7 ps on 26 endpoints / +7.0 ps, router violations 0 | top run 6 |
| top IR drop | at most 2.0 % | 0.5 % on VDD, from the flow's final report with the grid fed at its top straps | top run 6 |
| top hold-repair account | at most 8 % of cell area | 0.99 % (scan 0.10, other 0.89 %) | `scripts/hold_account.py` on top run 6 |
| lane detailed routing, GDS of both levels, DRC, LVS, lane IR drop, flat timing, whole sign-off | as the specification | not reached: lane run 15 was at 55 router violations after 31 iterations | |

## RTL freeze

The RTL in `rtl/` is frozen at commit 0219aa2, as the specification's section RTL freeze states. Later changes
are ECOs on the routed database, each with its patch in `eco/` and a sign-off configuration of its own. At the
freeze the lane partition is 86.4 by 172.8 um (14,930 um2) for 62 % utilization of its core, and the top is
763.344 by 230.04 um.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`build/` holds every result and is never committed.

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (below) |
| `make signoff` | both levels from RTL to GDS, `signoff run --record` on each, and the project's own checks; it takes hours |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final` | the lane partition by stage; each stage restarts from the database that the one before saved |
| `make lane-views` | the lane's abstract LEF and Liberty models, one corner to an OpenROAD session |
| `make lane-clock-report` | insertion by clock and corner at the lane's registers, its S5 flops and its capture flops |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top by stage, on the lane's views |
| `make scan-shift-lane`, `scan-shift-top` | the scan shift simulation of every chain (`scripts/scan_shift.py`) |
| `make reset-xcheck` | the four-state Icarus reset check of both levels (`scripts/reset_xcheck.py`) |
| `make measure-lane`, `measure-top`, `flat-timing` | utilization and channels, SLVT share, clock insertion and skew, hold-repair account, and flat timing over both levels |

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
| `doc/` | specification, interface specification and design review |
| `runs/` | the run table, run records, layout pictures, report excerpts and `signoff.csv` |
