r15: the functional ECO of release 1.1 on release 1.0's routed database
=======================================================================

Release 1.1 adds AXI_ATTR (register 4) and 11 attribute bits in every
command FIFO entry and in the fabric's command word. The change is an ECO on
release 1.0's final routed database (``build/layout/eco.odb``, the design
that r14's sign-off read), rebuilt by make from the tree, so the trials below
started from a database equal to r14's (its stage stamps matched, and its
flow figures are r14's: setup +50.8 ps, hold +15.3 ps at FF in the flow).

How the edit is made
--------------------

Synthesis of the 1.1 copy gives 48,842 cells against 1.0's 47,792, and
exactly 110 registers that 1.0 lacks: 11 of ``u_cfg.read_attr``, 88 of
``u_fetch.cmd_fifo_q`` and 11 of ``u_axi.cmd_word_q``. Every other register
has the same name in both. The other 940 new cells are synthesis
restructuring the units around the change, so the difference of the two
netlists is not the edit.

The plan (``flow/functional_eco_plan.py``) therefore copies only the
next-state cones of the 110 registers and the cones of the 11 attribute
ports from the 1.1 netlist, stopping at registers, macros and ports that
both designs have, and connects them to the routed nets of those. The
routed port buffers of the 11 ports are moved off the tie net, which keeps
driving ``axi_arid``, ``axi_arlock`` and the constant bits, so no tie cell
is removed. Each group of new flops joins the chain of a register of its
array right after it. The estimate of the edit, from the plan before any
placement or repair, is 603 cells: 110 flops and 493 gates.

================================  ======
Planned cells                     Count
================================  ======
Scan flops (SDFHx1)               110
AO32 hold and push selects        114
Inverters                         226
OA222, OA331, AO221 and others    153
================================  ======

Trials
------

============  =========================================  =====================================
Trial         What changed                               Result
============  =========================================  =====================================
1             edit, placement with every start cell      0 start cells moved, DRC 0; timed in
              locked, repair of new nets, incremental    the same session: aclk setup
              routing, timing in the same session        -678.2 ps on 11 endpoints; insertion
                                                         300.4 ps, skew 75.4 ps at SS
2             the same database timed in a fresh         aclk setup +238.6 ps, clk +50.8 ps,
              session with its extracted SPEF            hold +15.4 ps at FF
3             timing moved into a stage of its own;      insertion 294.7 ps, skew 69.8 ps at
              new flops moved to the nearest clock       SS (1.0: 294.7 and 69.9)
              leaf of their tap, at most four new
              sinks a leaf
4             sign-off's parasitics check on trial 3     263 nets with partial parasitics
5             new instance names stored with escaped     parasitics pass
              bus brackets
============  =========================================  =====================================

Trial 1's in-session slack was wrong: the same database and SPEF read in a
new session give +238.6 ps, and so does sign-off. The cause was not traced;
the edit is made by odb calls under a running timer. The stage was split in
two, and the second stage (``flow/functional_eco_timing.tcl``) reads the
routed edit afresh, extracts it and repairs new cells only if anything is
short. It found nothing to repair.

In trial 1 each array's new flops hung on the leaf net of the register
after which they are stitched, eleven more sinks on one leaf buffer, and
those flops were clocked at up to 300.4 ps against 294.7 ps before.
Every leaf of a tap carries the same ungated clock, so each new flop now
takes the nearest leaf of its own tap: 107 of the 110 moved, and the tree's
figures are 1.0's.

Sign-off's extraction lost the nets of every new flop in trial 4:
``u_fetch.cmd_fifo_q[0][40]$_DFFE_PP_`` stood in the DEF without the
escapes that the start cells' names have
(``u_fetch.cmd_fifo_q\[0\]\[0\]$_DFFE_PP_``). The ECO stores new names
escaped.

Sign-off on trial 5, checks by group
------------------------------------

Runs of ``signoff run signoff/fbcd_1_1.toml --only ...``, each in a folder
of its own, on the build of commit 0403767 with the later fixes:

::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 1 of 39658 compare points rest on 20000 random cycles (u_req.head[3])
  PASS  crossings    8 of 8 items passed
  figures: cells_added=614 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=957
  PASS  slack        36 of 36 items passed
  figures: setup_slack_ns=0.063784 hold_slack_ns=0.014699
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       2 of 2 items passed

The 614 added cells are the 603 of the plan and 11 buffers that the repair
of new nets put on the attribute ports' wires for slew, against the goal of
at most 1,206. Coverage is 99.67% of lines and 99.51% of branches, and no
line or branch of the new logic is left uncovered. Every drawn mutant was
caught (30 of 30, 20 of 20).

The whole runs of release 1.1 are r16 (record) and r17 (release).
