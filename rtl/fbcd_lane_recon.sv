// Reconstruction side of a decoder lane, where each round takes the queued
// job, if there is one, and enters one pixel per advance cycle from the
// residual FIFO into the four channel pipelines. A pixel pair is written
// three advance cycles after its odd pixel entered. hold_request is raised
// when the next advance cycle would need an entry that the FIFO will not hold.
module fbcd_lane_recon #(
  parameter int RESIDUAL_DEPTH = 6
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,

  input  logic        advance,
  input  logic        round_start,
  input  logic        job_waiting,
  input  logic [2:0]  job_slot,
  input  logic [1:0]  job_quadrant,
  input  logic [7:0]  job_steps,
  input  logic [1:0]  quant_mode,

  input  logic        residual_push,
  input  logic        residual_error,
  input  logic [31:0] residual_data,
  output logic        residual_pop,

  output logic        hold_request,

  output logic        wr_valid,
  output logic [2:0]  wr_bank,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic        done_valid,
  output logic [2:0]  done_slot,
  output logic        done_error
);

  localparam int POINTER_BITS = $clog2(RESIDUAL_DEPTH);
  localparam int COUNT_BITS = $clog2(RESIDUAL_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(RESIDUAL_DEPTH - 1);

  // Residual FIFO
  logic [32:0]             residual_store [RESIDUAL_DEPTH];
  logic [POINTER_BITS-1:0] residual_write;
  logic [POINTER_BITS-1:0] residual_read;
  logic [COUNT_BITS-1:0]   residual_count;
  logic [COUNT_BITS-1:0]   residual_count_next;
  logic [32:0]             head;
  logic                    head_bad;

  always_ff @(posedge clk) begin
    if (residual_push) begin
      residual_store[residual_write] <= {residual_error, residual_data};
    end
  end

  always_comb begin
    head = residual_store[0];
    for (int e = 1; e < RESIDUAL_DEPTH; e++) begin
      if (residual_read == POINTER_BITS'(e)) begin
        head = residual_store[e];
      end
    end
  end

  assign head_bad = head[32];
  assign residual_count_next = residual_count + COUNT_BITS'(residual_push) - COUNT_BITS'(residual_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_write <= '0;
      residual_read <= '0;
      residual_count <= '0;
    end else begin
      if (residual_push) begin
        residual_write <= (residual_write == LAST_ENTRY) ? '0 : residual_write + 1'b1;
      end
      if (residual_pop) begin
        residual_read <= (residual_read == LAST_ENTRY) ? '0 : residual_read + 1'b1;
      end
      residual_count <= residual_count_next;
    end
  end

  // Round control
  logic        job_active;
  logic        job_failed;
  logic        pixel_good;
  logic [5:0]  pixel;
  logic [2:0]  slot;
  logic [1:0]  quadrant;
  logic [11:0] shift;
  logic        needs_entry;

  assign residual_pop = advance && job_active && !job_failed;
  assign pixel_good = job_active && !job_failed && !head_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_failed <= 1'b0;
    end else if (advance) begin
      if (round_start) begin
        job_active <= job_waiting;
        job_failed <= 1'b0;
      end else if (job_active && (pixel == 6'd63)) begin
        job_active <= 1'b0;
      end else if (residual_pop && head_bad) begin
        job_failed <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (round_start) begin
      pixel <= 6'd0;
      slot <= job_slot;
      quadrant <= job_quadrant;
      for (int c = 0; c < 4; c++) begin
        shift[3*c +: 3] <= {1'b0, job_steps[2*c +: 2]} + {1'b0, quant_mode};
      end
    end else begin
      pixel <= pixel + 6'd1;
    end
  end

  // Stall one cycle ahead
  always_comb begin
    if (!advance) begin
      needs_entry = job_active && !job_failed;
    end else if (round_start) begin
      needs_entry = job_waiting;
    end else begin
      needs_entry = job_active && !job_failed && !head_bad && (pixel != 6'd63);
    end
  end

  assign hold_request = needs_entry && (residual_count_next == '0);

  // Pixel tags, one stage per pipeline register
  logic [2:0] tag_job;
  logic [2:0] tag_write;
  logic [5:0] tag_pixel [3];
  logic [2:0] tag_slot [3];
  logic [1:0] tag_quadrant [3];
  logic       left_edge;
  logic       top_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_job <= 3'd0;
      tag_write <= 3'd0;
    end else if (advance) begin
      tag_job <= {tag_job[1:0], job_active};
      tag_write <= {tag_write[1:0], pixel_good};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_pixel[0] <= pixel;
    tag_slot[0] <= slot;
    tag_quadrant[0] <= quadrant;
    for (int s = 1; s < 3; s++) begin
      tag_pixel[s] <= tag_pixel[s-1];
      tag_slot[s] <= tag_slot[s-1];
      tag_quadrant[s] <= tag_quadrant[s-1];
    end
    left_edge <= pixel[2:0] == 3'd0;
    top_edge <= pixel[5:3] == 3'd0;
  end

  // Channels R, G, B, A
  logic [31:0] odd_pixel;
  logic [31:0] even_pixel;

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    fbcd_lane_channel u_channel (
      .clk        (gated_clk),
      .residual   (head[8*c +: 8]),
      .shift      (shift[3*c +: 3]),
      .corner     (pixel == 6'd0),
      .left_edge  (left_edge),
      .top_edge   (top_edge),
      .odd_value  (odd_pixel[8*c +: 8]),
      .even_value (even_pixel[8*c +: 8])
    );
  end

  // Tile-buffer write and completion, in advance cycles only
  assign wr_valid = advance && tag_write[2] && tag_pixel[2][0];
  assign wr_bank = {tag_pixel[2][3], tag_pixel[2][2:1]};
  assign wr_addr = {tag_slot[2], tag_quadrant[2], tag_pixel[2][5:4]};
  assign wr_data = {odd_pixel, even_pixel};

  assign done_valid = advance && tag_job[2] && (tag_pixel[2] == 6'd63);
  assign done_slot = tag_slot[2];
  assign done_error = !tag_write[2];

  // Round protocol
  // The checks start after the first reset, since no flop is defined before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!round_start || advance);
      assert (!round_start || !job_active || (pixel == 6'd63));
      assert (!residual_pop || (residual_count != '0));
      assert (!residual_push || (residual_count != COUNT_BITS'(RESIDUAL_DEPTH)) || residual_pop);
    end
  end

endmodule
