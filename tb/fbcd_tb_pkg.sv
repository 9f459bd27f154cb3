// Testbench memory, configuration model, tile builder and expected quads
`timescale 1ns / 1ps
package fbcd_tb_pkg;

  import fbcd_ref_pkg::*;

  // The shared state and every function with a loop sit in a class, because Verilator never inlines
  // a method. Inlined at each call site with their loops unrolled, they grew the bench to tens of MB
  // of C++ that took many minutes to compile. Loops of constant count also carry unroll_disable.

  // Failure report

  bit failed = 1'b0;

  function automatic void bench_fail(string message);
    if (!failed) $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  localparam int STREAM_TEST = 0;
  localparam int STREAM_READY = 1;
  localparam int STREAM_AXI = 2;
  localparam int STREAM_DATA = 3;

  typedef struct packed {
    bit [39:0] header_base;
    bit [39:0] payload_base;
    bit [9:0]  tile_pitch;
    bit [1:0]  quant_mode;
  } scene_t;

  typedef struct packed {
    bit [39:0] low;
    bit [39:0] high;
    bit [1:0]  response;
  } window_t;

  typedef struct {
    bit [39:0] address;
    bit [4:0]  beats;
    real       issued;
    real       done;
  } burst_t;

  typedef struct packed {
    bit         error;
    bit [127:0] data;
  } quad_t;

  typedef enum int {
    TILE_RANDOM,
    TILE_HALF,
    TILE_FLAT,
    TILE_FULL,
    TILE_SURPLUS,
    TILE_ZERO_LAST,
    TILE_ZERO_LAST_TWO,
    TILE_LENGTH_ZERO,
    TILE_LENGTH_SHORT,
    TILE_LENGTH_LONG,
    TILE_WIDTH_CODE
  } tile_kind_t;

  // Memory behind the AXI port, the configuration as FBCD holds it, AXI settings and logs, random
  // streams, and the expected quads
  class fbcd_tb_env;

    // Random streams

    bit [63:0] random_state [4];

    function void seed_random(int unsigned seed);
      /* verilator unroll_disable */
      for (int s = 0; s < 4; s++) begin
        random_state[s] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1) ^ 64'hBF58_476D_1CE4_E5B9 * 64'(s + 1);
        if (random_state[s] == 0) random_state[s] = 1;
      end
    endfunction

    // xorshift64* keeps every stream independent of the simulator's own generator
    function int unsigned draw(int stream);
      bit [63:0] x = random_state[stream];
      bit [63:0] product;
      x ^= x >> 12;
      x ^= x << 25;
      x ^= x >> 27;
      random_state[stream] = x;
      product = x * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int stream, int unsigned limit);
      return limit == 0 ? 0 : draw(stream) % limit;
    endfunction

    function bit chance(int stream, int percent);
      return below(stream, 100) < percent;
    endfunction

    // Memory behind the AXI port, as 16-byte words

    bit [127:0] memory_words [bit [35:0]];
    int unsigned memory_generation = 0;

    function bit [127:0] read_word(bit [39:0] address);
      return memory_words.exists(address[39:4]) ? memory_words[address[39:4]] : '0;
    endfunction

    function bit [7:0] read_byte(bit [39:0] address);
      bit [127:0] word = read_word(address);
      return word[8*address[3:0] +: 8];
    endfunction

    function void write_byte(bit [39:0] address, bit [7:0] value);
      bit [127:0] word = read_word(address);
      word[8*address[3:0] +: 8] = value;
      memory_words[address[39:4]] = word;
      memory_generation++;
    endfunction

    function void clear_memory();
      memory_words.delete();
      memory_generation++;
    endfunction

    // Configuration registers, as a scene of memory is laid out and as FBCD holds them

    scene_t applied = '0;

    function bit [39:0] header_address(scene_t scene, int unsigned tile);
      return scene.header_base + 40'(tile) * 8;
    endfunction

    function bit [39:0] quadrant_address(scene_t scene, int unsigned tile, int quadrant);
      bit [39:0] tile_offset = 40'(tile) * 40'(scene.tile_pitch);
      bit [39:0] quadrant_offset = 40'(quadrant) * 40'(scene.tile_pitch);
      return scene.payload_base + (tile_offset << 6) + (quadrant_offset << 4);
    endfunction

    function int unsigned header_line(int unsigned tile);
      return tile >> 3;
    endfunction

    // AXI error windows, read by the memory model and by the expected quads

    window_t error_windows [$];

    function bit [1:0] window_response(bit [39:0] address);
      foreach (error_windows[k])
        if (address >= error_windows[k].low && address < error_windows[k].high) return error_windows[k].response;
      return 2'd0;
    endfunction

    // AXI memory model settings

    real axi_latency_ns = 100.0;
    int axi_arready_wait = 0;
    int axi_exokay_percent = 0;

    // A burst that starts in the slow range is answered slow_ns later than the others. Later bursts
    // still wait for it, since one ID returns in order.
    bit [39:0] slow_low = '0;
    bit [39:0] slow_high = '0;
    real slow_ns = 0.0;

    function real latency_of(bit [39:0] address);
      return address >= slow_low && address < slow_high ? axi_latency_ns + slow_ns : axi_latency_ns;
    endfunction

    // Read bursts as issued, with the times of their address and of their last beat, and beats
    // delivered into a watched range

    burst_t burst_log [$];
    bit [39:0] watch_low = '0;
    bit [39:0] watch_high = '0;
    int watch_beats = 0;
    longint beats_total = 0;

    function void watch(bit [39:0] low, bit [39:0] high);
      watch_low = low;
      watch_high = high;
      watch_beats = 0;
    endfunction

    // Number of bursts from entry since onwards that read the 16-byte word at address
    function int reads_of(bit [39:0] address, int since);
      int count = 0;
      for (int k = since; k < burst_log.size(); k++) begin
        bit [39:0] offset = address - burst_log[k].address;
        if (offset < 40'(burst_log[k].beats) * 16) count++;
      end
      return count;
    endfunction

    // Bursts from entry since onwards that fetch the header line of a tile, as one burst of four beats
    function int line_fetches(int unsigned tile, int since);
      bit [39:0] line = header_address(applied, tile) & ~40'h3f;
      int count = 0;
      for (int k = since; k < burst_log.size(); k++)
        if (burst_log[k].address == line && burst_log[k].beats == 5'd4) count++;
      return count;
    endfunction

    // Entry of the first such fetch from entry since onwards, or -1
    function int first_line_fetch(int unsigned tile, int since);
      bit [39:0] line = header_address(applied, tile) & ~40'h3f;
      for (int k = since; k < burst_log.size(); k++)
        if (burst_log[k].address == line && burst_log[k].beats == 5'd4) return k;
      return -1;
    endfunction

    // Tile builder

    function void write_bytes(bit [39:0] base, logic [271:0][7:0] bytes, int count);
      /* verilator unroll_disable */
      for (int k = 0; k < count; k++) write_byte(base + 40'(k), bytes[k]);
    endfunction

    // One quadrant of the given kind, written at base. Returns its length in units.
    function int build_quadrant(bit [39:0] base, tile_kind_t kind);
      logic [15:0][3:0] widths = '0;
      logic [271:0][7:0] bytes;
      int units;
      int length;

      // widths
      case (kind)
        TILE_FLAT, TILE_SURPLUS, TILE_LENGTH_ZERO: ;
        TILE_FULL: widths = {16{4'd8}};
        TILE_ZERO_LAST, TILE_ZERO_LAST_TWO: begin
          int active = kind == TILE_ZERO_LAST ? 12 : 8;
          int total = 0;
          for (int k = 0; k < active; k++) begin
            widths[k] = 4'(below(STREAM_DATA, 9));
            total += int'(widths[k]);
          end

          // Widths that sum to 4 modulo 8 end the stream exactly on a word, so the last word is used up
          // before the pixels of width 0.
          while (total % 8 != 4) begin
            int k = below(STREAM_DATA, active);
            if (widths[k] < 8) begin
              widths[k] = widths[k] + 1;
              total++;
            end else begin
              widths[k] = 4'd0;
              total -= 8;
            end
          end
        end
        TILE_HALF: begin
          int total = 48 + below(STREAM_DATA, 13);
          while (total > 0) begin
            int k = below(STREAM_DATA, 16);
            if (widths[k] < 8) begin
              widths[k] = widths[k] + 1;
              total--;
            end
          end
        end
        default: begin
          /* verilator unroll_disable */
          for (int k = 0; k < 16; k++) widths[k] = 4'(below(STREAM_DATA, 9));
        end
      endcase
      if (kind == TILE_LENGTH_SHORT) widths[0] = 4'd8;
      random_quadrant(widths, draw(STREAM_DATA), bytes, units);

      // length in the header
      case (kind)
        TILE_HALF: length = 8;
        TILE_FULL, TILE_SURPLUS: length = 17;
        TILE_FLAT: length = 1;
        TILE_ZERO_LAST, TILE_ZERO_LAST_TWO: length = units;
        TILE_LENGTH_ZERO: length = 0;
        TILE_LENGTH_SHORT: length = units - 1;
        TILE_LENGTH_LONG: length = chance(STREAM_DATA, 50) ? 255 : 18 + below(STREAM_DATA, 238);
        TILE_WIDTH_CODE: begin
          int k = below(STREAM_DATA, 16);
          length = units;
          bytes[k / 2][4 * (k % 2) +: 4] = 4'(9 + below(STREAM_DATA, 7));
        end
        default: begin
          length = units + below(STREAM_DATA, 3);
          if (length > 17) length = 17;
        end
      endcase

      // surplus after the stream is junk that must never be decoded
      /* verilator unroll_disable */
      for (int k = units * 16; k < 272; k++) bytes[k] = 8'(draw(STREAM_DATA));
      write_bytes(base, bytes, 16 * (length > 17 ? 17 : length));
      return length;
    endfunction

    // A tile of the given kind. A kind of fault is given to one quadrant, the others are random.
    function void build_tile(scene_t scene, int unsigned tile, tile_kind_t kind);
      bit [63:0] header;
      int faulty = below(STREAM_DATA, 4);
      /* verilator unroll_disable */
      for (int q = 0; q < 4; q++) begin
        tile_kind_t shape = kind >= TILE_LENGTH_ZERO && q != faulty ? TILE_RANDOM : kind;
        header[8*q +: 8] = 8'(build_quadrant(quadrant_address(scene, tile, q), shape));
        header[32 + 8*q +: 8] = 8'(draw(STREAM_DATA));
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) write_byte(header_address(scene, tile) + 40'(k), header[8*k +: 8]);
    endfunction

    // Expected quads under the applied configuration

    tile_t tile_memo [int unsigned];
    int unsigned memo_generation = 0;
    scene_t memo_scene = '0;

    function tile_t decoded_tile(int unsigned tile);
      logic [63:0] header;
      logic [3:0][271:0][7:0] payload;
      if (memo_generation != memory_generation || memo_scene != applied) begin
        tile_memo.delete();
        memo_generation = memory_generation;
        memo_scene = applied;
      end
      if (!tile_memo.exists(tile)) begin
          header = read_header(tile);
        /* verilator unroll_disable */
        for (int q = 0; q < 4; q++) begin
          bit [39:0] base = quadrant_address(applied, tile, q);
          /* verilator unroll_disable */
          for (int k = 0; k < 272; k++) payload[q][k] = read_byte(base + 40'(k));
        end
        tile_memo[tile] = decode_tile(header, payload, applied.quant_mode);
      end
      return tile_memo[tile];
    endfunction

    function bit [63:0] read_header(int unsigned tile);
      bit [63:0] header;
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) header[8*k +: 8] = read_byte(header_address(applied, tile) + 40'(k));
      return header;
    endfunction

    // Units of a quadrant that its decode reads, from its width codes
    function int needed_units(bit [39:0] base);
      int total = 0;
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        bit [7:0] codes = read_byte(base + 40'(k));
        total += int'(codes[3:0]) + int'(codes[7:4]);
      end
      return (64 + 16 * total + 127) / 128;
    endfunction

    // Whether an active error window hits the header line or a beat that the decode reads
    function bit hit_by_error(int unsigned tile);
      bit [39:0] line;
      if (error_windows.size() == 0) return 0;
      line = header_address(applied, tile) & ~40'h3f;
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++)
        if (window_response(line + 40'(16 * k)) >= 2) return 1;
      /* verilator unroll_disable */
      for (int q = 0; q < 4; q++) begin
        bit [39:0] base = quadrant_address(applied, tile, q);
        int length = int'(read_byte(header_address(applied, tile) + 40'(q)));
        int units = needed_units(base);
        if (length < 1 || length > 17 || units > length) continue;
        for (int u = 0; u < units; u++)
          if (window_response(base + 40'(16 * u)) >= 2) return 1;
      end
      return 0;
    endfunction

    function quad_t expected_quad(int unsigned tile, int qx, int qy);
      quad_t quad;
      tile_t decoded = decoded_tile(tile);
      quad.error = decoded.error || hit_by_error(tile);
      quad.data = quad.error ? '0 : quad_data(decoded, qx, qy);
      return quad;
    endfunction

    // Fewest and most reads of any needed payload word of a tile, from burst entry since onwards
    function void payload_reads(int unsigned tile, int since, output int fewest, output int most);
      fewest = 1 << 30;
      most = 0;
      /* verilator unroll_disable */
      for (int q = 0; q < 4; q++) begin
        bit [39:0] base = quadrant_address(applied, tile, q);
        int units = needed_units(base);
        for (int u = 0; u < units && u < 17; u++) begin
          int count = reads_of(base + 40'(16 * u), since);
          if (count < fewest) fewest = count;
          if (count > most) most = count;
        end
      end
    endfunction

  endclass

  fbcd_tb_env env;

endpackage
