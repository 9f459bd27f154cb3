// Stand-in decoder lane: takes its jobs at round_start, uses a random number
// of each job's words at the pace of its pixels and discards the surplus,
// whose response codes do not count
module lane_model (
  input  logic         clk,
  input  logic         rst,
  input  logic         assign_valid,
  output logic         assign_ready,
  input  logic [2:0]   assign_slot,
  input  logic [1:0]   assign_quadrant,
  input  logic [4:0]   assign_units,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_error,
  output logic [2:0]   word_space,
  input  logic         round_start,
  input  logic         advance,
  output logic         hold_request,
  output logic         done_valid,
  output logic [2:0]   done_slot,
  output logic         done_error
);
  import fetch_tb_pkg::*;

  typedef struct packed {
    logic [2:0] slot;
    logic [1:0] quadrant;
    logic [4:0] units;
  } job_t;

  // a started job whose words are not all taken
  typedef struct packed {
    logic [35:0] base;
    logic [2:0] slot;
    logic [1:0] quadrant;
    logic [4:0] units;
    logic [4:0] needed;
    logic [4:0] taken;
    logic       failed;
  } record_t;

  typedef struct packed {
    logic [2:0] slot;
    logic       failed;
    logic [4:0] delay;
  } finish_t;

  job_t         queue_q [2];
  int           queue_count_q;
  logic [127:0] fifo_data_q [4];
  logic         fifo_error_q [4];
  int           fifo_count_q;
  record_t      record_q [3];
  int           record_count_q;
  logic         active_q;
  int           pixel_q;
  finish_t      finish_q [8];
  int           finish_count_q;
  logic [31:0]  random_q;

  job_t         queue_n [2];
  int           queue_count_n;
  logic [127:0] fifo_data_n [4];
  logic         fifo_error_n [4];
  int           fifo_count_n;
  record_t      record_n [3];
  int           record_count_n;
  logic         active_n;
  int           pixel_n;
  finish_t      finish_n [8];
  int           finish_count_n;
  logic         start;
  logic         finish;
  logic         pop;
  logic         emit;
  record_t      current;

  assign assign_ready = (queue_count_q < 2);
  assign word_space = 3'(4 - fifo_count_q);

  always_comb begin
    queue_n = queue_q;
    queue_count_n = queue_count_q;
    fifo_data_n = fifo_data_q;
    fifo_error_n = fifo_error_q;
    fifo_count_n = fifo_count_q;
    record_n = record_q;
    record_count_n = record_count_q;
    active_n = active_q;
    pixel_n = pixel_q;
    finish_n = finish_q;
    finish_count_n = finish_count_q;
    current = '0;
    hold_request = 1'b0;

    start = round_start && (queue_count_q > 0);
    finish = round_start && active_q;

    // take the head word for the oldest job that still has words to come
    pop = 1'b0;
    if (fifo_count_q > 0 && record_count_q > 0 && record_q[0].taken < record_q[0].units) begin
      if (active_q && !finish && record_count_q == 1 && record_q[0].taken < record_q[0].needed) begin
        pop = record_q[0].taken < 5'(need_for(pixel_q + 2, int'(record_q[0].needed)));
      end else begin
        pop = 1'b1;
      end
    end
    if (pop) begin
      if (record_q[0].taken < record_q[0].needed && fifo_error_q[0]) begin
        record_n[0].failed = 1'b1;
      end
      record_n[0].taken = record_q[0].taken + 5'd1;
      for (int i = 0; i < 3; i++) begin
        fifo_data_n[i] = fifo_data_q[i + 1];
        fifo_error_n[i] = fifo_error_q[i + 1];
      end
      fifo_count_n = fifo_count_q - 1;
    end

    // end of the round: report the job after a random delay
    if (finish) begin
      active_n = 1'b0;
      finish_n[finish_count_n] = '{slot: record_n[record_count_q - 1].slot,
                                   failed: record_n[record_count_q - 1].failed,
                                   delay: 5'(random_q[4:0] % 20)};
      finish_count_n++;
    end
    if (record_count_q > 0 && !(active_n && record_count_q == 1) && record_n[0].taken == record_n[0].units) begin
      for (int i = 0; i < 2; i++) begin
        record_n[i] = record_n[i + 1];
      end
      record_count_n--;
    end

    if (start) begin
      record_n[record_count_n] = '{base: slot_base[queue_q[0].slot], slot: queue_q[0].slot, quadrant: queue_q[0].quadrant,
                                   units: queue_q[0].units,
                                   needed: random_q[9] ? queue_q[0].units : 5'(1 + (random_q[15:10] % queue_q[0].units)),
                                   taken: 5'd0, failed: 1'b0};
      record_count_n++;
      active_n = 1'b1;
      pixel_n = 1;
      queue_n[0] = queue_q[1];
      queue_count_n--;
    end else if (active_q && !finish && advance) begin
      pixel_n = pixel_q + 1;
    end

    if (assign_valid && assign_ready) begin
      queue_n[queue_count_n] = '{slot: assign_slot, quadrant: assign_quadrant, units: assign_units};
      queue_count_n++;
    end

    if (word_valid) begin
      fifo_data_n[fifo_count_n] = word_data;
      fifo_error_n[fifo_count_n] = word_error;
      fifo_count_n++;
    end

    // finish reports leave in order
    emit = (finish_count_q > 0) && (finish_q[0].delay == 5'd0);
    if (emit) begin
      for (int i = 0; i < 7; i++) begin
        finish_n[i] = finish_n[i + 1];
      end
      finish_count_n--;
    end else if (finish_count_q > 0) begin
      finish_n[0].delay = finish_q[0].delay - 5'd1;
    end

    // the next pixel needs words that are not here
    if (active_n) begin
      current = record_n[record_count_n - 1];
      hold_request = !current.failed && pixel_n < 64 && int'(current.taken) < need_for(pixel_n, int'(current.needed));
    end
  end

  always_ff @(posedge clk) begin
    random_q <= $urandom;
    if (rst) begin
      queue_count_q <= 0;
      fifo_count_q <= 0;
      record_count_q <= 0;
      active_q <= 1'b0;
      pixel_q <= 0;
      finish_count_q <= 0;
      done_valid <= 1'b0;
    end else begin
      queue_q <= queue_n;
      queue_count_q <= queue_count_n;
      fifo_data_q <= fifo_data_n;
      fifo_error_q <= fifo_error_n;
      fifo_count_q <= fifo_count_n;
      record_q <= record_n;
      record_count_q <= record_count_n;
      active_q <= active_n;
      pixel_q <= pixel_n;
      finish_q <= finish_n;
      finish_count_q <= finish_count_n;
      done_valid <= emit;
      done_slot <= finish_q[0].slot;
      done_error <= finish_q[0].failed;
    end
  end

  // checks on the words and on the common stall
  logic [35:0] unit;
  always @(posedge clk) begin
    if (!rst) begin
      if (word_valid && fifo_count_q == 4) begin
        fail("word FIFO overflow");
      end
      if (record_count_n > 3 || finish_count_n > 8) begin
        fail("lane model out of room");
      end
      if (finish && pixel_q != 64) begin
        fail($sformatf("round ended at pixel %0d", pixel_q));
      end
      if (active_q && !finish && advance && !record_q[record_count_q - 1].failed
          && int'(record_q[record_count_q - 1].taken) < need_for(pixel_q, int'(record_q[record_count_q - 1].needed))) begin
        fail("advance without the words for the pixel");
      end
      if (pop) begin
        unit = record_q[0].base + 36'(record_q[0].quadrant) * 36'(pitch) + 36'(record_q[0].taken);
        if (!fifo_error_q[0]) begin
          if (fifo_data_q[0] != mem_word(unit)) begin
            fail($sformatf("slot %0d quadrant %0d word %0d: data of unit %h expected, got unit %h",
                           record_q[0].slot, record_q[0].quadrant, record_q[0].taken, unit, fifo_data_q[0][127:92]));
          end
          if (mem_error(unit)) begin
            fail($sformatf("error unit %h delivered as good", unit));
          end
        end else if (!mem_error(unit) && record_q[0].taken < record_q[0].needed && !slot_lost_ok[record_q[0].slot]) begin
          fail($sformatf("good unit %h delivered as error", unit));
        end
      end
    end
  end

endmodule
