Checks seen to fail
===================

Each check that the project writes was run once on a bad input, kept in the
build folder and not committed, and failed as below.

==============================  ====================================  ==========================================
Check                           Bad input                             Result
==============================  ====================================  ==========================================
Layer derivation                a technology LEF without M8           exit 1, nothing written
Synthesis constraint match      the empty top, where no crossing      SDC-002 lines listed, netlist deleted,
                                register exists                       exit 1
Floorplan and scan check        ``req_valid`` moved to the east       exit 1 on each
(``check_floorplan.py``)        edge; a chain ending on
                                ``u_cmd_gray_sync.stage1``; a macro
                                turned to E; ``MAX_ROUTING_LAYER``
                                at M9 in the settings; no DEF;
                                ``DIE_WIDTH`` of 190.08 in a copy of
                                the settings (``frozen outline``
                                FAIL)
Equivalence of the placed       one AND2 of ``u_axi`` turned into an  NOT-EQUIVALENT, exit 1, with a witness of
netlist                         OR2                                   47 frames; with a 1 s budget,
                                                                      INCONCLUSIVE, exit 2, also a failure
Model against its case files    one bit flipped in a copy of          mismatch reported in both simulators,
                                ``ways.exp``                          three model tests failed
Testbench                       the top with an empty body            every run ends in BENCH FAIL
GDS layer check                 a copy of the GDS with one box on     ``1 shapes on 80/0``, FAIL, exit 1; a
(``check_gds_layers.py``)       80/0 (M8)                             missing GDS or layer list, exit 1
Hand-off views read-back        a LEF, SPEF, TT Liberty and netlist   each read fails, exit 1, and make deletes
                                cut in half; a LEF without            the views that run wrote
                                ``tex_error``; a SPEF without one
                                loaded net; a model without the arcs
                                of ``tex_valid``
Abstract pins, read-back        in copies of the abstract:            ``lef: pin req_valid at (182.166,
                                ``req_valid`` moved to the east       101.376) on the east edge, wanted west``;
                                edge; ``tex_error`` on M5; ``clk``    ``lef: pin tex_error on M5, wanted M4``;
                                moved to the middle of the north      ``lef: pin clk at (91.116, 121.416) on
                                edge; ``req_valid`` drawn 0.084 um    the north edge, wanted north-east``;
                                in from the west edge                 ``stops 0.084 um short of the west
                                                                      edge``; each exit 1
Abstract obstructions           the abstract as r06 wrote it, with    ``lef: obstruction on LVTN`` and five
                                the Vt implant layers blocked         more, exit 1
Abstract layers above M7        a VDD shape on M8 added to a copy,    ``lef: line 177 names M8``, exit 1; read
                                which read_lef drops with a warning;  of the abstract refused, exit 1
                                a via definition naming V7
Corner SPEF copy                sign-off's folder without             ``TT.spef is missing or not a SPEF of
                                ``TT.spef``; an ``FF.spef`` of        fbcd``, and ``FF.spef`` likewise, make
                                another design                        fails and copies nothing
Views at a parent level         the TT model in place of the SS       ``views check: FAIL, 1406 misses``;
                                one; the parent's constraints         without derates ``-23.40`` at
                                without derates; the same with        ``req_ready`` and FAIL; with ideal
                                ideal clocks                          clocks ``+214.70`` at input setup and
                                                                      FAIL
Corner SPEF against the layout  (run r12) sign-off's SPEFs of run     ``is not the extraction of this
                                r11 beside this layout                layout's build/layout/eco.spef``,
                                                                      make fails and copies nothing
Views on sign-off's SPEF        (run r12) the SS model of run r11     ``views check: FAIL``, ``req_valid
                                timed against this block, both on     max 51.10 ps against 68.97 ps`` and
                                sign-off's SPEF                       more misses, exit 1
Clock insertion and skew        six extra buffers ahead of one        ``insertion 574.5 ps ... skew 341.2 ps``,
(``checks/clock_tree.py``)      macro's read clock; a database        FAIL; ``no tree was built``, FAIL; a
                                without a tree; no database           missing database cannot run, FAIL
