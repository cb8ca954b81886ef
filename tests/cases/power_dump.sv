`timescale 1ns/1ps

module power_dump;

  bejar_cvk_tb bench ();

  logic window_closed = 1'b0;

  // The design's activity is dumped from the window's start to its end, and
  // the run stops there. The marker at the end gives the dump a last time
  // stamp exactly at the end of the window.
  initial begin : window
    string dump_file;
    longint from_ps;
    longint to_ps;
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ps=%d", from_ps) || !$value$plusargs("dump_to_ps=%d", to_ps)
          || to_ps <= from_ps) begin
        $display("DUMP ERROR: no window");
        $finish;
      end
      $dumpfile(dump_file);
      #(real'(from_ps) / 1000.0);
      $dumpvars(0, bench.dut);
      $dumpvars(1, window_closed);
      #(real'(to_ps - from_ps) / 1000.0);
      window_closed = 1'b1;
      $display("DUMP DONE %0d ps to %0d ps", from_ps, to_ps);
      #0 $finish;
    end
  end

endmodule
