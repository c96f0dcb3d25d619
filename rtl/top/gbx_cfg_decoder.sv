module gbx_cfg_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,

  input  logic             cfg_in_valid,
  input  logic [31:0]      cfg_in_data,
  input  logic             cfg_in_last,
  output logic             cfg_in_ready,
  output logic             cfg_out_valid,
  output logic [31:0]      cfg_out_data,
  output logic             cfg_out_last,
  input  logic             cfg_out_ready,

  input  logic [3:0]       port_active,
  output logic [3:0]       reg_req,
  output logic             reg_write,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_ack,
  input  logic [3:0][31:0] reg_rdata,
  input  logic [3:0]       reg_ready,

  output logic             top_write,
  output logic [1:0]       top_read_address,
  input  logic [31:0]      top_read_data
);

  logic out_valid;

  typedef enum logic [3:0] {
    DROP_AFTER_RESET,
    HEADER,
    DROP,
    RESPOND,
    WRITE_DATA,
    WRITE_WAIT,
    READ_HEADER,
    READ_ISSUE,
    READ_WAIT,
    READ_PUSH
  } decoder_state_t;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] TARGET_TOP = 4'd4;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_HEADER = 4'd1;
  localparam logic [3:0] STATUS_UNAVAILABLE = 4'd2;
  localparam logic [3:0] STATUS_RESET = 4'd3;
  localparam logic [3:0] STATUS_LENGTH = 4'd4;

  localparam logic [8:0] TOP_LAST_ADDRESS = 9'd3;
  localparam logic [8:0] PORT_LAST_ADDRESS = 9'd2;

  decoder_state_t state;
  decoder_state_t state_next;

  // input register at the pins
  logic        ready;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;

  // a lightly loaded synchronizer output, which falls with the reset pin, so ready drops at once
  assign cfg_in_ready = ready & ready_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_in_valid & cfg_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= cfg_in_data;
    in_last <= cfg_in_last;
  end

  // port readiness is a slow status, so it is registered before use
  logic [3:0] port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= '0;
    end else begin
      port_ready <= reg_ready;
    end
  end

  // header checks
  logic [3:0] operation;
  logic [3:0] target_field;
  logic [7:0] count_field;
  logic [7:0] zero_field;
  logic [7:0] first_address;
  logic [8:0] last_address;
  logic [8:0] map_end;
  logic       header_bad;
  logic       port_down;
  logic       length_bad;
  logic [3:0] header_status;

  assign operation = in_data[31:28];
  assign target_field = in_data[27:24];
  assign count_field = in_data[23:16];
  assign zero_field = in_data[15:8];
  assign first_address = in_data[7:0];
  assign last_address = {1'b0, first_address} + {1'b0, count_field} - 9'd1;
  assign map_end = (target_field == TARGET_TOP) ? TOP_LAST_ADDRESS : PORT_LAST_ADDRESS;

  assign header_bad = ((operation != OP_READ) && (operation != OP_WRITE))
                    | (target_field > TARGET_TOP)
                    | (count_field == 8'd0)
                    | (zero_field != 8'd0)
                    | (last_address > map_end);

  assign port_down = (target_field != TARGET_TOP)
                   & ~(port_active[target_field[1:0]] & port_ready[target_field[1:0]]);

  // a read is its header alone, a write needs data words after it
  assign length_bad = (operation == OP_READ) ? ~in_last : in_last;

  always_comb begin
    if (header_bad) begin
      header_status = STATUS_HEADER;
    end else if (port_down) begin
      header_status = STATUS_UNAVAILABLE;
    end else if (length_bad) begin
      header_status = STATUS_LENGTH;
    end else begin
      header_status = STATUS_OK;
    end
  end

  // packet context
  logic [23:0] request;
  logic        to_top;
  logic [1:0]  port;
  logic [7:0]  address;
  logic [7:0]  remaining;
  logic [3:0]  status;
  logic        word_last;
  logic        first_dropped;
  logic [31:0] read_word;
  logic        ack;
  logic        out_free;
  logic        final_word;

  assign ack = reg_ack[port];
  assign out_free = ~out_valid;
  assign final_word = remaining == 8'd1;
  assign top_read_address = address[1:0];

  always_comb begin
    state_next = state;
    case (state)
      DROP_AFTER_RESET: begin
        if (in_valid && in_last) begin
          state_next = RESPOND;
        end
      end
      HEADER: begin
        if (in_valid) begin
          if (header_status != STATUS_OK) begin
            state_next = in_last ? RESPOND : DROP;
          end else if (operation == OP_READ) begin
            state_next = READ_HEADER;
          end else begin
            state_next = WRITE_DATA;
          end
        end
      end
      DROP: begin
        if (in_valid && in_last) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (out_free) begin
          state_next = HEADER;
        end
      end
      WRITE_DATA: begin
        if (in_valid) begin
          if (!to_top) begin
            state_next = WRITE_WAIT;
          end else if (in_last) begin
            state_next = RESPOND;
          end else if (final_word) begin
            state_next = DROP;
          end
        end
      end
      WRITE_WAIT: begin
        if (ack || !port_ready[port]) begin
          if (word_last) begin
            state_next = RESPOND;
          end else if (final_word) begin
            state_next = DROP;
          end else begin
            state_next = WRITE_DATA;
          end
        end
      end
      READ_HEADER: begin
        if (out_free) begin
          state_next = READ_ISSUE;
        end
      end
      READ_ISSUE: begin
        state_next = to_top ? READ_PUSH : READ_WAIT;
      end
      READ_WAIT: begin
        if (ack || !port_ready[port]) begin
          state_next = READ_PUSH;
        end
      end
      READ_PUSH: begin
        if (out_free) begin
          state_next = final_word ? HEADER : READ_ISSUE;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DROP_AFTER_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ready is registered, so a word is taken at most every other cycle
  logic accepting_next;

  assign accepting_next = (state_next == DROP_AFTER_RESET)
                        | (state_next == HEADER)
                        | (state_next == DROP)
                        | (state_next == WRITE_DATA);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accepting_next & ~(cfg_in_valid & cfg_in_ready);
    end
  end

  // packet context updates
  logic word_done;

  assign word_done = ((state == WRITE_DATA) && in_valid && to_top)
                   | ((state == WRITE_WAIT) && (ack || !port_ready[port]))
                   | ((state == READ_PUSH) && out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_dropped <= 1'b0;
    end else if (state == DROP_AFTER_RESET && in_valid) begin
      first_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DROP_AFTER_RESET && in_valid && !first_dropped) begin
      request <= in_data[31:8];
    end else if (state == HEADER && in_valid) begin
      request <= in_data[31:8];
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && in_valid) begin
      to_top <= target_field == TARGET_TOP;
      port <= target_field[1:0];
      address <= first_address;
      remaining <= count_field;
    end else if (word_done) begin
      address <= address + 8'd1;
      remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DROP_AFTER_RESET && in_valid) begin
      status <= STATUS_RESET;
    end else if (state == HEADER && in_valid) begin
      status <= header_status;
    end else if (state == WRITE_DATA && in_valid && to_top) begin
      status <= (in_last && final_word) ? STATUS_OK : STATUS_LENGTH;
    end else if (state == WRITE_WAIT) begin
      status <= (word_last && final_word) ? STATUS_OK : STATUS_LENGTH;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_DATA && in_valid) begin
      word_last <= in_last;
    end
  end

  // register bus and top register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= '0;
      top_write <= 1'b0;
    end else begin
      top_write <= (state == WRITE_DATA) & in_valid & to_top;
      if (state == WRITE_DATA && in_valid && !to_top) begin
        reg_req[port] <= 1'b1;
      end else if (state == READ_ISSUE && !to_top) begin
        reg_req[port] <= 1'b1;
      end else if ((state == WRITE_WAIT || state == READ_WAIT) && (ack || !port_ready[port])) begin
        reg_req <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
    end else if (state == WRITE_DATA && in_valid) begin
      reg_write <= 1'b1;
      reg_addr <= address;
    end else if (state == READ_ISSUE) begin
      reg_write <= 1'b0;
      reg_addr <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_DATA && in_valid) begin
      reg_wdata <= in_data;
    end
  end

  // read data is taken on every cycle of the wait, and the ack ends the wait on the answered word
  // a port that drops reg_ready mid-request never answers, so its word reads as zero
  always_ff @(posedge clk) begin
    if (state == READ_ISSUE && to_top) begin
      read_word <= top_read_data;
    end else if (state == READ_WAIT && !port_ready[port]) begin
      read_word <= '0;
    end else if (state == READ_WAIT) begin
      read_word <= reg_rdata[port];
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free && (state == RESPOND || state == READ_HEADER || state == READ_PUSH)) begin
      out_valid <= 1'b1;
    end else if (cfg_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // no response is offered while the core reset is asserted
  assign cfg_out_valid = out_valid & ready_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_data <= '0;
      cfg_out_last <= 1'b0;
    end else if (out_free && state == RESPOND) begin
      cfg_out_data <= {request[23:16], 8'd0, request[7:0], 4'd0, status};
      cfg_out_last <= 1'b1;
    end else if (out_free && state == READ_HEADER) begin
      cfg_out_data <= {request, 4'd0, STATUS_OK};
      cfg_out_last <= 1'b0;
    end else if (out_free && state == READ_PUSH) begin
      cfg_out_data <= read_word;
      cfg_out_last <= final_word;
    end
  end

endmodule
