module scan_case (clk, scan_en, scan_in, data, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input data;
  output scan_out;
  wire low;
  wire link;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(link));
  SDFHx1_ASAP7_75t_R spare (.CLK(low), .D(low), .SE(low), .SI(low), .QN());
  SDFHx1_ASAP7_75t_R live (.CLK(clk), .D(data), .SE(low), .SI(link), .QN(scan_out));
endmodule
