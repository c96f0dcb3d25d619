`timescale 1ns/1ps

module xcheck_tb;

  localparam int CLOCKS = 21;
  localparam int CORE = 0;
  localparam int HRX = 1;
  localparam int HTX = 9;
  localparam int LRX = 13;
  localparam int LTX = 17;
  localparam real SERDES_NS = 1.1294;

  logic [CLOCKS-1:0] clock;
  logic [CLOCKS-1:0] reset_n;
  logic [119:0] hrx_data [8];
  logic [119:0] htx_data [8];
  logic [239:0] lrx_data [4];
  logic [239:0] ltx_data [4];

  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic cfg_out_last;
  logic [71:0] scan_out;

  logic cfg_in_valid;
  logic [31:0] cfg_in_data;

  // a clock index to stop or a reset index to hold, to see the check fail
  int stopped_clock = -1;
  int held_reset = -1;

  // clocks, each with its own phase
  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    real half;

    initial begin
      half = (index == CORE ? 1.0 : SERDES_NS) / 2.0;
      clock[index] = 1'b0;
      #(0.037 * index);
      forever begin
        #(half);
        clock[index] = index != stopped_clock;
        #(half);
        clock[index] = 1'b0;
      end
    end
  end

  // known input words that change every edge
  for (genvar lane = 0; lane < 8; lane++) begin : g_host
    always @(posedge clock[HRX + lane]) begin
      hrx_data[lane] <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_line
    always @(posedge clock[LRX + port]) begin
      lrx_data[port] <= {8{$urandom}};
    end
  end

  klaipeda_gbx dut (
    .core_clk      (clock[CORE]),
    .core_rst_n    (reset_n[CORE]),
    .hrx_clk_0     (clock[HRX + 0]),
    .hrx_clk_1     (clock[HRX + 1]),
    .hrx_clk_2     (clock[HRX + 2]),
    .hrx_clk_3     (clock[HRX + 3]),
    .hrx_clk_4     (clock[HRX + 4]),
    .hrx_clk_5     (clock[HRX + 5]),
    .hrx_clk_6     (clock[HRX + 6]),
    .hrx_clk_7     (clock[HRX + 7]),
    .hrx_rst_n_0   (reset_n[HRX + 0]),
    .hrx_rst_n_1   (reset_n[HRX + 1]),
    .hrx_rst_n_2   (reset_n[HRX + 2]),
    .hrx_rst_n_3   (reset_n[HRX + 3]),
    .hrx_rst_n_4   (reset_n[HRX + 4]),
    .hrx_rst_n_5   (reset_n[HRX + 5]),
    .hrx_rst_n_6   (reset_n[HRX + 6]),
    .hrx_rst_n_7   (reset_n[HRX + 7]),
    .hrx_data_0    (hrx_data[0]),
    .hrx_data_1    (hrx_data[1]),
    .hrx_data_2    (hrx_data[2]),
    .hrx_data_3    (hrx_data[3]),
    .hrx_data_4    (hrx_data[4]),
    .hrx_data_5    (hrx_data[5]),
    .hrx_data_6    (hrx_data[6]),
    .hrx_data_7    (hrx_data[7]),
    .htx_clk_0     (clock[HTX + 0]),
    .htx_clk_1     (clock[HTX + 1]),
    .htx_clk_2     (clock[HTX + 2]),
    .htx_clk_3     (clock[HTX + 3]),
    .htx_rst_n_0   (reset_n[HTX + 0]),
    .htx_rst_n_1   (reset_n[HTX + 1]),
    .htx_rst_n_2   (reset_n[HTX + 2]),
    .htx_rst_n_3   (reset_n[HTX + 3]),
    .htx_data_0    (htx_data[0]),
    .htx_data_1    (htx_data[1]),
    .htx_data_2    (htx_data[2]),
    .htx_data_3    (htx_data[3]),
    .htx_data_4    (htx_data[4]),
    .htx_data_5    (htx_data[5]),
    .htx_data_6    (htx_data[6]),
    .htx_data_7    (htx_data[7]),
    .lrx_clk_0     (clock[LRX + 0]),
    .lrx_clk_1     (clock[LRX + 1]),
    .lrx_clk_2     (clock[LRX + 2]),
    .lrx_clk_3     (clock[LRX + 3]),
    .lrx_rst_n_0   (reset_n[LRX + 0]),
    .lrx_rst_n_1   (reset_n[LRX + 1]),
    .lrx_rst_n_2   (reset_n[LRX + 2]),
    .lrx_rst_n_3   (reset_n[LRX + 3]),
    .lrx_data_0    (lrx_data[0]),
    .lrx_data_1    (lrx_data[1]),
    .lrx_data_2    (lrx_data[2]),
    .lrx_data_3    (lrx_data[3]),
    .ltx_clk_0     (clock[LTX + 0]),
    .ltx_clk_1     (clock[LTX + 1]),
    .ltx_clk_2     (clock[LTX + 2]),
    .ltx_clk_3     (clock[LTX + 3]),
    .ltx_rst_n_0   (reset_n[LTX + 0]),
    .ltx_rst_n_1   (reset_n[LTX + 1]),
    .ltx_rst_n_2   (reset_n[LTX + 2]),
    .ltx_rst_n_3   (reset_n[LTX + 3]),
    .ltx_data_0    (ltx_data[0]),
    .ltx_data_1    (ltx_data[1]),
    .ltx_data_2    (ltx_data[2]),
    .ltx_data_3    (ltx_data[3]),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (1'b1),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_ready (1'b1),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (72'd0),
    .scan_out      (scan_out)
  );

  // one read of GATE_ENABLE, which the decoder answers with status RESET
  initial begin
    cfg_in_valid = 1'b0;
    cfg_in_data = 32'h1401_0000;
    #200.0;
    @(negedge clock[CORE]);
    cfg_in_valid = 1'b1;
    while (cfg_in_ready !== 1'b1) begin
      @(negedge clock[CORE]);
    end
    @(negedge clock[CORE]);
    cfg_in_valid = 1'b0;
  end

  int errors;
  int responses;

  always @(posedge clock[CORE]) begin
    responses += cfg_out_valid === 1'b1;
  end

  function automatic void check(string name, logic [239:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $display("xcheck: %s is unknown at %0.3f ns (%h)", name, $realtime, value);
      end
    end
  endfunction

  task automatic check_outputs();
    check("cfg_in_ready", cfg_in_ready);
    check("cfg_out_valid", cfg_out_valid);
    check("cfg_out_last", cfg_out_last);
    if (cfg_out_valid === 1'b1) begin
      check("cfg_out_data", cfg_out_data);
    end
    for (int lane = 0; lane < 8; lane++) begin
      check($sformatf("htx_data_%0d", lane), htx_data[lane]);
    end
    for (int port = 0; port < 4; port++) begin
      check($sformatf("ltx_data_%0d", port), ltx_data[port]);
    end
  endtask

  initial begin
    void'($value$plusargs("stop_clock=%d", stopped_clock));
    void'($value$plusargs("hold_reset=%d", held_reset));
    reset_n = '0;
    #40.3;
    for (int index = 0; index < CLOCKS; index++) begin
      reset_n[index] = index != held_reset;
    end

    // timed by delays rather than core edges, so a stopped core clock can't hang the run
    #300.0;
    repeat (400) begin
      #0.5;
      check_outputs();
    end

    if (responses == 0 && stopped_clock < 0 && held_reset < 0) begin
      $display("xcheck: no configuration response seen");
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown from 300 ns to 500 ns after the resets");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", errors);
      $fatal(1, "unknown control outputs");
    end
    $finish;
  end

endmodule
