module gbx_lrx_fifo (
  input  logic         lrx_clk,
  input  logic         lrx_rst_n,
  input  logic [239:0] lrx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  output logic         rd_valid,
  output logic [239:0] rd_data,
  output logic         rd_rst_n,
  output logic         overflow
);

  logic         write_carry_n;
  logic         write_request_n;
  logic         write_rst_n;
  logic         read_carry_n;
  logic         read_request_n;

  logic [239:0] input_word;
  logic         input_valid;
  logic [239:0] memory [8];
  logic [7:0]   entry_write;
  logic [7:0]   entry_clk;
  logic [3:0]   write_bin;
  logic [3:0]   write_gray;
  logic [3:0]   write_bin_next;
  logic [3:0]   read_gray_sync;
  logic         full;
  logic         dropping;
  logic         dropped;
  logic         overflow_toggle;

  logic [3:0]   read_bin;
  logic [3:0]   read_gray;
  logic [3:0]   read_bin_next;
  logic [3:0]   write_gray_sync;
  logic         empty;
  logic         overflow_sync;
  logic         overflow_seen;

  // carried resets
  gbx_reset_sync u_write_carry (
    .clk       (lrx_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (write_carry_n)
  );

  assign write_request_n = lrx_rst_n & write_carry_n;

  gbx_reset_hold u_write_hold (
    .clk       (lrx_clk),
    .rst_in_n  (write_request_n),
    .rst_out_n (write_rst_n)
  );

  gbx_reset_sync u_read_carry (
    .clk       (core_clk),
    .rst_in_n  (lrx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (read_carry_n)
  );

  assign read_request_n = core_rst_n & read_carry_n;

  gbx_reset_hold u_read_hold (
    .clk       (core_clk),
    .rst_in_n  (read_request_n),
    .rst_out_n (rd_rst_n)
  );

  // pin register
  always_ff @(posedge lrx_clk) begin
    input_word <= lrx_data;
  end

  always_ff @(posedge lrx_clk) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= 1'b1;
    end
  end

  // write side
  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    gbx_sync_bit u_sync (
      .clk (lrx_clk),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign dropping = input_valid && full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge lrx_clk) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (input_valid && !full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // one toggle for each run of dropped words, so that a run is not lost while the core clock is stopped
  always_ff @(posedge lrx_clk) begin
    if (!write_rst_n) begin
      dropped <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      dropped <= dropping;
      if (dropping && !dropped) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // one clock gate for each entry
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [239:0] word;

    assign entry_write[e] = input_valid && !full && write_bin[2:0] == e;

    gbx_clk_gate u_entry_gate (
      .clk         (lrx_clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= input_word;
    end

    assign memory[e] = word;
  end

  // read side
  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    gbx_sync_bit u_sync (
      .clk (core_clk),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  assign empty = read_gray == write_gray_sync;
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= !empty;
      if (!empty) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!empty) begin
      rd_data <= memory[read_bin[2:0]];
    end
  end

  // overflow pulse
  gbx_sync_bit u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow <= overflow_sync ^ overflow_seen;
    end
  end

endmodule
