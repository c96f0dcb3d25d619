module klaipeda_gbx (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         hrx_clk_0,
  input  logic         hrx_clk_1,
  input  logic         hrx_clk_2,
  input  logic         hrx_clk_3,
  input  logic         hrx_clk_4,
  input  logic         hrx_clk_5,
  input  logic         hrx_clk_6,
  input  logic         hrx_clk_7,
  input  logic         hrx_rst_n_0,
  input  logic         hrx_rst_n_1,
  input  logic         hrx_rst_n_2,
  input  logic         hrx_rst_n_3,
  input  logic         hrx_rst_n_4,
  input  logic         hrx_rst_n_5,
  input  logic         hrx_rst_n_6,
  input  logic         hrx_rst_n_7,
  input  logic [119:0] hrx_data_0,
  input  logic [119:0] hrx_data_1,
  input  logic [119:0] hrx_data_2,
  input  logic [119:0] hrx_data_3,
  input  logic [119:0] hrx_data_4,
  input  logic [119:0] hrx_data_5,
  input  logic [119:0] hrx_data_6,
  input  logic [119:0] hrx_data_7,

  input  logic         htx_clk_0,
  input  logic         htx_clk_1,
  input  logic         htx_clk_2,
  input  logic         htx_clk_3,
  input  logic         htx_rst_n_0,
  input  logic         htx_rst_n_1,
  input  logic         htx_rst_n_2,
  input  logic         htx_rst_n_3,
  output logic [119:0] htx_data_0,
  output logic [119:0] htx_data_1,
  output logic [119:0] htx_data_2,
  output logic [119:0] htx_data_3,
  output logic [119:0] htx_data_4,
  output logic [119:0] htx_data_5,
  output logic [119:0] htx_data_6,
  output logic [119:0] htx_data_7,

  input  logic         lrx_clk_0,
  input  logic         lrx_clk_1,
  input  logic         lrx_clk_2,
  input  logic         lrx_clk_3,
  input  logic         lrx_rst_n_0,
  input  logic         lrx_rst_n_1,
  input  logic         lrx_rst_n_2,
  input  logic         lrx_rst_n_3,
  input  logic [239:0] lrx_data_0,
  input  logic [239:0] lrx_data_1,
  input  logic [239:0] lrx_data_2,
  input  logic [239:0] lrx_data_3,

  input  logic         ltx_clk_0,
  input  logic         ltx_clk_1,
  input  logic         ltx_clk_2,
  input  logic         ltx_clk_3,
  input  logic         ltx_rst_n_0,
  input  logic         ltx_rst_n_1,
  input  logic         ltx_rst_n_2,
  input  logic         ltx_rst_n_3,
  output logic [239:0] ltx_data_0,
  output logic [239:0] ltx_data_1,
  output logic [239:0] ltx_data_2,
  output logic [239:0] ltx_data_3,

  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_last,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_last,
  input  logic         cfg_out_ready,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // core clock root
  logic root_clk;
  logic core_reset_n;

  gbx_clk_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (root_clk)
  );

  gbx_reset_sync u_core_reset_sync (
    .clk       (root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // cfg_in_ready gets its own synchronizer beside the configuration pins
  logic cfg_ready_reset_n;

  gbx_reset_sync u_cfg_reset_sync (
    .clk       (root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_ready_reset_n)
  );

  // regional gates at the root
  logic [5:0] gate_enable;
  logic [3:0] port_active;
  logic [3:0] port_clk;
  logic [1:0] group_clk;

  gbx_clk_gate u_gate_port_0 (
    .clk         (root_clk),
    .enable      (gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (port_clk[0])
  );

  gbx_clk_gate u_gate_port_1 (
    .clk         (root_clk),
    .enable      (gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (port_clk[1])
  );

  gbx_clk_gate u_gate_port_2 (
    .clk         (root_clk),
    .enable      (gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (port_clk[2])
  );

  gbx_clk_gate u_gate_port_3 (
    .clk         (root_clk),
    .enable      (gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (port_clk[3])
  );

  gbx_clk_gate u_gate_group_0 (
    .clk         (root_clk),
    .enable      (gate_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (group_clk[0])
  );

  gbx_clk_gate u_gate_group_1 (
    .clk         (root_clk),
    .enable      (gate_enable[5]),
    .test_enable (test_mode),
    .gated_clk   (group_clk[1])
  );

  // configuration
  logic [3:0]       reg_req;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_ack;
  logic [3:0][31:0] reg_rdata;
  logic [3:0]       reg_ready;
  logic             top_write;
  logic [1:0]       top_read_address;
  logic [31:0]      top_read_data;
  logic [3:0][1:0]  deskew_state;
  logic [3:0][6:0]  deskew_skew;
  logic [3:0][4:0]  deskew_restart;

  gbx_cfg_decoder u_cfg_decoder (
    .clk              (root_clk),
    .rst_n            (core_reset_n),
    .ready_rst_n      (cfg_ready_reset_n),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_last      (cfg_in_last),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_last     (cfg_out_last),
    .cfg_out_ready    (cfg_out_ready),
    .port_active      (port_active),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_ready        (reg_ready),
    .top_write        (top_write),
    .top_read_address (top_read_address),
    .top_read_data    (top_read_data)
  );

  gbx_top_regs u_top_regs (
    .clk            (root_clk),
    .rst_n          (core_reset_n),
    .write          (top_write),
    .write_address  (reg_addr[1:0]),
    .write_data     (reg_wdata[19:0]),
    .read_address   (top_read_address),
    .read_data      (top_read_data),
    .deskew_state   (deskew_state),
    .deskew_skew    (deskew_skew),
    .deskew_restart (deskew_restart),
    .gate_enable    (gate_enable),
    .port_active    (port_active)
  );

  // port partitions
  logic [3:0][1:0]        dsk_wr_valid;
  logic [3:0][1:0][127:0] dsk_wr_data;
  logic [3:0][1:0]        dsk_wr_locked;
  logic [3:0]             dsk_rd_valid;
  logic [3:0][1:0][119:0] dsk_rd_data;
  logic [3:0]             dsk_rd_ready;
  logic [3:0]             dsk_rd_error;
  logic [3:0]             dsk_rd_flush;

  gbx_port u_port_0 (
    .core_clk        (port_clk[0]),
    .core_rst_n      (core_rst_n),
    .hrx_clk_0       (hrx_clk_0),
    .hrx_clk_1       (hrx_clk_1),
    .hrx_rst_n_0     (hrx_rst_n_0),
    .hrx_rst_n_1     (hrx_rst_n_1),
    .hrx_data_0      (hrx_data_0),
    .hrx_data_1      (hrx_data_1),
    .htx_clk         (htx_clk_0),
    .htx_rst_n       (htx_rst_n_0),
    .htx_data_0      (htx_data_0),
    .htx_data_1      (htx_data_1),
    .lrx_clk         (lrx_clk_0),
    .lrx_rst_n       (lrx_rst_n_0),
    .lrx_data        (lrx_data_0),
    .ltx_clk         (ltx_clk_0),
    .ltx_rst_n       (ltx_rst_n_0),
    .ltx_data        (ltx_data_0),
    .dsk_wr_valid_0  (dsk_wr_valid[0][0]),
    .dsk_wr_valid_1  (dsk_wr_valid[0][1]),
    .dsk_wr_data_0   (dsk_wr_data[0][0]),
    .dsk_wr_data_1   (dsk_wr_data[0][1]),
    .dsk_wr_locked_0 (dsk_wr_locked[0][0]),
    .dsk_wr_locked_1 (dsk_wr_locked[0][1]),
    .dsk_rd_valid    (dsk_rd_valid[0]),
    .dsk_rd_data_0   (dsk_rd_data[0][0]),
    .dsk_rd_data_1   (dsk_rd_data[0][1]),
    .dsk_rd_ready    (dsk_rd_ready[0]),
    .dsk_rd_error    (dsk_rd_error[0]),
    .dsk_rd_flush    (dsk_rd_flush[0]),
    .reg_req         (reg_req[0]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack[0]),
    .reg_rdata       (reg_rdata[0]),
    .reg_ready       (reg_ready[0]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0])
  );

  gbx_port u_port_1 (
    .core_clk        (port_clk[1]),
    .core_rst_n      (core_rst_n),
    .hrx_clk_0       (hrx_clk_2),
    .hrx_clk_1       (hrx_clk_3),
    .hrx_rst_n_0     (hrx_rst_n_2),
    .hrx_rst_n_1     (hrx_rst_n_3),
    .hrx_data_0      (hrx_data_2),
    .hrx_data_1      (hrx_data_3),
    .htx_clk         (htx_clk_1),
    .htx_rst_n       (htx_rst_n_1),
    .htx_data_0      (htx_data_2),
    .htx_data_1      (htx_data_3),
    .lrx_clk         (lrx_clk_1),
    .lrx_rst_n       (lrx_rst_n_1),
    .lrx_data        (lrx_data_1),
    .ltx_clk         (ltx_clk_1),
    .ltx_rst_n       (ltx_rst_n_1),
    .ltx_data        (ltx_data_1),
    .dsk_wr_valid_0  (dsk_wr_valid[1][0]),
    .dsk_wr_valid_1  (dsk_wr_valid[1][1]),
    .dsk_wr_data_0   (dsk_wr_data[1][0]),
    .dsk_wr_data_1   (dsk_wr_data[1][1]),
    .dsk_wr_locked_0 (dsk_wr_locked[1][0]),
    .dsk_wr_locked_1 (dsk_wr_locked[1][1]),
    .dsk_rd_valid    (dsk_rd_valid[1]),
    .dsk_rd_data_0   (dsk_rd_data[1][0]),
    .dsk_rd_data_1   (dsk_rd_data[1][1]),
    .dsk_rd_ready    (dsk_rd_ready[1]),
    .dsk_rd_error    (dsk_rd_error[1]),
    .dsk_rd_flush    (dsk_rd_flush[1]),
    .reg_req         (reg_req[1]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack[1]),
    .reg_rdata       (reg_rdata[1]),
    .reg_ready       (reg_ready[1]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16])
  );

  gbx_port u_port_2 (
    .core_clk        (port_clk[2]),
    .core_rst_n      (core_rst_n),
    .hrx_clk_0       (hrx_clk_4),
    .hrx_clk_1       (hrx_clk_5),
    .hrx_rst_n_0     (hrx_rst_n_4),
    .hrx_rst_n_1     (hrx_rst_n_5),
    .hrx_data_0      (hrx_data_4),
    .hrx_data_1      (hrx_data_5),
    .htx_clk         (htx_clk_2),
    .htx_rst_n       (htx_rst_n_2),
    .htx_data_0      (htx_data_4),
    .htx_data_1      (htx_data_5),
    .lrx_clk         (lrx_clk_2),
    .lrx_rst_n       (lrx_rst_n_2),
    .lrx_data        (lrx_data_2),
    .ltx_clk         (ltx_clk_2),
    .ltx_rst_n       (ltx_rst_n_2),
    .ltx_data        (ltx_data_2),
    .dsk_wr_valid_0  (dsk_wr_valid[2][0]),
    .dsk_wr_valid_1  (dsk_wr_valid[2][1]),
    .dsk_wr_data_0   (dsk_wr_data[2][0]),
    .dsk_wr_data_1   (dsk_wr_data[2][1]),
    .dsk_wr_locked_0 (dsk_wr_locked[2][0]),
    .dsk_wr_locked_1 (dsk_wr_locked[2][1]),
    .dsk_rd_valid    (dsk_rd_valid[2]),
    .dsk_rd_data_0   (dsk_rd_data[2][0]),
    .dsk_rd_data_1   (dsk_rd_data[2][1]),
    .dsk_rd_ready    (dsk_rd_ready[2]),
    .dsk_rd_error    (dsk_rd_error[2]),
    .dsk_rd_flush    (dsk_rd_flush[2]),
    .reg_req         (reg_req[2]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack[2]),
    .reg_rdata       (reg_rdata[2]),
    .reg_ready       (reg_ready[2]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32])
  );

  gbx_port u_port_3 (
    .core_clk        (port_clk[3]),
    .core_rst_n      (core_rst_n),
    .hrx_clk_0       (hrx_clk_6),
    .hrx_clk_1       (hrx_clk_7),
    .hrx_rst_n_0     (hrx_rst_n_6),
    .hrx_rst_n_1     (hrx_rst_n_7),
    .hrx_data_0      (hrx_data_6),
    .hrx_data_1      (hrx_data_7),
    .htx_clk         (htx_clk_3),
    .htx_rst_n       (htx_rst_n_3),
    .htx_data_0      (htx_data_6),
    .htx_data_1      (htx_data_7),
    .lrx_clk         (lrx_clk_3),
    .lrx_rst_n       (lrx_rst_n_3),
    .lrx_data        (lrx_data_3),
    .ltx_clk         (ltx_clk_3),
    .ltx_rst_n       (ltx_rst_n_3),
    .ltx_data        (ltx_data_3),
    .dsk_wr_valid_0  (dsk_wr_valid[3][0]),
    .dsk_wr_valid_1  (dsk_wr_valid[3][1]),
    .dsk_wr_data_0   (dsk_wr_data[3][0]),
    .dsk_wr_data_1   (dsk_wr_data[3][1]),
    .dsk_wr_locked_0 (dsk_wr_locked[3][0]),
    .dsk_wr_locked_1 (dsk_wr_locked[3][1]),
    .dsk_rd_valid    (dsk_rd_valid[3]),
    .dsk_rd_data_0   (dsk_rd_data[3][0]),
    .dsk_rd_data_1   (dsk_rd_data[3][1]),
    .dsk_rd_ready    (dsk_rd_ready[3]),
    .dsk_rd_error    (dsk_rd_error[3]),
    .dsk_rd_flush    (dsk_rd_flush[3]),
    .reg_req         (reg_req[3]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack[3]),
    .reg_rdata       (reg_rdata[3]),
    .reg_ready       (reg_ready[3]),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48])
  );

  // the top's own chains are stitched after the floorplan
  assign scan_out[71:64] = 8'd0;

  // deskew bands, each on its macro group's clock
  logic [3:0][1:0]        ring_write_enable;
  logic [3:0][1:0][6:0]   ring_write_address;
  logic [3:0][1:0][127:0] ring_write_data;
  logic [3:0][1:0]        ring_read_enable;
  logic [3:0][1:0][6:0]   ring_read_address;
  logic [3:0][1:0][127:0] ring_read_data;

  gbx_deskew u_deskew_0 (
    .clk                (group_clk[0]),
    .rst_n              (core_reset_n),
    .active             (port_active[0]),
    .dsk_wr_valid_0     (dsk_wr_valid[0][0]),
    .dsk_wr_valid_1     (dsk_wr_valid[0][1]),
    .dsk_wr_data_0      (dsk_wr_data[0][0]),
    .dsk_wr_data_1      (dsk_wr_data[0][1]),
    .dsk_wr_locked_0    (dsk_wr_locked[0][0]),
    .dsk_wr_locked_1    (dsk_wr_locked[0][1]),
    .dsk_rd_valid       (dsk_rd_valid[0]),
    .dsk_rd_data_0      (dsk_rd_data[0][0]),
    .dsk_rd_data_1      (dsk_rd_data[0][1]),
    .dsk_rd_ready       (dsk_rd_ready[0]),
    .dsk_rd_error       (dsk_rd_error[0]),
    .dsk_rd_flush       (dsk_rd_flush[0]),
    .ring_write_enable  (ring_write_enable[0]),
    .ring_write_address (ring_write_address[0]),
    .ring_write_data    (ring_write_data[0]),
    .ring_read_enable   (ring_read_enable[0]),
    .ring_read_address  (ring_read_address[0]),
    .ring_read_data     (ring_read_data[0]),
    .state              (deskew_state[0]),
    .skew               (deskew_skew[0]),
    .restart_cause      (deskew_restart[0])
  );

  gbx_deskew u_deskew_1 (
    .clk                (group_clk[0]),
    .rst_n              (core_reset_n),
    .active             (port_active[1]),
    .dsk_wr_valid_0     (dsk_wr_valid[1][0]),
    .dsk_wr_valid_1     (dsk_wr_valid[1][1]),
    .dsk_wr_data_0      (dsk_wr_data[1][0]),
    .dsk_wr_data_1      (dsk_wr_data[1][1]),
    .dsk_wr_locked_0    (dsk_wr_locked[1][0]),
    .dsk_wr_locked_1    (dsk_wr_locked[1][1]),
    .dsk_rd_valid       (dsk_rd_valid[1]),
    .dsk_rd_data_0      (dsk_rd_data[1][0]),
    .dsk_rd_data_1      (dsk_rd_data[1][1]),
    .dsk_rd_ready       (dsk_rd_ready[1]),
    .dsk_rd_error       (dsk_rd_error[1]),
    .dsk_rd_flush       (dsk_rd_flush[1]),
    .ring_write_enable  (ring_write_enable[1]),
    .ring_write_address (ring_write_address[1]),
    .ring_write_data    (ring_write_data[1]),
    .ring_read_enable   (ring_read_enable[1]),
    .ring_read_address  (ring_read_address[1]),
    .ring_read_data     (ring_read_data[1]),
    .state              (deskew_state[1]),
    .skew               (deskew_skew[1]),
    .restart_cause      (deskew_restart[1])
  );

  gbx_deskew u_deskew_2 (
    .clk                (group_clk[1]),
    .rst_n              (core_reset_n),
    .active             (port_active[2]),
    .dsk_wr_valid_0     (dsk_wr_valid[2][0]),
    .dsk_wr_valid_1     (dsk_wr_valid[2][1]),
    .dsk_wr_data_0      (dsk_wr_data[2][0]),
    .dsk_wr_data_1      (dsk_wr_data[2][1]),
    .dsk_wr_locked_0    (dsk_wr_locked[2][0]),
    .dsk_wr_locked_1    (dsk_wr_locked[2][1]),
    .dsk_rd_valid       (dsk_rd_valid[2]),
    .dsk_rd_data_0      (dsk_rd_data[2][0]),
    .dsk_rd_data_1      (dsk_rd_data[2][1]),
    .dsk_rd_ready       (dsk_rd_ready[2]),
    .dsk_rd_error       (dsk_rd_error[2]),
    .dsk_rd_flush       (dsk_rd_flush[2]),
    .ring_write_enable  (ring_write_enable[2]),
    .ring_write_address (ring_write_address[2]),
    .ring_write_data    (ring_write_data[2]),
    .ring_read_enable   (ring_read_enable[2]),
    .ring_read_address  (ring_read_address[2]),
    .ring_read_data     (ring_read_data[2]),
    .state              (deskew_state[2]),
    .skew               (deskew_skew[2]),
    .restart_cause      (deskew_restart[2])
  );

  gbx_deskew u_deskew_3 (
    .clk                (group_clk[1]),
    .rst_n              (core_reset_n),
    .active             (port_active[3]),
    .dsk_wr_valid_0     (dsk_wr_valid[3][0]),
    .dsk_wr_valid_1     (dsk_wr_valid[3][1]),
    .dsk_wr_data_0      (dsk_wr_data[3][0]),
    .dsk_wr_data_1      (dsk_wr_data[3][1]),
    .dsk_wr_locked_0    (dsk_wr_locked[3][0]),
    .dsk_wr_locked_1    (dsk_wr_locked[3][1]),
    .dsk_rd_valid       (dsk_rd_valid[3]),
    .dsk_rd_data_0      (dsk_rd_data[3][0]),
    .dsk_rd_data_1      (dsk_rd_data[3][1]),
    .dsk_rd_ready       (dsk_rd_ready[3]),
    .dsk_rd_error       (dsk_rd_error[3]),
    .dsk_rd_flush       (dsk_rd_flush[3]),
    .ring_write_enable  (ring_write_enable[3]),
    .ring_write_address (ring_write_address[3]),
    .ring_write_data    (ring_write_data[3]),
    .ring_read_enable   (ring_read_enable[3]),
    .ring_read_address  (ring_read_address[3]),
    .ring_read_data     (ring_read_data[3]),
    .state              (deskew_state[3]),
    .skew               (deskew_skew[3]),
    .restart_cause      (deskew_restart[3])
  );

  // ring macros, u_ram_<host lane>_<half>
  gbx_dsk_ram u_ram_0_0 (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[0][0]),
    .write_address (ring_write_address[0][0]),
    .write_data    (ring_write_data[0][0][63:0]),
    .read_enable   (ring_read_enable[0][0]),
    .read_address  (ring_read_address[0][0]),
    .read_data     (ring_read_data[0][0][63:0])
  );

  gbx_dsk_ram u_ram_0_1 (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[0][0]),
    .write_address (ring_write_address[0][0]),
    .write_data    (ring_write_data[0][0][127:64]),
    .read_enable   (ring_read_enable[0][0]),
    .read_address  (ring_read_address[0][0]),
    .read_data     (ring_read_data[0][0][127:64])
  );

  gbx_dsk_ram u_ram_1_0 (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[0][1]),
    .write_address (ring_write_address[0][1]),
    .write_data    (ring_write_data[0][1][63:0]),
    .read_enable   (ring_read_enable[0][1]),
    .read_address  (ring_read_address[0][1]),
    .read_data     (ring_read_data[0][1][63:0])
  );

  gbx_dsk_ram u_ram_1_1 (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[0][1]),
    .write_address (ring_write_address[0][1]),
    .write_data    (ring_write_data[0][1][127:64]),
    .read_enable   (ring_read_enable[0][1]),
    .read_address  (ring_read_address[0][1]),
    .read_data     (ring_read_data[0][1][127:64])
  );

  gbx_dsk_ram u_ram_2_0 (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[1][0]),
    .write_address (ring_write_address[1][0]),
    .write_data    (ring_write_data[1][0][63:0]),
    .read_enable   (ring_read_enable[1][0]),
    .read_address  (ring_read_address[1][0]),
    .read_data     (ring_read_data[1][0][63:0])
  );

  gbx_dsk_ram u_ram_2_1 (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[1][0]),
    .write_address (ring_write_address[1][0]),
    .write_data    (ring_write_data[1][0][127:64]),
    .read_enable   (ring_read_enable[1][0]),
    .read_address  (ring_read_address[1][0]),
    .read_data     (ring_read_data[1][0][127:64])
  );

  gbx_dsk_ram u_ram_3_0 (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[1][1]),
    .write_address (ring_write_address[1][1]),
    .write_data    (ring_write_data[1][1][63:0]),
    .read_enable   (ring_read_enable[1][1]),
    .read_address  (ring_read_address[1][1]),
    .read_data     (ring_read_data[1][1][63:0])
  );

  gbx_dsk_ram u_ram_3_1 (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[1][1]),
    .write_address (ring_write_address[1][1]),
    .write_data    (ring_write_data[1][1][127:64]),
    .read_enable   (ring_read_enable[1][1]),
    .read_address  (ring_read_address[1][1]),
    .read_data     (ring_read_data[1][1][127:64])
  );

  gbx_dsk_ram u_ram_4_0 (
    .clk           (group_clk[1]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[2][0]),
    .write_address (ring_write_address[2][0]),
    .write_data    (ring_write_data[2][0][63:0]),
    .read_enable   (ring_read_enable[2][0]),
    .read_address  (ring_read_address[2][0]),
    .read_data     (ring_read_data[2][0][63:0])
  );

  gbx_dsk_ram u_ram_4_1 (
    .clk           (group_clk[1]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[2][0]),
    .write_address (ring_write_address[2][0]),
    .write_data    (ring_write_data[2][0][127:64]),
    .read_enable   (ring_read_enable[2][0]),
    .read_address  (ring_read_address[2][0]),
    .read_data     (ring_read_data[2][0][127:64])
  );

  gbx_dsk_ram u_ram_5_0 (
    .clk           (group_clk[1]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[2][1]),
    .write_address (ring_write_address[2][1]),
    .write_data    (ring_write_data[2][1][63:0]),
    .read_enable   (ring_read_enable[2][1]),
    .read_address  (ring_read_address[2][1]),
    .read_data     (ring_read_data[2][1][63:0])
  );

  gbx_dsk_ram u_ram_5_1 (
    .clk           (group_clk[1]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[2][1]),
    .write_address (ring_write_address[2][1]),
    .write_data    (ring_write_data[2][1][127:64]),
    .read_enable   (ring_read_enable[2][1]),
    .read_address  (ring_read_address[2][1]),
    .read_data     (ring_read_data[2][1][127:64])
  );

  gbx_dsk_ram u_ram_6_0 (
    .clk           (group_clk[1]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[3][0]),
    .write_address (ring_write_address[3][0]),
    .write_data    (ring_write_data[3][0][63:0]),
    .read_enable   (ring_read_enable[3][0]),
    .read_address  (ring_read_address[3][0]),
    .read_data     (ring_read_data[3][0][63:0])
  );

  gbx_dsk_ram u_ram_6_1 (
    .clk           (group_clk[1]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[3][0]),
    .write_address (ring_write_address[3][0]),
    .write_data    (ring_write_data[3][0][127:64]),
    .read_enable   (ring_read_enable[3][0]),
    .read_address  (ring_read_address[3][0]),
    .read_data     (ring_read_data[3][0][127:64])
  );

  gbx_dsk_ram u_ram_7_0 (
    .clk           (group_clk[1]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[3][1]),
    .write_address (ring_write_address[3][1]),
    .write_data    (ring_write_data[3][1][63:0]),
    .read_enable   (ring_read_enable[3][1]),
    .read_address  (ring_read_address[3][1]),
    .read_data     (ring_read_data[3][1][63:0])
  );

  gbx_dsk_ram u_ram_7_1 (
    .clk           (group_clk[1]),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable[3][1]),
    .write_address (ring_write_address[3][1]),
    .write_data    (ring_write_data[3][1][127:64]),
    .read_enable   (ring_read_enable[3][1]),
    .read_address  (ring_read_address[3][1]),
    .read_data     (ring_read_data[3][1][127:64])
  );

endmodule
