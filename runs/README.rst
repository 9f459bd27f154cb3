Runs
====

One row for each run that reached a stage, newest last. Timing is at the SS
corner (0.63 V, 100 C) with the constraints' uncertainty and 5% derates, from
the placement estimate of the wires. Hold, overflow and DRC need a clock
tree and routing, which no run has reached yet (shown as a dash). Area is
the standard-cell area of the placed design. The records beside this table
give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk / aclk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - a325b1c
     - placement, 4 and 5 lanes
     - +7.5 / +434.8 (4 lanes)
     - 0
     - \-
     - \-
     - \-
     - 7,368 (4 lanes), 8,546 (5)
     - `Decoder count <r01_decoder_count.rst>`_
   * - r02
     - a325b1c
     - testbench workload
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Decode rate <r02_decode_rate.rst>`_
   * - r03
     - bc02b35
     - placement and trial clock tree
     - +24.3 / +441.1
     - 0
     - \-
     - \-
     - \-
     - 7,352
     - `First placement <r03_first_placement.rst>`_

The checks that the project writes were each seen to fail once on a bad
input: `Checks seen to fail <checks_on_bad_inputs.rst>`_.
