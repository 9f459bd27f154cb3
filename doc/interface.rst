FBCD interface
==============

FBCD takes texture requests for quads of 16x16 RGBA8 tiles, fetches each tile's
header and compressed payload over AXI4, decodes the tile into its tile buffer
and returns every requested quad, in request order, on the texel port.
This document gives everything that is seen at the ports: the pins, the
configuration registers, the tile format in memory, the return order and
latency, what happens where two requests meet on one tile or resource, and
what each reset does. The testbench is written from it.

Clocks, resets and modes
------------------------

=========  =====  ==========================================================
Port       Dir    Description
=========  =====  ==========================================================
clk        in     Core clock, 850 MHz (1.176 ns). Every ``req_`` and ``tex_``
                  port is timed on its rising edge.
rst_n      in     Core reset, active low, asynchronous to both clocks.
aclk       in     AXI fabric clock, 600 MHz (1.666 ns), asynchronous to
                  ``clk``. Every ``axi_`` port is timed on its rising edge.
arst_n     in     Fabric reset, active low, asynchronous to both clocks. The
                  AXI slave must be reset by the same signal.
scan_mode  in     1 in test modes. 0 in normal operation.
scan_en    in     Scan shift enable. 0 in normal operation.
scan_in    in     ``[7:0]``, scan chain inputs.
scan_out   out    ``[7:0]``, scan chain outputs. Driven low in the RTL; the
                  chains are stitched in the layout.
=========  =====  ==========================================================

In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In the ``shift``
mode both are 1 and both clocks run at 100 MHz.

Request port
------------

The request port is a valid/ready channel on ``clk``. A transfer takes place
on a rising edge where ``req_valid`` and ``req_ready`` are both 1. While
``req_valid`` is 1 and ``req_ready`` is 0 the requester holds every ``req_``
input stable. ``req_ready`` is 0 while the core domain is in reset (see
Resets).

=========  =====  ===========  ================================================
Port       Dir    Width        Description
=========  =====  ===========  ================================================
req_valid  in     1            A request is offered.
req_ready  out    1            FBCD takes the request on this edge.
req_kind   in     1            0: texture request. 1: configuration packet.
req_data   in     44           Fields below.
=========  =====  ===========  ================================================

Texture request (``req_kind`` = 0):

============  =============================================================
Bits          Field
============  =============================================================
[19:0]        Tile index ``i``.
[22:20]       Quad column ``qx``, 0 to 7. The quad covers pixel columns
              ``2*qx`` and ``2*qx+1`` of the tile.
[25:23]       Quad row ``qy``, 0 to 7. The quad covers pixel rows ``2*qy``
              and ``2*qy+1``.
[43:26]       Reserved, ignored.
============  =============================================================

Configuration packet (``req_kind`` = 1):

============  =============================================================
Bits          Field
============  =============================================================
[43:40]       Register number.
[39:0]        Value.
============  =============================================================

Configuration registers
-----------------------

Every register resets with the core domain, to 0 except for AXI_ATTR. A
packet with a register number not in this table (5 to 14, and 15 before
release 1.5) has no effect on any register, but it still acts as a barrier
and still invalidates both caches. Register 4 exists from release 1.1 on, and
register 15 from release 1.5 on. In release 1.0 it is not in the table,
and the read attributes are the constants that the AXI port table gives for
that release.

======  ============  ======  ===============================================
Number  Name          Bits    Meaning
======  ============  ======  ===============================================
0       HEADER_BASE   [39:6]  Byte address of the header of tile 0. Bits
                              [5:0] of the value are ignored (64-byte
                              alignment).
1       PAYLOAD_BASE  [39:6]  Byte address of the payload of tile 0. Bits
                              [5:0] are ignored.
2       TILE_PITCH    [9:0]   Distance between the payloads of two
                              consecutive tiles, in 64-byte units. The
                              payload regions of a tile's four quadrants
                              are ``TILE_PITCH * 16`` bytes apart.
3       QUANT_MODE    [1:0]   Quantizer mode ``m``. A step code ``s`` of
                              the header gives a shift of ``s + m``.
4       AXI_ATTR      [10:0]  Read attributes of every AXI read: ARCACHE in
                              bits [3:0], ARPROT in [6:4] and ARQOS in
                              [10:7]. Resets to 0x02F: ARCACHE 4'b1111
                              (normal, write-back, read and write
                              allocate), ARPROT 3'b010 (unprivileged,
                              non-secure, data) and ARQOS 0. Release 1.1.
