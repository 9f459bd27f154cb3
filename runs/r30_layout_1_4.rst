Run r30: release 1.4 laid out with spare cells
==============================================

Release 1.4's netlist (commit 1fdeddf) was laid out as release 1.3 was:
synthesis at the grade's constraints, release 1.2's outline, grid, spine
and pins, in ``build/fbcd_1_4``, with the spare cells of the specification
added after global placement. ``make RELEASE=1.4 place check-floorplan cts
compact-study`` was judged first, and ``make RELEASE=1.4 layout`` then took
it through routing, the scripted ECO stage and the GDS. A whole
``signoff run signoff/fbcd_1_4.toml`` followed in the project's build
(commit 50070de's configuration).

Placement and global routing
----------------------------

Synthesis gave 7,635.3 um2 of cells before scan against the grade's
7,660.6 um2, so the change costs no area that synthesis can see. The scan
netlist starts at 67.01% utilization against the 68.5% ceiling (67.15% for
release 1.3). The flow added 51 spare groups, 765 cells and 78.1 um2, and
the floorplan check passed 103 of 103 items, among them the spare count,
the set in each group and the spread (the farthest standard-cell point 24.2
um from a whole group, at most 25 um):

.. code-block:: text

   pass  utilization at the floorplan: 67.0% of 17906 um2 (setting 65), at most 68.5
   pass  every flop on a chain: 13693 on chains, 0 scan flops left out, 0 flops not swapped, 51 spare flops off the chains
   pass  spare count: 765 cells in 51 groups of 15, at least 27 groups among the units (gen_lane* 14, u_dispatch.* 1, u_fetch.* 3, u_req.* 6, u_hdr.* 2, u_tbuf.* 1)
   pass  spare spread: 13252 standard-cell points every 1.0 um, the farthest at (49.7, 110.7) um is 24.2 um from a whole group, at most 25.0

Placed, the cells fill 68.2% of the rows. The clock tree stage read +31.0 ps
setup and +21.8 ps FF hold. The study's global route from the tree had no
edge short of tracks; 307 tracks on 304 gcell edges were over the adjusted
capacity, 235 of them on M6, against 92 on M6 in release 1.3. The tightest
gcell was at (12.5, 92.3) um, 107% of what detailed routing can fill, with
0.5% of the die above 100% (0.4% in release 1.3). The congestion map
(``doc/figures/congestion_1_4.png``, from this run) shows the same pattern
as release 1.3's: the pin edges of the west tile-buffer column and the gap
between its two rows. Since nothing overflowed and the tree's timing was
met, routing went ahead.

Routing and closure
-------------------

The routing stage reported no overflow after global routing or after
repair, and no DRC or antenna violation after detailed routing. The ECO
stage read +37.4 ps setup and +19.5 ps FF hold with no slew, capacitance or
fanout violation and changed nothing (``eco: rounds 0``).

Worst clk setup slack by unit at SS, from OpenROAD's timer on the final DEF
with sign-off's SS parasitics (``runs/grade/grade.mk``,
``STA_DIR=build/fbcd_1_4/sta``), against release 1.3 (run r24):

==============================  ==============  ================
Unit                            Release 1.3     Release 1.4
                                (run r24)       (this run)
==============================  ==============  ================
lane unpack                     +60.1           +48.4
reconstruction                  +62.1           +58.4
dispatcher                      +84.1           +83.3
header cache                    +105.8          +87.0
request queue storage and head  +106.9          +95.3
request unit, rest              +74.5           +64.2
tile buffer                     +192.8          +213.4
fetch and crossing              +78.7           +55.9
configuration                   +243.6          +216.4
==============================  ==============  ================

Every unit passes. The worst path, +48.4 ps, runs in lane 1's unpacker
from ``spare_pos`` to ``next_error``, a path that release 1.4 did not
change. The units lost 1 to 23 ps against release 1.3, since the spares take
room among them and another placement spreads the cells differently. The
fetch unit's worst path now ends at ``addr_q`` from ``product_q``, not in
the read port that the change touched. The dispatcher, whose round start
gained the start enables, kept its slack within 0.8 ps.

Sign-off in the project's build
-------------------------------

The whole run gave 29 passes and failed only the record check, because
``runs/signoff.csv`` had no row of ``fbcd_1_4`` yet. The faults check
passed 6 of 6, the grade's four and release 1.4's two, coverage reached
99.7% of lines and 99.4% of branches with the extra bench, and mutants
passed (96.7% caught, 100% of control mutants).

========================================  ==========================  ==========================
Figure (sign-off, SS unless named)        Release 1.3 (run r24)       Release 1.4 (this run)
========================================  ==========================  ==========================
Setup slack, func                         +60.1 ps                    +48.4 ps
Hold slack, SS / FF                       +43.1 / +18.1 ps            +44.7 / +19.5 ps
Clock insertion / skew (own check)        270.7 / 64.8 ps             276.4 / 69.7 ps
Clock slew                                29.7 ps                     36.1 ps
SLVT share (own check)                    8.08% of 61,013             6.58% of 60,303
Placed cells / cell area                  61,000 / 9,698.0 um2        60,290 / 9,672.0 um2
Sign-off's placed utilization             73.7%                       73.5%
Power, workload at TT                     125.2 mW (estimate)         125.6 mW (estimate)
Static IR drop                            1.21% (estimate)            1.26% (estimate)
Decode rates                              4,000 and 4,000 Mpixel/s    4,000 and 4,000 Mpixel/s
========================================  ==========================  ==========================

Power and drop rest on the macros' typical views and are estimates. The
picture of the routed cells (``doc/figures/routed_1_4.png``, from this run)
marks the dispatcher in yellow, in the middle below the header group, and
the 51 spare groups in red: among the lanes in the south-east half, around
the fetch unit and staging macros in the east, in the request-queue block
and the bank channels in the west, and along the edges.

Not run or unchecked
--------------------

* The spare cells were not tried in a metal-only fix; the floorplan check
  holds their place and ties, and sign-off's checks passed with them in.
* The unit table compares two placements, so its differences mix the
  change, the spares and the placer's own spread.
