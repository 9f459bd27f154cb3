// Flop FIFO with registered output flags
module fbcd_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  push;
  logic                  pop;

  assign push = push_valid && push_ready;
  assign pop = pop_valid && pop_ready;
  assign push_ready = count != (INDEX_BITS + 1)'(DEPTH);
  assign pop_valid = count != '0;
  assign pop_data = entry[read_index];

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

endmodule
