r05: power grid and static IR drop
==================================

The netlist of commit adff766 was taken through the flow's own stages, from
floorplan to routing, as at commit de99901. This was done twice in a scratch
folder, once with the earlier grid (M7 straps of 0.544 um every 10 um, a feed
every 20 um up each strap from its foot) and once with the grid of this run.
Each routed DEF was then judged by ``signoff run --only grid,power,ir`` with
the feed points of its own grid stage. The power check needs extracted
wires. On ``build/layout/place.def`` power and ir stopped with "extraction
found no routed net", so the placed design could not be judged on its own.

Before, with the earlier grid::

  drop/VDD 2.1684 % (at most 2.5), 15.2 mV at u_hdr.u_tags.u_macro (103.084, 114.336)
  drop/VSS 2.2061 % (at most 2.5), 15.4 mV at u_hdr.u_tags.u_macro (103.084, 113.952)

Both rails met the limit, but only by 2 mV, and the worst pin on each was
the header tag macro. The next were the header data macros at 8.9 and
10.8 mV, and the tile buffer at 7.3 to 8.4 mV. The power was 112.7 mW, of
which 92.8 mW is in the macros (sign-off adds the specification's 3, 2 and
1 mW to each macro's own Liberty figure).

Cause. The tag macro is 6 um tall, under M6 straps 5.4 um apart. Its M5
straps end at its outline, so they met one M6 strap of each net, near its
top edge. The next strap of each net runs in the halo just below the macro,
which its M5 straps do not reach. All 4.9 mA of each rail therefore came
through seven V5 vias of two cuts, down 6 um of 0.12 um M5, along that one
M6 strap, and up M7 from the row of feeds below the macro. The taller
macros meet five or six M6 straps. The M5 pitch, which an earlier estimate
had taken to set the drop, hardly matters, and a core M5 pitch of 2.7 um
moved the drop by less than 0.1 mV.

While the grid was varied, a feed point was found to be dropped without a
message when its square holds no node of the solver's M7 mesh, whose nodes
are 0.64 um apart.
With single points placed on the M6 crossings, 92 of 108 VDD points and 94
of 109 VSS points met a node. The whole top row was lost and the header data
macros read 27 mV. The earlier grid's points all happened to meet a node.

Grid variants were compared on the placed design with the same solver and
the instance powers of a first sign-off run. On the earlier grid this
estimate matched that sign-off run, on the same placement with a trial
route, within 0.05 mV.

===================================================  ======  ======  ================
Grid (estimate on the placed design)                 VDD     VSS     Worst
===================================================  ======  ======  ================
earlier grid                                         2.23%   2.26%   header tag
feed rows centred on the core                        2.50%   2.50%   header tag
same, with M6 straps of its own over the tag         1.98%   1.51%   header tag
M7 of 0.288 um every 5 um, no straps over the tag    2.19%   2.13%   header tag
both (this run)                                      1.05%   1.16%   header data
M6 over the tag, wide M7 every 10 um, feeds 10 um    4.55%   1.16%   header tag
===================================================  ======  ======  ================

The last row shows that the tag depends on how far the nearest row of feeds
lies below its one M7 strap, more than on the number of feeds.

Fix. Macros less than two M6 pitches tall, found by their height, get M6
straps of their own at half the core pitch, joined to M7. M7 has straps of
0.288 um every 5 um in place of 0.544 um every 10 um. The feeds lie in rows
20 um apart that are centred on the core, so that a strap cut short over a
macro keeps its feeds in place. Each feed is written as five points along its
strap, so that one of them always meets a mesh node. ``PDN_M6_PITCH`` is now
a setting, and ``PDN_M7_PITCH`` is 5.

After, with this grid::

  drop/VDD 1.1689 % (at most 2.5), 8.18 mV at clk_spine_4 (55.026, 61.29)
  drop/VSS 1.1909 % (at most 2.5), 8.34 mV at u_hdr.u_way0.u_macro (124.141, 103.104)

==========================================  ===============  ===============
Figure                                      Earlier grid     This grid
==========================================  ===============  ===============
Worst drop VDD                              2.17%            1.17%
Worst drop VSS                              2.21%            1.19%
Header tag macro, VDD / VSS                 15.2 / 15.4 mV   8.0 / 7.0 mV
Feeds on each net                           108              216
Power at TT, workload                       112.7 mW         112.7 mW
M7 routing resources (global router)        351,970          344,305
Gcell edges at capacity, global routing     10               20
Overflow after global routing               0                0
DRC after detailed routing                  0                0
Wire on M6 / M7 (um)                        45,164 / 13,096  44,999 / 12,644
Setup WNS clk at SS, routed                 +53.0 ps         +40.1 ps
Hold WNS clk at FF, routed                  +10.4 ps         +10.3 ps
Flow from floorplan to routing              60 s             69 s
Sign-off grid, power and ir                 5 min 32 s       6 min 45 s
==========================================  ===============  ===============

``make place`` on the new grid reports 14 gcell edges one track over the
adjusted capacity, each with free tracks beside it (run r03 had 12), and clk
at +14.0 ps from placement estimates.

The VDD worst pin is now a spine buffer in the gap between the two rows of
tile-buffer macros, where the core straps stop at the halos. It was 9.1 mV
on the earlier grid too. A strap there would take M6 from the spine, and at
1.2% none is needed.

Not checked: the drc deck on the new grid, and current density. The setup
slack at routing fell by 13 ps with the same wire lengths, and its cause was
not looked into. A whole sign-off run needs ``-D power_sources`` on its
command line, or the grid check fails, as it was seen to do without it.
