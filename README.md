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

Release 1.0 is signed off (run r07, below, and again in r10). Release 1.1, the
header-error flags made as a functional ECO on the 1.0 layout, is signed off too: one
`make signoff` from a clean clone of commit `2367d1d` gave SIGNOFF PASS for both
configurations (run r10, under Release 1.1). The 1.0 RTL is frozen (see below); the 1.1
changes are patches in `eco/`.

Release 1.2, a new implementation of the 1.1 function with the macro clocks gated and the
hold repair reworked, is SIGNOFF OPEN on the working build (run r12d, under Release 1.2):
every check passes, power is 182.3 mW against the goal of 240 mW, and the cell-area goal
(14,435 against 14,400 um2) and the hold cells on the receive inputs (557 against 300) stand
in `signoff/pending` with their causes and attempts. Run r13, one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit `626b89b` with an empty build folder
(3 hours 17 minutes), gave SIGNOFF PASS for 1.0 and for 1.1 and SIGNOFF OPEN, with only the listed cell-area goal open for 1.2, with the project's checks
passing on all three but the listed four-state misses of 1.0 and 1.1
(`runs/r13_three_releases.rst`).

Release 1.3, the 1.6 GHz grade of 1.2 (core_clk at 0.625 ns), is signed off: one `make
signoff SIGNOFF_ARGS=--record` of all four releases from a clean clone of commit `ddc5057`
with an empty build folder (run r21, 3 hours 18 minutes) gave SIGNOFF PASS for 1.0, 1.1 and
1.3 and SIGNOFF OPEN for 1.2 with only its listed cell-area goal open, the project's checks
passing on all four but the listed four-state misses of 1.0 and 1.1 and the two listed OCC
sweeps of 1.3 (`runs/r21_four_releases.rst`). 1.3 passes every check in func, shift and
capture at 0.625 ns (setup +34.6 ps at SS, hold +4.3 ps at FF), coverage included, and
meets its goals (power 189.5 mW, 563 hold cells, none on the receive inputs). Its layout is
that of run r20 (byte-equal final DEF), which carries the crossing FIFOs' write pointer at
the falling edge of rx_clk and the late-resolution model's window for 0.625 ns that run r18
found the bench's late-resolution runs need there.

Release 1.0: `make signoff` from a clean clone of commit `8d9b05e`, with an empty
build folder, gave SIGNOFF PASS in func, shift and capture, and every project check in
that run passed (run r07, recorded in `runs/signoff.csv`). `signoff/pending` held no row
for 1.0 or 1.1.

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
| OCC pulses and switching | two pulses a capture request, no phase under half a period at a switch | two pulses in every request; shortest phase at a switch 0.3637 ns core, 0.8066 ns rx with SS delays, 0.3588 ns core, 0.8013 ns rx with FF delays | `make occ_bench`, passed in r07 with SS delays; the FF view on the 1.0 layout of r07, rebuilt (widths: runs/occ_bench.rst) |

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
  Each is planted by hand and caught outside the mutant runs, by a late-resolution run or
  a unit bench (`make survivors`, in `make ci`; run r22, `runs/r22_survivor_tests.rst`);
  sign-off's mutant figures still count them as survivors.
* The late-resolution model of the synchronizers widens the window in which a bit can
  resolve late to 0.35 ns, wider than a real first stage, so that words reach the
  parser in adjacent cycles. With a window of a whole core period the latency spread
  reaches two cycles.
* The OCC bench runs the OCC cells of the final netlist with delays at SS and FF, both
  from the one SPEF, with no metastability model.
* The four-state reset check passes on the RTL but not on the final netlists of 1.0 and
  1.1 from unknown flops: the handshake registers of the crossing FIFOs have no reset and
  leave an unknown start only through the default branch of their state machines, which
  RTL simulation takes for an unknown state and gates do not. `out_dn_valid` and
  `out_up_valid` then stay unknown. The same netlists pass from all-zero, all-one and
  three random starts (`make xcheck_netlist`, `make eco_xcheck`). The unknown-start run
  stays in as a listed miss and does not stop the build.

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

## Release 1.1

