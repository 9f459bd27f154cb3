FBCD testbench
==============

The testbench ``fbcd_tb`` drives FBCD as the texture filter and the L2 fabric
would, and checks every returned quad against the reference model. It
instantiates the design once, as ``dut``, with an AXI memory model on the
fabric side and a monitor of the AXI rules beside it. Everything it knows of
the design comes from the FBCD interface document: it looks only at the ports,
never inside ``dut``. From release 1.7 the bench has one parameter of its own,
``NUM_DECODERS`` (4 unless the build sets another), which it passes to the
design, so that the same bench can be built at three and five lanes. A run is
chosen by plusargs (``+test=NAME``, ``+seed=N``), and sign-off runs each entry
of the design description once, in Verilator, from the project root, with
``+period_ns`` added last.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/fbcd_tb.sv``
     - Top: clocks, resets, the request driver and texel sink, the scoreboard,
       the port checks and every test
   * - ``tb/fbcd_tb_pkg.sv``
     - Memory behind the AXI port, the configuration as FBCD holds it, the tile
       builder, expected quads, random streams and the burst log, in one class
       with a single handle ``env``
   * - ``tb/fbcd_axi_memory.sv``
     - AXI4 read slave over that memory
   * - ``tb/fbcd_axi_monitor.sv``
     - Checks of the AXI read port
   * - ``tb/fbcd_ref_pkg.sv``
     - Reference decoder (the reference model document describes it)
   * - ``tb/files.f``
     - Every file of the bench and the design, in compile order, for the
       simulator

Verilator never inlines a class method, and that is the reason the shared
state and every function with a loop sit in the class. Inlined at each call
site with their loops unrolled, they made the bench tens of MB of C++ that
took eight minutes to compile. Loops of constant count also carry
``unroll_disable``. The bench now builds in about 25 seconds.

Clocks and resets
-----------------

``clk`` runs at ``+period_ns`` (1.176 ns by default) and ``aclk`` at 1.666 ns,
starting 0.377 ns later. Every ``clk`` edge is placed in whole picoseconds from
time 0, so an odd period such as 1.111 ns alternates half periods of 555 and
556 ps and keeps its length. At 1.176 ns the two periods are exactly 12 to 17,
so the relative phase repeats every 17 ``clk`` cycles, and with this offset no
``aclk`` edge comes closer than 15 ps to a ``clk`` edge. A reset edge that
would fall within 3 ps of an edge of either clock is moved 7 ps later, so that
no reset races a flop in the simulator.

Every run starts with both resets low from time 0 for exactly 40 ns, the
minimum of the interface document (section Resets), and a texture request is
already offered when they rise. Each later reset is 40 ns long unless a test
says otherwise.

Other core periods
~~~~~~~~~~~~~~~~~~

At another period the edges of the two clocks drift through each other. At
1.0 ns an ``aclk`` edge falls exactly on a ``clk`` edge about every 420 ns.
Processes that wake in the same time step run in an order that the language
leaves open, and Verilator and the simulator each choose their own, so a
result could then depend on the simulator. The bench therefore moves an
``aclk`` edge that would come within 15 ps of a ``clk`` edge to 15 ps from it,
on the side where it was. The two clocks never share a time step, and at
1.176 ns no edge moves. An ``aclk`` period then differs from 1.666 ns by at
most 30 ps, and the design must accept any phase between the clocks anyway.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - Stimulus
     - Applied at
     - Seen at
     - Why it holds at any period
   * - Requests and ``tex_ready``
     - ``clk`` rise, nonblocking
     - ``clk`` flops of the design
     - One clock. The flops sample before the assignment lands.
   * - Read data and ``axi_arready`` of the memory model
     - ``aclk`` rise, nonblocking
     - ``aclk`` flops of the design
     - The same, on ``aclk``
   * - ``rst_n`` and ``arst_n``
     - At least 3 ps from every edge of both clocks, moved ``aclk`` edges
       included
     - Both domains and the bench
     - Never on a clock edge
   * - Error windows, slow range, ``axi_arready`` waits and hold, EXOKAY
       share, watched range
     - Tasks, on the ``clk`` fall
     - Memory model, on the ``aclk`` rise
     - Seen from the next ``aclk`` rise, because the clocks never share a
       time step
   * - AXI_ATTR in force (release 1.1)
     - Scoreboard, on the ``clk`` rise
     - Monitor, on the ``aclk`` rise
     - The same, so a request counts from the next ``aclk`` rise, as the
       rule in "Read attributes" reads
   * - Burst log, beat counts and watched beats
     - Memory model, on the ``aclk`` rise
     - Tasks, on the ``clk`` fall
     - Seen on the next ``clk`` fall
   * - Reset sweeps
     - A count of ``aclk`` or ``clk`` rises from the ``clk`` fall that sees the
       first beat, then 200 or 100 ps
     - Both domains
     - No ``aclk`` rise shares the time step of that fall, so the count starts
       at the same edge in both simulators, and the reset goes through the
       3 ps rule
   * - Random traffic and the requests of the ``resets`` runs
     - Tasks, on the ``clk`` fall
     - Scoreboard, on the ``clk`` rise
     - One clock, opposite edges

None of this changes a run at 1.176 ns. The logs of all twelve runs of both
releases are the same as those of the bench that wrote 850 MHz into its
formula, in the simulator and in Verilator, and so are the times of every
request and reset that ``+verbose`` prints (Verilator). Both releases were
also run at 1.0 and 0.7 ns in both simulators, and at 1.111, 1.053, 0.952 and
0.909 ns in Verilator. Every run other than ``workload`` and ``wholetile``
passes at every one of these periods. At 1.0 ns the RTL decodes 3,943.4
Mpixel/s in ``workload`` and 3,957.5 in ``wholetile`` (64.9 and 64.7 cycles a
tile), below the 4,000 of four pixels a cycle, so both fail there. The loss
is the design's, not the bench's: the fourth quadrant of a tile arrives about
160 ns after the tile is given its staging space, and from about 905 MHz that
is more core cycles than the staging ring lets the fetch run ahead of lane 3
(run r22, the grade study). At 1.111 ns (900 MHz) both give 3,600.0 and pass,
and so does every other run of both releases, in both simulators. In a copy of
the bench with an edge monitor added, all twelve runs of release 1.0 at nine
periods from 0.7 to 1.25 ns kept every ``aclk`` edge at least 15 ps from a
``clk`` edge and every reset edge at least 3 ps from both, and every ``clk``
edge stood at its whole picosecond.

Memory model
------------

The memory is sparse, 16-byte words keyed by address, and unwritten words read
as 0. Tests lay out tiles in it for a configuration and then send the matching
configuration packets. Every run builds all of its tiles before its first
packet, because the header cache may already hold the line after any line
looked up, and a header written later could be read stale (interface
document, The tile directory and the header cache). The only later writes are
case files, which are loaded after both resets.

A burst is answered 100 ns after its address handshake, and its beats follow
without gaps. Later bursts wait for earlier ones, in order. ``axi_arready`` is
1 unless a test draws a random wait of up to 60 ``aclk`` cycles after each
address, or holds it low for a fixed number of cycles after each address so
that read addresses queue inside the block. A test can open an error window, a
range of addresses whose beats carry SLVERR or DECERR, and the traffic runs
also mark 10% of the good beats EXOKAY. The slave is reset by ``arst_n``: it
drops every burst and stops its beats at once.

A test can also name a slow range. A burst whose address falls in it is
answered later by a given time (1 or 2 us in the tests), and every burst
behind it waits, because one ID returns in order. The burst log keeps, for
each burst, its address, its length, its read attributes, the time of its
address handshake and the time of its last beat. The tests read from it
whether a header line was still in flight when a lookup or a configuration
packet arrived.

Scoreboard
----------

Returns are in request order, so the scoreboard keeps one queue. The expected
quad is computed when a request is taken, from the memory and the
configuration that FBCD holds at that moment. That configuration changes when
a packet is taken, since the barrier holds back every later request, and it
returns to the reset values with a core reset. The reference package decodes
each tile once per configuration, and an open error window turns a tile into
an error tile when it covers a beat of the tile's header line or a beat that
its decode reads.

