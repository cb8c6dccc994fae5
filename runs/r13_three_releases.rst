r13: all three releases from one clean make signoff
===================================================

r13 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``626b89b`` with
an empty build folder, started at 12:18:53 UTC on 25 December 2026 with 8 threads a tool.
The make built, checked and signed off release 1.0, then the 1.1 ECO on it, while the
flow, views and checks of release 1.2 ran in a make of their own beside them (from 12:19
to about 12:55); then it signed off 1.2 and wrote the recovery reports. It ended at 15:35:41 UTC (3 hours 17 minutes).

Verdicts
--------

::

   SIGNOFF PASS usb4_decode: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS usb4_decode_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN usb4_decode_1.2 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

* The 1.0 final DEF of r13 is byte-equal to that of r10, and the 1.2 final DEF is
  byte-equal to that of r12d in the working build. The rows of 1.0 and 1.1 in
  ``runs/signoff.csv`` were written again with the same values.
* Project checks, all three releases: views read-back, clock insertion and skew in every
  mode and corner, SLVT share, scan flush, exception read-back, OCC bench at SS and FF,
  equivalence (1.1 and 1.2) and the four-state check from five two-state starts passed.
  From unknown flops the four-state check fails on the final netlists of 1.0 and 1.1, the
  listed misses, and passes on that of 1.2.
* Hold cells of 1.2: ``hold_buffers 1018, at most 2600: pass`` and ``receive_hold_buffers
  557, at most 300: OPEN, listed in signoff/pending``.

Memory
------

``free`` was sampled every 10 s through the run. The machine's use peaked at 38.3 GB at
12:34, while the r12d sign-off of the working build was in its power phase beside the two
flows and their checks of r13. After 12:55 the machine ran r13 alone. A sign-off run alone peaked at 34.6 GB (r12d,
11:45), and a
layout run at about 9 GB (global route).

Not checked
-----------

* ``signoff run --release`` was not run for 1.2, since its cell-area goal is open.
* The release bars of 1.0 and 1.1 stand from r07 and r10 and were not run again.