Release 1.1 is the commit that adds this section's run figures. Its sources, flow,
ECO stage, views and sign-off configuration are those of commit `2367d1d`, on which run
r10 ran; the commits after it add run records, the recorded figures and documentation.
It rests on r10 for both releases, with SIGNOFF PASS for each and `signoff/pending`
empty (below).

Release 1.1 adds two header-error flags, STATUS[8] for the dn parser and STATUS[9] for
the up parser, set by a bad header while framed and cleared by a STATUS read, and
raises ID to 0x55B4_0002 (interface specification, Header-error flags). It is made the
way a late functional change is made on a closed block: as an ECO on the routed
database of 1.0, which keeps the outline, pins, clock trees, scan chains and grid.

* `rtl/`, `model/`, `tb/`, `constraints/` and `flow/` are those of 1.0, and make
  rebuilds the 1.0 database unchanged. The RTL, model and bench changes are patches in
  `eco/` that make applies to copies under `build/usb4_decode/eco_source/`.
* `make eco_layout` synthesizes the patched copy and runs `flow/functional_eco.tcl` on
  the 1.0 final database. `scripts/eco_cones.py` carries the fan-in cones of the changed
  registers (the two flags and `cfg_resp_data[0]`, `[1]`, `[8]`, `[9]`) from the new
  netlist: 73 cells and 2 flops. The stage places them with every released cell
  locked, stitches both flops into chain `scan_in[3]` (a chain of 1,477, so the longest
  grows only to 1,479), hangs them on the nearest `core_clk` leaves, reroutes only the
  touched nets, with every other wire held as a special wire so that the router cannot
  move it, and repairs slew, load and setup (to a 20 ps margin) on the routed wires. The flow's stage 6 then writes the
  final database, GDS and SPEF as the flow variant `eco`.
* `signoff/usb4_decode_eco.toml` includes the same locked limits, judges `[frozen]`
  against the 1.0 final DEF (ports, pins, pin order, outline, placement and clock tree,
  with the removed cells and the two new flops listed) and bounds `cells_added`,
  `cells_removed`, `cells_moved` and `nets_rerouted` by goals set from the netlists
  before the layout run.
* Views of 1.1: the Liberty files are committed in `views/1.1/`; the LEF equals the
  1.0 LEF byte for byte, and the 1.1 configuration holds the rebuilt LEF to it.

### Where release 1.1 stands

