`timescale 1ns/1ps

module power_harness;

  mwl_top_tb bench ();

  // The testbench writes no files, so its design is dumped from here.
  string dump_file = "activity.vcd";

  initial begin
    if ($value$plusargs("dump=%s", dump_file))
      ;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
