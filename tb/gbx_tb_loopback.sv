module gbx_tb_loopback #(
  parameter int PORT = 0
) (
  input  logic         ltx_clk,
  input  logic [239:0] ltx_data,
  input  logic         lrx_clk,
  output logic [239:0] lrx_data
);

  import gbx_tb_pkg::*;

  logic [239:0] words [$];
  logic [239:0] previous;
  logic [239:0] current;
  logic [239:0] shifted;
  int shift;
  int matching;
  bit primed;
  bit sending_near;
  int near_words;
  int near_first;
  int near_next;

  initial begin
    lrx_data = '0;
    previous = '0;
    sending_near = 1'b0;
    near_next = 0;
  end

  always @(posedge ltx_clk) begin
    words.push_back(ltx_data);
  end

  // back to back copies of the fixed part, each with one bit wrong, which start at symbols 0, 16 and 8 in turn.
  // each run of 48 copies puts its wrong bit in every fixed symbol at every start, so that each received symbol
  // position is covered for both kinds of fixed symbol, and the next run moves to the next bit
  function automatic logic [239:0] near_marker_word();
    logic [239:0] value;
    int at;
    int number;
    int fixed;
    for (int symbol = 0; symbol < 24; symbol++) begin
      at = 24 * near_words + symbol;
      number = near_first + at / 16;
      fixed = at % 16;
      value[10 * symbol +: 10] = fixed < 8 ? AM0 : AM1;
      if (fixed == 8 * (number / 24 % 2) + number / 3 % 8) begin
        value[10 * symbol + number / 48 % 10] ^= 1'b1;
      end
    end
    return value;
  endfunction

  // ltx and lrx run at one rate, so two words of slack are enough
  always @(posedge lrx_clk) begin
    while (words.size() > 4) begin
      void'(words.pop_front());
    end
    current = '0;
    if (words.size() >= 2) begin
      primed = 1'b1;
    end
    if (primed && words.size() > 0) begin
      current = words.pop_front();
    end
    // corrupt the fixed part of the next line markers, in symbols three apart
    if (line_marker_bad[PORT] > 0) begin
      matching = 0;
      for (int symbol = 0; symbol < 16; symbol++) begin
        matching += current[10 * symbol +: 10] == (symbol < 8 ? AM0 : AM1);
      end
      if (matching == 16) begin
        for (int index = 0; index < line_marker_symbols; index++) begin
          current[10 * (3 * index % 16) +: 10] ^= 10'h18c;
        end
        line_marker_bad[PORT]--;
      end
    end
    if (loop_swap[PORT]) begin
      for (int pair = 0; pair < 12; pair++) begin
        {current[20 * pair + 10 +: 10], current[20 * pair +: 10]} = {current[20 * pair +: 10], current[20 * pair + 10 +: 10]};
      end
    end
    shift = loop_shift[PORT];
    for (int symbol = 0; symbol < 24; symbol++) begin
      shifted[10 * symbol +: 10] = symbol < shift ? previous[10 * (24 - shift + symbol) +: 10] : current[10 * (symbol - shift) +: 10];
    end

    // the sequence goes on from window to window, always from a start of 0
    if (line_near_markers[PORT] && !sending_near) begin
      sending_near = 1'b1;
      near_words = 0;
      near_first = near_next;
    end
    if (sending_near) begin
      matching = 0;
      for (int symbol = 0; symbol < 16; symbol++) begin
        matching += current[10 * symbol +: 10] == (symbol < 8 ? AM0 : AM1);
      end
      if (near_words >= 10 && matching == 16) begin
        sending_near = 1'b0;
        line_near_markers[PORT] = 1'b0;
        line_marker_time[PORT] = $realtime;
        near_next = near_first + (24 * near_words + 47) / 48 * 3;
      end else begin
        shifted = near_marker_word();
        near_words++;
      end
    end

    previous = current;
    lrx_data <= shifted;
  end

endmodule
