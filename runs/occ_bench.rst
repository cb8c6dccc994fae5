OCC bench: both OCCs in RTL, netlist and delayed netlist
========================================================

The command was ``make -s occ_bench BUILD=<own folder>`` with ``OCC_NETLIST``,
``OCC_LAYOUT`` and ``OCC_SPEF`` set to the final netlist, layout and parasitics of the
main build (written at 17:48 UTC), on the working tree on top of ``b6efd0d``. It ran
34 simulations in 46 s on two threads and printed ``occ_bench: PASS``. The same rows
came out on the working tree on top of ``25b897a`` before the edge-matching bound of
the sdf view was narrowed from 0.7 to 0.25 ns.

Every capture request gave exactly four clk_out edges (two full-rate pulses) in every
view. Every switch between the clocks was measured in both directions, and no high or
low phase in the RTL and zero-delay views was shorter than the limit, the shorter half
period of the two clocks. Edges is the count per capture request, To scan and To func
count the switches, Sw. high and Sw. low are the shortest phases at a switch, and High
and Low the shortest of the run. Phases are in ns.

==== ==== ======= ====== ======== ===== ======= ======= ======== ======= ====== ====== ====== ======
OCC  View Test    Start  Requests Edges To scan To func Sw. high Sw. low High   Low    Limit  Errors
==== ==== ======= ====== ======== ===== ======= ======= ======== ======= ====== ====== ====== ======
core rtl  capture random 49       4     49      49      0.3556   2.8443  0.3556 0.3556 0.3556 0
core rtl  capture ones   62       4     62      62      0.3556   2.8795  0.3556 0.3556 0.3556 0
core rtl  powerup random 91       4     91      91      0.3556   2.8483  0.3556 0.3556 0.3556 0
core rtl  powerup ones   94       4     94      94      0.3556   2.8417  0.3556 0.3556 0.3556 0
core rtl  sweep   random 192      4     192     192     0.3556   2.6715  0.3556 0.3556 0.3556 0
core gate capture random 57       4     57      57      0.3556   2.7825  0.3556 0.3556 0.3556 0
core gate capture ones   53       4     53      53      0.3556   2.9226  0.3556 0.3556 0.3556 0
core gate powerup random 92       4     92      92      0.3556   2.7275  0.3556 0.3556 0.3556 0
core gate powerup ones   90       4     90      90      0.3556   3.0612  0.3556 0.3556 0.3556 0
core gate powerup zeros  92       4     92      92      0.3556   2.7676  0.3556 0.3556 0.3556 0
core gate sweep   random 192      4     192     192     0.3556   2.7376  0.3556 0.3556 0.3556 0
core sdf  capture random 47       4     47      47      0.3637   2.4766  0.3637 0.3475 0.3556 0
core sdf  capture ones   63       4     63      63      0.3637   2.2076  0.3637 0.3475 0.3556 0
core sdf  powerup random 85       4     85      85      0.3637   2.2673  0.3637 0.3475 0.3556 0
core sdf  powerup ones   99       4     99      99      0.3637   2.3394  0.3637 0.3475 0.3556 0
core sdf  powerup zeros  87       4     87      87      0.3637   2.2204  0.3637 0.3475 0.3556 0
core sdf  sweep   random 192      4     192     192     0.3637   2.2081  0.3637 0.3475 0.3556 0
rx   rtl  capture random 49       4     49      49      0.8000   5.6389  0.8000 0.8000 0.8000 0
rx   rtl  capture ones   62       4     62      62      0.8000   5.7781  0.8000 0.8000 0.8000 0
rx   rtl  powerup random 91       4     91      91      0.8000   5.7171  0.8000 0.8000 0.8000 0
rx   rtl  powerup ones   94       4     94      94      0.8000   5.5505  0.8000 0.8000 0.8000 0
rx   rtl  sweep   random 192      4     192     192     0.8000   5.6906  0.8000 0.8000 0.8000 0
rx   gate capture random 57       4     57      57      0.8000   5.4058  0.8000 0.8000 0.8000 0
rx   gate capture ones   53       4     53      53      0.8000   5.7763  0.8000 0.8000 0.8000 0
rx   gate powerup random 92       4     92      92      0.8000   5.7448  0.8000 0.8000 0.8000 0
rx   gate powerup ones   90       4     90      90      0.8000   5.7146  0.8000 0.8000 0.8000 0
rx   gate powerup zeros  92       4     92      92      0.8000   5.5700  0.8000 0.8000 0.8000 0
rx   gate sweep   random 192      4     192     192     0.8000   5.4791  0.8000 0.8000 0.8000 0
rx   sdf  capture random 47       4     47      47      0.8066   5.0486  0.8066 0.7934 0.8000 0
rx   sdf  capture ones   63       4     63      63      0.8066   5.0043  0.8066 0.7934 0.8000 0
rx   sdf  powerup random 85       4     85      85      0.8066   4.8382  0.8066 0.7934 0.8000 0
rx   sdf  powerup ones   99       4     99      99      0.8066   4.8681  0.8066 0.7934 0.8000 0
rx   sdf  powerup zeros  87       4     87      87      0.8066   5.0044  0.8066 0.7934 0.8000 0
rx   sdf  sweep   random 192      4     192     192     0.8066   5.0647  0.8066 0.7934 0.8000 0
==== ==== ======= ====== ======== ===== ======= ======= ======== ======= ====== ====== ====== ======

