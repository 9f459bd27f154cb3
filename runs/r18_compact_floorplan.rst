r18: floorplan study of the compact derivative
==============================================

Release 1.2 lays out release 1.1's netlist (``build/eco/synth/fbcd.v``,
48,842 cells) again at 65% starting utilization. The study was run at
commit 3afe032 with 5 to 8 threads a run, every arrangement in a build folder
of its own, and each was taken through the clock tree and routed globally
with the routing stage's layers and adjustment (``make RELEASE=compact
LAYOUT_DIR=... compact-study``, which runs ``flow/compact_study.tcl``).
Detailed routing was run on all three as well, since it takes about 20
seconds here.

Outline first
-------------

The scan netlist measures 8,275 um2 of cells, against the 8,550 um2 at which
the derived die would pass the goal of 19,600 um2. With the 3,365 um2 of
macros, 65% asks for a core of 17,908 um2. The floorplan rounds the die
height to the nearest row pair (0.54 um), which gives a die of 169.29 x
112.86 um (19,106 um2) and a core of 164.97 x 108.54 um, at 65.0%. This
outline holds 64 to 66% for a scan netlist of 8,095 to 8,453 um2.

::

  floorplan: die 169.290 x 112.860 um, core 164.970 x 108.540 um
  floorplan: scan cells 8275.1 um2, macros 3364.9 um2, utilization 65.0%
  floorplan: macros with halos 4487.5 um2, placeable 13418.3 um2, placement density 61.7% at scan size

Halos of 1 um (1.026 um across, 1.08 um up and down, on the site and row
grid) take the macros and halos to 4,488 um2, against about 5,700 um2 with
1.0's 2 um, so the cells start at 61.7% of the placeable area. The routing
stage later found no DRC at any macro edge with these halos, and the grid's
M5 straps still land over every macro's supply bars (``pdn: ... M5 straps
every 5.004 um``).

Arrangements
------------

The tile buffer keeps its four columns west of the centre and the staging
pair stays on the east edge, both centred on the clock spine's gap, because
their pins face the lanes and the spine runs west at mid-height. The study
varied the header macros and the request-queue block.

=========  ==========================================================  =============================
Name       Header macros and queue block                               Floorplan result
=========  ==========================================================  =============================
group      1.0's group: tag west of the ways, all in the north         does not fit: the group needs
           centre; queue block at 0.6 density, 2:1                     54.3 um, 51.6 um are free
column     tag above the east bank column, ways centred in the free    19.8 um left beside the ways
           width; queue block at 0.6 density, 2:1 (33.8 x 68.6 um)
east06     tag above the east bank column, ways against the staging    19.8 um left west of the ways
           channel; queue block at 0.6 density, 2:1
east       as east06, with the queue block at 0.75 density, 3:1        28.9 um left west of the ways
           (24.7 x 75.1 um)
=========  ==========================================================  =============================

Figures at global routing
-------------------------

Overflow is after the routing stage's global route with the adjustment of
0.25 on M2 to M7; every arrangement finished with none. The gcells over the
adjusted capacity (which still have free tracks) are from the study's own
global route of the clock tree's database, setup at SS from the routing
stage after repair at global routing.

======================================  ==========  ==========  ==========
Figure                                  column      east06      east
======================================  ==========  ==========  ==========
Overflow after global routing           0           0           0
Gcells over adjusted capacity, total    116         103         184
  of them on M6                         83          88          116
Usage M2 / M3 / M4 (%)                  20 / 32 /   20 / 32 /   19 / 33 /
                                        37          37          36
Usage M5 / M6 / M7 (%)                  22 / 44 /   21 / 42 /   22 / 41 /
                                        21          20          21
Wire length, global route (um)          520,209     510,507     508,999
Setup clk at SS, global route (ps)      +45.5       +36.3       +34.0
Setup aclk at SS, global route (ps)     +334.1      +337.2      +375.1
Clock insertion at SS (ps)              379.3       354.0       303.3
Clock skew with derates at SS (ps)      132.0       120.6       73.3
Standard-cell area (um2)                9,206.5     9,117.0     9,032.3
DRC after detailed routing              0           0           0
======================================  ==========  ==========  ==========

.. image:: ../doc/figures/study_congestion_column.png
   :alt: Gcells over the adjusted capacity, arrangement column

.. image:: ../doc/figures/study_congestion_east06.png
   :alt: Gcells over the adjusted capacity, arrangement east06

.. image:: ../doc/figures/study_congestion_east.png
   :alt: Gcells over the adjusted capacity, arrangement east

*Gcells over the adjusted capacity at global routing, in yellow (one track
over), orange (two) and red (three or more), for the arrangements column,
east06 and east of this run. The macros are drawn in blue.*

Reading the figures
-------------------

The crowded gcells lie in the same places in every arrangement: along the
queue block's east edge where it meets the first bank column, at the spine
gap between the banks, and in the pin channel of the third column. They are
the queue's head selection and the return sequencer's bank reads, which all
cross into the tile buffer there. None has an overflow, so routing is not
what separates the arrangements.

The clock does. In column and east06 the 288 entry gates of the 2:1 queue
block reach from x = 5 to 38 um, and the west tap's leaves arrive from 248 to
338 ps before padding in column (243 to 324 ps in east06). The tree builder
pads every other tap up to the latest leaf, with 200 and 166 padding
buffers, so
insertion reaches 349 and 336 ps at the clock tree (379 and 354 ps at global
routing, over the 350 ps limit), and skew 118 to 132 ps. The 3:1 block at
0.75 density ends at x = 29.3 um, 6 um east of the tap, where the 2:1 block
reached 15 um past it, and the west tap's leaves then spread over 29 ps
(239 to 268 ps). 46 padding
buffers are enough, and insertion is 282 ps with 71 ps of skew. The narrower
block also leaves 9 um more of the centre to the lanes, so the wire length
is the shortest of the three, at the price of the densest spot: a gcell at
the queue block's south-east corner filled to 109% of its capacity for
detailed routing, against 106% in the other two.

Putting the ways against the staging channel, not in the middle of the free
width, leaves the lanes one region between the tile buffer and the ways and
shortens the wires by 2% (east06 against column). Setup at global routing
is 11 ps better in column than in east, and every arrangement keeps at least
34 ps.

We chose east. Its database was then taken through the whole flow in
``build/compact/layout``; the routing stage's figures are the east column
above, and the ECO stage found nothing to mend (setup +44.7 ps, hold
+16.3 ps at FF in the flow).

Not checked
-----------

The study compared one placement of each arrangement, since the placer has
no random seed in this flow. The queue block's density and the ways'
position were changed together between column and east; east06 separates
the two.