r10 is `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit `2367d1d` with an
empty build folder (2 hours 21 minutes): the 1.0 flow, views, checks and sign-off, then
the ECO on that database, its views, checks and sign-off. It gave SIGNOFF PASS for 1.0
(30 passed, the final DEF byte-equal to the working build's and every recorded figure
as in r07) and SIGNOFF PASS for 1.1 (31 passed, `[frozen]` judged with no change outside
the listed cells, every goal met). The release bars of 1.1 (`signoff run
signoff/usb4_decode_eco.toml --release` on the same clone and build) then gave SIGNOFF
PASS as well, with every figure within the bounds of the rows that r10 recorded in
`runs/signoff.csv`. The earlier runs r08 and r09 of the ECO failed and
stayed open on the rerouted-net goal (450 and 454 against 400), because the detailed
router moved neighbours of the new wires; holding those wires brought it to 312.

| Item | Release 1.0 (r10) | Release 1.1 (r10) |
|---|---|---|
| core_clk setup at SS, func and capture | +37.8 ps | +38.5 ps |
| shift setup at SS | +405.0 ps | +403.7 ps |
| hold at FF, every mode | +7.1 ps | +7.0 ps |
| cells added, removed, moved | | 90, 16, 0 (goals 100, 18, 0) |
| nets rerouted | | 312 (goal 400) |
| [frozen]: ports, pins, pin order, outline, placement, clock tree | | no change (16 removed cells and 2 new flops listed) |
| static IR drop | 1.89% VDD, 1.97% VSS | 1.89% VDD, 1.97% VSS |
| power on the workload | 247.6 mW | 247.7 mW |
| bench, coverage | 17 runs; 100% lines and branches | 17 runs with the new cases; 100% lines and branches |
| mutants | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| planted faults caught | 2 of 2 | 5 of 5 (3 in the new logic) |
| longest scan chain | 1,478 | 1,479 (`scan_in[3]`) |
| own checks (insertion, skew, SLVT, scan flush, exceptions, views, OCC bench; equivalence on 1.1) | pass | pass |
| four-state reset check on the final netlist | unknown start fails (listed miss), two-state starts pass | the same |

Figures of 1.1 are in `runs/signoff.csv` under `usb4_decode_eco` and in
`runs/r10_both_releases.rst`, with the layout's before-and-after timing by mode and
corner, the frozen check's lines, the own checks and what failed on the way;
`runs/r08_functional_eco.rst` gives the method and the earlier runs r08 and r09. Weaknesses of 1.1 beyond
those of 1.0:

* 106 neighbours still change their wiring (of 312 rerouted nets): the nets left
  free for pin access beside the new cells and those that the incremental global route
  moves around its overflow. The ECO's second routing try, with wider freeing, ran only
  once, in a scratch copy of the stage made to need it; r10 did not need it.
* The mutants that sign-off draws fall outside the new logic, so three planted faults
  in it (a flag lost on the cycle of a read, flags cleared by a receive reset, the old
  ID) stand for mutants there; the bench catches each.
* The cut points of the cones are accepted on 512 random patterns in both netlists;
  the proof is the equivalence of the final netlist with the patched RTL.

![ECO layout of release 1.1 (r10): the 90 added cells in green, the 16 removed ones in purple](doc/images/eco_layout.png)

The ECO layout of 1.1, run r10 (`make eco_picture`): added cells in green, removed ones in purple
at their 1.0 places. The bad-header logic sits beside the two parsers on the west side,
the read-data and STATUS decode beside the configuration port in the middle, and the two
flag registers between them.

## Release 1.2

Release 1.2 is a new implementation of the 1.1 function that takes back power and area,
against the same specification and limits. It is built from synthesis on as the flow
variant `r12`, beside 1.0 and the 1.1 ECO, which build and sign off as before.

* Sources: a copy of `rtl/`, `model/` and `tb/` under `build/usb4_decode/r12_source/`
  with the 1.1 patches and `release_1.2/rtl.patch`. The patch puts a clock gate in front
  of every SRAM clock and of the register files' read clocks, enabled by the access
  (the macros take their Liberty energy at every clock edge, enabled or not), and gives
  the handshake registers of the crossing FIFOs a reset. The locked bench passes
  unchanged through the same patches; the latency stays 154 cycles.
* Constraints: those of 1.0 with an 80 ps slew limit on every output
  (`release_1.2/constraints/`).
* Flow: `release_1.2/config.mk` on top of `flow/config.mk`, with the outline of 1.0 given
  as die and core area, the HB delay cells freed for hold repair, 3 ps hold margins, hold
  repair only for ends under the margin (`tools/hold_repair.tcl`), the macro clock gates
  hung on the register tree as ICGx5, the scan chains ordered by clock leaf once the tree
  stands (`release_1.2/flow/scan_order.tcl`) and all three modes at global route.
* Sign-off: `signoff/usb4_decode_1.2.toml`, with the locked limits and the goals of power
  (240 mW, and 215 mW from the report of run r11) and cell area (14,400 um2). Views are
  committed in `views/1.2/`. `make hold_buffers` holds the hold cells to 2,600 in all and
  300 on the receive inputs.

The reasons, the attempts and what each fix gained are in `runs/r11_recovery_report.rst`
(the report on 1.1 that set the goals) and `runs/r12_recovery.rst`.

### Where release 1.2 stands

The layout r12d (commit `d4e9029`, working build) was signed off with
`signoff run signoff/usb4_decode_1.2.toml --record`: SIGNOFF OPEN, every check passed
but the cell-area goal, which `signoff/pending` lists. Run r13, `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit `626b89b` with an empty build folder, builds
and signs off all three releases: SIGNOFF OPEN, with only the listed cell-area goal open for 1.2, with its final DEF byte-equal to that of
r12d (`runs/r13_three_releases.rst`).