15      FENCE         \-      Release 1.5. Writes nothing and keeps both
                              caches: a barrier alone, which the shader core
                              uses to drain the block (see below). The value
                              is ignored.
======  ============  ======  ===============================================

Value bits outside the listed field are ignored. Addresses wrap modulo 2^40.

A configuration packet is a barrier. It is taken from the request port like a
texture request, but it is applied only once every texture request taken
before it has returned its texel, no tile fill is in flight and no header
line fetched ahead is in flight. From release 1.6 on it also waits until no
AXI read is outstanding or still to be issued for any request taken before
it, and after a core reset until the fabric domain has finished the reads
issued before the reset. Behind a full request queue it therefore
waits for up to 293 returns (288 queued requests, four in the texel
output and one in the port register). While it waits, ``req_ready`` is 0. When it is
applied, the register is written, every tile leaves the tile directory and
every header leaves the header cache, so that every later texture request
misses and is fetched with the new settings.

Fence (release 1.5)
~~~~~~~~~~~~~~~~~~~

A packet to FENCE waits and is applied exactly as every other configuration
packet, but it writes no register, and the tile directory and the header
cache keep every tile and header that they hold. Its only effect is the wait.
The shader core uses it to find the point at which FBCD is idle, for example
before it stops ``clk`` or changes its frequency.

The drain point of a fence is the first rising edge of ``clk`` after the edge
that took the fence at which ``req_ready`` is 1. ``req_ready`` is 0 from the
edge after the fence's transfer until the fence is applied, and it is 1 on
the edge after that, so no request is taken between the fence and its drain
point. At the drain point:

* every texture request taken before the fence has returned its quad on an
  earlier edge (its ``tex_valid`` and ``tex_ready`` transfer);
* no tile fill and no header line fetched ahead is in flight;
* no AXI read is outstanding at the AXI port, and none is still to be
  issued. In release 1.5 this has the two exceptions below. Release 1.6
  has neither.

The first exception, in release 1.5 only, is a tile whose lanes finish before its last payload
word has arrived. That happens when a quadrant's length is longer than its
codes need (the surplus is still fetched) or when a lane finds the tile in
error before its last word. The tile is complete, and its quads return,
once its four lanes have decoded their pixels, so a fence can be applied
while bursts of that tile are outstanding at the AXI port or are still
waiting in the fetch unit to be issued. They are issued and finished on
their own after the drain point, and their data is only drained from the
staging ring. A fence does not wait for them. A shader core that needs the
AXI port idle, and not only ``clk`` stoppable, must allow for this on
release 1.5 (see the integration notes). Release 1.6 applies every packet
only once the fetch unit has read out its staging ring, which is after the
last word of every such tile has arrived.

The second exception, in release 1.5 only, is a core reset. The fabric domain finishes, with
``axi_rready`` at 1, every read whose address was requested before a core
reset, including an address still offered on ``axi_arvalid`` when the reset
came, which is accepted later, and drops their data (see Resets). A fence
does not wait for them. If no texture request has been taken since the last
core reset, such reads can still be outstanding, or still be accepted, at
the drain point. Once a texture request taken after the reset has returned,
they are finished, because the fabric issues the reads of that request only
after it has finished them. In release 1.6 a packet taken after a core reset
waits for the handshake between the two domains, which follows those reads,
so a fence's drain point comes after them too.

A texture request taken after a fence, for a tile that the tile directory
held before the fence, is a hit: it returns within the hit latency below
and causes no AXI read. A header that the header cache held before the
fence is used again in the same way. A tile that completed as an error tile
before the fence has already left the directory, so a request for it after
the fence fetches it again.

A fence taken during a fabric reset, or just before one, waits for the tiles
in flight, which complete as the fabric reset rules below say, and keeps
every tile that completed correctly. Every burst that was in flight is lost
with the reset, so no AXI read is outstanding at its drain point. A fence in
the first cycle after the fabric reset ends is applied as soon as nothing
taken before it is waiting. In release 1.6 that includes the handshake
between the two domains that follows every fabric reset, once the core
domain has seen the reset end, so the wait depends on when the fence is
offered. A fence offered on the first edge after ``arst_n`` rises can still
be applied before the handshake, and one offered a few edges later waits at
most 40 ``clk`` cycles.

Texel port
----------

