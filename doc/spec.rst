FBCD specification
==================

.. The plan of record: units, pipeline, floorplan and clocking. The port-level
   behaviour is in the FBCD interface document.

Microarchitecture
-----------------

Units and instances
~~~~~~~~~~~~~~~~~~~

=================  ==================  =========================================
Instance           Module              Function
=================  ==================  =========================================
u_rst_core         fbcd_reset_sync     ``rst_n`` into ``clk``
u_rst_fabric       fbcd_reset_sync     ``arst_n`` into ``aclk``
u_rst_fabric_seen  fbcd_reset_sync     ``arst_n`` into ``clk`` (the core sees a
                                       fabric reset)
u_req              fbcd_req            Port registers, configuration barrier,
                                       tile directory, request queue, return
                                       sequencer and texel output
u_cfg              fbcd_cfg            Configuration registers
u_hdr              fbcd_hdr            Header cache (u_tags, u_way0, u_way1)
u_fetch            fbcd_fetch          Ring allocation, address generation,
                                       command FIFO write side, staging read
                                       port, crossing control (core side),
                                       with u_stage (fbcd_stage) inside
u_axi              fbcd_axi            AXI read master, command FIFO read side,
                                       staging write side, crossing control
                                       (fabric side), on ``aclk``
u_dispatch         fbcd_dispatch       Job dispatch, lane round timing, staging
                                       word distribution, tile completion
gen_lane[d].u_lane fbcd_lane           Decoder lane ``d``
u_tbuf             fbcd_tbuf           Eight banks, write crossbar, quad read
=================  ==================  =========================================

Every unit but ``u_axi`` runs on ``clk``. A unit's reset input ``rst`` is the
synchronized, active-high, synchronous reset of its domain.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All handshakes are valid/ready: a transfer on an edge where both are 1, the
sender holding its payload while ready is 0. Pulses are one cycle long.

**Configuration** (``u_req`` to ``u_cfg``, ``u_hdr``): ``cfg_write``,
``cfg_reg[3:0]``, ``cfg_value[39:0]`` (pulse, applied at the barrier), and
``cache_invalidate`` (pulse, same cycle) to ``u_hdr``. ``u_cfg`` drives
``header_base[39:6]``, ``payload_base[39:6]``, ``tile_pitch[9:0]`` and
``quant_mode[1:0]`` as registers.

**Allocation** (``u_req`` to ``u_hdr``): ``alloc_valid``, ``alloc_ready``,
``alloc_tile[19:0]``, ``alloc_slot[2:0]``. One transfer for every tile that
misses in the directory, in allocation order.

**Header line fetch** (``u_hdr`` to ``u_fetch``): ``line_valid``,
``line_ready``, ``line_index[16:0]`` (tile index bits [19:3]). ``u_fetch``
reserves four staging words, issues one 4-beat burst at
``header_base + 64 * line_index`` and records a header extent.

**Header line read** (``u_hdr`` from ``u_fetch``): ``u_hdr`` reads the words
of the oldest header extent in order: ``hword_valid``, ``hword_ready``,
``hword_index[1:0]``. ``hword_ready`` is 1 only once that word has arrived in
staging (or the fabric was lost, in which case the word reads as an error).
Two cycles after the transfer ``u_fetch`` returns ``hword_rvalid``,
``hword_rdata[127:0]`` and ``hword_rerror``. ``hline_done`` (pulse) from
``u_hdr`` releases the extent after its fourth word.

**Tile job** (``u_hdr`` to ``u_fetch``): ``job_valid``, ``job_ready``,
``job_slot[2:0]``, ``job_tile[19:0]``, ``job_header[63:0]``, ``job_error``.
One for every allocation, in allocation order. ``job_error`` is 1 when the
header line had an error or a length is outside 1 to 17; no payload is then
fetched.

