Run r43: release 1.7 laid out
=============================

Release 1.7 is a new layout of the 1,000 MHz grade in release 1.4's outline,
floorplan, pins and spare settings, from 1.6's RTL with three mends:
extent keys with the ring's lap bit, lanes 1 and up that start their k-th
job once lane 0 has started its own, and jobs cut at the words that their
codes need. Run r43 laid it out twice from the working tree and ran the
sign-off command with ``--only`` on the second layout, to judge area and
timing before the record run.

Area
----

The mends first cost 207 um2 of standard cells in synthesis (51,233 cells).
Most of it was in the lanes (+25 um2 each), whose parser moved to the next
job's first word by the count that it had just worked out from the codes,
so the count sat in a one-cycle loop through the parse position and
synthesis sized that loop up. The floorplan would have started at about
69.0% against the 68.5% ceiling. Three changes brought it down:

* the lane's parse position moves one cycle after the load, from the
  registered count, which is in time because the next load comes only after
  the job has been taken;
* the dispatcher holds a cut only for each lane's head job (6 flops a lane)
  in place of a word count in every feeder entry (15);
* the chunk-done strobe carries a mask of rounds, which the fetch unit's 24
  extents select by their round, in place of two 4-bit compares each.

The design review of release 1.7 then showed that lane 0's lead over a lane
never passes 2, so the lead count became two bits (2cba8a7). The final RTL
synthesizes as follows (the record run's netlist):

=====================================  ==============  ==============
Synthesis (grade constraints)          1.6's RTL       1.7's RTL
=====================================  ==============  ==============
Cells, macros left out                 49,992          50,281
Registers                              13,894          13,996
Standard-cell area                     7,765.8 um2     7,856.9 um2
Dispatcher                             390.6 um2       446.0 um2
Fetch unit                             978.9 um2       987.8 um2
Each lane                              935.2 um2       941.4 um2
=====================================  ==============  ==============

Synthesis's own estimate of the layout misses the clock by 36 ps, at the
lane's path from the parse position to the registered count, against 19 ps
for 1.6's RTL at a lane's reconstruction. The layout below meets it.

Layout
------

``make RELEASE=1.7 THREADS=8 layout`` at 9d5d1ed (the RTL of a185660) took
5 min 25 s, beside a coverage run:

.. code-block:: text

   floorplan: scan cells 8876.8 um2, macros 3364.9 um2, utilization 68.4%
   place: utilization 71.2% (cells and macros over the core), standard cells 9379.2 um2 in 13374.9 um2 of rows, density 70.1%
   eco: DRC violations after detailed routing 0
   eco: setup WNS 34.1 ps, hold WNS 18.8 ps, 0 slew, capacitance or fanout violations
   eco: clk insertion SS 272.0 ps
   eco: clk skew with derates SS 64.0 ps

A first layout of the RTL before the lead count was narrowed gave +41.9 ps
of setup and +19.7 ps of FF hold in the flow, with the same utilization.

Sign-off with ``--only``
------------------------

``signoff run signoff/fbcd_1_7.toml --only timing,layout`` on that layout
(20 min with ``-j 6``) passed all 14 checks that it ran:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 338 s
   PASS  routing      6 of 6 items passed, 815 s
   PASS  power        4 of 4 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1189 s
   figures: die_area_um2=19106 core_area_um2=17906 cell_area_um2=10003 wire_length_um=4.1074e+05 power_mw=126.11 period_ns=1 setup_slack_ns=0.035902 hold_slack_ns=0.018806

Setup is +35.9 ps at SS (from ``tex_ready``, as in 1.4), hold +18.8 ps, and
the IR drop 1.19% on VDD and 1.20% on VSS. ``--only mutants`` caught 30 of
30 mutants of all kinds and 20 of 20 of control by the release bench alone,
and ``--only coverage`` gave 99.5% of lines and 99.1% of branches by that
bench.

The first ``--only lock,design,bench`` failed the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/parameters: 1 overrides of the design's parameters: .../tb/fbcd_tb.sv:131 fbcd #

The bench had set the design's ``NUM_DECODERS`` from its own parameter, so
that one bench could run three and five lanes. It now instantiates the
design as it stands, and ``make lanes`` builds a copy of the RTL for each
lane count with that default. The same checks then passed (14 of 14 and 16
of 16, 32.6 s of RTL simulation for the twelve runs).

What was not run here: the decks (DRC and LVS), equivalence, gate-level
simulation, crossings and faults, which the record run makes.
