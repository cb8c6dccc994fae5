Design plan
===========

usb4_decode is the link-decode and tunnel-state block of the capture ASIC of a USB4
protocol analyzer. It taps one link, decodes both directions, tracks the state of
every path, runs the trigger units and hands a fixed-latency, time-stamped copy of
each direction to the capture memory. It is one flat level in ASAP7, closed at
1.406 GHz at SS (0.63 V, 100 C), with 24 SRAM macros. What the ports do is in the
interface specification. This note gives how it is built and why.

Data flow
---------

Each direction runs west to east across the die::

  lanes -> lane front end -> bonding -> crossing FIFO -> parser -> path context -> tagger -> out_<dir>_*
  (rx_clk, west strip)                 (2 x 32x46)       (core)    (4 x 256x128     (2 x 256x34,
                                                                     + 256x64)        east strip)
                                                          \-> trigger units -> out_trig_hit

The sideband decoders and the configuration port sit beside this path. All units
after the crossing run at a fixed number of core cycles, so the receive-to-output
latency moves only with the crossing's synchronizer.

Units
-----

Lane front end (rx_clk, four instances)
  A 66-bit window of the last two lane words and a 33-way shifter take 33 bits at the
  candidate header position each cycle. The lock state machine checks the header of
  every block, slips one bit after each bad candidate while hunting, and declares or
  drops lock as the interface specification gives. The gearbox removes the header and
  gives exactly 32 payload bits a cycle. The descrambler advances its LFSR 32 steps a
  cycle over data blocks. Ordered sets, and SYNC ordered sets among them, are flagged.

Bonding and FIFO writer (rx_clk, one per direction)
  Each lane's words wait in an 8-entry flop FIFO. At the first SYNC ordered set seen
  on both lanes within the skew window the read sides are aligned, and from then on
  one 64-bit word a cycle is written to the crossing FIFO, with its link kind and the
  lane status bits.

Crossing FIFO (one per direction)
  Two fakeregfile_32x46 side by side form 32 entries of 92 bits: data, link kind,
  lock and deskew status. Pointers are Gray coded and cross through two-register
  synchronizers. The reader takes an entry as soon as the synchronized write pointer
  shows it and registers it, so a word is presented to the parser at the 4th or 5th
  core edge after the rx_clk edge that wrote it. See Crossing reset for the reset
  handshake.

Packet parser (core_clk, one per direction)
  Frames packets on 64-bit words, checks the HEC, hunts for framing, decodes
  path-configuration packets and emits one context operation per framed packet, in
  receive order, together with the word stream.

Path context (core_clk, one per direction)
  Four banks, bank = HopID[9:8], entry = HopID[7:0], each a fakeram_256x128 (state)
  and a fakeram_256x64 (statistics). See Context schedule.

Trigger units (core_clk, ``TRIGGER_COUNT``)
  The word streams and the context results are registered once per direction in the
  array and again at each unit. Each unit compares the header, the state after the
  packet's operation and one payload word, and fires at a fixed offset from the
  header.

Tagger (core_clk, one per direction)
  A delay line of fixed length on two fakeram7_256x34 used as one 68-bit single-port
  memory, the 64-entry stamp FIFO and the output registers. See Tagger.

Sideband decoder (core_clk, one per wire), configuration port, time base
  As the interface specification gives them.

OCCs and resets
  ``u_core_occ`` and ``u_rx_occ`` are the roots of the two trees. See Clocks.

Size
----

Every unit is built at full size, with ``TRIGGER_COUNT`` at 24, the top of its range.
Synthesis gives 76,652 cells (run r04), about 76,700 against the estimate of 85,000.
Nothing is padded and no function is cut. The estimate was high for the lane front
ends, the parsers and the sideband decoders, whose measured logic is a third to a
quarter of the planned size. Each trigger unit came out at about 1,880 cells against
2,350 planned, and the 24 units hold 59% of the cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Planned cells each
     - Synthesized cells
   * - Lane front end
     - 4
     - 2,500
     - 3,641
   * - Bonding and FIFO writer
     - 2
     - 1,800
     - 3,217
   * - Crossing FIFO reader and wrapper
     - 2
     - 500
     - 578
   * - Packet parser
     - 2
     - 2,500
     - 1,235
   * - Path context
     - 2
     - 4,500
     - 6,930
   * - Trigger unit
     - 24
     - 2,350
     - 45,045 (1,793 to 1,894 each)
   * - Trigger array (broadcast and collect)
     - 1
     - 2,000
     - 921
   * - Tagger
     - 2
     - 6,000
     - 11,570
   * - Sideband decoder
     - 2
     - 1,200
     - 808
   * - Configuration port
     - 1
     - 2,500
     - 1,165
   * - Time base, OCCs and resets
     - 1
     - 1,000
     - 666
   * - Top-level glue (port and pipeline registers)
     - 1
     - 0
     - 876
   * - Total
     -
     -
     - 76,652

The counts are those of the synthesis report of units (``synth_units.txt`` in the
synthesis reports). Layout adds scan, clock, hold and repair cells on top.

