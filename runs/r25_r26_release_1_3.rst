r25 and r26: the record run and the release run of release 1.3
===============================================================

Release 1.3 is the 1,000 MHz core grade of release 1.2, with the RTL of run
r23 laid out as in run r24. Both runs below started from a clean clone of the
repository beside the project's own, with an empty build folder, an empty
HOME and 8 threads (``THREADS=8``, ``-j 8``), and each built the whole
layout from the grade's RTL patch and synthesis before the sign-off command
ran.

- r25: ``make signoff-1000 SIGNOFF_FLAGS="--record -j 8"`` at commit
  ddf328f, SIGNOFF PASS (29 passed, lock included), own checks 5 of 5,
  views check within 0.61 ps over 363 ports, loop +546.7 ps. The whole
  target, from the patch to the own checks, took 25 minutes 53 seconds. Its
  ``runs/signoff.csv`` is commit 71e5e19, which adds the 15 rows of
  ``fbcd_1000`` and leaves the rows of the other levels as they were.
- r26: ``make signoff-1000 SIGNOFF_FLAGS="--release -j 8"`` at commit
  71e5e19, the release commit. SIGNOFF PASS under the release bars (30
  passed, lock and record included), own checks 5 of 5, views check within
  0.61 ps over 363 ports, loop +546.7 ps. The whole target took 25 minutes
  32 seconds. Its figures equal r25's to the last digit.

::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    8 of 8 items passed
  PASS  bench        16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  faults       4 of 4 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS fbcd_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks of r26:

::

  clock_tree   PASS  insertion 270.7 ps at SS (limit 350), skew 64.8 ps at SS (limit 80)
  utilization  PASS  67.15% (at most 68.5): cells 8658 um2 with 13688 flops at scan size
  slvt_share   PASS  8.08% (limit 32): 4931 SLVT cells of 61013 instances
  scan_shift   PASS  8 chains (1903/1904/1904/1904/1904/1904/1904/361 flops)
  xprop        PASS  req_ready, tex_valid, tex_error, axi_arvalid, axi_rready, scan_out known throughout

At a release only the locked bench counts for coverage and mutants. Its runs
alone covered 99.7% of the lines and 99.5% of the branches and caught every
drawn mutant but one control mutant (95%), the spare word's error bit that
the grade bench's ``error_next_job`` catches (run r24).

The figures of both runs, as sign-off gives them:

=======================================  =================================
Figure                                   r25 and r26
=======================================  =================================
Setup slack, func at SS / TT / FF        +60.1 / +210.3 / +268.4 ps
Setup slack, shift at SS                 +4,832 ps
Hold slack, SS / TT / FF                 +43.1 / +30.2 / +18.1 ps
Clock insertion / skew (own check)       270.7 / 64.8 ps
SLVT share (own check)                   8.08%
Static IR drop VDD / VSS                 1.21% / 1.20% (estimate)
Power on the workload at TT              125.2 mW (estimate)
Decode rates                             4,000 and 4,000 Mpixel/s
Cells after synthesis / placed           49,225 / 61,000
Cell area / wire length                  9,698.0 um2 / 393 mm
=======================================  =================================

In the same clone, after r26, ``make signoff-1.0``, ``make signoff``
(release 1.1) and ``make signoff-compact`` (release 1.2) ran with
``SIGNOFF_FLAGS="-j 8"``, one after the other, each building its own layout
in the clone's build folder:

- ``make signoff-1.0``: SIGNOFF PASS on ``signoff/fbcd.toml`` (29 passed,
  the record check against r13's figures among them), own checks 5 of 5
  (insertion 294.7 ps, skew 69.9 ps, chains 1,728 to 1,729 and 342), views
  check within 0.66 ps over 352 ports, loop +726.8 ps. 22 minutes 24
  seconds.
- ``make signoff``: SIGNOFF PASS on ``signoff/fbcd_1_1.toml`` (31 passed,
  frozen, goals, faults and the record check against r16's figures among
  them), own checks 5 of 5, views check within 0.67 ps over 363 ports, loop
  +726.8 ps. 24 minutes 27 seconds.
- ``make signoff-compact``: SIGNOFF PASS on ``signoff/fbcd_compact.toml``
  (30 passed, the record check against r20's figures among them), own checks
  5 of 5, views check within 0.63 ps over 363 ports, loop +720.7 ps. 24
  minutes 54 seconds.

Not run or not checked: the sign-off command's antenna check has no rules
for ASAP7 and ASAP7 has no LVS deck here (as for every release), the
stress-tile rate tests are not in sign-off's list (run r23), and the record
check compares only the 15 recorded figures.
