Reference model and test cases
==============================

The reference model in ``model/fbcd_model.py`` defines the decoded texels bit
for bit. It reads a tile the way FBCD does, from the header and the four
quadrant payloads, and follows the section Tile format of the FBCD interface
document rule by rule: header fields, the quadrant bit stream, width codes,
two's-complement residuals, the shift by ``s + m``, the median edge detector
with its top row, left column and corner rules, the clamp and every error
rule.

The model is plain Python with integer arithmetic, so nothing depends on
numeric types. The encoder and the case generator use NumPy for images.

Model
-----

=======================  =====================================================
Function                 Result
=======================  =====================================================
``Header.parse``         Quadrant lengths and step codes of a 64-bit header
``decode_quadrant``      One quadrant from its payload, length, step codes and
                         quant mode, or the error that stops it
``decode_tile``          A ``Tile`` (error flag and 256 packed pixels,
                         ``pixels[16*y + x]``) from a header and four payloads
``quad_data``            ``tex_data`` of quad ``(qx, qy)``, 0 for an error tile
``Config``               The configuration registers with their field masks
                         and reset values (AXI_ATTR, register 4, from
                         release 1.1 on), and the header, header line and
                         quadrant addresses, modulo 2^40
``fetch_tile``           ``decode_tile`` from a ``Memory``, with AXI response
                         errors on chosen beats, and in release 1.1 the
                         reads that the tile needs (``Read``: address, beats
                         and the attributes in force), split at 16 beats and
                         at 4 KB
``run_requests``         Expected texel words for a request stream, starting
                         from the reset values of the registers, and in
                         release 1.1 the expected reads of the stream
=======================  =====================================================

A pixel is packed as on the texel port, R in bits [7:0] up to A in [31:24].
The model works on one channel plane of a quadrant at a time, in raster order,
and predicts each value from the plane rebuilt so far. As an example, take a
pixel with ``a = 138`` on the left, ``b = 130`` above and ``c = 134`` above
left. ``c`` lies between ``a`` and ``b``, so the prediction is
``a + b - c = 134``, and a residual of 4 at shift 1 rebuilds 142. This example
is the pixel (1, 1) of the hand-worked quadrant in the model's tests, which
also covers the corner, the first row and column and both clamps.

Response errors are given to ``fetch_tile`` as a set of 16-byte beat
addresses. Any error beat in the 64-byte header line makes the tile an error
tile, even a beat that holds other tiles' headers. In a quadrant only the
first ``ceil((64 + 16 * sum of widths) / 128)`` units count as read. Error
beats in the surplus after them are ignored.

Encoder
-------

``model/fbcd_encoder.py`` makes test tiles from synthetic 16x16 images. The
images are drawn from a seeded generator in six kinds: gradients, straight
edges, uniform noise, smooth waves with a little noise, stripes, and a mixed
kind with a gradient, an edge and noise. No outside image is used.

The encoder runs the decoder's own loop. For every pixel it predicts from the
values that the decoder will have rebuilt, picks the residual ``e`` whose
rebuilt value ``clamp(p + e * 2^shift)`` is nearest the image, and continues
from that rebuilt value, so the error never accumulates. A residual is kept in
the range of the width it may use (``-128`` to ``127`` by default). Each
subblock and channel then gets the smallest width that holds its residuals.
Without a cut residual every value is within ``2^(shift-1)`` of the image, and
it is exact at shift 0.

For the 2:1 ratio the encoder picks the four step codes of each quadrant
together. It codes every channel at every step, and of the 256 combinations
it keeps the one with the least squared error whose widths fit 8 units, so a
tile has at most 512 bytes of payload. Noise does not fit even at step 3. The
encoder then narrows the widest subblock by one bit at a time and codes the
channel again, until the quadrant fits. Such a tile decodes exactly to what the
encoder tracked but not near the image, which is fine for a test tile.

Other options fix every width (``forced_width``, 0 to 8), the widths of single
quadrants (``forced_widths``), the step codes, a budget other than 8 units, and
surplus units after the stream, filled with random bits.

Test cases
----------

``model/make_cases.py`` writes the cases into ``tests/cases/``. Every file is
generated, says so in its first line, and must not be edited by hand. To
regenerate them, run from the repository root:

.. code-block:: sh

   python3 model/make_cases.py