| Target | Goal | Release 1.1 (r10) | Release 1.2 (r12d) |
|---|---|---|---|
| power on the workload, TT | <= 240 mW (and 215 mW) | 247.7 mW | 182.3 mW |
| of it in the macros | | 177.2 mW | 112.9 mW |
| cell area | <= 14,400 um2 | 14,724.3 um2 | 14,435.5 um2 (open) |
| hold cells in all | <= 2,600 | 5,312 | 1,018 |
| hold cells on the receive inputs | <= 300 | 1,667 | 557 (open) |
| core_clk setup at SS, func and capture | >= 0 | +38.5 ps | +33.0 ps |
| shift setup at SS | >= 0 | +403.7 ps | +393.2 ps |
| hold at FF, every mode | >= 0 | +7.0 ps | +0.9 ps |
| insertion and skew at SS (core, rx, shift) | <= 380 and 60 ps | core 297.5/25.1 ps | 325.7/45.4, 173.6/13.5, 365.4/45.4 ps |
| SLVT share | <= 32% | 3.7% | 5.8% |
| static IR drop | <= 3% per rail | 1.89% VDD, 1.97% VSS | 1.28% VDD, 1.33% VSS |
| four-state check from unknown flops, final netlist | passes | fails (listed miss) | passes |
| output slew | 80 ps (new) | no limit | met (sign-off electrical) |
| die | <= 51,200 um2 | 276.0 x 185.5 um | the same outline |

What stays listed for 1.2:

* Cell area is 35 um2 over its goal and the receive inputs carry 557 hold cells against
  300. Both stand in `signoff/pending` with their cause and the attempts. The receive
  inputs need about 200 ps of delay at SS each because their registers see 180 ps of
  rx_clk insertion against a minimum input delay of 0 ps; clocking them earlier would
  break the 60 ps skew limit of the domain.
* A fourth mutant survives: the read clock of a register file inverted at its clock
  gate, which shifts the read by half a cycle and shows only when two reads follow in
  adjacent cycles, which only the late-resolution runs produce. Its reason stands in
  the 1.2 configuration; the late-resolution run `workload` catches it when it is planted
  by hand (`make survivors_1.2`, run r22).
* Hold at FF is +0.9 ps in sign-off, against +3.4 ps in the routed ECO round's own
  timing on the flow's extraction: 2.5 ps apart where r10 showed 1.6 ps. The 3 ps margin
  was set from r10 and leaves little.
* core_clk skew rose from 25.1 to 45.4 ps at SS, because the gated macros are clocked
  one gate delay after the leaf level and the scan order changed nothing in the tree;
  it is within the limit of 60 ps.
* The scan chains keep their flops, ports, lengths and last flops, but their order inside
  each chain is new, so test patterns of 1.0 do not apply to 1.2.
* The weaknesses of 1.0 and 1.1 listed above stand, except the four-state miss.

![Layout of release 1.2 (r12d): hold cells green, macro clock gates purple](doc/images/layout_1.2.png)

The layout of release 1.2, run r12d (`make r12_picture`): rows, macros and M8/M9 straps
as in the 1.0 picture, with the 1,018 hold cells marked in green (class `hold` of the
picture script's cell list) and the 24 macro clock gates in purple (class `clock_gate`).
Until release 1.3 the list gave these two kinds to the script as an ECO's `added` and
`removed` cells, drawn in the same colours.

## Release 1.3

Release 1.3 is the function of 1.1, as implemented in 1.2, at the analyzer's faster bin:
core_clk at 1.6 GHz (0.625 ns), with rx_clk, scan_clk, the outline, pins and edges as before.
It is built from synthesis on as the flow variant `grade_1600`, beside 1.0, 1.1 and 1.2, whose
final DEFs stay byte-equal to r13's (compared after the one shared-script change of 1.3, the
tree-middle fix in `flow/clock_balance.tcl`). Its limits are `signoff/usb4_decode_1600.limits.toml`:
those of the 1.406 GHz block with the core period at 0.625 ns and the port budgets in ps.

