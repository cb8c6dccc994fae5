r08 and r09: release 1.1 as a functional ECO on the 1.0 layout
==============================================================

Release 1.1 adds the header-error flags in STATUS[9:8] and raises ID to 0x55B4_0002. It
is made on the final database of release 1.0 (run r07) instead of running the flow
again, so that the closed timing, the clock trees, the scan chains and the grid stay and
only the touched logic moves. The RTL, model and bench changes are the patches in
``eco/``; ``make eco_layout`` is the layout stage (``flow/functional_eco.tcl`` with the
edits of ``scripts/eco_cones.py``), and the flow's stage 6 writes the final database, GDS
and SPEF as the flow variant ``eco``.

The figures below are those of r08 and r09. Run r10 (r10_both_releases.rst) supersedes
them for release 1.1: the same change with the wires outside it held during routing,
312 rerouted nets, SIGNOFF PASS for both releases from one clean ``make signoff``.

Two runs carry the figures. r08 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit ``e4bbb23`` with an empty build folder, from 01:17 to 03:32 UTC on 25
December 2026: release 1.0 and then the ECO, each with its own checks and sign-off.
r09 is ``make eco_signoff SIGNOFF_ARGS=--record`` in the same clone after pulling commit
``a87f9a7``, which mends the slew misses that r08 found in the ECO: the 1.0 stages were
up to date by content and ran nothing, and the ECO stages and the sign-off of 1.1 ran
again. The stage figures, the attempts and the own checks listed below as the working
build come from the project's working build of the same scripts.

Size of the change
------------------

The registers whose next state changes were read off the RTL change and are listed in
``eco/changed_registers.txt``; equivalence with the patched RTL proves the list. The
patched RTL synthesizes to 76,628 cells (76,652 for 1.0); synthesis of the whole design
differs in far more places than the change, because it optimizes across the design, so
only the cones of the changed registers are carried over.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers added (``header_error[0]``, ``header_error[1]``)
     - 2
   * - Registers changed (``u_cfg.cfg_resp_data[0]``, ``[1]``, ``[8]``, ``[9]``)
     - 4
   * - Cone cells copied from the patched netlist
     - 73
   * - Synthesis buffers left out of the cones (the repair buffers what needs it)
     - 7
   * - Cut points, nets of the cones taken from the layout
     - 16 (2 more rejected, see below)
   * - Boundary nets (registers of the layout)
     - 56
   * - Old cone cells with nothing else to drive (synthesized netlist, layout netlist)
     - 14, 16

Goals were set from these numbers before the layout run: ``cells_added`` at most 100
(75 new cells and a third more for the repair's buffers), ``cells_removed`` at most 18
(14 plus a quarter), ``cells_moved`` 0 (every released cell is locked), and
``nets_rerouted`` at most 400 (about 200 nets that the new cells, the scan, clock and
enable leaves, the removed cones and the repair touch, doubled for neighbours that the
detailed router reroutes).

Method
------

* ``scripts/eco_cones.py`` walks the fan-in of each changed register in the patched
  netlist down to registers, ports and macros. A net whose structure, up to those
  boundaries, equals a net of the 1.0 synthesis is a cut point, taken from the layout at
  that net's driver, if the driver's output in the layout gives the same values as the
  synthesized net on 512 random patterns. Buffers of the patched netlist are left out.
* The stage reads the 1.0 final database, locks every placed cell, creates the cone
  cells and the two flops (scan flops of the same size and Vt), rewires the D pins of
  the four changed registers and sweeps the old cones' cells that drive nothing.
* Each new cell goes to the median of its neighbours' pins: an input sees only the
  driver of its net, an output its loads, and a released net that reaches more than 16
  loads through buffers (the reset) is left out. After 16 rounds the inputs on released
  nets move to the nearest buffered copy of the net, and the cells are legalized. The
  largest legalization move was 2.1 um.
* Both flops go into chain ``scan_in[3]``, ahead of
  ``u_triggers.u_unit[16].u_unit.payload_mask[31]``: the nearest flop that lies in one
  of the core chains of 1,477 flops, so the longest chain grows from 1,478 to 1,479.
  Each flop takes the clock and scan enable leaves of the core flop nearest to it.
* ``repair_design`` with every released cell marked don't-touch, then an incremental
  global and detailed route of the 182 nets whose pins changed or that meet a new cell.
  On the extracted wires the worst setup slack was 7.4 ps, under the ECO's 20 ps
  margin, and two pins were over the 0.32 ns slew limit at SS. Each further round (up
  to three) repairs slew and load with a tenth in hand, then setup to 20 ps and hold to
  5 ps where they are short, and reroutes what changed; here one round of 16 nets was
  enough. The stage fails if a slew or load miss is left.

Result
------

The flow's reports of the stage (``functional_eco_before*`` and ``functional_eco*``
timing reports), worst slack of core_clk with SS for setup and FF for hold, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - 34.7
     - 34.3
     - 8.7
     - 8.7
   * - shift
     - 501.2
     - 500.2
     - 18.1
     - 18.2
   * - capture
     - 34.7
     - 34.3
     - 8.7
     - 8.7

