Integration notes
=================

FBCD is one hard block, ``fbcd``, placed between the texture filter (west)
and the L2 fabric (east) of a shader core. These notes list what the
surrounding chip must provide and what it gets.

Releases
--------

Release 1.1 is release 1.0 with one functional ECO, made on 1.0's routed
database: the configuration register AXI_ATTR (register 4), which gives
ARCACHE, ARPROT and ARQOS of every read. 1.0 drives them with 0, which marks
every read Device Non-bufferable and Secure, so the L2 fabric does not
allocate the lines that neighbouring tiles read again, and a GPU in the
Non-secure world has every read refused. 1.1 resets AXI_ATTR to normal
write-back cacheable, non-secure, unprivileged data (0x02F), so a chip that
never writes it reads normal memory. Software that needs device or secure
reads writes AXI_ATTR before its first texture request; the value takes
effect at the barrier, like every configuration packet (see the interface
document, "Read attributes"). The outline, the pins, the grid, the clock
tree and every placed cell of 1.0 are the same in 1.1, so a floorplan made
for 1.0 takes 1.1 unchanged. The figures below are those of release 1.1
unless they name release 1.0.

Release 1.2 is the compact derivative: release 1.1's netlist, the same
function, ports, clocks and tests, laid out again in an outline a fifth
smaller, for a GPU that places FBCD in each of its eight shader cores.

=========================  ==========================  ==========================
Figure                     Release 1.2 (compact)       Releases 1.0 and 1.1
=========================  ==========================  ==========================
Die                        169.29 x 112.86 um,         191.97 x 127.98 um,
                           19,106 um2                  24,568 um2
Core                       164.97 x 108.54 um          187.65 x 123.66 um
Pins                       same names, edges and       \-
                           layers; new positions
Feed points                seven rows 17.0 um apart,   seven rows 19.64 um apart,
                           231 on each net             265 on each net
=========================  ==========================  ==========================

Take 1.2 where the area counts and the floorplan can take the smaller
outline; take 1.1 where a floorplan was already made for 1.0's. The two
have the same behaviour at every port, so a chip simulation or a software
driver made for one serves the other. Only the views, the pin positions and
the feed points differ. The figures of 1.2 are in the sections below, each
marked, and the views of 1.2 are written to ``build/compact/views``.

Release 1.3 is the faster grade of release 1.2, closed at a 1,000 MHz core
clock with ``aclk`` still at 600 MHz. Its die, pin names, positions and
layers, grid and feed points are 1.2's, so it drops into 1.2's slot. Its RTL
differs inside the block: a tile's quadrants are read in chunks of four
beats taken from each quadrant in turn, command entries are freed as the
fabric takes them, and each lane reads one word of its next job ahead. At the
ports it behaves as 1.2 does, except that a tile's read bursts come in the
chunk order of the interface document ("Read sequence of a tile"), up to 23
of them, and that many more reads can be outstanding on ID 0: up to 34 were
seen in the grade's tests, and the staging buffer bounds them at 128. A
fabric that accepts fewer outstanding reads only slows the block through
``axi_arready``. Take 1.3 for a part whose core clock runs above 850 MHz, up
to 1,000 MHz. It holds four pixels a cycle at 850, 900, 950 and 1,000 MHz in
the bench's seeded runs, but on stress tiles of unequal quadrant lengths it
falls short at 940 to 960 MHz (run r23), so a part binned in that band
should not count on the full rate for such content. Its views are written to
``build/fbcd_1000/views`` at the 1.0 ns period, and its power on the
workload is 125.2 mW at 1,000 MHz (estimate, run r24).
Release 1.3 was later found to fall short at more clocks than that: its own
``workload`` and ``wholetile`` lose about a tenth of the rate at 975 and
985 to 995 MHz, and stress tiles at 930 to 985 MHz (run r28).

