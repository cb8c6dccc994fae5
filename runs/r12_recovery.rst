r12: power and area recovery of release 1.2
===========================================

Release 1.2 is a new implementation of the 1.1 function from synthesis on, built as the
flow variant ``r12`` beside 1.0 and 1.1. Its sources are ``rtl/``, ``model/`` and ``tb/``
with the 1.1 patches and ``release_1.2/rtl.patch``; its settings, constraints and hooks
are under ``release_1.2/`` and its hold repair hook is ``tools/hold_repair.tcl``. The
layouts r12a to r12d ran in the working build on 25 December 2026, each from synthesis
in about 12 minutes with 8 threads; the figures of 1.1 are those of r10 (run r11 reads
them). The sign-off figures of 1.2 below are from ``signoff run signoff/usb4_decode_1.2.toml
--record`` on r12d in the working build (layout of commit ``d4e9029``, sign-off configuration and
pending list as in ``626b89b``, 11:34 to 12:53 UTC): SIGNOFF OPEN, 29 checks passed, the cell-area goal open.

Fixes and what called for them
------------------------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Report line that called for it
     - Gain
   * - A clock gate in front of every SRAM clock and of the register files' read clocks,
       enabled by the access (``release_1.2/rtl.patch``). The macro still sees its enable,
       so a cycle without an access is unchanged, and the latency stays 154 cycles.
     - r11: macro clock pins toggle every cycle; 1.345 pJ an edge with ce_in high or
       low; context banks accessed in 6 to 15% of cycles, read ports in 44%.
     - power 247.7 to 182.3 mW, macros 177.2 to 112.9 mW
   * - Macro clock gates held off the tree and hung, as ICGx5, on the parent net of the
       nearest leaf buffer (``release_1.2/flow/cts_pre.tcl``, ``cts_post.tcl``).
     - r12c, ``make clock_final``: ICGx2 took 72 ps at SS into the 25 fF pin, core_clk
       skew 80.8 ps and shift insertion 399 ps at SS.
     - core_clk skew 45.4 ps, shift insertion 365.4 ps at SS (r12d)
   * - HB1xp67 to HB4xp67 freed for hold repair (``release_1.2/config.mk``).
     - r11: receive inputs repaired with 6.4 BUFx2 or BUFx4 cells each, 11 to 14 ps a cell
       at FF; the HB cells give 10 to 29 ps at FF in the same area.
     - 5,312 to 3,699 hold cells (r12a)
   * - Hold repair gives cells only to ends under its margin (``tools/hold_repair.tcl``).
     - r12a: global route found 54 ends under the margin and added 1,842 cells; every
       stage had added cells to ends that already met (r11).
     - global route 1,842 to 142 cells; 3,699 to 1,170 in all (r12b)
   * - Each scan chain ordered again after the tree so that flops of one leaf follow one
       another (``release_1.2/flow/scan_order.tcl``); each chain keeps its flops, ports
       and last flop.
     - r11: 1,720 hold cells on QN-to-SI paths in the core_clk tree, with capture leaves
       up to 39 ps after the launch leaves in shift mode.
     - leaf changes along the chains 9,810 to 1,309; scan-path hold cells 1,720 to 21
   * - Hold margins of 3 ps at the tree, global route and the routed ECO round, in place
       of 10 and 5 ps.
     - r10: the ECO round's own hold on extracted wires +8.6 ps against sign-off's
       +7.0 ps, 1.6 ps apart.
     - part of the hold-cell fall; sign-off hold at FF +0.9 ps
   * - Global route repairs in all three modes (``release_1.2/flow/grt_pre.tcl``).
     - r12a: core_rst_n through the reset bypass under its max delay in capture mode,
       unseen before the ECO round, missed by 0.3 ps there.
     - the ECO round's worst setup over all modes +31.6 ps (r12d)
   * - The outline of 1.0 given as die and core area.
     - r12b: from the utilization the larger netlist gave a 276.08 x 185.50 um die,
       51,213 um2 against the limit of 51,200.
     - die 276.009 x 185.455 um, as 1.0
   * - Handshake registers of the crossing FIFOs reset (``release_1.2/rtl.patch``).
     - The four-state check from unknown flops failed on the 1.0 and 1.1 netlists.
     - passes on the 1.2 synthesized and final netlists
   * - An 80 ps slew limit on every output (``release_1.2/constraints/outputs.sdc``).
     - r07: out_trig_hit at 167 ps with no limit.
     - met in sign-off's electrical check

