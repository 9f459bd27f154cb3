// Allocation-to-valid latency of every tile, for sizing the request queue
module fbcd_latency_probe (
  input logic       clk,
  input logic       rst,
  input logic       miss_go,
  input logic [2:0] new_slot,
  input logic       done_valid,
  input logic [2:0] done_slot
);

  longint cycle = 0;
  longint start [8];
  int     tiles = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (done_valid) begin
        tiles <= tiles + 1;
        $display("LATENCY tile %0d slot %0d allocated at %0d valid after %0d cycles", tiles, done_slot,
                 start[done_slot], cycle - start[done_slot]);
      end
      if (miss_go) begin
        start[new_slot] <= cycle;
      end
    end
  end

endmodule

bind fbcd_req fbcd_latency_probe u_latency_probe (
  .clk        (clk),
  .rst        (rst),
  .miss_go    (miss_go),
  .new_slot   (new_slot),
  .done_valid (done_valid),
  .done_slot  (done_slot)
);
