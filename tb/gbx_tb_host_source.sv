module gbx_tb_host_source #(
  parameter int LANE = 0
) (
  input  logic         clk,
  output logic [119:0] data
);

  import gbx_tb_pkg::*;

  int period;

  initial begin
    data = '0;
  end

  // the stream depends on the edge count alone, so a reset never moves it
  always @(posedge clk) begin
    data <= host_word(LANE, word_count[LANE]);
    period = marker_ending_in(LANE, word_count[LANE]);
    if (period >= 0) begin
      marker_end_time[LANE][period % 16] = $realtime;
      current_period[LANE] = period;
    end
    word_count[LANE] = word_count[LANE] + 1;
  end

endmodule
