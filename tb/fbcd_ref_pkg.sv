// Reference decoder of the FBCD tile format for the testbench scoreboard.
//
//   typedef logic [31:0] pixel_t;   // R [7:0], G [15:8], B [23:16], A [31:24]
//   typedef struct packed { logic error; logic [255:0][31:0] pix; } tile_t;   // pix[16*y + x]
//
//   function automatic tile_t decode_tile(input logic [63:0] header,
//                                         input logic [3:0][271:0][7:0] payload,
//                                         input logic [1:0] quant_mode);
//   function automatic logic [127:0] quad_data(input tile_t t, input int qx, input int qy);
//   function automatic void random_quadrant(input logic [15:0][3:0] widths,
//                                           input int unsigned seed,
//                                           output logic [271:0][7:0] bytes,
//                                           output int units);
//
// payload[q][k] is byte k of quadrant q. Bytes past the quadrant's length are
// never read, and an X or Z bit reads as 0. random_quadrant takes
// widths[4*b + c] in 0 to 8 and returns the stream with random residual bits,
// zero past them, and its exact length in 16-byte units.

package fbcd_ref_pkg;

  typedef logic [31:0] pixel_t;

  typedef struct packed {
    logic error;
    logic [255:0][31:0] pix;
  } tile_t;

  localparam int PAYLOAD_BYTES = 272;
  localparam int MAX_UNITS = 17;
  localparam int MAX_WIDTH = 8;
  localparam int CODE_BITS = 64;

  // The verilator metacomments below keep each function a single C++ function
  // with real loops. Inlined and unrolled, the decoder grows to some 30 MB of
  // C++ at every call site.

  // stream access

  function automatic int unsigned stream_bits(input logic [271:0][7:0] bytes, input int position,
                                              input int width);
    /* verilator no_inline_task */
    int unsigned value;
    value = 0;
    for (int i = 0; i < width; i++) begin
      int n;
      n = position + i;
      if (bytes[n / 8][n % 8] === 1'b1) begin
        value = value | (32'd1 << i);
      end
    end
    return value;
  endfunction

  function automatic int to_signed(input int unsigned value, input int width);
    if (width == 0) begin
      return 0;
    end
    if (value[width - 1]) begin
      return int'(value) - (1 << width);
    end
    return int'(value);
  endfunction

  function automatic int needed_bits(input int widths[16]);
    int total;
    total = CODE_BITS;
    for (int k = 0; k < 16; k++) begin
      total += 16 * widths[k];
    end
    return total;
  endfunction

  // prediction and reconstruction

  function automatic int median_edge(input int a, input int b, input int c);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c >= high) begin
      return low;
    end
    if (c <= low) begin
      return high;
    end
    return a + b - c;
  endfunction

  function automatic int rebuild(input int prediction, input int residual, input int shift);
    int value;
    value = prediction + residual * (1 << shift);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  // One quadrant. error is set for a bad length, a width code above 8 or a
  // stream longer than the length, and pixels is then left at 0.
  function automatic void decode_quadrant(input logic [271:0][7:0] bytes, input int length,
                                          input logic [7:0] steps, input logic [1:0] quant_mode,
                                          output logic error, output logic [63:0][31:0] pixels);
    /* verilator no_inline_task */
    int widths[16];
    int plane[4][8][8];
    int position;

    error = 1'b0;
    pixels = '0;

    if (length < 1 || length > MAX_UNITS) begin
      error = 1'b1;
      return;
    end

    for (int k = 0; k < 16; k++) begin
      widths[k] = int'(stream_bits(bytes, 4 * k, 4));
      if (widths[k] > MAX_WIDTH) begin
        error = 1'b1;
      end
    end
    if (error) begin
      return;
    end
    if (needed_bits(widths) > 128 * length) begin
      error = 1'b1;
      return;
    end

    position = CODE_BITS;
    /* verilator unroll_disable */
    for (int y = 0; y < 8; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < 8; x++) begin
        int block;
        block = (y / 4) * 2 + (x / 4);
        for (int c = 0; c < 4; c++) begin
          int width;
          int residual;
          int prediction;
          int shift;
          width = widths[4 * block + c];
          residual = to_signed(stream_bits(bytes, position, width), width);
          position += width;

          if (x == 0 && y == 0) begin
            prediction = 128;
          end else if (y == 0) begin
            prediction = plane[c][y][x - 1];
          end else if (x == 0) begin
            prediction = plane[c][y - 1][x];
          end else begin
            prediction = median_edge(plane[c][y][x - 1], plane[c][y - 1][x], plane[c][y - 1][x - 1]);
          end

          shift = int'(steps[2 * c +: 2]) + int'(quant_mode);
          plane[c][y][x] = rebuild(prediction, residual, shift);
          pixels[8 * y + x][8 * c +: 8] = 8'(plane[c][y][x]);
        end
      end
    end
  endfunction

  // tiles

  // Cleared pixel by pixel. A '0 of the whole 8193-bit struct is wider than
  // the default replication limit of the linter and warns.
  function automatic tile_t empty_tile(input logic error);
    /* verilator no_inline_task */
    tile_t tile;
    tile.error = error;
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++) begin
      tile.pix[i] = '0;
    end
    return tile;
  endfunction

  function automatic tile_t decode_tile(input logic [63:0] header,
                                        input logic [3:0][271:0][7:0] payload,
                                        input logic [1:0] quant_mode);
    /* verilator no_inline_task */
    tile_t tile;
    tile = empty_tile(1'b0);

    for (int q = 0; q < 4; q++) begin
      int length;
      length = int'(header[8 * q +: 8]);
      if (length < 1 || length > MAX_UNITS) begin
        return empty_tile(1'b1);
      end
    end

    /* verilator unroll_disable */
    for (int q = 0; q < 4; q++) begin
      logic error;
      logic [63:0][31:0] pixels;
      logic [271:0][7:0] bytes;
      int length;
      length = int'(header[8 * q +: 8]);

      // bytes past the length are never part of the stream
      bytes = '0;
      for (int k = 0; k < 16 * length; k++) begin
        bytes[k] = payload[q][k];
      end

      decode_quadrant(bytes, length, header[32 + 8 * q +: 8], quant_mode, error, pixels);
      if (error) begin
        return empty_tile(1'b1);
      end
      /* verilator unroll_disable */
      for (int y = 0; y < 8; y++) begin
        /* verilator unroll_disable */
        for (int x = 0; x < 8; x++) begin
          tile.pix[16 * (8 * (q / 2) + y) + 8 * (q % 2) + x] = pixels[8 * y + x];
        end
      end
    end
    return tile;
  endfunction

  function automatic logic [127:0] quad_data(input tile_t t, input int qx, input int qy);
    logic [127:0] data;
    data = '0;
    if (t.error) begin
      return data;
    end
    for (int dy = 0; dy < 2; dy++) begin
      for (int dx = 0; dx < 2; dx++) begin
        data[64 * dy + 32 * dx +: 32] = t.pix[16 * (2 * qy + dy) + 2 * qx + dx];
      end
    end
    return data;
  endfunction

  // random streams

  function automatic int unsigned xorshift32(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // The same generator runs in the Python model, so a stream can be checked
  // there bit for bit. Codes above 8 are written as given, and the stream is
  // then cut at 17 units.
  function automatic void random_quadrant(input logic [15:0][3:0] widths, input int unsigned seed,
                                          output logic [271:0][7:0] bytes, output int units);
    /* verilator no_inline_task */
    int total;
    int last_byte;
    int unsigned state;

    bytes = '0;
    total = CODE_BITS;
    for (int k = 0; k < 16; k++) begin
      bytes[k / 2][4 * (k % 2) +: 4] = widths[k];
      total += 16 * int'(widths[k]);
    end

    last_byte = total / 8;
    if (last_byte > PAYLOAD_BYTES) begin
      last_byte = PAYLOAD_BYTES;
    end
    state = seed ^ 32'h9E37_79B9;
    if (state == 0) begin
      state = 1;
    end
    for (int k = 8; k < last_byte; k++) begin
      state = xorshift32(state);
      bytes[k] = state[7:0];
    end

    units = (total + 127) / 128;
    if (units > MAX_UNITS) begin
      units = MAX_UNITS;
    end
  endfunction

endpackage
