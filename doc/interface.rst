Interface specification
=======================

usb4_decode taps both directions of one USB4 link. It takes the four receive lanes
from the PHY, decodes the 128b/132b blocks and the transport-layer packets of each
direction, keeps the state and statistics of every path, runs the trigger units on
every packet and delivers each received word, stamped with its arrival time and its
path state, a fixed number of core cycles later. A valid/ready link from the capture
memory controller sets it up and reads it back. This document gives what is seen at
the ports, fully enough to verify the block from it.

The two directions are called ``dn`` (from the upstream router) and ``up`` (towards
it). Every rule below holds for each direction alone unless it says otherwise.

Ports
-----

The top module is ``usb4_decode`` with the parameter ``TRIGGER_COUNT`` (4 to 24).

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.406 GHz (0.7112 ns).
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously.
   * - ``rx_clk``
     - in
     - 1
     - PHY word clock, 625 MHz (1.6 ns), asynchronous to ``core_clk``.
   * - ``rx_rst_n``
     - in
     - 1
     - Receive reset, active low, asserted asynchronously.
   * - ``rx_dn_lane0``, ``rx_dn_lane1``, ``rx_up_lane0``, ``rx_up_lane1``
     - in
     - 33
     - Receive lanes, 33 bits per ``rx_clk`` cycle, bit 0 first on the wire.
   * - ``cfg_valid``, ``cfg_last``, ``cfg_data``
     - in
     - 1, 1, 32
     - Configuration beats from the capture memory controller.
   * - ``cfg_ready``
     - out
     - 1
     - A beat is taken at a rising ``core_clk`` edge where ``cfg_valid`` and ``cfg_ready`` are both high.
   * - ``cfg_resp_valid``, ``cfg_resp_data``
     - out
     - 1, 32
     - Read responses, valid only, one beat per cycle.
   * - ``out_dn_valid``, ``out_dn_data``, ``out_dn_tag``
     - out
     - 1, 64, 68
     - Delayed and stamped downstream words.
   * - ``out_up_valid``, ``out_up_data``, ``out_up_tag``
     - out
     - 1, 64, 68
     - Delayed and stamped upstream words.
   * - ``out_trig_hit``
     - out
     - ``TRIGGER_COUNT``
     - Bit *i* pulses for one cycle when trigger unit *i* fires.
   * - ``sb_dn``, ``sb_up``
     - in
     - 1
     - Sideband wires, asynchronous.
   * - ``out_sb_dn_valid``, ``out_sb_dn_event``, ``out_sb_dn_data``, ``out_sb_dn_state``
     - out
     - 1, 2, 8, 3
     - Sideband events and lane initialization state of ``sb_dn``.
   * - ``out_sb_up_valid``, ``out_sb_up_event``, ``out_sb_up_data``, ``out_sb_up_state``
     - out
     - 1, 2, 8, 3
     - The same for ``sb_up``.
   * - ``scan_clk``
     - in
     - 1
     - Tester clock, 100 MHz; shift clock and each OCC's slow source.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls (see Test modes).
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chains, inserted in layout. ``scan_out`` shows the last register of each chain and has no meaning outside shift mode.

All outputs except ``cfg_ready`` change only after rising ``core_clk`` edges.
In functional mode ``test_mode`` and ``scan_en`` are low.

Receive lanes
-------------

Block format
~~~~~~~~~~~~

Each lane carries a serial stream of 132-bit blocks, 33 bits per ``rx_clk`` cycle,
bit 0 of the port first. A block is a 4-bit sync header followed by 128 payload bits
(16 bytes, byte 0 first, each byte least significant bit first). Calling the header
bits h0 to h3 in wire order:

.. list-table::
   :header-rows: 1

   * - h0 h1 h2 h3
     - Block
   * - 0 0 1 1
     - Data block, payload scrambled.
   * - 1 1 0 0
     - Ordered-set block, payload not scrambled.
   * - any other
     - Bad header.

Because 132 = 4 x 33, a block spans exactly four ``rx_clk`` cycles, at any of the 132
bit positions.

Block lock
~~~~~~~~~~