Release 1.4 is release 1.3 with its rate held at every core clock from 850
to 1,000 MHz and with spare cells. Its die, pin names, positions and
layers, grid and feed points are 1.2's and 1.3's, so it drops into 1.2's
slot, and at the ports it behaves as 1.3 does. Inside, the lanes of a tile
always start in one round, payload reads win the staging read port and the
ring's extent queue has room for every tile that the lane queues allow, so
it no longer falls into the state in which release 1.3 loses about a tenth
of its rate at some clocks and memory latencies (run r28): release 1.3's
own workload falls short at 975 and 985 to 995 MHz, and its stress tiles at
930 to 985 MHz. It holds four pixels a cycle at every clock from 850 to
1,000 MHz on the rate runner's four tests (run r33). With seeds 1 to 16 it
holds the full rate up to a memory latency of 120 ns at 1,000 MHz, where
1.3 holds up to 100 ns, and up to 140 ns at 850 MHz, against the
specification's 100 ns. Take 1.4 from commit 410e7b3 for every new part
above 850 MHz, and in place of 1.3 wherever the core clock can change with
load or temperature. Its first declaration, 130edfc, loses one to five
cycles on tiles of unequal quadrant lengths at 1,000 MHz (run r29) and is
replaced. Its views are written to ``build/fbcd_1_4/views`` at the 1.0 ns
period, and its power on the workload is 125.8 mW at 1,000 MHz (estimate,
run r35).

Release 1.4 carries 52 groups of 15 spare cells (79.6 um2): two NAND2, two
NOR2, an AO21, two AO22, an XOR2, three inverters, a BUFx2, a scan flop and
a tie-high and tie-low cell, named ``spare_g<N>_<kind>_<index>``. There is
a group within 25 um, along x plus y, of every standard-cell point of the
core, and 28 of them stand among the lanes, the dispatcher, the fetch unit,
the request unit, the header cache and the tile buffer's crossbar, found
from where those units' cells were placed (the specification's section on
spare cells, and the picture of run r34). Their inputs are tied low and
their outputs open. The gates and tie cells are ``dont_touch``. The spare
flops are clocked from ``clk`` as tree sinks with their data tied low, and
are off the scan chains. A metal-only fix takes its cells from the nearest
groups and clears ``dont_touch`` on them.

Release 1.5 is release 1.4 with configuration register 15, FENCE, made in
the metal and via layers alone from 1.4's spare cells. Its cells, places,
pins, outline, grid and clock tree are 1.4's, so it drops into 1.4's slot,
and its views replace 1.4's (``build/fbcd_1_5/views``). Every other register
and packet behaves as in 1.4.

