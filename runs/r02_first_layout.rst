r02: first layout at full size
==============================

Run at commit ``79c9c37`` (``make final gds views``, 8 threads), the RTL of r01 with
``TRIGGER_COUNT`` 24. It took 5 minutes 20 seconds from synthesis to the final
report, and about 2 minutes more for the GDS and the hand-off views.

Floorplan and placement
-----------------------

The core is 271.8 by 181.2 um at 62% utilization of cells and macros, with a middle
band of 55.2 um. Macros sit on a 2.7 um lattice, so that each macro grid's edge falls
between M9 straps. Without that the router left 200 V8 and M8 violations in the
trials that set up the flow. The bank pin channel is therefore 12.98 um wide, not
12. Placement reached 67.4% utilization (84,250 cells), and 23,124 flops became scan
flops in 16 chains (two of 1,070 on rx_clk, fourteen of about 1,477 on core_clk).

At placement the worst paths were both taggers' output registers and two paths
bounded by ``set_max_delay`` from ``core_rst_n``::

  group       setup_wns    setup_tns   hold_wns     hold_tns  failing
  core_clk   -75.394653     -173.4    -7.810745     -256.1        6
  rx_clk     756.741027        0.0    -9.323810     -320.6        0

Six endpoints missed, all within 11% of the period, before the timing repair that
runs after the clock tree with the SDC sourced again. No RTL change was needed.

Clock tree and routing
----------------------

Core insertion came out at 243 to 309 ps and rx insertion at 161 to 198 ps, derated,
with SRAM clock pins hung on the register tree behind their own SLVT buffers. After
repair the global route timing was met at every clock (core_clk +9.0 ps setup,
+10.0 ps hold). Global routing ended with no overflow, and detailed routing with no
violation. The final report read +30.7 ps setup and +8.9 ps hold, 68.7% utilization
with 90,465 cells, and 4.2% SLVT cells.

What went unchecked here
------------------------

The flow repairs hold in functional mode only, so shift and capture hold were first
seen by sign-off in r03. The scan_clk branches to the two OCCs were measured by the
project's clock report afterwards: 68 ps and 151 ps at SS, against a balance of
30 ps.
