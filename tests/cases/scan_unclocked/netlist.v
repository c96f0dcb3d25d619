// the second chain's middle flip-flop has no clock
module scan_case (core_clk, scan_clk, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0, a1, a2, b0, b1, b2, d;

 TIELOx1_ASAP7_75t_R tie (.L(d));
 SDFHx1_ASAP7_75t_R \a_reg[0]  (.CLK(core_clk), .QN(a0), .D(d), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \a_reg[1]  (.CLK(core_clk), .QN(a1), .D(d), .SE(scan_en), .SI(a0));
 INVx1_ASAP7_75t_R inv (.A(a1), .Y(a2));
 SDFHx1_ASAP7_75t_R \a_reg[2]  (.CLK(core_clk), .QN(scan_out[0]), .D(d), .SE(scan_en), .SI(a2));
 BUFx2_ASAP7_75t_R buf0 (.A(scan_in[1]), .Y(b0));
 SDFHx1_ASAP7_75t_R \b_reg[0]  (.CLK(core_clk), .QN(b1), .D(d), .SE(scan_en), .SI(b0));
 SDFHx1_ASAP7_75t_R \b_reg[1]  (.CLK(d), .QN(b2), .D(d), .SE(scan_en), .SI(b1));
 SDFHx1_ASAP7_75t_R \b_reg[2]  (.CLK(core_clk), .QN(scan_out[1]), .D(d), .SE(scan_en), .SI(b2));
endmodule
