FBCD specification
==================

FBCD decodes a lossy framebuffer-compression format for the texture filter of
a shader core. The filter asks for 2x2 quads of 16x16 RGBA8 tiles. FBCD keeps
eight decoded tiles in a tile buffer, and for a tile it does not hold it
fetches the tile's header and compressed payload over AXI4, decodes the four
8x8 quadrants in parallel lanes and returns the quads in request order. This
document is the plan of record: data flow, sizes, pipeline, clocks, resets,
floorplan and budgets. What is seen at the ports, and the tile format bit for
bit, are in the FBCD interface document. The reference model (``model/``)
defines the decoded texels.

Data flow
---------

A texture request enters at the west edge and is looked up in the tile
directory. A miss allocates one of eight slots and passes the tile to the
header cache, which either holds the tile's header or fetches its 64-byte
line. With the header known, the fetch unit reserves room in the staging ring
for the tile's four quadrant payloads and issues their bursts to the fabric
domain, which writes every returning beat into the staging buffer. The
dispatcher hands the four quadrants to the decoder lanes and feeds each lane
the staging words of its quadrant. Each lane writes its decoded pixel pairs
into the tile buffer, and when all four quadrants are done the slot becomes
valid. The return sequencer, in request order, reads each quad from the tile
buffer and sends it to the filter.

Sizes and rates
---------------

=====================================  ==========================================
Figure                                 Derivation
=====================================  ==========================================
Decode rate, four lanes                4 pixels a cycle x 850 MHz = 3,400 Mpixel/s,
                                       one tile every 64 cycles
Compressed input at 2:1                512 bytes a tile every 64 cycles =
                                       8 bytes a cycle = 6.8 GB/s
AXI read bandwidth                     16 bytes x 600 MHz = 9.6 GB/s, so the
                                       decode uses 71% of it
Staging ring                           128 words of 16 bytes, four tiles at 2:1.
                                       At 100 ns of memory latency (85 core
                                       cycles) a tile's bursts are in flight
                                       for about 1.3 tile times, so two tiles
                                       in flight and one in decode fit
Staging read port                      one word a cycle. A lane takes at most
                                       32 bits a pixel, so four lanes need at
                                       most one word a cycle; five lanes at
                                       width 8 stall 20% of the time
Largest quadrant                       64 + 256 x 8 = 2,112 bits = 16.5 words,
                                       so lengths run from 1 to 17 units
Tile buffer                            8 banks x 128 words x 2 pixels = 2,048
                                       pixels = 8 tiles
Header cache                           64 sets x 2 ways = 128 headers, 1 KB
Request queue                          288 entries of slot and quad, four and a
                                       half whole tiles of requests, from the
                                       latency of "Request queue and
                                       lookahead" below
Progress bound                         a request waits on at most nine tile
                                       fills, one in each slot and then its own.
                                       At the slave limits of the interface's
                                       progress rule, a 68-word tile's 23 bursts
                                       and its header line take at most 24 x 20 +
                                       200 + 72 x 1.67 = 800 cycles at 1,000 MHz,
                                       and about 150 more for the crossings and
                                       the decode, even with nothing overlapped.
                                       Nine such fills and 293 returns come to
                                       about 8,900 of the 20,000 cycles
=====================================  ==========================================

The lanes are the sizing parameter ``NUM_DECODERS`` (3 to 5, 4 planned). The
rate figures are those of four lanes. Three and five lanes have none. From
release 1.7 the figures hold for every 2:1 tile, whatever share of a
quadrant's length its codes use. The requirements' estimates add up to
46,500 cells for four lanes before scan, clock tree and repair.

Microarchitecture
-----------------

Units and instances
~~~~~~~~~~~~~~~~~~~

===================  ==================  =========================================
Instance             Module              Function
===================  ==================  =========================================
u_rst_core           fbcd_reset_sync     ``rst_n`` into ``clk``
u_rst_fabric         fbcd_reset_sync     ``arst_n`` into ``aclk``
u_rst_fabric_seen    fbcd_reset_sync     ``arst_n`` into ``clk`` (the core sees a
                                         fabric reset)
u_req                fbcd_req            Port registers, configuration barrier,
                                         tile directory, request queue with its
                                         head register, return sequencer and
                                         texel output
u_cfg                fbcd_cfg            Configuration registers
u_hdr                fbcd_hdr            Header cache (u_tags, u_way0, u_way1)
u_fetch              fbcd_fetch          Ring allocation, address generation,
                                         command FIFO write side, staging read
                                         port, crossing control (core side),
                                         with u_stage (fbcd_stage) inside
u_axi                fbcd_axi            AXI read master, command FIFO read side,
                                         staging write side, crossing control
                                         (fabric side), on ``aclk``
u_dispatch           fbcd_dispatch       Job dispatch, lane round timing, staging
                                         word distribution, tile completion
gen_lane[d].u_lane   fbcd_lane           Decoder lane ``d``
u_tbuf               fbcd_tbuf           Eight banks, write crossbar, quad read
===================  ==================  =========================================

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

``hline_arrived`` (from ``u_fetch``) is 1 while every word of the oldest
header extent has arrived (or the fabric was lost), so that ``u_hdr`` starts
the fill of a line fetched ahead only when the fill cannot wait on memory.
``line_pending`` (from ``u_hdr`` to ``u_req``) is 1 while a line fetched
ahead is requested and not yet filled; the configuration barrier waits for
it.

**Tile job** (``u_hdr`` to ``u_fetch``): ``job_valid``, ``job_ready``,
``job_slot[2:0]``, ``job_tile[19:0]``, ``job_header[63:0]``, ``job_error``.
One for every allocation, in allocation order. ``job_error`` is 1 when the
header line had an error or a length is outside 1 to 17; no payload is then
fetched. ``u_hdr`` queues up to eight finished jobs, one for each slot that
can be filling, so that its lookups and line fetches run ahead of the
payload fetches and a header miss is hidden behind the tiles already queued.

``u_fetch`` takes one job at a time. It forms the payload address
``PAYLOAD_BASE + job_tile * TILE_PITCH * 64`` by shift and add, two pitch
bits a cycle for five cycles, so that every bit of the address registers is
a sum of two words that the proof against the RTL can follow. It then
reserves the four quadrants and queues their bursts. Unless it waits for
ring room, the command FIFO or ``tile_ready``, a job holds the fetch unit
for 17 cycles, or 21 when every quadrant needs two bursts, against the 64
cycles of a tile at the decode rate.

**Tile descriptor** (``u_fetch`` to ``u_dispatch``): ``tile_valid``,
``tile_ready``, ``tile_slot[2:0]``, ``tile_error``, ``tile_header[63:0]``,
``tile_start[3:0][6:0]`` (ring word where each quadrant's payload starts)
and, from release 1.7, ``tile_key[7:0]`` (the allocation pointer at the
tile's first word, wrap bit included, which names the tile's extents).
One for every job, in order, once its bursts are reserved and queued.

**Payload read** (``u_dispatch`` from ``u_fetch``): ``pword_valid``,
``pword_ready``, ``pword_addr[6:0]``; two cycles after the transfer
``pword_rvalid``, ``pword_rdata[127:0]``, ``pword_rerror``. ``pword_ready`` is
1 only for a word that has arrived (or is lost). ``pchunk_done`` (pulse) with
``pchunk_tile[7:0]`` (the tile's key) and ``pchunk_rounds`` (one bit a chunk
round, five at ``CHUNK_WORDS`` = 4) counts down, in each round of the mask,
the extent of that tile and round by one quadrant. The dispatcher sends it
with a quadrant's last word of a chunk, and with the last word that a job
reads, whose mask then also covers every later round of the quadrant
(release 1.7).

**Lane** (``u_dispatch`` and ``u_tbuf`` with lane ``d``), all on ``clk``:

=====================  =====  ================================================
Signal                 Dir    Meaning
=====================  =====  ================================================
assign_valid/ready     in     A quadrant job queued for the lane (queue of 2)
assign_slot[2:0]       in
assign_quadrant[1:0]   in
assign_steps[7:0]      in     Step code of channel ``c`` at ``[2c+1:2c]``
assign_units[4:0]      in     Quadrant length, 1 to 17
word_valid             in     One staging word of the lane's jobs, in order.
word_data[127:0]       in     A job gets the words that its width codes
word_error             in     need, at least 2 and at most ``units``, and
                              all ``units`` words when it has 1 or 2 units
                              or its first word has an error (release 1.7)
word_space[2:0]        out    Free entries of the lane's word FIFO of four.
                              The dispatcher subtracts the words it has read
                              for the lane that are still on their way
quant_mode[1:0]        in     From ``u_cfg``, static while jobs run
scan_en                in     For the lane's clock gate
round_start            in     Pulse: the lane begins a 64-pixel round and
                              takes its next job, or runs empty without one
round_take             in     1: the lane may start a job at this round
                              start. Always 1 for lane 0 (release 1.4)
job_queued             out    A job waits to start (release 1.4)
advance                in     Registered. The reconstruction pipeline of
                              every lane moves this cycle
hold_request           out    1: the lane cannot produce its next pixel on
                              the next cycle
wr_valid               out    Tile-buffer write of a pixel pair
wr_bank[2:0]           out    ``{y[0], x[2:1]}``
wr_addr[6:0]           out    ``{slot, quadrant, y[2:1]}``
wr_data[63:0]          out    Pixel ``x`` (even) in [31:0], ``x+1`` in [63:32]
done_valid             out    Pulse: a job finished
done_slot[2:0]         out
done_error             out    The job ended in error and wrote nothing
=====================  =====  ================================================

**Tile completion** (``u_dispatch`` to ``u_req``): ``done_valid``,
``done_slot[2:0]``, ``done_error``, a pulse for each tile, error tiles
without payload included.

**Quad read** (``u_req`` to ``u_tbuf``): ``rd_valid``, ``rd_slot[2:0]``,
``rd_qx[2:0]``, ``rd_qy[2:0]``; ``u_tbuf`` registers the bank address, and ``rd_data[127:0]`` comes from the banks in the second cycle after the request.

**Crossing** (``u_fetch`` and ``u_axi``): the command FIFO (eight entries of
``{address[39:4], beats-1[3:0]}``, and from release 1.1 on
``{attributes[10:0], address[39:4], beats-1[3:0]}``, written in ``clk``, Gray write pointer
synchronized into ``aclk`` by ``u_cmd_gray_sync``, words read into
``cmd_word_q``); the staging write pointer (8 bits, Gray, synchronized into
``clk`` by ``u_wptr_gray_sync``); the staging error bits (128 flops in
``aclk`` beside the macros, read by the core into ``stage_error_q``); and the
handshake levels ``xreq`` (core to fabric) and ``xack`` (fabric to core).

Lane rounds and the common stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_dispatch`` counts advance cycles modulo 64. Its feeders read one
staging word a cycle for the lane that needs it most: a lane that holds the
stall first, then the one with the most free room in its word FIFO, and
among equals the next in round-robin order. Lane ``d`` gets
``round_start`` when the count equals ``2d``, so lane ``d`` runs exactly
``2d`` advance cycles behind lane 0, and every lane has the same pipeline
latency from ``round_start`` to its writes. A lane writes a pixel pair after
each odd pixel, so in one cycle lane ``d`` writes bank
``(k - d) mod 8`` for a common ``k``, and up to eight lanes never meet on a
bank. Jobs are handed to lanes in tile order, job ``j`` (quadrant ``j mod 4``
of the ``j div 4``-th tile) to lane ``j mod N``. A lane whose queue is empty at
its ``round_start`` runs an empty round. So does a lane ``d`` of 1 and up
whose next job would start ahead of lane 0's job of the same row (see
"Whole rounds" in the release 1.4 section).

