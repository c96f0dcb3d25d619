module gbx_hrx_fifo (
  input  logic         hrx_clk,
  input  logic         hrx_rst_n,
  input  logic [119:0] hrx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  output logic         rd_valid,
  output logic [119:0] rd_data,
  output logic         rd_rst_n,
  output logic         overflow
);

  logic [119:0] entries [8];
  logic [7:0]   entry_write;
  logic [7:0]   entry_clk;

  logic         either_rst_n;
  logic         write_rst_n;

  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_seen;
  logic         full;
  logic         dropping;
  logic         dropped;
  logic         overflow_toggle;

  logic [3:0]   read_pointer;
  logic [3:0]   read_pointer_next;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_seen;
  logic         empty;
  logic         overflow_toggle_seen;
  logic         overflow_toggle_last;

  // carried reset
  assign either_rst_n = hrx_rst_n & core_rst_n;

  gbx_reset_sync u_write_reset_sync (
    .clk       (hrx_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  gbx_reset_sync u_read_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_rst_n)
  );

  // pointer crossings
  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    gbx_sync_bit u_read_gray_sync (
      .clk (hrx_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );

    gbx_sync_bit u_write_gray_sync (
      .clk (core_clk),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  // write side, one word on every edge
  assign full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign dropping = write_rst_n & full;

  // one clock gate for each entry
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [119:0] word;

    assign entry_write[e] = write_rst_n && !full && write_pointer[2:0] == e;

    gbx_clk_gate u_entry_gate (
      .clk         (hrx_clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= hrx_data;
    end

    assign entries[e] = word;
  end

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge hrx_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!full) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // one toggle per run of dropped words, so a run longer than the synchronizer delay is not lost
  always_ff @(posedge hrx_clk) begin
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

  // read side
  assign empty = (read_gray == write_gray_seen);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= !empty;
      if (!empty) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!empty) begin
      rd_data <= entries[read_pointer[2:0]];
    end
  end

  // overflow event
  gbx_sync_bit u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_seen)
  );

  // the last value follows the synchronizer through reset, so a toggle cleared by the reset gives no pulse
  always_ff @(posedge core_clk) begin
    overflow_toggle_last <= overflow_toggle_seen;
  end

  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_toggle_seen ^ overflow_toggle_last;
    end
  end

endmodule