* Sources: a copy of `rtl/`, `model/` and `tb/` under `build/usb4_decode/grade_1600_source/`
  with the patches of 1.1 and 1.2, then `release_1.3/rtl.patch` (sideband divider reset 199,
  1 Mb/s at 0.625 ns; receive lanes first taken at the falling edge of rx_clk, then by the
  port register as before; each crossing FIFO's write pointer handed to the reader from a
  falling-edge register) and `release_1.3/bench.patch` with `release_1.3/design.patch`
  (core period 0.625 ns, the model's divider reset, the late-resolution model's window of
  0.45 ns). The locked bench passes through them.
* Constraints: `release_1.3/constraints/`, core_clk at 625 ps and every one-period
  exception of 1.0 at 625 ps, the output slew limit of 1.2; `synthesis.sdc` gives synthesis
  alone a later arrival on the configuration inputs.
* Flow: `release_1.3/config.mk` on the flow of 1.2: registers that drive outputs moved beside
  their pins after global placement (`release_1.3/flow/place_ports.tcl`), falling-edge flops
  kept out of the scan chains (`release_1.3/flow/scan_swap.tcl`), hold margins of 6 ps.
* Sign-off: `signoff/usb4_decode_1.3.toml` with the 1600 limits and the power goal of
  240 mW; views in `views/1.3/`; `make hold_buffers_1.3` holds the hold cells to 2,600 and
  300 on the receive inputs; `make speed_report_1.3` times the layout at 0.625 ns by unit.

The report that set the plan (the 1.2 layout at 0.625 ns, run r14), each fix with its
report line and gain, and what failed on the way are in `runs/r14_speed_report.rst`,
`runs/r15_grade_1600.rst` and `runs/r16_grade_1600_signoff.rst`; the late-resolution runs'
cause and fix in `runs/r18_late_resolution.rst` and `runs/r20_late_resolution_fix.rst`.

### Where release 1.3 stands

