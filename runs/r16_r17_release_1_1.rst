r16 and r17: the record run and the release run of release 1.1
===============================================================

Both runs started from a clean clone of the repository in a folder beside
the project's own, so that the lock check compared the project with the
locked files (release 1.0's ``rtl/`` among them), with an empty build
folder, an empty HOME and 8 threads (``THREADS=8``, ``-j 8``). Each
``make signoff`` rebuilt release 1.0 from synthesis to its final routed
database, patched and synthesized the 1.1 copy, ran the functional ECO on
1.0's database and signed off ``signoff/fbcd_1_1.toml``, then wrote the
views, ran the views check, the loop report and the project's own checks.

- r16: ``make signoff SIGNOFF_FLAGS="--record -j 8"`` at commit 09ea960,
  SIGNOFF PASS (30 passed, lock included; antenna, rebuilt, levels and
  record not applicable), 29 minutes 53 seconds. Its ``runs/signoff.csv`` is
  commit bf795ea.
- r17: ``make signoff SIGNOFF_FLAGS="--release -j 8"`` at commit bf795ea,
  the release commit of 1.1, SIGNOFF PASS under the release bars (31
  passed, the lock, goals, faults and record checks among them; antenna,
  rebuilt and levels not applicable), 28 minutes 53 seconds. Its figures
  equal r16's, and so do the views check, the loop report and the own
  checks' lines below.

::

  PASS  lock         1 of 1 items passed
  PASS  frozen       5 of 5 items passed
  PASS  bench        16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        6 of 6 items passed
  PASS  faults       2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS fbcd_1_1: 31 passed; not applicable: antenna, rebuilt, levels

The ECO in the run
------------------

The ECO stage of r16 read the database that the same run had just rebuilt,
whose stage figures equal r14's (setup +50.8 ps, hold +15.3 ps at FF in the
flow):

::

  plan: registers 110
  plan: cells added 603
  eco11: 603 cells added, 752 nets with new pins
  eco11: 107 new flops moved to a nearer leaf of their tap
  eco11: 786 nets routed again
  eco11: DRC violations after detailed routing 0
  eco11: start cells moved 0
  eco11: setup WNS 50.8 ps, hold WNS 15.4 ps, 0 slew, capacitance or fanout violations
  eco11: repair rounds 0

Sign-off's frozen check compares the final layout with
``build/layout/fbcd.def``, release 1.0's final DEF of the same run:

=====================  =====  ==================================================
Figure                 r16    Meaning
=====================  =====  ==================================================
cells_added            614    the 603 cells of the plan and 11 slew buffers on
                              the attribute ports' new wires (goal: at most
                              1,206, twice the plan)
cells_removed          0      no start cell, so no entry of ``except``
cells_resized          0
cells_moved            0      goal: 0
nets_rerouted          989    new nets and start nets with a new pin or a
                              moved clock sink, with their neighbours that the
                              router moved
=====================  =====  ==================================================

Ports, placement, pins, pin order and outline show no change. The tie cell
that held the attribute ports at 0 still drives ``axi_arid``, ``axi_arlock``
and the constant bits of ``axi_arsize``, ``axi_arburst``, ``axi_araddr``
and ``axi_arlen``, so it stays, and fill is not a placed cell to this check.

Release 1.1 beside release 1.0
------------------------------

=================================  =============================  =============================
Figure                             Release 1.1 (r16)              Release 1.0 (r14)
=================================  =============================  =============================
Setup, clk, func SS                +63.8 ps                       +63.8 ps
Setup, aclk, func SS               +240.5 ps                      +369.4 ps
Setup, shift SS (clk group)        +5,406.1 ps                    +5,400.4 ps
Gray pointer bounds, func          +420.4 ps                      +426.1 ps
Hold, func FF (clk, aclk)          +17.6, +14.7 ps                +17.6, +14.6 ps
Hold, func SS and TT               +45.0, +29.0 ps                +45.0, +29.0 ps
Reconstruction loop, SS            +726.8 ps                      +726.8 ps
Insertion, skew at SS (own)        294.7 ps, 69.8 ps              294.7 ps, 69.9 ps
Port skew, clk, SS (sign-off)      13.4 ps                        13.2 ps
Clock slew, worst (TT)             37.0 ps at a new FIFO flop     32 ps
Static IR drop                     1.18% VDD, 1.21% VSS           1.18% VDD, 1.21% VSS
Power of the workload (TT)         114.2 mW, 92.7 mW in macros    114.0 mW, 92.7 mW in macros
Cells                              48,842 synthesized, 56,930     47,792 synthesized, 56,316
                                   placed (taps and fill aside)   placed
Registers                          12,557                         12,447
SLVT share                         4.62%                          4.67%
Wire length                        423 mm                         411 mm
Decode rates                       3,400.0 Mpixel/s both          3,400.0 Mpixel/s both
Coverage                           99.67% lines, 99.51% branches  99.7% lines, 99.5% branches
Mutants                            30 of 30, 20 of 20             30 of 30, 20 of 20
Views check                        0.67 ps over 363 ports         0.66 ps over 352 ports
=================================  =============================  =============================

