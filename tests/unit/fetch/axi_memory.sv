// AXI4 read slave: fixed latency, random ready and beat gaps, error units
module axi_memory #(
  parameter longint LATENCY_PS = 100000
) (
  input  logic         aclk,
  input  logic         arst_n,
  input  int           ready_percent,
  input  int           gap_percent,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arlock,
  input  logic [3:0]   arqos,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid,

  output int           bursts_taken,
  output int           page_splits
);
  import fetch_tb_pkg::*;

  typedef struct {
    logic [35:0] unit;
    int          beats;
    longint      due;
  } burst_t;

  burst_t      queue [$];
  int          beat;
  int          edges_low;
  int          edges_high;
  logic        held_valid;
  logic [39:0] held_addr;
  logic [7:0]  held_len;
  logic [35:0] unit;

  assign rid = 4'd0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
    beat = 0;
    edges_low = 0;
    edges_high = 0;
    held_valid = 1'b0;
    bursts_taken = 0;
    page_splits = 0;
  end

  always @(posedge aclk) begin
    // the master's reset behaviour
    if (!arst_n) begin
      edges_low++;
      edges_high = 0;
    end else begin
      edges_high++;
      edges_low = 0;
    end
    if (edges_low >= 4 && (arvalid || rready)) begin
      fail("arvalid or rready high in fabric reset");
    end
    if (edges_high >= 1 && edges_high <= 3 && (arvalid || rready)) begin
      fail("arvalid or rready high before the third edge after fabric reset");
    end
    if (edges_high >= 4 && !rready) begin
      fail("rready low out of fabric reset");
    end

    if (!arst_n) begin
      queue.delete();
      beat = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      held_valid = 1'b0;
    end else begin
      // a read address stays put until it is taken
      if (held_valid && edges_high >= 4) begin
        if (!arvalid || araddr != held_addr || arlen != held_len) begin
          fail("read address changed before arready");
        end
      end
      held_valid = arvalid && !arready;
      held_addr = araddr;
      held_len = arlen;

      if (arvalid && arready) begin
        if (arburst != 2'd1 || arsize != 3'd4 || arid != 4'd0 || arcache != 4'd0
            || arprot != 3'd0 || arlock != 1'b0 || arqos != 4'd0) begin
          fail($sformatf("read attributes burst %0d size %0d", arburst, arsize));
        end
        if (araddr[3:0] != 4'd0 || arlen > 8'd15) begin
          fail($sformatf("read address %h length %0d", araddr, arlen));
        end
        if ({1'b0, araddr[11:4]} + {1'b0, arlen} > 9'd255) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", araddr, arlen + 1));
        end
        if ({1'b0, araddr[11:4]} + {1'b0, arlen} == 9'd255 && arlen != 8'd15) begin
          page_splits++;
        end
        queue.push_back('{unit: araddr[39:4], beats: int'(arlen) + 1, due: $time + LATENCY_PS});
        bursts_taken++;
      end

      if (rvalid && rready) begin
        beat++;
        if (beat == queue[0].beats) begin
          void'(queue.pop_front());
          beat = 0;
        end
      end

      if (!rvalid || rready) begin
        if (queue.size() > 0 && queue[0].due <= $time && ($urandom % 100) >= gap_percent) begin
          unit = queue[0].unit + 36'(beat);
          rvalid <= 1'b1;
          rdata <= mem_word(unit);
          rresp <= mem_error(unit) ? 2'd2 + 2'($urandom % 2) : 2'($urandom % 2);
          rlast <= (beat == queue[0].beats - 1);
        end else begin
          rvalid <= 1'b0;
        end
      end

      arready <= ($urandom % 100) < ready_percent;
    end
  end

endmodule
