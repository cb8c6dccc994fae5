Integration notes
=================

usb4_decode is handed to chip integration as one flat hardened block with the
receive side on the west edge and the capture memory side on the east edge. These
notes give what the level above must provide and what it can rely on. Port functions
are in the interface specification. The figures come from the r06 layout (built from
commit ``57f90ae``, with the register files' own power grid): the clock report and
the exception read-back on the SPEF that the flow extracted, and the r06 sign-off run
on its own extraction. Each figure names its source.

Placement and pins
------------------

The die is 276.0 by 185.5 um and the core 271.7 by 180.9 um (r06 sign-off run).
Every pin is placed by ``flow/pins.tcl`` and fixed. Signal pins are on M4 (west and
east edges) and M5 (south edge). No pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um, r06)
   * - West
     - M4
     - ``rx_dn_lane0``, ``rx_dn_lane1``
     - 82.7 to 89.0 (south half)
   * - West
     - M4
     - ``rx_up_lane0``, ``rx_up_lane1``
     - 134.1 to 145.4 (north half)
   * - West
     - M4
     - ``rx_clk``, ``rx_rst_n``
     - 92.8, 94.7 (middle, beside the receive OCC)
   * - East
     - M4
     - ``out_dn_*``, ``out_sb_dn_*``
     - 19.8 to 74.2
   * - East
     - M4
     - ``cfg_*``, ``out_trig_hit``
     - 74.3 to 111.2
   * - East
     - M4
     - ``out_up_*``, ``out_sb_up_*``
     - 111.3 to 164.8
   * - South
     - M5
     - ``core_rst_n``, ``core_clk``, ``scan_clk``
     - 135.1, 137.1, 139.0 (middle, under the core OCC)
   * - South
     - M5
     - ``test_mode``, ``scan_en``, ``scan_out``
     - 131.5 to 134.2
   * - South
     - M5
     - ``scan_in``
     - 82.8 to 192.9
   * - South
     - M5
     - ``sb_dn``, ``sb_up``
     - 193.0, 193.1

The lane budget assumes that the PHY abuts the west edge, with no wire of its own
(see Port budgets). Signals use M2 to M7 inside the block. M8 carries supply straps
over every macro and M9 carries the supply pins across the whole block (see Power).
The abstract closes every layer over the outline (see Hand-off views), so the level
above routes around the block.

Port budgets
------------

Budgets are the delays outside the block, in ps. Functional budgets count from the
mean arrival of the clock at the block's registers, except the receive lanes, which
count from the ``rx_clk`` pin because the PHY launches them with that clock. Every
input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output with 4 fF, and
every switching port meets a buffer at its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Reference
     - Input min / max
     - Output min / max
   * - ``rx_*_lane*``
     - func, capture
     - ``rx_clk`` pin
     - 0 / 640
     -
   * - ``cfg_valid``, ``cfg_last``, ``cfg_data``
     - func, capture
     - mean ``core_clk`` arrival
     - 0 / 320
     -
   * - ``cfg_ready``, ``cfg_resp_*``, ``out_*``
     - func, capture
     - mean ``core_clk`` arrival
     -
     - 0 / 355
   * - All of the above
     - shift
     - mean ``scan_clk`` arrival
     - 1,000 / 3,000
     - 0 / 3,000
   * - ``scan_in``, ``scan_out``
     - all
     - mean ``scan_clk`` arrival
     - 1,000 / 3,000
     - 0 / 3,000
   * - ``scan_en``
     - shift
     - falling edge of ``scan_clk``, mean arrival
     - 0 / 1,000
     -
   * - ``scan_en``, ``test_mode``
     - func (both), capture (``scan_en``)
     - held constant
     -
     -
   * - ``sb_dn``, ``sb_up``, ``core_rst_n``, ``rx_rst_n``
     - all
     - asynchronous
     - pin to first synchronizer stage at most 711.2 inside the block
     -

``cfg_ready`` also follows ``core_rst_n`` without a clock edge. That path is held to
711.2 ps less the 355 ps output budget, and had 114.6 ps of slack at SS in func and
capture (exception read-back, r06). In func and capture ``scan_in`` is only bounded
to 10 ns and ``scan_out`` is not timed, because both matter only while shifting (see
Timing exceptions).

Clocks and insertion delay
--------------------------

``core_clk`` (0.7112 ns) and ``rx_clk`` (1.6 ns) are asynchronous to each other and
to ``scan_clk`` (10 ns). Each functional clock enters its own OCC, which is the root
of its tree. In shift mode ``scan_clk`` drives both trees through the OCCs. The
level above balances each clock on its own. Its registers on the configuration and
output paths must see ``core_clk`` near the block's mean arrival, and the PHY
launches the lanes against the ``rx_clk`` pin.

The insertion delays below are from ``make clock_final`` on r06 (extracted SPEF, 5%
OCV, late arrivals). The macro columns use the macros' typical-only Liberty for their
clock pin load, so they are estimates. The limit is 380 ps of insertion and 60 ps of
skew in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Registers (min to max)
     - Macros (min to max, estimate)
     - Insertion
     - Skew
   * - func, capture
     - SS
     - ``core_clk``
     - 271.6 to 292.1
     - 281.8 to 296.7
     - 296.7
     - 25.1
   * - func, capture
     - SS
     - ``rx_clk``
     - 159.8 to 173.6
     - 178.3 to 182.4
     - 182.4
     - 22.5
   * - func, capture
     - FF
     - ``core_clk``
     - 173.5 to 196.8
     - 179.0 to 197.4
     - 197.4
     - 23.9
   * - func, capture
     - FF
     - ``rx_clk``
     - 100.3 to 115.5
     - 115.4 to 120.2
     - 120.2
     - 20.0
   * - shift
     - SS
     - ``scan_clk``
     - 294.8 to 334.2
     - 313.2 to 338.8
     - 338.8
     - 44.0
   * - shift
     - FF
     - ``scan_clk``
     - 201.2 to 226.9
     - 209.1 to 227.5
     - 227.5
     - 26.4

