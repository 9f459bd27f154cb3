// AXI4 read master on the fabric clock. Commands arrive from the core through
// the command FIFO, whose Gray write pointer we synchronize here, and every
// beat is written into staging at our own write pointer, which goes back to
// the core in Gray code. A small handshake with the core (xreq, xack) clears
// both pointers only while both sides are stopped and no burst is outstanding.
module fbcd_axi (
  input  logic              aclk,
  input  logic              rst,

  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [39:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  output logic [3:0]        axi_arid,
  output logic [3:0]        axi_arcache,
  output logic [2:0]        axi_arprot,
  output logic              axi_arlock,
  output logic [3:0]        axi_arqos,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [127:0]      axi_rdata,
  input  logic              axi_rlast,
  // Bit 0 of rresp only tells OKAY from EXOKAY, and one ID is used, so rid
  // carries nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        axi_rresp,
  input  logic [3:0]        axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0][39:0]  cmd_entry,
  input  logic [3:0]        cmd_wptr_gray,
  output logic              stage_write,
  output logic [6:0]        stage_write_addr,
  output logic [127:0]      stage_write_data,
  output logic              stage_write_error,
  output logic [7:0]        wptr_gray,
  input  logic              xreq,
  output logic              xack
);

  typedef enum logic [1:0] {
    HELD,
    ACKED,
    RUN,
    DRAIN
  } state_t;

  state_t       state_q;
  state_t       state_next;
  logic [2:0]   settle_q;
  logic         xack_q;
  logic         xreq_sync;
  logic         clearing;
  logic         drained;

  logic [3:0]   cmd_wptr_sync;
  logic [3:0]   cmd_wptr;
  logic [3:0]   cmd_rptr_q;
  logic         cmd_pending;
  logic         ar_load;

  logic         arvalid_q;
  logic [39:0]  cmd_word_q;
  logic         ar_done_q;
  logic [3:0]   outstanding_q;

  logic         rready_q;
  logic         rvalid_q;
  logic [127:0] rdata_q;
  logic         rerror_q;
  logic         rlast_q;

  logic [7:0]   wptr_q;
  logic [7:0]   wptr_next;
  logic [7:0]   wptr_gray_q;

  // crossing inputs
  fbcd_sync #(.WIDTH(1)) u_xreq_sync (
    .clk      (aclk),
    .async_in (xreq),
    .sync_out (xreq_sync)
  );

  fbcd_sync #(.WIDTH(4)) u_cmd_gray_sync (
    .clk      (aclk),
    .async_in (cmd_wptr_gray),
    .sync_out (cmd_wptr_sync)
  );

  assign cmd_wptr[3] = cmd_wptr_sync[3];
  assign cmd_wptr[2] = ^cmd_wptr_sync[3:2];
  assign cmd_wptr[1] = ^cmd_wptr_sync[3:1];
  assign cmd_wptr[0] = ^cmd_wptr_sync[3:0];

  // handshake with the core
  assign drained = (outstanding_q == 4'd0) && !arvalid_q && !ar_done_q;
  assign clearing = !rst && xreq_sync && drained && ((state_q == HELD) || (state_q == DRAIN));

  always_comb begin
    state_next = state_q;
    case (state_q)
      HELD,
      DRAIN: begin
        if (clearing && (settle_q == 3'd7)) begin
          state_next = ACKED;
        end
      end
      ACKED: begin
        if (!xreq_sync) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (xreq_sync) begin
          state_next = DRAIN;
        end
      end
      default: begin
        state_next = HELD;
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      state_q <= HELD;
      settle_q <= 3'd0;
      xack_q <= 1'b0;
    end else begin
      state_q <= state_next;
      settle_q <= clearing ? settle_q + 3'd1 : 3'd0;
      xack_q <= (state_next == ACKED);
    end
  end

  // read addresses
  assign cmd_pending = (cmd_wptr != cmd_rptr_q);
  assign ar_load = (state_q == RUN) && !xreq_sync && cmd_pending && (!arvalid_q || axi_arready);

  // The command pointer is a crossing register: only the handshake clears it.
  always_ff @(posedge aclk) begin
    if (clearing) begin
      cmd_rptr_q <= 4'd0;
    end else if (ar_load) begin
      cmd_rptr_q <= cmd_rptr_q + 4'd1;
    end
  end

  // The core wrote this entry before its pointer step, so it is stable here.
  always_ff @(posedge aclk) begin
    if (ar_load) begin
      cmd_word_q <= cmd_entry[cmd_rptr_q[2:0]];
    end
  end

  // AXI holds valid until ready, so arready steers only these enables.
  always_ff @(posedge aclk) begin
    if (rst) begin
      arvalid_q <= 1'b0;
      ar_done_q <= 1'b0;
    end else begin
      if (ar_load) begin
        arvalid_q <= 1'b1;
      end else if (axi_arready) begin
        arvalid_q <= 1'b0;
      end
      ar_done_q <= arvalid_q && axi_arready;
    end
  end

  // bursts awaiting their last beat
  always_ff @(posedge aclk) begin
    if (rst) begin
      outstanding_q <= 4'd0;
    end else begin
      outstanding_q <= outstanding_q + {3'd0, ar_done_q} - {3'd0, rvalid_q && rlast_q};
    end
  end

  // read data port registers
  always_ff @(posedge aclk) begin
    if (rst) begin
      rready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      rvalid_q <= axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge aclk) begin
    rdata_q <= axi_rdata;
    rerror_q <= axi_rresp[1];
    rlast_q <= axi_rlast;
  end

  // staging write; beats are dropped outside RUN
  assign stage_write = rvalid_q && (state_q == RUN);
  assign stage_write_addr = wptr_q[6:0];
  assign stage_write_data = rdata_q;
  assign stage_write_error = rerror_q;

  assign wptr_next = wptr_q + 8'd1;

  always_ff @(posedge aclk) begin
    if (clearing) begin
      wptr_q <= 8'd0;
      wptr_gray_q <= 8'd0;
    end else if (stage_write) begin
      wptr_q <= wptr_next;
      wptr_gray_q <= wptr_next ^ {1'b0, wptr_next[7:1]};
    end
  end

  // outputs
  assign axi_arvalid = arvalid_q;
  assign axi_araddr = {cmd_word_q[39:4], 4'd0};
  assign axi_arlen = {4'd0, cmd_word_q[3:0]};
  assign axi_rready = rready_q;
  assign wptr_gray = wptr_gray_q;
  assign xack = xack_q;

  // fixed attributes: 16-byte beats, INCR, ID 0, no cache, privilege or QoS hints
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arid = 4'd0;
  assign axi_arcache = 4'd0;
  assign axi_arprot = 3'd0;
  assign axi_arlock = 1'b0;
  assign axi_arqos = 4'd0;

  // protocol checks
  // The checks start after the first reset, since no flop is defined before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge aclk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (reset_seen && !rst) begin
      last_beat_expected: assert (!(rvalid_q && rlast_q && (outstanding_q == 4'd0) && !ar_done_q));
      outstanding_in_range: assert (outstanding_q <= 4'd9);
    end
  end

endmodule
