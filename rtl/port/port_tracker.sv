// Request tracker of granted requests awaiting completion, with two allocations and two frees a cycle.
module port_tracker
  import fch_pkg::*;
#(
  parameter int DEPTH = 24,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // allocation from the grant stage
  input  logic [1:0]                   slot_live,
  input  record_t [1:0]                slot_record,
  input  logic [1:0]                   slot_class,
  input  logic [1:0]                   grant,
  input  logic [1:0]                   slot_static,
  input  logic [1:0][INDEX_W-1:0]      slot_index,

  // completions
  input  logic [1:0]                   dev_cpl_valid,
  input  logic [39:0]                  dev_cpl_data,
  input  logic                         dev_cpl_ready,

  output logic [DEPTH-1:0]             tracker_open,
  output logic [DEPTH-1:0][LINE_W-1:0] tracker_line,
  output logic [INDEX_W-1:0]           free_first,
  output logic [INDEX_W-1:0]           free_second,
  output logic [DEPTH-1:0]             tracker_free,
  output logic [1:0]                   lookup_valid,

  // completions that found their entry
  output logic [1:0]                   done_valid,
  output logic [1:0][3:0]              done_host,
  output logic [1:0]                   done_class,
  output logic [1:0]                   done_static,

  output logic                         empty,
  output logic                         clock_enable
);

  // ENTRIES
  logic [DEPTH-1:0][3:0]       entry_host;
  logic [DEPTH-1:0][TAG_W-1:0] entry_tag;
  logic [DEPTH-1:0]            entry_class;
  logic [DEPTH-1:0]            entry_static;

  // FREE ENTRIES
  always_comb begin
    free_first = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!tracker_open[entry]) free_first = INDEX_W'(entry);
    end
    free_second = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!tracker_open[entry]) free_second = INDEX_W'(entry);
    end
  end

  // COMPLETION REGISTER
  logic [1:0]       completion_valid;
  logic [1:0][3:0]  completion_host;
  logic [1:0][15:0] completion_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= dev_cpl_valid & {2{dev_cpl_ready}};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (dev_cpl_valid[slot]) begin
        completion_host[slot] <= dev_cpl_data[slot*20+16 +: 4];
        completion_tag[slot]  <= dev_cpl_data[slot*20 +: 16];
      end
    end
  end

  // LOOKUP
  logic [1:0][DEPTH-1:0] completion_hit;

  for (genvar slot = 0; slot < 2; slot++) begin : g_lookup
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      assign completion_hit[slot][entry] = completion_valid[slot] && tracker_open[entry]
                                        && entry_host[entry] == completion_host[slot]
                                        && entry_tag[entry] == completion_tag[slot];
    end

    assign done_valid[slot]  = |completion_hit[slot];
    assign done_host[slot]   = completion_host[slot];
    assign done_class[slot]  = |(completion_hit[slot] & entry_class);
    assign done_static[slot] = |(completion_hit[slot] & entry_static);
  end

  assign tracker_free = completion_hit[0] | completion_hit[1];
  assign lookup_valid = completion_valid;

  // ALLOCATION
  // Both slots' data are written into their free entries whether or not they are granted,
  // so only the valid bits wait for the decision.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write_first;
    logic write_second;
    logic allocate;

    assign write_first  = slot_live[0] && slot_index[0] == entry;
    assign write_second = slot_live[1] && slot_index[1] == entry && !write_first;
    assign allocate     = (grant[0] && slot_index[0] == entry) || (grant[1] && slot_index[1] == entry);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tracker_open[entry] <= 1'b0;
      end else begin
        tracker_open[entry] <= allocate | (tracker_open[entry] & !tracker_free[entry]);
      end
    end

    always_ff @(posedge clk) begin
      if (!tracker_open[entry] && (write_first || write_second)) begin
        tracker_line[entry] <= write_first ? slot_record[0].line : slot_record[1].line;
        entry_host[entry]   <= write_first ? slot_record[0].host : slot_record[1].host;
        entry_tag[entry]    <= write_first ? slot_record[0].tag : slot_record[1].tag;
        entry_class[entry]  <= write_first ? slot_class[0] : slot_class[1];
        entry_static[entry] <= write_first ? slot_static[0] : slot_static[1];
      end
    end
  end

  // ACTIVITY
  assign empty        = ~|tracker_open & ~|completion_valid;
  assign clock_enable = |slot_live | |completion_valid | |dev_cpl_valid;

endmodule