Capture mode uses the functional trees, so its figures are those of func. In shift
mode the ``scan_clk`` branches from the south pin to the two OCCs differ by 10.4 ps at
SS (104.3 and 93.9 ps) and 0.7 ps at FF. In functional mode ``scan_clk`` reaches only
the scan side of each OCC.

The port budgets count from the mean arrival at the registers, which the r06 sign-off
run gives as follows (ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Modes
     - SS
     - TT
     - FF
   * - ``core_clk``
     - func, capture
     - 258.0
     - 200.9
     - 170.7
   * - ``rx_clk``
     - func, capture
     - 152.9
     - 119.1
     - 101.2
   * - ``scan_clk``
     - shift
     - 294.6
     - 231.3
     - 197.9

In that run every register on a port path lay within 11.0 ps of the ``core_clk`` mean
and 7.3 ps of the ``rx_clk`` mean at SS. Setup slack was +37.8 ps (func and capture,
SS) and +405.0 ps (shift, SS), and hold slack +7.1 ps (FF, every mode).

Resets
------

Both resets are active low, assert asynchronously and release through a two-register
synchronizer in their own domain. Each must stay low for at least 8 cycles of its own
clock with that clock running. They can be asserted alone or together, in any order.
From release 1.4 the domain's logic takes its reset from one more register after the
synchronizer, so the reset reaches it at a clock edge in both directions, one cycle after
the synchronizer's output. Only ``cfg_ready`` and the OCC select registers act on the
port itself without a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - Effect alone
     - After release
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles (5.7 ns)
     - All core state returns to reset, outputs are low, ``cfg_ready`` falls at once,
       a configuration packet in progress is lost whole, and the crossing FIFOs stop
       and are emptied.
     - The path context is cleared (256 core cycles) while receive words are dropped.
       ``cfg_ready`` rises within 300 core cycles and the parsers start hunting.
   * - ``rx_rst_n``
     - 8 ``rx_clk`` cycles (12.8 ns)
     - The lanes lose lock and deskew, and the crossing FIFOs are emptied. An open
       packet is cut short. Triggers, context, configuration and the time base run on.
     - Each lane regains lock within 1,200 ``rx_clk`` cycles of correct blocks, then
       deskews at the next SYNC ordered set.
   * - Both
     - Both of the above
     - As the core reset, and the lanes start again from no lock.
     - As the core reset.

After a core reset the controller must keep ``cfg_valid`` low until ``cfg_ready`` has
risen, and then start with the first beat of a new packet. In test mode the reset
synchronizers are bypassed and each domain's reset follows its port. The timing of
the test modes assumes that the tester holds both resets high while shifting and
changes them only while ``scan_clk`` is low and no capture burst is running.

Test mode and the OCC protocol
------------------------------

In functional mode ``test_mode`` and ``scan_en`` are tied low. A stopped ``scan_clk``
must be held low, since the scan-side clock gate keeps its power-up enable if
``scan_clk`` stops high. After power-up with ``scan_clk`` stopped low and
``test_mode`` low, each OCC passes its functional clock once its domain's reset has
been asserted.

Both functional clocks must run at full rate throughout test mode, since they give
the capture pulses. The tester then works as follows:

* Every change of ``test_mode`` or ``scan_en`` is made while ``scan_clk`` is low,
  within 1 ns of its falling edge as counted for the other tester budgets, with
  ``scan_clk`` running for at least three cycles before and after the change.
* Enter test mode by raising ``test_mode`` with ``scan_en`` low. Each OCC closes its
  functional gate, and the scan gate can open once that is seen on the ``scan_clk``
  side.
* Shift by raising ``scan_en``. Each OCC passes a ``scan_clk`` edge exactly when
  ``scan_en`` is high. The tester drives ``scan_in`` 1 to 3 ns after a ``scan_clk``
  edge and strobes ``scan_out`` up to 3 ns before the next one.
* Capture by lowering ``scan_en``. Each fall is one capture request: each OCC passes
  exactly two pulses of its functional clock, one period apart, starting within
  eight of its cycles (5.7 ns on ``core_clk``, 12.8 ns on ``rx_clk``), and nothing
  more until ``scan_en`` rises. The three ``scan_clk`` cycles before the next change
  (30 ns) cover the burst of both OCCs.
* Return to functional mode by lowering ``test_mode`` with ``scan_en`` low. The
  functional gate opens after the handshake through the OCC synchronizers.

Switching between ``scan_clk`` and a functional clock makes no pulse shorter than half
a period of either. The OCC testbench (``make occ_bench``) checks this protocol on
both OCCs.

Scan chains
-----------

The 16 chains hold every register but the OCCs' own and the reset synchronizers,
22,820 scan flops in all (r06 chain report, ``scan_chains.txt`` in the layout
reports). Each chain stays in one clock domain and runs from ``scan_in[i]`` to
``scan_out[i]``. Chains shift at up to 100 MHz on ``scan_clk``, so a full load of the
longest chain takes 1,478 cycles (14.8 us). The flops have only an inverted output
and each drives the next scan input directly, so a chain of odd length delivers its
data inverted at ``scan_out`` (``make scan_flush`` traces the polarity in the final
netlist and shifts a pattern through every chain).

.. list-table::
   :header-rows: 1

   * - Chains (index ``i``)
     - Domain
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 11
     - ``rx_clk``
     - 1,070
     - true
   * - 2, 9
     - ``core_clk``
     - 1,478
     - true
   * - 1, 3 to 8, 10, 12 to 15
     - ``core_clk``
     - 1,477
     - inverted

The chain order is written to ``scan_chains.txt`` by ``flow/scan_stitch.tcl``. No
synchronizer first stage ends a chain.

In release 1.4 chains 0 and 11 have 1,141 flops each and both deliver their data inverted:
71 falling-edge flops (the receive lanes' first registers and the write-pointer copies of one
direction) lead each of them, ahead of the 1,070 rising-edge flops of 1.3. They shift at the
falling edge of ``scan_clk``, so ``scan_in`` must be driven away from it, as the tester's 1 to
3 ns after the rising edge are; the first bit of an unload then appears at ``scan_out`` one
cycle earlier than in a chain of rising-edge flops. ``views/1.4/scan_chains.txt`` gives each
flop with its edge (see Scan chain view and Release 1.4).

``make scan_coverage`` counts every flip-flop and latch of each release's final netlist
against the flops that a trace from ``scan_in`` to ``scan_out`` passes. Clock gates and
the SRAM macros are not counted. Every flop outside the chains must fall in an exclusion
class of its release (``scripts/scan_exclusions.toml``), and every class must match, or
the check fails. The specification's scan mode leaves out two classes:

* The OCC registers (26). Each OCC's registers are clocked by its inputs, the raw
  functional clock and ``scan_clk``, not by the tree that it drives. They hold the mode
  handshake and the capture pulse count, which must keep their state while the chains
  shift.
* The reset synchronizer stages (4). In test mode they are bypassed and each domain's
  reset follows its port (see Resets), so the stages reach no logic in shift or capture.
  They also set asynchronously, and the kit has no scan flop with an asynchronous set or
  clear.

Release 1.3 also leaves out its 142 falling-edge registers (see The 1.6 GHz grade).
Release 1.4 makes them scan flops at the head of the two ``rx_clk`` chains, so only the
two classes above stay out.

.. list-table::
   :header-rows: 1

   * - Release
     - Flops
     - In chains
     - Coverage
     - Left out (OCC, reset synchronizer, falling edge)
   * - 1.0
     - 22,850
     - 22,820
     - 99.87%
     - 26, 4, none
   * - 1.1
     - 22,852
     - 22,822
     - 99.87%
     - 26, 4, none
   * - 1.2
     - 22,852
     - 22,822
     - 99.87%
     - 26, 4, none
   * - 1.3
     - 22,994
     - 22,822
     - 99.25%
     - 26, 4, 142
   * - 1.4
     - 22,994
     - 22,964
     - 99.87%
     - 26, 4, none

Scan chain view
~~~~~~~~~~~~~~~

Test pattern generation reads the chains from the scan chain view, which
``scripts/scan_chain_view.py`` writes from the final netlist (``make chain_view``). Given the
DEF as well, the script traces both and requires the same chains. The view is plain text with
one record a line and fields separated by single spaces. Lines that start with ``#`` are
comments, and the first of them names the script, the netlist and the netlist's SHA-256.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``format scan_chain_view 1``
     - Format and its version.
   * - ``design NAME``
     - Top module.
   * - ``shift_clock scan_clk``
     - The port whose edges the flop edges refer to.
   * - ``chains N``
     - Number of chains.
   * - ``chain I scan_in[I] scan_out[I] OCC LENGTH POLARITY``
     - One for each chain, in index order. OCC is the OCC whose tree clocks the chain
       (``u_core_occ`` or ``u_rx_occ``). LENGTH is the number of flops, which is the number
       of shift cycles in a load. POLARITY is ``true`` or ``inverted``, for ``scan_out``
       against ``scan_in``.
   * - ``POSITION EDGE INSTANCE``
     - LENGTH of these follow each chain record, from position 1 at ``scan_in`` to
       ``scan_out``. EDGE is ``rise`` or ``fall``, the edge of ``scan_clk`` at the port that
       shifts the flop, with the inverters of its clock path counted. INSTANCE is the
       instance name without Verilog escapes.
   * - ``end``
     - Last record.

The script writes no view, and exits 1, on a chain that forks or stops, a chain that mixes
the two domains, a falling-edge flop after a rising-edge flop, a scan flop on no chain, or a
scan cell other than ``SDFH`` and ``SDFL`` in R, L or SL. A falling-edge flop must come
first in its chain because it shifts at the fall: after a rising-edge flop it would take
that flop's new value in the same cycle, and the chain would shift one bit short. Given a view,
``scripts/scan_flush.py`` requires the traced chains to equal it and takes the bench
parameters from it.

Power
-----

The supply pins are the M9 straps of ``VDD`` (50) and ``VSS`` (51), 1.2 um wide and
5.4 um apart within a net, with the two nets interleaved. They run north to south over
the whole core height. The grid below them stands in ``flow/pdn.tcl`` as follows:

* M1 and M2 followpins on every row, joined to the M9 straps by via stacks of at most
  two cut columns. M3 to M7 carry no straps outside the macros.
* Over each SRAM, M5 straps (0.12 um at a 2.16 um pitch) reach the macro's M4 supply
  pins, and M8 straps at the M9 pitch join them to M9.
* Over each register file the M5 pitch is 1.08 um, which gives each register file
  more M5-to-M8 stacks, with the same M8 straps and cut patterns as the SRAMs.

The static drop is judged with ideal sources on the block's own M9 straps, against 3%
per rail. The level above adds its own drop from the bumps to these straps, so the
chip's budget must hold the sum of both levels.

.. list-table:: Macro power that the IR drop assumed (mW each)
   :header-rows: 1

   * - Macro
     - Count
     - Specification
     - Sign-off, r06 (estimate)
   * - ``fakeram_256x128``
     - 8
     - 5
     - 8.9
   * - ``fakeram_256x64``
     - 8
     - 3
     - 6.9
   * - ``fakeram7_256x34``
     - 4
     - 2
     - 5.9
   * - ``fakeregfile_32x46``
     - 4
     - 1
     - 6.6

Sign-off adds the specification's figure to what the macro's Liberty gives at the
workload's activity, so its figures are higher. They rest on typical-only views and
are estimates. The r06 sign-off run gave 247.6 mW at TT on the workload, 177.2 mW of
it in the macros, and a static drop of 1.89% on VDD and 1.97% on VSS (13.8 mV), both
at the upstream crossing FIFO register file (x 28.2, y 113.3 to 114.0 um). Before the
register file grid of r06 the same place dropped 3.09% (r04).

Timing exceptions
-----------------

The constraints define the three modes by case analysis and keep every crossing and
asynchronous input bounded by ``set_max_delay -ignore_clock_latency`` with a hold
false path. There is no clock group, multicycle path, minimum delay or
``set_disable_timing``, and sign-off's constrained check found no loop arc that the
timer cuts. The table holds every exception of the three modes (30 lines of SDC) and
every entry of the sign-off configuration that excepts part of the design from a
check. The read-back is ``scripts/exception_paths.tcl`` on r06 at SS (run record
*Exception read-back on the r06 layout*). Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Exception
     - Modes
     - Reason
     - Shown safe by
   * - Case 0 on ``test_mode`` and ``scan_en``
     - func
     - Functional mode ties the test controls low.
     - Defines the mode. Every bench run except ``scan_modes`` holds both low.
   * - Case 0 on the ``ENA`` pin of ``u_scan_gate`` in each OCC (two lines per mode)
     - func, capture
     - The ``scan_clk`` branch of each OCC stays closed.
     - Read-back: with the case taken off, the timer still sets both pins to 0 from
       ``test_mode`` (func) or ``scan_en`` (capture) alone. OCC testbench: no
       ``clk_out`` edge without a functional clock edge in functional mode and capture.
   * - Case 1 on ``test_mode``
     - shift, capture
     - Test mode.
     - Defines the mode. OCC testbench and bench run ``scan_modes``.
   * - Case 0 on ``scan_en``
     - capture
     - ``scan_en`` stays low through the launch and capture pulses.
     - Defines the mode. OCC testbench: exactly two pulses per capture request and
       nothing more until ``scan_en`` rises.
   * - Case 0 on the ``ENA`` pin of ``u_func_gate`` in each OCC (two lines)
     - shift
     - The functional branch stays closed while shifting.
     - Not implied by a port: the pin is driven by the OCC register ``func_enable``
       (read-back). OCC testbench: in every shift window, one ``clk_out`` edge per
       ``scan_clk`` edge and none from the functional clock.
   * - Case 1 on ``core_rst_n`` and ``rx_rst_n``
     - shift
     - The tester holds both resets released while shifting, and their value reaches
       only data pins that ``scan_en`` deselects.
     - Read-back with the case taken off: the resets reach 10,836 register data pins
       at +106.6, and ``cfg_ready`` misses by 2,530.4 only because the 711.2 bound
       then counts against the 3 ns tester budget. The interface specification does
       not state this tester rule (see Open items).
   * - ``set_max_delay 711.2`` from ``sb_dn``, ``sb_up``
     - all
     - Asynchronous wires, sampled by two-register synchronizers. The bound keeps the
       wire to the first stage within one core period.
     - Read-back: 2 endpoints, the ``D`` pins of ``u_*_sideband.u_wire_sync.stage1_q``,
       +565.4. Sign-off crossings check (synchroniser). Bench run ``sideband``.
   * - ``set_false_path -hold`` from ``sb_dn``, ``sb_up``
     - all
     - No hold relation to the sampling clock.
     - Inside ``core_clk``, since the input delay names it. Taken out, hold is -232.1 at
       the same 2 first stages and nowhere else. A first stage that takes a change one
       cycle early or late only moves the sample point, which the decoder's 8 ticks a
       bit absorb. The synchronizer structure is checked by sign-off (crossings).
   * - ``set_max_delay 711.2`` from ``core_rst_n``, ``rx_rst_n``
     - all
     - Asynchronous assertion, release through each domain's synchronizer.
     - Read-back func: 33 endpoints, the set and clear pins of the reset synchronizers
       and OCC registers, the test bypass input and ``cfg_ready``, +114.6. Capture:
       10,839 endpoints, the same and every register's data pin through the test
       bypass, +106.6. Sign-off crossings (reset in func, other in the test modes).
       Bench runs ``reset_core``, ``reset_rx``, ``reset_both``, ``context_clear``.
   * - ``set_false_path -hold`` from ``core_rst_n``, ``rx_rst_n``
     - all
     - Reset assertion has no hold relation to either clock.
     - Inside one clock. In func it removes only the removal checks at 25
       asynchronous pins, worst -273.9 when taken out, at the first stage of the core
       reset synchronizer. Every such register but that first stage has its reset
       value at its data input when the reset is released with ``test_mode`` low, so
       a late release cannot change its state, and the first stage is resolved by the
       second. In capture it also removes the hold checks of the bypassed reset at
       nearly all data pins (10,837 endpoints), which is safe because the interface
       specification (Test modes) keeps the reset ports still through each capture
       window. Every bench run fails on a reset port change inside a capture window
       (``scan_modes`` counts 64 windows); ``tests/cases/bench_reset_in_capture.patch``
       makes it fail. The removal cut in func rests on the reset synchronizers, which
       sign-off's crossing check holds (reset entries), and on the reset runs, which
       release each reset at every phase of the other clock.
   * - ``set_max_delay 711.2`` from ``core_rst_n`` to ``cfg_ready``
     - all (no path in shift)
     - The raw core reset gates ``cfg_ready`` combinationally.
     - Read-back: one path, +114.6 after the 355 ps output budget. The bench fails a
       run where ``cfg_ready`` does not fall with ``core_rst_n``.
   * - ``set_max_delay 711.2``, ``rx_clk`` to ``core_clk`` and back (two lines)
     - all
     - Gray pointers and request flags cross through two-register synchronizers. The
       bound keeps the pointer bits within one core period of each other.
     - Read-back: ``rx_clk`` to ``core_clk`` reaches only the first stages of the
       ``write_gray`` (10) and ``write_request`` (2) synchronizers, +487.7, and the way
       back only the two ``read_request`` first stages, +536.1. Sign-off crossings
       (synchroniser). Gray coding is asserted in the late-resolution bench runs, which
       check every write pointer step (59,173 steps in ``reset_rx`` with seed 13, none of
       more than one bit); ``tests/cases/gray_binary_pointer.patch`` makes it fail.
   * - ``set_false_path -hold``, ``rx_clk`` to ``core_clk`` and back (two lines)
     - all
     - Asynchronous clocks have no hold relation.
     - Between clocks. Synchronizer structure checked by sign-off (crossings).
   * - ``set_max_delay 711.2``, ``scan_clk`` to ``core_clk`` and ``rx_clk`` and back
       (two lines)
     - all
     - The OCC select state crosses through two-register synchronizers.
     - Read-back: the only register endpoints are the first stages of each OCC's
       ``u_scan_passed_sync`` and ``u_func_select_sync``, +594.6 or more. The scan
       inputs and the resets that also match take their own, more specific bounds.
       Sign-off crossings (synchroniser, gated by the resets and ``test_mode``). OCC
       testbench.
   * - ``set_false_path -hold``, ``scan_clk`` to the functional clocks and back (two
       lines)
     - all
     - ``scan_clk`` is asynchronous to both functional clocks.
     - Between clocks. With the cut taken out, hold from ``scan_in`` in func is +820.4,
       so it hides no hold miss there.
   * - ``set_max_delay 10000`` from ``scan_in*``
     - func, capture
     - Scan inputs reach only the scan data pins, which the low ``scan_en``
       deselects. One ``scan_clk`` period replaces the tight edge pairs of ``scan_clk``
       and the functional clocks, and keeps them timed.
     - Read-back: 16 endpoints, each the ``SI`` pin of the first flop of a chain,
       +6,705.8. With the bound taken out the same 16 fall under the 711.2 crossing
       bound at -2,583.0. In shift ``scan_in`` is timed against ``scan_clk`` with no
       exception, and ``make scan_flush`` shifts through every chain.
   * - ``set_false_path -to scan_out*``
     - func, capture
     - ``scan_out`` shows the last flop of a chain and is strobed only in shift mode.
     - Read-back: no path to ``scan_out`` is timed. Taken out, 16 endpoints, each
       starting at exactly the last flop that the chain report names (0 of 16 differ),
       -2,500.6 under the 711.2 crossing bound. In shift ``scan_out`` is timed against
       the tester budget with no exception.
   * - ``set_max_delay 2000`` from ``scan_en`` to ``core_clk``, ``rx_clk``
     - shift
     - Each OCC samples ``scan_en`` on its functional clock through a two-register
       synchronizer to start the capture pulses. Bounded to the input budget and one
       core period.
     - Read-back: 2 endpoints, the first stages of each OCC's ``u_scan_en_sync``,
       +399.7. OCC testbench: the first capture pulse within eight functional cycles
       of the fall of ``scan_en``.
   * - ``set_false_path -hold`` from ``scan_en`` to ``core_clk``, ``rx_clk``
     - shift
     - The functional clocks have no hold relation to ``scan_en``.
     - Between clocks (``scan_en`` is timed against ``scan_clk``). It duplicates the
       ``scan_clk`` hold cut above, which still covers both paths when this one is
       taken out.
   * - Crossing ``other``: both resets
     - shift, capture
     - The reset synchronizers are bypassed and the tester holds each reset static
       around the capture pulses.
     - Taken on its reason by sign-off. Read-back of the capture reset paths above.
       Bench run ``scan_modes`` holds ``rx_rst_n`` low through test mode and resets
       the core after it.
   * - Crossing ``reset``: both resets to the four reset synchronizer stages
     - func
     - Asserted asynchronously, released through the two-register synchronizer.
     - Sign-off crossings (reset, structure checked in the netlist).
   * - Crossing ``other``: both resets to the OCC registers
     - all
     - Power-up clear of the OCC select registers outside test mode, so a stopped
       ``scan_clk`` cannot hold a domain without a clock.
     - Taken on its reason by sign-off. OCC testbench power-up runs from random and
       all-ones start states.
   * - Crossing ``synchroniser``: ``sb_dn``, ``sb_up``
     - all
     - Asynchronous sideband wires.
     - Sign-off crossings (structure). Bench run ``sideband``.
   * - Crossing ``synchroniser``: ``write_gray`` of both crossing FIFOs
     - all
     - Gray-coded write pointer.
     - Sign-off crossings (structure). Gray coding asserted in the late-resolution
       bench runs.
   * - Crossing ``synchroniser``: the request flags of both crossing FIFOs
     - all
     - Reset handshake between the FIFO sides.
     - Sign-off crossings. Bench runs ``reset_rx``, ``reset_both``, ``reset_core``.
   * - Crossing ``synchroniser``: ``func_select`` and ``scan_passed`` of both OCCs
     - all
     - OCC select handshake between ``scan_clk`` and the functional clock.
     - Sign-off crossings, gated by the resets and ``test_mode``. OCC testbench.
   * - Crossing ``static``: everything to ``scan_out``
     - func, capture
     - ``scan_out`` is strobed only in shift mode.
     - Taken on its reason by sign-off. Read-back of the ``scan_out`` false path above.
   * - ``[[inserted]]``: scan flops and chains, ``scan_en`` held at 0, scan ports
     - all
     - Scan flops are swapped in after the floorplan and stitched after global
       placement, so the RTL lacks them.
     - Sign-off equiv and rtl compare the functional mode. ``make scan_flush`` traces
       every chain in the final netlist and shifts a pattern through it.

The sign-off configuration has no ``[[allow]]`` entry, so the final netlist is held to
no latch, loop, constant output or unread input at all.

Release 1.1
-----------

Release 1.1 adds the header-error flags in STATUS[9:8] and raises ID to 0x55B4_0002 (see
Header-error flags in the interface specification). It was made as a functional ECO on the
final layout of release 1.0, so the outline, pins, clock trees, grid and every released cell
stay where they were. What changes for the level above:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Registers added
     - none
     - ``header_error[0]`` (dn) and ``header_error[1]`` (up), scan flops on the ``core_clk``
       tree
   * - Registers whose next state changed
     - none
     - ``u_cfg.cfg_resp_data[0]``, ``[1]`` (ID), ``[8]`` and ``[9]`` (STATUS flags)
   * - Scan chain ``scan_in[3]``
     - 1,477 flops, inverted
     - 1,479 flops, inverted; the longest chain is now 1,479 cycles
   * - LEF
     - ``views/usb4_decode.lef``
     - unchanged, byte for byte
   * - Liberty
     - ``views/usb4_decode_slow.lib``, ``views/usb4_decode_fast.lib``
     - ``views/1.1/usb4_decode_slow.lib``, ``views/1.1/usb4_decode_fast.lib``
   * - Constraints, port budgets, exceptions
     - as above
     - unchanged

``make eco_views`` writes the views of 1.1 from the ECO layout into
``build/usb4_decode/results/asap7/usb4_decode/eco/views/`` and ``make eco_views_check`` reads
them back as for 1.0. Clock insertion, skew, the exception read-back and the scan flush were
run again on the ECO layout (``make eco_checks``); their figures are in the record of run
r10, which signed off both releases. Both flags come out of configuration reads only, so no port timing changes.

Release 1.2
-----------

Release 1.2 carries the function of 1.1 in a new layout with less power, from synthesis on
(runs r11 and r12 in ``runs/``). The port functions, port budgets and timing exceptions are
those of 1.1. What changes for the level above:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Outline and pins
     - 276.009 x 185.455 um; pins on M4 (west, east) and M5 (south)
     - the same outline, layers and edge regions; pin positions inside the regions moved,
       so the LEF differs (``views/1.2/usb4_decode.lef``)
   * - Liberty
     - ``views/1.1/``
     - ``views/1.2/usb4_decode_slow.lib``, ``views/1.2/usb4_decode_fast.lib``
   * - Output slew
     - no limit (out_trig_hit 167 ps in r07)
     - at most 80 ps on every output
   * - Clock insertion and skew at SS, core_clk
     - 297.5 and 25.1 ps
     - 325.7 and 45.4 ps; the macros are clocked through their own clock gates
   * - Clock insertion and skew at SS, rx_clk and shift
     - 182.4 and 22.5 ps, 338.8 and 44.0 ps (1.0)
     - 173.6 and 13.5 ps, 365.4 and 45.4 ps
   * - Power on the workload at TT
     - 247.7 mW, 177.2 mW of it in the macros
     - 182.3 mW, 112.9 mW of it in the macros
   * - Static IR drop with the block's own straps as sources
     - 1.89% VDD, 1.97% VSS
     - 1.28% VDD, 1.33% VSS
   * - Scan chains
     - 16 chains, longest 1,479
     - 16 chains with the same flops, lengths, ports and last flops as 1.0, in a new order
       inside each chain, so patterns must be generated again
   * - Reset
     - the crossing FIFO handshake registers start unknown in gate simulation
     - they are reset, and every control output is known after reset from unknown flops

The clock figures come from ``make clock_final`` on r12d and the power and drop from its
sign-off run. The rx_clk and shift figures of 1.1 were not measured apart from 1.0's, and the
ECO kept the trees of 1.0. A top that balanced its clocks to the insertion of 1.0 or 1.1 must
take the 28 ps later core_clk of 1.2 into account.

Release 1.3: the 1.6 GHz grade
------------------------------

Release 1.3 carries the function of 1.1 with core_clk at 0.625 ns, built from synthesis on as
the flow variant ``grade_1600`` (runs r14 to r20 in ``runs/``; the figures below are those of
r20). Its limits are those of the
1.406 GHz block with the core period at 0.625 ns: the port budgets stay in ps, so the block
keeps 284 ps for a configuration input and 249 ps for an output (see the interface
specification, The 1.6 GHz grade). What changes for the level above, against 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (1.406 GHz)
     - Release 1.3 (1.6 GHz)
   * - Outline and pins
     - 276.009 x 185.455 um; pins on M4 (west, east) and M5 (south)
     - the same outline, layers and edge regions; pin positions inside the regions moved
       (``views/1.3/usb4_decode.lef``)
   * - Liberty
     - ``views/1.2/``
     - ``views/1.3/usb4_decode_slow.lib``, ``views/1.3/usb4_decode_fast.lib``, written one
       corner a session and read back within 0.41 ps (SS) and 0.42 ps (FF) of the layout
   * - Clock insertion and skew, core_clk, SS / FF
     - 325.7 and 45.4 ps at SS
     - 326.8 and 48.4 ps / 212.2 and 29.3 ps
   * - Clock insertion and skew, rx_clk, SS / FF
     - 173.6 and 13.5 ps at SS
     - 198.7 and 22.9 ps / 126.5 and 16.6 ps; the falling-edge registers (lanes and the
       crossing FIFOs' write pointers) are sinks of the same tree, counted from the falling edge
   * - Clock insertion and skew in shift mode (scan_clk through both OCCs), SS / FF
     - 365.4 and 45.4 ps at SS
     - 368.0 and 48.4 ps / 242.6 and 32.3 ps; scan_clk branches 11.4 ps apart at SS
   * - Receive lanes
     - taken at the rising edge of rx_clk
     - taken at the falling edge, then at the rising edge as before: the hold check of a
       lane input lies half an rx_clk period from its launch, and the receive inputs need
       no hold cells (the Liberty's hold values of the lanes show it)
   * - Scan chains
     - 16 chains
     - 16 chains, 1,070 to 1,478 flops; the 142 falling-edge registers (132 lane registers,
       10 write-pointer registers of the crossing FIFOs) are not in a chain, the rising-edge
       registers beside them are
   * - Sideband divider after reset
     - 175
     - 199 (1 Mb/s at 0.625 ns)
   * - Power on the workload at TT
     - 182.3 mW, 112.9 mW of it in the macros
     - 189.5 mW, 113.1 mW of it in the macros (run r20)
   * - Static IR drop with the block's own straps as sources
     - 1.28% VDD, 1.33% VSS
     - 1.62% VDD, 1.41% VSS (run r20)

The timing exceptions of 1.3 (``release_1.3/constraints/asynchronous.sdc`` and the mode
files) are those of the exception table above, each with the same proof or bench assertion,
with every bound of one core period at 625 ps in place of 711.2 ps. The bound from
``scan_en`` to the OCCs' functional synchronizers in shift mode is the input budget plus one
core period, 1,625 ps; 1.0 states the same rule and sets 2,000 ps (the sum is 1,711 ps there). ``make g16_checks``
reads each exception back on the final netlist at 0.625 ns. The write-pointer crossing of each
FIFO starts in 1.3 at its falling-edge register ``write_gray_fall`` in place of the writer's
``write_gray`` (sign-off's crossing entry names it); the SDC bounds it by clock, unchanged.

The clock figures come from ``make g16_checks`` (``scripts/clock_report.tcl``) on the final
layout of r20 with the flow's extraction; the FF figures of 1.2 were not measured apart.
A top that balanced its clocks to 1.2 must take 1.1 ps later core_clk and 25.1 ps later
rx_clk at SS into account.


Release 1.4: full scan of the 1.6 GHz grade
-------------------------------------------

Release 1.4 is the 1.4 logic laid out with the flow of 1.3, and then its 142 falling-edge
registers made scan flops in place by an ECO (run r27). Outline, pins, macros and grid are those
of 1.3; placement, clock trees and wiring are new. What changes for the level above, against 1.3:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Outline and pins
     - ``views/1.3/usb4_decode.lef``
     - the same outline, pins and layers (``views/1.4/usb4_decode.lef``)
   * - Liberty
     - ``views/1.3/``
     - ``views/1.4/usb4_decode_slow.lib``, ``views/1.4/usb4_decode_fast.lib``, written one
       corner a session and read back within 0.40 ps of the layout at SS and at FF
   * - Clock insertion and skew, SS / FF
     - core 326.8/48.4 and 212.2/29.3 ps, rx 198.7/22.9 and 126.5/16.6 ps, shift
       368.0/48.4 and 242.6/32.3 ps
     - core 303.0/30.0 and 203.4/24.3 ps, rx 198.0/22.8 and 127.3/15.8 ps, shift
       345.2/33.0 and 232.6/27.6 ps; the twins sit on the leaves of the flops they replace
   * - Scan chains
     - 16 chains of 1,070 to 1,478 flops; 142 falling-edge registers outside
     - 16 chains; scan_in[11] and scan_in[12] (rx_clk) have 1,141 and 1,142 flops, the first
       71 of each falling-edge twins; the longest chain has 1,478
   * - Scan coverage
     - 22,822 of 22,994 flops (99.25%)
     - 22,966 of 22,996 flops (99.87%); only the OCC flops and reset synchronizer stages stay out
   * - Chain description
     - none
     - ``views/1.4/scan_chains.txt`` (see Scan chain view)

Shifting. The rx_clk chains of 1.4 shift at the falling edge of ``scan_clk`` through their
first 71 flops and at the rising edge through the rest, the usual mixed-edge order. The
first twin samples ``scan_in`` at the falling edge, half a period after the rising edge
from which the tester's 1 to 3 ns count, and the last twin hands its bit to the first
rising-edge flop half a period later. A load still takes as many shift cycles as the chain
has flops, but on unload the first bit of such a chain appears at ``scan_out`` one cycle
earlier than in a chain of rising-edge flops. The tester must drive ``scan_in`` away from
the falling edge, as the interface's 1 to 3 ns after the rising edge do; a tester that
changed it at the fall would race the twins.

Scan enable. ``scan_en`` changes 0 to 1 ns after the falling edge, which is the edge at
which the twins shift, so their SE pins need hold delay that the rising-edge flops do not.
Each leaf's twins hang on a branch buffer of their own, where that delay sits; the trunk to
the OCCs' synchronizers is that of 1.3. No new timing exception is needed: every new path is
timed in shift mode at the 10 ns ``scan_clk`` period, and in capture mode ``scan_en`` is held
low, so a twin takes its data pin through the scan multiplexer as the plain flop did.

Open items
----------

* The timing of shift mode holds both resets released. The bench run ``scan_modes``
  keeps ``rx_rst_n`` low through test mode instead, since the RTL has no chains and the
  receive side would otherwise overrun the tagger. The reset is still through every
  capture window, as the specification requires.
* The functional removal cut has no formal proof. It rests on sign-off's crossing
  check of the reset synchronizers and on the reset bench runs.
* The read-back ran on the flow's SPEF, at SS in every mode and at FF in capture only.
  func and shift were not read back at FF.

Hand-off views
--------------

``make views`` writes every view from the final layout into
``build/usb4_decode/results/asap7/usb4_decode/base/views/``, with one layout session for each
corner and mode. The Liberty and the SDCs are written from the constraints without their port
drivers, because the level above drives the ports with its own cells.

.. list-table::
   :header-rows: 1

   * - File
     - Corner and mode
     - Rebuilt by
   * - ``usb4_decode.gds``
     - none (copy of the final GDS)
     - ``make views``
   * - ``usb4_decode.lef``
     - none
     - ``make views``, committed under ``views/`` by ``make views_commit``
   * - ``usb4_decode_slow.lib``
     - SS, 0.63 V, 100 C, functional
     - ``make views``, committed under ``views/`` by ``make views_commit``
   * - ``usb4_decode_fast.lib``
     - FF, functional
     - ``make views``, committed under ``views/`` by ``make views_commit``
   * - ``usb4_decode.v``
     - none
     - ``make views``
   * - ``usb4_decode_slow.spef``, ``usb4_decode_fast.spef``
     - SS and FF
     - ``make views``
   * - ``usb4_decode_func.sdc``, ``usb4_decode_shift.sdc``, ``usb4_decode_capture.sdc``
     - one mode each, port budgets placed at SS
     - ``make views``

Notes for the level above:

* The delay arcs of the Liberty carry no on-chip variation. The level above must derate
  them by its 5% early and late cell derates, as it does any cell. The setup and hold
  values of the inputs already contain the block's own derates.
* The model has no exception that names ``-through`` or ``-to``, so the path from
  ``core_rst_n`` to ``cfg_ready`` is a plain combinational arc there, without its bound.
* The LEF closes every layer that the block uses, M1 to M9, over the whole outline. The
  supply pins are the VDD and VSS straps on M9.
* The kit has one set of extraction rules, so the two SPEF files differ only in the last
  digit of a few values.
* The port budgets of each SDC count from the clock pin of one register near the mean
  arrival (``-reference_pin``), picked with the SS delays.

``make views_check`` reads each view back in a fresh session, and ``make signoff`` runs it
ahead of the sign-off command. It fails on a missing file, a view that does not read, or a mismatch:

* the GDS must equal the flow's final GDS;
* the LEF, read with the kit's technology LEF, must be the size of the die, with every port
  of the netlist as a pin on its edge (west and east on M4, south on M5), supply pins on M9
  and obstructions on M1 to M7;
* the netlist is read with the SPEF of each corner, and every net with a load must have
  parasitics;
* each SDC is read onto the netlist alone, and any warning fails it;
* each Liberty is timed in a wrapper against the netlist and SPEF of its corner, both with
  input and output delays of 0 from the clock port. The setup and hold slack of every
  configuration, receive and output port must agree within 1 ps.

On r06 the largest difference was 0.69 ps at SS and 0.46 ps at FF, over 1,034 port slacks
at each corner. Without the derates on the model, the outputs came out 17 to 25 ps
optimistic at SS. ``cfg_ready`` is not compared, because of its reset path. The sideband,
reset and scan ports are not compared either. ``tests/cases/views_setup_raised.py`` raises
one setup table by 5 ps and ``tests/cases/views_shift_unmatched.sdc`` names objects that do
not exist. With both in place, the check failed on each of them.
