// Request unit: port registers, tile directory, request queue and texel return
//
// A request is looked up in the 8-slot tile directory in the cycle after it is
// taken, and a hit counts on its slot while a miss allocates one. It then
// enters the request queue, whose entries are written a cycle later through a
// clock gate each, and the oldest one is held in a head register. The head is
// read from the tile buffer once its slot is valid or errored, and its quad
// comes back two cycles later into the texel register or one of three spares.
// A configuration packet waits in the port register until the queue, the
// output and every fill are empty.
module fbcd_req #(
  parameter int REQUEST_QUEUE_DEPTH = 288
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_kind,
  input  logic [43:0]  req_data,

  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [127:0] tex_data,
  output logic         tex_error,

  output logic         cfg_write,
  output logic [3:0]   cfg_reg,
  output logic [39:0]  cfg_value,
  output logic         cache_invalidate,

  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [19:0]  alloc_tile,
  output logic [2:0]   alloc_slot,

  input  logic         done_valid,
  input  logic [2:0]   done_slot,
  input  logic         done_error,

  input  logic         line_pending,

  output logic         rd_valid,
  output logic [2:0]   rd_slot,
  output logic [2:0]   rd_qx,
  output logic [2:0]   rd_qy,
  input  logic [127:0] rd_data
);

  // legal depths
  localparam bit DepthLegal = (REQUEST_QUEUE_DEPTH >= 256) && (REQUEST_QUEUE_DEPTH <= 384)
                              && (REQUEST_QUEUE_DEPTH % 32 == 0);

  if (!DepthLegal) begin : gen_depth_check
    $fatal(1, "fbcd_req: REQUEST_QUEUE_DEPTH is %0d, not 256 to 384 in steps of 32", REQUEST_QUEUE_DEPTH);
  end

  localparam int PointerWidth = $clog2(REQUEST_QUEUE_DEPTH);
  localparam int CountWidth = $clog2(REQUEST_QUEUE_DEPTH + 1);
  localparam int ReadColumns = 16;
  localparam int ReadRows = REQUEST_QUEUE_DEPTH / ReadColumns;

  // A read holds an output credit from its issue until its quad leaves the
  // texel register, three cycles at least, so four credits keep one quad a cycle.
  localparam int OutputDepth = 4;

  // Reference counts cover every queue entry and output credit on one slot.
  localparam int ReferenceWidth = $clog2(REQUEST_QUEUE_DEPTH + OutputDepth + 1);

  // port register and skid
  logic        in_valid;
  logic        in_kind;
  logic [43:0] in_data;
  logic        skid_valid;
  logic        skid_kind;
  logic [43:0] skid_data;

  logic        take;
  logic        in_go;
  logic        load_main;
  logic        in_valid_d;
  logic        in_kind_d;
  logic        skid_valid_d;

  assign take = req_valid && req_ready;
  assign load_main = !in_valid || in_go;
  assign in_valid_d = load_main ? (skid_valid || take) : 1'b1;
  assign in_kind_d = load_main ? (skid_valid ? skid_kind : req_kind) : in_kind;
  assign skid_valid_d = load_main ? 1'b0 : (skid_valid || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_d;
      skid_valid <= skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (load_main) begin
      in_kind <= in_kind_d;
      in_data <= skid_valid ? skid_data : req_data;
    end
    if (!skid_valid) begin
      skid_kind <= req_kind;
      skid_data <= req_data;
    end
  end

  // request fields
  logic [19:0] in_tile;
  logic [2:0]  in_qx;
  logic [2:0]  in_qy;

  assign in_tile = in_data[19:0];
  assign in_qx = in_data[22:20];
  assign in_qy = in_data[25:23];

  // tile directory
  logic [7:0][19:0]               tag;
  logic [7:0]                     present;
  logic [7:0]                     filling;
  logic [7:0]                     error;
  logic [7:0][ReferenceWidth-1:0] count;
  logic [7:0]                     count_zero;
  logic [2:0]                     last_alloc;

  logic [7:0] hit;
  logic [7:0] empty;
  logic [7:0] free;
  logic       any_hit;
  logic [2:0] hit_slot;
  logic       any_empty;
  logic       any_free;
  logic [2:0] empty_slot;
  logic [2:0] free_slot;
  logic [2:0] new_slot;

  always_comb begin
    hit_slot = '0;
    for (int s = 0; s < 8; s++) begin
      hit[s] = present[s] && (tag[s] == in_tile);
      free[s] = count_zero[s] && !filling[s];
      empty[s] = free[s] && !present[s];
      hit_slot = hit_slot | ({3{hit[s]}} & 3'(s));
    end
  end

  assign any_hit = |hit;
  assign any_empty = |empty;
  assign any_free = |free;

  // lowest empty slot
  always_comb begin
    empty_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (empty[s]) begin
        empty_slot = 3'(s);
      end
    end
  end

  // next free slot after the last allocated one
  always_comb begin
    free_slot = '0;
    for (int k = 8; k >= 1; k--) begin
      if (free[3'(last_alloc + 3'(k))]) begin
        free_slot = 3'(last_alloc + 3'(k));
      end
    end
  end

  assign new_slot = any_empty ? empty_slot : free_slot;

  // request queue
  logic [PointerWidth-1:0] queue_wptr;
  logic [PointerWidth-1:0] queue_rptr;
  logic [CountWidth-1:0]   queue_count;
  logic                    queue_full;
  logic                    queue_more;
  logic                    queue_empty;
  logic                    head_valid;

  assign queue_full = (queue_count == CountWidth'(REQUEST_QUEUE_DEPTH));
  assign queue_more = (queue_count > CountWidth'(1));
  assign queue_empty = !head_valid;

  // credits of the output, counting reads in flight
  logic [2:0] used;
  logic       output_room;
  logic       output_idle;

  assign output_room = (used != 3'(OutputDepth));
  assign output_idle = (used == '0);

  // lookup and barrier
  logic       texture_go;
  logic       miss_go;
  logic       config_go;
  logic [2:0] go_slot;

  assign texture_go = in_valid && !in_kind && !queue_full && (any_hit || any_free);
  assign miss_go = texture_go && !any_hit;
  assign config_go = in_valid && in_kind && queue_empty && output_idle && !(|filling) && !line_pending;
  assign in_go = texture_go || config_go;
  assign go_slot = any_hit ? hit_slot : new_slot;

  assign cfg_write = config_go;
  assign cache_invalidate = config_go;
  assign cfg_reg = in_data[43:40];
  assign cfg_value = in_data[39:0];

  // return sequencer
  logic [8:0] head;
  logic [2:0] head_slot;
  logic       issue;

  assign head_slot = head[8:6];
  assign issue = head_valid && !filling[head_slot] && output_room;

  assign rd_valid = issue;
  assign rd_slot = head_slot;
  assign rd_qx = head[5:3];
  assign rd_qy = head[2:0];

  // directory next state
  // The counts step by one from sums formed ahead, and their zero flags are
  // kept in flops, so that neither an adder nor a zero test follows the lookup.
  logic [7:0]                     count_inc;
  logic [7:0]                     count_dec;
  logic [7:0]                     done_hit;
  logic [7:0]                     alloc_hit;
  logic [7:0][ReferenceWidth-1:0] count_up;
  logic [7:0][ReferenceWidth-1:0] count_down;
  logic [7:0]                     count_one;
  logic [7:0][ReferenceWidth-1:0] count_d;
  logic [7:0]                     count_zero_d;
  logic [7:0]                     filling_d;
  logic [7:0]                     free_d;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      count_inc[s] = texture_go && (hit[s] || (!any_hit && (new_slot == 3'(s))));
      count_dec[s] = issue && (head_slot == 3'(s));
      done_hit[s] = done_valid && (done_slot == 3'(s));
      alloc_hit[s] = miss_go && (new_slot == 3'(s));
      count_up[s] = count[s] + 1'b1;
      count_down[s] = count[s] - 1'b1;
      count_one[s] = (count[s] == ReferenceWidth'(1));
      if (count_inc[s] && !count_dec[s]) begin
        count_d[s] = count_up[s];
        count_zero_d[s] = 1'b0;
      end else if (count_dec[s] && !count_inc[s]) begin
        count_d[s] = count_down[s];
        count_zero_d[s] = count_one[s];
      end else begin
        count_d[s] = count[s];
        count_zero_d[s] = count_zero[s];
      end
      filling_d[s] = alloc_hit[s] || (filling[s] && !done_hit[s]);
      free_d[s] = count_zero_d[s] && !filling_d[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
      filling <= '0;
      count <= '0;
      count_zero <= '1;
    end else begin
      count <= count_d;
      count_zero <= count_zero_d;
      filling <= filling_d;
      for (int s = 0; s < 8; s++) begin
        if (config_go || (done_hit[s] && done_error)) begin
          present[s] <= 1'b0;
        end else if (alloc_hit[s]) begin
          present[s] <= 1'b1;
        end
      end
    end
  end

  // The round-robin pointer needs no reset: it is read only once no slot is
  // empty, and every slot has been allocated by then.
  always_ff @(posedge clk) begin
    if (miss_go) begin
      last_alloc <= new_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (alloc_hit[s]) begin
        tag[s] <= in_tile;
        error[s] <= 1'b0;
      end else if (done_hit[s]) begin
        error[s] <= done_error;
      end
    end
  end

  // queue write stage
  // A request is written to its entry in the cycle after its lookup, from
  // flops, so that the decode into the entries' gate enables and the fan-out
  // of the entry data get a cycle of their own.
  logic [8:0]              queue_data;
  logic                    stage_valid;
  logic [PointerWidth-1:0] stage_wptr;
  logic [8:0]              stage_data;

  assign queue_data = {go_slot, in_qx, in_qy};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= texture_go;
    end
  end

  always_ff @(posedge clk) begin
    if (texture_go) begin
      stage_wptr <= queue_wptr;
      stage_data <= queue_data;
    end
  end

  // queue entries
  logic [REQUEST_QUEUE_DEPTH-1:0] queue_write;
  logic [8:0]                     queue_entry [REQUEST_QUEUE_DEPTH];

  always_comb begin
    for (int e = 0; e < REQUEST_QUEUE_DEPTH; e++) begin
      queue_write[e] = stage_valid && (stage_wptr == PointerWidth'(e));
    end
  end

  // The kit has no flop with an enable, so every entry is clocked by its own
  // gate, opened only on the cycle that writes it.
  for (genvar e = 0; e < REQUEST_QUEUE_DEPTH; e++) begin : gen_queue
    logic       entry_clk;
    logic [8:0] entry;

    fbcd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= stage_data;
    end

    assign queue_entry[e] = entry;
  end

  // read selection
  // The read pointer is also kept as a one-hot row and column of the entries,
  // so that the selection of the next head starts without a decode.
  logic [ReadRows-1:0]    read_row;
  logic [ReadColumns-1:0] read_column;
  logic [8:0]             queue_read;

  always_comb begin
    queue_read = '0;
    for (int e = 0; e < REQUEST_QUEUE_DEPTH; e++) begin
      if (read_row[e / ReadColumns] && read_column[e % ReadColumns]) begin
        queue_read = queue_read | queue_entry[e];
      end
    end
  end

  // head register
  // The head is a copy of the oldest entry and the read pointer names the one
  // behind it, which may still sit in the write stage, so the wide selection
  // runs from flops while the head issues. A request into an empty queue, or
  // behind a lone head that issues, goes to the head directly. The head is
  // loaded whenever it is free, since its contents count only with head_valid.
  logic       head_free;
  logic       head_load;
  logic       next_staged;
  logic [8:0] next_entry;
  logic [8:0] head_d;

  assign head_free = !head_valid || issue;
  assign head_load = head_free && (queue_more || texture_go);
  assign next_staged = stage_valid && (stage_wptr == queue_rptr);
  assign next_entry = next_staged ? stage_data : queue_read;
  assign head_d = queue_more ? next_entry : queue_data;

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= head_d;
    end
  end

  // queue pointers
  logic [PointerWidth-1:0] wptr_next;
  logic [PointerWidth-1:0] rptr_next;

  assign wptr_next = (queue_wptr == PointerWidth'(REQUEST_QUEUE_DEPTH - 1)) ? '0 : queue_wptr + 1'b1;
  assign rptr_next = (queue_rptr == PointerWidth'(REQUEST_QUEUE_DEPTH - 1)) ? '0 : queue_rptr + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (texture_go) begin
        queue_wptr <= wptr_next;
      end
      if (head_load) begin
        queue_rptr <= rptr_next;
      end
      queue_count <= queue_count + CountWidth'(texture_go) - CountWidth'(issue);
      head_valid <= head_load || !head_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row <= ReadRows'(1);
      read_column <= ReadColumns'(1);
    end else if (head_load) begin
      read_column <= {read_column[ReadColumns-2:0], read_column[ReadColumns-1]};
      if (read_column[ReadColumns-1]) begin
        read_row <= {read_row[ReadRows-2:0], read_row[ReadRows-1]};
      end
    end
  end

  // request ready: no skid entry, a free slot and no packet held
  logic ready_d;

  assign ready_d = !skid_valid_d && (|free_d) && !(in_valid_d && in_kind_d);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_d;
    end
  end

  // Allocation order to the header cache. Eight entries cannot overflow,
  // because each one stands for a slot that is filling.
  logic [7:0][2:0] alloc_order;
  logic [2:0]      alloc_wptr;
  logic [2:0]      alloc_rptr;
  logic [3:0]      alloc_count;
  logic            alloc_pop;

  assign alloc_valid = (alloc_count != '0);
  assign alloc_slot = alloc_order[alloc_rptr];
  assign alloc_tile = tag[alloc_slot];
  assign alloc_pop = alloc_valid && alloc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_wptr <= '0;
      alloc_rptr <= '0;
      alloc_count <= '0;
    end else begin
      if (miss_go) begin
        alloc_wptr <= alloc_wptr + 3'd1;
      end
      if (alloc_pop) begin
        alloc_rptr <= alloc_rptr + 3'd1;
      end
      alloc_count <= alloc_count + 4'(miss_go) - 4'(alloc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_go) begin
      alloc_order[alloc_wptr] <= new_slot;
    end
  end

  // reads in flight
  logic flight1_valid;
  logic flight1_error;
  logic flight2_valid;
  logic flight2_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      flight1_valid <= issue;
      flight2_valid <= flight1_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight1_error <= error[head_slot];
    flight2_error <= flight1_error;
  end

  // texel output and spare entries
  logic [127:0]      arrive_data;
  logic              tex_free;
  logic              pop;
  logic [2:0][128:0] spare;
  logic [1:0]        spare_count;
  logic              spare_shift;
  logic              spare_push;
  logic [1:0]        spare_wslot;

  assign arrive_data = flight2_error ? '0 : rd_data;
  assign pop = tex_valid && tex_ready;
  assign tex_free = !tex_valid || tex_ready;
  assign spare_shift = tex_free && (spare_count != '0);
  assign spare_push = flight2_valid && !(tex_free && (spare_count == '0));
  assign spare_wslot = spare_count - 2'(spare_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      tex_valid <= 1'b0;
      spare_count <= '0;
      used <= '0;
    end else begin
      if (tex_free) begin
        tex_valid <= (spare_count != '0) || flight2_valid;
      end
      spare_count <= spare_count - 2'(spare_shift) + 2'(spare_push);
      used <= used + 3'(issue) - 3'(pop);
    end
  end

  // tex_error is reset with tex_valid, so that no control output of the port
  // is unknown once the reset has acted
  always_ff @(posedge clk) begin
    if (rst) begin
      tex_error <= 1'b0;
    end else if (tex_free) begin
      if (spare_count != '0) begin
        tex_error <= spare[0][128];
      end else begin
        tex_error <= flight2_valid && flight2_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tex_free) begin
      if (spare_count != '0) begin
        tex_data <= spare[0][127:0];
      end else begin
        tex_data <= arrive_data;
      end
    end
    if (spare_push && (spare_wslot == 2'd0)) begin
      spare[0] <= {flight2_error, arrive_data};
    end else if (spare_shift) begin
      spare[0] <= spare[1];
    end
    if (spare_push && (spare_wslot == 2'd1)) begin
      spare[1] <= {flight2_error, arrive_data};
    end else if (spare_shift) begin
      spare[1] <= spare[2];
    end
    if (spare_push && (spare_wslot == 2'd2)) begin
      spare[2] <= {flight2_error, arrive_data};
    end
  end

  // checks
  // The checks start after the first reset, since no flop is defined before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ($onehot0(hit));
      assert (!done_valid || filling[done_slot]);
      assert (!(miss_go && alloc_count[3]));
      assert (!(take && skid_valid));
      assert (head_valid == (queue_count != '0));
      assert (!(texture_go && queue_full));
    end
  end

  // reference counts
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int s = 0; s < 8; s++) begin
        assert (!(count_inc[s] && !count_dec[s] && (&count[s])));
        assert (!(count_dec[s] && !count_inc[s] && count_zero[s]));
        assert (count_zero[s] == (count[s] == '0));
      end
    end
  end

  // the head is a copy of the entry before the read pointer
  logic [PointerWidth-1:0] head_index;

  assign head_index = (queue_rptr == '0) ? PointerWidth'(REQUEST_QUEUE_DEPTH - 1) : queue_rptr - 1'b1;

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      if (stage_valid && stage_wptr == head_index) begin
        assert (!head_valid || head == stage_data);
      end else begin
        assert (!head_valid || head == queue_entry[int'(head_index)]);
      end
      assert ($onehot(read_row) && $onehot(read_column));
      assert (read_row[int'(queue_rptr) / ReadColumns]);
      assert (read_column[int'(queue_rptr) % ReadColumns]);
    end
  end

endmodule
