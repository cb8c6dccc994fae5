r27: release 1.4 with four logic repairs, laid out again
=========================================================

Release 1.4 as signed off in r25 and r26 carried four defects of the 1.3 logic. We repaired them
in ``release_1.4/rtl.patch``, changed the model and bench where the rule changed, and laid the
release out again, since the repairs touch the parser, the reset synchronizers, every trigger unit
and STATUS. All runs were made in the working build on 27 December 2026, with 8 threads.

Repairs and their tests
-----------------------

Each test was run on the 1.4 sources before the repair (the 1.3 RTL) and after it, and
``make repairs_1.4`` plants each defect back into a copy of the repaired sources
(``tests/repairs/``): the test must pass on the sources and fail on the copy.

.. list-table::
   :header-rows: 1

   * - Defect
     - Repair
     - Test
     - Before the repair
     - After
   * - An idle word between packets stops hunting from framing
     - ``packet_parser.sv``: an all-zero word at the confirmation point keeps the candidate pending
     - bench case ``hunting_idle``
     - FAIL, ``dn framed headers at the output 0, at least 200``
     - PASS, 445 framed headers, four phases
   * - ``rx_rst_n`` falling between edges can let the reader take a stale entry
     - ``reset_sync.sv``: the domain reset is one register after the synchronizer
     - unit bench ``crossing_reset_race_tb``, and ``reset_sync_register_tb``
     - FAIL, ``word 40 delivered that is no accepted word of the current lap`` (63 racing edges)
     - PASS, 63 receive resets, 0 racing edges, 3,828 words delivered
   * - A CTRL write that enables a unit fires it on a packet from before the write
     - ``trigger_unit.sv``: no fire in the flush cycle
     - bench case ``trigger_ctrl_enable``
     - FAIL, hit 13 cycles after the packet at the parser, 11 errors, all at offset 13
     - PASS, every offset 0 to 21 for 0 to 1, 1 to 0, 0 to 3, 3 to 0 and 1 to 1
   * - STATUS shows lock and deskew through a receive reset
     - ``usb4_decode.sv``: a break without a word clears the direction's lock and deskew bits
     - bench case ``status_rx_reset``
     - FAIL, ``STATUS read 0000003f ... 64 cycles after rx_rst_n fell, expected 00``
     - PASS, five reads in the reset, all zero

``make repairs_1.4`` caught 5 of 5 (``hunting_idle``, ``crossing_reset_race_tb``,
``reset_sync_register_tb``, ``trigger_ctrl_enable``, ``status_rx_reset``). The twelve runs of the
main bench pass on the repaired sources. On the sources before the repair, with the new model,
five of them fail on the hunting rule alone (``reset_core``, ``reset_both``, ``context_clear``,
``sideband``, ``hunting +header_errors``), and with the old model all twelve pass, so the checker
changes break nothing where the rule stayed.

The reset defect cannot be shown by a zero-delay run of the block. The unit bench runs the receive
reset synchronizer, the crossing FIFO and its register files, and models the race: when the
writer's reset changes between two ``rx_clk`` edges, at the next edge the register files take the
new value while the writer's pointer, Gray and flag registers take the old one. With the domain
register the reset only changes at an edge, so no racing edge occurs. With the race model switched
off, the bench passes on the sources before the repair too.

Where else an asynchronously asserted reset entered synchronous logic: every use of the two domain
resets was such a place, in both domains. The core reader of each crossing FIFO clears its pointer
through ``state_next`` under reset, so by the same reasoning a core reset between edges could leave it with the pointer
cleared and the state still running. All of them now take the domain register. The ports act
directly only where the specification asks for it without a clock edge: ``cfg_ready`` (gated by
``core_rst_n``) and the OCC select registers (power-up clear), whose state does not survive the
reset.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Result
   * - r27a
     - ``make b14_layout``: synthesis and the 1.3 flow on the 1.4 sources (flow variant
       ``base_1_4``), 6 min
     - flow timing after the routed ECO round: setup +18.2 ps, hold +6.2 ps in every mode; 0
       router violations
   * - r27b
     - ``make fs14_layout``, the scan ECO on r27a
     - stopped at its own check: 2 slew misses (332.7 and 322.8 ps against 320 ps) at the hold
       cells ``hold14217`` and ``hold14221`` on the address pins of a context bank macro, both
       in the start layout
   * - r27c
     - the scan ECO with nets that already miss a slew limit left to its repair
     - 142 swapped, 15 added, 0 resized by repair, 56 moved, 328 nets routed; 0 slew or load
       misses; setup +18.2 ps, hold +6.2 ps

Cause of r27b. The flow's routed ECO round repairs hold on the routed wires but not slew, so the two
HB1xp67 cells that it put in front of the macro address pins miss the limit once routed. The scan
ECO holds every released net from its repair, so it could not mend them. It now leaves those nets
free, and repair buffered them (two of the 15 added cells, one of them the green cell in the
middle of the picture). No released cell is resized, so the goal of 142 resized cells stands.

