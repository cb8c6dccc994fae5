# usb4_decode

usb4_decode is the link-decode and tunnel-state tracking block of a USB4 protocol
analyzer's capture ASIC. It takes the four receive lanes of one link, decodes the
128b/132b blocks and transport packets of both directions, keeps the state and
statistics of 1,024 paths per direction, runs 24 trigger units on every packet and
hands each received word, stamped with its arrival time and path state, to the
capture memory a fixed 138 core cycles after it reached the parser. It is one flat
level in ASAP7 at 1.406 GHz, with 24 SRAM macros, in three modes: functional, scan
shift and at-speed capture. Release 1.3 is the same block at 1.6 GHz, and release 1.4 is
1.3 with full scan and four repairs of its logic.

<img src="doc/images/layout_1.4.png" width="480" alt="Layout of release 1.4, run r27c">

*Release 1.4, run r27c (commit `4771f58`): standard-cell rows beige, macros grey, M8 straps blue, M9 straps red, the 142 falling-edge flops swapped to scan flops dark blue and the 15 cells that the scan ECO added green.*

## Targets and results

Each cell gives the figure and the run that measured it (`runs/index.rst`). Releases 1.0 to
1.2 run core_clk at 0.7112 ns. Releases 1.3 and 1.4 are the 1.6 GHz grade, with core_clk at
0.625 ns and every other limit as before.

