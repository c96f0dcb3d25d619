module gbx_tb_clock #(
  parameter int INDEX = 0
) (
  output logic clk
);

  import gbx_tb_pkg::*;

  initial begin
    clk = 1'b0;
    // the bench sets periods and phases at time zero
    #0.001;
    #(clock_phase[INDEX]);
    forever begin
      if (!clock_run[INDEX]) begin
        clk = 1'b0;
        #(clock_period[INDEX] / 2.0);
      end else begin
        if (clock_pause[INDEX] > 0.0) begin
          #(clock_pause[INDEX]);
          clock_pause[INDEX] = 0.0;
        end
        clk = 1'b1;
        #(clock_period[INDEX] / 2.0);
        clk = 1'b0;
        #(clock_period[INDEX] / 2.0);
      end
    end
  end

endmodule