In the sdf view the shortest phases are 8.1 ps (core) and 6.6 ps (rx) short of the
half period. They occur in functional mode, where the clock buffers ahead of the OCC
stretch the high phase and shrink the low phase, and the bench allows 20 ps for that.
At the switches the shortest phases are 0.3637 ns (core) and 0.8066 ns (rx). The
longest delay from a source edge to clk_out was 0.1468 ns on core and 0.1957 ns on rx,
the latter on the scan_clk path through the delay line.

Faults
------

Each fault patch was applied to a copy of the working tree and run with the same
command in that copy. Both end in ``occ_bench: BENCH FAIL``. Sign-off's own fault
check (``signoff run signoff/usb4_decode.toml --only faults``) agreed::

  PASS  faults       2 of 2 items passed, 92 s
  occ_scan_enable_unqualified: the command exited with 2 and printed 'BENCH FAIL'
  occ_third_capture_pulse: the command exited with 2 and printed 'BENCH FAIL'

and its clean copy ended in ``occ_bench: PASS``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing rows
     - First error
   * - scan gate enable without scan_en
     - all 10 RTL rows, up to 2,209 errors a row
     - clk_out rose in entry to test mode without a func_clk edge
   * - third capture pulse
     - all 10 RTL rows, one error per capture request
     - capture request 1: 3 clk_out rises and 3 falls, expected 2 pulses

The netlist rows pass in both, because the netlist is built from the unpatched RTL.
For the delayed view, a copy of the core SDF with 5 ns on the scan_en input wire fails
the capture case at once::

  ERROR at 179.0099 ns: shift: 7/7 clk_out rises/falls for 8/8 scan_clk rises/falls
  ERROR at 183.6307 ns: clk_out rose in capture without a func_clk edge

Delayed runs and the control timing
-----------------------------------

The first delayed run changed the controls anywhere from 0.5 to 4.5 ns after the
scan_clk fall, as the RTL view does, and the core OCC lost capture bursts in five of
its six cases::

  ERROR at 6657.6542 ns: capture request 35: 1 clk_out rises and 1 falls, expected 2 pulses
  ERROR at 6947.9517 ns: shift: 6/6 clk_out rises/falls for 7/7 scan_clk rises/falls

In the trace of request 35, scan_en fell 0.537 ns before the scan_clk rise, the scan
gate still passed that pulse, and no functional pulse followed before scan_en rose.
The shift constraints time scan_en with at most 1 ns of input delay after the scan_clk
fall, so the delayed runs were changed to move the controls 0.1 to 0.9 ns after the fall.
The testbench was also changed in the same round to file delayed edges by the time of
their source edge and to judge a window only after the delay has passed, which removed
errors that were its own.

The trace lists every clk_out edge, so the missing burst was made by the simulated
cells and not by the filing of edges. The main build was rewritten at 17:47 while
that run read it, so the run may have joined a netlist and an SDF of two different
layouts. On the final layout used above the wide window (0.5 to 4.5 ns) passes all 12
delayed runs, with the 0.25 ns matching bound. The cause is not settled.

