Checks seen to fail
===================

Each check that the project writes was run once on a bad input, kept in the
build folder and not committed, and failed as below.

==============================  ====================================  ==========================================
Check                           Bad input                             Result
==============================  ====================================  ==========================================
Layer derivation                a technology LEF without M8           exit 1, nothing written
Synthesis constraint match      the empty top, where no crossing      SDC-002 lines listed, netlist deleted,
                                register exists                       exit 1
Floorplan and scan check        ``req_valid`` moved to the east       exit 1 on each
(``check_floorplan.py``)        edge; a chain ending on
                                ``u_cmd_gray_sync.stage1``; a macro
                                turned to E; ``MAX_ROUTING_LAYER``
                                at M9 in the settings; no DEF
Equivalence of the placed       one AND2 of ``u_axi`` turned into an  NOT-EQUIVALENT, exit 1, with a witness of
netlist                         OR2                                   47 frames; with a 1 s budget,
                                                                      INCONCLUSIVE, exit 2, also a failure
Model against its case files    one bit flipped in a copy of          mismatch reported in both simulators,
                                ``ways.exp``                          three model tests failed
Testbench                       the top with an empty body            every run ends in BENCH FAIL
==============================  ====================================  ==========================================
