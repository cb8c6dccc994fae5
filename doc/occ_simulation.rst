OCC simulation
==============

Each OCC (``u_core_occ`` on core_clk, ``u_rx_occ`` on rx_clk) joins a gate on its
functional clock and a gate on scan_clk by an OR cell. In functional mode the
functional gate is open. In shift mode only the scan gate is open, and scan_en
enables it directly. Each fall of scan_en in test mode opens the functional gate for
exactly two cycles. The testbench ``tb/occ_tb.sv`` drives one OCC at a time with both
clocks and the test controls, and judges every edge at ``clk_out``. ``make
occ_bench`` runs it on both OCCs in four views and prints one row a run and a single
verdict line.

Checks
------

The stimulus follows the test protocol of the interface specification (Test modes):
controls change only while scan_clk is low, with at least three scan_clk cycles
between changes, and a session enters test mode, shifts, captures, unloads and
returns to functional mode. The testbench splits time into windows at each control
change and checks each window when it closes:

* capture (scan_en fall to scan_en rise): exactly two rises and two falls, one
  functional period apart, each a full functional high phase, the first within eight
  functional cycles of the fall of scan_en;
* shift: one clk_out edge for every scan_clk edge, and none from the functional clock;
* functional mode: one clk_out edge for every functional clock edge;
* entry to test mode: functional pulses stop within eight cycles, with clk_out low.

Every clk_out edge is matched to the source edge that made it. An edge that matches
neither clock fails, as does a pulse that rises on one clock and falls on the other.
A switch is a rise whose source differs from that of the previous rise. At every
switch the low phase before it and the high phases on either side are measured, and
every high and low phase of the run is held against the shorter half period of the
two clocks (0.3556 ns for core, 0.8 ns for rx).

Cases
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it covers
   * - capture
     - scan_clk running from power-up, 30 sessions of 0 to 3 patterns, scan_clk
       paused in some functional stretches
   * - powerup
     - scan_clk stopped low through the first reset and for 40 to 60 functional
       cycles, then 30 sessions of 1 to 3 patterns
   * - sweep
     - 32 phase steps across a functional period (22 ps on core, 50 ps on rx),
       each at three offsets into the scan_clk low phase, one session each, so
       every control change of a session falls at the same functional phase

Sweep steps sit half a step off the functional edges, because a change exactly on an
edge is an event-order race of the simulator rather than a property of the design.
Each test starts the OCC registers from random values or all ones (the RTL view), or
the state tables of every cell at random, all ones or all zeros (the netlist views).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - What is simulated
   * - rtl
     - ``rtl/occ.sv`` with its synchronizers and the cell models of the testbench
   * - gate
     - the OCC cells of the final netlist with the kit's cell models, zero delay
   * - sdf
     - the same cells with slow-corner delays (SS, 0.63 V, 100 C) written from the
       routed layout and its extracted parasitics, timing checks off
   * - sdf_fast
     - the same cells with fast-corner delays (FF, 0.77 V, 0 C) from the same layout
       and parasitics, taking the minimum of each delay, timing checks off

The netlist views cut every cell of the OCC instance out of the flat final netlist,
with the buffers between its cells (the rx scan_clk delay line among them) and the
buffer chains from the block ports to its inputs: the functional clock tree up to the
OCC, the scan_clk branch, and the scan_en, test_mode and reset repeaters. The cut ends
at the OR cell output, so the clock tree behind it is not simulated. The kit ships
models of its RVT cells only, and the bench renames a run-time copy for the LVT and
SLVT cells of the netlist.

The routed layout times scan_en from the scan_clk fall with at most 1 ns of input
delay (shift constraints). The delayed views therefore change the controls 0.1 to
0.9 ns after the fall, where the other views use 0.5 to 4.5 ns. The input delay is the
tester's and does not change with the corner, so both delayed views use the same window.

Tolerances of the delayed views
-------------------------------

With delays, each clk_out edge is matched to a source edge that lies no more than a
matching bound before it, and every width and spacing check allows a tolerance for the
duty cycle that the buffers lose. Both are taken from the longest path and the duty-cycle
loss of each corner, with about the same margin.

.. list-table::
   :header-rows: 1

   * - View
     - Longest delay to clk_out
     - Matching bound
     - Duty-cycle loss
     - Width tolerance
   * - sdf
     - 0.196 ns
     - 0.25 ns
     - 8.1 ps
     - 20 ps
   * - sdf_fast
     - 0.124 ns
     - 0.16 ns
     - 3.2 ps
     - 10 ps

The longest delay at both corners is that of rx scan_clk through the delay line, and
the duty-cycle loss is largest on core. The tighter tolerance matters at FF, where a
glitch at a clock switch shows first, because the slow view's 20 ps would let a phase
shortened by up to 20 ps pass. A bound below the longest delay fails at once (0.11 ns leaves the rx
shift edges unmatched), as does a tolerance below the loss (2 ps fails the core low
phase of 0.3524 ns).

One capture request
-------------------

First capture request of the sweep on each OCC. Times are from the fall of scan_en.

.. list-table:: u_core_occ (func_clk 0.7112 ns)
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 0.0000
     - scan_en falls
   * - 0.7001, 1.4113, 2.1225
     - func_clk rises, clk_out stays low
   * - 2.8337
     - func_clk and clk_out rise
   * - 3.1893
     - clk_out falls
   * - 3.5449
     - func_clk and clk_out rise
   * - 3.8725
     - scan_clk rises, clk_out stays low
   * - 3.9005
     - clk_out falls, and stays low until scan_en rises about 50 ns later

.. list-table:: u_rx_occ (func_clk 1.6 ns)
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 0.0000
     - scan_en falls
   * - 1.5750, 3.1750, 4.7750
     - func_clk rises, clk_out stays low
   * - 4.0844
     - scan_clk rises, clk_out stays low
   * - 6.3750
     - func_clk and clk_out rise
   * - 7.1750
     - clk_out falls
   * - 7.9750
     - func_clk and clk_out rise
   * - 8.7750
     - clk_out falls, and stays low until scan_en rises about 50 ns later

In the sdf view the pulses follow their func_clk rise by 93 ps on core and 47 ps on
rx. Their high phases are 0.3638 and 0.3639 ns on core and 0.8067 ns on rx, and the
low phase between them is 0.3474 ns and 0.7933 ns. In the sdf_fast view they follow by
58 ps on core and 29 ps on rx, with high phases of 0.3588 and 0.3589 ns on core and
0.8013 ns on rx, and low phases of 0.3524 ns and 0.7987 ns.

Limits
------

* The netlist views run without timing checks, so a synchronizer never goes
  metastable. Its resolution either way is covered by the sweep.
* The delayed widths may fall short of the half period by the width tolerance of
  their view. The shortest seen at SS was 8.1 ps short on core (0.3475 ns) and 6.6 ps
  on rx (0.7934 ns), and at FF 3.2 ps on core (0.3524 ns) and 1.3 ps on rx
  (0.7987 ns), each in functional mode rather than at a switch.
* The check that clk_out is low at a shift or capture change runs in the zero-delay
  views only. In the delayed views a clipped pulse is caught by the width checks.
* The asynchronous set and reset arcs of the flops have no delay in the SDF.
* Both corners use the one extracted SPEF, so the wire resistance and capacitance do
  not change with the corner. Typical-corner delays are not simulated.
