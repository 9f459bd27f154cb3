// One colour channel of a lane's reconstruction, with its own copy of the
// previous row. The first stage dequantizes the residual and forms every term
// that does not need the left pixel. The second stage is the one-cycle loop:
// it adds the left pixel, clamps and picks the median edge detector's choice.
module fbcd_lane_channel (
  input  logic       clk,
  input  logic [7:0] residual,
  input  logic [2:0] shift,
  input  logic       corner,
  input  logic       left_edge,
  input  logic       top_edge,
  output logic [7:0] odd_value,
  output logic [7:0] even_value
);

  // Pixel history: value[0] is the left pixel, value[8] the one nine back
  logic [7:0] value [9];

  function automatic logic [7:0] clamp10(input logic [9:0] sum);
    if (sum[9]) begin
      clamp10 = 8'd0;
    end else if (sum[8]) begin
      clamp10 = 8'd255;
    end else begin
      clamp10 = sum[7:0];
    end
  endfunction

  function automatic logic [7:0] clamp11(input logic [10:0] sum);
    if (sum[10]) begin
      clamp11 = 8'd0;
    end else if (sum[9:8] != 2'd0) begin
      clamp11 = 8'd255;
    end else begin
      clamp11 = sum[7:0];
    end
  endfunction

  // Dequantize, saturated to -256..255, which clamps to the same pixel
  logic [14:0] scaled;
  logic        scaled_fits;
  logic [8:0]  step;

  assign scaled = {{7{residual[7]}}, residual} << shift;
  assign scaled_fits = (scaled[14:8] == 7'h00) || (scaled[14:8] == 7'h7f);
  assign step = scaled_fits ? scaled[8:0] : (scaled[14] ? 9'h100 : 9'h0ff);

  // Terms without the left pixel
  logic [7:0] above;
  logic [9:0] above_sum;
  logic [9:0] gradient;

  assign above = corner ? 8'd128 : value[6];
  assign above_sum = {2'd0, above} + {step[8], step};
  assign gradient = {2'd0, value[6]} - {2'd0, value[7]} + {step[8], step};

  logic [8:0] ahead_step;
  logic [7:0] ahead_above;
  logic [9:0] ahead_gradient;
  logic       ahead_up_left_low;
  logic       ahead_up_left_high;

  always_ff @(posedge clk) begin
    ahead_step <= step;
    ahead_above <= clamp10(above_sum);
    ahead_gradient <= gradient;
    ahead_up_left_low <= value[7] <= value[6];
    ahead_up_left_high <= value[7] >= value[6];
  end

  // Reconstruction loop
  logic [7:0]  left;
  logic [7:0]  up;
  logic [7:0]  up_left;
  logic [9:0]  left_sum;
  logic [10:0] plane_sum;
  logic [7:0]  from_left;
  logic [7:0]  from_plane;
  logic        up_left_high;
  logic        up_left_low;
  logic [7:0]  pixel;

  assign left = value[0];
  assign up = value[7];
  assign up_left = value[8];
  assign left_sum = {2'd0, left} + {ahead_step[8], ahead_step};
  assign plane_sum = {3'd0, left} + {ahead_gradient[9], ahead_gradient};
  assign from_left = clamp10(left_sum);
  assign from_plane = clamp11(plane_sum);
  assign up_left_high = (up_left >= left) && ahead_up_left_high;
  assign up_left_low = (up_left <= left) && ahead_up_left_low;

  always_comb begin
    if (left_edge) begin
      pixel = ahead_above;
    end else if (top_edge) begin
      pixel = from_left;
    end else if (up_left_high) begin
      pixel = (left <= up) ? from_left : ahead_above;
    end else if (up_left_low) begin
      pixel = (left >= up) ? from_left : ahead_above;
    end else begin
      pixel = from_plane;
    end
  end

  always_ff @(posedge clk) begin
    value[0] <= pixel;
    for (int i = 1; i < 9; i++) begin
      value[i] <= value[i-1];
    end
  end

  assign odd_value = value[1];
  assign even_value = value[2];

endmodule
