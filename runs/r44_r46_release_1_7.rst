Runs r44 to r46: release 1.7 signed off
=======================================

Run r44 is ``make signoff-1.7 SIGNOFF_FLAGS="--record -j 8" THREADS=8`` on a
clean clone of f058712 with an empty build folder. It built release 1.4's
sources, applied 1.7's patches, synthesized and laid the copy out, and
signed off ``fbcd_1_7`` in 46 minutes. Every check passed but one:

.. code-block:: text

   ERROR faults       14 of 16 items passed, 540 s
           error extent_head_unwrapped: the fault's build failed, which is no catch ...
           error extent_tail_short: the fault's build failed, which is no catch ...
   SIGNOFF FAIL fbcd_1_7 (not signed off): 28 passed; failed: faults

The two faults change the extent queue's pointer lines in release 1.4's RTL
patch. Release 1.7's patch holds those lines as context next to its new pop
condition, so it no longer applied to the faulted copy:

.. code-block:: text

   patching file rtl/fbcd_fetch.sv
   Hunk #9 FAILED at 337.
   1 out of 16 hunks FAILED -- saving rejects to file rtl/fbcd_fetch.sv.rej

Each fault now patches both files (``tests/faults/*_in_1_7.patch``, commit
61651aa). Both fail all twelve runs of the bench list in the simulator, and
``signoff --only faults`` passed 16 of 16 before the next record run.

Run r45 is the same command on a clean clone of 61651aa. It took 45 minutes
and ends in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  bench        16 of 16 items passed, 1186 s
   PASS  coverage     3 of 3 items passed, 1236 s
   PASS  rtl          7 of 7 items passed, 1339 s
   PASS  mutants      2 of 2 items passed, 1441 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 547 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbcd_1_7: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   views check: PASS, models within 0.59 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   clock_tree  insertion 272.0 ps at SS (limit 350), skew 64.0 ps at SS (limit 80), over 13682 registers and 23 macro clock pins, SPEF SS.spef, eco.odb  PASS
   utilization  68.37% (at most 68.5): cells 8877 um2 with 13990 flops at scan size, 13 macros 3365 um2, core 17906 um2, floorplan.def  PASS
   slvt_share  8.82% (limit 32): 5553 SLVT cells of 62972 instances, fbcd.def  PASS
   scan_shift   PASS  8 chains (1947/1947/1947/1947/1947/1947/1947/361 flops), 17418 bits checked at scan_out, 0 chains failing, fbcd.v from eco.odb, build 291 s
   checks: 5 passed, 0 failed

Setup at SS is +35.9 ps from ``tex_ready`` into the request block, as in
release 1.4, and the shift mode has +4,786 ps. Hold is +45.0 ps at SS and
+18.8 ps at FF. The reconstruction loop has 534.1 ps of slack. The IR drop
is 1.19% on VDD and 1.20% on VSS. The mutants check caught 30 of 30 of all
kinds and 20 of 20 of control by the release bench alone, among them
mutant 26, the header wait counter's top bit, by ``wholetile``. The faults
check passed the ten faults of releases 1.1 to 1.4, the four of 1.5's and
1.6's changes planted again in 1.7's patch, and the four of 1.7's own.
Coverage is 1,403 of 1,410 lines and 673 of 679 branches. The equivalence
check proves the routed netlist equal to the synthesized one, and the rtl
check proves 13,995 of 13,996 registers equal to the RTL, with one compare
point (``u_req.head[8]``) resting on 20,000 random cycles. The 15 figures
of ``fbcd_1_7`` are in ``runs/signoff.csv``, in the release commit 217947b.

Run r46 is ``make signoff-1.7 SIGNOFF_FLAGS="--release -j 8" THREADS=8`` on a
clean clone of the release commit 217947b. It took 44 minutes and ends in
SIGNOFF PASS under the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  bench        16 of 16 items passed, 760 s
   PASS  rtl          7 of 7 items passed, 1061 s
   PASS  coverage     3 of 3 items passed, 1154 s
   PASS  mutants      2 of 2 items passed, 1378 s
   PASS  faults       16 of 16 items passed, 554 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fbcd_1_7: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   views check: PASS, models within 0.59 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   checks: 5 passed, 0 failed

Every recorded figure equals run r45's. The release run counts the release
bench alone: it caught 30 of 30 and 20 of 20 mutants, and its coverage is
1,403 of 1,410 lines and 673 of 679 branches.

Against release 1.6 (run r42) and the targets:

==============================  ================  ================
Figure                          1.6 (r42)         1.7 (r46)
==============================  ================  ================
Setup at SS, ``func``           +49.4 ps          +35.9 ps
Setup at SS, ``shift``          +4,820 ps         +4,786 ps
Hold at SS and FF               +41.3 / +18.3 ps  +45.0 / +18.8 ps
Reconstruction loop             +547.1 ps         +534.1 ps
Clock insertion and skew        280.7 / 68.6 ps   272.0 / 64.0 ps
SLVT share                      8.31%             8.82%
Starting utilization            67.83% (1.4's)    68.37%
IR drop, VDD and VSS            1.19% / 1.30%     1.19% / 1.20%
Power on the workload           125.81 mW         126.11 mW
Cell area after routing         9,831.4 um2       10,003.3 um2
Wire length                     402,717 um        410,743 um
Synthesized cells               49,992            50,281
==============================  ================  ================

At the release commit two older releases' targets ran once more, each on a
clean clone of 217947b with an empty build folder, one after another
(``SIGNOFF_FLAGS="-j 8" THREADS=8``; 1.4's with 6 threads beside CI):

=========================  ====================  ======  =======  ==========
Target                     Verdict               Record  Checks   Time
=========================  ====================  ======  =======  ==========
``make signoff-1.4``       SIGNOFF PASS, 30      17/17   5 of 5   39 min
``make signoff-1.0``       SIGNOFF PASS, 29      17/17   5 of 5   26 min
=========================  ====================  ======  =======  ==========

Both views checks passed (within 0.56 and 0.66 ps). The targets of 1.1, 1.2
and 1.3 were not run at this commit. ``.ci/run`` on a clean clone of e791876
with an empty home folder passed in 19 min 5 s, with 1.4's target running
beside it; it now runs the lock, design and bench checks of 1.7 and ``make
lanes`` in place of those of 1.5 and 1.6.
