r01: decoder count
==================

The plan sets ``NUM_DECODERS`` after the first synthesis to bring the placed
instance count nearest 50,000. We synthesized and placed the full RTL with
four and with five lanes (same RTL, same constraints, the loop held to
500 ps), and counted the components of the placed DEF, tap cells and the
buffers of placement included.

=========================  =========  =========
Figure                     4 lanes    5 lanes
=========================  =========  =========
Synthesized cells          44,106     50,455
of them in one lane        6,671      6,671
Placed instances           51,514     58,384
of them tap cells          4,844      5,134
Placed WNS on clk          +7.5 ps    +18.7 ps
Trial tree insertion       297 ps     324 ps
Workload decode rate       3,400.0    3,459.2 Mpixel/s
=========================  =========  =========

Four lanes come nearest 50,000 placed instances, 1,514 over, against 8,384
over with five, so ``NUM_DECODERS`` stays at 4, the planned value. The clock
tree and hold repair will add a few thousand more, which moves neither
choice. Five lanes give little more throughput because the staging ring of
four tiles and the fetch latency, not the lanes, then set the rate.

The units against the requirements' estimates (synthesized cells, four
lanes): lane 6,671 (7,500), request unit 4,506 (3,000 with allocation),
header cache 4,076 including its job queue (5,000), fetch and staging 4,619
plus AXI master 532 (4,000), dispatch 1,390 (part of fetch), tile buffer
1,304 (3,000 with quad assembly), configuration 211 (1,500). Flops dominate
the request and fetch units: the kit's flop has no enable and only an
inverted output, so an enabled register bit costs about three cells.