Tried and dropped:

* Power recovery at global route (RECOVER_POWER = 100, r12b): the tool found no move that
  saved area without costing slack and took the step back unchanged.
* A setup repair margin of -5 ps at the tree and global route, in a scratch build: cell
  area 14,490 um2 against 14,439 with a margin of 0, the same worst setup (+37.3 ps).
* RVT cells were not tried. Leakage is 3.3 mW of 247.7 mW (r11), and the project's own
  checks read the LVT and SLVT libraries only.
* The lane registers on a short branch of the rx_clk tree were not tried: 200 ps of hold at
  SS would need them about 90 ps before the rest of the domain, against the skew limit of
  60 ps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Hold cells (receive inputs)
     - Cell area, um2
     - ECO round worst setup / hold, ps
   * - 1.1 (r10)
     -
     - 5,312 (1,667)
     - 14,724.3
     - +33.5 / +8.6 (core_clk)
   * - r12a
     - macro clock gates, FIFO reset, output slew, HB cells, 3 ps margins
     - 3,699 (937)
     - 14,534.2
     - -0.3 / +8.9
   * - r12b
     - no padding, scan order, three modes at global route, power recovery
     - 1,170 (546)
     - 14,430.1 (die too large)
     - +31.3 / +3.3
   * - r12c
     - outline of 1.0, no power recovery
     - 1,218 (556)
     - 14,439.0
     - +36.3 / +3.0
   * - scratch
     - r12c with a setup margin of -5 ps
     - 1,208 (556)
     - 14,489.7
     - +37.3 / +3.1
   * - r12d
     - macro clock gates as ICGx5
     - 1,018 (557)
     - 14,435.5
     - +31.6 / +3.4

Release 1.1 and 1.2 side by side
--------------------------------

Both columns come from ``scripts/recovery_report.py`` with each release's sign-off power
table and activity: r10 for 1.1, the r12d sign-off for 1.2. Power is at TT on the workload,
in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 total
     - 1.2 total
     - 1.2 internal / switching / leakage
   * - fakeram_256x128 (8, with 40 mW fixed)
     - 71.5
     - 44.6
     - 3.51 / 0.04 / 1.03
   * - fakeram_256x64 (8, with 24 mW fixed)
     - 55.5
     - 28.5
     - 3.51 / 0.01 / 1.03
   * - fakeram7_256x34 (4, with 8 mW fixed)
     - 23.8
     - 21.9
     - 13.30 / 0.05 / 0.52
   * - fakeregfile_32x46 (4, with 4 mW fixed)
     - 26.4
     - 17.9
     - 13.42 / 0.01 / 0.52
   * - Registers
     - 42.6
     - 42.4
     - 40.64 / 1.72 / 0.06
   * - Clock network (with the 24 macro clock gates in 1.2, 0.18 mW)
     - 18.8
     - 18.4
     - 7.59 / 10.76 / 0.03
   * - Combinational logic
     - 4.2
     - 4.2
     - 1.68 / 2.43 / 0.06
   * - Hold buffers
     - 1.2
     - 0.3
     - 0.08 / 0.22 / 0.00
   * - Other repair buffers
     - 3.8
     - 4.1
     - 0.70 / 3.36 / 0.03
   * - Total
     - 247.7
     - 182.3
     - 84.42 / 18.59 / 3.27, and 76.0 fixed

