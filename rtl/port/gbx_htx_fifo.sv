module gbx_htx_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         line_locked,
  input  logic         wr_valid,
  input  logic [119:0] wr_data_0,
  input  logic [119:0] wr_data_1,
  output logic         overflow,
  output logic         underflow,
  input  logic         htx_clk,
  input  logic         htx_rst_n,
  input  logic         test_mode,
  output logic [119:0] htx_data_0,
  output logic [119:0] htx_data_1
);

  logic         write_carry_n;
  logic         write_request_n;
  logic         write_hold_n;
  logic         write_rst_n;
  logic         locked_q;
  logic         flush_request_n;
  logic         flush_hold_n;
  logic         write_active;
  logic         read_carry_n;
  logic         read_request_n;
  logic         read_rst_n;

  logic [239:0] memory [8];
  logic [7:0]   entry_write;
  logic [7:0]   entry_clk;
  logic [3:0]   write_bin;
  logic [3:0]   write_gray;
  logic [3:0]   write_bin_next;
  logic [3:0]   read_gray_sync;
  logic         full;
  logic         underflow_sync;
  logic         underflow_seen;

  logic [3:0]   read_bin;
  logic [3:0]   read_gray;
  logic [3:0]   read_bin_next;
  logic [3:0]   write_gray_sync;
  logic [3:0]   write_bin_sync;
  logic [3:0]   fill;
  logic         empty;
  logic         started;
  logic         start_now;
  logic         read_now;
  logic         starving;
  logic         starved;
  logic         underflow_toggle;
  logic [239:0] read_word;

  // carried resets
  gbx_reset_sync u_write_carry (
    .clk       (core_clk),
    .rst_in_n  (htx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (write_carry_n)
  );

  assign write_request_n = core_rst_n & write_carry_n;

  gbx_reset_hold u_write_hold (
    .clk       (core_clk),
    .rst_in_n  (write_request_n),
    .rst_out_n (write_hold_n)
  );

  // the write side leaves reset with the line lock itself, so that the confirming word is kept
  assign write_rst_n = write_hold_n & line_locked;

  // only the core reset and the start of an unlocked spell are carried to the read side, which is
  // then empty and running before the next lock and starts at a fill of 2, not with a full FIFO.
  // the carried htx reset is left out, or it would come back and hold the read side after the
  // write side has started again
  always_ff @(posedge core_clk) begin
    locked_q <= line_locked;
  end

  assign flush_request_n = core_rst_n & !(locked_q && !line_locked);

  gbx_reset_hold u_flush_hold (
    .clk       (core_clk),
    .rst_in_n  (flush_request_n),
    .rst_out_n (flush_hold_n)
  );

  always_ff @(posedge core_clk) begin
    write_active <= flush_hold_n;
  end

  gbx_reset_sync u_read_carry (
    .clk       (htx_clk),
    .rst_in_n  (write_active),
    .test_mode (test_mode),
    .rst_out_n (read_carry_n)
  );

  assign read_request_n = htx_rst_n & read_carry_n;

  gbx_reset_hold u_read_hold (
    .clk       (htx_clk),
    .rst_in_n  (read_request_n),
    .rst_out_n (read_rst_n)
  );

  // write side
  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    gbx_sync_bit u_sync (
      .clk (core_clk),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= wr_valid && full;
      if (wr_valid && !full) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  // one clock gate for each entry
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [239:0] word;

    assign entry_write[e] = wr_valid && !full && write_bin[2:0] == e;

    gbx_clk_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= {wr_data_1, wr_data_0};
    end

    assign memory[e] = word;
  end

  // read side
  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    gbx_sync_bit u_sync (
      .clk (htx_clk),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  assign write_bin_sync[3] = write_gray_sync[3];
  assign write_bin_sync[2] = write_bin_sync[3] ^ write_gray_sync[2];
  assign write_bin_sync[1] = write_bin_sync[2] ^ write_gray_sync[1];
  assign write_bin_sync[0] = write_bin_sync[1] ^ write_gray_sync[0];

  assign fill = write_bin_sync - read_bin;
  assign empty = read_gray == write_gray_sync;
  assign start_now = started || fill >= 4'd2;
  assign read_now = start_now && !empty;
  assign starving = started && empty;
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge htx_clk) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      started <= 1'b0;
    end else begin
      started <= start_now;
      if (read_now) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  // one toggle for each run of empty reads, so that a run is not lost while the core clock is stopped
  always_ff @(posedge htx_clk) begin
    if (!read_rst_n) begin
      starved <= 1'b0;
      underflow_toggle <= 1'b0;
    end else begin
      starved <= starving;
      if (starving && !starved) begin
        underflow_toggle <= ~underflow_toggle;
      end
    end
  end

  // output register, zero until started and on underflow
  always_ff @(posedge htx_clk) begin
    if (!read_rst_n || !read_now) begin
      read_word <= '0;
    end else begin
      read_word <= memory[read_bin[2:0]];
    end
  end

  assign htx_data_0 = read_word[119:0];
  assign htx_data_1 = read_word[239:120];

  // underflow pulse
  gbx_sync_bit u_underflow_sync (
    .clk (core_clk),
    .d   (underflow_toggle),
    .q   (underflow_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      underflow_seen <= 1'b0;
      underflow <= 1'b0;
    end else begin
      underflow_seen <= underflow_sync;
      underflow <= underflow_sync ^ underflow_seen;
    end
  end

endmodule