| Target | Specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, func and capture | slack >= 0 at 0.7112 ns (1.3 and 1.4: 0.625 ns) | +37.8 ps (r07) | +38.5 ps (r10) | +33.0 ps (r13) | +34.6 ps at 0.625 ns (r21) | +18.4 ps at 0.625 ns (r27) |
| setup at SS, shift | slack >= 0 | +405.0 ps (r07) | +403.7 ps (r10) | +393.2 ps (r13) | +108.8 ps (r20) | +117.6 ps (r27) |
| hold at FF, every mode | slack >= 0 (1.3 and 1.4: goal +2 ps) | +7.1 ps (r07) | +7.0 ps (r10) | +0.9 ps (r13) | +4.3 ps (r21) | +3.0 ps (r27) |
| configuration input / output paths | 320 ps input and 355 ps output delay outside the block (284 / 249 ps left inside it at 0.625 ns) | met in sign-off, inputs +37.8 ps (r06, the layout of r07) | met in sign-off (r10) | met in sign-off (r13), -51.2 / -38.7 ps if timed at 0.625 ns (r14) | +31.8 / +42.9 ps (r20) | met in sign-off, worst setup +18.4 ps at `cfg_data[30]` (r27) |
| sustained rate per direction | >= 40 Gb/s | 40.000 Gb/s (r07) | 40 Gb/s (r21) | 40 Gb/s (r13) | 40 Gb/s (r21) | 40 Gb/s (r27) |
| receive-to-output latency | <= 200 core cycles, spread <= 1 | 154 cycles, spread 1 (r07) | 154 cycles, spread 1 (r21) | 154 cycles (109.5 ns), spread 1 (r13) | 157 cycles (98.1 ns), spread 1 (r21) | 157 cycles (98.1 ns), spread 1 (r27) |
| insertion delay at SS, OCC included (core, rx, shift) | <= 380 ps | 296.7, 182.4, 338.8 ps (r07) | 297.5, 182.4, 339.9 ps (r10) | 325.7, 173.6, 365.4 ps (r13) | 326.8, 198.7, 368.0 ps (r20) | 303.0, 198.0, 345.2 ps (r27c) |
| skew at SS (core, rx, shift) | <= 60 ps per domain | 25.1, 22.5, 44.0 ps (r07) | 25.1, 22.5, 45.0 ps (r10) | 45.4, 13.5, 45.4 ps (r13) | 48.4, 22.9, 48.4 ps (r20) | 30.0, 22.8, 33.0 ps (r27c) |
| scan_clk branches to the two OCCs | within 30 ps | 10.4 ps apart (r07) | 10.8 ps apart (r10) | not recorded | not recorded | 8.7 ps apart (r27c) |
| SLVT share | <= 32% of cells | 3.7% (r07) | 3.7% (r10) | 5.8% (r13) | 10.5% (r20) | 8.5% (r27c) |
| utilization | 62% at the floorplan | 62% at the floorplan, 68.8% final (r07) | not recorded | not recorded | not recorded | 68.1% final (r27c) |
| die outline | about 1.5:1, long axis west to east, at most 51,200 um2 | 276.0 x 185.5 um, 51,187 um2 (r07) | outline of 1.0, no change (r10) | outline of 1.0, 51,187 um2 (r21) | outline of 1.0, 51,187 um2 (r21) | outline of 1.3, 51,187 um2 (r27) |
| static IR drop | <= 3% per rail | 1.89% VDD, 1.97% VSS (r07) | 1.89% VDD, 1.97% VSS (r10) | 1.28% VDD, 1.33% VSS (r13) | 1.62% VDD, 1.41% VSS (r20) | 1.40% VDD, 1.71% VSS (r27) |
| DRC | no class beyond a stock block's | none (r07) | clean (r10) | clean (r13) | clean (r20) | clean (r27) |
| synthesized cells, sign-off's count | about 85,000 | 76,628 (r21) | 76,604 (r21) | 76,774 (r21) | 77,719 (r21) | 75,280 (r27) |
| coverage, lines and branches | >= 90% | 100%, 100% (r07) | 100%, 100% (r10) | 100%, 100% (r13) | 100%, 100% (r20) | 100%, 100% (r27) |
| mutants killed, all and control logic | 85% and 70% (26 of 30, 14 of 20) | 27 of 30, 20 of 20 (r07) | 27 of 30, 20 of 20 (r10) | 26 of 30, 20 of 20 (r13) | 26 of 30, 20 of 20 (r20) | 26 of 30, 20 of 20 (r27) |
| planted faults caught | all | 2 of 2 (r07) | 5 of 5 (r10) | 5 of 5 (r21) | 5 of 5 (r21) | 5 of 5 (r27) |
| OCC bench, SS and FF delays | two pulses a capture request, no phase under half a period at a switch | pass, shortest phase at a switch 0.3637 ns core, 0.8066 ns rx with SS delays (r07) | pass, shortest phase at a switch 0.3637 / 0.3588 ns core, 0.8066 / 0.8013 ns rx with SS / FF delays (r10) | pass (r13) | pass, two listed misses (r21) | pass, 46 of 46 runs, no listed miss (r27c) |
| four-state reset check, final netlist from unknown flops | no unknown control output | fails, listed (r21) | fails, listed (r21) | passes (r21) | passes (r21) | passes (r27c) |
| output slew | 80 ps from 1.2 on | no limit | no limit | met (r12d) | met (r21) | met (r27) |
| power on the workload, TT | goal <= 240 mW from 1.2 on (1.2 also 215 mW) | 247.6 mW (r07) | 247.7 mW (r10) | 182.3 mW (r13) | 189.5 mW (r21) | 189.6 mW (r27) |
| cell area | goal <= 14,400 um2 in 1.2 | 14,718 um2 (r07) | 14,724.3 um2 (r10) | 14,435.5 um2, open (r13) | 14,441 um2 (r21) | 14,393 um2 (r27) |
| hold cells in all | goal <= 2,600 from 1.2 on | not recorded | 5,312 (r11, on the r10 layout) | 1,018 (r13) | 563 (r21) | 594 (r27c) |
| hold cells on the receive inputs | goal <= 300 from 1.2 on | not recorded | 1,667 (r11, on the r10 layout) | 557, open (r13) | 0 (r21) | 0 (r27c) |
| ECO size against the layout it starts from | 1.1 against 1.0: 100, 18, 0 cells added, removed, moved, 400 nets; 1.4 scan ECO: 142 resized, 56 moved, 40 added, 0 removed, 600 nets | no ECO | 90, 16, 0 cells, 312 nets, no other change (r10) | no ECO | no ECO | 142 resized, 56 moved, 15 added, 0 removed, 331 nets (r27) |
| scan coverage (flops in chains) | every flop but the OCC flops and reset synchronizer stages, from 1.4 on | 22,820 of 22,850 (99.87%) (r25) | 22,822 of 22,852 (99.87%) (r25) | 22,822 of 22,852 (99.87%) (r25) | 22,822 of 22,994 (99.25%), 142 falling-edge flops out (r25) | 22,966 of 22,996 (99.87%), OCC and reset synchronizers out (r27c) |

