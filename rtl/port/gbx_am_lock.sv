module gbx_am_lock (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [19:0]  am_period,
  input  logic         am_period_borrow,
  input  logic         fifo_rst_n,
  input  logic         fifo_overflow,
  input  logic         in_valid,
  input  logic [119:0] in_data,
  input  logic         in_first,
  input  logic [1:0]   in_first_index,
  input  logic [3:0]   bit_offset,
  input  logic [3:0]   symbol_position,
  output logic         search_enable,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         locked,
  output logic         lock_lost,
  output logic [3:0]   status_bit_offset,
  output logic [3:0]   status_symbol_position
);

  localparam logic [9:0] AM0 = 10'h2D1;
  localparam logic [9:0] AM1 = 10'h0E6;

  logic         restart;
  logic         accept_first;
  logic         at_marker;
  logic         good;
  logic         flag;
  logic [7:0]   symbol_wrong;
  logic [3:0]   wrong_count;

  logic         confirming;
  logic         lock_held;
  logic [1:0]   bad_in_row;
  logic         dropping_lock;

  logic [19:0]  period_last_next;
  logic [19:0]  period_last;
  logic [6:0]   next_index;
  logic [6:0]   word_index;
  logic         index_zero;
  logic         period_load;
  logic [19:0]  index_plus;
  logic         index_last;
  logic         index_plus_low_full;
  logic [19:0]  step_plus;
  logic         first_wrap;
  logic [19:0]  first_next;
  logic         first_last;
  logic [6:0]   step_next;
  logic         step_last;

  logic [119:0] lock_data;
  logic         lock_valid;
  logic         lock_flag;
  logic [6:0]   lock_index;
  logic         lock_dropped;

  assign restart = ~fifo_rst_n | fifo_overflow;

  // marker check
  for (genvar i = 0; i < 8; i++) begin : g_symbol
    assign symbol_wrong[i] = (in_data[10*i +: 10] != ((i < 4) ? AM0 : AM1));
  end

  always_comb begin
    wrong_count = '0;
    for (int i = 0; i < 8; i++) begin
      wrong_count = wrong_count + 4'(symbol_wrong[i]);
    end
  end

  assign good = (wrong_count <= 4'd2);

  // period count
  assign accept_first = in_valid & in_first & search_enable & ~confirming & ~lock_held & ~restart;
  assign word_index = accept_first ? 7'(in_first_index) : next_index;
  assign at_marker = in_valid & (confirming | lock_held) & index_zero;
  assign period_load = accept_first | at_marker;

  // period less one, by halves. the borrow into the upper half (am_period[9:0] == 0) comes from a
  // flop beside the period register, so the two 10-bit chains run side by side
  always_ff @(posedge clk) begin
    period_last_next[9:0] <= am_period[9:0] - 10'd1;
    period_last_next[19:10] <= am_period[19:10] - 10'(am_period_borrow);
  end

  // a new period is taken only at a marker, so a write never moves the marker in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_last <= 20'd16383;
    end else if (period_load) begin
      period_last <= period_last_next;
    end
  end

  // the count is kept as index_plus, the index of the next valid word plus one, and next_index keeps
  // only the 7 bits that leave with the word. index_zero, index_last and index_plus_low_full hold
  // index_plus == 1, index_plus == period_last + 1 and index_plus[9:0] == 10'h3FF. all are worked
  // out a cycle early, so that no wide compare or carry chain lies before the count's select
  assign first_wrap = period_last == 20'(in_first_index);
  assign first_next = first_wrap ? '0 : 20'(in_first_index) + 20'd1;
  assign first_last = first_next == period_last_next;

  assign step_next = index_last ? '0 : index_plus[6:0];

  // the next index_plus, by halves, the upper half stepping when the lower is all ones
  always_comb begin
    step_plus[9:0] = index_plus[9:0] + 10'd1;
    step_plus[19:10] = index_plus[19:10] + 10'(index_plus_low_full);
    if (index_last) begin
      step_plus = 20'd1;
    end
  end

  always_comb begin
    if (at_marker) begin
      step_last = index_last ? (period_last_next == '0) : (period_last_next == 20'd1);
    end else if (index_last) begin
      step_last = period_last == '0;
    end else begin
      step_last = index_plus == period_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
      index_plus <= 20'd1;
      index_zero <= 1'b1;
      index_last <= 1'b0;
      index_plus_low_full <= 1'b0;
    end else if (in_valid) begin
      if (accept_first) begin
        next_index <= first_next[6:0];
        index_plus <= first_next + 20'd1;
        index_zero <= first_wrap;
        index_last <= first_last;
        index_plus_low_full <= 1'b0;
      end else begin
        next_index <= step_next;
        index_plus <= step_plus;
        index_zero <= index_last | (index_plus == '0);
        index_last <= step_last;
        index_plus_low_full <= ~index_last & (index_plus[9:0] == 10'h3FE);
      end
    end
  end

  // lock state
  assign dropping_lock = lock_held & (restart | (at_marker & ~good & (bad_in_row == 2'd2)));
  assign flag = at_marker & ~restart & (good | (lock_held & (bad_in_row != 2'd2)));

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      confirming <= 1'b0;
      lock_held <= 1'b0;
      bad_in_row <= '0;
    end else if (accept_first) begin
      confirming <= 1'b1;
      bad_in_row <= '0;
    end else if (at_marker) begin
      confirming <= 1'b0;
      if (good) begin
        lock_held <= confirming | lock_held;
        bad_in_row <= '0;
      end else if (bad_in_row == 2'd2) begin
        lock_held <= 1'b0;
        bad_in_row <= '0;
      end else begin
        bad_in_row <= bad_in_row + 2'd1;
      end
    end
  end

  // one idle cycle after a restart lets the aligner drop a sighting in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_enable <= 1'b0;
    end else begin
      search_enable <= ~restart & ~accept_first & ~confirming & ~lock_held;
    end
  end

  // marker lock stage
  always_ff @(posedge clk) begin
    lock_data <= in_data;
    lock_index <= word_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_flag <= 1'b0;
      lock_dropped <= 1'b0;
    end else begin
      lock_valid <= in_valid;
      lock_flag <= flag;
      lock_dropped <= dropping_lock;
    end
  end

  // port output register
  always_ff @(posedge clk) begin
    out_data <= {lock_index, lock_flag, lock_data};
    status_bit_offset <= bit_offset;
    status_symbol_position <= symbol_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      locked <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      out_valid <= lock_valid;
      locked <= lock_held;
      lock_lost <= lock_dropped;
    end
  end

endmodule