After a fabric reset the scoreboard accepts either the right quad or an error
for every request that was waiting when ``arst_n`` fell, and for every request
taken on the next three ``clk`` edges, because the fetch of that tile may have
been in flight or may have started within those edges. The same holds for a
later request for one of those tiles, or for a tile of the same header line,
while any of them still waits. Every other request must return exactly its
quad.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Check
     - Interface document section
   * - One quad per texture request, in order, equal to the model, and
       ``tex_data`` at 0 with ``tex_error``
     - Texel port, Tile format
   * - ``tex_valid`` and the quad held while ``tex_ready`` is 0
     - Texel port
   * - A hit on the tile of the last returned quad, taken with nothing waiting
       and ``tex_ready`` at 1, has ``tex_valid`` by the seventh edge
     - Return rules (hit latency)
   * - Every taken request returns within 20,000 ``clk`` cycles, in every
       run. The runs whose slave holds ``axi_arready`` longer than the
       rule's 20 cycles are held to the bound too, which their traffic
       meets
     - Return rules (progress)
   * - The workload decodes at least four pixels a core cycle (3,400
       Mpixel/s at 850 MHz), and whole-tile reads return as many over a
       steady window
     - Specification, Sizes and rates
   * - With ``tex_ready`` at 0 and the tile valid, exactly 294 requests are
       taken before ``req_ready`` stays 0, also over seven tiles once they
       are valid, and again after a core reset. Over eight tiles that all
       have requests waiting, the take stops one request after the one that
       takes the last slot.
     - The tile directory and the header cache
   * - A configuration packet behind 292 texture requests is taken without a
       return, and waits for all 292
     - Configuration registers
   * - A lookup into a header line being fetched ahead waits for it, so the
       line is fetched once. An error in that line makes the waiting tile an
       error tile, and the next lookup fetches the line again.
     - The tile directory and the header cache, Ordering where requests meet
   * - Whole-tile reads fetch each header line once, in tile order, and never
       while another header line is in flight
     - The tile directory and the header cache
   * - A configuration packet sent while a line fetched ahead is in flight
       lets no request through before the line's last beat, and later tiles
       use the new header base
     - Configuration registers, Ordering where requests meet
   * - A header that the replacement rule keeps is not fetched again, and one
       that it evicts is, in each of the 64 sets and for each way
     - The tile directory and the header cache
   * - A header line that arrives with an error evicts no header, whether it
       was fetched on a miss or ahead
     - The tile directory and the header cache
   * - No request is taken after a configuration packet until every texture
       request before it has returned
     - Configuration registers
   * - ``req_ready`` and ``tex_valid`` are 0 from the fourth ``clk`` edge after
       the fall of ``rst_n`` to the third after its release, and no request
       taken before the reset returns
     - Resets
   * - Bursts are INCR of 16 bytes a beat, at most 16 beats, aligned, never
       across 4 KB, with ID 0 and ARLOCK 0. ARCACHE, ARPROT and ARQOS are 0
       in release 1.0 and those of AXI_ATTR from release 1.1.
     - AXI read port, Read attributes
   * - ``axi_arvalid`` and the address held until ``axi_arready``
     - AXI read port
   * - ``axi_arvalid`` and ``axi_rready`` are 0 from the fourth ``aclk`` edge
       after the fall of ``arst_n`` to the third after its release, and
       ``axi_rready`` is 1 outside fabric reset
     - AXI read port, Resets
   * - No unknown value on ``req_ready``, ``tex_valid``, a valid quad or
       ``axi_arvalid`` outside reset
     - Four-state simulation

A failed check prints ``BENCH FAIL`` with the request, tile and time, and ends
the run. Two watchdogs end a run that stops moving: a request offered for
30,000 ``clk`` cycles and never taken, and a limit on the simulated time of
each test.

Runs
----

The cycle counts are those of the release 1.0 RTL and bench (288-entry queue,
header line fetched ahead) at the default period, up to the end of each run.
Together the twelve runs take about 905,000 cycles. With the sign-off build
they take 19 seconds in Verilator one after the other on the project machine,
and the slowest run (``core_reset``) takes 3.7 seconds. All twelve pass.

The RTL before the request queue change (32 entries, no fetch ahead) gives
803.8 Mpixel/s in ``wholetile``, which fails its bar. ``directed``,
``core_reset`` and ``fabric_reset`` fail at their first full queue, with 38
requests taken, and ``errors`` fails because the next header line is not
fetched ahead. ``workload`` (3,400.0 Mpixel/s), ``traffic``,
``backpressure``, ``cases`` and ``resets +seed=4``, which then ran from a
zero start, pass on it.

.. list-table::
   :header-rows: 1
   :widths: 26 50 14 10

   * - Plusargs
     - Contents
     - Covers
     - Cycles
   * - ``+test=workload``
     - 768 tiles at 2:1, four quads each, one in each quadrant, ``tex_ready``
       always 1. Prints the decode figure and fails below four pixels a
       cycle.
       Its activity gives the power.
     - Goal, O3
     - 50,000
   * - ``+test=wholetile``
     - 128 sequential tiles at 2:1, all 64 quads of each, tile after tile,
       ``tex_ready`` always 1. Prints the whole-tile figure and fails below
       four pixels a cycle or when its window is not steady. From release
       1.6 the header port test (``header_port``) follows.
     - S2, R1
     - 9,000
   * - ``+test=traffic +seed=1``
     - 2,400 random requests over 80 tiles of every kind: hits, misses and
       hits behind misses, 80% texel ready, short arready waits, EXOKAY
       beats, configuration packets in traffic (bases, quant mode, register
       numbers above 3, which from release 1.1 include AXI_ATTR), a move to
       a configuration whose addresses wrap at 2^40, and hit probes. From
       release 1.6 a fence follows a group of requests with a chance of 3%.
     - Return rules, barrier
     - 60,000
   * - ``+test=backpressure +seed=2``
     - The same with 40% texel ready, stalls of up to 400 cycles and arready
       waits of up to 60 cycles.
     - Return rules, barrier
     - 75,000
   * - ``+test=cases +cases=...``
     - Every case file, each after both resets, against its expected file.
     - All cases
     - 13,000
   * - ``+test=directed``
     - O1, O2, O4, O5, surplus quadrants, fetch counts, the invalidation
       by every configuration packet, header replacement in every set,
       quadrants that end in width 0, full queues on one tile, over seven
       and over eight tiles and ahead of a packet, a lookup into a line
       fetched ahead, and a packet while such a line is in flight. From
       release 1.1 also AXI_ATTR written in traffic, from release 1.5 the
       fence cases, from release 1.6 ``fence_drain`` and
       ``surplus_attributes`` at the end, and from release 1.7 ``ring_keys``
       and ``ring_alias`` after them.
     - O1 to O5, S1, R1, F1, F2, header cache
     - 77,000
   * - ``+test=errors``
     - SLVERR and DECERR on header lines and payload beats, error beats in a
       surplus, bad lengths and width codes, widths 0 and 8, quadrants across
       4 KB, an error in a line fetched ahead, a tile error with a full
       queue, and a header line with an error that must evict nothing.
       From release 1.6 ``error_next_job`` follows.
     - L3, L5, R1
     - 21,000
   * - ``+test=core_reset``
     - Core reset swept over 96 ``clk`` and 48 ``aclk`` cycles from the first
       beat of a fill, then a core reset with a full queue. From release
       1.1 AXI_ATTR over the resets, and from release 1.6 a last core reset
       while a surplus tile still has reads to come.
     - L1, F1
     - 198,000
   * - ``+test=fabric_reset``
     - Fabric reset swept over 80 ``aclk`` and 48 ``clk`` cycles from the
       first beat of a fill, then a fabric reset with a full queue. From
       release 1.1 AXI_ATTR over the resets, and from release 1.6 a last
       fabric reset while an early error tile still has reads to come.
     - L1, L2, F1
     - 204,000
   * - ``+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+2``
     - Both resets at 40 ns, alone, together and overlapping, in random
       traffic, from a random start.
     - L1
     - 65,000
   * - ``+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+12``
     - The same with other timing and another start.
     - L1
     - 68,000
   * - ``+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+420``
     - The same with other timing and another start.
     - L1
     - 65,000

The ``cases`` run names its cases in the plusarg, at present
``+cases=badlen,boundary,modes,ratio2,surplus,ways,widths``, because a bench
cannot list a folder. A new case file needs its name added there.

