r11: where the 1.1 implementation spends power, area and hold cells
====================================================================

r11 is ``scripts/recovery_report.py`` on the final layout of release 1.1 from run r10
(clean clone of ``2367d1d``), with the power table and activity of that run's sign-off.
It ran on 25 December 2026 before any layout of release 1.2, and took 26 s. Its totals
equal sign-off's: 247.661 mW, of which 177.173 mW in the macros, and 14,724.298 um2 of
cell area in 90,279 cells.

Power at TT on the workload
---------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal mW
     - Switching mW
     - Leakage mW
     - Fixed mW
     - Total mW
   * - fakeram_256x128 (context state)
     - 8
     - 30.427
     - 0.037
     - 1.031
     - 40.000
     - 71.495
   * - fakeram_256x64 (context statistics)
     - 8
     - 30.427
     - 0.010
     - 1.031
     - 24.000
     - 55.468
   * - fakeram7_256x34 (tagger)
     - 4
     - 15.210
     - 0.038
     - 0.516
     - 8.000
     - 23.763
   * - fakeregfile_32x46 (crossing FIFOs)
     - 4
     - 21.918
     - 0.013
     - 0.516
     - 4.000
     - 26.446
   * - Registers
     - 22,826
     - 40.747
     - 1.738
     - 0.068
     -
     - 42.553
   * - Clock network (buffers, inverters, OCC cells)
     - 1,140
     - 7.686
     - 11.041
     - 0.027
     -
     - 18.754
   * - Combinational logic
     - 53,673
     - 1.628
     - 2.481
     - 0.052
     -
     - 4.161
   * - Hold buffers
     - 5,312
     - 0.903
     - 0.303
     - 0.006
     -
     - 1.212
   * - Other repair buffers
     - 7,328
     - 0.621
     - 3.166
     - 0.022
     -
     - 3.809
   * - Total
     - 90,279
     - 149.567
     - 18.826
     - 3.268
     - 76.000
     - 247.661

By domain: core_clk 215.7 mW, rx_clk 5.2 mW, the register files (written in rx_clk and
read in core_clk) 26.4 mW, output paths 0.3 mW. Leakage is 3.3 mW in all, 1.3% of the
total, of which 3.1 mW in the macros.

The macros' part beyond their fixed figures, 101.2 mW, is almost all clock-pin energy.
Their Liberty gives each clock edge 1.345 pJ (fakeram_256x128) whether or not ce_in is
high, and every macro clock pin toggles in every cycle of its clock:

.. list-table::
   :header-rows: 1

   * - Macro kind
     - Clock
     - Clock edges a cycle
     - Accesses a cycle (mean, max)
     - Liberty power, mW
   * - fakeram_256x128, fakeram_256x64
     - clk
     - 1.000
     - 0.110, 0.148
     - 31.5 + 31.5
   * - fakeram7_256x34
     - clk
     - 1.000
     - 0.873, 0.873
     - 15.8
   * - fakeregfile_32x46
     - wclk (rx_clk)
     - 1.000
     - 0.986, 0.986
     - 22.4 (both clocks)
   * - fakeregfile_32x46
     - rclk (core_clk)
     - 1.000
     - 0.438, 0.438
     -

The function needs the context macros in 6 to 15% of cycles, the taggers in 87%, the
register files' write ports in nearly every receive cycle and their read ports in 44% of
core cycles. Clocking each macro only in cycles with an access would save about 56 mW in
the context banks, 8 mW in the register files' read ports and 2 mW in the taggers, so
release 1.2 is held to 215 mW as well as to the 240 mW of the specification's goal.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area, um2
     - Share of cell area
   * - Registers (scan flops)
     - 22,826
     - 8,321.6
     - 56.5%
   * - Combinational logic
     - 53,673
     - 5,103.7
     - 34.7%
   * - Other repair buffers (setup, slew, ports)
     - 7,328
     - 647.0
     - 4.4%
   * - Hold buffers
     - 5,312
     - 444.9
     - 3.0%
   * - Clock tree
     - 1,140
     - 207.2
     - 1.4%
   * - Cell area
     - 90,279
     - 14,724.3
     -

