`timescale 1ns/1fs

module fifo_compare_tb;

  localparam int HRX = 0;
  localparam int LRX = 1;
  localparam realtime SERDES_PERIOD = 1.1294;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime INPUT_BUDGET = 0.450;

  int seed = 1;
  int episodes = 2000;
  int shown = 100;

  logic core_clk;
  logic core_rst_n;
  logic [1:0] serdes_clk;
  logic [1:0] serdes_rst_n;
  logic [239:0] serdes_word [2];

  // clock controls, set by the scheduler
  bit core_run = 1'b1;
  realtime core_period = CORE_PERIOD;
  bit [1:0] serdes_run = 2'b11;
  realtime serdes_high [2] = '{SERDES_PERIOD / 2.0, SERDES_PERIOD / 2.0};

  // one random stream for each process, so a run repeats exactly for its seed
  int plan_state;
  int word_state [2];
  int delay_state [2];

  function automatic int unsigned draw(ref int state, input int unsigned range);
    return $unsigned($random(state)) % range;
  endfunction

  function automatic realtime draw_ns(ref int state, input realtime low, input realtime high);
    return low + (high - low) * draw(state, 1000001) / 1.0e6;
  endfunction

  // clocks stop at whatever level they have when their run bit falls
  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      wait (core_run);
      core_clk = !core_clk;
    end
  end

  for (genvar domain = 0; domain < 2; domain++) begin : g_serdes
    int unsigned serial;

    initial begin
      serdes_clk[domain] = 1'b0;
      #(0.3 + 0.2 * domain);
      forever begin
        #(serdes_clk[domain] ? serdes_high[domain] : SERDES_PERIOD - serdes_high[domain]);
        wait (serdes_run[domain]);
        serdes_clk[domain] = !serdes_clk[domain];
      end
    end

    // word n+1 replaces word n at a random time inside the input budget after rising edge n
    function automatic logic [239:0] next_word();
      serial++;
      return {$random(word_state[domain]), $random(word_state[domain]), $random(word_state[domain]),
              $random(word_state[domain]), $random(word_state[domain]), $random(word_state[domain]),
              $random(word_state[domain]), serial};
    endfunction

    initial begin
      serial = 0;
      serdes_word[domain] = next_word();
    end

    always @(posedge serdes_clk[domain]) begin
      #(draw_ns(delay_state[domain], 0.001, INPUT_BUDGET));
      serdes_word[domain] = next_word();
    end
  end

  // both releases of each FIFO on the same inputs
  logic         hrx_valid [2];
  logic [119:0] hrx_data [2];
  logic         hrx_rst_n [2];
  logic         hrx_overflow [2];
  logic         lrx_valid [2];
  logic [239:0] lrx_data [2];
  logic         lrx_rst_n [2];
  logic         lrx_overflow [2];

  gbx_hrx_fifo_r11 u_hrx_r11 (
    .hrx_clk    (serdes_clk[HRX]),
    .hrx_rst_n  (serdes_rst_n[HRX]),
    .hrx_data   (serdes_word[HRX][119:0]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .rd_valid   (hrx_valid[0]),
    .rd_data    (hrx_data[0]),
    .rd_rst_n   (hrx_rst_n[0]),
    .overflow   (hrx_overflow[0])
  );

  gbx_hrx_fifo u_hrx_r12 (
    .hrx_clk    (serdes_clk[HRX]),
    .hrx_rst_n  (serdes_rst_n[HRX]),
    .hrx_data   (serdes_word[HRX][119:0]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .rd_valid   (hrx_valid[1]),
    .rd_data    (hrx_data[1]),
    .rd_rst_n   (hrx_rst_n[1]),
    .overflow   (hrx_overflow[1])
  );

  gbx_lrx_fifo_r11 u_lrx_r11 (
    .lrx_clk    (serdes_clk[LRX]),
    .lrx_rst_n  (serdes_rst_n[LRX]),
    .lrx_data   (serdes_word[LRX]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .rd_valid   (lrx_valid[0]),
    .rd_data    (lrx_data[0]),
    .rd_rst_n   (lrx_rst_n[0]),
    .overflow   (lrx_overflow[0])
  );

  gbx_lrx_fifo u_lrx_r12 (
    .lrx_clk    (serdes_clk[LRX]),
    .lrx_rst_n  (serdes_rst_n[LRX]),
    .lrx_data   (serdes_word[LRX]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .rd_valid   (lrx_valid[1]),
    .rd_data    (lrx_data[1]),
    .rd_rst_n   (lrx_rst_n[1]),
    .overflow   (lrx_overflow[1])
  );

  // comparison on every core cycle, after the outputs have settled
  int differences;
  int unknown_words;
  longint cycles;
  longint words [2];
  longint overflows [2];
  bit comparing;

  string episode = "start";
  int excluded [2];

  // Release 1.2 writes an entry half a cycle before release 1.1 (specification, Receive capture, and interface
  // specification, First word after a reset). The read register loads while in reset, so a reset in that half
  // cycle can show the early word with rd_valid low. Such a word is excluded, and only with rd_valid low.
  logic [239:0] pin_word [2];
  logic [239:0] entry_word [2];
  bit written_near_reset [2][logic [239:0]];

  for (genvar domain = 0; domain < 2; domain++) begin : g_entry_word
    always @(negedge serdes_clk[domain]) begin
      entry_word[domain] = domain == HRX ? serdes_word[domain] : pin_word[domain];
      pin_word[domain] = serdes_word[domain];
      if (!(serdes_rst_n[domain] && core_rst_n)) note_entry_word(domain);
    end

    always @(negedge serdes_rst_n[domain] or negedge core_rst_n) begin
      if (serdes_clk[domain] === 1'b0) note_entry_word(domain);
    end
  end

  function automatic void note_entry_word(int domain);
    logic [239:0] word = entry_word[domain];
    if (domain == HRX) word[239:120] = '0;
    if (!$isunknown(word)) written_near_reset[domain][word] = 1'b1;
  endfunction

  function automatic void differ(string fifo, string output_name, logic [239:0] old_value,
                                 logic [239:0] new_value, logic valid, logic rst_n);
    differences++;
    if (differences <= shown) begin
      $display("fifo_compare: %s %s differs at %0.3f ns in %s, rd_valid %b rd_rst_n %b: release 1.1 %h, release 1.2 %h",
               fifo, output_name, $realtime, episode, valid, rst_n, old_value, new_value);
    end
  endfunction

  function automatic void compare(string fifo, int index, logic old_valid, logic new_valid,
                                  logic [239:0] old_data, logic [239:0] new_data, logic old_rst_n,
                                  logic new_rst_n, logic old_overflow, logic new_overflow);
    if (old_valid !== new_valid) differ(fifo, "rd_valid", old_valid, new_valid, old_valid, old_rst_n);
    if (old_data !== new_data) begin
      if (old_valid === 1'b0 && new_valid === 1'b0 && written_near_reset[index].exists(new_data)) begin
        excluded[index]++;
        if (excluded[index] <= shown) begin
          $display("fifo_compare: %s rd_data excluded at %0.3f ns in %s, rd_valid 0: release 1.1 %h, release 1.2 %h",
                   fifo, $realtime, episode, old_data, new_data);
        end
      end else begin
        differ(fifo, "rd_data", old_data, new_data, old_valid, old_rst_n);
      end
    end
    if (old_rst_n !== new_rst_n) differ(fifo, "rd_rst_n", old_rst_n, new_rst_n, old_valid, old_rst_n);
    if (old_overflow !== new_overflow) differ(fifo, "overflow", old_overflow, new_overflow, old_valid, old_rst_n);

    if (old_valid === 1'b1 && new_valid === 1'b1) begin
      words[index]++;
      if ($isunknown(old_data) || $isunknown(new_data)) begin
        unknown_words++;
        if (unknown_words <= shown) begin
          $display("fifo_compare: %s reads an unknown word at %0.3f ns", fifo, $realtime);
        end
      end
    end
    if (old_overflow === 1'b1 && new_overflow === 1'b1) begin
      overflows[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (comparing) begin
      cycles++;
      compare("hrx", HRX, hrx_valid[0], hrx_valid[1], hrx_data[0], hrx_data[1], hrx_rst_n[0],
              hrx_rst_n[1], hrx_overflow[0], hrx_overflow[1]);
      compare("lrx", LRX, lrx_valid[0], lrx_valid[1], lrx_data[0], lrx_data[1], lrx_rst_n[0],
              lrx_rst_n[1], lrx_overflow[0], lrx_overflow[1]);
    end
  end

  // episodes
  localparam int KINDS = 8;
  localparam string KIND_NAMES [KINDS] = '{"hrx reset", "lrx reset", "core reset", "read stall",
                                          "slow read", "hrx stop", "lrx stop", "run"};
  int done [KINDS];
  int stopped_in_reset;

  task automatic serdes_reset(int domain);
    #(draw_ns(plan_state, 0.0, SERDES_PERIOD));
    serdes_rst_n[domain] = 1'b0;
    #(draw_ns(plan_state, 2.5, 20.0) * SERDES_PERIOD);

    // a clock may stop once its domain is in reset
    if (draw(plan_state, 3) == 0) begin
      serdes_run[domain] = 1'b0;
      #(draw_ns(plan_state, 2.0, 60.0));
      serdes_run[domain] = 1'b1;
      #(draw_ns(plan_state, 0.0, 4.0) * SERDES_PERIOD);
      stopped_in_reset++;
    end
    serdes_rst_n[domain] = 1'b1;
  endtask

  task automatic core_reset();
    #(draw_ns(plan_state, 0.0, CORE_PERIOD));
    core_rst_n = 1'b0;
    #(draw_ns(plan_state, 2.5, 20.0) * CORE_PERIOD);
    if (draw(plan_state, 3) == 0) begin
      core_run = 1'b0;
      #(draw_ns(plan_state, 2.0, 60.0));
      core_run = 1'b1;
      #(draw_ns(plan_state, 0.0, 4.0) * CORE_PERIOD);
      stopped_in_reset++;
    end
    core_rst_n = 1'b1;
  endtask

  task automatic stop_clock(int domain, realtime low, realtime high);
    #(draw_ns(plan_state, 0.0, SERDES_PERIOD));
    if (domain < 0) core_run = 1'b0;
    else serdes_run[domain] = 1'b0;
    #(draw_ns(plan_state, low, high));
    if (domain < 0) core_run = 1'b1;
    else serdes_run[domain] = 1'b1;
  endtask

  initial begin
    int kind;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("shown=%d", shown));
    plan_state = seed;
    for (int domain = 0; domain < 2; domain++) begin
      word_state[domain] = seed * 7 + 2 * domain + 1;
      delay_state[domain] = seed * 7 + 2 * domain + 2;
    end

    core_rst_n = 1'b0;
    serdes_rst_n = '0;
    #(draw_ns(plan_state, 5.0, 8.0));
    serdes_rst_n[HRX] = 1'b1;
    #(draw_ns(plan_state, 0.0, 2.0));
    serdes_rst_n[LRX] = 1'b1;
    #(draw_ns(plan_state, 0.0, 2.0));
    core_rst_n = 1'b1;
    #20.0;
    comparing = 1'b1;

    repeat (episodes) begin
      // duty cycle of each receive clock within 45% to 55%
      for (int domain = 0; domain < 2; domain++) begin
        serdes_high[domain] = SERDES_PERIOD * draw_ns(plan_state, 0.45, 0.55);
      end

      kind = draw(plan_state, KINDS);
      episode = KIND_NAMES[kind];
      case (kind)
        0: serdes_reset(HRX);
        1: serdes_reset(LRX);
        2: core_reset();
        3: stop_clock(-1, 10.0, 60.0);
        4: begin
          core_period = draw_ns(plan_state, 1.2, 3.0);
          #(draw_ns(plan_state, 40.0, 200.0));
          core_period = CORE_PERIOD;
        end
        5: stop_clock(HRX, 1.0, 40.0);
        6: stop_clock(LRX, 1.0, 40.0);
        default: ;
      endcase
      done[kind]++;
      episode = kind == KINDS - 1 ? "run" : {"run after ", KIND_NAMES[kind]};
      #(draw_ns(plan_state, 15.0, 60.0));
    end
    #30.0;

    $display("fifo_compare: seed %0d, %0d episodes, %0d core cycles, %0d clocks stopped in reset",
             seed, episodes, cycles, stopped_in_reset);
    for (int index = 0; index < KINDS; index++) begin
      $display("fifo_compare: %0d x %s", done[index], KIND_NAMES[index]);
    end
    if (unknown_words > 0) begin
      $display("fifo_compare: %0d valid words unknown", unknown_words);
    end
    if (words[HRX] == 0 || words[LRX] == 0 || overflows[HRX] == 0 || overflows[LRX] == 0) begin
      $display("fifo_compare: a FIFO read no word or gave no overflow pulse");
      differences++;
    end

    if (differences == 0 && unknown_words == 0) begin
      $write("FIFO COMPARE PASS: hrx %0d words %0d overflow pulses, ", words[HRX], overflows[HRX]);
      $write("lrx %0d words %0d overflow pulses, %0d core cycles, ", words[LRX], overflows[LRX], cycles);
      $display("rd_data with rd_valid low excluded: hrx %0d, lrx %0d", excluded[HRX], excluded[LRX]);
    end else begin
      $display("FIFO COMPARE FAIL: %0d differences, %0d unknown words", differences, unknown_words);
      $fatal(1, "the releases differ on the read side");
    end
    $finish;
  end

endmodule
