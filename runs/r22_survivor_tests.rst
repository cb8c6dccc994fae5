r22: tests for the mutants that survive sign-off's mutant runs
===============================================================

Sign-off's mutant check passes on every release (26 or 27 of 30 drawn, 20 of 20 in control
logic), but four drawn mutants survive it: three in 1.0 and 1.1, a fourth since the register
files' read clock gates of 1.2. The configurations give each one's reason. Run r22 gives each a
test that catches it, outside the mutant runs, and does not change the design or the draw.

What ran
--------

Run r22 is ``make survivors`` (``tools/survivor_tests.py``, ``tests/survivors/``, ``tests/units/``)
at commit ``ddc5057`` in the working build, on 26 December 2026, while run r21 ran in another
clone. For each release it copies the release's sources as sign-off reads them (``rtl/``,
``model/`` and ``tb/`` of the checkout for 1.0; the patched copies under ``build/usb4_decode/``
for 1.1, 1.2 and 1.3), plants one mutant by a patch, and runs the case's test with the
simulator, once on the release's own sources and once on the patched copy. A case passes only
when the test passes on the release and fails on the mutant. The output as written is
``runs/r22_survivors.txt``; all four make targets took under three seconds each.

The script fails on a case that is not caught, and on a run that cannot be decided (missing
file, patch that does not apply, simulator error or time-out, no verdict line). It was seen to
fail twice on a scratch copy of the case list: with a patch that does not exist (exit 1 before
any run) and with a comment-only patch in place of the reset-bypass mutant (that case printed
``PASS PASS MISS`` and the script exited 1).

The mutants and their tests
---------------------------

Each patch writes the mutant that sign-off reported (``mutants.csv`` of the 1.3 sign-off) as RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Mutant
     - Why the mutant runs miss it
     - Test that catches it
   * - ``result_from_op_config_lost``
     - ``do_config_q`` stuck at 0 in the condition of ``result_from_op_q`` (path context)
     - a path configuration must wait two cycles in the header queue, which needs words in
       adjacent core cycles; only late synchronizer resolution delivers them, and the mutant
       runs do not bind the late-resolution model
     - the late-resolution run ``+test=context_order`` of the release's configuration (stamps of
       path configurations wrong)
   * - ``regfile_read_clock_inverted``
     - the read clock of ``u_dn_fifo.u_ram_hi`` inverted at its clock gate's ``CLK`` pin (1.2 and
       1.3); the patch passes a parameter down to that one instance
     - a read half a cycle early shows only when two reads come in adjacent core cycles
     - the late-resolution run ``+test=workload`` (words wrong); the main bench's ``workload``
       and ``context_order`` runs pass with the mutant, as sign-off found
   * - ``reset_bypass_functional_stuck``
     - the functional side of the reset synchronizer's test bypass stuck at 1 (sign-off drew it
       in ``u_rx_reset``; the patch changes the module)
     - it differs only in test mode, where the domain reset lags the port by two edges; the RTL
       has no scan chains to see that
     - unit bench ``tests/units/reset_sync_tb.sv``: in functional mode the reset asserts with the
       port and releases at the second edge; in test mode it follows the port both ways with no
       clock edge (interface specification, Test modes)
   * - ``bank_select_loads_in_reset``
     - the bank selects of the path context load ``bank_hit`` in reset as well
     - a bank word reaches the result register and entry 0 for one cycle inside the reset and is
       written over long before the 8-cycle minimum reset ends, so nothing shows at the block's
       ports
     - unit bench ``tests/units/path_context_reset_tb.sv``: packets on four entries, then 24
       resets of 8 cycles at every phase of the operation pattern (12 of them landed while a bank
       read was taken); from the second reset edge to the end of the clear the unit's access
       answer, which is its result register, must read zero

Results
-------

::

   release 1.0: 3 of 3 mutants caught
   release 1.1: 3 of 3 mutants caught
   release 1.2: 4 of 4 mutants caught
   release 1.3: 4 of 4 mutants caught

Every release run passed on the release's sources. The rows with the first error of each
mutant run are in ``runs/r22_survivors.txt``.

Limits of these tests
---------------------

* The path-context bench reads the unit's access-answer port in cycles where the block never
  uses it (inside a reset and the clear). It checks what the unit's description states (nothing
  is selected into the result register during the clear); at the block's ports the mutant stays
  invisible within the specification's reset.
* The reset-synchronizer bench tests the module alone. That the receive and core domains use it
  with the bypass wired to ``test_mode`` is what the scan flush and the sign-off's test modes
  judge on the netlist, not this bench.
* Sign-off's own mutant figures are unchanged: the mutant runs still report these four as
  survivors, since they run neither the late-resolution binds nor these unit benches.
* ``make survivors`` runs in ``make ci``, not in ``make signoff``.
