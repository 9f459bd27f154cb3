r11: sign-off of the design with the request lookahead
======================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f9b3a5d, with an empty build folder and an empty HOME, rebuilt the design
from synthesis to GDS, wrote the hand-off views, ran ``signoff run`` in both
modes at SS, TT and FF, copied sign-off's SPEF of each corner into the
views, timed the views under a parent against the block, and ran the
project's own checks. It took 15 minutes 20 seconds on 8 threads. The run
wrote ``runs/signoff.csv`` (commit d1d71ac), so its record check is not
applicable; the lock check is not applicable in a checkout that stands
alone.

::

  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS fbcd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  =============================================
Figure                             Value
=================================  =============================================
Setup slack, worst (SS)            +39.6 ps in both modes (TT +164.8, FF +229.6)
Hold slack, worst (FF)             +12.5 ps (SS +46.2, TT +30.1)
clk mean latency at port           259.9, 201.5, 170.8 ps
registers (SS, TT, FF)
clk skew (sign-off's measure)      28.5 ps; port skew 12.8 ps
Clock slew, worst (TT)             31.6 ps (limit 60)
Static IR drop                     1.18% VDD, 1.21% VSS (8.45 mV)
Power of the workload (TT)         114.0 mW, of it 92.7 mW in the macros
Cells                              47,792 synthesized, 56,616 placed (taps and
                                   fill aside) and 13 macros
Die, core                          191.97 x 127.98 um (24,568 um2), 23,205 um2
Wire length                        413 mm, 66 mm on M6 and 31 mm on M7
Decode rates                       3,400.0 Mpixel/s sustained and whole-tile
Coverage, mutants                  99.7% of lines, 99.5% of branches; 30 of 30
                                   and 20 of 20 mutants caught
=================================  =============================================

Worst paths (``runs/worst_paths.py`` on sign-off's timing reports)::

  func_SS_setup clk: slack +39.6 ps, 40 pins
    from gen_lane[0].u_lane.u_recon.gen_channel[0].u_channel.value[0][0]$_DFF_P_
    to   gen_lane[0].u_lane.u_recon.gen_channel[0].u_channel.value[0][3]$_DFF_P_
    largest stages (ps): value[0][0]/QN SDFHx1 72, _458_ AO32x1 56, _464_ AO331x1 51, _459_ AO222x2 47
  func_SS_setup aclk: slack +378.8 ps, 15 pins
    from u_axi.cmd_word_q[11]$_DFFE_PP_
    to   axi_araddr[11]
  func_FF_hold clk: slack +15.8 ps, 38 pins
    from req_data[8]
    to   u_req.skid_data[8]$_DFFE_PP_
  func_FF_hold aclk: slack +12.5 ps, 13 pins
    from u_axi.rdata_q[2]$_DFF_P_
    to   u_fetch.u_stage.u_lo.u_macro (wdata_in[2])

The worst setup path of ``clk`` is the lane's reconstruction loop, the
one-cycle recurrence of the left neighbour: two adds, the median compares, a
clamp and the 3:1 select. Sign-off's report of the shift mode gives the same
worst ``clk`` path and slack at SS; why shift reads the functional figure
there was not looked into. The worst ``aclk`` setup path is an
AXI address output against its 830 ps budget. At FF the worst hold of
``clk`` is a request input into the skid register behind its port register,
and of ``aclk`` the staging macro's write data, whose hold rests on the
macro's typical view and is an estimate.

Own checks, in the same run::

  clock_tree   PASS  insertion 294.5 ps at SS (limit 350), skew 69.6 ps at SS (limit 80), over 12103 registers and 23 macro clock pins
  utilization  PASS  49.76% (target 50 +- 1)
  slvt_share   PASS  4.25% (limit 32): 2408 SLVT cells of 56629 instances
  scan_shift   PASS  8 chains (1728/1728/1729/1728/1729/1728/1729/342 flops), 15479 bits checked at scan_out
  xprop        PASS  req_ready, tex_valid, tex_error, axi_arvalid, axi_rready, scan_out known throughout
  views check: PASS, models within 0.64 ps of the block over 352 ports at SS, TT, FF (tolerance 1.0 ps);
               sign-off's SPEF moves the block by up to 19.02 ps

The GDS layer check of the GDS stage found no shape on M8, M9, V7 or V8.

The views of this run lacked the routed database, the DEF and the netlist
with the physical-only cells. Commit 3fadd5b adds them to ``make views``,
which was run once more in the same build folder: only the views stage ran,
on the same database of this run (its DEF equals the one sign-off judged),
every view read back, and ``make corner-spef`` copied sign-off's SPEFs of
this run in again.

Views at a parent level, SS, a few ports (ps)::

  port            figure              block   block, sign-off SPEF   model, router   model, timer
  req_data[0]     input setup         31.88                  29.88           31.88          31.88
  tex_ready       input setup        260.44                 253.68          260.44         260.44
  req_ready       output delay, max  471.40                 469.32          471.68         471.68
  tex_data[0]     output delay, max  597.77                 594.61          598.13         598.13
  axi_rdata[0]    input setup        108.68                 108.24          108.68         108.68
  axi_araddr[39]  output delay, max  348.47                 353.77          348.92         348.92

The models agree with the routed block within 0.64 ps. Timed with sign-off's
own SPEF in place of the views stage's extraction, the block moves by up to
19 ps at a texel output (r07 read 9.5 ps on the old layout), so a parent
that needs sign-off's figures should time the block flat with the corner
SPEFs.

Notes of the run that qualify the figures. The macros have a typical
Liberty view only, so every figure through them is an estimate. The kit has
no LVS deck for ASAP7: sign-off traced the GDS's metal and vias to the
cells' pins, extracted no device, and took the macros as black boxes. The
kit has no antenna rules. The equivalence checks compare with ``scan_en`` at
0 only, and the crossing check did not search the shift mode. The bench run
``resets +seed=3`` passes with sign-off's fixed Verilator seed but fails on
most others on RTL assertions that check flops in the two cycles before the
first synchronized reset (the testbench document lists it).
