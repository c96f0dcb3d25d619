`timescale 1ns/1fs

module top_compare_tb;

  localparam int PORTS = 4;
  localparam int LANES = 8;
  localparam int CORE = gbx_tb_pkg::CORE_CLOCK;
  localparam int HRX = gbx_tb_pkg::HRX_CLOCK;
  localparam int HTX = gbx_tb_pkg::HTX_CLOCK;
  localparam int LRX = gbx_tb_pkg::LRX_CLOCK;
  localparam int LTX = gbx_tb_pkg::LTX_CLOCK;
  localparam int CLOCKS = gbx_tb_pkg::CLOCKS;

  localparam realtime SERDES_PERIOD = 1.1294;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime INPUT_BUDGET = 0.450;
  localparam int OLD = 0;
  localparam int NEW = 1;
  localparam int MARKED_PERIODS = 4096;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int TARGET_TOP = 4;
  localparam int STATUS_OK = 0;
  localparam int STATUSES = 5;
  localparam string STATUS_NAMES [STATUSES] = '{"ok", "header", "unavailable", "reset", "length"};

  int seed = 1;
  int episodes = 200;
  int shown = 30;
  int am_period = 256;

  // one random stream for each process, so a run repeats exactly for its seed
  int plan_state;
  int duty_state [CLOCKS];
  int delay_state [LANES + PORTS];
  int register_state;
  int handshake_state;
  int stream_state;

  function automatic int unsigned draw(ref int state, input int unsigned range);
    return $unsigned($random(state)) % range;
  endfunction

  function automatic realtime draw_ns(ref int state, input realtime low, input realtime high);
    return low + (high - low) * draw(state, 1000001) / 1.0e6;
  endfunction

  function automatic string clock_name(int index);
    if (index == CORE) begin
      return "core";
    end else if (index < HTX) begin
      return $sformatf("hrx %0d", index - HRX);
    end else if (index < LRX) begin
      return $sformatf("htx %0d", index - HTX);
    end else if (index < LTX) begin
      return $sformatf("lrx %0d", index - LRX);
    end
    return $sformatf("ltx %0d", index - LTX);
  endfunction

  // clocks
  logic [CLOCKS-1:0] clock;
  logic [CLOCKS-1:0] reset_n;
  bit [CLOCKS-1:0] running = '1;
  realtime core_period = CORE_PERIOD;
  realtime phase [CLOCKS];
  bit started;

  function automatic realtime cycle_of(int index);
    return index == CORE ? core_period : SERDES_PERIOD;
  endfunction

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
  logic [119:0] hrx_data [LANES];
  longint host_words [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_host
    initial begin
      hrx_data[lane] = '0;
      wait (started);
      hrx_data[lane] = gbx_tb_pkg::host_word(lane, 0);
      host_words[lane] = 1;
    end

    always @(posedge clock[HRX + lane]) begin
      #(draw_ns(delay_state[lane], 0.001, INPUT_BUDGET));
      hrx_data[lane] = gbx_tb_pkg::host_word(lane, host_words[lane]);
      host_words[lane]++;
    end
  end

  // outputs of release 1.1 (index 0) and release 1.2 (index 1)
  logic [119:0] htx_data [LANES][2];
  logic [239:0] ltx_data [PORTS][2];
  logic         cfg_in_ready [2];
  logic         cfg_out_valid [2];
  logic [31:0]  cfg_out_data [2];
  logic         cfg_out_last [2];
  logic [71:0]  scan_out [2];

  // line receive words: release 1.1's line words looped back with two words of slack, the line marker block at any
  // symbol position and in either lane order
  logic [239:0] lrx_data [PORTS];
  int line_shift [PORTS];
  bit line_swap [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_line
    logic [239:0] sent [$];
    logic [239:0] previous;
    logic [239:0] current;
    logic [239:0] shifted;
    bit primed;

    initial begin
      previous = '0;
      lrx_data[port] = '0;
    end

    always @(posedge clock[LTX + port]) begin
      sent.push_back(ltx_data[port][OLD]);
    end

    always @(posedge clock[LRX + port]) begin
      while (sent.size() > 4) begin
        void'(sent.pop_front());
      end
      primed |= sent.size() >= 2;
      current = primed && sent.size() > 0 ? sent.pop_front() : '0;
      if (line_swap[port]) begin
        for (int pair = 0; pair < 12; pair++) begin
          {current[20 * pair + 10 +: 10], current[20 * pair +: 10]} = {current[20 * pair +: 10],
                                                                        current[20 * pair + 10 +: 10]};
        end
      end
      for (int symbol = 0; symbol < 24; symbol++) begin
        shifted[10 * symbol +: 10] = symbol < line_shift[port] ? previous[10 * (24 - line_shift[port] + symbol) +: 10]
                                                               : current[10 * (symbol - line_shift[port]) +: 10];
      end
      previous = current;
      #(draw_ns(delay_state[LANES + port], 0.001, INPUT_BUDGET));
      lrx_data[port] = shifted;
    end
  end

  // configuration stream
  logic        cfg_in_valid;
  logic [31:0] cfg_in_data;
  logic        cfg_in_last;
  logic        cfg_out_ready;

`define TOP_COMPARE_CONNECTIONS(side) \
    .core_clk      (clock[CORE]), \
    .core_rst_n    (reset_n[CORE]), \
    .hrx_clk_0     (clock[HRX + 0]), \
    .hrx_clk_1     (clock[HRX + 1]), \
    .hrx_clk_2     (clock[HRX + 2]), \
    .hrx_clk_3     (clock[HRX + 3]), \
    .hrx_clk_4     (clock[HRX + 4]), \
    .hrx_clk_5     (clock[HRX + 5]), \
    .hrx_clk_6     (clock[HRX + 6]), \
    .hrx_clk_7     (clock[HRX + 7]), \
    .hrx_rst_n_0   (reset_n[HRX + 0]), \
    .hrx_rst_n_1   (reset_n[HRX + 1]), \
    .hrx_rst_n_2   (reset_n[HRX + 2]), \
    .hrx_rst_n_3   (reset_n[HRX + 3]), \
    .hrx_rst_n_4   (reset_n[HRX + 4]), \
    .hrx_rst_n_5   (reset_n[HRX + 5]), \
    .hrx_rst_n_6   (reset_n[HRX + 6]), \
    .hrx_rst_n_7   (reset_n[HRX + 7]), \
    .hrx_data_0    (hrx_data[0]), \
    .hrx_data_1    (hrx_data[1]), \
    .hrx_data_2    (hrx_data[2]), \
    .hrx_data_3    (hrx_data[3]), \
    .hrx_data_4    (hrx_data[4]), \
    .hrx_data_5    (hrx_data[5]), \
    .hrx_data_6    (hrx_data[6]), \
    .hrx_data_7    (hrx_data[7]), \
    .htx_clk_0     (clock[HTX + 0]), \
    .htx_clk_1     (clock[HTX + 1]), \
    .htx_clk_2     (clock[HTX + 2]), \
    .htx_clk_3     (clock[HTX + 3]), \
    .htx_rst_n_0   (reset_n[HTX + 0]), \
    .htx_rst_n_1   (reset_n[HTX + 1]), \
    .htx_rst_n_2   (reset_n[HTX + 2]), \
    .htx_rst_n_3   (reset_n[HTX + 3]), \
    .htx_data_0    (htx_data[0][side]), \
    .htx_data_1    (htx_data[1][side]), \
    .htx_data_2    (htx_data[2][side]), \
    .htx_data_3    (htx_data[3][side]), \
    .htx_data_4    (htx_data[4][side]), \
    .htx_data_5    (htx_data[5][side]), \
    .htx_data_6    (htx_data[6][side]), \
    .htx_data_7    (htx_data[7][side]), \
    .lrx_clk_0     (clock[LRX + 0]), \
    .lrx_clk_1     (clock[LRX + 1]), \
    .lrx_clk_2     (clock[LRX + 2]), \
    .lrx_clk_3     (clock[LRX + 3]), \
    .lrx_rst_n_0   (reset_n[LRX + 0]), \
    .lrx_rst_n_1   (reset_n[LRX + 1]), \
    .lrx_rst_n_2   (reset_n[LRX + 2]), \
    .lrx_rst_n_3   (reset_n[LRX + 3]), \
    .lrx_data_0    (lrx_data[0]), \
    .lrx_data_1    (lrx_data[1]), \
    .lrx_data_2    (lrx_data[2]), \
    .lrx_data_3    (lrx_data[3]), \
    .ltx_clk_0     (clock[LTX + 0]), \
    .ltx_clk_1     (clock[LTX + 1]), \
    .ltx_clk_2     (clock[LTX + 2]), \
    .ltx_clk_3     (clock[LTX + 3]), \
    .ltx_rst_n_0   (reset_n[LTX + 0]), \
    .ltx_rst_n_1   (reset_n[LTX + 1]), \
    .ltx_rst_n_2   (reset_n[LTX + 2]), \
    .ltx_rst_n_3   (reset_n[LTX + 3]), \
    .ltx_data_0    (ltx_data[0][side]), \
    .ltx_data_1    (ltx_data[1][side]), \
    .ltx_data_2    (ltx_data[2][side]), \
    .ltx_data_3    (ltx_data[3][side]), \
    .cfg_in_valid  (cfg_in_valid), \
    .cfg_in_data   (cfg_in_data), \
    .cfg_in_last   (cfg_in_last), \
    .cfg_in_ready  (cfg_in_ready[side]), \
    .cfg_out_valid (cfg_out_valid[side]), \
    .cfg_out_data  (cfg_out_data[side]), \
    .cfg_out_last  (cfg_out_last[side]), \
    .cfg_out_ready (cfg_out_ready), \
    .scan_clk      (1'b0), \
    .test_mode     (1'b0), \
    .scan_en       (1'b0), \
    .scan_in       (72'd0), \
    .scan_out      (scan_out[side])

  klaipeda_gbx_r11 u_top_r11 (
    `TOP_COMPARE_CONNECTIONS(OLD)
  );

  klaipeda_gbx u_top_r12 (
    `TOP_COMPARE_CONNECTIONS(NEW)
  );

  // probes inside the ports, by instance name
  logic        hrx_entry_zero [LANES];
  logic        lrx_entry_zero [PORTS];
  logic        line_locked [PORTS][2];
  logic [12:0] port_events [PORTS];

