// Scan shift through every chain of the stitched fbcd netlist
`timescale 1ns / 1ps
module fbcd_scan_tb;

  // CHAIN_COUNT, CHAIN_LENGTH and CHAIN_ON_FABRIC, written from the layout's chain list
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int LONGEST = max_length();
  // Every bit that fills the chains is followed by as many again, so each
  // flop passes on more bits than the chain holds, all of them checked.
  localparam int SHIFTS = 2 * LONGEST + 32;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  // Clocks
  // Both run at 100 MHz in shift. The fabric clock is a quarter period
  // behind, because the two are unrelated in the functional mode.
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) aclk = ~aclk;
  end

  // Design in shift
  // The resets are held inactive, and with scan_mode at 1 they go straight
  // to the logic, past the synchronizers.
  wire  [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;
  logic                   req_ready;
  logic                   tex_valid;
  logic [127:0]           tex_data;
  logic                   tex_error;
  logic                   axi_arvalid;
  logic [39:0]            axi_araddr;
  logic [7:0]             axi_arlen;
  logic [2:0]             axi_arsize;
  logic [1:0]             axi_arburst;
  logic [3:0]             axi_arid;
  logic [3:0]             axi_arcache;
  logic [2:0]             axi_arprot;
  logic                   axi_arlock;
  logic [3:0]             axi_arqos;
  logic                   axi_rready;

  fbcd dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .aclk        (aclk),
    .arst_n      (1'b1),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_kind    (1'b0),
    .req_data    (44'd0),
    .tex_valid   (tex_valid),
    .tex_ready   (1'b0),
    .tex_data    (tex_data),
    .tex_error   (tex_error),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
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
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chains
  // Each chain gets its own pseudo-random pattern. A bit driven at scan_in
  // on a falling edge leaves scan_out after exactly LENGTH rising edges,
  // inverted once for each scan flop, since the kit's scan flop drives QN
  // alone.
  int finished = 0;
  int failed = 0;

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : gen_chain
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam bit INVERTED = LENGTH % 2 == 1;

    wire shift_clock = CHAIN_ON_FABRIC[chain] ? aclk : clk;
    string clock_name = CHAIN_ON_FABRIC[chain] ? "aclk" : "clk";
    logic pattern [SHIFTS];
    logic scan_bit = 1'b0;
    int shifts = 0;
    int checked = 0;
    int mismatches = 0;
    int complements = 0;

    assign scan_in[chain] = scan_bit;

    initial begin
      logic [31:0] lfsr = 32'hace1_2b5d ^ (32'(chain) << 8);
      for (int position = 0; position < SHIFTS; position++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[position] = lfsr[0];
      end
    end

    always @(negedge shift_clock) begin
      if (shifts < SHIFTS) begin
        if (shifts >= LENGTH) begin
          logic expected;
          expected = pattern[shifts - LENGTH] ^ INVERTED;
          checked++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 3) begin
              $display("SCAN chain %0d mismatch at shift %0d: scan_out %b, expected %b",
                       chain, shifts, scan_out[chain], expected);
            end
          end
          if (scan_out[chain] !== ~expected) complements++;
        end
        scan_bit <= pattern[shifts];
        shifts++;
        if (shifts == SHIFTS) begin
          $display("SCAN chain %0d on %s length %0d inverted %0d: %0d bits checked, %0d mismatches",
                   chain, clock_name, LENGTH, INVERTED, checked, mismatches);
          if (mismatches == checked && complements == 0) begin
            $display("SCAN chain %0d gives every bit inverted: a link holds an odd number of inverters", chain);
          end
          if (mismatches != 0 || checked != SHIFTS - LENGTH) failed++;
          finished++;
        end
      end
    end
  end

  initial begin
    wait (finished == CHAIN_COUNT);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((SHIFTS + 100) * PERIOD_NS);
    $display("SCAN FAIL: %0d of %0d chains finished", finished, CHAIN_COUNT);
    $finish;
  end

endmodule
