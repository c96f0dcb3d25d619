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

  initial begin
    lrx_data = '0;
    previous = '0;
  end

  always @(posedge ltx_clk) begin
    words.push_back(ltx_data);
  end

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
    previous = current;
    lrx_data <= shifted;
  end

endmodule
