// Configuration registers, written at the configuration barrier
module fbcd_cfg (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_write,
  input  logic [3:0]  cfg_reg,
  input  logic [39:0] cfg_value,

  output logic [39:6] header_base,
  output logic [39:6] payload_base,
  output logic [9:0]  tile_pitch,
  output logic [1:0]  quant_mode
);

  localparam logic [3:0] RegHeaderBase  = 4'd0;
  localparam logic [3:0] RegPayloadBase = 4'd1;
  localparam logic [3:0] RegTilePitch   = 4'd2;
  localparam logic [3:0] RegQuantMode   = 4'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_base <= '0;
      payload_base <= '0;
      tile_pitch <= '0;
      quant_mode <= '0;
    end else if (cfg_write) begin
      if (cfg_reg == RegHeaderBase) begin
        header_base <= cfg_value[39:6];
      end
      if (cfg_reg == RegPayloadBase) begin
        payload_base <= cfg_value[39:6];
      end
      if (cfg_reg == RegTilePitch) begin
        tile_pitch <= cfg_value[9:0];
      end
      if (cfg_reg == RegQuantMode) begin
        quant_mode <= cfg_value[1:0];
      end
    end
  end

endmodule
