// Top testbench wrapped for power, ending the run where the activity window closes.
module fch_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  fch_tb bench ();

  // POWER RUN END
  initial begin
    real stop_ns;
    if ($value$plusargs("power_to_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW END %0d", $rtoi($realtime));
      $finish;
    end
  end

endmodule
