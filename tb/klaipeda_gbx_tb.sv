module klaipeda_gbx_tb;

  import gbx_tb_pkg::*;

  localparam int STATUS_OK = 0;
  localparam int STATUS_HEADER = 1;
  localparam int STATUS_UNAVAILABLE = 2;
  localparam int STATUS_RESET = 3;
  localparam int STATUS_LENGTH = 4;
  localparam int TOP = 4;

  // must equal the default of BOUNDARY_CANDIDATES in the aligner, which the bench cannot read
  localparam int CANDIDATES = 5;
  localparam int LOCK_PERIODS = CANDIDATES == 10 ? 2 : (10 + CANDIDATES - 1) / CANDIDATES + 1;
  localparam real LOCK_PIPELINE_NS = 60.0;

  string test_name;
  int seed;
  real core_period_ns;
  real watchdog_ns;

  logic [CLOCKS-1:0] clock;
  logic core_rst_n;
  bit reset_acted = 1'b0;
  logic [7:0] hrx_rst_n;
  logic [3:0] htx_rst_n;
  logic [3:0] lrx_rst_n;
  logic [3:0] ltx_rst_n;
  logic [119:0] hrx_data [8];
  logic [119:0] htx_data [8];
  logic [239:0] lrx_data [4];
  logic [239:0] ltx_data [4];

  logic cfg_in_valid;
  logic [31:0] cfg_in_data;
  logic cfg_in_last;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic cfg_out_last;
  logic cfg_out_ready;

  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  realtime hrx_release_time [8];
  logic [5:0] line_fields_held [PORTS];
  bit release_soon;
  bit lane_lock_late [8];
  int release_extra_periods [8];

  // clocks, sources and checkers

  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    gbx_tb_clock #(.INDEX(index)) u_clock (.clk(clock[index]));
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_host
    gbx_tb_host_source #(.LANE(lane)) u_source (
      .clk  (clock[HRX_CLOCK + lane]),
      .data (hrx_data[lane])
    );

    gbx_tb_stream_checker #(.LINE(1'b0), .INDEX(lane)) u_checker (
      .clk  (clock[HTX_CLOCK + lane / 2]),
      .data ({120'd0, htx_data[lane]})
    );
  end

  for (genvar port = 0; port < 4; port++) begin : g_line
    gbx_tb_stream_checker #(.LINE(1'b1), .INDEX(port)) u_checker (
      .clk  (clock[LTX_CLOCK + port]),
      .data (ltx_data[port])
    );

    gbx_tb_loopback #(.PORT(port)) u_loopback (
      .ltx_clk  (clock[LTX_CLOCK + port]),
      .ltx_data (ltx_data[port]),
      .lrx_clk  (clock[LRX_CLOCK + port]),
      .lrx_data (lrx_data[port])
    );
  end

  klaipeda_gbx dut (
    .core_clk      (clock[CORE_CLOCK]),
    .core_rst_n    (core_rst_n),
    .hrx_clk_0     (clock[HRX_CLOCK + 0]),
    .hrx_clk_1     (clock[HRX_CLOCK + 1]),
    .hrx_clk_2     (clock[HRX_CLOCK + 2]),
    .hrx_clk_3     (clock[HRX_CLOCK + 3]),
    .hrx_clk_4     (clock[HRX_CLOCK + 4]),
    .hrx_clk_5     (clock[HRX_CLOCK + 5]),
    .hrx_clk_6     (clock[HRX_CLOCK + 6]),
    .hrx_clk_7     (clock[HRX_CLOCK + 7]),
    .hrx_rst_n_0   (hrx_rst_n[0]),
    .hrx_rst_n_1   (hrx_rst_n[1]),
    .hrx_rst_n_2   (hrx_rst_n[2]),
    .hrx_rst_n_3   (hrx_rst_n[3]),
    .hrx_rst_n_4   (hrx_rst_n[4]),
    .hrx_rst_n_5   (hrx_rst_n[5]),
    .hrx_rst_n_6   (hrx_rst_n[6]),
    .hrx_rst_n_7   (hrx_rst_n[7]),
    .hrx_data_0    (hrx_data[0]),
    .hrx_data_1    (hrx_data[1]),
    .hrx_data_2    (hrx_data[2]),
    .hrx_data_3    (hrx_data[3]),
    .hrx_data_4    (hrx_data[4]),
    .hrx_data_5    (hrx_data[5]),
    .hrx_data_6    (hrx_data[6]),
    .hrx_data_7    (hrx_data[7]),
    .htx_clk_0     (clock[HTX_CLOCK + 0]),
    .htx_clk_1     (clock[HTX_CLOCK + 1]),
    .htx_clk_2     (clock[HTX_CLOCK + 2]),
    .htx_clk_3     (clock[HTX_CLOCK + 3]),
    .htx_rst_n_0   (htx_rst_n[0]),
    .htx_rst_n_1   (htx_rst_n[1]),
    .htx_rst_n_2   (htx_rst_n[2]),
    .htx_rst_n_3   (htx_rst_n[3]),
    .htx_data_0    (htx_data[0]),
    .htx_data_1    (htx_data[1]),
    .htx_data_2    (htx_data[2]),
    .htx_data_3    (htx_data[3]),
    .htx_data_4    (htx_data[4]),
    .htx_data_5    (htx_data[5]),
    .htx_data_6    (htx_data[6]),
    .htx_data_7    (htx_data[7]),
    .lrx_clk_0     (clock[LRX_CLOCK + 0]),
    .lrx_clk_1     (clock[LRX_CLOCK + 1]),
    .lrx_clk_2     (clock[LRX_CLOCK + 2]),
    .lrx_clk_3     (clock[LRX_CLOCK + 3]),
    .lrx_rst_n_0   (lrx_rst_n[0]),
    .lrx_rst_n_1   (lrx_rst_n[1]),
    .lrx_rst_n_2   (lrx_rst_n[2]),
    .lrx_rst_n_3   (lrx_rst_n[3]),
    .lrx_data_0    (lrx_data[0]),
    .lrx_data_1    (lrx_data[1]),
    .lrx_data_2    (lrx_data[2]),
    .lrx_data_3    (lrx_data[3]),
    .ltx_clk_0     (clock[LTX_CLOCK + 0]),
    .ltx_clk_1     (clock[LTX_CLOCK + 1]),
    .ltx_clk_2     (clock[LTX_CLOCK + 2]),
    .ltx_clk_3     (clock[LTX_CLOCK + 3]),
    .ltx_rst_n_0   (ltx_rst_n[0]),
    .ltx_rst_n_1   (ltx_rst_n[1]),
    .ltx_rst_n_2   (ltx_rst_n[2]),
    .ltx_rst_n_3   (ltx_rst_n[3]),
    .ltx_data_0    (ltx_data[0]),
    .ltx_data_1    (ltx_data[1]),
    .ltx_data_2    (ltx_data[2]),
    .ltx_data_3    (ltx_data[3]),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_ready (cfg_out_ready),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // configuration stream driver

  logic [32:0] cfg_send_queue [$];
  logic [32:0] cfg_receive_queue [$];
  int cfg_receive_packets;
  longint cfg_taken_count;
  realtime cfg_taken_time;
  int cfg_ready_mode;
  bit cfg_out_held;
  logic [32:0] cfg_out_word;

  initial begin
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b1;
    // held high, which the function clocks must ignore while test_mode is low
    scan_clk = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge clock[CORE_CLOCK]) begin
    if (cfg_in_valid && cfg_in_ready) begin
      void'(cfg_send_queue.pop_front());
      cfg_taken_count++;
      cfg_taken_time = $realtime;
    end
    if (cfg_send_queue.size() > 0) begin
      cfg_in_valid <= 1'b1;
      cfg_in_last <= cfg_send_queue[0][32];
      cfg_in_data <= cfg_send_queue[0][31:0];
    end else begin
      cfg_in_valid <= 1'b0;
    end
  end

  // a raised response word must stay until it is taken
  always @(posedge clock[CORE_CLOCK]) begin
    if (cfg_out_held && core_rst_n && !(cfg_out_valid && {cfg_out_last, cfg_out_data} == cfg_out_word)) begin
      fail("cfg_out_valid fell or its word changed before it was taken");
    end
    if (cfg_out_valid && cfg_out_ready && reset_acted) begin
      cfg_receive_queue.push_back({cfg_out_last, cfg_out_data});
      if (cfg_out_last) begin
        cfg_receive_packets++;
      end
    end
    cfg_out_held = cfg_out_valid && !cfg_out_ready && core_rst_n && reset_acted;
    cfg_out_word = {cfg_out_last, cfg_out_data};
    case (cfg_ready_mode)
      0: cfg_out_ready <= 1'b1;
      1: cfg_out_ready <= random_below(3) != 0;
      default: cfg_out_ready <= 1'b0;
    endcase
  end

  function automatic logic [31:0] header(int operation, int target, int count, int address);
    return {operation[3:0], target[3:0], count[7:0], 8'h00, address[7:0]};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clock[CORE_CLOCK]);
  endtask

  task automatic cfg_push(logic [31:0] data, bit last);
    cfg_send_queue.push_back({last, data});
  endtask

  task automatic cfg_drain();
    int waited;
    waited = 0;
    while (cfg_send_queue.size() > 0 && waited < 5000) begin
      cycles(1);
      waited++;
    end
    if (cfg_send_queue.size() > 0) begin
      fail("cfg_in_ready stayed low for 5000 cycles");
    end
  endtask

  task automatic cfg_response(output logic [31:0] words [$]);
    logic [32:0] word;
    int waited;
    words.delete();
    waited = 0;
    while (cfg_receive_packets == 0 && waited < 5000) begin
      cycles(1);
      waited++;
    end
    if (cfg_receive_packets == 0) begin
      fail("no configuration response within 5000 cycles");
      return;
    end
    do begin
      word = cfg_receive_queue.pop_front();
      words.push_back(word[31:0]);
    end while (!word[32]);
    cfg_receive_packets--;
  endtask

  // the response header repeats the request's upper bits, with the count of data words that follow
  task automatic cfg_expect(logic [31:0] request, int status, int count, output logic [31:0] data [$]);
    logic [31:0] words [$];
    logic [31:0] wanted;
    cfg_response(words);
    data.delete();
    if (words.size() == 0) begin
      return;
    end
    wanted = {request[31:24], count[7:0], request[15:8], 4'd0, status[3:0]};
    if (words[0] != wanted || words.size() != count + 1) begin
      fail($sformatf("request %h: response header %h with %0d words, expected %h with %0d", request, words[0], words.size(), wanted, count + 1));
    end
    for (int index = 1; index < words.size(); index++) begin
      data.push_back(words[index]);
    end
  endtask

  task automatic cfg_read(int target, int address, int count, int status, output logic [31:0] data [$]);
    logic [31:0] request;
    request = header(1, target, count, address);
    cfg_push(request, 1'b1);
    cfg_expect(request, status, status == STATUS_OK ? count : 0, data);
  endtask

  task automatic cfg_write(int target, int address, logic [31:0] values [$], int status);
    logic [31:0] request;
    logic [31:0] data [$];
    request = header(2, target, values.size(), address);
    cfg_push(request, values.size() == 0);
    foreach (values[index]) begin
      cfg_push(values[index], index == values.size() - 1);
    end
    cfg_expect(request, status, 0, data);
  endtask

  task automatic read_register(int target, int address, output logic [31:0] value);
    logic [31:0] data [$];
    cfg_read(target, address, 1, STATUS_OK, data);
    value = data.size() > 0 ? data[0] : 32'hdead_beef;
  endtask

  task automatic write_register(int target, int address, logic [31:0] value);
    logic [31:0] values [$];
    values.push_back(value);
    cfg_write(target, address, values, STATUS_OK);
  endtask

  task automatic expect_register(int target, int address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] value;
    read_register(target, address, value);
    if ((value & mask) != (wanted & mask)) begin
      fail($sformatf("%s: target %0d register %0d reads %h, expected %h under mask %h", what, target, address, value, wanted, mask));
    end
  endtask

  task automatic expect_no_response(int wait_cycles);
    cycles(wait_cycles);
    if (cfg_receive_packets != 0 || cfg_receive_queue.size() != 0) begin
      fail($sformatf("%0d unexpected configuration words", cfg_receive_queue.size()));
      cfg_receive_queue.delete();
      cfg_receive_packets = 0;
    end
  endtask

  // a receiver drops the words of a response that has no last word when the core reset comes
  function automatic void drop_cut_response();
    int kept;
    kept = cfg_receive_queue.size();
    while (kept > 0 && !cfg_receive_queue[kept - 1][32]) begin
      kept--;
    end
    if (kept == cfg_receive_queue.size()) begin
      fail("the core reset found no response in flight");
    end
    while (cfg_receive_queue.size() > kept) begin
      void'(cfg_receive_queue.pop_back());
    end
  endfunction

  // the first packet after a core reset is always discarded
  task automatic expect_reset_response(logic [31:0] request);
    logic [31:0] words [$];
    cfg_response(words);
    if (words.size() != 1 || words[0][23:16] != 8'd0 || words[0][7:0] != STATUS_RESET) begin
      fail($sformatf("after a core reset, request %h got %0d words starting %h, expected one with status RESET", request, words.size(), words.size() > 0 ? words[0] : 32'd0));
    end
  endtask

  // streams

  function automatic void set_loose(int port, bit line, bit host);
    if (line) begin
      stream_loose[port] = 1'b1;
    end
    if (host) begin
      stream_loose[PORTS + 2 * port] = 1'b1;
      stream_loose[PORTS + 2 * port + 1] = 1'b1;
    end
  endfunction

  task automatic await_clean(logic [3:0] ports, bit host, real timeout_ns);
    realtime limit;
    bit clean;
    int need;
    limit = $realtime + timeout_ns;
    do begin
      cycles(16);
      clean = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        need = marker_period[port] + 16;
        if (ports[port] && stream_good_run[port] < need) begin
          clean = 1'b0;
        end
        if (ports[port] && host && (stream_good_run[PORTS + 2 * port] < need || stream_good_run[PORTS + 2 * port + 1] < need)) begin
          clean = 1'b0;
        end
      end
    end while (!clean && $realtime < limit);
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) begin
        continue;
      end
      if (stream_good_run[port] < marker_period[port] + 16) begin
        fail($sformatf("ltx %0d: no clean marker period within %0.0f ns", port, timeout_ns));
      end
      stream_loose[port] = 1'b0;
      if (host) begin
        for (int lane = 2 * port; lane < 2 * port + 2; lane++) begin
          if (stream_good_run[PORTS + lane] < marker_period[port] + 16) begin
            fail($sformatf("htx %0d: no clean marker period within %0.0f ns", lane, timeout_ns));
          end
          stream_loose[PORTS + lane] = 1'b0;
          stream_midstream[PORTS + lane] = 1'b0;
        end
      end
    end
  endtask

  // resets and lock

  task automatic release_lane(int lane, bit soon);
    longint period;
    longint place;
    longint first;
    period = marker_period[lane / 2];
    repeat (release_extra_periods[lane]) begin
      cycles(int'(period * SERDES_PERIOD_NS / core_period_ns));
    end
    // release just after a marker, so the first one seen is almost a period away and the lock time is the longest.
    // a soon release lets the search start a few words before a marker, which both candidate sets then see first
    first = soon ? period - 16 : 3;
    do begin
      cycles(1);
      place = ((word_count[lane] - delay_words[lane]) % period + period) % period;
    end while (place < first || place > first + 3);
    hrx_rst_n[lane] = 1'b1;
    hrx_release_time[lane] = $realtime;
  endtask

  int lanes_pending;

  task automatic release_lanes(logic [3:0] ports, bit soon = 1'b0);
    for (int lane = 0; lane < 8; lane++) begin
      if (ports[lane / 2]) begin
        automatic int fork_lane = lane;
        lanes_pending++;
        fork
          begin
            release_lane(fork_lane, soon);
            lanes_pending--;
          end
        join_none
      end
    end
    while (lanes_pending > 0) begin
      cycles(1);
    end
  endtask

  // a lane is late when a poll sampled after the bound still shows it unlocked
  task automatic await_lock(logic [3:0] ports);
    logic [31:0] status;
    realtime asked;
    realtime limit;
    real bound;
    bit locked;
    limit = $realtime + 8 * 512 * SERDES_PERIOD_NS + 2000.0;
    lane_lock_late = '{default: 1'b0};
    do begin
      locked = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (!ports[port]) begin
          continue;
        end
        read_register(port, 1, status);
        asked = cfg_taken_time;
        bound = LOCK_PERIODS * marker_period[port] * SERDES_PERIOD_NS + LOCK_PIPELINE_NS;
        for (int side = 0; side < 2; side++) begin
          if (!status[side]) begin
            locked = 1'b0;
            if (asked - hrx_release_time[2 * port + side] > bound && !lane_lock_late[2 * port + side]) begin
              lane_lock_late[2 * port + side] = 1'b1;
              fail($sformatf("host lane %0d not locked %0.1f ns after its reset ended, bound %0.1f ns", 2 * port + side, asked - hrx_release_time[2 * port + side], bound));
            end
          end
        end
      end
    end while (!locked && $realtime < limit);
    if (!locked) begin
      fail("host lanes did not lock");
    end
  endtask

  task automatic core_reset_assert();
    // a reset that starts low has no falling edge, and the synchronizers of a random start state then wait for a clock
    if (core_rst_n !== 1'b1) begin
      core_rst_n = 1'b1;
      #0.01;
    end
    core_rst_n = 1'b0;
    #0.05;
    reset_acted = 1'b1;
    if (cfg_in_ready !== 1'b0) begin
      fail("cfg_in_ready did not fall at once with the core reset");
    end
  endtask

  // all domains in reset, then configured and brought up port by port
  task automatic bring_up(logic [3:0] ports, logic [3:0] clean = 4'b1111);
    logic [31:0] request;
    logic [31:0] value;
    for (int index = 0; index < STREAMS; index++) begin
      stream_loose[index] = 1'b1;
    end
    // resets fall from high, so that the synchronizers of a random start state clear at once
    hrx_rst_n = '1;
    htx_rst_n = '1;
    lrx_rst_n = '1;
    ltx_rst_n = '1;
    #0.01;
    core_reset_assert();
    hrx_rst_n = '0;
    htx_rst_n = '0;
    lrx_rst_n = '0;
    ltx_rst_n = '0;
    #(20.0 + random_below(1000) / 1000.0);
    core_rst_n = 1'b1;
    cycles(4);

    request = header(1, TOP, 1, 0);
    cfg_push(request, 1'b1);
    expect_reset_response(request);
    expect_no_response(20);

    htx_rst_n = '1;
    lrx_rst_n = '1;
    ltx_rst_n = '1;
    for (int port = 0; port < PORTS; port++) begin
      write_register(port, 0, marker_period[port]);
      read_register(port, 0, value);
      if (value != marker_period[port]) begin
        fail($sformatf("port %0d AM_PERIOD reads %0d after writing %0d", port, value, marker_period[port]));
      end
    end

    release_lanes(ports, release_soon);
    await_lock(ports);
    clean = clean & ports;
    await_clean(clean, 1'b1, 10 * 512 * SERDES_PERIOD_NS);
    for (int port = 0; port < PORTS; port++) begin
      if (!clean[port]) begin
        stream_loose[port] = 1'b0;
        stream_loose[PORTS + 2 * port] = 1'b0;
        stream_loose[PORTS + 2 * port + 1] = 1'b0;
      end
    end
  endtask

  task automatic check_lock_fields(int port);
    logic [31:0] status;
    logic [31:0] wanted;
    read_register(port, 1, status);
    wanted = 0;
    wanted[2:0] = 3'b111;
    wanted[3] = loop_swap[port];
    wanted[8:4] = loop_shift[port];
    wanted[12:9] = bit_offset[2 * port];
    wanted[16:13] = symbol_position[2 * port];
    wanted[20:17] = bit_offset[2 * port + 1];
    wanted[24:21] = symbol_position[2 * port + 1];
    if (status != wanted) begin
      fail($sformatf("port %0d LOCK_STATUS %h, expected %h", port, status, wanted));
    end
  endtask

  function automatic int port_skew(int port);
    int skew;
    skew = delay_words[2 * port + 1] - delay_words[2 * port];
    return skew < 0 ? -skew : skew;
  endfunction

  task automatic check_skew(int port);
    logic [31:0] value;
    int seen;
    read_register(TOP, 3, value);
    seen = (value >> (7 * port)) & 32'h7f;
    if (seen < port_skew(port) - 2 || seen > port_skew(port) + 2) begin
      fail($sformatf("port %0d DESKEW_SKEW %0d, expected %0d within 2", port, seen, port_skew(port)));
    end
  endtask

  task automatic expect_restart(int port, logic [4:0] wanted, logic [4:0] mask, string what);
    logic [31:0] value;
    logic [4:0] causes;
    read_register(TOP, 2, value);
    causes = value[5 * port +: 5];
    if ((causes & mask) != (wanted & mask)) begin
      fail($sformatf("%s: port %0d DESKEW_RESTART causes %b, expected %b under mask %b", what, port, causes, wanted, mask));
    end
  endtask

  task automatic clear_restart();
    write_register(TOP, 2, 32'hffff_ffff);
  endtask

  task automatic expect_quiet(string what);
    expect_register(TOP, 2, 32'hffff_ffff, 0, {what, ": DESKEW_RESTART"});
    for (int port = 0; port < PORTS; port++) begin
      expect_register(port, 2, 32'hffff_ffff, 0, {what, ": STICKY"});
    end
  endtask

  // core edges come more often than SerDes edges, so every word is seen
  task automatic sample_zero(bit line, int index, int count, string what);
    repeat (count) begin
      cycles(1);
      if (line ? ltx_data[index] != '0 : htx_data[index] != '0) begin
        fail($sformatf("%s: %s %0d is not zero", what, line ? "ltx" : "htx", index));
        return;
      end
    end
  endtask

  task automatic report_latency();
    $display("checked words: ltx %0d %0d %0d %0d, htx %0d %0d %0d %0d %0d %0d %0d %0d", stream_good_words[0], stream_good_words[1],
             stream_good_words[2], stream_good_words[3], stream_good_words[4], stream_good_words[5], stream_good_words[6],
             stream_good_words[7], stream_good_words[8], stream_good_words[9], stream_good_words[10], stream_good_words[11]);
    for (int port = 0; port < PORTS; port++) begin
      if (stream_starts[port] > 0) begin
        $display("ltx %0d: %0d starts, longest start latency %0.3f ns (bound %0.3f ns)", port, stream_starts[port], stream_latency_max[port], latency_bound_ns);
      end
    end
    report_latency_cycles();
  endtask

  task automatic report_latency_cycles();
    int worst;
    string spread;
    if (latency_hrx_probes != 8 || latency_ring_probes != 4 || latency_ltx_probes != 4) begin
      $display("latency in core cycles not measured: probes in %0d of 8 hrx FIFOs, %0d of 4 deskew bands and %0d of 4 ltx FIFOs (tests/latency_stage/run.sh adds them)",
               latency_hrx_probes, latency_ring_probes, latency_ltx_probes);
      return;
    end
    worst = -1;
    for (int port = 0; port < PORTS; port++) begin
      if (latency_samples[port] == 0) begin
        if (stream_good_words[port] > 0) begin
          fail($sformatf("latency: ltx %0d carried %0d words, and none was traced from its hrx FIFO read (%0d not traced)", port,
                         stream_good_words[port], latency_dropped[port]));
        end
        continue;
      end
      spread = "";
      for (int cycles = 0; cycles < 32; cycles++) begin
        if (latency_histogram[port][cycles] > 0) begin
          spread = {spread, $sformatf(" %0d:%0d", cycles, latency_histogram[port][cycles])};
        end
      end
      $display("ltx %0d: %0d host words traced, worst %0d core cycles from hrx FIFO read to ltx FIFO write less deskew hold (limit %0d), %0d not traced; cycles:words%s",
               port, latency_samples[port], latency_worst[port], LATENCY_LIMIT, latency_dropped[port], spread);
      if (latency_worst[port] > worst) begin
        worst = latency_worst[port];
      end
    end
    if (worst >= 0) begin
      $display("FIGURE latency_cycles %0d", worst);
    end
  endtask

  // sustained traffic on every port, which also gives the activity for power
  task automatic test_workload();
    logic [31:0] data [$];
    realtime start;
    longint words;
    real gbps;
    bring_up(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      check_lock_fields(port);
      check_skew(port);
    end
    expect_register(TOP, 1, 32'hff, 32'haa, "every port running");

    // 2.5 us keeps the rounding of the word count under 0.4 Gb/s
    counting = 1'b1;
    counted_words = '{default: 0};
    start = $realtime;
    while ($realtime - start < 2500.0) begin
      cfg_read(TOP, 0, 4, STATUS_OK, data);
      cfg_read(random_below(4), 1, 2, STATUS_OK, data);
      cycles(20);
    end
    counting = 1'b0;
    words = 0;
    foreach (counted_words[port]) begin
      words += counted_words[port];
    end
    gbps = words * 240.0 / ($realtime - start);
    $display("FIGURE line_gbps %0.2f", gbps);
    if (gbps < 849.0) begin
      fail($sformatf("line throughput %0.2f Gb/s, below 849", gbps));
    end
    expect_quiet("after the workload");
  endtask

  // SerDes clocks stopped, all gates closed, register reads only
  task automatic test_standby();
    logic [31:0] data [$];
    logic [31:0] values [$];
    realtime start;
    int round;
    // every domain is reset while its clock runs, then the SerDes clocks stop with their resets held
    for (int index = 0; index < STREAMS; index++) begin
      stream_loose[index] = 1'b1;
    end
    hrx_rst_n = '1;
    htx_rst_n = '1;
    lrx_rst_n = '1;
    ltx_rst_n = '1;
    #0.01;
    core_reset_assert();
    hrx_rst_n = '0;
    htx_rst_n = '0;
    lrx_rst_n = '0;
    ltx_rst_n = '0;
    #20.3;
    for (int index = 0; index < CLOCKS; index++) begin
      clock_run[index] = index == CORE_CLOCK;
    end
    core_rst_n = 1'b1;
    cycles(4);
    cfg_push(header(1, TOP, 1, 0), 1'b1);
    expect_reset_response(header(1, TOP, 1, 0));

    expect_register(0, 0, 32'hffff_ffff, 16384, "AM_PERIOD after reset");
    expect_register(3, 2, 32'hffff_ffff, 0, "STICKY after reset");

    write_register(TOP, 0, 32'h2f);
    cycles(2);
    for (int port = 0; port < PORTS; port++) begin
      cfg_read(port, 0, 1, port < 2 ? STATUS_UNAVAILABLE : STATUS_OK, data);
    end

    write_register(TOP, 0, 32'h00);
    cycles(2);
    expect_register(TOP, 0, 32'hffff_ffff, 0, "GATE_ENABLE after closing every gate");
    values.push_back(32'd300);
    start = $realtime;
    round = 0;
    while ($realtime - start < 2000.0) begin
      cfg_read(TOP, 0, 4, STATUS_OK, data);
      if (data.size() == 4 && (data[0] != 0 || data[1] != 0 || data[2] != 0 || data[3] != 0)) begin
        fail($sformatf("top registers in standby read %h %h %h %h", data[0], data[1], data[2], data[3]));
      end
      if (round % 8 == 0) begin
        cfg_read(round / 8 % 4, 1, 1, STATUS_UNAVAILABLE, data);
        cfg_write(round / 8 % 4, 0, values, STATUS_UNAVAILABLE);
      end
      round++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      sample_zero(1'b0, lane, 2, "standby");
    end
    for (int port = 0; port < PORTS; port++) begin
      sample_zero(1'b1, port, 2, "standby");
    end
  endtask

  // core reset in mid-packet and in mid-traffic, then a packet in the first cycle after it
  task automatic test_reset_core();
    logic [31:0] request;
    logic [31:0] data [$];
    longint taken;
    bring_up(4'b1111);

    // just after the header of a three-word write. the data words look like headers, and a write of 400 to
    // AM_PERIOD would show that one of them was decoded as one
    request = header(2, 0, 3, 0);
    taken = cfg_taken_count;
    cfg_push(request, 1'b0);
    while (cfg_taken_count < taken + 1) begin
      cycles(1);
    end
    #(random_below(900) / 1000.0);
    for (int index = 0; index < STREAMS; index++) begin
      stream_loose[index] = 1'b1;
    end
    core_reset_assert();
    cfg_push(header(1, TOP, 1, 0), 1'b0);
    cfg_push(header(2, 0, 1, 0), 1'b0);
    cfg_push(32'd400, 1'b1);
    cycles(15);
    for (int port = 0; port < PORTS; port++) begin
      sample_zero(1'b1, port, 4, "during the core reset");
    end
    for (int lane = 0; lane < 8; lane++) begin
      sample_zero(1'b0, lane, 4, "during the core reset");
    end
    if (cfg_in_ready !== 1'b0) begin
      fail("cfg_in_ready rose during the core reset");
    end
    #(random_below(900) / 1000.0);
    core_rst_n = 1'b1;
    expect_reset_response(request);
    expect_no_response(40);

    // read first, because the line can't sight a marker until the lanes lock again
    for (int port = 0; port < PORTS; port++) begin
      expect_register(port, 1, 32'h1fc, 0, "line fields of LOCK_STATUS after a core reset");
    end
    expect_register(TOP, 0, 32'hffff_ffff, 32'h3f, "GATE_ENABLE after a core reset");
    expect_register(TOP, 2, 32'hffff_ffff, 0, "DESKEW_RESTART after a core reset");
    expect_register(TOP, 1, 32'hffff_ffff, 0, "DESKEW_STATE after a core reset");
    for (int port = 0; port < PORTS; port++) begin
      expect_register(port, 0, 32'hffff_ffff, 16384, "AM_PERIOD after a core reset");
      expect_register(port, 2, 32'hffff_ffff, 0, "STICKY after a core reset");
    end

    // a response cut by the reset, and a whole packet waiting at the input while the reset ends
    cfg_ready_mode = 2;
    cfg_push(header(1, TOP, 4, 0), 1'b1);
    while (!cfg_out_valid) begin
      cycles(1);
    end
    cfg_ready_mode = 0;
    while (cfg_receive_queue.size() < 2) begin
      cycles(1);
    end
    cfg_ready_mode = 2;
    cycles(2);
    #(random_below(900) / 1000.0);
    core_reset_assert();
    cfg_ready_mode = 0;
    drop_cut_response();
    request = header(1, TOP, 1, 0);
    cfg_push(request, 1'b1);
    cycles(12);
    #(random_below(900) / 1000.0);
    core_rst_n = 1'b1;
    expect_reset_response(request);
    expect_no_response(40);
    cfg_read(TOP, 0, 1, STATUS_OK, data);
    if (data.size() != 1 || data[0] != 32'h3f) begin
      fail("the repeated packet after a core reset did not read GATE_ENABLE");
    end

    // normal operation again. the ltx resets of ports 0 and 2 end on stopped clocks that then give a single
    // edge, which is one short of the synchronizer's release, so both deskews must stay idle
    hrx_rst_n = '0;
    ltx_rst_n[0] = 1'b0;
    ltx_rst_n[2] = 1'b0;
    clock_run[LTX_CLOCK] = 1'b0;
    clock_run[LTX_CLOCK + 2] = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      write_register(port, 0, marker_period[port]);
    end
    cycles(10);
    ltx_rst_n[0] = 1'b1;
    ltx_rst_n[2] = 1'b1;
    fork
      begin
        @(posedge clock[LTX_CLOCK]);
        clock_run[LTX_CLOCK] = 1'b0;
      end
      begin
        @(posedge clock[LTX_CLOCK + 2]);
        clock_run[LTX_CLOCK + 2] = 1'b0;
      end
      begin
        clock_run[LTX_CLOCK] = 1'b1;
        clock_run[LTX_CLOCK + 2] = 1'b1;
      end
    join
    release_lanes(4'b1111);
    await_lock(4'b1111);
    cycles(20);
    expect_register(TOP, 1, 32'h33, 32'h00, "ltx resets of ports 0 and 2 after a single edge");
    clock_run[LTX_CLOCK] = 1'b1;
    clock_run[LTX_CLOCK + 2] = 1'b1;
    ltx_release_time[0] = $realtime;
    ltx_release_time[2] = $realtime;
    await_clean(4'b1111, 1'b1, 10 * 512 * SERDES_PERIOD_NS);
    expect_quiet("after the core resets");
  endtask

  // each SerDes reset alone, each on its own port
  task automatic test_reset_serdes();
    logic [31:0] status;
    logic [31:0] value;
    int lane;
    bring_up(4'b1111);

    // hrx of one lane of port 0 for 1 us, while the other lane fills its ring far past 128 entries
    lane = random_below(2);
    set_loose(0, 1'b1, 1'b1);
    #(random_below(1000) / 1000.0);
    hrx_rst_n[lane] = 1'b0;
    cycles(40);
    read_register(0, 1, status);
    if (status[lane] || !status[1 - lane]) begin
      fail($sformatf("hrx %0d in reset: LOCK_STATUS %h, expected only the other lane locked", lane, status));
    end
    if (status[9 + 8 * lane +: 4] != bit_offset[lane] || status[13 + 8 * lane +: 4] != symbol_position[lane]) begin
      fail($sformatf("hrx %0d in reset: LOCK_STATUS %h, expected the lane's last offset %0d and symbol position %0d", lane, status,
                     bit_offset[lane], symbol_position[lane]));
    end
    cycles(int'(1000.0 / core_period_ns) - 60);
    #(random_below(1000) / 1000.0);
    hrx_rst_n[lane] = 1'b1;
    hrx_release_time[lane] = $realtime;

    // lrx of port 1
    set_loose(1, 1'b0, 1'b1);
    #(random_below(1000) / 1000.0);
    lrx_rst_n[1] = 1'b0;
    cycles(20);
    sample_zero(1'b0, 2, 20, "lrx 1 in reset");
    sample_zero(1'b0, 3, 20, "lrx 1 in reset");
    read_register(1, 1, status);
    if (status[2] || status[8:3] != {5'(loop_shift[1]), loop_swap[1]}) begin
      fail($sformatf("lrx 1 in reset: LOCK_STATUS %h, expected the line unlocked with its last position %0d", status, loop_shift[1]));
    end
    #(random_below(1000) / 1000.0);
    lrx_rst_n[1] = 1'b1;
    sample_zero(1'b0, 2, 3, "first cycles after the lrx 1 reset");

    // htx of port 2
    set_loose(2, 1'b0, 1'b1);
    stream_midstream[PORTS + 4] = 1'b1;
    stream_midstream[PORTS + 5] = 1'b1;
    #(random_below(1000) / 1000.0);
    htx_rst_n[2] = 1'b0;
    cycles(20);
    sample_zero(1'b0, 4, 20, "htx 2 in reset");
    sample_zero(1'b0, 5, 20, "htx 2 in reset");
    read_register(2, 1, status);
    if (!status[2]) begin
      fail("htx 2 in reset: line lock lost");
    end
    #(random_below(1000) / 1000.0);
    htx_rst_n[2] = 1'b1;
    sample_zero(1'b0, 4, 2, "first cycles after the htx 2 reset");

    // ltx of port 3
    set_loose(3, 1'b1, 1'b1);
    #(random_below(1000) / 1000.0);
    ltx_rst_n[3] = 1'b0;
    if (verbose) begin
      $display("%0.3f ns: ltx 3 reset asserted", $realtime);
    end
    cycles(20);
    sample_zero(1'b1, 3, 20, "ltx 3 in reset");

    // held past a marker pair, whose words must be dropped while the ltx side is in reset
    cycles(int'(1.3 * marker_period[3] * SERDES_PERIOD_NS / core_period_ns));
    #(random_below(1000) / 1000.0);
    ltx_rst_n[3] = 1'b1;
    ltx_release_time[3] = $realtime;
    if (verbose) begin
      $display("%0.3f ns: ltx 3 reset released", $realtime);
    end
    sample_zero(1'b1, 3, 2, "first cycles after the ltx 3 reset");

    await_clean(4'b1111, 1'b1, 12 * 512 * SERDES_PERIOD_NS);
    expect_restart(0, 5'b00100, 5'b11111, "hrx reset");
    expect_restart(1, 5'b00000, 5'b11111, "lrx reset");
    expect_restart(2, 5'b00000, 5'b11111, "htx reset");
    expect_restart(3, 5'b10000, 5'b11111, "ltx reset");
    read_register(0, 2, value);
    if (!value[lane] || value[1 - lane]) begin
      fail($sformatf("hrx %0d reset: port 0 STICKY %h, expected the lock-lost bit of that lane alone", lane, value));
    end
    expect_register(1, 2, 32'h4, 32'h4, "lrx reset: line lock lost");
    expect_register(2, 2, 32'h4, 32'h0, "htx reset: line lock kept");
  endtask

  // 124 entries of skew run, 125 never start, a stalled lane overruns, and lanes lock a period apart
  task automatic test_skew();
    logic [31:0] value;
    bring_up(4'b1111, 4'b1101);
    expect_register(TOP, 1, 32'hff, 32'ha6, "deskew states");
    read_register(TOP, 3, value);
    if ((value & 32'h7f) != 124) begin
      fail($sformatf("lanes 124 words apart on one phase: port 0 DESKEW_SKEW %0d", value & 32'h7f));
    end
    check_skew(2);
    check_skew(3);
    if (stream_good_words[1] != 0 || stream_good_words[PORTS + 2] != 0) begin
      fail("port 1 sent data with 125 words of skew");
    end

    // the lagging lane of port 2 stops for ten words
    set_loose(2, 1'b1, 1'b1);
    clock_pause[HRX_CLOCK + 5] = 10 * SERDES_PERIOD_NS;
    cycles(3 * marker_period[2] + 200);
    read_register(TOP, 2, value);
    if (verbose) begin
      $display("%0.3f ns: port 2 restart causes after the stall %b", $realtime, value[10 +: 5]);
    end
    if (value[10 +: 5] != 5'b00001 && value[10 +: 5] != 5'b10000 && value[10 +: 5] != 5'b10001) begin
      fail($sformatf("port 2 after a 10-word stall at 120 words of skew: restart causes %b, expected overrun or transmit", value[10 +: 5]));
    end
    expect_restart(0, 0, 5'b11111, "124 words of skew");
    expect_restart(1, 0, 5'b11111, "125 words of skew");
    expect_restart(3, 0, 5'b11111, "lanes locked a period apart");
    expect_register(TOP, 1, 32'hff, 32'h96, "deskew states after the stall");
    stream_loose[2] = 1'b0;
    sample_zero(1'b1, 2, 100, "port 2 at 130 words of skew after the stall");
    sample_zero(1'b1, 1, 100, "port 1 at 125 words of skew");
  endtask

  // two port gates and then a group gate closed in mid-traffic
  task automatic test_gate();
    logic [31:0] data [$];
    bring_up(4'b1111);

    // a stopped port's hrx and lrx FIFOs overflow and its ltx and htx FIFOs run dry
    for (int port = 0; port < 3; port++) begin
      set_loose(port, 1'b1, 1'b1);
    end
    write_register(TOP, 0, 32'h38);
    cycles(2);
    for (int port = 0; port < 3; port++) begin
      cfg_read(port, 0, 1, STATUS_UNAVAILABLE, data);
    end
    cycles(300);
    for (int port = 0; port < 3; port++) begin
      expect_restart(port, 5'b01000, 5'b01011, $sformatf("port %0d gate closed", port));
    end
    expect_register(TOP, 1, 32'h3f, 32'h00, "ports 0, 1 and 2 idle while gated");
    write_register(TOP, 0, 32'h3f);
    await_clean(4'b0111, 1'b1, 10 * 512 * SERDES_PERIOD_NS);
    for (int port = 0; port < 3; port++) begin
      expect_register(port, 2, 32'h3ff, 32'h2bf, "port gate closed in mid-traffic: STICKY");
      write_register(port, 2, 32'h3ff);
    end
    clear_restart();

    // the group gate stops only the bands, so the ports' own FIFOs and lanes carry on
    set_loose(2, 1'b1, 1'b1);
    set_loose(3, 1'b1, 1'b1);
    write_register(TOP, 0, 32'h1f);
    cycles(2);
    cfg_read(2, 0, 1, STATUS_UNAVAILABLE, data);
    cfg_read(3, 0, 1, STATUS_UNAVAILABLE, data);
    cfg_read(0, 0, 1, STATUS_OK, data);
    cycles(300);
    expect_restart(2, 5'b01000, 5'b01011, "south group gate closed");
    expect_restart(3, 5'b01000, 5'b01011, "south group gate closed");
    write_register(TOP, 0, 32'h3f);
    await_clean(4'b1100, 1'b1, 10 * 512 * SERDES_PERIOD_NS);
    expect_restart(2, 5'b01000, 5'b01011, "south group gate closed and opened");
    expect_restart(3, 5'b01000, 5'b01011, "south group gate closed and opened");
    expect_restart(0, 0, 5'b11111, "port 0 beside closed gates");
    for (int port = 2; port < 4; port++) begin
      expect_register(port, 2, 32'h03b, 32'h000, "south group gate closed: STICKY");
    end
    expect_register(0, 2, 32'h3ff, 32'h000, "port 0 beside closed gates: STICKY");
  endtask

  function automatic logic [119:0] symbol_errors(int count, int first);
    logic [119:0] flip;
    flip = '0;
    for (int index = 0; index < count; index++) begin
      flip[10 * ((first + 3 * index) % 8) +: 10] = 10'h0f0 ^ (index * 10'h111);
    end
    return flip;
  endfunction

  task automatic poll_locked(logic [3:0] ports, string what);
    logic [31:0] status;
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        read_register(port, 1, status);
        if (status[1:0] != 2'b11) begin
          fail($sformatf("%s: port %0d LOCK_STATUS %h", what, port, status));
        end
      end
    end
  endtask

  // single bad markers keep lock, three in a row end it
  task automatic test_marker_errors();
    int first;
    bring_up(4'b1111);
    first = current_period[0] + 2;
    for (int lane = 0; lane < 8; lane++) begin
      if (current_period[lane] + 2 > first) begin
        first = current_period[lane] + 2;
      end
    end
    marker_error[error_key(0, first)] = symbol_errors(1, 1);
    marker_error[error_key(1, first + 1)] = symbol_errors(3, 0);
    marker_error[error_key(0, first + 3)] = symbol_errors(2, 5);
    marker_error[error_key(1, first + 4)] = symbol_errors(3, 2);
    for (int offset = 0; offset < 3; offset++) begin
      marker_error[error_key(2, first + offset)] = symbol_errors(3, offset);
    end
    marker_error[error_key(5, first)] = symbol_errors(3, 4);
    marker_error[error_key(5, first + 1)] = symbol_errors(3, 1);
    marker_error[error_key(5, first + 2)] = symbol_errors(2, 3);
    marker_error[error_key(5, first + 3)] = symbol_errors(3, 6);
    marker_error[error_key(5, first + 4)] = symbol_errors(3, 7);
    for (int offset = 0; offset < 3; offset++) begin
      marker_error[error_key(6, first + offset)] = 120'd1 << (10 * (2 * offset + 1) + 3 * offset);
    end

    while (current_period[2] < first + 1) begin
      cycles(8);
    end
    set_loose(1, 1'b1, 1'b1);
    while (current_period[0] < first + 6 || current_period[5] < first + 6) begin
      poll_locked(4'b1101, "bad markers that must not end lock");
      cycles(30);
    end
    await_clean(4'b1111, 1'b1, 10 * 512 * SERDES_PERIOD_NS);
    expect_restart(0, 0, 5'b11111, "single bad markers");
    expect_restart(1, 5'b00100, 5'b11111, "three bad markers in a row");
    expect_restart(2, 0, 5'b11111, "bad markers with a good one between");
    expect_restart(3, 0, 5'b11111, "one bit wrong in three markers in a row");
    expect_register(0, 2, 32'hffff_ffff, 0, "single bad markers: STICKY");
    expect_register(2, 2, 32'hffff_ffff, 0, "broken runs of bad markers: STICKY");
    expect_register(3, 2, 32'hffff_ffff, 0, "one bit wrong in three markers in a row: STICKY");
    expect_register(1, 2, 32'h3, 32'h1, "three bad markers: lane 0 lock lost");
  endtask

  function automatic int newest_period();
    int newest;
    newest = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (current_period[lane] > newest) begin
        newest = current_period[lane];
      end
    end
    return newest;
  endfunction

  task automatic await_period(int period, string what);
    while (newest_period() < period) begin
      poll_locked(4'b1111, what);
      cycles(30);
    end
  endtask

  // markers at the limits: two bad symbols of eight keep a lane's lock and four of sixteen the line's,
  // one more ends them
  task automatic test_marker_limits();
    int first;
    logic [31:0] value;
    logic [31:0] status;
    bring_up(4'b1111);

    // two bad symbols on each lane, so four in each line marker, with every symbol good in one run of three
    first = newest_period() + 2;
    for (int lane = 0; lane < 8; lane++) begin
      for (int offset = 0; offset < 6; offset++) begin
        marker_error[error_key(lane, first + offset)] = symbol_errors(2, lane + (offset < 3 ? 0 : 4));
      end
    end
    await_period(first + 7, "two bad symbols in every marker");
    for (int port = 0; port < PORTS; port++) begin
      read_register(port, 1, status);
      if (status[2:0] != 3'b111) begin
        fail($sformatf("two bad symbols in every host marker: port %0d LOCK_STATUS %h", port, status));
      end
    end
    expect_quiet("two bad symbols in every host marker");

    // five bad symbols in three line markers in a row
    for (int port = 0; port < PORTS; port++) begin
      set_loose(port, 1'b0, 1'b1);
    end
    line_marker_symbols = 5;
    line_marker_bad = '{default: 3};
    while (line_marker_bad[0] + line_marker_bad[1] + line_marker_bad[2] + line_marker_bad[3] > 0) begin
      cycles(30);
    end
    cycles(100);
    for (int port = 0; port < PORTS; port++) begin
      read_register(port, 1, status);
      if (status[2] || status[1:0] != 2'b11) begin
        fail($sformatf("three line markers with five bad symbols: port %0d LOCK_STATUS %h", port, status));
      end
    end
    await_clean(4'b1111, 1'b1, 10 * 512 * SERDES_PERIOD_NS);
    for (int port = 0; port < PORTS; port++) begin
      expect_register(port, 2, 32'h3ff, 32'h4, "three line markers with five bad symbols: STICKY");
    end
    expect_restart(0, 0, 5'b11111, "line markers only");
    clear_restart();
    for (int port = 0; port < PORTS; port++) begin
      write_register(port, 2, 32'h3ff);
    end

    // three bad symbols in three host markers in a row, on every lane
    for (int port = 0; port < PORTS; port++) begin
      set_loose(port, 1'b1, 1'b1);
    end
    first = newest_period() + 2;
    for (int lane = 0; lane < 8; lane++) begin
      for (int offset = 0; offset < 3; offset++) begin
        marker_error[error_key(lane, first + offset)] = symbol_errors(3, lane + 3 * offset);
      end
    end
    while (newest_period() < first + 2) begin
      cycles(8);
    end
    cycles(60);
    hrx_release_time = '{default: $realtime};
    await_lock(4'b1111);
    await_clean(4'b1111, 1'b1, 10 * 512 * SERDES_PERIOD_NS);
    for (int port = 0; port < PORTS; port++) begin
      expect_register(port, 2, 32'h3fb, 32'h3, "three host markers with three bad symbols: STICKY");
      expect_restart(port, 5'b00100, 5'b11111, "three host markers with three bad symbols");
    end
  endtask

  task automatic await_line_lock(logic [3:0] ports, string what);
    logic [31:0] status;
    logic [3:0] pending;
    realtime limit;
    limit = $realtime + 4 * 256 * SERDES_PERIOD_NS;
    pending = ports;
    while (pending != 0 && $realtime < limit) begin
      for (int port = 0; port < PORTS; port++) begin
        if (pending[port]) begin
          read_register(port, 1, status);
          pending[port] = !status[2];
        end
      end
    end
    if (pending != 0) begin
      fail($sformatf("%s: line not locked on ports %b within four marker periods", what, pending));
    end
  endtask

  // the line must lock one period after the first marker that follows the markers with a wrong bit, and not before
  task automatic await_line_confirmation(string what);
    logic [31:0] status;
    logic [3:0] pending;
    realtime asked;
    realtime limit;
    real due;
    limit = $realtime + 3 * 256 * SERDES_PERIOD_NS;
    pending = 4'b1111;
    while (pending != 0 && $realtime < limit) begin
      for (int port = 0; port < PORTS; port++) begin
        if (!pending[port]) begin
          continue;
        end
        read_register(port, 1, status);
        asked = cfg_taken_time;
        due = line_marker_time[port] + marker_period[port] * SERDES_PERIOD_NS;
        // still sending near markers when the answer came, so the register was read before any sighting
        if (line_near_markers[port] && status[8:3] != line_fields_held[port]) begin
          fail($sformatf("%s: line %0d searching, LOCK_STATUS shows position %0d swapped %0d, expected the last sighting's %0d and %0d",
                         what, port, status[8:4], status[3], line_fields_held[port][5:1], line_fields_held[port][0]));
        end
        // the register is sampled a few cycles after the request is taken, which the 30 ns allow for
        if (status[2] && (line_near_markers[port] || asked < due - 30.0)) begin
          fail($sformatf("%s: line %0d locked before the marker after the near markers was confirmed", what, port));
          pending[port] = 1'b0;
        end else if (status[2]) begin
          pending[port] = 1'b0;
        end else if (!line_near_markers[port] && asked > due + LOCK_PIPELINE_NS) begin
          fail($sformatf("%s: line %0d not locked %0.1f ns after the marker that followed the near markers, bound %0.1f ns", what,
                         port, asked - line_marker_time[port], due + LOCK_PIPELINE_NS - line_marker_time[port]));
          pending[port] = 1'b0;
        end
      end
    end
    if (pending != 0) begin
      fail($sformatf("%s: line not locked on ports %b within three marker periods", what, pending));
    end
  endtask

  task automatic check_lane_fields(int port, string what);
    logic [31:0] status;
    logic [31:0] wanted;
    read_register(port, 1, status);
    wanted = 0;
    wanted[1:0] = 2'b11;
    wanted[12:9] = bit_offset[2 * port];
    wanted[16:13] = symbol_position[2 * port];
    wanted[20:17] = bit_offset[2 * port + 1];
    wanted[24:21] = symbol_position[2 * port + 1];
    if ((status & 32'h1ff_fe03) != wanted) begin
      fail($sformatf("%s: port %0d LOCK_STATUS %h, expected %h in the lane fields", what, port, status, wanted));
    end
  endtask

  // every lane restarts its search a few words before its next marker, with a new boundary. the sighting sets
  // the fields in LOCK_STATUS, which are read before the lock is confirmed. a lane whose offset lies in a later
  // candidate set is read a period later
  task automatic sight_lanes(int offsets [8], int positions [8], int periods_later);
    longint due [8];
    logic [31:0] status;
    bit waiting;
    hrx_rst_n = '0;
    cycles(4);
    for (int lane = 0; lane < 8; lane++) begin
      bit_offset[lane] = offsets[lane];
      symbol_position[lane] = positions[lane];
      delay_words[lane] = int'((word_count[lane] + 12) % marker_period[lane / 2]);
      due[lane] = word_count[lane] + 14 + periods_later * marker_period[lane / 2];
    end
    hrx_rst_n = '1;
    do begin
      cycles(4);
      waiting = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        waiting |= word_count[lane] < due[lane];
      end
    end while (waiting);
    cycles(12);
    for (int port = 0; port < PORTS; port++) begin
      read_register(port, 1, status);
      for (int side = 0; side < 2; side++) begin
        if (status[9 + 8 * side +: 4] != offsets[2 * port + side] || status[13 + 8 * side +: 4] != positions[2 * port + side]) begin
          fail($sformatf("host lane %0d sighted at symbol %0d offset %0d, LOCK_STATUS shows symbol %0d offset %0d", 2 * port + side,
                         positions[2 * port + side], offsets[2 * port + side], status[13 + 8 * side +: 4], status[9 + 8 * side +: 4]));
        end
      end
    end
  endtask

  // the line streams start again at a marker, then carry some words
  task automatic await_restart(int starts [PORTS], string what);
    realtime limit;
    bit pending;
    limit = $realtime + 3 * 256 * SERDES_PERIOD_NS;
    do begin
      cycles(16);
      pending = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        pending |= stream_starts[port] == starts[port] || stream_good_run[port] < 24;
      end
    end while (pending && $realtime < limit);
    for (int port = 0; port < PORTS; port++) begin
      if (stream_starts[port] == starts[port] || stream_good_run[port] < 24) begin
        fail($sformatf("%s: ltx %0d did not start again", what, port));
      end
    end
  endtask

  // every line marker position and every host symbol position and bit offset on every port. the streams may
  // stop at each relock, but any word they carry is checked
  task automatic test_positions();
    int starts [PORTS];
    int offset_order [13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 0, 9, 0};
    int search_cell;
    int sight_offset [8];
    int sight_position [8];
    bring_up(4'b1111);
    for (int lane = 0; lane < 8; lane++) begin
      stream_may_stop[PORTS + lane] = 1'b1;
    end

    // line positions alone, the line streams running on. the line searches through markers with one wrong bit
    for (int step = 1; step < 11; step++) begin
      lrx_rst_n = '0;
      for (int port = 0; port < PORTS; port++) begin
        line_fields_held[port] = {5'(loop_shift[port]), loop_swap[port]};
        loop_shift[port] = (loop_shift[port] + 1) % 24;
        loop_swap[port] = (step + port) % 2;
      end
      cycles(6);
      line_near_markers = '{default: 1'b1};
      lrx_rst_n = '1;
      await_line_confirmation($sformatf("line position step %0d", step));
      for (int port = 0; port < PORTS; port++) begin
        check_lock_fields(port);
      end
    end

    // host boundaries in a different order on each lane, with the next line positions. offset 0, where the
    // shifter passes symbols straight through, comes three times and offset 9 twice
    for (int step = 0; step < 13; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        starts[port] = stream_starts[port];
        stream_may_stop[port] = 1'b1;
      end
      hrx_rst_n = '0;
      lrx_rst_n = '0;
      for (int lane = 0; lane < 8; lane++) begin
        bit_offset[lane] = offset_order[(step + 13 - lane) % 13];
        symbol_position[lane] = (5 * step + 4 * lane) % 12;
      end
      for (int port = 0; port < PORTS; port++) begin
        loop_shift[port] = (loop_shift[port] + 1) % 24;
      end
      cycles(6);
      lrx_rst_n = '1;
      release_lanes(4'b1111, 1'b1);
      await_lock(4'b1111);
      for (int port = 0; port < PORTS; port++) begin
        check_lane_fields(port, $sformatf("boundary step %0d", step));
      end
      await_restart(starts, $sformatf("boundary step %0d", step));
      await_line_lock(4'b1111, $sformatf("boundary step %0d", step));
      for (int port = 0; port < PORTS; port++) begin
        check_lock_fields(port);
      end
    end
    stream_may_stop = '{default: 1'b0};
    await_clean(4'b1111, 1'b1, 10 * 512 * SERDES_PERIOD_NS);

    // every symbol position at every offset of the first candidate set, and the positions that only the
    // second set reaches, on every lane, each read back from its sighting
    for (int port = 0; port < PORTS; port++) begin
      set_loose(port, 1'b1, 1'b1);
    end
    for (int step = 0; step < 12 * CANDIDATES; step++) begin
      for (int lane = 0; lane < 8; lane++) begin
        search_cell = (step + 7 * lane) % (12 * CANDIDATES);
        sight_offset[lane] = search_cell % CANDIDATES;
        sight_position[lane] = search_cell / CANDIDATES;
      end
      sight_lanes(sight_offset, sight_position, 0);
    end
    for (int step = 0; step < 10 - CANDIDATES; step++) begin
      for (int lane = 0; lane < 8; lane++) begin
        sight_offset[lane] = CANDIDATES + (step + lane) % (10 - CANDIDATES);
        sight_position[lane] = 11;
      end
      sight_lanes(sight_offset, sight_position, 1);
    end
  endtask

  // configuration rules
  task automatic test_cfg();
    logic [31:0] data [$];
    logic [31:0] values [$];
    logic [31:0] request;
    logic [31:0] value;
    logic [31:0] bad [$];
    bring_up(4'b1011);
    expect_register(TOP, 1, 32'hff, 32'h8a, "ports 0, 1 and 3 running");

    // header errors, with data words that look like headers
    bad = '{header(0, TOP, 1, 0), header(3, TOP, 1, 0), header(15, 0, 1, 0), header(1, 5, 1, 0), header(1, 15, 1, 0),
            header(1, TOP, 0, 0), header(1, TOP, 1, 4), header(1, TOP, 3, 2), header(1, 0, 1, 3), header(1, 1, 2, 255),
            header(1, TOP, 1, 0) | 32'h0000_0100};
    foreach (bad[index]) begin
      cfg_push(bad[index], 1'b1);
      cfg_expect(bad[index], STATUS_HEADER, 0, data);
    end
    request = header(2, TOP, 2, 3);
    cfg_push(request, 1'b0);
    cfg_push(header(1, TOP, 1, 0), 1'b0);
    cfg_push(header(1, TOP, 1, 1), 1'b1);
    cfg_expect(request, STATUS_HEADER, 0, data);
    expect_no_response(30);

    // length errors
    request = header(1, TOP, 1, 0);
    cfg_push(request, 1'b0);
    cfg_push(header(1, TOP, 1, 1), 1'b1);
    cfg_expect(request, STATUS_LENGTH, 0, data);
    request = header(2, 2, 2, 0);
    cfg_push(request, 1'b0);
    cfg_push(32'd777, 1'b1);
    cfg_expect(request, STATUS_LENGTH, 0, data);
    expect_register(2, 0, 32'hffff_ffff, 777, "a short write keeps its words");
    request = header(2, 2, 1, 0);
    cfg_push(request, 1'b0);
    cfg_push(32'd600, 1'b0);
    cfg_push(header(2, 2, 1, 0), 1'b0);
    cfg_push(32'd900, 1'b1);
    cfg_expect(request, STATUS_LENGTH, 0, data);
    expect_no_response(30);
    expect_register(2, 0, 32'hffff_ffff, 600, "a long write keeps its first words");
    request = header(2, 2, 1, 0);
    cfg_push(request, 1'b1);
    cfg_expect(request, STATUS_LENGTH, 0, data);

    // read-only and unused bits
    write_register(2, 1, 32'hffff_ffff);
    expect_register(2, 1, 32'hffff_ffff, 0, "LOCK_STATUS of a port in reset after a write");
    write_register(2, 0, 32'hffff_ffff);
    expect_register(2, 0, 32'hffff_ffff, 32'h000f_ffff, "AM_PERIOD unused bits");
    write_register(TOP, 1, 32'hffff_ffff);
    expect_register(TOP, 1, 32'hff, 32'h8a, "DESKEW_STATE after a write");
    write_register(TOP, 0, 32'hffff_ffff);
    expect_register(TOP, 0, 32'hffff_ffff, 32'h3f, "GATE_ENABLE unused bits");

    // requests in flight are served in order, and port 3 is briefly gated by one of them
    set_loose(3, 1'b1, 1'b1);
    cfg_push(header(2, 2, 3, 0), 1'b0);
    cfg_push(32'd300, 1'b0);
    cfg_push(32'h1, 1'b0);
    cfg_push(32'h0, 1'b1);
    cfg_push(header(1, 2, 1, 0), 1'b1);
    cfg_push(header(2, 2, 1, 0), 1'b0);
    cfg_push(32'd400, 1'b1);
    cfg_push(header(2, 2, 1, 0), 1'b0);
    cfg_push(32'd500, 1'b1);
    cfg_push(header(1, 2, 1, 0), 1'b1);
    cfg_push(header(2, TOP, 1, 0), 1'b0);
    cfg_push(32'h37, 1'b1);
    cfg_push(header(1, TOP, 1, 0), 1'b1);
    cfg_push(header(2, TOP, 1, 0), 1'b0);
    cfg_push(32'h3f, 1'b1);
    cfg_expect(header(2, 2, 3, 0), STATUS_OK, 0, data);
    cfg_expect(header(1, 2, 1, 0), STATUS_OK, 1, data);
    if (data.size() != 1 || data[0] != 300) begin
      fail("a read after a write in one stream did not return the written value");
    end
    cfg_expect(header(2, 2, 1, 0), STATUS_OK, 0, data);
    cfg_expect(header(2, 2, 1, 0), STATUS_OK, 0, data);
    cfg_expect(header(1, 2, 1, 0), STATUS_OK, 1, data);
    if (data.size() != 1 || data[0] != 500) begin
      fail("two writes to one address did not take effect in order");
    end
    cfg_expect(header(2, TOP, 1, 0), STATUS_OK, 0, data);
    cfg_expect(header(1, TOP, 1, 0), STATUS_OK, 1, data);
    if (data.size() != 1 || data[0] != 32'h37) begin
      fail("GATE_ENABLE read after its write in one stream");
    end
    cfg_expect(header(2, TOP, 1, 0), STATUS_OK, 0, data);

    // a closed port is unavailable and keeps its registers
    write_register(TOP, 0, 32'h3b);
    values = '{32'd999};
    cfg_write(2, 0, values, STATUS_UNAVAILABLE);
    cfg_read(2, 0, 1, STATUS_UNAVAILABLE, data);
    write_register(TOP, 0, 32'h3f);
    expect_register(2, 0, 32'hffff_ffff, 500, "a write to a closed port");

    // clear on write of one, with the port 3 inactive restart as the event
    read_register(TOP, 2, value);
    if (!value[18]) begin
      fail($sformatf("port 3 gate closed and opened: DESKEW_RESTART %h has no inactive cause", value));
    end
    await_clean(4'b1000, 1'b1, 10 * 512 * SERDES_PERIOD_NS);
    read_register(TOP, 2, value);
    write_register(TOP, 2, 32'h0);
    expect_register(TOP, 2, 32'hffff_ffff, value, "DESKEW_RESTART after writing zero");
    write_register(TOP, 2, ~value);
    expect_register(TOP, 2, 32'hffff_ffff, value, "DESKEW_RESTART after writing ones to clear bits");
    write_register(TOP, 2, value);
    expect_register(TOP, 2, 32'hffff_ffff, 0, "DESKEW_RESTART after writing its bits");

    // response backpressure
    cfg_ready_mode = 2;
    request = header(1, TOP, 4, 0);
    cfg_push(request, 1'b1);
    cycles(60);
    if (!cfg_out_valid) begin
      fail("cfg_out_valid waited for cfg_out_ready");
    end
    cfg_ready_mode = 1;
    cfg_expect(request, STATUS_OK, 4, data);
    for (int round = 0; round < 6; round++) begin
      cfg_read(round % 4, 0, 3, STATUS_OK, data);
      cfg_read(TOP, 0, 4, STATUS_OK, data);
    end
    cfg_ready_mode = 0;
    expect_no_response(30);
    for (int port = 0; port < 3; port++) begin
      expect_register(port, 2, 32'h3c0, 0, "transmit FIFO flags");
    end
  endtask

  // with both lanes of a port on one phase, the skew is exactly the distance between the words that end their markers
  function automatic int marker_word_skew(int port);
    longint last_word [2];
    for (int side = 0; side < 2; side++) begin
      last_word[side] = (bit_offset[2 * port + side] + 10 * first_marker_symbol(2 * port + side) + 119) / 120;
    end
    return int'(last_word[1] > last_word[0] ? last_word[1] - last_word[0] : last_word[0] - last_word[1]);
  endfunction

  // the line clocks of a port stop for a while just before a marker pair, so the pair reaches the deskew with a
  // backlog in both rings. the lrx and htx clocks stop too, so the loopback and the host side see no gap
  task automatic stall_line_clocks(int port, int words);
    int period;
    period = current_period[2 * port];
    while (current_period[2 * port] == period) begin
      cycles(8);
    end
    cycles(int'((marker_period[port] - 12) * SERDES_PERIOD_NS / core_period_ns));
    clock_pause[LTX_CLOCK + port] = words * SERDES_PERIOD_NS;
    clock_pause[LRX_CLOCK + port] = words * SERDES_PERIOD_NS;
    clock_pause[HTX_CLOCK + port] = words * SERDES_PERIOD_NS;
  endtask

  // several clock phase sets, with no transmit FIFO overflow or underflow in any
  task automatic test_phases();
    logic [31:0] value;
    for (int set = 0; set < 3; set++) begin
      if (set > 0) begin
        for (int index = 0; index < CLOCKS; index++) begin
          clock_pause[index] = random_below(32) * clock_period[index] / 32.0;
        end
      end
      bring_up(4'b1111);
      if (set == 0) begin
        read_register(TOP, 3, value);
        for (int port = 0; port < PORTS; port++) begin
          if (((value >> (7 * port)) & 32'h7f) != marker_word_skew(port)) begin
            fail($sformatf("lanes on one phase: port %0d DESKEW_SKEW %0d, expected %0d", port, (value >> (7 * port)) & 32'h7f, marker_word_skew(port)));
          end
        end

        // port 2 has both lanes alike, so its marker pairs are written in one cycle
        stall_line_clocks(2, 40);
      end
      cycles(600);
      expect_quiet($sformatf("phase set %0d", set));
    end
  endtask

  // line lanes swapped on the way back, then an htx clock off frequency
  task automatic test_host_order();
    logic [31:0] value;
    realtime limit;
    bring_up(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      check_lock_fields(port);
    end
    stream_may_skip[PORTS] = 1'b1;
    stream_may_skip[PORTS + 1] = 1'b1;
    clock_period[HTX_CLOCK] = SERDES_PERIOD_NS * 1.002;
    limit = $realtime + 5000.0;
    do begin
      cycles(200);
      read_register(0, 2, value);
    end while (!value[8] && $realtime < limit);
    if (!value[8]) begin
      fail($sformatf("htx 0 at 2000 ppm slow: port 0 STICKY %h has no htx overflow", value));
    end
    cycles(200);
    if (stream_skips[PORTS] == 0 || stream_skips[PORTS + 1] == 0) begin
      fail("htx 0 at 2000 ppm slow: a host lane of port 0 showed no dropped word");
    end
    for (int port = 1; port < PORTS; port++) begin
      expect_register(port, 2, 32'hffff_ffff, 0, "ports at the right htx rate");
    end
  endtask

  // run set-up

  function automatic int unsigned name_hash(string name);
    int unsigned hash;
    hash = 32'h811c_9dc5;
    for (int index = 0; index < name.len(); index++) begin
      hash = (hash ^ name[index]) * 32'h0100_0193;
    end
    return hash;
  endfunction

  task automatic finish_bench();
    report_latency();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    verbose = $test$plusargs("verbose");
    // the longest lock is timed where the lock is the subject, the shortest elsewhere to save time
    release_soon = !(test_name inside {"workload", "reset_core", "skew"});
    run_seed = mix(name_hash(test_name) ^ seed);
    random_state = run_seed | 1;
    // the lagging lane's marker word is captured one SerDes period after launch and seen in the core after a
    // two-flop pointer synchronizer (3 core cycles), then has 14 core cycles to the line FIFO. The line FIFO
    // starts on its second word (a SerDes period and a core cycle later) and its synchronizer, start and output
    // register add 5 ltx periods. The latency probes count the core cycles alone, and only in their own runs, so
    // this bound stays for the two FIFO crossings, the line FIFO's start and every run of the sign-off bench.
    latency_bound_ns = 7.0 * SERDES_PERIOD_NS + 18.0 * core_period_ns;

    // phases in steps of a 32nd of a period keep the number of distinct edge times small
    for (int index = 0; index < CLOCKS; index++) begin
      clock_period[index] = index == CORE_CLOCK ? core_period_ns : SERDES_PERIOD_NS;
      clock_phase[index] = random_below(32) * clock_period[index] / 32.0;
      clock_run[index] = 1'b1;
    end

    for (int port = 0; port < PORTS; port++) begin
      marker_period[port] = test_name == "workload" ? 256 + random_below(257) : 256;
      // multiples of 85 words put every marker on one cycle parity, where a search that alternated sets each cycle would miss one
      if (test_name == "workload" && port < 3) begin
        marker_period[port] = 340 + 85 * port;
      end
      loop_shift[port] = random_below(24);
      loop_swap[port] = test_name == "host_order";
    end
    for (int lane = 0; lane < 8; lane++) begin
      bit_offset[lane] = random_below(10);
      symbol_position[lane] = random_below(12);
      delay_words[lane] = random_below(test_name == "workload" ? 100 : 40);
      current_period[lane] = 0;
    end

    // on the ports with those periods, the lower lane's offset is in the first candidate set and the upper
    // lane's in the second, so that the lock time is checked for each set
    if (test_name == "workload" && CANDIDATES < 10) begin
      for (int lane = 0; lane < 6; lane++) begin
        bit_offset[lane] = lane % 2 == 0 ? bit_offset[lane] % CANDIDATES : CANDIDATES + bit_offset[lane] % (10 - CANDIDATES);
      end
    end

    // the payload word after each marker repeats the fixed part, which a lane must ignore while it confirms.
    // the two lanes' copies start at different symbols, so they form no line marker
    if (test_name == "positions") begin
      for (int lane = 0; lane < 8; lane++) begin
        marker_copy_symbol[lane] = lane % 2 == 0 ? 1 : 3;
      end
    end

    // the first phase set has both lanes of a port on one phase, and each sign of skew
    if (test_name == "phases") begin
      for (int port = 0; port < PORTS; port++) begin
        clock_phase[HRX_CLOCK + 2 * port + 1] = clock_phase[HRX_CLOCK + 2 * port];
      end
      delay_words = '{20, 27, 31, 22, 10, 10, 16, 15};
      bit_offset[5] = bit_offset[4];
      symbol_position[5] = symbol_position[4];
    end

    // port 0's lanes are 20 words apart while one of them is held in reset
    if (test_name == "reset_serdes") begin
      delay_words[1] = delay_words[0] + 20;
    end

    // 124 entries run and 125 never pair, both on one phase, a stall on 120 overruns, and lanes that lock a
    // period apart
    if (test_name == "skew") begin
      marker_period = '{320, 320, 320, 320};
      delay_words[0] = random_below(5);
      delay_words[1] = delay_words[0] + 124;
      delay_words[2] = random_below(5);
      delay_words[3] = delay_words[2] + 125;
      for (int lane = 1; lane < 4; lane += 2) begin
        clock_phase[HRX_CLOCK + lane] = clock_phase[HRX_CLOCK + lane - 1];
        bit_offset[lane] = bit_offset[lane - 1];
        symbol_position[lane] = symbol_position[lane - 1];
      end
      delay_words[4] = random_below(5);
      delay_words[5] = delay_words[4] + 120;
      delay_words[6] = 5;
      delay_words[7] = 40;
      bit_offset[6] = 2;
      bit_offset[7] = 7;
      release_extra_periods[7] = 1;
    end

    watchdog_ns = 60000.0;
    $display("test %s, seed %0d, core period %0.4f ns, marker periods %0d %0d %0d %0d", test_name, seed, core_period_ns,
             marker_period[0], marker_period[1], marker_period[2], marker_period[3]);

    case (test_name)
      "workload": test_workload();
      "standby": test_standby();
      "reset_core": test_reset_core();
      "reset_serdes": test_reset_serdes();
      "skew": test_skew();
      "gate": test_gate();
      "marker_errors": test_marker_errors();
      "marker_limits": test_marker_limits();
      "positions": test_positions();
      "cfg": test_cfg();
      "phases": test_phases();
      "host_order": test_host_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

endmodule
