// Reset synchronizer and reset pipeline to the west units and the partitions.
module top_reset (
  input  logic       clk,
  input  logic       rst_n,       // asynchronous, from the pin
  output logic       rst_west_n,
  output logic [7:0] rst_port_n,
  output logic       rst_early_n   // one cycle ahead of the leaves
);

  logic rst_sync_n;
  logic rst_root_n;

  // SYNCHRONIZER
  // Both edges of rst_n are synchronized, because the kit's scan flops have
  // no asynchronous reset. rst_n must stay low for at least seven cycles:
  // two in the synchronizer, two in the pipeline below, one in the spine
  // lanes and in each partition, and two for the synchronous resets and the
  // clock gates that it forces open.
  fch_sync u_sync (
    .clk      (clk),
    .rst_n    (1'b1),      // it carries the reset itself
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  // PIPELINE
  // Every leaf is two flops behind the synchronizer, so the west units and
  // all eight partitions enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    rst_root_n <= rst_sync_n;
  end

  // A register that takes this early copy as its reset is 0 in every cycle
  // in which the leaves hold reset, so outputs need no gate behind them.
  assign rst_early_n = rst_root_n;

  always_ff @(posedge clk) begin
    rst_west_n <= rst_root_n;
  end

  // One flop per partition, placed in the spine next to it
  always_ff @(posedge clk) begin
    rst_port_n <= {8{rst_root_n}};
  end

endmodule