``advance`` is a register: ``advance <= ~|hold_request``. A lane raises
``hold_request`` only for a job that has started and whose next residuals are
missing, never for an empty round and never for a job in error. So the stall
covers only missing data for a started job.

Staging ring
~~~~~~~~~~~~

The staging buffer is a ring of 128 words. ``u_fetch`` keeps the allocation
pointer (next word to reserve) and the release pointer, both 8 bits with a
wrap bit, and a queue of extents in reservation order (a header line of four
words, or one chunk round of a tile from release 1.3). Space is reserved for
a whole extent before any of its bursts is queued, and a tile's extents are
reserved together, in tile order. Header lines are reserved as they are
requested and may run ahead of payloads. An extent is done when its readers
report it (``hline_done``, or ``pchunk_done`` from every quadrant with a
chunk in it). The release pointer moves over done extents in order only,
and from release 1.7 only over an extent whose last word has arrived, or
whose words are lost in a fabric reset. So a word is written only after
every word reserved ahead of it has arrived and has been read, or was not
needed by its job. Words beyond those that a job's codes need are fetched
but never read from the ring (release 1.7).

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

Request queue and lookahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The return is in request order, so a request can start its tile's fill only
once it has entered the queue, and it enters only when the queue has room.
The requests in flight are the rate times the latency (Little's law), so the
queue must cover the latency from a tile's allocation to its slot turning
valid at one quad a cycle. With the old 32-entry queue, a filter that reads
all 64 quads of each tile in turn let the next tile in only when the one
before was half returned, and whole-tile reads ran at 804 Mpixel/s. A tile
then took 256 x 850 / 804 = 271 cycles, so its allocation-to-valid latency
was about 271 - 32 = 239 cycles. That breaks down as the header lookup and
the command crossing (about 10 cycles), the memory latency (85), the 32 beats
of a 512-byte payload at 600 MHz (45 core cycles), the staging pointer
crossing (about 5), the decode of the last quadrant (64 and the lane
pipeline), and a header line miss once in eight tiles (about 95 cycles
each).

The texel port and the lanes both run at one tile per 64 cycles, so neither
gains a lead and every cycle that one tile is late is lost for good. The
queue depth ``REQUEST_QUEUE_DEPTH`` (D) is therefore set from the slowest
tile of a whole-tile run, not from the mean. Two things keep that tile fast.
The header cache fetches one line ahead, so a stream of consecutive tiles
never waits for a header. And the staging ring paces the payload fetches: a
tile's payload is reserved only once the lanes have read the tile four
places ahead of it, so a tile waits in the job queue rather than in memory.
Run r08 measured the allocation-to-valid latency of every tile of the
whole-tile run. Where the queue limits the rate (depths of 208 and 224, below
the legal range), the slowest tile took 236 cycles and the mean 227, so no
depth under 238 can keep the full rate. At the 100 ns of the workload every
depth from 256 to 384 gives 3,400 Mpixel/s. With 120 ns of memory latency,
256 entries fall to 3,317 while 288, 320 and 384 all give 3,388, and from
130 ns on the staging ring, not the queue, limits every depth to about
2,930. We therefore set D = 288, the smallest depth that does as well as the
deepest in every case measured. Its figures are in the run's record.

A full queue of D whole-tile requests refers to at most
ceil(D / 64) + 1 = 6 tiles, which leaves two of the eight slots for the next allocation and a
cached tile. With few quads a tile, the slots limit the lookahead as before.

Each slot's reference count is 9 bits. A count can reach D (every queue
entry on one tile, when the filter holds ``tex_ready`` low and keeps asking
for the same tile), and 9 bits hold D up to 384 and more. An overflow or
underflow of a count is an assertion in every run.

The queue holds 9 bits an entry (3-bit slot and 6-bit quad). The kit has no
flop with an enable, so each entry has its own ``fbcd_clock_gate``, enabled
only in the cycle that the entry is written, and no hold select. The head
entry is read through a D-to-1 selection, which is too slow to sit in
series with the slot check, the count update and ``req_ready``, so the next
head is prefetched into a head register one cycle ahead, and the head
register counts as one of the D entries. A request that finds the queue
empty is written into the head register directly, so a hit keeps the
latency below. A core reset clears the pointers, the count and the head
register's valid bit; the entries need no reset.

A configuration packet still waits until the queue, the texel output and
every fill are empty, and also until no header line fetched ahead is in
flight. Behind a full queue it waits for up to D + 5 returns (293).

Header line fetched ahead
~~~~~~~~~~~~~~~~~~~~~~~~~

After a lookup in header line ``L`` has read its header, ``u_hdr`` checks
line ``L+1``, unless a line fetched ahead is pending or its last check was
made for line ``L``, and requests line ``L+1`` when the line's first header
is not in the cache. The interface document gives the full rule. Presence is
read from the tag word of the line's first set with its valid bits, in two
extra cycles of the tag port. At most one header line is in flight at a
time, because ``u_fetch`` returns header words in the order the lines were
requested. The fill of a line fetched ahead starts from the
idle state only when ``hline_arrived`` is 1, so it never holds a lookup while
memory answers, and it takes the same 16 port cycles of merged writes as a
demand fill. Every fill first reads the line's four words once for their
error bits alone (about 12 cycles), and writes tags and headers only when
none is set, so that a line with an error evicts nothing. A lookup that
misses on the pending line waits for its fill and
then reads its header; an error in that fill makes the waiting tile an error
tile and validates no set of the line. A lookup that misses on another line
first completes the pending fill and then requests its own line.

Read attributes (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_cfg`` holds AXI_ATTR in ``read_attr``, which resets to 0x02F and is
written at the barrier like every other register. ``u_fetch`` puts it into
bits [50:40] of every command that it pushes, header lines and bursts alike,
and ``u_axi`` drives ``axi_arcache``, ``axi_arprot`` and ``axi_arqos`` from
bits [43:40], [46:44] and [50:47] of ``cmd_word_q``. So the attributes cross
with the address, under the same qualified crossing and bound, and a read
leaves with the value that was in force when its command was pushed,
however long it waits in the FIFO or for ``axi_arready``.

Commands are pushed in the request's epoch. A barrier applies only once no
slot is filling and no header line fetched ahead is in flight. A tile's
slot turns valid only once its lanes have read the last quadrant's words,
and a quadrant's last burst is pushed as soon as the FIFO has room, which
it has once the first beat of the burst before it has been written. So no
burst of an older tile is still waiting to be pushed when the register
changes. The assertion ``attr_held_while_issuing`` in ``u_fetch`` checks
this in every bench run. A core reset puts ``read_attr`` back to 0x02F, and
commands already in the FIFO keep the value they were pushed with.

Hit latency
~~~~~~~~~~~

A hit with nothing older waiting has ``tex_valid`` up after the fourth edge,
three fewer than the seven that the interface allows.

=====  =============================================================
Edge   Step
=====  =============================================================
0      The request is taken into the port register.
1      Directory lookup, count update and queue write.
2      The sequencer sends the read; the tile buffer registers the
       bank address.
3      Both banks of the quad's column are read (218 ps clock to
       output in the typical view, plus 10%).
4      The column is selected and the quad enters the texel register.
=====  =============================================================

The texel output holds four quads (the register and three spares), so that
one quad a cycle keeps flowing while ``tex_ready`` drops and rises.

Clocks and modes
----------------

============  ======  ===================  ==========  ===============================
Clock         Port    Functional           Scan shift  Domain
============  ======  ===================  ==========  ===============================
Core          clk     850 MHz (1.176 ns)   100 MHz     everything but ``u_axi`` and
                                                       the staging write side
Fabric        aclk    600 MHz (1.666 ns)   100 MHz     ``u_axi``, staging write port
                                                       and error bits
============  ======  ===================  ==========  ===============================

The clocks are asynchronous. The only paths between them are the Gray
pointers, the command FIFO words, the staging error bits, the handshake
levels and the reset synchronizers. Each is bounded in the constraints:
Gray pointer bits at half a core period (588 ps), so that with 80 ps of skew
their spread stays under one period of either clock; the other crossings,
which are read at least two edges after the pointer that guards them, at one
core period.

The modes are ``func`` and ``shift``. In ``shift`` ``scan_mode`` and
``scan_en`` are 1 and both clocks run at 100 MHz. Every clock gate is an ICG
cell in ``fbcd_clock_gate`` with its test enable on ``scan_en``. Every flop
but the six in the three reset synchronizers is on one of eight scan chains,
each of one clock domain, and no chain ends on a synchronizer's first stage.
In the test modes a reset synchronizer passes its pin straight through, so
the tester controls the reset.

Resets
------

``rst_n`` and ``arst_n`` are synchronized into their own domains by
``u_rst_core`` and ``u_rst_fabric`` and applied synchronously, because the
kit's scan flops have no asynchronous reset. ``arst_n`` is also synchronized
into the core domain (``u_rst_fabric_seen``), so that the core can complete
the tiles whose data the fabric lost. A core reset reaches the fabric domain
through the handshake request ``xreq``, which the reset sets. The crossing
itself is cleared only by the handshake of "Crossing control and resets".

While a domain is in reset none of its ports accepts a transfer:
``req_ready`` and ``tex_valid`` are 0 in a core reset, ``axi_arvalid`` and
``axi_rready`` in a fabric reset.

The minimum reset length is 40 ns. A synchronizer needs the pin low over two
edges of its clock, at most 3.3 ns for ``aclk``, and every register of the
domain is then cleared in one cycle. We specify 40 ns so that one figure
serves both resets with a wide margin, and the testbench applies resets of
exactly that length.

Timing budget
-------------

At SS (0.63 V, 100 C) the core cycle of 1,176 ps loses 35 ps of uncertainty,
about 125 ps of flop overhead (clock to output and setup of the scan flop)
and 5% OCV on data and clock. About 920 ps remain for logic, roughly 40 gate
delays. The lane's reconstruction loop (two adds with the left pixel, the
compares, a clamp of each candidate and a 3:1 select) needs about 400 ps.
Its requirement is one core cycle, which the functional constraints check
like any other path. Synthesis and the layout hold it to 500 ps as well,
from an implementation constraints file that sign-off does not read, so
that it keeps its margin through layout. A tile-buffer read leaves about 650 ps after the macro's
240 ps to reach the assembly register. The ``aclk`` cycle carries only
registered AXI ports and the staging write.