`define TOP_COMPARE_PROBES(port) \
  always_comb begin \
    hrx_entry_zero[2 * port] = u_top_r12.u_port_``port``.u_hrx_fifo_0.entry_write[0]; \
    hrx_entry_zero[2 * port + 1] = u_top_r12.u_port_``port``.u_hrx_fifo_1.entry_write[0]; \
    lrx_entry_zero[port] = u_top_r12.u_port_``port``.u_lrx_fifo.entry_write[0]; \
    line_locked[port][OLD] = u_top_r11.u_port_``port``.u_line_lock.locked; \
    line_locked[port][NEW] = u_top_r12.u_port_``port``.u_line_lock.locked; \
    port_events[port] = u_top_r12.u_port_``port``.sticky_events; \
  end

  `TOP_COMPARE_PROBES(0)
  `TOP_COMPARE_PROBES(1)
  `TOP_COMPARE_PROBES(2)
  `TOP_COMPARE_PROBES(3)

  // configuration driver, advanced on release 1.1's handshakes. A word once offered stays until it is taken.
  logic [32:0] send_queue [$];
  logic [31:0] response [$];
  logic [31:0] last_response [$];
  int responses_done;
  bit response_stall;
  bit word_taken;
  int epoch;

  always @(posedge clock[CORE]) begin
    if (cfg_in_valid === 1'b1 && cfg_in_ready[OLD] === 1'b1 && send_queue.size() > 0) begin
      void'(send_queue.pop_front());
      word_taken = 1'b1;
    end
    if (cfg_out_valid[OLD] === 1'b1 && cfg_out_ready === 1'b1) begin
      response.push_back(cfg_out_data[OLD]);
      if (cfg_out_last[OLD] === 1'b1) begin
        last_response = response;
        response.delete();
        responses_done++;
      end
    end
  end

  initial begin
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b0;
  end

  always @(negedge clock[CORE]) begin
    if (word_taken || reset_n[CORE] !== 1'b1) begin
      cfg_in_valid = 1'b0;
      word_taken = 1'b0;
    end
    if (reset_n[CORE] !== 1'b1) begin
      send_queue.delete();
      response.delete();
    end else if (!cfg_in_valid && send_queue.size() > 0 && draw(handshake_state, 4) != 0) begin
      cfg_in_valid = 1'b1;
      {cfg_in_last, cfg_in_data} = send_queue[0];
    end
    cfg_out_ready = !response_stall && draw(handshake_state, 3) != 0;
  end

  function automatic logic [31:0] header(int operation, int target, int count, int address);
    return {operation[3:0], target[3:0], count[7:0], 8'h00, address[7:0]};
  endfunction

  // a packet is answered when its response's last word is taken, and given up at a core reset
  int statuses [STATUSES];
  int answered;
  int unanswered;
  longint read_words;

  task automatic packet(logic [31:0] words [$], output int status);
    int start_epoch;
    int done_before;
    int waited;
    start_epoch = epoch;
    done_before = responses_done;
    foreach (words[index]) begin
      send_queue.push_back({index == words.size() - 1, words[index]});
    end
    waited = 0;
    while (responses_done == done_before && epoch == start_epoch && waited < 4000) begin
      @(negedge clock[CORE]);
      waited++;
    end
    status = -1;
    if (responses_done != done_before && epoch == start_epoch) begin
      status = last_response[0][3:0];
      answered++;
      if (status < STATUSES) begin
        statuses[status]++;
      end
      read_words += last_response.size() - 1;
    end else if (epoch == start_epoch) begin
      unanswered++;
    end
  endtask

  task automatic access(logic [31:0] words [$]);
    int status;
    packet(words, status);
  endtask

  // gate writes asked for by the episodes go ahead of the random accesses
  logic [5:0] gate_writes [$];
  int register_gap;

  task automatic random_access();
    int port;
    int address;
    port = draw(register_state, PORTS);
    address = draw(register_state, 3);
    case (draw(register_state, 9))
      0, 1: access({header(OP_READ, port, 1 + draw(register_state, 3 - address), address)});
      2: access({header(OP_READ, TARGET_TOP, 1 + draw(register_state, 4 - address), address)});
      3: access({header(OP_READ, TARGET_TOP, 1, 1 + draw(register_state, 3))});
      4: access({header(OP_WRITE, port, 1, 2), 32'h1fff});
      5: access({header(OP_WRITE, TARGET_TOP, 1, 2), 32'hfffff});
      6: begin
        case (draw(register_state, 5))
          0: access({header(3, port, 1, 0)});
          1: access({header(OP_READ, 5, 1, 0)});
          2: access({header(OP_READ, port, 0, 0)});
          3: access({header(OP_READ, TARGET_TOP, 2, 3)});
          default: access({header(OP_READ, port, 1, 0) | 32'h100});
        endcase
      end
      7: begin
        // length errors on read-only registers, so that the word written anyway changes nothing
        if (draw(register_state, 2) == 0) begin
          access({header(OP_WRITE, port, 2, 1), 32'h0});
        end else begin
          send_queue.push_back({1'b0, header(OP_READ, TARGET_TOP, 1, 1)});
          access({32'h0});
        end
      end
      default: access({header(OP_WRITE, port, 1, 0), am_period});
    endcase
  endtask

  initial begin
    int program_epoch;
    int status;
    int tries;
    wait (started);
    forever begin
      wait (reset_n[CORE] === 1'b1);
      program_epoch = epoch;
      repeat (4 + draw(register_state, 8)) begin
        @(negedge clock[CORE]);
      end

      // the decoder drops the first packet after a core reset, and the ports' periods are written again
      access({header(OP_READ, TARGET_TOP, 1, 0)});
      for (int port = 0; port < PORTS && epoch == program_epoch; port++) begin
        tries = 0;
        do begin
          packet({header(OP_WRITE, port, 1, 0), am_period}, status);
          if (status != STATUS_OK) begin
            repeat (20) @(negedge clock[CORE]);
          end
          tries++;
        end while (status != STATUS_OK && epoch == program_epoch && tries < 50);
      end

      while (epoch == program_epoch) begin
        if (gate_writes.size() > 0) begin
          access({header(OP_WRITE, TARGET_TOP, 1, 0), 32'(gate_writes.pop_front())});
        end else if (register_gap > 0) begin
          register_gap--;
          @(negedge clock[CORE]);
        end else begin
          random_access();
          register_gap = 20 + draw(register_state, 200);
        end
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
  realtime kind_first [string];
  string kind_episode [string];
  int unknown_kinds [string];
  realtime unknown_first [string];
  string unknown_episode [string];

  // a run of differences is shown at its first and last compare, at the core edges or at the SerDes edges
  int runs;
  int run_length [string];
  int run_number [string];

  function automatic void compare(string name, string edges, logic [239:0] old_value, logic [239:0] new_value);
    string point;
    point = {name, " at ", edges, " edges"};
    if (old_value === new_value) begin
      if (run_length.exists(point) && run_length[point] > 0) begin
        if (run_number[point] <= shown) begin
          $display("top_compare: %s equal again at %0.3f ns after %0d compares", point, $realtime, run_length[point]);
        end
        run_length[point] = 0;
      end
      return;
    end
    differences++;
    if (!kinds.exists(name)) begin
      kinds[name] = 0;
      kind_first[name] = $realtime;
      kind_episode[name] = episode;
    end
    kinds[name]++;
    if (!run_length.exists(point) || run_length[point] == 0) begin
      runs++;
      run_number[point] = runs;
      run_length[point] = 0;
      if (runs <= shown) begin
        $display("top_compare: %s differs from %0.3f ns in %s: release 1.1 %h, release 1.2 %h", point, $realtime,
                 episode, old_value, new_value);
      end
    end
    run_length[point]++;
  endfunction

  function automatic void unknown(string name, logic [239:0] old_value, logic [239:0] new_value);
    if (!$isunknown(old_value) && !$isunknown(new_value)) begin
      return;
    end
    unknowns++;
    if (!unknown_kinds.exists(name)) begin
      unknown_kinds[name] = 0;
      unknown_first[name] = $realtime;
      unknown_episode[name] = episode;
    end
    unknown_kinds[name]++;
    if (unknowns <= shown) begin
      $display("top_compare: %s unknown at %0.3f ns in %s: release 1.1 %h, release 1.2 %h", name, $realtime, episode,
               old_value, new_value);
    end
  endfunction

  // Each port's lane words are followed inside the top, where release 1.2 may differ while the valid is low, to
  // show whether such a word ever reaches a ring write.
  bit lane_split_now [PORTS][2];
  int lane_split_runs [PORTS][2];
  longint lane_split_low [PORTS][2];
  longint lane_split_high [PORTS][2];
  longint ring_split [PORTS][2];

  function automatic void trace_lanes();
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic old_write;
    logic new_write;
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < 2; lane++) begin
        old_word = u_top_r11.dsk_wr_data[port][lane];
        new_word = u_top_r12.dsk_wr_data[port][lane];
        if (old_word !== new_word) begin
          if (!lane_split_now[port][lane]) begin
            lane_split_runs[port][lane]++;
            if (lane_split_runs[port][lane] <= shown) begin
              $display("top_compare: port %0d dsk_wr_data_%0d inside differs from %0.3f ns in %s, %s %b and %b",
                       port, lane, $realtime, episode, "dsk_wr_valid", u_top_r11.dsk_wr_valid[port][lane],
                       u_top_r12.dsk_wr_valid[port][lane]);
            end
          end
          lane_split_now[port][lane] = 1'b1;
          if (u_top_r11.dsk_wr_valid[port][lane] === 1'b0 && u_top_r12.dsk_wr_valid[port][lane] === 1'b0) begin
            lane_split_low[port][lane]++;
          end else begin
            lane_split_high[port][lane]++;
          end
        end else begin
          lane_split_now[port][lane] = 1'b0;
        end

        old_write = u_top_r11.ring_write_enable[port][lane];
        new_write = u_top_r12.ring_write_enable[port][lane];
        if (old_write !== new_write || ((old_write === 1'b1 || new_write === 1'b1) &&
            ({u_top_r11.ring_write_address[port][lane], u_top_r11.ring_write_data[port][lane]} !==
             {u_top_r12.ring_write_address[port][lane], u_top_r12.ring_write_data[port][lane]}))) begin
          ring_split[port][lane]++;
        end
      end
    end
  endfunction

  // coverage
  int resets [CLOCKS];
  int stopped_in_reset;
  int aimed_resets;
  int aimed_hrx_resets;
  int lane_locks [PORTS][2][2];
  int deskew_runs [PORTS][2];
  int line_locks [PORTS][2];
  logic lane_before [PORTS][2][2];
  logic running_before [PORTS][2];
  logic line_before [PORTS][2];
  longint ltx_words [PORTS];
  longint ltx_markers [PORTS];
  longint htx_words [LANES];
  longint htx_markers [LANES];
  longint pairs [PORTS];
  longint gate_closed_cycles;
  longint events [13];
  localparam string EVENT_NAMES [13] = '{"lane 0 lock lost", "lane 1 lock lost", "line lock lost", "hrx 0 overflow",
                                         "hrx 1 overflow", "lrx overflow", "ltx overflow", "ltx underflow",
                                         "htx overflow", "htx underflow", "lane 0 bad marker", "lane 1 bad marker",
                                         "line bad marker"};

  function automatic void count_progress();
    logic now [2];
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < 2; lane++) begin
        now = '{u_top_r11.dsk_wr_locked[port][lane], u_top_r12.dsk_wr_locked[port][lane]};
        for (int side = 0; side < 2; side++) begin
          lane_locks[port][lane][side] += now[side] === 1'b1 && lane_before[port][lane][side] !== 1'b1;
          lane_before[port][lane][side] = now[side];
        end
      end
      now = '{u_top_r11.deskew_state[port] === 2'd2, u_top_r12.deskew_state[port] === 2'd2};
      for (int side = 0; side < 2; side++) begin
        deskew_runs[port][side] += now[side] === 1'b1 && running_before[port][side] !== 1'b1;
        running_before[port][side] = now[side];
        line_locks[port][side] += line_locked[port][side] === 1'b1 && line_before[port][side] !== 1'b1;
        line_before[port][side] = line_locked[port][side];
      end
      pairs[port] += u_top_r12.dsk_rd_valid[port] === 1'b1;
      for (int index = 0; index < 13; index++) begin
        events[index] += port_events[port][index] === 1'b1;
      end
    end
    gate_closed_cycles += u_top_r12.gate_enable !== 6'h3f;
  endfunction

  function automatic bit line_marker(logic [239:0] word);
    for (int symbol = 0; symbol < 16; symbol++) begin
      if (word[10 * symbol +: 10] !== (symbol < 8 ? gbx_tb_pkg::AM0 : gbx_tb_pkg::AM1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit host_marker(logic [119:0] word);
    for (int symbol = 0; symbol < 8; symbol++) begin
      if (word[10 * symbol +: 10] !== (symbol < 4 ? gbx_tb_pkg::AM0 : gbx_tb_pkg::AM1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every output each core cycle
  always @(negedge clock[CORE]) begin
    if (comparing) begin
      cycles++;
      trace_lanes();
      compare("cfg_in_ready", "core_clk", cfg_in_ready[OLD], cfg_in_ready[NEW]);
      compare("cfg_out_valid", "core_clk", cfg_out_valid[OLD], cfg_out_valid[NEW]);
      compare("cfg_out_data", "core_clk", cfg_out_data[OLD], cfg_out_data[NEW]);
      compare("cfg_out_last", "core_clk", cfg_out_last[OLD], cfg_out_last[NEW]);
      compare("scan_out", "core_clk", scan_out[OLD], scan_out[NEW]);
      for (int lane = 0; lane < LANES; lane++) begin
        compare($sformatf("htx_data_%0d", lane), "core_clk", htx_data[lane][OLD], htx_data[lane][NEW]);
      end
      for (int port = 0; port < PORTS; port++) begin
        compare($sformatf("ltx_data_%0d", port), "core_clk", ltx_data[port][OLD], ltx_data[port][NEW]);
      end

      unknown("cfg_in_ready", cfg_in_ready[OLD], cfg_in_ready[NEW]);
      unknown("cfg_out_valid", cfg_out_valid[OLD], cfg_out_valid[NEW]);
      unknown("cfg_out_data", cfg_out_data[OLD], cfg_out_data[NEW]);
      unknown("cfg_out_last", cfg_out_last[OLD], cfg_out_last[NEW]);
      unknown("scan_out", scan_out[OLD], scan_out[NEW]);
      count_progress();
    end
  end

  // the SerDes-side outputs just after every edge of their clocks
  for (genvar port = 0; port < PORTS; port++) begin : g_serdes_compare
    always @(posedge clock[HTX + port] or negedge clock[HTX + port]) begin
      #0.001;
      if (comparing) begin
        serdes_edges++;
        for (int lane = 2 * port; lane < 2 * port + 2; lane++) begin
          compare($sformatf("htx_data_%0d", lane), $sformatf("htx_clk_%0d", port), htx_data[lane][OLD],
                  htx_data[lane][NEW]);
          unknown($sformatf("htx_data_%0d", lane), htx_data[lane][OLD], htx_data[lane][NEW]);
          if (clock[HTX + port] && htx_data[lane][NEW] !== '0) begin
            htx_words[lane]++;
            htx_markers[lane] += host_marker(htx_data[lane][NEW]);
          end
        end
      end
    end

    always @(posedge clock[LTX + port] or negedge clock[LTX + port]) begin
      #0.001;
      if (comparing) begin
        serdes_edges++;
        compare($sformatf("ltx_data_%0d", port), $sformatf("ltx_clk_%0d", port), ltx_data[port][OLD],
                ltx_data[port][NEW]);
        unknown($sformatf("ltx_data_%0d", port), ltx_data[port][OLD], ltx_data[port][NEW]);
        if (clock[LTX + port] && ltx_data[port][NEW] !== '0) begin
          ltx_words[port]++;
          ltx_markers[port] += line_marker(ltx_data[port][NEW]);
        end
      end
    end
  end

  // episodes
  localparam int KINDS = 17;
  localparam string KIND_NAMES [KINDS] = '{"hrx reset", "lrx reset", "htx reset", "ltx reset", "core reset",
                                          "hrx stop", "lrx stop", "htx stop", "ltx stop", "core stop", "slow core",
                                          "port gate", "group gate", "host realign", "line realign",
                                          "response stall", "run"};
  int done [KINDS];

  // Half of the receive and core resets fall in the half cycle after a falling edge at which release 1.2 wrote
  // entry 0 and release 1.1 has not yet, because the read register takes entry 0 while its side is in reset.
  task automatic aim_reset(int index, output string aim);
    aim = "";
    for (int edges = 0; edges < 64; edges++) begin
      @(negedge clock[index]);
      if (index < HTX ? hrx_entry_zero[index - HRX] === 1'b1 : lrx_entry_zero[index - LRX] === 1'b1) begin
        aimed_resets++;
        aim = $sformatf(", aimed at %s entry 0", clock_name(index));
        break;
      end
    end
    #(draw_ns(plan_state, 0.001, 0.45 * SERDES_PERIOD));
  endtask

  task automatic domain_reset(int index);
    string aim;
    aim = "";
    if ((index < HTX || (index >= LRX && index < LTX)) && draw(plan_state, 2) == 0) begin
      aim_reset(index == CORE ? HRX + draw(plan_state, LANES) : index, aim);
      aimed_hrx_resets += index != CORE && index < HTX && aim != "";
    end else begin
      #(draw_ns(plan_state, 0.0, cycle_of(index)));
    end
    reset_n[index] = 1'b0;
    if (index == CORE) begin
      epoch++;
      send_queue.delete();
      response.delete();
      cfg_in_valid = 1'b0;
    end
    resets[index]++;
    episode = $sformatf("%s reset asserted at %0.3f ns with its clock %b%s", clock_name(index), $realtime,
                        clock[index], aim);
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
    episode = $sformatf("%s stop at %0.3f ns with its clock %b", clock_name(index), $realtime, clock[index]);
    #(draw_ns(plan_state, low, high));
    running[index] = 1'b1;
  endtask

  task automatic close_gate(logic [5:0] closed);
    gate_writes.push_back(6'h3f & ~closed);
    episode = $sformatf("gate enable %h asked at %0.3f ns", 6'h3f & ~closed, $realtime);
    #(draw_ns(plan_state, 100.0, 1500.0));
    gate_writes.push_back(6'h3f);
  endtask

  initial begin
    int kind;
    int lane;
    int port;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("shown=%d", shown));
    void'($value$plusargs("am_period=%d", am_period));
    plan_state = seed;
    for (int index = 0; index < CLOCKS; index++) begin
      duty_state[index] = seed * 41 + index + 1;
    end
    for (int index = 0; index < LANES + PORTS; index++) begin
      delay_state[index] = seed * 41 + CLOCKS + index + 1;
    end
    register_state = seed * 41 + 34;
    handshake_state = seed * 41 + 35;
    stream_state = seed * 41 + 36;

    // streams: alignment of every host lane and line, and marker blocks with wrong fixed symbols
    gbx_tb_pkg::run_seed = gbx_tb_pkg::mix(seed);
    for (int index = 0; index < PORTS; index++) begin
      gbx_tb_pkg::marker_period[index] = am_period;
      line_shift[index] = draw(stream_state, 24);
      line_swap[index] = draw(stream_state, 2);
    end
    for (int index = 0; index < LANES; index++) begin
      gbx_tb_pkg::bit_offset[index] = draw(stream_state, 10);
      gbx_tb_pkg::symbol_position[index] = draw(stream_state, 12);
      gbx_tb_pkg::delay_words[index] = draw(stream_state, 40);
    end
    for (int index = 0; index < LANES; index++) begin
      for (int number = 0; number < MARKED_PERIODS; number++) begin
        if (draw(stream_state, 8) == 0) begin
          logic [119:0] flip;
          flip = '0;
          repeat (1 + draw(stream_state, 4)) begin
            flip[10 * draw(stream_state, 8) +: 10] = 10'(1 + draw(stream_state, 1023));
          end
          gbx_tb_pkg::marker_error[gbx_tb_pkg::error_key(index, number)] = flip;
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
    #5000.0;

    repeat (episodes) begin
      kind = draw(plan_state, KINDS);
      lane = draw(plan_state, LANES);
      port = draw(plan_state, PORTS);
      episode = KIND_NAMES[kind];
      case (kind)
        0: domain_reset(HRX + lane);
        1: domain_reset(LRX + port);
        2: domain_reset(HTX + port);
        3: domain_reset(LTX + port);
        4: domain_reset(CORE);
        5: stop_clock(HRX + lane, 1.0, 40.0);
        6: stop_clock(LRX + port, 1.0, 40.0);
        7: stop_clock(HTX + port, 1.0, 40.0);
        8: stop_clock(LTX + port, 1.0, 40.0);
        9: stop_clock(CORE, 10.0, 60.0);
        10: begin
          core_period = draw_ns(plan_state, 1.2, 3.0);
          #(draw_ns(plan_state, 40.0, 400.0));
          core_period = CORE_PERIOD;
        end
        11: close_gate(6'(1 << port));
        12: close_gate(6'(1 << (4 + port % 2)));
        13: begin
          gbx_tb_pkg::bit_offset[lane] = draw(plan_state, 10);
          gbx_tb_pkg::symbol_position[lane] = draw(plan_state, 12);
        end
        14: begin
          line_shift[port] = draw(plan_state, 24);
          line_swap[port] = draw(plan_state, 2);
        end
        15: begin
          response_stall = 1'b1;
          #(draw_ns(plan_state, 50.0, 400.0));
          response_stall = 1'b0;
        end
        default: ;
      endcase
      done[kind]++;
      episode = {"run after ", episode};

      // short runs catch the locks in flight, long ones let the lanes, the deskew and the line lock again
      if (draw(plan_state, 2) == 0) begin
        #(draw_ns(plan_state, 20.0, 400.0));
      end else begin
        #(draw_ns(plan_state, 1500.0, 4000.0));
      end
    end
    #100.0;

    $display("top_compare: seed %0d, %0d episodes, %0d core cycles, %0d SerDes edges compared, %0d %s",
             seed, episodes, cycles, serdes_edges, stopped_in_reset, "clocks stopped in reset");
    for (int index = 0; index < KINDS; index++) begin
      $display("top_compare: %0d x %s", done[index], KIND_NAMES[index]);
    end
    $display("top_compare: %0d resets aimed at entry 0 (%0d of them hrx resets alone), %0d core cycles with a %s",
             aimed_resets, aimed_hrx_resets, gate_closed_cycles, "gate closed");
    $write("top_compare: %0d packets answered, %0d unanswered, %0d read words, status", answered, unanswered,
           read_words);
    for (int index = 0; index < STATUSES; index++) begin
      $write(" %s %0d", STATUS_NAMES[index], statuses[index]);
    end
    $display("");
    for (int index = 0; index < 13; index++) begin
      $display("top_compare: %0d cycles of %s in release 1.2", events[index], EVENT_NAMES[index]);
    end
    for (int index = 0; index < PORTS; index++) begin
      for (int side = 0; side < 2; side++) begin
        $write("top_compare: port %0d lane %0d dsk_wr_data inside differed in %0d runs, ", index, side,
               lane_split_runs[index][side]);
        $display("%0d cycles with dsk_wr_valid low and %0d with it high, %0d ring writes differed",
                 lane_split_low[index][side], lane_split_high[index][side], ring_split[index][side]);
      end
    end
    for (int index = 0; index < PORTS; index++) begin
      $display("top_compare: port %0d reached lane locks %0d/%0d and %0d/%0d, deskew runs %0d/%0d, %s %0d/%0d %s",
               index, lane_locks[index][0][OLD], lane_locks[index][0][NEW], lane_locks[index][1][OLD],
               lane_locks[index][1][NEW], deskew_runs[index][OLD], deskew_runs[index][NEW], "line locks",
               line_locks[index][OLD], line_locks[index][NEW], "(release 1.1/1.2)");
      $display("top_compare: port %0d sent %0d pairs, ltx %0d words with %0d markers, %s %0d and %0d %s %0d and %0d",
               index, pairs[index], ltx_words[index], ltx_markers[index], "htx", htx_words[2 * index],
               htx_words[2 * index + 1], "words with markers", htx_markers[2 * index], htx_markers[2 * index + 1]);
    end
    foreach (kinds[name]) begin
      $display("top_compare: differences %0d x %s, first at %0.3f ns in %s", kinds[name], name, kind_first[name],
               kind_episode[name]);
    end
    foreach (unknown_kinds[name]) begin
      $display("top_compare: unknowns %0d x %s, first at %0.3f ns in %s", unknown_kinds[name], name,
               unknown_first[name], unknown_episode[name]);
    end

    // a run that never carries locked traffic through the deskew and back compares too little to pass
    for (int index = 0; index < PORTS; index++) begin
      for (int side = 0; side < 2; side++) begin
        for (int lane_side = 0; lane_side < 2; lane_side++) begin
          if (lane_locks[index][lane_side][side] == 0) begin
            $display("top_compare: never reached the lock of port %0d lane %0d in release 1.%0d", index, lane_side,
                     side + 1);
            misses++;
          end
        end
        if (deskew_runs[index][side] == 0) begin
          $display("top_compare: never ran deskew %0d in release 1.%0d", index, side + 1);
          misses++;
        end
        if (line_locks[index][side] == 0) begin
          $display("top_compare: never reached the line lock of port %0d in release 1.%0d", index, side + 1);
          misses++;
        end
      end
      if (ltx_markers[index] == 0) begin
        $display("top_compare: never sent a line marker on ltx_data_%0d", index);
        misses++;
      end
      for (int side = 0; side < 2; side++) begin
        if (htx_markers[2 * index + side] == 0) begin
          $display("top_compare: never sent a host marker on htx_data_%0d", 2 * index + side);
          misses++;
        end
      end
    end
    if (statuses[STATUS_OK] == 0 || read_words == 0) begin
      $display("top_compare: never read a register");
      misses++;
    end
    if (aimed_hrx_resets == 0) begin
      $display("top_compare: never reset an hrx side alone just after release 1.2 wrote its entry 0");
      misses++;
    end
    if (gate_closed_cycles == 0) begin
      $display("top_compare: never closed a gate");
      misses++;
    end

    if (differences == 0 && unknowns == 0 && misses == 0) begin
      $write("TOP COMPARE PASS: %0d core cycles, %0d SerDes edges, ", cycles, serdes_edges);
      $write("pairs %0d %0d %0d %0d, ", pairs[0], pairs[1], pairs[2], pairs[3]);
      $write("line markers %0d %0d %0d %0d, ", ltx_markers[0], ltx_markers[1], ltx_markers[2], ltx_markers[3]);
      $write("resets: hrx %0d, lrx %0d, htx %0d, ltx %0d, core %0d, ", resets[HRX] + resets[HRX + 1] + resets[HRX + 2] +
             resets[HRX + 3] + resets[HRX + 4] + resets[HRX + 5] + resets[HRX + 6] + resets[HRX + 7],
             resets[LRX] + resets[LRX + 1] + resets[LRX + 2] + resets[LRX + 3],
             resets[HTX] + resets[HTX + 1] + resets[HTX + 2] + resets[HTX + 3],
             resets[LTX] + resets[LTX + 1] + resets[LTX + 2] + resets[LTX + 3], resets[CORE]);
      $display("packets answered %0d", answered);
    end else begin
      $display("TOP COMPARE FAIL: %0d differences, %0d unknowns, %0d coverage misses", differences, unknowns, misses);
      $fatal(1, "the top comparison failed");
    end
    $finish;
  end

endmodule
