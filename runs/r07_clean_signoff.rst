r07: clean make signoff, recorded
=================================

A fresh clone of commit 8d9b05e with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` from 19:59 to 21:20 UTC on 24 December 2026: synthesis, the
flow at eight threads to GDS with its routed ECO stage, the hand-off views and their
read-back, the project's own checks, the four-state reset check, the OCC testbench and
the whole sign-off in func, shift and capture. The run wrote ``runs/signoff.csv``.

The final DEF came out byte-equal to the one of r06, so the layout, the picture and the
committed views are those of r06.

Verdict
-------

::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  bench        17 of 17 items passed, 188 s
   PASS  coverage     5 of 5 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 455 s
   PASS  crossings    14 of 14 items passed, 542 s
   PASS  slack        60 of 60 items passed, 956 s
   PASS  ir           2 of 2 items passed, 2714 s
   PASS  gatesim      24 of 24 items passed, 2768 s
   PASS  drc          3 of 3 items passed, 2834 s
   PASS  mutants      2 of 2 items passed, 2927 s
   PASS  faults       2 of 2 items passed, 76 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS usb4_decode: 30 passed; not applicable: frozen, antenna, levels, record

frozen, antenna and levels have nothing to judge here: no frozen design, no antenna
rules in the kit, and no hardened block below this level. record is not compared in
the run that writes it.

Project checks in the same run
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make views_check``
     - pass (GDS, LEF, netlist with both SPEFs, three SDCs, Liberty within 1 ps)
   * - ``make clock_final``, SS
     - core_clk 296.7 ps insertion, 25.1 ps skew; rx_clk 182.4 and 22.5 ps; scan_clk in
       shift 338.8 and 44.0 ps; scan_clk branches 10.4 ps apart
   * - ``make vt_share``
     - 3,320 of 90,205 cells SLVT (3.7%)
   * - ``make scan_flush``
     - 22,820 flops in 16 chains, no mismatch
   * - ``make exceptions``
     - pass in func, shift and capture at SS and capture at FF
   * - ``make xcheck``
     - pass
   * - ``make occ_bench``
     - pass (34 runs)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
   * - Setup slack, func and capture at SS
     - +37.8 ps
   * - Setup slack, shift at SS
     - +405.0 ps
   * - Hold slack, every mode at FF
     - +7.1 ps
   * - Static IR drop
     - 1.89% VDD, 1.97% VSS (13.8 mV)
   * - Power, workload at TT
     - 247.6 mW
   * - Utilization
     - 68.8%
   * - Die
     - 276.0 x 185.5 um, 51,187 um2
   * - Bench
     - 40.000 Gb/s sustained, latency 154 cycles, spread 1
   * - Coverage
     - 100% lines, 100% branches
   * - Mutants
     - 27 of 30 (90%), control logic 20 of 20

The worst paths are those of r06 (same layout), listed in its record. The hold margin
of +7.1 ps ends at an SRAM pin, whose timing view is typical only, so it is an
estimate.

Release bars
------------

The same clone and build then ran ``signoff run signoff/usb4_decode.toml --release``
(22:19 UTC), which applies the release bars and compares the figures with the recorded
``runs/signoff.csv``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS usb4_decode: 31 passed; not applicable: frozen, antenna, levels