Port budgets are the specification's: requests and texels 470 ps in and
530 ps out, AXI 900 ps in and 830 ps out, all counted from the mean clock
arrival at the port registers. Every port is registered behind its pin, so
the budgets leave 600 ps or more of the period for the pin-to-register wire.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, fixed at RTL freeze from a
starting utilization of 50%, defined as the cell area of the scan netlist
plus the macro area over the core area. The request lookahead added cells
after the first freeze, so the outline was derived again and RTL freeze
declared again. The scan netlist with the 288-entry queue has 8,198 um2 of
cells, which gives a die of 191.97 x 127.98 um (24,568 um2) and a core of
187.65 x 123.66 um (23,205 um2) at 49.8%. The first freeze had 7,009 um2 and
a die of 182.25 x 121.5 um. The outline is fixed in the flow's settings. The
macros take 3,365 um2 (ten 128x64 at 281 um2, two 64x64 at 234 um2 and the
64x28 at 88 um2).

* West: the ``req_`` and ``tex_`` pins, their port registers and the return
  sequencer. East of the port registers, centred on the spine's gap, the
  request queue's entries and clock gates form a block twice as tall as it
  is wide (33.8 x 68.6 um), held there by a region, so that the head's read
  selection stays short and every entry's gate is within one tap's reach.
* West, next to that strip: the tile buffer, eight macros in two rows of
  four, all pins facing east, with a routing channel on the pin side of each
  column. Bank ``{0, i}`` sits above bank ``{1, i}`` in column ``i``, so a
  quad read stays in one column.
* Centre: the decoder lanes, stacked north to south between the tile buffer
  and the staging buffer, and the dispatcher.
* North centre: the header cache macros, the request unit's directory and
  the configuration.
* East: the two staging macros with their pins facing the dispatcher, then
  the fabric domain and the ``axi_`` pins.
* South: the ``scan_`` pins. ``clk`` and ``rst_n`` at the north-east corner,
  ``aclk`` and ``arst_n`` on the east edge.

No macro is rotated by 90 degrees, since their pins are on M4.

.. image:: figures/placed_r14.png
   :alt: Placed FBCD with the request queue's entries and gates highlighted in the west strip

*Placed design of the release run r14 (commit a57e9ef). The request queue's entries and
clock gates are highlighted in green, in their block east of the port
registers; the tile buffer's eight banks stand in four columns beside it.*

Clock tree
~~~~~~~~~~

``clk`` enters at the north-east corner, but most of its sinks are in the
west half. A spine of placed SLVT buffers runs from the pin to mid-height and
then west across the die, with a tap about every 40 um, the taps nearest the
pin padded to match the far ones. The spine is routed on M6 and M7 with a
double-width, double-spacing rule. Every clock gate sits at a tap, so each
sink sees exactly one gate, and the tree builder works only below the taps,
with every gated net of more than 16 registers listed. The west tap also
feeds the request queue's 288 entry gates. They are split by place into
groups of 16 under sections of 8, each group and section with a placed
buffer, so that every gate is three buffers below the tap. Each entry gate is
swapped to the stronger ``ICGx2_ASAP7_75t_SL`` in the layout and drives its
nine registers without a tree, and each group is padded as one branch. Macro clock pins are taken off before the tree
is built and hung on the register tree afterwards, so that the macros are
balanced with the flops. The budget at SS is 150 ps for the spine and 140 ps
below the taps, which leaves 60 ps of the 350 ps insertion limit for OCV and
extraction. Skew is held to 80 ps over every core register and macro clock
pin, with 55 ps as the target. ``aclk`` has a small tree local to the east
edge.

Power grid
~~~~~~~~~~

M1 and M2 carry the cell rails. M5 vertical, M6 horizontal and M7 vertical
straps form the mesh, and the macros' M4 pins are strapped from M5. The M5
pitch is a third of the tile-buffer column pitch (5.688 um), with a strap
pair down the middle of every bank's pin channel, since the rows there are
cut off by the banks' halos on both sides. The block
is fed at M7 points, the sign-off sources, on a pitch that the IR analysis
set: M7 straps 0.288 um wide every 5 um, with rows of feed points 20 um apart
(216 feeds a net), and macros shorter than two M6 pitches (the 6 um header
tag macro) get M6 straps of their own at half pitch. Run r05 reads a worst
drop of 1.17% on VDD and 1.19% on VSS.
The static drop limit of 2.5% applies to each rail at the typical corner,
with 3 mW for each 128x64 macro, 2 mW for each 64x64 and 1 mW for the 64x28.
The eight tile-buffer macros draw 24 mW in about 3,000 um2, so the grid is
densest over the west.

Compact floorplan (release 1.2)
-------------------------------

Release 1.2 is release 1.1's netlist laid out again from synthesis in an
outline derived at 65% starting utilization, for the eight copies of FBCD
in a GPU. The function, the edges, the clocks and the tests are 1.1's. Only
the outline, the macro arrangement, the halos, the request-queue block and
the placer's density change, and they live in ``flow/compact.mk`` and
``flow/floorplan_compact.tcl``, so that 1.0 and 1.1 still build as they were.

Outline
~~~~~~~

The 1.1 scan netlist (the netlist that ``make eco-synth`` writes, with every
flop counted as its scan twin) has 8,275 um2 of cells, and the macros take
3,365 um2. At 65% the core must be 17,908 um2. With 1.0's margin of eight
rows (2.16 um) on every side and the 3:2 shape, the die height comes out at
112.87 um, which is rounded to the nearest row pair (0.54 um), not up:

=======================  =====================================
Figure                   Compact (1.0 and 1.1)
=======================  =====================================
Die                      169.29 x 112.86 um, 19,106 um2
                         (191.97 x 127.98 um, 24,568 um2)
Core                     164.97 x 108.54 um, 17,906 um2
Starting utilization     65.0% (49.8%)
Band of this outline     64 to 66% for 8,095 to 8,453 um2 of
                         scan cells
Goal on the die          at most 19,600 um2, which a derived
                         outline keeps up to 8,560 um2 of cells
=======================  =====================================

Rounding to the nearest row pair moves the utilization by at most a third of a
point either way, so most of the band is left for a later netlist change.
After any change to the netlist the outline is derived again, before the
floorplan.

Width and height
~~~~~~~~~~~~~~~~

The 1.0 arrangement does not fit: its header group (tag west of the two
ways) needs 54.3 um between the tile buffer and the staging channel, where
the compact core leaves 51.6 um even with 1 um halos, and nothing would be
left for the lanes. The compact floorplan therefore puts the tag macro in
the band above the east bank column, with its pins facing east, and the two
ways back to back against the staging channel. The request-queue block is
packed at 0.75 of its area and made three times as tall as it is wide, so
that its 288 entry gates stay close to the west tap of the clock spine.

Along x, from the core's west edge (all in um):

========================================  =======  ================
Strip                                     Width    From x
========================================  =======  ================
Port registers and return sequencer       2.43     2.16
Request-queue block (0.75, 3:1)           24.73    4.59
Tile buffer, four columns of 15.012       60.05    29.32
(1.03 halo, 8.36 bank, 1.03 halo,
4.59 pin channel)
Lanes and dispatcher                      28.92    89.37
Header ways and their pin channels        31.73    118.29
(4.59 + 1.03 + 8.36 + 2.05 + 8.36 +
1.03 + 4.59)
Staging pin channel and halo              5.65     150.02
Staging macros                            8.36     155.67
Halo and fabric strip                     3.10     164.03
Total                                     164.97
========================================  =======  ================

Along y the bank columns and the staging pair are centred on the spine:

========================================  =======  ================
Band                                      Height   From y
========================================  =======  ================
South band (lanes, scan, lower halo)      19.06    2.16
Lower bank row                            33.60    21.22
Spine gap (two halos, four rows and the   3.26     54.82
M4 grid)
Upper bank row                            33.60    58.08
North band (upper halo, tag with its      19.02    91.68
halos above the east column, lanes)
Total                                     108.54
========================================  =======  ================

The ways stand 28 um tall from y = 81.65 um, beside the north band and east
of the tile buffer, so they meet no bank. The lanes fill the 28.9 um between
the tile buffer and the ways over the full height, the region under the
ways, and the ends of the bank channels north and south of the columns.

Density
~~~~~~~

The macros with their halos take 4,488 um2 (about 5,700 um2 with 1.0's
2 um halos), which leaves 13,418 um2 to the rows. The placement density is
stated as cell area over that area:

=================================  ========  =============
Stage                              Cells     Density
=================================  ========  =============
Scan netlist                       8,275     61.7%
After placement and repair         8,636     64.4%
Routed, after the ECO stage        9,032     67.3%
Ceiling                                      75%
=================================  ========  =============

We set the ceiling at 75%, so that a quarter of the rows stays free for the
router's pin access and for the buffers of a later ECO. Repair, the clock
tree and the hold buffers add about 9% to the scan netlist's area (8,275 to
9,032 um2 here), so the placer spreads the cells to 0.70 of the free area
(1.0: 0.60), and 0.70 with that growth stays under the ceiling. Halos of 1 um still hold the macros' M4 pin
escapes and the M5 straps over their supply bars.

Clock
~~~~~

The spine runs from the pin at x = 160.7 um down 54.3 um to mid-height and
then 158.5 um west, 212.8 um in all against 243 um at the full outline. At
a tap about every 40 um that gives five taps 42.6 um apart, one fewer than
in 1.0: at (160.7, 89.4), (151.1, 56.4), (108.5, 56.4), (66.0, 56.4) and
(23.4, 56.4) um. The west tap feeds the queue's 288 entry gates through 32
group buffers in four sections, as in 1.0, and the taps nearer the pin are
padded to the far ones (46 padding buffers). The budgets of 1.0 (150 ps for
the spine, 140 ps below the taps, 80 ps of skew) are kept.

Power grid
~~~~~~~~~~

The grid keeps 1.0's straps: M7 0.288 um wide every 5 um, M6 every 5.4 um,
and M5 at a third of the column pitch (5.004 um), with a strap pair down
every bank's pin channel. The feed rows are derived from the 20 um feed
pitch over the shorter straps: seven rows 17.0 um apart, 231 feeds on each
net (265 at the full outline). The macros draw the same power, and the
tile buffer is still the densest load, now in columns 12% closer, so its
current per strap rises by about that much, while the straps are 12%
shorter. The IR document gives the drop of the compact layout. The cells draw the same power in 23% less area.

Pins
~~~~

The pins keep 1.0's edges and layers: 178 signal pins of ``req_`` and
``tex_`` on the west edge and 210 of ``axi_``, ``aclk`` and ``arst_n`` on
the east, each edge 112.86 um long, on M4 at two tracks or more apart;
``scan_`` on the south and ``clk`` and ``rst_n`` at the north-east corner on
M5.

Faster grade at 1,000 MHz (release 1.3)
---------------------------------------