**Tile descriptor** (``u_fetch`` to ``u_dispatch``): ``tile_valid``,
``tile_ready``, ``tile_slot[2:0]``, ``tile_error``, ``tile_header[63:0]``,
``tile_start[3:0][6:0]`` (ring word where each quadrant's payload starts).
One for every job, in order, once its bursts are reserved and queued.

**Payload read** (``u_dispatch`` from ``u_fetch``): ``pword_valid``,
``pword_ready``, ``pword_addr[6:0]``; two cycles after the transfer
``pword_rvalid``, ``pword_rdata[127:0]``, ``pword_rerror``. ``pword_ready`` is
1 only for a word that has arrived (or is lost). ``pquad_done`` (pulse) with
``pquad_start[6:0]`` releases a quadrant extent after its last word is read.

**Lane** (``u_dispatch`` and ``u_tbuf`` with lane ``d``), all on ``clk``:

===================  =====  ================================================
Signal               Dir    Meaning
===================  =====  ================================================
assign_valid/ready   in     A quadrant job queued for the lane (queue of 2)
assign_slot[2:0]     in
assign_quadrant[1:0] in
assign_steps[7:0]    in     Step code of channel ``c`` at ``[2c+1:2c]``
assign_units[4:0]    in     Quadrant length, 1 to 17
word_valid           in     One staging word of the lane's jobs, in order;
word_data[127:0]     in     exactly ``units`` words for each job
word_error           in
word_space[2:0]      out    Free entries of the lane's word FIFO of four.
                            The dispatcher subtracts the words it has read
                            for the lane that are still on their way
quant_mode[1:0]      in     From ``u_cfg``, static while jobs run
scan_en              in     For the lane's clock gate
round_start          in     Pulse: the lane begins a 64-pixel round and
                            takes its next job, or runs empty without one
advance              in     Registered. The reconstruction pipeline of
                            every lane moves this cycle
hold_request         out    1: the lane cannot produce its next pixel on
                            the next cycle
wr_valid             out    Tile-buffer write of a pixel pair
wr_bank[2:0]         out    ``{y[0], x[2:1]}``
wr_addr[6:0]         out    ``{slot, quadrant, y[2:1]}``
wr_data[63:0]        out    Pixel ``x`` (even) in [31:0], ``x+1`` in [63:32]
done_valid           out    Pulse: a job finished
done_slot[2:0]       out
done_error           out    The job ended in error and wrote nothing
===================  =====  ================================================

**Tile completion** (``u_dispatch`` to ``u_req``): ``done_valid``,
``done_slot[2:0]``, ``done_error``, a pulse for each tile, error tiles
without payload included.

**Quad read** (``u_req`` to ``u_tbuf``): ``rd_valid``, ``rd_slot[2:0]``,
``rd_qx[2:0]``, ``rd_qy[2:0]``; two cycles later ``rd_data[127:0]``.

**Crossing** (``u_fetch`` and ``u_axi``): the command FIFO (eight entries of
``{address[39:4], beats-1[3:0]}``, written in ``clk``, Gray write pointer
synchronized into ``aclk`` by ``u_cmd_gray_sync``, words read into
``cmd_word_q``); the staging write pointer (8 bits, Gray, synchronized into
``clk`` by ``u_wptr_gray_sync``); the staging error bits (128 flops in
``aclk`` beside the macros, read by the core into ``stage_error_q``); and the
handshake levels ``xreq`` (core to fabric) and ``xack`` (fabric to core).

Lane rounds and the common stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_dispatch`` counts advance cycles modulo 64. Lane ``d`` gets
``round_start`` when the count equals ``2d``, so lane ``d`` runs exactly
``2d`` advance cycles behind lane 0, and every lane has the same pipeline
latency from ``round_start`` to its writes. A lane writes a pixel pair after
each odd pixel, so in one cycle lane ``d`` writes bank
``(k - d) mod 8`` for a common ``k``, and up to eight lanes never meet on a
bank. Jobs are handed to lanes in tile order, job ``j`` (quadrant ``j mod 4``
of the ``j div 4``-th tile) to lane ``j mod N``. A lane whose queue is empty at
its ``round_start`` runs an empty round.

``advance`` is a register: ``advance <= ~|hold_request``. A lane raises
``hold_request`` only for a job that has started and whose next residuals are
missing, never for an empty round and never for a job in error. So the stall
covers only missing data for a started job.

Staging ring
~~~~~~~~~~~~

The staging buffer is a ring of 128 words. ``u_fetch`` keeps the allocation
pointer (next word to reserve) and the release pointer, both 8 bits with a
wrap bit, and a queue of extents in reservation order (a header line of four
words, or one quadrant). Space is reserved for a whole extent before any of
its bursts is queued, and a tile's four quadrants are reserved together, in
tile order. Header lines are reserved as they are requested and may run
ahead of payloads. An extent is released when its reader reports it done
(``hline_done`` or ``pquad_done``), and the release pointer moves over done
extents in order only, and never past the synchronized write pointer. So no
word is written before everything reserved ahead of it in the ring is read.

Each lane gates the clock of its reconstruction pipeline with one
``fbcd_clock_gate`` enabled by ``advance``. Its word FIFO and unpacker run on
the free clock, so that a stalled lane still takes the words that end the
stall.

Crossing control and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing registers (command FIFO pointers, staging write pointer, the
core's view of the ring) are not cleared by a domain's reset. They are cleared
only by the handshake below, while both sides are stopped, so that a reset
never makes a Gray pointer jump by more than one step while the other side
reads it.

Core side (``u_fetch``), reset state ``CLEAR_WAIT``:

* ``CLEAR_WAIT``: ``xreq`` = 1. No command is queued. When ``xack`` (synchronized)
  is 1, the core clears its crossing registers (command write pointer,
  allocation and release pointers, extent queue), waits eight cycles and
  moves to ``RELEASE``.
* ``RELEASE``: ``xreq`` = 0. When ``xack`` is 0, move to ``RUN``.
* ``RUN``: normal operation. When the core sees the fabric reset
  (``u_rst_fabric_seen``), move to ``LOST``.
* ``LOST``: no new extent is reserved and no command is queued. After eight
  cycles, which covers the last beats written before the fabric stopped and
  their pointer's synchronizer, the core freezes the write pointer it has
  seen. Every reserved word beyond it reads as arrived with an error, so the
  lanes and the header cache finish their extents as error jobs and the ring
  drains. When the ring is empty and the fabric reset has ended, move to
  ``CLEAR_WAIT``.

Fabric side (``u_axi``), reset state ``HELD``:

* ``HELD``: ``xack`` = 0, no read address is issued, ``axi_rready`` = 1 once
  out of reset. When ``xreq`` (synchronized) is 1 and no burst is
  outstanding, the fabric clears its crossing registers (command read
  pointer, staging write pointer), waits eight cycles and moves to ``ACKED``.
* ``ACKED``: ``xack`` = 1. When ``xreq`` is 0, move to ``RUN``.
* ``RUN``: ``xack`` = 0. Read addresses are issued from the command FIFO, and
  every beat is written at the staging write pointer with its error bit.
  When ``xreq`` is 1 (the core was reset), move to ``DRAIN``.
* ``DRAIN``: no new read address. ``axi_rready`` stays 1 and beats are
  dropped until no burst is outstanding (the count of accepted read
  addresses less the last beats seen), then clear as in ``HELD`` and move
  to ``ACKED``.

A core reset thus drains the fabric before the crossing restarts, and a
fabric reset completes every tile that was waiting on lost beats as an error
tile. The eight-cycle waits make every pointer change settle through its
synchronizer before the other side acts on the next handshake edge.
