// Unit testbench of fetch, staging, the AXI master and dispatch, with stand-ins
// for the header cache and the lanes, random stalls and random resets
module fetch_tb;
  import fetch_tb_pkg::*;

  parameter int NUM_DECODERS = 4;
  parameter int RUN_US = 600;

  // +throughput: 2:1 tiles, a fast slave, no errors, lines or resets
  bit throughput = 1'b0;

  localparam int TIMEOUT_CYCLES = 20000;

  // ---------------------------------------------------------------------------
  // clocks and resets

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;
  logic rst;
  logic arst;
  logic fabric_reset;

  always #588 clk = !clk;
  always #833 aclk = !aclk;

  fbcd_reset_sync u_rst_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (1'b0),
    .reset     (rst)
  );

  fbcd_reset_sync u_rst_fabric (
    .clk       (aclk),
    .arst_n    (arst_n),
    .scan_mode (1'b0),
    .reset     (arst)
  );

  fbcd_reset_sync u_rst_fabric_seen (
    .clk       (clk),
    .arst_n    (arst_n),
    .scan_mode (1'b0),
    .reset     (fabric_reset)
  );

  // ---------------------------------------------------------------------------
  // design under test

  logic [39:6]  header_base;
  logic [39:6]  payload_base;
  logic [9:0]   tile_pitch;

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
  logic         pword_valid;
  logic         pword_ready;
  logic [6:0]   pword_addr;
  logic         pword_rvalid;
  logic [127:0] pword_rdata;
  logic         pword_rerror;
  logic         pquad_done;
  logic [6:0]   pquad_start;

  logic [7:0][39:0] cmd_entry;
  logic [3:0]   cmd_wptr_gray;
  logic [7:0]   wptr_gray;
  logic         xreq;
  logic         xack;
  logic         stage_write;
  logic [6:0]   stage_write_addr;
  logic [127:0] stage_write_data;
  logic         stage_write_error;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arlock;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;

  logic [NUM_DECODERS-1:0]      assign_valid;
  logic [NUM_DECODERS-1:0]      assign_ready;
  logic [2:0]                   assign_slot;
  logic [1:0]                   assign_quadrant;
  logic [7:0]                   assign_steps;
  logic [4:0]                   assign_units;
  logic [NUM_DECODERS-1:0]      word_valid;
  logic [127:0]                 word_data;
  logic                         word_error;
  logic [NUM_DECODERS-1:0][2:0] word_space;
  logic [NUM_DECODERS-1:0]      round_start;
  logic                         advance;
  logic [NUM_DECODERS-1:0]      hold_request;
  logic [NUM_DECODERS-1:0]      lane_done_valid;
  logic [NUM_DECODERS-1:0][2:0] lane_done_slot;
  logic [NUM_DECODERS-1:0]      lane_done_error;
  logic                         done_valid;
  logic [2:0]                   done_slot;
  logic                         done_error;

  fbcd_fetch dut_fetch (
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

  fbcd_axi dut_axi (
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
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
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

  fbcd_dispatch #(.NUM_DECODERS(NUM_DECODERS)) dut_dispatch (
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

  // ---------------------------------------------------------------------------
  // AXI slave and lanes

  int ready_percent = 100;
  int gap_percent = 0;
  int bursts_taken;
  int page_splits;

  axi_memory u_memory (
    .aclk          (aclk),
    .arst_n        (arst_n),
    .ready_percent (ready_percent),
    .gap_percent   (gap_percent),
    .arvalid       (axi_arvalid),
    .arready       (axi_arready),
    .araddr        (axi_araddr),
    .arlen         (axi_arlen),
    .arsize        (axi_arsize),
    .arburst       (axi_arburst),
    .arid          (axi_arid),
    .arcache       (axi_arcache),
    .arprot        (axi_arprot),
    .arlock        (axi_arlock),
    .arqos         (axi_arqos),
    .rvalid        (axi_rvalid),
    .rready        (axi_rready),
    .rdata         (axi_rdata),
    .rresp         (axi_rresp),
    .rlast         (axi_rlast),
    .rid           (axi_rid),
    .bursts_taken  (bursts_taken),
    .page_splits   (page_splits)
  );

  for (genvar d = 0; d < NUM_DECODERS; d++) begin : gen_lane
    lane_model u_lane (
      .clk             (clk),
      .rst             (rst),
      .assign_valid    (assign_valid[d]),
      .assign_ready    (assign_ready[d]),
      .assign_slot     (assign_slot),
      .assign_quadrant (assign_quadrant),
      .assign_units    (assign_units),
      .word_valid      (word_valid[d]),
      .word_data       (word_data),
      .word_error      (word_error),
      .word_space      (word_space[d]),
      .round_start     (round_start[d]),
      .advance         (advance),
      .hold_request    (hold_request[d]),
      .done_valid      (lane_done_valid[d]),
      .done_slot       (lane_done_slot[d]),
      .done_error      (lane_done_error[d])
    );
  end

  // ---------------------------------------------------------------------------
  // run control

  bit     generating = 1'b0;
  bit     started = 1'b0;
  longint cycle = 0;
  longint lost_window_end = 0;
  int     core_resets = 0;
  int     fabric_resets = 0;
  int     both_resets = 0;
  longint window_cycles = 0;
  int     window_tiles = 0;
  int     tiles_done = 0;
  int     error_tiles = 0;
  int     lost_tiles = 0;

  task automatic pulse_fabric(int length_ns);
    arst_n = 1'b0;
    #(length_ns * 1000);
    arst_n = 1'b1;
  endtask

  // new settings while the core is in reset, as configuration packets would
  task automatic configure();
    int choice;
    header_base = {$urandom, 2'($urandom)};
    payload_base = {$urandom, 2'($urandom)};
    choice = $urandom % 10;
    if (choice < 4) begin
      tile_pitch = 10'(1 + $urandom % 40);
    end else if (choice < 8) begin
      tile_pitch = 10'($urandom);
    end else if (choice == 8) begin
      tile_pitch = 10'd1023;
    end else begin
      tile_pitch = 10'(16 + $urandom % 2);
    end
    pitch = tile_pitch;
    ready_percent = throughput ? 100 : 30 + int'($urandom % 71);
    gap_percent = throughput ? 0 : int'($urandom % 40);
  endtask

  initial begin
    longint stop_at;
    int kind;
    // the design's own checks wait until its resets have been applied once
    $assertoff;
    throughput = $test$plusargs("throughput");
    no_errors = throughput;
    error_seed = $urandom;
    configure();
    #100ns;
    $asserton;
    rst_n = 1'b1;
    #(($urandom % 50) * 1ns);
    arst_n = 1'b1;
    generating = 1'b1;
    started = 1'b1;
    stop_at = $time + longint'(RUN_US) * 1000000;
    fork
      begin
        #50us;
        window_cycles = cycle;
        window_tiles = tiles_done;
      end
    join_none
    while ($time < stop_at) begin
      #((4000 + $urandom % 16000) * 1ns);
      kind = (throughput || $test$plusargs("no_resets")) ? 3 : $urandom % 3;
      case (kind)
        0: begin
          core_resets++;
          rst_n = 1'b0;
          #40ns;
          configure();
          #(($urandom % 80) * 1ns);
          rst_n = 1'b1;
        end
        1: begin
          fabric_resets++;
          pulse_fabric(40 + $urandom % 80);
        end
        3: begin
        end
        default: begin
          both_resets++;
          fork
            begin
              #(($urandom % 60) * 1ns);
              rst_n = 1'b0;
              #40ns;
              configure();
              #(($urandom % 80) * 1ns);
              rst_n = 1'b1;
            end
            begin
              #(($urandom % 60) * 1ns);
              pulse_fabric(40 + $urandom % 80);
            end
          join
        end
      endcase
    end
    generating = 1'b0;
    window_cycles = cycle - window_cycles;
    window_tiles = tiles_done - window_tiles;
    #200us;
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // header cache stand-in

  typedef struct {
    logic [16:0] index;
    int          id;
  } line_t;

  typedef struct {
    logic [35:0] unit;
    int          line_id;
  } hread_t;

  line_t  lines [$];
  hread_t hreads [$];
  bit     line_lost_ok [int];
  int     line_ids = 0;
  int     lines_read = 0;
  int     hword_next = 0;
  int     hline_wait = 0;

  always @(posedge clk) begin
    if (rst || !started) begin
      line_valid <= 1'b0;
      hword_valid <= 1'b0;
      hline_done <= 1'b0;
      lines.delete();
      hreads.delete();
      hword_next = 0;
      hline_wait = 0;
    end else begin
      // requests
      if (line_valid && line_ready) begin
        lines.push_back('{index: line_index, id: line_ids});
        line_lost_ok[line_ids] = ($time <= lost_window_end);
        line_ids++;
        line_valid <= 1'b0;
      end
      if ((!line_valid || line_ready) && generating && !throughput && lines.size() < 6 && ($urandom % 100) < 3) begin
        line_valid <= 1'b1;
        line_index <= 17'($urandom);
      end

      // reads of the oldest line, in order, then its release
      hline_done <= 1'b0;
      if (hword_valid && hword_ready) begin
        hreads.push_back('{unit: {header_base, 2'd0} + {17'd0, lines[0].index, 2'd0} + 36'(hword_next),
                           line_id: lines[0].id});
        hword_next++;
        hword_valid <= 1'b0;
        if (hword_next == 4) begin
          hline_wait = 1 + $urandom % 3;
        end
      end
      if (hline_done) begin
        void'(lines.pop_front());
        hword_next = 0;
        lines_read++;
      end else if (hline_wait > 0) begin
        hline_wait--;
        if (hline_wait == 0) begin
          hline_done <= 1'b1;
        end
      end else if (lines.size() > 0 && hword_next < 4 && (!hword_valid || hword_ready) && ($urandom % 100) < 60) begin
        hword_valid <= 1'b1;
        hword_index <= 2'(hword_next);
      end

      // returned words
      if (hword_rvalid) begin
        if (hreads.size() == 0) begin
          fail("header word returned without a read");
        end else begin
          if (!hword_rerror) begin
            if (hword_rdata != mem_word(hreads[0].unit)) begin
              fail($sformatf("header unit %h expected, got unit %h", hreads[0].unit, hword_rdata[127:92]));
            end
            if (mem_error(hreads[0].unit)) begin
              fail($sformatf("error header unit %h delivered as good", hreads[0].unit));
            end
          end else if (!mem_error(hreads[0].unit) && !line_lost_ok[hreads[0].line_id]) begin
            fail($sformatf("good header unit %h delivered as error", hreads[0].unit));
          end
          void'(hreads.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // job source and tile checks

  bit          slot_busy [8];
  bit          slot_desc_error [8];
  logic [63:0] slot_header [8];
  longint      slot_taken_at [8];
  bit          slot_reserved [8];
  int          slot_jobs_done [8];
  bit          slot_lane_error [8];
  int          descriptors [$];
  int          completions [$];
  int          jobs_assigned = 0;

  function automatic logic [63:0] random_header(output bit error);
    logic [63:0] header;
    int choice;
    for (int q = 0; q < 4; q++) begin
      choice = $urandom % 100;
      if (choice < 6) begin
        header[8*q +: 8] = 8'(16 + $urandom % 2);
      end else begin
        header[8*q +: 8] = 8'(1 + $urandom % 12);
      end
      header[32 + 8*q +: 8] = 8'($urandom);
    end
    error = 1'b0;
    if (throughput) begin
      return {header[63:32], 32'h08080808};
    end
    choice = $urandom % 100;
    if (choice < 3) begin
      header[8*($urandom % 4) +: 8] = ($urandom % 2) ? 8'd0 : 8'(18 + $urandom % 238);
      error = 1'b1;
    end else if (choice < 6) begin
      error = 1'b1;
    end
    return header;
  endfunction

  always @(posedge clk) begin
    int slot;
    bit error;
    int free [$];
    logic [19:0] tile;
    cycle++;
    if (rst || !started) begin
      job_valid <= 1'b0;
      tile_slots_clear();
    end else begin
      // jobs
      if (job_valid && job_ready) begin
        descriptors.push_back(int'(job_slot));
        completions.push_back(int'(job_slot));
        slot_taken_at[job_slot] = cycle;
        job_valid <= 1'b0;
      end
      if ((!job_valid || job_ready) && generating && ($urandom % 100) < 20) begin
        free = {};
        for (int s = 0; s < 8; s++) begin
          if (!slot_busy[s]) begin
            free.push_back(s);
          end
        end
        if (free.size() > 0) begin
          slot = free[$urandom % free.size()];
          slot_busy[slot] = 1'b1;
          slot_header[slot] = random_header(error);
          slot_desc_error[slot] = error;
          slot_reserved[slot] = 1'b0;
          slot_jobs_done[slot] = 0;
          slot_lane_error[slot] = 1'b0;
          slot_lost_ok[slot] = 1'b0;
          slot_taken_at[slot] = cycle;
          tile = 20'($urandom);
          slot_base[slot] = {payload_base, 2'd0} + {16'd0, tile} * {26'd0, tile_pitch} * 36'd4;
          job_tile <= tile;
          job_valid <= 1'b1;
          job_slot <= 3'(slot);
          job_header <= slot_header[slot];
          job_error <= error;
        end
      end

      // descriptors follow the jobs
      if (tile_valid && tile_ready) begin
        if (descriptors.size() == 0) begin
          fail("descriptor without a job");
        end else begin
          slot = descriptors.pop_front();
          if (tile_slot != 3'(slot) || tile_error != slot_desc_error[slot] || tile_header != slot_header[slot]) begin
            fail($sformatf("descriptor for slot %0d out of order or wrong", tile_slot));
          end
          if (!tile_error) begin
            for (int q = 0; q < 3; q++) begin
              if (tile_start[q + 1] != tile_start[q] + tile_header[8*q +: 7]) begin
                fail($sformatf("quadrant extents of slot %0d not contiguous", slot));
              end
            end
          end
        end
      end

      // reservation time decides whether a fabric reset may spoil the tile
      if (dut_fetch.reserving && dut_fetch.reserve_quad_q == 2'd0) begin
        slot_reserved[dut_fetch.job_slot_q] = 1'b1;
        if ($time <= lost_window_end) begin
          slot_lost_ok[dut_fetch.job_slot_q] = 1'b1;
        end
      end

      // jobs go to lane j mod N
      for (int d = 0; d < NUM_DECODERS; d++) begin
        if (assign_valid[d] && assign_ready[d]) begin
          if (d != jobs_assigned % NUM_DECODERS || int'(assign_quadrant) != jobs_assigned % 4
              || assign_slot != tile_slot || !tile_valid
              || assign_units != tile_header[8*assign_quadrant +: 5]
              || assign_steps != tile_header[32 + 8*assign_quadrant +: 8]) begin
            fail($sformatf("job %0d went to lane %0d with slot %0d quadrant %0d", jobs_assigned, d, assign_slot, assign_quadrant));
          end
          jobs_assigned++;
        end
      end

      for (int d = 0; d < NUM_DECODERS; d++) begin
        if (lane_done_valid[d]) begin
          if (!slot_busy[lane_done_slot[d]] || slot_desc_error[lane_done_slot[d]]) begin
            fail($sformatf("lane %0d finished a job of idle slot %0d", d, lane_done_slot[d]));
          end
          slot_jobs_done[lane_done_slot[d]]++;
          slot_lane_error[lane_done_slot[d]] |= lane_done_error[d];
        end
      end

      // tiles complete in order, flagged as their jobs say
      if (done_valid) begin
        if (completions.size() == 0) begin
          fail("tile completed without a job");
        end else begin
          slot = completions.pop_front();
          if (done_slot != 3'(slot)) begin
            fail($sformatf("slot %0d completed, slot %0d expected", done_slot, slot));
          end else if (slot_desc_error[slot]) begin
            if (!done_error || slot_jobs_done[slot] != 0) begin
              fail($sformatf("error tile in slot %0d completed wrongly", slot));
            end
          end else if (slot_jobs_done[slot] != 4 || done_error != slot_lane_error[slot]) begin
            fail($sformatf("slot %0d completed after %0d jobs, error %0d", slot, slot_jobs_done[slot], done_error));
          end
          tiles_done++;
          error_tiles += int'(done_error);
          lost_tiles += int'(done_error && slot_lost_ok[slot]);
          slot_busy[slot] = 1'b0;
        end
      end

      // progress
      for (int s = 0; s < 8; s++) begin
        if (slot_busy[s] && cycle - slot_taken_at[s] == TIMEOUT_CYCLES) begin
          fail($sformatf("slot %0d not complete after %0d cycles", s, TIMEOUT_CYCLES));
        end
      end
    end
  end

  function automatic void tile_slots_clear();
    for (int s = 0; s < 8; s++) begin
      slot_busy[s] = 1'b0;
      slot_lost_ok[s] = 1'b0;
    end
    descriptors.delete();
    completions.delete();
    jobs_assigned = 0;
  endfunction

  // A fabric reset may spoil every tile and line already reserved, and those
  // reserved before the core has seen the reset.
  always @(negedge arst_n) begin
    lost_window_end = $time + 5 * 1176;
    for (int s = 0; s < 8; s++) begin
      if (slot_busy[s] && slot_reserved[s]) begin
        slot_lost_ok[s] = 1'b1;
      end
    end
    foreach (lines[i]) begin
      line_lost_ok[lines[i].id] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // staging words: never overwritten unread, never read unwritten

  int written_count [128];
  int read_count [128];
  int dropped_count [128];

  initial begin
    for (int k = 0; k < 128; k++) begin
      written_count[k] = 0;
      read_count[k] = 0;
      dropped_count[k] = 0;
    end
  end

  always @(posedge aclk) begin
    if (dut_axi.clearing) begin
      for (int k = 0; k < 128; k++) begin
        dropped_count[k] = written_count[k] - read_count[k];
      end
    end
    if (dut_fetch.u_stage.write && started) begin
      if (written_count[dut_fetch.u_stage.write_addr] - read_count[dut_fetch.u_stage.write_addr]
          - dropped_count[dut_fetch.u_stage.write_addr] != 0) begin
        fail($sformatf("staging word %0d overwritten before it was read", dut_fetch.u_stage.write_addr));
      end
      written_count[dut_fetch.u_stage.write_addr]++;
    end
  end

  always @(posedge clk) begin
    if (dut_fetch.u_stage.read && !dut_fetch.read_lost_q1 && !rst && started) begin
      if (written_count[dut_fetch.u_stage.read_addr] - read_count[dut_fetch.u_stage.read_addr]
          - dropped_count[dut_fetch.u_stage.read_addr] != 1) begin
        fail($sformatf("staging word %0d read before it was written", dut_fetch.u_stage.read_addr));
      end
      read_count[dut_fetch.u_stage.read_addr]++;
    end
  end

  // ---------------------------------------------------------------------------
  // result

  task automatic finish_run();
    int busy;
    busy = 0;
    for (int s = 0; s < 8; s++) begin
      busy += int'(slot_busy[s]);
    end
    if (busy != 0 || lines.size() != 0) begin
      fail($sformatf("%0d tiles and %0d header lines still open at the end", busy, lines.size()));
    end
    // With a fast slave and 2:1 tiles the lanes, up to four, set the pace.
    if (throughput && 64.0 * real'(window_tiles) < 0.95 * real'(window_cycles) * real'((NUM_DECODERS < 4) ? NUM_DECODERS : 4) / 4.0) begin
      fail("tile rate below the lanes' rate");
    end
    if (tiles_done < 100 || (lines_read < 20 && !throughput)) begin
      fail($sformatf("too little traffic: %0d tiles, %0d lines", tiles_done, lines_read));
    end
    $display("fetch unit: %0d lanes, %0d tiles (%0d error, %0d after a lost fabric), %0d header lines",
             NUM_DECODERS, tiles_done, error_tiles, lost_tiles, lines_read);
    $display("fetch unit: %0d bursts, %0d split at 4 KB, resets %0d core, %0d fabric, %0d both",
             bursts_taken, page_splits, core_resets, fabric_resets, both_resets);
    $display("fetch unit: %0.2f tiles per 64 cycles, the lanes allow %0.2f",
             64.0 * real'(window_tiles) / real'(window_cycles), real'(NUM_DECODERS) / 4.0);
    if (errors == 0) begin
      $display("PASS fetch unit, %0d lanes", NUM_DECODERS);
    end else begin
      $display("FAIL fetch unit, %0d lanes: %0d errors", NUM_DECODERS, errors);
    end
    $finish;
  endtask

endmodule