Release 1.3 is release 1.2's function, outline and pins closed at a
1,000 MHz core clock (1.000 ns) for a faster part, with the fabric still at
600 MHz. Its sign-off level is ``fbcd_1000``. Every target but the core
period is the specification's, and the port budgets stay in picoseconds
(470 and 530 ps on the filter side, 900 and 830 ps on AXI), because they are
the filter's and the fabric's share of the path. Both rate figures must reach
4,000 Mpixel/s. The grade's RTL is ``eco/rtl_1000.patch`` on top of release
1.1's, built in a copy. The grade is laid out in release 1.2's outline (run r24)
and signed off as release 1.3 (run r26).

Rate and bandwidth
~~~~~~~~~~~~~~~~~~

At 2:1 the lanes need 512 bytes a tile every 64 ns, 8.0 GB/s, plus one
64-byte header line in eight tiles, 8.13 GB/s against the 9.6 GB/s of the R
channel (85%). The lanes run in lockstep, so every quadrant's first words are
needed at the start of the tile's round, which is what limits release 1.2's
RTL above about 885 MHz: the fourth quadrant was fetched last, 24 beats
(40 ns) after the first.

Chunk order
~~~~~~~~~~~

A tile's quadrants are fetched interleaved, in chunks of at most four words
(``CHUNK_WORDS``). Round ``r`` takes words ``4r`` to ``4r+3`` of quadrant 0,
then of quadrants 1, 2 and 3, leaving out a quadrant with no words left. Each
chunk is one burst, split in two at a 4 KB page. For example, a tile with
lengths 5, 2, 8 and 3 is fetched as six bursts of 4, 2, 4, 3, 1 and 4 words
(quadrant 0 words 0 to 3, quadrant 1, quadrant 2 words 0 to 3, quadrant 3,
then quadrant 0 word 4 and quadrant 2 words 4 to 7). The ring is reserved in
this order, so every beat still lands at the staging write pointer.

Each chunk round is an extent of its own in the ring. It is done when every
quadrant with a chunk in that round has read it, or from release 1.7 has
stopped before it, so the first half of a 2:1 tile returns to the ring
before the lanes start the second. A round's extent is found by the tile's
key and the round number. The key is the tile's first word, with the ring's
wrap bit from release 1.7. The dispatcher reads word ``n`` of quadrant ``q``
at the quadrant's first word plus ``n`` plus the chunks of other quadrants
that lie before it, which it adds up from the four lengths when it takes the
job. It picks only a lane
whose next word has arrived.

Bursts in flight and the command crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 2:1 tile takes eight bursts, and a tile of four 17-word quadrants that
cross 4 KB pages up to 23. A command FIFO entry is freed as soon as the
fabric takes it. The fabric returns its command read pointer in Gray code
(``u_axi.cmd_rptr_gray_q``), synchronized into ``clk`` like the other two
pointers and cleared by the same handshake, so the ring alone limits the
bursts in flight: at most 128, one a reserved word. The fabric's count of
outstanding bursts is 8 bits, because a core reset's drain waits for it to
reach zero, and a count that wrapped would let the crossing restart with
bursts in flight. While the fetch unit pushes a tile's bursts, the header
cache keeps its line fetched ahead waiting, since the fetch unit takes it
within a few cycles.

Job start
~~~~~~~~~

All four lanes start their jobs within six cycles of each other, and a lane
whose top subblocks are wide needs a new word every few cycles from its
start, while it can take at most one staging read in three cycles and the
port serves the header cache too. With four words, a lane's store often
held little of its next job when the job started, since the end of the
current job filled it. The store now holds five words, so the next job's
first word, which carries its width codes, is read ahead, and the seeded
runs lose no cycle at 850 to 1,000 MHz (run r23).

Every word enters a spare register and moves into one of four slots one
cycle after extraction frees that slot, because the window stage may still
read the slot's old word in that cycle. The move is never late for the
window stage, which reads a word one cycle after it is issued, and the
parser reads the next job's codes from the spare or a slot. A drain at the
end of a job can step past the spare's word, which then simply expires. The
slots and the spare load on clocks gated by their load enables, which takes
a hold multiplexer off each of their 650 flops.

A six-word store was simulated first and gave the same rates at every seed,
and so did that store with only five words in use, whose bench logs are
identical to the five-word store's. Reads of one lane stay in issue order,
because a lane is picked again only after its last read was taken or
refused, and an assertion checks the order of the words into every lane in
every run.

Timing and area
~~~~~~~~~~~~~~~

The core period is 1,000 ps with 35 ps of setup uncertainty. The
reconstruction loop keeps one cycle, and the hit keeps its seven cycles.

The grade's synthesis at its own constraints (run r23, before scan) has
7,660.6 um2 of cells, 311 um2 more than release 1.1's RTL synthesized at the
same constraints (run r22).

=====================  ============  ===========  ==========
Unit                   1.1 RTL um2   grade um2    change
=====================  ============  ===========  ==========
Four lanes             3,843.2       3,754.8      -88.4
Dispatcher             191.4         388.0        +196.6
Fetch unit             675.5         851.2        +175.7
Rest                   2,639.5       2,666.6      +27.1
Total                  7,349.6       7,660.6      +311.0
=====================  ============  ===========  ==========

The lanes lose area, because the gated slots need no hold multiplexers,
which more than pays for the spare word. The dispatcher keeps each queued
job's gaps and tile word, and the fetch unit keeps the extents' tile, round
and count.

The outline is release 1.2's, so the grade's starting utilization is held
to a ceiling instead of the 65% at which 1.2 was sized. The placeable area
is the core less the macros with their halos, 17,906 - 4,487.5 = 13,418.5
um2, and the placed density must stay under 75%, so the cells may grow to at
most 10,064 um2 after repair, the clock tree and hold buffers. Release 1.2
grew 9.1% from its scan netlist to routing, and the grade's first trial at
1,000 MHz (run r22) 10.7%. Allowing 13%, the scan netlist may have at most
10,064 / 1.13 = 8,906 um2 of cells, which with the 3,365 um2 of macros is
68.53% of the core, and the ceiling is 68.5% (8,900 um2 of cells). The grade's scan netlist has 8,658 um2 of cells, a
starting utilization of 67.15% by the floorplan check.

Release 1.4: whole rounds, payload reads first and 24 extents
-------------------------------------------------------------

Release 1.4 is the 1,000 MHz grade of release 1.3 with changes to the
dispatcher, the staging read port and the ring's extent queue, so that it
holds four pixels a cycle at every core clock from 850 to 1,000 MHz, and
with spare cells in its layout
(see the next section). Its sign-off level is ``fbcd_1_4``, whose limits are
the grade's. The RTL is ``eco/rtl_1_4.patch`` on top of the grade's, built in
a copy of its own. The port list, the interface, the tile format and every
other rule of the grade are unchanged.

The trigger
~~~~~~~~~~~

The lanes start their rounds from one free-running count, lane ``d`` at
count ``2d``, and the count also runs while the lanes are idle. In release
1.3 a lane started the job at the head of its queue at its own round start,
whether or not the other lanes of the tile had theirs. The four jobs of a
tile reach the lanes one a cycle, lane 0's first. When lane 0's job arrived
one cycle after lane 0's round start, lane 0 ran an empty round, but the
jobs of lanes 1 to 3 arrived before their starts two, four and six cycles
later, and they started them. The tile was then split over two rounds:
quadrants 1 to 3 were decoded in one round and quadrant 0 in the next.

A split keeps itself. Lane 0 is then always one tile behind lanes 1 to 3,
and every later tile is split in the same way, because each lane takes the
next job of its own queue. A split tile holds its tile-buffer slot for two
decode rounds instead of one, so its time from allocation to valid grows by
up to a round. At 950 MHz with seed 1 of ``rate_unequal`` the first tile
split at cycle 193 and every tile after it stayed split, which took the time
from allocation to valid from 504 to between 541 and 610 cycles. With eight
slots a tile may take at most 512 cycles at four pixels a cycle, so the rate
fell to 3.64 pixels a cycle. Whether the first job misses lane 0's start by a cycle depends only on the
phase of the memory latency against the round count, which is why the
clocks that fail are scattered between 910 and 995 MHz, and why a longer
memory latency can make 850 MHz fail too (run r28). The probe's held
cycles of release 1.3 were all in lanes 1 to 3, the lanes that ran ahead.

Whole rounds
~~~~~~~~~~~~

Lanes 1 and up now start a job only in the round in which lane 0 starts
the job of the same row of lanes, or later. Lane 0 starts the job at the
head of its queue at its round start, as before. The ``k``-th job of lane
``d`` comes right after the ``k``-th job of lane 0 in tile order, and lane
``d`` starts it only once lane 0 has started its own ``k``-th job, in that
round or an earlier one. The dispatcher gives each lane a start enable
(``round_take``) beside its round start, always 1 for lane 0. Release 1.4
set the enable of lanes 1 and up from one flag, registered at lane 0's
round start when lane 0's queue held a job. From release 1.7 the dispatcher
counts, for each lane ``d`` of 1 and up, lane 0's starts ahead of lane
``d``'s (``lead_ahead_q[d]``, 2 bits, cleared by a core reset), and the
enable is 1 while that count is not 0. With four lanes both forms start the
same jobs in the same rounds, and in a round where lane 0 runs empty, every
lane runs empty.

A lane never waits for its job when lane 0 took one. Jobs are handed out in
tile order, one a cycle, to lanes 0, 1, 2 and 3 in turn, and a tile's
descriptor stays offered until its fourth job is taken. If lane 0's job was
queued by lane 0's round start, lane ``d``'s job is queued ``d`` cycles later
at most, before lane ``d`` starts ``2d`` advancing cycles after lane 0. A
lane always has room for it, since its queue holds at most the jobs that
lane 0's held before, and lane 0 had room for its own. So with four lanes a
tile's jobs start in one round, and the queues stay in step from a core
reset on.

This removes the trigger rather than its effect: lanes 1 to 3 can no longer
run ahead of lane 0, so no tile is split and a tile holds its slot for one
decode round. The cut-off for a tile's jobs is still lane 0's round start,
as in release 1.3, so no tile starts later than before. A tile that release
1.3 would have split now starts quadrants 1 to 3 one round later, together
with quadrant 0, and is valid at the same cycle.

With three or five lanes a tile's jobs do not fill whole rows of lanes, so
a tile's last jobs can sit on lanes 1 and up with no job of that tile on
lane 0. From release 1.7 they start once lane 0's job of their row has
started, and lane 0 starts every job that it holds, so no lane waits for a
job that is not yet handed out and every tile completes without a later
tile behind it. The release 1.7 section gives an example.

A fabric reset does not take jobs back. A tile's error flag is fixed when
its header is read, before its descriptor is offered, and an error tile gets
no jobs at all. The jobs of a tile whose fetch is lost later stay queued and
run a round each, reading their words as errors, and the tile completes with
its error flag. Only a core reset removes queued jobs, together with the
start counts. A configuration packet waits for an empty queue and no fill in
flight, so no job waits for a round across it, and the quantizer mode that
a lane reads at its round start is always the one of its tile.

Payload reads first
~~~~~~~~~~~~~~~~~~~

