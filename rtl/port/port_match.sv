// Match stage, comparing each candidate line with both trackers, the other slot and the grant stage.
module port_match
  import fch_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // lane pair leaving the ingress stage
  input  logic                            lane_go,
  input  logic [1:0]                      lane_valid,
  input  record_t [1:0]                   lane_record,
  input  logic [1:0]                      lane_class,

  // replay reads, one per bank, issued in the previous cycle
  input  logic [1:0]                      replay_read,
  input  logic [1:0][3:0]                 replay_host,
  input  logic [1:0][REC_W-1:0]           replay_data,

  // open BISnps and the one being accepted this cycle
  input  logic [BISNP_DEPTH-1:0]          bisnp_open,
  input  logic [BISNP_DEPTH-1:0][LINE_W-1:0] bisnp_line,
  input  logic                            bisnp_accept,
  input  logic [3:0]                      bisnp_alloc_index,
  input  logic [LINE_W-1:0]               bisnp_accept_line,

  // granted requests awaiting completion
  input  logic [DEPTH-1:0]                tracker_open,
  input  logic [DEPTH-1:0][LINE_W-1:0]    tracker_line,

  // outcome of the slots now in the output stage
  input  logic                            out_replay,
  input  logic [1:0]                      out_reject,
  input  logic [1:0][3:0]                 out_record_host,

  // grant stage register
  output logic [1:0]                      slot_valid,
  output logic                            slot_replay,
  output record_t [1:0]                   slot_record,
  output logic [1:0]                      slot_class,
  output logic [1:0][KEYS-1:0]            slot_key,
  output logic [1:0][HOSTS-1:0]           slot_host,
  output logic [1:0][BISNP_DEPTH-1:0]     slot_bisnp_hit,
  output logic [1:0][DEPTH-1:0]           slot_tracker_hit,
  output logic [1:0][1:0]                 slot_prior_hit,
  output logic                            slot_same_line,
  output logic                            slot_same_host,
  output logic                            slot_same_key,
  output logic [1:0]                      slot_same_prior,

  output logic [1:0]                      match_lane_valid,
  output logic [1:0]                      match_lane_bank,
  output logic                            empty,
  output logic                            clock_enable
);

  // MATCH REGISTER
  logic [1:0]    match_valid;
  record_t [1:0] match_record;
  logic [1:0]    match_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= '0;
    end else begin
      match_valid <= lane_go ? lane_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_go) begin
      match_record <= lane_record;
      match_class  <= lane_class;
    end
  end

  assign match_lane_valid = match_valid;
  assign match_lane_bank  = {match_record[1].host[0], match_record[0].host[0]};

  // CANDIDATES
  // The stage holds either a lane pair or replay reads, never both. A replay read is
  // dropped here when the record ahead of it failed in the grant stage last cycle.
  logic          replay_cycle;
  logic [1:0]    candidate_valid;
  record_t [1:0] candidate;
  logic [1:0]    candidate_class;

  assign replay_cycle = |replay_read;

  for (genvar slot = 0; slot < 2; slot++) begin : g_candidate
    logic squash;

    assign squash = out_replay & out_reject[slot] & (out_record_host[slot] == replay_host[slot]);

    assign candidate_valid[slot] = replay_cycle ? (replay_read[slot] & !squash) : match_valid[slot];
    assign candidate[slot]       = replay_cycle ? record_t'(replay_data[slot]) : match_record[slot];
    assign candidate_class[slot] = replay_cycle ? opcode_class(candidate[slot].opcode) : match_class[slot];
  end

  // LINE COMPARES
  logic [1:0][BISNP_DEPTH-1:0] bisnp_hit;
  logic [1:0][DEPTH-1:0]       tracker_hit;
  logic [1:0][1:0]             prior_hit;
  logic [1:0]                  same_prior;
  logic [1:0][KEYS-1:0]        key;
  logic [1:0][HOSTS-1:0]       host_onehot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_compare
    logic [LINE_W-1:0] line;
    logic              accept_hit;

    assign line       = candidate[slot].line;
    assign accept_hit = bisnp_accept && bisnp_accept_line == line;

    for (genvar entry = 0; entry < BISNP_DEPTH; entry++) begin : g_bisnp
      assign bisnp_hit[slot][entry] = (bisnp_open[entry] && bisnp_line[entry] == line)
                                    || (accept_hit && bisnp_alloc_index == entry);
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_tracker
      assign tracker_hit[slot][entry] = tracker_open[entry] && tracker_line[entry] == line;
    end

    for (genvar prior = 0; prior < 2; prior++) begin : g_prior
      assign prior_hit[slot][prior] = slot_valid[prior] && slot_record[prior].line == line;
    end

    assign same_prior[slot] = slot_record[slot].host == candidate[slot].host;

    for (genvar index = 0; index < KEYS; index++) begin : g_key
      assign key[slot][index] = {candidate[slot].host, candidate_class[slot]} == index;
    end

    for (genvar index = 0; index < HOSTS; index++) begin : g_host
      assign host_onehot[slot][index] = candidate[slot].host == index;
    end
  end

  // GRANT STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|candidate_valid) begin
      slot_replay      <= replay_cycle;
      slot_record      <= candidate;
      slot_class       <= candidate_class;
      slot_key         <= key;
      slot_host        <= host_onehot;
      slot_bisnp_hit   <= bisnp_hit;
      slot_tracker_hit <= tracker_hit;
      slot_prior_hit   <= prior_hit;
      slot_same_line   <= candidate[0].line == candidate[1].line;
      slot_same_host   <= candidate[0].host == candidate[1].host;
      slot_same_key    <= candidate[0].host == candidate[1].host && candidate_class[0] == candidate_class[1];
      slot_same_prior  <= same_prior;
    end
  end

  // ACTIVITY
  assign empty        = ~|match_valid & ~|slot_valid;
  assign clock_enable = lane_go | replay_cycle | !empty;

endmodule
