Run r27: the grade bench under two simulators
=============================================

The grade bench's ``rate_unequal`` run with seed 1 at 1.0 ns gave
4,000.0 Mpixel/s in the project's simulator and 3,999.5 Mpixel/s under
Verilator 5.046. Tiles 128 and 704 returned their first quads 36,864 and
36,869 clk cycles apart. We built the Verilator bench the way sign-off
builds one (``--binary --timing --timescale 1ns/1ps --x-initial unique
--x-assign unique``, warnings not fatal, the cell and macro models of
``models/`` with a time scale put in front of each) and ran it with
``+verilator+seed+1``, on release 1.3's sources and on release 1.4's.

Both runs had ``runs/grade/cycle_probe.sv`` bound into ``fbcd``. It
writes one line at every clk edge, counted from the release of ``rst_n``,
with the values that the edge samples. ``runs/grade/first_difference.py``
reads two such dumps and prints the first cycle at which they disagree. An
X or Z digit of the four-state run matches any digit of the two-state one,
so the cycles before the core's reset synchronizer has cleared the flops do
not count.

======  ==========================================================
Field   Contents
======  ==========================================================
t       time of the edge (ns)
rq      ``req_valid``, ``req_ready``, ``req_kind``
rqd     ``req_data[25:0]`` while ``req_valid`` (qy, qx, tile)
tx      ``tex_valid``, ``tex_ready``
ar, r   AXI read bursts and beats taken so far, counted on aclk
line    header line fetch, valid and ready
job     tile job to the fetch unit, valid and ready
tile    tile to the dispatcher, valid and ready
pw      staging read of a payload word, valid, ready and address
adv     dispatcher advance
rnd     dispatcher round counter
hold    lanes' hold requests
as      job assignment, valid and ready of each lane
done    tile done and its slot
ptr     allocation, release and written pointers, fabric write pointer
======  ==========================================================

First difference
----------------

The dumps first differ at cycle 14, in the first texture request of the
run. The project's simulator asks for quad (2, 3) of tile 0 and Verilator
for quad (3, 2):

.. code-block:: text

   14 t=58.500 rq=110 rqd=1a00000 tx=01 ar=0 r=0 line=00 job=01 tile=0x pw=00:00 adv=1 rnd=10 hold=0 as=0f done=0:x ptr=xx,xx,00,00
   14 t=58.500 rq=110 rqd=1300000 tx=01 ar=0 r=0 line=00 job=01 tile=00 pw=00:00 adv=1 rnd=10 hold=0 as=0f done=0:0 ptr=00,00,00,00

With the request data left out (``--ignore rqd``) the first difference is at
cycle 222, where the fetch unit reserves the first chunk round of tile 1.
The allocation pointer steps by 16 words in one run and by 13 in the other,
because tile 1 has quadrants of 5, 10, 11 and 6 words in one and of 17, 10,
4 and 1 words in the other:

.. code-block:: text

   222 t=266.500 rq=100 rqd=2300007 tx=01 ar=11 r=4 line=00 job=10 tile=00 pw=00:00 adv=1 rnd=26 hold=0 as=0f done=0:0 ptr=38,04,04,04
   222 t=266.500 rq=100 rqd=3800007 tx=01 ar=11 r=4 line=00 job=10 tile=00 pw=00:00 adv=1 rnd=26 hold=0 as=0f done=0:0 ptr=35,04,04,04

Up to there the clock edges, the AXI handshakes and every other field
agree.

Cause
-----

SystemVerilog leaves open the order in which the arguments of a call are
evaluated, and the bench drew two random values inside one call in seven
places. ``push_quadrants`` and four other calls passed both coordinates to
``push_texture`` as ``env.below()`` arguments, and ``build_tile`` and
``build_wide_tile`` passed ``widths_for()`` (or ``top_widths()``) and
``env.draw()`` to ``random_quadrant``, both drawing from the same stream. A
test of a few lines shows the project's simulator evaluating the arguments
left to right and Verilator right to left. Under Verilator every request
had qx and qy swapped, and every quadrant took its seed ahead of its
widths, so from tile 0 on the two simulators built different tiles from the
same seed. The run's own count of longest quadrants shows it: 198, 196, 193
and 181 tiles in the project's simulator, 181, 188, 198 and 201 under
Verilator. There was no race at a clock edge. Once both simulators see the
same stimulus, the clocks, the models and the RTL behave the same.

