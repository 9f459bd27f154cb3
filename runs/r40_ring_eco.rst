Run r40: release 1.6, from review to the routed ECO
===================================================

Release 1.6 makes every configuration packet wait for the fetch unit's
empty ring, which closes F1 and F2 of the design review. The
specification's section on it and the interface's rules were written first
(commit a564021) and read by one reviewer with the requirements, then the
RTL patch (bfbd852), the tests (6353de7), and the ECO stage on release
1.5's routed database in ``build/fbcd_1_6/layout`` (``make RELEASE=1.6
release-1.6-eco THREADS=8``, 35 s a run).

Review
------

The reviewer worked the nine cases of the change through the documents
and the RTL, with probes in the simulator at 1.0 and 1.176 ns and at 100
and 120 ns of memory latency. Every packet case held: a fence and AXI_ATTR
behind a surplus tile and behind an early error tile found the AXI port
idle and 0 of the 34 bursts issued after the packet carried the new value,
a packet behind a miss waited for the filling slot, and after power-up,
after an idle core reset and after a core reset with 100 words outstanding
at 120 ns a packet was applied 34, 18 and 225 cycles after ``rst_n`` rose,
with ``fetch_idle`` never unknown. The reviewer also confirmed the three
nets of the first gate-level plan and that ``net4386`` reaches all 91
configuration register bits, the 128 header valid bits, ``checked_valid``,
the eight ``present`` bits and the port register.

It reported one serious and four minor faults (P1 to P5). The serious one
is older than 1.6: a tile that starts 128 words after a tile whose later
rounds are still in the ring shares its extent keys, and the ring stops
for good.

.. code-block:: text

   EXT pchunk_done at 3345.5 ns: key 61 round 2
   REVIEW stuck? head 9 count 13: key 93 round 1 left 4 done 0; used 123 written 223 release 100
   BENCH FAIL request 35 for tile 00db3 was not returned within 20000 clk cycles at 22730.500 ns

The fix needs the wider key or a selection of the head extent's key, far
beyond the spare cells, so it stays open for the next layout release. The
bench's ``ring_alias`` test runs the case and fails on 1.6 (``make
ring-alias``, a listed miss). The minor faults changed the cost figures,
the cases of waiting for a fabric reset's end and the interface's sentence
on a fence right after a fabric reset.

Tests on release 1.5
--------------------

The release bench (``eco/tb_1_6.patch``) holds every fence to the strict
drain. Run on release 1.5's RTL, its two new tests fail and pass on 1.6:

.. code-block:: text

   fence_drain, 1.5:        BENCH FAIL the drain point of a fence came 392 clk edges after it was taken, with reads outstanding at the AXI port: 1
   surplus_attributes, 1.5: [ProcAssertFail] ... fbcd_tb.dut.u_fetch.attr_held_while_issuing
                            BENCH FAIL read burst at 20043d0d90 has ARCACHE 1111 ARPROT 000 ARQOS 0100, expected 0000 111 1011 (AXI_ATTR 5f0)

``directed``, ``traffic +seed=1``, ``backpressure +seed=2`` and
``core_reset`` fail on 1.5 on the same check, and the other eight runs of
the list pass. Seeds 1 and 2 of ``traffic`` and ``backpressure`` now draw
30 and 29 fences. On 1.6 the whole bench list and the extra bench pass at
1.0 ns and at 1.176 ns (48 of 48 runs).

The two mutants that survived the release bench since 1.4 are caught by
tests that now run inside ``wholetile`` (``header_port`` at 110 ns of
memory latency) and ``errors`` (``error_next_job``), since the bench list
has no room for a thirteenth run. Planted by hand in a copy of the RTL,
the header wait counter's top bit inverted returns 7 of 319 tiles 65 to
66 cycles apart, and the first word's error bit read from the wrong place
returns a quad of a clean tile with ``tex_error``. ``header_port`` sees
the first mutant at 1.0 ns and not at 1.176 ns, and it sees it only
between about 105 and 113 ns of latency, so it should be swept again after
any change to the fetch or staging timing.

Gate-level plan and three edits
-------------------------------

The ECO stage routes each touched net anew, so a net that already reaches
M7 changes M7 when it gains or loses a pin. The first two edits found
that out:

=====  =============================================  ==========================================
Edit   Insertion                                      Result
=====  =============================================  ==========================================
1      ``u_fetch._03660_``, ``net1480`` and           3 spares of group 16, 0 violations, but
       ``_3428_`` into a NOR2 that takes both         ``net4386`` and ``u_fetch._03660_`` ran
       loads of ``net4386``                           on M7 before and after: M7 and V6 changed
                                                      (0.41 um2 of M7)
2      zero test from the count flops' QN outputs     8 spares, 0 violations, M7 segments on
       in group 26, AO22 into the header cache's      ``_1885_`` and the 24 um
       idle term in group 16                          ``eco_fetch_idle``
3      the same logic in group 16 beside the count    8 spares, 0 violations, no wire on M7
       flops and the AND into the idle term in        and V6 equal to 1.5's
       group 25 beside ``_4270_``
=====  =============================================  ==========================================

Edit 3 is ``eco/ring_edit.txt``. Every net that it joins ran on M1 to M4 in
release 1.5 (``net1480`` had one M5 segment and is not used). The query
confirms both groups:

.. code-block:: text

   spare_eco: part of group 16: group 16 at 95.8 90.7 um, 79.5 um to the nets _1881_, _1882_, spare_g16_tie_low, _1883_, _1884_, _1885_, _1886_, _3424_, _1888_
   spare_eco: part of group 16: group 26 at 118.8 90.7 um, 136.5 um to the nets ...
   spare_eco: part of group 25: group 25 at 88.7 97.7 um, 13.4 um to the nets spare_g25_tie_low, _3133_, u_hdr._0831_
   spare_eco: 8 spares taken, 4 loads moved, 8 new nets
   spare_eco: DRC violations after detailed routing 0
   spare_eco: route eco_ring_empty 13.5 um, 2 pins
   spare_eco: route eco_crossing_free 13.8 um, 2 pins
   spare_eco: route eco_header_idle 5.9 um, 5 pins

The 20 rerouted nets are 0.2 to 19.4 um long, so no buffer was needed. The
router still took M5 and M6 segments on 12 of them (six M5 segments and
one M6 segment on each of the count nets, for example), although the
global router had M5 to M7 blocked. The changed paths, through the four
moved pins, on 1.5's parasitics before and the stage's extraction after
(worst of the four):

=====================  ===========  ===========
Slack                  Release 1.5  Release 1.6
=====================  ===========  ===========
Setup at SS            +271.8 ps    +185.6 ps
Hold at SS             +209.2 ps    +235.2 ps
Setup at FF            +613.3 ps    +561.2 ps
Hold at FF             +101.4 ps    +114.0 ps
=====================  ===========  ===========

The worst setup path after the edit starts at ``u_fetch.ext_count_q[0]``
and ends at the port register (``u_req.in_data[42]``). Every design figure
of the stage equals 1.5's except the fabric clock's setup slack, which
moves from +381.0 to +381.1 ps: +47.1 ps setup on ``clk`` at SS, +41.3 ps
and +18.6 ps hold at SS and FF, 280.7 ps insertion and 68.6 ps skew with
derates at SS, 61,611 instances, 9,831.4 um2, 8.3% SLVT, and no slew,
capacitance or fanout violation.

Masks
-----

``make RELEASE=1.6 release-1.6-masks`` compares the GDS layer by layer (37
layers, by XOR of the flattened shapes). From release 1.5 and from release
1.4's base, the same layers differ:

.. code-block:: text

   layer                 1.5 to 1.6 (um2)   1.4 to 1.6 (um2)
   20/0 M2 drawing            0.4543             0.9116
   30/0 M3 drawing            0.7325             1.3245
   40/0 M4 drawing            1.7420             2.8811
   50/0 M5 drawing            0.4832             0.8413
   60/0 M6 drawing            1.2129             3.2327
   mask_diff: 11 of 37 layers differ: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing

M1 gains 8 shapes with no area outside 1.5's M1. M2 to M6 and V1 to V5
change, and M7, V6 and every base layer are equal.

What was not run
----------------

The review's cost figures come from its probes, not from a committed test.
The case of a line fetched ahead that holds a packet through a fabric
reset (P3) is not timed by the bench.