The final DEFs of r12d and r13 are byte-equal, as are those of r20 and r21. For 1.0 and 1.1,
sign-off counts 24 cells fewer than synthesis reports (76,652 in r07 and 76,628 in r08). Hold
into the macros and the macro powers rest on typical-only SRAM timing views, so they are
estimates.

## Status

* Release 1.0 gave SIGNOFF PASS and passed the release bars in r07 (commit `8d9b05e`), and passed again in r10, r13, r21 and r26.
* Release 1.1 gave SIGNOFF PASS and passed the release bars in r10 (commit `2367d1d`), and passed again in r13, r21 and r26.
* Release 1.2 is not signed off. It gave SIGNOFF OPEN in r12d (commit `d4e9029`), r13 (commit `626b89b`), r21 (commit `ddc5057`) and r26 (commit `12aad5b`), with only the listed cell-area goal open.
* Release 1.3 gave SIGNOFF PASS and passed the release bars in r21 (commit `ddc5057`), on the layout of r20 (commit `5e8c16a`), and passed again in r26.
* Release 1.4 with its four logic repairs gave SIGNOFF PASS in r27 (commit `066dc6c`, working build), 31 checks in func, shift and capture, on the new layout of r27c, and again in r28, `make fs14_signoff` from a clean clone of commit `20d4b3d` (43 minutes, final DEF byte-equal, record within bounds), and it passed the release bars on that clone and build in r29 (`runs/r27_repairs.rst`). Release 1.4 as it stood before the repairs (the scan ECO on the layout of 1.3) gave SIGNOFF PASS in r25 and r26 and builds at commit `6c37a32`.
* Run r26 (commit `12aad5b`) was one clean-checkout `make signoff` of all five releases as they then stood: SIGNOFF PASS for 1.0, 1.1, 1.3 and 1.4 and SIGNOFF OPEN for 1.2 with only its listed cell-area goal open (`runs/r26_five_releases.rst`). No such run of all five has been made since the 1.4 repairs.

The commits after `93c7832`, on which CI last ran here, change run records and documents only. The
changes, runs, figures and weaknesses of each release are given in full in `doc/releases.rst`.

## What stays open

Releases 1.0 and 1.1:

* Three mutants survive sign-off's mutant runs. Each is caught when planted by hand (`make survivors`, run r22).
* The late-resolution model's window of 0.35 ns is wider than a real first stage. With a window of a whole core period the latency spread reaches two cycles.
* The OCC bench takes its SS and FF delays from one SPEF and has no metastability model.
* From unknown flops, `out_dn_valid` and `out_up_valid` stay unknown on the final netlists (a listed miss).
* In 1.1, 106 neighbour nets change their wiring, and three planted faults stand for mutants in the new logic.

Release 1.2:

