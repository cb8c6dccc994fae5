r04: second layout and sign-off
===============================

The flow ran from a clean checkout of commit ``3174776`` (``make final gds views``, 4
threads for the flow, 8 for the views), and the whole sign-off ran on it in 52
minutes (``signoff run ... --out build/signoff/full2``). The bench files were those
of the working tree at the time, whose closing comment the simulator read as a
pragma, so every check that builds the bench ended in an error in that run. Power
and IR drop were then run alone (``--only power,ir``) with a bench that builds.

Sign-off passed 19 checks, against 16 in r03: crossings, equiv and rtl now pass with
the reset bypass cell, the crossing entries and the scan insertion entry; drc passes
with two rows of cuts in the macro via stacks (no M6.W.2 marker left); sdc passes
with the tester budgets counted from the mean scan_clk arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - synthesized cells
     - 76,693
     - 76,628
   * - setup slack, worst mode and corner
     - +29.5 ps
     - +23.6 ps
   * - hold slack, worst
     - -1.4 ps (shift, FF)
     - -8.4 ps (shift, FF), 2 endpoints
   * - ports without a buffer
     - 14
     - 19
   * - DRC rules beyond a stock block's
     - 1 (311 markers)
     - 0
   * - power at TT, workload
     - not run
     - 247.9 mW
   * - static IR drop, VDD / VSS
     - not run
     - 3.09% / 3.07%

The remaining layout failures were the shift-mode hold on the FIFO handshake flags
and the unbuffered scan and test ports, both fixed in the next commit (``467e5d4``)
by a routed ECO stage and port buffers after stitching. That layout passed
``--only slack,electrical`` in a scratch build (hold +9.7 ps in every mode, setup
+42.1 ps, 19 of 19 electrical items). No whole sign-off has run on it yet.

The IR drop misses 3% by 0.09 points, at the upstream crossing FIFO register file
(x 28, y 114 um), where the west strip's macros are fed only by the M8 straps over
them and the M9 mesh, and the rx logic around them draws the densest current of
the die. It stays open in ``signoff/pending``. The next step is a denser M9 pitch
over the west strip, judged with ``--only power,ir``.
