`timescale 1ns/1fs

module port_compare_tb;

  localparam int CORE = 0;
  localparam int HRX_0 = 1;
  localparam int HRX_1 = 2;
  localparam int LRX = 3;
  localparam int HTX = 4;
  localparam int LTX = 5;
  localparam int CLOCKS = 6;
  localparam string CLOCK_NAMES [CLOCKS] = '{"core", "hrx 0", "hrx 1", "lrx", "htx", "ltx"};

  localparam realtime SERDES_PERIOD = 1.1294;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime INPUT_BUDGET = 0.450;
  localparam int OLD = 0;
  localparam int NEW = 1;

  // streams of the bench package: host lanes 0 and 1, the line from lanes 2 and 3, the pairs from lanes 4 and 5
  localparam int LINE_PORT = 1;
  localparam int PAIR_PORT = 2;
  localparam int MARKED_PERIODS = 4096;

  int seed = 1;
  int episodes = 200;
  int shown = 30;
  int period = 256;
  int am_period = 256;

  // one random stream for each process, so a run repeats exactly for its seed
  int plan_state;
  int duty_state [CLOCKS];
  int delay_state [3];
  int register_state;
  int pair_state;
  int stream_state;

  function automatic int unsigned draw(ref int state, input int unsigned range);
    return $unsigned($random(state)) % range;
  endfunction

  function automatic realtime draw_ns(ref int state, input realtime low, input realtime high);
    return low + (high - low) * draw(state, 1000001) / 1.0e6;
  endfunction

  // clocks
  logic [CLOCKS-1:0] clock;
  logic [CLOCKS-1:0] reset_n;
  bit [CLOCKS-1:0] running = '1;
  realtime core_period = CORE_PERIOD;
  realtime phase [CLOCKS];
  bit started;

  // a clock stops at whatever level it has when its running bit falls, and each SerDes cycle has a random duty
  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    realtime cycle;
    realtime high;

    initial begin
      clock[index] = 1'b0;
      wait (started);
      #(phase[index]);
      forever begin
        cycle = index == CORE ? core_period : SERDES_PERIOD;
        high = index == CORE ? cycle / 2.0 : cycle * draw_ns(duty_state[index], 0.45, 0.55);
        wait (running[index]);
        clock[index] = 1'b1;
        #(high);
        wait (running[index]);
        clock[index] = 1'b0;
        #(cycle - high);
      end
    end
  end

  // host receive words, word n+1 at a random time inside the input budget after rising edge n
  logic [119:0] hrx_data [2];
  longint host_words [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_host
    initial begin
      hrx_data[lane] = '0;
      wait (started);
      hrx_data[lane] = gbx_tb_pkg::host_word(lane, 0);
      host_words[lane] = 1;
    end

    always @(posedge clock[HRX_0 + lane]) begin
      #(draw_ns(delay_state[lane], 0.001, INPUT_BUDGET));
      hrx_data[lane] = gbx_tb_pkg::host_word(lane, host_words[lane]);
      host_words[lane]++;
    end
  end

  // line receive words, the line marker block at any symbol position and in either lane order
  logic [239:0] lrx_data;
  longint line_words;
  longint line_delay;
  logic [239:0] line_previous;
  int line_shift;
  bit line_swap;

  function automatic logic [239:0] line_source(longint number);
    longint from_marker;
    from_marker = number - line_delay;
    if (from_marker < 0) begin
      return gbx_tb_pkg::line_word(LINE_PORT, -1, int'(number) + 1);
    end
    return gbx_tb_pkg::line_word(LINE_PORT, int'(from_marker / period), int'(from_marker % period));
  endfunction

  function automatic logic [239:0] next_line_word();
    logic [239:0] current;
    logic [239:0] shifted;
    current = line_source(line_words);
    line_words++;
    if (line_swap) begin
      for (int pair = 0; pair < 12; pair++) begin
        {current[20 * pair + 10 +: 10], current[20 * pair +: 10]} = {current[20 * pair +: 10],
                                                                      current[20 * pair + 10 +: 10]};
      end
    end
    for (int symbol = 0; symbol < 24; symbol++) begin
      shifted[10 * symbol +: 10] = symbol < line_shift ? line_previous[10 * (24 - line_shift + symbol) +: 10]
                                                       : current[10 * (symbol - line_shift) +: 10];
    end
    line_previous = current;
    return shifted;
  endfunction

  initial begin
    line_previous = '0;
    lrx_data = '0;
  end

  always @(posedge clock[LRX]) begin
    #(draw_ns(delay_state[2], 0.001, INPUT_BUDGET));
    lrx_data = next_line_word();
  end

  // deskew pairs, register bus
  logic         dsk_rd_valid;
  logic [119:0] dsk_rd_data [2];
  logic         dsk_rd_flush;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;

  // outputs of release 1.1 (index 0) and release 1.2 (index 1)
  logic [119:0] htx_data_0 [2];
  logic [119:0] htx_data_1 [2];
  logic [239:0] ltx_data [2];
  logic         dsk_wr_valid_0 [2];
  logic [127:0] dsk_wr_data_0 [2];
  logic         dsk_wr_locked_0 [2];
  logic         dsk_wr_valid_1 [2];
  logic [127:0] dsk_wr_data_1 [2];
  logic         dsk_wr_locked_1 [2];
  logic         dsk_rd_ready [2];
  logic         dsk_rd_error [2];
  logic         reg_ack [2];
  logic [31:0]  reg_rdata [2];
  logic         reg_ready [2];
  logic [15:0]  scan_out [2];

  gbx_port_r11 u_port_r11 (
    .core_clk        (clock[CORE]),
    .core_rst_n      (reset_n[CORE]),
    .hrx_clk_0       (clock[HRX_0]),
    .hrx_rst_n_0     (reset_n[HRX_0]),
    .hrx_data_0      (hrx_data[0]),
    .hrx_clk_1       (clock[HRX_1]),
    .hrx_rst_n_1     (reset_n[HRX_1]),
    .hrx_data_1      (hrx_data[1]),
    .htx_clk         (clock[HTX]),
    .htx_rst_n       (reset_n[HTX]),
    .htx_data_0      (htx_data_0[OLD]),
    .htx_data_1      (htx_data_1[OLD]),
    .lrx_clk         (clock[LRX]),
    .lrx_rst_n       (reset_n[LRX]),
    .lrx_data        (lrx_data),
    .ltx_clk         (clock[LTX]),
    .ltx_rst_n       (reset_n[LTX]),
    .ltx_data        (ltx_data[OLD]),
    .dsk_wr_valid_0  (dsk_wr_valid_0[OLD]),
    .dsk_wr_data_0   (dsk_wr_data_0[OLD]),
    .dsk_wr_locked_0 (dsk_wr_locked_0[OLD]),
    .dsk_wr_valid_1  (dsk_wr_valid_1[OLD]),
    .dsk_wr_data_1   (dsk_wr_data_1[OLD]),
    .dsk_wr_locked_1 (dsk_wr_locked_1[OLD]),
    .dsk_rd_valid    (dsk_rd_valid),
    .dsk_rd_data_0   (dsk_rd_data[0]),
    .dsk_rd_data_1   (dsk_rd_data[1]),
    .dsk_rd_ready    (dsk_rd_ready[OLD]),
    .dsk_rd_error    (dsk_rd_error[OLD]),
    .dsk_rd_flush    (dsk_rd_flush),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack[OLD]),
    .reg_rdata       (reg_rdata[OLD]),
    .reg_ready       (reg_ready[OLD]),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out[OLD])
  );

  gbx_port u_port_r12 (
    .core_clk        (clock[CORE]),
    .core_rst_n      (reset_n[CORE]),
    .hrx_clk_0       (clock[HRX_0]),
    .hrx_rst_n_0     (reset_n[HRX_0]),
    .hrx_data_0      (hrx_data[0]),
    .hrx_clk_1       (clock[HRX_1]),
    .hrx_rst_n_1     (reset_n[HRX_1]),
    .hrx_data_1      (hrx_data[1]),
    .htx_clk         (clock[HTX]),
    .htx_rst_n       (reset_n[HTX]),
    .htx_data_0      (htx_data_0[NEW]),
    .htx_data_1      (htx_data_1[NEW]),
    .lrx_clk         (clock[LRX]),
    .lrx_rst_n       (reset_n[LRX]),
    .lrx_data        (lrx_data),
    .ltx_clk         (clock[LTX]),
    .ltx_rst_n       (reset_n[LTX]),
    .ltx_data        (ltx_data[NEW]),
    .dsk_wr_valid_0  (dsk_wr_valid_0[NEW]),
    .dsk_wr_data_0   (dsk_wr_data_0[NEW]),
    .dsk_wr_locked_0 (dsk_wr_locked_0[NEW]),
    .dsk_wr_valid_1  (dsk_wr_valid_1[NEW]),
    .dsk_wr_data_1   (dsk_wr_data_1[NEW]),
    .dsk_wr_locked_1 (dsk_wr_locked_1[NEW]),
    .dsk_rd_valid    (dsk_rd_valid),
    .dsk_rd_data_0   (dsk_rd_data[0]),
    .dsk_rd_data_1   (dsk_rd_data[1]),
    .dsk_rd_ready    (dsk_rd_ready[NEW]),
    .dsk_rd_error    (dsk_rd_error[NEW]),
    .dsk_rd_flush    (dsk_rd_flush),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack[NEW]),
    .reg_rdata       (reg_rdata[NEW]),
    .reg_ready       (reg_ready[NEW]),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out[NEW])
  );

  // deskew stand-in: aligned pairs from a marker on while both lanes hold lock, driven from release 1.1's
  // outputs, a flush at each restart
  bit pair_running;
  int pair_wait;
  longint pair_number;
  bit overrun;
  bit starve;
  bit flush_request;
  int flushes;

  initial begin
    dsk_rd_valid = 1'b0;
    dsk_rd_data = '{default: '0};
    dsk_rd_flush = 1'b0;
  end

  always @(negedge clock[CORE]) begin
    dsk_rd_flush = 1'b0;
    dsk_rd_valid = 1'b0;
    if (reset_n[CORE] !== 1'b1 || reg_ready[OLD] !== 1'b1) begin
      pair_running = 1'b0;
      pair_wait = 4;
    end else if (pair_running && (flush_request || dsk_rd_error[OLD] === 1'b1 || dsk_wr_locked_0[OLD] !== 1'b1 ||
                                  dsk_wr_locked_1[OLD] !== 1'b1)) begin
      pair_running = 1'b0;
      dsk_rd_flush = 1'b1;
      pair_wait = 8 + draw(pair_state, 40);
      flushes++;
    end else if (!pair_running) begin
      if (pair_wait > 0) begin
        pair_wait--;
      end else if (dsk_wr_locked_0[OLD] === 1'b1 && dsk_wr_locked_1[OLD] === 1'b1 && dsk_rd_error[OLD] === 1'b0) begin
        pair_running = 1'b1;
        pair_number = 0;
      end
    end
    flush_request = 1'b0;

    if (reset_n[CORE] === 1'b1 && !starve &&
        (overrun || (pair_running && dsk_rd_ready[OLD] === 1'b1 && draw(pair_state, 32) != 0))) begin
      dsk_rd_valid = 1'b1;
      for (int side = 0; side < 2; side++) begin
        dsk_rd_data[side] = gbx_tb_pkg::aligned_word(2 * PAIR_PORT + side, int'(pair_number / period),
                                                     int'(pair_number % period));
      end
      pair_number++;
    end
  end

  // register bus, driven from release 1.1's answers. the period is written again whenever the registers leave reset
  bit period_due;
  bit registers_seen;
  int register_gap;
  int accesses;
  int timeouts;

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output bit answered);
    int waited;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clock[CORE]);
      waited++;
    end while (reg_ack[OLD] !== 1'b1 && reset_n[CORE] === 1'b1 && waited < 16);
    answered = reg_ack[OLD] === 1'b1;
    accesses += answered;
    timeouts += !answered && reset_n[CORE] === 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(negedge clock[CORE]);
  endtask

  initial begin
    bit answered;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait (started);
    forever begin
      @(negedge clock[CORE]);
      if (reg_ready[OLD] !== 1'b1) begin
        registers_seen = 1'b0;
      end else if (!registers_seen || period_due) begin
        registers_seen = 1'b1;
        register_access(1'b1, 8'h00, am_period, answered);
        period_due = !answered;
      end else if (register_gap > 0) begin
        register_gap--;
      end else begin
        case (draw(register_state, 6))
          0, 1: register_access(1'b0, 8'h01, '0, answered);
          2: register_access(1'b0, 8'h02, '0, answered);
          3: register_access(1'b1, 8'h02, 32'h1fff, answered);
          4: register_access(1'b0, 8'h00, '0, answered);
          default: register_access(1'b0, 8'(3 + draw(register_state, 253)), '0, answered);
        endcase
        register_gap = 20 + draw(register_state, 300);
      end
    end
  end

  // comparison
  string episode = "start";
  bit comparing;
  longint cycles;
  longint serdes_edges;
  int differences;
  int unknowns;
  int misses;
  int kinds [string];
  int unknown_kinds [string];

  // read data of each receive FIFO in both releases, to trace a difference at the outputs back to it
  localparam int FIFOS = 3;
  localparam string FIFO_NAMES [FIFOS] = '{"hrx 0", "hrx 1", "lrx"};
  logic          fifo_valid [FIFOS][2];
  logic [239:0]  fifo_data [FIFOS][2];
  longint        fifo_split_cycle [FIFOS] = '{default: -1000};
  bit            fifo_split_now [FIFOS];
  int            fifo_split_runs [FIFOS];
  longint        fifo_split_low [FIFOS];
  longint        fifo_split_high [FIFOS];
  int            fifo_run_reached [FIFOS];
  int            fifo_reached_run [FIFOS] = '{default: -1};

  always_comb begin
    fifo_valid[0][OLD] = u_port_r11.u_hrx_fifo_0.rd_valid;
    fifo_valid[0][NEW] = u_port_r12.u_hrx_fifo_0.rd_valid;
    fifo_data[0][OLD] = 240'(u_port_r11.u_hrx_fifo_0.rd_data);
    fifo_data[0][NEW] = 240'(u_port_r12.u_hrx_fifo_0.rd_data);
    fifo_valid[1][OLD] = u_port_r11.u_hrx_fifo_1.rd_valid;
    fifo_valid[1][NEW] = u_port_r12.u_hrx_fifo_1.rd_valid;
    fifo_data[1][OLD] = 240'(u_port_r11.u_hrx_fifo_1.rd_data);
    fifo_data[1][NEW] = 240'(u_port_r12.u_hrx_fifo_1.rd_data);
    fifo_valid[2][OLD] = u_port_r11.u_lrx_fifo.rd_valid;
    fifo_valid[2][NEW] = u_port_r12.u_lrx_fifo.rd_valid;
    fifo_data[2][OLD] = u_port_r11.u_lrx_fifo.rd_data;
    fifo_data[2][NEW] = u_port_r12.u_lrx_fifo.rd_data;
  end

  // the shift that the words read from a FIFO take on their way out, as release 1.2 holds it
  function automatic string shift(int fifo);
    case (fifo)
      0: return $sformatf("lane 0 shift of %0d symbols and %0d bits", u_port_r12.u_aligner_0.symbol_position,
                          u_port_r12.u_aligner_0.bit_offset);
      1: return $sformatf("lane 1 shift of %0d symbols and %0d bits", u_port_r12.u_aligner_1.symbol_position,
                          u_port_r12.u_aligner_1.bit_offset);
      default: return $sformatf("line shift of %0d symbols", u_port_r12.u_demux.shift_position);
    endcase
  endfunction

  function automatic void trace_fifos();
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      if (fifo_data[fifo][OLD] !== fifo_data[fifo][NEW]) begin
        if (!fifo_split_now[fifo]) begin
          fifo_split_runs[fifo]++;
          if (fifo_split_runs[fifo] <= shown) begin
            $display("port_compare: %s FIFO read data differs from %0.3f ns in %s, rd_valid %b and %b, %s",
                     FIFO_NAMES[fifo], $realtime, episode, fifo_valid[fifo][OLD], fifo_valid[fifo][NEW], shift(fifo));
          end
        end
        fifo_split_now[fifo] = 1'b1;
        fifo_split_cycle[fifo] = cycles;
        if (fifo_valid[fifo][OLD] === 1'b0 && fifo_valid[fifo][NEW] === 1'b0) begin
          fifo_split_low[fifo]++;
        end else begin
          fifo_split_high[fifo]++;
        end
      end else begin
        fifo_split_now[fifo] = 1'b0;
      end
    end
  endfunction

  // the receive FIFO whose read data differed in the last cycles, if any
  function automatic string cause(int fifo, int window, output string exact);
    if (cycles - fifo_split_cycle[fifo] <= window) begin
      if (fifo_reached_run[fifo] != fifo_split_runs[fifo]) begin
        fifo_reached_run[fifo] = fifo_split_runs[fifo];
        fifo_run_reached[fifo]++;
      end
      exact = $sformatf("%0d cycles after %s FIFO read data last differed", cycles - fifo_split_cycle[fifo],
                        FIFO_NAMES[fifo]);
      return $sformatf("within %0d cycles of a difference of %s FIFO read data", window, FIFO_NAMES[fifo]);
    end
    exact = "with no receive FIFO difference before it";
    return exact;
  endfunction

  // a run of differences is shown at its first and last compare, at the core edges or at the SerDes edges
  int runs;
  int run_length [string];
  int run_number [string];

  function automatic void compare(string name, string edges, logic [239:0] old_value, logic [239:0] new_value,
                                  string detail = "", int fifo = -1, int window = 0);
    string point;
    string kind;
    string origin;
    string exact;
    point = {name, " at ", edges, " edges"};
    if (old_value === new_value) begin
      if (run_length.exists(point) && run_length[point] > 0) begin
        if (run_number[point] <= shown) begin
          $display("port_compare: %s equal again at %0.3f ns after %0d compares", point, $realtime, run_length[point]);
        end
        run_length[point] = 0;
      end
      return;
    end
    differences++;
    origin = fifo < 0 ? "" : cause(fifo, window, exact);
    kind = {name, detail == "" ? "" : {" ", detail}, origin == "" ? "" : {", ", origin}};
    if (!kinds.exists(kind)) begin
      kinds[kind] = 0;
    end
    kinds[kind]++;
    if (!run_length.exists(point) || run_length[point] == 0) begin
      runs++;
      run_number[point] = runs;
      run_length[point] = 0;
      if (runs <= shown) begin
        $display("port_compare: %s differs from %0.3f ns in %s%s%s: release 1.1 %h, release 1.2 %h", point,
                 $realtime, episode, detail == "" ? "" : {", ", detail}, fifo < 0 ? "" : {", ", exact}, old_value,
                 new_value);
      end
    end
    run_length[point]++;
  endfunction

  // lane words are traced to the host receive FIFOs, and whether the tags (bits 127 to 120) differ is told apart
  function automatic void compare_lane(int lane, logic old_valid, logic [127:0] old_value, logic [127:0] new_value);
    string part;
    part = old_value[127:120] === new_value[127:120] ? "data bits only" : "tag bits too";
    compare($sformatf("dsk_wr_data_%0d", lane), "core_clk", old_value, new_value,
            $sformatf("with dsk_wr_valid_%0d %b, %s", lane, old_valid, part), lane, 8);
  endfunction

  function automatic void unknown(string name, logic [239:0] old_value, logic [239:0] new_value);
    if (!$isunknown(old_value) && !$isunknown(new_value)) begin
      return;
    end
    unknowns++;
    if (!unknown_kinds.exists(name)) begin
      unknown_kinds[name] = 0;
    end
    unknown_kinds[name]++;
    if (unknowns <= shown) begin
      $display("port_compare: %s unknown at %0.3f ns in %s: release 1.1 %h, release 1.2 %h", name, $realtime, episode,
               old_value, new_value);
    end
  endfunction

  // coverage
  int resets [CLOCKS];
  int stopped_in_reset;
  int aimed_resets;
  longint lane_words [2];
  longint host_out_words;
  longint line_out_words;
  int locks [3][2];
  logic locked_before [3][2];
  int events [13];
  bit lane_sent [2][2];
  localparam string EVENT_NAMES [13] = '{"lane 0 lock lost", "lane 1 lock lost", "line lock lost", "hrx 0 overflow",
                                         "hrx 1 overflow", "lrx overflow", "ltx overflow", "ltx underflow",
                                         "htx overflow", "htx underflow", "lane 0 bad marker", "lane 1 bad marker",
                                         "line bad marker"};

  localparam int OVERFLOWS [5] = '{3, 4, 5, 6, 8};

  function automatic void count_locks();
    logic locked_now [3][2];
    locked_now[0] = '{dsk_wr_locked_0[OLD], dsk_wr_locked_0[NEW]};
    locked_now[1] = '{dsk_wr_locked_1[OLD], dsk_wr_locked_1[NEW]};
    locked_now[2] = '{u_port_r11.u_line_lock.locked, u_port_r12.u_line_lock.locked};
    for (int lock = 0; lock < 3; lock++) begin
      for (int side = 0; side < 2; side++) begin
        if (locked_now[lock][side] === 1'b1 && locked_before[lock][side] !== 1'b1) begin
          locks[lock][side]++;
        end
        locked_before[lock][side] = locked_now[lock][side];
      end
    end
  endfunction

  always @(negedge clock[CORE]) begin
    if (comparing) begin
      cycles++;
      trace_fifos();

      // every output, the lane data traced to the host receive FIFOs and the host data to the line receive FIFO
      compare("dsk_wr_valid_0", "core_clk", dsk_wr_valid_0[OLD], dsk_wr_valid_0[NEW]);
      compare_lane(0, dsk_wr_valid_0[OLD], dsk_wr_data_0[OLD], dsk_wr_data_0[NEW]);
      compare("dsk_wr_locked_0", "core_clk", dsk_wr_locked_0[OLD], dsk_wr_locked_0[NEW]);
      compare("dsk_wr_valid_1", "core_clk", dsk_wr_valid_1[OLD], dsk_wr_valid_1[NEW]);
      compare_lane(1, dsk_wr_valid_1[OLD], dsk_wr_data_1[OLD], dsk_wr_data_1[NEW]);
      compare("dsk_wr_locked_1", "core_clk", dsk_wr_locked_1[OLD], dsk_wr_locked_1[NEW]);
      compare("dsk_rd_ready", "core_clk", dsk_rd_ready[OLD], dsk_rd_ready[NEW]);
      compare("dsk_rd_error", "core_clk", dsk_rd_error[OLD], dsk_rd_error[NEW]);
      compare("reg_ack", "core_clk", reg_ack[OLD], reg_ack[NEW]);
      compare("reg_rdata", "core_clk", reg_rdata[OLD], reg_rdata[NEW]);
      compare("reg_ready", "core_clk", reg_ready[OLD], reg_ready[NEW]);
      compare("scan_out", "core_clk", scan_out[OLD], scan_out[NEW]);
      compare("htx_data_0", "core_clk", htx_data_0[OLD], htx_data_0[NEW], "", 2, 64);
      compare("htx_data_1", "core_clk", htx_data_1[OLD], htx_data_1[NEW], "", 2, 64);
      compare("ltx_data", "core_clk", ltx_data[OLD], ltx_data[NEW]);

      // no unknown control output, no unknown lane word once the lane has sent one, no unknown data elsewhere
      unknown("dsk_wr_valid_0", dsk_wr_valid_0[OLD], dsk_wr_valid_0[NEW]);
      unknown("dsk_wr_locked_0", dsk_wr_locked_0[OLD], dsk_wr_locked_0[NEW]);
      unknown("dsk_wr_valid_1", dsk_wr_valid_1[OLD], dsk_wr_valid_1[NEW]);
      unknown("dsk_wr_locked_1", dsk_wr_locked_1[OLD], dsk_wr_locked_1[NEW]);
      unknown("dsk_rd_ready", dsk_rd_ready[OLD], dsk_rd_ready[NEW]);
      unknown("dsk_rd_error", dsk_rd_error[OLD], dsk_rd_error[NEW]);
      unknown("reg_ack", reg_ack[OLD], reg_ack[NEW]);
      unknown("reg_rdata", reg_rdata[OLD], reg_rdata[NEW]);
      unknown("reg_ready", reg_ready[OLD], reg_ready[NEW]);
      unknown("scan_out", scan_out[OLD], scan_out[NEW]);
      for (int side = 0; side < 2; side++) begin
        lane_sent[0][side] |= dsk_wr_valid_0[side] === 1'b1;
        lane_sent[1][side] |= dsk_wr_valid_1[side] === 1'b1;
      end
      if (lane_sent[0][OLD] || lane_sent[0][NEW]) begin
        unknown("dsk_wr_data_0", dsk_wr_data_0[OLD], dsk_wr_data_0[NEW]);
      end
      if (lane_sent[1][OLD] || lane_sent[1][NEW]) begin
        unknown("dsk_wr_data_1", dsk_wr_data_1[OLD], dsk_wr_data_1[NEW]);
      end

      count_locks();
      if (dsk_wr_valid_0[NEW] === 1'b1) begin
        lane_words[0]++;
      end
      if (dsk_wr_valid_1[NEW] === 1'b1) begin
        lane_words[1]++;
      end
      for (int index = 0; index < 13; index++) begin
        events[index] += u_port_r12.sticky_events[index] === 1'b1;
      end
    end
  end

  // the SerDes-side outputs just after every edge of their clocks
  always @(posedge clock[HTX] or negedge clock[HTX]) begin
    #0.001;
    if (comparing) begin
      serdes_edges++;
      compare("htx_data_0", "htx_clk", htx_data_0[OLD], htx_data_0[NEW], "", 2, 64);
      compare("htx_data_1", "htx_clk", htx_data_1[OLD], htx_data_1[NEW], "", 2, 64);
      unknown("htx_data_0", htx_data_0[OLD], htx_data_0[NEW]);
      unknown("htx_data_1", htx_data_1[OLD], htx_data_1[NEW]);
      if (clock[HTX] && (htx_data_0[NEW] !== '0 || htx_data_1[NEW] !== '0)) begin
        host_out_words++;
      end
    end
  end

  always @(posedge clock[LTX] or negedge clock[LTX]) begin
    #0.001;
    if (comparing) begin
      serdes_edges++;
      compare("ltx_data", "ltx_clk", ltx_data[OLD], ltx_data[NEW]);
      unknown("ltx_data", ltx_data[OLD], ltx_data[NEW]);
      if (clock[LTX] && ltx_data[NEW] !== '0) begin
        line_out_words++;
      end
    end
  end

  // episodes
  localparam int KINDS = 19;
  localparam string KIND_NAMES [KINDS] = '{"hrx 0 reset", "hrx 1 reset", "lrx reset", "htx reset", "ltx reset",
                                          "core reset", "hrx 0 stop", "hrx 1 stop", "lrx stop", "htx stop",
                                          "ltx stop", "core stop", "slow core", "ltx overrun", "ltx starve",
                                          "flush", "host realign", "line realign", "run"};
  int done [KINDS];

  function automatic realtime cycle_of(int index);
    return index == CORE ? core_period : SERDES_PERIOD;
  endfunction

  // Half of the receive and core resets fall in the half cycle after a falling edge at which release 1.2 wrote
  // entry 0 and release 1.1 has not yet, because the read register takes entry 0 while its side is in reset.
  function automatic bit entry_zero_written(int fifo);
    case (fifo)
      0: return u_port_r12.u_hrx_fifo_0.entry_write[0] === 1'b1;
      1: return u_port_r12.u_hrx_fifo_1.entry_write[0] === 1'b1;
      default: return u_port_r12.u_lrx_fifo.entry_write[0] === 1'b1;
    endcase
  endfunction

  task automatic aim_reset(int index, output string aim);
    int fifo;
    fifo = index == LRX ? 2 : index - HRX_0;
    aim = "";
    for (int edges = 0; edges < 64; edges++) begin
      @(negedge clock[index]);
      if (entry_zero_written(fifo)) begin
        aimed_resets++;
        aim = $sformatf(", aimed at %s entry 0", FIFO_NAMES[fifo]);
        break;
      end
    end
    #(draw_ns(plan_state, 0.001, 0.45 * SERDES_PERIOD));
  endtask

  task automatic domain_reset(int index);
    string aim;
    aim = "";
    if (index inside {HRX_0, HRX_1, LRX, CORE} && draw(plan_state, 2) == 0) begin
      aim_reset(index == CORE ? HRX_0 + draw(plan_state, 3) : index, aim);
    end else begin
      #(draw_ns(plan_state, 0.0, cycle_of(index)));
    end
    reset_n[index] = 1'b0;
    resets[index]++;
    episode = $sformatf("%s reset asserted at %0.3f ns with its clock %b%s", CLOCK_NAMES[index], $realtime,
                        clock[index], aim);
    case (index)
      HRX_0: episode = $sformatf("%s, write entry %0d", episode, u_port_r12.u_hrx_fifo_0.write_pointer[2:0]);
      HRX_1: episode = $sformatf("%s, write entry %0d", episode, u_port_r12.u_hrx_fifo_1.write_pointer[2:0]);
      LRX: episode = $sformatf("%s, write entry %0d", episode, u_port_r12.u_lrx_fifo.write_bin[2:0]);
      default: ;
    endcase
    #(draw_ns(plan_state, 2.5, 20.0) * cycle_of(index));

    // a clock may stop once its domain is in reset
    if (draw(plan_state, 3) == 0) begin
      running[index] = 1'b0;
      #(draw_ns(plan_state, 2.0, 60.0));
      running[index] = 1'b1;
      #(draw_ns(plan_state, 0.0, 4.0) * cycle_of(index));
      stopped_in_reset++;
    end
    reset_n[index] = 1'b1;
  endtask

  task automatic stop_clock(int index, realtime low, realtime high);
    #(draw_ns(plan_state, 0.0, cycle_of(index)));
    running[index] = 1'b0;
    episode = $sformatf("%s stop at %0.3f ns with its clock %b", CLOCK_NAMES[index], $realtime, clock[index]);
    #(draw_ns(plan_state, low, high));
    running[index] = 1'b1;
  endtask

  initial begin
    int kind;
    int realigned;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("shown=%d", shown));
    void'($value$plusargs("am_period=%d", am_period));
    plan_state = seed;
    for (int index = 0; index < CLOCKS; index++) begin
      duty_state[index] = seed * 17 + index + 1;
    end
    for (int index = 0; index < 3; index++) begin
      delay_state[index] = seed * 17 + CLOCKS + index + 1;
    end
    register_state = seed * 17 + 10;
    pair_state = seed * 17 + 11;
    stream_state = seed * 17 + 12;

    // streams: alignment of the host lanes and the line, and marker blocks with wrong fixed symbols
    gbx_tb_pkg::run_seed = gbx_tb_pkg::mix(seed);
    for (int port = 0; port < 4; port++) begin
      gbx_tb_pkg::marker_period[port] = period;
    end
    for (int lane = 0; lane < 2; lane++) begin
      gbx_tb_pkg::bit_offset[lane] = draw(stream_state, 10);
      gbx_tb_pkg::symbol_position[lane] = draw(stream_state, 12);
      gbx_tb_pkg::delay_words[lane] = draw(stream_state, 40);
    end
    line_shift = draw(stream_state, 24);
    line_swap = draw(stream_state, 2);
    line_delay = draw(stream_state, 40);
    for (int lane = 0; lane < 4; lane++) begin
      for (int number = 0; number < MARKED_PERIODS; number++) begin
        if (draw(stream_state, 8) == 0) begin
          logic [119:0] flip;
          flip = '0;
          repeat (1 + draw(stream_state, 4)) begin
            flip[10 * draw(stream_state, 8) +: 10] = 10'(1 + draw(stream_state, 1023));
          end
          gbx_tb_pkg::marker_error[gbx_tb_pkg::error_key(lane, number)] = flip;
        end
      end
    end
    for (int index = 0; index < CLOCKS; index++) begin
      phase[index] = draw_ns(plan_state, 0.0, cycle_of(index));
    end

    // all domains in reset, then released one by one
    reset_n = '0;
    started = 1'b1;
    #(draw_ns(plan_state, 20.0, 30.0));
    for (int index = 1; index < CLOCKS; index++) begin
      reset_n[index] = 1'b1;
      #(draw_ns(plan_state, 0.0, 2.0));
    end
    reset_n[CORE] = 1'b1;
    #20.0;
    comparing = 1'b1;
    episode = "first lock";
    #3000.0;

    repeat (episodes) begin
      kind = draw(plan_state, KINDS);
      episode = KIND_NAMES[kind];
      case (kind)
        0: domain_reset(HRX_0);
        1: domain_reset(HRX_1);
        2: domain_reset(LRX);
        3: domain_reset(HTX);
        4: domain_reset(LTX);
        5: domain_reset(CORE);
        6: stop_clock(HRX_0, 1.0, 40.0);
        7: stop_clock(HRX_1, 1.0, 40.0);
        8: stop_clock(LRX, 1.0, 40.0);
        9: stop_clock(HTX, 1.0, 40.0);
        10: stop_clock(LTX, 1.0, 40.0);
        11: stop_clock(CORE, 10.0, 60.0);
        12: begin
          core_period = draw_ns(plan_state, 1.2, 3.0);
          #(draw_ns(plan_state, 40.0, 400.0));
          core_period = CORE_PERIOD;
        end
        13: begin
          overrun = 1'b1;
          #(draw_ns(plan_state, 50.0, 300.0));
          overrun = 1'b0;
        end
        14: begin
          starve = 1'b1;
          #(draw_ns(plan_state, 10.0, 100.0));
          starve = 1'b0;
        end
        15: flush_request = 1'b1;
        16: begin
          realigned = draw(plan_state, 2);
          gbx_tb_pkg::bit_offset[realigned] = draw(plan_state, 10);
          gbx_tb_pkg::symbol_position[realigned] = draw(plan_state, 12);
        end
        17: begin
          line_shift = draw(plan_state, 24);
          line_swap = draw(plan_state, 2);
        end
        default: ;
      endcase
      done[kind]++;
      episode = {"run after ", episode};

      // short runs catch the locks in flight, long ones let them finish
      if (draw(plan_state, 2) == 0) begin
        #(draw_ns(plan_state, 20.0, 400.0));
      end else begin
        #(draw_ns(plan_state, 1000.0, 2500.0));
      end
    end
    #100.0;

    $display("port_compare: seed %0d, %0d episodes, %0d core cycles, %0d SerDes edges compared, %0d %s",
             seed, episodes, cycles, serdes_edges, stopped_in_reset, "clocks stopped in reset");
    for (int index = 0; index < KINDS; index++) begin
      $display("port_compare: %0d x %s", done[index], KIND_NAMES[index]);
    end
    $display("port_compare: %0d resets aimed at entry 0", aimed_resets);
    $display("port_compare: %0d register accesses answered, %0d unanswered, %0d flushes", accesses, timeouts, flushes);
    for (int index = 0; index < 13; index++) begin
      $display("port_compare: %0d cycles of %s in release 1.2", events[index], EVENT_NAMES[index]);
    end
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      $write("port_compare: %s FIFO read data differed in %0d runs, ", FIFO_NAMES[fifo], fifo_split_runs[fifo]);
      $write("%0d cycles with rd_valid low and %0d with it high, ", fifo_split_low[fifo], fifo_split_high[fifo]);
      $display("%0d runs followed by an output difference", fifo_run_reached[fifo]);
    end
    $display("port_compare: reached lane 0 lock %0d/%0d, lane 1 lock %0d/%0d, line lock %0d/%0d times %s",
             locks[0][OLD], locks[0][NEW], locks[1][OLD], locks[1][NEW], locks[2][OLD], locks[2][NEW],
             "(release 1.1/1.2)");
    foreach (kinds[kind_name]) begin
      $display("port_compare: differences %0d x %s", kinds[kind_name], kind_name);
    end
    foreach (unknown_kinds[kind_name]) begin
      $display("port_compare: unknowns %0d x %s", unknown_kinds[kind_name], kind_name);
    end

    // a run that never locks or never overflows compares too little to pass
    for (int lock = 0; lock < 3; lock++) begin
      if (locks[lock][OLD] == 0 || locks[lock][NEW] == 0) begin
        $display("port_compare: never reached the %s lock", lock == 2 ? "line" : $sformatf("lane %0d", lock));
        misses++;
      end
    end
    if (host_out_words == 0 || line_out_words == 0) begin
      $display("port_compare: never sent an htx or ltx word");
      misses++;
    end
    foreach (OVERFLOWS[index]) begin
      if (events[OVERFLOWS[index]] == 0) begin
        $display("port_compare: never saw an %s", EVENT_NAMES[OVERFLOWS[index]]);
        misses++;
      end
    end

    if (differences == 0 && unknowns == 0 && misses == 0) begin
      $write("PORT COMPARE PASS: %0d core cycles, %0d SerDes edges, ", cycles, serdes_edges);
      $write("words: lanes %0d and %0d, htx %0d, ltx %0d, ", lane_words[0], lane_words[1], host_out_words,
             line_out_words);
      $write("resets: hrx %0d and %0d, lrx %0d, htx %0d, ltx %0d, core %0d, ", resets[HRX_0], resets[HRX_1],
             resets[LRX], resets[HTX], resets[LTX], resets[CORE]);
      $display("locks reached: lanes %0d and %0d, line %0d", locks[0][NEW], locks[1][NEW], locks[2][NEW]);
    end else begin
      $display("PORT COMPARE FAIL: %0d differences, %0d unknowns, %0d coverage misses", differences, unknowns, misses);
      $fatal(1, "the port comparison failed");
    end
    $finish;
  end

endmodule
