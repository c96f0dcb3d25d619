module scan_case (clk, scan_en, scan_in, data, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input data;
  output scan_out;
  wire enable_n;
  wire link;
  INVx1_ASAP7_75t_R enable_invert (.A(scan_en), .Y(enable_n));
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(link));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(data), .SE(enable_n), .SI(link), .QN(scan_out));
endmodule
