module gbx_top_regs (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            write,
  input  logic [1:0]      write_address,
  input  logic [19:0]     write_data,
  input  logic [1:0]      read_address,
  output logic [31:0]     read_data,

  input  logic [3:0][1:0] deskew_state,
  input  logic [3:0][6:0] deskew_skew,
  input  logic [3:0][4:0] deskew_restart,

  output logic [5:0]      gate_enable,
  output logic [3:0]      port_active
);

  localparam logic [1:0] GATE_ENABLE = 2'd0;
  localparam logic [1:0] DESKEW_STATE = 2'd1;
  localparam logic [1:0] DESKEW_RESTART = 2'd2;
  localparam logic [1:0] DESKEW_SKEW = 2'd3;

  localparam int NORTH = 4;
  localparam int SOUTH = 5;

  // gate enables drive the clock gates straight from these flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 6'h3F;
    end else if (write && write_address == GATE_ENABLE) begin
      gate_enable <= write_data[5:0];
    end
  end

  // one cycle behind the enables, so the last word before a gate closes is still taken
  logic [1:0] group_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_active <= '0;
      group_active <= '0;
    end else begin
      port_active[0] <= gate_enable[0] & gate_enable[NORTH];
      port_active[1] <= gate_enable[1] & gate_enable[NORTH];
      port_active[2] <= gate_enable[2] & gate_enable[SOUTH];
      port_active[3] <= gate_enable[3] & gate_enable[SOUTH];
      group_active[0] <= gate_enable[NORTH];
      group_active[1] <= gate_enable[SOUTH];
    end
  end

  // a stopped band can't report, so its group's closing is seen here
  logic [1:0] group_active_last;
  logic [1:0] group_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_active_last <= '0;
    end else begin
      group_active_last <= group_active;
    end
  end

  assign group_closing = group_active_last & ~group_active;

  // restart causes, write one to clear, a new cause wins
  logic [19:0] restart_sticky;
  logic [19:0] restart_set;
  logic [19:0] restart_clear;

  // a band's cause flops hold their value while its group clock is stopped
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      restart_set[5 * port +: 5] = deskew_restart[port] & {5{group_active[port / 2]}};
      restart_set[5 * port + 3] = restart_set[5 * port + 3] | (group_closing[port / 2] & (deskew_state[port] != 2'd0));
    end
  end

  // a port that isn't active reads idle
  logic [3:0][1:0] state_seen;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      state_seen[port] = deskew_state[port] & {2{port_active[port]}};
    end
  end

  assign restart_clear = (write && write_address == DESKEW_RESTART) ? write_data : 20'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_sticky <= '0;
    end else begin
      restart_sticky <= (restart_sticky & ~restart_clear) | restart_set;
    end
  end

  // read mux
  always_comb begin
    case (read_address)
      GATE_ENABLE: begin
        read_data = {26'd0, gate_enable};
      end
      DESKEW_STATE: begin
        read_data = {24'd0, state_seen};
      end
      DESKEW_RESTART: begin
        read_data = {12'd0, restart_sticky};
      end
      DESKEW_SKEW: begin
        read_data = {4'd0, deskew_skew};
      end
    endcase
  end

endmodule