Sign-off allows at most twelve bench runs, so the tests added in releases 1.6
and 1.7 run at the end of runs of the list. Each of them can also be run
alone. ``lane_tail`` runs only at three and five lanes, in ``make lanes``
(section Release 1.7):

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Plusargs
     - Contents
     - Runs inside
   * - ``+test=fence_drain``
     - Fences behind surplus and early error tiles
     - ``directed``
   * - ``+test=surplus_attributes``
     - AXI_ATTR behind a surplus tile
     - ``directed``
   * - ``+test=header_port``
     - Header reads against dense jobs, at 110 ns of memory latency unless
       ``+latency_ns`` gives another
     - ``wholetile``
   * - ``+test=error_next_job``
     - SLVERR on the first word of a lane's next job
     - ``errors``
   * - ``+test=ring_alias``
     - Extent keys that repeat. Releases 1.4 to 1.6 fail it.
     - ``directed``
   * - ``+test=ring_keys``
     - Extent keys that repeat, with every width code needed (release 1.7)
     - ``directed``
   * - ``+test=lane_tail``
     - Tiles that no later tile follows, at three to five lanes (release
       1.7)
     - None. ``make lanes`` runs it at three and five lanes.

Throughput figures
------------------

The workload prints ``FIGURE decode_mpixel_per_s``, which the specification's
goal of 3,400 Mpixel/s with four decoders reads. Every tile of the workload is
a miss, so a tile's first quad leaves the texel port as soon as the tile has
been decoded, and the spacing of first quads is the decode rate. The window
runs from the clock edge that takes the first quad of tile 128 to the one that
takes the first quad of tile 704. The first 128 tiles fill the pipeline and
the last 64 drain it. The decoded pixels are the 576 tiles in between times
256, so the figure is 576 x 256 x f / (cycles in the window), where f is the
simulated core clock in MHz. At exactly 64 cycles a tile and 850 MHz that is
3,400.

The bench takes f as 1000 / ``+period_ns`` rounded to a whole MHz. The period
is given to the picosecond, so 1.176 ns is 850.34 MHz and stands for the
specification's 850 MHz, and the figures at 1.176 ns are the same as when 850
was written into the formula. Every whole-MHz clock up to 1,022 MHz comes back
exactly from its period in picoseconds (1.111 ns gives 900), and faster ones
up to 1.7 GHz within 1 MHz.

The workload fails with ``BENCH FAIL`` and the figure when it is below four
pixels a cycle at that clock, 3,400 Mpixel/s at 850 MHz. The message names the
clock, for example ``decode rate 3943.4 Mpixel/s is below the 4,000 Mpixel/s
of four pixels a cycle at the 1,000 MHz core clock``. Four decoders at one
pixel a cycle cannot do better, and the current RTL reaches exactly 3,400.0 at
850 MHz, so a single cycle lost in the window fails the run. A dispatch that
leaves a decoder idle shows up only here, because the quads are still right.

The whole-tile run prints ``FIGURE wholetile_mpixel_per_s`` the same way, from
the first quads of tiles 32 to 112 of 128, and fails below four pixels a
cycle. Here the texel port needs 64 cycles a tile by itself, so 3,400.0 at 850
MHz is again the most the design can reach. The tiles are consecutive from
tile 4096, so the window spans ten header lines. Two checks keep the figure
honest:

* The two halves of the window (tiles 32 to 72 and 72 to 112) must take
  the same number of cycles within 2%. A window that still holds the start
  of the run, or that reaches into its end, fails this.
* At least eight header line fetches must be issued inside the window, so
  that it contains the line crossings that the fetch ahead has to hide.

The run also checks that every header line of its tiles is fetched exactly
once, that the lines are read in tile order, and that no header line's
address is issued before the last beat of the one before it, since at most
one header line may be in flight.

Header cache replacement
------------------------

The directed run checks the replacement rule in all 64 header sets, seen only
at the AXI port: a header line is fetched again if and only if the rule has
evicted it. After each step the bench counts the four-beat bursts at the line
addresses of three groups of tiles. A line that the step must fetch has to be
fetched exactly once, and any other line of the groups never.

Every lookup in line ``L`` may fetch line ``L+1`` ahead, and that fill would
evict a way of its own eight sets (lines ``L`` and ``L+8`` share sets). So a
group is a chain of seven consecutive lines, one tile in each of 56 sets, and
the line that follows the chain lies in the one block of eight sets that the
pass leaves out. A line fetched ahead is then either a line of the chain that
the step looks up anyway, a line that is held whole, or a line of the free
block, whose fetches are not counted. The groups of a pass start 64 tiles
apart from tile 1024 (free block 7) and from tile 1056 (free block 3). A pass
goes as follows:

#. A packet to register 9 empties the cache.
#. One tile of each line of the first group, then of the second, fills way 0
   and then way 1 of every set. Each of these lines is fetched once.
#. All 56 tiles of the first group are requested, which hits way 0 in every
   set. Nothing is fetched.
#. One tile of each line of the third group must evict, in every set, the
   way that was not used last (way 1, the second group). Each third-group
   line is fetched once.
#. The 56 kept tiles are requested and nothing is fetched. One tile of each
   evicted line is requested, and each of those lines is fetched once. That
   refill evicts the third group and makes the second group the more recently
   used one.
#. Step 4 and step 5 run again. The third group now has to evict way 0 (the
   first group), and the second group is kept.

Over the two passes every set evicts way 0 and way 1 at least once. Every
request of a step is for a tile that is not in the tile directory. Each step
allocates at least eight slots with nothing waiting, which reuses all eight,
so every request misses the directory and looks its header up in the cache. A
step of one tile per line adds a second tile of one line for that reason.

A header line that arrives with an error enters nothing into the cache, so it
must not evict anything either. The errors run fills both ways of eight sets
with lines 220 and 228, line 220 being the less recently used one. Then line
236 of the same sets arrives with SLVERR, once on a miss and once fetched
ahead of a lookup in line 235, and after each a tile of line 220 must hit. As a
control, the same sequence without line 236 keeps line 220, and with line 236
free of errors evicts it. The RTL before the header cache read each line's
error bits ahead of its fill evicted line 220 in both cases with the error,
and this check failed there; it passes on the current RTL.

Quadrants that end in width 0
-----------------------------

The directed run ends with four tiles whose quadrants all end in subblocks of
width 0, the last subblock in two of them and the last two in the others. The
widths of the other subblocks sum to 4 modulo 8, so each quadrant's stream
ends exactly on a 16-byte word and the header gives that exact length. Each
such tile comes last in a burst of five tiles, with all of its 64 quads
requested and nothing behind them. The last decode jobs of the burst are then
these quadrants, in each of which the last word is used up before the pixels
of width 0. A decoder that waits for one more word never gets it, and the
progress rule fails the run.

Full request queue
------------------

The interface document gives the queue as 288 entries and the take count
with ``tex_ready`` at 0 as 294 (the queue, four quads in the texel output,
the port register and the skid register). The bench keeps these as named
constants at the top of ``fbcd_tb.sv``, together with the four quads of the
texel output. In each case below the bench holds ``tex_ready`` at 0, offers
one request more than it expects to be taken, and counts the takes once
neither a take nor an AXI beat has come for 200 cycles (800 where tiles still
have to be fetched). The port can take nothing for more than 800 cycles while
eight tiles fill, so the beats are watched as well.
The request left over stays offered until ``tex_ready`` rises. Then every
request must return its quad, and a hit into the empty queue must have its
quad by the seventh edge. The probe fails the run if the last quad cannot
serve as a hit.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Case
     - What is sent and checked
     - Run
   * - One tile
     - 295 hits on a valid tile. Exactly 294 are taken.
     - ``directed``
   * - Seven tiles
     - Seven tiles that miss, in runs of 1 to 12 quads, 295 requests in
       all. One slot stays free, so exactly 294 are taken once the tiles
       have been decoded.
     - ``directed``
   * - Eight tiles
     - Eight tiles that miss, in runs of 1 to 12 quads in random order, then
       more runs and a ninth tile. Once the eighth tile has its slot, every
       slot has a request waiting, so exactly one request more is taken and
       waits in the port register. The ninth tile waits for a slot.
     - ``directed``
   * - Configuration packet
     - 292 hits, a packet to QUANT_MODE, then more requests. The packet is
       taken with 292 requests ahead of it and nothing behind it, and the
       tile is fetched again and decoded in the new mode.
     - ``directed``
   * - Tile error
     - A good tile and a tile with an SLVERR beat, in random runs. At least
       288 are taken. Every request for the bad tile returns ``tex_error``,
       and the tile is fetched again once the error window closes.
     - ``errors``
   * - Core reset
     - 294 hits on a valid tile with a slow fill among them (2 us), then a
       core reset. The request left over, for tile 0, is taken after the
       release under the reset configuration. The queue then takes exactly
       294 hits on tile 0 again.
     - ``core_reset``
   * - Fabric reset
     - The same queue, then a fabric reset. Texels are taken again from the
       fall, a fresh tile is offered on the first edge after the release,
       and the valid tile is not fetched again.
     - ``fabric_reset``

