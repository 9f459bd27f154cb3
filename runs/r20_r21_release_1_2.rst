r20 and r21: the record run and the release run of release 1.2
==============================================================

Release 1.2 is release 1.1's netlist laid out again in the compact outline
that the floorplan study (r18) settled. A first whole run of ``make signoff-compact`` in the project's own build
(r19, commit 3afe032) passed every check but the record check, which failed
because ``runs/signoff.csv`` had no row of ``fbcd_compact`` yet; its figures
equal r20's to the last digit. Both runs below started from a clean clone
of the repository beside the project's own, with an empty build folder, an
empty HOME and 8 threads (``THREADS=8``, ``-j 8``), and each built the whole
layout from synthesis before the sign-off command ran.

- r20: ``make signoff-compact SIGNOFF_FLAGS="--record -j 8"`` at commit
  7f2f630, SIGNOFF PASS (29 passed, lock included), own checks 5 of 5, views
  check within 0.63 ps over 363 ports. The whole target, from synthesis to
  the own checks, took 23 minutes 29 seconds. Its ``runs/signoff.csv`` is
  commit bacd62e, which adds the 15 rows of ``fbcd_compact`` and leaves the
  rows of ``fbcd`` and ``fbcd_1_1`` as they were.
- r21: ``make signoff-compact SIGNOFF_FLAGS="--release -j 8"`` at commit
  bacd62e, the release commit. SIGNOFF PASS under the release bars (30
  passed, lock and record included), own checks 5 of 5, views check within
  0.63 ps over 363 ports. The whole target took 27 minutes 11 seconds. Its
  figures equal r20's to the last digit.

In the same clone, after r21, ``make signoff-1.0`` and ``make signoff``
(release 1.1) ran with ``SIGNOFF_FLAGS="-j 8"``, one after the other, each
building its own layout in the clone's build folder:

