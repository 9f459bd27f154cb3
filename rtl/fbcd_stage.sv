// Payload staging buffer: two 128x64 macros side by side and an error bit per word
module fbcd_stage (
  input  logic         clk,
  input  logic         read,
  input  logic [6:0]   read_addr,
  output logic [127:0] read_data,
  output logic         read_error,

  input  logic         aclk,
  input  logic         write,
  input  logic [6:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         write_error
);

  logic [127:0] error_bit_q;
  logic         stage_error_q;

  fbcd_rf128 u_lo (
    .rclk  (clk),
    .read  (read),
    .raddr (read_addr),
    .rdata (read_data[63:0]),
    .wclk  (aclk),
    .write (write),
    .waddr (write_addr),
    .wdata (write_data[63:0])
  );

  fbcd_rf128 u_hi (
    .rclk  (clk),
    .read  (read),
    .raddr (read_addr),
    .rdata (read_data[127:64]),
    .wclk  (aclk),
    .write (write),
    .waddr (write_addr),
    .wdata (write_data[127:64])
  );

  // error bits, written with the beat
  always_ff @(posedge aclk) begin
    if (write) begin
      error_bit_q[write_addr] <= write_error;
    end
  end

  // The core reads a bit only after the synchronized write pointer has passed
  // its word, so the aclk flop is stable here and the path is bounded, not synchronized.
  always_ff @(posedge clk) begin
    if (read) begin
      stage_error_q <= error_bit_q[read_addr];
    end
  end

  assign read_error = stage_error_q;

endmodule
