r26: all five releases from one clean make signoff, with 1.4
=============================================================

Run r26 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``12aad5b`` with an
empty build folder, started at 11:01:32 UTC on 26 December 2026 with 8 threads a tool. The make
built, checked and signed off release 1.0 and the 1.1 ECO on it, while the flows, views and
checks of 1.2, 1.3 and 1.4 (the scan ECO on the 1.3 layout) ran in a make of their own beside
them; then it signed off 1.2, 1.3 and 1.4, each followed by its speed report at 0.625 ns, and
wrote the recovery reports and the scan coverage of all five. It ended at 15:41:56 UTC (4 hours
40 minutes), exit 0, under the five hours that would have called for a way to sign off one
release alone.

Commits after ``12aad5b`` add documents, run records and the ``survivors_1.4`` target, which
``make signoff`` does not run.

Verdicts
--------

::

   SIGNOFF PASS usb4_decode: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS usb4_decode_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN usb4_decode_1.2 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS usb4_decode_1.3: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS usb4_decode_1.4: 31 passed; not applicable: antenna, levels, record

The only open item of 1.2 is its listed cell-area goal (14,435 against 14,400 um2), as in r13
and r21. Each check's verdict line and the figures of all five runs are in
``runs/r26_signoff_excerpt.txt``.

* Final DEFs: those of 1.0, 1.1 and 1.2 are byte-equal to r13's, that of 1.3 to r20's and that
  of 1.4 to r24d's (SHA-256 against copies of the earlier runs' final DEFs).
* Recorded rows: ``runs/signoff.csv`` in the clone, after the run, equals the committed one
  (``diff`` empty): the rows of 1.0 to 1.3 were written again with their values, and the new
  rows of 1.4 equal those of r25.
* 1.4 figures, as r25: setup +34.2 ps (``setup_slack_ns=0.034197``), hold +4.3 ps
  (``hold_slack_ns=0.004258``), power 189.48 mW, cell area 14,452 um2, bench 40 Gb/s, latency
  157 cycles, spread 1; frozen against the 1.3 layout 142 resized, 53 moved, 11 added, 0
  removed, 322 nets rerouted.
* Project checks, all five releases: views read-back, insertion and skew in every mode and
  corner, SLVT share, scan flush of every chain (1.4 against its chain description, with its
  bench copy), exceptions read back, OCC bench (1.4: 46 of 46 runs; 1.3: its two listed sweep
  misses), equivalence of 1.1 to 1.4, four-state checks, hold cells (1.4: 564, none on the
  receive inputs), the mixed-edge scan cases on the 1.4 netlist, and the scan coverage of all
  five (1.0 to 1.2 99.87%, 1.3 99.25%, 1.4 22,964 of 22,994 flops, 99.87%). The listed misses
  stayed the same: the four-state check from unknown flops on the final netlists of 1.0 and 1.1
  and the two OCC sweeps of 1.3.

Time and memory
---------------

The whole make took 4 hours 40 minutes. Memory in use on the machine, sampled every 10 s from
12:18 UTC to the end (the first 77 minutes, the flows and the first sign-off, were not
sampled), peaked at 35.8 GB at 14:57, during the 1.4 sign-off; the largest single process
peaked at 15.4 GB (``/usr/bin/time -v``). In r21 the peak was 35.2 GB. In its first 20 minutes,
while it ran synthesis and the flows, the last checks of the r25 sign-off (DRC, mutants,
faults) ran beside it in the working build, followed by the 1.4 speed report (11:21 to 11:24)
and a 7 s mutant test (``make survivors_1.4``); nothing ran beside it after that.
