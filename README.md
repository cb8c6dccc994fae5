# usb4_decode

usb4_decode is the link-decode and tunnel-state tracking block of a USB4 protocol
analyzer's capture ASIC. It takes the four receive lanes of one link, decodes the
128b/132b blocks and transport packets of both directions, keeps the state and
statistics of 1,024 paths per direction, runs 24 trigger units on every packet and
hands each received word, stamped with its arrival time and path state, to the
capture memory a fixed 138 core cycles after it reached the parser. It is one flat
level in ASAP7 at 1.406 GHz, with 24 SRAM macros, in three modes: functional, scan
shift and at-speed capture.

![Layout of r02: routing layers M3 to M7 over the 24 macros](doc/images/layout.png)

The picture is made from the GDS by `scripts/layout_picture.py` (`make picture`).

## Status

Not signed off. The first whole sign-off run (r03) ended in SIGNOFF FAIL, and each
of its misses has a fix in progress or landed (see `runs/r03_first_signoff.rst`).
Open items stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.7112 ns | +29.5 ps worst slack, all modes | r03 (sign-off) |
| hold at FF | >= 0 | -1.4 ps, shift mode, one path | r03 (sign-off) |
| sustained rate per direction | >= 40 Gb/s | 40.000 Gb/s | r03 (bench) |
| receive-to-output latency | <= 200 cycles, spread <= 1 | 154 cycles, spread 1 | r03 (bench) |
| insertion delay | <= 380 ps | core 326, rx 200, scan 323 ps at SS | r02 (`make clock_final`) |
| skew per domain | <= 60 ps | core 32, rx 19, scan 32 ps at SS | r02 (`make clock_final`) |
| scan_clk branches to the OCCs | within 30 ps | 83 ps apart at SS | r02 (`make clock_final`) |
| SLVT share | <= 32% of cells | 3.2% | r02 (`make vt_share`) |
| starting utilization | 62% | 62% at floorplan, 68.7% final | r02 |
| die outline | about 1.5:1 | 271.8 x 181.2 um core | r02 |
| synthesized cells | about 85,000 | 76,784 at TRIGGER_COUNT 24 | r01 |
| DRC | no class beyond a stock block's | 311 M6.W.2 markers | r03 (sign-off) |
| static IR drop | <= 3% per rail | not measured yet | r03 (power did not run) |

The figures come from runs at commit `79c9c37`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's function checks (`signoff run --only lock,design,bench,mutants`),
the OCC testbench, the four-state reset check, the flow at full size to the final
routed layout, the floorplan check on the placed design, `signoff run --early` on the
placed DEF and equivalence of the final netlist with the RTL.

`make signoff` rebuilds everything from a clean checkout to GDS, writes the hand-off
views (`make views`: LEF, Liberty, netlist, SPEF, SDC, GDS) and runs the whole
sign-off and the project's own checks (`make checks`: insertion and skew by mode and
corner, SLVT share, scan flush). Build results go to `build/`, which may be a link to
a cache folder.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, KLayout and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their versions
and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | reference model, top-level testbench, OCC testbench, macro and cell models |
| `constraints/` | SDC for func, shift and capture, by clock and interface |
| `flow/` | flow settings and the floorplan, grid, scan, clock and ECO hooks |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | design plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
