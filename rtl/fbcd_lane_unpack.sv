// Unpacker of a decoder lane: word FIFO, width-code parser and residual
// extraction. The parser reads the codes of the next job as soon as its first
// word is in the FIFO, so that extraction runs from one job into the next
// without a gap. Extraction issues one pixel a cycle and cuts its residuals
// out of the stream in two shift stages.
module fbcd_lane_unpack #(
  parameter int RESIDUAL_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_error,
  output logic [2:0]   word_space,

  input  logic         job_waiting,
  input  logic [4:0]   job_units,
  output logic         job_parsed,

  input  logic         residual_pop,
  output logic         residual_push,
  output logic         residual_error,
  output logic [31:0]  residual_data
);

  localparam int COUNT_BITS = $clog2(RESIDUAL_DEPTH + 1);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] FAULT  = 2'd2;
  localparam logic [1:0] DRAIN  = 2'd3;

  // Word FIFO
  logic [127:0] word_store [4];
  logic [3:0]   word_bad;
  logic [4:0]   write_pos;
  logic [4:0]   read_pos;
  logic [4:0]   read_pos_next;
  logic [4:0]   words_here;
  logic [4:0]   write_pos_next;
  logic [2:0]   held_next;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      word_store[write_pos[1:0]] <= word_data;
      word_bad[write_pos[1:0]] <= word_error;
    end
  end

  assign write_pos_next = write_pos + {4'd0, word_valid};
  assign words_here = write_pos - read_pos;

  // A word is freed as extraction moves past it, although the window stage
  // still reads it in the next cycle. No word can overwrite it then, because
  // a staging read takes two cycles from the moment word_space shows room.
  assign held_next = write_pos_next[2:0] - read_pos_next[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pos <= 5'd0;
      word_space <= 3'd4;
    end else begin
      write_pos <= write_pos_next;
      word_space <= 3'd4 - held_next;
    end
  end

  // Width-code parser
  logic [4:0]  parse_pos;
  logic [4:0]  parse_gap;
  logic        parse_ready;
  logic        parse_load;
  logic [63:0] parse_codes;
  logic [15:0] code_over;
  logic [23:0] parse_block_bits;
  logic [7:0]  parse_total;
  logic [8:0]  parse_need;
  logic [8:0]  parse_have;
  logic        parse_error;

  logic        next_valid;
  logic [63:0] next_codes;
  logic [23:0] next_block_bits;
  logic [4:0]  next_units;
  logic        next_error;
  logic        take;

  assign parse_gap = write_pos - parse_pos;
  assign parse_ready = (parse_gap != 5'd0) && (parse_gap <= 5'd4);
  assign parse_codes = word_store[parse_pos[1:0]][63:0];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      code_over[k] = parse_codes[4*k+3] && (parse_codes[4*k +: 3] != 3'd0);
    end
    for (int b = 0; b < 4; b++) begin
      parse_block_bits[6*b +: 6] = {2'd0, parse_codes[16*b +: 4]}
                                 + {2'd0, parse_codes[16*b+4 +: 4]}
                                 + {2'd0, parse_codes[16*b+8 +: 4]}
                                 + {2'd0, parse_codes[16*b+12 +: 4]};
    end
  end

  // 64 + 16 * total bits against 128 * units, both divided by 16
  assign parse_total = {2'd0, parse_block_bits[5:0]}
                     + {2'd0, parse_block_bits[11:6]}
                     + {2'd0, parse_block_bits[17:12]}
                     + {2'd0, parse_block_bits[23:18]};
  assign parse_need = {1'b0, parse_total} + 9'd4;
  assign parse_have = {1'b0, job_units, 3'd0};
  assign parse_error = word_bad[parse_pos[1:0]] || (code_over != 16'd0) || (parse_need > parse_have);

  assign parse_load = job_waiting && parse_ready && !next_valid;
  assign job_parsed = parse_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_pos <= 5'd0;
      next_valid <= 1'b0;
    end else begin
      if (parse_load) begin
        parse_pos <= parse_pos + job_units;
      end
      if (parse_load) begin
        next_valid <= 1'b1;
      end else if (take) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse_load) begin
      next_codes <= parse_codes;
      next_block_bits <= parse_block_bits;
      next_units <= job_units;
      next_error <= parse_error;
    end
  end

  // Pixel issue
  logic [1:0]            state;
  logic [1:0]            state_next;
  logic [5:0]            pixel;
  logic [6:0]            bit_offset;
  logic [4:0]            words_left;
  logic [63:0]           job_codes;
  logic [23:0]           job_block_bits;
  logic [COUNT_BITS-1:0] reserved;

  logic [1:0] block;
  logic [5:0] pixel_bits;
  logic [7:0] bit_end;
  logic       uses_first;
  logic       uses_second;
  logic       leaves_word;
  logic       words_ready;
  logic       room;
  logic       bad_read;
  logic       decode_step;
  logic       fault_step;
  logic       issue;
  logic       last_pixel;
  logic       drain_all;
  logic [4:0] drain_count;
  logic [4:0] read_step;
  logic [1:0] second_entry;

  assign block = {pixel[5], pixel[2]};
  assign pixel_bits = job_block_bits[6*block +: 6];
  assign bit_end = {1'b0, bit_offset} + {2'd0, pixel_bits};
  assign uses_first = pixel_bits != 6'd0;
  assign uses_second = bit_end > 8'd128;
  assign leaves_word = bit_end[7];
  assign words_ready = (!uses_first || (words_here != 5'd0)) && (!uses_second || (words_here[4:1] != 4'd0));
  assign room = reserved != COUNT_BITS'(RESIDUAL_DEPTH);
  assign second_entry = read_pos[1:0] + 2'd1;
  assign bad_read = (uses_first && word_bad[read_pos[1:0]]) || (uses_second && word_bad[second_entry]);

  assign decode_step = (state == DECODE) && room && words_ready;
  assign fault_step = (state == FAULT) && room;
  assign issue = decode_step || fault_step;
  assign last_pixel = pixel == 6'd63;

  assign drain_all = words_left <= words_here;
  assign read_pos_next = read_pos + read_step;
  assign drain_count = drain_all ? words_left : words_here;

  always_comb begin
    read_step = 5'd0;
    take = 1'b0;
    state_next = state;
    case (state)
      IDLE: begin
        take = next_valid;
      end
      DECODE: begin
        if (decode_step && bad_read) begin
          state_next = DRAIN;
        end else if (decode_step && last_pixel && drain_all) begin
          read_step = words_left;
          take = next_valid;
          state_next = IDLE;
        end else if (decode_step && last_pixel) begin
          read_step = {4'd0, leaves_word};
          state_next = DRAIN;
        end else if (decode_step) begin
          read_step = {4'd0, leaves_word};
        end
      end
      FAULT: begin
        if (fault_step) begin
          state_next = DRAIN;
        end
      end
      default: begin
        read_step = drain_count;
        if (drain_all) begin
          take = next_valid;
          state_next = IDLE;
        end
      end
    endcase
    if (take) begin
      state_next = next_error ? FAULT : DECODE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_pos <= 5'd0;
      words_left <= 5'd0;
      reserved <= '0;
    end else begin
      state <= state_next;
      read_pos <= read_pos_next;
      if (take) begin
        words_left <= next_units;
      end else begin
        words_left <= words_left - read_step;
      end
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(residual_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pixel <= 6'd0;
      bit_offset <= 7'd64;
      job_codes <= next_codes;
      job_block_bits <= next_block_bits;
    end else if (decode_step && !bad_read) begin
      pixel <= pixel + 6'd1;
      bit_offset <= bit_end[6:0];
    end
  end

  // Issue register
  logic        issue_valid;
  logic        issue_error;
  logic [1:0]  issue_entry;
  logic [6:0]  issue_offset;
  logic [15:0] issue_widths;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_error <= fault_step || bad_read;
      issue_entry <= read_pos[1:0];
      issue_offset <= bit_offset;
      issue_widths <= job_codes[16*block +: 16];
    end
  end

  // Window stage: word read and byte-step shift
  logic [1:0]   issue_entry_next;
  logic [158:0] window_pair;

  logic        window_valid;
  logic        window_error;
  logic [38:0] window_bits;
  logic [2:0]  window_fine;
  logic [15:0] window_widths;
  logic [3:0]  window_place_g;
  logic [4:0]  window_place_b;
  logic [4:0]  window_place_a;

  assign issue_entry_next = issue_entry + 2'd1;
  assign window_pair = {word_store[issue_entry_next][30:0], word_store[issue_entry]};

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      window_error <= issue_error;
      window_bits <= window_pair[{1'b0, issue_offset[6:3], 3'd0} +: 39];
      window_fine <= issue_offset[2:0];
      window_widths <= issue_widths;
      window_place_g <= issue_widths[3:0];
      window_place_b <= {1'b0, issue_widths[3:0]} + {1'b0, issue_widths[7:4]};
      window_place_a <= {1'b0, issue_widths[3:0]} + {1'b0, issue_widths[7:4]} + {1'b0, issue_widths[11:8]};
    end
  end

  // Field stage: bit-step shift, channel fields and sign extension
  logic [31:0] field_bits;
  logic [38:0] field_span;
  logic [7:0]  field_g;
  logic [7:0]  field_b;
  logic [7:0]  field_a;

  function automatic logic [7:0] extend(input logic [7:0] field, input logic [3:0] width);
    logic [7:0] keep;
    logic [7:0] top;
    logic       sign;
    keep = ~(8'hff << width);
    top = keep ^ (keep >> 1);
    sign = (field & top) != 8'd0;
    extend = (field & keep) | (~keep & {8{sign}});
  endfunction

  // Codes above 8 place a field past bit 31; such a job is in error, and
  // the zeros keep its fields defined.
  assign field_bits = window_bits[{3'd0, window_fine} +: 32];
  assign field_span = {7'd0, field_bits};
  assign field_g = field_span[{2'd0, window_place_g} +: 8];
  assign field_b = field_span[{1'b0, window_place_b} +: 8];
  assign field_a = field_span[{1'b0, window_place_a} +: 8];

  assign residual_push = window_valid;
  assign residual_error = window_error;
  assign residual_data[7:0] = extend(field_bits[7:0], window_widths[3:0]);
  assign residual_data[15:8] = extend(field_g, window_widths[7:4]);
  assign residual_data[23:16] = extend(field_b, window_widths[11:8]);
  assign residual_data[31:24] = extend(field_a, window_widths[15:12]);

  // Stream invariants
  // The checks start after the first reset, since no flop is defined before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!word_valid || word_space != 3'd0);
      assert (words_here <= 5'd4);
      assert (!residual_pop || reserved != '0);
    end
  end

endmodule
