package gbx_tb_pkg;

  localparam real SERDES_PERIOD_NS = 1.1294;
  localparam int PORTS = 4;
  localparam int HOST_LANES = 8;
  localparam int CLOCKS = 21;

  localparam logic [9:0] AM0 = 10'h2D1;
  localparam logic [9:0] AM1 = 10'h0E6;

  // clock index map
  localparam int CORE_CLOCK = 0;
  localparam int HRX_CLOCK = 1;
  localparam int HTX_CLOCK = 9;
  localparam int LRX_CLOCK = 13;
  localparam int LTX_CLOCK = 17;

  // clock control
  real clock_period [CLOCKS];
  real clock_phase [CLOCKS];
  bit clock_run [CLOCKS];
  real clock_pause [CLOCKS];

  // pseudo-random source, the same in every simulator
  int unsigned run_seed;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // host stream settings
  int bit_offset [HOST_LANES];
  int symbol_position [HOST_LANES];
  int delay_words [HOST_LANES];
  int marker_period [PORTS];

  // host stream progress
  longint word_count [HOST_LANES];
  int current_period [HOST_LANES];
  realtime marker_end_time [HOST_LANES][16];

  // corrupted markers, keyed by lane and period
  logic [119:0] marker_error [longint];

  // symbol of the word after each marker from which the payload repeats the marker's fixed part, or -1
  int marker_copy_symbol [HOST_LANES] = '{default: -1};

  // loopback settings
  int loop_shift [PORTS];
  bit loop_swap [PORTS];

  // line markers still to corrupt on the way back, and how many fixed symbols each
  int line_marker_bad [PORTS];
  int line_marker_symbols;

  // line markers with one wrong bit, sent from a line receive release until the first real marker at least ten
  // words later, and the time at which that marker was sent
  bit line_near_markers [PORTS] = '{default: 1'b0};
  realtime line_marker_time [PORTS];

  // checker control and status, streams 0 to 3 are the line ports and 4 to 11 the host lanes
  localparam int STREAMS = 12;

  bit stream_loose [STREAMS];
  bit stream_may_stop [STREAMS];
  bit stream_may_skip [STREAMS];
  int stream_skips [STREAMS];
  bit stream_midstream [STREAMS];
  bit stream_synced [STREAMS];
  int stream_good_run [STREAMS];
  longint stream_good_words [STREAMS];
  longint stream_zero_words [STREAMS];
  int stream_starts [STREAMS];
  real stream_latency_max [STREAMS];
  real latency_bound_ns;
  realtime ltx_release_time [PORTS];

  bit counting;
  longint counted_words [PORTS];

  // core-cycle latency from the hrx FIFO read to the ltx FIFO write, less the deskew hold
  localparam int LATENCY_LIMIT = 14;

  typedef struct packed {
    logic [119:0] data;
    longint       time_fs;
  } host_read_t;

  typedef struct packed {
    logic [239:0] word;
    longint       time_fs;
    longint       origin_fs_0;
    longint       origin_fs_1;
    int           hold_0;
    int           hold_1;
  } pair_read_t;

  int latency_hrx_probes;
  int latency_ring_probes;
  int latency_ltx_probes;
  host_read_t host_reads [HOST_LANES][$];
  longint ring_write_fs [HOST_LANES][128];
  longint ring_origin_fs [HOST_LANES][128];
  logic [119:0] ring_data [HOST_LANES][128];
  pair_read_t pair_reads [PORTS][$];
  longint latency_gap_fs [PORTS];
  int latency_worst [PORTS];
  longint latency_samples [PORTS];
  longint latency_dropped [PORTS];
  int latency_histogram [PORTS][32];

  function automatic longint now_fs();
    return longint'($realtime * 1.0e6);
  endfunction

  function automatic int core_cycles_between(longint from_fs, longint to_fs);
    return $rtoi((to_fs - from_fs) / (clock_period[CORE_CLOCK] * 1.0e6) + 0.5);
  endfunction

  // which port or lane a probe serves, from the instance name of the block it is bound into
  function automatic int instance_digit(string path, string prefix);
    for (int index = 0; index + prefix.len() < path.len(); index++) begin
      if (path.substr(index, index + prefix.len() - 1) == prefix) begin
        return path[index + prefix.len()] - "0";
      end
    end
    return -1;
  endfunction

  int errors;
  bit verbose;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic longint error_key(int lane, int period);
    return (longint'(lane) << 32) | longint'(period);
  endfunction

  // stream content

  function automatic logic [9:0] payload_symbol(int lane, int period, int word, int symbol);
    int unsigned hash;
    hash = mix(run_seed ^ (lane * 32'h9e37_79b9));
    hash = mix(hash ^ (period * 32'h85eb_ca6b));
    hash = mix(hash ^ (word * 32'hc2b2_ae35) ^ symbol);
    return hash[9:0];
  endfunction

  function automatic logic [9:0] lane_symbol(int number);
    logic [2:0] bits;
    bits = number[2:0];
    return {4'b1001, ~bits, bits};
  endfunction

  function automatic logic [9:0] marker_symbol(int lane, int symbol);
    if (symbol < 4) begin
      return AM0;
    end
    if (symbol < 8) begin
      return AM1;
    end
    return lane_symbol(symbol - 8 + 4 * (lane % 2));
  endfunction

  function automatic logic [9:0] aligned_symbol(int lane, int period, int word, int symbol);
    logic [119:0] flip;
    int from_copy;
    if (word != 0) begin
      from_copy = 12 * word + symbol - 12 - marker_copy_symbol[lane];
      if (marker_copy_symbol[lane] >= 0 && from_copy >= 0 && from_copy < 8) begin
        return marker_symbol(lane, from_copy);
      end
      return payload_symbol(lane, period, word, symbol);
    end
    flip = '0;
    if (marker_error.exists(error_key(lane, period))) begin
      flip = marker_error[error_key(lane, period)];
    end
    return marker_symbol(lane, symbol) ^ flip[10 * symbol +: 10];
  endfunction

  function automatic logic [119:0] aligned_word(int lane, int period, int word);
    logic [119:0] value;
    for (int symbol = 0; symbol < 12; symbol++) begin
      value[10 * symbol +: 10] = aligned_symbol(lane, period, word, symbol);
    end
    return value;
  endfunction

  function automatic logic [239:0] line_word(int port, int period, int word);
    logic [119:0] lower;
    logic [119:0] upper;
    logic [239:0] value;
    lower = aligned_word(2 * port, period, word);
    upper = aligned_word(2 * port + 1, period, word);
    for (int symbol = 0; symbol < 12; symbol++) begin
      value[20 * symbol +: 10] = lower[10 * symbol +: 10];
      value[20 * symbol + 10 +: 10] = upper[10 * symbol +: 10];
    end
    return value;
  endfunction

  function automatic longint first_marker_symbol(int lane);
    return longint'(symbol_position[lane]) + 12 * longint'(delay_words[lane]);
  endfunction

  function automatic logic [9:0] stream_symbol(int lane, longint number);
    longint from_marker;
    longint period_symbols;
    longint rest;
    from_marker = number - first_marker_symbol(lane);
    if (from_marker < 0) begin
      return payload_symbol(lane, -1, int'(number / 12), int'(number % 12));
    end
    period_symbols = 12 * longint'(marker_period[lane / 2]);
    rest = from_marker % period_symbols;
    return aligned_symbol(lane, int'(from_marker / period_symbols), int'(rest / 12), int'(rest % 12));
  endfunction

  // word w of a host lane holds stream bits 120w to 120w+119, and symbol n starts at stream bit 10n plus the bit offset
  function automatic logic [119:0] host_word(int lane, longint word);
    logic [9:0] symbols [13];
    longint first_bit;
    longint first_symbol;
    longint position;
    logic [119:0] value;
    first_bit = 120 * word - bit_offset[lane];
    first_symbol = first_bit < 0 ? -1 : first_bit / 10;
    for (int index = 0; index < 13; index++) begin
      symbols[index] = first_symbol + index < 0 ? 10'd0 : stream_symbol(lane, first_symbol + index);
    end
    for (int index = 0; index < 120; index++) begin
      position = first_bit + index;
      value[index] = position < 0 ? 1'b0 : symbols[position / 10 - first_symbol][position % 10];
    end
    return value;
  endfunction

  // marker period whose last bit lies in this word, or -1
  function automatic int marker_ending_in(int lane, longint word);
    longint last_bit;
    longint period_bits;
    longint distance;
    last_bit = bit_offset[lane] + 10 * first_marker_symbol(lane) + 119;
    period_bits = 120 * longint'(marker_period[lane / 2]);
    distance = 120 * word + 119 - last_bit;
    if (distance < 0 || distance % period_bits >= 120) begin
      return -1;
    end
    return int'(distance / period_bits);
  endfunction

endpackage
