// Allocation-to-valid latency of every tile, for sizing the request queue
module fbcd_latency_probe (
  input logic       clk,
  input logic       rst,
  input logic       miss_go,
  input logic [2:0] new_slot,
  input logic       done_valid,
  input logic [2:0] done_slot,
  input logic       rd_valid,
  input logic [2:0] rd_slot
);

  longint cycle = 0;
  longint start [8];
  longint valid_at [8];
  int     tile_of [8];
  bit     waiting [8];
  int     tiles = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (done_valid) begin
        tiles <= tiles + 1;
        $display("LATENCY tile %0d slot %0d allocated at %0d valid after %0d cycles", tiles, done_slot,
                 start[done_slot], cycle - start[done_slot]);
        valid_at[done_slot] <= cycle;
        tile_of[done_slot] <= tiles;
        waiting[done_slot] <= 1'b1;
      end

      // A tile's margin is the time from its slot turning valid to its first
      // quad read; a margin of one cycle means that the head waited for it.
      if (rd_valid && waiting[rd_slot]) begin
        $display("MARGIN tile %0d slot %0d read %0d cycles after valid", tile_of[rd_slot], rd_slot,
                 cycle - valid_at[rd_slot]);
        waiting[rd_slot] <= 1'b0;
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
  .done_slot  (done_slot),
  .rd_valid   (rd_valid),
  .rd_slot    (rd_slot)
);
