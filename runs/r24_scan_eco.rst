r24: release 1.4, the 142 falling-edge flops of 1.3 put into the scan chains by a scan ECO
===========================================================================================

Release 1.4 is release 1.3 with full scan. ``flow/scan_eco.tcl`` (``make fs14_layout``) reads
the final layout of 1.3 and, with every released cell locked and every released wire held,
swaps each plain falling-edge flop to the SDFL of its size and Vt under its own name and nets,
puts the twins at the heads of the two rx_clk chains, gives them scan enable, routes only the
nets that the change touched and repairs slew, load, setup and hold on the routed wires. The
flow's stage 6 then writes the final database, GDS and SPEF as the flow variant ``full_scan``.
No RTL changes; the bench changes are in ``release_1.4/bench.patch``. The report behind the
plan and the goals is run r23.

Four layout runs were made in the working build on 26 December 2026, each in about four
minutes, judged first with the flow's own timing and then with sign-off's slack, frozen and
electrical checks (``signoff run ... --only``, own output folder).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - Moved
     - Nets routed
     - Result
   * - r24a
     - first ECO: twins on the nearest scan enable leaves, repair free
     - 8 (5 slew, 3 hold)
     - 52
     - 315
     - all checks pass, but shift setup at SS falls from +108.8 to +1.6 ps
   * - r24b
     - released nets whose pins did not change held from repair
     - 47 (5 slew, 42 hold)
     - 52
     - 351
     - cells added over the goal of 40
   * - r24c
     - each leaf's twins on a scan enable branch buffer of their own
     - 11
     - 53
     - 313
     - sign-off's netlist reader refuses a net and a cell of the same name
   * - r24d
     - branch buffers renamed ``scan_enable_branch_N``
     - 11 (8 branches, 2 slew, 1 hold)
     - 53
     - 313
     - released as 1.4

Causes and fixes
----------------

