Integration notes
=================

usb4_decode is handed to chip integration as one hardened block: GDS, LEF, Liberty
for SS and FF, the final netlist, SPEF and the SDC of each mode (``make views``).
These notes give what the level above must provide and what it can rely on. Port
functions are in the interface specification.

Placement and pins
------------------

* The block is 271.8 by 181.2 um of core with the receive side west. The PHY must abut
  the west edge: receive lanes and ``rx_clk`` enter there, downstream lanes in the
  south half and upstream lanes in the north half.
* Configuration, outputs and triggers leave on the east edge, downstream south and
  upstream north, towards the capture memory controller.
* ``core_clk``, ``scan_clk`` and ``core_rst_n`` enter at the middle of the south edge,
  the sideband wires and the other test pins along the south edge.
* Supply pins are the M9 straps of VDD and VSS. Signals use M1 to M7 only, so the level
  above may route over the block on M8 and M9 between the straps.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``rx_*_lane*``
     - ``rx_clk``, counted from the ``rx_clk`` pin
     - data valid 640 ps after the pin edge, hold 0
   * - ``cfg_valid``, ``cfg_last``, ``cfg_data``
     - ``core_clk``, from the mean clock arrival at the registers
     - input at 320 ps
   * - ``cfg_ready``, ``cfg_resp_*``, ``out_*``
     - ``core_clk``, from the mean clock arrival at the registers
     - output at 355 ps
   * - ``sb_dn``, ``sb_up``, ``core_rst_n``, ``rx_rst_n``
     - asynchronous
     - synchronized inside
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``scan_clk``
     - tester timing, 1 to 3 ns after the scan_clk edge

The clock insertion delay is at most 380 ps from each clock pin, OCC included, so
the level above balances its own registers on the configuration and output paths
against that arrival. ``cfg_ready`` also follows ``core_rst_n`` without a clock edge.

Clocks, resets and test
-----------------------

* ``core_clk`` (1.406 GHz) and ``rx_clk`` (625 MHz) are asynchronous to each other and
  to ``scan_clk``. Each enters its own OCC, which is the root of its tree.
* Each reset must stay low for at least 8 cycles of its own clock, with the clock
  running. After a core reset the controller keeps ``cfg_valid`` low until ``cfg_ready``
  rises (within 300 core cycles) and then starts a new packet.
* In functional mode ``test_mode`` and ``scan_en`` are tied low. A stopped ``scan_clk``
  must be held low.
* The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``: two on ``rx_clk``
  registers and fourteen on ``core_clk`` registers, balanced by flop count, each in one
  domain. ASAP7's scan flops have only an inverted output, so a chain of even length
  delivers its data inverted. The chain order stands in the flow's ``scan_chains.txt``.
* Test controls change only while ``scan_clk`` is low, with ``scan_clk`` running at
  least three cycles before and after each change. Each fall of ``scan_en`` in test
  mode gives exactly two pulses of each functional clock.

Power
-----

The block's static drop is judged with sources on its own M9 straps. The level above
must keep its own drop so that the sum of both stays within 3% per rail.
