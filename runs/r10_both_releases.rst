r10: both releases from one clean make signoff, with the ECO's held wires
=========================================================================

r10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``2367d1d`` with
an empty build folder, from 06:05 to 08:26 UTC on 25 December 2026 (2 hours 21 minutes,
8 threads a tool): the 1.0 flow, its views, checks and sign-off, then the ECO of release
1.1 on that 1.0 database, its views, checks and sign-off. It gave SIGNOFF PASS for both
configurations. The same clone and build then ran ``signoff run
signoff/usb4_decode_eco.toml --release`` (below).

What changed since r09
----------------------

In r09 sign-off counted 454 rerouted nets against the ECO's bound of 400, while the ECO
stage itself had routed 189: the detailed router rips up and reroutes wires next to new
ones to clear its violations, whatever their status. Since commit ``666d4f2`` the stage
holds them (``flow/functional_eco.tcl``, section Held wires):

* Before the incremental global route and the detailed route of each round, every routed
  signal net outside the change becomes a special net, with each shape of its wire (2.07
  million in all) created as a special-wire box. The router keeps special wires as they
  are. The net's own wire is detached meanwhile and attached again after the route, so
  it comes back unchanged; a test on the 1.0 final database held and released all 92,214
  routed nets and wrote a DEF byte-equal to the one written before (2.5 s to hold, 0.1 s
  to release).
* Nets with a shape up to M3 within 0.1 um of a new or moved cell stay free, because the
  router has to reach that cell's pins: 334 nets in the first round, 77 in the second.
  Should a pin still be unreachable, the route is tried again with the wires on every
  layer within 0.5 um freed, and the stage stops if that fails too.
* The other changes of release 1.1 (cones, placement, scan, clock leaves, repair rounds)
  are those of r09. The views of 1.1 were written again from the new layout (commit
  ``2367d1d``); the LEF is still byte-equal to that of 1.0.

Verdicts
--------

::

   signoff 1.6d: usb4_decode (block, asap7)
   SIGNOFF PASS usb4_decode: 30 passed; not applicable: frozen, antenna, levels, record
   signoff 1.6d: usb4_decode_eco (block, asap7)
   PASS  frozen       7 of 7 items passed, 902 s
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 317 s
   SIGNOFF PASS usb4_decode_eco: 31 passed; not applicable: antenna, levels, record

The frozen check of 1.1 against the final DEF of 1.0: ports, pins, pin_order, outline,
placement and clock_tree 0 changes each (outside the 18 listed cells), and "0
frozen.except names that match no change". Goals of 1.1: cells_added 90 (at most 100),
cells_removed 16 (at most 18), cells_moved 0 (at most 0), nets_rerouted 312 (at most
400), and the four goals of the specification as for 1.0. ``signoff/pending`` was empty.

The 1.0 final DEF of r10 is byte-equal to that of the working build, as in r08; the
1.0 rows of ``runs/signoff.csv`` did not change. The ECO final DEF of r10 is byte-equal
to that of the working build.

Figures of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - r09 (wires free)
     - r10 (wires held)
   * - Cells added, removed, moved or resized
     - 89, 16, 0
     - 90, 16, 0
   * - Nets the stage routed
     - 189
     - 190
   * - Nets rerouted, sign-off's count
     - 454
     - 312
   * - Wire length, vias
     - 957,840 um
     - 957,936 um, 1,034,712 vias
   * - Stage's own worst setup (SS) and hold (FF), core_clk
     - 34.3, 8.7 ps
     - 33.5, 8.6 ps
   * - Sign-off setup at SS, func and capture
     - +38.4 ps
     - +38.5 ps
   * - Sign-off hold at FF, every mode
     - +7.1 ps
     - +7.0 ps
   * - Power on the workload (TT)
     - 247.7 mW
     - 247.7 mW

Of the 312 nets, 90 are new, 16 are gone with the removed cells and 206 kept their name
and changed their wiring. Comparing the connections of those 206 in the two final DEFs:
100 changed their pins and 106 did not, the neighbours: nets left free beside the new
cells and nets that the incremental global route reroutes around its overflow.

Sign-off slack of r10 before (1.0) and after (1.1), worst over all paths of each mode,
in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, 1.0
     - Setup SS, 1.1
     - Setup TT, 1.0
     - Setup TT, 1.1
     - Setup FF, 1.0
     - Setup FF, 1.1
     - Hold SS, 1.0
     - Hold SS, 1.1
     - Hold FF, 1.0
     - Hold FF, 1.1
   * - func
     - +37.8
     - +38.5
     - +126.2
     - +126.7
     - +177.5
     - +178.0
     - +25.7
     - +25.7
     - +7.1
     - +7.0
   * - shift
     - +405.0
     - +403.7
     - +536.5
     - +536.1
     - +595.1
     - +594.9
     - +25.7
     - +25.7
     - +7.1
     - +7.0
   * - capture
     - +37.8
     - +38.5
     - +126.2
     - +126.7
     - +177.5
     - +178.0
     - +25.7
     - +25.7
     - +7.1
     - +7.0

