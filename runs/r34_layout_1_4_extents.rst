Run r34: release 1.4 laid out again with 24 extents
===================================================

Release 1.4's netlist with the extent queue of 24 entries (commit a8ae998)
was laid out as in run r30: synthesis at the grade's constraints, release
1.2's outline, grid, spine and pins, and the spare cells after global
placement, in ``build/fbcd_1_4``. ``make RELEASE=1.4 layout THREADS=8`` ran
every stage through routing, the scripted ECO stage and the GDS in one go,
and its figures at each stage were read before the sign-off runs (r35 and
r36). The clean clone of the record run produced the same DEF, byte for
byte.

Placement and global routing
----------------------------

Synthesis gives 7,767.4 um2 of cells before scan, 132.1 um2 more than run
r30, nearly all in the fetch unit (982.3 um2). The scan netlist has 8,779.9
um2 of cells, a starting utilization of 67.83% against the 68.5% ceiling
(67.01% in run r30). The flow added 52 spare groups, one more than in r30
since the cells spread over a little more of the rows, 780 cells and 79.6
um2. The floorplan check passed 103 of 103 items:

.. code-block:: text

   pass  every flop on a chain: 13888 on chains, 0 scan flops left out, 0 flops not swapped, 52 spare flops off the chains
   pass  spare count: 780 cells in 52 groups of 15, at least 28 groups among the units (gen_lane* 14, u_dispatch.* 1, u_fetch.* 4, u_req.* 6, u_hdr.* 2, u_tbuf.* 1)
   pass  spare spread: 13252 standard-cell points every 1.0 um, the farthest at (98.7, 110.7) um is 24.1 um from a whole group, at most 25.0

Placed, the cells fill 69.1% of the rows (68.2% in r30), under the 75%
ceiling. The clock tree stage read +36.9 ps setup and +21.5 ps FF hold,
281.8 ps of insertion and 66.0 ps of skew with derates at SS. The study's
global route from the tree had no edge short of tracks, and 143 tracks on
142 gcell edges were over the adjusted capacity, 68 of them on M6, against
307 on 304 edges with 235 on M6 in r30. The tightest gcell was again at
(12.5, 92.3) um, at 110% of what detailed routing can fill, with 0.6% of
the die above 100% (107% and 0.5% in r30). The congestion map
(``doc/figures/congestion_1_4.png``, from this run) shows the same pattern,
the pin edges of the west tile-buffer column and the gap between its two
rows, and nothing around the fetch unit in the north-east. With no overflow
and the tree's timing met, routing went ahead.

Routing and closure
-------------------

The routing stage reported no overflow after global routing or after
repair (103 and 61 gcell edges over the adjusted capacity) and no DRC or
antenna violation after detailed routing. The ECO stage read +47.1 ps
setup and +18.6 ps FF hold with no slew, capacitance or fanout violation
and changed nothing (``eco: rounds 0``).

Worst clk setup slack by unit at SS, from OpenROAD's timer on the final DEF
with the SS parasitics of sign-off's record run (r35, ``runs/grade/grade.mk``,
``STA_DIR=build/fbcd_1_4/sta``), against run r30:

==============================  ==============  ================
Unit                            Release 1.4     Release 1.4
                                first (r30)     now (this run)
==============================  ==============  ================
lane unpack                     +48.4           +59.4
reconstruction                  +58.4           +51.1
dispatcher                      +83.3           +71.5
header cache                    +87.0           +98.5
request queue storage and head  +95.3           +114.7
request unit, rest              +64.2           +49.4
tile buffer                     +213.4          +203.4
fetch and crossing              +55.9           +70.7
configuration                   +216.4          +224.4
==============================  ==============  ================

Every unit passes. The worst path, +49.4 ps, runs from the ``req_kind``
input to ``u_req.req_ready``, a path that the change did not touch, and the
next ones from ``tex_ready`` into the request unit's spare entries. The
fetch unit's worst path still ends at ``addr_q``, now from
``issue_offset_q``, and gained 14.8 ps. The extent queue's own paths have
+105.0 ps at worst, into ``ext_count_q``. The other
units moved by 7 to 19 ps either way, since another netlist places
differently.

The picture of the routed cells (``doc/figures/routed_1_4.png``, from this
run) marks the dispatcher in yellow, the fetch unit in cyan and the spare
groups in red. ``make RELEASE=1.4 release-1.4-picture`` draws it.

Not run or unchecked
--------------------

* The unit table compares two placements, so its differences mix the
  change with placement noise.
* The spare cells were not tried in a fix, as in r30.