Header lines fetched ahead
--------------------------

Three cases watch the header line fetched ahead. Each starts with a packet
to register 9, which empties the header cache, and requests one tile of line
``L``. If line ``L+1`` is not read on AXI within 2,000 cycles, the bench
requests a second tile of line ``L``, and fails if ``L+1`` is still not
fetched. As soon as the address of line ``L+1`` is seen, the bench sends
the requests of the case. They are taken within a few cycles, while the
line is still on its way (the case fails otherwise).

* In ``directed``, tiles of line ``L+1`` must wait for it and decode
  correctly, and the line must be fetched exactly once.
* In ``errors``, the beats of line ``L+1`` carry SLVERR or DECERR. The tiles
  that wait on it must return ``tex_error``. After the window closes, two
  tiles of the line must fetch it exactly once more and decode correctly.
* In ``directed``, the memory holds line ``L+1`` back for 1 us more, and a
  packet moves HEADER_BASE to a table with the same tiles but every step
  code inverted. No request behind the packet may be taken before the last
  beat of line ``L+1``. The tiles behind it must decode with the new
  headers, so a stale line entered after the packet would fail the data
  check, and the line must be fetched again from the new base.

Read attributes (release 1.1)
-----------------------------

From release 1.1 ``axi_arcache``, ``axi_arprot`` and ``axi_arqos`` carry
AXI_ATTR, and the monitor checks them on every read address handshake of
every run. ARID, ARSIZE, ARBURST and ARLOCK keep their constants.

The bench cannot tell which request caused a read, and it does not need to.
A packet lets no later request in before every earlier request has returned
and every fill and line fetched ahead has ended, so the reads still to come
always belong to requests of one AXI_ATTR value. The bench keeps AXI_ATTR as
taken from the request port, which goes back to 0x02F on a core reset and is
left alone by a fabric reset, and copies it into the value in force whenever
it takes a texture request. The rule is then: a read address must carry the
value in force on the ``aclk`` edge where its ``axi_arvalid`` is first seen
at 1, which is the value of the last texture request taken before that edge.

The value is taken when ``axi_arvalid`` rises rather than at the handshake
because of the core reset. An address that is waiting on ``axi_arready``
when ``rst_n`` falls belongs to a lost request, but the fabric domain has to
hold it until it is taken, and with a slow ``axi_arready`` that can come
after the first request of the new configuration. Reads issued between the
fall of ``rst_n`` and the first request taken after the release also still
carry the old value. A packet never meets this case, since no address of an
earlier request is left by the time a later request is taken.

Every case below also checks from the burst log that it produced the reads
it is meant to, for example reads at the old value issued after the packet
was taken. Over the directed run every bit of each field must be seen at 0
and at 1. Bits 11 to 39 of every AXI_ATTR packet carry random values, which
must be ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Case
     - What is sent and checked
     - Run
   * - Requests in flight
     - Four fresh tiles and then AXI_ATTR 0x000 (device non-bufferable,
       secure, unprivileged), with reads at the old value issued after the
       packet was taken. Then 0x3c5 and 0x7ff back to back, of which 0x3c5
       must never reach AXI, and a packet to QUANT_MODE that keeps 0x7ff.
     - ``directed``
   * - Full queue
     - 292 requests with two fresh tiles among them, then AXI_ATTR 0x555. The
       packet is taken with 292 requests ahead of it and nothing behind it,
       and the tiles behind it are fetched under 0x555.
     - ``directed``
   * - Slow ``axi_arready``
     - The memory holds ``axi_arready`` low for 100 ``aclk`` cycles after
       every address. Six fresh tiles, AXI_ATTR 0x2aa and three more tiles,
       then the same with a random value. After each packet was taken, reads
       at the old value must still be issued, and some address must have
       waited at least 50 cycles.
     - ``directed``
   * - Across 4 KB
     - AXI_ATTR 0x1c3, then the tiles of 17-unit quadrants across a 4 KB
       boundary. Bursts with 0x1c3 must end and start at a boundary.
     - ``directed``
   * - Line fetched ahead
     - AXI_ATTR 0x4b6, and the header line fetched ahead must carry it.
     - ``directed``
   * - Core reset
     - AXI_ATTR 0x555, six fresh tiles behind the slow ``axi_arready``, and
       a core reset with requests waiting once three reads have been issued.
       After the release at least six reads must carry 0x02F, and at most
       one read, the address that waited at the reset, another value. The
       sweep writes one of six values after every second reset, so half of
       its resets start from a value other than 0x02F.
     - ``core_reset``
   * - Fabric reset
     - The same with 0x2aa and a fabric reset. Every read after the release
       carries 0x2aa. The sweep writes a new value every eighth step.
     - ``fabric_reset``

In ``traffic`` and ``backpressure`` the packets to register numbers above 3
include register 4 with random values.

With the release 1.1 RTL the twelve runs take about 941,000 cycles, of which
``directed`` takes 98,000, ``core_reset`` 204,000 and ``fabric_reset``
215,000. The other runs take the same cycles as with release 1.0. One after
the other the twelve took 14 to 20 seconds with the sign-off build on the
project machine while it was under load, against 12 to 13 seconds for the
release 1.0 bench and RTL in the same conditions. The slowest run is
``fabric_reset``, at 3 to 4.6 seconds.

The check has been seen to fail on these inputs:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - RTL
     - Failing runs
     - First failure
   * - Release 1.0, attributes at 0
     - All twelve
     - ``read burst at 0000000000 has ARCACHE 0000 ARPROT 000 ARQOS 0000,
       expected 1111 010 0000 (AXI_ATTR 02f)``, on the first read
   * - Release 1.1 with ARPROT bit 1 held at 1
     - ``directed``, ``core_reset``, ``fabric_reset``
     - ``... has ARCACHE 0000 ARPROT 010 ARQOS 0000, expected 0000 000 0000
       (AXI_ATTR 000)``
   * - Release 1.1 with AXI_ATTR written when the packet is taken, not when
       it is applied
     - ``directed``, ``backpressure +seed=2``
     - ``read burst at 1000004080 has ARCACHE 0000 ARPROT 000 ARQOS 0000,
       expected 1111 010 0000 (AXI_ATTR 02f)``, a read of the tiles ahead of
       the first packet in ``directed``
   * - Release 1.1 with AXI_ATTR kept over a core reset once it has been
       written
     - ``core_reset``
     - ``read burst at 0000000000 has ARCACHE 0000 ARPROT 000 ARQOS 0000,
       expected 1111 010 0000 (AXI_ATTR 02f)``, the request for tile 0 after
       the first reset of the sweep

Fence (release 1.5)
-------------------

Release 1.5 adds register 15, FENCE, a configuration packet that waits like
every other packet but writes nothing and keeps the tile directory and the
header cache (interface document, Fence). The bench checks the drain point of
every fence in every run, that is the first ``clk`` edge after the fence's
transfer at which ``req_ready`` is 1. At that edge every texture request taken
before the fence must have returned on an earlier edge, and no read may be
outstanding at the AXI port. The interface allows two exceptions in release
1.5, and release 1.5's bench took them as follows. While no texture request
had been taken since the last core reset, bursts from before it could still
be outstanding. In the surplus case below, reads of the surplus tile, and of
no other, could be outstanding, and they had to end later. With
``+fence_strict`` that bench dropped the surplus exception and held the fence
to an idle AXI port as well. Release 1.6 has neither exception, and its bench
drops both and the plusarg. It keeps the cases below with the changes that
the section on release 1.6 gives.

The monitor counts the read address handshakes and the last beats that it sees
at the AXI port, and a fall of ``arst_n`` ends every burst in flight. The other
half of the core reset rule is checked at every core reset: the first texture
request taken after it must not return before every burst whose address was
taken before that request has delivered its last beat.