Whole rounds leave one rarer loss at a job start. A lane gets at most one
staging read in three cycles, and in release 1.3 the header cache and the
dispatcher shared the read port with alternating priority. When a header
line fill met the start of a job whose top subblocks are wide, a refused
payload read cost that lane two cycles, and the lane held for one cycle at
its third pixel (``rate_unequal``, seed 6 at 910 MHz, cycle 33,859: one held
cycle, 36,865 cycles for the 576 tiles of the window instead of 36,864).

Payload reads now win the port, and the header cache reads in the cycles
without one, until it has waited 16 cycles (``hword_wait_q``). It then takes
the port for its next word. The dispatcher asks only for words that have
arrived and only for lanes with room, so in steady state about half the
port's cycles are free and a header word waits a cycle or two. The limit
matters after the texel port has held the lanes back while the ring filled:
the lanes then read in nearly every cycle until the backlog is gone, a few
hundred cycles at 850 MHz, and without the limit a header line fetched on
demand would wait that long. With it a line of four words waits at most
about 68 cycles. A payload read refused by a header read after such a wait
is handled as in the grade: the lane is picked again, and its words stay in
order.

Extent queue of 24 entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole rounds and payload reads first hold every test at every clock below
1,000 MHz. At 1,000 MHz ``rate_unequal`` still lost one to five cycles in
some seeds (7 of seeds 1 to 64), always at a lane 3 job start, when
quadrant 3's first word reached the staging ring only six or seven cycles
before lane 3 started the job. A word needs about eight cycles from the
synchronized write pointer through the dispatcher's read and the lane's
parser to a job start.

The lead of a tile is set by its reservation in the ring. The fetch unit
reserves a tile, one extent for each chunk round, only when both the ring
words and the extent queue have room for the whole tile. The extent queue
had 16 entries. A ``rate_unequal`` tile has 32 words in four quadrants of 1
to 17 words, so its longest quadrant often takes four or five chunk rounds,
and four such tiles with a header line or two need more than 16 extents.
The next tile then waited for an older tile's last round to be released,
although the ring had room for its words. In seed 25 at 1,000 MHz the fetch
unit waited from cycle 10,829 to 10,866 with 89 of 128 words in use and a
32-word tile to place. That tile was reserved 145 cycles before lane 3
started it, against 181 on average, while the fetch of quadrant 3's first
word takes 136 cycles on average and up to 153 at 85% of the read channel
and 100 ns of memory latency. The margin at the job start is what was left,
six cycles.

The extent queue now has 24 entries, so it never limits the reservation
before the lane queues do. A lane accepts a job only while fewer than two of
its jobs wait to start, and the fetch unit reserves the next tile only after
the dispatcher has taken the last one's descriptor. So at most four tiles
hold extents at once: the tile that the lanes decode, two that wait in the
lane queues and one that is reserved and offered. A quadrant of at most 17
words has at most five chunk rounds, and the header cache has at most four
lines in the ring. Four tiles of five rounds and four lines take 24
extents. Done extents leave the queue one a cycle, so a tile can still wait
a few cycles for the last rounds of the tile that the lanes just finished.
An error tile reserves nothing, and a quadrant longer than 17 words makes
its tile an error before any reservation. With three lanes the lane queues
hold at most three tiles, so 24 is enough there too. With five lanes they
can hold parts of five tiles, which need 29 extents, and a queue of 24 then
makes a tile wait but never stops the ring, because the lanes keep reading
and releasing older extents.

With the queue sized this way a tile is reserved as soon as the lane queues
and the ring words allow, about three tiles (182 cycles) ahead of lane 3's
start. This removes the wait itself, not its effect at one clock. It does
not lengthen that lead, which the two-job lane queues and the 128 ring words
still bound. A memory latency of 120 ns at 1,000 MHz adds 20 cycles to the
fetch, close to the 182, and four 32-word tiles with header lines in the
ring can still wait for ring words. Run r33 gives the highest latency that
holds the rate. A longer latency needs a deeper ring and lane queues, not
more extents.

It changes no rule of the ring. Extents are still reserved in order,
released in order, and found by the tile's key and the round. From release
1.7 the key is the tile's first word with the ring's wrap bit, 8 bits, so no
two live tile extents share a key (the release 1.7 section gives the
reason). Releases 1.4 to 1.6 keyed on the first word alone. The head and
tail pointers are 5 bits and wrap from 23 to 0, and the count is 6 bits.
Like the rest of the ring's registers they are crossing registers, which a
core reset leaves alone and the fabric handshake clears. Until the first
handshake they can hold any code, up to 31, and an assertion holds them
under 24 and the count at most 24 from then on. A fabric reset does not
clear a live extent. The ring drains in ``LOST`` as the lanes read the lost
words as errors, so every chunk report reaches its own extent before the
handshake clears the queue, and no report can meet a new tile at the same
words. A core reset alone clears the queue only through the handshake, and
nothing is reserved before it.

A faster read path for one lane was tried first. With consecutive staging
reads for one lane, the same seeds fell short by the same cycles, because
the first word of the job had not arrived earlier. The dispatcher is
therefore unchanged by this step.

The queue grows by eight entries of 24 bits (start word 8, tile word 7,
round 4, lanes left 3, and the done and line flags), 192 flops, with eight
more key comparators and a 24-way selection of the next extent's start
word. Synthesis puts it at 132 um2 before scan (7,767.4 against 7,635.3
um2). The scan netlist has 8,779.9 um2 of cells, a starting utilization of
67.8%, 120 um2 under the 8,900 um2 that the 68.5% ceiling allows. The placed
density, spare cells included, is held to 75% at global placement (run
r34). The wrapped pointer adds a 5-bit compare in front of the
release pointer's selection, which is off the decoder loop and the hit path.

Area and timing
~~~~~~~~~~~~~~~

Whole rounds add one flop and a gate for each lane's start enable in the
dispatcher and lanes, and payload reads first a 5-bit wait counter in the
read port, less the port's priority flop, about 4 um2 in all. The start
enables come from flops, so they add no logic level to the round start
path. With those two changes release 1.4's synthesis at the grade's
constraints had 7,635.3 um2 of cells against the grade's 7,660.6 um2 (run
r29). The eight more extents bring it to 7,767.4 um2, of which the fetch
unit has 982.3 um2 (run r33), and the starting utilization stays under the
grade's 68.5% ceiling. The spare cells of the next section are placed after global
placement and count in the placed density, not in the starting utilization.

Spare cells (release 1.4)
-------------------------

Release 1.4 carries spare cells, so that a fix found after the layout is
frozen can be made in the metal and via layers alone. The spares are
ordinary cells of the kit, placed in groups over the standard-cell area and
powered like their neighbours, with their inputs tied and their outputs
open. The flow adds them during placement (``flow/spares.tcl``) only for a
release that sets ``SPARE_SCRIPT``, so releases 1.0 to 1.3 are placed
exactly as before. The group, the reach and the units below are the
settings ``SPARE_GROUP``, ``SPARE_DISTANCE``, ``SPARE_UNITS`` and
``SPARE_UNIT_AREA``.

Group
~~~~~

Every group holds the same cells:

=====================  =====  ===========  ====================================
Cell                   Count  um2 each     Use
=====================  =====  ===========  ====================================
NAND2x1_ASAP7_75t_L    2      0.087        AND and OR terms with an inverter
NOR2x1_ASAP7_75t_L     2      0.087
AO21x1_ASAP7_75t_L     1      0.087        set-or-hold term of a flop
AO22x1_ASAP7_75t_L     2      0.131        2:1 mux, with an inverter on the
                                           select
XOR2x1_ASAP7_75t_L     1      0.175        polarity or compare bit
INVx1_ASAP7_75t_L      3      0.044
BUFx2_ASAP7_75t_L      1      0.073        driver for a long route
SDFHx1_ASAP7_75t_R     1      0.365        register
TIEHIx1_ASAP7_75t_L    1      0.044        constant one for a fix
TIELOx1_ASAP7_75t_L    1      0.044        ties every input of the group
Total                  15     1.531
=====================  =====  ===========  ====================================

The kit has no 2:1 multiplexer cell, so a mux is an AO22 with an inverter
on its select. The gates are LVT, because a fix usually joins a path that
has to stay within the period at SS, and the flop is the RVT scan flop
that the scan swap uses for most of the design's registers. No spare is SLVT.

We sized the group from three fixes of the kind that tends to come late:

* A changed reset value of a four-bit field. Each bit's reset term is
  inverted, or its AND becomes an OR: one gate a bit.
* A gated enable. The old enable is ANDed with a new condition (a NAND2 and
  an inverter), and the condition may need a register.
* A one-bit status. A sticky flop is set by an event and cleared on read
  (an AO21 and a NOR2 in front of it), and a 2:1 mux puts it on the read
  data (an AO22 and an inverter).

Together they take about a dozen gates and two flops. A group holds the
gates, and the second flop comes from a neighbouring group, since every
point of the core reaches about three groups (see below).

Reach
~~~~~

A spare joins the logic by two new routes, one from the logic to its input
and one from its output back. We allow the two together 5% of the period at
SS, 50 ps, and derive from that how far a group may lie from the logic that
it serves. The routes run on M2 to M4, whose mean values in the flow's wire
model are 34.3 ohm/um and 0.176 fF/um. An x1 driver of the kit's SS tables
(AO21x1 or NAND2x1, about 5.2 ps/fF) loads the wire's capacitance, and the
wire's resistance charges half of its own capacitance and the 1 fF input at
its end:

=============  ============  ============
Route length   One route     Both routes
=============  ============  ============
20 um          20.2 ps       40 ps
25 um          25.6 ps       51 ps
30 um          31.2 ps       62 ps
=============  ============  ============

The reach is therefore 25 um, measured along x plus y, which is the
shortest route. Every standard-cell point of the core (a point in a row and
outside every macro with its halo) must have a whole group, every one of
its cells, within 25 um. A spare BUFx2 (2.6 ps/fF) ahead of a long return
route halves that route's share.

Number and place
~~~~~~~~~~~~~~~~

Groups go where the logic is, found from the cells after global placement.
Each unit below gets one group for every 300 um2 of its cells, at least
one. Its cells are split by place into that many parts of equal count, each
cut across the longer side of its box, and a part's group goes to the cell
nearest the part's mean. The figures are from a placement of release 1.3's
netlist with spares:

=================================  ===========  ======
Unit                               Cells (um2)  Groups
=================================  ===========  ======
Lanes (``gen_lane*``)              4,259        14
Dispatcher (``u_dispatch``)        432          1
Fetch unit (``u_fetch``)           948          3
Request unit (``u_req``)           1,927        6
Header cache (``u_hdr``)           696          2
Tile-buffer crossbar (``u_tbuf``)  160          1
Total                                           27
=================================  ===========  ======

The cell areas are those of the scan netlist as placed. Further groups then
cover the rest of the core, sampled every 1 um. While some point lies more
than 22 um from every group, the farthest one is taken, and a group goes to
the point within 22 um of it, on a 2 um grid, that reaches the most points
not yet covered. The 3 um kept from the reach are for legalization, which
spread a group's cells over at most 2.5 um. A group's point must have rows
2 um away on all four sides.

