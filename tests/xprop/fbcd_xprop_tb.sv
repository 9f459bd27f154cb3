// Unknown control outputs of the fbcd RTL after each reset, from an all-X start
`timescale 1ns / 1ps
module fbcd_xprop_tb;

  // Specification's minimum reset length
  localparam real RESET_NS = 40.0;
  localparam real CORE_PERIOD_NS = 1.176;
  localparam real FABRIC_PERIOD_NS = 1.666;
  // A reset has acted by the third rising edge of its clock after it falls.
  localparam int ACTING_EDGES = 3;

  // Clocks
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  // A phase of 377 ps keeps every aclk edge at least 15 ps from a clk edge.
  initial begin
    #0.377;
    forever #(FABRIC_PERIOD_NS / 2.0) aclk = ~aclk;
  end

  // Design
  // Every input is known from the start, and both resets are asserted at
  // power-on, while every register and memory of the design starts unknown.
  logic         rst_n = 1'b0;
  logic         arst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_kind = 1'b0;
  logic [43:0]  req_data = '0;
  logic         tex_valid;
  logic         tex_ready = 1'b1;
  logic [127:0] tex_data;
  logic         tex_error;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arlock;
  logic [3:0]   axi_arqos;
  logic         axi_rready;
  logic [7:0]   scan_out;

  fbcd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .arst_n      (arst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_kind    (req_kind),
    .req_data    (req_data),
    .tex_valid   (tex_valid),
    .tex_ready   (tex_ready),
    .tex_data    (tex_data),
    .tex_error   (tex_error),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arlock  (axi_arlock),
    .axi_arqos   (axi_arqos),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rid     (4'd0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Checking
  // A domain's outputs are watched from the falling edge after its reset
  // has acted until the end, through the other domain's reset and the
  // traffic after it. Samples are taken on both edges of both clocks.
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  int samples [6];
  int unknowns [6];
  string names [6] = '{"req_ready", "tex_valid", "tex_error", "axi_arvalid", "axi_rready", "scan_out"};
  bit unknown_at_start = 1'b0;

  function automatic void sample(int index, logic [7:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknowns[index]++;
      if (unknowns[index] <= 3) begin
        $display("XPROP %s is %b at %.3f ns", names[index], value, $realtime);
      end
    end
  endfunction

  always @(clk or aclk) begin
    if (core_armed) begin
      sample(0, 8'(req_ready));
      sample(1, 8'(tex_valid));
      sample(2, 8'(tex_error));
    end
    if (fabric_armed) begin
      sample(3, 8'(axi_arvalid));
      sample(4, 8'(axi_rready));
    end
    if (core_armed && fabric_armed) begin
      sample(5, scan_out);
    end
  end

  // Traffic, to show that the sequence reached the fetch
  int requests_taken = 0;
  int reads_issued = 0;

  always @(posedge clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1) requests_taken++;
  end

  always @(posedge aclk) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) reads_issued++;
  end

  task automatic arm_core();
    repeat (ACTING_EDGES) @(posedge clk);
    @(negedge clk);
    core_armed = 1'b1;
  endtask

  task automatic arm_fabric();
    repeat (ACTING_EDGES) @(posedge aclk);
    @(negedge aclk);
    fabric_armed = 1'b1;
  endtask

  task automatic offer(logic [43:0] data);
    @(negedge clk);
    req_valid = 1'b1;
    req_kind = 1'b0;
    req_data = data;
    do @(posedge clk); while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // Sequence
  initial begin
    fork
      arm_core();
      arm_fabric();
    join_none

    // Unknown outputs before the resets have acted show an all-X start.
    @(negedge clk);
    unknown_at_start = $isunknown({req_ready, tex_valid, tex_error, axi_arvalid, axi_rready});

    // Both resets end together after their minimum length.
    #(RESET_NS - $realtime);
    rst_n = 1'b1;
    arst_n = 1'b1;

    // Requests after the resets: one texture request that fetches, whose
    // data never arrives, and one more behind it
    repeat (20) @(posedge clk);
    offer(44'h00000_0_05);
    offer(44'h00000_4_a3);
    repeat (200) @(posedge clk);

    // Each reset alone, with the fetch still waiting, apart from the clock
    // edges
    #0.41;
    arst_n = 1'b0;
    #RESET_NS;
    arst_n = 1'b1;
    repeat (300) @(posedge clk);
    #0.53;
    rst_n = 1'b0;
    #RESET_NS;
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    offer(44'h00000_0_07);
    repeat (300) @(posedge clk);

    finish();
  end

  // Report
  // A sequence that stops on an unknown handshake is reported by the
  // watchdog with the counts so far.
  task automatic finish(string stopped = "");
    int failures = 0;
    if (!unknown_at_start) begin
      $display("XPROP start not all-X: the control outputs were known before the resets acted");
      failures++;
    end
    $display("XPROP traffic: %0d requests taken, %0d reads issued", requests_taken, reads_issued);
    if (requests_taken != 3 || reads_issued == 0) failures++;
    foreach (names[index]) begin
      $display("XPROP %s: %0d samples, %0d unknown", names[index], samples[index], unknowns[index]);
      if (samples[index] == 0 || unknowns[index] != 0) failures++;
    end
    if (stopped != "") begin
      $display("XPROP FAIL: %s", stopped);
      $error("%s", stopped);
    end else if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d control outputs unknown after reset", failures);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #20000;
    finish("the sequence did not finish");
  end

endmodule
