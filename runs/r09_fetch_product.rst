r09: full proof of the fetch address against the RTL
====================================================

The rtl check of run r06 passed, but not on a full proof. We repeated it at
commit 42c14d4, whose synthesized netlist is byte for byte that of r06, on
the routed DEF of r06 (the same SHA-256 as in r06's report), with
``signoff run signoff/fbcd.toml --only rtl``::

  PASS  rtl          7 of 7 items passed, 183 s
          note: not a full proof: 29 of 31762 compare points rest on 20000 random cycles (u_fetch.addr_q[11], u_fetch.addr_q[12], u_fetch.addr_q[13] and 26 more)

The check's ``points.txt`` lists ``addr_q[11]`` to ``addr_q[35]`` and
``product_low_q[14]``, ``[16]``, ``[19]`` and ``[20]``. In r06 the list held
the same 25 bits of ``addr_q``, ``product_low_q[14]``, ``[16]`` and ``[17]``,
and ``u_hdr.state[0]``. Every run below left the same 25 bits of ``addr_q``,
while the three or four other points changed from run to run among the bits
of ``product_low_q`` and ``u_hdr.state[0]``, which lie at the edge of the
check's effort.

Cause
-----

The fetch unit formed the payload offset, tile index times pitch, as two
products of 20 by 5 bits. The low half was registered in ``JOB_MULTIPLY``
(``product_low_q``). The high half was combinational in ``JOB_ADD``, where
it was added to ``product_low_q`` and ``payload_base`` straight into
``addr_q``. Synthesis built both products in radix-4 digits, and the high one
as one tree with both additions (excerpts in ``tools/logs/r09_fetch_product.txt``).
The check reads the RTL's products as rows of AND gates added in a chain.
The two forms share no inner signals, so each bit of a product above its
lowest digits has to be proved whole, and the check gives each point 3,000
SAT conflicts. What remained were such bits: ``addr_q[11]`` and up, which
the high product reaches, and a few of ``product_low_q``. ``addr_q[2]`` to
``[10]`` were proved.

The points are true equalities. We loaded the check's leftover miter
(``abc.rest.aig`` in its folder) into ABC and ran ``&sat -a -z -C 200000``.
All 29 outputs were proved equal, on average after 41,961 conflicts each, in
52 s (r06's miter: 42,548 conflicts, 50 s). ``u_hdr.state[0]`` of r06 took
14,787 conflicts when proved on its own, so it is a marginal point outside
the product.

The layout plays no part. The synthesized netlist, taken only through the
floorplan stage and checked the same way, left 29 points, the same 25 bits
of ``addr_q`` among them. Nor did synthesis help: built with its setting
that leaves out rewrites that are hard to prove, the products were again
radix-4 trees, and 29 points remained, the same 25 bits of ``addr_q`` among
them. Synthesis has no setting that picks the form of a product.

Fix
---

Commit 9329fb4 builds the product by shift and add, two pitch bits a cycle
from the top, in five ``JOB_MULTIPLY`` cycles. When a job is taken,
``tile_triple_q`` takes three times the tile index, ``pitch_left_q`` the pitch
and ``product_q`` zero. Each cycle ``product_q`` becomes four times itself
plus 0, 1, 2 or 3 times the tile index, chosen by the top two bits of
``pitch_left_q``, which then shifts left by two. ``JOB_ADD`` adds
``payload_base``. Each register bit is now a sum of two words, and nothing
at the ports changes but the time a job spends in the fetch unit.

We first tried one bit a cycle, but its ten cycles lowered the whole-tile
figure to 736.7 Mpixel/s, because that run waits for every tile's miss in
turn. That form was not taken through the check.

With a temporary print in a copy of the RTL (not committed), a job held the
fetch unit for 13 to 17 cycles before the change and 17 to 21 after, counted
from the take to the return to ``JOB_EMPTY`` in the workload and whole-tile
runs whenever nothing downstream held it. A tile at the decode rate takes 64
cycles.

After the change, on its routed DEF::

  PASS  rtl          6 of 6 items passed, 60 s
          note: compared only with scan_en = 0

The registers item reads 9965 of 9965 next states proved, and the random
item is gone. ``make equiv`` on the placed netlist passed in 8 s.

=====================================  =========================  =========================
Figure                                 Before (42c14d4)           After (9329fb4)
=====================================  =========================  =========================
rtl check, registers proved            9,896 of 9,925, 29 points  9,965 of 9,965
                                       on random runs, 183 s      in 60 s
Synthesized cells                      43,590                     43,113
``u_fetch`` cells, flops, area         4,537, 910, 649.3 um2      4,366, 950, 630.2 um2
Synthesis estimate, latest path        11 ps short,               67 ps short,
                                       ``tile_pitch`` to          lane 3 unpacker
                                       ``addr_q[34]``
Routed setup, clk at SS (flow)         +40.1 ps                   +44.4 ps
Sign-off setup, worst                  +48.0 ps (r06)             +50.3 ps
Sign-off hold, worst (FF)              +9.7 ps (r06)              +5.4 ps
Placed instances, cell area            48,909, 7,477.4 um2        48,071, 7,413.3 um2
Decode rate, workload                  3,400.0 Mpixel/s           3,400.0 Mpixel/s
Whole-tile rate                        803.7 Mpixel/s             791.8 Mpixel/s
Fetch cycles for a job                 13 to 17                   17 to 21
=====================================  =========================  =========================

The sign-off figures after the change are from ``--only slack`` on the new
routed DEF, and as in r06 the paths through the macros are estimates. The routed figures before the change are those of the layout
built from the r06 netlist. Synthesis also rebuilt the unchanged lanes
(6,612 cells each before, 6,545 after), and its estimate now runs short in
lane 3's unpacker, but the routed lanes meet setup with more slack than
before. The worst hold path at FF is now the input ``req_kind`` into
``u_req.skid_kind``, 5.4 ps, in a unit that this change does not touch.

Other checks
------------

On the new netlist and layout the sign-off checks ``lock``, ``design``,
``bench``, ``coverage``, ``mutants`` (30 of 30 and 20 of 20 caught),
``gatesim`` (22 of 22 runs), ``equiv``, ``size``, ``structure`` and
``crossings`` passed, each with ``--only``.

No whole sign-off run was made, so ``runs/signoff.csv`` still holds the r06
figures. The setup and hold figures above differ from them by more than the
record check's 2%, so the next whole run must record them again. Grid,
power, IR drop, DRC, LVS and the electrical checks were not run on the new
layout.

The bench uses the pitches 0, 4, 8 and 17 only, so no pitch holds a pair of
bits that reads 3, and none is above 31. The arm that adds
``tile_triple_q`` is therefore never taken, and it is the one new line that
coverage reports as not reached.
