Power grid and static IR drop
=============================

FBCD's supply grid uses M1 to M7 only, like its signals. The grid stage
(``flow/pdn.tcl``, with its settings under "Power grid" in
``flow/layout.mk``) builds it on the floorplan and writes the feed points for
sign-off. The specification limits the static drop on each rail to 2.5% of
the 0.7 V typical supply, which is 17.5 mV.

Grid
----

The cell rails on M1 and M2 are joined to M5 straps, and M5, M6 and M7 form
the mesh. The macros have their supply pins on M4, as bars across their
width, and M5 straps over each macro take them up to M6.

======  ===========  ==========  ==========  ====================================
Layer   Direction    Width (um)  Pitch (um)  Where
======  ===========  ==========  ==========  ====================================
M1, M2  east-west    0.018       each row    cell rails
M5      north-south  0.12        5.688       core, outside the macros and halos,
                                             one pair down every tile-buffer channel
M5      north-south  0.12        2.16        over every macro, across its M4 bars
M6      east-west    0.288       5.4         whole core, over the tall macros too
M6      east-west    0.288       2.7         over the header tag macro only
M7      north-south  0.288       5           whole core, the feed layer
======  ===========  ==========  ==========  ====================================

The pitch is that of one VDD and VSS pair, whose straps are 0.072 um (M5) or
0.096 um (M6, M7) apart. The V6 cuts between M6 and M7 are 78 nm apart, which
keeps the kit's V6 spacing.

The macros draw four fifths of the power, and two parts of the grid are
shaped by them. A macro less than two M6 pitches tall can meet only one M6
strap of each net. The header tag macro (64x28, 6 um tall) is such a macro,
and all of its current came down one row of vias at its top edge. The grid
stage finds these macros by their height and gives them M6 straps of their
own at half the core pitch, joined straight to M7. The generator then clears
the core's M6 over the macro and its halo.

M7 carries every macro's current to the feed points, so it has narrow straps
every 5 um rather than wide ones every 10 um. Each macro is then crossed by
twice as many straps, and the router sees about the same number of M7 tracks
(2% fewer than with the wide straps).

Sources
-------

The M5 pitch is a third of the tile-buffer column pitch, so that every
bank's pin channel, whose rows the halos cut off on both sides, has a strap
pair down its middle.

The block is fed on every M7 strap, in rows at most 20 um apart. The outer
rows lie on the strap ends that three quarters of the straps reach, and a row
that misses a strap's end by less than half a row pitch feeds it at that end.
With the present core there are seven rows 19.64 um apart, from y = 3.345 to
121.185 um, which gives 265 feeds on each net. No cell is more than 10 um
from a row. The parent's grid has to reach each of them. On this outline the
first rule alone left the straps over the header tag without their top feed,
and the tag read 4.8% (run r10).

Each feed is written as five points, half a strap width apart along the
strap. The IR solver meshes M7 every 0.64 um and drops a point without a
message when its square, as wide as the strap, holds no mesh node. A feed
that is written as one point can therefore be lost. In one trial, with single
points on the M6 crossings, the whole top row of feeds was lost on both nets,
and the drop at the header data macros rose from 10 to 27 mV. Five points
cover 0.86 um of the strap and always hold a node.

The grid stage writes the points to ``build/layout/power_sources.toml``. The
sign-off configuration includes that file through its ``power_sources``
entry, which points at an empty file by default, so that runs before layout
still read the configuration. A run that judges the grid names the file::

  signoff run signoff/fbcd.toml -D power_sources=build/layout/power_sources.toml

Without it the grid check fails with "has no block pin (define_pdn_grid
-pins) and no power.sources" on both nets.

Currents
--------

The power comes from sign-off's power check on the sustained workload
(``+test=workload``, 58.7 us of simulation, ``clk`` at 1.176 ns and ``aclk``
at 1.666 ns, activity on all 241,169 pins) of the release run r14 at the typical corner, with
parasitics extracted from the routed design. Sign-off adds the
specification's figure for each macro (3, 2 and 1 mW) to what the macro's own
Liberty view gives at the workload's activity, so the grid carries more than
the specification assumes. The macros have a typical view only, so every
figure here is an estimate.

=====================  ======  ===============  =============  ==========
Instances              Count   Liberty, each    Added, each    Total (mW)
=====================  ======  ===============  =============  ==========
Tile buffer, 128x64    8       4.71 mW          3 mW           61.7
Staging, 128x64        2       4.12 mW          3 mW           14.2
Header data, 64x64     2       4.70 mW          2 mW           13.4
Header tags, 64x28     1       2.42 mW          1 mW           3.4
Standard cells         56,316                                  21.2
All                                                            114.0
=====================  ======  ===============  =============  ==========

