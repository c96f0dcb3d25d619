module power_bench;
  string dump;

  klaipeda_gbx_tb tb ();

  // the testbench writes no files, so the activity of its design is dumped from here
  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, tb.dut);
    end
  end
endmodule
