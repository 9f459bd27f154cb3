Runs r38 and r39: release 1.5
==============================

Release 1.5, the fence made from release 1.4's spare cells, was recorded and
then released from clean clones, each with an empty build folder that was
a link to a new folder under ``/var/cache``, eight threads and an empty
``HOME``.

Record run (r38)
----------------

``make signoff-1.5 THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
clone of commit 85e57bf built release 1.4's sources and routed database
from the tree, patched and synthesized 1.5's copy, ran the ECO stage and the
GDS, and ran the sign-off command:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 647 s
           note: lines: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  bench        16 of 16 items passed, 720 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   PASS  rtl          7 of 7 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1116 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   PASS  faults       10 of 10 items passed, 320 s
   SIGNOFF PASS fbcd_1_5: 30 passed; not applicable: antenna, rebuilt, levels, record
   views check: PASS, models within 0.56 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   loop: 1152 registers, worst loop path 669.2 ps from clock to data, setup slack 547.1 ps against the 1000 ps period
   checks: 5 passed, 0 failed

It took 33 minutes. Its DEF of release 1.5 equals that of the project's
build (run r37) byte for byte. The 15 rows of ``fbcd_1_5`` in
``runs/signoff.csv`` were committed as 6e1ae86.

Two earlier record runs did not finish. The first, on d7a7130,
failed the design check, because ``make signoff-1.5`` did not build 1.5's
sources and netlist (21 named files missing), which e5d6ac0 fixed. The
second failed the faults check with ``No space left on device``, because
the check copies the project with its build folder for every fault and the
disk held old clones; they were removed and the run was started again.

Release run (r39)
-----------------

``make signoff-1.5 THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` on a clean
clone of 6e1ae86 ended in SIGNOFF PASS under the release bars, with the lock
and record checks passing:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 212 s
   PASS  bench        16 of 16 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 1230 s
           note: survivor 26 (all): .../fbcd_fetch.sv:728: u_fetch.hword_wait_q[4] inverted (Yosys's $dff, pin Q, bit 4 of 5)
           note: survivor 105 (control): .../fbcd_lane_unpack.sv:128: 'at == pos' inverted, in the logic of gen_lane[1].u_lane.u_unpack.first_bad
   PASS  faults       10 of 10 items passed, 382 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fbcd_1_5: 31 passed; not applicable: antenna, rebuilt, levels
   views check: PASS, models within 0.56 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   clock_tree  insertion 280.7 ps at SS (limit 350), skew 68.6 ps at SS (limit 80), over 13583 registers and 23 macro clock pins, SPEF SS.spef, eco.odb  PASS
   scan_shift  8 chains (1932/1932/1933/1932/1933/1932/1933/361 flops), 17296 bits checked at scan_out, 0 chains failing, fbcd.v from eco.odb, build 260 s  PASS
   checks: 5 passed, 0 failed

It took 37 minutes. Release 1.5 is therefore commit 6e1ae86. The two
mutants that survive here are release 1.4's: a release run counts the
locked main bench alone, and they are caught by the extra bench's
``header_port`` at 105 ns and ``error_next_job``, which the record run
counted (50 of 50).

Against release 1.4 (run r36) and the targets:

==============================  ================  ================
Figure                          1.4 (r36)         1.5 (r39)
==============================  ================  ================
Setup at SS, ``func``           +49.4 ps          +49.4 ps
Hold at SS and FF               +41.3 / +18.3 ps  +41.3 / +18.3 ps
Clock insertion and skew        280.7 / 68.6 ps   280.7 / 68.6 ps
SLVT share                      8.31%             8.31%
IR drop, VDD and VSS            1.19% / 1.30%     1.19% / 1.30%
Power on the workload           125.81 mW         125.81 mW
Synthesized cells               49,848            50,033
Placed instances                61,611            61,611
Cells added to resized          \-                0, 0, 0, 0
Nets rerouted                   \-                16
==============================  ================  ================

The synthesized netlist of 1.5 is only what the equivalence check compares
the ECO's result with. The layout's cells are 1.4's, so every layout figure
is 1.4's.

Older releases at the release commit
------------------------------------

Each older release's target ran on a clean clone of 6e1ae86 of its own,
one after another, with an empty build folder, eight threads and
``SIGNOFF_FLAGS="-j 8"``, so that its record check compares with its own
record run:

==========================  =======  ========================  =================  =======
Target                      Release  Verdict                   Record check       Time
==========================  =======  ========================  =================  =======
``make signoff-1.0``        1.0      SIGNOFF PASS, 29 passed   17 of 17           27 min
``make signoff``            1.1      SIGNOFF PASS, 31 passed   17 of 17           32 min
``make signoff-compact``    1.2      SIGNOFF PASS, 30 passed   17 of 17           26 min
``make signoff-1000``       1.3      SIGNOFF PASS, 30 passed   17 of 17           25 min
``make signoff-1.4``        1.4      SIGNOFF PASS, 30 passed   17 of 17           24 min
==========================  =======  ========================  =================  =======

Each also passed its own checks (5 of 5) and its views check.

``.ci/run`` on a clean clone of 1219c5f, with an empty ``HOME``, passed in
17 min 55 s while the older releases' runs used eight of the cores.

Not run: the held-out seeds of the rate runner, since the ECO does not
change the rate path, and the fault of review case F1 in any sign-off
bench, where it would fail (``make fence-strict``).