The shader core drains the block with a fence: it sends a configuration
packet with register number 15 (the value is ignored) and waits for the
first ``clk`` edge after the fence's transfer at which ``req_ready`` is 1.
At that edge every texture request sent before the fence has returned its
quad on an earlier edge, no tile fill or header line fetched ahead is in
flight, and both caches still hold what they held, so the tiles that the
filter reads again after the idle period are hits. The core can then stop
``clk`` or change its frequency, and sends the next request when ``clk``
runs again. Run both clocks before asserting either reset. Two cases can
leave AXI reads outstanding, or still to be issued, at that edge (the
interface's section on the fence): a tile whose payload is longer than its
codes need, or that a lane found in error early, and reads requested before
a core reset when no texture request has been taken since. They
finish on ``aclk`` without the core, so a ``clk`` stop is safe, but a
shader core that must see the AXI port idle, for example before it stops
``aclk``, cannot rely on the fence for it in release 1.5.

The ECO changes the masks of M2 to M6 and V1 to V5, and the M1 mask gains
only shapes that lie inside existing M1 (the comparison of 1.4's and 1.5's
GDS, run r37). Every base layer, M7 and V6 are 1.4's. It takes eight spares
from two groups: from group 44, west of the port register, two NOR2, two
NAND2, two inverters and the BUFx2, and from group 16, a fetch-unit group
beside the header cache, the AO21. The other 50 groups are untouched: 14
among the lanes, one by the dispatcher, four by the fetch unit with group
16's 14 free cells, six by the request unit, two by the header cache, one
by the tile buffer's crossbar and 23 more over the rest of the core, with
group 44's inverter, XOR2, two AO22, AO21, flop and tie-high still free.

Release 1.6 is release 1.5 with every configuration packet also waiting for
the fetch unit's ring, made in the metal and via layers alone from the spare
cells that 1.5 left. Its cells, places, pins, outline, grid and clock tree
are 1.5's, so it drops into 1.5's slot (and 1.4's), and its views replace
1.5's (``build/fbcd_1_6/views``). The registers, the fence and every other
packet behave as in 1.5, except that a packet now waits until no AXI read
is outstanding or still to be issued for any request taken before it. The
fence's drain point is therefore strict: at that edge the AXI port is idle,
and stays idle until the next texture request, also behind a tile whose
payload is longer than its codes need, a tile that a lane found in error
early, and a core reset. A shader core can stop ``aclk`` as well as
``clk`` there. Requests may be sent while ``aclk`` is stopped. Hits return,
and a miss waits until ``aclk`` runs again. Run both clocks before asserting
either reset. Behind a surplus tile the wait is longer by at most 33 cycles
with a slave that accepts addresses at once, and by the slave's pause for
each burst still to be issued with a slower one. After a core reset with
reads outstanding it is longer by at most the memory latency, 213 ns for
the beats still to come and 40 ``clk`` cycles (the specification's section
on release 1.6). The sustained rates do not change.

The ECO changes the masks of M2 to M6 and V1 to V5 from release 1.5, and the
same layers from release 1.4's base, so a part made from 1.4's or 1.5's base
layers needs those ten masks (M1 gains only shapes inside existing M1; run
r40). Every base layer, M7 and V6 stay. It takes eight spares: from group 16
by the fetch unit, two AO22, two NAND2 and two NOR2, and from group 25 by
the header cache, the AO21 and one AO22. The spares left near each unit:

=============================  =======================================================
Unit                           Groups and free cells after release 1.6
=============================  =======================================================
Lanes                          14 groups, all 15 cells each
Dispatcher                     group 14, all cells
Fetch unit                     groups 15, 17 and 18 whole; group 16 keeps its XOR2,
                               three INV, BUFx2, flop and TIEHI
Request unit                   groups 19 to 24, all cells
Header cache                   group 26 whole; group 25 keeps one AO22, two NAND2,
                               two NOR2, the XOR2, three INV, BUFx2, flop and TIEHI
Tile buffer's crossbar         group 27, all cells
Rest of the core               23 groups whole; group 44, west of the port
                               register, keeps an INV, the XOR2, both AO22, the
                               AO21, the flop and the TIEHI
=============================  =======================================================

Release 1.7 is a new layout of the 1,000 MHz grade in release 1.4's outline
and pin placement, with release 1.6's RTL and three mends inside the block.
Its ports and the rules at them are unchanged, the fence and its strict
drain point included, so it drops into 1.6's slot (and 1.4's and 1.5's). A
tile's staging extents are now keyed with the ring's wrap bit, so a tile
that starts 128 staging words after an older one no longer stops the block,
as it could in releases 1.4 to 1.6 until a core reset. Lanes 1 and up start
a job once lane 0 has started its job of the same row, so a build with three
or five lanes returns every tile without a later tile behind it, and the
four-lane block keeps its rates. Each lane now gets from staging only the
words that its quadrant's width codes need, so every 2:1 tile decodes at
four pixels a cycle whatever share of a quadrant's length its codes use,
while the fabric still reads every payload word and a packet still waits
until all of them have arrived. The specification's section on release 1.7
gives the details. Because the layout is new, every mask is new, and
integration must take 1.7's own views (timing models, LEF, netlist and
SPEF), not those of an earlier release.

Errata of releases 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of the earlier parts are fixed in 1.6 (the design review's F1 and
F2):

* Release 1.5: a fence's drain point can come with reads of a surplus or
  early error tile outstanding, or still to be issued, and after a core
  reset with reads from before it. ``clk`` can still be stopped there,
  because those reads finish on ``aclk`` without the core. A shader core
  that must see the AXI port idle needs a bound on the fabric's read
  latency: after the drain point it waits that bound plus 68 beats of
  ``aclk`` (the longest tile), and a slave that may hold an address back
  without limit leaves no software workaround.
* Releases 1.4 and 1.5: an AXI_ATTR packet can give the remaining reads of
  such a tile the new attributes. The same wait works on 1.5, with a fence
  and the wait before the AXI_ATTR packet. On 1.4 any packet, for example
  QUANT_MODE written with its current value, followed by the wait does the
  same, but it empties both caches.

A compressor that never writes a quadrant longer than its codes need avoids
both faults, except for tiles whose reads end in an error.

Clocks and resets
-----------------

=======  =============================================================
Signal   Requirement
=======  =============================================================
clk      850 MHz from the shader core's clock spine, entering at the
         north-east corner. The block's insertion delay is at most
         350 ps, so that the filter's registers balance with it.
aclk     600 MHz, the L2 fabric's clock, asynchronous to ``clk``.
rst_n    Active low, may be asserted and released at any time while
         both clocks run. Hold it low for at least 40 ns.
arst_n   Active low, same rules. The AXI slave that serves FBCD must be
         reset by this same signal: FBCD drops every burst in flight at
         a fabric reset and expects no further beat of them.
=======  =============================================================

Either reset may be applied alone. The interface document lists what each
does at the ports. At power-up both resets must be asserted, because the
flops of a domain, its reset synchronizer included, hold no defined value
until its own reset has acted. Run both clocks before asserting either
reset. The block's assertions wait for that first reset, so a chip
simulation that starts FBCD from a random or unknown state sees none of
them fire before it.

The core clock's insertion delay, from the ``clk`` pin to the registers and
macro clock pins, is what the filter's registers must be balanced with. The
figures of release 1.1 (record run r16, with the release run r17 equal to
it) are below. Release 1.0's (run r14) differ by at most 0.3 ps: 259.9,
201.5 and 170.8 ps at the port registers, 69.9 ps and 50.8 ps of skew.

======  ====================  ======================  ===================
Corner  Latest arrival        Mean at port registers  Skew, with derates
======  ====================  ======================  ===================
SS      294.7 ps (own check)  260.2 ps                69.8 ps (own check)
TT      \-                    201.7 ps                \-
FF      196.3 ps (flow)       171.0 ps                50.7 ps (flow)
======  ====================  ======================  ===================

In release 1.2 (release run r21) the spine is one tap shorter: at SS the
latest arrival is 281.7 ps and the skew 70.3 ps (own check), and the mean
arrival at the port registers is 248.8 ps at SS, 192.1 ps at TT and
162.1 ps at FF.

The port budgets count from the mean clock arrival at the port registers,
so a parent that balances its own registers to that mean sees the budgets
as written. The macros have typical views only, so the arrivals at their
clock pins are estimates.

Pins
----

The pins face the partners of the block: requests and texels on the west
edge toward the texture filter, AXI and the fabric clock and reset on the
east edge toward the L2 fabric, the core clock and its reset at the
north-east corner where the shader core's spine arrives, and scan on the
south edge.

.. image:: figures/pin_map.png

Each pin is drawn as a circle in the colour of its group, and each label
gives the group's pin count and layer. The macros are named by their unit.
``make pin-map`` draws the picture from the routed DEF with
``doc/figures/pin_map.tcl``, and ``make layout`` redraws it when the DEF
changes. Its title names the run whose layout it shows: the release run of
1.1 (r17, commit bf795ea), drawn from the routed release 1.0 database that
the run rebuilt before its ECO. The ECO keeps every pin, which sign-off's
frozen check holds, so the map is that of 1.1 as well.

.. image:: figures/pin_map_compact.png

The pin map of release 1.2 is drawn by ``make RELEASE=compact pin-map``
from the compact's routed DEF. Its groups, edges and layers are those of
1.1: 178 signal pins of ``req_`` and ``tex_`` on the west edge and 210 of
``axi_``, ``aclk`` and ``arst_n`` on the east, each edge 112.86 um long, on
M4, ``scan_`` on the south edge and ``clk`` and ``rst_n`` at the north-east
corner on M5. The floorplan check holds each pin to its edge and layer.

Port timing
-----------

Every port is registered right behind its pin. The budgets are counted from
the mean clock arrival at the port registers.

==============================  ==========  =============  =============
Ports                           Clock       Input delay    Output delay
==============================  ==========  =============  =============
``req_``, ``tex_``              clk         470 ps         530 ps
``axi_``                        aclk        900 ps         830 ps
``scan_``, resets               own clock   40% of period  40% of period
==============================  ==========  =============  =============

Each input is taken as driven by a BUFx4 cell, and each output drives 10 fF.

AXI
---

FBCD issues INCR read bursts of at most 16 beats of 128 bits with one ID,
never across a 4 KB boundary, and keeps ``axi_rready`` high outside the
fabric reset window that the interface document gives.
It has no write channels. The constant attributes are in the interface
document.

Test
----

``scan_mode`` and ``scan_en`` are 0 in normal operation. The block has eight
scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, stitched by place from
west to east, each starting and ending in its eighth of the south edge. Both
clocks run at 100 MHz in shift, and the budgets of the ``shift`` mode are 40%
of the period on every port. Every stage inverts, because the kit's scan
flop has only an inverted output.

=====  ======  ===========  ===========  ===========
Chain  Clock   Flops (1.2)  Flops (1.1)  Flops (1.0)
=====  ======  ===========  ===========  ===========
0      clk     1,742        1,728        1,728
1      clk     1,743        1,728        1,728
2      clk     1,742        1,828        1,729
3      clk     1,743        1,728        1,728
4      clk     1,742        1,729        1,729
5      clk     1,743        1,728        1,728
6      clk     1,743        1,729        1,729
7      aclk    353          353          342
=====  ======  ===========  ===========  ===========

Release 1.2 stitches its chains again from its own placement, so its core
chains are even in length.

In release 1.1 the 99 new core flops (AXI_ATTR and the attribute bits of the
command FIFO) are on chain 2 and the 11 new bits of the fabric's command
word on chain 7.

The six flops of the three reset synchronizers are on no chain. With
``scan_mode`` at 1 the synchronizers pass ``rst_n`` and ``arst_n`` straight
through, so the tester drives both resets. The project's scan check shifted
a pattern through every chain of the routed netlist (runs r14 and r16).

Power
-----

The power grid is on M1 to M7; the block has no shape on M8, M9, V7 or V8,
which the GDS layer check holds. The block leaves no routing layer to the
chip over it: the stack has nothing above M7, and the abstract blocks M1 to
M7 over the whole outline. Signals and supplies reach the block only at its
edge pins and its feed points.

The supply is fed from above at points on every M7 strap pair (0.288 um
straps, one pair every 5 um), in seven rows 19.64 um apart from
y = 3.345 um to 121.185 um: 265 feeds on each net. The chip's grid must
reach every one of them; ``build/layout/power_sources.toml`` lists them, each
as five points along its strap. The IR report (``doc/ir.rst``) gives the grid
in full.

In release 1.1 (run r16) the sustained workload draws 114.2 mW at the typical corner (1.0: 114.0 mW), 92.7 mW
of it in the 13 macros, which is about 163 mA on each rail at 0.7 V. The
macros' figures are the specification's assumption (3 mW per 128x64, 2 mW per
64x64, 1 mW for the 64x28) added to what their typical Liberty views give,
so they are estimates.

With ideal supplies at the feed points the block's own static drop is
1.18% on VDD and 1.21% on VSS, against the 2.5% limit. The chip's own
drop from its bumps to the feed points adds to it, so the chip may use at
most 1.29% of the supply for its part at this block.

Release 1.2 is fed in seven rows 17.0 um apart from y = 3.345 to
105.369 um, 231 feeds on each net, listed in
``build/compact/layout/power_sources.toml``. Its workload draws 113.8 mW,
and its own drop is 1.10% on VDD and 1.08% on VSS (run r21), so the chip may
use at most 1.40% there.

Views
-----

``make signoff`` writes the hand-off views of the routed block into
``build/views/`` once the sign-off command has run, from the database after
the ECO and from the SPEF that sign-off extracted and timed at each corner.
Each view is written in a session of its own, and a last session reads them
all back and fails the target when one does not read. ``make views`` alone
does the same when a sign-off run of the same layout has left its SPEFs.
``make signoff-compact`` writes release 1.2's views in the same way into
``build/compact/views/``, from ``build/compact/layout`` and sign-off's SPEFs
in ``build/signoff/fbcd_compact/parasitics/``. The names below are those of
1.1; the files of 1.2 have the same names in their own folder.

====================  ==========================================================
File                  Contents
====================  ==========================================================
``fbcd.odb``          The routed database after the ECO stage, in the router's own
                      OpenDB version (OpenROAD itself reads the DEF)
``fbcd.def``          The same routed design as DEF
``fbcd.gds``          The merged layout, as checked for the reduced stack
``fbcd.lef``          Abstract of 191.97 x 127.98 um, with signal pins on M4
                      (west and east edges) and M5 (north and south), VDD and
                      VSS with the shapes of the grid, and M1 to M7 blocked over
                      the whole outline
``fbcd_ss.lib``       Timing model of the cell ``fbcd`` at SS, in the library
                      ``fbcd_ss``
``fbcd_tt.lib``       The same at TT (``fbcd_tt``)
``fbcd_ff.lib``       The same at FF (``fbcd_ff``)
``fbcd.v``            Netlist without tap and fill cells and without supply
                      connections
``fbcd_physical.v``   The same with the tap and fill cells
``fbcd_ss.spef``      Parasitics that sign-off extracted from the routed DEF at
                      SS and timed the block with, coupling capacitances
                      included, from which the SS model is written
``fbcd_tt.spef``      The same at TT
``fbcd_ff.spef``      The same at FF
``fbcd_func.sdc``     Constraints of the functional mode, as read with the
                      clock tree built
``fbcd_shift.sdc``    The same for scan shift
====================  ==========================================================

Every file but the three corner SPEFs comes from ``build/layout/eco.odb``
and ``build/layout/fbcd.gds`` through ``flow/views.tcl``. The corner SPEFs
come from the extraction that ``signoff run`` makes itself from
``build/layout/fbcd.def`` (the same routed design, written by the ECO
stage), in ``build/signoff/fbcd/parasitics/``. ``make corner-spef`` copies
them into ``build/views/`` and fails when a file is missing or differs from
the flow's own extraction of the final design (``build/layout/eco.spef``)
in more than its date line. The flow extracts the routing as sign-off does,
so the two files agree exactly for the same layout, and a SPEF of an older
layout is refused. The kit has one set of extraction rules, so the three
files are identical. A parent that times the block flat should read these,
since they are what sign-off judged.

The parent has no metal above M7, so nothing can cross the block, and the
abstract blocks every routing layer it uses. The abstract writer blocks the
cells' Vt implant layers too. The parent places nothing over the block, so
the views stage takes those obstructions out again. The pins sit at the edge under that
blockage, which the router accepts for a block's own pins as long as the
block is placed on the parent's routing tracks. Place it with
``place_macro``, which does that. Placed off the track grid, its pins get no
access point.

Each timing model is written with only its own corner's cell libraries and
the macros' typical views loaded, because with several corners loaded the
fast model takes the slow clock-to-output. Each model reads that corner's
SPEF from sign-off. The models are written from the
functional constraints without the input driving cells, since the model
writer can count a driver into every arc. (With the present tools, an SS
model written with the drivers came out the same byte for byte.) The setup
and hold checks of the models contain the block's own derates (5%, and 10%
on the macros), but the delays from the clock pins to the outputs contain
none. Figures through the macros are estimates from their typical view. The exceptions
that end on inner pins (the crossing bounds) are
left out of the models, and none of them covers a path from or to a port.
Scan shift has no model. The parent times it from the netlist, the SPEF and
``fbcd_shift.sdc``.