Utilization                     rows removed; a truncated DEF; a      66.28%, FAIL; no COMPONENTS
(``checks/utilization.py``)     broken component line                 section; unparsed component, FAIL
SLVT share                      every cell renamed to SLVT; a         99.97%, FAIL; ``names no [files] def``,
(``checks/slvt_share.py``)      configuration with no DEF             FAIL
Scan shift                      one flop's SI tied to 0 in chain 3;   ``chain 3 696 of 1402 bits wrong``, FAIL;
(``checks/scan_shift.py``)      a 20 s time-out; no database          time-out and missing input, FAIL
Four-state reset                the reset of ``skid_valid`` removed   req_ready unknown in 57,898 of 58,014
(``checks/xprop.py``)           from a copy of the RTL; no simulator  samples, FAIL; exit 127, FAIL
Plan of the release 1.1 ECO     release 1.0's synthesized netlist     the 1.1 netlist adds no register,
(``functional_eco_plan.py``)    given as the 1.1 netlist; a scan      FAIL, exit 1; chain 0 lists 4 flops
                                chain file cut after 300 bytes        against its length 1728, FAIL, exit 1
ECO plan's netlist reader       the 1.1 netlist with one instance     ``statement not understood``, naming
(``functional_eco_plan.py``)    that lacks its opening parenthesis    the BUFx2 instance, FAIL, exit 1
Utilization of the compact      the compact floorplan held to 1.0's   65.01% (target 50 +- 1), FAIL
floorplan (``utilization.py``)  target (no ``--target``)
Floorplan check of the compact  the compact placement with 1.0's      frozen outline 169.290 x 112.860 against
(``check_floorplan.py``)        settings alone; with both files but   191.970 x 127.980 um and setting 50,
                                1.0's utilization target              FAIL; 65.0% against 50.0 +- 2.0, FAIL
Testbench rate bound            the twelve runs of both releases at   ``decode rate 3830.1 Mpixel/s is below
                                a core period of 0.7 ns (1,429 MHz),  the 5,716 Mpixel/s of four pixels a cycle
                                which the fabric cannot feed at four  at the 1,429 MHz core clock`` in
                                pixels a cycle                        ``workload``. ``wholetile`` prints 3829.6
                                                                      and ends first on ``the halves of the
                                                                      window took 3708 and 3934 cycles``. Its
                                                                      bound fails at 1.0 ns (``3957.5 Mpixel/s
                                                                      is below the 4,000 Mpixel/s``). The other
                                                                      ten runs pass.
Grade study rates               a log with its FIGURE line removed;   no FIGURE line, a failed run and a short
(``runs/grade/rates.py``)       a run ending in a quad mismatch; a    trace each stop the runner, exit 1, and
                                probe trace cut short; with           no table is written; ``cannot read``
                                ``--seeds``, a trace of seed 43 with  ``... (25 fields)``, exit 1, no seed
                                the two read-port fields cut          table
