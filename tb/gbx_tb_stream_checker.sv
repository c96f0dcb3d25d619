module gbx_tb_stream_checker #(
  parameter bit LINE = 1'b1,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic [239:0] data
);

  import gbx_tb_pkg::*;

  localparam int STREAM = LINE ? INDEX : PORTS + INDEX;
  localparam int LOWER_LANE = LINE ? 2 * INDEX : INDEX;
  localparam int UPPER_LANE = LINE ? 2 * INDEX + 1 : INDEX;
  localparam string NAME = LINE ? "ltx" : "htx";

  int period;
  int word;
  int candidate_period [$];
  int candidate_word [$];
  bit after_zero;
  bit candidate_after_zero;
  realtime last_edge;
  realtime candidate_edge;

  function automatic int periods();
    return marker_period[LOWER_LANE / 2];
  endfunction

  function automatic logic [239:0] expected(int at_period, int at_word);
    if (LINE) begin
      return line_word(INDEX, at_period, at_word);
    end
    return {120'd0, aligned_word(INDEX, at_period, at_word)};
  endfunction

  function automatic void take_good();
    stream_good_run[STREAM]++;
    stream_good_words[STREAM]++;
    if (LINE && counting) begin
      counted_words[INDEX]++;
    end
  endfunction

  function automatic void step(inout int at_period, inout int at_word);
    at_word++;
    if (at_word == periods()) begin
      at_word = 0;
      at_period++;
    end
  endfunction

  // the lagging lane's marker end is where the line word could first be made
  function automatic void measure_start(int at_period);
    real latency;
    realtime ready;
    ready = marker_end_time[LOWER_LANE][at_period % 16];
    if (marker_end_time[UPPER_LANE][at_period % 16] > ready) begin
      ready = marker_end_time[UPPER_LANE][at_period % 16];
    end
    latency = candidate_edge - ready;
    if (ready < ltx_release_time[INDEX]) begin
      fail($sformatf("ltx %0d: started at marker period %0d, which its lagging lane delivered at %0.3f ns, before the ltx reset ended at %0.3f ns", INDEX, at_period, ready, ltx_release_time[INDEX]));
      return;
    end
    if (verbose) begin
      $display("%0.3f ns: %s %0d starts at marker period %0d, launched %0.3f ns, lagging lane ready %0.3f ns, latency %0.3f ns", $realtime, NAME, INDEX, at_period, candidate_edge, ready, latency);
    end
    if (latency > stream_latency_max[STREAM]) begin
      stream_latency_max[STREAM] = latency;
    end
    if (latency < 0.0 || latency > latency_bound_ns) begin
      fail($sformatf("%s %0d: marker period %0d left %0.3f ns after its lagging lane delivered it, bound %0.3f ns", NAME, INDEX, at_period, latency, latency_bound_ns));
    end
  endfunction

  function automatic void find_candidates(logic [239:0] value);
    int newest;
    int from_word;
    int to_word;
    newest = current_period[LOWER_LANE] > current_period[UPPER_LANE] ? current_period[LOWER_LANE] : current_period[UPPER_LANE];
    from_word = 0;
    to_word = stream_midstream[STREAM] ? periods() - 1 : 0;
    candidate_period.delete();
    candidate_word.delete();
    for (int at_period = newest - 5; at_period <= newest; at_period++) begin
      for (int at_word = from_word; at_word <= to_word; at_word++) begin
        if (value[9:0] == aligned_symbol(LOWER_LANE, at_period, at_word, 0) && value == expected(at_period, at_word)) begin
          candidate_period.push_back(at_period);
          candidate_word.push_back(at_word);
        end
      end
    end
  endfunction

  // a FIFO that overflows drops words, so the stream may jump ahead, but never back
  function automatic bit skip_to(logic [239:0] value);
    int at_period;
    int at_word;
    at_period = period;
    at_word = word;
    for (int skipped = 0; skipped < 8; skipped++) begin
      step(at_period, at_word);
      if (value == expected(at_period, at_word)) begin
        period = at_period;
        word = at_word;
        stream_skips[STREAM]++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check(logic [239:0] value);
    int kept;

    // running stream
    if (stream_synced[STREAM]) begin
      step(period, word);
      if (value == expected(period, word) || (stream_may_skip[STREAM] && skip_to(value))) begin
        take_good();
        return;
      end
      stream_synced[STREAM] = 1'b0;
      stream_good_run[STREAM] = 0;
      if (!stream_loose[STREAM] && !(stream_may_stop[STREAM] && value == '0)) begin
        fail($sformatf("%s %0d: word %0d of marker period %0d is wrong (got %h, expected %h)", NAME, INDEX, word, period, value, expected(period, word)));
      end
    end

    // second word after a possible start
    if (candidate_period.size() > 0) begin
      kept = -1;
      for (int index = 0; index < candidate_period.size(); index++) begin
        period = candidate_period[index];
        word = candidate_word[index];
        step(period, word);
        if (value == expected(period, word)) begin
          kept = index;
          break;
        end
      end
      if (kept >= 0) begin
        if (candidate_after_zero && candidate_word[kept] == 0) begin
          stream_starts[STREAM]++;
          if (LINE) begin
            measure_start(candidate_period[kept]);
          end
        end
        candidate_period.delete();
        candidate_word.delete();
        stream_synced[STREAM] = 1'b1;
        take_good();
        take_good();
        return;
      end
      candidate_period.delete();
      candidate_word.delete();
      if (!stream_loose[STREAM] && !(stream_may_stop[STREAM] && value == '0)) begin
        fail($sformatf("%s %0d: a marker word was not followed by its next word (got %h)", NAME, INDEX, value));
      end
    end

    // idle or a new start
    if (value == '0) begin
      stream_zero_words[STREAM]++;
      stream_good_run[STREAM] = 0;
      return;
    end
    find_candidates(value);
    candidate_edge = last_edge;
    candidate_after_zero = after_zero;
    if (candidate_period.size() == 0) begin
      if (!stream_loose[STREAM]) begin
        fail($sformatf("%s %0d: word %h is neither zero nor the start of a marker period", NAME, INDEX, value));
      end
    end
  endfunction

  // sampled at the edge, so each word is checked one edge after it was launched
  always @(posedge clk) begin
    check(data);
    after_zero = data == '0;
    last_edge = $realtime;
  end

endmodule

// latency probes, bound into the RTL blocks that hold the hrx FIFO read, the ring macros' ports and the ltx FIFO
// write. A netlist has none of these blocks, so the probes are absent there and the bench says so

module gbx_tb_hrx_probe (
  input  logic         clk,
  input  logic         valid,
  input  logic [119:0] data
);

  import gbx_tb_pkg::*;

  int port;
  int lane;
  longint last_edge_fs;
  longint now;

  initial begin
    port = instance_digit($sformatf("%m"), "u_port_");
    lane = 2 * port + instance_digit($sformatf("%m"), "u_hrx_fifo_");
    if (port < 0 || lane < 2 * port) begin
      fail($sformatf("latency probe %m: no port or lane number in its instance name"));
    end
    latency_hrx_probes++;
    last_edge_fs = -1;
  end

  // the read register was loaded on the previous edge of the port's clock
  always @(posedge clk) begin
    now = now_fs();
    if (port >= 0 && lane >= 2 * port) begin
      if (last_edge_fs >= 0 && core_cycles_between(last_edge_fs, now) > 1) begin
        latency_gap_fs[port] = now;
      end
      if (valid && last_edge_fs >= 0) begin
        host_reads[lane].push_back('{data: data, time_fs: last_edge_fs});
      end
      while (host_reads[lane].size() > 0 && core_cycles_between(host_reads[lane][0].time_fs, now) > 64) begin
        void'(host_reads[lane].pop_front());
      end
    end
    last_edge_fs = now;
  end

endmodule

module gbx_tb_ring_probe (
  input  logic                 clk,
  input  logic [1:0]           write_enable,
  input  logic [1:0][6:0]      write_address,
  input  logic [1:0][127:0]    write_data,
  input  logic [1:0]           read_enable,
  input  logic [1:0][6:0]      read_address
);

  import gbx_tb_pkg::*;

  int port;
  longint last_edge_fs;
  longint now;

  initial begin
    port = instance_digit($sformatf("%m"), "u_deskew_");
    if (port < 0) begin
      fail($sformatf("latency probe %m: no port number in its instance name"));
    end
    latency_ring_probes++;
    last_edge_fs = -1;
  end

  // the read that made an aligned word: the first of the two consecutive hrx reads it is shifted out of
  function automatic longint origin(int lane, logic [119:0] value);
    int shift;
    logic [239:0] pair;
    shift = 10 * symbol_position[lane] + bit_offset[lane];
    for (int index = 0; index + 1 < host_reads[lane].size(); index++) begin
      pair = {host_reads[lane][index + 1].data, host_reads[lane][index].data};
      if (120'(pair >> shift) == value) begin
        origin = host_reads[lane][index].time_fs;
        for (int drop = 0; drop <= index; drop++) begin
          void'(host_reads[lane].pop_front());
        end
        return origin;
      end
    end
    return -1;
  endfunction

  function automatic logic [239:0] interleave(logic [119:0] lower, logic [119:0] upper);
    logic [239:0] value;
    for (int symbol = 0; symbol < 12; symbol++) begin
      value[20 * symbol +: 10] = lower[10 * symbol +: 10];
      value[20 * symbol + 10 +: 10] = upper[10 * symbol +: 10];
    end
    return value;
  endfunction

  // the macros write and read on this edge; an entry is never read on the edge that writes it
  always @(posedge clk) begin
    int lane;
    int address;
    pair_read_t pair;
    now = now_fs();
    if (port >= 0) begin
      if (last_edge_fs >= 0 && core_cycles_between(last_edge_fs, now) > 1) begin
        latency_gap_fs[port] = now;
      end
      if (read_enable == 2'b11) begin
        pair.word = interleave(ring_data[2 * port][read_address[0]], ring_data[2 * port + 1][read_address[1]]);
        pair.time_fs = now;
        pair.origin_fs_0 = ring_origin_fs[2 * port][read_address[0]];
        pair.origin_fs_1 = ring_origin_fs[2 * port + 1][read_address[1]];
        pair.hold_0 = core_cycles_between(ring_write_fs[2 * port][read_address[0]], now) - 1;
        pair.hold_1 = core_cycles_between(ring_write_fs[2 * port + 1][read_address[1]], now) - 1;
        pair_reads[port].push_back(pair);
      end else if (read_enable != 2'b00) begin
        fail($sformatf("deskew %0d read one lane's ring alone (read enables %b)", port, read_enable));
      end
      for (int side = 0; side < 2; side++) begin
        if (write_enable[side]) begin
          lane = 2 * port + side;
          address = write_address[side];
          ring_write_fs[lane][address] = now;
          ring_data[lane][address] = write_data[side][119:0];
          ring_origin_fs[lane][address] = origin(lane, write_data[side][119:0]);
        end
      end
      while (pair_reads[port].size() > 0 && core_cycles_between(pair_reads[port][0].time_fs, now) > 64) begin
        void'(pair_reads[port].pop_front());
      end
    end
    last_edge_fs = now;
  end

endmodule

module gbx_tb_ltx_probe (
  input  logic         clk,
  input  logic         write,
  input  logic [239:0] data
);

  import gbx_tb_pkg::*;

  int port;
  longint last_edge_fs;
  longint now;

  initial begin
    port = instance_digit($sformatf("%m"), "u_port_");
    if (port < 0) begin
      fail($sformatf("latency probe %m: no port number in its instance name"));
    end
    latency_ltx_probes++;
    last_edge_fs = -1;
  end

  function automatic void take(longint origin_fs, int hold, int side);
    int cycles;
    if (origin_fs < 0 || origin_fs < latency_gap_fs[port]) begin
      latency_dropped[port]++;
      return;
    end
    cycles = core_cycles_between(origin_fs, now) - hold;
    latency_samples[port]++;
    latency_histogram[port][cycles < 0 ? 0 : (cycles > 31 ? 31 : cycles)]++;
    if (cycles > latency_worst[port]) begin
      latency_worst[port] = cycles;
    end
    if (cycles > LATENCY_LIMIT || cycles < 0) begin
      fail($sformatf("latency: a word of host lane %0d took %0d core cycles from its hrx FIFO read to the ltx %0d FIFO write, not counting %0d of deskew hold, limit %0d",
                     2 * port + side, cycles, port, hold, LATENCY_LIMIT));
    end
  endfunction

  // the FIFO entry is written on this edge
  always @(posedge clk) begin
    int found;
    now = now_fs();
    if (port >= 0) begin
      if (last_edge_fs >= 0 && core_cycles_between(last_edge_fs, now) > 1) begin
        latency_gap_fs[port] = now;
      end
      if (write) begin
        found = -1;
        for (int index = 0; index < pair_reads[port].size(); index++) begin
          if (pair_reads[port][index].word == data) begin
            found = index;
            break;
          end
        end
        if (found >= 0) begin
          take(pair_reads[port][found].origin_fs_0, pair_reads[port][found].hold_0, 0);
          take(pair_reads[port][found].origin_fs_1, pair_reads[port][found].hold_1, 1);
          for (int drop = 0; drop <= found; drop++) begin
            void'(pair_reads[port].pop_front());
          end
        end
      end
    end
    last_edge_fs = now;
  end

endmodule

bind gbx_hrx_fifo gbx_tb_hrx_probe u_latency_probe (
  .clk   (core_clk),
  .valid (rd_valid),
  .data  (rd_data)
);

bind gbx_deskew gbx_tb_ring_probe u_latency_probe (
  .clk           (clk),
  .write_enable  (ring_write_enable),
  .write_address (ring_write_address),
  .write_data    (ring_write_data),
  .read_enable   (ring_read_enable),
  .read_address  (ring_read_address)
);

bind gbx_ltx_fifo gbx_tb_ltx_probe u_latency_probe (
  .clk   (core_clk),
  .write (write),
  .data  (wr_data)
);
