// Framebuffer-compression texture decoder
module fbcd #(
  parameter int NUM_DECODERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         arst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_kind,
  input  logic [43:0]  req_data,

  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [127:0] tex_data,
  output logic         tex_error,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arlock,
  output logic [3:0]   axi_arqos,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,

  input  logic         scan_mode,
  input  logic         scan_en,
  // The chains are stitched in the layout, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // resets
  logic rst;
  logic arst;
  logic fabric_reset;

  fbcd_reset_sync u_rst_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .reset     (rst)
  );

  fbcd_reset_sync u_rst_fabric (
    .clk       (aclk),
    .arst_n    (arst_n),
    .scan_mode (scan_mode),
    .reset     (arst)
  );

  fbcd_reset_sync u_rst_fabric_seen (
    .clk       (clk),
    .arst_n    (arst_n),
    .scan_mode (scan_mode),
    .reset     (fabric_reset)
  );

  // configuration
  logic         cfg_write;
  logic [3:0]   cfg_reg;
  logic [39:0]  cfg_value;
  logic         cache_invalidate;
  logic [39:6]  header_base;
  logic [39:6]  payload_base;
  logic [9:0]   tile_pitch;
  logic [1:0]   quant_mode;

  // allocation and completion
  logic         alloc_valid;
  logic         alloc_ready;
  logic [19:0]  alloc_tile;
  logic [2:0]   alloc_slot;
  logic         done_valid;
  logic [2:0]   done_slot;
  logic         done_error;

  // quad read
  logic         rd_valid;
  logic [2:0]   rd_slot;
  logic [2:0]   rd_qx;
  logic [2:0]   rd_qy;
  logic [127:0] rd_data;

  // header line fetch and read
  logic         line_valid;
  logic         line_ready;
  logic [16:0]  line_index;
  logic         hword_valid;
  logic         hword_ready;
  logic [1:0]   hword_index;
  logic         hword_rvalid;
  logic [127:0] hword_rdata;
  logic         hword_rerror;
  logic         hline_done;
  logic         hline_arrived;
  logic         line_pending;

  // tile jobs and descriptors
  logic         job_valid;
  logic         job_ready;
  logic [2:0]   job_slot;
  logic [19:0]  job_tile;
  logic [63:0]  job_header;
  logic         job_error;
  logic         tile_valid;
  logic         tile_ready;
  logic [2:0]   tile_slot;
  logic         tile_error;
  logic [63:0]  tile_header;
  logic [3:0][6:0] tile_start;

  // payload read
  logic         pword_valid;
  logic         pword_ready;
  logic [6:0]   pword_addr;
  logic         pword_rvalid;
  logic [127:0] pword_rdata;
  logic         pword_rerror;
  logic         pquad_done;
  logic [6:0]   pquad_start;

  // crossing
  logic [7:0][39:0] cmd_entry;
  logic [3:0]   cmd_wptr_gray;
  logic [7:0]   wptr_gray;
  logic         xreq;
  logic         xack;
  logic         stage_write;
  logic [6:0]   stage_write_addr;
  logic [127:0] stage_write_data;
  logic         stage_write_error;

  // lanes
  logic [NUM_DECODERS-1:0]       assign_valid;
  logic [NUM_DECODERS-1:0]       assign_ready;
  logic [2:0]                    assign_slot;
  logic [1:0]                    assign_quadrant;
  logic [7:0]                    assign_steps;
  logic [4:0]                    assign_units;
  logic [NUM_DECODERS-1:0]       word_valid;
  logic [127:0]                  word_data;
  logic                          word_error;
  logic [NUM_DECODERS-1:0][2:0]  word_space;
  logic [NUM_DECODERS-1:0]       round_start;
  logic                          advance;
  logic [NUM_DECODERS-1:0]       hold_request;
  logic [NUM_DECODERS-1:0]       wr_valid;
  logic [NUM_DECODERS-1:0][2:0]  wr_bank;
  logic [NUM_DECODERS-1:0][6:0]  wr_addr;
  logic [NUM_DECODERS-1:0][63:0] wr_data;
  logic [NUM_DECODERS-1:0]       lane_done_valid;
  logic [NUM_DECODERS-1:0][2:0]  lane_done_slot;
  logic [NUM_DECODERS-1:0]       lane_done_error;

  fbcd_req u_req (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_kind         (req_kind),
    .req_data         (req_data),
    .tex_valid        (tex_valid),
    .tex_ready        (tex_ready),
    .tex_data         (tex_data),
    .tex_error        (tex_error),
    .cfg_write        (cfg_write),
    .cfg_reg          (cfg_reg),
    .cfg_value        (cfg_value),
    .cache_invalidate (cache_invalidate),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_tile       (alloc_tile),
    .alloc_slot       (alloc_slot),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_error       (done_error),
    .line_pending     (line_pending),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_qx            (rd_qx),
    .rd_qy            (rd_qy),
    .rd_data          (rd_data)
  );

  fbcd_cfg u_cfg (
    .clk          (clk),
    .rst          (rst),
    .cfg_write    (cfg_write),
    .cfg_reg      (cfg_reg),
    .cfg_value    (cfg_value),
    .header_base  (header_base),
    .payload_base (payload_base),
    .tile_pitch   (tile_pitch),
    .quant_mode   (quant_mode)
  );

  fbcd_hdr u_hdr (
    .clk              (clk),
    .rst              (rst),
    .cache_invalidate (cache_invalidate),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_tile       (alloc_tile),
    .alloc_slot       (alloc_slot),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_index       (line_index),
    .hword_valid      (hword_valid),
    .hword_ready      (hword_ready),
    .hword_index      (hword_index),
    .hword_rvalid     (hword_rvalid),
    .hword_rdata      (hword_rdata),
    .hword_rerror     (hword_rerror),
    .hline_done       (hline_done),
    .hline_arrived    (hline_arrived),
    .line_pending     (line_pending),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_tile         (job_tile),
    .job_header       (job_header),
    .job_error        (job_error)
  );

  fbcd_fetch u_fetch (
    .clk               (clk),
    .rst               (rst),
    .fabric_reset      (fabric_reset),
    .aclk              (aclk),
    .header_base       (header_base),
    .payload_base      (payload_base),
    .tile_pitch        (tile_pitch),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_index        (line_index),
    .hword_valid       (hword_valid),
    .hword_ready       (hword_ready),
    .hword_index       (hword_index),
    .hword_rvalid      (hword_rvalid),
    .hword_rdata       (hword_rdata),
    .hword_rerror      (hword_rerror),
    .hline_done        (hline_done),
    .hline_arrived     (hline_arrived),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_slot          (job_slot),
    .job_tile          (job_tile),
    .job_header        (job_header),
    .job_error         (job_error),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_slot         (tile_slot),
    .tile_error        (tile_error),
    .tile_header       (tile_header),
    .tile_start        (tile_start),
    .pword_valid       (pword_valid),
    .pword_ready       (pword_ready),
    .pword_addr        (pword_addr),
    .pword_rvalid      (pword_rvalid),
    .pword_rdata       (pword_rdata),
    .pword_rerror      (pword_rerror),
    .pquad_done        (pquad_done),
    .pquad_start       (pquad_start),
    .cmd_entry         (cmd_entry),
    .cmd_wptr_gray     (cmd_wptr_gray),
    .wptr_gray         (wptr_gray),
    .xreq              (xreq),
    .xack              (xack),
    .stage_write       (stage_write),
    .stage_write_addr  (stage_write_addr),
    .stage_write_data  (stage_write_data),
    .stage_write_error (stage_write_error)
  );

  fbcd_axi u_axi (
    .aclk              (aclk),
    .rst               (arst),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arid          (axi_arid),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_arlock        (axi_arlock),
    .axi_arqos         (axi_arqos),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rlast         (axi_rlast),
    .axi_rresp         (axi_rresp),
    .axi_rid           (axi_rid),
    .cmd_entry         (cmd_entry),
    .cmd_wptr_gray     (cmd_wptr_gray),
    .stage_write       (stage_write),
    .stage_write_addr  (stage_write_addr),
    .stage_write_data  (stage_write_data),
    .stage_write_error (stage_write_error),
    .wptr_gray         (wptr_gray),
    .xreq              (xreq),
    .xack              (xack)
  );

  fbcd_dispatch #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_dispatch (
    .clk             (clk),
    .rst             (rst),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_slot       (tile_slot),
    .tile_error      (tile_error),
    .tile_header     (tile_header),
    .tile_start      (tile_start),
    .pword_valid     (pword_valid),
    .pword_ready     (pword_ready),
    .pword_addr      (pword_addr),
    .pword_rvalid    (pword_rvalid),
    .pword_rdata     (pword_rdata),
    .pword_rerror    (pword_rerror),
    .pquad_done      (pquad_done),
    .pquad_start     (pquad_start),
    .assign_valid    (assign_valid),
    .assign_ready    (assign_ready),
    .assign_slot     (assign_slot),
    .assign_quadrant (assign_quadrant),
    .assign_steps    (assign_steps),
    .assign_units    (assign_units),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_error      (word_error),
    .word_space      (word_space),
    .round_start     (round_start),
    .advance         (advance),
    .hold_request    (hold_request),
    .lane_done_valid (lane_done_valid),
    .lane_done_slot  (lane_done_slot),
    .lane_done_error (lane_done_error),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_error      (done_error)
  );

  for (genvar d = 0; d < NUM_DECODERS; d++) begin : gen_lane
    fbcd_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .assign_valid    (assign_valid[d]),
      .assign_ready    (assign_ready[d]),
      .assign_slot     (assign_slot),
      .assign_quadrant (assign_quadrant),
      .assign_steps    (assign_steps),
      .assign_units    (assign_units),
      .word_valid      (word_valid[d]),
      .word_data       (word_data),
      .word_error      (word_error),
      .word_space      (word_space[d]),
      .quant_mode      (quant_mode),
      .scan_en         (scan_en),
      .round_start     (round_start[d]),
      .advance         (advance),
      .hold_request    (hold_request[d]),
      .wr_valid        (wr_valid[d]),
      .wr_bank         (wr_bank[d]),
      .wr_addr         (wr_addr[d]),
      .wr_data         (wr_data[d]),
      .done_valid      (lane_done_valid[d]),
      .done_slot       (lane_done_slot[d]),
      .done_error      (lane_done_error[d])
    );
  end

  fbcd_tbuf #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_tbuf (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_qx    (rd_qx),
    .rd_qy    (rd_qy),
    .rd_data  (rd_data)
  );

endmodule
