Releases
========

These notes give each release of usb4_decode a section of its own: what it changes, how it is
built, the run that it rests on, its figures and what stays listed.

Releases 1.0 to 1.3 keep four defects that release 1.4 repairs: hunting never frames a link that
leaves an idle word between packets, a reset that falls between clock edges can let a crossing FIFO
deliver a stale entry, a CTRL write that enables a trigger unit can fire it on a packet from before
the write, and STATUS keeps lock and deskew through a receive reset. Their layouts are kept as they
were signed off.

Release 1.0
-----------

Release 1.0 is the commit that added this section to the README (``9a21568``). Its RTL,
constraints, flow, benches, checks and sign-off configuration are those of commit ``8d9b05e``,
on which run r07 ran; the commits after it add only run records, the recorded figures,
documentation and a corrected comment in the grid script.

* It rests on r07: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, as a new user
  would run it, with SIGNOFF PASS and every project check passing. The figures in the
  table below were read from that run's report and its check logs, and
  ``runs/r07_clean_signoff.rst`` keeps the report lines.
* The release bars (``signoff run --release`` on the same clone and build) also gave
  SIGNOFF PASS, with the figures within the bounds of ``runs/signoff.csv``.
* Items in ``signoff/pending``: none.
* Weaknesses that stay listed are those below.

Where release 1.0 stands
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0: ``make signoff`` from a clean clone of commit ``8d9b05e``, with an empty
build folder, gave SIGNOFF PASS in func, shift and capture, and every project check in
that run passed (run r07, recorded in ``runs/signoff.csv``). ``signoff/pending`` held no row
for 1.0 or 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - core_clk setup at SS, 5% OCV
     - 0.7112 ns, slack >= 0
     - +37.8 ps (func, capture), +405 ps (shift)
     - r07 (sign-off slack)
   * - hold at FF, every mode
     - >= 0
     - +7.1 ps
     - r07 (sign-off slack)
   * - sustained rate per direction
     - >= 40 Gb/s
     - 40.000 Gb/s
     - r07 (sign-off bench)
   * - receive-to-output latency
     - <= 200 cycles, spread <= 1
     - 154 cycles, spread 1
     - r07 (sign-off bench)
   * - insertion delay, OCC included
     - <= 380 ps
     - core 296.7, rx 182.4, shift 338.8 ps at SS
     - r07 (``make clock_final``)
   * - skew per domain
     - <= 60 ps
     - core 25.1, rx 22.5, shift 44.0 ps at SS
     - r07 (``make clock_final``)
   * - scan_clk branches to the OCCs
     - within 30 ps
     - 10.4 ps apart at SS
     - r07 (``make clock_final``)
   * - SLVT share
     - <= 32% of cells
     - 3.7%
     - r07 (``make vt_share``)
   * - starting utilization
     - 62%
     - 62% at floorplan, 68.8% final
     - r07
   * - die outline
     - about 1.5:1, long axis west to east, at most 51,200 um2
     - 276.0 x 185.5 um die, 51,187 um2
     - r07 (sign-off goals)
   * - static IR drop
     - <= 3% per rail
     - 1.89% VDD, 1.97% VSS
     - r07 (sign-off ir)
   * - DRC
     - no class beyond a stock block's
     - none
     - r07 (sign-off drc)
   * - synthesized cells
     - about 85,000
     - 76,652 at TRIGGER_COUNT 24
     - r07
   * - coverage
     - 90% lines and branches
     - 100% lines, 100% branches
     - r07
   * - mutants
     - 26 of 30, 14 of 20
     - 27 of 30, 20 of 20
     - r07
   * - OCC pulses and switching
     - two pulses a capture request, no phase under half a period at a switch
     - two pulses in every request; shortest phase at a switch 0.3637 ns core, 0.8066 ns rx with SS delays, 0.3588 ns core, 0.8013 ns rx with FF delays
     - ``make occ_bench``, passed in r07 with SS delays; the FF view on the 1.0 layout of r07, rebuilt (widths: runs/occ_bench.rst)

r07 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``8d9b05e``
with an empty build folder: the flow, the hand-off views and their read-back, the
project's own checks and the whole sign-off. Its figures are in ``runs/signoff.csv``
and ``runs/r07_clean_signoff.rst``. Figures that rest on the typical-only SRAM timing
views (the hold paths into the macros and the macro powers) are estimates.

