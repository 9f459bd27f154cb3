Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults they could show. A second reading of the plan later
added two cases (S1 and S2). The change that fixed S2, a request lookahead
for whole-tile reads, was reviewed in the same way before its RTL was
written, which added R1 to R3. Release 1.1 fixes a fault of the released
interface (A1), found by reading its AXI table against the AMBA AXI protocol
specification, and the change was reviewed in the same way, which added E1
to E5. The plan of the compact derivative (release 1.2) was reviewed in the
same way, which added C1 to C4. The plan of the 1,000 MHz grade (release
1.3) was reviewed in the same way, which added G1 to G6, and so was the
change of release 1.4 (whole rounds and payload reads first), which added
W1 to W6, and its later extent queue of 24 entries, which added W7 to W12.
The fence of release 1.5 (its specification section and the interface's
rules) was read by one reviewer with the requirements, who worked a fence
behind a full queue, after each reset, during fills, a line fetched ahead
and a fabric reset, between two AXI_ATTR packets, back to back, before a
hit, with an error tile and before a packet to register 14 through it,
with probes in the simulator, which added F1 to F5. The fix of F1 and F2
in release 1.6 (every packet waits for the fetch unit's ring) was read in
the same way, with the requirements, its specification section and the
interface, against a surplus tile and an early error tile before a fence
and before AXI_ATTR, a packet as a tile reserves its first extent, a full
ring, the first cycle after each reset and during a fabric reset, a line
fetched ahead, back-to-back packets and a slave that pauses 40 cycles
after each address, with probes in the simulator, which added P1 to P5.
The ECO stage's first runs added P6. Release 1.7 closes P1 and W1, and its
change was reviewed in the same way (see the review of release 1.7 after
the table). Each row gives
the failing case, its severity,
the fix and the test or run that covers it. Bench runs are named by their
``+test`` plusarg (see the testbench document).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Requests for tiles 8, 3, 4, 5, 6, where 8 misses in the header cache.
       Tiles 3 to 6 fill the staging ring while 8 waits for its header, and
       dispatch needs 8 first.
     - serious
     - Payload space is reserved strictly in tile order; only header lines
       run ahead.
     - ``directed``, with the progress assertion in every run
   * - O2
     - The queue holds T0 to T7, second touches of T0 to T6, then T8. If a
       lane without a job stalls every lane, T7 never completes and T8
       never allocates.
     - serious
     - The common stall covers only missing data of a started job; a lane
       without a job runs an empty round.
     - ``directed``
   * - O3
     - The lanes read words 0, 8, 16 and 24 of a full ring first. Releasing
       each read word lets a header line overwrite words 1 to 3.
     - serious
     - Space returns only over a contiguous run of extents that are done,
       and never past the write pointer.
     - ``workload`` and ``directed`` (end-to-end data check under a full ring)
   * - O4
     - Both ways of set 5 valid. A fill that writes the 28-bit tag word with
       the other way's half unknown makes tile 5 hit tile 69's header.
     - serious
     - Each set is filled by a read and a merged write, 16 port cycles a
       line, with lookups waiting.
     - ``directed`` and ``cases`` (ways)
   * - O5
     - A 38-bit tile index against 20 bits of tag aliases tiles 0x00005 and
       0x100005.
     - minor
     - The tile index is 20 bits in the interface and the directory.
     - ``directed``
   * - L1
     - A fabric reset clears a Gray pointer in one step, and its command
       read pointer replays stale commands; a core reset alone leaves old
       beats arriving ahead of new ones.
     - serious
     - Resets are synchronized into both domains; the crossing is cleared
       only by a request and acknowledge handshake once both sides have
       stopped, and the fabric drains outstanding bursts first.
     - ``core_reset``, ``fabric_reset``, ``resets``
   * - L2
     - A fabric reset during the fill of tile 0x123 leaves it in the
       directory as an error tile, and later requests get the error.
     - serious
     - An error tile leaves the directory at once and serves only its
       counted requests; a lost header line is never validated.
     - ``fabric_reset``
   * - L3
     - A DECERR on a header line fills eight sets with zeros and
       ``tex_error`` stays low.
     - serious
     - An error bit for each staging word, read under the synchronized
       pointer; an error burst completes its tile with the error flag.
     - ``errors``
   * - L4
     - A one-period bound on Gray pointer bits, without clock latency, lets
       bits of two successive changes arrive out of order.
     - serious
     - Gray pointer bits bounded at 588 ps, the pointer flops placed next to
       their synchronizers.
     - The crossing paths' slack in the placed timing report (runs/)
   * - L5
     - A zeroed header (length 0), or length 2 with every width 8, makes a
       lane wait for a word never fetched, and the common stall freezes
       every lane.
     - serious
     - Lengths outside 1 to 17 mark the tile as an error at the header read;
       a lane whose codes need more than the length finishes at the normal
       rate, writes nothing and flags the tile.
     - ``errors`` and ``cases`` (badlen)
   * - B1
     - A trunk to a central root plus a full tree to the south-west gives
       about 390 ps of insertion against 350.
     - serious
     - The trunk is the upper levels of the tree: a spine of SLVT buffers
       with taps every 40 um and the tree builder only below the taps.
     - Trial tree after the first placement (runs/)
   * - B2
     - An own trunk leaves gated branches unbalanced, and the tree builder
       puts the macros on a tree of their own.
     - serious
     - Clock gates at the taps, every gated net given to the tree builder,
       macro clock pins hung on the register tree after it is built.
     - Skew script at every corner (runs/)
   * - B3
     - Two of the loop's sums need the left pixel, so they cannot be
       precomputed.
     - minor
     - Precompute ``b + r`` and ``b - c + r``; the loop keeps two adds, the
       clamps and a 3:1 select, held to 500 ps.
     - The loop's path in the placed timing report (runs/)
   * - B4
     - The flop overhead was taken as 90 ps; SDFHx1 at SS needs about 125.
     - minor
     - The budget uses 125 ps, which leaves about 920 ps of logic.
     - The placed timing report (runs/)
   * - S1
     - A quadrant of 17 units whose width codes are all 0 needs one word. If
       the ring released only words the lane read, the other 16 would block
       the ring for good.
     - serious
     - The lane takes every word of its quadrant's length and drops the
       surplus; the extent is released after its last word is read.
       Surplus data is legal, and its response code is not checked. From
       release 1.7 the lane gets only the words that its codes need (at
       least two), and the surplus rounds are released once their words
       have arrived.
     - ``directed`` and ``cases`` (surplus); from release 1.7 also
       ``rate_surplus`` of the grade's bench, and the planted faults
       ``cut_without_minimum`` and ``extent_pops_unwritten``, which the
       bench finds
   * - S2
     - The filter reads all 64 quads of a tile, then of the next. The 32-entry
       queue holds only half a tile, so the next tile's miss starts about 32
       cycles before the first tile's last quad leaves, and memory latency
       plus decode put tiles about 181 cycles apart: at most 1,200 Mpixel/s.
     - serious
     - A request queue of 288 entries, sized from the slowest tile's
       allocation-to-valid latency (Little's law), with a head register
       prefetched one cycle ahead, a clock gate for each entry and 9-bit
       reference counts. See R1 to R3.
     - ``wholetile``, which fails below 3,400 Mpixel/s; run r08
   * - R1
     - Whole-tile reads of consecutive tiles at 2:1. The one tile in eight
       whose header line misses needs about 322 cycles from allocation to
       valid, up to about 360 with the merged tag fill and the wait for ring
       space, against 320 entries. Since neither the lanes nor the texel
       port can make up a late tile, eight tiles take 514 cycles or more:
       3,387 Mpixel/s at best. A depth chosen from the mean (256) gives
       about 3,012.
     - serious
     - The header cache fetches line L+1 when a tile of line L is looked up
       and L+1 is neither present nor in flight. A lookup on the line in
       flight waits for it, an error in it errors the waiting tile, and a
       configuration packet waits for it. The depth is set from the slowest
       measured tile.
     - ``wholetile`` over tiles that cross header lines; ``directed``
       (lookup on a line in flight, configuration with a line in flight);
       ``errors`` (error in a line fetched ahead); run r08
   * - R2
     - The change adds about 1,450 um2 of cells after RTL freeze, which puts
       the frozen outline at about 57% starting utilization.
     - serious as reported
     - The change is not an ECO, since none was asked for and the design was
       not released. The outline is derived again from the changed scan
       netlist at 50%, 3:2, and RTL freeze is declared again with it.
     - The floorplan check in CI; run r09
   * - R3
     - Rows of 16 entries behind one clock gate need a hold select in front
       of each of the 2,880 queue flops, about 8,900 cells, and the old
       count rule would then pick three lanes, which cannot reach the rate.
     - minor
     - One clock gate for each entry and no hold selects. ``NUM_DECODERS``
       stays at 4, the only legal value that reaches 3,400 Mpixel/s.
     - The synthesis cell count by unit (run r08) and the clock-tree check
   * - A1
     - Release 1.0 drives ``axi_arcache`` and ``axi_arprot`` with 0, so every
       read is Device Non-bufferable and Secure (AMBA AXI protocol
       specification, the sections on memory types and on access
       permissions). The L2 fabric may not allocate the header lines and
       payloads that neighbouring tiles read again, and a GPU in the
       Non-secure world has every read refused by the address filter, so
       every tile returns ``tex_error``.
     - serious
     - AXI_ATTR (register 4) gives ARCACHE, ARPROT and ARQOS. It resets to
       normal write-back cacheable, non-secure, unprivileged data, and each
       read carries the value in force when its request was taken.
       Release 1.1, made as a functional ECO on 1.0's routed database.
     - The per-read attribute check of the AXI monitor in every run;
       ``directed`` (every bit of each field at 0 and 1, the Secure
       setting among them); the two faults of the 1.1 sign-off; runs r15
       to r17
   * - E1
     - An ECO made as the difference of two synthesized netlists removes
       and adds placed start cells, since synthesis restructures across
       units and 1.0's routed netlist holds scan flops, chains and repair
       buffers that no synthesized netlist has.
     - serious
     - The ECO is a scripted edit of 1.0's routed netlist. It copies only
       the cones of the 110 new registers and the 11 attribute ports from
       the 1.1 netlist, back to registers, macros and ports of both
       designs, and repairs new cells alone. No start cell is removed.
     - The 1.1 sign-off's frozen check (placement, pins, pin order,
       outline, ports) with the goal cells_moved = 0; its equiv and rtl
       checks; run r15
   * - E2
     - A core register sampled by the fabric side is no safe crossing. A
       core reset in mid-traffic changes it while the fabric still loads
       queued commands, and in the surplus case a burst can still be in
       flight when the barrier applies.
     - serious
     - The attributes travel in the command FIFO's words, 11 bits more in
       each entry and in the fabric's command word, under the existing
       qualified crossing and its bound of one core period.
     - The per-read attribute check in every run, with a change while a
       burst's data is arriving (``directed``) and with reads queued at a
       core reset (``core_reset``); the 1.1 sign-off's crossings check
   * - E3
     - A thirteenth bench run fails the bench check, which allows twelve.
     - serious
     - The new cases join ``directed``, ``core_reset`` and
       ``fabric_reset``.
     - The 1.1 sign-off's bench check
   * - E4
     - Mutants cannot be named, since sign-off draws its own and the new
       logic is about 1% of the RTL.
     - serious
     - Every line and branch of the new logic is covered, and two faults
       special to the change (a field bit held at its reset value, the
       register written before the barrier drains) are planted by the 1.1
       sign-off.
     - The 1.1 sign-off's coverage, mutants and faults checks
   * - E5
     - The command-word bits feed ports timed on ``aclk`` and chain 7 is the
       fabric's chain, so fabric flops on the core clock or on a core chain
       break timing and scan.
     - serious
     - Each new flop hangs on a clock leaf of its own domain and joins a
       chain of that domain: the command-word bits on ``aclk`` and chain 7,
       the register and FIFO bits on ``clk`` and chain 2.
     - The 1.1 sign-off's equiv (clocks) and crossings checks; the own
       scan shift check with chain 2 at 1,828 and chain 7 at 353 flops
   * - C1
     - At 70% the core is 159.3 x 104.8 um. The port strip, the queue block
       (33.8 um), the four bank columns (68.3 um) and the staging pair with
       the east strip (about 19 um) leave 36 um for a header group 58.4 um
       wide and about 4,300 um2 of lanes, and the ways do not fit above the
       banks.
     - serious
     - The compact floorplan script derives the width budget from the
       netlist before anything is placed, and stops when the header macros
       do not fit beside the tile buffer. The tag sits above the east bank
       column, the ways against the staging channel, and the queue block is
       packed at 0.75 and made 3:1, which leaves 28.9 um to the lanes. The
       specification's width and height tables (compact floorplan) were
       written from that derivation once the study had chosen the
       arrangement.
     - Run r18, the floorplan study at global routing: 1.0's group does not
       fit (54.3 um needed, 51.6 um free), and three arrangements compared
       by overflow, congestion map, wire length, setup and clock, with
       pictures
   * - C2
     - Macros with 1.0's halos block about 5,700 um2. At 70% the cells would
       start at 76% of the placeable area and end near 83%, and 1.0's
       placer density of 0.60 is below the starting density.
     - serious
     - The target is 65%. Halos of 1 um take the macros and halos to
       4,488 um2, so the cells start at 61.7% of the placeable area and end
       at 67.3%, against a stated ceiling of 75%, from which the placer's
       density of 0.70 is derived.
     - Run r18: the first global placement and route at the compact
       density, with no overflow and setup +34.0 ps at global routing; the
       floorplan log's placement density line
   * - C3
     - With the 70% outline at 17,848 um2 and rows in 0.54 um steps, one row
       pair more was the last outline under 18,200 um2, and the derivation
       went over the goal once the netlist grew 1.6%. A fallback to a lower
       utilization failed both the goal and the utilization check.
     - serious
     - The 65% outline is 19,106 um2 against a goal of 19,600 um2, which a
       derived outline keeps up to 8,560 um2 of scan cells. Every attempt
       stays within the goal and 65% +- 1.
     - Run r18: the scan netlist measured at 8,275 um2 before the first
       floorplan; the compact sign-off's goals check on ``die_area_um2``
   * - C4
     - The floorplan rounds the die height up to a whole row pair, which
       lowers utilization by up to 0.72 points, and a later synthesis that
       saves 1% of cell area then fails the +- 1 check.
     - serious
     - Synthesis is settled (release 1.1's netlist as it stands) before the
       outline is derived, the height is rounded to the nearest row pair,
       and the specification states the band of the outline: 64 to 66% for
       8,095 to 8,453 um2 of scan cells.
     - The own utilization check on the compact floorplan (65.01% against
       65 +- 1) and the floorplan check in CI
   * - G1
     - A 16-entry command FIFO whose entries are freed only when the core
       sees a burst's first beat (about 111 ns after the push) carries at
       most about 7.7 GB/s of four-beat bursts once they queue, against
       8.13 GB/s needed at 1,000 MHz, and a full FIFO withdraws the header
       line fetched ahead.
     - serious
     - The FIFO keeps eight entries, each freed when the fabric takes it,
       through a command read pointer returned in Gray code and cleared by
       the crossing handshake. The header cache keeps its line fetched ahead
       while the fetch unit pushes a tile.
     - Run r23: at 1,000 MHz the share of aclk cycles at eight bursts fell
       from 80.3% to 0%, and no header line was fetched on demand. The
       crossing check of the grade's sign-off passes with the command read
       pointer as a third Gray crossing (runs r24 and r25).
   * - G2
     - Two tiles reserved back to back push 16 four-beat bursts, which the
       fabric takes before the first beat returns, and a 4-bit count of
       outstanding bursts wraps to 0. A core reset then sees the fabric
       drained and the crossing restarts with bursts in flight, whose beats
       land as the next tiles' data.
     - serious
     - The count is 8 bits (128 reserved one-beat bursts at most) and its
       assertion is at 128.
     - ``core_reset_inflight`` of the grade's own bench: up to 34 bursts in
       flight at a reset, the memory answering each burst 25 ns after the
       one before, every texel after the reset checked. It passes on the
       grade's RTL, and fails on data with a 5-bit count (planted fault
       ``drain_count_narrow``).
   * - G3
     - If a lane picks word n and then n+1 in the next cycle and word n is
       refused, word n+1 reaches the lane first and is unpacked as word n.
     - serious
     - Not needed as the RTL stands: a lane is picked again only after its
       last read was taken or refused, and the job-start losses were
       removed by one more word in each lane's store instead, held in a
       spare register (run r23). An assertion checks the order of words
       into every lane in every run.
     - ``lane_word_order`` in every bench run, seen to fail on a dispatcher
       that reads a word twice; ``header_fill_job_start`` of the grade's own
       bench passes on the grade's RTL.
   * - G4
     - The draft gave 66% starting utilization and 70% placed density, and
       its added area did not agree with the RTL's, so the compact's
       65 +- 1 check would fail.
     - serious
     - The grade's own floorplan check is to hold the outline and pins to
       1.2's and the starting utilization to at most 68.5%, derived in the
       specification.
     - The grade's floorplan check: 67.15% with the five-word store and its
       gated slots (71.17% with the six-word store, run r23). Cell density
       67.7% of the rows at placement and 72.5% routed, sign-off's placed
       utilization 73.7% (run r24).
   * - G5
     - Quadrants 1 to 3 start at ``q * TILE_PITCH * 16`` bytes and need not
       be 64-byte aligned, so each can have a chunk that straddles a 4 KB
       page. A tile then takes up to 23 bursts, not 20.
     - minor
     - The specification sizes the bursts in flight from 23. The burst issue
       splits a chunk at a page as it split a quadrant.
     - Case file ``pages`` in the bench's ``cases`` run of the grade's design
       file, and the chunk order checked at the port by the grade's own
       bench. Both pass on the grade's RTL.
   * - G6
     - Only each quadrant's first chunk moves earlier. With width 7 in the
       top subblocks of quadrant 3, lane 3 needs word 4 about 12 cycles into
       its job, so the lead gained is about 5 ns rather than 20. The seeded
       runs keep every quadrant at 8 words.
     - minor
     - Rate runs with such tiles and with unequal quadrant lengths, reported
       beside the seeded ones.
     - ``rate_wide`` and ``rate_unequal`` of the grade's own bench, seeds 1
       to 16 at 850 to 1,000 MHz (run r23): four pixels a cycle at 850, 900
       and 1,000 MHz. ``rate_unequal`` falls short in 11 of 16 seeds at
       950 MHz (3.624 pixels a cycle), and ``rate_wide`` at 960 MHz, where
       tiles outlive the eight tile-buffer slots' 512 cycles (open).
   * - W1
     - With three or five lanes the first draft's rule, that lane 0 starts a
       job only when every lane holds one, never starts some tiles. With
       three lanes a single tile leaves lane 0 holding quadrant 3 while lanes
       1 and 2 are empty, and a configuration packet behind it then waits
       for ever.
     - serious
     - Lane 0 starts whenever its own queue holds a job, as in release 1.3.
       In release 1.4 lanes 1 and up start a job only in a round in which
       lane 0 started one, which still left a tile's last jobs on lanes 1
       and up waiting for a later tile at three and five lanes. From
       release 1.7 lane ``d`` starts its ``k``-th job once lane 0 has
       started its own ``k``-th job, so no lane waits for a job that is not
       yet handed out.
     - Closed in release 1.7. ``lane_tail`` and ``make lanes`` run the
       release bench at three and five lanes. They fail on release 1.6 and
       pass on 1.7, and the bench finds the planted fault
       ``lanes_start_alone``.
   * - W2
     - The draft did not say what a fabric reset does to jobs already handed
       out. If a lost fetch withdrew the jobs of some lanes, the queues would
       fall out of step and every later tile would be split again.
     - serious
     - A tile's error flag is fixed when its header is read, before any job
       is handed out, and a lost fetch never withdraws a job: the jobs run
       and read their words as errors. Only a core reset removes queued jobs,
       together with the start flag. The specification now says so.
     - ``resets_midtile`` and ``core_reset_inflight`` of the grade's own
       bench, and the main bench's ``fabric_reset`` and ``resets`` runs, on
       release 1.4's RTL.
   * - W3
     - With the draft's rule, lane 3's job arrives three cycles after lane
       0's and the AND was one cycle old, so a tile whose first job reached
       lane 0 up to about four cycles before lane 0's start lost a round that
       release 1.3 did not lose. Near the slots' 512 cycles that could cost
       rate at some clocks.
     - serious
     - The rule of W1 keeps release 1.3's cut-off at lane 0's round start,
       so no tile starts later than in release 1.3.
     - The rate runner's sweep of release 1.4 from 850 to 1,000 MHz in 10
       MHz steps, seeds 1 to 32 (run r29).
   * - W4
     - With payload reads always first, a backlog of payload words after the
       texel port held the lanes back keeps the port busy in nearly every
       cycle, and a header line fetched on demand waits a few hundred cycles
       (about 370 at 850 MHz for a ring of 17-word quadrants).
     - minor
     - The header cache takes the port once it has waited 16 cycles, so a
       line of four words waits at most about 68 cycles.
     - ``header_fill_job_start`` and ``backpressure`` runs on release 1.4's
       RTL; the wait bound is argued, not measured.
   * - W5
     - The draft gave no reset value for its new flops, and the first round
       start after a core reset reads one of them.
     - minor
     - The start flag is cleared by a core reset, so the first round after
       it runs empty unless lane 0 holds a job.
     - The four-state check of release 1.4 and the main bench's
       ``core_reset`` and ``resets`` runs.
   * - W6
     - The grade's section gave the placeable area as 13,418.3 um2 where its
       own figures give 13,418.5, and 8,906 um2 of cells with the macros is
       68.53% of the core. At exactly 68.5% the cells may reach 8,900.6 um2,
       which leaves about 240 um2 over the grade's scan netlist.
     - minor
     - The figures are corrected. The spare cells are placed after global
       placement and count in the placed density, which leaves about
       277 um2 under the 75% ceiling.
     - The floorplan check and the placed density of release 1.4 (run r30).
   * - W7
     - The plan said that 24 extents remove the wait without a latency
       range. At 1,000 MHz and 120 ns the fetch of quadrant 3's first word
       can take 173 cycles plus 8 to the job start, against the lead of about
       181 that the lane queues allow, and four 32-word tiles with three
       header lines in the ring leave 30 words, so the next tile still waits
       for ring words.
     - minor
     - The specification now says that the change removes the extent wait
       only, that the lane queues and the ring words still bound the lead,
       and that a longer latency needs a deeper ring and lane queues. The
       specification's memory latency is 100 ns.
     - The rate runner's latency sweep of 60 to 160 ns at 1,000 MHz, seeds
       1 to 16 (run r33).
   * - W8
     - If the jobs of tiles lost in a fabric reset reported their chunks done
       after the handshake had cleared the queue, a new tile reserved at the
       same ring words would have the same keys, and a stale report would
       release its round before every lane had read it.
     - none
     - The case cannot occur. The ring drains in ``LOST`` as the lanes read
       the lost words as errors, and the handshake clears the queue only
       once it is empty, so every report reaches its own extent first. The
       change of release 1.4 section now says so.
     - The main bench's ``fabric_reset`` and ``resets`` runs and the grade
       bench's ``resets_midtile`` on release 1.4's RTL.
   * - W9
     - With five lanes the lane queues can hold parts of five tiles, which
       need 29 extents, so 24 makes a tile wait for extents again.
     - minor
     - The specification states that 24 is enough for three and four lanes,
       and that with five the queue causes a wait, never a stop, since the
       lanes keep releasing older extents.
     - Argued in the specification. From release 1.7, ``make lanes`` builds
       five lanes and runs ``lane_tail``, the case files and ``traffic``
       with no stop. No rate is measured there.
   * - W10
     - After a core reset alone the queue holds extents of jobs that the
       reset removed. A header line reserved before the handshake would be
       cleared by it, and the header cache would wait for it forever.
     - none
     - The case cannot occur, because nothing is reserved outside ``RUN``.
       The specification now says so.
     - The main bench's ``core_reset`` and ``resets`` runs, with a request
       in the first cycle after each reset, and the grade bench's
       ``core_reset_inflight``.
   * - W11
     - Before the first handshake the 5-bit extent pointers can hold 24 to
       31, which index entries that the queue does not have, where every
       code of the 16-entry queue was legal.
     - minor
     - The handshake clears the pointers before ``RUN``. An assertion holds
       both pointers under 24 and the count at most 24 in ``RUN`` and
       ``LOST``.
     - The assertion in every run, and the main bench's ``resets`` runs
       from a random two-state start under Verilator.
   * - W12
     - The 75% placed-density ceiling was not checked again with the larger
       queue and the spare cells.
     - minor
     - The specification gives the scan netlist's figure (8,779.9 um2,
       67.8%), and the placed density with the spares is read at global
       placement.
     - The floorplan check and the placed density of release 1.4 (run r34).
   * - F1
     - A tile whose quadrants are longer than their codes need (17 words,
       width codes 0) completes once its lanes have decoded, while their
       unpackers still wait for the surplus words. A fence is then applied
       with 2 reads outstanding at the AXI port, and with a 40-cycle pause
       of the slave after each address, 15 of the tile's 26 reads are
       issued after the drain point. A tile that a lane finds in error
       early does the same.
     - serious
     - Release 1.5 states the case as an exception of the drain point.
       Release 1.6 fixes it: every packet also waits for the fetch unit's
       ``fetch_idle`` (the crossing running or lost and the ring empty),
       made from spare cells on 1.5's routed database.
     - Closed in release 1.6. The bench checks the strict drain at every
       fence in every run, and ``fence_drain`` (also run inside
       ``directed``) drives surplus and early-error tiles with and without
       a slave that pauses 40 cycles after each address. It fails on
       release 1.5 (run r40) and passes on 1.6 (runs r41 and r42).
   * - F2
     - The same case with an AXI_ATTR packet after the tile: reads 21 to
       26 of a tile taken before the packet leave with the new ARCACHE,
       against the read attributes rule, and the assertion
       ``attr_held_while_issuing`` fails. Release 1.4 has the same fault.
     - serious
     - Fixed in release 1.6 by the same term as F1. Releases 1.4 and 1.5
       keep it, as an erratum in the integration notes.
     - Closed in release 1.6. ``surplus_attributes`` (also run inside
       ``directed``) applies AXI_ATTR behind a surplus tile with the slow
       slave and checks every read of that tile at the AXI port for the
       old value, with the assertion in the run. It fails on release 1.5
       (run r40) and passes on 1.6 (runs r41 and r42).
   * - F3
     - With ``tex_ready`` at 0, 293 texture requests are taken (288 in the
       queue, four in the texel output, one in the port register) before a
       packet, not 292.
     - minor
     - The interface now says 293.
     - ``directed``'s fence behind a full queue, which takes exactly 293.
   * - F4
     - An address offered on ``axi_arvalid`` when a core reset came is
       accepted after the reset and after a fence's drain point, which the
       text on reads issued before the reset did not cover.
     - minor
     - The interface's core-reset exception now covers every read whose
       address was requested before the reset, accepted or not.
     - ``core_reset``'s fence through the release with a header fetch of a
       lost request accepted and held back, which drains with that burst
       outstanding. An address not yet accepted when the reset comes is not
       driven by the bench.
   * - F5
     - A first run of the ECO stage, with the detailed router limited to
       M2 to M4, left 68,798 violations, 8,998 nets routed anew, clk setup
       at +10.3 ps and hold at FF at -11.4 ps.
     - serious
     - The detailed router now gets the flow's layer range, and the stage
       routes only the 16 touched nets: 0 violations, every timing figure
       equal to release 1.4's.
     - The ECO run record, and sign-off's frozen check with
       ``nets_rerouted`` 16.
   * - P1
     - Extent keys repeat. A tile's extents are found by its first ring
       word (7 bits) and the chunk round, so a tile that starts 128 words
       after an older tile whose later rounds are still in the ring shares
       their keys. In the reviewer's case (a 68-word tile at word 93, a
       60-word tile and a 16-word tile that reserves at word 93 once the
       first tile's first round is released), the first tile's chunk-done
       strobes count down the third's round-1 extent, which never reads as
       done. The ring's head stops there and request 35 is not returned
       within 20,000 cycles. Releases 1.4 and 1.5 fail the same way.
     - serious
     - Fixed in release 1.7, a new layout, since the fix needs about 24
       comparators, far beyond the spare cells. The key holds the ring's
       wrap bit (8 bits, ``tile_key`` and ``pchunk_tile``), so no two live
       tiles share it. Releases 1.4 to 1.6 keep the fault.
     - Closed in release 1.7. ``ring_keys`` and ``ring_alias`` run at the
       end of ``directed``. They fail on release 1.6 and pass on 1.7, and
       the bench finds the planted fault ``extent_key_unlapped``.
   * - P2
     - The draft's cost figures were wrong: a surplus tile adds 33 cycles,
       not 10 to 20, because the lanes' queues stay full while they decode
       and most of the surplus is read after the tile completes; an early
       error tile adds 13, not about 90, because an error lane still runs
       its 64-pixel round; and a slave that pauses after each address adds
       the pause for every burst still to be issued (1,013 cycles at 40
       cycles), not the pause once.
     - minor
     - The specification gives the measured figures and the rule per
       burst.
     - The reviewer's probes at 1.0 and 1.176 ns, 100 and 120 ns of memory
       latency and the slow slave (run r40).
   * - P3
     - A header line fetched ahead that waits to be taken when a fabric
       reset comes cannot be taken outside RUN, and ``line_pending`` holds
       a packet until the fabric is back: a fence taken 4 cycles into a
       400 ns fabric reset was applied 200 cycles after ``arst_n`` rose.
       The draft named two cases of waiting for the end of a fabric reset,
       not three.
     - minor
     - The specification lists the third case. Every case ends once the
       fabric is out of reset, so no packet waits for ever.
     - The reviewer's probe (run r40). The bench's ``fabric_reset`` fences
       pass but do not time this case.
   * - P4
     - The interface said that a fence in the first cycle after a fabric
       reset waits for the handshake, about 40 cycles. A fence offered on
       the first edge after ``arst_n`` rises is applied 3 cycles later,
       while the crossing is still in LOST; one offered 1 to 5 edges later
       waits 30 to 36 cycles.
     - minor
     - The interface now says that the wait depends on when the fence is
       offered, up to about 40 cycles.
     - The reviewer's probe (run r40) and ``fabric_reset``'s fences in the
       first cycles after the reset, which allow the wait.
   * - P5
     - The draft gave group 16's spares left after 1.6 as one INV, where
       three INV and a NOR2 were left.
     - minor
     - The edit changed after P6, and the specification lists what each
       group keeps.
     - The ECO stage's query log (run r40).
   * - P6
     - The draft's edit took ``net4386`` and the existing zero test
       ``u_fetch._03660_``, both of which run on M7 in release 1.5. The
       stage routes a touched net anew, so M7 and V6 changed (0.41 um2 of
       M7), and a second edit with its fetch-side part in group 26 still
       put one M7 segment on two nets.
     - serious
     - The edit joins only nets that run on M1 to M4 in release 1.5: the
       count flops' QN outputs, the reserve and crossing terms and the
       header cache's idle terms, with both parts beside their nets (groups
       16 and 25). M7 and V6 keep every shape.
     - The layer comparison of run r40 and sign-off's frozen check, which
       holds M7 and V6 (runs r41 and r42).

