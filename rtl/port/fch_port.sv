// Device-port partition of Maribor-FCH, granting two requests a cycle for 16 hosts on one device port.
module fch_port
  import fch_pkg::*;
#(
  parameter int TRACKER_DEPTH = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   port_id,

  // SPINE SIDE
  input  logic [1:0]   req_valid,
  input  logic [223:0] req_hdr,
  output logic         req_ready,
  input  logic         birsp_valid,
  input  logic [19:0]  birsp_data,
  output logic         birsp_ready,
  output logic         bisnp_valid,
  output logic [59:0]  bisnp_data,
  input  logic         bisnp_ready,
  output logic [1:0]   crd_valid,
  output logic [7:0]   crd_host,
  output logic [1:0]   crd_class,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_sel,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // DEVICE SIDE
  output logic [1:0]   dev_grant_valid,
  output logic [127:0] dev_grant_rec,
  input  logic [1:0]   dev_cpl_valid,
  input  logic [39:0]  dev_cpl_data,
  output logic         dev_cpl_ready,
  input  logic         dev_bisnp_valid,
  input  logic [59:0]  dev_bisnp_data,
  output logic         dev_bisnp_ready,
  output logic         dev_birsp_valid,
  output logic [19:0]  dev_birsp_data,

  // TEST
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int INDEX_W = $clog2(TRACKER_DEPTH);

  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, scan_en};

  // CLOCK GATES
  logic root_clk;
  logic ingress_clk;
  logic match_clk;
  logic grant_clk;
  logic tracker_clk;
  logic bisnp_clk;
  logic retry_clk;
  logic egress_clk;
  logic cfg_clk;
  logic mbist_clk;

  logic ingress_enable;
  logic match_enable;
  logic grant_enable;
  logic tracker_enable;
  logic bisnp_enable;
  logic retry_enable;
  logic egress_enable;
  logic cfg_enable;
  logic mbist_enable;
  logic sram_enable;
  logic root_enable;
  logic link_ready;
  logic req_ready_flop;
  logic dev_bisnp_ready_flop;
  logic busy;
  logic idle;
  logic idle_status;

  // The root gate opens for a valid input at once and stays open one cycle after any unit
  // was clocked, so its enable is only a few gates deep. Unit gates below it keep their
  // exact enables.
  // RESET
  // The port's readys are cleared by rst_n itself and the rest of the logic by
  // rst_n registered once, so the logic is reset only at edges at which every
  // ready is already 0.
  logic logic_rst_n;
  logic gate_rst_n;

  always_ff @(posedge clk) begin
    logic_rst_n <= rst_n;
  end

  assign gate_rst_n = rst_n & logic_rst_n;

  assign root_enable = busy | !link_ready | |req_valid | birsp_valid | |dev_cpl_valid | dev_bisnp_valid
                     | cfg_valid | bist_start;

  fch_clkgate u_root_gate    (.clk(clk),      .rst_n(gate_rst_n), .enable(root_enable),    .test_mode(test_mode), .gated_clk(root_clk));
  fch_clkgate u_ingress_gate (.clk(root_clk), .rst_n(gate_rst_n), .enable(ingress_enable), .test_mode(test_mode), .gated_clk(ingress_clk));
  fch_clkgate u_match_gate   (.clk(root_clk), .rst_n(gate_rst_n), .enable(match_enable),   .test_mode(test_mode), .gated_clk(match_clk));
  fch_clkgate u_grant_gate   (.clk(root_clk), .rst_n(gate_rst_n), .enable(grant_enable),   .test_mode(test_mode), .gated_clk(grant_clk));
  fch_clkgate u_tracker_gate (.clk(root_clk), .rst_n(gate_rst_n), .enable(tracker_enable), .test_mode(test_mode), .gated_clk(tracker_clk));
  fch_clkgate u_bisnp_gate   (.clk(root_clk), .rst_n(gate_rst_n), .enable(bisnp_enable),   .test_mode(test_mode), .gated_clk(bisnp_clk));
  fch_clkgate u_retry_gate   (.clk(root_clk), .rst_n(gate_rst_n), .enable(retry_enable),   .test_mode(test_mode), .gated_clk(retry_clk));
  fch_clkgate u_egress_gate  (.clk(root_clk), .rst_n(gate_rst_n), .enable(egress_enable),  .test_mode(test_mode), .gated_clk(egress_clk));
  fch_clkgate u_cfg_gate     (.clk(root_clk), .rst_n(gate_rst_n), .enable(cfg_enable),     .test_mode(test_mode), .gated_clk(cfg_clk));
  fch_clkgate u_mbist_gate   (.clk(root_clk), .rst_n(gate_rst_n), .enable(mbist_enable),   .test_mode(test_mode), .gated_clk(mbist_clk));

  // Completions and BIRsps are never refused once reset is over.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= 1'b1;
    end
  end

  always_ff @(posedge root_clk) begin
    if (!logic_rst_n) begin
      busy        <= 1'b1;
      idle_status <= 1'b1;
    end else begin
      busy        <= ingress_enable | match_enable | grant_enable | tracker_enable | bisnp_enable
                   | retry_enable | egress_enable | cfg_enable | mbist_enable | sram_enable;
      idle_status <= idle;
    end
  end

  assign dev_cpl_ready   = link_ready;
  assign birsp_ready     = link_ready;
  assign req_ready       = req_ready_flop;
  assign dev_bisnp_ready = dev_bisnp_ready_flop;

  // INTERCONNECT
  // activity
  logic ingress_empty;
  logic match_empty;
  logic tracker_empty;
  logic bisnp_empty;
  logic retry_empty;

  // configuration fields
  logic [11:0] route_dpid;
  logic [7:0]  route_spid_hi;
  logic [5:0]  route_addr_hi;
  logic [7:0]  snp_mask;
  logic [3:0]  meta_field_mask;
  logic [3:0]  meta_value_mask;
  logic [3:0]  tc_mask;
  logic [12:0] ckid;
  logic        ckid_check;
  logic [5:0]  static_read;
  logic [5:0]  static_other;
  logic [6:0]  pool_size;
  logic        credit_reload;

  // ingress to match and retry
  logic            lane_go;
  logic [1:0]      lane_valid;
  record_t [1:0]   lane_record;
  logic [1:0]      lane_class;
  logic [1:0]      error_valid;
  logic [1:0][7:0] error_kind;
  logic [1:0]      error_spid_ok;
  logic [1:0][3:0] error_host;
  logic [1:0]      error_class;

  // admission
  logic [HOSTS-1:0] recent_fail;
  logic [HOSTS-1:0] host_room_one;
  logic [HOSTS-1:0] host_room_two;
  logic [1:0]       bank_room_one;
  logic [1:0]       bank_room_two;
  logic [HOSTS-1:0] host_hold;
  logic             replay_issue;

  // match stage
  logic [1:0]                  match_lane_valid;
  logic [1:0]                  match_lane_bank;
  logic [1:0]                  replay_read;
  logic [1:0][3:0]             replay_host;
  logic [1:0][REC_W-1:0]       sram_read_data;

  // grant stage register
  logic [1:0]                      slot_valid;
  logic                            slot_replay;
  record_t [1:0]                   slot_record;
  logic [1:0]                      slot_class;
  logic [1:0][KEYS-1:0]            slot_key;
  logic [1:0][HOSTS-1:0]           slot_host;
  logic [1:0][BISNP_DEPTH-1:0]     slot_bisnp_hit;
  logic [1:0][TRACKER_DEPTH-1:0]   slot_tracker_hit;
  logic [1:0][1:0]                 slot_prior_hit;
  logic                            slot_same_line;
  logic                            slot_same_host;
  logic                            slot_same_key;
  logic [1:0]                      slot_same_prior;

  // decision and outcome
  logic [1:0]              grant;
  logic [1:0]              slot_live;
  logic [1:0]              slot_static;
  logic [1:0][INDEX_W-1:0] slot_index;
  logic                    out_replay;
  logic [1:0]              out_reject;
  logic [1:0]              out_head;
  logic [1:0][1:0]         out_block_kind;
  logic [1:0][4:0]         out_block_index;
  logic [1:0]              out_cleared;
  logic [1:0][HOSTS-1:0]   out_host;
  logic [HOSTS-1:0]        has_records;

  // trackers
  logic [TRACKER_DEPTH-1:0]             tracker_open;
  logic [TRACKER_DEPTH-1:0][LINE_W-1:0] tracker_line;
  logic [INDEX_W-1:0]                   free_first;
  logic [INDEX_W-1:0]                   free_second;
  logic [TRACKER_DEPTH-1:0]             tracker_free;
  logic [1:0]                           lookup_valid;
  logic [1:0]                           done_valid;
  logic [1:0][3:0]                      done_host;
  logic [1:0]                           done_class;
  logic [1:0]                           done_static;
  logic [BISNP_DEPTH-1:0]               bisnp_open;
  logic [BISNP_DEPTH-1:0][LINE_W-1:0]   bisnp_line;
  logic                                 bisnp_accept;
  logic [3:0]                           bisnp_alloc_index;
  logic [LINE_W-1:0]                    bisnp_accept_line;
  logic [BISNP_DEPTH-1:0]               bisnp_close;

  // egress
  logic [1:0]      grant_out;
  record_t [1:0]   grant_record;
  logic [1:0]      crd_out;
  logic [1:0][3:0] return_host;
  logic [1:0]      return_class;
  logic [1:0]      return_valid;
  logic [1:0]      return_static;

  // BIST and retry store
  logic              bist_busy;
  logic              bist_busy_next;
  logic              bist_refused;
  logic              bist_clear;
  logic              result_valid;
  logic              result_bank;
  logic [7:0]        result_address;
  logic [1:0]        bist_select;
  logic              bist_access;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic [63:0]       bist_write_data;
  logic [1:0]        sram_access;
  logic [1:0]        sram_write;
  logic [1:0][7:0]   sram_address;
  logic [1:0][63:0]  sram_write_data;


  // UNITS
  port_ingress u_ingress (
    .clk             (ingress_clk),
    .rst_n           (logic_rst_n),
    .ready_rst_n     (rst_n),
    .req_valid       (req_valid),
    .req_hdr         (req_hdr),
    .req_ready       (req_ready_flop),
    .route_dpid      (route_dpid),
    .route_spid_hi   (route_spid_hi),
    .route_addr_hi   (route_addr_hi),
    .snp_mask        (snp_mask),
    .meta_field_mask (meta_field_mask),
    .meta_value_mask (meta_value_mask),
    .tc_mask         (tc_mask),
    .ckid            (ckid),
    .ckid_check      (ckid_check),
    .host_room_one   (host_room_one),
    .host_room_two   (host_room_two),
    .bank_room_one   (bank_room_one),
    .bank_room_two   (bank_room_two),
    .host_hold       (host_hold),
    .replay_issue    (replay_issue),
    .bist_busy       (bist_busy),
    .bist_busy_next  (bist_busy_next),
    .lane_go         (lane_go),
    .lane_valid      (lane_valid),
    .lane_record     (lane_record),
    .lane_class      (lane_class),
    .error_valid     (error_valid),
    .error_kind      (error_kind),
    .error_spid_ok   (error_spid_ok),
    .error_host      (error_host),
    .error_class     (error_class),
    .empty           (ingress_empty),
    .clock_enable    (ingress_enable)
  );

  port_match #(.DEPTH(TRACKER_DEPTH)) u_match (
    .clk               (match_clk),
    .rst_n             (logic_rst_n),
    .lane_go           (lane_go),
    .lane_valid        (lane_valid),
    .lane_record       (lane_record),
    .lane_class        (lane_class),
    .replay_read       (replay_read),
    .replay_host       (replay_host),
    .replay_data       (sram_read_data),
    .bisnp_open        (bisnp_open),
    .bisnp_line        (bisnp_line),
    .bisnp_accept      (bisnp_accept),
    .bisnp_alloc_index (bisnp_alloc_index),
    .bisnp_accept_line (bisnp_accept_line),
    .tracker_open      (tracker_open),
    .tracker_line      (tracker_line),
    .out_replay        (out_replay),
    .out_reject        (out_reject),
    .out_record_host   ({grant_record[1].host, grant_record[0].host}),
    .slot_valid        (slot_valid),
    .slot_replay       (slot_replay),
    .slot_record       (slot_record),
    .slot_class        (slot_class),
    .slot_key          (slot_key),
    .slot_host         (slot_host),
    .slot_bisnp_hit    (slot_bisnp_hit),
    .slot_tracker_hit  (slot_tracker_hit),
    .slot_prior_hit    (slot_prior_hit),
    .slot_same_line    (slot_same_line),
    .slot_same_host    (slot_same_host),
    .slot_same_key     (slot_same_key),
    .slot_same_prior   (slot_same_prior),
    .match_lane_valid  (match_lane_valid),
    .match_lane_bank   (match_lane_bank),
    .empty             (match_empty),
    .clock_enable      (match_enable)
  );

  port_grant #(.DEPTH(TRACKER_DEPTH)) u_grant (
    .clk               (grant_clk),
    .rst_n             (logic_rst_n),
    .slot_valid        (slot_valid),
    .slot_replay       (slot_replay),
    .slot_record       (slot_record),
    .slot_class        (slot_class),
    .slot_key          (slot_key),
    .slot_host         (slot_host),
    .slot_bisnp_hit    (slot_bisnp_hit),
    .slot_tracker_hit  (slot_tracker_hit),
    .slot_prior_hit    (slot_prior_hit),
    .slot_same_line    (slot_same_line),
    .slot_same_host    (slot_same_host),
    .slot_same_key     (slot_same_key),
    .slot_same_prior   (slot_same_prior),
    .bisnp_open        (bisnp_open),
    .bisnp_close       (bisnp_close),
    .bisnp_accept      (bisnp_accept),
    .bisnp_alloc_index (bisnp_alloc_index),
    .bisnp_accept_line (bisnp_accept_line),
    .tracker_open      (tracker_open),
    .tracker_free      (tracker_free),
    .free_first        (free_first),
    .free_second       (free_second),
    .has_records       (has_records),
    .recent_fail       (recent_fail),
    .return_valid      (return_valid),
    .return_host       (return_host),
    .return_class      (return_class),
    .return_static     (return_static),
    .static_read       (static_read),
    .static_other      (static_other),
    .pool_size         (pool_size),
    .credit_reload     (credit_reload),
    .out_granted       (grant_out),
    .grant             (grant),
    .slot_live         (slot_live),
    .slot_static       (slot_static),
    .slot_index        (slot_index),
    .out_replay        (out_replay),
    .out_reject        (out_reject),
    .out_head          (out_head),
    .out_block_kind    (out_block_kind),
    .out_block_index   (out_block_index),
    .out_cleared       (out_cleared),
    .out_host          (out_host),
    .clock_enable      (grant_enable)
  );

  port_tracker #(.DEPTH(TRACKER_DEPTH)) u_tracker (
    .clk           (tracker_clk),
    .rst_n         (logic_rst_n),
    .slot_live     (slot_live),
    .slot_record   (slot_record),
    .slot_class    (slot_class),
    .grant         (grant),
    .slot_static   (slot_static),
    .slot_index    (slot_index),
    .dev_cpl_valid (dev_cpl_valid),
    .dev_cpl_data  (dev_cpl_data),
    .dev_cpl_ready (link_ready),
    .tracker_open  (tracker_open),
    .tracker_line  (tracker_line),
    .free_first    (free_first),
    .free_second   (free_second),
    .tracker_free  (tracker_free),
    .lookup_valid  (lookup_valid),
    .done_valid    (done_valid),
    .done_host     (done_host),
    .done_class    (done_class),
    .done_static   (done_static),
    .empty         (tracker_empty),
    .clock_enable  (tracker_enable)
  );

  port_bisnp u_bisnp (
    .clk               (bisnp_clk),
    .rst_n             (logic_rst_n),
    .ready_rst_n       (rst_n),
    .port_id           (port_id),
    .dev_bisnp_valid   (dev_bisnp_valid),
    .dev_bisnp_data    (dev_bisnp_data),
    .dev_bisnp_ready   (dev_bisnp_ready_flop),
    .bisnp_valid       (bisnp_valid),
    .bisnp_data        (bisnp_data),
    .bisnp_ready       (bisnp_ready),
    .birsp_valid       (birsp_valid),
    .birsp_data        (birsp_data),
    .birsp_ready       (link_ready),
    .dev_birsp_valid   (dev_birsp_valid),
    .dev_birsp_data    (dev_birsp_data),
    .bisnp_open        (bisnp_open),
    .bisnp_line        (bisnp_line),
    .bisnp_accept      (bisnp_accept),
    .bisnp_alloc_index (bisnp_alloc_index),
    .bisnp_accept_line (bisnp_accept_line),
    .bisnp_close       (bisnp_close),
    .empty             (bisnp_empty),
    .clock_enable      (bisnp_enable)
  );

  port_retry #(.DEPTH(TRACKER_DEPTH)) u_retry (
    .clk              (retry_clk),
    .rst_n            (logic_rst_n),
    .lane_go          (lane_go),
    .lane_valid       (lane_valid),
    .lane_record      (lane_record),
    .match_lane_valid (match_lane_valid),
    .match_lane_bank  (match_lane_bank),
    .slot_valid       (slot_valid),
    .slot_replay      (slot_replay),
    .slot_record      (slot_record),
    .out_replay       (out_replay),
    .out_reject       (out_reject),
    .out_head         (out_head),
    .out_block_kind   (out_block_kind),
    .out_block_index  (out_block_index),
    .out_cleared      (out_cleared),
    .out_granted      (grant_out),
    .out_record       (grant_record),
    .out_host         (out_host),
    .bisnp_close      (bisnp_close),
    .tracker_free     (tracker_free),
    .lookup_valid     (lookup_valid),
    .return_valid     (return_valid),
    .return_host      (return_host),
    .return_class     (return_class),
    .return_static    (return_static),
    .credit_reload    (credit_reload),
    .bist_busy        (bist_busy),
    .bist_clear       (bist_clear),
    .has_records      (has_records),
    .recent_fail      (recent_fail),
    .host_room_one    (host_room_one),
    .host_room_two    (host_room_two),
    .bank_room_one    (bank_room_one),
    .bank_room_two    (bank_room_two),
    .host_hold        (host_hold),
    .replay_issue     (replay_issue),
    .replay_read      (replay_read),
    .replay_host      (replay_host),
    .sram_access      (sram_access),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_write_data  (sram_write_data),
    .empty            (retry_empty),
    .clock_enable     (retry_enable)
  );

  port_egress u_egress (
    .clk             (egress_clk),
    .rst_n           (logic_rst_n),
    .grant           (grant),
    .slot_live       (slot_live),
    .slot_record     (slot_record),
    .lookup_valid    (lookup_valid),
    .done_valid      (done_valid),
    .done_host       (done_host),
    .done_class      (done_class),
    .done_static     (done_static),
    .error_valid     (error_valid),
    .error_spid_ok   (error_spid_ok),
    .error_host      (error_host),
    .error_class     (error_class),
    .dev_grant_valid (grant_out),
    .dev_grant_rec   (grant_record),
    .crd_valid       (crd_out),
    .crd_host        (return_host),
    .crd_class       (return_class),
    .return_valid    (return_valid),
    .return_static   (return_static),
    .clock_enable    (egress_enable)
  );

  port_cfg u_cfg (
    .clk                 (cfg_clk),
    .rst_n               (logic_rst_n),
    .port_id             (port_id),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_sel             (cfg_sel),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .route_dpid          (route_dpid),
    .route_spid_hi       (route_spid_hi),
    .route_addr_hi       (route_addr_hi),
    .snp_mask            (snp_mask),
    .meta_field_mask     (meta_field_mask),
    .meta_value_mask     (meta_value_mask),
    .tc_mask             (tc_mask),
    .ckid                (ckid),
    .ckid_check          (ckid_check),
    .static_read         (static_read),
    .static_other        (static_other),
    .pool_size           (pool_size),
    .credit_reload       (credit_reload),
    .error_valid         (error_valid),
    .error_kind          (error_kind),
    .grant_valid         (grant_out),
    .idle_status         (idle_status),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_refused        (bist_refused),
    .bist_result_valid   (result_valid),
    .bist_result_bank    (result_bank),
    .bist_result_address (result_address),
    .clock_enable        (cfg_enable)
  );

  port_mbist u_mbist (
    .clk             (mbist_clk),
    .rst_n           (logic_rst_n),
    .bist_start      (bist_start),
    .idle            (idle_status),
    .read_data       (sram_read_data),
    .bist_select     (bist_select),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_busy       (bist_busy),
    .bist_busy_next  (bist_busy_next),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_refused    (bist_refused),
    .bist_clear      (bist_clear),
    .result_valid    (result_valid),
    .result_bank     (result_bank),
    .result_address  (result_address),
    .clock_enable    (mbist_enable)
  );

  // RETRY STORE
  fch_sram u_bank0 (
    .clk             (root_clk),
    .rst_n           (logic_rst_n),
    .test_mode       (test_mode),
    .access          (sram_access[0]),
    .write           (sram_write[0]),
    .address         (sram_address[0]),
    .write_data      (sram_write_data[0]),
    .bist_select     (bist_select[0]),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (sram_read_data[0])
  );

  fch_sram u_bank1 (
    .clk             (root_clk),
    .rst_n           (logic_rst_n),
    .test_mode       (test_mode),
    .access          (sram_access[1]),
    .write           (sram_write[1]),
    .address         (sram_address[1]),
    .write_data      (sram_write_data[1]),
    .bist_select     (bist_select[1]),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (sram_read_data[1])
  );

  assign sram_enable = |sram_access | (bist_access & |bist_select);

  // STATUS
  assign idle = ingress_empty & match_empty & tracker_empty & bisnp_empty & retry_empty
              & ~|grant_out & ~|out_reject;

  // OUTPUTS
  assign dev_grant_valid = grant_out;
  assign dev_grant_rec   = grant_record;
  assign crd_valid       = crd_out;
  assign crd_host        = {return_host[1], return_host[0]};
  assign crd_class       = return_class;

endmodule