By domain, core_clk falls from 215.7 to 159.3 mW, rx_clk from 5.2 to 4.6 mW and the register
files from 26.4 to 17.9 mW. Each macro clock now toggles exactly as often as its enable is
high: 0.110 edges a cycle in the context banks (1.000 in 1.1), 0.873 in the taggers and 0.438
at the register files' read clocks.

.. list-table:: Cells and area
   :header-rows: 1

   * - Class
     - 1.1 cells
     - 1.1 um2
     - 1.2 cells
     - 1.2 um2
   * - Registers
     - 22,826
     - 8,321.6
     - 22,826
     - 8,321.6
   * - Combinational logic
     - 53,673
     - 5,103.7
     - 53,639
     - 5,103.7
   * - Other repair buffers
     - 7,328
     - 647.0
     - 7,697
     - 710.0
   * - Hold buffers
     - 5,312
     - 444.9
     - 1,018
     - 88.5
   * - Clock tree (with the macro clock gates in 1.2)
     - 1,140
     - 207.2
     - 1,146
     - 211.6
   * - Cell area
     - 90,279
     - 14,724.3
     - 86,326
     - 14,435.5

.. list-table:: Hold buffers by endpoint class
   :header-rows: 1

   * - Class
     - 1.1
     - 1.2
     - 1.2 cells
   * - Receive inputs
     - 1,667
     - 557
     - HB4xp67 and HB2xp67 mostly, 4.2 a chain
   * - Scan paths, core_clk and rx_clk trees
     - 1,811
     - 21
     - HB1xp67
   * - Macro pins
     - 865
     - 405
     - 1.1 a chain
   * - core_clk and rx_clk domains, functional
     - 905
     - 18
     -
   * - Other inputs
     - 64
     - 15
     -
   * - Paths between the domains (shift mode)
     - 0
     - 2
     -
   * - All
     - 5,312
     - 1,018
     -

Sign-off slack before (1.1, r10) and after (1.2, r12d), worst over each mode, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, 1.1
     - +38.5
     - +126.7
     - +178.0
     - +25.7
     - +15.3
     - +7.0
   * - func, 1.2
     - +33.0
     - +122.0
     - +168.2
     - +16.7
     - +10.3
     - +0.9
   * - capture, 1.1
     - +38.5
     - +126.7
     - +178.0
     - +25.7
     - +15.3
     - +7.0
   * - capture, 1.2
     - +33.0
     - +122.0
     - +168.2
     - +16.7
     - +10.3
     - +0.9
   * - shift, 1.1
     - +403.7
     - +536.1
     - +594.9
     - +25.7
     - +15.3
     - +7.0
   * - shift, 1.2
     - +393.2
     - +539.1
     - +599.2
     - +21.6
     - +10.3
     - +0.9

Hold came down from +7.0 to +0.9 ps at FF with the margin of 3 ps, as the hold cells that
padded ends beyond their need went out. The routed ECO round's own timing read +3.4 ps, so
the flow's extraction is 2.5 ps optimistic against sign-off's here.

Project checks on r12d: views read back within 0.57 ps at SS and 0.46 ps at FF, clock insertion and skew in every
mode and corner, SLVT 5.8%, scan flush of all 16 chains, exception read-back, OCC bench at
SS and FF, four-state check from unknown flops and from five two-state starts, equivalence
of the final netlist with the 1.2 sources (38 s) and the hold-buffer count all passed; the
receive-input limit is reported open as listed.

What failed on the way
----------------------

* A second run, started with the power recovery step, stopped at global route: the
  flow's recovery step reports power first, which needs a single scene, and three modes
  were loaded. It was stopped at the clock tree once, too, when the scan order was added.
* r12c failed the project's clock check (core_clk skew 80.8 ps, shift insertion 399 ps
  at SS) and was not signed off.