Each lane searches for the header position, one candidate at a time. Block lock is
declared after 8 consecutive good headers at one position, and dropped after 4
consecutive bad headers. A lane that receives correct blocks gains lock within
1,200 ``rx_clk`` cycles. Blocks received without lock produce error words. After an rx
reset, up to three of the 8 headers may have been taken before ``rx_rst_n`` rose.

Scrambling
~~~~~~~~~~

The payload bits of data blocks are scrambled by a 23-bit LFSR with polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. With the state s[22:0], each payload bit in
wire order is XORed with s[22], and the state then steps to
{s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]}. The LFSR steps only over data
block payload bits, never over headers or ordered sets.

An ordered-set block whose byte 0 is 0x2D is a SYNC ordered set. After each SYNC block
the LFSR of its lane is set to 23'h1DBFBC, so the next data block starts from that
seed. A lane's data blocks are error words until its first SYNC block after lock.
A bad header stops the lane's descrambler: its data blocks are error words until its
next SYNC block.
Ordered sets of other types (byte 0 other than 0x2D) are passed on unchanged.

Words and bonding
~~~~~~~~~~~~~~~~~

Each lane gives one 32-bit payload word per ``rx_clk`` cycle, four per block (word
bit 0 is the first payload bit of that quarter of the block). The two lanes of a
direction are deskewed against their SYNC ordered sets, which the transmitter sends
on both lanes at once, and are joined into one 64-bit word per ``rx_clk`` cycle:
bits [31:0] from lane 0 and [63:32] from lane 1. The lane skew may be up to 8
``rx_clk`` cycles (12.8 ns, 264 bit times). SYNC ordered sets on a lane must be at
least five blocks apart. The word's link kind is:

.. list-table::
   :header-rows: 1

   * - Link kind
     - Value
     - Condition
   * - data
     - 0
     - Both lanes in lock, descrambler running, deskewed, data blocks.
   * - ordered set
     - 1
     - Both lanes in lock, deskewed, ordered-set blocks. Data is the unscrambled payload.
   * - error
     - 2
     - Any other case. Data is zero.

Deskew is gained at the first SYNC ordered set seen on both lanes within the skew
window after both lanes lock, and lost when either lane loses lock. Every ``rx_clk``
cycle of a direction produces exactly one word, so each direction delivers one word
per 1.6 ns, 40 Gb/s of data words when no ordered sets are sent.

Transport packets
-----------------

Framing
~~~~~~~

Packets start at word boundaries, at most one per word. A packet is a 32-bit header
in bits [31:0] of its first data word, followed by ``length`` payload bytes from bit
32 of that word onwards, padded to the end of a word. A packet therefore takes
ceil((4 + length) / 8) data words, 1 to 33. Ordered-set words inside a packet do not
count as packet words and do not end it.

.. list-table:: Header (bits of the 32-bit header)
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - PDF, protocol defined field
   * - [27]
     - SuppID
   * - [26:16]
     - HopID (11 bits). The path context uses HopID[9:0]; HopID[10] is ignored there.
   * - [15:8]
     - Length, payload bytes, 0 to 255
   * - [7:0]
     - HEC

The HEC is the CRC-8 with polynomial x^8 + x^2 + x + 1 over header bits [31:8],
most significant bit first, initial value 0x00, XORed with 0x55 at the end. A header
is good when its HEC matches.

Parser states
~~~~~~~~~~~~~

The parser of each direction is either hunting or framed.

* Framed, between packets: an all-zero data word is idle. Any other data word is a
  header. A good header starts a packet. A bad header sends the parser to hunting,
  and that word is hunted as below.
* Framed, inside a packet: data words are the packet's words. An error word cuts the
  packet short and sends the parser to hunting.
* Hunting: each non-zero data word with a good header is a candidate. Framing is
  accepted when the first non-zero data word after the candidate's words is a good
  header; all-zero data words before it are idle (new in release 1.4; in releases 1.0
  to 1.3 the data word exactly ``words(candidate)`` data words later must be a good
  header). That second header starts the first framed packet. If it is not a good
  header, that word is examined as a new candidate. While a candidate is pending,
  other words are not candidates. An error word also drops a pending candidate.

