Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it. A second reading of the plan added cases S1 to S6. Each
fault below was fixed in the plan and the interface specification, and each has the
test or run that covers it. Bench runs are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tagger's delay line is one single-port memory per direction. Words arrive 2 or 3 cycles apart, so about three reads in four fall in the cycle of a new word's write, and moving the read would break the fixed latency.
     - high
     - Reads keep their fixed cycle, due cycles come from a shift register of arrival bits, and a colliding write waits in a four-entry queue.
     - ``workload`` (every word's latency, spread at most 1, adjacent arrivals), tagger queue assertions.
   * - R2
     - A configuration write or path update queued into the free slot after a packet's read is overwritten by that packet's write-back, and a configuration read misses the packet's update.
     - high
     - Updates and configuration accesses are operations of the context pipeline, ordered by the forward compare.
     - ``context_order``: accesses to the HopID of a packet in flight at each slot offset, checked against the model.
   * - R3
     - A clear on even slots only takes 512 cycles and, under traffic, about 4,600; packets read uncleared entries.
     - high
     - The clear writes every entry on every edge, 256 cycles, with receive data dropped and ``cfg_ready`` low.
     - ``reset_core`` and ``context_clear``: first packet after the clear, ``cfg_ready`` rise, access in its first cycle, from random memories; sign-off's gate simulation from random and all-ones starts.
   * - R4
     - Two one-word packets delivered in adjacent cycles land on the same even slot.
     - medium
     - Two-entry header queue ahead of the context.
     - ``context_order`` (8-byte packets on one path and one bank at full rate) and ``workload``, both with ``+sync_late_seed``, where synchronizer bits resolve one edge late at random. Operations arrive one cycle apart, and the run fails unless an operation enters the header queue while another waits there. Queue overflow assertion. The queue never holds two waiting operations, because that takes three words in three consecutive cycles, which the crossing cannot deliver even with late resolution.
   * - R5
     - The odd-slot wait adds a cycle to trigger hits, so hits move by two cycles against the data.
     - medium
     - Context results are retimed to a fixed cycle after their header.
     - ``triggers``, ``context_order`` and ``workload``: hit offset from its header's output constant, receive-to-hit spread at most 1.
   * - R6
     - A time-base load rebuilds stamps of words in flight with times that run backwards.
     - medium
     - The output side keeps a time copy that takes a load as many cycles later as the fixed latency.
     - ``time_load``: load mid-traffic, every stamp against the model.
   * - R7
     - Stamping the whole 128-bit state needs 64 x 128 flops a direction.
     - high
     - The stamp is the 16-bit field state[15:0]. Time is taken at the output.
     - First synthesis, cells by unit (run record ``runs/r01_first_synthesis.rst``).
   * - R8
     - A reset of one side of the crossing FIFO replays entries or lets the reader see phantom entries.
     - high
     - One reset sequence for both sides with request and acknowledge flags.
     - ``reset_rx``, ``reset_core``, ``reset_both``: each reset alone at its minimum length, in mid-traffic and at each phase of a transfer, both from a random start. The same three runs again with ``+sync_late_seed``, so that flags and pointer bits of the handshake resolve one edge late at random.
   * - R9
     - Statistics polling fills the shared context queue and a path update from the parser, which cannot stall, is lost.
     - medium
     - Parser operations have their own queue in receive order and configuration accesses use only free slots, so polling can delay only itself.
     - ``stats_polling``: context reads back to back with path configurations at line rate.
   * - R10
     - ``cfg_ready`` resets synchronously and accepts a beat at the first edge of a core reset.
     - high
     - ``cfg_ready`` is gated by the asynchronously asserted core reset.
     - ``reset_core``: reset at each beat of a configuration packet with ``cfg_valid`` high.
   * - R11
     - An OCC whose scan-side select comes up set, with scan_clk stopped, never gives the domain a clock.
     - high
     - The select registers clear asynchronously to the functional selection while the domain reset is asserted with test_mode low.
     - ``make occ_bench`` from random and all-ones starts with scan_clk stopped low; ``reset_both`` from a random start with scan_clk stopped.
   * - R12
     - From a root at the south edge the insertion delay reaches 400 to 420 ps, and the two scan_clk branches are unbalanced.
     - medium
     - Core OCC at the centre of its sinks, per-segment budget (60, 70 and 240 ps), SLVT clock buffers, scan_clk branches balanced to 30 ps.
     - ``make clock_cts`` and ``make clock_final``, per domain, mode and corner.
   * - R13
     - Receive inputs timed from the rx_clk pin with a minimum of 0 need hold buffers that the cell table lacked.
     - low
     - Counted in the layout additions, rx tree kept short.
     - Sign-off slack, hold at FF in every mode, on the routed layout.
   * - S1
     - scan_clk edges reach the tree after scan_en falls, while the OCC mux select is still being synchronized, and overwrite the loaded pattern. The number of swallowed shift pulses can differ between the OCCs.
     - high
     - The scan_clk branch is gated directly by scan_en in a clock gate on scan_clk, so no edge passes with scan_en low and shifting resumes with no dead cycle in both OCCs.
     - ``make occ_bench`` counts every clock edge between load and unload; its planted fault (scan_en left out of the scan gate enable) fails it.
   * - S2
     - A path-configuration update waits for a free even slot while up to eight later packets to its path read the old state.
     - high
     - Parser updates travel in the header queue in receive order. Only configuration-port accesses use leftover slots.
     - ``context_order``: path configuration followed at full rate by packets on its target.
   * - S3
     - After a core reset or a bad HEC the parser has no rule for finding the next header, so a payload word can be taken as a header.
     - high
     - Hunting state: framing is accepted on a good header linked by its length to a second good header. Words meanwhile are unframed and start nothing. From release 1.4, idle words before the second header are skipped, so a link with an idle word between packets frames too.
     - ``hunting``, and the reset runs; from 1.4 also ``hunting_idle`` (``make repairs_1.4``).
   * - S4
     - With the output time copy loaded at t + L and stamps computed as copy minus L, every stamp after a load is L too low.
     - medium
     - The output copy follows the time base exactly L cycles later, values included, so no subtraction is needed.
     - ``time_load``.
   * - S5
     - A configuration packet interrupted by a core reset resumes as a new command.
     - medium
     - The controller keeps ``cfg_valid`` low from reset until ``cfg_ready`` rises and restarts with a command beat. An interrupted packet has no effect.
     - ``reset_core``: reset at every beat of a context write and of a register write.
   * - S6
     - An rx reset clears the write pointer before the core sees the reset flag, and the core reads a stale entry.
     - high
     - The writer holds its pointer until the reader acknowledges, then clears it and holds it two cycles before its flag falls.
     - ``reset_rx`` at each phase of a transfer, with synchronizers that resolve on time and with ``+sync_late_seed``.

At the 1.6 GHz grade (release 1.3, core_clk at 0.625 ns) the runs with ``+sync_late_seed`` use
a model window of 0.45 ns, set in the 1.3 bench copy: at 0.625 ns the bench's 0.35 ns can bring
no two words into adjacent cycles, so R4's queue overlap never happened with it (run record
``runs/r18_late_resolution.rst``). With that window and the crossing FIFOs' write pointer at the
falling edge of rx_clk, all five runs pass in sign-off runs r20 and r21 (the clean-checkout run
of all four releases), so R4, R8 and S6 keep the cover above at 0.625 ns. Before r20 (runs r16, r17, r19) they failed, and R4 was not covered at that
clock.

In release 1.4 the OCC bench runs every case at 0.625 ns, the core OCC's sweeps with SS and FF
delays included, with a bench copy whose sweep sets the core_clk phase before each session
(run r24d), so R11 and S1 are covered at that clock with no listed miss. In 1.3 those two
sweeps ended at the bench's watchdog, because sixteen core periods make one scan_clk period and
the phase at a scan_clk fall never moved (run r23).