The placement above took 24 further groups, 51 in all, on release 1.4's
first netlist. Its netlist with 24 extents spreads over a little more of
the rows and takes 52 (run r34). The macros cut the
rows into channels and strips that a group at the logic's centre does not
reach: the bank pin channels, the staging channel, the 3.1 um fabric strip
east of the staging macros and the request-queue block between the port
strip and the tile buffer. Most further groups stand there, and coverage
alone would take about 42 groups. A standard-cell point then has 3.0
groups within reach on average and at least one, and 92% of points have two
or more, so a fix of two to three dozen gates and up to three flops finds
its cells within 25 um.

Creation
~~~~~~~~

The spares are added after global placement and before electrical repair,
so that detailed placement legalizes them together with every other cell.
A group's cells start side by side in three rows around its point, with
placement status PLACED. The detailed placer keeps a cell out of a region
unless the cell belongs to the region's group, so a group whose point lies
in the request-queue block joins the block's group. Cells are named
``spare_g<N>_<kind>_<index>`` (for example ``spare_g14_ao22_1``), where the
kind is the cell name up to its drive strength, and the flow prints one line
a group with its point and the unit that it serves.

Every input of a group is tied to the group's TIELOx1, on the net
``spare_g<N>_tie_low``, and every output is open. The TIEHIx1 drives
nothing until a fix needs a constant one. The gates, the tie cells and the
tie nets are ``set_dont_touch``, so that repair neither resizes, removes
nor buffers them, and a fix clears that on the cells that it takes.

Spare flop
~~~~~~~~~~

The flop's D, SI and SE are tied low, so it stays in functional mode and
loads 0. Its clock pin is on ``clk`` like any register, and the clock-tree
stage hangs it on the ungated net of its nearest tap. We chose this over a
clock pin tied low for two reasons. A flop with a constant clock is an
unclocked register, which the timer's setup check lists as such and which
sign-off would have to accept. A fix that takes the
flop also changes only its data and output wiring, and its clock arrival is
already within the tree's skew. The flop is not ``set_dont_touch``, because
the tree builder stops at a register that it may not touch.

The flop's clock pin counts in insertion delay and skew like every other
sink. Its D is constant and its QN drives nothing, so the timer finds no
setup or hold check at it until a fix connects it, and the fix is then
timed with the rest of the design. The 52 flops add 0.4% to the design's
13,894 registers. Although a scan flop, it stays off the
chains with SE low, and the floorplan check leaves spare flops out of its
chain count. A fix that puts one on a chain restitches that chain in metal.

Area and density
~~~~~~~~~~~~~~~~

Release 1.3's netlist, placed with and without spares in the same flow:

====================================  ================  ================
Figure                                Without spares    With spares
====================================  ================  ================
Spare groups and cells                \-                51 and 765
Spare area                            \-                78.1 um2
Placed density (cells over rows)      67.7%             68.3%
Worst ``clk`` slack at placement      -62.4 ps          -62.3 ps
Decoder loop slack at placement       14.9 ps           14.6 ps
====================================  ================  ================

The spares add 0.6 points to the placed density. Release 1.3 routed at
72.5% of the rows (run r24), so with the same growth through the tree and
repair the spares would bring it to about 73.1%, under the 75% ceiling. The
starting utilization (67.15% against the 68.5% ceiling) is read from the
scan netlist at the floorplan, before the spares exist, and does not
change. The utilization and SLVT checks read every instance, spares
included. The spares add 765 instances and no SLVT cell, so release 1.3's
SLVT share of 8.08% of 61,013 instances would fall to about 7.98%.

Checks
~~~~~~

With spares, the floorplan check (``make check-floorplan``) also holds the
placed design to this section:

======================  ====================================================
Check                   Rule
======================  ====================================================
spare distance setting  The reach is at most 25 um.
spare names             Every ``spare_*`` cell is placed and named
                        ``spare_g<N>_<kind>_<index>``.
spare count             Groups are numbered from 0 without a gap, each unit
                        gets at least its share by cell area from the scan
                        DEF, and there are 15 cells in each group.
spare group set         Every group holds exactly the cells of the table
                        above.
spare connections       Inputs are on a tie cell of the same group, clock
                        pins on ``clk``, and outputs are open.
spare spread            Every standard-cell point, on a 1 um grid, lies
                        within 25 um along x plus y of every cell of some
                        group.
every flop on a chain   Spare flops are left out.
======================  ====================================================

Release 1.5: the fence
----------------------

Release 1.5 adds configuration register 15, FENCE. A packet to FENCE is a
barrier exactly as every configuration packet is, but it writes no register
and leaves the tile directory and the header cache as they are. The shader
core sends one before it stops ``clk`` or changes its frequency, and the
first cycle after the fence's transfer in which ``req_ready`` is 1 again is
the point at which the block is idle (the interface's section on the fence
gives the exact rule). Before 1.5 the only drain was a packet that also
emptied both caches, so every tile and header line was fetched again after
each idle period.

