r03: first placement and trial clock tree
=========================================

The full RTL with four lanes at commit bc02b35, synthesized at SS (43,797
cells) and taken through floorplan, grid, scan swap and stitch, timing-driven
placement and a trial clock tree from the spine. The figures below are from
the flow's own reports (``build/layout/place.log`` and ``cts_trial.rpt``),
with wires estimated from placement and no timing repair.

Floorplan. The die is 182.25 x 121.5 um (3:2), the core 177.93 x 117.18 um,
and the starting utilization (scan netlist cell area plus macros, over the
core) 49.8%; after placement 51.4%. The picture shows the tile buffer in two
rows of four against the west strip, the staging pair on the east edge and
the header macros in the north centre, with no crowding at the channel
mouths (20 global-routing cells over capacity by one track, all with free
tracks beside them).

.. image:: ../doc/figures/placed.png
   :alt: Placed FBCD of run r03

*Placed design, run r03 (commit bc02b35).*

Timing at SS::

  place: clock clk   WNS     24.3 ps  TNS        0.0 ps  failing endpoints 0
  place: clock aclk  WNS    441.1 ps  TNS        0.0 ps  failing endpoints 0
  place: decoder loop 398.6 ps from clock to data, slack 36.4 ps
  place: crossing gray_pointers    12 registers, worst arrival  156.4 ps, slack  366.5 ps
  place: crossing handshake         2 registers, worst arrival  140.6 ps, slack  974.1 ps
  place: crossing command_words    40 registers, worst arrival  334.8 ps, slack  798.8 ps
  place: crossing error_bits        1 registers, worst arrival  460.4 ps, slack  673.0 ps

The decoder loop (review B3) is 399 ps against its 500 ps bound. Without the
bound in the constraints, synthesis built ripple adders and the loop was
857 ps in the lane's own trial. The Gray pointer bits (review L4) arrive in
156 ps against their 588 ps bound.

Trial clock tree (review B1 and B2), at SS from placement estimates::

  tap        x       y  sinks earliest   latest   spread
  0      173.6   100.2    500    279.9    303.3     23.4
  1      173.6    61.8    711    288.1    298.7     10.6
  2      136.4    60.8   2285    289.0    310.7     21.7
  3       98.0    60.8   2413    284.6    305.2     20.6
  4       59.7    60.8   2730    262.0    305.8     43.7
  5       21.3    60.8    965    270.5    300.1     29.6
  insertion 310.7 ps (limit 350), skew 48.7 ps (limit 80), with early and late derates 88.9 ps

Insertion is within the 350 ps budget with 39 ps to spare. The nominal skew
of 49 ps meets the 55 ps target, but with the 5% early and late derates the
window is 89 ps, over the 80 ps limit. Tap 4, the widest at 44 ps, drives the
tile-buffer side where the macros' clock pins hang on the register tree.
This is the first item for the real tree: tighten the leaf clusters under
tap 4 and pad its early branches.

Not run here: timing repair, hold, routing, extraction, and the fast corner.