The macro rows are those of run r06, whose macros draw the same 92.7 mW in
run r14. At 0.7 V the 114.0 mW is 163 mA on each rail, 132 mA of it into the
macros.
Glitches are not counted, because the activity comes from a simulation
without cell delays.

Drop
----

The figures come from release 1.1's record run r16 on a clean clone of
commit 09ea960, and equal those of release 1.0's release run r14 (a clean
clone of commit a57e9ef). The ECO of release 1.1 added 614 cells, about
0.2 mW of the 114.2 mW, and left the grid and the macros as they were.

=====  ===========  ============================================  =========
Rail   Worst drop   Where                                         Limit
=====  ===========  ============================================  =========
VDD    1.18%        8.28 mV at ``u_tbuf.gen_bank[6]``             2.5%
                    (78.4, 44.6 um), a tile-buffer bank
VSS    1.21%        8.45 mV at ``u_tbuf.gen_bank[6]``             2.5%
=====  ===========  ============================================  =========

The grid and the macros are placed as in run r11, and the worst pins of
r14 and r16 are those of r11 to the hundredth of a millivolt. In r11 the drop on VDD was
5.2 mV at the header tag, 8.1 mV at the header data
macros, 6.6 to 8.5 mV over the tile buffer and 5.9 to 6.9 mV at the staging
macros, and at most 7.1 mV at any standard cell. The mean over all pins is
about 1.5 mV. The block uses less than half of the 2.5% limit, and the rest
is left to the chip's grid above the feed points.

.. image:: figures/ir_drop.png
   :alt: Drop maps of VDD and VSS before and after the grid change

*Drop of each pin, VDD left and VSS right: above, the first whole sign-off
run of r10, whose top feed row missed the straps over the header tag (red,
4.8% on VDD); below, the release run r11. The scale runs from dark blue at 0 mV to red at
the limit of 17.5 mV, and each macro is drawn in the colour of its own worst
pin. The picture is generated by doc/figures/drop_map.py from the two runs'
voltage files.* The map was not drawn again for r14 or for release 1.1,
whose worst drops equal those of r11.

The worst pins are those of the tile-buffer banks, which draw 24 mW in about
3,000 um2 between the west strip and the lanes.

Not checked
-----------

Current density is not judged, since the kit's LEF gives no limits. The feeds are
taken as ideal supplies, so the figures are the block's own drop and whatever
the parent adds comes on top (see the integration notes).

Release 1.2, the compact derivative
-----------------------------------

The compact layout keeps the grid's straps and rules, and its grid stage
derives the feed rows and the M5 pitch from the compact floorplan: M5 every
5.004 um (a third of the 15.012 um column pitch), and seven feed rows
17.0 um apart from y = 3.345 to 105.369 um, which give 231 feeds on each
net (``build/compact/layout/power_sources.toml``). The macros draw what they
draw at the full outline, and the workload draws 113.8 mW in all. The tile
buffer's columns stand 12% closer, while every strap is about 12% shorter
and every cell is at most 8.5 um from a feed row.

=====  ===========  ==============================================  =========
Rail   Worst drop   Where                                           Limit
=====  ===========  ==============================================  =========
VDD    1.10%        7.72 mV at the west tap's clock group buffers   2.5%
                    in the first bank channel (40.3, 78.6 um);
                    7.52 mV at ``u_tbuf.gen_bank[6]``
VSS    1.08%        7.58 mV at ``u_tbuf.gen_bank[6]``               2.5%
=====  ===========  ==============================================  =========

The banks of the lower row read 7.0 to 7.5 mV on VDD and those of the upper
row 6.2 to 6.5 mV, the header data macros 7.3 mV, the staging macros 5.9
and 6.7 mV and the tag 5.9 mV. The mean over all pins is 1.2 mV. The figures
are those of the release run r21; the same layout read the same in the
record run r20.

.. image:: figures/ir_drop_compact.png
   :alt: Drop maps of VDD and VSS of the compact layout

*Drop of each pin of release 1.2, VDD left and VSS right, from the release
run r21, on the same scale as above (dark blue at 0 mV, red at 17.5 mV).
The picture is generated by doc/figures/drop_map.py from the run's voltage
files.*
