// Sum of the partitions' credit returns per host and class.
module top_credit_merge (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_early_n,
  input  logic           test_mode,

  // From the spine, two slots per partition
  input  logic [7:0][1:0] crd_valid,
  input  logic [7:0][7:0] crd_host,
  input  logic [7:0][1:0] crd_class,

  // Hosts
  output logic [79:0]    host_crd_read,
  output logic [79:0]    host_crd_other
);

  logic [15:0]      slot_valid;
  logic [15:0][3:0] slot_host;
  logic [15:0]      slot_class;
  logic [31:0][3:0] north_sum;      // host * 2 + class, partitions 0 to 3
  logic [31:0][3:0] south_sum;      // partitions 4 to 7
  logic             sum_busy;
  logic             total_busy;

  // WEST STAGE
  logic west_clk;

  fch_clkgate u_west_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((|crd_valid) | (|slot_valid)),
    .test_mode   (test_mode),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= crd_valid;
    end
  end

  always_ff @(posedge west_clk) begin
    for (int port = 0; port < 8; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_host[2*port + slot]  <= crd_host[port][4*slot +: 4];
        slot_class[2*port + slot] <= crd_class[port][slot];
      end
    end
  end

  // FIRST SUM
  logic sum_clk;

  fch_clkgate u_sum_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((|slot_valid) | sum_busy),
    .test_mode   (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      north_sum <= '0;
      south_sum <= '0;
      sum_busy  <= 1'b0;
    end else begin
      for (int bin = 0; bin < 32; bin++) begin
        north_sum[bin] <= count_slots(slot_valid[7:0], slot_host[7:0], slot_class[7:0], 5'(bin));
        south_sum[bin] <= count_slots(slot_valid[15:8], slot_host[15:8], slot_class[15:8], 5'(bin));
      end
      sum_busy <= |slot_valid;
    end
  end

  // SECOND SUM
  // The totals are the outputs, so they take the early reset.
  logic             total_clk;
  logic [31:0][4:0] total;

  fch_clkgate u_total_gate (
    .clk         (clk),
    .rst_n       (rst_early_n),
    .enable      (sum_busy | total_busy),
    .test_mode   (test_mode),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (!rst_early_n) begin
      total      <= '0;
      total_busy <= 1'b0;
    end else begin
      for (int bin = 0; bin < 32; bin++) begin
        total[bin] <= 5'(north_sum[bin]) + 5'(south_sum[bin]);
      end
      total_busy <= sum_busy;
    end
  end

  for (genvar host = 0; host < 16; host++) begin : g_host
    assign host_crd_read[5*host +: 5]  = total[2*host];
    assign host_crd_other[5*host +: 5] = total[2*host + 1];
  end

  function automatic logic [3:0] count_slots(
    input logic [7:0]      valid,
    input logic [7:0][3:0] host,
    input logic [7:0]      class_bit,
    input logic [4:0]      bin
  );
    logic [3:0] count;
    count = '0;
    for (int slot = 0; slot < 8; slot++) begin
      count = count + 4'(valid[slot] & ({host[slot], class_bit[slot]} == bin));
    end
    return count;
  endfunction

endmodule
