r20: release 1.3 with the falling-edge write pointer
===================================================

Run r18 (``runs/r18_late_resolution.rst``) found why the five late-resolution runs of the bench
fail at 0.625 ns and measured a change to the crossing FIFOs that passes them on the RTL bench.
Run r20 takes that change into release 1.3, lays 1.3 out again and signs it off.

What changed (commits ``72cd55b`` to ``5e8c16a``)
--------------------------------------------------

* ``release_1.3/rtl.patch``: in ``rtl/crossing_fifo.sv`` the write pointer reaches the reader's
  synchronizer from a register on the falling edge of rx_clk (``write_gray_fall``, five bits a
  FIFO), half an rx_clk period after the entry is written. A word's write pointer then changes
  five and a half rx_clk periods after its cadence edge instead of five, which moves the phase
  boundary of its latency from 0.125 ns to 0.575 ns before a core edge (r18).
* ``release_1.3/bench.patch``: the late-resolution model's window is 0.45 ns in the 1.3 bench
  copy. The model's comment sets the window above the rx_clk period less two core periods, the
  only changes that a late first stage can bring into the cycle after the word before: 0.178 ns
  at 0.7112 ns, 0.35 ns at 0.625 ns, where the bench's 0.35 ns can never give the adjacent words
  that two of its runs require (r18). 0.45 ns lies between that bound and 0.575 ns, as 0.35 ns
  lay between 0.178 and 0.53 ns at 0.7112 ns. The window is a setting of the bench's model for
  the new period, in the 1.3 bench patch beside the core period; the locked bench in ``tb/`` is
  unchanged.
* ``signoff/usb4_decode_1.3.toml``: the crossing entry of the write pointer names the new
  registers. ``signoff/pending``: the coverage row of 1.3 is removed, since sign-off refused it
  once nothing failed under it.
* ``make late_probe_1.3`` now probes the 1.3 sources at the bench's window and others; the
  experiment of r18 that 1.3 now carries left ``release_1.3/probes/``.

Function
--------