Hold at TT is +15.3 ps in every mode of both. The flow's reports of the ECO stage,
core_clk, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - 34.7
     - 33.5
     - 8.7
     - 8.6
   * - shift
     - 501.2
     - 500.7
     - 18.1
     - 18.1
   * - capture
     - 34.7
     - 33.5
     - 8.7
     - 8.6

Other sign-off items of 1.1 in r10: bench 17 runs, coverage 100% (1,109 of 1,109 lines,
512 of 512 branches), mutants 27 of 30 and 20 of 20, gatesim 24 runs, faults 5 of 5
(the two OCC faults and the three planted on the new logic), static IR drop 1.89% VDD
and 1.97% VSS, equiv, rtl, routing, drc and lvs passed.

Own checks in r10
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Views read back (largest port-slack difference, SS / FF, 1,034 slacks)
     - 0.69 / 0.46 ps, pass
     - 0.68 / 0.47 ps, pass; LEF equal to 1.0's
   * - Clock insertion and skew at SS (core_clk, rx_clk, scan_clk in shift)
     - 296.7 / 25.1, 182.4 / 22.5, 338.8 / 44.0 ps; OCC branches 10.4 ps apart, pass
     - 297.5 / 25.1, 182.4 / 22.5, 339.9 / 45.0 ps; OCC branches 10.8 ps apart, pass
   * - SLVT share
     - 3,320 of 90,205 cells (3.7%), pass
     - 3,354 of 90,279 cells (3.7%), pass
   * - Scan flush, 16 chains
     - pass
     - pass; ``scan_in[3]`` 1,479 flops, no mismatch
   * - Exception read-back (func, shift, capture at SS; capture at FF)
     - pass
     - pass
   * - OCC bench, SS and FF views
     - pass
     - pass; shortest phase at a switch 0.3637 / 0.3588 ns core, 0.8066 / 0.8013 ns rx
   * - Equivalence of the final netlist with the RTL (1.1: the patched RTL)
     - not part of ``make signoff`` for 1.0 (``make equivalence`` runs in CI); sign-off's
       equiv and rtl passed
     - EQUIVALENT, 42 s (``make eco_equivalence``)
   * - Four-state reset check
     - RTL passes; final netlist from unknown flops fails (listed miss), from five
       two-state starts passes
     - final netlist: the same as 1.0

Release bars
------------

``signoff run signoff/usb4_decode_eco.toml --release`` on the r10 clone and build, with
its own output folder (08:27 to 09:17 UTC)::

   PASS  frozen       7 of 7 items passed, 756 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 350 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS usb4_decode_eco: 32 passed; not applicable: antenna, levels

The record check compared every figure with the rows of ``runs/signoff.csv`` that r10
wrote ("0 figures are not in runs/signoff.csv", "0 recorded figures were not
measured"). The release bars of 1.0 were run in r07 and not again in r10.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Attempt (working build)
     - What was seen
     - Change
   * - Every routed net outside the change held
     - the router stopped before routing (DRT-0073): 18 pins of new cells had no access
       point, shut in by held M2 wires over them
     - nets with a shape near a new cell stay free
   * - Nets with a shape on any layer within 0.5 um of a new cell free, held only around
       the detailed route
     - 1,315 nets free in the first round; 386 nets rerouted (by the same count as
       sign-off's, on a DEF of the stage's database), under the bound but with little room
     - free only shapes up to M3 within 0.1 um, and hold before the global route too
   * - Shapes up to M3 within 0.1 um, held before the global route (the committed stage)
     - 312 nets rerouted; a partial sign-off of frozen, routing, electrical and slack on
       the working build passed before r10 started
     - none

The second try of the route (wires within 0.5 um freed on every layer) was exercised
once, in a scratch copy of the stage whose first try frees nothing: that try stopped on
DRT-0073 as expected, the stage logged it, freed the wires and routed the change. The
committed stage did not need the second try in r10.

Not checked
-----------

* The held wires are restored from the detached wire objects, not compared shape by
  shape after the route; sign-off's rerouted-net count and its routing check (no open,
  short or spacing fault) are what judge them.
* The neighbours that the incremental global route reroutes around its overflow are not
  counted separately from the freed nets.
