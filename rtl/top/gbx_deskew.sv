module gbx_deskew (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  active,

  input  logic                  dsk_wr_valid_0,
  input  logic                  dsk_wr_valid_1,
  input  logic [127:0]          dsk_wr_data_0,
  input  logic [127:0]          dsk_wr_data_1,
  input  logic                  dsk_wr_locked_0,
  input  logic                  dsk_wr_locked_1,
  output logic                  dsk_rd_valid,
  output logic [119:0]          dsk_rd_data_0,
  output logic [119:0]          dsk_rd_data_1,
  input  logic                  dsk_rd_ready,
  input  logic                  dsk_rd_error,
  output logic                  dsk_rd_flush,

  output logic [1:0]            ring_write_enable,
  output logic [1:0][6:0]       ring_write_address,
  output logic [1:0][127:0]     ring_write_data,
  output logic [1:0]            ring_read_enable,
  output logic [1:0][6:0]       ring_read_address,
  input  logic [1:0][127:0]     ring_read_data,

  output logic [1:0]            state,
  output logic [6:0]            skew,
  output logic [4:0]            restart_cause
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  localparam logic [6:0] MAX_SKEW = 7'd124;

  localparam int OVERRUN = 0;
  localparam int PAIR = 1;
  localparam int LOCK = 2;
  localparam int INACTIVE = 3;
  localparam int TRANSMIT = 4;

  // local copy of the core reset, so the root's reset tree does not reach into the band
  logic band_rst_n;

  always_ff @(posedge clk) begin
    band_rst_n <= rst_n;
  end

  // input registers beside the port's pins
  logic [1:0]         in_valid;
  logic [1:0][127:0]  in_data;
  logic [1:0]         in_locked;
  logic               in_ready;
  logic               in_error;

  // the port's outputs are frozen while its gate is closed, so they only count while active
  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      in_valid <= '0;
      in_locked <= '0;
      in_ready <= 1'b0;
      in_error <= 1'b0;
    end else begin
      in_valid[0] <= dsk_wr_valid_0 & active;
      in_valid[1] <= dsk_wr_valid_1 & active;
      in_locked[0] <= dsk_wr_locked_0 & active;
      in_locked[1] <= dsk_wr_locked_1 & active;
      in_ready <= dsk_rd_ready;
      in_error <= dsk_rd_error & active;
    end
  end

  always_ff @(posedge clk) begin
    in_data[0] <= dsk_wr_data_0;
    in_data[1] <= dsk_wr_data_1;
  end

  // ring writes
  logic [1:0][6:0] write_pointer;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!band_rst_n) begin
        write_pointer[lane] <= '0;
      end else if (in_valid[lane]) begin
        write_pointer[lane] <= write_pointer[lane] + 7'd1;
      end
    end
  end

  assign ring_write_enable = in_valid;
  assign ring_write_address = write_pointer;
  assign ring_write_data = in_data;

  // last marker of each lane while armed
  logic [1:0]      marker_now;
  logic [1:0]      marker_seen;
  logic [1:0][6:0] marker_address;
  logic [1:0][6:0] since_marker;
  logic [1:0][7:0] lead;
  logic [1:0]      lead_close;
  logic [1:0]      lane_leads;
  logic            same_cycle;
  logic            pair_found;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      marker_now[lane] = in_valid[lane] & in_data[lane][120];
      lead[lane] = {1'b0, since_marker[lane]} + {7'd0, in_valid[lane]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lead_close[lane] = (since_marker[lane] < MAX_SKEW)
                       | ((since_marker[lane] == MAX_SKEW) & ~in_valid[lane]);
    end
  end

  assign same_cycle = marker_now[0] & marker_now[1];
  assign lane_leads[0] = marker_now[1] & ~marker_now[0] & marker_seen[0] & lead_close[0];
  assign lane_leads[1] = marker_now[0] & ~marker_now[1] & marker_seen[1] & lead_close[1];
  assign pair_found = same_cycle | lane_leads[0] | lane_leads[1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!band_rst_n || state != ARMED) begin
        marker_seen[lane] <= 1'b0;
      end else if (marker_now[lane]) begin
        marker_seen[lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (marker_now[lane]) begin
        marker_address[lane] <= write_pointer[lane];
        since_marker[lane] <= '0;
      end else if (in_valid[lane] && since_marker[lane] != 7'h7F) begin
        since_marker[lane] <= since_marker[lane] + 7'd1;
      end
    end
  end

  // restart causes
  logic [1:0]      fill_full;
  logic [1:0][7:0] fill;
  logic            pair_error;
  logic            busy;
  logic            running;
  logic [4:0]      cause;
  logic            restart;
  logic            start;

  assign busy = state != IDLE;
  assign running = state == RUNNING;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      fill_full[lane] = fill[lane][7];
    end
  end

  assign cause[OVERRUN] = running & |(in_valid & fill_full);
  assign cause[PAIR] = running & pair_error;
  assign cause[LOCK] = busy & ~(&in_locked);
  assign cause[INACTIVE] = busy & ~active;
  assign cause[TRANSMIT] = busy & in_error;
  assign restart = |cause;

  assign start = (state == ARMED) & pair_found & ~restart;

  // deskew state and skew
  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      state <= IDLE;
    end else if (restart) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (&in_locked && active && !in_error) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (start) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          state <= RUNNING;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      skew <= '0;
    end else if (start) begin
      if (lane_leads[0]) begin
        skew <= lead[0][6:0];
      end else if (lane_leads[1]) begin
        skew <= lead[1][6:0];
      end else begin
        skew <= '0;
      end
    end
  end

  // lockstep read
  logic [1:0][6:0] read_pointer;
  logic [1:0]      empty;
  logic [1:0][7:0] fill_up;
  logic [1:0][7:0] fill_down;
  logic [1:0]      fill_one;
  logic            read_now;

  // a read at full would meet the overrun's write on the same entry
  assign read_now = running & ~empty[0] & ~empty[1] & in_ready & ~cause[OVERRUN];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      fill_up[lane] = fill[lane] + 8'd1;
      fill_down[lane] = fill[lane] - 8'd1;
      fill_one[lane] = fill[lane] == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!band_rst_n || restart) begin
        fill[lane] <= '0;
        empty[lane] <= 1'b1;
      end else if (start) begin
        if (lane_leads[lane]) begin
          fill[lane] <= lead[lane] + 8'd1;
        end else begin
          fill[lane] <= 8'd1;
        end
        empty[lane] <= 1'b0;
      end else if (running && in_valid[lane] && !read_now) begin
        fill[lane] <= fill_up[lane];
        empty[lane] <= 1'b0;
      end else if (running && !in_valid[lane] && read_now) begin
        fill[lane] <= fill_down[lane];
        empty[lane] <= fill_one[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (start) begin
        if (lane_leads[lane]) begin
          read_pointer[lane] <= marker_address[lane];
        end else begin
          read_pointer[lane] <= write_pointer[lane];
        end
      end else if (read_now) begin
        read_pointer[lane] <= read_pointer[lane] + 7'd1;
      end
    end
  end

  assign ring_read_enable = {read_now, read_now};
  assign ring_read_address = read_pointer;

  // pair check and output registers
  logic read_pending;
  logic tags_match;
  logic pair_valid;

  assign tags_match = ring_read_data[0][127:120] == ring_read_data[1][127:120];

  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      read_pending <= 1'b0;
      pair_error <= 1'b0;
      pair_valid <= 1'b0;
      dsk_rd_flush <= 1'b0;
      restart_cause <= '0;
    end else begin
      read_pending <= read_now & ~restart;
      pair_error <= read_pending & ~tags_match & ~restart;
      pair_valid <= read_pending & tags_match & ~restart;
      dsk_rd_flush <= restart;
      restart_cause <= cause;
    end
  end

  // the band's clock stops with its group gate, so a frozen pair is masked from the ungated clock
  assign dsk_rd_valid = pair_valid & active;

  always_ff @(posedge clk) begin
    dsk_rd_data_0 <= ring_read_data[0][119:0];
    dsk_rd_data_1 <= ring_read_data[1][119:0];
  end

endmodule
