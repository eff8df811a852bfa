// BIST start pulse to the partitions and collection of their results.
module top_test (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_early_n,
  input  logic       test_mode,

  // Pins
  input  logic       bist_start,     // level
  output logic       bist_done,
  output logic       bist_fail,

  // To and from the spine
  output logic       start_pulse,
  input  logic [7:0] port_done,
  input  logic [7:0] port_fail,

  // Per partition, for the BIST register
  output logic [7:0] done_each,
  output logic [7:0] fail_each
);

  // START EDGE
  // The level is sampled on every edge, in reset too, so a level that rises
  // during reset starts nothing.
  logic start_sample;
  logic start_previous;

  always_ff @(posedge clk) begin
    start_sample   <= bist_start;
    start_previous <= start_sample;
  end

  // RESULTS
  logic control_clk;
  logic control_enable;

  assign control_enable = ~rst_early_n
                        | (start_sample & ~start_previous)
                        | start_pulse
                        | (|(port_done ^ done_each))
                        | (|(port_fail ^ fail_each));

  fch_clkgate u_control_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (control_enable),
    .test_mode   (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      done_each   <= '0;
      fail_each   <= '0;
    end else begin
      start_pulse <= start_sample & ~start_previous;
      done_each   <= port_done;
      fail_each   <= port_fail;
    end
  end

  // The pins are registered beside the per-partition copies, from the same
  // spine outputs.
  always_ff @(posedge control_clk) begin
    if (!rst_early_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= &port_done;
      bist_fail <= |port_fail;
    end
  end

endmodule
