r13 and r14: the record run and the release run of release 1.0
===============================================================

Both runs started from a clean clone of the repository in a folder beside
the project's own, so that the lock check compared the limits with the
locked file, with an empty build folder, an empty HOME and 8 threads
(``THREADS=8``, ``-j 8``). The sign-off command refuses ``--release`` and
``--record`` together, because a release compares its figures with the
record. So run r13 wrote the record and run r14 was held to it.

- r13: ``make signoff SIGNOFF_FLAGS="--record -j 8"`` at commit b2da25b,
  SIGNOFF PASS (28 passed, lock included), 21 minutes 19 seconds. Its
  ``runs/signoff.csv`` is commit a57e9ef.
- r14: ``make signoff SIGNOFF_FLAGS="--release -j 8"`` at commit a57e9ef,
  the release commit. It took 22 minutes 55 seconds, layout and the views
  included.

::

  PASS  lock         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS fbcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of r14 equal those of r13. The own checks and the views check
that ``make signoff`` runs after the command::

  views check: PASS, models within 0.66 ps of the block over 352 ports at SS, TT, FF
    (tolerance 1.0 ps), block and models on sign-off's SPEF
  loop: 1152 registers, worst loop path 673.3 ps from clock to data, setup slack
    726.8 ps against the 1176 ps period
  clock_tree   PASS  insertion 294.7 ps at SS (limit 350), skew 69.9 ps at SS (limit 80),
                     over 12103 registers and 23 macro clock pins, SPEF SS.spef, eco.odb
  utilization  PASS  49.76% (target 50 +- 1): cells 8181 um2 with 12441 flops at scan size,
                     13 macros 3365 um2, core 23205 um2, floorplan.def
  slvt_share   PASS  4.67% (limit 32): 2630 SLVT cells of 56329 instances, fbcd.def
  scan_shift   PASS  8 chains (1728/1728/1729/1728/1729/1728/1729/342 flops), 15479 bits
                     checked at scan_out, 0 chains failing, fbcd.v from eco.odb
  xprop        PASS  req_ready, tex_valid, tex_error, axi_arvalid, axi_rready, scan_out known
                     throughout; 3 requests taken, 2 reads issued
  checks: 5 passed, 0 failed

=================================  =============================================
Figure                             Value
=================================  =============================================
Setup slack, worst (SS)            +63.8 ps on ``clk`` (TT +273.8, FF +361.1)
Hold slack, worst (FF)             +14.6 ps (SS +45.0, TT +29.0)
Reconstruction loop, SS            +726.8 ps against one core cycle
clk mean latency at port           259.9, 201.5, 170.8 ps
registers (SS, TT, FF)
clk skew (sign-off's measure)      28.6 ps; port skew 13.2 ps
Clock slew, worst (TT)             32 ps (limit 60)
Static IR drop                     1.18% VDD, 1.21% VSS (8.45 mV)
Power of the workload (TT)         114.0 mW, of it 92.7 mW in the macros
Cells                              47,792 synthesized, 56,316 placed (taps and
                                   fill aside) and 13 macros
Die, core                          191.97 x 127.98 um (24,568 um2), 23,205 um2
Wire length                        411 mm, 64 mm on M6 and 30 mm on M7
Decode rates                       3,400.0 Mpixel/s sustained and whole-tile
Coverage, mutants                  99.7% of lines, 99.5% of branches; 30 of 30
                                   and 20 of 20 mutants caught
=================================  =============================================

Worst path of each clock in each mode against its period
(``runs/worst_paths.py`` on sign-off's timing reports; the core period is
1,176 ps in ``func`` and 10 ns in ``shift``, the fabric period 1,666 ps and
10 ns)::

  func_SS_setup clk: slack +63.8 ps, 59 pins
    from gen_lane[2].u_lane.u_unpack.parse_pos[1]$_SDFFE_PP0P_
    to   gen_lane[2].u_lane.u_unpack.next_error$_DFFE_PP_
    largest stages (ps): _3696_/SN FAx1 79, parse_pos[1]/QN SDFHx1 70, _5914_/Y OA33x2 60
  func_SS_setup aclk: slack +369.4 ps, 15 pins
    from u_axi.cmd_word_q[11]$_DFFE_PP_
    to   axi_araddr[11]
  shift_SS_setup clk: slack +5400.4 ps, 44 pins
    from tex_ready
    to   u_req.spare[45]$_DFFE_PP_
  shift_SS_setup aclk: slack +5533.4 ps, 15 pins
    from u_axi.cmd_word_q[11]$_DFFE_PP_
    to   axi_araddr[11]
  func_FF_hold clk: slack +17.6 ps, 30 pins
    from u_req.gen_queue[237].entry[8]$_DFF_P_
    to   u_req.gen_queue[238].entry[3]$_DFF_P_ (scan input)
  func_FF_hold aclk: slack +14.6 ps, 13 pins
    from u_axi.rdata_q[2]$_DFF_P_
    to   u_fetch.u_stage.u_lo.u_macro (wdata_in[2])

The Gray pointer bounds (half a core period) keep +426.1 ps in ``func``.
The reconstruction loop is reported on its own by ``make loop-slack``, at SS
on sign-off's SPEF and the functional constraints: its worst path leaves
726.8 ps of the 1,176 ps period. The flow's implementation constraints hold
it to 500 ps as well, and the ECO stage met that bound (clk WNS +50.8 ps
with it).

The hand-off views are those of r14, in ``build/views`` of that run. Not
run or not judged: the kit's missing LVS deck and antenna rules (sign-off
traced metal to the cells' pins and took the macros as LEF black boxes),
and figures through the typical-only macros are estimates.