The parser starts hunting after a core reset, after receive data was dropped (see
Resets) and after a bad header or an error word. Words seen while hunting, including
the candidate and its payload, are unframed: they reach the output with their data
but start no context update and fire no trigger.

Path-configuration packets
~~~~~~~~~~~~~~~~~~~~~~~~~~

A framed packet with HopID 0, PDF 0x2 and length 4 is a path-configuration packet.
Its 32-bit payload (data bits [63:32] of its only word) gives:

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Field
   * - [9:0]
     - Target HopID of the same direction
   * - [13:10]
     - Adapter type
   * - [21:14]
     - Path flags
   * - [29:22]
     - Credits
   * - [30]
     - 1 activates the path, 0 deactivates it
   * - [31]
     - Reserved, ignored

It updates the target entry instead of entry 0 (see Path context). Other packets on
HopID 0 are ordinary packets of path 0.

Path context
------------

Each direction keeps one entry per HopID[9:0], 1,024 entries, of 128 bits of state
and 64 bits of statistics. All entries are zero after the clear that follows a core
reset.

.. list-table:: Path state
   :header-rows: 1

   * - Bits
     - Field
     - Updated by
   * - [0]
     - active
     - path configuration
   * - [4:1]
     - adapter type
     - path configuration
   * - [12:5]
     - path flags
     - path configuration
   * - [15:13]
     - reserved, zero
     -
   * - [23:16]
     - credits
     - path configuration
   * - [27:24]
     - PDF of the last packet
     - packet
   * - [35:28]
     - length of the last packet
     - packet
   * - [51:36]
     - packets since the last path configuration, wraps at 2^16
     - packet (+1), path configuration (cleared)
   * - [63:52]
     - reserved, zero
     -
   * - [111:64]
     - arrival time of the last packet's header word
     - packet
   * - [127:112]
     - reserved, zero
     -

.. list-table:: Statistics
   :header-rows: 1

   * - Bits
     - Field
   * - [39:0]
     - byte counter, adds the length of every packet, wraps
   * - [63:40]
     - packet counter, adds 1 for every packet, wraps

Every framed packet (good header) is one context operation, in receive order, on
entry HopID[9:0] of its direction, except a path-configuration packet, whose operation
is on its target entry:

* Packet: PDF, length and arrival time are written, the packet count since the last
  configuration and both statistics counters advance. Reserved bits keep their value
  (zero unless a configuration write set them).
* Path configuration: active, adapter, flags and credits are written from the payload
  and the count since configuration is cleared. Activation (bit 30 set) also clears
  both statistics counters. Deactivation keeps them.

Each operation sees the results of every operation of its direction received before
it, including path configurations, and of every configuration-port access ordered
before it (see Ordering).

The stamp of a packet is bits [15:0] of the state after its operation. For a
path-configuration packet it is the target's new state.

Output words
------------

Every word of a direction leaves on ``out_<dir>_*`` exactly once, in receive order,
with ``out_<dir>_valid`` high for one cycle. Words are never held back: the output
has no ready. Words received while the core is in reset or during the context clear
are dropped (see Resets).

