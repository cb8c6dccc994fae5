r16: sign-off of release 1.3 (the 1.6 GHz grade)
=================================================

Run r16 is ``make g16_signoff SIGNOFF_ARGS=--record`` in the working build on 25 December
2026 (18:24 to 19:27 UTC), with the files of commit ``b915f27``: the layout r15f (``runs/
r15_grade_1600.rst``), its views, read-back and checks, and ``signoff run
signoff/usb4_decode_1.3.toml --record``. It is not a run from a clean checkout: the
build folder held the earlier 1.3 layouts, each stage rebuilt when its inputs' content
changed. The recorded rows are in ``runs/signoff.csv`` (``usb4_decode_1.3``).

Verdict: SIGNOFF OPEN usb4_decode_1.3, 29 checks passed; open: coverage (the listed
late-resolution runs, ``signoff/pending``); not applicable: frozen, antenna, levels, record.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 1.2 at 0.7112 ns (r13)
     - 1.2 layout at 0.625 ns (r14)
     - 1.3 (r16)
   * - setup at SS, func and capture
     - >= 0 at 0.625 ns, 21 ps, 5% OCV
     - +33.0
     - -51.2 (about 100 ends under 0)
     - +15.0 (``cfg_data[31]`` to ``u_cfg.state[1]``)
   * - setup at SS, shift
     - >= 0
     - +393.2
     - +13.8 within the report's bound
     - +112.5
   * - setup at TT / FF, func
     - >= 0
     - -
     - -
     - +90.1 / +127.1
   * - hold at FF, every mode
     - >= 0; goal +2
     - +0.9
     - +0.5 (func, capture), +1.0 (shift)
     - +2.4 (func, shift, capture; +21.1 at SS, +10.8 at TT)
   * - configuration inputs, outputs (worst)
     - 284 and 249 ps inside the block
     - met
     - -51.2, -38.7
     - +14.8, +37.8 (``make speed_report_1.3``); sign-off output setup +56.8
   * - insertion and skew, SS (core, rx, shift)
     - <= 380 and 60 ps
     - 325.7/45.4, 173.6/13.5, 365.4/45.4
     - -
     - 317.0/33.9, 205.1/17.3, 356.0/33.9 (FF: 213.7/29.2, 130.1/10.4, 240.4/29.7)
   * - SLVT share
     - <= 32%
     - 5.8%
     - -
     - 9.4%
   * - static IR drop
     - <= 3% per rail
     - 1.28% VDD, 1.33% VSS
     - -
     - 1.94% VDD, 1.51% VSS
   * - power on the workload, TT
     - goal <= 240 mW
     - 182.3 mW (macros 112.9)
     - -
     - 189.4 mW (macros 113.2, clock network 20.6, registers 47.8)
   * - hold cells, in all / on the receive inputs
     - goal <= 2,600 / <= 300
     - 1,018 / 557
     - -
     - 725 / 0 (``make hold_buffers_1.3``)
   * - cell area
     - -
     - 14,435.5 um2
     - -
     - 14,435.2 um2
   * - bench: rate, latency, spread
     - >= 40 Gb/s, <= 200 cycles, <= 1
     - 40, 154 (109.5 ns), 1
     - -
     - 40, 155 (96.9 ns), 1
   * - DRC, LVS
     - clean
     - clean
     - -
     - clean (0 router violations, 0 DRC)
   * - mutants, control mutants
     - 85%, 70%
     - 26 of 30, 20 of 20
     - -
     - 26 of 30, 20 of 20
   * - faults
     - each caught
     - 5 of 5
     - -
     - 5 of 5

The 1.2 figures at 0.7112 ns are r13's recorded rows; r14 is the report of
``runs/r14_speed_report.rst``, which timed the 1.2 layout at 0.625 ns for setup at SS and for
hold at FF only (TT, and setup at FF, were not timed there). The 1.3 insertion and skew figures are the project's clock
report (``make g16_checks``, flow extraction); sign-off's own clocks check passed (clock
slew 42.1 ps, port-register skew 7.6 ps core and 7.1 ps rx at SS). Sign-off's setup and hold
are per corner over all three modes; func and capture give the same figures, and shift the
same hold.

