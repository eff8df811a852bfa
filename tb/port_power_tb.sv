// Partition testbench wrapped for power, with the steady window of its workload marked.
module port_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LEAD_CYCLES = 1000;        // the workload's own lead-in before it measures
  localparam int WINDOW_CYCLES = 6000;      // inside the 7,880 loaded cycles that it measures

  port_tb bench ();

  // STEADY WINDOW
  // The window opens once both lanes have offered requests for the lead-in.
  initial begin
    wait (bench.req_valid == 2'b11);
    repeat (LEAD_CYCLES) @(posedge bench.clk);
    $display("FIGURE steady_from_ns %0d", $rtoi($realtime));
    repeat (WINDOW_CYCLES) @(posedge bench.clk);
    $display("FIGURE steady_to_ns %0d", $rtoi($realtime));
  end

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
