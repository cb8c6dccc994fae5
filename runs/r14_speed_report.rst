r14: the 1.2 layout timed at 0.625 ns
=====================================

Run r14 is ``make speed_report_1.2`` (``scripts/speed_paths.tcl`` and
``scripts/speed_report.py``, commits ``37daef6`` and ``fb6ba1a``) on the final layout of
release 1.2, whose DEF is byte-equal to that of run r13, with the SS and FF parasitics
that sign-off extracted from it (r12d's sign-off folder) and the constraints of 1.3
(``release_1.3/constraints``: core_clk at 625 ps, every one-period bound of 1.0 at
625 ps, port budgets of 1.0 in ps). Each mode and corner is timed in a session of its
own. It ran on 25 December 2026, before the first layout of 1.3, and again after the
context-memory section and the budget line were added to the script; the figures of both
runs are the same. Slack in ps.

Setup at SS by path group and unit
----------------------------------

Func and capture mode give the same ends (capture adds two reset paths under their max
delay, both met); shift mode has one end within +20 ps (scan_en to the rx OCC's
synchronizer, +13.8) and none under 0.

.. list-table:: func mode, ends within +20 ps
   :header-rows: 1

   * - Group, class or unit
     - ends
     - under 0
     - under -50
     - under -100
     - worst
     - TNS
   * - core_clk in2reg (configuration inputs)
     - 28
     - 6
     - 1
     - 0
     - -51.2
     - -172.0
   * - core_clk reg2out (outputs)
     - 73
     - 44
     - 0
     - 0
     - -38.7
     - -797.4
   * - core_clk reg2reg
     - 156
     - 44
     - 0
     - 0
     - -33.6
     - -555.7
   * - u_triggers
     - 62
     - 12
     - 0
     - 0
     - -33.6
     - -236.6
   * - u_up_context / u_dn_context
     - 18 / 28
     - 15 / 12
     - 0
     - 0
     - -29.6 / -24.4
     - -152.5 / -129.0
   * - u_up_sideband / u_dn_sideband
     - 11 / 11
     - 3 / 1
     - 0
     - 0
     - -24.3 / -10.7
     - -26.4 / -10.7
   * - u_time
     - 8
     - 1
     - 0
     - 0
     - -0.5
     - -0.5
   * - u_dn_tagger / u_up_tagger
     - 4 / 2
     - 0
     - 0
     - 0
     - +8.5 / +15.3
     - 0

Worst paths by unit
-------------------

.. list-table::
   :header-rows: 1

   * - Unit, path
     - slack
     - logic depth
     - cell / wire delay of the data path
     - Vt of its cells
   * - u_cfg: ``cfg_data[30]`` to ``ready_q`` (also ``state[1]`` -32.4, ``access_start`` -37.5)
     - -51.2
     - 12
     - 249.9 / 13.4
     - SLVT 12
   * - outputs: ``u_dn_tagger.out_tag[58]`` to ``out_dn_tag[58]`` (``cfg_resp_data[6]`` -29.0,
       ``cfg_ready`` -25.7, ``out_trig_hit[0]`` -20.5)
     - -38.7
     - 5 repeaters
     - 233.5 / 35.4, clock to output of the SDFHx1 LVT register 60.7
     - LVT 1, SLVT 5
   * - u_triggers: ``count[0]`` to ``count[15]`` of a unit (16-bit counter)
     - -33.6
     - 15
     - 590.0 / 1.8
     - LVT 14, SLVT 2
   * - u_up_context: ``read_data_q[130]`` to ``result_q[165]``
     - -29.6
     - 20
     - 582.3 / 12.4
     - LVT 2, SLVT 19
   * - u_up_sideband: ``tick_count[0]`` to ``tick_count[15]`` (16-bit divider)
     - -24.3
     - 16
     - 583.9 / 2.2
     - LVT 16, SLVT 1
   * - u_time: ``time_out[0]`` to ``time_out[42]`` (48-bit time base copy)
     - -0.5
     - 18
     - 577.8 / 2.8
     - LVT 2, SLVT 17

The context read-modify-write loop
----------------------------------

An operation issues every second core cycle. Its stages, by register:

.. list-table::
   :header-rows: 1

   * - Stage
     - worst slack
     - delay parts
   * - context memory to ``g_bank[].u_bank.read_data_q`` (read)
     - +219.9
     - macro clock to output 239.8 (typical view, derate 1.10), wire 78.0
   * - ``read_data_q`` to ``result_q`` (bank select, forwarding compare against the
       result and update registers, 40-bit counter update)
     - -29.6 (up), -19.4 (dn); ``update_data_q`` to ``result_q`` -24.4
     - register clock to output 68.0 (SDFHx1 LVT), bank select (OA222, 49.5), then the
       forwarding and carry chain (MAJ, AOI21, OR, AND5 and AND2 stages) to ``result_q``,
       582.3 in all; setup -23.1
   * - ``result_q`` to the context memories (write-back)
     - +80.6
     - register clock to output 91.8, four LVT cells, wire 54.7; memory setup 50.0

Ports, OCC and hold
-------------------

* Configuration inputs: worst -51.2 against 284 ps inside the block (625 - 320 - 21);
  the input buffer, a pair of fan-out inverters and 9 to 12 cells of the packet decode
  stand between the pin and ``ready_q``, ``state`` and ``access_start``.
* Outputs: worst -38.7 against 249 ps inside the block (625 - 355 - 21); every failing
  output is driven by a register that stands one to five repeaters away from its pin
  on the east edge.
* OCC: the core OCC's enable to its functional clock gate has +262.4; its synchronizers
  and the paths from ``core_rst_n`` have +428 and more. No OCC path is near 0.
* Hold at FF: +0.5 (``cfg_data[28]`` to ``u_cfg.beat_data[28]``), then +1.0 and +1.6 into
  the context statistics memories; 35 ends under +5 in func and capture mode, 31 in shift.

Plan for the first 1.3 layout
-----------------------------

The first layout of 1.3 (r15a) followed this plan from the report above:

* Vt and synthesis, not RTL, for the counters and the context loop: their paths are 15 to
  20 cells deep and, apart from the context loop, mostly LVT (the 16-bit counters of the
  triggers and sideband dividers are 14 to 16 LVT cells), the registers are SDFHx1 LVT
  (clock to output 60 to 68 ps), and the layout has 5.8% SLVT against a limit of 32%.
  Synthesis gets the 625 ps period with the 1.3 constraints, and repair may swap Vt.
  The context loop's critical stage has slack on both sides (read +219.9, write-back
  +80.6), so logic can be moved across ``read_data_q`` if Vt and synthesis leave it short.
* Placement for the outputs: registers that drive outputs go to their pins after global
  placement, and the repeater chains between them go.
* The configuration inputs: the decode is SLVT already, so a skid register stage at the
  port was the candidate if synthesis at the new period left them short.
* Hold margins: 6 ps (see the 1.3 record).
