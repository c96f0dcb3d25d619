module gbx_demux (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [239:0] in_data,
  input  logic [4:0]   position,
  input  logic         swapped,
  output logic [119:0] out_data_0,
  output logic [119:0] out_data_1
);

  logic [4:0]   shift_position;
  logic         shift_swapped;
  logic [239:0] previous_data;
  logic [479:0] pair_shifted;
  logic [309:0] coarse;
  logic [309:0] fine_shifted;
  logic [239:0] aligned;
  logic [119:0] even_symbols;
  logic [119:0] odd_symbols;

  // local copies of the marker position and lane order, which fan out to every bit. they change
  // only at a sighting, a marker period before the first word is written
  always_ff @(posedge clk) begin
    shift_position <= position;
    shift_swapped <= swapped;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_data <= in_data;
    end
  end

  // coarse shift of the word pair, by 16 and 8 symbols
  always_comb begin
    pair_shifted = {in_data, previous_data};
    if (shift_position[4]) begin
      pair_shifted = pair_shifted >> 160;
    end
    if (shift_position[3]) begin
      pair_shifted = pair_shifted >> 80;
    end
  end

  always_ff @(posedge clk) begin
    coarse <= pair_shifted[309:0];
  end

  // fine shift, by 4, 2 and 1 symbols
  always_comb begin
    fine_shifted = coarse;
    if (shift_position[2]) begin
      fine_shifted = fine_shifted >> 40;
    end
    if (shift_position[1]) begin
      fine_shifted = fine_shifted >> 20;
    end
    if (shift_position[0]) begin
      fine_shifted = fine_shifted >> 10;
    end
  end

  assign aligned = fine_shifted[239:0];

  // split into the two host lanes
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      even_symbols[10 * k +: 10] = aligned[20 * k +: 10];
      odd_symbols[10 * k +: 10] = aligned[20 * k + 10 +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (shift_swapped) begin
      out_data_0 <= odd_symbols;
      out_data_1 <= even_symbols;
    end else begin
      out_data_0 <= even_symbols;
      out_data_1 <= odd_symbols;
    end
  end

endmodule