A port has no arc in the models where the functional mode holds it constant
or where it drives nothing:

================================  ====================================
Ports                             Reason
================================  ====================================
``axi_araddr[3:0]``               Constant 0, the address is aligned
``axi_arlen[7:4]``                Constant 0, at most 16 beats
``axi_arsize``, ``axi_arburst``   Constant attributes
``axi_arid``                      Constant attribute
``axi_arlock``                    Constant attribute
``axi_arcache``, ``axi_arprot``,  Constant attributes in release 1.0
``axi_arqos``                     only; release 1.1 drives them from
                                  the command word and models them
``scan_mode``, ``scan_en``        Held at 0 in the functional mode
``axi_rid``, ``axi_rresp[0]``     Not read
================================  ====================================

The tap cell is an empty subcircuit in the kit's CDL, and the fill cells
have none, so the netlist without them loses no device. The SPEFs are
extracted with the kit's ``rcx_patterns.rules``, which has one model. The
unused carry outputs of full adders drive no wire and have no entry.

The constraints are written once the clock tree is marked built, so both
clocks are propagated and each port budget counts from the clock pin of one
register (``-reference_pin``), the one nearest the mean clock arrival at all
three corners. Driving cells are written without their library's name, so
that the files read at every corner. The written files keep no comments, and the
reason for each exception stays in the committed constraints. They are
written from ``constraints/fbcd_func.sdc`` and ``fbcd_shift.sdc`` alone, so
they carry the specification's constraints. The implementation's own file
(``constraints/fbcd_implementation.sdc``: the reconstruction loop held to
500 ps, and minimum input delays 6 ps early for the flow's two-corner
sessions) is read only by synthesis and the layout.

