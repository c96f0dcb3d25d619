module gbx_symbol_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [119:0] in_data_0,
  input  logic [119:0] in_data_1,
  output logic         out_valid,
  output logic [239:0] out_data
);

  logic [119:0] lower;
  logic [119:0] upper;

  // port input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lower <= in_data_0;
    upper <= in_data_1;
  end

  // lower lane on even symbols
  for (genvar k = 0; k < 12; k++) begin : g_symbol
    assign out_data[20*k +: 10] = lower[10*k +: 10];
    assign out_data[20*k+10 +: 10] = upper[10*k +: 10];
  end

endmodule