The aclk margin fell by 129 ps. The new command-word bits load on the
fabric's read-address enable, which the plan copied from the 1.1 netlist,
and that enable starts at ``axi_arready`` with its 900 ps input budget and
fans out to the 11 hold selects. The 1,666 ps period still leaves 240.5 ps.
The worst clock slew is now at one of the new FIFO flops, hung on the
nearest leaf of its tap, against the limit of 60 ps.

Worst path of each clock in each mode against its period
(``runs/worst_paths.py`` on sign-off's timing reports of r16; the core
period is 1,176 ps in ``func`` and 10 ns in ``shift``, the fabric period
1,666 ps and 10 ns)::

  func_SS_setup clk: slack +63.8 ps, 59 pins
    from gen_lane[2].u_lane.u_unpack.parse_pos[1]$_SDFFE_PP0P_
    to   gen_lane[2].u_lane.u_unpack.next_error$_DFFE_PP_
    largest stages (ps): _3696_/SN FAx1 79, parse_pos[1]/QN SDFHx1 70, _5914_/Y OA33x2 60
  func_SS_setup aclk: slack +240.5 ps, 18 pins
    from axi_arready
    to   u_axi.cmd_word_q[43]$_DFFE_PP_
    largest stages (ps): u_axi.eco_0652_/Y AO32x1 113, u_axi.eco_0416_/Y AO221x1 82
  shift_SS_setup clk: slack +5406.1 ps, 43 pins
    from tex_ready
    to   u_req.spare[45]$_DFFE_PP_
  shift_SS_setup aclk: slack +5474.5 ps, 18 pins
    from axi_arready
    to   u_axi.cmd_word_q[43]$_DFFE_PP_
  func_FF_hold clk: slack +17.6 ps, 30 pins
    from u_req.gen_queue[237].entry[8]$_DFF_P_
    to   u_req.gen_queue[238].entry[3]$_DFF_P_ (scan input)
  func_FF_hold aclk: slack +14.7 ps, 13 pins
    from u_axi.rdata_q[2]$_DFF_P_
    to   u_fetch.u_stage.u_lo.u_macro (wdata_in[2])
  shift_FF_hold clk: slack +17.6 ps, 30 pins (the path of func)
  shift_FF_hold aclk: slack +14.7 ps, 13 pins (the path of func)

The loop report (``make loop-slack``) and the project's own checks of r16::

  loop: 1152 registers, worst loop path 673.3 ps from clock to data, setup slack 726.8 ps against the 1176 ps period
  clock_tree   PASS  insertion 294.7 ps at SS (limit 350), skew 69.8 ps at SS (limit 80), over 12202 registers and 23 macro clock pins
  utilization  PASS  49.76% (target 50 +- 1): cells 8181 um2 with 12441 flops at scan size, 13 macros 3365 um2, core 23205 um2, floorplan.def
  slvt_share   PASS  4.62% (limit 32): 2630 SLVT cells of 56943 instances, fbcd.def
  scan_shift   PASS  8 chains (1728/1728/1828/1728/1729/1728/1729/353 flops), 16953 bits checked at scan_out, 0 chains failing
  xprop        PASS  req_ready, tex_valid, tex_error, axi_arvalid, axi_rready, scan_out known throughout
  views check: PASS, models within 0.67 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps)

The utilization check reads the floorplan of the scan netlist, which the ECO
does not change, so it gives 1.0's starting utilization; the ECO's 614 cells
add 85 um2 (9,041 against 8,956 um2 of placed cell area).

The two planted faults of the change were caught by the bench:

::

  faults attr_bit_held: caught by bench:run/test=directed: BENCH FAIL read burst at 1000004040
      has ARCACHE 0000 ARPROT 010 ARQOS 0000, expected 0000 000 0000 (AXI_ATTR 000)
  faults attr_early_write: caught by bench:run/test=backpressure,seed=2: BENCH FAIL read burst at
      0000008800 has ARCACHE 1010 ARPROT 111 ARQOS 1101, expected 1111 010 0000 (AXI_ATTR 02f)

Not run or not judged: the kit's missing LVS deck and antenna rules (sign-off
traced metal to the cells' pins and took the macros as LEF black boxes), and
figures through the typical-only macros are estimates. The routed picture
of the README is drawn from r17's database with ``make eco-picture``, and
the pin map from the release 1.0 database that r17 rebuilt, whose pins the
frozen check shows unchanged in 1.1. The IR map is still release 1.0's.
The hand-off views are r17's, in ``build/views`` of that run.

Release 1.0 alone
-----------------

``make signoff-1.0 SIGNOFF_FLAGS="-j 8"`` in the clone of r17, at commit
bf795ea, signed off release 1.0 on ``signoff/fbcd.toml``: SIGNOFF PASS (29
passed, the record check against r13's figures among them), own checks 5 of
5 with chain 2 at 1,729 and chain 7 at 342 flops, and the views check within
0.66 ps over 352 ports, as in r14. It took 21 minutes 31 seconds, with the
layout already built by r17.