Core pipeline
-------------

Cycle P0 is the cycle in which a word is presented to the parser by the crossing
FIFO's output register. Every later position is fixed:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - P0
     - word at the parser input, time base sampled for its stamp
   * - P0 + 2
     - word stream and context operation leave the parser (O0)
   * - O0 + 8
     - context result of the operation, retimed to this fixed cycle
   * - O0 + 14
     - trigger hit at ``out_trig_hit``
   * - O0 + 136
     - word at ``out_<dir>_*`` (P0 + 138)

These constants stand in ``usb4_decode_pkg``. The hit leads its header word at the
output by 122 cycles, so the capture memory can keep pre-trigger data.

Receive latency budget:

.. list-table::
   :header-rows: 1

   * - Segment
     - Core cycles
   * - lane front end and bonding, from the block's header
     - about 11
   * - crossing, write to parser input
     - 4 to 5
   * - parser to output
     - 138
   * - total, as the bench measures it from the receive edge
     - 153 to 154, limit 200

Context schedule
----------------

The context is the block's critical loop. An operation takes two core cycles of its
bank's single port: the read on an even edge of a free-running slot toggle, the
write-back on the next odd edge. At most one operation issues per even edge, whatever
its bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Operation n
     - Operation n+1 (same bank)
   * - t (even)
     - read issued
     -
   * - t+1
     - read data registered
     -
   * - t+2
     - result registered (forward mux, 40-bit adds, state update)
     - read issued
   * - t+3
     - result written
     - read data registered
   * - t+4
     -
     - result registered, from operation n's result register when the HopIDs match
   * - t+5
     -
     - result written

* Operation n+1 reads before operation n's write lands, so the forward compare is
  only against the one result in flight. Operation n+2 reads after it.
* Parser operations (packets and path configurations) enter a header queue in receive
  order and issue on the first free even edge. The crossing can deliver two words in
  adjacent cycles, so two operations can arrive one cycle apart, and an operation
  that arrives in an odd cycle waits for the next even one. Operations arrive at most
  once per 2.25 cycles on average, and the queue never holds more than two.
* Configuration-port accesses take only even edges on which no parser operation
  issues. They are ordered by the same forward compare. At full line rate of one-word
  packets about one even edge in nine is free.
* Results are retimed to O0 + 8, so trigger hits and stamps keep a fixed offset from
  the receive data, whatever the wait was.
* After a core reset, the clear writes every entry of all eight macros on every edge,
  256 cycles, while receive words are dropped and ``cfg_ready`` is low.
* The SRAM read path (clock to ``rd_out``, 218 ps, 240 ps with the 10% derate for a
  typical-only view) ends at a register, and the 40-bit adders work register to
  register. No SRAM-to-SRAM path exists in one cycle.
* Since at most one operation issues per even edge and words arrive once per 2.2497
  cycles with at most two in adjacent cycles, every operation issues on its first or
  second eligible even edge. Its result register is loaded 4 to 7 cycles after it
  arrived, and a hold register with the operation's arrival tag delivers it at O0 + 8.

Trigger units
-------------

Each unit keeps a short line of per-packet slots. The header condition enters at
O0 + 3, the payload condition is settled when word j of the packet passes (or when a
new header, an ordered set or an error word ends the chance), the state condition
arrives with the context result, and the decision on the oldest slot is registered at
O0 + 13, with COUNT and THRESHOLD applied into the hit register at O0 + 14. Registers
of unit i stand at 0x0100 + 16 i, up to 0x027F for 24 units.

Tagger
------

The tagger delays each direction by a fixed number of cycles in two fakeram7_256x34
used as one 68-bit single-port memory (64 data bits and 4 kind bits). Every arriving
word is stored, at sequential addresses. A shift register of arrival bits, as long as
the delay, says when the next word is due, and its read always takes the port in that
cycle. A word that arrives in a read cycle waits in a four-entry write queue and is
written in the next free cycle. Words arrive on at most 0.45 of the cycles, so reads
and writes take at most 0.9 of them.

At the output each word gets its arrival time from the output-side time copy and the
stamp of its packet. The copy follows the time base 137 cycles late, values and loads
alike, and the output register takes it once more, so a word's stamp is the time base
of its parser cycle, 138 cycles before it leaves. No subtraction is needed, and a load
shows in the stamps exactly from the words that arrive after it. The 16-bit stamp waits in
a 64-entry flop FIFO from the context result to the packet's header word. At most 57
packets of one word fit in the delay, so 64 entries suffice.

Crossing reset
--------------

The two sides of a crossing FIFO share one reset sequence, with flags that cross in
both directions through synchronizers.

* A reset of either side raises that side's request flag. The other side stops
  writing or reading as soon as it sees the flag.
* The writer keeps its pointer where it stands until it sees the reader's
  acknowledgement, so the reader never sees a cleared write pointer before it knows
  of the reset. Only then does it clear the pointer.
* The reader ignores the write pointer while any flag is up, clears its own pointer
  and signals a break to the parser, which cuts the open packet short.