The output is the same on every run, and a test checks that the files in the
repository match it.

=========  ========  ====================================================
Case       Requests  Contents
=========  ========  ====================================================
ratio2     147       Eight 2:1 tiles (464 to 512 bytes) at quant mode 0.
                     Every quad of two tiles, a few of the others. Tile
                     indices near 0xABC00 are brought into the image by
                     the 40-bit wrap of the base registers, and every
                     register value and some requests have their unused
                     bits set.
modes      39        Quant modes 1, 2 and 3 in turn, with one tile read
                     under all three, and a packet for register 9, which
                     does not exist.
widths     40        All widths 0 (one unit a quadrant), all widths 8 (17
                     units), all widths 1, one tile with quadrants of
                     widths 0, 8, 1 and random, and random width-8
                     residuals at shift 3, which clamp often.
badlen     28        Lengths 0, 18 and 255, a length too short for the
                     widths, a stream 16 bits too long for its length and
                     one that fills it exactly, and width codes 9 and 15,
                     between good tiles.
surplus    33        Quadrants of 17 units with all widths 0 and random
                     surplus, between normal tiles. The first six tiles
                     alone fetch 310 words, against a staging ring of
                     128.
boundary   25        Quadrants that cross a 4 KB boundary after 1, 2, 8
                     and 16 units, and one that ends on it.
ways       47        Tiles 0x05 and 0x45 in the two ways of header set 5,
                     0x85 evicting one of them, and eight tiles of other
                     sets in between to clear the tile directory. Then,
                     with a pitch of 0, tiles 0x00005 and 0x01005.
=========  ========  ====================================================

The last part of ``ways`` needs a comment. Two tile indices that differ only in
bit 19 have headers 4 MiB apart, so both cannot lie in one 64 KiB image under
one configuration. The case uses bit 12 instead, the highest tag bit that fits
(headers 32 KiB apart). With a pitch of 0, every tile and every quadrant reads
the same payload, and the two tiles differ through their step codes and
lengths. The bit-19 pair needs a memory model that is not limited to the
image, such as the testbench's own.

Each case has three files, all read with ``$readmemh``:

======  ===========  ========================================================
Suffix  Line         Contents
======  ===========  ========================================================
.mem    32 digits    Memory from address 0, 16 bytes a word, byte ``j`` of
                     word ``k`` (address ``16k + j``) at bits [8j+7:8j]. At
                     most 4096 words, so every address lies below 0x10000.
                     Bytes that no tile uses hold random values.
.req    12 digits    ``{3'b000, req_kind, req_data[43:0]}``, configuration
                     packets first, then texture requests and further
                     packets in order
.exp    33 digits    ``{3'b000, tex_error, tex_data[127:0]}``, one a
                     texture request, in order
======  ===========  ========================================================

There is no count. A reader fills its array with all ones first and stops at
the first entry that still holds it. No line can be all ones, because its top
three bits are 0.

SystemVerilog port
------------------

``tb/fbcd_ref_pkg.sv`` is the package ``fbcd_ref_pkg`` that the testbench's
scoreboard calls. It has ``decode_tile``, ``quad_data`` and
``random_quadrant``, whose signatures stand at the top of the file. It uses no
DPI and writes no file, and it builds in Verilator with ``--binary --timing``
and in the project's simulator. An X or Z payload bit reads as 0.

``random_quadrant`` writes the given sixteen widths and random residual bits
from a 32-bit xorshift generator seeded with ``seed ^ 0x9E3779B9``. It returns
the exact length in units. The Python encoder has the same generator, so a
stream made in the testbench can be rebuilt and checked in Python.

Checks
------

``tests/model/test_model.py`` runs under pytest (111 tests, about 15 s). It
holds the hand-worked quadrant with its numbers, the format details, encoder
round trips for every image kind and quant mode and for widths 0 to 8, every
error rule, and the case files against the model. It then builds
``tests/model/fbcd_ref_harness.sv`` with the package in Verilator under
``build/model/`` and runs it in both simulators, on every case and on 160
random tiles (legal and not) and 64 random streams, and compares every texel
with the model. A missing simulator fails the test.

The cross-check was seen to fail once on an expected file with one bit changed
(three tests failed) and on a package whose upper clamp was 254 (14 tests
failed).
