module power_bench;
  string dump;
  string stop;

  klaipeda_gbx_tb tb ();

  // the testbench writes no files, so the activity of its design is dumped from here
  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, tb.dut);
    end
  end

  // The dump always starts at time zero, so the activity of the workload's counting window is the
  // difference of two runs that stop where the window opens and where it closes.
  initial begin
    if ($value$plusargs("stop=%s", stop)) begin
      if (stop == "open") begin
        @(posedge gbx_tb_pkg::counting);
      end else begin
        @(negedge gbx_tb_pkg::counting);
      end
      $display("POWER STOP %s at %0t", stop, $realtime);
      $finish;
    end
  end
endmodule
