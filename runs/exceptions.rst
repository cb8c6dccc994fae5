Exception read-back on the r06 layout
=====================================

Every timing exception of func, shift and capture was read again against the r06
layout (commit ``57f90ae``), to show that none of them hides a path that matters,
in particular the ``scan_out`` false path of func and capture and the 10 ns bound on
``scan_in``. The integration notes (section Timing exceptions) give the table of all
exceptions with these results.

``scripts/exception_paths.tcl`` reads the final netlist and the flow's SPEF at one
corner, then the mode's SDC, so that the port budgets find the real clock arrivals.
For each exception it lists the endpoints that the exception governs, with bit and
unit indices folded into classes, and the worst path. For the scan ports, the hold
cuts inside one clock, the scan gate enables and the shift-mode reset values, it takes
the exception off (``unset_path_exceptions``, ``unset_case_analysis``), times the
same paths again and puts it back. It fails when a ``scan_out`` path starts anywhere
but the last flop that the chain report names, or when a scan gate enable is not 0
from the port values alone. One session a mode, 5 to 10 minutes and 1.5 GB each::

  R=build/usb4_decode/results/asap7/usb4_decode/base
  CHECK_MODE=capture CHECK_CORNER=slow CHECK_NETLIST=$R/6_final.v CHECK_SPEF=$R/6_final.spef \
    CHECK_CHAINS=build/usb4_decode/reports/asap7/usb4_decode/base/scan_chains.txt \
    sta -no_init -threads 1 -exit scripts/exception_paths.tcl

The script ran func, shift and capture at SS and capture at FF. Lines from the capture run at
SS::

  exception_paths: scan_out, as constrained: 0 endpoints, worst slack none ps
  exception_paths: scan_out, false path taken out: 16 endpoints, worst slack -2500.6 ps
      worst u_dn_context.g_bank[0].u_bank.read_data_q[134]$_DFF_P_/QN to scan_out[13]
  exception_paths: scan_out startpoints against the chain report: 16 chains, 0 differ
  exception_paths: scan_in, as constrained: 16 endpoints, worst slack 6705.8 ps
      worst scan_in[14] to u_dn_context.g_bank[0].u_bank.read_data_q[131]$_DFF_P_/SI
  exception_paths: scan_in, hold cut taken out: 16 endpoints, worst slack 820.4 ps
  exception_paths: scan_in, bound taken out: 16 endpoints, worst slack -2583.0 ps
  exception_paths: rx_clk to core_clk, bounded setup: 12 endpoints, worst slack 487.7 ps
      to       5  u_up_fifo.u_reader.u_write_gray_sync.stage1_q[*]$_DFF_P_/D
  exception_paths: resets, bounded setup: 10839 endpoints, worst slack 106.6 ps
  exception_paths: resets, hold cut taken out: 10837 endpoints, worst slack -273.9 ps
      worst core_rst_n to u_core_reset.stage1_q$_DFF_PN1_/SETN
  exception_paths: u_core_occ.u_scan_gate.u_cell/ENA without its case analysis: 0
  exception_paths: done (capture, slow)

Results
-------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode (SS)
     - As constrained
     - Taken out
   * - False path to ``scan_out``
     - func, capture
     - no path timed
     - 16 paths, each from the last flop of its chain, -2,500.6 under the 711.2 ps
       crossing bound
   * - 10 ns bound from ``scan_in``
     - func, capture
     - 16 paths to the first flops' ``SI`` pins, +6,705.8
     - the same 16, -2,583.0 under the crossing bound
   * - Hold cut ``scan_clk`` to the functional clocks
     - func, capture
     - not timed
     - ``scan_in`` to ``SI``: +820.4
   * - Hold cut from ``sb_dn``, ``sb_up``
     - func, capture
     - not timed
     - 2 first synchronizer stages, -232.1
   * - Hold cut from the resets
     - func
     - not timed
     - 25 set and clear pins of the reset synchronizers and OCC registers, -273.9 at
       ``u_core_reset.stage1_q``
   * - Hold cut from the resets
     - capture
     - not timed
     - 10,837 endpoints, nearly all data pins through the test bypass, worst -273.9 at
       ``u_core_reset.stage1_q``
   * - Case 1 on both resets
     - shift
     - no path
     - 10,836 register data pins, +106.6; ``cfg_ready``, -2,530.4 under the 711.2 ps
       bound less the 3 ns tester budget
   * - Case 0 on the ``u_scan_gate`` enables
     - func, capture
     - 0
     - still 0 from ``test_mode`` or ``scan_en``
   * - Hold cut from ``scan_en`` to the functional clocks
     - shift
     - not timed
     - still not timed, since the ``scan_clk`` hold cut covers the same two paths

The bounded exceptions reach only what their reasons name. ``rx_clk`` to
``core_clk`` ends only at the 10 ``write_gray`` and 2 ``write_request`` synchronizer
first stages (+487.7), and the way back only at the two ``read_request`` first stages
(+536.1). Between ``scan_clk`` and the functional clocks the only registers are the
first stages of the OCC handshake synchronizers (+399.7 or more), besides the
``scan_in`` and reset paths that take their own bounds. In shift, ``scan_en`` reaches
the functional clocks only at each OCC's ``u_scan_en_sync`` first stage (+399.7). The
sideband bound ends at the two ``u_wire_sync`` first stages (+565.4).

The ``scan_out`` false path and the ``scan_in`` bound remove exactly the paths that
their comments describe, and each would fail its mode by over 2.4 ns without it,
because the crossing bound of one core period would then apply to a tester port.

Three hold cuts lie inside one clock, because the asynchronous inputs take their
sampling clock's input delay. The sideband cut hides -232.1 ps at the synchronizer
first stages, which only moves the sample point by a cycle. The reset cut hides
removal misses in func (worst -273.9 ps at the first stage of the core reset
synchronizer, which the second stage resolves) at registers whose data input holds
their reset value at release, and in capture also the hold checks of 10,837 data pins
that the test bypass feeds. The capture part is safe only while the tester holds the
resets static around the capture pulses. Neither the interface specification nor a
bench assertion states that rule, so it stays open. The proposal is to state it in the
specification (Test modes) and to have the bench fail on a reset edge between a fall
of ``scan_en`` and the second capture pulse.

At FF in capture the same cuts hide less, because the clock arrives earlier: -165.4
ps at the sideband first stages and -183.7 ps for the resets. The ``scan_out`` and
``scan_in`` results keep their shape (-2,408.4 and -2,468.6 ps when taken out, 0 of
16 chains differ).

The shift-mode hold cut from ``scan_en`` duplicates the ``scan_clk`` hold cut of the
asynchronous constraints. It is harmless, and can be dropped when the constraints are
next touched.

The read-back fails as it should on a chain report in which the last flops of
``scan_out[0]`` and ``scan_out[1]`` are swapped (func at SS, exit 1)::

  exception_paths: scan_out startpoints against the chain report: 16 chains, 2 differ
  exception_paths: FAIL: scan_out[0] starts at u_dn_bond.u_lane0_fifo.entries[4][30]$_DFF_P_,
    not at u_dn_context.g_bank[1].u_bank.read_data_q[146]$_DFF_P_ (func, slow)

Not run: func and shift at FF, TT, and sign-off's own extraction (the read-back used
the flow's SPEF). The hold cuts between ``core_clk`` and ``rx_clk`` were not taken
out, since those clocks are asynchronous and only the synchronizer structure matters
there.