* ``make g16_function`` (sign-off's function checks, working build, files of ``72cd55b``): bench
  17 of 17, latency at most 157 core cycles (98.1 ns; 155 before), spread 1; coverage 100% lines
  and branches with all five late-resolution runs passing; mutants 26 of 30 and 20 of 20, the same
  four survivors. Its only failure was the coverage row still pending, which was then removed.
* ``make late_probe_1.3`` (``runs/r20_late_probe.txt``): all five runs pass at the bench's 0.45 ns
  and at every window from 0.39 to 0.55 ns; at 0.35 ns and below the two queue-overlap runs fail
  (no adjacent words), at 0.6 ns all five fail on the spread. The extra write stage of r18 on top
  of the falling-edge pointer (five and a half plus one periods, a boundary of 0.225 ns) fails all
  five at 0.35, 0.39 and 0.45 ns, as the rule of r18 predicts.

Layout and checks
-----------------

``make g16_signoff_inputs`` in the working build (23:05 to 23:51 UTC on 25 December, beside run
r19): synthesis and the whole flow of 1.3 from the changed sources, views and their read-back,
``make g16_checks``, the OCC bench, the four-state checks, equivalence and ``make
hold_buffers_1.3``. All passed (the OCC bench with its two listed misses).

.. list-table::
   :header-rows: 1

   * - Figure
     - r15f/r16 (before)
     - r20
   * - flow, after the routed ECO round: setup / hold
     - +11.1 / +6.0 ps
     - +30.6 / +6.1 ps
   * - hold cells in all / on the receive inputs
     - 725 / 0
     - 563 / 0
   * - SLVT share
     - 9.4%
     - 10.5%
   * - insertion and skew, SS: core, rx, shift
     - 317.0/33.9, 205.1/17.3, 356.0/33.9 ps
     - 326.8/48.4, 198.7/22.9, 368.0/48.4 ps
   * - insertion and skew, FF: core, rx, shift
     - 213.7/29.2, 130.1/10.4, 240.4/29.7 ps
     - 212.2/29.3, 126.5/16.6, 242.6/32.3 ps
   * - views read back, SS / FF
     - 0.41 / 0.47 ps
     - 0.41 / 0.42 ps
   * - scan chains
     - 16, 1,070 to 1,478 flops
     - 16, 1,070 to 1,478 flops (22,822); 142 falling-edge registers outside them
   * - port registers moved to their pins
     - 301
     - 295

Sign-off
--------

``make g16_signoff SIGNOFF_ARGS=--record`` in the working build with the files of commit
``5e8c16a`` (make 01:13 to 02:03 UTC on 26 December, after run r19 had ended; the project's
checks again, then the sign-off run from 01:21 to 02:02), and ``make speed_report_1.3``. It is
not a run from a clean checkout: the build folder held the 1.3 layout of r15f, and every stage
from synthesis on was rebuilt because its inputs' content changed. The excerpt of the sign-off
output is ``runs/r20_signoff_excerpt.txt``; the recorded rows are in ``runs/signoff.csv``
(``usb4_decode_1.3``).

Verdict: **SIGNOFF PASS usb4_decode_1.3**, 30 checks passed; not applicable: frozen, antenna,
levels, record. Nothing of 1.3 is left in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - r16 (before)
     - r20
   * - setup at SS, func and capture
     - >= 0 at 0.625 ns
     - +15.0 ps
     - +34.6 ps (``cfg_data[31]`` to ``u_cfg.state[1]``, as before)
   * - setup at SS, shift
     - >= 0
     - +112.5 ps
     - +108.8 ps
   * - setup at TT / FF, func
     - >= 0
     - +90.1 / +127.1 ps
     - +101.4 / +131.4 ps
   * - hold at FF, every mode
     - >= 0; goal +2 ps
     - +2.4 ps
     - +4.3 ps (+15.9 at SS, +11.0 at TT)
   * - configuration inputs, outputs (``make speed_report_1.3``)
     - 284 and 249 ps inside the block
     - +14.8, +37.8 ps
     - +31.8, +42.9 ps; no end within +20 ps in any mode
   * - bench: rate, latency, spread
     - 40 Gb/s, <= 200 cycles, <= 1
     - 40, 155, 1
     - 40, 157 (98.1 ns), 1
   * - coverage
     - 90% lines and branches
     - open (late-resolution runs)
     - 100% and 100%, all five late-resolution runs passing
   * - mutants; faults
     - 85%, control 70%; planted faults caught
     - 26 of 30, 20 of 20; 5 of 5
     - 26 of 30, 20 of 20 (the same four survivors); 5 of 5
   * - power on the workload, TT
     - goal <= 240 mW
     - 189.4 mW (macros 113.2)
     - 189.5 mW (macros 113.1)
   * - static IR drop
     - <= 3% per rail
     - 1.94% VDD, 1.51% VSS
     - 1.62% VDD, 1.41% VSS
   * - cell area
     - 
     - 14,435 um2
     - 14,441 um2
   * - DRC, LVS, gate simulation
     - clean; 24 runs
     - clean; 24
     - clean; 24

Hold at FF in sign-off (+4.3 ps) is 1.8 ps under the flow's own figure after the routed ECO round
(+6.1 ps), inside the 6 ps margin; r16's gap was 3.6 ps.

What this leaves
----------------

* Release 1.3 is signed off on the working build only. The clean-checkout ``make signoff`` of
  all four releases (run r19) ran at commit ``67a2def``, before this change; it has not been
  repeated with it. Its 1.0, 1.1 and 1.2 results stand, since none of their inputs changed.
* The write-pointer registers add ten falling-edge registers to the 132 of the receive lanes
  outside the scan chains (142, ``Scan swap`` line of the floorplan log). The comment at the top of
  ``release_1.3/flow/scan_swap.tcl`` still names only the lane registers; it was left as it is,
  since a change to the hook reruns the layout from the floorplan.
* The window of the late-resolution model is a bench setting chosen for 0.625 ns from the model's
  own rule and the crossing's phase boundary (0.35 to 0.575 ns). In silicon a first stage resolves
  late only within a few ps of its edge, where neither bound applies; the runs show that the design
  keeps its latency spread at 1 under the model, not a silicon figure.
