Runs r41 and r42: release 1.6 signed off
========================================

Run r41 is ``make signoff-1.6 SIGNOFF_FLAGS="--record -j 8" THREADS=8`` on a
clean clone of bac589b with an empty build folder. It rebuilt release 1.4's
database and 1.5's ECO from the tree, ran release 1.6's ECO stage and GDS,
and signed off ``fbcd_1_6``. It took 34 minutes.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 147 s
   PASS  bench        16 of 16 items passed, 742 s
   PASS  coverage     3 of 3 items passed, 775 s
   PASS  rtl          7 of 7 items passed, 1050 s
           note: not a full proof: 14 of 43669 compare points rest on 20000 random cycles (u_fetch.alloc_q[2], u_fetch.ext_count_q[0], u_fetch.ext_count_q[1] and 11 more)
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 392 s
   SIGNOFF PASS fbcd_1_6: 30 passed; not applicable: antenna, rebuilt, levels, record
   views check: PASS, models within 0.56 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   clock_tree  insertion 280.7 ps at SS (limit 350), skew 68.6 ps at SS (limit 80), over 13583 registers and 23 macro clock pins, SPEF SS.spef, eco.odb  PASS
   scan_shift  8 chains (1932/1932/1933/1932/1933/1932/1933/361 flops), 17296 bits checked at scan_out, 0 chains failing, fbcd.v from eco.odb, build 183 s  PASS
   checks: 5 passed, 0 failed

The frozen check found 0 changes to the ports, placement, base layers,
clock tree, pins, pin order, outline and the M7 and V6 wires of release
1.5's routed DEF, with ``cells_added`` to ``cells_resized`` 0 and
``nets_rerouted`` 20. The mutants check caught 30 of 30 mutants of all
kinds and 20 of 20 of control, by the release bench alone. Mutants 26 (the
header wait counter's top bit) and 105 (the first word's error bit), which
survived the release bench of 1.4 and 1.5, were drawn again and caught by
``wholetile`` and ``errors``. The faults check passed all 12, the ten of
releases 1.1 to 1.5 and the two of 1.6. The 15 figures of ``fbcd_1_6`` are
in ``runs/signoff.csv``.

Run r42 is ``make signoff-1.6 SIGNOFF_FLAGS="--release -j 8" THREADS=8`` on a
clean clone of the release commit b5d22fd, which adds run r41's figures. It
took 34 minutes and ends in SIGNOFF PASS under the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 198 s
   PASS  bench        16 of 16 items passed, 603 s
   PASS  coverage     3 of 3 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 1111 s
   PASS  faults       12 of 12 items passed, 376 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fbcd_1_6: 31 passed; not applicable: antenna, rebuilt, levels
   views check: PASS, models within 0.56 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   checks: 5 passed, 0 failed

Every recorded figure equals run r41's. The release run counts the release
bench alone, and it caught 30 of 30 and 20 of 20 mutants, 26 and 105
among them. Coverage is 1,333 of 1,337 lines and 649 of 653 branches, and
none of the four points that no run reaches lies in the lines of the
change (two are in the fetch unit's job state machine and header wait, one
in the header cache and one in the lanes).

Against release 1.5 (run r39) and the targets:

==============================  ================  ================
Figure                          1.5 (r39)         1.6 (r42)
==============================  ================  ================
Setup at SS, ``func``           +49.4 ps          +49.4 ps
Hold at SS and FF               +41.3 / +18.3 ps  +41.3 / +18.3 ps
Clock insertion and skew        280.7 / 68.6 ps   280.7 / 68.6 ps
SLVT share                      8.31%             8.31%
IR drop, VDD and VSS            1.19% / 1.30%     1.19% / 1.30%
Power on the workload           125.81 mW         125.81 mW
Wire length                     402,593 um        402,717 um
Synthesized cells (rtl check)   50,033            49,992
Nets rerouted by the ECO        16 (from 1.4)     20 (from 1.5)
==============================  ================  ================

The synthesized netlist is the one that sign-off's equivalence check
compares with the ECO's result, not the layout's netlist, which stays
release 1.4's.

At the release commit each older release's target ran once more, each on a
clean clone of b5d22fd with an empty build folder, one after another
(``SIGNOFF_FLAGS="-j 8" THREADS=8``):

=========================  ====================  ======  =======  ==========
Target                     Verdict               Record  Checks   Time
=========================  ====================  ======  =======  ==========
``make signoff-1.0``       SIGNOFF PASS, 29      17/17   5 of 5   22 min
``make signoff`` (1.1)     SIGNOFF PASS, 31      17/17   5 of 5   24 min
``make signoff-compact``   SIGNOFF PASS, 30      17/17   5 of 5   21 min
``make signoff-1000``      SIGNOFF PASS, 30      17/17   5 of 5   25 min
``make signoff-1.4``       SIGNOFF PASS, 30      17/17   5 of 5   24 min
``make signoff-1.5``       SIGNOFF PASS, 31      17/17   5 of 5   28 min
=========================  ====================  ======  =======  ==========

Each views check passed as well. ``.ci/run`` on a clean clone of 8367dfc
with an empty home folder passed in 15 min 29 s, with the lock, design and
bench checks of ``fbcd_1_6`` added.