A fence leaves the hit probe valid, so a probe after a fence expects a hit
within seven edges. The loop of ``directed`` that checks the invalidation by
each packet now sends register 14 in place of 15. In ``traffic`` and
``backpressure`` the random packets to registers 4 to 15 may be fences, but
seeds 1 and 2 draw none. Release 1.6 adds fences to these runs (section
Release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Case
     - What is sent and checked
     - Run
   * - Kept tile
     - A tile, then a fence with nothing to wait for, a hit probe on the tile
       and a second tile of its header line. The fence must drain on the
       second edge after its transfer. The probe must hit and read nothing,
       and the second tile must read its payload but not the header line.
     - ``directed``
   * - Register 14
     - A fence with a packet to register 14 right behind it, then the tile
       again. Its payload and its header line must be fetched again.
     - ``directed``
   * - Back to back
     - Two fences and a hit probe right behind them, then one fence and a
       probe. Each probe must be taken at the last drain point, hit and read
       nothing, and the second fence must drain on the second edge after its
       transfer.
     - ``directed``
   * - Full queue
     - 284 hits on a valid tile and eight requests for two fresh tiles, which
       fetch the next header line ahead, then a fence and more requests, with
       ``tex_ready`` at 0. Exactly 293 are taken. Once ``tex_ready`` rises
       the drain checks apply, and behind the fence a hit on a fresh tile and
       a tile of the line fetched ahead must read nothing again.
     - ``directed``
   * - Surplus
     - A tile whose quadrants are 17 units long and need one, then a fence.
       The memory holds the last surplus burst back 3 us, so the tile can
       return before it. Every read outstanding at the drain point must be
       one of that tile's, and the held burst must end within 10 us. With
       ``+fence_strict`` the fence must drain after its last beat. Release
       1.6 always requires that, in ``fence_drain``.
     - ``directed``
   * - Core reset
     - Tile 24 under the reset configuration is decoded. Its header is
       written so that it reads no surplus. A core reset then comes while the
       header line fetch of a lost request is held back 2 us, and a fence is
       offered through the release. The fence must drain on the second edge
       after its transfer with that burst still outstanding, since it does
       not wait for it. Tile 24 must then be fetched again and return after
       that burst, and a fence behind it must find no read outstanding.
       Every fourth step of the sweep also offers a fence through the
       release, ahead of tile 0. Release 1.6 requires the first fence to
       drain after the held burst.
     - ``core_reset``
   * - Fabric reset
     - A decoded tile, then a fill held back 2 us and cut by a fabric reset,
       with a fence offered four cycles after the fall. The fence waits for
       the cut tile. The decoded tile must not be fetched again, and the cut
       tile must be fetched again only if it completed as an error tile. A
       fence on the first edge after a second fabric reset, with nothing
       waiting, must drain on the second edge after its transfer, and a probe
       behind it must hit and read nothing. Steps 1, 5 and 6 of every eight
       of the sweep queue a fence behind the fill, offer one during the reset
       or offer one on the first edge after it. There, a tile that the fence
       waited for and that decoded correctly must not be fetched again.
     - ``fabric_reset``

The interface document says that a fence with nothing left to wait for
applies when it reaches the port register, and that ``req_ready`` is 0 from
the edge after the transfer until the fence is applied and 1 on the edge after
that. The bench reads this as a drain point exactly on the second edge after
the transfer, also for a fence on the first cycle after a fabric reset, and in
release 1.5 after a core reset. A return
on the drain edge itself counts as too late, because the fence is applied only
once that return has happened.

The twelve runs were made in the simulator and in Verilator at 1.0 and 1.176
ns on the release 1.5 RTL, and at 1.0 ns on the release 1.4 RTL (also at 1.176
ns in the simulator). At 1.176 ns ``directed`` takes about 116,000 cycles up
to the surplus case, ``core_reset`` 203,000 and ``fabric_reset`` 225,000. Both
simulators give the same results.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - RTL
     - Failing runs
     - First failure
   * - Release 1.5, ``+fence_strict``
     - ``directed``
     - ``the drain point of a fence came 391 clk edges after it was taken,
       with reads outstanding at the AXI port: 1`` (355 edges at 1.176 ns),
       the surplus case. Every other case passes.
   * - Release 1.4
     - ``directed``, ``core_reset``, ``fabric_reset``
     - ``a hit on tile 00580 ... had no quad by the seventh edge`` (the kept
       tile), the same for tile 00018 (tile 24 after the core reset case),
       and ``tile 16392, decoded before the fabric reset, was fetched
       again`` (sweep step 1)

The release 1.5 RTL ends a fill, and so lets a waiting packet apply, once the
words that the decode reads have arrived. A surplus burst can then still be
outstanding at the drain point. The bench was first written to the
interface's earlier rule, which allowed no such read, and failed there. The
interface states the case as an exception of release 1.5 (design review,
F1), and the twelve runs pass on release 1.5 with the surplus exception (one
read outstanding at the drain point, its last beat 2,918 ns later at 1.0 ns).
The strict check is a listed miss of release 1.5: ``make fence-strict``, at
release 1.6's commit b5d22fd, runs ``directed`` of release 1.5's bench with
``+fence_strict`` and fails. The same
holds for every other configuration packet. Release 1.6's bench has no such
plusarg, because every fence is held to the strict drain.

In copies of the bench with the earlier cases taken out, release 1.4 also
fails the back-to-back fences and the fence with a hit in the next cycle
(``a hit on tile 00841 ... had no quad by the seventh edge``), the full queue
case (tile 1449 fetches the header line again) and the fence during a fabric
reset (the decoded tile is fetched again). The checks of release 1.5's bench
were also seen to fail on copies of the release 1.5 RTL with one fault each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - First failure
   * - Register 14 treated as a fence
     - ``tile 401 was not fetched again after a packet to register 14``
   * - The packet after a fence keeps both caches
     - ``tile 1408 was not fetched again after a fence and a packet to
       register 14``
   * - A fence applies with quads still in the texel output
     - ``req_ready rose ... after a fence was taken, with 2 of the 292
       texture requests before it not returned`` in ``directed``, and
       likewise in both reset runs
   * - A fence waits 8,192 cycles
     - ``a fence with nothing to wait for had its drain point 8193 clk edges
       after it was taken, expected 2``, and in ``core_reset`` ``the fence
       drained ... with 0 reads outstanding, so it waited for the burst from
       before the reset``
   * - The tile directory kept over a core reset
     - ``request 2375, the first taken after a core reset, returned with 1 of
       the bursts taken before it still outstanding``

Release 1.6
-----------

Release 1.6 applies every configuration packet only once the fetch unit has
read out its staging ring, which comes after the last word of every burst it
has issued (interface document, Fence). At a fence's drain point no AXI read
is then outstanding or still to be issued, also behind a surplus tile, behind
a tile that a lane finds in error before its last word, and after a core
reset. Release 1.6's bench holds every fence of every run to this strict
drain. It has neither of release 1.5's exceptions, and ``+fence_strict`` is
gone. Two checks run at every fence:

* At the drain point no read is outstanding at the AXI port and
  ``axi_arvalid`` is 0, outside fabric reset.
* After the drain point the monitor fails on any new read address offered
  before a texture request behind the fence has been taken. Every read
  belongs to a texture request, so such an address can only belong to a
  request ahead of the fence.

The check of the first texture request after a core reset stays as it was.
The cases below drive the tiles that left reads behind in release 1.5. Most
of them use a slave that holds ``axi_arready`` low for 40 ``aclk`` cycles
after every address, so that a tile's later bursts still wait in the block
when its quads have returned. An early error tile has quadrants of 17 words
that its codes need in full, and SLVERR on the first word of each quadrant,
so that every lane finds the error at once.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Case
     - What is sent and checked
     - Run
   * - Held surplus burst
     - The surplus case of release 1.5: a tile of 17-word quadrants that need
       one word, a fence and a request for the tile, with the last surplus
       burst held back 3 us. The fence must drain after that burst's last
       beat, and the tile must have returned at least 1 us before that beat.
     - ``fence_drain``
   * - Slow ``axi_arready``
     - With the slow slave, a fence behind a surplus tile, then behind an
       early error tile, then behind a normal tile with a surplus tile and an
       early error tile after it. No request follows a fence for 300
       cycles. Every read of the tiles must have ended before the drain
       point, and at least one of them must have been issued after the
       tiles returned. After the first fence a probe must hit the surplus
       tile.
     - ``fence_drain``
   * - AXI_ATTR behind a surplus tile
     - With the slow slave, a surplus tile, AXI_ATTR with every bit of the
       value in force inverted, and a tile behind the packet. Every read of
       the surplus tile must carry the old value, and at least one of them
       must have been issued after the tile returned. The tile behind the
       packet must be taken only after the surplus tile's last read has
       ended, and each of its reads must carry the new value.
     - ``surplus_attributes``
   * - Core reset
     - The core reset case of release 1.5, in which the fence offered
       through the release must now drain after the held header line burst
       of the lost request. Tile 24 must then miss.
     - ``core_reset``
   * - Reset with reads to come
     - With the slow slave, an early error tile and a surplus tile, in this
       order before a core reset and the other way round before a fabric
       reset, since the tile fetched second is the one with reads left. Once
       both have returned comes the reset, with a fence offered through the
       release of the core reset or taken during the fabric reset, and no
       request for 300 cycles. A read must be outstanding at the reset, and
       fewer than the two tiles' 136 payload words requested. After the core
       reset every read of the tiles must have ended before the drain
       point. Both tiles are then requested again without errors. After the
       core reset both are read again. After the fabric reset the error tile
       is read again and the surplus tile, decoded before the reset, is not.
     - ``core_reset``, ``fabric_reset``

``fence_drain`` and ``surplus_attributes`` run at the end of ``directed`` and
also alone. In ``traffic`` and ``backpressure`` a fence now follows each group
of texture requests with a chance of 3%, drawn from a random stream of its
own. The texture requests and other packets drawn stay those of release 1.5.
Seed 1 of ``traffic`` draws 30 fences and seed 2 of ``backpressure`` 29.

Header port and a lane's next job
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants of sign-off survived the release bench of releases 1.4 and 1.5.
The grade's own bench catches them, and release 1.6 adds ports of its two tests
to the release bench. Because the bench list has no room for a thirteenth
run, ``header_port`` runs at the end of ``wholetile`` and ``error_next_job``
at the end of ``errors``. The time limit of ``wholetile`` goes from 100 to
150 us for that.

``header_port`` requests 320 tiles, every other tile number. Two
neighbouring quadrants of each tile hold 17 words with width codes at or near
8, so their lanes need a word about every four cycles for the whole job, and
the other two hold one word. The lookups reach a new header line every fourth
tile, and the header words are read from staging while the lanes decode. The
memory answers after 110 ns, so the payload words arrive only just before
they are needed, and a header read that takes the staging read port ahead of
them delays a lane. At 100 ns or less such a read costs nothing, and from
about 114 ns the tiles are late on their own. Every tile must return its
first quad exactly 64 cycles after the one before. ``+latency_ns=N`` sets
another latency.

``error_next_job`` decodes 48 tiles of 2:1, and every third tile from tile 1
has SLVERR on the first word of one quadrant. A lane then often holds that
word in its spare register while it still decodes the tile before. The tile
before must decode correctly, and the scoreboard expects ``tex_error`` for
every quad of the tile with the error.

Extent keys that repeat
~~~~~~~~~~~~~~~~~~~~~~~

``ring_alias`` runs the design review's case P1. It lays out a 68-word tile
(17 words a quadrant), a 60-word tile and a 16-word tile, all with every
width code 0, so that the third tile reserves its ring space at the first
one's start word, 128 words on, while the first one's later rounds are still
in the ring. It first requests one tile of each header line, then one quad in
each quadrant of ten tiles from the first one on, and a fence. Releases 1.4
to 1.6 stop returning quads there:

.. code-block:: text

   BENCH FAIL request 35 for tile 00db3 was not returned within 20000 clk cycles

Release 1.7's bench runs it at the end of ``directed``, after ``ring_keys``
(section Release 1.7).

Results of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

These runs were made in the simulator (run r40). On release 1.6 the twelve
runs of the list and the twelve runs of the grade's own bench pass at 1.0 and
1.176 ns, 48 of 48. At 1.176 ns ``directed`` takes 127,194 cycles,
``core_reset`` 209,074, ``fabric_reset`` 227,217, ``backpressure +seed=2``
161,681 and ``wholetile`` with the header port 29,784.

On release 1.5 the new bench fails as follows, at 1.0 ns. The other eight runs
of the list pass.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - First failure
   * - ``fence_drain``
     - ``the drain point of a fence came 392 clk edges after it was taken,
       with reads outstanding at the AXI port: 1``, the held surplus burst
       (354 edges at 1.176 ns)
   * - ``surplus_attributes``
     - The assertion ``attr_held_while_issuing``, then ``read burst at
       20043d0d90 has ARCACHE 1111 ARPROT 000 ARQOS 0100, expected 0000 111
       1011 (AXI_ATTR 5f0)``
   * - ``directed``
     - The same as ``fence_drain``, after 391 edges
   * - ``traffic +seed=1``
     - The same, after 392 edges
   * - ``backpressure +seed=2``
     - The same, after 3,703 edges
   * - ``core_reset``
     - ``the drain point of a fence came 2 clk edges after it was taken,
       with reads outstanding at the AXI port: 2``, a fence offered through
       the release in the sweep

Each check that fires behind another one was seen to fail on release 1.5's
RTL in a copy of the bench with the checks ahead of it disabled:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - First failure
   * - Held surplus burst
     - ``fence behind a held surplus burst: drain point at 863.500 ns,
       before the last surplus beat`` in ``fence_drain``, and at 126,139.5
       ns in ``directed``
   * - Read address offered at the drain point
     - ``the drain point of a fence came 478 clk edges after it was taken,
       with the read address 20040fb060 offered at the AXI port``
   * - Read address after the drain point (monitor)
     - ``read burst at 20040fdd90 was offered 12.332 ns after the drain point
       of a fence, before any texture request behind the fence was taken``
   * - Slow ``axi_arready``
     - ``fence behind a surplus tile with slow arready: the read burst at
       20040f8330 of tile 1472 had not ended at the drain point (4265.500
       ns)``
   * - Old value on the surplus tile's reads, with the monitor's attribute
       check disabled
     - ``AXI_ATTR behind a surplus tile: the read burst at 20043d0e10 of
       tile 1536 carried AXI_ATTR 5f0, expected the old value 20f``
   * - Core reset
     - ``fence after a core reset: the fence drained at 224465.500 ns,
       before the burst from before the reset ended``
   * - Reset with reads to come
     - ``fence through a core reset behind reads still to come: the read
       burst at 204f2acb30 had not ended at the drain point (229079.500
       ns)``

Two faults of release 1.6 are planted for sign-off, and the two mutants were
planted by hand in copies of the release 1.6 RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First failure
   * - The fetch unit reports idle while it reserves a tile's first extent
       (``tests/faults/idle_ignores_reserve.patch``)
     - The fetch unit's assertion ``idle_with_no_burst_left``, in 9 of the
       12 runs at 1.0 ns (all but ``workload``, ``wholetile`` and
       ``core_reset``)
   * - Only a fence waits for the ring
       (``tests/faults/idle_for_fences_only.patch``)
     - ``surplus_attributes`` and ``directed``: ``attr_held_while_issuing``,
       then a read with the new AXI_ATTR
   * - The top bit of the header wait counter inverted
     - ``header port: 7 of 319 tiles returned other than 64 clk cycles after
       the one before, up to 66`` in ``wholetile`` at 1.0 ns. It passes at
       1.176 ns.
   * - The first word's error bit taken from the wrong place
     - ``request 963 for tile 00000 quad (0,2) returned error 1 ...,
       expected error 0`` in ``errors``, a quad of a clean tile

``header_port`` sees the counter mutant only at 1.0 ns and only between about
105 and 113 ns of memory latency. It should therefore be swept again over the
latency after any change to the fetch or staging timing.

Release 1.7
-----------

Release 1.6's RTL has three faults that its bench does not catch, or catches
only in a test outside the list. Release 1.7's bench (``eco/tb_1_7.patch`` on
release 1.4's bench, carrying the bench changes of 1.5 and 1.6 too) adds a
test for each of the first two, and the grade's bench adds a rate test for
the third (``rate_surplus``, in Grade tests of the chunked payload fetch).
All three tests fail on release 1.6 and pass on release 1.7. The tables
below give the runs on release 1.6's RTL with release 1.7's bench, in the
simulator unless they say otherwise. On release 1.7's RTL, ``ring_keys``
passes alone at 1.021 ns for seeds 1 to 12, ``directed`` (with
``ring_keys`` and ``ring_alias``) passes at 1.0 and 1.176 ns, ``lane_tail``
passes at three, four and five lanes, ``make lanes`` passes all six runs,
and ``rate_surplus`` decodes four pixels a cycle at 850, 900, 970 and
1,000 MHz, in both of its length forms.

Extent keys with needed words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_keys`` plays the progress rule of the interface document against a
ring whose extent keys repeat, this time with quadrants whose width codes
need exactly their lengths, so that no word of the three tiles is surplus.

#. Packets to registers 0 to 4, then one quad of a warm tile of header line
   37 and, once it has returned, one quad of a second tile of that line. The
   second fetches line 38 ahead, and the bench fails the case if line 38 was
   not fetched.
#. One random quad in each quadrant of tiles X, Y and Z of line 37, twelve
   requests back to back. X has lengths 12, 16, 17 and 15 (60 words), Y four
   quadrants of 17 words (68 words) and Z lengths 2, 5, 14 and 14 (35
   words). X and Y fill the 128-word ring, so Z reserves its first word 128
   words after X's while X's chunk rounds 3 and 4 are still in the ring.
   No header line may be read while the twelve quads are on their way, since
   a line would take ring words between the tiles.
#. One quad in each quadrant of the eight tiles of line 38, which need the
   whole ring again.

Every quad must match the model and return within 20,000 cycles. Depending
on how many of X's round 3 chunks are read after Z's reservation, release
1.6 releases Z's extent of that round early, and Z's first quad never
returns, or never releases it, and the ring stops at it once the tiles of
line 38 need its words. The last step catches the second outcome, which
leaves the twelve quads of the case correct. A copy of the test with Y one
word shorter, so that Z starts 127 words after X, passed on release 1.6 for
every seed and period below, so the stops come from the repeated keys.

``ring_keys`` runs at the end of ``directed``, followed by ``ring_alias``.
Alone it takes about 2,700 cycles, and it fails on release 1.6 at every seed
tried:

=========  ======  ==============================  ===========================
Period     Seeds   Z's first quad never returns    A tile of line 38 stops
=========  ======  ==============================  ===========================
1.021 ns   1-50    2                               48
1.0 ns     1-50    6                               44
=========  ======  ==============================  ===========================

Inside ``directed``, at the design's 1.0 ns, the run fails with
``request 3061 for tile 00133 was not returned within 20000 clk cycles``
(``request 3045 for tile 0012c`` at 1.176 ns). Verilator stops at request
3050 for the same tile, because the two simulators evaluate the random quad
coordinates of a call in different orders from the first request on, and
alone it stops seed 1 at the same request as the simulator. With
``ring_keys`` left out, ``directed`` stops in ``ring_alias`` at ``tile
00db2``.

Three and five lanes
~~~~~~~~~~~~~~~~~~~~

The specification allows three to five decoder lanes (``NUM_DECODERS``), and
the progress rule holds for each. ``lane_tail`` decodes twelve 2:1 tiles in
twelve header lines, one random quad of each, and offers each request only
once the quad before it has returned. No later tile then fills the lanes
behind a tile's jobs. With three or five lanes a tile's four jobs do not
start on lane 0 in every case, and on release 1.6 a round whose first lane
has no job never starts the others:

=======  =============  ===================================================
Lanes    Seeds          Release 1.6
=======  =============  ===================================================
3        1-10           The second tile of the run never returns (request
                        1, the power-up request being request 0)
4        1-10           Passes (about 3,200 cycles)
5        1-10           The fifth tile never returns (request 4)
=======  =============  ===================================================

These hold at 1.0 and at 1.176 ns. ``make lanes`` builds the bench at three
and five lanes from the copy of the sources in ``LANES_SOURCES``
(``build/fbcd_1_7/src`` unless set), and runs ``lane_tail``, ``cases`` with
the list's case files, and ``traffic +seed=1`` at 1.0 ns in each, six runs in
about 5 seconds. It fails on any run that does not end in ``BENCH PASS`` or
that reports a failed assertion. On release 1.6 all six runs fail on the
progress rule (``cases`` at request 34 with three lanes and 49 with five,
``traffic`` at request 13).

The rate checks ask for four pixels a cycle, which the specification gives
for four decoders only. At three or five lanes the bench prints the figure and
says that the check was left out. Four set-up checks only make sure that a
case set up what it is meant to test, namely that reads of a tile were still
to come when it returned. With three lanes a tile takes two rounds, so all
its reads can be issued before it returns. These checks print their message
at three or five lanes instead of failing, and the drain checks of the same
cases still apply:

=================================  ==========================================
Check                              Left out at three or five lanes
=================================  ==========================================
Workload rate                      Bar of four pixels a cycle
Whole-tile rate                    Bar of four pixels a cycle. The steady
                                   window and the header lines are checked.
Header port                        Each tile 64 cycles after the one before
Fence behind a held surplus burst  The tile returned 1 us before the burst
Fences with slow ``axi_arready``   A read issued after the tiles returned
AXI_ATTR behind a surplus tile     A read issued after the tile returned
Resets with reads to come          A read outstanding and words to come at
                                   the reset
=================================  ==========================================

To tell these from the fault, the twelve runs and the two new tests were
also made at three and five lanes on a copy of release 1.6's RTL in which
every lane starts the job at the head of its queue at its own round start,
as in release 1.3. This copy is no fix and is not kept. With the checks above
left out, every run passed at both lane counts except ``directed``, which
stopped in ``ring_alias`` (three lanes) and ``ring_keys`` (five lanes), on
the repeated extent keys. Before they were left out, the set-up checks of
``directed``, ``core_reset`` and ``fabric_reset`` failed with three lanes.

Reset runs
----------

The two sweep runs start a fill of three fresh tiles, wait for the first beat
of the first tile's payload, and assert the reset that many ``clk`` or
``aclk`` edges later, one step further each time. The sweep covers the beats
as they arrive and the decode that follows. Odd steps use the minimum of
40 ns, even steps a random length up to 200 ns.

After a core reset the bench offers, through the release, a request for tile
0 under the reset configuration. All four registers are then 0, so tile 0's
header and all four quadrants lie at address 0, and the bench keeps eight
bytes there that are a legal header and legal width codes at once. The
configuration packets follow, and then the same tiles again.

Before a fabric reset the bench decodes one more fresh tile. After the reset
that tile must return without any read of its payload, since decoded tiles
stay valid. The tile whose fill was cut is requested again, and it must
return the model's texels. If it had completed as an error tile, its payload
must have been read again. A texture request is offered on the first
``clk`` edge after each release. Every fourth step of the fabric sweep and
every odd step of the core sweep also queues a configuration packet behind the
fill, so that the reset meets a waiting barrier.

The ``resets`` runs assert the resets at random moments in random traffic, in
six patterns: core alone, fabric alone, both together, core then fabric,
fabric then core, and core inside an 80 ns fabric reset. After each, traffic
runs on until every request has returned.

Random start
~~~~~~~~~~~~

The three ``resets`` runs start from a random state. With
``+verilator+rand+reset+2`` Verilator gives every variable that has no
initial value a random start value, in the design and in the bench, drawn
from ``+verilator+seed+N``. Sign-off puts ``+verilator+seed+1`` ahead of the
plusargs of every run, and the seed that the run names later replaces it
(Verilator takes the last). Every other run starts from zeros.

The reset synchronizers start in a random state too, so their output can
stay low for the first one or two edges after time 0, while every flop
still holds its start value. The RTL assertions therefore start only once
their own domain's reset has been seen asserted. Before they did, most
seeds failed at 1 ns, and the seeds of the three runs are ones that failed
then on three different checks:

====  =====================================================================
Seed  First check that fired before the checks waited for the first reset
====  =====================================================================
2     Word count of the unpacker of lane 0 (``fbcd_lane_unpack.sv``)
12    ``outstanding_in_range`` in the AXI unit
420   Residual count of the reconstruction of lane 0 (``fbcd_lane_recon.sv``)
====  =====================================================================

Without any ``+verilator+seed`` the first check to fire was
``last_beat_expected`` in the AXI unit. With the current RTL, ``resets
+seed=3`` passes on Verilator seeds 1 to 200, and ``+seed=4`` and
``+seed=5`` on seeds 1 to 50 each, with the same counts of requests, returns
and resets on every seed.

The simulator runs the three like any other run, from an all-X start, since
it does not read Verilator's plusargs. Its own random two-state start is
described in the tool notes in ``tools/``.

Design review cases
-------------------

====  ======================================================================
Case  Test
====  ======================================================================
O1    ``directed``: tiles 0, 1, 2 and 7 bring header line 0 into the cache,
      then 8 (a header miss) and 3, 4, 5, 6 (header hits, 128 staging words,
      a full ring), in three rounds, the last with the texel port stalled for
      3,000 cycles
O2    ``directed``: T0 to T7, second touches of T0 to T6, then T8, once with
      the texel port ready and once stalled for 2,000 cycles. The assertion
      that a tile becomes valid within 64 + 2(N - 1) cycles of its data needs
      the lanes' internals, so it belongs in the RTL. The bench holds the
      progress rule.
O3    Covered by the data check of every quad while the ring is full, in
      ``workload``, ``directed`` (O1) and ``errors``. The staging model's own
      assertion belongs in the RTL.
O4    ``directed`` and the ``ways`` case: tiles 5 and 69 fill both ways of
      set 5, 133 evicts one, eight other tiles clear the directory, and 5,
      69, 133 and their neighbours must match the model
O5    ``directed``: tiles 0x00123 and 0x80123 (and 0x40123), together in the
      directory and then in the header cache alone
L1    ``core_reset``, ``fabric_reset`` and the three ``resets`` runs
L2    ``fabric_reset``: the cut tile requested again after its waiting
      requests have returned
L3    ``errors``: SLVERR and DECERR on a header line, then on payload beats
      (width codes and residuals). After the window closes, the header line
      and payload must be read again and the tile must be right.
L5    ``errors`` and the ``badlen`` case: lengths 0, 18 to 255 and 255, a
      length one unit short of the widths, width codes 9 to 15, followed by
      more traffic
S1    ``directed`` and the ``surplus`` case: six tiles of 17-unit quadrants
      with all widths 0, then 16 normal tiles, then the two kinds alternating
S2    ``wholetile`` measures it
R1    ``wholetile`` with its bar of four pixels a cycle over sequential
      tiles that cross header lines. ``directed`` and ``errors`` for a lookup
      into a line fetched ahead, an error in it, and a packet while it is in
      flight
F1    The strict drain at every fence of every run, ``fence_drain`` in
      ``directed``, and the last reset of ``core_reset`` and
      ``fabric_reset`` (release 1.6)
F2    ``surplus_attributes`` in ``directed`` (release 1.6)
P1    ``ring_alias`` and ``ring_keys``, at the end of ``directed`` from
      release 1.7. Both fail on releases 1.4 to 1.6.
====  ======================================================================

Reading of the interface document
---------------------------------

A few rules leave room, and the bench takes these readings:

* "0 from the third edge after the fall" means the value driven after that
  edge, so the bench samples 0 from the fourth edge on. Symmetrically the
  ports may come back after the third edge past the release. A transfer on
  the first three edges of a reset is allowed and lost.
* ``axi_rready`` must be 1 from the sixteenth ``aclk`` edge after
  ``arst_n`` rises. The document gives no latest time.
* A tile whose fetch "was in flight, or started within three ``clk`` edges"
  of the fall of ``arst_n`` is any tile with a request waiting at the fall or
  taken on those three edges. A request taken later for another tile, even
  during the reset, must return correctly. A tile that waited on the header
  line fetch of such a tile may also end as an error tile, so the scoreboard
  extends the rule to later tiles of the same header line while one of them
  waits.
* A request for the tile of the last returned quad counts as a hit only when
  that quad had no error, no configuration packet or core reset came in
  between, and no packet was waiting behind it. Such a packet applies once
  the quad has returned and empties the directory.
* The document does not say whether a request that hits the tile directory
  also counts as a use of its header. The replacement test avoids the
  question by requesting only tiles that miss the directory.
* The bench checks that a tile still filling, or requested right around the
  edge that frees its slot, is fetched once, and that a second tile of a
  header line after its fill does not fetch the line again, since the
  ordering table gives these outcomes.
* The document does not say whether the first lookup into an empty header
  cache, which fetches its own line, also fetches the next one. The bench
  accepts the fetch ahead on that lookup or on the next lookup into the
  same line.
* The take count of 294 is stated for a valid tile. The bench also expects
  it over seven tiles once all are decoded, and after a core reset. Where
  the head of the queue may be an error tile it checks only that the queue
  of 288 filled.
* "When no slot is free, ``req_ready`` is 0 until one is" holds for hits
  too. With eight tiles that all have requests waiting, the bench expects
  the request after the one that takes the last slot to be taken and to
  wait, and nothing behind it.
* A line fetched ahead that arrives with an error is treated like any other
  header line with an error: it enters nothing, and a fill that enters
  nothing evicts nothing.
* The barrier behind a full queue (the interface's "up to 293 returns") is
  tested as: a packet offered behind 292 texture requests with ``tex_ready``
  at 0 is taken at once, and nothing is taken behind it until all 292 have
  returned.
* A core reset brings back AXI_ATTR 0x02F, but the interface document does
  not say what an address carries that is still waiting on ``axi_arready``
  at the reset, or whether reads of lost requests may still be issued while
  the reset takes effect in the fabric domain. The bench accepts the old
  value on every address whose ``axi_arvalid`` rose before the first request
  taken after the reset, and requires the new value after it.
* The bench changes AXI_ATTR when the packet is taken from the request port,
  and the value in force when the next texture request is taken. Because of
  the barrier this is the same as changing it when the packet is applied.

What the bench does not check
-----------------------------

* Internal sizes and latencies: the reference counts, the queue's head
  register, and the latency from a tile's allocation to its slot turning
  valid. The RTL's own assertions cover the first. The whole-tile figure
  is the only view of the last.
* How soon ``req_ready`` rises after a quad leaves a full queue, for which
  the document gives no bound.
* The take count with a tile at the head that is still filling or has
  completed as an error tile, which the document does not give.
* That the barrier waits for a line fetched ahead even when nothing else
  holds it. The bench sees that the first request behind the packet came
  after the line's last beat, but the tile that started the fetch may still
  have been returning then. That depends on whether the design issues the
  line before or after the tile's payload, which the bench cannot choose.
* Header line order and the rule of one line in flight are checked in the
  whole-tile run only, because elsewhere header lines cannot be told apart
  from four-beat payload bursts.
* Whether a line is fetched ahead at all outside the cases that wait for it.
  The replacement test leaves the line after each group uncounted, since the
  fetch ahead depends on whether another line is in flight. So in each pass
  the eight sets of the free block are not checked, and the two passes
  together check each set in both ways.
* A header rewritten in memory without a packet behind it, since the
  interface document allows reading it stale. The bench never does that.
* The take count of 294 over eight decoded tiles. The slot rule stops the
  take earlier there, so only the seven-tile case checks the queue limit
  over several tiles.
* Which request caused a read. The attribute check sees only which
  AXI_ATTR value the read belongs to, which is all that the rule can tell
  apart at the port.
* How a payload is split into bursts. The reference model splits at 4 KB
  boundaries and after 16 beats, and the design may split elsewhere too.

Running it
----------

Sign-off builds and runs the bench from the design description. By hand,
from the project root:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
     --top-module fbcd_tb -Irtl -Imodels/macros -Imodels/cells \
     tb/fbcd_ref_pkg.sv tb/fbcd_tb_pkg.sv tb/fbcd_axi_memory.sv \
     tb/fbcd_axi_monitor.sv tb/fbcd_tb.sv rtl/fbcd.sv -Mdir build/tb/obj
   build/tb/obj/Vfbcd_tb +test=directed

The project's simulator takes ``-f tb/files.f --top fbcd_tb`` and the same
plusargs (see the tool notes in ``tools/``). ``+verbose`` prints every taken
request with its expected result and every reset. Verilator builds the bench
at another lane count with ``-GNUM_DECODERS=5``, and the simulator with the
option that ``SIM_PARAMETER`` in ``tools/tools.mk`` gives.
