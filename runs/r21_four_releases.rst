r21: all four releases from one clean make signoff, with 1.3 as released
========================================================================

Run r21 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``ddc5057`` with
an empty build folder, started at 03:42:23 UTC on 26 December 2026 with 8 threads a tool. The
make built, checked and signed off release 1.0, then the 1.1 ECO on it, while the flows, views
and checks of releases 1.2 and 1.3 ran in a make of their own beside them; then it signed off
1.2, timed the 1.2 layout at 0.625 ns, signed off 1.3, timed it, and wrote the recovery reports.
It ended at 07:00:12 UTC (3 hours 18 minutes), exit 0.

Release 1.3 in this run is the one of run r20 (falling-edge write pointer of the crossing FIFOs,
0.45 ns model window in its bench copy). Commit ``ddc5057`` differs from r20's files in comments
only (the 1.3 scan-swap hook and the four configurations' mutant notes) and in the surviving-mutant
tests of run r22, which ``make signoff`` does not run. Commits after ``ddc5057`` add run records,
excerpts and documents.

Verdicts
--------

::

   SIGNOFF PASS usb4_decode: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS usb4_decode_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN usb4_decode_1.2 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS usb4_decode_1.3: 30 passed; not applicable: frozen, antenna, levels, record

The only open item of 1.2 is the listed cell-area goal (``fail cell_area_um2: 14435 (at most
14400) [open: ...]``, the row of ``signoff/pending``). Each check's verdict line and the figures
of all four runs are in ``runs/r21_signoff_excerpt.txt``.

* Final DEFs: those of 1.0, 1.1 and 1.2 are byte-equal to r13's, and that of 1.3 to r20's
  (``cmp`` against copies of the earlier runs' final DEFs), so the comment change in the 1.3
  scan-swap hook changed nothing in the layout.
* Recorded rows: ``runs/signoff.csv`` in the clone was unchanged by the run (``git diff``
  empty), so every row of the four configurations was written again with the values of r13
  (1.0 to 1.2) and r20 (1.3).
* 1.3 figures, as r20: setup +34.6 ps (``setup_slack_ns=0.034627``), hold +4.3 ps
  (``hold_slack_ns=0.004258``), power 189.46 mW, cell area 14,441 um2, bench 40 Gb/s, latency
  157 cycles, spread 1, coverage with the late-resolution runs passing.
* Project checks, all four releases: views read-back (largest port-slack difference 0.69/0.46 ps
  for 1.0, 0.68/0.47 for 1.1, 0.57/0.46 for 1.2, 0.41/0.42 for 1.3, slow/fast, tolerance 1.0 ps),
  clock insertion and skew in every mode and corner, SLVT share, scan flush of all 16 chains,
  exception read-back (four mode-corner pairs), OCC bench at SS and FF (1.3 with its two listed
  misses, ``core:sdf:sweep`` and ``core:sdf_fast:sweep``), equivalence (1.1, 1.2 and 1.3) and the
  four-state check from five two-state starts passed. From unknown flops the four-state check
  fails on the final netlists of 1.0 and 1.1, the listed misses, and passes on those of 1.2
  and 1.3.
* Hold cells (``make hold_buffers``): 1.2 ``hold_buffers 1018`` (pass) and
  ``receive_hold_buffers 557`` (open, listed); 1.3 ``hold_buffers 563`` and
  ``receive_hold_buffers 0`` (both pass).

Release bars of 1.3
-------------------

After the run, on the same clone and build: ``signoff run signoff/usb4_decode_1.3.toml
--release --out build/signoff/release_1.3`` (07:51 to 08:34 UTC, 43 minutes, nothing beside it
but the end of the CI timing run): ``SIGNOFF PASS usb4_decode_1.3: 31 passed``, with ``record
19 of 19 items passed``, every recorded figure within the bounds of ``runs/signoff.csv``. The
verdict lines are at the end of ``runs/r21_signoff_excerpt.txt``.

Time
----

Times are file times of the build folder and of each sign-off folder's start and report.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - 1.0 flow (final DEF 03:49), views and checks
     - 03:42
     - 03:58
   * - 1.2 flow (final DEF 03:50) and checks, in the background make
     - 03:42
     - 04:00
   * - 1.3 flow (final DEF 04:17) and checks, in the background make
     - 04:00
     - 04:32
   * - 1.0 sign-off
     - 03:58
     - 04:44
   * - 1.1 ECO, views and checks
     - 04:44
     - 04:56
   * - 1.1 sign-off
     - 04:56
     - 05:38
   * - 1.2 sign-off
     - 05:38
     - 06:19
   * - speed report of 1.2 at 0.625 ns
     - 06:19
     - 06:19
   * - 1.3 sign-off
     - 06:19
     - 06:59
   * - speed report of 1.3 and recovery reports
     - 06:59
     - 07:00

The four sign-offs, one at a time, took 45, 41, 41 and 40 minutes (r19: 51, 43, 37 and 41).

Memory
------

``free`` was sampled every 10 s through the run, with nothing else running on the machine but
the surviving-mutant tests of run r22 in its first minute (RTL simulations of a few seconds).
Use peaked at 35.2 GB at 05:03, in the 1.1 sign-off; the 1.0 sign-off beside the 1.3 flow
reached 35.1 GB (04:08) and the 1.3 sign-off 35.0 GB (06:28).

Not checked
-----------

* ``signoff run --release`` was not run for 1.2, which has an open goal; the release bars of
  1.0 and 1.1 stand from r07 and r10 and were not run again.
* ``make survivors`` (run r22) and the rest of ``make ci`` are not part of ``make signoff``.
