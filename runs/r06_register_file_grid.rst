r06: register-file grid and the first whole sign-off of the ECO layout
======================================================================

Commit 57f90ae, built with ``make gds`` at eight threads, then a whole sign-off run in
func, shift and capture (``signoff run signoff/usb4_decode.toml --out
build/signoff/r06``, 55 minutes). The bench files in the working tree of that run
held a testbench change in progress, so the run decides the layout checks and is not
the record of a commit.

Static IR drop
--------------

r04 read 3.09% on VDD and 3.07% on VSS against 3%. Its ``ir/VDD.voltage.csv`` put the
four crossing FIFO register files (fakeregfile_32x46) at 21.6 mV, every one alike,
while no standard cell dropped more than 7.9 mV. The solver injects each register
file's 9.4 mA (6.6 mW in the workload) on its M4 pin rails at the macro's centre. In
``ir/VDD.current.csv`` the current leaves the rails through the three VDD M5 straps
(x = 26.4, 28.56 and 30.72 um over u_up_fifo.u_ram_lo) and rises to M8 in nine stacks,
about 1.1 mA each::

   (0.001166, 'M5', 28.56, 109.284, 'M6', 28.56, 109.284)
   (0.001151, 'M5', 28.56, 120.084, 'M6', 28.56, 120.084)
   (0.001121, 'M5', 28.56, 114.684, 'M6', 28.56, 114.684)
   (0.001094, 'M5', 26.4, 109.284, 'M6', 26.4, 109.284)

Each stack has two cuts a layer, 14.1 ohm from M5 to M8 with sign-off's cut
resistances, so the stacks alone drop about 15 mV. The M9 and M8 straps, the M5
straps and the M4 rails add the rest. The cause is the number of M5-to-M8 stacks,
which the M5 pitch of 2.16 um sets on a 6.08 um wide macro.

Fix: the register files get a macro grid of their own with M5 straps at 1.08 um,
five VDD and six VSS straps a macro, fifteen and eighteen stacks (design plan, section
"Power grid"). Strap width and cut pattern are unchanged, so no new DRC class could
arise. The other macros keep 2.16 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - IR drop VDD
     - 21.6 mV (3.09%)
     - 13.2 mV (1.89%)
   * - IR drop VSS
     - 21.5 mV (3.07%)
     - 13.8 mV (1.97%)
   * - Worst node
     - register files
     - register files
   * - Worst standard cell, VDD
     - 7.9 mV
     - 7.9 mV
   * - Total power (workload, TT)
     - 248 mW
     - 247.6 mW

The ``usb4_decode:ir`` row left signoff/pending, since sign-off reported that nothing
failed under it.

Whole sign-off
--------------

28 checks passed. ``ir`` failed only on the stale pending row, and ``record`` stayed
open. frozen, rebuilt, antenna and levels had nothing to judge (no frozen design, no
committed view yet, no antenna rules in the kit, one level).

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
   * - Setup slack, func and capture, SS
     - +37.8 ps
   * - Setup slack, shift, SS
     - +405.0 ps
   * - Hold slack, every mode, FF
     - +7.1 ps
   * - DRC (rules beyond a stock block's)
     - 0
   * - Utilization
     - 68.8%
   * - Cell area
     - 14,718 um2
   * - Bench, coverage, gate simulation, mutants
     - pass (17 bench items, 100% lines and branches, 24 gate runs)

Worst paths
-----------

The three lowest slacks among the paths that sign-off's reports list, the worst of
each path group (``timing/<mode>/SS/setup.rpt`` and ``timing/<mode>/FF/hold.rpt``).
func and capture share their paths.

Setup, func and capture at SS::

   +37.8 ps  cfg_data[28] (input port clocked by core_clk) -> u_cfg.access_start$_SDFF_PP0_
   +39.5 ps  cfg_data[28] (input port clocked by core_clk) -> u_cfg.ready_q$_SDFF_PP0_
   +39.5 ps  u_time.time_now[2]$_SDFF_PP0_ -> u_time.time_now[31]$_SDFF_PP0_

Setup, shift at SS::

   +405.0 ps  scan_en (input port clocked by scan_clk) -> u_core_occ.u_scan_en_sync.stage1_q$_DFF_PP0_
   +484.4 ps  scan_en (input port clocked by scan_clk) -> u_rx_occ.u_scan_en_sync.stage1_q$_DFF_PP0_
   +504.5 ps  u_core_occ.u_scan_en_sync.stage2_q$_DFF_PP0_ -> u_core_occ.func_enable$_DFF_PP1_

Hold, every mode at FF::

   +7.1 ps  u_up_context.result_q[187]$_DFF_P_ -> u_up_context.g_bank[2].u_bank.u_stats_ram.u_macro
   +7.9 ps  u_up_context.g_bank[0].u_bank.address_q[0]$_DFF_P_ -> u_up_context.g_bank[0].u_bank.u_stats_ram.u_macro
   +9.5 ps  u_dn_tagger.out_tag[17]$_SDFF_PP0_ -> u_dn_tagger.out_tag[8]$_SDFF_PP0_

The setup paths end at the configuration port's input registers (320 ps of input
delay) and in the 32-bit time base. The hold paths end at SRAM pins, whose views are
typical only, so their margin is an estimate.