Sign-off's slack before (r08, release 1.0) and after (r09, release 1.1), worst over
all paths of each mode, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, 1.0
     - Setup SS, 1.1
     - Setup FF, 1.0
     - Setup FF, 1.1
     - Hold SS, 1.0
     - Hold SS, 1.1
     - Hold FF, 1.0
     - Hold FF, 1.1
   * - func
     - +37.8
     - +38.4
     - +177.5
     - +177.3
     - +25.7
     - +25.7
     - +7.1
     - +7.1
   * - shift
     - +405.0
     - +404.2
     - +595.1
     - +594.8
     - +25.7
     - +25.7
     - +7.1
     - +7.1
   * - capture
     - +37.8
     - +38.4
     - +177.5
     - +177.3
     - +25.7
     - +25.7
     - +7.1
     - +7.1

The worst setup path of func and capture is the released ``cfg_data[28]`` input path in
both releases, and the worst hold path the released path into an SRAM pin; neither
passes through the change.

Cells added, 89: the 73 cone cells, the two flops and 14 repair cells (11 ``HB1xp67``
and three buffers). Cells removed, 16: 14 gates of the old read-data cones and two
inverters that the 1.0 repair had put into them. No released cell moved or changed
size. The stage rerouted 189 nets; sign-off counts 454 (r09; 450 in r08) nets whose wiring
changed, the rest being neighbours that the detailed router moved.

The frozen check of r09, against the final DEF of release 1.0::

   PASS  frozen       7 of 7 items passed, 589 s
     ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
     placement 0 changes, clock_tree 0 changes,
     listed 0 frozen.except names that match no change
   figures: cells_added 89, cells_removed 16, cells_resized 0, cells_moved 0,
     nets_rerouted 454

Verdicts::

   r08  usb4_decode      SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, levels, record
   r08  usb4_decode_eco  SIGNOFF FAIL: 29 passed; failed: electrical, goals
   r09  usb4_decode_eco  SIGNOFF OPEN: 30 passed; open: goals (nets_rerouted 454, at most 400)

In r09 every other check of 1.1 passed, among them bench (17 runs), coverage (100% lines
and branches), mutants (27 of 30, 20 of 20), gatesim (24 runs on the patched synthesis
and the ECO netlist), equiv, rtl, crossings, electrical, slack, ir (1.89% VDD, 1.97%
VSS), drc, lvs, rebuilt (the 1.1 Liberty and the 1.0 LEF) and faults (5 of 5). The ECO's
final DEF of r09 is byte-equal to that of the working build.

