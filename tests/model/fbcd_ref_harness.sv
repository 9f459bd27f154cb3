// Runs the reference package on a case or on random tiles and prints the results.
//
// +case=PREFIX reads PREFIX.mem, PREFIX.req and PREFIX.exp, and prints one
// RESULT line for each texture request and a closing CASE line. +random=PREFIX
// with +tiles=N and +streams=M reads PREFIX.tiles and PREFIX.streams.

module fbcd_ref_harness;
  import fbcd_ref_pkg::*;

  localparam int WORDS = 4096;
  localparam int LINES = 4096;
  localparam int RECORD_BYTES = 8 + 1 + 4 * 272;
  localparam int STREAM_BYTES = 8 + 4;
  localparam int MAX_TILES = 256;
  localparam int MAX_STREAMS = 256;

  logic [127:0] memory [WORDS];
  logic [47:0] requests [LINES];
  logic [131:0] expected [LINES];
  logic [7:0] tile_bytes [MAX_TILES * RECORD_BYTES];
  logic [7:0] stream_bytes [MAX_STREAMS * STREAM_BYTES];

  int range_errors;

  function automatic logic [7:0] read_byte(input logic [39:0] address);
    if (address >= 40'h1_0000) begin
      range_errors++;
      return 8'h00;
    end
    return memory[address[15:4]][8 * address[3:0] +: 8];
  endfunction

  task automatic run_case(input string prefix);
    logic [39:0] header_base;
    logic [39:0] payload_base;
    logic [9:0] tile_pitch;
    logic [1:0] quant_mode;
    int count;
    int mismatches;
    logic cached;
    logic [19:0] cached_index;
    tile_t tile;

    /* verilator unroll_disable */
    for (int k = 0; k < WORDS; k++) begin
      memory[k] = '1;
    end
    for (int k = 0; k < LINES; k++) begin
      requests[k] = '1;
      expected[k] = '1;
    end
    $readmemh({prefix, ".mem"}, memory);
    $readmemh({prefix, ".req"}, requests);
    $readmemh({prefix, ".exp"}, expected);

    header_base = '0;
    payload_base = '0;
    tile_pitch = '0;
    quant_mode = '0;
    count = 0;
    mismatches = 0;
    range_errors = 0;
    cached = 1'b0;
    cached_index = '0;
    tile = empty_tile(1'b0);

    for (int n = 0; n < LINES && requests[n] !== '1; n++) begin
      logic [43:0] data;
      data = requests[n][43:0];

      if (requests[n][44]) begin
        case (data[43:40])
          4'd0: header_base = {data[39:6], 6'b0};
          4'd1: payload_base = {data[39:6], 6'b0};
          4'd2: tile_pitch = data[9:0];
          4'd3: quant_mode = data[1:0];
          default: ;
        endcase
        cached = 1'b0;
      end else begin
        logic [19:0] index;
        logic [131:0] result;
        index = data[19:0];

        if (!cached || cached_index != index) begin
          logic [63:0] header;
          logic [3:0][271:0][7:0] payload;
          logic [39:0] address;

          address = header_base + 40'(index) * 40'd8;
          for (int k = 0; k < 8; k++) begin
            header[8 * k +: 8] = read_byte(address + 40'(k));
          end
          for (int q = 0; q < 4; q++) begin
            payload[q] = '0;
          end
          for (int q = 0; q < 4; q++) begin
            int length;
            length = int'(header[8 * q +: 8]);
            if (length >= 1 && length <= 17) begin
              address = payload_base + 40'(index) * 40'(tile_pitch) * 40'd64 + 40'(q) * 40'(tile_pitch) * 40'd16;
              for (int k = 0; k < 16 * length; k++) begin
                payload[q][k] = read_byte(address + 40'(k));
              end
            end
          end
          tile = decode_tile(header, payload, quant_mode);
          cached = 1'b1;
          cached_index = index;
        end

        result = {3'b000, tile.error, quad_data(tile, int'(data[22:20]), int'(data[25:23]))};
        $display("RESULT %0d %h", count, result);
        if (result !== expected[count]) begin
          mismatches++;
          $display("MISMATCH %0d got %h expected %h", count, result, expected[count]);
        end
        count++;
      end
    end

    if (expected[count] !== '1) begin
      mismatches++;
      $display("MISMATCH the expected file has more than %0d lines", count);
    end
    $display("CASE %s requests %0d mismatches %0d range_errors %0d", prefix, count, mismatches, range_errors);
  endtask

  task automatic run_random(input string prefix, input int tiles, input int streams);
    $readmemh({prefix, ".tiles"}, tile_bytes);
    $readmemh({prefix, ".streams"}, stream_bytes);

    for (int n = 0; n < tiles; n++) begin
      logic [63:0] header;
      logic [1:0] quant_mode;
      logic [3:0][271:0][7:0] payload;
      tile_t tile;
      int base;
      base = n * RECORD_BYTES;
      for (int k = 0; k < 8; k++) begin
        header[8 * k +: 8] = tile_bytes[base + k];
      end
      quant_mode = tile_bytes[base + 8][1:0];
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 272; k++) begin
          payload[q][k] = tile_bytes[base + 9 + 272 * q + k];
        end
      end
      tile = decode_tile(header, payload, quant_mode);
      $display("TILE %0d %0d %h", n, tile.error, tile.pix);
    end

    // every four streams also make one tile, lengths from the units, step codes from the first seed
    for (int n = 0; n + 3 < streams; n += 4) begin
      logic [63:0] header;
      logic [3:0][271:0][7:0] payload;
      tile_t tile;
      int unsigned first_seed;

      for (int q = 0; q < 4; q++) begin
        logic [15:0][3:0] widths;
        int unsigned seed;
        logic [271:0][7:0] bytes;
        int units;
        int base;
        base = (n + q) * STREAM_BYTES;
        for (int k = 0; k < 8; k++) begin
          widths[2 * k +: 2] = stream_bytes[base + k];
        end
        for (int k = 0; k < 4; k++) begin
          seed[8 * k +: 8] = stream_bytes[base + 8 + k];
        end
        if (q == 0) begin
          first_seed = seed;
        end
        random_quadrant(widths, seed, bytes, units);
        $display("STREAM %0d %0d %h", n + q, units, bytes);
        payload[q] = bytes;
        header[8 * q +: 8] = 8'(units);
      end
      header[63:32] = first_seed;
      tile = decode_tile(header, payload, 2'(first_seed));
      $display("STREAMTILE %0d %0d %h", n / 4, tile.error, tile.pix);
    end
    $display("RANDOM tiles %0d streams %0d", tiles, streams);
  endtask

  initial begin
    string prefix;
    int tiles;
    int streams;
    if ($value$plusargs("case=%s", prefix)) begin
      run_case(prefix);
    end else if ($value$plusargs("random=%s", prefix)) begin
      if (!$value$plusargs("tiles=%d", tiles)) tiles = 0;
      if (!$value$plusargs("streams=%d", streams)) streams = 0;
      run_random(prefix, tiles, streams);
    end else begin
      $display("HARNESS no +case or +random given");
    end
    $finish;
  end

endmodule
