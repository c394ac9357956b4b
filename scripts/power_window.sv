// ---------------------------------------------------------------------------
// power_window.sv  Testbench wrapper that dumps activity for power
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module power_window;

  quendar_spe_tb bench ();

  // Sweep edges
  always @(posedge bench.nc_sweep_busy)
    $display("POWER sweep_start_ns %0.3f", $realtime);

  always @(negedge bench.nc_sweep_busy)
    $display("POWER sweep_end_ns %0.3f", $realtime);

  // Dump window
  string vcd_file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER FAIL no dump window");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      $display("POWER dump_from_ns %0.3f", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dump_to_ns %0.3f", $realtime);
      $finish;
    end
  end

endmodule
