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