The texel port is a valid/ready channel on ``clk``, with the same rules as the
request port, FBCD being the sender. ``tex_valid`` is 0 while the core domain
is in reset (see Resets).

=========  =====  ======  =====================================================
Port       Dir    Width   Description
=========  =====  ======  =====================================================
tex_valid  out    1       A quad is offered.
tex_ready  in     1       The filter takes the quad on this edge.
tex_data   out    128     The four pixels of the quad.
tex_error  out    1       The quad's tile could not be decoded. ``tex_data``
                          is then 0.
=========  =====  ======  =====================================================

Exactly one quad is returned for every texture request, in the order in which
the requests were taken. Configuration packets return nothing.
``tex_data`` holds pixel ``(2*qx + dx, 2*qy + dy)`` of the tile in bits
``[64*dy + 32*dx + 31 : 64*dy + 32*dx]``, for ``dx`` and ``dy`` in 0 and 1. A
pixel holds R in bits [7:0], G in [15:8], B in [23:16] and A in [31:24].

Return rules
~~~~~~~~~~~~

The testbench checks these rules:

* Hit latency. A texture request for a tile that is valid in the tile
  directory, taken while no other texture request is waiting to return and
  while ``tex_ready`` is 1, has ``tex_valid`` asserted with its quad no later
  than the seventh rising edge of ``clk`` after the edge that took it. A
  tile stays valid in the directory at least until the next request that
  allocates a slot, or the next configuration packet to a register other
  than FENCE. So a request for the tile of the last returned quad,
  with no request in between, is such a hit.
* Progress. While ``tex_ready`` is held at 1, every texture request returns
  within 20,000 ``clk`` cycles after it was taken, provided the AXI slave
  takes every read address within 20 ``clk`` cycles after ``axi_arvalid``
  offers it, sends the burst's first beat within 200 ``clk`` cycles after
  taking the address and sends the beats of a burst without gaps. A slower
  slave delays the returns, and no bound is given for it. No pattern of
  tiles, headers, lengths or response codes may stop a request from
  returning.

AXI read port
-------------

FBCD is an AXI4 read master on ``aclk``. It issues only read bursts, so the
write channels do not exist at its ports.

============  =====  =====  ===================================================
Port          Dir    Width  Description
============  =====  =====  ===================================================
axi_arvalid   out    1      Read address valid.
axi_arready   in     1      Read address ready.
axi_araddr    out    40     Byte address, 16-byte aligned.
axi_arlen     out    8      Beats minus one, 0 to 15.
axi_arsize    out    3      Constant 4 (16 bytes a beat), the data width.
axi_arburst   out    2      Constant 1 (INCR), the only burst type used.
axi_arid      out    4      Constant 0. One ID, so data returns in order.
axi_arcache   out    4      Release 1.1: ARCACHE of AXI_ATTR, see below.
                            Release 1.0: constant 0 (device
                            non-bufferable).
axi_arprot    out    3      Release 1.1: ARPROT of AXI_ATTR. Release 1.0:
                            constant 0 (unprivileged, secure, data).
axi_arlock    out    1      Constant 0 (normal access).
axi_arqos     out    4      Release 1.1: ARQOS of AXI_ATTR. Release 1.0:
                            constant 0.
axi_rvalid    in     1      Read data valid.
axi_rready    out    1      Read data ready. 1 at every ``aclk`` edge from
                            the fourth after ``arst_n`` rises until it
                            falls again.
axi_rdata     in     128    Read data. Byte ``k`` of the beat is at bits
                            ``[8k+7:8k]``.
axi_rresp     in     2      OKAY (0) or EXOKAY (1) mark good data. SLVERR (2)
                            and DECERR (3) mark an error.
axi_rlast     in     1      Last beat of the burst.
axi_rid       in     4      Ignored, since only ID 0 is used.
============  =====  =====  ===================================================

Every burst is INCR, at most 16 beats long, and never crosses a 4 KB address
boundary. While the fabric domain is in reset ``axi_arvalid`` and
``axi_rready`` are 0 (see Resets). Read addresses are taken in issue order
and all of them use one ID, so the data of each burst arrives in the order
of its address.

Read sequence of a tile
~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.2 read a tile's payload quadrant by quadrant: quadrant 0
from its first word to its last, then quadrants 1, 2 and 3, each as bursts
of at most 16 beats split at 4 KB boundaries.

