// Runs the top-level testbench and dumps the activity of the nets of its design.
module power_activity_tb;
  timeunit 1ns;
  timeprecision 1ps;

  cabac_enc_tb bench ();

  // ACTIVITY DUMP
  // Only the design's top-level nets are dumped. In a flat netlist they give every pin its activity, at less
  // than half the size of a dump with every cell's ports. The window is cut where the dump is read.
  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file))
      $fatal(1, "power_activity_tb: give +vcd=FILE");
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

endmodule
