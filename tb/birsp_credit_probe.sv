// Watch on the BIRsp route's credit for the places next to each partition.
module birsp_credit_probe (
  input logic            clk,
  input logic            rst_n,
  input logic [7:0]      has_credit,
  input logic [7:0][2:0] credit
);

  int lowest [8];

  initial
    for (int port = 0; port < 8; port++)
      lowest[port] = 8;

  // A partition that runs out of places ends the run, since no bench run may
  // reach that state while the partitions take a BIRsp in every cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 8; port++) begin
        if (int'(credit[port]) < lowest[port]) begin
          lowest[port] = int'(credit[port]);
          $display("BIRSP CREDIT partition %0d down to %0d at %0t", port, lowest[port], $realtime);
        end
        if (has_credit[port] !== 1'b1) begin
          $display("BIRSP CREDIT partition %0d has no free place at %0t", port, $realtime);
          $display("BENCH FAIL");
          $finish;
        end
      end
    end
  end

endmodule

bind top_birsp_route birsp_credit_probe u_credit_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .has_credit (has_credit),
  .credit     (credit)
);
