// The kit's models of these cells are written with primitives, which not every two-state simulator
// reads, so the activity run takes these behavioural ones.
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;

  always_latch begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;
endmodule

module INVx2_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module INVx3_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