Weaknesses that stay listed:

* Three mutants survive: the path-configuration flag of the context result forced low
  (killed only by the late-resolution bench runs, which mutant runs do not bind), the
  bank select enable stuck at 1 (its effect is overwritten inside the minimum reset),
  and the test-mode reset bypass forced to its functional side (visible only through
  scan chains, which the RTL lacks). The reasons stand in ``signoff/usb4_decode.toml``.
  Each is planted by hand and caught outside the mutant runs, by a late-resolution run or
  a unit bench (``make survivors``, in ``make ci``; run r22, ``runs/r22_survivor_tests.rst``);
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
  RTL simulation takes for an unknown state and gates do not. ``out_dn_valid`` and
  ``out_up_valid`` then stay unknown. The same netlists pass from all-zero, all-one and
  three random starts (``make xcheck_netlist``, ``make eco_xcheck``). The unknown-start run
  stays in as a listed miss and does not stop the build.

.. image:: images/layout.png
   :alt: Layout of r07 (commit 8d9b05e): standard-cell rows, the 24 macros outlined, M8 straps (blue) and M9 straps (red)

Layout of run r07, commit ``8d9b05e``: standard-cell rows in beige, the 24 macros in
grey, the M8 supply straps in blue and the M9 supply straps in red. Signal routing is
left out. The picture is made from the final GDS and DEF by
``scripts/layout_picture.py`` (``make picture``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``108c5c9``. Synthesis gives 76,652 cells, of which 22,850
are registers, with 11,289 um2 of standard cells and 18,763 um2 in the 24 macros. At
62% starting utilization that sets a core of 271.7 by 180.9 um (49,146 um2) in a die
of 51,187 um2. A later RTL change needs a reason from a report, a review or a failing
test.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes every view from the final layout into
``build/usb4_decode/results/asap7/usb4_decode/base/views/``, each corner and mode in a
session of its own, and ``make views_check`` reads each back in a fresh session. The LEF
and the two Liberty files are also committed under ``views/`` (generated by ``make views``
and copied by ``make views_commit``), and sign-off holds them equal to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - View
     - Corner and mode
     - Rebuilt by
   * - ``usb4_decode.gds``
     - final GDS
     - ``make views``
   * - ``usb4_decode.lef``
     - abstract, pins and obstructions
     - ``make views`` (committed in ``views/``)
   * - ``usb4_decode_slow.lib``
     - SS, functional
     - ``make views`` (committed in ``views/``)
   * - ``usb4_decode_fast.lib``
     - FF, functional
     - ``make views`` (committed in ``views/``)
   * - ``usb4_decode.v``
     - final netlist
     - ``make views``
   * - ``usb4_decode_slow.spef``, ``usb4_decode_fast.spef``
     - SS, FF
     - ``make views``
   * - ``usb4_decode_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - one mode each, no port drivers
     - ``make views``

The routed database, GDS, netlist and SPEF are built by make and never committed. The
integration notes (doc/integration.rst) give pin sides, port budgets, clock insertion by
mode and corner, the OCC test protocol, resets, scan chains, power and every timing
exception with its check.

Release 1.1
-----------

Release 1.1 is the commit that added this section's run figures to the README (``b2e927b``).
Its sources, flow, ECO stage, views and sign-off configuration are those of commit ``2367d1d``,
on which run r10 ran; the commits after it add run records, the recorded figures and
documentation.
It rests on r10 for both releases, with SIGNOFF PASS for each and ``signoff/pending``
empty (below).

Release 1.1 adds two header-error flags, STATUS[8] for the dn parser and STATUS[9] for
the up parser, set by a bad header while framed and cleared by a STATUS read, and
raises ID to 0x55B4_0002 (interface specification, Header-error flags). It is made the
way a late functional change is made on a closed block: as an ECO on the routed
database of 1.0, which keeps the outline, pins, clock trees, scan chains and grid.

* ``rtl/``, ``model/``, ``tb/``, ``constraints/`` and ``flow/`` are those of 1.0, and make
  rebuilds the 1.0 database unchanged. The RTL, model and bench changes are patches in
  ``eco/`` that make applies to copies under ``build/usb4_decode/eco_source/``.
* ``make eco_layout`` synthesizes the patched copy and runs ``flow/functional_eco.tcl`` on
  the 1.0 final database. ``scripts/eco_cones.py`` carries the fan-in cones of the changed
  registers (the two flags and ``cfg_resp_data[0]``, ``[1]``, ``[8]``, ``[9]``) from the new
  netlist: 73 cells and 2 flops. The stage places them with every released cell
  locked, stitches both flops into chain ``scan_in[3]`` (a chain of 1,477, so the longest
  grows only to 1,479), hangs them on the nearest ``core_clk`` leaves, reroutes only the
  touched nets, with every other wire held as a special wire so that the router cannot
  move it, and repairs slew, load and setup (to a 20 ps margin) on the routed wires. The flow's stage 6 then writes the
  final database, GDS and SPEF as the flow variant ``eco``.
* ``signoff/usb4_decode_eco.toml`` includes the same locked limits, judges ``[frozen]``
  against the 1.0 final DEF (ports, pins, pin order, outline, placement and clock tree,
  with the removed cells and the two new flops listed) and bounds ``cells_added``,
  ``cells_removed``, ``cells_moved`` and ``nets_rerouted`` by goals set from the netlists
  before the layout run.
* Views of 1.1: the Liberty files are committed in ``views/1.1/``; the LEF equals the
  1.0 LEF byte for byte, and the 1.1 configuration holds the rebuilt LEF to it.

Where release 1.1 stands
~~~~~~~~~~~~~~~~~~~~~~~~

r10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``2367d1d`` with an
empty build folder (2 hours 21 minutes): the 1.0 flow, views, checks and sign-off, then
the ECO on that database, its views, checks and sign-off. It gave SIGNOFF PASS for 1.0
(30 passed, the final DEF byte-equal to the working build's and every recorded figure
as in r07) and SIGNOFF PASS for 1.1 (31 passed, ``[frozen]`` judged with no change outside
the listed cells, every goal met). The release bars of 1.1 (``signoff run
signoff/usb4_decode_eco.toml --release`` on the same clone and build) then gave SIGNOFF
PASS as well, with every figure within the bounds of the rows that r10 recorded in
``runs/signoff.csv``. The earlier runs r08 and r09 of the ECO failed and
stayed open on the rerouted-net goal (450 and 454 against 400), because the detailed
router moved neighbours of the new wires; holding those wires brought it to 312.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (r10)
     - Release 1.1 (r10)
   * - core_clk setup at SS, func and capture
     - +37.8 ps
     - +38.5 ps
   * - shift setup at SS
     - +405.0 ps
     - +403.7 ps
   * - hold at FF, every mode
     - +7.1 ps
     - +7.0 ps
   * - cells added, removed, moved
     -
     - 90, 16, 0 (goals 100, 18, 0)
   * - nets rerouted
     -
     - 312 (goal 400)
   * - [frozen]: ports, pins, pin order, outline, placement, clock tree
     -
     - no change (16 removed cells and 2 new flops listed)
   * - static IR drop
     - 1.89% VDD, 1.97% VSS
     - 1.89% VDD, 1.97% VSS
   * - power on the workload
     - 247.6 mW
     - 247.7 mW
   * - bench, coverage
     - 17 runs; 100% lines and branches
     - 17 runs with the new cases; 100% lines and branches
   * - mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - planted faults caught
     - 2 of 2
     - 5 of 5 (3 in the new logic)
   * - longest scan chain
     - 1,478
     - 1,479 (``scan_in[3]``)
   * - own checks (insertion, skew, SLVT, scan flush, exceptions, views, OCC bench; equivalence on 1.1)
     - pass
     - pass
   * - four-state reset check on the final netlist
     - unknown start fails (listed miss), two-state starts pass
     - the same

Figures of 1.1 are in ``runs/signoff.csv`` under ``usb4_decode_eco`` and in
``runs/r10_both_releases.rst``, with the layout's before-and-after timing by mode and
corner, the frozen check's lines, the own checks and what failed on the way;
``runs/r08_functional_eco.rst`` gives the method and the earlier runs r08 and r09. Weaknesses of 1.1 beyond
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

.. image:: images/eco_layout.png
   :alt: ECO layout of release 1.1 (r10): the 90 added cells in green, the 16 removed ones in purple

The ECO layout of 1.1, run r10 (``make eco_picture``): added cells in green, removed ones in purple
at their 1.0 places. The bad-header logic sits beside the two parsers on the west side,
the read-data and STATUS decode beside the configuration port in the middle, and the two
flag registers between them.

Release 1.2
-----------

Release 1.2 is a new implementation of the 1.1 function that takes back power and area,
against the same specification and limits. It is built from synthesis on as the flow
variant ``r12``, beside 1.0 and the 1.1 ECO, which build and sign off as before.

* Sources: a copy of ``rtl/``, ``model/`` and ``tb/`` under ``build/usb4_decode/r12_source/``
  with the 1.1 patches and ``release_1.2/rtl.patch``. The patch puts a clock gate in front
  of every SRAM clock and of the register files' read clocks, enabled by the access
  (the macros take their Liberty energy at every clock edge, enabled or not), and gives
  the handshake registers of the crossing FIFOs a reset. The locked bench passes
  unchanged through the same patches; the latency stays 154 cycles.
* Constraints: those of 1.0 with an 80 ps slew limit on every output
  (``release_1.2/constraints/``).
* Flow: ``release_1.2/config.mk`` on top of ``flow/config.mk``, with the outline of 1.0 given
  as die and core area, the HB delay cells freed for hold repair, 3 ps hold margins, hold
  repair only for ends under the margin (``tools/hold_repair.tcl``), the macro clock gates
  hung on the register tree as ICGx5, the scan chains ordered by clock leaf once the tree
  stands (``release_1.2/flow/scan_order.tcl``) and all three modes at global route.
* Sign-off: ``signoff/usb4_decode_1.2.toml``, with the locked limits and the goals of power
  (240 mW, and 215 mW from the report of run r11) and cell area (14,400 um2). Views are
  committed in ``views/1.2/``. ``make hold_buffers`` holds the hold cells to 2,600 in all and
  300 on the receive inputs.

The reasons, the attempts and what each fix gained are in ``runs/r11_recovery_report.rst``
(the report on 1.1 that set the goals) and ``runs/r12_recovery.rst``.

Where release 1.2 stands
~~~~~~~~~~~~~~~~~~~~~~~~

The layout r12d (commit ``d4e9029``, working build) was signed off with
``signoff run signoff/usb4_decode_1.2.toml --record``: SIGNOFF OPEN, every check passed
but the cell-area goal, which ``signoff/pending`` lists. Run r13, ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit ``626b89b`` with an empty build folder, builds
and signs off all three releases: SIGNOFF OPEN, with only the listed cell-area goal open for 1.2, with its final DEF byte-equal to that of
r12d (``runs/r13_three_releases.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.1 (r10)
     - Release 1.2 (r12d)
   * - power on the workload, TT
     - <= 240 mW (and 215 mW)
     - 247.7 mW
     - 182.3 mW
   * - of it in the macros
     -
     - 177.2 mW
     - 112.9 mW
   * - cell area
     - <= 14,400 um2
     - 14,724.3 um2
     - 14,435.5 um2 (open)
   * - hold cells in all
     - <= 2,600
     - 5,312
     - 1,018
   * - hold cells on the receive inputs
     - <= 300
     - 1,667
     - 557 (open)
   * - core_clk setup at SS, func and capture
     - >= 0
     - +38.5 ps
     - +33.0 ps
   * - shift setup at SS
     - >= 0
     - +403.7 ps
     - +393.2 ps
   * - hold at FF, every mode
     - >= 0
     - +7.0 ps
     - +0.9 ps
   * - insertion and skew at SS (core, rx, shift)
     - <= 380 and 60 ps
     - core 297.5/25.1 ps
     - 325.7/45.4, 173.6/13.5, 365.4/45.4 ps
   * - SLVT share
     - <= 32%
     - 3.7%
     - 5.8%
   * - static IR drop
     - <= 3% per rail
     - 1.89% VDD, 1.97% VSS
     - 1.28% VDD, 1.33% VSS
   * - four-state check from unknown flops, final netlist
     - passes
     - fails (listed miss)
     - passes
   * - output slew
     - 80 ps (new)
     - no limit
     - met (sign-off electrical)
   * - die
     - <= 51,200 um2
     - 276.0 x 185.5 um
     - the same outline

What stays listed for 1.2:

* Cell area is 35 um2 over its goal and the receive inputs carry 557 hold cells against
  300. Both stand in ``signoff/pending`` with their cause and the attempts. The receive
  inputs need about 200 ps of delay at SS each because their registers see 180 ps of
  rx_clk insertion against a minimum input delay of 0 ps; clocking them earlier would
  break the 60 ps skew limit of the domain.
* A fourth mutant survives: the read clock of a register file inverted at its clock
  gate, which shifts the read by half a cycle and shows only when two reads follow in
  adjacent cycles, which only the late-resolution runs produce. Its reason stands in
  the 1.2 configuration; the late-resolution run ``workload`` catches it when it is planted
  by hand (``make survivors_1.2``, run r22).
* Hold at FF is +0.9 ps in sign-off, against +3.4 ps in the routed ECO round's own
  timing on the flow's extraction: 2.5 ps apart where r10 showed 1.6 ps. The 3 ps margin
  was set from r10 and leaves little.
* core_clk skew rose from 25.1 to 45.4 ps at SS, because the gated macros are clocked
  one gate delay after the leaf level and the scan order changed nothing in the tree;
  it is within the limit of 60 ps.
* The scan chains keep their flops, ports, lengths and last flops, but their order inside
  each chain is new, so test patterns of 1.0 do not apply to 1.2.
* The weaknesses of 1.0 and 1.1 listed above stand, except the four-state miss.

.. image:: images/layout_1.2.png
   :alt: Layout of release 1.2 (r12d): hold cells green, macro clock gates purple

The layout of release 1.2, run r12d (``make r12_picture``): rows, macros and M8/M9 straps
as in the 1.0 picture, with the 1,018 hold cells marked in green (class ``hold`` of the
picture script's cell list) and the 24 macro clock gates in purple (class ``clock_gate``).
Until release 1.3 the list gave these two kinds to the script as an ECO's ``added`` and
``removed`` cells, drawn in the same colours.

Release 1.3
-----------

Release 1.3 is the function of 1.1, as implemented in 1.2, at the analyzer's faster bin:
core_clk at 1.6 GHz (0.625 ns), with rx_clk, scan_clk, the outline, pins and edges as before.
It is built from synthesis on as the flow variant ``grade_1600``, beside 1.0, 1.1 and 1.2, whose
final DEFs stay byte-equal to r13's (compared after the one shared-script change of 1.3, the
tree-middle fix in ``flow/clock_balance.tcl``). Its limits are ``signoff/usb4_decode_1600.limits.toml``:
those of the 1.406 GHz block with the core period at 0.625 ns and the port budgets in ps.

* Sources: a copy of ``rtl/``, ``model/`` and ``tb/`` under ``build/usb4_decode/grade_1600_source/``
  with the patches of 1.1 and 1.2, then ``release_1.3/rtl.patch`` (sideband divider reset 199,
  1 Mb/s at 0.625 ns; receive lanes first taken at the falling edge of rx_clk, then by the
  port register as before; each crossing FIFO's write pointer handed to the reader from a
  falling-edge register) and ``release_1.3/bench.patch`` with ``release_1.3/design.patch``
  (core period 0.625 ns, the model's divider reset, the late-resolution model's window of
  0.45 ns). The locked bench passes through them.
* Constraints: ``release_1.3/constraints/``, core_clk at 625 ps and every one-period
  exception of 1.0 at 625 ps, the output slew limit of 1.2; ``synthesis.sdc`` gives synthesis
  alone a later arrival on the configuration inputs.
* Flow: ``release_1.3/config.mk`` on the flow of 1.2: registers that drive outputs moved beside
  their pins after global placement (``release_1.3/flow/place_ports.tcl``), falling-edge flops
  kept out of the scan chains (``release_1.3/flow/scan_swap.tcl``), hold margins of 6 ps.
* Sign-off: ``signoff/usb4_decode_1.3.toml`` with the 1600 limits and the power goal of
  240 mW; views in ``views/1.3/``; ``make hold_buffers_1.3`` holds the hold cells to 2,600 and
  300 on the receive inputs; ``make speed_report_1.3`` times the layout at 0.625 ns by unit.

The report that set the plan (the 1.2 layout at 0.625 ns, run r14), each fix with its
report line and gain, and what failed on the way are in ``runs/r14_speed_report.rst``,
``runs/r15_grade_1600.rst`` and ``runs/r16_grade_1600_signoff.rst``; the late-resolution runs'
cause and fix in ``runs/r18_late_resolution.rst`` and ``runs/r20_late_resolution_fix.rst``.

Where release 1.3 stands
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 rests on run r21: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ``ddc5057``, which gave SIGNOFF PASS for ``usb4_decode_1.3`` (30 checks passed, nothing of
1.3 in ``signoff/pending``) with the project's checks passing, the OCC bench with its two
listed misses (``runs/r21_four_releases.rst``, excerpt in ``runs/r21_signoff_excerpt.txt``). The
release bars on the same clone and build (``signoff run signoff/usb4_decode_1.3.toml
--release``) gave SIGNOFF PASS, 31 passed, every recorded figure within its bounds. Its
final DEF and its recorded figures are those of run r20, where this layout was first built
and signed off in the working build (``runs/r20_late_resolution_fix.rst``). The 1.3 of before
r20 was signed off OPEN (coverage listed) in r16, from a clean clone in r17 and within the
four-release run r19. The figures below are those of r20 and r21; the column of r16 shows
what r20 changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.2 (r13)
     - 1.3 before r20 (r16)
     - Release 1.3 (r20, r21)
   * - core_clk period
     -
     - 0.7112 ns
     - 0.625 ns
     - 0.625 ns
   * - setup at SS, func and capture
     - >= 0
     - +33.0 ps
     - +15.0 ps
     - +34.6 ps
   * - setup at SS, shift
     - >= 0
     - +393.2 ps
     - +112.5 ps
     - +108.8 ps
   * - hold at FF, every mode
     - >= 0, goal +2 ps
     - +0.9 ps
     - +2.4 ps
     - +4.3 ps
   * - configuration input / output paths
     - 284 / 249 ps inside the block at 0.625 ns
     - -51.2 / -38.7 ps when timed at 0.625 ns (r14)
     - +14.8 / +37.8 ps
     - +31.8 / +42.9 ps
   * - insertion and skew at SS (core, rx, shift)
     - <= 380 and 60 ps
     - 325.7/45.4, 173.6/13.5, 365.4/45.4 ps
     - 317.0/33.9, 205.1/17.3, 356.0/33.9 ps
     - 326.8/48.4, 198.7/22.9, 368.0/48.4 ps
   * - SLVT share
     - <= 32%
     - 5.8%
     - 9.4%
     - 10.5%
   * - static IR drop
     - <= 3% per rail
     - 1.28% VDD, 1.33% VSS
     - 1.94% VDD, 1.51% VSS
     - 1.62% VDD, 1.41% VSS
   * - power on the workload, TT
     - goal <= 240 mW
     - 182.3 mW
     - 189.4 mW
     - 189.5 mW
   * - hold cells in all
     - goal <= 2,600
     - 1,018
     - 725
     - 563
   * - hold cells on the receive inputs
     - goal <= 300
     - 557 (open)
     - 0
     - 0
   * - cell area
     -
     - 14,435.5 um2
     - 14,435.2 um2
     - 14,441 um2
   * - bench rate, latency, spread
     - >= 40 Gb/s, <= 200 cycles, <= 1
     - 40, 154 (109.5 ns), 1
     - 40, 155 (96.9 ns), 1
     - 40, 157 (98.1 ns), 1
   * - coverage, lines and branches
     - >= 90%
     - 100%, 100%
     - open (late-resolution runs)
     - 100%, 100%
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - mutants
     - 85%, control 70%
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - OCC bench at the grade's period, SS and FF delays
     - two pulses a request, no short phase
     - pass (0.7112 ns)
     - pass but the two listed sweeps (0.625 ns)
     - pass but the two listed sweeps (0.625 ns)

What stays listed for 1.3:

* The late-resolution runs pass at 0.625 ns with a model window (0.45 ns) that the 1.3 bench
  patch sets for the new period, from the model's own rule and the crossing's phase boundary
  (run r18: 0.35 ns can give no adjacent words at this clock, and every window over 0.575 ns
  breaks the spread with the falling-edge pointer). It is a bench setting, not a silicon figure.
* The OCC bench's sweep of the core OCC with SS and with FF delays ends at its watchdog:
  16 periods of 0.625 ns make one scan_clk period, so the phase of core_clk at a scan_clk
  fall never moves and some sweep steps can never be placed inside the delayed views'
  change window. ``make g16_occ_bench`` passes with these two runs as listed misses and
  fails on any other; the OCC faults of 1.3 run the other cases.
* The 142 falling-edge registers (132 lane registers and 10 write-pointer registers of the
  crossing FIFOs) are not in the scan chains; the rising-edge registers behind them are. In a
  chain the lane registers shifted wrongly under the flush bench (r15e).
* Synthesis is given a 560 ps input delay on the configuration inputs, the usual
  over-constraint for synthesis alone; the layout and sign-off time the 320 ps budget of the
  specification, which the configuration port meets with +34.6 ps. A skid register stage at
  the port, which would take the decode off the input path, moves every command a cycle and
  fails the locked bench.
* Hold at FF is +4.3 ps in sign-off against +6.1 ps in the routed ECO round's own timing
  (r20; r16 was 3.6 ps apart). The goal of +2 ps is met with 2.3 ps to spare.
* The weaknesses of 1.2 stand, except the receive-input hold cells. The one mutant that
  survives in 1.2 beside those of 1.0 survives in 1.3 too; ``make survivors_1.3`` plants all
  four in the 1.3 sources and each is caught (run r22).

.. image:: images/layout_1.3.png
   :alt: Layout of release 1.3 (r20): hold cells green, macro clock gates purple, output registers at their pins orange

The layout of release 1.3, run r20 (``make g16_picture``): rows, macros and M8/M9 straps as
in the 1.0 picture, the 563 hold cells in green (class ``hold``), the 24 macro clock gates in
purple (class ``clock_gate``) and the 295 registers moved to their output pins in orange
(class ``port_register``). No hold cell stands at the receive inputs on the west edge.

Release 1.4
-----------

Release 1.4 is release 1.3 with full scan and four repairs of its logic. The 142 falling-edge
flops that 1.3 left outside the chains (the 132 first registers of the receive lanes and the 10
write-pointer copies of the crossing FIFOs) are scan flops at the heads of the two rx_clk chains.
The repairs are in ``release_1.4/rtl.patch``:

* Hunting skips all-zero data words before a candidate's confirmation, so a link that leaves an
  idle word between packets frames again after hunting (interface specification, Parser states).
* Each domain's logic takes its reset from one more register after the synchronizer, so the
  reset reaches it at a clock edge. Before, ``rx_rst_n`` falling inside the setup window of a
  write could stop the register file's write while the writer's pointer stepped, and the reader
  could deliver a stale entry. The core domain had the same structure at the reader's pointer.
* In the cycle after a CTRL write, while the flush clears the unit's stages, the trigger unit
  does not fire. Before, the packet held in the last stage fired under the new enable.
* A receive break without a word clears the direction's STATUS lock and deskew bits, which
  before kept the values of the last word for the whole receive reset.

Each repair has a test that fails on the sources before it and passes after
(``make repairs_1.4``, ``tests/repairs/``): the bench cases ``hunting_idle``,
``trigger_ctrl_enable`` and ``status_rx_reset``, which sign-off runs as an extra bench of the
1.4 configuration, and the unit benches ``crossing_reset_race_tb`` (a receive reset against a
running crossing FIFO, with the race of a reset that changes between edges modelled at the
writer's registers) and ``reset_sync_register_tb``. The reference model and the checker carry
the new hunting rule, the trigger restart window and the STATUS follow limit
(``release_1.4/model.patch``, ``release_1.4/bench.patch``).

The logic change rules out an ECO on the 1.3 layout, so 1.4 is laid out again in two stages.

* ``make b14_layout`` (flow variant ``base_1_4``) runs synthesis and the flow of 1.3 on the 1.4
  sources, with the constraints, settings and hooks of 1.3.
* ``flow/scan_eco.tcl`` (``make fs14_layout``, flow variant ``full_scan``) then swaps each
  falling-edge flop to the SDFL of its size and Vt in place, on its own clock leaf, stitches the
  twins ahead of the old first flops of the rx_clk chains with no falling-edge flop after a
  rising-edge one, and hangs each leaf's twins on a scan enable branch buffer of their own. Only
  the nets that the change touched are routed again, with every other wire held, and repair
  works only on those nets and on nets that already miss a slew limit in the start layout.
* ``release_1.4/bench.patch`` also makes the scan flush bench drive ``scan_in`` 2 ns after the
  rising edge of ``scan_clk`` and strobe ``scan_out`` 3 ns before the next one, as the tester
  does, and the OCC bench's sweep place each phase itself at 0.625 ns.
* ``views/1.4/`` holds the LEF, the Liberty models and the scan chain description
  (``scan_chains.txt``, written by ``scripts/scan_chain_view.py`` from the final netlist and
  DEF), which the flush bench reads.

Release 1.4 as it stood before the repairs, the same scan ECO on the final layout of 1.3 (runs
r24 and r25), builds at commit ``6c37a32``. The report behind the scan ECO is run r23
(``runs/r23_scan_report.rst``), the first ECO runs are r24 (``runs/r24_scan_eco.rst``), and the
repairs and the new layout are run r27 (``runs/r27_repairs.rst``).

Where release 1.4 stands
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 with the repairs gave SIGNOFF PASS in run r27 (``signoff run
signoff/usb4_decode_1.4.toml --record`` in the working build, files of commit ``066dc6c``, on
the layout of r27c), 31 checks in func, shift and capture at 0.625 ns with every goal met. Before
the repairs, 1.4 gave SIGNOFF PASS in r25 and in the clean run r26. The same sign-off from a
clean clone of commit ``20d4b3d`` (run r28, ``make fs14_signoff``, 43 minutes) gave SIGNOFF PASS
with 32 checks, its final DEF byte-equal to r27's, and the release bars (``signoff run
signoff/usb4_decode_1.4.toml --release``, run r29, on that clone and build) gave SIGNOFF PASS with
every recorded figure within its bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r21)
     - 1.4 before the repairs (r25)
     - 1.4 (r27)
   * - setup at SS, func and capture / shift
     - +34.6 / +108.8 ps
     - +34.2 / +109.9 ps
     - +18.4 / +117.6 ps
   * - hold at FF (goal +2 ps)
     - +4.3 ps
     - +4.3 ps
     - +3.0 ps
   * - power on the workload (goal 240 mW)
     - 189.5 mW
     - 189.5 mW
     - 189.6 mW
   * - cell area
     - 14,441 um2
     - 14,452 um2
     - 14,393 um2
   * - hold cells, on the receive inputs
     - 563, 0
     - 564, 0
     - 594, 0
   * - flops in scan chains
     - 22,822 of 22,994 (99.25%)
     - 22,964 of 22,994 (99.87%)
     - 22,966 of 22,996 (99.87%)
   * - OCC bench at 0.625 ns
     - 44 of 46 runs, two listed misses
     - 46 of 46 runs
     - 46 of 46 runs
   * - scan ECO (goals 142, 56, 40, 0, 600)
     - no ECO
     - 142 resized, 53 moved, 11 added, 0 removed, 322 nets rerouted
     - 142 resized, 56 moved, 15 added, 0 removed, 331 nets rerouted

Weaknesses:

* Setup is +18.4 ps at the configuration inputs, whose slack rests on a synthesis-only input
  delay, and hold has 1.0 ps of room over its goal.
* The scan ECO's limits were written for the layout of 1.3 after its first run there (r24a), so
  they are not independent of it, and on the new layout the 56 moved cells meet that goal exactly.
* The reset race is shown by a white-box unit bench that models only the assertion race. One
  register resolves the asynchronous assertion of each domain reset, and no bench models its
  metastability.
* The first twin of each rx_clk chain takes ``scan_in`` at the falling edge. A tester that
  changed ``scan_in`` at that edge, outside the interface's 1 to 3 ns after the rising edge,
  would race it.
* The flush bench runs the netlist without delays, so its 2 ns and 3 ns offsets only order
  events; shift-mode timing gives the margins.
* No ATPG was run on the chain description; only the project's flush bench reads it.
* The late-resolution model window of 0.45 ns, the weaknesses of 1.2 and the four mutant
  survivors stand as in 1.3.

.. image:: images/layout_1.4.png
   :alt: Layout of release 1.4 (r27c): scan twins blue, cells added by the ECO green

The layout of release 1.4, run r27c (``make fs14_picture``): rows, macros and M8/M9 straps as
in the 1.0 picture, the 142 scan twins in blue (class ``scan_twin``), in columns at the west
edge beside the lane pins and in two small groups at the write-pointer copies, and the 15
cells that the ECO added in green (class ``added``): the eight scan enable branch buffers among
the twins, the repair cells on the scan paths, and the two buffers on the macro address nets
whose slew the start layout missed (one of them alone in the middle of the die).