Grade study timing              the loop pattern misspelt             ``loop: no register matches``, exit 2,
(``runs/grade/sta_grade.tcl``)  (``*u_chanel*value*``)                no table
Grade study hold at FF          the 900 MHz run's table with its      ``expected two hold rows, found 1``,
(``runs/grade/grade.mk``)       ``aclk`` hold row removed             make fails, the old excerpt stays
Grade study summary             a table with its loop line removed;   ``no loop line``, FAIL;
(``grade_summary.py``)          an endpoint outside every unit        ``no unit for endpoint``, FAIL
Grade trial endpoints           the 1,000 MHz trial with a window of  ``trial: no clk endpoint within``
(``flow/grade_trial.tcl``)      -500 ps of slack                      ``-500 ps of slack``, exit 1
Lane word order (assertion of   the grade's dispatcher with its rule  ``lane_word_order`` fails at 362.5 ns of
the 1,000 MHz grade's RTL)      that a lane sits out while its last   ``directed``, each lane having read a
                                read settles removed                  word twice
Utilization ceiling of the      release 1.2's floorplan (65.01%)      ``65.01% (at most 60.0)``, FAIL, exit 1
grade (``utilization.py``)      held to a ceiling of 60%
Chunk order at the AXI port     release 1.1's RTL, which reads each   BENCH FAIL in ``header_fill_job_start``
(the grade's own bench)         quadrant whole                        and ``resets_midtile`` with the first
                                                                      burst out of order (16 and 12 beats
                                                                      where 4 were due)
Drain after a core reset        the grade's RTL with a 5-bit count    BENCH FAIL in ``core_reset_inflight``
(``core_reset_inflight``)       of outstanding bursts                 (``request 10 ... returned error 1``);
                                                                      before its bursts were spread it passed
                                                                      with a 4-bit count
Spare word's error bit          the grade's RTL with ``at == pos``    BENCH FAIL in ``error_next_job`` at
(``error_next_job``)            inverted in the first word's error    461.5 ns, ``returned error 1`` for a
                                bit (mutant 105 of sign-off)          good tile
Stress rate tests               the rate bound raised to 4,010        BENCH FAIL each: ``decode rate``
(``rate_wide``,                 Mpixel/s; one expected quad           ``4000.0 Mpixel/s is below the 4,010``;
``rate_unequal``)               corrupted; widths too small for 8     the quad mismatch; ``tile builder: 7``
                                words; window marks left out          ``units, wanted 8``; ``tile 128 or 704``
                                                                      ``returned no quad``
Rate runner, stress tiles       a log without its window line, a      an ERROR row each, the table still
(``rates.py --stress``)         FIGURE that does not match its        written and exit 1; a FAIL row for the
                                cycles, a deleted trace, the          corrupted quad, the raised bound counted
                                corrupted-quad and raised-bound       short; the time-out stopped and
                                logs, a 0.2 s time-out, a missing     reported; ``missing sources``, exit 1
                                RTL file
Dump comparison                 a dump cut in the middle of line      exit 2, ``cannot parse`` at line 14,433;
(``first_difference.py``)       14,433, a missing dump, a dump cut    exit 2 for the missing file; exit 1, the
                                at a line boundary                    cut dump differs from the whole one
Round trace reader              a trace whose last state line is      exit 2, ``cannot read`` with the line;
(``read_rounds.py``)            cut short, a missing trace            exit 2, ``No such file or directory``
Spare cells in the floorplan     a placed DEF with group 14 (the       FAIL ``spare count`` (missing groups:
check (``check_floorplan.py``   dispatcher's) deleted; the good DEF   14) and ``spare spread`` (25.8 um, at most
``--spares``)                   with a reach of 20 um                 25.0), exit 1; FAIL ``spare spread``
                                                                      (24.0 um, at most 20.0), exit 1
Release 1.4's round and port    release 1.3's RTL under release       FAIL in every run: ``lane 1 started a job``
checks (grade bench)            1.4's extra bench                     ``of slot 0 in a round where lane 0 ran``
                                                                      ``empty``; a payload read refused for a
                                                                      header read that had waited 0 cycles
Spare choice of the ECO stage   an edit list that takes the AO21 of   stopped before the edit: ``the list takes``
(``spare_eco.tcl``)             group 25, and one that takes the      ``group 25, but group 16 is the nearest``
                                decode from group 24                  ``with the cells free``, and the same for
                                                                      group 24 against 44, exit 1
Mask comparison                 a missing GDS                         ``mask_diff: FAIL cannot read``, exit 1
(``mask_diff.py``)
Fence checks of release 1.5     release 1.4's RTL under release       FAIL in ``directed``, ``core_reset`` and
(main testbench)                1.5's bench, and five copies of       ``fabric_reset`` on 1.4, and on each faulty
                                1.5's RTL with one fault each         copy (testbench document, Fence)
Strict drain of release 1.6     release 1.5's RTL under release       FAIL in ``fence_drain`` (``the drain point
                                1.6's main testbench                  of a fence came 392 clk edges after it was
                                                                      taken, with reads outstanding at the AXI
                                                                      port: 1``), ``directed``, ``traffic
                                                                      +seed=1``, ``backpressure +seed=2`` and
                                                                      ``core_reset``
Other drain checks of 1.6       release 1.5's RTL under copies of     each check fails once, for example ``read
                                that bench, each with the checks      burst at 20040fdd90 was offered 12.332 ns
                                that fire ahead of one check          after the drain point of a fence, ...``
                                disabled                              (the monitor) and ``fence after a core
                                                                      reset: the fence drained at 224465.500 ns,
                                                                      before the burst from before the reset
                                                                      ended`` (testbench document, Release 1.6)
Old AXI_ATTR on surplus reads   release 1.5's RTL under               ``the read burst at 20043d0e10 of tile
                                ``surplus_attributes``, with the      1536 carried AXI_ATTR 5f0, expected the
                                monitor's attribute check disabled    old value 20f``; with the monitor's check
                                in a copy of the bench                in place, ``attr_held_while_issuing`` and
                                                                      then the monitor fail first
Faults of release 1.6           the planted faults                    assertion ``idle_with_no_burst_left``
                                ``idle_ignores_reserve.patch`` and    fails in 9 of the 12 runs;
                                ``idle_for_fences_only.patch``        ``surplus_attributes`` and ``directed``
                                                                      fail on ``attr_held_while_issuing`` and a
                                                                      read with the new AXI_ATTR
Header port, next job's error   copies of release 1.6's RTL with the  ``header port: 7 of 319 tiles returned
                                header wait counter's top bit         other than 64 clk cycles after the one
                                inverted; with the first word's       before`` in ``wholetile``, at 1.0 ns only;
                                error bit taken from the wrong place  ``request 963 for tile 00000 quad (0,2)
                                                                      returned error 1`` in ``errors``
Extent keys (listed miss)       release 1.6's RTL under ``make        ``BENCH FAIL request 35 for tile 00db3 was
                                ring-alias``                          not returned within 20000 clk cycles``, so
                                                                      ``make`` stops with exit 2
Picture of both ECOs            an edit list with no spare, as the    ``picture: /tmp/empty_edit.txt names no``
(``fbcd_1_6_picture.tcl``)      second of the two lists               ``spare``, exit 1
Chain link through a clock      copies of release 1.7's placed DEF    ``FAIL chain 1 stitching: ... 1 breaks``
inverter pair                   in which either inverter of the       ``such as u_req.stage_data\[8\]$_DFFE_PP_``
(``check_floorplan.py``)        pair ``CKINVDCx20`` and ``INVx1``     ``to u_req.head\[0\]$_DFFE_PP_``, exit 1 on
                                on one link is made a buffer          each
Picture of release 1.7          a copy of release 1.7's placed DEF    ``picture: no cell of the lanes matches``
(``fbcd_1_7_picture.tcl``)      with the lanes renamed ``gen_lanx``   ``^gen_lane\\\[[0-9]\\\]\.``, exit 1
Three and five lanes            release 1.6's RTL with release 1.7's  ``0 passed, 6 failed``, make stops with
(``make lanes``)                bench (``LANES_SOURCES``)             exit 2
Faults of release 1.7           the planted faults                    ``chunk_done_once_per_round``,
                                ``extent_key_unlapped``,              ``lead_ahead_bound`` and
                                ``lanes_start_alone``,                ``release_behind_writes`` fail, and
                                ``cut_without_minimum`` and           ``cut_without_minimum`` returns error
                                ``extent_pops_unwritten``             quads (sign-off's faults check, run r45)
==============================  ====================================  ==========================================

The four-state check cannot see X-optimism in an ``if``: with the reset of
``arvalid_q`` removed it still passed, because an unknown condition takes the
else branch in the simulator, which has no option against it.
