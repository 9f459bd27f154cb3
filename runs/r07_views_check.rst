r07: the views at a parent level
================================

This run checks that the hand-off views of fbcd serve a parent: that the
abstract and each corner's timing model load in the router's tool and in
OpenSTA, and that the model gives the port timing of the routed block. The
layout is that of r06 (commit 163de68). Its ``eco.odb``, ``fbcd.def`` and
GDS, and sign-off's SPEF files of that run, were copied into the build
folder, and ``make views`` wrote the views from them with the scripts of
commit fe419b0. The netlist, SPEF, constraints and all three models came
out the same byte for byte as those of r06. The abstract differs only in
its obstructions, since the views stage now takes the Vt implant layers out
of them. ``make corner-spef`` copied sign-off's SPEF of each corner, and
``make views-check`` ran in 13 s on 4 threads. A fresh
``signoff run --only parasitics`` on the copied DEF, in a folder of its own,
wrote the same three SPEF files but for their date line. The run will be
repeated on the release.

The parent (``tests/cases/fbcd_parent.v``) holds one ``fbcd`` and passes
every port through. At each corner it was read with the LEF and the model
in the router's tool, and with the model alone in OpenSTA::

  views check: u_fbcd is fbcd of fbcd_ss
  views check: its LEF macro fbcd is 182.250 x 121.500 um with 410 pins

The routed block was timed from ``eco.odb`` with ``fbcd.spef`` (from which
the models were written) and ``flow/views.sdc``, and once more with
sign-off's SPEF of the corner. Each side gave four figures for all 386
``req_``, ``tex_`` and ``axi_`` ports, counted from the clock edge at the
port of its clock, clock uncertainty included (the integration notes define
them). 352 ports are timed on both sides, and the other 34 (constant
outputs and unread inputs) on neither::

  views check: PASS, models within 0.54 ps of the block over 352 ports at SS, TT, FF (tolerance 1.0 ps); sign-off's SPEF moves the block by up to 9.48 ps

The first parent was timed with ideal clocks and no derates, and its input
setup at SS came out 214.7 ps longer than the block's. Under ideal clocks
the timer takes the model's insertion delay off the checks at its clock pin
and out of its output delays. With the clocks propagated the inputs
matched, but the output delays were about 5% short (up to 23 ps at SS),
because the model's setup and hold arcs carry the block's derates while its
arcs to the outputs carry none. The parent's constraints
(``tests/cases/fbcd_parent.sdc``) therefore propagate the clocks and derate
cell delays by 5%, as the block's do, and the integration notes state both
rules. Without either setting the target fails (`Checks seen to fail <checks_on_bad_inputs.rst>`_).

Figures of some ports (ps). The model's figures are those of the router's
tool. OpenSTA gave the same to 0.01 ps on every port.

==============  ==========  =======  =======  =======  =======  =======  =======
Port            Figure      SS       SS       TT       TT       FF       FF
                            block    model    block    model    block    model
==============  ==========  =======  =======  =======  =======  =======  =======
req_valid       setup       123.92   123.92   64.62    64.62    33.89    33.89
req_valid       hold        101.23   101.23   103.75   103.75   107.61   107.61
req_data[0]     setup       44.93    44.93    15.16    15.16    1.85     1.85
req_data[0]     hold        125.14   125.14   114.80   114.80   112.04   112.04
tex_ready       setup       328.09   328.09   219.26   219.26   162.21   162.20
tex_ready       hold        109.25   109.25   103.10   103.10   102.41   102.41
req_ready       delay max   496.49   496.74   357.31   357.63   281.81   282.04
req_ready       delay min   421.82   421.56   306.55   306.50   243.72   243.67
tex_data[0]     delay max   471.06   471.53   339.01   339.49   267.26   267.60
tex_data[0]     delay min   391.29   391.01   288.24   288.18   230.93   230.78
axi_rvalid      setup       96.92    96.92    72.55    72.55    61.40    61.40
axi_rvalid      hold        31.00    31.00    35.13    35.13    35.49    35.49
axi_rdata[0]    setup       82.67    82.67    63.24    63.24    54.60    54.60
axi_rdata[0]    hold        27.05    27.05    33.23    33.23    35.10    35.10
axi_arvalid     delay max   298.03   298.45   207.85   208.00   156.55   156.66
axi_arvalid     delay min   257.65   257.65   180.84   180.84   137.00   137.00
axi_araddr[39]  delay max   325.84   326.15   222.76   222.93   165.18   165.30
axi_araddr[39]  delay min   264.68   264.68   187.16   187.15   142.55   142.55
==============  ==========  =======  =======  =======  =======  =======  =======

Over all 352 ports the worst differences, model less block, were these (ps):

===================  =======  =======  =======
Figure               SS       TT       FF
===================  =======  =======  =======
Input setup          -0.01    -0.01    -0.01
Input hold           0.00     0.00     +0.01
Output delay, max    +0.54    +0.54    +0.36
Output delay, min    -0.29    -0.17    -0.16
Sign-off's SPEF      9.48     6.52     5.02
===================  =======  =======  =======

The inputs agree to the hundredth, because the model's checks were written
with the block's derates. The outputs differ by up to half a picosecond
because the parent derates each output arc as a whole, where the block
derates every cell and wire on the way, and the model's tables are read
between the slews and loads at which they were written. The last row is
the largest change of any of the block's figures, either way, when it is
timed with sign-off's SPEF in place of ``fbcd.spef``. The two come from different extractions of
the same routed design (the router's tool on the database, and sign-off's
own on the DEF), and the largest changes are at ``tex_ready`` (setup 9.5 ps
shorter and hold 6.3 ps longer at SS) and ``axi_araddr[20]`` (8.5 ps
earlier). The models follow ``fbcd.spef``, so they are that much off the
parasitics that sign-off judged, and ``fbcd.spef`` was kept for them.

Not checked. The parent was only read and timed: no parent floorplan,
placement on the tracks or routing to the block's pins was tried. Every
input was driven with no slew and every output loaded with 10 fF, so the
models' tables were read at one slew and one load only. The clock pins'
own arcs (insertion delay, minimum period and pulse width), the resets,
the ``scan_`` ports and the shift mode, which has no model, were not
compared. The block was not timed flat inside a parent from its netlist and
SPEF. The worst path of each port was compared, not each edge. The check
that a figure differs by at most 1 ps binds only the models against
``fbcd.spef``; the change from sign-off's SPEF is reported with no limit.
