module gbx_dsk_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic macro_write_enable;
  logic macro_read_enable;

  // keep the array quiet while the band's chains shift
  assign macro_write_enable = write_enable & ~scan_en;
  assign macro_read_enable = read_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_write_enable),
    .ren_in    (macro_read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
