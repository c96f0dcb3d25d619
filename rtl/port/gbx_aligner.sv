module gbx_aligner #(
  parameter int BOUNDARY_CANDIDATES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [19:0]  am_period,
  input  logic         search_enable,
  input  logic         in_valid,
  input  logic [119:0] in_data,
  output logic         out_valid,
  output logic [119:0] out_data,
  output logic         out_first,
  output logic [1:0]   out_first_index,
  output logic [3:0]   bit_offset,
  output logic [3:0]   symbol_position
);

  localparam int CANDIDATES = BOUNDARY_CANDIDATES;
  localparam int SETS = (CANDIDATES == 10) ? 1 : 2;
  localparam int POSITIONS = (CANDIDATES == 10) ? 12 : 13;
  localparam int SET_SHIFT = 10 - CANDIDATES;
  localparam int SYMBOL_ROWS = POSITIONS + 7;
  localparam int WINDOW = 10 * SYMBOL_ROWS + CANDIDATES - 1;
  localparam logic [9:0] AM0 = 10'h2D1;
  localparam logic [9:0] AM1 = 10'h0E6;

  logic [119:0] last_word;
  logic         have_last;
  logic [239:0] pair;
  logic         pair_valid;

  logic         hold;
  logic         searching;
  logic [19:0]  dwell;
  logic         set_second;

  logic [WINDOW-1:0] window;
  logic              am0_at [SYMBOL_ROWS][CANDIDATES];
  logic              am1_at [SYMBOL_ROWS][CANDIDATES];

  logic         match_valid;
  logic         match_set_second;
  logic         match [POSITIONS][CANDIDATES];

  logic         row_hit [POSITIONS];
  logic         first_row [POSITIONS];
  logic         earlier_hit;
  logic [3:0]   hit_row;
  logic [CANDIDATES-1:0] hit_columns;
  logic         hit_any;
  logic [3:0]   hit_column;

  logic         found;
  logic         found_set_second;
  logic [3:0]   found_row;
  logic [3:0]   found_column;
  logic         found_words;

  logic [3:0]   new_position;
  logic [3:0]   new_offset;
  logic [11:0]  symbol_select [8];
  logic [9:0]   offset_select [8];
  logic         pending_first;
  logic [1:0]   words_before_first;

  // word pair
  assign pair = {in_data, last_word};
  assign pair_valid = in_valid & have_last;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      last_word <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_last <= 1'b0;
    end else if (in_valid) begin
      have_last <= 1'b1;
    end
  end

  // search sets and dwell
  assign searching = search_enable & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n || !searching) begin
      dwell <= '0;
      set_second <= 1'b0;
    end else if (pair_valid) begin
      if (dwell == am_period) begin
        dwell <= '0;
        set_second <= (SETS == 2) ? ~set_second : 1'b0;
      end else begin
        dwell[9:0] <= dwell[9:0] + 10'd1;
        if (&dwell[9:0]) begin
          dwell[19:10] <= dwell[19:10] + 10'd1;
        end
      end
    end
  end

  // the second set is searched on the pair moved up by 10 - C bits, so its wrapped offsets keep their symbol position
  always_comb begin
    if (set_second) begin
      window = WINDOW'(pair << SET_SHIFT);
    end else begin
      window = pair[WINDOW-1:0];
    end
  end

  // symbol compares
  for (genvar row = 0; row < SYMBOL_ROWS; row++) begin : g_symbol_row
    for (genvar column = 0; column < CANDIDATES; column++) begin : g_symbol_column
      assign am0_at[row][column] = (window[10*row+column +: 10] == AM0);
      assign am1_at[row][column] = (window[10*row+column +: 10] == AM1);
    end
  end

  // search stage 1: fixed part of the marker at each candidate. the edge rows are masked here for the
  // set being searched, so that stage 2 starts straight from these flops
  for (genvar row = 0; row < POSITIONS; row++) begin : g_match_row
    for (genvar column = 0; column < CANDIDATES; column++) begin : g_match_column
      logic row_usable;

      if (column + CANDIDATES < 10) begin : g_wrapped
        assign row_usable = set_second ? (row != 0) : (row != 12);
      end else begin : g_plain
        assign row_usable = row != 12;
      end

      always_ff @(posedge clk) begin
        match[row][column] <= am0_at[row][column]
                            & am0_at[row+1][column]
                            & am0_at[row+2][column]
                            & am0_at[row+3][column]
                            & am1_at[row+4][column]
                            & am1_at[row+5][column]
                            & am1_at[row+6][column]
                            & am1_at[row+7][column]
                            & row_usable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= pair_valid & searching;
    end
  end

  always_ff @(posedge clk) begin
    match_set_second <= set_second;
  end

  // search stage 2: first hit by row, then by column
  always_comb begin
    for (int row = 0; row < POSITIONS; row++) begin
      row_hit[row] = 1'b0;
      for (int column = 0; column < CANDIDATES; column++) begin
        row_hit[row] = row_hit[row] | match[row][column];
      end
    end
  end

  always_comb begin
    earlier_hit = 1'b0;
    for (int row = 0; row < POSITIONS; row++) begin
      first_row[row] = row_hit[row] & ~earlier_hit;
      earlier_hit = earlier_hit | row_hit[row];
    end
  end

  assign hit_any = earlier_hit;

  always_comb begin
    hit_row = '0;
    hit_columns = '0;
    for (int row = 0; row < POSITIONS; row++) begin
      hit_row = hit_row | (first_row[row] ? 4'(row) : 4'd0);
      for (int column = 0; column < CANDIDATES; column++) begin
        hit_columns[column] = hit_columns[column] | (first_row[row] & match[row][column]);
      end
    end
  end

  always_comb begin
    hit_column = '0;
    for (int column = CANDIDATES - 1; column >= 0; column--) begin
      if (hit_columns[column]) begin
        hit_column = 4'(column);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= match_valid & hit_any & searching;
    end
  end

  always_ff @(posedge clk) begin
    found_set_second <= match_set_second;
    found_row <= hit_row;
    found_column <= hit_column;
    found_words <= pair_valid;
  end

  // search stage 3: sighting to symbol position and bit offset
  always_comb begin
    if (!found_set_second) begin
      new_position = found_row;
      new_offset = found_column;
    end else if (5'(found_column) + 5'(CANDIDATES) >= 5'd10) begin
      new_position = found_row;
      new_offset = 4'(5'(found_column) + 5'(CANDIDATES) - 5'd10);
    end else begin
      new_position = found_row - 4'd1;
      new_offset = found_column + 4'(CANDIDATES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_position <= '0;
      bit_offset <= '0;
    end else if (found && searching) begin
      symbol_position <= new_position;
      bit_offset <= new_offset;
    end
  end

  // the shift is kept as one-hot symbol and offset selects, one copy for each eighth of the output
  // word, so that no select drives more than 24 gates. positions above 11 are never sighted
  for (genvar part = 0; part < 8; part++) begin : g_shift
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        symbol_select[part] <= 12'd1;
        offset_select[part] <= 10'd1;
      end else if (found && searching) begin
        symbol_select[part] <= 12'd1 << new_position;
        offset_select[part] <= 10'd1 << new_offset;
      end
    end
  end

  // words already sent with the old shift decide the index of the first aligned word
  always_ff @(posedge clk) begin
    if (!rst_n || !search_enable) begin
      hold <= 1'b0;
      pending_first <= 1'b0;
      words_before_first <= '0;
    end else if (found && searching) begin
      hold <= 1'b1;
      pending_first <= 1'b1;
      words_before_first <= 2'(found_words) + 2'(pair_valid);
    end else if (pair_valid) begin
      pending_first <= 1'b0;
    end
  end

  // shift stage, by symbols and then by bits
  for (genvar part = 0; part < 8; part++) begin : g_out_part
    logic [23:0] by_symbol;
    logic [14:0] by_offset;

    always_comb begin
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        by_symbol[bit_index] = 1'b0;
        for (int position = 0; position < 12; position++) begin
          by_symbol[bit_index] = by_symbol[bit_index]
                               | (symbol_select[part][position] & pair[15*part + bit_index + 10*position]);
        end
      end
    end

    always_comb begin
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        by_offset[bit_index] = 1'b0;
        for (int offset = 0; offset < 10; offset++) begin
          by_offset[bit_index] = by_offset[bit_index] | (offset_select[part][offset] & by_symbol[bit_index + offset]);
        end
      end
    end

    always_ff @(posedge clk) begin
      out_data[15*part +: 15] <= by_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= pair_valid;
      out_first <= pair_valid & pending_first & search_enable;
    end
  end

  always_ff @(posedge clk) begin
    out_first_index <= words_before_first + 2'd1;
  end

endmodule
