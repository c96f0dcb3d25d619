`timescale 1ns/1fs

// waits on core_clk for a condition, and ends the run if it takes longer than LIMIT ns
`define AWAIT(CONDITION, WHAT, LIMIT) \
  begin \
    realtime deadline; \
    deadline = $realtime + (LIMIT); \
    while (!(CONDITION)) begin \
      @(posedge core_clk); \
      if ($realtime > deadline) begin \
        $display("doc_probe: %s not seen within %0.1f ns", WHAT, LIMIT); \
        $fatal(1, "DOC PROBE FAIL"); \
      end \
    end \
  end

module doc_probe_clock (
  output logic clk
);

  real period_ns = 1.1294;
  real start_ns = 0.0;
  real wander_ns = 0.0;
  real wander_period_ns = 10000.0;
  real wander_start = 0.0;

  // phase offset of a slow triangle, from -wander_ns to +wander_ns
  function automatic real wander_at(real time_ns);
    real turn;
    if (wander_ns == 0.0) begin
      return 0.0;
    end
    turn = time_ns / wander_period_ns + wander_start;
    turn = turn - $floor(turn);
    return wander_ns * (turn < 0.5 ? 4.0 * turn - 1.0 : 3.0 - 4.0 * turn);
  endfunction

  initial begin
    real base;
    real edge_ns;
    clk = 1'b0;
    // the bench sets the fields at time zero
    #0.001;
    base = start_ns;
    forever begin
      edge_ns = base + wander_at(base);
      if (edge_ns > $realtime) begin
        #(edge_ns - $realtime);
      end
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      base = base + period_ns;
    end
  end

endmodule