Release 1.3 rests on run r21: `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit `ddc5057`, which gave SIGNOFF PASS for `usb4_decode_1.3` (30 checks passed, nothing of
1.3 in `signoff/pending`) with the project's checks passing, the OCC bench with its two
listed misses (`runs/r21_four_releases.rst`, excerpt in `runs/r21_signoff_excerpt.txt`). The
release bars on the same clone and build (`signoff run signoff/usb4_decode_1.3.toml
--release`) gave SIGNOFF PASS, 31 passed, every recorded figure within its bounds. Its
final DEF and its recorded figures are those of run r20, where this layout was first built
and signed off in the working build (`runs/r20_late_resolution_fix.rst`). The 1.3 of before
r20 was signed off OPEN (coverage listed) in r16, from a clean clone in r17 and within the
four-release run r19. The figures below are those of r20 and r21; the column of r16 shows
what r20 changed.

| Target | Limit or goal | Release 1.2 (r13) | 1.3 before r20 (r16) | Release 1.3 (r20, r21) |
|---|---|---|---|---|
| core_clk period | | 0.7112 ns | 0.625 ns | 0.625 ns |
| setup at SS, func and capture | >= 0 | +33.0 ps | +15.0 ps | +34.6 ps |
| setup at SS, shift | >= 0 | +393.2 ps | +112.5 ps | +108.8 ps |
| hold at FF, every mode | >= 0, goal +2 ps | +0.9 ps | +2.4 ps | +4.3 ps |
| configuration input / output paths | 284 / 249 ps inside the block at 0.625 ns | -51.2 / -38.7 ps when timed at 0.625 ns (r14) | +14.8 / +37.8 ps | +31.8 / +42.9 ps |
| insertion and skew at SS (core, rx, shift) | <= 380 and 60 ps | 325.7/45.4, 173.6/13.5, 365.4/45.4 ps | 317.0/33.9, 205.1/17.3, 356.0/33.9 ps | 326.8/48.4, 198.7/22.9, 368.0/48.4 ps |
| SLVT share | <= 32% | 5.8% | 9.4% | 10.5% |
| static IR drop | <= 3% per rail | 1.28% VDD, 1.33% VSS | 1.94% VDD, 1.51% VSS | 1.62% VDD, 1.41% VSS |
| power on the workload, TT | goal <= 240 mW | 182.3 mW | 189.4 mW | 189.5 mW |
| hold cells in all | goal <= 2,600 | 1,018 | 725 | 563 |
| hold cells on the receive inputs | goal <= 300 | 557 (open) | 0 | 0 |
| cell area | | 14,435.5 um2 | 14,435.2 um2 | 14,441 um2 |
| bench rate, latency, spread | >= 40 Gb/s, <= 200 cycles, <= 1 | 40, 154 (109.5 ns), 1 | 40, 155 (96.9 ns), 1 | 40, 157 (98.1 ns), 1 |
| coverage, lines and branches | >= 90% | 100%, 100% | open (late-resolution runs) | 100%, 100% |
| DRC, LVS | clean | clean | clean | clean |
| mutants | 85%, control 70% | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 |
| OCC bench at the grade's period, SS and FF delays | two pulses a request, no short phase | pass (0.7112 ns) | pass but the two listed sweeps (0.625 ns) | pass but the two listed sweeps (0.625 ns) |

What stays listed for 1.3:

* The late-resolution runs pass at 0.625 ns with a model window (0.45 ns) that the 1.3 bench
  patch sets for the new period, from the model's own rule and the crossing's phase boundary
  (run r18: 0.35 ns can give no adjacent words at this clock, and every window over 0.575 ns
  breaks the spread with the falling-edge pointer). It is a bench setting, not a silicon figure.
* The OCC bench's sweep of the core OCC with SS and with FF delays ends at its watchdog:
  16 periods of 0.625 ns make one scan_clk period, so the phase of core_clk at a scan_clk
  fall never moves and some sweep steps can never be placed inside the delayed views'
  change window. `make g16_occ_bench` passes with these two runs as listed misses and
  fails on any other; the OCC faults of 1.3 run the other cases.
* The 142 falling-edge registers (132 lane registers and 10 write-pointer registers of the
  crossing FIFOs) are not in the scan chains; the rising-edge registers behind them are. In a
  chain the lane registers shifted wrongly under the flush bench (r15e).
* The configuration port's setup (+34.6 ps) rests on a synthesis-only input delay on the
  configuration inputs. A skid register stage at the port, which would take the decode
  off the input path, moves every command a cycle and fails the locked bench.
* Hold at FF is +4.3 ps in sign-off against +6.1 ps in the routed ECO round's own timing
  (r20; r16 was 3.6 ps apart). The goal of +2 ps is met with 2.3 ps to spare.
* The weaknesses of 1.2 stand, except the receive-input hold cells. The one mutant that
  survives in 1.2 beside those of 1.0 survives in 1.3 too; `make survivors_1.3` plants all
  four in the 1.3 sources and each is caught (run r22).

![Layout of release 1.3 (r20): hold cells green, macro clock gates purple, output registers at their pins orange](doc/images/layout_1.3.png)

The layout of release 1.3, run r20 (`make g16_picture`): rows, macros and M8/M9 straps as
in the 1.0 picture, the 563 hold cells in green (class `hold`), the 24 macro clock gates in
purple (class `clock_gate`) and the 295 registers moved to their output pins in orange
(class `port_register`). No hold cell stands at the receive inputs on the west edge.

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

It runs sign-off's function checks of all four releases (`signoff run --only
lock,design,bench,coverage,mutants`), the OCC testbench, the four-state reset check on
the RTL and on the final netlist,
the flow at full size to the final routed layout with its ECO stage, a check that the
final layout has no negative slack, router violation, unplaced cell, unrouted net or
missing supply that `signoff/pending` does not list, the floorplan check on the
placed design, `signoff run --early` on the placed DEF, equivalence of the final
netlist with the RTL, and the tests of the surviving mutants on the sources of all four
releases (`make survivors`: each mutant that sign-off's mutant runs leave alive, planted
from `tests/survivors/`, must be caught by its late-resolution run or unit bench).

`make signoff` rebuilds everything from a clean checkout to GDS, writes the hand-off
views and reads them back (`make views`, `make views_check`), runs the project's own
checks (`make checks`: insertion and skew by mode and corner, SLVT share, scan flush of
every chain, and the read-back of every timing exception on the final netlist), the
four-state reset check on the RTL and the final netlist and the OCC testbench, then the
whole sign-off of 1.0. It then does the same for release 1.1 on the ECO layout
(`make eco_signoff`: the ECO, its views and read-back, `make eco_checks`, the OCC
testbench and the four-state check on the ECO netlist, equivalence with the patched RTL,
and the whole sign-off of `signoff/usb4_decode_eco.toml`). With `SIGNOFF_ARGS=--record`
it writes the runs' figures to `runs/signoff.csv`. With all four releases it took 3 hours
18 minutes in r21 (3 hours 26 minutes in r19). Build results go to `build/`, which may be a link to a cache folder.

CI also runs sign-off's function checks of releases 1.1, 1.2 and 1.3 on their patched
copies (`make eco_function`, `make r12_function`, `make g16_function`, each ending SIGNOFF
PARTIAL for the checks it leaves out; since r20 the coverage of 1.3 passes in it). `.ci/run`
on a fresh clone of commit `4eb25cd` with an empty HOME passed in 2,581 s (43.0 minutes) on
this machine with nothing beside it, `make survivors` included (2,309 s for `ec1686d`
before it; 3,697 s for `ac69b10` beside run r17); CI stops at 180 minutes. The ECO layout and the layouts of 1.2
and 1.3 are left out of CI for their time and run in `make signoff`.

For release 1.3, `make signoff` runs its flow, views and checks (`make g16_signoff_inputs`)
after those of 1.2 in the same background make, then, after the sign-offs of 1.0, 1.1 and
1.2, the speed report of 1.2 at 0.625 ns, the sign-off of 1.3, its speed report and the
recovery reports. The whole run of four releases from a clean clone (run r21, commit
`ddc5057`, empty build folder, 8 threads a tool) took 3 hours 18 minutes: the flows and
checks of 1.2 and 1.3 were done 50 minutes in, beside those of 1.0, and the four sign-offs,
one at a time, took 45, 41, 41 and 40 minutes. Its memory use peaked at 35.2 GB (in the 1.1
sign-off; 35.1 GB with the 1.0 sign-off beside the 1.3 flow), with nothing else on the
machine. `runs/r21_four_releases.rst` has the times of each part; run r19 (commit `67a2def`,
1.3 of before r20) took 3 hours 26 minutes and also peaked at 35.2 GB.

For release 1.2, `make signoff` runs its flow, views and checks (`make r12_signoff_inputs`:
the layout, `make r12_views_check`, `make r12_checks`, the OCC testbench, the four-state
check of its netlist from unknown flops and from two-state starts, equivalence with its
sources and `make hold_buffers`) in a make of its own beside those of 1.0 and 1.1, then its
sign-off after theirs, then `make recovery_reports`. The memory of one sign-off run peaked at
34.6 GB (r12d, sampled every 10 s), so the sign-off runs stay one at a time. A layout run
peaks at about 9 GB (the global route stage); with the r12d sign-off in its power phase
beside the first half hour of r13 (both flows and their checks), the machine's use peaked
at 38.3 GB.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, KLayout and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their versions
and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `eco/` | release 1.1 changes to RTL, model, bench and bench list as patches, and the changed registers |
| `model/`, `tb/` | reference model, top-level testbench, OCC testbench, macro and cell models |
| `constraints/` | SDC for func, shift and capture, by clock and interface |
| `flow/` | flow settings and the floorplan, grid, scan, clock and ECO hooks |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configurations of 1.0, 1.1, 1.2 and 1.3, the specification's limits and the open items |
| `release_1.2/` | release 1.2: RTL patch, constraints, flow settings and hooks |
| `release_1.3/` | release 1.3: RTL, bench and design patches, constraints, flow settings and hooks; `probes/` holds two crossing-FIFO experiments of run r18 that are not in the release |
| `doc/` | design plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `views/` | the committed LEF and Liberty of the block, the Liberty of 1.1 in `views/1.1/` and the views of 1.2 and 1.3 in `views/1.2/` and `views/1.3/` (generated) |
| `tools/` | everything that names the team's tools |
