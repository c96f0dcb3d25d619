module gbx_port_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [24:0] lock_status,
  input  logic [9:0]  sticky_events,
  output logic [19:0] am_period,
  output logic [19:0] am_period_lane_0,
  output logic [19:0] am_period_lane_1,
  output logic [1:0]  am_period_borrow
);

  localparam logic [7:0] ADDR_AM_PERIOD = 8'h00;
  localparam logic [7:0] ADDR_LOCK_STATUS = 8'h01;
  localparam logic [7:0] ADDR_STICKY = 8'h02;

  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [19:0] write_data;
  logic        answered;
  logic        accept;
  logic [9:0]  sticky;
  logic [9:0]  sticky_clear;
  logic [31:0] read_value;

  // bus input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata[19:0];
  end

  // one answer per request, until the request is seen low again
  assign accept = request && !answered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= accept;
      if (accept) begin
        answered <= 1'b1;
      end else if (!request) begin
        answered <= 1'b0;
      end
    end
  end

  // registers, with a copy of the period for each host lane to split its fan-out, and for each lane
  // a flag of the low ten bits being zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      am_period <= 20'd16384;
      am_period_lane_0 <= 20'd16384;
      am_period_lane_1 <= 20'd16384;
      am_period_borrow <= 2'b11;
    end else if (accept && write && address == ADDR_AM_PERIOD) begin
      am_period <= write_data[19:0];
      am_period_lane_0 <= write_data[19:0];
      am_period_lane_1 <= write_data[19:0];
      am_period_borrow <= {2{write_data[9:0] == '0}};
    end
  end

  assign sticky_clear = (accept && write && address == ADDR_STICKY) ? write_data[9:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_events;
    end
  end

  // read data
  always_comb begin
    case (address)
      ADDR_AM_PERIOD: read_value = {12'd0, am_period};
      ADDR_LOCK_STATUS: read_value = {7'd0, lock_status};
      ADDR_STICKY: read_value = {22'd0, sticky};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (accept) begin
      reg_rdata <= read_value;
    end
  end

endmodule
