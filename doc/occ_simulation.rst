OCC simulation
==============

Each OCC (``u_core_occ`` on core_clk, ``u_rx_occ`` on rx_clk) joins a gate on its
functional clock and a gate on scan_clk by an OR cell. In functional mode the
functional gate is open. In shift mode only the scan gate is open, and scan_en
enables it directly. Each fall of scan_en in test mode opens the functional gate for
exactly two cycles. The testbench ``tb/occ_tb.sv`` drives one OCC at a time with both
clocks and the test controls, and judges every edge at ``clk_out``. ``make
occ_bench`` runs it on both OCCs in three views and prints one row a run and a single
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

The netlist views cut every cell of the OCC instance out of the flat final netlist,
with the buffers between its cells (the rx scan_clk delay line among them) and the
buffer chains from the block ports to its inputs: the functional clock tree up to the
OCC, the scan_clk branch, and the scan_en, test_mode and reset repeaters. The cut ends
at the OR cell output, so the clock tree behind it is not simulated. The kit ships
models of its RVT cells only, and the bench renames a run-time copy for the LVT and
SLVT cells of the netlist.

The routed layout times scan_en from the scan_clk fall with at most 1 ns of input
delay (shift constraints). The sdf view therefore changes the controls 0.1 to 0.9 ns
after the fall, where the other views use 0.5 to 4.5 ns.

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
low phase between them is 0.3474 ns and 0.7933 ns.

Limits
------

* The netlist views run without timing checks, so a synchronizer never goes
  metastable. Its resolution either way is covered by the sweep.
* The delayed widths may fall short of the half period by up to 20 ps, the duty
  cycle lost in the buffers. The shortest seen was 8.1 ps short on core (0.3475 ns)
  and 6.6 ps on rx (0.7934 ns), in functional mode rather than at a switch.
* The asynchronous set and reset arcs of the flops have no delay in the SDF.
* Only the slow corner is simulated with delays.
