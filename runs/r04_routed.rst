r04: clock tree, routing and ECO
================================

The netlist of commit adff766 (tex_error reset) taken from placement through
the real clock tree, timing repair at SS and FF, routing on M1 to M7, the ECO
stage and the GDS merge, at commit de99901. Figures are from the stage logs
(``build/layout/cts.log``, ``route.log``, ``eco.log``) and from
``signoff run --only slack,electrical,clocks``.

Two faults had to be fixed before it routed.

* Detailed routing stopped with DRT-0073: 2,581 macro pins had no access
  point. The floorplan placed the macros on the row grid, so their M4 pins
  missed the 48 nm M4 tracks, and in column 1 of the tile buffer the pin
  edges sat 1 nm inside the M3 grid, beside the macros' own supply bars. The
  macros are now snapped to the M4 pitch in y and to the M3 grid in x, and
  detailed routing ends with no violation.
* The trial's way of building the tree gave 155 padding buffers, 477 ps of
  insertion and 82 ps of skew on this netlist. Lane 2's clock gate sat at
  tap 4 while its 462 registers lie 45 um south of the spine, and the gated
  branches, padded against each other, kept overtaking one another. Each
  gate now hangs on its tap net but is placed at the centre of its
  registers, and every branch of a tap is padded to one target fixed
  beforehand: 25 padding buffers, 288 ps and 60 ps. Changing the tree
  builder's skew bound from 55 to 20 ps made no difference.

Sign-off also found 38 ports reaching logic without a buffer
(``port_buffers``), so the ports are buffered at the start of the tree stage.

==================================  =============  =============  ==================
Figure (SS unless named)            Clock tree     Routed         Sign-off (routed)
==================================  =============  =============  ==================
Setup WNS clk / aclk                +33.4 / +407   +53.2 / +414   +58.6 (worst)
Hold WNS clk / aclk                 +21.3 / +41    +33.0 / +28    +27.0
Hold WNS at FF, clk / aclk          +10.0 / +10    +10.3 / +9.1   +8.8
clk insertion                       288 ps         278 ps         247 ps mean latency
clk skew, 5% derates                60 ps          65 ps          27 ps (its own
                                                                  measure)
clk insertion and skew at FF        \-             183 / 44 ps    \-
Global-route overflow               \-             0              \-
DRC after detailed routing          \-             0              \-
Antenna violations                  \-             0              \-
Slew, capacitance, fanout           0              0              13 of 13 passed
Standard-cell area                  7,428 um2      7,481 um2      \-
Instances (no fill or taps)         48,313         48,902         \-
SLVT share                          3.9%           4.4%           \-
==================================  =============  =============  ==================

Hold repair added 953 buffers after the tree and 579 after routing. The ECO
stage found nothing violated and left the design as routed; run once on a
copy with forced margins (setup 55 ps, hold 12 ps), one round changed 868
cells and rerouted 1,697 nets with no DRC, and a second found nothing.

Left open: hold at FF has 8.8 ps at sign-off, thin against the flow's
10.3 ps; skew with derates is 65 ps of the 80 ps limit, mostly the derate on
about 280 ps of insertion; the spine's non-default rule is tapered on
341 um of wire near pins (DRT-9922). Not run in this record: DRC and LVS
decks, the grid and IR checks, and shift-mode timing beyond what the slack
check reports.
