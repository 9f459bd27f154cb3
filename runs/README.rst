Runs
====

One row for each run that reached a stage, newest last. Timing is at the SS
corner (0.63 V, 100 C) with the constraints' uncertainty and 5% derates, from
the placement estimate of the wires up to r03 and from extracted parasitics
after it (sign-off's own in the runs of the whole command). A dash marks a figure that the run's stage does not
give. Area is the standard-cell area of the design at that stage. The records beside this table
give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk / aclk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - a325b1c
     - placement, 4 and 5 lanes
     - +7.5 / +434.8 (4 lanes)
     - 0
     - \-
     - \-
     - \-
     - 7,368 (4 lanes), 8,546 (5)
     - `Decoder count <r01_decoder_count.rst>`_
   * - r02
     - a325b1c
     - testbench workload
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Decode rate <r02_decode_rate.rst>`_
   * - r03
     - bc02b35
     - placement and trial clock tree
     - +24.3 / +441.1
     - 0
     - \-
     - \-
     - \-
     - 7,352
     - `First placement <r03_first_placement.rst>`_
   * - r04
     - de99901
     - clock tree, routing, ECO, GDS
     - +53.2 / +413.8
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 7,481
     - `Routed <r04_routed.rst>`_
   * - r05
     - 3f579ed
     - routing with the new grid, IR
     - +40.1 / \-
     - 0
     - \-
     - 0
     - 0
     - \-
     - `Power grid <r05_power_grid.rst>`_
   * - r06
     - 163de68
     - whole sign-off, both modes, SS/TT/FF
     - +48.0 (worst)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 7,477
     - `Whole sign-off <r06_signoff.rst>`_
   * - r07
     - fe419b0
     - views at a parent level, on the layout of r06
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Views at a parent level <r07_views_check.rst>`_
   * - r08
     - 7e3253c
     - testbench whole-tile run and synthesis, queue depth
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,294 (synthesis)
     - `Request lookahead <r08_request_lookahead.rst>`_
   * - r09
     - 9329fb4
     - routing and ECO, rtl and slack checks
     - +50.3 (worst)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 7,413
     - `Fetch product <r09_fetch_product.rst>`_

   * - r10
     - 5adfdf7 to f9b3a5d
     - closure of the changed design, whole sign-off runs
     - +46.5 / +379 (sign-off)
     - 0
     - +5.3 (FF)
     - 0
     - 867, then 0
     - 8,711
     - `Closure <r10_closure.rst>`_
   * - r11
     - f9b3a5d
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +39.6 / +378.8
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 9,005
     - `Sign-off of the lookahead <r11_release_signoff.rst>`_
   * - r12
     - 5151824
     - whole sign-off of the working tree, only the record check failing
     - +63.8 / +369.4
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 8,956
     - `Review fixes <r12_review_fixes.rst>`_
   * - r13
     - b2da25b
     - whole sign-off from a clean clone, record written, SIGNOFF PASS
     - +63.8 / +369.4
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 8,956
     - `Release 1.0 <r14_release.rst>`_
   * - r14
     - a57e9ef
     - release sign-off from a clean clone, SIGNOFF PASS
     - +63.8 / +369.4
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 8,956
     - `Release 1.0 <r14_release.rst>`_
   * - r15
     - 0403767 and later fixes
     - functional ECO of release 1.1 on 1.0's routed database, five trials
     - +50.8 / +240.0 (flow)
     - 0
     - +15.4 (FF, flow)
     - 0
     - 0
     - 9,041
     - `Functional ECO <r15_functional_eco.rst>`_
   * - r16
     - 09ea960
     - release 1.1 record run from a clean clone, SIGNOFF PASS
     - +63.8 / +240.5
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 9,041
     - `Release 1.1 <r16_r17_release_1_1.rst>`_
   * - r17
     - bf795ea
     - release 1.1 release run from a clean clone, SIGNOFF PASS
     - +63.8 / +240.5
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 9,041
     - `Release 1.1 <r16_r17_release_1_1.rst>`_

   * - r18
     - 3afe032
     - compact floorplan study: three arrangements to detailed routing
     - +34.0 to +45.5 / +334.1 to +375.1 (global route)
     - 0
     - +16.3 (FF, chosen)
     - 0
     - 0
     - 9,032 to 9,207
     - `Compact floorplan <r18_compact_floorplan.rst>`_
   * - r19
     - 3afe032
     - compact, whole sign-off in the project's build, SIGNOFF FAIL on the
       record check only (no row yet)
     - +75.8 / +378.5
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - 9,032
     - `Release 1.2 <r20_r21_release_1_2.rst>`_
   * - r20
     - 7f2f630
     - release 1.2 record run from a clean clone, SIGNOFF PASS
     - +75.8 / +378.5
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - 9,032
     - `Release 1.2 <r20_r21_release_1_2.rst>`_
   * - r21
     - bacd62e
     - release 1.2 release run from a clean clone, SIGNOFF PASS
     - +75.8 / +378.5
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - 9,032
     - `Release 1.2 <r20_r21_release_1_2.rst>`_
   * - r22
     - c7198a1
     - grade study, no release: rates at 850 to 1,100 MHz, release 1.2
       retimed, trial layouts at 900 to 1,100 MHz (900 and 1,100 routed),
       whole sign-off run of the 900 MHz trial: 28 passed, record failed
       (no row for a trial)
     - +10.8 (1.2 at 1,111 ps); +65.9 / +410.1 (900 MHz trial, routed)
     - 0
     - +17.3 (FF, 900 MHz trial)
     - 0
     - 0
     - 8,979 (900 MHz trial)
     - `Grade study <r22_grade_study.rst>`_
   * - r23
     - c2953ae, 7b2e76c, 86bf497, 0c8fb5b
     - simulation and synthesis of the 1,000 MHz grade's RTL change: both
       rate tests at 4.000 pixels a cycle at 850 to 1,000 MHz for seeds 1 to
       64 and held-out seeds 65 to 128, whole bench list passes at 1.0 and
       1.176 ns; six-word store 8,342.9 um2 (71.17%), five-word store with
       gated slots 7,660.6 um2 (67.15% against 68.5%); stress tiles short at
       950 MHz
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,660.6 (synthesis)
     - `Grade RTL change <r23_grade_rtl.rst>`_
   * - r24
     - 86bf497, 66a6041, b7ac17a
     - layout of the grade in 1.2's outline to GDS, ECO stage with nothing
       to change; whole sign-off in the project's build: 27 passed,
       coverage and mutants failed on a bench time-out under Verilator
       (fixed), record failed (no row yet)
     - +60.1 / +321.4
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 9,698.0
     - `Grade layout <r24_grade_layout.rst>`_
   * - r25
     - ddf328f
     - ``make signoff-1000 --record`` on a clean clone: SIGNOFF PASS (29
       passed), own checks 5 of 5, views check within 0.61 ps
     - +60.1 / +321.4
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 9,698.0
     - `Release 1.3 <r25_r26_release_1_3.rst>`_
   * - r26
     - 71e5e19
     - ``make signoff-1000 --release`` on a clean clone of the release
       commit: SIGNOFF PASS under the release bars (30 passed, lock and
       record included), own checks 5 of 5, views check within 0.61 ps
     - +60.1 / +321.4
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 9,698.0
     - `Release 1.3 <r25_r26_release_1_3.rst>`_
   * - r27
     - 68419a5
     - grade bench, ``rate_unequal`` seed 1 at 1.0 ns under the project's
       simulator and Verilator: 4,000.0 against 3,999.5 Mpixel/s, from
       stimulus drawn in a different order; equal after the bench's fix
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Two simulators <r27_two_simulators.rst>`_
   * - r28
     - 31eb131
     - rate runner on release 1.3, four tests at 850 to 1,000 MHz in 5 and
       10 MHz steps, seeds 1 to 16, and a cycle trace of ``rate_unequal``
       seed 1 at 950 MHz: short at 930 to 995 MHz from tiles split over two
       rounds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Trigger of release 1.3's shortfall <r28_trigger_1_3.rst>`_
   * - r29
     - 9db3494
     - release 1.4's RTL in the rate runner: four tests at 850 to 1,000 MHz,
       seeds 1 to 32 and 1 to 64, latency 60 to 160 ns; held at every clock
       but ``rate_unequal`` at 1,000 MHz, 7 of 64 seeds 1 or 2 cycles short
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Release 1.4's RTL in simulation <r29_rtl_1_4.rst>`_
   * - r30
     - 50070de
     - release 1.4 in release 1.2's outline with 51 spare groups: placement,
       clock tree, global routing, detailed routing, ECO (no change), GDS;
       whole sign-off in the project's build, 29 passed, record failed (no
       row yet)
     - +48.4 / +361.8
     - 0
     - +19.5 (FF)
     - 0
     - 0
     - 9,672.0
     - `Release 1.4 layout <r30_layout_1_4.rst>`_
   * - r31
     - 50070de
     - ``make signoff-1.4 --record`` on a clean clone: SIGNOFF PASS (29
       passed), own checks 5 of 5, views check within 0.57 ps
     - +48.4 / +361.8
     - 0
     - +19.5 (FF)
     - 0
     - 0
     - 9,672.0
     - `Release 1.4 <r31_r32_release_1_4.rst>`_
   * - r32
     - 130edfc
     - ``make signoff-1.4 --release`` on a clean clone of the release
       commit: SIGNOFF PASS under the release bars (30 passed, lock and
       record included); in the same clone the targets of 1.0 to 1.3 pass
       with their record checks
     - +48.4 / +361.8
     - 0
     - +19.5 (FF)
     - 0
     - 0
     - 9,672.0
     - `Release 1.4 <r31_r32_release_1_4.rst>`_
   * - r33
     - a8ae998
     - release 1.4 with an extent queue of 24 entries in the rate runner:
       four tests at 850 to 1,000 MHz, seeds 1 to 32 and 1 to 64, under
       Verilator with seeds 1 to 16, latency 60 to 160 ns; every run holds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Release 1.4's extent queue in simulation <r33_extents_1_4.rst>`_
   * - r34
     - a8ae998
     - release 1.4 with 24 extents and 52 spare groups: placement, clock
       tree, global routing, detailed routing, ECO (no change), GDS
     - +49.4 / +388.8
     - 0
     - +18.6 (FF, flow)
     - 0
     - 0
     - 9,831.4
     - `Release 1.4 laid out again <r34_layout_1_4_extents.rst>`_
   * - r35
     - a8ae998
     - ``make signoff-1.4 --record`` on a clean clone: SIGNOFF PASS (29
       passed), own checks 5 of 5, views check within 0.56 ps
     - +49.4 / +388.8
     - 0
     - +18.3 (FF)
     - 0
     - 0
     - 9,831.4
     - `Release 1.4 again <r35_r36_release_1_4.rst>`_
   * - r36
     - 410e7b3
     - ``make signoff-1.4 --release`` on a clean clone of the release
       commit: SIGNOFF PASS under the release bars (30 passed, lock and
       record included); in the same clone the targets of 1.0 to 1.3 pass
       with their record checks
     - +49.4 / +388.8
     - 0
     - +18.3 (FF)
     - 0
     - 0
     - 9,831.4
     - `Release 1.4 again <r35_r36_release_1_4.rst>`_
   * - r37
     - 1cda309, 1a61c1d
     - release 1.5's ECO stage on release 1.4's routed database: eight
       spares from two groups found by query, 16 nets routed again, M7 and
       V6 unchanged; ``signoff --only`` of structure, equiv, frozen,
       routing, rtl, bench, coverage, mutants and faults passes
     - +47.1 / +381.0
     - 0
     - +18.6 (FF)
     - 0
     - 0
     - 9,831.4
     - `Fence ECO <r37_fence_eco.rst>`_
   * - r38
     - 85e57bf
     - ``make signoff-1.5 --record`` on a clean clone: SIGNOFF PASS (30
       passed), own checks 5 of 5, views check within 0.56 ps; 15 figures
       recorded
     - +49.4 / \-
     - 0
     - +18.3 (FF)
     - 0
     - 0
     - 9,831.4
     - `Release 1.5 <r38_r39_release_1_5.rst>`_
   * - r39
     - 6e1ae86
     - ``make signoff-1.5 --release`` on a clean clone of the release
       commit: SIGNOFF PASS under the release bars (31 passed, lock and
       record included); the targets of 1.0 to 1.4 pass with their record
       checks, each in a clean clone of it
     - +49.4 / \-
     - 0
     - +18.3 (FF)
     - 0
     - 0
     - 9,831.4
     - `Release 1.5 <r38_r39_release_1_5.rst>`_
   * - r40
     - bac589b
     - release 1.6's ECO stage on release 1.5's routed database: eight
       spares from groups 16 and 25 found by query, 20 nets routed again,
       M7 and V6 unchanged after two edits that changed them; ``signoff
       --only`` of lock, design, bench, faults, structure, equiv, frozen,
       routing and rtl passes
     - +47.1 / +381.1
     - 0
     - +18.6 (FF)
     - 0
     - 0
     - 9,831.4
     - `Ring ECO <r40_ring_eco.rst>`_
   * - r41
     - bac589b
     - ``make signoff-1.6 --record`` on a clean clone: SIGNOFF PASS (30
       passed), own checks 5 of 5, views check within 0.56 ps; 15 figures
       recorded
     - +49.4 / \-
     - 0
     - +18.3 (FF)
     - 0
     - 0
     - 9,831.4
     - `Release 1.6 <r41_r42_release_1_6.rst>`_
   * - r42
     - b5d22fd
     - ``make signoff-1.6 --release`` on a clean clone of the release
       commit: SIGNOFF PASS under the release bars (31 passed, lock and
       record included), own checks 5 of 5, views check within 0.56 ps;
       the targets of 1.0 to 1.5 pass with their record checks, each in a
       clean clone of it; CI passes in 15 min 29 s
     - +49.4 / \-
     - 0
     - +18.3 (FF)
     - 0
     - 0
     - 9,831.4
     - `Release 1.6 <r41_r42_release_1_6.rst>`_
   * - r43
     - 9d5d1ed
     - release 1.7 laid out from the working tree; ``signoff --only`` of
       timing and layout (14 of 14), mutants (30 of 30, 20 of 20) and
       coverage pass; lock, design and bench pass once the bench stopped
       setting the design's parameter
     - +35.9 / \-
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 10,003
     - `Layout 1.7 <r43_layout_1_7.rst>`_
   * - r44
     - f058712
     - ``make signoff-1.7 --record`` on a clean clone: SIGNOFF FAIL, 28
       passed, faults 14 of 16 (two faults of 1.4 whose build failed)
     - +35.9 / \-
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 10,003
     - `Release 1.7 <r44_r46_release_1_7.rst>`_
   * - r45
     - 61651aa
     - ``make signoff-1.7 --record`` on a clean clone: SIGNOFF PASS (29
       passed), own checks 5 of 5, views check within 0.59 ps; 15 figures
       recorded
     - +35.9 / \-
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 10,003
     - `Release 1.7 <r44_r46_release_1_7.rst>`_
   * - r46
     - 217947b
     - ``make signoff-1.7 --release`` on a clean clone of the release
       commit: SIGNOFF PASS under the release bars (30 passed, lock and
       record included), own checks 5 of 5, views check within 0.59 ps;
       the targets of 1.0 and 1.4 pass with their record checks, each in a
       clean clone of it; CI passes in 19 min 5 s
     - +35.9 / \-
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 10,003
     - `Release 1.7 <r44_r46_release_1_7.rst>`_

The checks that the project writes were each seen to fail once on a bad
input: `Checks seen to fail <checks_on_bad_inputs.rst>`_.
