module gbx_port (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         hrx_clk_0,
  input  logic         hrx_rst_n_0,
  input  logic [119:0] hrx_data_0,
  input  logic         hrx_clk_1,
  input  logic         hrx_rst_n_1,
  input  logic [119:0] hrx_data_1,

  input  logic         htx_clk,
  input  logic         htx_rst_n,
  output logic [119:0] htx_data_0,
  output logic [119:0] htx_data_1,

  input  logic         lrx_clk,
  input  logic         lrx_rst_n,
  input  logic [239:0] lrx_data,

  input  logic         ltx_clk,
  input  logic         ltx_rst_n,
  output logic [239:0] ltx_data,

  output logic         dsk_wr_valid_0,
  output logic [127:0] dsk_wr_data_0,
  output logic         dsk_wr_locked_0,
  output logic         dsk_wr_valid_1,
  output logic [127:0] dsk_wr_data_1,
  output logic         dsk_wr_locked_1,
  input  logic         dsk_rd_valid,
  input  logic [119:0] dsk_rd_data_0,
  input  logic [119:0] dsk_rd_data_1,
  output logic         dsk_rd_ready,
  output logic         dsk_rd_error,
  input  logic         dsk_rd_flush,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_ready,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         hrx_clock_0;
  logic         hrx_clock_1;
  logic         htx_clock;
  logic         lrx_clock;
  logic         ltx_clock;

  logic         core_reset_n;
  logic         core_reset_align_0_n;
  logic         core_reset_align_1_n;
  logic         core_reset_lock_0_n;
  logic         core_reset_lock_1_n;
  logic         core_reset_line_n;
  logic         core_reset_regs_n;
  logic         hrx_reset_0_n;
  logic         hrx_reset_1_n;
  logic         htx_reset_n;
  logic         lrx_reset_n;
  logic         ltx_reset_n;

  logic [19:0]  am_period;
  logic [19:0]  am_period_lane_0;
  logic [19:0]  am_period_lane_1;
  logic [1:0]   am_period_borrow;

  logic         hrx_valid_0;
  logic [119:0] hrx_word_0;
  logic         hrx_fifo_rst_n_0;
  logic         hrx_overflow_0;
  logic         search_enable_0;
  logic         aligned_valid_0;
  logic [119:0] aligned_data_0;
  logic         aligned_first_0;
  logic [1:0]   aligned_first_index_0;
  logic [3:0]   bit_offset_0;
  logic [3:0]   symbol_position_0;
  logic         lane_valid_0;
  logic [127:0] lane_data_0;
  logic         lane_locked_0;
  logic         lane_lock_lost_0;
  logic [3:0]   status_bit_offset_0;
  logic [3:0]   status_symbol_position_0;

  logic         hrx_valid_1;
  logic [119:0] hrx_word_1;
  logic         hrx_fifo_rst_n_1;
  logic         hrx_overflow_1;
  logic         search_enable_1;
  logic         aligned_valid_1;
  logic [119:0] aligned_data_1;
  logic         aligned_first_1;
  logic [1:0]   aligned_first_index_1;
  logic [3:0]   bit_offset_1;
  logic [3:0]   symbol_position_1;
  logic         lane_valid_1;
  logic [127:0] lane_data_1;
  logic         lane_locked_1;
  logic         lane_lock_lost_1;
  logic [3:0]   status_bit_offset_1;
  logic [3:0]   status_symbol_position_1;

  logic         line_valid;
  logic [239:0] line_word;
  logic         ltx_overflow;
  logic         ltx_underflow;

  logic         lrx_valid;
  logic [239:0] lrx_word;
  logic         lrx_fifo_rst_n;
  logic         lrx_overflow;
  logic         host_valid;
  logic         line_locked;
  logic         line_lock_lost;
  logic         line_swapped;
  logic [4:0]   line_position;
  logic [119:0] host_word_0;
  logic [119:0] host_word_1;
  logic         htx_overflow;
  logic         htx_underflow;

  logic [24:0]  lock_status;
  logic [9:0]   sticky_events;

  // clock muxes
  gbx_clk_mux u_hrx_clk_mux_0 (
    .func_clk  (hrx_clk_0),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hrx_clock_0)
  );

  gbx_clk_mux u_hrx_clk_mux_1 (
    .func_clk  (hrx_clk_1),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hrx_clock_1)
  );

  gbx_clk_mux u_htx_clk_mux (
    .func_clk  (htx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (htx_clock)
  );

  gbx_clk_mux u_lrx_clk_mux (
    .func_clk  (lrx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lrx_clock)
  );

  gbx_clk_mux u_ltx_clk_mux (
    .func_clk  (ltx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ltx_clock)
  );

  // reset synchronizers
  gbx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // the aligners, the lock blocks and the registers take the core reset from synchronizers of their
  // own, to keep each reset tree small. a copy can release an edge apart from the others, which is
  // harmless because no word or event leaves a FIFO until its read side ends its reset hold
  gbx_reset_sync u_core_reset_sync_align_0 (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_align_0_n)
  );

  gbx_reset_sync u_core_reset_sync_align_1 (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_align_1_n)
  );

  gbx_reset_sync u_core_reset_sync_lock_0 (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_lock_0_n)
  );

  gbx_reset_sync u_core_reset_sync_lock_1 (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_lock_1_n)
  );

  gbx_reset_sync u_core_reset_sync_line (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_line_n)
  );

  gbx_reset_sync u_core_reset_sync_regs (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_regs_n)
  );

  gbx_reset_sync u_hrx_reset_sync_0 (
    .clk       (hrx_clock_0),
    .rst_in_n  (hrx_rst_n_0),
    .test_mode (test_mode),
    .rst_out_n (hrx_reset_0_n)
  );

  gbx_reset_sync u_hrx_reset_sync_1 (
    .clk       (hrx_clock_1),
    .rst_in_n  (hrx_rst_n_1),
    .test_mode (test_mode),
    .rst_out_n (hrx_reset_1_n)
  );

  gbx_reset_sync u_htx_reset_sync (
    .clk       (htx_clock),
    .rst_in_n  (htx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (htx_reset_n)
  );

  gbx_reset_sync u_lrx_reset_sync (
    .clk       (lrx_clock),
    .rst_in_n  (lrx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lrx_reset_n)
  );

  gbx_reset_sync u_ltx_reset_sync (
    .clk       (ltx_clock),
    .rst_in_n  (ltx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ltx_reset_n)
  );

  // reg_ready leaves from a flop of its own, so that neither the reset tree nor the scan bypass lies on
  // the path to the port. it falls an edge after the reset is asserted and rises an edge after the
  // registers leave reset
  always_ff @(posedge core_clk) begin
    reg_ready <= core_reset_regs_n;
  end

  // host lane 0 toward the line
  gbx_hrx_fifo u_hrx_fifo_0 (
    .hrx_clk    (hrx_clock_0),
    .hrx_rst_n  (hrx_reset_0_n),
    .hrx_data   (hrx_data_0),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .rd_valid   (hrx_valid_0),
    .rd_data    (hrx_word_0),
    .rd_rst_n   (hrx_fifo_rst_n_0),
    .overflow   (hrx_overflow_0)
  );

  gbx_aligner u_aligner_0 (
    .clk             (core_clk),
    .rst_n           (core_reset_align_0_n),
    .am_period       (am_period_lane_0),
    .search_enable   (search_enable_0),
    .in_valid        (hrx_valid_0),
    .in_data         (hrx_word_0),
    .out_valid       (aligned_valid_0),
    .out_data        (aligned_data_0),
    .out_first       (aligned_first_0),
    .out_first_index (aligned_first_index_0),
    .bit_offset      (bit_offset_0),
    .symbol_position (symbol_position_0)
  );

  gbx_am_lock u_am_lock_0 (
    .clk                    (core_clk),
    .rst_n                  (core_reset_lock_0_n),
    .am_period              (am_period_lane_0),
    .am_period_borrow       (am_period_borrow[0]),
    .fifo_rst_n             (hrx_fifo_rst_n_0),
    .fifo_overflow          (hrx_overflow_0),
    .in_valid               (aligned_valid_0),
    .in_data                (aligned_data_0),
    .in_first               (aligned_first_0),
    .in_first_index         (aligned_first_index_0),
    .bit_offset             (bit_offset_0),
    .symbol_position        (symbol_position_0),
    .search_enable          (search_enable_0),
    .out_valid              (lane_valid_0),
    .out_data               (lane_data_0),
    .locked                 (lane_locked_0),
    .lock_lost              (lane_lock_lost_0),
    .status_bit_offset      (status_bit_offset_0),
    .status_symbol_position (status_symbol_position_0)
  );

  // host lane 1 toward the line
  gbx_hrx_fifo u_hrx_fifo_1 (
    .hrx_clk    (hrx_clock_1),
    .hrx_rst_n  (hrx_reset_1_n),
    .hrx_data   (hrx_data_1),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .rd_valid   (hrx_valid_1),
    .rd_data    (hrx_word_1),
    .rd_rst_n   (hrx_fifo_rst_n_1),
    .overflow   (hrx_overflow_1)
  );

  gbx_aligner u_aligner_1 (
    .clk             (core_clk),
    .rst_n           (core_reset_align_1_n),
    .am_period       (am_period_lane_1),
    .search_enable   (search_enable_1),
    .in_valid        (hrx_valid_1),
    .in_data         (hrx_word_1),
    .out_valid       (aligned_valid_1),
    .out_data        (aligned_data_1),
    .out_first       (aligned_first_1),
    .out_first_index (aligned_first_index_1),
    .bit_offset      (bit_offset_1),
    .symbol_position (symbol_position_1)
  );

  gbx_am_lock u_am_lock_1 (
    .clk                    (core_clk),
    .rst_n                  (core_reset_lock_1_n),
    .am_period              (am_period_lane_1),
    .am_period_borrow       (am_period_borrow[1]),
    .fifo_rst_n             (hrx_fifo_rst_n_1),
    .fifo_overflow          (hrx_overflow_1),
    .in_valid               (aligned_valid_1),
    .in_data                (aligned_data_1),
    .in_first               (aligned_first_1),
    .in_first_index         (aligned_first_index_1),
    .bit_offset             (bit_offset_1),
    .symbol_position        (symbol_position_1),
    .search_enable          (search_enable_1),
    .out_valid              (lane_valid_1),
    .out_data               (lane_data_1),
    .locked                 (lane_locked_1),
    .lock_lost              (lane_lock_lost_1),
    .status_bit_offset      (status_bit_offset_1),
    .status_symbol_position (status_symbol_position_1)
  );

  // the marker lock outputs are the port output registers
  assign dsk_wr_valid_0 = lane_valid_0;
  assign dsk_wr_data_0 = lane_data_0;
  assign dsk_wr_locked_0 = lane_locked_0;
  assign dsk_wr_valid_1 = lane_valid_1;
  assign dsk_wr_data_1 = lane_data_1;
  assign dsk_wr_locked_1 = lane_locked_1;

  // line transmit, the tags of the pair are not needed here
  gbx_symbol_mux u_symbol_mux (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (dsk_rd_valid),
    .in_data_0 (dsk_rd_data_0),
    .in_data_1 (dsk_rd_data_1),
    .out_valid (line_valid),
    .out_data  (line_word)
  );

  gbx_ltx_fifo u_ltx_fifo (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .wr_valid   (line_valid),
    .wr_data    (line_word),
    .flush      (dsk_rd_flush),
    .ready      (dsk_rd_ready),
    .error      (dsk_rd_error),
    .overflow   (ltx_overflow),
    .underflow  (ltx_underflow),
    .ltx_clk    (ltx_clock),
    .ltx_rst_n  (ltx_reset_n),
    .ltx_data   (ltx_data)
  );

  // line toward the host
  gbx_lrx_fifo u_lrx_fifo (
    .lrx_clk    (lrx_clock),
    .lrx_rst_n  (lrx_reset_n),
    .lrx_data   (lrx_data),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .rd_valid   (lrx_valid),
    .rd_data    (lrx_word),
    .rd_rst_n   (lrx_fifo_rst_n),
    .overflow   (lrx_overflow)
  );

  gbx_line_lock u_line_lock (
    .clk           (core_clk),
    .rst_n         (core_reset_line_n),
    .am_period     (am_period),
    .fifo_rst_n    (lrx_fifo_rst_n),
    .fifo_overflow (lrx_overflow),
    .in_valid      (lrx_valid),
    .in_data       (lrx_word),
    .wr_valid      (host_valid),
    .locked        (line_locked),
    .lock_lost     (line_lock_lost),
    .swapped       (line_swapped),
    .position      (line_position)
  );

  gbx_demux u_demux (
    .clk        (core_clk),
    .in_valid   (lrx_valid),
    .in_data    (lrx_word),
    .position   (line_position),
    .swapped    (line_swapped),
    .out_data_0 (host_word_0),
    .out_data_1 (host_word_1)
  );

  gbx_htx_fifo u_htx_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .line_locked (line_locked),
    .wr_valid    (host_valid),
    .wr_data_0   (host_word_0),
    .wr_data_1   (host_word_1),
    .overflow    (htx_overflow),
    .underflow   (htx_underflow),
    .htx_clk     (htx_clock),
    .htx_rst_n   (htx_reset_n),
    .test_mode   (test_mode),
    .htx_data_0  (htx_data_0),
    .htx_data_1  (htx_data_1)
  );

  // registers
  assign lock_status = {
    status_symbol_position_1,
    status_bit_offset_1,
    status_symbol_position_0,
    status_bit_offset_0,
    line_position,
    line_swapped,
    line_locked,
    lane_locked_1,
    lane_locked_0
  };

  assign sticky_events = {
    htx_underflow,
    htx_overflow,
    ltx_underflow,
    ltx_overflow,
    lrx_overflow,
    hrx_overflow_1,
    hrx_overflow_0,
    line_lock_lost,
    lane_lock_lost_1,
    lane_lock_lost_0
  };

  gbx_port_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_regs_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .lock_status      (lock_status),
    .sticky_events    (sticky_events),
    .am_period        (am_period),
    .am_period_lane_0 (am_period_lane_0),
    .am_period_lane_1 (am_period_lane_1),
    .am_period_borrow (am_period_borrow)
  );

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
