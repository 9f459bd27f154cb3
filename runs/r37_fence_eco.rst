Run r37: the fence of release 1.5, from review to the routed ECO
================================================================

Release 1.5 adds FENCE, configuration register 15, a barrier that writes
nothing and keeps the tile directory and the header cache. The
specification's section on it and the interface's rules were written first
(commit 5a27b1e) and read by one reviewer with the requirements, then the
RTL patch (829c35f), and then the ECO stage on release 1.4's routed
database in ``build/fbcd_1_5/layout`` (``make RELEASE=1.5 release-1.5-eco
THREADS=8``, 40 s a run).

Review
------

The reviewer worked the ten cases of the change through the documents and
the RTL, with probes in the simulator, and reported three serious and two
minor faults (F1 to F5 of the design review). Two come from the same cause
and stay open. A tile is complete once its four lanes have decoded their
pixels, while a lane's unpacker still drains the words that its codes did
not need, so a packet can be applied with bursts of that tile outstanding,
or not yet issued. With a 17-word quadrant and width codes 0 the reviewer's
probe had 2 reads outstanding at a fence's drain point, and with a 40-cycle
pause of the slave after each address, 15 of the tile's 26 reads were
issued after it (F1). An AXI_ATTR packet in the same place gives those
reads the new attributes and fails the assertion ``attr_held_while_issuing``,
which release 1.4 has too (F2). The fix, a wait for the fetch unit's empty
ring, needs a second gate-level edit of about a dozen gates, so the
interface states the case as an exception of the drain point instead. The
count of returns behind a full queue (293, not 292) and the reads offered
before a core reset were corrected in the text (F3 and F4).

Gate-level plan
---------------

In 1.4's routed netlist the invalidation and the core reset share one
net: ``remap4621`` (AO21) drives ``_3388_`` = ``config_go`` or ``rst``, and
``_4540_`` (INVx4) turns it into the hold term of exactly 137 flops (8
``present``, 128 header valid bits and ``checked_valid``), as the
reviewer's forward trace from ``_3659_`` also found. The edit feeds
``_4540_/A`` with ``_3388_ and keep_n``, where ``keep_n`` is 0 only for a
fence with the core out of reset. The fence is decoded beside the port
register from nets that stay on M1 to M4: the QN nets of
``u_req.in_data[40]`` to ``[42]``, the true bit 43 (``u_req._04366_``) and
an inverted reset (``_3024_``). Bit 43's QN net and the reset net at the
AO21 run up to M6 and M7, so they are not used. The AO21's own setup slack
at SS was +276.7 ps, so the 80 um route from the decode to the AO21 needed
only the group's BUFx2.

The ECO stage
-------------

The stage checks each part of the edit list against a query: the groups
that have the part's cells free, ranked by the summed distance from the
group's centre to the nearest pin of each start net that the part joins.

.. code-block:: text

   spare_eco: part of group 44: group 44 at 21.8 97.7 um, 52.6 um to the nets _0562_, _0563_, u_req._04366_, _0564_, _3024_
   spare_eco: part of group 44: group 24 at 37.7 95.6 um, 53.0 um to the nets _0562_, _0563_, u_req._04366_, _0564_, _3024_
   spare_eco: part of group 16: group 16 at 95.8 90.7 um, 7.0 um to the nets _3388_, spare_g16_tie_low
   spare_eco: part of group 16: group 25 at 88.7 97.7 um, 19.7 um to the nets _3388_, spare_g16_tie_low
   spare_eco: 8 spares taken, 1 loads moved, 8 new nets
   spare_eco: 16 nets routed again: _0562_, _0563_, _0564_, _3024_, _3388_, eco_fence, eco_fence_bit43_n, eco_fence_high, eco_fence_low, eco_fence_n, eco_invalidate, eco_keep_n, eco_keep_n_far, spare_g16_tie_low, spare_g44_tie_low, u_req._04366_
   spare_eco: DRC violations after detailed routing 0
   spare_eco: route eco_keep_n_far 81.3 um, 2 pins
   spare_eco: route eco_invalidate 7.6 um, 2 pins

