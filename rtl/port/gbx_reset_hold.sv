module gbx_reset_hold (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [3:0] release_delay;

  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[2:0], 1'b1};
    end
  end

  // asserts at once, releases four edges late so that the far side's pointer is seen reset
  assign rst_out_n = rst_in_n & release_delay[3];

endmodule
