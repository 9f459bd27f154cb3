// Header cache: two ways of 64 sets, turning tile allocations into tile jobs
//
// Allocations are looked up one at a time, in order, and their headers read
// into the job queue. A miss fetches the 64-byte line, reads its four words
// once for their error bits, and only then fills its eight sets with merged
// tag writes, so that a line with an error evicts nothing. When
// the lookups move to a new line, the next line is checked in one set and, if
// absent with nothing outstanding, fetched ahead and filled from Idle once all
// of its words have arrived, so that no lookup waits on memory for it.
module fbcd_hdr (
  input  logic         clk,
  input  logic         rst,

  input  logic         cache_invalidate,

  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [19:0]  alloc_tile,
  input  logic [2:0]   alloc_slot,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [16:0]  line_index,

  output logic         hword_valid,
  input  logic         hword_ready,
  output logic [1:0]   hword_index,
  input  logic         hword_rvalid,
  input  logic [127:0] hword_rdata,
  input  logic         hword_rerror,
  output logic         hline_done,
  input  logic         hline_arrived,
  output logic         line_pending,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [2:0]   job_slot,
  output logic [19:0]  job_tile,
  output logic [63:0]  job_header,
  output logic         job_error
);

  typedef enum logic [3:0] {
    Idle,
    TagCheck,
    FillWait,
    LineRequest,
    CheckRequest,
    CheckWait,
    WordRequest,
    WordWait,
    SetRead,
    SetWrite,
    LineFinish,
    HeaderRead,
    JobLoad,
    AheadRead,
    AheadCheck,
    AheadRequest
  } state_t;

  state_t state;

  // allocation being looked up
  logic [19:0] look_tile;
  logic [2:0]  look_slot;
  logic        look_way;
  logic        look_error;
  logic        look_active;
  logic [5:0]  look_set;
  logic [16:0] look_line;

  assign look_set = look_tile[5:0];
  assign look_line = look_tile[19:3];

  // line being filled, or fetched ahead and waiting for its fill
  logic [16:0]  fill_line;
  logic         fill_error;
  logic         pending;
  logic         arrived;
  logic [1:0]   fill_word;
  logic         fill_half;
  logic [7:0]   fill_way;
  logic [127:0] line_word;
  logic [5:0]   fill_set;
  logic [13:0]  fill_tag;
  logic [63:0]  fill_header;

  assign fill_set = {fill_line[2:0], fill_word, fill_half};
  assign fill_tag = fill_line[16:3];
  assign fill_header = fill_half ? line_word[127:64] : line_word[63:0];

  // line ahead of the lookups, and the last line it was checked for
  logic [16:0] ahead_line;
  logic [16:0] checked_line;
  logic        checked_valid;
  logic        ahead_new;

  assign ahead_new = !(checked_valid && checked_line == look_line);

  // valid and replacement bits
  logic [63:0] valid0;
  logic [63:0] valid1;
  logic [63:0] victim;

  // tag port
  logic        tag_enable;
  logic        tag_write;
  logic [5:0]  tag_addr;
  logic [27:0] tag_wdata;
  logic [27:0] tag_rdata;

  fbcd_tag_ram u_tags (
    .clk    (clk),
    .enable (tag_enable),
    .write  (tag_write),
    .addr   (tag_addr),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  // Idle and fill start
  // The fetched-ahead line is filled before the next lookup, because its words
  // hold the staging ring's release pointer back until it is read.
  logic alloc_take;
  logic fill_start;
  logic fill_for_look;

  assign fill_start = pending && arrived && (state == Idle || state == FillWait);
  assign alloc_ready = state == Idle && !(pending && arrived);
  assign alloc_take = alloc_valid && alloc_ready;
  assign fill_for_look = look_active && fill_line == look_line;

  // The valid bits of a set are taken a cycle ahead of its tag compare, in
  // Idle for a lookup, in AheadRead for the line ahead and in SetRead for a
  // fill, to keep the 64:1 selects off the paths from the tag macro.
  logic look_valid0;
  logic look_valid1;
  logic ahead_valid0;
  logic ahead_valid1;
  logic fill_valid0;
  logic fill_valid1;
  logic fill_victim;

  always_ff @(posedge clk) begin
    if (state == Idle) begin
      look_valid0 <= valid0[alloc_tile[5:0]];
      look_valid1 <= valid1[alloc_tile[5:0]];
    end
    if (state == AheadRead) begin
      ahead_valid0 <= valid0[{ahead_line[2:0], 3'd0}];
      ahead_valid1 <= valid1[{ahead_line[2:0], 3'd0}];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SetRead) begin
      fill_valid0 <= valid0[fill_set];
      fill_valid1 <= valid1[fill_set];
      fill_victim <= victim[fill_set];
    end
  end

  // tag compare, for lookups, the line ahead and fills
  logic [13:0] compare_tag;
  logic        check_valid0;
  logic        check_valid1;
  logic        tag_match0;
  logic        tag_match1;
  logic        check_hit0;
  logic        check_hit1;
  logic        fill_hit0;
  logic        fill_hit1;

  // The tag to compare is registered a cycle ahead too, so that the compare
  // sees the macro's output and a flop only.
  always_ff @(posedge clk) begin
    if (state == Idle) begin
      compare_tag <= alloc_tile[19:6];
    end else if (state == AheadRead) begin
      compare_tag <= ahead_line[16:3];
    end else if (state == SetRead) begin
      compare_tag <= fill_tag;
    end
  end

  assign check_valid0 = state == AheadCheck ? ahead_valid0 : look_valid0;
  assign check_valid1 = state == AheadCheck ? ahead_valid1 : look_valid1;
  assign tag_match0 = tag_rdata[13:0] == compare_tag;
  assign tag_match1 = tag_rdata[27:14] == compare_tag;
  assign check_hit0 = check_valid0 && tag_match0;
  assign check_hit1 = check_valid1 && tag_match1;
  assign fill_hit0 = fill_valid0 && tag_match0;
  assign fill_hit1 = fill_valid1 && tag_match1;

  // fill way: the way that holds the tag, else an invalid way, else the LRU way
  logic fill_choice;

  always_comb begin
    if (fill_hit1) begin
      fill_choice = 1'b1;
    end else if (fill_hit0) begin
      fill_choice = 1'b0;
    end else if (!fill_valid0) begin
      fill_choice = 1'b0;
    end else if (!fill_valid1) begin
      fill_choice = 1'b1;
    end else begin
      fill_choice = fill_victim;
    end
  end

  always_comb begin
    case (state)
      Idle: tag_addr = alloc_tile[5:0];
      AheadRead: tag_addr = {ahead_line[2:0], 3'd0};
      default: tag_addr = fill_set;
    endcase
  end

  assign tag_enable = alloc_take || state == AheadRead || state == SetRead || state == SetWrite;
  assign tag_write = state == SetWrite;
  assign tag_wdata = fill_choice ? {fill_tag, tag_rdata[13:0]} : {tag_rdata[27:14], fill_tag};

  // header ways
  logic        job_room;
  logic        job_free;
  logic        header_read;
  logic [63:0] way0_rdata;
  logic [63:0] way1_rdata;
  logic [63:0] header;

  assign job_free = job_room;
  assign header_read = state == HeaderRead && job_free;

  fbcd_rf64 u_way0 (
    .clk   (clk),
    .read  (header_read && !look_way),
    .raddr (look_set),
    .rdata (way0_rdata),
    .write (state == SetWrite && !fill_choice),
    .waddr (fill_set),
    .wdata (fill_header)
  );

  fbcd_rf64 u_way1 (
    .clk   (clk),
    .read  (header_read && look_way),
    .raddr (look_set),
    .rdata (way1_rdata),
    .write (state == SetWrite && fill_choice),
    .waddr (fill_set),
    .wdata (fill_header)
  );

  assign header = look_way ? way1_rdata : way0_rdata;

  // quadrant lengths 1 to 17
  logic length_bad;

  always_comb begin
    length_bad = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (header[8*q +: 8] == 8'd0 || header[8*q +: 8] > 8'd17) begin
        length_bad = 1'b1;
      end
    end
  end

  // handshakes
  assign line_valid = state == LineRequest || state == AheadRequest;
  assign line_index = fill_line;
  assign hword_valid = state == CheckRequest || state == WordRequest;
  assign hword_index = fill_word;
  assign hline_done = state == LineFinish;

  // The barrier also covers the check and the request of the line ahead,
  // since the tile that started them may complete before they end.
  assign line_pending = pending || state == AheadRead || state == AheadCheck || state == AheadRequest;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (fill_start) begin
            state <= CheckRequest;
          end else if (alloc_valid) begin
            state <= TagCheck;
          end
        end
        TagCheck: begin
          if (check_hit0 || check_hit1) begin
            state <= HeaderRead;
          end else if (pending) begin
            state <= FillWait;
          end else begin
            state <= LineRequest;
          end
        end
        FillWait: begin
          if (fill_start) begin
            state <= CheckRequest;
          end
        end
        LineRequest: begin
          if (line_ready) begin
            state <= CheckRequest;
          end
        end
        CheckRequest: begin
          if (hword_ready) begin
            state <= CheckWait;
          end
        end
        CheckWait: begin
          if (hword_rvalid) begin
            if (fill_word != 2'd3) begin
              state <= CheckRequest;
            end else if (fill_error || hword_rerror) begin
              state <= LineFinish;
            end else begin
              state <= WordRequest;
            end
          end
        end
        WordRequest: begin
          if (hword_ready) begin
            state <= WordWait;
          end
        end
        WordWait: begin
          if (hword_rvalid) begin
            state <= SetRead;
          end
        end
        SetRead: begin
          state <= SetWrite;
        end
        SetWrite: begin
          if (!fill_half) begin
            state <= SetRead;
          end else if (fill_word != 2'd3) begin
            state <= WordRequest;
          end else begin
            state <= LineFinish;
          end
        end
        LineFinish: begin
          if (!look_active) begin
            state <= Idle;
          end else if (fill_for_look) begin
            state <= HeaderRead;
          end else begin
            state <= LineRequest;
          end
        end
        HeaderRead: begin
          if (job_free) begin
            state <= JobLoad;
          end
        end
        JobLoad: begin
          if (ahead_new && !pending) begin
            state <= AheadRead;
          end else begin
            state <= Idle;
          end
        end
        AheadRead: begin
          state <= AheadCheck;
        end
        AheadCheck: begin
          if (check_hit0 || check_hit1) begin
            state <= Idle;
          end else begin
            state <= AheadRequest;
          end
        end
        AheadRequest: begin
          // withdrawn rather than hold up a lookup
          if (line_ready || alloc_valid) begin
            state <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // lookup registers
  always_ff @(posedge clk) begin
    if (alloc_take) begin
      look_tile <= alloc_tile;
      look_slot <= alloc_slot;
      look_error <= 1'b0;
    end
    if (state == TagCheck) begin
      look_way <= check_hit1;
      ahead_line <= look_line + 17'd1;
    end
    if (state == LineFinish && fill_for_look) begin
      look_way <= fill_way[look_tile[2:0]];
      look_error <= fill_error;
    end
  end

  // fill registers
  always_ff @(posedge clk) begin
    if ((state == TagCheck && !pending) || (state == LineFinish && look_active)) begin
      fill_line <= look_line;
    end else if (state == AheadCheck) begin
      fill_line <= ahead_line;
    end
    if (state == Idle || state == FillWait || state == LineRequest) begin
      fill_word <= '0;
      fill_half <= 1'b0;
      fill_error <= 1'b0;
    end
    // The check pass reads the four words for their error bits only, and
    // steps back to the first word for the fill.
    if (state == CheckWait && hword_rvalid) begin
      fill_error <= fill_error || hword_rerror;
      fill_word <= fill_word + 2'd1;
    end
    if (state == WordWait && hword_rvalid) begin
      line_word <= hword_rdata;
      fill_error <= fill_error || hword_rerror;
    end
    if (state == SetWrite) begin
      fill_way[{fill_word, fill_half}] <= fill_choice;
      fill_half <= !fill_half;
      if (fill_half) begin
        fill_word <= fill_word + 2'd1;
      end
    end
  end

  // lookup, fetch-ahead and check flags
  always_ff @(posedge clk) begin
    if (rst) begin
      look_active <= 1'b0;
      pending <= 1'b0;
      arrived <= 1'b0;
      checked_valid <= 1'b0;
    end else begin
      if (alloc_take) begin
        look_active <= 1'b1;
      end else if (state == JobLoad) begin
        look_active <= 1'b0;
      end
      if (state == AheadRequest && line_ready) begin
        pending <= 1'b1;
      end else if (state == LineFinish) begin
        pending <= 1'b0;
      end
      arrived <= hline_arrived;
      if (cache_invalidate) begin
        checked_valid <= 1'b0;
      end else if (state == AheadRead) begin
        checked_valid <= 1'b1;
      end else if (state == AheadRequest && !line_ready && alloc_valid) begin
        checked_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == AheadRead) begin
      checked_line <= look_line;
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= '0;
      valid1 <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (cache_invalidate) begin
          valid0[s] <= 1'b0;
          valid1[s] <= 1'b0;
        end else if (state == SetWrite && fill_set == 6'(s)) begin
          if (fill_choice) begin
            valid1[s] <= 1'b0;
          end else begin
            valid0[s] <= 1'b0;
          end
        end else if (state == LineFinish && !fill_error && fill_line[2:0] == 3'(s / 8)) begin
          if (fill_way[s % 8]) begin
            valid1[s] <= 1'b1;
          end else begin
            valid0[s] <= 1'b1;
          end
        end
      end
    end
  end

  // A set's LRU bit needs no reset, because every fill writes it before the
  // set can hold two valid ways.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (state == SetWrite && fill_set == 6'(s)) begin
        victim[s] <= !fill_choice;
      end else if (state == TagCheck && look_set == 6'(s) && (check_hit0 || check_hit1)) begin
        victim[s] <= !check_hit1;
      end
    end
  end

  // job queue
  // Eight entries, one for each slot that can be filling, so that lookups and
  // line fetches run up to eight tiles ahead of the payload fetches and a
  // header miss is hidden behind the tiles already queued.
  fbcd_fifo #(
    .WIDTH (88),
    .DEPTH (8)
  ) u_job_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (state == JobLoad),
    .push_ready (job_room),
    .push_data  ({look_slot, look_tile, header, look_error || length_bad}),
    .pop_valid  (job_valid),
    .pop_ready  (job_ready),
    .pop_data   ({job_slot, job_tile, job_header, job_error})
  );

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
      invalidate_when_idle: assert (!cache_invalidate || (state == Idle && !job_valid && !line_pending));
      one_line_outstanding: assert (!(line_valid && pending));
      pending_line_held: assert (!(pending && (state == LineRequest || state == AheadRead || state == AheadCheck)));
      fill_after_arrival: assert (!fill_start || hline_arrived);
      fill_of_pending_only: assert (!(state == FillWait && !pending));
    end
  end

endmodule