Release 1.5 is made in the metal and via layers alone, from the spare cells
of release 1.4's routed database. Its sign-off level is ``fbcd_1_5``, with
release 1.4's limits. The RTL change is ``eco/rtl_1_5.patch`` on top of 1.4's
patch chain, built in a copy of its own (``make release-1.5-sources`` at
release 1.6's commit b5d22fd), and the layout is the ECO stage below on the
database that ``make signoff-1.4`` signs off. Ports, pins, outline, placement, the clock tree and every other
rule of release 1.4 are unchanged.

What the barrier drives
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4 one condition in ``u_req``, ``config_go``, applies a packet.
It is true when a packet is in the port register, the request queue and the
texel output are empty, no slot is filling and no header line fetched ahead
is pending. Every use of it, of the cache invalidation and of the register
write:

========================  ===============================  ================
Signal and unit           Use                              With a fence
========================  ===============================  ================
``config_go``, ``u_req``  ``in_go``: reloads the port      kept
                          register and the skid, so the
                          packet leaves and ``req_ready``
                          rises on the next edge
``config_go``, ``u_req``  Clears ``present`` of all eight  not for a fence
                          slots (the tile directory)
``cfg_write``, ``u_cfg``  Writes the register that         kept; register
                          ``cfg_reg`` names, 0 to 4        15 matches no
                                                           register
``cache_invalidate``,     Clears ``valid0`` and            not for a fence
``u_hdr``                 ``valid1``, the 128 header
                          valid bits
``cache_invalidate``,     Clears ``checked_valid``, the    not for a fence
``u_hdr``                 lookahead's record of the last
                          line checked for a fetch ahead
``cache_invalidate``,     Assertion                        kept, holds for
``u_hdr``                 ``invalidate_when_idle``         the fence too
``line_pending``,         Holds ``config_go`` while a      kept
``u_hdr``                 header line fetched ahead is
                          requested and not yet filled
========================  ===============================  ================

The fetch unit and the dispatcher use none of these signals. They read the
register values (the bases, the pitch, QUANT_MODE in the lanes and AXI_ATTR
in every command), which a fence does not change. The request queue's
lookahead takes part only through ``queue_empty``, which ``config_go``
waits for. So the fence changes two uses: the directory's clear and the
header cache's clear, both behind ``!fence`` where ``fence`` is the register
field of the port register equal to 15. A request for a tile that the
directory holds, taken after a fence, finds the tile present, counts on its
slot and is read from the tile buffer, so it is a hit under the hit-latency
rule with no AXI read.

We considered holding the fence, unlike other packets, until the fabric
domain has finished the bursts of a core reset, so that the drain point
would also cover them. That needs the crossing's state in ``u_req`` and a
term in the port register's load, which is the request port's critical
path, and it buys nothing for a clock stop, since the fabric finishes those
bursts on ``aclk`` and drops their data. The interface states the case
instead.

The edit at gate level
~~~~~~~~~~~~~~~~~~~~~~

Synthesis merged the invalidation with the core reset. In 1.4's routed
netlist one AO21 (``remap4621``) forms ``config_go`` or ``rst`` on net
``_3388_``, and one INVx4 (``_4540_``) turns it into ``_3659_``, the
active-low hold term of all 137 flops that the invalidation clears: the 128
header valid bits, ``checked_valid`` and the eight ``present`` bits. No
other load hangs on ``_3659_``, so the edit goes between the two cells:

``_4540_/A = _3388_ and keep_n``, with ``keep_n = not (fence and not rst)``

``_3388_`` already holds ``rst``, so during a core reset the term stays 1
whatever the port register holds. ``rst`` must still gate ``keep_n``,
because the port register's data has no reset and its field can read 15
while the core is in reset. The decode uses nets that run on M1 to M4 next
to the port register: the QN outputs of ``u_req.in_data[40]`` to ``[42]``
(nets ``_0562_`` to ``_0564_``), the inverter of bit 43's QN
(``u_req._04366_``, the true bit) and an inverted copy of the core reset
(``_3024_``, from ``_3922_``). Bit 43's own QN net and the reset net at the
AO21 (``net2260``) reach M5 to M7, and rerouting them would change those
layers, so they are not used.

=====================  =====================================  ===========
Spare                  Function                               Group
=====================  =====================================  ===========
NOR2                   bits 40 and 41 both 1                  44, beside
                                                              the port
                                                              register
INV                    QN of bit 43 again
NOR2                   bits 42 and 43 both 1
NAND2                  not ``fence``
INV                    ``fence``
NAND2                  ``keep_n``, from ``fence`` and the
                       inverted reset
BUFx2                  drives ``keep_n`` to the AO21
AO21                   ``_3388_ and keep_n`` (B stays on the  16, beside
                       tie net), which takes ``_4540_/A``     ``remap4621``
                       off ``_3388_``
=====================  =====================================  ===========

The port register sits at the west edge (x about 20 to 31 um) and the
invalidation root in the north centre beside the header cache (x about
94 um), so no group reaches both. Each part therefore takes the group that
has its cells free and lies nearest to the nets that it joins, measured as
the sum, over those nets, of the distance along x plus y from the group's
centre to the net's nearest pin. For the decode that is group 44 at
(21.8, 97.7) um with 52.6 um, just ahead of group 24 at (37.7, 95.6) um
with 53.0 um, and for the AO21 group 16 at (95.8, 90.7) um with 7.0 um. The
ECO stage makes the same query and stops if the edit list names another
group. Each group keeps its other cells free for a later fix: group 44 an
INV, the XOR2, both AO22, the AO21, the flop and the TIEHI, group 16 all
but its AO21.

The new wire ``keep_n`` is about 80 um long, more than three times the
25 um reach of the spare plan, so it gets the spare BUFx2. The reach
budgets 50 ps for a fix on a path that is near the period. Here the
decode's inputs come straight from flops, and the AO21's ``_3388_`` input
had 276.7 ps of setup slack at SS in release 1.4 (from ``u_req.filling[0]``
to ``u_hdr.valid1[8]``), so neither the long wire nor the added gate comes
near the period. The run record gives the routes and the slack after the
edit.

What the fence does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``config_go`` waits for the texel output, the queue, the fills and the
line fetched ahead, but not for the fetch unit. A tile is complete once its
four lanes have decoded their pixels, while words that its codes did not
need can still be on their way (up to release 1.6 a lane's unpacker also
drained them from the ring after the decode). When a quadrant is longer
than its codes need, or a lane finds an error early, bursts of the tile can
therefore still be outstanding, or still wait to be issued, when a packet is
applied. For the fence this means that its drain point does not always mean
an idle AXI port, which the interface states as an exception. For AXI_ATTR
it means that bursts of an earlier tile can leave with the new attributes,
which release 1.4 has too and which the assertion
``attr_held_while_issuing`` in ``u_fetch`` catches.

The fix is one more term in ``config_go``: the fetch unit's ``ring_empty``
(no extent in the ring and none being reserved), which holds only once every
word of every burst pushed has arrived and every word that a decode needs
has been read. In 1.4's netlist ``config_go`` is not one net, but one of its
factors, ``net4386`` (from ``_4267_``, an AND5 of the slots' filling bits
and the output count), feeds only the idle term ``_3387_`` (the port
register's load and two of ``u_cfg``'s write decodes) and the invalidation's
AO21, so one AND there would reach every use. What makes it a larger edit is
``ring_empty`` itself. It has no net of its own, so it needs a zero test of
the 6-bit extent count and the reserve state in the fetch unit, and the
extent count is cleared by the crossing's handshake, not by the core reset,
so the term also needs the crossing's state, or a packet right after a reset
would read an unknown count. That is a second edit of about a dozen gates
and a spec change for packets during a fabric reset, which is not part of
release 1.5. Release 1.6 makes that change (next section).

The ECO stage
~~~~~~~~~~~~~

``flow/spare_eco.tcl`` reads release 1.4's final routed database and the edit
list ``eco/fence_edit.txt``. For each spare of the list it checks that the
spare is free (every input on its group's tie net, no output net) and in the
nearest group with those cells free, clears its ``dont_touch``, moves its
inputs off the tie net onto the nets of the edit, and connects its output.
It then moves the loads that the list names. Nothing is added, removed,
moved or resized. The touched nets (the edit's nets, the nets that gain or
lose a pin, and the two tie nets) lose their wires and are routed again by
incremental global routing and detailed routing. Every other wire stays as
it is. The stage then extracts the result, reports the changed paths at SS
and FF before and after, and writes the DEF and GDS that sign-off reads.

We asked for the touched nets on M2 to M4, to keep them off the grid's M5
to M7 straps and the clock spine, but the router allows it only in part.
With the signal layers set to M2 to M4, and then with M5 to M7 also
blocked in the global router, the rerouted nets still took segments on M5
and M6, and a detailed router limited to M2 to M4 took up wires above M4
all over the design (68,798 violations). The stage therefore asks
for M2 to M4 and blocks M5 to M7 in the global router, and runs the
detailed router over the flow's range, which leaves a few segments of the
long nets on M5 and M6. M7 and V6 keep every shape, and the sign-off's
frozen check holds them.

Release 1.6: packets wait for the ring
--------------------------------------

Release 1.6 makes every configuration packet, registers 0 to 15, wait for
the fetch unit as well. In release 1.5 a tile is complete once its four
lanes have decoded it, while words that its codes did not need are still
being fetched (see what the fence does not cover, above). A packet could
therefore be applied with reads of that tile outstanding or still waiting
in the fetch unit, so a fence's drain point did not mean an idle AXI port,
and an AXI_ATTR packet could give those reads the new attributes against
the read-attributes rule. Releases 1.4 and 1.5 both have the second fault.

Release 1.6 is made in the metal and via layers alone, from the spare cells
that release 1.5 left. Its sign-off level is ``fbcd_1_6``, with release
1.5's limits. The RTL change is ``eco/rtl_1_6.patch`` on top of 1.5's patch
chain, built in a copy of its own (``make release-1.6-sources`` at release
1.6's commit b5d22fd), and the layout is the ECO stage of release 1.5 on the
database that ``make signoff-1.5`` signs off at that commit. Ports, pins, outline, placement, the clock tree
and every other rule of release 1.5 are unchanged.

The term
~~~~~~~~

``config_go`` gains one factor, ``fetch_idle`` from ``u_fetch``:

``fetch_idle = (cross_q == RUN || cross_q == LOST) && ext_count_q == 0 && !reserving``

An extent leaves the queue only once it is done and its last word has
arrived, or the fabric is lost and the write pointer frozen. It is done
once every quadrant with a chunk in it has read that chunk or, from release
1.7, stopped before it. So an empty queue with no reservation in progress
means that every word of every burst pushed has arrived and every word that
a decode needs has been read. In release 1.6 the arrival follows from the
reads, since every word is read and a word is read only after it has
arrived. From release 1.7 a job that stops early frees its later rounds
before their words arrive, so the fetch unit checks the arrival itself (see
the release 1.7 section). Every burst belongs to an extent from the cycle
that reserves it. A tile that is still waiting for ring space has not
reserved anything, but its slot is filling, which ``config_go`` already
waits for. A header line takes its extent in the cycle that it is taken,
and a line fetched ahead is then pending, which ``config_go`` also waits
for. So at the drain point no read is outstanding and none is still to be
issued.

The reservation term is implied by the slot term, since a tile reserves
only while its slot is filling. We keep it because the fetch unit's own
assertion ``idle_with_no_burst_left`` states what ``fetch_idle`` promises
(no reservation and no burst left to push), independent of ``u_req``. A
fault that drops the term lets no packet go early, for the same reason,
and only that assertion finds it, in a run where a tile reserves into an
empty ring (a miss on a tile whose header lines are cached).

The crossing term matters after a reset. The extent count, like the ring
pointers, is cleared by the crossing's handshake and not by the core reset,
so between a core reset and the handshake it holds whatever it held, and
after power-up it is unknown. ``cross_q`` is reset by the core reset to
CLEAR_WAIT, so ``fetch_idle`` reads 0 from the first edge of a core reset
until the handshake has cleared the count and the crossing is back in RUN,
and no unknown count reaches ``config_go``.

================================  =========================================
Crossing state                    A packet
================================  =========================================
RUN                               waits until the ring is empty
LOST (fabric reset seen, ring     waits until the lanes have read the ring
not yet drained)                  out, the rest of it as lost words
CLEAR_WAIT, RELEASE (after a      waits for the handshake and for RUN
core reset or a fabric reset)
================================  =========================================

After a core reset the handshake waits for the fabric domain to finish
every burst that it issued before the reset, so a packet taken after a core
reset is applied only once those reads are finished. The fence's second
exception of release 1.5 therefore goes away in 1.6.

During a fabric reset the crossing stays in LOST until the fabric's reset
ends, and it reaches CLEAR_WAIT only with the ring empty. The lanes read
every word that they need and that did not arrive as a lost word once the
write pointer has been frozen, eight cycles into LOST, so the ring drains
without the fabric, and a packet then goes while the fabric is still in
reset. The AXI port is in reset and has nothing outstanding. A packet can
still wait for the end of a fabric reset in three cases:

* a tile that had not yet reserved its ring space when the fabric reset
  came keeps its slot filling until fetching resumes, as in release 1.5;
* a header line fetched ahead that was still waiting to be taken cannot be
  taken outside RUN, and ``line_pending`` holds the packet until it has
  been fetched and filled (the review's probe of a fence taken 4 cycles
  into a 400 ns fabric reset applied it 200 cycles after ``arst_n`` rose);
* a packet in CLEAR_WAIT waits for the handshake, which cannot start while
  the fabric is in reset.

It cannot wait for ever, because each of these ends once the fabric is out
of reset: the handshake takes at most 40 ``clk`` cycles once both
resets have ended and the fabric has finished the bursts of the last core
reset (2 and 8 ``aclk`` cycles of synchronizer and settling each way, and
the same in ``clk``), and the tile and the line are then fetched as usual.

No deadlock
~~~~~~~~~~~

A waiting packet holds the port register, so no request is taken after it,
and the ring must empty on its own. It does in every state in which a
packet can arrive, because every extent in the ring is done and its words
arrive without a further request:

* A tile that has reserved its extents has been described to the
  dispatcher or will be, its bursts are pushed as command FIFO entries free
  up, and the fabric issues every entry. From release 1.7 its jobs start
  with no later tile behind them, at three to five lanes too. Its lanes
  read the words that the dispatcher sends, and each job's last word also
  marks the rounds of its surplus done (release 1.7). Up to release 1.6
  the lanes read the surplus as well.
* A tile in error still has its extents done. A lane that finds an error
  drains the words that the dispatcher sends for the job (the whole length
  when the first word has the error), and a tile with a header error
  reserves no extent.
* A header line fetched ahead is read by the header cache when it fills,
  as in release 1.5, whose ``config_go`` already waits for it.
* A full lane queue drains as the lanes decode. Decoded tiles are written
  to the tile buffer, which does not wait for the texel port.
* A slave that holds ``axi_arready`` or ``axi_rvalid`` low for a long time
  makes the wait longer by as much, and no longer.
* A fabric reset and a core reset are covered by the table above.

Cost
~~~~

The wait that release 1.6 adds is the time between a tile's completion and
the last read of its last word, and from release 1.7 the arrival of its
last word if that comes later. The figures below were measured by
simulator probes on the RTL in the review of run r40, at 1.0 ns with one
tile ahead of the packet (at 1.176 ns the error tile adds only 1 to 2
cycles):

==================================  ===========  ===========  ============
Tile ahead of the packet            100 ns       120 ns       slave pauses
                                    latency      latency      40 cycles
==================================  ===========  ===========  ============
Quadrants longer than their codes   33 cycles    33 cycles    1,013 cycles
need (17 words each)
Error in every quadrant's first     13 cycles    13 cycles    1,013 cycles
word
==================================  ===========  ===========  ============

The figures are release 1.6's. There a surplus tile costs most, because its
lanes' five-word stores stay full while they decode the 64 pixels, so most
of the surplus is still in the ring when the tile completes and is then read
through the one staging port. From release 1.7 the surplus is not read, and
the packet waits only for its last words to arrive. A lane that finds an
error early still runs its whole 64-pixel round before the tile completes,
and drains its words during that round. Every burst address has been
accepted well before the first beat returns, so the figures are the same at
100 ns and at 120 ns. A slave that pauses after each address instead adds
the pause for each burst of the tile still to be issued when it completes,
about 16 bursts of a 68-word tile.

After a core reset a packet now also waits for the handshake, which
follows the fabric's last beat of the bursts issued before the reset. The
review measured 18 cycles after an idle core reset, 34 cycles after
power-up with a packet as the first request, and 225 cycles after a core
reset with 100 words outstanding at 120 ns. The wait is at most the memory
latency, 213 ns for the beats still to come (at most 128 words) and 40
``clk`` cycles.

A packet is applied only when nothing else is in flight, so this wait
cannot lower the sustained rates, which are measured with no packet in
their window.

The edit at gate level
~~~~~~~~~~~~~~~~~~~~~~

Every wire that the ECO stage routes again is taken up and laid anew, so a
net that already runs on M7 changes that layer when it gains or loses a
pin. The edit therefore joins only nets that run on M1 to M4 in release
1.5's routed database. That rules out the two insertion points that the
fence section suggests: ``net4386`` climbs to M7 on its way from
``rebuffer4386`` in the west to its loads beside the fetch unit, and so does
the extent count's zero test ``u_fetch._03660_`` (run r40 tried both and
changed M7 and V6). The edit instead builds the zero test again from the
count flops' QN outputs and ANDs ``fetch_idle`` into the header cache's
idle term, which ``config_go`` and the invalidation both take:

============================  ============================================
Net                           Function
============================  ============================================
``_1881_`` to ``_1886_``      QN of ``ext_count_q[0]`` to ``[5]``
``_3424_``                    ``reserving``, an AND3 of the job state bits
``_1888_``                    QN of ``cross_q[1]``
``_3133_``, ``u_hdr._0831_``  the two terms of the header cache's idle
                              state, ORed in ``_4270_`` (the port
                              register's load term of ``config_go``) and
                              in ``remap4620`` (the invalidation's)
============================  ============================================

The synthesized encoding of the crossing is CLEAR_WAIT 00, RELEASE 01, RUN
10 and LOST 11, so ``cross_q[1]`` alone is the crossing term. Both
``_4270_`` and ``remap4620`` compute ``(_3133_ or u_hdr._0831_)`` and a
term that the other factors of ``config_go`` share, so an AO22 that forms
``(_3133_ and fetch_idle) or (u_hdr._0831_ and fetch_idle)`` and drives
both OR inputs of both cells gates every use of ``config_go``, the register
write, the port register's reload and the invalidation, and nothing else.

=====================  ============================================  =====
Spare                  Function                                      Group
=====================  ============================================  =====
AO22                   count bits 0 and 1 zero (B inputs tied)       16
AO22                   count bits 2 and 3 zero
NAND2                  not (bits 0 to 3 zero)
NAND2                  not (bits 4 and 5 zero)
NOR2                   ``eco_ring_empty``, the count zero
NOR2                   ``eco_crossing_free``, not reserving and
                       ``cross_q[1]``
AO21                   ``eco_fetch_idle`` (B tied)                   25
AO22                   ``eco_header_idle``, which takes
                       ``_4270_/A1``, ``_4270_/A2``,
                       ``remap4620/A1`` and ``remap4620/A2``
=====================  ============================================  =====

The ECO stage's query puts the first part in group 16 at (95.8, 90.7) um,
79.5 um from its nine nets summed, ahead of groups 26 (136.5 um) and 14
(140.9 um), and the second in group 25 at (88.7, 97.7) um, 13.4 um from its
nets, ahead of groups 31 and 30 (68 um). Group 16 then keeps its XOR2, three
INV, BUFx2, flop and TIEHI free, and group 25 everything but its AO21 and
one AO22. No route is longer than 20 um, so no buffer is needed, and no
spare flop is used, so no stale registered term can arise and the scan
chains are unchanged. Run r40 gives the routes and the slack before and
after.

Release 1.7: a new layout with three mends
------------------------------------------

Release 1.7 is a new layout of the 1,000 MHz grade. It keeps release 1.4's
outline, floorplan, pins, spare cells and limits, and takes release 1.6's
RTL (the FENCE register, and packets that wait for the fetch unit's ring)
with three mends in the fetch unit, the dispatcher and the lanes. Because
the layout is new, the mends are not limited to spare cells. Its sign-off
level is ``fbcd_1_7``, with release 1.6's limits. The RTL change is
``eco/rtl_1_7.patch`` on release 1.4's sources, built in a copy of its own
(``make release-1.7-sources``). It carries the changes of releases 1.5 and
1.6 with its own, so the build reads none of their ECO patches. The ports,
the interface and the tile format are unchanged.

Extent keys with the wrap bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile's extents are found by the tile's key and the chunk round. The key
is the allocation pointer at the tile's first word with its wrap bit, 8 bits
(``reserve_tile_q`` in the fetch unit). It goes to the dispatcher as
``tile_key[7:0]``, is carried in each feeder entry and comes back with every
chunk-done strobe as ``pchunk_tile[7:0]``. Releases 1.4 to 1.6 used the
7-bit ring word alone.

The testbench's ``ring_keys`` shows why the wrap bit is needed. Tiles X, Y
and Z of 60, 68 and 35 words are reserved back to back. If X starts at
pointer 16, Y starts at 76 and fills the ring with X, and Z can reserve
only once X's rounds 0 to 2 (48 words) have been released. Z then starts at
pointer 144, ring word 16 again, while X's rounds 3 and 4 are still live.
With 7-bit keys X and Z both had key 16, so X's strobes for round 3 also
counted down Z's round 3. With the wrap bit their keys are 16 and 144.

Two live tiles cannot share the 8-bit key. They would have to start 256
words apart, and a tile that starts 256 words after another needs the ring
released past every word of the older one. Header-line extents keep their
7-bit start word as key. Two live lines cannot share it, because a line is
reserved only while at most 124 words are in use, so every live line starts
less than 128 words before the new one.

Lane start rule
~~~~~~~~~~~~~~~

Job ``j`` goes to lane ``j mod N``. Up to release 1.6, lanes 1 and up
started a job only in a round in which lane 0 started one. With four lanes
every tile puts one job on each lane, and that always holds. With three or
five lanes a tile's last jobs can sit on lanes 1 and up with no lane 0 job
beside them. With three lanes, for example, tile 0 puts jobs 0 to 3 on
lanes 0, 1, 2 and 0, and tile 1 puts jobs 4 to 7 on lanes 1, 2, 0 and 1.
If tile 1 is requested only after tile 0 has returned, lanes 0, 1 and 2
start jobs 6, 4 and 5 in one round, and job 7 then waited on lane 1 for a
round in which lane 0 started a job, which only a later tile could give. So
tile 1 never returned without a tile behind it, and a configuration packet
behind it waited for ever. Tiles complete in order, so
later tiles that get no jobs (error tiles) queued behind it as well and
could take every slot.

Now lane ``d`` (``d`` >= 1) starts its ``k``-th job only once lane 0 has
started its own ``k``-th job, in that round or an earlier one. The
dispatcher keeps, for each lane ``d`` >= 1, a 2-bit count
``lead_ahead_q[d]`` of lane 0's starts ahead of lane ``d``'s, and
``round_take[d]`` is 1 while that count is not 0. It takes every lane's
``job_queued`` (``lane_queued[N-1:0]``) in place of lane 0's alone, to see
which lanes start. In the example, lane 0 has started jobs 0, 3 and 6 and
lane 1 jobs 1 and 4, so lane 1's count is 1 and it starts job 7 in the next
round.

The count never passes 2. Lane 0's ``k``-th start means that lane ``d``'s
``(k-1)``-th job was handed out before it, so at a count of 2 lane ``d``
holds that job and starts it at its own round start, ``2d`` cycles later,
before lane 0 can start again (assertion ``lead_ahead_bound``). In the
example lane 1's count reaches 2 when lane 0 starts job 6, and falls back
to 1 when lane 1 starts job 4 two cycles later. Lane 0 always starts the
job that it holds, so no lane waits for a job that is not yet handed out,
and every tile returns with no later request behind it at three, four and
five lanes.

At four lanes a tile's jobs are handed out within three cycles of lane 0's,
so lanes 1 to 3 start in exactly the rounds in which lane 0 starts, as
before. The four-lane rates are unchanged: the rate runs give identical
figures and tile spacings on releases 1.6 and 1.7. The reason for whole
rounds still holds there, since a lane that ran ahead of lane 0 would split
every later tile over two rounds.

Surplus words left in the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A payload may be longer than its codes need. Up to release 1.6 the feeder
read every word of a quadrant's length into the lane, which dropped the
surplus in its ``DRAIN`` state. While the lane decoded, its five-word store
filled with surplus words and the next job's words queued behind them, so
2:1 tiles whose codes need 2 to 7 of their 8 words took about 72 cycles a
tile.

The dispatcher now takes the 16 width codes from a job's first word as it
returns from staging. It adds them from the read data into four 6-bit block
sums in a register, and in the next cycle cuts the job at the words that the
codes need, ``ceil((64 + 16 * sum of codes) / 128)``, at least 2 and at most
the quadrant's length. The minimum is 2 because the feeder has read the
job's second word before the count is known. The count is applied in the
cycle in which the second word's read lands. Jobs of length 1 or 2, and jobs
whose first word carries an error bit, keep their length. For example, an
8-word quadrant whose codes add up to 20 needs 64 + 320 = 384 bits, three
words, so the feeder stops after word 2. With every code 0 it needs one word
and stops after word 1.

The lane's parser works out the same count from the same word and moves its
parse position to the next job one cycle after the load. The next load
cannot come earlier, since a job is taken first. The lane drains only to
that count.

The feeder's last word of a cut job sends one chunk-done strobe whose mask
(``pchunk_rounds``, one bit a chunk round, in place of the 4-bit round
number) covers its round and every later round of the quadrant, so the
rounds of the surplus are released without being read. In the example,
word 2 lies in round 0, and its strobe covers rounds 0 and 1.

A cut job frees later rounds before their words arrive. An extent therefore
leaves the ring only when it is done and its last word has arrived (the
synchronized write pointer has passed its end), or when the fabric is lost
and the pointer frozen. The release pointer never passes unwritten words,
and the ring, and with it ``fetch_idle``, which configuration packets wait
for, reads empty only once every burst has landed. The fabric still reads
every word of each payload. Only the staging reads into the lanes stop.

Every 2:1 tile now decodes in 64 cycles, whatever share of a quadrant's
length its codes use. The grade bench's ``rate_surplus`` holds four pixels
a cycle at 850, 900, 970 and 1,000 MHz.

Assertions
~~~~~~~~~~

The change adds three assertions, checked in every bench run:

=================================  ==============  ===============================
Assertion                          Unit            Holds
=================================  ==============  ===============================
``chunk_done_once_per_round``      ``u_fetch``     A chunk-done strobe counts
                                                   down exactly one live tile
                                                   extent for each round in its
                                                   mask
``lead_ahead_bound``               ``u_dispatch``  ``lead_ahead_q[d]`` is at
                                                   most 2
``words_kept_on_head``             ``u_dispatch``  A job's word count reaches
                                                   its feeder while the job is
                                                   at the head, has sent a word
                                                   and does not leave in that
                                                   cycle
=================================  ==============  ===============================

Area and timing
~~~~~~~~~~~~~~~

Synthesis gives 7,857 um2 of standard cells against release 1.6's 7,766
um2, and 50,281 cells against 49,992, macros left out. Of the 91 um2, the
dispatcher takes 55 (the feeders' cuts, the code sums and the start
counts), the fetch unit 9 (the wider keys and the arrival check) and each
lane 6 (the parser's count). The floorplan of release 1.4 takes it at a
starting utilization of 68.4%, against the grade's ceiling of 68.5%, so
little room is left for a later change in this outline. The code sums run from the staging
read data into a register, and the total and the cut are formed from that
register in the next cycle, off the decoder loop and the hit path.