- ``make signoff-1.0``: SIGNOFF PASS on ``signoff/fbcd.toml`` (29 passed,
  the record check against r13's figures among them), own checks 5 of 5
  (insertion 294.7 ps, skew 69.9 ps, chains 1,728 to 1,729 and 342), views
  check within 0.66 ps over 352 ports, loop +726.8 ps. 24 minutes 26
  seconds.
- ``make signoff``: SIGNOFF PASS on ``signoff/fbcd_1_1.toml`` (31 passed,
  frozen, goals, faults and the record check against r16's figures among
  them), own checks 5 of 5 (insertion 294.7 ps, skew 69.8 ps, chains 2 and
  7 at 1,828 and 353), views check within 0.67 ps over 363 ports, loop
  +726.8 ps. 26 minutes 23 seconds. Its ECO plan (``edit.tcl``), written by
  the reader that now stops on an unknown statement, is the same file as
  the one written at c51d955.

::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  crossings    8 of 8 items passed
  PASS  bench        16 of 16 items passed
  PASS  rtl          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  faults       2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS fbcd_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What was laid out
-----------------

The netlist is the one that ``make eco-synth`` writes, 48,842 cells, the same
file that release 1.1's sign-off reads. Nothing in the RTL, the patches or
the tests changed; the lock check holds the testbench, the model, the cases,
the macro and cell models, the design description and the planted faults to
their locked copies. The outline was derived from that netlist at 65% and
the height rounded to the nearest row pair (specification, "Compact
floorplan"). The ECO stage found nothing to mend on the routed design (setup
+44.7 ps, hold +16.3 ps at FF in the flow, no slew, capacitance or fanout
miss), so ``eco.odb`` is the routed database as written.

Release 1.2 beside release 1.1
------------------------------

Figures of 1.2 are those of r21, which equal r20's; figures of 1.1 are those
of its record run r16.

=================================  =============================  =============================
Figure                             Release 1.2 (r21)              Release 1.1 (r16)
=================================  =============================  =============================
Die                                169.29 x 112.86 um,            191.97 x 127.98 um,
                                   19,106 um2                     24,568 um2
Core                               164.97 x 108.54 um,            187.65 x 123.66 um,
                                   17,906 um2                     23,205 um2
Starting utilization (own check)   65.01%                         49.76%
Placed density, cells over the     67.3% (9,032 of 13,418 um2)    51.7% (9,041 of about
rows that macros and halos leave                                  17,480 um2)
Placed utilization, cells and      69.96%                         54.10% (r21 clone, at bacd62e)
macros over the core (sign-off)
Wire length                        382 mm                         423 mm
Overflow after global routing      0                              0
DRC after detailed routing         0 (router), 0 (sign-off)       0, 0
Setup, clk, func SS                +75.8 ps                       +63.8 ps
Setup, aclk, func SS               +378.5 ps                      +240.5 ps
Setup, clk and aclk, shift SS      +5,475.2, +5,612.5 ps          +5,406.1, +5,474.5 ps
Gray pointer bounds, func SS       +426.4 ps                      +420.4 ps
Hold, clk and aclk, func FF        +16.3, +18.9 ps                +17.6, +14.7 ps
Hold, clk and aclk, func SS        +49.1, +60.5 ps                +45.0 ps (worst)
Hold, func TT (worst)              +32.2 ps                       +29.0 ps
Reconstruction loop, SS            +720.7 ps                      +726.8 ps
Insertion, skew at SS (own)        281.7 ps, 70.3 ps              294.7 ps, 69.8 ps
Port skew, clk, SS (sign-off)      8.5 ps                         13.4 ps
Clock slew, worst (TT)             37.2 ps                        37.0 ps
Static IR drop                     1.10% VDD, 1.08% VSS           1.18% VDD, 1.21% VSS
Power of the workload (TT)         113.8 mW, 92.7 mW in macros    114.2 mW, 92.7 mW in macros
SLVT share                         5.73%                          4.62%
Cells                              48,842 synthesized, 57,099     48,842 synthesized, 56,930
                                   placed (taps and fill aside)   placed
Registers                          12,557                         12,557
Chains (clk, aclk)                 1,742 to 1,743; 353            1,728 to 1,828; 353
Coverage                           99.67% lines, 99.51% branches  99.67% lines, 99.51% branches
Views check                        0.63 ps over 363 ports         0.67 ps over 363 ports
Whole target, record run           23 min 29 s                    29 min 53 s (1.0's layout
                                                                  and the ECO included)
Whole target, release run          27 min 11 s                         28 min 53 s
=================================  =============================  =============================

The smaller die shortened the wires by a tenth and the clock spine by one
tap, so setup on ``clk`` gained 12 ps and insertion fell by 13 ps. The
fabric side is back near release 1.0's +369.4 ps: in 1.1 its worst path ran
through the read-address enable that the ECO copied onto 1.0's placement,
and here the same netlist is placed as a whole. The drop fell too. We read
that as the straps being 12% shorter and the feed rows 17.0 um apart rather
than 19.6 um, which outweighs the tile buffer's columns standing 12%
closer. The placed density of 67.3% is what a later ECO has to work in, and
it leaves a third of the rows free.

Worst path of each clock in each mode against its period
(``runs/worst_paths.py`` on sign-off's timing reports of r21)::

  func_SS_setup clk: slack +75.8 ps, 55 pins
    from gen_lane[1].u_lane.u_unpack.parse_pos[0]$_SDFFE_PP0P_
    to   gen_lane[1].u_lane.u_unpack.next_error$_DFFE_PP_
  func_SS_setup aclk: slack +378.5 ps, 19 pins
    from axi_arready
    to   u_axi.cmd_rptr_q[1]$_DFFE_PP_
  shift_SS_setup clk: slack +5475.2 ps, 41 pins
    from tex_ready
    to   u_req.spare[111]$_DFFE_PP_
  shift_SS_setup aclk: slack +5612.5 ps, 19 pins
    from axi_arready
    to   u_axi.cmd_rptr_q[1]$_DFFE_PP_
  func_FF_hold clk: slack +16.3 ps, 27 pins
    from u_req.gen_queue[168].entry[8]$_DFF_P_
    to   u_req.gen_queue[150].entry[2]$_DFF_P_
  func_FF_hold aclk: slack +18.9 ps, 14 pins
    from u_axi.rdata_q[125]$_DFF_P_
    to   u_fetch.u_stage.u_hi.u_macro
  shift_FF_hold clk and aclk: the paths of func (+16.3 and +18.9 ps)

The loop report and the project's own checks of r21::

  loop: 1152 registers, worst loop path 667.0 ps from clock to data, setup slack 720.7 ps against the 1176 ps period
  clock_tree   PASS  insertion 281.7 ps at SS (limit 350), skew 70.3 ps at SS (limit 80), over 12202 registers and 23 macro clock pins
  utilization  PASS  65.01% (target 65 +- 1): cells 8275 um2 with 12551 flops at scan size, 13 macros 3365 um2, core 17906 um2, floorplan.def
  slvt_share   PASS  5.73% (limit 32): 3274 SLVT cells of 57112 instances, fbcd.def
  scan_shift   PASS  8 chains (1742/1743/1742/1743/1742/1743/1743/353 flops), 15593 bits checked at scan_out, 0 chains failing
  xprop        PASS  req_ready, tex_valid, tex_error, axi_arvalid, axi_rready, scan_out known throughout
  views check: PASS, models within 0.63 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps)

Pictures
--------

The README's picture (``doc/figures/routed_compact.png``, ``make
RELEASE=compact compact-picture``), the congestion map at global routing
(``doc/figures/congestion_compact.png``), the pin map
(``doc/figures/pin_map_compact.png``) and the drop map
(``doc/figures/ir_drop_compact.png``) are drawn from r21's build.

.. image:: ../doc/figures/congestion_compact.png
   :alt: Gcells over the adjusted capacity at global routing of release 1.2

*Gcells over the adjusted capacity at the global route of release 1.2's
clock-tree database, release run r21: 170 gcells, none with an overflow.*

Releases 1.0 and 1.1 left as they were
--------------------------------------

The compact derivative changed scripts that 1.0 and 1.1 also read: the
layout settings take only what a release leaves unset (``?=``), the
floorplan stage names its script by a setting, the floorplan and
utilization checks take their target as an argument, and the ECO plan's
netlist reader now stops on a statement that it does not understand, where
it skipped it before. Two clean clones, one at c51d955 (before these
changes) and one at f926a9e (after them), each built ``make
functional-eco`` from an empty build folder with 6 threads. Their stage
stamps of 1.0's floorplan, grid, scan, placement, tree, routing and
extraction are equal, and so are both releases' final DEFs and SPEFs
(apart from the SPEF's date line) and the ECO plan's ``edit.tcl``. The
stamps that differ name the changed plan script, the date line of the
routed SPEF and the build folder's path in the GDS merge's technology file.
The record checks of 1.0 and 1.1 at the release commit, above, pass
against r13 and r16.

Not run or not judged
---------------------

The kit has no LVS deck and no antenna rules for ASAP7: sign-off traced
metal to the cells' pins and took the macros as LEF black boxes. Figures
through the typical-only macros are estimates. Sign-off's RTL check rests
three compare points of ``u_req.head`` on random cycles, against one in
1.1, and the cause was not traced. The floorplan study compared one
placement of each arrangement.