.. list-table::
   :header-rows: 1

   * - Delayed runs
     - Control window after the scan_clk fall
     - Result
   * - first run, earlier layout
     - 0.5 to 4.5 ns
     - core: 5 of 6 fail (2 to 13 errors), rx: 1 of 6 fail (testbench check)
   * - this record
     - 0.1 to 0.9 ns
     - 12 of 12 pass
   * - extra run, same layout
     - 0.5 to 4.5 ns
     - 12 of 12 pass

Not checked
-----------

* The netlist views stop at the OR cell output and leave out the clock tree behind it.
* No timing checks run in the sdf view, so synchronizer metastability is not modelled,
  and the SDF leaves the asynchronous set and reset arcs of the flops at zero.
* Delays are those of the slow corner only.
* The interface specification lets the controls change anywhere in the scan_clk low
  phase, while the layout is timed for 1 ns after the fall.

Fast-corner view on the 1.0 layout of run r07, rebuilt
------------------------------------------------------

A glitch at a clock switch shows first at the fast corner, so the bench gained a fourth
view, sdf_fast. It writes a second SDF of the same routed layout and parasitics with the
FF Liberty (the slow list with ``_SS_nldm_`` replaced by ``_FF_nldm_``, the macros
unchanged), cuts it for each OCC as the slow one, and runs the six cases of the sdf
view with the minimum of each delay. The command was::

  make -s occ_bench BUILD=<own folder> OCC_NETLIST=$R/6_final.v OCC_LAYOUT=$R/6_final.odb \
    OCC_SPEF=$R/6_final.spef

with ``R=/var/cache/usb4_decode/clean_build/usb4_decode/results/asap7/usb4_decode/base``,
the 1.0 layout of run r07, rebuilt, in a clone of ``40714e8`` with the bench change. It
wrote both SDFs and ran 46 simulations in 71 s on two threads and printed
``occ_bench: PASS``. The rtl, gate and sdf rows are those of the first run above.

