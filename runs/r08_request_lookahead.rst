r08: request lookahead for whole-tile reads
===========================================

Review case S2 left whole-tile reads, where the filter asks for all 64 quads
of each tile in turn, at 804 Mpixel/s. The change after RTL freeze adds a
header line fetched ahead and a longer request queue with a head register.
This run measured the allocation-to-valid latency of every tile on the RTL,
chose the queue depth from it and counted the cells of the first synthesis.
All rates come from the bench's whole-tile run in Verilator (96 tiles,
steady-state window of tiles 16 to 80, 2:1 payloads, 100 ns memory latency
unless a table says otherwise) with the probe in ``tests/latency`` bound into
the request unit. The depths below 256 and the latencies other than 100 ns
were built from copies of the RTL and of the bench's memory in the build
folder, with only the figure changed; those depths are outside the legal
range and served only to find where the queue stops limiting the rate.

Before the change
-----------------

With 32 entries a tile whose header hit took 221 cycles from allocation to
valid, and a tile whose header line missed (one in eight) up to 348. The
queue let the next tile in only when the one before was half returned, which
gave 803.7 Mpixel/s. The header line fetched ahead alone raised this to
853.3.

Depth
-----

With both parts of the change, every tile of the window turns valid exactly
one cycle before its first quad is read, at every depth. The lanes and the
texel port both run at one tile per 64 cycles, so once the rate is full the
tile is paced by the slots and the queue, and its latency only tells the
depth (it is D - 2 up to the six tiles that eight slots allow). The latency
that a tile needs is therefore read where the queue limits the rate:

=========  ================  =====================================
Depth      Whole-tile rate   Allocation to valid (cycles): max, mean
=========  ================  =====================================
160        2,238.3           300, 257.1
192        2,728.0           254, 237.1
208        3,142.2           236, 227.2
224        3,326.1           234, 227.6
240        3,400.0           238, 238.0
256        3,400.0           254, 254.0
288        3,400.0           286, 286.0
320        3,400.0           318, 318.0
352        3,400.0           347, 347.0
384        3,400.0           347, 347.0
=========  ================  =====================================

The slowest tile needs 236 cycles and the mean 227, so no depth under 238
keeps the rate, and every legal depth reaches 3,400 Mpixel/s at 100 ns. The
memory latency decides how much more is worth having:

===========  =======  =======  =======  =======
Memory       D = 256  D = 288  D = 320  D = 384
===========  =======  =======  =======  =======
100 ns       3,400.0  3,400.0  3,400.0  3,400.0
110 ns       3,400.0  3,400.0  3,400.0  3,400.0
120 ns       3,316.6  3,388.4  3,388.4  3,389.2
130 ns       2,907.4  2,934.3  2,934.3  2,934.3
150 ns       2,104.6  \-       2,640.6  2,640.6
200 ns       1,788.2  \-       2,048.0  2,048.0
===========  =======  =======  =======  =======

From 120 ns on, 288 entries do as well as 384, and from 130 ns the staging
ring (2 KB, four tiles at 2:1) limits every depth alike, so depth beyond 288
buys nothing. We set ``REQUEST_QUEUE_DEPTH`` to 288, which leaves 50 cycles
over the slowest tile at 100 ns. The plan had 320. At 150 and 200 ns the
depth of 208 gave a higher rate than 256 (2,565.2 and 2,115.5); that is
outside the specification's operating point and was not looked into.

With 288 entries the bench's own whole-tile run (128 tiles, window of tiles
32 to 112 over ten header lines) gives ``FIGURE wholetile_mpixel_per_s
3400.0`` and the sustained workload ``FIGURE decode_mpixel_per_s 3400.0``.

Cells by unit
-------------

The first synthesis after the change, at 288 entries, from
``build/synth/units.rpt``:

=====================  ============  ============  ===========  ===========
Unit                   Cells before  Cells after   Flops after  Area (um2)
=====================  ============  ============  ===========  ===========
u_req                  4,458         8,764         3,602        1,649.5
u_hdr                  3,965         4,370         1,055        616.0
each lane              6,612         6,577         1,560        959.3
u_fetch                4,537         4,552         910          650.1
u_dispatch             1,367         1,382         288          191.3
u_tbuf                 1,305         1,215         12           158.5
rest                   1,510         1,499         300          191.1
total                  43,590        48,090        12,407       7,293.8
=====================  ============  ============  ===========  ===========

The queue's 288 entries of nine flops each, their 288 clock gates and the
head register added about 4,300 cells, close to the plan's 6,200 for 320
entries less its read selection, which synthesis built smaller from one-hot
row and column pointers. ``NUM_DECODERS`` stays at 4.

Not run here: the rates at payload ratios other than 2:1, and any mix of
whole-tile reads with other traffic.
