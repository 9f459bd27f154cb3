r02: decode rate of the sustained workload
==========================================

The requirement is 3,400 Mpixel/s with four lanes, which is exactly one tile
every 64 cycles, so a single stall cycle in the measured window misses it.
The workload streams 768 tiles of 2:1 payload, four quads each, from an AXI
memory with 100 ns latency, and measures tiles 128 to 704.

=====================================  ==============  ===========
Step                                   Rate            Cycles/tile
=====================================  ==============  ===========
First integration                      3,321 Mpixel/s  65.5
Header cache job queue of eight        3,399.4         64.01
Round-robin feeding among equals       3,400.0         64.00
=====================================  ==============  ===========

First cause. The header cache held one finished job. On a header miss, which
comes every eight tiles, it stopped until the line arrived, and the payload
fetch behind it starved about 100 cycles later. Lane holds came only at job
starts whose first word had not arrived. With a queue of eight jobs, one for
each slot that can be filling, the lookups and line fetches run up to eight
tiles ahead and the miss is hidden.

Second cause. Six stall cycles were left, all in lane 3 at the start of its
round. A probe of the dispatcher showed lane 3 eligible for a staging read
for five cycles in a row and losing every tie to lanes 0 to 2, which had the
same free space. Ties now go round robin, and the window has no stall left.
We also let a header line be reserved ahead of a tile that is still waiting
for ring space, which did not change the figure; a 16-entry command FIFO was
tried and left out for the same reason.

Whole-tile reads, all 64 quads of each tile in turn, measure 804 Mpixel/s.
The second review of the plan (case S2) predicted this: the 32-entry request
queue holds half a tile, so the next tile's miss starts too late. It stays
open in the review table.