* Cell area (14,435 against 14,400 um2) and the hold cells on the receive inputs (557 against 300) stand in `signoff/pending`.
* A fourth mutant survives (a register file's read clock inverted). It is caught when planted by hand.
* Hold at FF is +0.9 ps in sign-off against +3.4 ps in the flow's own timing.
* The scan order inside each chain is new, so test patterns of 1.0 do not apply.

Releases 1.0 to 1.3 keep the four defects that 1.4 repairs (hunting across idle words, a stale
crossing entry when a reset falls between clock edges, a trigger fired by a CTRL write, and STATUS
lock and deskew held through a receive reset).

Release 1.3:

* The late-resolution runs pass with a model window of 0.45 ns, which is a bench setting.
* The sweep of the core OCC with SS and with FF delays ends at the bench's watchdog (two listed misses).
* The 142 falling-edge registers (receive lanes and crossing-FIFO write pointers) are not in the scan chains (release 1.4 puts them in).
* The weaknesses of 1.2 stand, except the receive-input hold cells.

Release 1.4:

* The late-resolution model window of 0.45 ns and the weaknesses of 1.2 stand, as in 1.3.
* Setup is +18.4 ps, at the configuration inputs, which rest on a synthesis-only input delay, and
  hold +3.0 ps against the goal of +2 ps.
* The scan ECO's limits were written for the layout of 1.3 after its first run there (r24a), and
  on the new layout its 56 moved cells meet that goal exactly.
* The reset race is shown by a white-box unit bench, and one register resolves the asynchronous
  assertion of each domain reset, with no metastability model.
* The simulator and sign-off's Verilator draw different stimuli from one seed, because two random
  draws in one argument list are evaluated in opposite orders. Both pass.
* No ATPG has read the chain description of 1.4.
* The flush and OCC benches run without a metastability model and the flush without delays, so
  the 2 ns and 3 ns tester offsets only order events; shift-mode timing covers the margins.

Synthesis of 1.3 and 1.4 is given a 560 ps input delay on the configuration inputs. This is the usual
over-constraint for synthesis alone, and the layout and sign-off time the 320 ps budget of the
specification.


## Building and testing

The project needs the `signoff` command, which is its sign-off (a release is signed off only
on SIGNOFF PASS), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout and the
team's synthesis, layout, simulation and equivalence tools. `tools/README.rst` lists those
tools with their versions and the step that each one runs.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's function checks of all five releases, the OCC testbench, the four-state
reset check on the RTL and the final netlist, the flow at full size to the final routed
layout, a check of that layout against `signoff/pending`, the floorplan check,
`signoff run --early` on the placed DEF, equivalence of the final netlist with the RTL and
the tests of the surviving mutants and of the repairs of 1.4. The layout check fails on
negative setup or hold slack in any of the three modes, router violations, unplaced cells,
unrouted nets or a missing supply that `signoff/pending` does not list, and `make flow_cases`
shows it failing on each kind of bad report. On a fresh clone of commit `93c7832` with an empty
HOME it passed in 2,610 s (43.5 minutes), with the release bars of 1.4 (run r29) running beside
it. CI stops at 180 minutes. The layouts of 1.1 to 1.4 are left out of CI
for their time.

    make signoff

rebuilds all five releases from a clean checkout to GDS, writes and reads back the hand-off
views, runs the project's own checks and then the sign-off of each release, one at a time
because one sign-off run peaks at about 35 GB, and ends with the scan coverage of all five.
With `SIGNOFF_ARGS=--record` it writes the figures to `runs/signoff.csv`. For
all five releases as they stood at commit `12aad5b` (run r26) it took 4 hours 40 minutes
and the machine's memory in use peaked at 35.8 GB (sampled from the 78th minute on). Release 1.4
now has synthesis and a layout of its own before its scan ECO; `make fs14_signoff` alone, from a
clean clone (run r28), took 43 minutes.
Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `model/`, `tb/`, `tests/` | RTL (one module per file), reference model, testbenches, bench cases, planted faults and surviving mutants |
| `constraints/`, `flow/` | SDC by mode, clock and interface, flow settings and the floorplan, grid, scan, clock and ECO hooks |
| `eco/`, `release_1.2/` to `release_1.4/` | the patches, constraints, settings and hooks of releases 1.1 to 1.4 |
| `scripts/`, `signoff/` | own checks, the layout picture, sign-off configurations, the specification's limits and the open items |
| `doc/`, `runs/` | design plan, interface specification, design review, integration and release notes, run table and run records |
| `views/` | the committed LEF and Liberty of each release (1.1 keeps the LEF of 1.0), and the scan chain description of 1.4 |
| `tools/` | everything that names the team's tools |
