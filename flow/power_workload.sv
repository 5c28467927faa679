module power_workload;

  furling_lwc_tb bench ();

  string dump_file;

  initial begin
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