==== ======== ======= ====== ======== ===== ======= ======= ======== ======= ====== ====== ====== ======
OCC  View     Test    Start  Requests Edges To scan To func Sw. high Sw. low High   Low    Limit  Errors
==== ======== ======= ====== ======== ===== ======= ======= ======== ======= ====== ====== ====== ======
core rtl      capture random 49       4     49      49      0.3556   2.8443  0.3556 0.3556 0.3556 0
core rtl      capture ones   62       4     62      62      0.3556   2.8795  0.3556 0.3556 0.3556 0
core rtl      powerup random 91       4     91      91      0.3556   2.8483  0.3556 0.3556 0.3556 0
core rtl      powerup ones   94       4     94      94      0.3556   2.8417  0.3556 0.3556 0.3556 0
core rtl      sweep   random 192      4     192     192     0.3556   2.6715  0.3556 0.3556 0.3556 0
core gate     capture random 57       4     57      57      0.3556   2.7825  0.3556 0.3556 0.3556 0
core gate     capture ones   53       4     53      53      0.3556   2.9226  0.3556 0.3556 0.3556 0
core gate     powerup random 92       4     92      92      0.3556   2.7275  0.3556 0.3556 0.3556 0
core gate     powerup ones   90       4     90      90      0.3556   3.0612  0.3556 0.3556 0.3556 0
core gate     powerup zeros  92       4     92      92      0.3556   2.7676  0.3556 0.3556 0.3556 0
core gate     sweep   random 192      4     192     192     0.3556   2.7376  0.3556 0.3556 0.3556 0
core sdf      capture random 47       4     47      47      0.3637   2.4766  0.3637 0.3475 0.3556 0
core sdf      capture ones   63       4     63      63      0.3637   2.2076  0.3637 0.3475 0.3556 0
core sdf      powerup random 85       4     85      85      0.3637   2.2673  0.3637 0.3475 0.3556 0
core sdf      powerup ones   99       4     99      99      0.3637   2.3394  0.3637 0.3475 0.3556 0
core sdf      powerup zeros  87       4     87      87      0.3637   2.2204  0.3637 0.3475 0.3556 0
core sdf      sweep   random 192      4     192     192     0.3637   2.2081  0.3637 0.3475 0.3556 0
core sdf_fast capture random 45       4     45      45      0.3588   2.2094  0.3588 0.3524 0.3556 0
core sdf_fast capture ones   62       4     62      62      0.3588   2.2729  0.3588 0.3524 0.3556 0
core sdf_fast powerup random 89       4     89      89      0.3588   2.2402  0.3588 0.3524 0.3556 0
core sdf_fast powerup ones   93       4     93      93      0.3588   2.4176  0.3588 0.3524 0.3556 0
core sdf_fast powerup zeros  96       4     96      96      0.3588   2.3184  0.3588 0.3524 0.3556 0
core sdf_fast sweep   random 192      4     192     192     0.3588   2.2375  0.3588 0.3524 0.3556 0
rx   rtl      capture random 49       4     49      49      0.8000   5.6389  0.8000 0.8000 0.8000 0
rx   rtl      capture ones   62       4     62      62      0.8000   5.7781  0.8000 0.8000 0.8000 0
rx   rtl      powerup random 91       4     91      91      0.8000   5.7171  0.8000 0.8000 0.8000 0
rx   rtl      powerup ones   94       4     94      94      0.8000   5.5505  0.8000 0.8000 0.8000 0
rx   rtl      sweep   random 192      4     192     192     0.8000   5.6906  0.8000 0.8000 0.8000 0
rx   gate     capture random 57       4     57      57      0.8000   5.4058  0.8000 0.8000 0.8000 0
rx   gate     capture ones   53       4     53      53      0.8000   5.7763  0.8000 0.8000 0.8000 0
rx   gate     powerup random 92       4     92      92      0.8000   5.7448  0.8000 0.8000 0.8000 0
rx   gate     powerup ones   90       4     90      90      0.8000   5.7146  0.8000 0.8000 0.8000 0
rx   gate     powerup zeros  92       4     92      92      0.8000   5.5700  0.8000 0.8000 0.8000 0
rx   gate     sweep   random 192      4     192     192     0.8000   5.4791  0.8000 0.8000 0.8000 0
rx   sdf      capture random 47       4     47      47      0.8066   5.0486  0.8066 0.7934 0.8000 0
rx   sdf      capture ones   63       4     63      63      0.8066   5.0043  0.8066 0.7934 0.8000 0
rx   sdf      powerup random 85       4     85      85      0.8066   4.8382  0.8066 0.7934 0.8000 0
rx   sdf      powerup ones   99       4     99      99      0.8066   4.8681  0.8066 0.7934 0.8000 0
rx   sdf      powerup zeros  87       4     87      87      0.8066   5.0044  0.8066 0.7934 0.8000 0
rx   sdf      sweep   random 192      4     192     192     0.8066   5.0647  0.8066 0.7934 0.8000 0
rx   sdf_fast capture random 45       4     45      45      0.8013   5.2214  0.8013 0.7987 0.8000 0
rx   sdf_fast capture ones   62       4     62      62      0.8013   5.0143  0.8013 0.7987 0.8000 0
rx   sdf_fast powerup random 89       4     89      89      0.8013   4.9849  0.8013 0.7987 0.8000 0
rx   sdf_fast powerup ones   93       4     93      93      0.8013   4.8244  0.8013 0.7987 0.8000 0
rx   sdf_fast powerup zeros  96       4     96      96      0.8013   5.0893  0.8013 0.7987 0.8000 0
rx   sdf_fast sweep   random 192      4     192     192     0.8013   5.1650  0.8013 0.7987 0.8000 0
==== ======== ======= ====== ======== ===== ======= ======= ======== ======= ====== ====== ====== ======

The FF delays are shorter and the duty cycle suffers less, so the two bounds of the
delayed runs were set again from the FF runs, with the margins of the slow view:

