r10: closure of the design with the request lookahead
=====================================================

The changed RTL (288-entry queue, header line fetched ahead, and from commit
5adfdf7 the fetch unit's shift-and-add offset) was taken through the whole
flow on the new outline of 191.97 x 127.98 um, and each class of violation
was mended at its cause. Every figure below is from the flow's own stage
reports at SS with the constraints' uncertainty and 5% derates, unless it
names sign-off. The layout stages take about 90 seconds in all on 8 threads.

Placement and the queue's read path
-----------------------------------

With the queue's entries in a full-height strip east of the port registers
(18.8 x 123.7 um), placement missed by 62.9 ps on ``clk``, always on the
path from the one-hot read pointer through the 288-to-1 selection into the
head register::

  Startpoint: u_req.read_row[5]$_DFFE_PP_
  Endpoint: u_req.head[3]$_DFFE_PP_
     14   15.2   90.0  185.2 ^ rebuffer990/Y (BUFx2_ASAP7_75t_R)
      1   10.7  152.9  805.6 ^ u_req._11877_/Y (AND5x1_ASAP7_75t_R)
                      -62.9   slack (VIOLATED)

The selection gathers from every entry, so its wires spanned the whole
height. The queue now forms a block twice as tall as wide (33.8 x 68.6 um)
centred on the spine gap. Placement alone still reads -102.5 ps on this path
(the weak AND5 cells at the placer's sizes), and the repair after the tree
takes it to +50 ps at the tree stage, with the lane loop then the worst path.

The clock tree with 288 more gates
----------------------------------

Each queue entry has its own clock gate, and all hang on the west tap. With
the tree stage as it was, the tap buffer drove 288 gates directly (562 fF),
each gate took 198 ps, and padding brought every other tap up to match:

=========================================================  ===========  ==============
Tree stage (SS)                                            Insertion    Skew, derated
=========================================================  ===========  ==============
gates on the tap buffer, full-height strip                 720.4 ps     269.3 ps
gates on the tap buffer, queue block                       707.5 ps     249.5 ps
one buffer and the tree builder's tree over the gates      434.4 ps     124.8 ps
groups in 12 um squares, stronger gates, no tree below     327.2 ps     117.1 ps
groups of 16 by halving, each padded as a branch           345.6 ps     95.8 ps
the same under sections of 16 group buffers                317.0 ps     74.4 ps
the same under sections of 8 (this flow)                   304.4 ps     70.1 ps
=========================================================  ===========  ==============

The tree builder's own tree over the gates was four levels deep, and the
one-drive gates then took 85 ps each into their nine registers. The gates
are now split by place into groups of 16 under sections of 8, each with a
placed buffer, so that each gate is three buffers below the tap, and they
take the stronger SLVT gate, which drives its nine registers without a tree
(``ICGx2_ASAP7_75t_SL``, swapped in by the tree stage).
Each group is padded as its own branch of the tap. After routing the tree
stands at 294.4 ps of insertion and 64.5 ps of skew at SS with derates.

Detailed routing
----------------

The first routed run ended with 867 violations, every one on M4 at the pin
edge of tile-buffer column 0 (corner and end-of-line spacing between the
banks' signal pins and the ends of their M4 supply bars). Shifting the tile
buffer by 2.7 um moved them to column 3 (854), and an M5 strap down the
middle of every channel moved them to columns 0 and 2 (1,726), so they
follow neither the grid nor one position. A picture of the pins showed the
cause: the failing columns' read data goes to the quad selection in the
next channel over, so the router left those pins upward, with a V4 cut on
the pin itself, whose M4 landing sits too close to the bar ends. The
columns whose nets leave eastward on M4 were clean. V4 is now blocked over
every macro's pin strip and 0.2 um beyond it (``flow/route.tcl``), every
pin leaves on M4 first, and detailed routing ends with no violation. The M5
strap down every channel stays, since the rows there are cut off by the
banks' halos and reach the grid only through a strap inside the channel.

Congestion
----------

The router finishes without overflow, and its congestion report lists the
gcell edges whose use exceeds the capacity left by the layer adjustment of
0.25 (so they still have free tracks): 54 after global routing and 28 after
the repair on the global routes, none more than two tracks over. Most lie
on the west side of tile-buffer column 0, from 40 to 43 um and 50 to 70 um,
where the queue's nets to the return sequencer and the bank read address
pass the column through the spine gap and the channel. A spine gap of 12
rows in place of 4 (trial layout, not kept) left 55 and 26 such edges and
raised the skew at global routing from 73 to 81 ps, so the crowding there is
the data flow's own and stays within the real capacity.

The grid
--------

The first whole sign-off run on the new outline (commit 5adfdf7 with the
flow of this record up to the routing fix) failed the drop::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.6793 % (at most 2.5), 32.8 mV at u_hdr.u_tags.u_macro (124.828, 120.816)
        fail drop/VSS: 4.5689 % (at most 2.5), 32 mV at u_hdr.u_tags.u_macro (124.828, 120.432)

The feed rows were centred on the core 20 um apart, which on the taller core
put the top row at 123.99 um, beyond the ends of the M7 straps over the
header tag macro (121.5 um for VDD, 123.8 for VSS), so the grid stage left
it out and the tag drew its current from the row 20 um below. The rows now
run between the strap ends that three quarters of the straps reach (seven
rows 19.64 um apart from 3.35 to 121.19 um).

Ports and checks
----------------

The same run failed the port buffer check on ``rst_n``, whose buffer the
repairs after the tree had taken out; the buffers of both reset inputs are
now kept out of repair. The project's scan shift check could not model
``ICGx2_ASAP7_75t_SL``, which now has a model beside the first gate's in
``models/cells``. The bench runs ``directed`` and ``errors`` failed on the
bench's own rewritten headers, which the line fetched ahead can read stale;
the bench now lays out every tile before its first configuration packet.
Its new check that a header line with an error evicts no header then failed
on the RTL, and the header cache now reads a line's error bits before it
fills (commit b4980f4).

Hold at FF
----------

With the hold repair's margin of 10 ps the flow read 10.9 ps at FF, but
sign-off read 5.3 ps on ``req_data[11]`` into the request unit's skid
register, thinner than the 9.7 ps of r06. The flow's and sign-off's figures
for these input paths differ by about 5 ps, and that difference was not
traced. A margin of 16 ps gave 8.6 ps at sign-off and 22 ps gives 12.5 ps,
with setup at +39.6 ps (``HOLD_MARGIN`` in ``flow/layout.mk``, commit
f9b3a5d).

Before and after
----------------

=============================  ===================  =============
Figure                         First routed run     Run r11
=============================  ===================  =============
Detailed-routing violations    867                  0
clk insertion, SS (own check)  720 ps (tree stage)  294.5 ps
clk skew, SS with derates      269 ps (tree stage)  69.6 ps
IR drop VDD / VSS              4.68% / 4.57%        1.18% / 1.21%
Hold at FF (sign-off)          5.3 ps               12.5 ps
Setup at SS (sign-off)         +46.5 ps             +39.6 ps
Ports without a buffer         1 (rst_n)            0
=============================  ===================  =============

The sign-off run that closed every class is r11.
