// Grant stage: credit and tracker checks for both slots, the credit counters and the outcome register.
module port_grant
  import fch_pkg::*;
#(
  parameter int DEPTH = 24,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // grant stage register
  input  logic [1:0]                      slot_valid,
  input  logic                            slot_replay,
  input  record_t [1:0]                   slot_record,
  input  logic [1:0]                      slot_class,
  input  logic [1:0][KEYS-1:0]            slot_key,
  input  logic [1:0][HOSTS-1:0]           slot_host,
  input  logic [HOSTS-1:0]                recent_fail,
  input  logic [1:0][BISNP_DEPTH-1:0]     slot_bisnp_hit,
  input  logic [1:0][DEPTH-1:0]           slot_tracker_hit,
  input  logic [1:0][1:0]                 slot_prior_hit,
  input  logic                            slot_same_line,
  input  logic                            slot_same_host,
  input  logic                            slot_same_key,
  input  logic [1:0]                      slot_same_prior,

  // tracker and BISnp state
  input  logic [BISNP_DEPTH-1:0]          bisnp_open,
  input  logic [BISNP_DEPTH-1:0]          bisnp_close,
  input  logic                            bisnp_accept,
  input  logic [3:0]                      bisnp_alloc_index,
  input  logic [LINE_W-1:0]               bisnp_accept_line,
  input  logic [DEPTH-1:0]                tracker_open,
  input  logic [DEPTH-1:0]                tracker_free,
  input  logic [INDEX_W-1:0]              free_first,
  input  logic [INDEX_W-1:0]              free_second,

  // hosts with records, counting the outcome register
  input  logic [HOSTS-1:0]                has_records,

  // credit returns being applied this cycle
  input  logic [1:0]                      return_valid,
  input  logic [1:0][3:0]                 return_host,
  input  logic [1:0]                      return_class,
  input  logic [1:0]                      return_static,

  // CREDIT register
  input  logic [5:0]                      static_read,
  input  logic [5:0]                      static_other,
  input  logic [6:0]                      pool_size,
  input  logic                            credit_reload,

  // grants now on the device port
  input  logic [1:0]                      out_granted,

  // decision
  output logic [1:0]                      grant,
  output logic [1:0]                      slot_live,
  output logic [1:0]                      slot_static,
  output logic [1:0][INDEX_W-1:0]         slot_index,

  // outcome register
  output logic                            out_replay,
  output logic [1:0]                      out_reject,
  output logic [1:0]                      out_head,
  output logic [1:0][1:0]                 out_block_kind,
  output logic [1:0][4:0]                 out_block_index,
  output logic [1:0]                      out_cleared,
  output logic [1:0][HOSTS-1:0]           out_host,

  output logic                            clock_enable
);

  // CREDIT FLAGS
  // Each counter keeps registered "at least one" and "at least two" flags beside it, so
  // the decision reads a flag rather than a count.
  logic [KEYS-1:0]         static_one;
  logic [KEYS-1:0]         static_two;
  logic                    pool_one;
  logic                    pool_two;
  logic                    tracker_one;
  logic                    tracker_two;

  // CONFLICTS
  logic [1:0][BISNP_DEPTH-1:0] bisnp_live;
  logic [1:0][DEPTH-1:0]       tracker_live;
  logic [1:0][1:0]             prior_live;
  logic [1:0]                  early_conflict;
  logic [1:0]                  bypass_hit;
  logic [1:0]                  live;
  logic [1:0]                  behind;
  logic [1:0]                  has_static_one;
  logic                        has_static_two;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic squash;

    assign bisnp_live[slot]     = slot_bisnp_hit[slot] & bisnp_open;
    assign tracker_live[slot]   = slot_tracker_hit[slot] & tracker_open;
    assign prior_live[slot]     = slot_prior_hit[slot] & out_granted;
    assign early_conflict[slot] = |bisnp_live[slot] | |tracker_live[slot] | |prior_live[slot];

    // A BISnp accepted this cycle is open from this edge, so it blocks a grant made now.
    assign bypass_hit[slot] = bisnp_accept && bisnp_accept_line == slot_record[slot].line;

    // Reads behind a failed replay of the same host are dropped and read again
    // later. The one right behind it meets the failure in the outcome register,
    // the one after it in the retry store's failure flags.
    assign squash     = slot_replay & ((out_replay & out_reject[slot] & slot_same_prior[slot]) | |(recent_fail & slot_host[slot]));
    assign live[slot] = slot_valid[slot] & !squash;

    assign behind[slot]         = !slot_replay & |(has_records & slot_host[slot]);
    assign has_static_one[slot] = |(static_one & slot_key[slot]);
  end

  assign has_static_two = |(static_two & slot_key[1]);

  // DECISION
  // Slot 0 is decided first. Slot 1 is worked out both for a slot-0 grant and without one,
  // and the bypass compare with the incoming BISnp only gates the final terms.
  logic first_ready;
  logic second_credit_after;
  logic second_credit_alone;
  logic second_static_after;
  logic second_ready_after;
  logic second_ready_alone;
  logic second_ready;

  assign first_ready = live[0] & !early_conflict[0] & !behind[0]
                     & (has_static_one[0] | pool_one) & tracker_one;

  assign second_credit_after = slot_same_key
                             ? (has_static_one[0] ? (has_static_two | pool_one) : pool_two)
                             : (has_static_one[1] | (has_static_one[0] ? pool_one : pool_two));
  assign second_static_after = slot_same_key ? (has_static_one[0] & has_static_two) : has_static_one[1];
  assign second_credit_alone = has_static_one[1] | pool_one;

  assign second_ready_after = live[1] & !early_conflict[1] & !behind[1] & !slot_same_line
                            & second_credit_after & tracker_two;
  assign second_ready_alone = live[1] & !early_conflict[1] & !behind[1] & !(slot_same_host & live[0])
                            & second_credit_alone & (live[0] ? tracker_two : tracker_one);
  assign second_ready       = first_ready ? second_ready_after : second_ready_alone;

  assign grant[0] = first_ready & !bypass_hit[0];
  assign grant[1] = second_ready & !bypass_hit[1] & !(slot_same_host & bypass_hit[0] & live[0]);

  assign slot_static[0] = has_static_one[0];
  assign slot_static[1] = first_ready ? second_static_after : has_static_one[1];

  assign slot_live     = live;
  assign slot_index[0] = free_first;
  assign slot_index[1] = live[0] ? free_second : free_first;

  // STATIC COUNTERS
  logic [1:0][KEYS-1:0] return_key;

  for (genvar slot = 0; slot < 2; slot++) begin : g_return
    for (genvar index = 0; index < KEYS; index++) begin : g_key
      assign return_key[slot][index] = return_valid[slot] && return_static[slot]
                                    && {return_host[slot], return_class[slot]} == index;
    end
  end

  for (genvar index = 0; index < KEYS; index++) begin : g_static
    logic [5:0] count;
    logic [5:0] base;
    logic [5:0] count_next;
    logic       one_next;
    logic       two_next;
    logic [1:0] returned;
    logic       take_first;
    logic       take_second;
    logic [5:0] initial_count;

    assign initial_count = index[0] ? static_other : static_read;
    assign returned      = 2'(return_key[0][index]) + 2'(return_key[1][index]);
    assign base          = count + 6'(returned);
    assign take_first    = grant[0] & slot_static[0] & slot_key[0][index];
    assign take_second   = grant[1] & slot_static[1] & slot_key[1][index];

    always_comb begin
      if (take_first & take_second) begin
        count_next = base - 6'd2;
        one_next   = base >= 6'd3;
        two_next   = base >= 6'd4;
      end else if (take_first | take_second) begin
        count_next = base - 6'd1;
        one_next   = base >= 6'd2;
        two_next   = base >= 6'd3;
      end else begin
        count_next = base;
        one_next   = base >= 6'd1;
        two_next   = base >= 6'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count             <= index[0] ? STATIC_OTHER_RESET : STATIC_READ_RESET;
        static_one[index] <= 1'b1;
        static_two[index] <= 1'b1;
      end else if (credit_reload) begin
        count             <= initial_count;
        static_one[index] <= initial_count >= 6'd1;
        static_two[index] <= initial_count >= 6'd2;
      end else begin
        count             <= count_next;
        static_one[index] <= one_next;
        static_two[index] <= two_next;
      end
    end
  end

  // POOL COUNTER
  logic [6:0] pool_count;
  logic [6:0] pool_base;
  logic [6:0] pool_next;
  logic       pool_one_next;
  logic       pool_two_next;
  logic [1:0] pool_returned;
  logic [1:0] pool_taken;

  assign pool_returned = 2'(return_valid[0] & !return_static[0]) + 2'(return_valid[1] & !return_static[1]);
  assign pool_base     = pool_count + 7'(pool_returned);
  assign pool_taken    = {grant[0] & !slot_static[0] & grant[1] & !slot_static[1],
                          (grant[0] & !slot_static[0]) ^ (grant[1] & !slot_static[1])};

  always_comb begin
    if (pool_taken[1]) begin
      pool_next     = pool_base - 7'd2;
      pool_one_next = pool_base >= 7'd3;
      pool_two_next = pool_base >= 7'd4;
    end else if (pool_taken[0]) begin
      pool_next     = pool_base - 7'd1;
      pool_one_next = pool_base >= 7'd2;
      pool_two_next = pool_base >= 7'd3;
    end else begin
      pool_next     = pool_base;
      pool_one_next = pool_base >= 7'd1;
      pool_two_next = pool_base >= 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_count <= POOL_RESET;
      pool_one   <= 1'b1;
      pool_two   <= 1'b1;
    end else if (credit_reload) begin
      pool_count <= pool_size;
      pool_one   <= pool_size >= 7'd1;
      pool_two   <= pool_size >= 7'd2;
    end else begin
      pool_count <= pool_next;
      pool_one   <= pool_one_next;
      pool_two   <= pool_two_next;
    end
  end

  // FREE TRACKER ENTRIES
  // The count rises a cycle after the entry's valid bit falls, so it never exceeds the
  // entries that are really free.
  logic [COUNT_W-1:0] tracker_count;
  logic [COUNT_W-1:0] tracker_base;
  logic [COUNT_W-1:0] tracker_next;
  logic               tracker_one_next;
  logic               tracker_two_next;
  logic [1:0]         tracker_returned;

  assign tracker_returned = 2'(return_valid[0]) + 2'(return_valid[1]);
  assign tracker_base     = tracker_count + COUNT_W'(tracker_returned);

  always_comb begin
    if (&grant) begin
      tracker_next     = tracker_base - COUNT_W'(2);
      tracker_one_next = tracker_base >= COUNT_W'(3);
      tracker_two_next = tracker_base >= COUNT_W'(4);
    end else if (|grant) begin
      tracker_next     = tracker_base - COUNT_W'(1);
      tracker_one_next = tracker_base >= COUNT_W'(2);
      tracker_two_next = tracker_base >= COUNT_W'(3);
    end else begin
      tracker_next     = tracker_base;
      tracker_one_next = tracker_base >= COUNT_W'(1);
      tracker_two_next = tracker_base >= COUNT_W'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_count <= COUNT_W'(DEPTH);
      tracker_one   <= 1'b1;
      tracker_two   <= 1'b1;
    end else begin
      tracker_count <= tracker_next;
      tracker_one   <= tracker_one_next;
      tracker_two   <= tracker_two_next;
    end
  end

  // BLOCKERS
  logic [1:0][INDEX_W-1:0] out_index;   // tracker entry offered to each slot last cycle
  logic [2**INDEX_W-1:0]   free_padded;

  assign free_padded = (2**INDEX_W)'(tracker_free);

  // A rejected head keeps the first thing that blocks it. The blocker is checked against
  // the closes, frees and returns of this same cycle, so a head whose blocker clears while
  // it is rejected is eligible at once.
  logic       pool_returning;
  logic       any_returning;
  logic [1:0] credit_short;

  assign pool_returning = (return_valid[0] & !return_static[0]) | (return_valid[1] & !return_static[1]);
  assign any_returning  = |return_valid;
  assign credit_short[0] = !(has_static_one[0] | pool_one);
  assign credit_short[1] = first_ready ? !second_credit_after : !second_credit_alone;

  logic [1:0][1:0] block_kind;
  logic [1:0][4:0] block_index;
  logic [1:0]      block_cleared;

  for (genvar slot = 0; slot < 2; slot++) begin : g_block
    logic [3:0]         bisnp_first;
    logic [INDEX_W-1:0] tracker_first;
    logic [INDEX_W-1:0] prior_index;
    logic               credit_back;

    always_comb begin
      bisnp_first = '0;
      for (int entry = BISNP_DEPTH - 1; entry >= 0; entry--) begin
        if (bisnp_live[slot][entry]) bisnp_first = 4'(entry);
      end
      tracker_first = '0;
      for (int entry = DEPTH - 1; entry >= 0; entry--) begin
        if (tracker_live[slot][entry]) tracker_first = INDEX_W'(entry);
      end
    end

    assign prior_index = prior_live[slot][0] ? out_index[0] : out_index[1];
    assign credit_back = pool_returning | credit_reload
                       | |(return_key[0] & slot_key[slot])
                       | |(return_key[1] & slot_key[slot]);

    always_comb begin
      if (|bisnp_live[slot]) begin
        block_kind[slot]    = BLOCK_BISNP;
        block_index[slot]   = 5'(bisnp_first);
        block_cleared[slot] = bisnp_close[bisnp_first];
      end else if (bypass_hit[slot]) begin
        block_kind[slot]    = BLOCK_BISNP;
        block_index[slot]   = 5'(bisnp_alloc_index);
        block_cleared[slot] = 1'b0;
      end else if (|tracker_live[slot]) begin
        block_kind[slot]    = BLOCK_TRACKER;
        block_index[slot]   = 5'(tracker_first);
        block_cleared[slot] = free_padded[tracker_first];
      end else if (|prior_live[slot]) begin
        block_kind[slot]    = BLOCK_TRACKER;
        block_index[slot]   = 5'(prior_index);
        block_cleared[slot] = free_padded[prior_index];
      end else if (slot == 1 && slot_same_line && grant[0]) begin
        block_kind[slot]    = BLOCK_TRACKER;
        block_index[slot]   = 5'(slot_index[0]);
        block_cleared[slot] = 1'b0;
      end else if (credit_short[slot]) begin
        block_kind[slot]    = BLOCK_CREDIT;
        block_index[slot]   = 5'(slot_class[slot]);
        block_cleared[slot] = credit_back;
      end else begin
        block_kind[slot]    = BLOCK_FULL;
        block_index[slot]   = '0;
        block_cleared[slot] = any_returning;
      end
    end
  end

  // OUTCOME REGISTER
  logic [1:0] reject;
  logic [1:0] head;

  assign reject  = live & ~grant;
  assign head[0] = reject[0] & (slot_replay | !behind[0]);
  assign head[1] = reject[1] & (slot_replay | (!behind[1] & !(slot_same_host & live[0] & !grant[0])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_reject <= '0;
      out_replay <= 1'b0;
    end else begin
      out_reject <= reject;
      out_replay <= slot_replay & |live;
    end
  end

  always_ff @(posedge clk) begin
    if (|live) begin
      out_head        <= head;
      out_block_kind  <= block_kind;
      out_block_index <= block_index;
      out_cleared     <= block_cleared;
      out_index       <= slot_index;
      out_host        <= slot_host;
    end
  end

  // ACTIVITY
  assign clock_enable = |slot_valid | |out_reject | out_replay | |return_valid | credit_reload;

endmodule
