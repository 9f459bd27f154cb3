r12: review fixes of the hand-off
=================================

Four findings of a review of the hand-off were fixed before the release
run. Each was run on the RTL, on the routed database of run r11, or on a
whole ``make signoff`` of the working tree with the changes below (layout
and sign-off about 20 minutes on 8 threads, not recorded in
``runs/signoff.csv``). Its only failing item was the record check, whose
recorded figures were those of r11.

Resets from a random start
--------------------------

``resets`` from a random start failed on most Verilator seeds. The reset
synchronizers start in a random state too, and where a second stage starts
high, the synchronized reset stays low for one or two edges while the
outside reset is already asserted. Every assertion was guarded by ``!rst``
alone, so it checked flops that no reset had cleared yet. Verilator stops
at the first failure, so the three listed assertions (``last_beat_expected``
and ``outstanding_in_range`` in ``fbcd_axi``, the word count in lane 0's
unpacker) hid the same fault in the request unit, dispatch, fetch, header
cache, lane, reconstruction and tile buffer. Each module's checks now wait
until the synchronized reset has been seen high once. What they check after
reset is unchanged: with the reset value of ``outstanding_q`` broken to 10,
``outstanding_in_range`` fires right after the first reset pulse.

Every register that no reset clears was read for a path to a port, a
counter or a handshake, and none was found unqualified, so the RTL logic is
unchanged. Synthesis drops the checks' flags, and the netlist is the same
file as before.

=======================================================  ===============  =============
``+test=resets`` from a random start, Verilator seeds    Before           After
=======================================================  ===============  =============
``+seed=3``, seeds 1 to 200                              117 failed       200 passed
``+seed=4``, seeds 1 to 50                               26 failed        50 passed
``+seed=5``, seeds 1 to 50                               26 failed        50 passed
Simulator, random two-state starts 1 to 8, three seeds   9 of 24 failed   24 passed
=======================================================  ===============  =============

The bench's list now ends with three random-start runs of ``resets`` with
Verilator seeds 2, 12 and 420 (each failed a different check before the
fix), so that sign-off runs them. The twelve runs take 17 s.

The loop bound out of sign-off's constraints
--------------------------------------------

The reconstruction loop's 500 ps bound moved from the common constraints to
``constraints/fbcd_implementation.sdc``, which synthesis and the layout read
after the functional mode's file and sign-off and the views do not. The
synthesized netlist is the same file as before. Sign-off's worst setup path
of ``clk`` is now reported against the 1,176 ps period, and scan shift is
timed against its own 10 ns period:

============================  =============================  =========================
Worst setup at SS             r11 (loop bound in sign-off)   r12
============================  =============================  =========================
func, clk                     +39.6 ps, loop register        +63.8 ps, lane 2 unpacker
                              against its 500 ps bound       ``next_error``
shift, clk                    +39.6 ps (the same bound)      +5,400.4 ps
Loop against one cycle        not reported                   +726.8 ps (``make loop-slack``)
============================  =============================  =========================

Liberty views from sign-off's SPEF
----------------------------------

The views now follow the sign-off command in ``make signoff``. Each corner's
model and the constraints are written from the SPEF that sign-off timed at
that corner, and ``make views-check`` times the block on the same file. The
models agree with the block within 0.66 ps over 352 ports at SS, TT and FF,
against 19 ps between the old models and sign-off's block in r11. The SS
model of r11 timed against this block fails the check (``req_valid max
51.10 ps against 68.97 ps``).

Hold at FF, the flow against sign-off
-------------------------------------

On the routed database of r11 the flow read aclk hold at FF 4.1 ps better
than sign-off (16.6 against 12.5 ps) and input hold about 5 ps better
(r10). Timing the same database in the router's tool with one input
changed at a time separated two causes (``tools/logs/r12_hold_trace.txt``):

- Parasitics. The router's own extraction read 13% more capacitance over
  all nets than sign-off's (20% on the median net). On sign-off's SPEF the
  flow's session read the aclk path at 13.2 ps. Sign-off's edited
  libraries and reading the SPEF once or for each corner made no
  difference.
  The flow now extracts the routing from the DEF with OpenROAD's
  extractor, with the same rules and via resistances as sign-off, and the
  file equals sign-off's apart from its date line.
- The clock arrival that the input budgets count from. Sign-off times one
  corner at a time, and its reference register at FF arrives at 159.3 ps.
  The flow loads SS and FF together, so the register nearest the mean at
  both corners is another one, at 165.0 ps, which gave ``req_data[8]``
  21.2 ps of hold in the flow against 15.8 ps at sign-off. The
  implementation's constraints put the minimum input delays 6 ps early,
  which gives 15.2 ps in the flow.

The remaining 0.7 ps on the aclk path lies in the clock port's input delay
and the clock reconvergence credit, and was not traced further. The ECO now
mends hold below 11 ps, so that sign-off keeps at least 9.7 ps. The layout
with these changes reads at FF:

=============================  ===========  ==========
Hold at FF                     Flow         Sign-off
=============================  ===========  ==========
r11, clk                       19.5 ps      15.8 ps
r11, aclk                      16.6 ps      12.5 ps
r12, clk                       17.6 ps      17.6 ps
r12, aclk                      15.3 ps      14.6 ps
=============================  ===========  ==========

The changed minimum input delays also moved the hold repair after the
clock tree, so the layout differs slightly from r11 (56,316 placed cells
against 56,616, setup at the ECO stage +50.8 ps).