module doc_probe_tb;

  localparam real SERDES_NS = 1.1294;
  localparam real CORE_NS = 1.0;
  localparam logic [9:0] AM0 = 10'h2D1;
  localparam logic [9:0] AM1 = 10'h0E6;
  localparam int TOP = 4;

  string test_name;
  int seed;
  int period;
  int lane_delay [2];
  int unsigned random_state;

  // clocks of port 0, the others stay low
  logic core_clk;
  logic hrx_clk_0;
  logic hrx_clk_1;
  logic htx_clk;
  logic lrx_clk;
  logic ltx_clk;

  doc_probe_clock u_core_clock (.clk(core_clk));
  doc_probe_clock u_hrx_clock_0 (.clk(hrx_clk_0));
  doc_probe_clock u_hrx_clock_1 (.clk(hrx_clk_1));
  doc_probe_clock u_htx_clock (.clk(htx_clk));
  doc_probe_clock u_lrx_clock (.clk(lrx_clk));
  doc_probe_clock u_ltx_clock (.clk(ltx_clk));

  logic core_rst_n;
  logic [1:0] hrx_rst_n;
  logic htx_rst_n;
  logic lrx_rst_n;
  logic ltx_rst_n;

  logic [119:0] hrx_data [2];
  logic [119:0] htx_data [2];
  logic [239:0] lrx_data;
  logic [239:0] ltx_data;

  logic cfg_in_valid;
  logic [31:0] cfg_in_data;
  logic cfg_in_last;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic cfg_out_last;

  logic [119:0] idle_host [6];
  logic [71:0] scan_out;

  klaipeda_gbx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hrx_clk_0     (hrx_clk_0),
    .hrx_clk_1     (hrx_clk_1),
    .hrx_clk_2     (1'b0),
    .hrx_clk_3     (1'b0),
    .hrx_clk_4     (1'b0),
    .hrx_clk_5     (1'b0),
    .hrx_clk_6     (1'b0),
    .hrx_clk_7     (1'b0),
    .hrx_rst_n_0   (hrx_rst_n[0]),
    .hrx_rst_n_1   (hrx_rst_n[1]),
    .hrx_rst_n_2   (1'b0),
    .hrx_rst_n_3   (1'b0),
    .hrx_rst_n_4   (1'b0),
    .hrx_rst_n_5   (1'b0),
    .hrx_rst_n_6   (1'b0),
    .hrx_rst_n_7   (1'b0),
    .hrx_data_0    (hrx_data[0]),
    .hrx_data_1    (hrx_data[1]),
    .hrx_data_2    (120'd0),
    .hrx_data_3    (120'd0),
    .hrx_data_4    (120'd0),
    .hrx_data_5    (120'd0),
    .hrx_data_6    (120'd0),
    .hrx_data_7    (120'd0),
    .htx_clk_0     (htx_clk),
    .htx_clk_1     (1'b0),
    .htx_clk_2     (1'b0),
    .htx_clk_3     (1'b0),
    .htx_rst_n_0   (htx_rst_n),
    .htx_rst_n_1   (1'b0),
    .htx_rst_n_2   (1'b0),
    .htx_rst_n_3   (1'b0),
    .htx_data_0    (htx_data[0]),
    .htx_data_1    (htx_data[1]),
    .htx_data_2    (idle_host[0]),
    .htx_data_3    (idle_host[1]),
    .htx_data_4    (idle_host[2]),
    .htx_data_5    (idle_host[3]),
    .htx_data_6    (idle_host[4]),
    .htx_data_7    (idle_host[5]),
    .lrx_clk_0     (lrx_clk),
    .lrx_clk_1     (1'b0),
    .lrx_clk_2     (1'b0),
    .lrx_clk_3     (1'b0),
    .lrx_rst_n_0   (lrx_rst_n),
    .lrx_rst_n_1   (1'b0),
    .lrx_rst_n_2   (1'b0),
    .lrx_rst_n_3   (1'b0),
    .lrx_data_0    (lrx_data),
    .lrx_data_1    (240'd0),
    .lrx_data_2    (240'd0),
    .lrx_data_3    (240'd0),
    .ltx_clk_0     (ltx_clk),
    .ltx_clk_1     (1'b0),
    .ltx_clk_2     (1'b0),
    .ltx_clk_3     (1'b0),
    .ltx_rst_n_0   (ltx_rst_n),
    .ltx_rst_n_1   (1'b0),
    .ltx_rst_n_2   (1'b0),
    .ltx_rst_n_3   (1'b0),
    .ltx_data_0    (ltx_data),
    .ltx_data_1    (),
    .ltx_data_2    (),
    .ltx_data_3    (),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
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

  // random numbers
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic real random_unit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return real'(random_state % 1000000) / 1000000.0;
  endfunction

  // streams
  function automatic logic [9:0] payload(int stream, longint index, int symbol);
    int unsigned hash;
    hash = mix(seed ^ (stream * 32'h9e37_79b9));
    hash = mix(hash ^ int'(index) ^ (int'(index >> 32) * 32'h85eb_ca6b));
    hash = mix(hash ^ (symbol * 32'hc2b2_ae35));
    return hash[9:0];
  endfunction

  function automatic logic [9:0] lane_symbol(int number);
    logic [2:0] bits;
    bits = number[2:0];
    return {4'b1001, ~bits, bits};
  endfunction

  function automatic logic [119:0] host_word(int lane, longint index);
    logic [119:0] value;
    longint from_marker;
    from_marker = index - lane_delay[lane];
    for (int symbol = 0; symbol < 12; symbol++) begin
      if (from_marker >= 0 && from_marker % period == 0) begin
        value[10 * symbol +: 10] = symbol < 4 ? AM0 : symbol < 8 ? AM1 : lane_symbol(symbol - 8 + 4 * lane);
      end else begin
        value[10 * symbol +: 10] = payload(lane, index, symbol);
      end
    end
    return value;
  endfunction

  function automatic logic [239:0] line_word(longint index);
    logic [239:0] value;
    int lanes [8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    for (int symbol = 0; symbol < 24; symbol++) begin
      if (index % period == 0) begin
        value[10 * symbol +: 10] = symbol < 8 ? AM0 : symbol < 16 ? AM1 : lane_symbol(lanes[symbol - 16]);
      end else begin
        value[10 * symbol +: 10] = payload(2, index, symbol);
      end
    end
    return value;
  endfunction

  function automatic bit line_marker(logic [239:0] value);
    for (int symbol = 0; symbol < 16; symbol++) begin
      if (value[10 * symbol +: 10] != (symbol < 8 ? AM0 : AM1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit host_marker(logic [119:0] value);
    for (int symbol = 0; symbol < 8; symbol++) begin
      if (value[10 * symbol +: 10] != (symbol < 4 ? AM0 : AM1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  longint host_count [2];
  longint line_count;

  always @(posedge hrx_clk_0) begin
    hrx_data[0] <= host_word(0, host_count[0]);
    host_count[0]++;
  end

  always @(posedge hrx_clk_1) begin
    hrx_data[1] <= host_word(1, host_count[1]);
    host_count[1]++;
  end

  // line words sent to htx_data, by their even symbols
  longint line_index [logic [119:0]];

  function automatic logic [119:0] even_symbols(logic [239:0] value);
    logic [119:0] even;
    for (int symbol = 0; symbol < 12; symbol++) begin
      even[10 * symbol +: 10] = value[20 * symbol +: 10];
    end
    return even;
  endfunction

  always @(posedge lrx_clk) begin
    lrx_data <= line_word(line_count);
    if (line_count > 4096) begin
      line_index.delete(even_symbols(line_word(line_count - 4096)));
    end
    line_index[even_symbols(line_word(line_count))] = line_count;
    line_count++;
  end

  // edge counts
  longint core_edges;
  longint ltx_edges;

  always @(posedge core_clk) core_edges++;
  always @(posedge ltx_clk) ltx_edges++;

  // configuration stream
  logic [31:0] responses [$];

  always @(posedge core_clk) begin
    if (cfg_out_valid) begin
      responses.push_back(cfg_out_data);
    end
  end

  task automatic cfg_send(logic [31:0] data, bit last);
    @(negedge core_clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = data;
    cfg_in_last = last;
    do begin
      @(posedge core_clk);
    end while (!cfg_in_ready);
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic cfg_await(int words);
    while (responses.size() < words) begin
      @(posedge core_clk);
    end
  endtask

  task automatic cfg_read(int target, int address, output logic [31:0] value);
    logic [31:0] answer;
    responses.delete();
    cfg_send({4'd1, 4'(target), 8'd1, 8'd0, 8'(address)}, 1'b1);
    cfg_await(1);
    answer = responses[0];
    if (answer[3:0] != 0) begin
      $display("doc_probe: read of %0d.%0d answered %h", target, address, answer);
      $fatal(1, "DOC PROBE FAIL");
    end
    cfg_await(2);
    value = responses[1];
  endtask

  task automatic cfg_write(int target, int address, logic [31:0] value);
    responses.delete();
    cfg_send({4'd2, 4'(target), 8'd1, 8'd0, 8'(address)}, 1'b0);
    cfg_send(value, 1'b1);
    cfg_await(1);
    if (responses[0][3:0] != 0) begin
      $display("doc_probe: write of %0d.%0d answered %h", target, address, responses[0]);
      $fatal(1, "DOC PROBE FAIL");
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // port 0 as the probes see it
  logic lanes_locked;
  logic line_locked;
  logic deskew_running;
  logic ltx_started;
  logic htx_started;

  assign lanes_locked = dut.u_port_0.lane_locked_0 & dut.u_port_0.lane_locked_1;
  assign line_locked = dut.u_port_0.line_locked;
  assign deskew_running = dut.u_deskew_0.state == 2'd2;
  assign ltx_started = dut.u_port_0.u_ltx_fifo.started;
  assign htx_started = dut.u_port_0.u_htx_fifo.started;

  // bring-up of port 0 alone, with ports 1 to 3 and the south group gated
  task automatic bring_up();
    logic [31:0] ignored;
    core_rst_n = 1'b0;
    hrx_rst_n = 2'b00;
    htx_rst_n = 1'b0;
    lrx_rst_n = 1'b0;
    ltx_rst_n = 1'b0;
    cycles(10);
    core_rst_n = 1'b1;
    cycles(10);

    // the first packet after a core reset is answered RESET
    cfg_send({4'd1, 4'd4, 8'd1, 8'd0, 8'd0}, 1'b1);
    cfg_await(1);
    cfg_write(0, 0, period);
    cfg_write(TOP, 0, 32'h11);
    cycles(10);
    hrx_rst_n = 2'b11;
    htx_rst_n = 1'b1;
    lrx_rst_n = 1'b1;
    ltx_rst_n = 1'b1;
    `AWAIT(lanes_locked === 1'b1, "lane lock", 8.0 * period * SERDES_NS)
    `AWAIT(deskew_running === 1'b1, "deskew start", 4.0 * period * SERDES_NS)
    `AWAIT(line_locked === 1'b1, "line lock", 8.0 * period * SERDES_NS)
    `AWAIT(ltx_started === 1'b1, "line FIFO start", 100.0)
    `AWAIT(htx_started === 1'b1, "host transmit FIFO start", 100.0)
    $display("doc_probe: port 0 carries traffic at %0.3f ns", $realtime);
  endtask

  // random phases, and lanes up to 20 words apart
  task automatic set_phases();
    u_core_clock.period_ns = CORE_NS;
    u_core_clock.start_ns = random_unit() * CORE_NS;
    u_hrx_clock_0.start_ns = random_unit() * SERDES_NS;
    u_hrx_clock_1.start_ns = random_unit() * SERDES_NS;
    u_htx_clock.start_ns = random_unit() * SERDES_NS;
    u_lrx_clock.start_ns = random_unit() * SERDES_NS;
    u_ltx_clock.start_ns = random_unit() * SERDES_NS;
    lane_delay[0] = int'(random_unit() * 20.0);
    lane_delay[1] = int'(random_unit() * 20.0);
    $display("doc_probe: seed %0d, phases (ns) core %0.3f hrx %0.3f %0.3f htx %0.3f lrx %0.3f ltx %0.3f, lane delays %0d %0d words",
      seed, u_core_clock.start_ns, u_hrx_clock_0.start_ns, u_hrx_clock_1.start_ns, u_htx_clock.start_ns,
      u_lrx_clock.start_ns, u_ltx_clock.start_ns, lane_delay[0], lane_delay[1]);
  endtask

  // latency: each hrx word by the core edge that loads it into the read register, and each line
  // word by the ltx edge that launches it
  typedef struct {
    logic [239:0] data;
    longint edges;
  } mark_t;

  mark_t host_pins [2][$];
  mark_t line_writes [$];
  bit measuring;
  int host_low [2] = '{1000, 1000};
  int host_high [2] = '{-1, -1};
  longint host_samples [2];
  int line_low = 1000;
  int line_high = -1;
  int line_first = -1;
  longint line_samples;
  longint line_unmatched;

  for (genvar lane = 0; lane < 2; lane++) begin : g_host_probe
    logic hrx_clock;
    assign hrx_clock = lane == 0 ? hrx_clk_0 : hrx_clk_1;

    // the word on the pins at this edge is sampled by it
    always @(posedge hrx_clock) begin
      if (measuring) begin
        host_pins[lane].push_back('{data: {120'd0, hrx_data[lane]}, edges: core_edges});
        while (host_pins[lane].size() > 64) begin
          void'(host_pins[lane].pop_front());
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (measuring) begin
      if (dut.u_port_0.u_hrx_fifo_0.rd_valid) begin
        host_loaded(0, dut.u_port_0.u_hrx_fifo_0.rd_data);
      end
      if (dut.u_port_0.u_hrx_fifo_1.rd_valid) begin
        host_loaded(1, dut.u_port_0.u_hrx_fifo_1.rd_data);
      end
    end
  end

  function automatic void host_loaded(int lane, logic [119:0] data);
    int edges;
    while (host_pins[lane].size() > 0 && host_pins[lane][0].data[119:0] != data) begin
      void'(host_pins[lane].pop_front());
    end
    if (host_pins[lane].size() == 0) begin
      return;
    end
    edges = int'(core_edges - host_pins[lane][0].edges);
    void'(host_pins[lane].pop_front());
    host_samples[lane]++;
    if (edges < host_low[lane]) host_low[lane] = edges;
    if (edges > host_high[lane]) host_high[lane] = edges;
  endfunction

  // the write of this edge, seen before the edge's updates
  always @(posedge core_clk) begin
    if (measuring && dut.u_port_0.u_ltx_fifo.write) begin
      line_writes.push_back('{data: dut.u_port_0.u_ltx_fifo.wr_data, edges: ltx_edges});
      while (line_writes.size() > 64) begin
        void'(line_writes.pop_front());
      end
    end
  end

  always @(negedge ltx_clk) begin
    int edges;
    if (measuring && ltx_data != '0) begin
      while (line_writes.size() > 0 && line_writes[0].data != ltx_data) begin
        void'(line_writes.pop_front());
      end
      if (line_writes.size() == 0) begin
        line_unmatched++;
      end else begin
        edges = int'(ltx_edges - line_writes[0].edges);
        void'(line_writes.pop_front());
        if (line_first < 0) line_first = edges;
        line_samples++;
        if (edges < line_low) line_low = edges;
        if (edges > line_high) line_high = edges;
      end
    end
  end

  task automatic test_latency();
    logic [31:0] restarts;
    set_phases();
    core_rst_n = 1'b0;
    #0.5;
    measuring = 1'b1;
    bring_up();
    cycles(4000);
    cfg_read(TOP, 2, restarts);
    $display("FIGURE hrx_pins_to_read_register lane 0: %0d to %0d core edges over %0d words", host_low[0], host_high[0], host_samples[0]);
    $display("FIGURE hrx_pins_to_read_register lane 1: %0d to %0d core edges over %0d words", host_low[1], host_high[1], host_samples[1]);
    $display("FIGURE ltx_write_to_pins: %0d to %0d ltx edges over %0d words, first word after the running start %0d, %0d unmatched",
      line_low, line_high, line_samples, line_first, line_unmatched);
    $display("doc_probe: DESKEW_RESTART %h", restarts);
  endtask

  // host transmit FIFO with htx_clk slow against lrx_clk
  realtime htx_start_time;
  realtime overflow_times [$];

  always @(posedge htx_clk) begin
    if (htx_started && htx_start_time == 0) begin
      htx_start_time = $realtime;
    end
  end

  always @(negedge core_clk) begin
    if (dut.u_port_0.htx_overflow) begin
      overflow_times.push_back($realtime);
    end
  end

  task automatic test_drift();
    real ppm;
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 200.0;
    set_phases();
    u_htx_clock.period_ns = SERDES_NS * (1.0 + ppm * 1.0e-6);
    bring_up();
    while ($realtime < htx_start_time + 36000.0) begin
      cycles(1000);
    end
    $display("doc_probe: htx_clk %0.1f ppm slow, read side started at %0.3f ns", ppm, htx_start_time);
    for (int index = 0; index < overflow_times.size(); index++) begin
      if (index == 0) begin
        $display("FIGURE htx_overflow %0d at %0.3f us after the start", index, (overflow_times[index] - htx_start_time) / 1000.0);
      end else begin
        $display("FIGURE htx_overflow %0d at %0.3f us after the start, %0.3f us after the last", index,
          (overflow_times[index] - htx_start_time) / 1000.0, (overflow_times[index] - overflow_times[index - 1]) / 1000.0);
      end
    end
    $display("doc_probe: %0d htx overflows in %0.1f us", overflow_times.size(), ($realtime - htx_start_time) / 1000.0);
  endtask

  // slow wander of htx_clk against lrx_clk and of ltx_clk against the hrx clocks
  realtime fifo_events [4][$];

  always @(negedge core_clk) begin
    if (dut.u_port_0.ltx_overflow) fifo_events[0].push_back($realtime);
    if (dut.u_port_0.ltx_underflow) fifo_events[1].push_back($realtime);
    if (dut.u_port_0.htx_overflow) fifo_events[2].push_back($realtime);
    if (dut.u_port_0.htx_underflow) fifo_events[3].push_back($realtime);
  end

  task automatic test_wander();
    real wander_ps;
    realtime started;
    logic [31:0] sticky;
    logic [31:0] restarts;
    string names [4] = '{"ltx overflow", "ltx underflow", "htx overflow", "htx underflow"};
    if (!$value$plusargs("wander_ps=%f", wander_ps)) wander_ps = 300.0;
    set_phases();
    u_htx_clock.wander_ns = wander_ps / 1000.0;
    u_htx_clock.wander_start = random_unit();
    u_ltx_clock.wander_ns = wander_ps / 1000.0;
    u_ltx_clock.wander_start = random_unit();
    $display("doc_probe: wander %0.0f ps either way over %0.0f ns, htx from turn %0.3f, ltx from turn %0.3f", wander_ps,
      u_htx_clock.wander_period_ns, u_htx_clock.wander_start, u_ltx_clock.wander_start);
    bring_up();
    for (int kind = 0; kind < 4; kind++) begin
      fifo_events[kind].delete();
    end
    cfg_write(0, 2, 32'h1fff);
    cfg_write(TOP, 2, 32'hfffff);
    started = $realtime;
    while ($realtime < started + u_htx_clock.wander_period_ns) begin
      cycles(1000);
    end
    cfg_read(0, 2, sticky);
    cfg_read(TOP, 2, restarts);
    for (int kind = 0; kind < 4; kind++) begin
      $display("FIGURE wander %0.0f ps: %s %0d times%s", wander_ps, names[kind], fifo_events[kind].size(),
        fifo_events[kind].size() > 0 ? $sformatf(", first at %0.3f ns", fifo_events[kind][0]) : "");
    end
    $display("FIGURE wander %0.0f ps: STICKY %h, DESKEW_RESTART port 0 %b over %0.1f us", wander_ps, sticky, restarts[4:0],
      ($realtime - started) / 1000.0);
  endtask

  // ltx_clk or a host lane off its rate, with lane 0 leading by 118 words so that its ring starts near its end.
  // a negative ppm is fast
  task automatic test_rate();
    real ppm;
    string clock_name;
    realtime started;
    realtime restart_time;
    logic [31:0] sticky;
    logic [31:0] restarts;
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 200.0;
    if (!$value$plusargs("clock=%s", clock_name)) clock_name = "ltx";
    set_phases();
    lane_delay[0] = 0;
    lane_delay[1] = 118;
    case (clock_name)
      "ltx": u_ltx_clock.period_ns = SERDES_NS * (1.0 + ppm * 1.0e-6);
      "hrx_0": u_hrx_clock_0.period_ns = SERDES_NS * (1.0 + ppm * 1.0e-6);
      "hrx_1": u_hrx_clock_1.period_ns = SERDES_NS * (1.0 + ppm * 1.0e-6);
      default: begin
        $display("doc_probe: no clock %s", clock_name);
        $fatal(1, "DOC PROBE FAIL");
      end
    endcase
    $display("doc_probe: %s %0.0f ppm slow, lane 1 delayed by %0d words", clock_name, ppm, lane_delay[1]);
    bring_up();
    $display("doc_probe: DESKEW_SKEW port 0 %0d at the start", dut.u_deskew_0.skew);
    for (int kind = 0; kind < 4; kind++) begin
      fifo_events[kind].delete();
    end
    cfg_write(0, 2, 32'h1fff);
    cfg_write(TOP, 2, 32'hfffff);
    started = $realtime;
    while (!dut.u_deskew_0.dsk_rd_flush && $realtime < started + 200000.0) begin
      @(posedge core_clk);
    end
    restart_time = $realtime;
    cycles(20);
    cfg_read(0, 2, sticky);
    cfg_read(TOP, 2, restarts);
    $display("FIGURE rate %s %0.0f ppm slow: first deskew restart %0.3f us after the start, STICKY %h, DESKEW_RESTART port 0 %b",
      clock_name, ppm, (restart_time - started) / 1000.0, sticky, restarts[4:0]);
  endtask

  // gate closures with the SerDes clocks running
  realtime gated_last;
  realtime reopen_time;
  realtime closed_ns;
  bit reopened;

  always @(posedge dut.u_port_0.core_clk) begin
    if (gated_last > 0 && $realtime - gated_last > 1.5 * CORE_NS) begin
      closed_ns = $realtime - gated_last - CORE_NS;
      reopen_time = $realtime;
      reopened = 1'b1;
    end
    gated_last = $realtime;
  end

  longint last_sent;
  int stale_words;
  longint stale_first;
  longint stale_last;
  bit stale_order;
  realtime htx_back;
  realtime ltx_back;
  bit htx_flushed;

  bit verbose;

  always @(negedge htx_clk) begin
    if (verbose && reopened && !htx_flushed) begin
      $display("doc_probe: %0.3f ns htx_data_0 %h, line word %0d, line locked %b", $realtime, htx_data[0],
        line_index.exists(htx_data[0]) ? line_index[htx_data[0]] - last_sent : -1, line_locked);
    end
    if (htx_data[0] != '0 && line_index.exists(htx_data[0])) begin
      if (!reopened) begin
        last_sent = line_index[htx_data[0]];
      end else if (!htx_flushed) begin
        if (stale_words == 0) begin
          stale_first = line_index[htx_data[0]];
        end else if (line_index[htx_data[0]] != stale_last + 1) begin
          stale_order = 1'b0;
        end
        stale_last = line_index[htx_data[0]];
        stale_words++;
      end else if (htx_back == 0) begin
        htx_back = $realtime;
      end
    end else if (htx_data[0] != '0 && reopened && !htx_flushed) begin
      stale_words++;
      stale_order = 1'b0;
    end
  end

  logic [1:0] line_state_last;

  always @(posedge core_clk) begin
    if (verbose && reopened && dut.u_port_0.u_line_lock.state != line_state_last) begin
      $display("doc_probe: %0.3f ns line lock state %0d, lrx word %0d is on the pins", $realtime,
        dut.u_port_0.u_line_lock.state, line_count);
    end
    line_state_last = dut.u_port_0.u_line_lock.state;
  end

  always @(posedge htx_clk) begin
    if (reopened && !dut.u_port_0.u_htx_fifo.read_rst_n) begin
      htx_flushed = 1'b1;
    end
  end

  always @(negedge ltx_clk) begin
    if (reopened && ltx_back == 0 && line_marker(ltx_data)) begin
      ltx_back = $realtime;
    end
  end

  task automatic test_reopen();
    int closures;
    real shortest;
    real longest;
    logic [31:0] sticky;
    logic [31:0] restarts;
    real marker_ns;
    int lowest_stale = 1000;
    int highest_stale = -1;
    real latest_back = 0.0;
    if (!$value$plusargs("closures=%d", closures)) closures = 16;
    if (!$value$plusargs("shortest=%f", shortest)) shortest = 20.0;
    if (!$value$plusargs("longest=%f", longest)) longest = 220.0;
    set_phases();
    bring_up();
    marker_ns = period * SERDES_NS;
    for (int closure = 0; closure < closures; closure++) begin
      real aim;
      aim = closures > 1 ? shortest + (longest - shortest) * closure / (closures - 1) : shortest;
      cycles(int'(marker_ns * (1.0 + random_unit())));
      cfg_write(0, 2, 32'h1fff);
      cfg_write(TOP, 2, 32'hfffff);
      reopened = 1'b0;
      htx_flushed = 1'b0;
      htx_back = 0;
      ltx_back = 0;
      stale_words = 0;
      stale_order = 1'b1;

      // close port 0's gate, then open it again
      cfg_write(TOP, 0, 32'h10);
      cycles(aim > 12.0 ? int'(aim) - 12 : 0);
      cfg_write(TOP, 0, 32'h11);
      `AWAIT(reopened === 1'b1, "reopen", 100.0)
      while ((htx_back == 0 || ltx_back == 0) && $realtime < reopen_time + 10.0 * marker_ns) begin
        @(posedge core_clk);
      end
      cycles(20);
      cfg_read(0, 2, sticky);
      cfg_read(TOP, 2, restarts);
      $display("FIGURE reopen closure %0.0f ns: STICKY %h, DESKEW_RESTART port 0 %b, stale htx words %0d (line words %0d to %0d after the last before the closure%s), ltx traffic after %0.2f periods, htx traffic after %0.2f periods",
        closed_ns, sticky, restarts[4:0], stale_words, stale_words > 0 ? stale_first - last_sent : 0,
        stale_words > 0 ? stale_last - last_sent : 0, stale_order ? ", in order" : ", out of order",
        ltx_back > 0 ? (ltx_back - reopen_time) / marker_ns : -1.0, htx_back > 0 ? (htx_back - reopen_time) / marker_ns : -1.0);
      if (stale_words < lowest_stale) lowest_stale = stale_words;
      if (stale_words > highest_stale) highest_stale = stale_words;
      if (ltx_back == 0 || htx_back == 0) begin
        latest_back = 1000.0;
      end else begin
        latest_back = latest_back > (ltx_back - reopen_time) / marker_ns ? latest_back : (ltx_back - reopen_time) / marker_ns;
        latest_back = latest_back > (htx_back - reopen_time) / marker_ns ? latest_back : (htx_back - reopen_time) / marker_ns;
      end
    end
    $display("FIGURE reopen: %0d closures, stale htx words %0d to %0d, traffic on both sides within %0.2f periods",
      closures, lowest_stale, highest_stale, latest_back);
  endtask

  initial begin
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    core_rst_n = 1'b0;
    hrx_rst_n = 2'b00;
    htx_rst_n = 1'b0;
    lrx_rst_n = 1'b0;
    ltx_rst_n = 1'b0;
    hrx_data[0] = '0;
    hrx_data[1] = '0;
    lrx_data = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period=%d", period)) period = 256;
    verbose = $test$plusargs("verbose");
    random_state = mix(seed + 32'h2545_f491) | 1;
    u_core_clock.period_ns = CORE_NS;
    case (test_name)
      "latency": test_latency();
      "drift": test_drift();
      "wander": test_wander();
      "reopen": test_reopen();
      "rate": test_rate();
      default: begin
        $display("doc_probe: no test %s", test_name);
        $fatal(1, "DOC PROBE FAIL");
      end
    endcase
    $display("DOC PROBE DONE %s seed %0d at %0.3f ns", test_name, seed, $realtime);
    $finish;
  end

endmodule