r24a. A twin shifts at the falling edge of scan_clk, and scan_en may change from 0 to 1 ns
after that same edge (the tester's budget in the shift constraints), so the twins' SE pins need
a hold delay that the rising-edge flops on the same leaves never needed: 97 SE pins were up to
26.2 ps under the 6 ps margin after the first route. Hold repair fixed all of them with one
109 ps delay cell (HB4xp67) right behind ``port_buffer_scan_en``, on the trunk that also feeds
the OCCs' scan enable synchronizers. Their bound in shift mode (1,625 ps from ``scan_en``) then
passed sign-off with 1.6 ps, against 108.8 ps in 1.3::

    setup/shift/SS  0.001587 ns, scan_en to u_core_occ.u_scan_en_sync.stage1_q$_DFF_PP0_/D
    ... port_buffer_scan_en/Y, rebuffer12342/Y, hold14520/Y (HB4xp67, 0.1089 ns), rebuffer12343/Y ...

r24b. With every released net whose pins the change left alone marked don't-touch for the
repair, the hold cells went to the leaves: 42 of them for the 97 pins, 47 added cells against
the goal of 40.

r24c and r24d. The twins of each leaf now hang on a branch buffer of their own (BUFx4f), placed
among them and driven from the leaf of the nearest rx_clk scan flop. The leaf gains one load, the
hold delay stays on the branch (repair sized two of the eight branch drivers to HB4xp67 and
HB3xp67 and added one HB2xp67), and the trunk is untouched. r24c named the branch cell and its
net alike, which sign-off's netlist reader refuses (a signal and a cell ``scan_enable_twins_0``);
r24d names the cells ``scan_enable_branch_N``, with the same layout otherwise.

The ECO of r24d
---------------

* 142 twins: 91 keep the flop's origin, 21 move left into the room beside them, 30 go to the
  legalizer, which moved 35 twins (the 30 and 5 that met a neighbouring twin) by up to 2.65 um.
  All stay on their clock leaves.
* Chains: 71 downstream twins lead scan_in[11] and 71 upstream twins scan_in[0], over paths of
  293 and 407 um from the south edge to the lanes and back to the old first flops. Both chains
  have 1,141 flops; the longest chain stays at 1,478. No falling-edge flop follows a rising-edge
  one (``views/1.4/scan_chains.txt``, checked by its generator and by the flush).
* Scan enable: eight branches with 1 to 66 twins each.
* The flow's own timing before and after the ECO: setup +30.6 ps and hold +6.1 ps in every
  mode, rx_clk setup in func from +234.9 to +218.6 ps (the lanes' data pins now pass the scan
  mux) and the worst shift setup in the flow's view from +342.1 to +342.2 ps (r24a: +233.4 ps).

Against the goals of r23, from sign-off's frozen check (``signoff/usb4_decode_1.4.toml``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r24d
   * - cells resized (the swaps)
     - 142
     - 142
   * - cells moved
     - 56
     - 53
   * - cells added
     - 40
     - 11
   * - cells removed
     - 0
     - 0
   * - nets rerouted
     - 600
     - 322

The goals were written after r24a had finished (see r23), so they are not independent of it.

Checks on r24d
--------------

All in the working build, files of this record's commit:

* ``make fs14_checks``: clock insertion and skew in every mode and corner, the same as 1.3 to
  0.1 ps (SS core 326.8/48.4, rx 198.9/22.9, shift 368.0/48.4 ps; FF core 212.2/29.3, rx
  126.6/16.6, shift 242.7/32.4 ps; scan_clk branches 11.4 ps apart at SS); SLVT 10.5%;
  the scan flush of all 16 chains against the chain description, with the bench that drives
  scan_in 2 ns after the rising edge (both rx_clk chains 466 bits checked, none wrong);
  the exceptions read back at 0.625 ns.
* ``make fs14_views_check``: LEF, netlist and SDCs read back, the Liberty models within 0.41 ps
  (SS) and 0.42 ps (FF) of the layout.
* ``make fs14_occ_bench``: 46 of 46 runs pass, the core sweeps with SS and FF delays at
  0.625 ns included; no listed miss.
* ``make fs14_equivalence``: the 1.4 netlist equals the 1.3 sources (eqcheck, 26 s).
* ``make fs14_xcheck``: the four-state check passes from unknown flops and from all five
  two-state starts.
* ``make hold_buffers_1.4``: 564 hold cells, none on the receive inputs.
* ``make scan_coverage_1.4``: 22,964 of 22,994 flops in chains (99.87%); outside them only the
  26 OCC flops and 4 reset synchronizer stages.
* ``make fs14_scan_cases``: on the 1.4 netlist with five lane twins spliced into chain 0, the
  flush passes with them at the head and fails with them after a rising-edge flop (222 of 461
  bits wrong on chain 0, no other chain wrong); the bench of 1.3 fails the head case (a race
  at the falling edge); the chain description's generator and the flush against it refuse the
  bad order.

Sign-off
--------

Run r25 is the whole sign-off of 1.4 in the working build with the files of ``9c3b8d0``
(``signoff run signoff/usb4_decode_1.4.toml --record``, 10:29 to 11:20 UTC, 51 minutes, the
signoff process's own memory peak 12.8 GB)::

   SIGNOFF PASS usb4_decode_1.4: 31 passed; not applicable: antenna, levels, record

The verdict lines and figures are in ``runs/r25_signoff_excerpt.txt``; the figures went to
``runs/signoff.csv`` as the first rows of ``usb4_decode_1.4``. Setup and hold by mode and corner
beside 1.3 (run r20, the same layout as r21), in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.3 (r20)
     - 1.4 (r25)
     - Worst path in 1.4
   * - setup, func and capture, SS
     - +34.6
     - +34.2
     - cfg_data[31] to u_cfg.state[1]
   * - setup, func and capture, TT / FF
     - +101.4 / +131.4
     - +101.3 / +131.5
     - the configuration port
   * - setup, shift, SS / TT / FF
     - +108.8 / +223.7 / +286.2
     - +109.9 / +223.7 / +287.5
     - scan_en to u_core_occ.u_scan_en_sync.stage1_q (bound 1,625 ps)
   * - hold, func and capture, SS / TT / FF
     - +15.9 / +11.0 / +4.3
     - +15.5 / +10.8 / +4.3
     - FF: u_dn_context.result_q[147] to a statistics memory
   * - hold, shift, SS / TT / FF
     - +21.6 / +11.4 / +4.3
     - +21.6 / +11.4 / +4.3
     - as 1.3

The other figures: bench 40 Gb/s, latency 157 cycles, spread 1; coverage 100% of lines and
branches; mutants 26 of 30 and 20 of 20 (the four survivors of 1.3, each caught by
``make survivors``); faults 5 of 5, the two OCC faults on every case of the 1.4 OCC bench;
power 189.5 mW (1.3: 189.5); IR drop 1.62% VDD, 1.41% VSS; cell area 14,452 um2 (1.3: 14,441);
DRC and LVS clean; the committed views and the chain description equal the rebuilt ones. The
speed report of 1.4 on r25's parasitics (``make speed_report_1.4``) gives the configuration
inputs +31.8 ps and outputs +42.9 ps, as 1.3.

What was not done
-----------------

* The goals were written after r24a (see r23).
* The flush and OCC benches have no metastability model and the flush runs without delays,
  so the tester's 2 ns and 3 ns offsets only order events; shift-mode timing gives the margins.
* No ATPG was run; the chain description was read only by the project's flush bench.
* The release bars (``--release``) were not run for 1.4. The clean-checkout run of all five
  releases, r26, signed 1.4 off again with a final DEF byte-equal to r24d's.