* Each side leaves the sequence only when its own reset has ended and it has seen the
  other side's flag fall, and the writer holds its cleared pointer for two rx_clk
  cycles before its flag falls, so the reader sees the cleared pointer first.

The round trip takes about three rx_clk and three core_clk cycles. The interface
specification asks each reset to be at least 8 cycles of its own clock, so that every
synchronizer and pipeline register of its domain is cleared. The sequence then
completes by itself.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - PLL through ``u_core_occ``
     - 0.7112 ns
     - 21 ps
     - 8 ps
   * - rx_clk
     - PHY through ``u_rx_occ``
     - 1.6 ns
     - 48 ps
     - 8 ps
   * - scan_clk
     - tester
     - 10 ns
     - 300 ps
     - 8 ps

Each OCC joins two clock gates by an OR cell: one on its functional clock, one on
scan_clk. The scan_clk gate is enabled by scan_en itself, so no scan_clk edge reaches
the tree after scan_en falls and shifting resumes with no dead cycle, alike in both
OCCs. The functional gate passes the functional clock in functional mode and exactly
two pulses after each fall of scan_en in test mode. A handshake over synchronizers
closes one side before the other opens when test_mode changes. Its select registers
clear asynchronously to the functional selection while the domain's reset is
asserted with test_mode low, so a stopped scan_clk at power-up cannot leave the
domain without a clock. The SDC selects the path of each mode by case analysis 0 on
the enable pin of the gate that the mode does not use.

In shift mode both trees form the scan_clk domain. After the tree is built, the
scan_clk branches from the south pin to the two OCCs are rebuilt with matched
repeaters, and a delay line between the rx OCC's scan gate and its OR cell makes up
the 90 ps by which the rx tree is shorter than the core tree. The functional and
capture clocks do not pass that line. The routed ECO stage trims both delay lines on
extracted wires.

core_clk and rx_clk are asynchronous. Every crossing has a set_max_delay and a hold
false path, never a clock group.

Floorplan
---------

The core is about 270 by 180 um (1.5:1, long axis west to east) at 62% utilization of
cells and macros. The layout scripts find every object by query.

* West strip: the rx_clk domain, downstream lanes south and upstream north, the rx
  OCC beside the rx_clk pin. The four crossing regfiles stand at its east side, pins
  facing east (MY) to the core readers.
* Context rows: downstream banks along the south edge, upstream banks along the north
  edge. Each bank is a state and a statistics macro mirrored about a 12 um pin channel
  that holds the bank's read and result registers.
* Middle band: both streams, the parsers, the context pipelines and the trigger array.
* East strip: the tagger macros, one pair per direction near its corner, then the
  stamp logic, the output registers and the configuration port.
* Power: M1 and M2 followpins, a mesh on M8 and M9 with via stacks down to M2, and M5
  straps over each macro to reach its M4 pins. M3 to M7 carry signals.

Power grid
----------

The supply pins are the M9 straps (1.2 um wide, 5.4 um pitch a net), which sign-off
feeds as ideal sources. M8 straps of the same size cross them over each macro, and
via stacks with two columns of cuts take the mesh down to the M1 and M2 rails. Each
macro is reached by M5 straps (0.12 um) over its M4 pin rails, joined to the M8 straps
by stacks of two cuts a layer, which the M5 width and the deck's 640 nm limit on the
M6 pad allow. With sign-off's resistances (11.8, 8.2 and 8.2 ohm a cut on V5, V6 and
V7) such a stack has 14.1 ohm from M5 to M8.

The grid is sized for sign-off's power figures, which are higher than the
specification's macro assumption: in the workload each register file draws 6.6 mW
(its view's access energy at both clocks plus the specification's 1 mW), 9.4 mA at
0.7 V, on a 6.08 by 16.8 um footprint, the highest current density of any macro. The
limit of 3% is 21 mV. The cell area drops at most 8 mV (1.1%), so the path
from M9 to a register file's pins gets 2%, 14 mV, of which 9 mV for the stacks.

* With the other macros' M5 pitch of 2.16 um, a register file had three M5 straps
  and nine stacks a net. Each carried about 1.05 mA, 15 mV, and sign-off read
  21.6 mV (3.09%) on VDD at the register files (run r04).
* The stacks needed: 14.1 ohm x 9.4 mA / 9 mV = 15. The three M8 straps a net over
  the macro's height are fixed by the mesh, so each register file needs five M5
  straps a net, a pitch of at most 1.2 um on its 6.08 um width. The grid uses 1.08 um (45
  tracks of the 24 nm M5 grid), in a macro grid of the register files' own. The
  other macros keep 2.16 um, since their current density is lower (5.9 mV at the
  256x34 taggers in run r04).
* Sign-off then read 13.2 mV (1.89%) on VDD and 13.8 mV (1.97%) on VSS, both still at
  the register files, against 13 mV foreseen (run r06).

The grid stays on M8 and M9 above the signal layers, with the M1 and M2 rails and the
M5 straps over the macros aside, and the floorplan check holds it there.
