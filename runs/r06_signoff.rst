r06: first whole sign-off run
=============================

``make signoff`` at commit 3f579ed rebuilt the layout from the grid stage on
(the grid of r05), wrote the hand-off views and ran ``signoff run`` in both
modes at SS, TT and FF on the routed DEF and GDS, and then the project's own
checks. It took 13 minutes 41 seconds on 8 threads.

The first run failed two checks::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 29 constant outputs not listed under [[allow]]: axi_araddr[0], ...
        fail unread_input: 5 unread inputs not listed under [[allow]]: axi_rid[0], ..., axi_rresp[0]
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for fbcd: run once with --record, and commit it

The constant outputs are the fixed AXI attributes of a read-only master
(size, burst, ID, cache, protection, lock, QoS) and the bits that every
burst holds at 0 (the four low address bits of a 16-byte beat and the four
high length bits of a burst of at most 16). The unread inputs are RID, since
only ID 0 is issued, and bit 0 of RRESP, since bit 1 alone tells an error.
Each is now listed under ``[[allow]]`` with that reason (commit 163de68,
which changes nothing in the layout), and the second run, with
``--record``, wrote ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS fbcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  =============================================
Figure                             Value
=================================  =============================================
Setup slack, worst (SS)            +48.0 ps (TT +167.7, FF +233.0)
Hold slack, worst (FF)             +9.7 ps (SS +29.7, TT +17.5)
clk mean latency (SS, TT, FF)      248, 192, 162 ps
clk skew (sign-off's measure)      26.5 ps
Port skew                          12.9 ps
Clock slew                         27.6 ps
Static IR drop, worst rail         1.19% (8.34 mV)
Power of the workload (TT)         112.7 mW, of it 92.7 mW in the macros
Placed instances (no fill, taps)   48,909; 43,590 cells synthesized
Die, core                          22,143 um2, 20,850 um2
Wire length                        298 mm, of it 45 mm on M6 and 13 mm on M7
Decode rate                        3,400 Mpixel/s
=================================  =============================================

The project's own checks, in the same run::

  clock_tree   PASS  insertion 279.7 ps at SS (limit 350), skew 63.6 ps at SS (limit 80), over 9581 registers and 23 macro clock pins
  utilization  PASS  49.75% (target 50 +- 1)
  slvt_share   PASS  4.94% (limit 32): 2417 SLVT cells of 48922 instances
  scan_shift   PASS  8 chains (1368 x 6, 1369 and 342 flops), 12241 bits checked at scan_out, 0 chains failing
  xprop        PASS  req_ready, tex_valid, tex_error, axi_arvalid, axi_rready, scan_out known throughout
  checks: 5 passed, 0 failed

The GDS layer check, run by the GDS stage, found no shape on M8, M9, V7 or
V8.

``make signoff`` on a clean checkout of commit 7bfdbe2, with an empty build
folder, rebuilt everything from synthesis to the views in 13 minutes
20 seconds and gave the same figures and SIGNOFF PASS, the record check
included, and the five own checks passed again.

Notes of the run that qualify the figures. The macros have a typical
Liberty view only, so every figure through them (setup into and out of the
tile buffer and staging, their power, their drop) is an estimate. The kit
has no LVS deck for ASAP7: sign-off traced the GDS's metal and vias to the
cells' pins and extracted no device, and the three macro types are black
boxes taken as their LEF pins. The kit has no antenna rules. The rtl
equivalence rests for 29 of 31,762 compare points (bits of the fetch
address register) on 20,000 random cycles, not on a full proof. Crossings
inside the two-clock staging macros are not seen by the crossing check, and
the shift mode was not searched for crossings. Hold at FF, 9.7 ps, is thin.
The IR solver drops a feed point without a message when its square holds no
node of its M7 mesh (run r05), so each feed is written as five points.
