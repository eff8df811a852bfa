// Retry store control: per-host record FIFOs, the banks' write buffers and event-driven replay.
module port_retry
  import fch_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // lane pair leaving the ingress stage
  input  logic                    lane_go,
  input  logic [1:0]              lane_valid,
  input  record_t [1:0]           lane_record,

  // lanes in the match and grant stages
  input  logic [1:0]              match_lane_valid,
  input  logic [1:0]              match_lane_bank,
  input  logic [1:0]              slot_valid,
  input  logic                    slot_replay,
  input  record_t [1:0]           slot_record,

  // outcome register
  input  logic                    out_replay,
  input  logic [1:0]              out_reject,
  input  logic [1:0]              out_head,
  input  logic [1:0][1:0]         out_block_kind,
  input  logic [1:0][4:0]         out_block_index,
  input  logic [1:0]              out_cleared,
  input  logic [1:0]              out_granted,
  input  record_t [1:0]           out_record,
  input  logic [1:0][HOSTS-1:0]   out_host,

  // events that wake a blocked head
  input  logic [BISNP_DEPTH-1:0]  bisnp_close,
  input  logic [DEPTH-1:0]        tracker_free,
  input  logic [1:0]              lookup_valid,
  input  logic [1:0]              return_valid,
  input  logic [1:0][3:0]         return_host,
  input  logic [1:0]              return_class,
  input  logic [1:0]              return_static,
  input  logic                    credit_reload,

  input  logic                    bist_busy,
  input  logic                    bist_clear,

  // to the grant stage
  output logic [HOSTS-1:0]        has_records,
  output logic [HOSTS-1:0]        recent_fail,

  // to the ingress stage
  output logic [HOSTS-1:0]        host_room_one,
  output logic [HOSTS-1:0]        host_room_two,
  output logic [1:0]              bank_room_one,
  output logic [1:0]              bank_room_two,
  output logic [HOSTS-1:0]        host_hold,
  output logic                    replay_issue,

  // replay reads now in the match stage
  output logic [1:0]              replay_read,
  output logic [1:0][3:0]         replay_host,

  // functional port of each bank
  output logic [1:0]              sram_access,
  output logic [1:0]              sram_write,
  output logic [1:0][7:0]         sram_address,
  output logic [1:0][REC_W-1:0]   sram_write_data,

  output logic                    empty,
  output logic                    clock_enable
);

  // HOST STATE
  // Pointers are six bits so that a full FIFO differs from an empty one. Records from head
  // to tail are stored, and those from head to written are already in the macro. Fetch is
  // the next record to read, ahead of head while reads are in flight.
  logic [HOSTS-1:0][5:0] head;
  logic [HOSTS-1:0][5:0] tail;
  logic [HOSTS-1:0][5:0] written;
  logic [HOSTS-1:0][5:0] fetch;
  logic [HOSTS-1:0][5:0] used;          // records plus reservations in flight
  logic [HOSTS-1:0]      eligible;
  logic [HOSTS-1:0][1:0] block_kind;
  logic [HOSTS-1:0][4:0] block_index;

  // OUTCOME EVENTS PER HOST
  logic [HOSTS-1:0]      pop;
  logic [HOSTS-1:0]      fail;
  logic [HOSTS-1:0][1:0] rejected;
  logic [HOSTS-1:0][1:0] released;
  logic [HOSTS-1:0][1:0] admitted;
  logic [1:0]            lane_reject;

  assign lane_reject = out_reject & {2{!out_replay}};

  for (genvar host = 0; host < HOSTS; host++) begin : g_events
    assign pop[host]      = out_replay & ((out_granted[0] & out_host[0][host]) | (out_granted[1] & out_host[1][host]));
    assign fail[host]     = out_replay & ((out_reject[0] & out_host[0][host]) | (out_reject[1] & out_host[1][host]));
    assign rejected[host] = 2'(lane_reject[0] & out_host[0][host]) + 2'(lane_reject[1] & out_host[1][host]);
    assign released[host] = 2'(out_granted[0] & out_host[0][host]) + 2'(out_granted[1] & out_host[1][host]);
    assign admitted[host] = {1'b0, lane_go & lane_valid[0] & (lane_record[0].host == host)}
                          + {1'b0, lane_go & lane_valid[1] & (lane_record[1].host == host)};
  end

  // A read issued in the cycle in which a head failed in P2 is still behind
  // that head when it reaches P2, so the grant stage drops it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_fail <= '0;
    end else begin
      recent_fail <= fail;
    end
  end

  // RECORD FLAGS
  // The outcome register's rejects and pops are not in the pointers yet, so they are
  // added here for the grant stage.
  logic [HOSTS-1:0][5:0] count;

  for (genvar host = 0; host < HOSTS; host++) begin : g_flags
    assign count[host]         = tail[host] - head[host];
    assign has_records[host]   = |rejected[host] | (count[host] >= 6'd2) | (count[host] == 6'd1 && !pop[host]);
    assign host_room_one[host] = used[host] <= 6'(FIFO_SLOTS - 1);
    assign host_room_two[host] = used[host] <= 6'(FIFO_SLOTS - 2);
    assign host_hold[host]     = eligible[host] & (count[host] != 6'd0);
  end

  // WRITE BUFFERS
  logic [1:0][WBUF_DEPTH-1:0][REC_W-1:0] buffer_record;
  logic [1:0][WBUF_DEPTH-1:0][4:0]       buffer_slot;
  logic [1:0][2:0]                       buffer_head;
  logic [1:0][2:0]                       buffer_tail;
  logic [1:0][2:0]                       buffer_count;

  logic [1:0][REC_W-1:0] oldest_record;
  logic [1:0][4:0]       oldest_slot;

  function automatic logic [2:0] buffer_step(input logic [2:0] index);
    return index == 3'(WBUF_DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  always_comb begin
    oldest_record = '0;
    oldest_slot   = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < WBUF_DEPTH; entry++) begin
        if (buffer_head[bank] == 3'(entry)) begin
          oldest_record[bank] = buffer_record[bank][entry];
          oldest_slot[bank]   = buffer_slot[bank][entry];
        end
      end
    end
  end

  // Admission counts every lane that may still reject into a bank.
  for (genvar bank = 0; bank < 2; bank++) begin : g_room
    logic [3:0] load;

    assign load = 4'(buffer_count[bank])
                + 4'(lane_reject[0] & out_record[0].host[0] == bank)
                + 4'(lane_reject[1] & out_record[1].host[0] == bank)
                + {3'b0, slot_valid[0] & !slot_replay & slot_record[0].host[0] == bank}
                + {3'b0, slot_valid[1] & !slot_replay & slot_record[1].host[0] == bank}
                + 4'(match_lane_valid[0] & match_lane_bank[0] == bank)
                + 4'(match_lane_valid[1] & match_lane_bank[1] == bank);

    assign bank_room_one[bank] = load <= 4'(WBUF_DEPTH - 1);
    assign bank_room_two[bank] = load <= 4'(WBUF_DEPTH - 2);
  end

  // REPLAY PICK
  // A read goes before a buffered write unless the buffer is full. Hosts of one bank are
  // served round-robin, one read a cycle.
  logic [1:0][2:0] last_pick;
  logic [1:0]      read;
  logic [1:0]      write;
  logic [1:0][3:0] pick_host;

  for (genvar bank = 0; bank < 2; bank++) begin : g_pick
    logic [7:0] candidate;
    logic [2:0] pick;
    logic [2:0] read_pick;      // pick of the read now in the match stage

    for (genvar index = 0; index < 8; index++) begin : g_candidate
      localparam int HOST = 2 * index + bank;

      assign candidate[index] = eligible[HOST] && fetch[HOST] != written[HOST] && !fail[HOST] && !bist_busy;
    end

    always_comb begin
      pick = last_pick[bank];
      for (int step = 8; step >= 1; step--) begin
        if (candidate[3'(last_pick[bank] + 3'(step))]) pick = 3'(last_pick[bank] + 3'(step));
      end
    end

    assign read[bank]      = |candidate && buffer_count[bank] != 3'(WBUF_DEPTH);
    assign write[bank]     = buffer_count[bank] != 3'd0 && !read[bank];
    assign pick_host[bank] = {pick, 1'(bank)};

    assign sram_access[bank]     = read[bank] | write[bank];
    assign sram_write[bank]      = write[bank];
    assign sram_address[bank]    = read[bank]
                                 ? {pick, fetch[pick_host[bank]][4:0]}
                                 : {oldest_record[bank][3:1], oldest_slot[bank]};
    assign sram_write_data[bank] = oldest_record[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_pick[bank]   <= '0;
        replay_read[bank] <= 1'b0;
      end else begin
        if (read[bank]) last_pick[bank] <= pick;
        replay_read[bank] <= read[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (read[bank]) read_pick <= pick;
    end

    assign replay_host[bank] = {read_pick, 1'(bank)};
  end

  assign replay_issue = |read;

  // WRITE BUFFER UPDATE
  // Two rejects into one bank enter in lane order.
  for (genvar bank = 0; bank < 2; bank++) begin : g_buffer
    logic [1:0] push;
    logic [2:0] second;

    assign push[0] = lane_reject[0] & out_record[0].host[0] == bank;
    assign push[1] = lane_reject[1] & out_record[1].host[0] == bank;
    assign second  = buffer_step(buffer_tail[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n || bist_clear) begin
        buffer_head[bank]  <= '0;
        buffer_tail[bank]  <= '0;
        buffer_count[bank] <= '0;
      end else begin
        if (write[bank]) buffer_head[bank] <= buffer_step(buffer_head[bank]);
        if (&push) buffer_tail[bank] <= buffer_step(second);
        else if (|push) buffer_tail[bank] <= second;
        buffer_count[bank] <= buffer_count[bank] + 3'(push[0]) + 3'(push[1]) - 3'(write[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (push[0]) begin
        buffer_record[bank][buffer_tail[bank]] <= out_record[0];
        buffer_slot[bank][buffer_tail[bank]]   <= tail[out_record[0].host][4:0];
      end
      if (push[1]) begin
        buffer_record[bank][push[0] ? second : buffer_tail[bank]] <= out_record[1];
        buffer_slot[bank][push[0] ? second : buffer_tail[bank]]   <=
          tail[out_record[1].host][4:0] + 5'(push[0] && out_record[0].host == out_record[1].host);
      end
    end
  end

  // WAKE EVENTS
  logic                       pool_returning;
  logic                       any_returning;
  logic [31:0]                free_padded;  // one bit per value of a blocker index

  assign free_padded = 32'(tracker_free);

  assign pool_returning = (return_valid[0] & !return_static[0]) | (return_valid[1] & !return_static[1]);
  assign any_returning  = |return_valid | credit_reload;

  function automatic logic woken(input logic [1:0] kind, input logic [4:0] index, input logic [3:0] host,
                                 input logic [BISNP_DEPTH-1:0] closed, input logic [31:0] freed,
                                 input logic [1:0] back_valid, input logic [1:0][3:0] back_host,
                                 input logic [1:0] back_class, input logic [1:0] back_static,
                                 input logic pool_back, input logic any_back, input logic reload);
    logic own_back;
    own_back = (back_valid[0] & back_static[0] & back_host[0] == host & back_class[0] == index[0])
             | (back_valid[1] & back_static[1] & back_host[1] == host & back_class[1] == index[0]);
    case (kind)
      BLOCK_BISNP:   return closed[index[3:0]];
      BLOCK_TRACKER: return freed[index];
      BLOCK_CREDIT:  return pool_back | own_back | reload;
      default:       return any_back;
    endcase
  endfunction

  logic [1:0] capture_cleared;

  for (genvar slot = 0; slot < 2; slot++) begin : g_capture
    assign capture_cleared[slot] = out_cleared[slot]
                                 | woken(out_block_kind[slot], out_block_index[slot], out_record[slot].host,
                                         bisnp_close, free_padded, return_valid, return_host, return_class,
                                         return_static, pool_returning, any_returning, credit_reload);
  end

  // HOST UPDATE
  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    logic [1:0] capture;
    logic       wake;

    assign capture[0] = out_head[0] & out_reject[0] & out_host[0][host];
    assign capture[1] = out_head[1] & out_reject[1] & out_host[1][host];
    assign wake       = woken(block_kind[host], block_index[host], 4'(host), bisnp_close, free_padded,
                              return_valid, return_host, return_class, return_static,
                              pool_returning, any_returning, credit_reload);

    always_ff @(posedge clk) begin
      if (!rst_n || bist_clear) begin
        head[host]     <= '0;
        tail[host]     <= '0;
        written[host]  <= '0;
        fetch[host]    <= '0;
        used[host]     <= '0;
        eligible[host] <= 1'b0;
      end else begin
        head[host]    <= head[host] + 6'(pop[host]);
        tail[host]    <= tail[host] + 6'(rejected[host]);
        written[host] <= written[host]
                       + 6'(write[host%2] && oldest_record[host%2][3:0] == host);
        if (fail[host]) fetch[host] <= head[host];
        else if (read[host%2] && pick_host[host%2] == host) fetch[host] <= fetch[host] + 6'd1;
        used[host] <= used[host] + 6'(admitted[host]) - 6'(released[host]);
        if (capture[0]) eligible[host] <= capture_cleared[0];
        else if (capture[1]) eligible[host] <= capture_cleared[1];
        else if (wake) eligible[host] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (capture[0]) begin
        block_kind[host]  <= out_block_kind[0];
        block_index[host] <= out_block_index[0];
      end else if (capture[1]) begin
        block_kind[host]  <= out_block_kind[1];
        block_index[host] <= out_block_index[1];
      end
    end
  end

  // ACTIVITY
  logic records_stored;

  always_comb begin
    records_stored = 1'b0;
    for (int host = 0; host < HOSTS; host++) begin
      if (head[host] != tail[host]) records_stored = 1'b1;
    end
  end

  assign empty        = !records_stored & ~|buffer_count & ~|replay_read;
  assign clock_enable = lane_go | |recent_fail | |out_reject | |out_granted | |read | |write | |replay_read
                      | |bisnp_close | |lookup_valid | any_returning | bist_clear;

endmodule
