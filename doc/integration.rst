Integration notes
=================

FBCD is one hard block, ``fbcd``, placed between the texture filter (west)
and the L2 fabric (east) of a shader core. These notes list what the
surrounding chip must provide and what it gets.

Clocks and resets
-----------------

=======  =============================================================
Signal   Requirement
=======  =============================================================
clk      850 MHz from the shader core's clock spine, entering at the
         north-east corner. The block's insertion delay is at most
         350 ps, so that the filter's registers balance with it.
aclk     600 MHz, the L2 fabric's clock, asynchronous to ``clk``.
rst_n    Active low, may be asserted and released at any time; hold it
         low for at least 40 ns.
arst_n   Active low, same rules. The AXI slave that serves FBCD must be
         reset by this same signal: FBCD drops every burst in flight at
         a fabric reset and expects no further beat of them.
=======  =============================================================

Either reset may be applied alone. The interface document lists what each
does at the ports.

Port timing
-----------

Every port is registered right behind its pin. The budgets are counted from
the mean clock arrival at the port registers.

==============================  ==========  ===========  =========
Ports                           Clock       Input delay  Output delay
==============================  ==========  ===========  =========
``req_``, ``tex_``              clk         470 ps       530 ps
``axi_``                        aclk        900 ps       830 ps
``scan_``, resets               own clock   40% of the period
==============================  ==========  ===========  =========

Each input is taken as driven by a BUFx4 cell, and each output drives 10 fF.

AXI
---

FBCD issues INCR read bursts of at most 16 beats of 128 bits with one ID,
never across a 4 KB boundary, and keeps ``axi_rready`` high outside reset.
It has no write channels. The constant attributes are in the interface
document.

Test
----

``scan_mode`` and ``scan_en`` are 0 in normal operation. The block has eight
scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain 7 is clocked by
``aclk``, chains 0 to 6 by ``clk``. Both clocks run at 100 MHz in shift.

Power
-----

The power grid is on M1 to M7; the block has no shape on M8, M9, V7 or V8.
The supply is fed at points on the M7 straps, which the chip's grid must
reach. The IR-drop limit of 2.5% is the block's whole share; a chip that
adds a drop of its own above M7 must share the limit out between the levels.
