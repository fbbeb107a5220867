# Hawkmoth-TICAL

Hawkmoth-TICAL is the background skew, gain and offset calibrator of an eight-lane 64 GT/s PAM4 ADC-based
receiver, built in ASAP7 at a 1.0 GHz word clock. Each of the eight lane partitions (`tical_lane`, hardened once
and placed eight times) corrects a word of 32 7-bit samples per rx_clk cycle with one three-tap FIR per sub-ADC and
correlates the returned decisions and error signs with its samples and slopes. The top (`tical_top`) accumulates
those statistics in one 128x64 SRAM per lane and sends coefficient steps back, holding each lane's mean skew
correction at exactly zero. The design is described in `doc/spec.rst` (Hawkmoth-TICAL specification) and its ports
and registers in `doc/interface.rst` (Hawkmoth-TICAL interface specification).

![the lane partition placed](runs/tical_lane_place.png)

The top is placed too (`runs/tical_top_place.png`).

The design is **not signed off**. It stands at the trial netlist: full RTL, the bench, constraints for both modes,
and both levels placed on their floorplans. Clock trees, routing, GDS and the whole sign-off run are the next work.

## Targets and measured results

Every figure names the record under `runs/` that made it. Placement figures use ideal clocks, setup at SS
(0.63 V, 100 C) with 5 % derate and 3 % uncertainty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 256 GS/s | 256.0 GS/s | bench workload (`runs/bench.rst`) |
| ADC pins to corrected word | at most 6 rx_clk cycles | 5 | bench workload |
| bench runs | all pass | 12 of 12 | `runs/bench.rst` |
| lane rx_clk at placement | WNS no worse than -50 ps | +70.6 ps | lane run 10 (`runs/lane_place.rst`) |
| lane cal_clk at placement | WNS no worse than -62 ps | +212.4 ps | lane run 10 |
| top cal_clk at placement | WNS no worse than -62 ps | -15.3 ps | top run 4 (`runs/top_place.rst`) |
| top rx_clk at placement | WNS no worse than -50 ps | -5,004 ps, unmet (lane views from before the lane's clock tree) | top run 4 |
| partition outline | 1:2 | 86.4 x 172.8 um | lane run 10 |
| partition utilization | 62 % | 58.8 % at placement, sized to 62 % with scan and tree | lane run 10 |
| channels | at most 10 um | 8.016 um | top run 4 |
| lane cells | 26,000 planned | 63,768 at synthesis, unmet (`runs/size.rst`) | lane run 10 |
| top cells | 14,000 planned | 37,126 at synthesis, 43,636 placed, unmet | top run 4 |
| SLVT share | at most 25 % | 29 % of lane cells, unmet | lane run 10 |
| early sign-off (constraints, taps) | SIGNOFF PARTIAL with no failure | lane: lock, placement, sdc, constrained, exceptions pass; top (synthesized netlist): lock, sdc, constrained, exceptions pass | lane run 10, top run 4 |
| hold at SS, TT and FF; skew; insertion; IR drop; hold buffers; DRC; LVS | as the specification | not run: no clock tree or routing yet | |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`build/` holds every result and is never committed.

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (below) |
| `make lane-place` | the lane partition from RTL through global placement, with its placement check and picture |
| `make lane-views` | the lane's abstract LEF and Liberty models, one corner to an OpenROAD session |
| `make top-place` | the top from RTL through global placement on the lane's views |

`make test` runs, with the lane's placement beside the simulations:

- the reference model's self-test (`python3 -m unittest`),
- `signoff run --only lock,design,bench` at both levels,
- the lane through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an
  illegal macro or an unconnected supply,
- the floorplan and scan check of the placed lane (`scripts/check_floorplan.py`), and the same check on a wrong
  target file from `tests/cases/`, which must fail,
- `signoff run --early` on the placed lane and on the top's synthesized netlist.

Open items stand in `signoff/pending`, each with its figure and cause.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `tical_pkg.sv` holds `COEF_W` and the entry formats |
| `sim/` | the simulation model of the kit's `fakeram7_128x64`, which ships an empty stub |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model in Python |
| `constraints/` | SDC by level, with one file a mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts by level: floorplan, pins, macros, power grid, placement |
| `mk/` | make targets by level |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface specification and design review |
| `runs/` | the run table, run records, layout pictures and report excerpts |
