// Power runs of ring_tb as it stands, with a VCD of the design under test.
module power_tb;

  ring_tb bench ();

  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
