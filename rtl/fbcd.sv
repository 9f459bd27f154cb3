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
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