Review of release 1.7
---------------------

The RTL change of release 1.7 (extent keys with the ring's wrap bit, the
lane start rule by job count, and jobs cut at the words that their codes
need) was reviewed in the same way. The review worked concrete cases
through the change with simulator probes, about 1,000 runs of random cut,
surplus and short tiles, width codes above 8, error beats, packets and
resets, with the resets swept over every offset after a tile's first
payload beat:

* A probe compared the dispatcher's word count with the lane's, job by job,
  over about 639,000 jobs, among them codes above 8, codes that need more
  words than the length, error beats on the first, second, needed and
  surplus words, 907 core resets and 2,118 fabric resets. No job differed.
* The start counts reached at most 2 at three and five lanes, and 1 at four
  lanes.
* At four lanes 156 rate runs gave the same figures and tile spacings on
  releases 1.6 and 1.7.
* 3,485 fences drained with no read outstanding.
* Stress runs with ``CHUNK_WORDS`` at 2 and at 8 passed.

None of its findings comes from the RTL change itself:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The documents still described release 1.6. The specification said
       that a lane gets exactly ``units`` words for each job, that an
       extent leaves the queue only once every word in it is read, that
       lanes read the surplus and a lane in error reads its quadrant to the
       end, and that no lane waits for lane 0 forever because lane 0 gets
       the first job of each row. The integration notes kept the erratum
       of repeated extent keys.
     - minor
     - The specification, the interface and the integration notes now
       state release 1.7's rules, with a section on the three mends, and
       the erratum is removed.
     - The review's reading of the documents against the RTL.
   * - N2
     - Not from release 1.7, and release 1.6 has it too. The interface's
       progress rule (every request returns within 20,000 ``clk`` cycles
       while the slave answers every read address within 200 ``clk``
       cycles) fails with a slave that accepts each read address 100
       ``aclk`` cycles (about 167 ``clk`` cycles) after the last and
       answers 15 ns later, within the 200 cycles. On a stream of 68-word
       tiles with full-width codes, one quad a tile and ``tex_ready`` at 1,
       each tile takes about 3,400 ``clk`` cycles, and the seventh request
       misses the bound (``request 6 not returned within 20000 clk
       cycles``), on 1.6 and 1.7 at four lanes and on 1.7 at five. Up to
       seven tiles ahead, 24 bursts each, at 200 ``clk`` cycles a burst
       take about 34,000 ``clk`` cycles.
     - medium
     - Closed with no change to the design. The interface's progress rule
       now also limits how long the slave may hold a read address, and
       gives no bound for a slower slave. The specification derives the
       bound (Sizes and rates).
     - The review's probe ``cutstress`` with ``+cs_long=1
       +cs_arhold=100 +cs_latency=15 +cs_burst=1``, which is not part of
       the bench, for the slow slave. At the new limits a probe outside
       the bench requested one quad from each of 288 fresh 68-word tiles,
       each in a header line of its own, with addresses taken 12 ``aclk``
       cycles apart and the first beat about 200 ns later, at 1.0 ns. The
       longest wait was 4,365 cycles at four lanes, 5,377 at three and
       4,367 at five. The bench checks the bound in every run, but none of
       its runs drives a slave at these limits.
   * - N3
     - Not from release 1.7, and release 1.6 has it too. ``CHUNK_WORDS``
       = 16 fails at reset, since ``tile_rounds = (longest + 15) >> 4``
       is held in 5 bits and wraps for a longest quadrant of 17 words,
       while the specification gives no legal range for ``CHUNK_WORDS``.
     - minor
     - Open. The design is built at ``CHUNK_WORDS`` = 4 only. The legal
       range is to be stated with the next change (2, 4 and 8 were seen to
       work).
     - The review's stress runs at ``CHUNK_WORDS`` 2, 8 and 16.

The review did not examine synthesis, area, scan, equivalence, the gate
level or the layout, nor the timing of the new path from the staging read
data through the code sums. It ran no ``CHUNK_WORDS`` of 1 or other than a
power of two, and no lane count outside 3 to 5. The grade's bench was not
run at three or five lanes, because its round check assumes four lanes.