Fix
---

``tests/grade/fbcd_grade_tb.sv`` now draws each random value in a statement
of its own. A new function ``push_random`` draws qx, then qy, and calls
``push_texture``, and the two tile builders take the widths into a variable
before they draw the seed. That is the order the project's simulator
already used, so its runs are unchanged: for every grade test run below,
its dump is the same byte for byte before and after the change. No RTL,
model or locked file was changed.

=======  ================  =====  ==========  ==========  ===========  ==================
Release  Run               clk    Before,     Before,     After, both  Dumps after
                           (ns)   project's   Verilator   simulators
                                  simulator
=======  ================  =====  ==========  ==========  ===========  ==================
1.3      ``rate_unequal``  1.000  4,000.0     3,999.5 F   4,000.0      equal, 49,508
1.3      ``rate_unequal``  1.053  3,456.1 F   3,456.2 F   3,456.1 F    equal, 54,379
1.3      ``rate_wide``     1.000  4,000.0     4,000.0     4,000.0      equal, 49,512
1.3      ``rate_wide``     1.053  3,800.0     3,800.0     3,800.0      equal, 49,497
1.4      ``rate_unequal``  1.000  4,000.0     3,999.5 F   4,000.0      equal, 49,508
1.4      ``rate_unequal``  1.053  3,800.0     3,800.0     3,800.0      equal, 49,497
1.4      ``rate_wide``     1.000  4,000.0     4,000.0     4,000.0      equal, 49,512
1.4      ``rate_wide``     1.053  3,800.0     3,800.0     3,800.0      equal, 49,497
=======  ================  =====  ==========  ==========  ===========  ==================

Figures are Mpixel/s with seed 1, and F marks a run that ends in BENCH
FAIL on its rate check (at 1.053 ns the bench asks for 3,800 Mpixel/s). The
last column gives the cycles compared. Before the change every pair of
dumps differs from cycle 13 or 14, the first request. After it the other
four grade tests (``core_reset_inflight``, ``header_fill_job_start``,
``resets_midtile`` and ``error_next_job``) pass in both simulators on both
releases at 1.0 and 1.176 ns with equal dumps, and so do both rate runs
with seeds 2 to 4 at 1.0 ns, all at 4,000.0 Mpixel/s.

Not run or unchecked
--------------------

* The locked main testbench ``tb/fbcd_tb.sv`` has the same pattern, for
  example two ``env.below()`` arguments to ``push_texture`` at line 478
  and to ``push_run`` at line 1216. Its ``workload`` run at 1.0 ns gives
  4,000.0 Mpixel/s in both simulators on release 1.3, but the dumps differ
  from cycle 1. It was left as it is.
* The probe shows handshakes, pointers and counters, not every register.
  Equal dumps show that the runs agree on those fields alone.
* Sign-off was not run. The grade bench is an extra bench of the sign-off
  configurations of releases 1.3 and 1.4, so its runs there now see other
  tiles than before, and earlier coverage and mutant results rest on the
  old ones. Before the change our Verilator build of the bench ended
  ``rate_unequal`` at 1.0 ns in BENCH FAIL.
* Release 1.4's sources changed twice while we ran. Its figures come from
  a copy taken after the second change, and a copy taken before it gave
  the same figures and equal dumps. Seeds 2 to 4 ran on that earlier copy
  only.
* ``first_difference.py`` was seen to fail on bad inputs. A dump cut in
  the middle of line 14,433 ends with exit 2 (``cannot parse``), and so
  does a missing file. A dump cut at a line boundary differs from the whole
  one (exit 1).
