// Tile buffer: eight banks of pixel pairs, lane write crossbar and quad read
//
// A pixel pair of a quadrant row sits in bank {y[0], x[2:1]} at word
// {slot, quadrant, y[2:1]}. The lanes run a fixed number of cycles apart, so
// their writes never meet on a bank and the crossbar is a plain AND-OR
// select. A quad read registers its address, reads bank {0, qx[1:0]} and
// bank {1, qx[1:0]} on the next edge and returns the pair of words a cycle
// later, two cycles after the request.
module fbcd_tbuf #(
  parameter int NUM_DECODERS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [NUM_DECODERS-1:0]       wr_valid,
  input  logic [NUM_DECODERS-1:0][2:0]  wr_bank,
  input  logic [NUM_DECODERS-1:0][6:0]  wr_addr,
  input  logic [NUM_DECODERS-1:0][63:0] wr_data,

  input  logic                          rd_valid,
  input  logic [2:0]                    rd_slot,
  input  logic [2:0]                    rd_qx,
  input  logic [2:0]                    rd_qy,
  output logic [127:0]                  rd_data
);

  // write crossbar
  logic [7:0]       bank_write;
  logic [7:0][6:0]  bank_waddr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][NUM_DECODERS-1:0] bank_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b] = 1'b0;
      bank_waddr[b] = '0;
      bank_wdata[b] = '0;
      for (int d = 0; d < NUM_DECODERS; d++) begin
        bank_hit[b][d] = wr_valid[d] && (wr_bank[d] == 3'(b));
        bank_write[b] = bank_write[b] | bank_hit[b][d];
        bank_waddr[b] = bank_waddr[b] | ({7{bank_hit[b][d]}} & wr_addr[d]);
        bank_wdata[b] = bank_wdata[b] | ({64{bank_hit[b][d]}} & wr_data[d]);
      end
    end
  end

  // quad read address
  logic       read_valid_q;
  logic [2:0] read_slot_q;
  logic [2:0] read_qx_q;
  logic [2:0] read_qy_q;
  logic [1:0] column_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= rd_slot;
    read_qx_q <= rd_qx;
    read_qy_q <= rd_qy;
    column_q <= read_qx_q[1:0];
  end

  logic [6:0] read_word;

  assign read_word = {read_slot_q, read_qy_q[2], read_qx_q[2], read_qy_q[1:0]};

  // banks
  logic [7:0][63:0] bank_rdata;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic bank_read;

    assign bank_read = read_valid_q && (read_qx_q[1:0] == 2'(b));

    fbcd_rf128 u_bank (
      .rclk  (clk),
      .read  (bank_read),
      .raddr (read_word),
      .rdata (bank_rdata[b]),
      .wclk  (clk),
      .write (bank_write[b]),
      .waddr (bank_waddr[b]),
      .wdata (bank_wdata[b])
    );
  end

  // quad assembly
  assign rd_data = {bank_rdata[{1'b1, column_q}], bank_rdata[{1'b0, column_q}]};

  // lanes never share a bank
  // The checks start after the first reset, since no flop is defined before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int b = 0; b < 8; b++) begin
        assert ($onehot0(bank_hit[b]));
      end
    end
  end

endmodule