Project checks on r15f (make g16_signoff_inputs)
------------------------------------------------

* Views: LEF, Liberty SS and FF written one corner a session, read back within 0.41 ps
  (SS) and 0.47 ps (FF) on 1,034 port slacks; committed in ``views/1.3``.
* Clock report: insertion and skew pass in func, shift and capture at SS and FF, after
  the tree and on the final layout.
* SLVT share 9.4% (8,291 of 88,002 cells).
* Scan flush: 16 chains, 1,070 to 1,478 flops, no mismatch.
* Exception read-back at 0.625 ns: func, shift and capture at SS, capture at FF, pass.
* OCC bench at 0.625 ns: 46 rows; 44 pass; the core OCC's sweep with SS and with FF
  delays end at the bench's watchdog, as listed (16 core periods make one scan_clk
  period, so the sweep's placement of a control change never finds some phases in the
  delayed views' window). Every capture request that they made before that had two
  pulses, and their shortest phases were 0.3021 ns (SS) and 0.3085 ns (FF) against 0.3125 ns
  less the tolerance.
* Four-state check of the final netlist: passes from unknown flops and from all-zero,
  all-one and three random starts.
* Equivalence of the final netlist with the 1.3 sources: pass.
* Hold cells: 725 in all, 0 on the receive inputs (``make hold_buffers_1.3``).

Power
-----

From the 1.3 recovery report on r16's power table and activity (its total equals
sign-off's 189.367 mW): macros 113.2 mW (76.0 mW of it fixed), registers 47.8 mW, clock
network 20.6 mW, other repair buffers 3.5 mW, combinational logic 3.9 mW, hold cells 0.3 mW,
leakage 3.3 mW in all. Against 1.2 (182.3 mW at 1.406 GHz) the block draws 7.1 mW more at
a 14% higher clock. Sign-off's workload windows differ: 15.23 us and 2,884 nJ for 1.3
against 15.63 us and 2,848 nJ for 1.2, so the energy of the workload rose by 1.2%; the
fixed macro power (76.0 mW) does not scale with the clock.

Hold margin
-----------

The ECO round of r15f read hold +6.0 ps at FF on the flow's extraction with the 6 ps margin;
sign-off read +2.4 ps. The gap is 3.6 ps, against 1.6 ps (r10) and 2.5 ps (r12d) from which
the margin was set, so the goal of +2 ps is met with 0.4 ps to spare. The worst hold end in
sign-off is a context result register into a statistics memory pin at FF
(``make speed_report_1.3``: ``u_up_context.result_q[177]`` to ``u_stats_ram``, +2.4 ps), a
macro with a typical-only view.

r17: release 1.3 from a clean checkout
--------------------------------------

Run r17 is ``make g16_signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``794db23``
with an empty build folder (19:30 to 20:58 UTC, 88 minutes, 8 threads for the flow): synthesis,
the layout, the views and their read-back, the project's checks and the sign-off of 1.3 alone.
SIGNOFF OPEN usb4_decode_1.3, 29 checks passed (lock compared against the locked files), open
only the listed coverage row. Its final DEF is byte-equal to r15f's in the working build, and
its recorded rows in ``runs/signoff.csv`` equal r16's. The machine's memory use, sampled every
15 s, peaked at 37.5 GB while ``.ci/run`` ran in a third clone beside it.

What was not done in these runs
-------------------------------

* Neither is the clean-checkout ``make signoff`` of all four releases that the release
  asks for; see Release 1.3 in the release notes.
* The final DEFs of 1.0 and 1.2 were rebuilt in the working build after the
  ``flow/clock_balance.tcl`` fix and compared byte for byte with r13's (equal); 1.1 starts
  from 1.0's final database and was not rebuilt.