Synthesis of the 1.4 sources gave 75,304 cells, against 77,743 for the 1.3 sources in the same
build, with fewer cells in every unit, not only in the changed ones. The cause was not traced.
Sign-off counts 75,280.

Sign-off
--------

The first ``signoff run signoff/usb4_decode_1.4.toml --record`` failed its design check, because
the three new cases made 15 runs of the design description's bench, where sign-off allows 12. It
was stopped, and the three cases became an ``[[extra_bench]]`` of the 1.4 configuration, which
sign-off runs and judges in its coverage and mutant checks. The second run (02:17 to 02:49 UTC,
files of commit ``066dc6c``) gave SIGNOFF PASS, 31 checks (``runs/r27_signoff_excerpt.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 before the repairs (r25)
     - r27
   * - setup at SS, func and capture
     - +34.2 ps
     - +18.4 ps (``cfg_data[30]`` to ``u_cfg.state[0]``)
   * - setup at SS, shift
     - +109.9 ps
     - +117.6 ps
   * - hold at FF, every mode (goal +2 ps)
     - +4.3 ps
     - +3.0 ps
   * - power on the workload (goal 240 mW)
     - 189.5 mW
     - 189.6 mW
   * - cell area
     - 14,452 um2
     - 14,393 um2
   * - static IR drop, VDD / VSS
     - 1.62 / 1.41%
     - 1.40 / 1.71%
   * - mutants, all / control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20, the same four survivors
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - bench
     - 40 Gb/s, latency 157, spread 1
     - 40 Gb/s, latency 157, spread 1
   * - ECO (goals 142, 56, 40, 0, 600)
     - 142 resized, 53 moved, 11 added, 0 removed, 322 nets
     - 142 resized, 56 moved, 15 added, 0 removed, 331 nets
   * - synthesized cells (sign-off's count)
     - 77,719
     - 75,280

The project's checks on the r27c layout, all in the working build: views read back within 0.40 ps
at both corners; clock insertion and skew at SS core 303.0/30.0, rx 198.0/22.8, shift
345.2/33.0 ps (FF core 203.4/24.3, rx 127.3/15.8 ps), scan_clk branches 8.7 ps apart; SLVT
8.5%; scan flush of all 16 chains with no mismatch; exceptions read back at 0.625 ns;
four-state check from unknown flops and from five two-state starts; equivalence of the final
netlist with the 1.4 sources (15 s); 594 hold cells, none on the receive inputs; 22,966 of 22,996
flops in chains, only the 26 OCC flops and 4 reset synchronizer stages outside them; the
mixed-edge scan case on chain 11, the first rx_clk chain of this layout (it spliced into chain 0
before, which is now a core_clk chain, so the case now finds the chain itself). The survivors of
1.4 are caught, 4 of 4, the reset synchronizer one by ``reset_sync_register_tb``.

Run r28: the same from a clean clone
------------------------------------

``make fs14_signoff`` in a fresh clone of commit ``20d4b3d`` (the r27 rows in
``runs/signoff.csv``) with an empty build folder, 02:50 to 03:33 UTC (43 minutes, largest process
15.3 GB): synthesis, both layout stages, views and their read-back, every project check of 1.4
(the repairs 5 of 5 among them) and then sign-off, SIGNOFF PASS with 32 checks, the record check
included (19 of 19 figures within the bounds of the r27 rows). The final DEFs of both stages are
byte-equal to r27's (SHA-256 of the 1.4 final DEF ``5f970bce...``). The commits after ``20d4b3d``
change documents, a comment of the 1.4 configuration and the order of make signoff's background
builds.

Run r29 is ``signoff run signoff/usb4_decode_1.4.toml --release`` on the clone and build of r28,
03:53 to 04:26 UTC: SIGNOFF PASS, 32 checks, the record check 19 of 19 within the bounds of the r27
rows. CI's ``.ci/run`` on a fresh clone of commit ``93c7832`` with an empty HOME ran beside it and
passed in 2,610 s, the repair tests (5 of 5) and ``make flow_cases`` included.

Weaknesses
----------

* Setup fell from +34.2 to +18.4 ps at the configuration inputs, which rest on a synthesis-only
  input delay. Hold has 1.0 ps of room over its goal.
* The scan ECO's limits were written for the layout of 1.3 (r23), and 56 moved cells meet that
  goal exactly.
* The race bench is white-box: it writes the writer's registers by name and assumes the encoding
  of its run state, and it models only the assertion race. One register resolves the asynchronous
  assertion, so a metastable domain register that settles late in its cycle could still reach the
  endpoints unevenly. That is far narrower than the window before, and no bench models it.
* Poppy and Verilator evaluate two random draws in one argument list in opposite orders, so the
  simulator and sign-off run different stimuli for the same seed. Both pass.
* The STATUS rule is checked from 64 cycles after ``rx_rst_n`` falls to 32 ``rx_clk`` cycles after
  it rises. Lock bits between that point and the lanes' next lock are not checked.
* The four defects stand in releases 1.0 to 1.3, which keep their layouts.
* No clean ``make signoff`` of all five releases has run since the repairs: r28 rebuilt and
  signed off 1.4 alone, and 1.0 to 1.3 rest on r26.