The 1,000 MHz grade (release 1.3) reads the four quadrants interleaved, in
chunks of at most four words. Let ``L_q`` be the length of quadrant ``q`` in
beats and ``A_q`` its first byte address (see Quadrants below). Round ``r``
(0, 1, 2 and on) reads, for ``q`` = 0, 1, 2, 3 in turn and only where
``L_q > 4r``, the beats ``4r`` to ``min(L_q, 4r+4) - 1`` of quadrant ``q``
as one INCR burst at ``A_q + 64r``. A chunk that would cross a 4 KB boundary
is read as two bursts, the first ending at the boundary. The rounds go on
until every quadrant is read. For example, lengths 5, 2, 8 and 3 give
bursts of 4, 2, 4 and 3 beats in round 0, then 1 and 4 beats (quadrants 0 and
2) in round 1.

In every release the bursts of one tile are issued in that order with no
other read between them, so a header line read (four beats) falls only
between two tiles' bursts. Releases 1.0 to 1.2 have at most nine bursts
outstanding, as an assertion checks in every run. In release 1.3 only the staging buffer's 128 beats bound them.

Read attributes (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every read that FBCD issues is caused by one texture request: a header line
by the request whose lookup missed it, a header line fetched ahead by the
request whose lookup started that fetch, and a payload burst by the request
that allocated the tile. ``axi_arcache``, ``axi_arprot`` and ``axi_arqos``
of a read carry the AXI_ATTR value in force when that request was taken.
This holds for every part of a burst split at a 4 KB boundary, and for a
read whose data is still arriving when a later packet is applied. The value
in force is that of the last AXI_ATTR packet applied since the last core
reset, or the reset value 0x02F if there was none. Because a packet is a
barrier, every read for a request taken before the packet carries the old
value and every read for a request taken after it the new one. Releases 1.4
and 1.5 break this for the reads of a tile that completed before its last
word arrived (a surplus or an early error, as in the fence's first
exception), which can leave after the packet with the new value. Release
1.6 applies the packet only once those reads have finished. The three
outputs are defined only while ``axi_arvalid`` is 1. A fabric reset leaves
AXI_ATTR as it is.

With the reset value every read is a normal, cacheable, non-secure access,
so the L2 fabric may allocate the lines that neighbouring tiles read again.
Software that needs device or secure reads writes AXI_ATTR before its first
texture request.

Tile format
-----------

Header
~~~~~~

The header of tile ``i`` is the 64-bit little-endian word at byte address
``HEADER_BASE + 8*i``. Eight consecutive headers form a 64-byte line, which
is fetched as one burst of four beats.

=============================  ==============================================
Bits                           Field
=============================  ==============================================
``[8q+7 : 8q]``                Length of quadrant ``q`` (0 to 3) in 16-byte
                               units. A length outside 1 to 17 makes the
                               tile an error tile.
``[32+8q+2c+1 : 32+8q+2c]``    Step code of quadrant ``q`` and channel ``c``
                               (0 R, 1 G, 2 B, 3 A).
=============================  ==============================================

Quadrants
~~~~~~~~~

Quadrant ``q`` covers pixel columns ``8*(q mod 2)`` to ``8*(q mod 2)+7``
and rows ``8*(q div 2)`` to ``8*(q div 2)+7``. Its payload begins at byte
address ``PAYLOAD_BASE + i*TILE_PITCH*64 + q*TILE_PITCH*16`` and is as long as
the header says. A quadrant is coded on its own, from the stream of bits that
its payload forms: stream bit ``n`` is bit ``n mod 8`` of payload byte
``n div 8``.

* Bits 0 to 63 hold sixteen 4-bit width codes. Code ``k`` is in bits
  ``[4k+3:4k]`` and gives the width of the residuals of subblock ``k div 4``
  and channel ``k mod 4``. Subblock ``b`` covers the 4x4 pixels of the
  quadrant with ``x div 4 = b mod 2`` and ``y div 4 = b div 2``, where ``x``
  and ``y`` count from the quadrant's corner. A width is 0 to 8 bits. A code
  above 8 makes the tile an error tile.
* The residuals follow from bit 64, pixel by pixel in raster order (``y``
  then ``x``, each 0 to 7), and in each pixel channel by channel from R to A.
  Each residual is a two's-complement number of its subblock's and channel's
  width, least significant bit first. A width of 0 takes no bits and gives a
  residual of 0.

A quadrant therefore needs ``64 + 16 * (sum of the sixteen widths)`` bits.
If that is more than ``128 * length`` the tile is an error tile. A payload
longer than its codes need is legal. Its surplus is fetched, and it is
neither decoded nor checked.

Reconstruction
~~~~~~~~~~~~~~

Let ``m`` be QUANT_MODE, ``s`` the step code of the quadrant and channel, and
``e`` the residual. Each channel value is rebuilt as

``v = clamp(p + (e << (s + m)), 0, 255)``

where the shift is arithmetic (multiplication by ``2^(s+m)``) and ``p`` is the
prediction from the already rebuilt neighbours of the same quadrant and
channel: ``a`` on the left, ``b`` above and ``c`` above-left.

* For ``x > 0`` and ``y > 0`` the prediction is the median edge detector:
  ``min(a, b)`` if ``c >= max(a, b)``, ``max(a, b)`` if ``c <= min(a, b)``,
  and ``a + b - c`` otherwise.
* On the top row (``y = 0``, ``x > 0``) it is ``a``.
* On the left column (``x = 0``, ``y > 0``) it is ``b``.
* At the corner (``x = 0``, ``y = 0``) it is 128.

Error tiles
~~~~~~~~~~~

A tile is an error tile if any of these holds: its header line arrived with
an error response on any beat; a quadrant length in its header is outside 1
to 17; a width code above 8 in any quadrant; any quadrant needs more bits
than its length gives; or a beat that its decode reads arrived with an error
response. Beats of the surplus of a quadrant are not decoded, and their
response code does not count. Every quad returned from an error tile has
``tex_error`` = 1 and ``tex_data`` = 0.

A tile that completes as an error tile leaves the tile directory at once. It
serves only the texture requests that were looked up in the directory before
it completed, and the next request for the same tile index fetches it again.
A request is looked up on the edge after the one that takes it, or later if
it waits in the port register. A header line with an error is
never entered into the header cache, and it evicts no header that the
cache holds.

The tile directory and the header cache
---------------------------------------

FBCD keeps eight decoded tiles in the tile buffer, listed in an 8-slot tile
directory by tile index. A texture request looks the tile up when it is
taken. On a hit it is counted on the slot. On a miss a free slot is allocated
and filled. A slot is free when no taken request still waits on it and no
fill is in flight for it; a free slot still holds its tile, which later
requests can hit. A slot is empty when it holds no tile: after a core reset,
after a packet that empties the directory, and once the error tile that it
held has no request left waiting on it. The slot allocated on a miss is the
lowest-numbered empty slot, or, with none empty, the next free slot in
round-robin order after the last allocated one. When no slot is free,
``req_ready`` is 0 until one is. The request that finds no free slot waits
in the port register, so one request more than the free slots may be taken
before ``req_ready`` falls.

Taken texture requests wait in a request queue of 288 entries until their
quads are read. With ``tex_ready`` held at 0 and the tile valid, FBCD takes
exactly 294 texture requests before ``req_ready`` falls: 288 in the queue,
four quads read into the texel output, one in the port register and one in
the skid register behind it. A request can be taken again from the third
``clk`` edge after a quad leaves the texel port. A full queue of whole-tile
requests refers to six tiles at most, so the queue, and not the eight slots,
limits how far requests run ahead only when the filter reads many quads of
each tile.

The header cache holds 128 headers, in 64 sets of two ways, set by bits
[5:0] of the tile index. A header miss fetches the 64-byte line of eight
headers that holds it and enters all eight into their sets. In each set a
header goes into the way that already holds the same tile, else into an
empty way (way 0 first), else into the way that was used less recently. A
lookup that hits, and a fill, make their way the more recently used one.

The header cache also fetches one line ahead, so a stream of consecutive
tiles never waits for a header. Line ``L`` holds tiles ``8L`` to ``8L+7``.
After a lookup in line ``L`` has read its header, line ``L+1`` is checked,
unless a line fetched ahead is pending or the last check was made for line
``L``. If its first header, tile ``8L+8``, is not in the cache, line ``L+1``
is fetched. A lookup that waits while the fetch unit cannot take that line
withdraws it, and the next lookup checks again. A packet that empties the
cache also clears the record of the last check. Line 0 follows line
0x1FFFF. At most one header line is in flight at a time, and header lines
are read from AXI in the order of their lookups. A lookup that needs the
line in flight waits for it and does not fetch it again. If that line
arrives with an error, the waiting tile is an error tile, no header of the
line enters the cache, and a later lookup in the line fetches it again.

Because line ``L+1`` can be held before any request asks for its tiles,
headers in memory may be rewritten only ahead of a configuration packet,
which clears the header cache. A header rewritten without one can be read
stale.

Ordering where requests meet
----------------------------

============================================  ==================================
Case                                          Outcome
============================================  ==================================
Two requests for a tile that is still         Both are counted on the slot and
filling                                       return, in order, once it is
                                              valid. The tile is fetched once.
A request for a tile whose slot is freed      A hit taken on the edge where the
in the same cycle                             last waiting request reads the
                                              slot keeps the slot; the tile is
                                              not fetched again.
A configuration packet behind queued          It waits until every earlier
requests and fills in flight                  request has returned and no fill
                                              is in flight, then applies.
                                              Requests behind it wait for it.
A header fill against a lookup on the         Both complete. Which goes first
single-port tag memory                        is free. A lookup never sees
                                              half a line.
Header fills and payload reads on the         Both complete. Which goes first
staging read port                             is free.
An error tile against later requests          Requests taken before it
                                              completed return ``tex_error``;
                                              later ones fetch the tile again.
Two tiles in one header line                  The line is fetched once. A
                                              lookup during its fill waits
                                              for the fill. Both decode
                                              correctly.
A lookup in a header line that is             It waits for that fetch and
being fetched ahead                           uses it; the line is fetched
                                              once. An error in it makes the
                                              waiting tile an error tile.
A configuration packet while a header         It waits until the line's
line fetched ahead is in flight               fill ends, then applies, and
                                              the line is cleared with the
                                              rest of the header cache.
A fence behind queued requests, fills or a    It waits as any packet does,
header line fetched ahead (release 1.5)       then applies. The tiles and the
                                              line stay in the caches.
A texture request in the cycle after a        It is taken at the drain point
fence is applied, for a tile that the         at the earliest, is a hit and
directory holds (release 1.5)                 returns within the hit latency,
                                              with no AXI read.
A packet to register 0 to 14 after a          It applies as in release 1.4
fence (release 1.5)                           and empties both caches; the
                                              fence changes nothing for it.
Two fences back to back (release 1.5)         The second is taken at the
                                              first's drain point at the
                                              earliest and applies when it
                                              reaches the port register, as
                                              nothing is left to wait for.
============================================  ==================================

Resets
------

Each clock domain has its own reset, and a reset of one domain alone leaves
the other running. Each reset must be held low for at least 40 ns. Both
clocks must run while either reset is low. ``rst_n`` must span 34 rising
edges of ``clk``, and ``arst_n`` 24 of ``aclk`` and 34 of ``clk``, because
the core sees a fabric reset on ``clk``. A reset may be asserted at any time
while both clocks run, including in the middle of any transfer, and both may
be asserted in any order or overlap.

Core reset (``rst_n``).
  Every texture request and configuration packet that was taken is lost,
  and no quad is returned for it. The configuration registers take their
  reset values, and the tile directory and the header cache are cleared.
  ``req_ready`` and ``tex_valid`` are 0 at every ``clk`` edge from the
  fourth after ``rst_n`` falls through the third after it rises. A transfer
  on one of the first three edges after the fall is lost with the rest. The
  fabric domain finishes every burst already issued on AXI with
  ``axi_rready`` at 1, drops the data and then issues new bursts only for
  requests taken after the reset. Until the fabric sees the reset, at most
  3 ``clk`` and 3 ``aclk`` cycles after ``rst_n`` falls, it can still issue
  reads queued for requests taken before the reset, with the attributes
  that those requests were taken with.

Fabric reset (``arst_n``).
  ``axi_arvalid`` and ``axi_rready`` are 0 at every ``aclk`` edge from the
  fourth after ``arst_n`` falls through the third after it rises, and
  ``axi_rready`` is 1 at every later edge while the fabric domain is out of
  reset. Every burst that was in flight is lost. The AXI slave, reset by
  the same signal, sends no further beat of those bursts. Every tile whose
  data was lost completes as an error tile, so every taken texture request
  still returns. A tile whose header or payload fetch was in flight (from
  the edge that takes the request that allocates it until every beat of its
  header line and payload has arrived) when ``arst_n`` fell, or started
  within three ``clk`` edges after it fell, may complete either as an error
  tile or correctly; every other tile decodes correctly, and tiles that were
  already decoded stay valid. Fetching resumes once the fabric domain is out
  of reset.

After either reset ends, the first request may be offered on the first edge;
``req_ready`` shows when it is taken.
