// One fbcd under a parent with every port passed straight through

module fbcd_parent (clk, rst_n, aclk, arst_n,
  req_valid, req_ready, req_kind, req_data,
  tex_valid, tex_ready, tex_data, tex_error,
  axi_arvalid, axi_arready, axi_araddr, axi_arlen, axi_arsize, axi_arburst,
  axi_arid, axi_arcache, axi_arprot, axi_arlock, axi_arqos,
  axi_rvalid, axi_rready, axi_rdata, axi_rresp, axi_rlast, axi_rid,
  scan_mode, scan_en, scan_in, scan_out);

  input clk;
  input rst_n;
  input aclk;
  input arst_n;

  input req_valid;
  output req_ready;
  input req_kind;
  input [43:0] req_data;

  output tex_valid;
  input tex_ready;
  output [127:0] tex_data;
  output tex_error;

  output axi_arvalid;
  input axi_arready;
  output [39:0] axi_araddr;
  output [7:0] axi_arlen;
  output [2:0] axi_arsize;
  output [1:0] axi_arburst;
  output [3:0] axi_arid;
  output [3:0] axi_arcache;
  output [2:0] axi_arprot;
  output axi_arlock;
  output [3:0] axi_arqos;
  input axi_rvalid;
  output axi_rready;
  input [127:0] axi_rdata;
  input [1:0] axi_rresp;
  input axi_rlast;
  input [3:0] axi_rid;

  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  fbcd u_fbcd (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .arst_n(arst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_kind(req_kind),
    .req_data(req_data),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_data(tex_data),
    .tex_error(tex_error),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arlock(axi_arlock),
    .axi_arqos(axi_arqos),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
