r18: the late-resolution runs of 1.3 at several model windows
=============================================================

Release 1.3 leaves coverage open (``signoff/pending``, row ``usb4_decode_1.3:coverage:run``):
the five late-resolution runs of the bench, the ``[[extra_bench]]`` runs of 1.2 unchanged, fail
at the 0.625 ns core period. Runs r16 and r17 gave the failures but not their mechanism. Run r18
finds it and measures two changes to the crossing FIFOs against it on the RTL bench. It changes
nothing in release 1.3.

What ran
--------

Run r18 is ``make late_probe_1.3`` (``tools/late_probe.py`` and the Makefile target, commit
``52e9f9a``) in the working build, on 25 December 2026, while run r19 ran in another clone. For
each variant it copies the 1.3 sources (``build/usb4_decode/grade_1600_source``, as sign-off reads
them), applies the variant's patch, and runs the five ``[[extra_bench]]`` runs of
``signoff/usb4_decode_1.3.toml`` with the simulator (one thread a run, four runs at a time, about
100 s for all 120 runs), with ``+period_ns=0.625`` from design.json and the synchronizer model's
window set by the bench's own plusarg ``+sync_late_window_ns`` (``default`` is the bench's 0.35 ns).
The output as written is ``runs/r18_late_probe.txt``. The probe fails when a run cannot be made
or read; it was seen to fail with a patch that does not apply and with a source that does not
compile.

Variants:

* ``grade_1600``: the 1.3 sources of runs r16 and r17, unpatched.
* ``write_stage`` (``release_1.3/probes/write_stage.patch``): one more rx_clk register ahead of each
  crossing FIFO's write port (93 registers a FIFO).
* ``write_pointer_fall`` (``release_1.3/probes/write_pointer_fall.patch`` at commit ``52e9f9a``, since
  taken into ``release_1.3/rtl.patch``): the write pointer handed
  to the reader's synchronizer from a register on the falling edge of rx_clk (5 registers a FIFO);
  the entry is still written at the rising edge, half a period before the pointer shows it.

The simulator is not sign-off's, and the runs that pass ``+verilator+...`` plusargs start from
other random values here; on the 1.3 sources the latencies read one or two core cycles off
sign-off's (154 to 156 against 155 to 157). The boundaries below are the figures that matter.

Results
-------

Runs passed out of five; ``adjacent`` is the bench's count of header operations one core cycle
apart, summed over the five runs. Every failure at 0.35 ns and below in ``write_stage`` and
``write_pointer_fall`` is the queue-overlap requirement alone ("no operation entered the header
queue while another waited"); every other failure is a word off its latency window or a spread
error.

.. list-table::
   :header-rows: 1

   * - Window (ns)
     - grade_1600
     - write_stage
     - write_pointer_fall
     - adjacent (each variant)
   * - 0.12
     - 3
     - 3
     - 3
     - 0
   * - 0.13
     - 2
     - 3
     - 3
     - 0
   * - 0.35 (bench)
     - 0
     - 3
     - 3
     - 0
   * - 0.39
     - 0
     - 5
     - 5
     - 618 to 636
   * - 0.41
     - 0
     - 0
     - 5
     - 921 to 954
   * - 0.45
     - 0
     - 0
     - 5
     - 1,248 to 1,307
   * - 0.55
     - 0
     - 0
     - 5
     - 2,450 to 2,529
   * - 0.60
     - 0
     - 0
     - 0
     - 3,105 to 3,135

Latency from the last bit, closing figures: 154 to 156 core cycles for ``grade_1600``, 157 to 158
for ``write_stage``, 156 to 157 for ``write_pointer_fall``, all under the limit of 200.

Mechanism
---------

This is reasoning about zero-delay RTL simulation with the bench's clocks (rx_clk 1.6 ns,
commensurate with core_clk at 64:25), checked against the boundaries above; the phases were not
traced cycle by cycle.

A word's write pointer changes once an rx_clk period, 1.6 ns or 2.56 core periods at 0.625 ns.
The reader reads a word in the first core cycle after its synchronizer has taken the change. Let
d be the time from a change to the next core edge. The model holds a changed bit back for one
edge, at random, only if it changed less than its window before that edge.

* Adjacent words. Two changes 1.6 ns apart are taken two core cycles apart only when d > 1.6 - 2 x
  0.625 = 0.35 ns, and three apart otherwise; only a late first change of such a pair brings two
  words into adjacent cycles. So at 0.625 ns a window of 0.35 ns or less never gives adjacent words,
  whatever the design: ``adjacent`` is 0 up to 0.35 ns in all three variants. At 0.7112 ns the same
  bound is 1.6 - 2 x 0.7112 = 0.178 ns, the figure that the model's own comment gives for choosing
  0.35 ns. The two runs that require a queue overlap therefore cannot pass at 0.625 ns with the
  bench's window.
* Spread. On time, a word's latency from its cadence edge takes two values, L and L + 1, by the
  phase: changes with d under d* = (1 - frac(N x 1.6 / 0.625)) x 0.625 ns come with L, where N is
  the number of rx_clk periods from the cadence edge to the pointer change. A late capture adds a
  cycle, which stays within the spread of 1 only while the window is at most d*. For the 1.3
  sources, N = 5 gives 12.8 periods and d* = 0.125 ns: the boundary lies between 0.12 and 0.13 ns
  (at 0.13 ns runs 1, 2 and 5 fail on latency). One more stage, N = 6, gives 15.36 and d* = 0.40 ns (boundary between 0.39
  and 0.41); the falling-edge pointer, N = 5.5, gives 14.08 and d* = 0.575 ns (boundary between 0.55
  and 0.60). At 0.7112 ns, N = 5 gives 11.25 periods and d* = 0.53 ns, above the window, which is why
  1.2 passes.

So the 1.3 design fails at every window: a window that gives adjacent words (over 0.35 ns) also
breaks the spread (over 0.125 ns). With the falling-edge pointer, every window from 0.39 to 0.55 ns
passes all five runs; with the extra stage only a 20 ps band around 0.39 ns does. At the bench's own
0.35 ns both pass the three runs that do not require a queue overlap.

In silicon a first stage resolves late only for a change within a few ps of its edge (the model's
comment), and the phases are set by clock insertion and clock-to-output delays, so neither the
spread nor adjacent words there depend on N. The probe shows what the bench's model needs at the
new period, not a behaviour of the block.

What it meant for 1.3
---------------------

Written when the probe ran (commit ``e3eba32``); the next step below was then taken, and run r20
(``runs/r20_late_resolution_fix.rst``) gives its result. Coverage stayed open for 1.3, with the
pending row giving this cause and these attempts. Neither change went into release 1.3 then:

* At the bench's window the two queue-overlap runs fail for any of the three designs. Closing them
  needs the window set above 0.35 ns for 1.3, a setting of the bench's model for the new period
  (the model's comment gives the bound, not a value), as well as a design change.
* The falling-edge pointer adds ten falling-edge registers to the rx_clk domain, with their crossing
  constraints, their place outside the scan chains and a new layout and sign-off of 1.3. That did
  not fit this session beside run r19, the clean ``make signoff`` of all four releases, which was
  already under way at commit ``67a2def`` when the mechanism was found.

Next step for the release: take ``write_pointer_fall`` into the 1.3 RTL patch, set the window to
0.45 ns for the 1.3 late-resolution runs (midway between 0.35 and 0.575 ns) with this record as the
reason, and lay out and sign off 1.3 again.
