// Probes for the core-cycle latency, bound into the RTL blocks that hold the hrx FIFO read, the ring macros' ports and
// the ltx FIFO write. Sign-off's bench may not reach inside the design, so this file is left out of the bench's file
// list and compiled only by tests/latency_stage/run.sh. Without it, the bench says that the latency was not measured.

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
