r24: layout and closure of the 1,000 MHz grade
==============================================

The grade's RTL of run r23 (attempt 5) was synthesized at its own functional
constraints and laid out in release 1.2's outline, floorplan, grid, spine and
pin placement with ``make RELEASE=1000 layout`` (8 threads), in
``build/fbcd_1000``. Nothing in the layout's scripts or settings changed for
the grade. Only the netlist and the core period differ from release 1.2.

Synthesis and floorplan
-----------------------

The netlist has 49,225 cells and 13,694 flops, 7,660.6 um2 before scan, 5.1%
SLVT. The floorplan check reads 67.15% starting utilization (8,658 um2 of
cells at scan size and 3,365 um2 of macros in the 17,906 um2 core) against
the grade's ceiling of 68.5%. The die stays 169.29 x 112.86 um, so the part
drops into release 1.2's slot. The first synthesis of the grade, with the
six-word lane store, read 71.17% and could not be laid out (run r23).

The first layout was made from commit 86bf497. The RTL equivalence check of
sign-off then stopped, because the lane's four word slots, each now loaded
on a gated clock, were an unpacked array, which the check's reader took as a
memory with four write clocks that it could not map. The slots became one
packed vector (commit 66a6041), with the bench logs unchanged, and the
layout was made again. The figures below are from the second layout.

Placement, clock tree and global routing
----------------------------------------

=====================================  ===============  =================  ===============
Stage                                  Setup WNS clk    Insertion / skew   Cell density
=====================================  ===============  =================  ===============
Placement, before repair (estimate)    -62.4 ps (5)     \-                 67.7% of rows
Clock tree and repair                  +32.3 ps         275.0 / 67.1 ps    \-
Global routing                         +36.1 ps         297.9 / 76.4 ps    \-
Routed, extracted                      +46.7 ps         270.7 / 64.2 ps    72.5% of rows
=====================================  ===============  =================  ===============

Skew is the flow's figure with derates at SS. Global routing had no overflow
before or after repair. The most used layer was M6 at 43.5% of its
resource, where the grid also lives, and the tightest gcell (29.6 to 31.9,
54.7 to 57.0 um) was at 105% of what detailed routing can fill, with 0.4%
of the die above 100%, at the west tile-buffer column's pin edge in the gap
between its two macros:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              319900         65500           20.48%             1 /  0 / 12
   M3              545129        179996           33.02%             0 /  2 / 23
   M4              405931        153031           37.70%             2 /  0 / 13
   M5              457290        101656           22.23%             0 /  1 /  9
   M6              298955        130109           43.52%             1 /  0 / 92
   M7              297758         62285           20.92%             0 /  1 /  3

The congestion map at global routing (``doc/figures/congestion_1_3.png``,
drawn in the record run r25, whose layout equals this one)
shows the hot gcells where release 1.2's map had them, along the tile
buffer's pin edges and at the top and bottom of the request-queue block.
Around the fetch unit and the dispatcher there is none, and at the staging
macros one gcell on the upper macro's pin edge. Detailed routing was started
with no overflow and +36.1 ps at global routing, and it ended with 0 DRC and
0 antenna violations. The scripted ECO stage
read +46.7 ps setup and +18.2 ps FF hold on the routed database and changed
nothing (``eco: rounds 0``).

The picture of the routed cells (``doc/figures/routed_1_3.png``, also from
r25's layout) marks the units that the grade changed: the fetch unit in
green along the north edge and in the north-east corner by the header ways and staging
macros, the dispatcher in yellow in the middle below the header group, the
four unpackers in cyan over the south-east half, and the fabric side in
magenta at the staging macros.

Timing by unit
--------------

OpenROAD's timer on the final DEF with sign-off's SS parasitics
(``runs/grade/grade.mk``, ``STA_DIR=build/fbcd_1000/sta``), worst clk setup
slack by unit, against release 1.2's routed database retimed at 1,000 ps in
run r22:

==============================  ==========================  ==================
Unit                            Release 1.2 at 1,000 ps     Grade (r24)
==============================  ==========================  ==================
lane unpack                     -100.2 (12 failing)         +60.1
reconstruction                  -87.4 (97 failing)          +62.1
dispatcher                      -10.6 (2 failing)           +84.1
header cache                    -35.2 (3 failing)           +105.8
request queue storage and head  +25.0                       +106.9
request unit, rest              -24.9 (9 failing)           +74.5
tile buffer                     +124.3                      +192.8
fetch and crossing              -7.8 (1 failing)            +78.7
configuration                   +226.2                      +243.6
==============================  ==========================  ==================

The grade's netlist was synthesized at 1.0 ns, and repair and the tree ran at
it, so no unit needed an RTL timing change. The worst path is in lane 3's
unpacker, from the pixel counter to ``word_space``, at +60.1 ps, which is
also sign-off's setup slack. The reconstruction loop reads +546.7 ps.

Sign-off in the project's build
-------------------------------

A whole ``make signoff-1000`` in the project's build (commit b7ac17a) gave
27 passes. Coverage and mutants failed, both because ``core_reset_inflight``
timed out under Verilator. Its memory latency was raised by a forked loop
whose stop flag, an automatic variable of the task, Verilator had copied, so
the latency went on rising after the reset. The loop became a process of its
own (commit 0ac8cda), and coverage and mutants then passed: 99.7% of lines
and 99.5% of branches, every drawn mutant caught, 95% of control mutants.
The one survivor, ``at == pos`` inverted in the first word's error bit of
the unpacker's spare register, got the grade bench's ``error_next_job``,
which catches it. The locked bench does not, and the main testbench would
need that test to catch it at a release. The record check failed, as
``runs/signoff.csv`` had no row of ``fbcd_1000``.

========================================  ==========================
Figure (sign-off, SS unless named)        Grade
========================================  ==========================
Setup slack, func                         +60.1 ps
Hold slack, SS / FF                       +43.1 / +18.1 ps
Clock insertion / skew (own check)        270.7 / 64.8 ps
Clock slew                                29.7 ps
SLVT share (own check)                    8.08% of 61,013 instances
Placed cells / cell area                  61,000 / 9,698.0 um2
Sign-off's placed utilization             73.7%
Wire length                               393 mm
Power, workload at TT                     125.2 mW (estimate)
Static IR drop, VDD / VSS                 1.21% / 1.20% (estimate)
Decode rates                              4,000 and 4,000 Mpixel/s
Scan chains (own check)                   1,903 to 1,904 on clk, 361
Views check                               within 0.61 ps, 363 ports
========================================  ==========================

Power and drop rest on the macros' typical views and are estimates. The
record and release runs of the grade are r25 and r26.

At commit 0c8fb5b, ``signoff run --only lock,design,bench`` passed on
``fbcd``, ``fbcd_1_1`` and ``fbcd_compact``, each with its own ``--out``,
with the bench figures of releases 1.0 to 1.2 unchanged (3,400 and 3,400
Mpixel/s each).

Not run or not checked
----------------------

* One placement of the grade was made. No floorplan change was tried,
  since the first one routed with no overflow and met timing.
* Global-route skew read 76.4 ps with derates, 3.6 ps under the limit,
  before detailed routing and the ECO stage brought it to 64.2 ps.
* Hold at TT was read only by sign-off (+30.2 ps).
