// Shared state and memory contents of the fetch unit testbench
package fetch_tb_pkg;

  int unsigned errors = 0;
  int unsigned error_seed = 1;
  bit          no_errors = 1'b0;
  logic [9:0]  pitch = 10'd0;

  // first 16-byte unit of each slot's tile, and whether a fabric reset may
  // have turned its data into errors
  logic [35:0] slot_base [8];
  bit          slot_lost_ok [8];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  function automatic logic [31:0] unit_hash(logic [35:0] unit);
    logic [31:0] h;
    h = unit[31:0] ^ {unit[35:32], 28'h0};
    h = h * 32'h9e3779b1;
    h = h ^ (h >> 15);
    h = h * 32'h85ebca6b;
    return h ^ (h >> 13);
  endfunction

  // Each 16-byte unit holds its own address, so a beat in the wrong word shows.
  function automatic logic [127:0] mem_word(logic [35:0] unit);
    logic [31:0] h;
    h = unit_hash(unit);
    return {unit, 28'h5a17c3e, h, ~h};
  endfunction

  // about one unit in 256 answers with SLVERR or DECERR
  function automatic bit mem_error(logic [35:0] unit);
    logic [31:0] h;
    h = unit_hash(unit ^ {4'd0, error_seed});
    return !no_errors && h[31:24] == 8'd0;
  endfunction

  // words a lane must have taken before it produces pixel p of a job needing
  // n words; the first word is due at pixel 2
  function automatic int need_for(int p, int n);
    return (p > 1) ? ((p - 1) * n + 63) / 64 : 0;
  endfunction

endpackage
