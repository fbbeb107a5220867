# Hawkmoth-TICAL

Hawkmoth-TICAL is the background skew, gain and offset calibrator of an eight-lane 64 GT/s PAM4 ADC-based
receiver, built in ASAP7 at a 1.0 GHz word clock. Each of the eight lane partitions (`tical_lane`, hardened once
and placed eight times) corrects a word of 32 7-bit samples per rx_clk cycle with one three-tap FIR per sub-ADC and
correlates the returned decisions and error signs with its samples and slopes. The top (`tical_top`) accumulates
those statistics in one 128x64 SRAM per lane and sends coefficient steps back, holding each lane's mean skew
correction at exactly zero. The design is described in `doc/spec.rst` (Hawkmoth-TICAL specification) and its ports
and registers in `doc/interface.rst` (Hawkmoth-TICAL interface specification).

![placed lane partition](runs/tical_lane_place.png)

The design is **not signed off**. It stands at the trial netlist: full RTL, the bench, constraints for both modes,
and both levels placed on their floorplans. Clock trees, routing, GDS and the whole sign-off run are the next work.

## Targets and measured results

RESULTS_TABLE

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

Open items stand in `signoff/pending` and `tb/pending`, each with its figure and cause.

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
