// Top-level testbench with the activity dump of one power window
`timescale 1ns/1ps

module rxfec_power_top;

  rxfec_tb bench ();

  string saif_file;
  real start_ns;
  real end_ns;

  // The SAIF writer counts from its opening until the run ends, so a run
  // dumps one window and stops at its end. Without the plusargs the bench
  // runs to its own finish, which gives the window times.
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns))
        $fatal(1, "+saif needs +window_start_ns and +window_end_ns");
      #(start_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW START %.1f", $realtime);
      #(end_ns - start_ns);
      $display("POWER WINDOW END %.1f", $realtime);
      $finish;
    end
  end

endmodule
