r15: layouts of the 1.6 GHz grade (release 1.3)
================================================

Release 1.3 is built as the flow variant ``grade_1600`` from synthesis on, beside 1.0, 1.1
and 1.2 (``release_1.3/``, ``signoff/usb4_decode_1.3.toml``). The layouts r15a to r15f
ran in the working build on 25 December 2026, each from synthesis or from the stage that
its change touched, in 6 to 12 minutes with 8 threads. Setup is at SS, hold at FF, both
in ps and as the flow's last stage (the ECO round on the routed layout, extracted wires,
all three modes) reported them; sign-off's figures for r15f are in
``runs/r16_grade_1600_signoff.rst``. The report that set the plan is run r14
(``runs/r14_speed_report.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Setup after the tree / at global route / after the ECO round
     - Hold after the ECO round
     - What it showed
   * - r15a
     - 1.3 constraints (core_clk 625 ps; synthesis, placement and repair at that
       period), output registers moved to their pins, hold margins 6 ps
     - +2.0 / -41.8 / -36.3 (capture -21.9)
     - +6.0
     - Repair closed the triggers' and sideband counters, the context loop, the time
       base and the outputs with Vt swaps and sizing (2,455 Vt swaps at the tree).
       Only three ends missed after routing: ``cfg_data[30]`` to ``u_cfg.ready_q``
       (-36.3), ``state[1]`` (-32.7) and ``access_start`` (-16.6), nine logic levels.
   * - (skid buffer, not laid out)
     - The configuration inputs registered at the port with a two-entry skid buffer
       (the issue's first example), tried on the RTL of the 1.3 copy
     - not laid out
     - not laid out
     - The locked bench failed three runs: a context read answered 17 cycles after its
       command against 16, a time load took effect a cycle late (time_load), and a
       response went missing in context_clear. The buffer moves every command a cycle
       later, which the specification's cycle counts do not allow; dropped.
   * - r15b
     - Synthesis alone sees the configuration inputs 100 ps later (input delay 420 ps)
     - stopped at global placement
     - not reached
     - Synthesis still timed the inputs 180 ps early (its estimate started them at
       240 ps) and left the nine-level decode; the run was stopped.
   * - r15c
     - Synthesis alone sees the configuration inputs at 560 ps
       (``release_1.3/constraints/synthesis.sdc``)
     - - / +3.0 / +8.6
     - +6.3
     - Synthesis made the decode six SLVT levels (135 ps after the input buffer) and
       every end met after routing.
   * - r15d
     - Receive lanes first taken at the falling edge of rx_clk (RTL), falling-edge flops
       put first in their scan chain
     - - / - / +3.6
     - +5.4
     - No hold cell on a receive input (557 in 1.2). The ECO round's shift-mode balance
       read the receive tree 326 ps late from the falling-edge arrivals and moved 11
       buffers (about 320 ps) into a scan clock branch; fixed in ``flow/clock_balance.tcl``
       (the final DEFs of 1.0 and 1.2 were built again with the fix and are byte-equal to
       r13's).
   * - r15e
     - The balance fix
     - - / - / +13.8
     - +6.2
     - Scan flush failed on the chain that held the 132 falling-edge flops (227 of 471
       bits): its head took scan_in at the falling edge, where the flush bench drives it.
   * - r15f
     - Falling-edge flops left out of the chains (``release_1.3/flow/scan_swap.tcl``);
       the chain-order hook of r15d and r15e dropped
     - - / - / +11.1
     - +6.0
     - Scan flush passes on all 16 chains (1,070 to 1,478 flops);
       the layout that is signed off (r16).

Fixes and the report lines that called for them
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Report line (r14, 1.2 layout at 0.625 ns)
     - Gain (r15f against r14)
   * - Synthesis, placement and repair with core_clk at 625 ps (1.3 constraints), Vt
       chosen by repair
     - counters of the triggers -33.6 (14 of 15 cells LVT), sideband dividers -24.3 (16
       of 17 LVT), context loop -29.6, time base -0.5; SLVT 5.8% against 32%
     - every core_clk reg2reg end met; SLVT 9.4%
   * - Registers that drive outputs moved beside their pins after global placement, the
       repeater chains between them taken out, one inverter kept for the polarity
       (``release_1.3/flow/place_ports.tcl``; 307 to 308 registers)
     - outputs -38.7, each register one to five repeaters (about 200 ps) from its pin
     - outputs met (sign-off figures in r16)
   * - Synthesis-only input delay of 560 ps on the configuration inputs
     - configuration inputs -51.2 (r14) and -36.3 after the first 1.3 layout (r15a),
       nine levels where synthesis had timed the inputs from 140 ps
     - configuration inputs met, +8.6 overall in r15c
   * - Receive lanes taken at the falling edge of rx_clk first, then by the port
       register as before (``release_1.3/rtl.patch``), falling-edge flops outside the
       chains
     - 1.2 lists 557 hold cells on the 132 receive inputs (minimum input delay 0 ps
       against 110 ps of rx_clk insertion at FF)
     - 0 hold cells on the receive inputs, 678 in all (1.2: 557 and 1,018), from
       ``make hold_buffers_1.3`` on r15d; latency and spread unchanged (155, 1)
   * - Hold margins 6 ps in every repair of hold
     - r10 and r12d showed 1.6 and 2.5 ps between the flow's hold and sign-off's; 1.2
       kept 3 ps and signed off at +0.9
     - sign-off hold in r16

What failed on the way
----------------------

* The skid buffer at the configuration port (see the table); the locked bench counts
  the port's cycles.
* A synthesis-only input delay of 420 ps (r15b): synthesis's own reference for the
  budget starts 180 ps before the layout's, so 100 ps more was not enough.
* Falling-edge flops in the scan chains (r15d, r15e): first in a chain they shift
  correctly only where scan_in changes away from the falling edge, and the flush bench
  drives it at the falling edge; after a rising-edge flop they lose a bit. Outside the
  chains they pass the flush and every other check.
* The shift-mode clock balance of the ECO round and the scan clock step read a falling
  edge register's arrival half a period late (r15d), which no layout had before.
