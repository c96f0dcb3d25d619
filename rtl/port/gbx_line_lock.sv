module gbx_line_lock (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [19:0]  am_period,
  input  logic         fifo_rst_n,
  input  logic         fifo_overflow,
  input  logic         in_valid,
  input  logic [239:0] in_data,
  output logic         wr_valid,
  output logic         locked,
  output logic         lock_lost,
  output logic         swapped,
  output logic [4:0]   position
);

  localparam logic [9:0] AM0 = 10'h2D1;
  localparam logic [9:0] AM1 = 10'h0E6;

  typedef enum logic [1:0] {
    SEARCH,
    SIGHTED,
    LOCKED
  } state_t;

  logic [23:0] word_am0;
  logic [23:0] word_am1;
  logic [23:0] word_lane;
  logic [23:0] previous_am0;
  logic [15:0] previous_am1;
  logic [7:0]  previous_lane;
  logic [38:0] pair_am0;
  logic [38:0] pair_am1;
  logic [23:0] pair_lane;
  logic [23:0] exact_hit;
  logic [7:0]  am0_window;
  logic [7:0]  am1_window;
  logic [15:0] mismatch;
  logic        restart;

  logic        pair_valid;
  logic [23:0] pair_hit;
  logic        pair_hit_any;
  logic [23:0] pair_lane_bit;
  logic [15:0] pair_mismatch;

  logic [19:0] period;
  logic        period_one;
  logic [9:0]  count_low;
  logic [9:0]  count_high;
  logic        count_low_zero;
  logic        count_one;
  logic        count_load;
  logic        sighting;
  logic [4:0]  window_position;
  logic [4:0]  mismatch_count;
  logic        good;
  logic [4:0]  hit_position;
  logic        hit_swapped;
  logic        expected;
  state_t      state;
  state_t      state_next;
  logic [1:0]  bad_count;
  logic [1:0]  bad_count_next;

  assign restart = !fifo_rst_n || fifo_overflow;

  // symbol matches of the new word
  always_comb begin
    for (int k = 0; k < 24; k++) begin
      word_am0[k] = in_data[10 * k +: 10] == AM0;
      word_am1[k] = in_data[10 * k +: 10] == AM1;
      word_lane[k] = in_data[10 * k + 2];
    end
  end

  // a restart clears the previous word, so no sighting spans a gap in the stream
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      previous_am0 <= '0;
      previous_am1 <= '0;
      previous_lane <= '0;
    end else if (in_valid) begin
      previous_am0 <= word_am0;
      previous_am1 <= word_am1[23:8];
      previous_lane <= word_lane[23:16];
    end
  end

  // pair symbols from 0 for AM0, from 8 for AM1 and from 16 for the lane bit, wide enough for any position
  assign pair_am0 = {word_am0[14:0], previous_am0};
  assign pair_am1 = {word_am1[22:0], previous_am1};
  assign pair_lane = {word_lane[15:0], previous_lane};

  // exact search and the check at the sighted position
  always_comb begin
    for (int s = 0; s < 24; s++) begin
      exact_hit[s] = &pair_am0[s +: 8] & &pair_am1[s +: 8];
    end
  end

  // the check window shifts on its own copy of the position, apart from the output's loads
  assign am0_window = 8'(pair_am0 >> window_position);
  assign am1_window = 8'(pair_am1 >> window_position);
  assign mismatch = ~{am1_window, am0_window};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_hit <= exact_hit;
    pair_hit_any <= |exact_hit;
    pair_lane_bit <= pair_lane;
    pair_mismatch <= mismatch;
  end

  // marker quality
  always_comb begin
    mismatch_count = '0;
    for (int k = 0; k < 16; k++) begin
      mismatch_count = mismatch_count + {4'd0, pair_mismatch[k]};
    end
  end

  assign good = mismatch_count <= 5'd4;

  // lowest sighting
  always_comb begin
    hit_position = '0;
    hit_swapped = 1'b0;
    for (int s = 23; s >= 0; s--) begin
      if (pair_hit[s]) begin
        hit_position = 5'(s);
        hit_swapped = pair_lane_bit[s];
      end
    end
  end

  // marker period count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= 20'd16384;
      period_one <= 1'b0;
    end else begin
      period <= am_period;
      period_one <= am_period == 20'd1;
    end
  end

  // the count is loaded with the period and the next marker is due at 1. it is split in halves so
  // that the borrow into the upper half is a zero test, not a 20-bit chain. count_one is kept a
  // cycle ahead, so the load enable of the count starts at a flop
  assign count_low_zero = count_low == '0;
  assign expected = pair_valid && count_one;
  assign sighting = state == SEARCH && pair_valid && pair_hit_any;
  assign count_load = sighting || expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_one <= 1'b0;
    end else if (count_load) begin
      count_one <= period_one;
    end else if (pair_valid) begin
      count_one <= count_high == '0 && count_low == 10'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
    end else if (count_load) begin
      count_low <= period[9:0];
      count_high <= period[19:10];
    end else if (pair_valid) begin
      count_low <= count_low - 10'd1;
      if (count_low_zero) begin
        count_high <= count_high - 10'd1;
      end
    end
  end

  // lock state
  always_comb begin
    state_next = state;
    bad_count_next = bad_count;
    if (restart) begin
      state_next = SEARCH;
    end else if (pair_valid) begin
      case (state)
        SEARCH: begin
          if (pair_hit_any) begin
            state_next = SIGHTED;
          end
        end
        SIGHTED: begin
          if (expected) begin
            state_next = good ? LOCKED : SEARCH;
            bad_count_next = '0;
          end
        end
        LOCKED: begin
          if (expected) begin
            if (good) begin
              bad_count_next = '0;
            end else if (bad_count == 2'd2) begin
              state_next = SEARCH;
            end else begin
              bad_count_next = bad_count + 2'd1;
            end
          end
        end
        default: begin
          state_next = SEARCH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      bad_count <= '0;
      position <= '0;
      window_position <= '0;
      swapped <= 1'b0;
    end else begin
      state <= state_next;
      bad_count <= bad_count_next;
      if (sighting) begin
        position <= hit_position;
        window_position <= hit_position;
        swapped <= hit_swapped;
      end
    end
  end

  // outputs
  assign locked = state == LOCKED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      wr_valid <= pair_valid && state_next == LOCKED;
      lock_lost <= state == LOCKED && state_next != LOCKED;
    end
  end

endmodule