Fill and decap cells take 12,281 um2 and taps 308 um2 beside this.

Hold buffers
------------

Each chain of hold buffers was traced to the pin beyond it and back to its start:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Buffers
     - Chains
     - Mean length
     - Cells
   * - Receive inputs (rx_* to the lane registers)
     - 1,667
     - 260
     - 6.4
     - BUFx4 1,291, BUFx2 376
   * - Scan paths in the core_clk tree (QN to SI)
     - 1,720
     - 1,547
     - 1.1
     - BUFx2 1,228, HB1xp67 335, BUFx4 157
   * - Macro pins
     - 865
     - 362
     - 2.4
     - BUFx2 571, BUFx4 268, HB1xp67 26
   * - core_clk domain, functional
     - 426
     - 205
     - 2.1
     - BUFx2 233, BUFx4 142, HB 51
   * - rx_clk domain, functional
     - 479
     - 147
     - 3.3
     - BUFx4 314, BUFx2 165
   * - Scan paths in the rx_clk tree
     - 91
     - 89
     - 1.0
     - BUFx2 84
   * - Other inputs (cfg_*)
     - 64
     - 30
     - 2.1
     - HB1xp67 24, BUFx2 20, BUFx4 20
   * - Paths between the domains
     - 0
     - 0
     -
     -

The causes, read from the worst and typical paths on the final layout:

* Receive inputs. The lane registers see rx_clk about 110 ps after the pin at FF and
  180 ps at SS (OCC and three tree levels) against a minimum input delay of 0 ps, so
  every input needs about 120 ps of delay at FF and 200 ps at SS. The flow repaired it
  with BUFx2 and BUFx4 cells of 11 to 14 ps each at FF, the kit's HB delay cells being on
  the platform's don't-use list. Each stage added to the chain: rx_dn_lane0[5] holds
  eight BUFx4 from the clock-tree stage, three BUFx2 from global route and two from the
  routed ECO round, and ends with +60 ps of hold slack at FF and +148 ps at SS.
* Scan paths. QN drives SI directly, and the chains run in strips by place, so
  consecutive flops mostly sit on different leaves of the tree: 5,084 leaf changes along
  the traced parts of the 16 chains on the clock-tree database of 1.0. In shift mode the capture leaf can be 39 ps later than
  the launch leaf (22 ps after reconvergence). u_cfg.beat_buffer[2] to beat_buffer[10]
  carries three HB1xp67, one from each stage, and ends at +26 ps.
* Macro pins. The fakeram pins need about 50 ps of hold at every corner; each got two to
  six BUFx2 or BUFx4.
* Padding. The layout tool's hold repair also pads ends that meet its margin narrowly,
  which is why every stage added cells to ends that already met. In the first layout of
  1.2 (r12a), global route had 54 ends under its margin and added 1,842 cells.
* The hold margin of 10 ps at the clock-tree stage and 5 ps at the ECO round was set in
  release 1.0 without a measurement. In r10 the ECO round's own timing on extracted wires
  read hold +8.6 ps where sign-off read +7.0 ps, so 1.6 ps apart.
* No hold cell sits on a path between the domains: in shift mode both trees are balanced
  at their OCCs (16.9 ps apart at the ECO round of r12a) and no chain crosses a domain.

Goals of release 1.2
--------------------

Set before the first layout of 1.2 and carried by ``signoff/usb4_decode_1.2.toml`` and
``make hold_buffers``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r10)
     - Goal
   * - Power on the workload
     - 247.7 mW
     - at most 240 mW, and 215 mW from the macro clock figures above
   * - Cell area
     - 14,724.3 um2
     - at most 14,400 um2
   * - Hold buffers in all
     - 5,312
     - at most 2,600
   * - Hold buffers on the receive inputs
     - 1,667
     - at most 300

The hold-buffer limits fail on 1.1 as they should: ``hold_buffers 5312, at most 2600:
FAIL`` and ``receive_hold_buffers 1667, at most 300: FAIL``.

Not covered
-----------

* The power split rests on sign-off's per-instance table and activity; the report does
  not time or simulate anything itself.
* The netlist reader takes the flat structural netlist that the flow writes and stops on
  anything else.