The other new nets are 0.7 to 1.5 um long, and the start nets that gained
a pin grew by 1 to 11 um. The changed paths, through ``_4540_/A``, on 1.4's
parasitics before and on the stage's extraction after:

=====================  ==========  ==========
Slack                  Release 1.4  Release 1.5
=====================  ==========  ==========
Setup at SS            +276.7 ps   +227.9 ps
Hold at SS             +182.9 ps   +213.3 ps
Setup at FF            +608.0 ps   +580.1 ps
Hold at FF             +86.5 ps    +102.0 ps
=====================  ==========  ==========

The worst setup path after the edit starts at the core reset
synchronizer (``u_rst_core.stage2_n``) and runs through the inverted reset
and the long route into the AO21. Every design figure of the stage equals
1.4's: +47.1 ps setup on ``clk`` and +381.0 ps on ``aclk`` at SS, +41.3 ps
and +18.6 ps hold at SS and FF, 280.7 ps insertion and 68.6 ps skew with
derates at SS, 61,611 instances, 9,831.4 um2, 8.3% SLVT, and no slew,
capacitance or fanout violation. ``signoff run --only
structure,equiv,frozen,routing,rtl`` passed all five checks on the result,
with ``cells_added`` to ``cells_resized`` 0 and ``nets_rerouted`` 16.

Masks
-----

``flow/mask_diff.py`` compared 1.4's and 1.5's GDS layer by layer (37
layers, by XOR of the flattened shapes):

.. code-block:: text

   20/0 M2 drawing                878277        878346         0.4702
   30/0 M3 drawing                618523        618631         0.6076
   40/0 M4 drawing                243273        243347         1.1391
   50/0 M5 drawing                125152        125184         0.3580
   60/0 M6 drawing                 48407         48410         2.0198
   mask_diff: 11 of 37 layers differ: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing

M1 gains 7 shapes with no area outside 1.4's M1 (pin access inside the
pins), so its mask is unchanged in what it draws but its data differs.
M2 to M6 and V1 to V5 change. M7, V6 and every base layer are equal.

What failed on the way
----------------------

=====  ================================================  =======================================
Try    Stage setting                                     Result
=====  ================================================  =======================================
1      AO21 named in group 25                            stopped by the query: group 16 is the
                                                         nearest with the cell free
2      detailed router limited to M2 to M4               68,798 violations, 8,998 nets routed
                                                         anew, +10.3 ps setup, -11.4 ps FF hold
3      full layer range; decode from bit 43's QN and     0 violations, figures as 1.4's, but
       the AO21 on the reset net ``net2260``             13 layers changed, M6, V6 and M7 too
4      decode on nets below M5, named in group 24        stopped by the query: group 44 is
                                                         0.4 um nearer
5      the same in group 44 (final)                      0 violations, M7 and V6 unchanged
=====  ================================================  =======================================

Try 2 shows that a narrower range in the detailed router takes up the
wires above it across the design, and tries 3 and 5 that the global
router's layer setting and an adjustment of 1.0 on M5 to M7 did not keep
the rerouted nets below M5. Keeping them there would need every touched
net's old route below M5 as well, which the edit list now chooses.

Bench, coverage, mutants and faults
-----------------------------------

With the fence tests in (commit 1a61c1d), ``signoff run --only
lock,design,bench,coverage,mutants,faults -j 8`` on ``fbcd_1_5`` passed all
six checks: 16 of 16 bench items, 99.7% of lines and 99.4% of branches by
the main bench alone, with no uncovered point in ``u_req``, 30 of 30 and 20
of 20 drawn mutants caught (one more was equivalent), and 10 of 10 faults,
the two of the fence among them, each failing the bench. The bench list
(the main bench's 12 runs and the extra bench's 12) passed 48 of 48 at 1.0
and 1.176 ns. ``make fence-strict``, the surplus case held to an idle AXI
port, fails as F1 says.
