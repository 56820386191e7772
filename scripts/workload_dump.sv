// Workload activity dump
`timescale 1ns/1ps

module workload_dump;

  bpc_channel_tb bench ();

  // Dump the nets of the design's top level only. The cells' own ports and
  // nets would multiply the file, and the power tool spreads each net's
  // record over the pins on it.
  initial begin
    string file_name;
    if (!$value$plusargs("vcd=%s", file_name))
      $fatal(1, "workload dump: no +vcd=FILE given");
    $display("workload dump: writing %s", file_name);
    $dumpfile(file_name);
    $dumpvars(1, bench.dut);
  end

endmodule
