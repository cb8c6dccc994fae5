# usb4_decode

usb4_decode is the link-decode and tunnel-state tracking block of a USB4 protocol
analyzer's capture ASIC. It takes the four receive lanes of one link, decodes the
128b/132b blocks and transport packets of both directions, keeps the state and
statistics of 1,024 paths per direction, runs 24 trigger units on every packet and
hands each received word, stamped with its arrival time and path state, to the
capture memory a fixed 138 core cycles after it reached the parser. It is one flat
level in ASAP7 at 1.406 GHz, with 24 SRAM macros, in three modes: functional, scan
shift and at-speed capture.

![Layout of r05 (commit 467e5d4): routing layers M3 to M7 over the 24 macros](doc/images/layout.png)

The picture is made from the GDS by `scripts/layout_picture.py` (`make picture`).

## Status

Not signed off. The RTL is frozen (see below). The latest whole sign-off run (r04,
commit `3174776`) passed 19 checks. The layout faults it left, shift-mode hold and
unbuffered test ports, are fixed by the routed ECO stage of commit `467e5d4`, which
passed sign-off's slack and electrical checks in a scratch build (r05) but has had no
whole sign-off run yet. Open items stand in `signoff/pending`: static IR drop 0.09
points over its limit, and no recorded clean run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.7112 ns, slack >= 0 | +42.1 ps, all modes | r05 (sign-off slack) |
| hold at FF, every mode | >= 0 | +9.7 ps | r05 (sign-off slack) |
| sustained rate per direction | >= 40 Gb/s | 40.000 Gb/s | fn2 (bench) |
| receive-to-output latency | <= 200 cycles, spread <= 1 | 154 cycles, spread 1 | fn2 (bench) |
| insertion delay, OCC included | <= 380 ps | core 307, rx 196, shift 346 ps at SS | r05 (`make clock_final`) |
| skew per domain | <= 60 ps | core 28, rx 20, shift 36 ps at SS | r05 (`make clock_final`) |
| scan_clk branches to the OCCs | within 30 ps | 11 ps apart at SS | r05 (`make clock_final`) |
| SLVT share | <= 32% of cells | 4.0% | r05 (`make vt_share`) |
| starting utilization | 62% | 62% at floorplan, 68.8% final | r05 |
| die outline | about 1.5:1, long axis west to east | 271.7 x 180.9 um core | r04 |
| static IR drop | <= 3% per rail | 3.09% VDD, 3.07% VSS (open) | r04 (sign-off ir) |
| DRC | no class beyond a stock block's | none | r04 (sign-off drc) |
| synthesized cells | about 85,000 | 76,652 at TRIGGER_COUNT 24 | r04 |
| coverage | 90% lines and branches | 100% lines, 100% branches | fn2 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | fn2 |

Run records are in `runs/`. fn2 is sign-off's function checks (lock, design, bench,
coverage, mutants) at commit `91935e4`, as `make function` runs them; gate simulation
of the synthesized netlist passed in an earlier function run on the same RTL. r05 is
the layout of `467e5d4`. Two mutants survive (a path-configuration flag of the
context result forced low, and the test-mode reset bypass forced to its functional
side); both want better tests.

## RTL freeze

The RTL is frozen at commit `108c5c9`. Synthesis gives 76,652 cells, of which 22,850
are registers, with 11,289 um2 of standard cells and 18,763 um2 in the 24 macros. At
62% starting utilization that sets a core of 271.7 by 180.9 um (49,146 um2) in a die
of 51,187 um2. A later RTL change needs a reason from a report, a review or a failing
test.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's function checks (`signoff run --only
lock,design,bench,coverage,mutants`), the OCC testbench, the four-state reset check,
the flow at full size to the final routed layout with its ECO stage, a check that the
final layout has no negative slack, router violation, unplaced cell, unrouted net or
missing supply that `signoff/pending` does not list, the floorplan check on the
placed design, `signoff run --early` on the placed DEF and equivalence of the final
netlist with the RTL.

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
