// The bench's workload run with a trace of its dut over a window of full load, for power
module dbf_power_window;
  timeunit 1ns;
  timeprecision 1ps;

  dbf_tb bench ();

  string vcd_file = "";
  int delay_cycles = 2000;
  int window_cycles = 2000;

  // The window opens delay_cycles after the first beat, once all four cores are sending.
  initial begin
    longint start;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("delay_cycles=%d", delay_cycles));
      void'($value$plusargs("window_cycles=%d", window_cycles));
      wait (bench.first_in_cycle >= 0);
      start = bench.first_in_cycle + longint'(delay_cycles);
      wait (bench.cycle == start);
      @(posedge bench.clk);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      $display("load window: from %0.3f ns, cycle %0d", $realtime, bench.cycle);
      repeat (window_cycles) @(posedge bench.clk);
      $display("load window: to %0.3f ns, %0d cycles, %0d blocks checked, %0d errors", $realtime, window_cycles,
               bench.blocks_checked, bench.error_count);
      $dumpflush;
      if (bench.traffic_on == 0 || bench.words_pending == 0)
        $display("POWER HARNESS FAIL: the workload ended inside the window");
      else if (bench.error_count != 0)
        $display("POWER HARNESS FAIL: the bench reported errors");
      else
        $display("POWER HARNESS PASS");
      $finish(0);
    end
  end
endmodule