Own checks on the ECO layout, working build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco_views_check``
     - pass; Liberty within 0.68 ps at SS and 0.46 ps at FF over 1,034 port slacks;
       the LEF equals the 1.0 LEF byte for byte
   * - ``make eco_checks``, clock report at SS
     - core_clk 297.1 ps insertion, 25.1 ps skew (20,684 flops, two more than 1.0);
       rx_clk 182.4 and 22.5 ps; scan_clk in shift 339.4 and 44.5 ps; branches 10.5 ps
       apart
   * - ``make eco_checks``, SLVT share
     - 3,350 of 90,272 cells (3.7%)
   * - ``make eco_checks``, scan flush
     - 16 chains, ``scan_in[3]`` with 1,479 flops, no mismatch
   * - ``make eco_checks``, exception read-back
     - pass in func, shift and capture at SS and capture at FF
   * - ``make eco_equivalence``
     - EQUIVALENT with the patched RTL (about 1 minute)
   * - ``make eco_occ_bench``
     - pass, SS and FF views
   * - ``make eco_xcheck``
     - unknown start: fails as on 1.0 (``out_dn_valid``, ``out_up_valid``); all-zero,
       all-one and three random starts pass

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was seen
     - Change
   * - Cones copied with synthesis buffers, mean of neighbours, ``repair_design``,
       setup and hold repair before routing
     - 130 cells added, 48 of them hold buffers all over the block on paths that the
       change does not touch; worst setup 12.4 ps through a ``BUFx3`` and ``BUFx24`` of
       the reset that synthesis had sized for the whole fanout
     - buffers left out of the cones; timing repair only after routing, only on a miss
   * - Mean of neighbours
     - after routing -91 to -101 ps: the flops landed 30 um east of ``u_cfg``, 100 um
       from their D logic
     - median of the neighbours' pins
   * - Median over every pin of a released net, nearest tap on each round
     - -163 ps: the reset net's loads and its taps pulled the whole cone 100 um east,
       each round taking a tap nearer to the drifting cells
     - an input sees only its net's driver, wide released nets are left out, one tap
       move after placement
   * - Setup repaired to 0 ps
     - +6.5 ps; the worst path became the released ``time_now[31]`` increment, slowed by
       the new loads on ``time_now[0]`` and ``[1]``
     - second round whenever setup is under 20 ps, repaired to 20 ps
   * - Nearest scan flop
     - the flops went into chain ``scan_in[2]``, already the longest, making it 1,480
     - nearest flop in a shortest core chain
   * - Cut points at the named gates of the layout
     - sign-off's ``equiv`` found the next states of all six registers different from
       the patched synthesis; ``make eco_equivalence`` ended undecided after 900 s on
       the same six points. The 1.0 repair had turned the polarity around at ``_2440_``
       and ``u_cfg._0857_`` (an inverter put ahead of each and another behind their
       other loads), so their outputs no longer carried the synthesized nets
     - each cut point is simulated in both netlists and rejected where they differ;
       equiv, rtl and ``make eco_equivalence`` then pass
   * - r08: slew and load repaired only before routing
     - sign-off's ``electrical`` failed in all three modes at SS: ``u_cfg.eco_1389_/C1``
       at 0.365 ns and ``load_slew17218/Y`` at 0.357 ns, over the 0.32 ns limit; the
       flow's own count on the same layout read 3 misses
     - slew and load repaired on the routed wires in every round, with a tenth in hand;
       a first try without the margin left ``eco_3344_/B2`` at 320.85 ps, and the
       stage's new guard stopped it
   * - r08 and r09: the ECO's goal on rerouted nets
     - ``nets_rerouted`` 450 (r08) and 454 (r09) against the bound of 400; the stage
       rerouted 185 and 189 nets and the detailed router the others
     - wires outside the change held as special wires while the change is routed
       (commit ``666d4f2``); r10 counts 312 and passes the goal (r10_both_releases.rst)

Not checked
-----------

* The drawn mutants of sign-off fall outside the new logic (none of 50 lands on
  ``header_error``, ``bad_header``, ``status_read`` or the ID), so three planted faults
  stand for mutants there, each of which the bench catches in sign-off's ``faults``
  check: the flag lost on the cycle of a read, the flags cleared by a receive reset,
  and ID left at 0x55B4_0001.
* The random patterns that accept a cut point are no proof. Equivalence of the final
  netlist with the patched RTL (sign-off's ``equiv`` and ``rtl``, and ``make eco_equivalence``) is.
* The ECO leaves the 1.0 clock trees as they are, so insertion was judged on the final
  layout only (no ``clock_cts``).
