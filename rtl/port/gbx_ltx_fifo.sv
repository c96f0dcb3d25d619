module gbx_ltx_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         wr_valid,
  input  logic [239:0] wr_data,
  input  logic         flush,
  output logic         ready,
  output logic         error,
  output logic         overflow,
  output logic         underflow,
  input  logic         ltx_clk,
  input  logic         ltx_rst_n,
  output logic [239:0] ltx_data
);

  localparam logic [4:0] STOP_FILL = 5'd10;
  localparam logic [4:0] START_FILL = 5'd2;

  logic [239:0] entries [16];
  logic [15:0]  entry_write;
  logic [15:0]  entry_clk;

  logic         core_logic_rst_n;
  logic [2:0]   flush_stretch;
  logic         flush_hold;
  logic         either_rst_n;
  logic         write_rst_n;
  logic         read_rst_n;
  logic         ltx_reset_seen_n;

  logic [4:0]   write_pointer;
  logic [4:0]   write_pointer_next;
  logic [4:0]   write_gray;
  logic [4:0]   read_gray_seen;
  logic [4:0]   read_seen_now;
  logic [4:0]   read_seen;
  logic [4:0]   write_fill;
  logic [4:0]   write_fill_next;
  logic         full;
  logic         write;
  logic         overflow_event;
  logic         underflow_toggle_seen;
  logic         underflow_toggle_last;
  logic         underflow_event;

  logic [4:0]   read_pointer;
  logic [4:0]   read_pointer_next;
  logic [4:0]   read_gray;
  logic [4:0]   write_gray_seen;
  logic [4:0]   write_seen;
  logic [4:0]   read_fill;
  logic         empty;
  logic         started;
  logic         reading;
  logic         starving;
  logic         starved;
  logic         underflow_toggle;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  gbx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_logic_rst_n)
  );

  // flush, held long enough for the pointers of both sides to settle at zero
  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      flush_stretch <= '0;
      flush_hold <= 1'b0;
    end else begin
      flush_stretch <= {flush_stretch[1:0], flush};
      flush_hold <= flush | (|flush_stretch);
    end
  end

  // carried reset
  assign either_rst_n = core_rst_n & ltx_rst_n & ~flush_hold;

  gbx_reset_sync u_write_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  gbx_reset_sync u_read_reset_sync (
    .clk       (ltx_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  // ltx reset as the core side sees it
  gbx_reset_sync u_ltx_reset_seen_sync (
    .clk       (core_clk),
    .rst_in_n  (ltx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ltx_reset_seen_n)
  );

  // pointer crossings
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    gbx_sync_bit u_read_gray_sync (
      .clk (core_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );

    gbx_sync_bit u_write_gray_sync (
      .clk (ltx_clk),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  // write side
  assign read_seen_now = gray_to_binary(read_gray_seen);
  assign write_fill = write_pointer - read_seen;
  assign full = (write_fill == 5'd16);
  assign write = write_rst_n & wr_valid & ~full;
  assign overflow_event = write_rst_n & wr_valid & full;
  assign write_pointer_next = write_pointer + 5'(write);
  assign write_fill_next = write_pointer_next - read_seen_now;

  // one clock gate for each entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [239:0] word;

    assign entry_write[e] = write && write_pointer[3:0] == e;

    gbx_clk_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= wr_data;
    end

    assign entries[e] = word;
  end

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_seen <= '0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      read_seen <= read_seen_now;
      ready <= (write_fill_next < STOP_FILL);
    end
  end

  // read side, one word on every edge once started
  assign write_seen = gray_to_binary(write_gray_seen);
  assign read_fill = write_seen - read_pointer;
  assign empty = (read_gray == write_gray_seen);
  assign reading = started & ~empty;
  assign starving = started & empty;
  assign read_pointer_next = read_pointer + 5'(reading);

  always_ff @(posedge ltx_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      started <= 1'b0;
      starved <= 1'b0;
      underflow_toggle <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      started <= started | (read_fill >= START_FILL);
      starved <= starving;
      if (starving && !starved) begin
        underflow_toggle <= ~underflow_toggle;
      end
    end
  end

  always_ff @(posedge ltx_clk) begin
    if (!read_rst_n || !reading) begin
      ltx_data <= '0;
    end else begin
      ltx_data <= entries[read_pointer[3:0]];
    end
  end

  // underflow event
  gbx_sync_bit u_underflow_sync (
    .clk (core_clk),
    .d   (underflow_toggle),
    .q   (underflow_toggle_seen)
  );

  always_ff @(posedge core_clk) begin
    underflow_toggle_last <= underflow_toggle_seen;
  end

  assign underflow_event = write_rst_n & (underflow_toggle_seen ^ underflow_toggle_last);

  // events
  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
      error <= 1'b0;
    end else begin
      overflow <= overflow_event;
      underflow <= underflow_event;
      // held for the whole ltx reset, so the deskew can't arm before the ltx side is back
      error <= overflow_event | underflow_event | ~ltx_reset_seen_n;
    end
  end

endmodule
