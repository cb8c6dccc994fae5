# usb4_decode

usb4_decode is the link-decode and tunnel-state tracking block of a USB4 protocol
analyzer's capture ASIC. It takes the four receive lanes of one link, decodes the
128b/132b blocks and transport packets of both directions, keeps the state and
statistics of 1,024 paths per direction, runs 24 trigger units on every packet and
hands each received word, stamped with its arrival time and path state, to the
capture memory a fixed 138 core cycles after it reached the parser. It is one flat
level in ASAP7 at 1.406 GHz, with 24 SRAM macros, in three modes: functional, scan
shift and at-speed capture.

![Layout of r07 (commit 8d9b05e): standard-cell rows, the 24 macros outlined, M8 straps (blue) and M9 straps (red)](doc/images/layout.png)

Layout of run r07, commit `8d9b05e`: standard-cell rows in beige, the 24 macros in
grey, the M8 supply straps in blue and the M9 supply straps in red. Signal routing is
left out. The picture is made from the final GDS and DEF by
`scripts/layout_picture.py` (`make picture`).

## Status

Signed off. `make signoff` from a clean clone of commit `8d9b05e`, with an empty
build folder, gave SIGNOFF PASS in func, shift and capture, and every project check in
that run passed (run r07, recorded in `runs/signoff.csv`). `signoff/pending` is empty.
The RTL is frozen (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.7112 ns, slack >= 0 | +37.8 ps (func, capture), +405 ps (shift) | r07 (sign-off slack) |
| hold at FF, every mode | >= 0 | +7.1 ps | r07 (sign-off slack) |
| sustained rate per direction | >= 40 Gb/s | 40.000 Gb/s | r07 (sign-off bench) |
| receive-to-output latency | <= 200 cycles, spread <= 1 | 154 cycles, spread 1 | r07 (sign-off bench) |
| insertion delay, OCC included | <= 380 ps | core 296.7, rx 182.4, shift 338.8 ps at SS | r07 (`make clock_final`) |
| skew per domain | <= 60 ps | core 25.1, rx 22.5, shift 44.0 ps at SS | r07 (`make clock_final`) |
| scan_clk branches to the OCCs | within 30 ps | 10.4 ps apart at SS | r07 (`make clock_final`) |
| SLVT share | <= 32% of cells | 3.7% | r07 (`make vt_share`) |
| starting utilization | 62% | 62% at floorplan, 68.8% final | r07 |
| die outline | about 1.5:1, long axis west to east, at most 51,200 um2 | 276.0 x 185.5 um die, 51,187 um2 | r07 (sign-off goals) |
| static IR drop | <= 3% per rail | 1.89% VDD, 1.97% VSS | r07 (sign-off ir) |
| DRC | no class beyond a stock block's | none | r07 (sign-off drc) |
| synthesized cells | about 85,000 | 76,652 at TRIGGER_COUNT 24 | r07 |
| coverage | 90% lines and branches | 100% lines, 100% branches | r07 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | r07 |
| OCC pulses and switching | two pulses a capture request, no phase under half a period at a switch | two pulses in every request; shortest phase at a switch 0.3637 ns core, 0.8066 ns rx with SS delays | `make occ_bench`, passed in r07 (widths: runs/occ_bench.rst) |

r07 is `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit `8d9b05e`
with an empty build folder: the flow, the hand-off views and their read-back, the
project's own checks and the whole sign-off. Its figures are in `runs/signoff.csv`
and `runs/r07_clean_signoff.rst`. Figures that rest on the typical-only SRAM timing
views (the hold paths into the macros and the macro powers) are estimates.

Weaknesses that stay listed:

* Three mutants survive: the path-configuration flag of the context result forced low
  (killed only by the late-resolution bench runs, which mutant runs do not bind), the
  bank select enable stuck at 1 (its effect is overwritten inside the minimum reset),
  and the test-mode reset bypass forced to its functional side (visible only through
  scan chains, which the RTL lacks). The reasons stand in `signoff/usb4_decode.toml`.
* The late-resolution model of the synchronizers widens the window in which a bit can
  resolve late to 0.35 ns, wider than a real first stage, so that words reach the
  parser in adjacent cycles. With a window of a whole core period the latency spread
  reaches two cycles.
* The OCC bench runs the OCC cells of the final netlist with delays at SS only, with
  no metastability model.

## Release 1.0

Release 1.0 is the commit that adds this section. Its RTL, constraints, flow, benches,
checks and sign-off configuration are those of commit `8d9b05e`, on which run r07 ran;
the commits after it add only run records, the recorded figures, documentation and a corrected comment in the grid script.

* It rests on r07: `make signoff SIGNOFF_ARGS=--record` in a clean clone, as a new user
  would run it, with SIGNOFF PASS and every project check passing. The figures in the
  table above were read from that run's report and its check logs, and
  `runs/r07_clean_signoff.rst` keeps the report lines.
* The release bars (`signoff run --release` on the same clone and build) also gave
  SIGNOFF PASS, with the figures within the bounds of `runs/signoff.csv`.
* Items in `signoff/pending`: none.
* Weaknesses that stay listed are those under Status.

## Hand-off views

`make views` writes every view from the final layout into
`build/usb4_decode/results/asap7/usb4_decode/base/views/`, each corner and mode in a
session of its own, and `make views_check` reads each back in a fresh session. The LEF
and the two Liberty files are also committed under `views/` (generated by `make views`
and copied by `make views_commit`), and sign-off holds them equal to the rebuilt ones.

| View | Corner and mode | Rebuilt by |
|---|---|---|
| `usb4_decode.gds` | final GDS | `make views` |
| `usb4_decode.lef` | abstract, pins and obstructions | `make views` (committed in `views/`) |
| `usb4_decode_slow.lib` | SS, functional | `make views` (committed in `views/`) |
| `usb4_decode_fast.lib` | FF, functional | `make views` (committed in `views/`) |
| `usb4_decode.v` | final netlist | `make views` |
| `usb4_decode_slow.spef`, `usb4_decode_fast.spef` | SS, FF | `make views` |
| `usb4_decode_func.sdc`, `_shift.sdc`, `_capture.sdc` | one mode each, no port drivers | `make views` |

The routed database, GDS, netlist and SPEF are built by make and never committed. The
integration notes (doc/integration.rst) give pin sides, port budgets, clock insertion by
mode and corner, the OCC test protocol, resets, scan chains, power and every timing
exception with its check.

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
views and reads them back (`make views`, `make views_check`), runs the project's own
checks (`make checks`: insertion and skew by mode and corner, SLVT share, scan flush of
every chain, and the read-back of every timing exception on the final netlist), the
four-state reset check and the OCC testbench, then the whole sign-off. With
`SIGNOFF_ARGS=--record` it writes the run's figures to `runs/signoff.csv`. It takes
about 70 minutes and up to 36 GB. Build results go to `build/`, which may be a link to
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
| `views/` | the committed LEF and Liberty of the block (generated) |
| `tools/` | everything that names the team's tools |