The read-back session links the netlist against the cell views, reads the
SPEF onto it (every net with a load must be annotated) and reads
``fbcd_func.sdc``. It reads the LEF with the reduced technology LEF and
compares its pins with the ports. Every signal pin must touch the edge of its
group, on that edge's pin layer from ``flow/layout.mk`` (M4 on the west and
east edges, M5 on the north and south):

=================================  ==========================================
Pins                               Edge
=================================  ==========================================
``req_``, ``tex_``                 West
``axi_``, ``aclk``, ``arst_n``     East
``clk``, ``rst_n``                 North or east, within a tenth of the
                                   outline from the north-east corner
``scan_``                          South
=================================  ==========================================

The obstructions must cover M1 to M7 and no other layer. No line of the
file may name M8, M9, V7 or V8, because read_lef with the reduced technology
LEF drops a pin shape on such a layer with a warning only. Last, the
session reads each model (its pins must be the ports, and each port needs an
arc unless the table of ports without arcs covers it). ``fbcd_shift.sdc`` is not read back.

Using the models
----------------

The parent must time a model with two settings that the block's own
constraints carry as well:

- Propagated clocks. A model holds the block's insertion delay as clock
  tree arcs on ``clk`` and ``aclk`` (214.7 to 268.1 ps at SS for ``clk`` on
  the first layout, run r07).
  Under ideal clocks the timer takes that delay off every check at the
  block's clock pin and out of every delay to its outputs, which is right
  only for a parent whose own registers are also taken at the ideal edge.
