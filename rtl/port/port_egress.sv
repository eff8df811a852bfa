// Device-side grant register and the credit-return slots, with pending returns of failed headers.
module port_egress
  import fch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // grant stage
  input  logic [1:0]             grant,
  input  logic [1:0]             slot_live,
  input  record_t [1:0]          slot_record,

  // completions being looked up, and those that found their tracker entry
  input  logic [1:0]             lookup_valid,
  input  logic [1:0]             done_valid,
  input  logic [1:0][3:0]        done_host,
  input  logic [1:0]             done_class,
  input  logic [1:0]             done_static,

  // failed headers
  input  logic [1:0]             error_valid,
  input  logic [1:0]             error_spid_ok,
  input  logic [1:0][3:0]        error_host,
  input  logic [1:0]             error_class,

  output logic [1:0]             dev_grant_valid,
  output record_t [1:0]          dev_grant_rec,

  output logic [1:0]             crd_valid,
  output logic [1:0][3:0]        crd_host,
  output logic [1:0]             crd_class,

  // completion returns now on the credit slots
  output logic [1:0]             return_valid,
  output logic [1:0]             return_static,

  output logic                   clock_enable
);

  // GRANT REGISTER
  // The record is kept for a reject too, because the retry store takes it from here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dev_grant_valid <= '0;
    end else begin
      dev_grant_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_live[slot]) dev_grant_rec[slot] <= slot_record[slot];
    end
  end

  // PENDING RETURNS
  // A failed header whose SPID check passed owes its host one credit. It waits here for a
  // slot that no completion uses. A slot counts as used as soon as a completion is looked
  // up in it, found or not, to keep the tracker lookup out of the drain logic. Slot 0
  // drains hosts 0 to 7 and slot 1 hosts 8 to 15, one credit each a cycle.
  logic [KEYS-1:0][7:0] pending;
  logic [KEYS-1:0]      waiting;
  logic [KEYS-1:0]      chosen;       // lowest waiting key of each half
  logic [1:0]           take;
  logic [1:0][4:0]      taken_key;

  for (genvar key = 0; key < KEYS; key++) begin : g_waiting
    assign waiting[key] = pending[key] != 8'd0;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_choose
    logic [HOSTS-1:0] half;

    assign half = waiting[slot*HOSTS +: HOSTS];
    assign chosen[slot*HOSTS +: HOSTS] = half & ~(half - HOSTS'(1));
    assign take[slot] = !lookup_valid[slot] & |half;

    always_comb begin
      taken_key[slot] = '0;
      for (int index = 0; index < HOSTS; index++) begin
        if (chosen[slot*HOSTS + index]) taken_key[slot] = 5'(slot*HOSTS + index);
      end
    end
  end

  for (genvar key = 0; key < KEYS; key++) begin : g_pending
    logic [1:0] added;
    logic [7:0] raised;
    logic       drained;

    assign added   = {1'b0, error_valid[0] & error_spid_ok[0] & ({error_host[0], error_class[0]} == key)}
                   + {1'b0, error_valid[1] & error_spid_ok[1] & ({error_host[1], error_class[1]} == key)};
    assign raised  = pending[key] <= 8'd253 ? pending[key] + 8'(added) : pending[key];
    assign drained = take[key / HOSTS] & chosen[key];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[key] <= '0;
      end else begin
        pending[key] <= drained ? raised - 8'd1 : raised;
      end
    end
  end

  // CREDIT SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid    <= '0;
      return_valid <= '0;
    end else begin
      crd_valid    <= done_valid | take;
      return_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (done_valid[slot]) begin
        crd_host[slot]      <= done_host[slot];
        crd_class[slot]     <= done_class[slot];
        return_static[slot] <= done_static[slot];
      end else if (take[slot]) begin
        crd_host[slot]  <= taken_key[slot][4:1];
        crd_class[slot] <= taken_key[slot][0];
      end
    end
  end

  // ACTIVITY
  assign clock_enable = |slot_live | |lookup_valid | |error_valid | |dev_grant_valid | |crd_valid | |waiting;

endmodule
