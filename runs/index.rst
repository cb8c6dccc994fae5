Runs
====

Each row is one run of the flow or of sign-off, named by the commit whose files it ran.
Setup slack is at SS and hold at FF, in ps, as the flow reported them; the sign-off
rows give sign-off's own figures. Area is standard-cell area without fill, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cell area
     - Record
   * - r01
     - 79c9c37
     - synthesis
     - -68 (estimate)
     - -3,594
     -
     -
     -
     - 11,313
     - r01_first_synthesis.rst
   * - r02 placement
     - 79c9c37
     - placement
     - -75.4
     - -173.4
     - -9.3 (before repair)
     -
     -
     -
     - r02_first_layout.rst
   * - r02 route
     - 79c9c37
     - GDS
     - +30.7
     - 0
     - +8.9
     - 0
     - 0
     - 14,780
     - r02_first_layout.rst
   * - r03
     - 79c9c37
     - sign-off, all three modes
     - +29.5
     - 0
     - -1.4 (shift, FF)
     -
     - 311 (M6.W.2)
     - 14,780
     - r03_first_signoff.rst
   * - r04
     - 3174776
     - sign-off, all three modes
     - +23.6
     - 0
     - -8.4 (shift, FF)
     - 0
     - 0
     - 14,766
     - r04_second_signoff.rst
   * - r05 (scratch, slack and electrical only)
     - 467e5d4
     - GDS, routed ECO
     - +42.1
     - 0
     - +9.7
     - 0
     - 0
     - about 14,800
     - r04_second_signoff.rst
   * - r06
     - 57f90ae
     - sign-off, all three modes
     - +37.8
     - 0
     - +7.1
     - 0
     - 0
     - 14,718
     - r06_register_file_grid.rst
   * - r07
     - 8d9b05e
     - ``make signoff``, clean clone, SIGNOFF PASS
     - +37.8
     - 0
     - +7.1
     - 0
     - 0
     - 14,718
     - r07_clean_signoff.rst
   * - r08
     - e4bbb23
     - ``make signoff``, clean clone: 1.0 SIGNOFF PASS; 1.1 SIGNOFF FAIL (electrical, goals)
     - +37.8 / +38.2
     - 0
     - +7.1 / +7.1
     - 0
     - 0
     - 14,718 / 14,724
     - r08_functional_eco.rst
   * - r09
     - a87f9a7
     - ``make eco_signoff`` in the r08 clone: 1.1 SIGNOFF OPEN (goals: nets_rerouted 454 against 400)
     - +38.4
     - 0
     - +7.1
     - 0
     - 0
     - 14,724
     - r08_functional_eco.rst
   * - r10
     - 2367d1d
     - ``make signoff``, clean clone: 1.0 SIGNOFF PASS; 1.1 SIGNOFF PASS (nets_rerouted 312 against 400)
     - +37.8 / +38.5
     - 0
     - +7.1 / +7.0
     - 0
     - 0
     - 14,718 / 14,724
     - r10_both_releases.rst
   * - r11
     - 5c802f8
     - recovery report on the 1.1 layout of r10 (power, area, hold cells, macro accesses)
     - +38.5
     - 0
     - +7.0
     -
     -
     - 14,724
     - r11_recovery_report.rst
   * - r12a
     - b7a27c2
     - 1.2 flow, working build: ECO round's own timing
     - -0.3
     - -0.3
     - +8.9
     -
     - 0
     - 14,534
     - r12_recovery.rst
   * - r12b
     - 2bb4cfa (before the outline)
     - 1.2 flow, working build: ECO round's own timing
     - +31.3
     - 0
     - +3.3
     -
     - 0
     - 14,430
     - r12_recovery.rst
   * - r12c
     - 2bb4cfa
     - 1.2 flow, working build: fails the own clock check (core_clk skew 80.8 ps)
     - +36.3
     - 0
     - +3.0
     -
     - 0
     - 14,439
     - r12_recovery.rst
   * - r12d
     - d4e9029
     - 1.2 flow and sign-off, working build: SIGNOFF OPEN (goals: cell area)
     - +33.0
     - 0
     - +0.9
     -
     - 0
     - 14,435
     - r12_recovery.rst
   * - r13
     - 626b89b
     - ``make signoff``, clean clone: 1.0 SIGNOFF PASS; 1.1 SIGNOFF PASS; 1.2 SIGNOFF OPEN (goals: cell area, listed)
     - +37.8 / +38.5 / +33.0
     - 0
     - +7.1 / +7.0 / +0.9
     - 0
     - 0
     - 14,718 / 14,724 / 14,435
     - r13_three_releases.rst
   * - r14
     - fb6ba1a
     - 1.2 layout of r13 timed at 0.625 ns with sign-off's parasitics (``make speed_report_1.2``)
     - -51.2
     - -1,525.1 (func)
     - +0.5
     -
     -
     - 14,435
     - r14_speed_report.rst
   * - r15a to r15f
     - fb6ba1a to b915f27
     - layouts of release 1.3 (flow variant grade_1600), through the ECO round; r15b stopped at placement
     - -36.3 (r15a), +8.6 (r15c), +3.6 (r15d), +13.8 (r15e), +11.1 (r15f)
     - 0 from r15c on
     - +6.0 to +6.3 (r15d +5.4)
     - -
     - 0 in r15f (sign-off)
     - 14,435 (r15f)
     - r15_grade_1600.rst
   * - r16
     - b915f27
     - ``make g16_signoff SIGNOFF_ARGS=--record``, working build: 1.3 SIGNOFF OPEN (coverage, listed)
     - +15.0
     - 0
     - +2.4
     - 0
     - 0
     - 14,435
     - r16_grade_1600_signoff.rst
   * - r17
     - 794db23
     - ``make g16_signoff SIGNOFF_ARGS=--record``, clean clone, empty build: 1.3 SIGNOFF OPEN (coverage, listed); DEF byte-equal to r15f
     - +15.0
     - 0
     - +2.4
     - 0
     - 0
     - 14,435
     - r16_grade_1600_signoff.rst
   * - r18
     - 52e9f9a
     - ``make late_probe_1.3``: the five late-resolution runs on the 1.3 sources and two crossing-FIFO experiments at windows of 0.12 to 0.6 ns (RTL bench, no layout)
     -
     -
     -
     -
     -
     -
     - r18_late_resolution.rst
   * - r19
     - 67a2def
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone, empty build, all four releases (3 h 26 min): 1.0 and 1.1 SIGNOFF PASS, 1.2 OPEN (cell area, listed), 1.3 OPEN (coverage, listed); final DEFs byte-equal to r13 and r17
     - +15.0 (1.3)
     - 0
     - +2.4 (1.3)
     - 0
     - 0
     - 14,435 (1.3)
     - r19_four_releases.rst
   * - r20
     - 5e8c16a
     - 1.3 with the falling-edge write pointer and the 0.45 ns model window: ``make g16_signoff_inputs`` and ``make g16_signoff SIGNOFF_ARGS=--record`` (working build): 1.3 SIGNOFF PASS, 30 checks
     - +34.6
     - 0
     - +4.3
     - 0
     - 0
     - 14,441
     - r20_late_resolution_fix.rst
   * - r21
     - ddc5057
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone, empty build, all four releases with 1.3 as released (3 h 18 min): 1.0, 1.1 and 1.3 SIGNOFF PASS, 1.2 OPEN (cell area, listed); final DEFs byte-equal to r13 and r20; recorded rows unchanged
     - +34.6 (1.3)
     - 0
     - +4.3 (1.3)
     - 0
     - 0
     - 14,441 (1.3)
     - r21_four_releases.rst
   * - r22
     - ddc5057
     - ``make survivors``: the four mutants that sign-off's mutant runs leave alive, planted by hand in the sources of 1.0 to 1.3 (three in 1.0 and 1.1, four in 1.2 and 1.3); each caught by a late-resolution run or a unit bench, each release run passing (RTL benches, no layout)
     -
     -
     -
     -
     -
     -
     - r22_survivor_tests.rst
   * - r23
     - a164715
     - ``make scan_report_1.3``: the 142 falling-edge flops of the 1.3 layout (r20) with their leaves, room, chains, loads and slack; plan and goals of the 1.4 scan ECO
     -
     -
     -
     -
     -
     -
     - r23_scan_report.rst
   * - r24a
     - 9c3b8d0 (hook before the held nets)
     - scan ECO on the 1.3 layout, repair free: every check passes, shift setup at SS +1.6 ps (a hold cell on the scan enable trunk)
     - +30.6
     - 0
     - +6.1
     - 0
     - 0
     - 14,452
     - r24_scan_eco.rst
   * - r24b
     - 9c3b8d0 (hook before the branches)
     - scan ECO with unchanged released nets held from repair: 42 hold cells on the leaves, 47 added cells against the goal of 40
     - +30.6
     - 0
     - +6.1
     - 0
     - 0
     -
     - r24_scan_eco.rst
   * - r24c
     - 9c3b8d0 (branch cells named as their nets)
     - scan ECO with a scan enable branch for each leaf's twins; sign-off's netlist reader refuses a cell and a net of one name
     - +30.6
     - 0
     - +6.1
     - 0
     - 0
     -
     - r24_scan_eco.rst
   * - r24d
     - 9c3b8d0
     - scan ECO as released in 1.4: 142 twins, 11 cells added, 53 moved, 313 nets routed; all project checks of 1.4 pass
     - +30.6
     - 0
     - +6.1
     - 0
     - 0
     - 14,452
     - r24_scan_eco.rst
   * - r25
     - 9c3b8d0
     - ``signoff run signoff/usb4_decode_1.4.toml --record`` (working build, layout of r24d, 51 minutes): 1.4 SIGNOFF PASS, 31 checks, every goal met; ``make scan_coverage`` of all five releases (DEFs of 1.0 to 1.3 byte-equal to r21's)
     - +34.2
     - 0
     - +4.3
     - 0
     - 0
     - 14,452
     - r24_scan_eco.rst
   * - r26
     - 12aad5b
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone, empty build, all five releases (4 h 40 min): 1.0, 1.1, 1.3 and 1.4 SIGNOFF PASS, 1.2 OPEN (cell area, listed); final DEFs byte-equal to r13, r20 and r24d; recorded rows unchanged
     - +34.2 (1.4)
     - 0
     - +4.3 (1.4)
     - 0
     - 0
     - 14,452 (1.4)
     - r26_five_releases.rst
   * - r27a
     - 4771f58
     - ``make b14_layout``: synthesis and the 1.3 flow on the repaired 1.4 sources (6 min)
     - +18.2
     - 0
     - +6.2
     - 0
     - 0
     - -
     - r27_repairs.rst
   * - r27c
     - 4771f58
     - scan ECO on r27a, nets with slew misses in the start layout free for repair: 142 twins, 15 added, 56 moved, 328 nets routed (r27b stopped on those two misses)
     - +18.2
     - 0
     - +6.2
     - 0
     - 0
     - -
     - r27_repairs.rst
   * - r27
     - 066dc6c
     - ``signoff run signoff/usb4_decode_1.4.toml --record`` (working build, layout of r27c, 31 minutes): 1.4 SIGNOFF PASS, 31 checks, every goal met
     - +18.4
     - 0
     - +3.0
     - 0
     - 0
     - 14,393
     - r27_repairs.rst
   * - r28
     - 20d4b3d
     - ``make fs14_signoff``, clean clone, empty build (43 minutes): 1.4 SIGNOFF PASS, 32 checks, record within bounds; final DEFs byte-equal to r27a and r27c
     - +18.4
     - 0
     - +3.0
     - 0
     - 0
     - 14,393
     - r27_repairs.rst
   * - r29
     - 20d4b3d
     - ``signoff run signoff/usb4_decode_1.4.toml --release`` on the clone and build of r28 (33 minutes): SIGNOFF PASS, 32 checks, record 19 of 19 within bounds
     - +18.4
     - 0
     - +3.0
     - 0
     - 0
     - 14,393
     - r27_repairs.rst