.. list-table::
   :header-rows: 1

   * - Setting
     - sdf (SS, maximum)
     - sdf_fast (FF, minimum)
   * - longest source edge to clk_out (rx scan_clk)
     - 0.1957 ns
     - 0.1244 ns (0.1327 ns with the FF maximum)
   * - edge matching bound (``+delay_ns``)
     - 0.25 ns
     - 0.16 ns
   * - shortest phase against the half period (core)
     - 8.1 ps short
     - 3.2 ps short
   * - width and spacing tolerance (``+edge_tolerance_ns``)
     - 20 ps
     - 10 ps
   * - control window after the scan_clk fall
     - 0.1 to 0.9 ns
     - 0.1 to 0.9 ns

The control window stays, because the scan_en input delay of the shift constraints
(0 to 1 ns after the scan_clk fall) is the tester's and the same at every corner.
At FF the shortest phase at a switch is 0.3588 ns on core and 0.8013 ns on rx, and the
shortest of all (0.3524 and 0.7987 ns) is again a functional low phase. Each bound was
seen to fail on a bad value in one run: a matching bound of 0.11 ns left the rx shift
edges unmatched, and a tolerance of 2 ps failed the core low phase::

  ERROR at 102.5526 ns: clk_out rose with no func_clk or scan_clk edge before it
  ERROR at 7.5432 ns: clk_out low phase of 0.3524 ns, shorter than 0.3556 ns

With the FF Liberty list pointed at a missing file, the fast SDF was not written and all
12 sdf_fast runs ended in ``cannot run, missing .../core_fast.sdf`` (or rx) and
``occ_bench: BENCH FAIL``.

Faults
~~~~~~

Each fault patch was applied to its own copy of that clone and run with the same
command. Both ended in ``occ_bench: BENCH FAIL`` with exit code 2, caught by the RTL
view alone. The gate, sdf and sdf_fast rows pass, because the netlist comes from the
unpatched RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing rows
     - Passing rows
   * - scan gate enable without scan_en
     - all 10 rtl rows
     - 36 gate, sdf and sdf_fast rows
   * - third capture pulse
     - all 10 rtl rows
     - 36 gate, sdf and sdf_fast rows

To see the fast view catch the same faults, each was also made by hand in a copy of
the core netlist cut, and the six sdf_fast cases were run on it with the FF SDF and
the bench's settings. For the first, the scan_en input of the scan gate enable (AND3
``_26_``) was tied high. For the second, a flop after ``capture_second`` was added and
ORed into the ``func_enable`` input. All six runs failed in each::

  ERROR at 81.2543 ns: clk_out rose in entry to test mode without a func_clk edge
  ERROR at 166.8004 ns: capture request 1: 3 clk_out rises and 3 falls, expected 2 pulses

with 537 to 2,633 errors a run for the first and one a capture request for the second.
The added cells have no SDF entry and run in zero delay.

Not checked
~~~~~~~~~~~

* The patched RTL was not synthesized or laid out, so the planted faults themselves
  never reach the netlist views. The hand-made netlist faults are not part of
  ``make occ_bench``.
* Both SDFs come from the one SPEF, so the wire resistance and capacitance are those
  of the extraction at every corner.
* The check that clk_out is low at a shift or capture change is skipped wherever the
  bench has delays, in sdf and sdf_fast alike.
* Timing checks stay off and the asynchronous set and reset arcs stay at zero, as in
  the slow view.

ECO layout of release 1.1
-------------------------

``make eco_occ_bench`` ran the same 46 cases on the OCC cells of the release 1.1 ECO
layout (working build of commit ``9542b3d``, see r08_functional_eco.rst), with SS and FF
delays from its own SPEF. The ECO does not touch either OCC, and every row came out as
on the 1.0 layout: two pulses in every capture request, shortest phase at a switch
0.3637 ns core and 0.8066 ns rx with SS delays, 0.3588 ns core and 0.8013 ns rx with FF
delays, no errors. ``occ_bench: PASS``. The same target runs in ``make signoff``.
In r10 (``make signoff`` in a clean clone of commit ``2367d1d``, on the ECO layout with
held wires) ``occ_bench: PASS`` for both 1.0 and 1.1. The 46 rows of the two layouts
have the same request, edge and switch counts, the same shortest high phases at a
switch and the same High, Low and Error columns; the shortest low phase at a switch
differs by up to 0.08 ns (core, SS view, capture random: 2.4766 ns on 1.0, 2.4007 ns
on 1.1) and elsewhere by 0.3 ps at most, far above the limit in every row.