- The 5% derates on cell delays, early and late. They reach the model's
  delays to the outputs, which carry none of their own, and leave its
  setup and hold checks alone.

``make views-check`` holds the views to the routed block at a parent level.
The parent (``tests/cases/fbcd_parent.v``) holds one ``fbcd`` with every port
passed through, and its constraints (``tests/cases/fbcd_parent.sdc``) are
the block's functional clocks, budgets, loads and derates with the budgets
counted from the clock ports. For each corner the parent is read with the
corner's model in the timer, and with the model and the LEF in the router's
tool. Every ``req_``, ``tex_`` and ``axi_`` port gets four figures, counted
from the clock edge at the port of its clock, clock uncertainty included:

======================  ====================================================
Figure                  Meaning
======================  ====================================================
Input setup             How long before the capturing edge the input must
                        arrive
Input hold              How long after the launching edge the input must
                        stay
Output delay, max       Latest arrival at the output
Output delay, min       Earliest arrival at the output
======================  ====================================================

The routed database is timed at each corner with sign-off's SPEF of that
corner and ``flow/views.sdc``, from which the models were written, and the
target fails when a model's figure differs from the block's by more than
1 ps, or when a port is timed on one side only. In release 1.1 (run r16)
the models agree with the block within 0.67 ps over 363 ports at all three
corners, the 11 attribute outputs now among them. Release 1.0's agreed
within 0.66 ps over 352 ports (run r14). Release 1.2's agree within 0.63 ps
over 363 ports (run r21).