.. list-table:: Output tag ``out_<dir>_tag[67:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - [47:0]
     - Arrival time: the time base value in the core cycle in which the word reached the parser
   * - [63:48]
     - Stamp of the word's packet, or zero for a word outside a framed packet
   * - [65:64]
     - Link kind: 0 data, 1 ordered set, 2 error
   * - [66]
     - Header: the word starts a framed packet
   * - [67]
     - Framed: the word is a header or payload word of a framed packet

Ordered-set and error words have header, framed and stamp zero, also inside a packet.
``out_<dir>_data`` is the received word.

Latency
~~~~~~~

Each word leaves ``out_<dir>_*`` exactly 138 core cycles after it reached the parser.
A word's receive edge is the rising ``rx_clk`` edge at which the port register takes
the first header bit of its block (in 1.3 and 1.4 the edge after the falling-edge input
register) on the later of its two lanes, plus one ``rx_clk`` cycle for each
earlier word of the block. The gearbox moves single bits by up to two cycles, so the
receive edge is counted per word, not per bit. Between the receive edge and the
parser the latency is fixed but for the crossing's synchronizer, which can add one
core cycle. Counted in core clock edges from the receive edge to the output edge,
receive to output takes at most 200 core cycles, and its spread over all words is at
most one.

Throughput
~~~~~~~~~~

Both directions run at full rate at once, with no loss: one 64-bit word per
``rx_clk`` cycle each, 40 Gb/s of data words when no ordered sets are sent.

Trigger units
-------------

``TRIGGER_COUNT`` units each watch one direction. A unit matches a framed packet when
all three conditions hold:

* header: (header & HDR_MASK) == (HDR_VALUE & HDR_MASK);
* state: (state[31:0] & STATE_MASK) == (STATE_VALUE & STATE_MASK), with the state
  after the packet's operation;
* payload: PAY_MASK is zero, or the j-th word delivered after the header word
  (j = CTRL.offset, 0 to 3, and j = 0 is the header word itself) is a data word of
  the same packet and (word & PAY_MASK) == (PAY_VALUE & PAY_MASK). An ordered-set
  word, an error word or the end of the packet before word j makes it false.

Each match adds one to the unit's COUNT. A match that brings COUNT to THRESHOLD or
above fires the unit (0 and 1 both mean every match), and COUNT then restarts at zero. A unit that fires
pulses ``out_trig_hit[i]`` for one cycle exactly 122 core cycles before its packet's
header word leaves ``out_<dir>_*``. Units are independent: several can fire on one
packet, and their bits then pulse in the same cycle. Disabled units neither count
nor fire. Writing CTRL clears COUNT and restarts the unit: packets whose header word
reached the parser in the 20 core cycles before the CTRL data beat is taken may fire
under the old setting or be dropped, and never match the new one.

Sideband decoder
----------------

Each wire idles high. After a two-register synchronizer, the wire is sampled on a
tick every SB_DIVIDER + 1 core cycles, eight ticks per bit. A character is a start
bit (0), eight data bits least significant first and a stop bit (1). The decoder
takes a low sample while idle as the start of a start bit, checks it four ticks
later, then samples each bit eight ticks after the previous one. A stop bit of 0 is
a framing error. A divider write while a wire is not idle leaves the character in
progress undefined.

Transactions are framed as DLE STX, data bytes, DLE ETX, with DLE = 0xFE, STX =
0x02 and ETX = 0x03. Inside a transaction, DLE DLE is one data byte 0xFE. Outside a
transaction, STX starts one whenever the character before it is DLE. A DLE
followed by any other byte, or a framing error, ends the transaction with an error
event.

.. list-table:: ``out_sb_<dir>_event`` when ``out_sb_<dir>_valid`` is high
   :header-rows: 1

   * - Event
     - Meaning
     - ``out_sb_<dir>_data``
   * - 0
     - data byte of a transaction
     - the byte
   * - 1
     - transaction start (after DLE STX)
     - 0x02
   * - 2
     - transaction end (after DLE ETX)
     - number of data bytes, saturating at 255
   * - 3
     - error (framing error or bad DLE sequence)
     - the character received

Characters outside a transaction produce no event.

Lane initialization state (``out_sb_<dir>_state``) follows the wire and the first
data byte (type) of each transaction that ends without error:

.. list-table::
   :header-rows: 1

   * - State
     - Value
     - Entered
   * - disconnected
     - 0
     - after reset, or from any state when the wire stays low for 20 bit times
   * - connected
     - 1
     - from disconnected when the wire stays high for 16 bit times
   * - training
     - 2
     - from connected, active or low power on a transaction of type 0x01
   * - active
     - 3
     - from training on a transaction of type 0x02
   * - low power
     - 4
     - from active on a transaction of type 0x03

Other transaction types leave the state unchanged. The state output changes in the
cycle after the event that causes it.

Configuration port
------------------

The controller sends packets of 32-bit beats on ``cfg_valid``, ``cfg_data`` and
``cfg_last``. The first beat is a command:

.. list-table::
   :header-rows: 1

   * - Command bits [31:28]
     - Operation
     - Other fields of the first beat
     - Beats
     - Response beats
   * - 0x1
     - register write
     - [15:0] address
     - 2 (command, data)
     - 0
   * - 0x2
     - register read
     - [15:0] address
     - 1
     - 1
   * - 0x3
     - context write
     - [10] direction (0 dn, 1 up), [9:0] HopID
     - 7 (command, state[31:0], [63:32], [95:64], [127:96], statistics [31:0], [63:32])
     - 0
   * - 0x4
     - context read
     - [10] direction, [9:0] HopID
     - 1
     - 6 (same order as the context write)

Other bits of the command beat are ignored. ``cfg_last`` must be high on the last
beat of each command. A packet with another
command value, or whose ``cfg_last`` comes at another beat, has no effect and no
response. The port then takes beats until ``cfg_last`` and starts again with a
command. A register read of an address that holds no register returns zero. A
register write to such an address has no effect.

Responses leave on ``cfg_resp_valid`` and ``cfg_resp_data`` in command order, the
beats of one response in consecutive cycles. A register read answers within 16 core
cycles of its command beat. A context read's last response beat leaves within 64 core
cycles of its command beat.

``cfg_ready`` is low while ``core_rst_n`` is low (it falls with the reset, without
waiting for a clock edge), during the context clear after a reset, and while the port
cannot take the command in progress.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x0000
     - ID
     - R
     - 0x55B4_0002 (release 1.0: 0x55B4_0001)
   * - 0x0001
     - STATUS
     - R
     - [3:0] block lock of dn lane 0, dn lane 1, up lane 0, up lane 1; [5:4] deskewed dn, up; [7:6] framed dn, up; [9:8] header error dn, up (new in release 1.1, see Header-error flags). Lock, deskew and framed follow their cause within 64 core cycles (new in release 1.4; in releases 1.0 to 1.3 lock and deskew keep their last values while the receive side is in reset).
   * - 0x0002
     - TIME_LO
     - R/W
     - Read: time base [31:0], and TIME_HI's read value is captured. Write: stages the low half of a load.
   * - 0x0003
     - TIME_HI
     - R/W
     - Read: time base [47:32] as captured by the last TIME_LO read. Write: loads {data[15:0], staged low half} into the time base.
   * - 0x0004
     - SB_DIVIDER
     - R/W
     - [15:0] sideband tick divider, 175 after reset.
   * - 0x0100 + 16 i
     - TRIG_CTRL(i)
     - R/W
     - [0] enable, [1] direction (0 dn, 1 up), [3:2] payload word offset j
   * - 0x0101 + 16 i
     - TRIG_HDR_VALUE(i)
     - R/W
     - 32 bits
   * - 0x0102 + 16 i
     - TRIG_HDR_MASK(i)
     - R/W
     - 32 bits
   * - 0x0103 + 16 i
     - TRIG_STATE_VALUE(i)
     - R/W
     - 32 bits
   * - 0x0104 + 16 i
     - TRIG_STATE_MASK(i)
     - R/W
     - 32 bits
   * - 0x0105 + 16 i
     - TRIG_PAY_VALUE_LO(i)
     - R/W
     - payload value [31:0]
   * - 0x0106 + 16 i
     - TRIG_PAY_VALUE_HI(i)
     - R/W
     - payload value [63:32]
   * - 0x0107 + 16 i
     - TRIG_PAY_MASK_LO(i)
     - R/W
     - payload mask [31:0]
   * - 0x0108 + 16 i
     - TRIG_PAY_MASK_HI(i)
     - R/W
     - payload mask [63:32]
   * - 0x0109 + 16 i
     - TRIG_THRESHOLD(i)
     - R/W
     - [15:0]
   * - 0x010A + 16 i
     - TRIG_COUNT(i)
     - R
     - [15:0] matches since the unit last fired or CTRL was written

Registers of units at and above ``TRIGGER_COUNT`` hold nothing. Bits that the table does
not list read as zero, and writes to them are ignored. All registers are zero after a
core reset except ID and SB_DIVIDER.

Header-error flags
~~~~~~~~~~~~~~~~~~

New in release 1.1. STATUS[8] belongs to the dn parser and STATUS[9] to the up parser.
A flag is set when its parser finds a bad header while framed between packets (see
Parser states), that is, a non-zero data word whose header check fails and which sends
the parser to hunting. Bad headers met while hunting, and words cut by an error word,
a break or dropped receive data, do not set it.

A flag holds until STATUS is read. The read samples both flags in the core cycle before
its response beat on ``cfg_resp_valid``, returns them as they stood and clears them. A
bad header sets its flag at the end of the core cycle after the one in which its word
reached the parser, that is, the cycle after the time base read the word's stamp T.
With the response beat in the cycle in which the time base reads S:

* T <= S - 3: the read returns 1 and the flag is clear afterwards.
* T = S - 2: the error and the read meet in one cycle. The read returns the flag as it
  stood before the error, and the flag stays set, so the next read returns 1 and no
  error is lost.
* T >= S - 1: the error is not seen by this read, and the flag is set afterwards.

Both flags are zero after a core reset. A receive reset alone does not clear them. In
release 1.0 both bits read zero.

Time base
~~~~~~~~~

The time base counts core cycles in 48 bits, from zero after a core reset. Writing
TIME_HI with value V makes the time base read V from the first rising edge after the
edge that takes the write's data beat, counting on from there. Stamps follow it exactly: a word
that reaches the parser in a cycle in which the time base reads T is stamped T,
whether it leaves before or after the load. Loads must be at least 256 core cycles
apart. A load closer than that to the previous load that was taken is ignored.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two packets on one path
     - Applied in receive order. The second sees the first's update.
   * - Path-configuration packet and later packets on its target path
     - Later packets (received after the configuration packet) see the new state and its stamp, however close they follow.
   * - Configuration-port context access and packets on the same entry
     - The access is ordered against packets at one point, between two packets. A read returns the state and statistics as of that point. A write replaces them, and packets ordered after it see the written value. Which two packets it falls between is free, but the access takes effect within 64 core cycles of its last beat, also at full line rate.
   * - Configuration write of a trigger register and a packet on that unit
     - Free for a packet whose header word reached the parser in the 20 core cycles before the data beat is taken: it is matched with the old or the new value of each register. Earlier packets see the old values and later ones the new. A CTRL write drops the unit's packets in flight instead (see Trigger units).
   * - Two trigger units on one packet
     - Both fire, in the same cycle.
   * - Context accesses while the port is busy
     - ``cfg_ready`` stays low until the command can be taken. No beat and no command is lost.
   * - Time base load with words in flight
     - Every word keeps the stamp of its arrival (see Time base).
   * - STATUS read and a bad header in the same core cycle (new in release 1.1)
     - The read returns the flag as it stood before the error, and the flag stays set for the next read (see Header-error flags).

Resets
------

``core_rst_n`` and ``rx_rst_n`` assert asynchronously and release through a
synchronizer in their own domain. Each must be held low for at least 8 cycles of its
own clock, with that clock running. They can be asserted alone or together, in any
order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - All core state returns to its reset value: registers, triggers, time base, parsers, sideband decoders, configuration port (a packet in progress is lost whole). Outputs other than ``cfg_ready`` are low from the second rising ``core_clk`` edge with ``core_rst_n`` low (new in release 1.4; from the first in releases 1.0 to 1.3). The crossing FIFOs stop taking receive words and are emptied. After release the path context is cleared (every entry of every bank, 256 core cycles); receive words are dropped until the clear ends, and the parsers then start hunting. ``cfg_ready`` rises within 300 core cycles after ``core_rst_n`` rises.
   * - ``rx_rst_n`` alone
     - The lane front ends lose lock and the bonding loses deskew. The crossing FIFOs stop and are emptied: no word is delivered twice and no stale word is delivered. A packet open in a parser is cut short, and the parser starts hunting. The core side otherwise runs on: triggers, context, configuration and the time base are unaffected, and words already in the core leave as usual.
   * - Both
     - As the core reset, and the lanes start again from no lock.

After a core reset the controller keeps ``cfg_valid`` low until ``cfg_ready`` has
risen, and then starts with the first beat of a new packet. A packet interrupted by a
reset has no effect, and the controller sends it again whole if it still needs it.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Registers are clocked by
   * - functional
     - 0
     - 0
     - ``core_clk``, ``rx_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``, through both OCCs
   * - capture
     - 1
     - 0
     - two full-rate pulses of ``core_clk`` and of ``rx_clk``, through each OCC

The test controls change only while ``scan_clk`` is low, within 1 ns of its falling
edge (the tester budget of the shift constraints), with ``scan_clk`` running for at
least three cycles before and after every change. In shift mode each OCC
passes a ``scan_clk`` edge exactly when ``scan_en`` is high. No ``scan_clk`` edge
reaches the registers while ``scan_en`` is low. Each fall of ``scan_en`` in test mode
is one capture request: each OCC then passes exactly two pulses of its functional
clock, starting within eight of its functional clock cycles, and nothing else until
``scan_en`` rises. Switching between ``scan_clk`` and a functional clock makes no
pulse shorter than half a period of either. The cells between the clock ports and
the OCC output can shorten a phase by their duty-cycle distortion (up to 20 ps at SS). In test mode the reset synchronizers are
bypassed, so each domain's reset follows its port. The reset ports stay still from each fall of
``scan_en`` in test mode to its next rise (the capture window), and for a scan test
both are held high while the chains shift.

After power-up with ``scan_clk`` stopped low and ``test_mode`` low, each OCC passes
its functional clock once its domain's reset has been asserted. A ``scan_clk`` stopped
high is not allowed: the scan-side clock gate then keeps its power-up enable.

The 1.6 GHz grade (releases 1.3 and 1.4)
----------------------------------------

Release 1.3 is the function of release 1.1 with ``core_clk`` at 1.6 GHz (0.625 ns).
Release 1.4 is release 1.3 with every register but the clock controllers' and the reset
synchronizers' in the scan chains, and with the rules marked new in release 1.4.
``rx_clk`` (625 MHz) and ``scan_clk`` (100 MHz), the ports, pins and edges, and every
behaviour above counted in core cycles stay as they are. What changes with the clock:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.406 GHz (1.0 to 1.2)
     - 1.6 GHz (1.3, 1.4)
   * - ``core_clk``
     - 0.7112 ns
     - 0.625 ns
   * - Time base and stamps
     - count core cycles of 0.7112 ns
     - count core cycles of 0.625 ns: 48 bits wrap after 2.0 days (2.3 days at 1.406 GHz)
   * - Sideband tick divider (SB_DIVIDER) after reset
     - 175: eight ticks of 176 cycles, 1.00 us a bit
     - 199: eight ticks of 200 cycles, 1.00 us a bit. Software that writes the divider
       writes the number of core cycles a tick, less one, at the grade's clock.
   * - Delay from the parser to the outputs
     - 138 core cycles, 98.1 ns
     - 138 core cycles, 86.3 ns
   * - Receive-to-output latency
     - at most 200 core cycles (142.2 ns)
     - at most 200 core cycles (125.0 ns)
   * - Configuration inputs (``cfg_valid``, ``cfg_last``, ``cfg_data``)
     - valid 320 ps after the mean ``core_clk`` arrival at the registers, 370 ps left
       inside the block
     - the same 320 ps, 284 ps left inside the block
   * - Outputs (``cfg_ready``, ``cfg_resp_*``, ``out_*``)
     - required 355 ps before the next edge, 335 ps inside the block
     - the same 355 ps, 249 ps inside the block

The receive lanes keep their budget: valid from 640 ps after the ``rx_clk`` edge that
launches them to the next one. In 1.3 the block first takes them at the falling edge of
``rx_clk`` and then at the rising edge, as before, so every receive word reaches the
decoder in the same ``rx_clk`` cycle as in 1.2; nothing else at the pins changes. Each crossing
FIFO of 1.3 hands its write pointer to the core side from a register on the falling edge of
``rx_clk``, half an ``rx_clk`` period (1.28 core cycles) after the entry is written, so a word
leaves the FIFO that much later than in 1.2 at the same clock: the bench measured a receive-to-output
latency of at most 157 core cycles (98.1 ns), spread 1. The
``cfg_ready`` and response timing in core cycles, and every limit in core cycles above
(register reads answered within 16 cycles, loads of the time base at least 256 cycles
apart, the trigger units' 20-cycle window), are those of release 1.1.
