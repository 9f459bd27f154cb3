// 128x64 register file, with a clock for each port
module fbcd_rf128 (
  input  logic        rclk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wclk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
