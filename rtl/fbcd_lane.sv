// Decoder lane, which decodes one 8x8 quadrant job in each 64-pixel round.
// A job stays in the queue of two until the unpacker has parsed it and a
// round has started it. The unpacker runs on the free clock and fills the
// residual FIFO, and the reconstruction runs on a clock gated by advance.
module fbcd_lane #(
  parameter int RESIDUAL_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         assign_valid,
  output logic         assign_ready,
  input  logic [2:0]   assign_slot,
  input  logic [1:0]   assign_quadrant,
  input  logic [7:0]   assign_steps,
  input  logic [4:0]   assign_units,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_error,
  output logic [2:0]   word_space,

  input  logic [1:0]   quant_mode,
  input  logic         scan_en,
  input  logic         round_start,
  input  logic         advance,
  output logic         hold_request,

  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [6:0]   wr_addr,
  output logic [63:0]  wr_data,

  output logic         done_valid,
  output logic [2:0]   done_slot,
  output logic         done_error
);

  // Job queue
  logic [2:0] queue_slot [2];
  logic [1:0] queue_quadrant [2];
  logic [7:0] queue_steps [2];
  logic [4:0] queue_units [2];
  logic [1:0] queue_in;
  logic [1:0] queue_start;
  logic [1:0] queue_parse;
  logic [1:0] start_gap;
  logic [1:0] parse_gap;
  logic       start_waiting;
  logic       parse_waiting;
  logic       job_parsed;

  assign start_gap = queue_in - queue_start;
  assign parse_gap = queue_in - queue_parse;
  assign start_waiting = start_gap != 2'd0;
  assign parse_waiting = parse_gap != 2'd0;
  assign assign_ready = !start_gap[1] && !parse_gap[1];

  always_ff @(posedge clk) begin
    if (assign_valid && assign_ready) begin
      queue_slot[queue_in[0]] <= assign_slot;
      queue_quadrant[queue_in[0]] <= assign_quadrant;
      queue_steps[queue_in[0]] <= assign_steps;
      queue_units[queue_in[0]] <= assign_units;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_in <= 2'd0;
      queue_start <= 2'd0;
      queue_parse <= 2'd0;
    end else begin
      if (assign_valid && assign_ready) begin
        queue_in <= queue_in + 2'd1;
      end
      if (round_start && start_waiting) begin
        queue_start <= queue_start + 2'd1;
      end
      if (job_parsed) begin
        queue_parse <= queue_parse + 2'd1;
      end
    end
  end

  // Reconstruction clock
  logic recon_clk;

  fbcd_clock_gate u_recon_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (recon_clk)
  );

  logic        residual_pop;
  logic        residual_push;
  logic        residual_error;
  logic [31:0] residual_data;

  fbcd_lane_unpack #(
    .RESIDUAL_DEPTH (RESIDUAL_DEPTH)
  ) u_unpack (
    .clk            (clk),
    .rst            (rst),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_error     (word_error),
    .word_space     (word_space),
    .job_waiting    (parse_waiting),
    .job_units      (queue_units[queue_parse[0]]),
    .job_parsed     (job_parsed),
    .residual_pop   (residual_pop),
    .residual_push  (residual_push),
    .residual_error (residual_error),
    .residual_data  (residual_data)
  );

  fbcd_lane_recon #(
    .RESIDUAL_DEPTH (RESIDUAL_DEPTH)
  ) u_recon (
    .clk            (clk),
    .gated_clk      (recon_clk),
    .rst            (rst),
    .advance        (advance),
    .round_start    (round_start),
    .job_waiting    (start_waiting),
    .job_slot       (queue_slot[queue_start[0]]),
    .job_quadrant   (queue_quadrant[queue_start[0]]),
    .job_steps      (queue_steps[queue_start[0]]),
    .quant_mode     (quant_mode),
    .residual_push  (residual_push),
    .residual_error (residual_error),
    .residual_data  (residual_data),
    .residual_pop   (residual_pop),
    .hold_request   (hold_request),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .done_error     (done_error)
  );

  // job length
  // The checks start after the first reset, since no flop is defined before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst && assign_valid && assign_ready) begin
      assert ((assign_units != 5'd0) && (assign_units <= 5'd17));
    end
  end

endmodule
