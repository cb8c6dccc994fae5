r19: all four releases from one clean make signoff
==================================================

Run r19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``67a2def`` with
an empty build folder, started at 21:47:07 UTC on 25 December 2026 with 8 threads a tool. The
make built, checked and signed off release 1.0, then the 1.1 ECO on it, while the flows, views
and checks of releases 1.2 and 1.3 ran in a make of their own beside them (1.2 done at 22:07,
1.3 at 22:38); then it signed off 1.2, timed the 1.2 layout at 0.625 ns, signed off 1.3, timed
it, and wrote the recovery reports. It ended at 01:13:29 UTC on 26 December (3 hours 26 minutes), exit 0.

Release 1.3 in this run is the one of runs r16 and r17, before the falling-edge write pointer of
run r20: commit ``67a2def`` predates it. For 1.0, 1.1 and 1.2 no input changed after
``67a2def`` (the later commits change release 1.3, documents, the pending row of 1.3 and a probe
target), so their results stand for the final commit.

Verdicts
--------

::

   SIGNOFF PASS usb4_decode: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS usb4_decode_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN usb4_decode_1.2 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
   SIGNOFF OPEN usb4_decode_1.3 (not signed off): 29 passed; open: coverage; not applicable: frozen, antenna, levels, record

* Final DEFs: those of 1.0, 1.1 and 1.2 are byte-equal to r13's, and that of 1.3 to r17's
  (``cmp`` against copies of the earlier runs' final DEFs).
* Recorded rows: ``runs/signoff.csv`` in the clone was unchanged by the run (``git diff``
  empty), so every row of the four configurations was written again with the values that r13
  (1.0 to 1.2) and r16/r17 (1.3) recorded.
* Open items were only the listed ones: the cell-area goal of 1.2 and the coverage of 1.3 (the
  late-resolution runs, which run r18 explained and run r20 closed).
* Project checks, all four releases: views read-back, clock insertion and skew in every mode
  and corner, SLVT share, scan flush, exception read-back, OCC bench at SS and FF (1.3 with its
  two listed misses), equivalence (1.1, 1.2 and 1.3) and the four-state check from five
  two-state starts passed. From unknown flops the four-state check fails on the final netlists of
  1.0 and 1.1, the listed misses, and passes on those of 1.2 and 1.3.
* Hold cells: 1.2 ``hold_buffers 1018`` (pass) and ``receive_hold_buffers 557`` (open, listed);
  1.3 ``hold_buffers 725`` and ``receive_hold_buffers 0`` (both pass).

Time
----

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - 1.0 flow, views and checks; 1.2 and 1.3 flows and checks beside them
     - 21:47
     - 22:38 (1.3 checks done)
   * - 1.0 sign-off (started when the 1.0 checks were done)
     - 22:05
     - 22:56
   * - 1.1 ECO, views and checks
     - 22:56
     - 23:10
   * - 1.1 sign-off
     - 23:10
     - 23:53
   * - 1.2 sign-off
     - 23:53
     - 00:30
   * - speed report of 1.2 at 0.625 ns
     - 00:30
     - 00:31
   * - 1.3 sign-off
     - 00:31
     - 01:12
   * - speed report of 1.3 and recovery reports
     - 01:12
     - 01:13

Memory
------

``free`` was sampled every 10 s through the run. The run's own use peaked at 35.2 GB at 22:16,
while the 1.0 sign-off ran beside the two background flows and their checks; the 1.2 sign-off
alone peaked at 34.4 GB (00:38). The machine peaked at 36.2 GB at 23:18, when a layout of
release 1.3 in the working build (run r20) ran beside the 1.1 ECO's checks of r19.

Not checked
-----------

* ``signoff run --release`` was not run: 1.2 has an open goal, and the release bars of 1.0 and
  1.1 stand from r07 and r10.
* Release 1.3 as it is now (run r20) has not run in a clean ``make signoff``.
