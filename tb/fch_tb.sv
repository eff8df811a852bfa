module fch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int PARTS = 8;
  localparam int HOSTS = 16;
  localparam int LANES = 16;
  localparam int SCAN_CHAINS = 114;
  localparam int TRACKER_DEPTH = 28;
  localparam int SNOOP_ENTRIES = 16;
  localparam int SNOOP_CREDITS = 4;
  localparam int RESET_CYCLES = 24;
  localparam int RESET_QUIET = 12;          // last cycles of a reset pulse in which every ready and valid must be 0
  localparam int GRANT_LATENCY = 7;
  localparam int READY_RESET_EDGES = 5;     // synchronizer, root and leaf, then the host ready flop
  localparam int QUEUE_PLACES = 3;          // pairs that wait in the spine next to a partition
  localparam int FM_LATENCY = 8;
  localparam int BIST_CYCLES = 5120;
  localparam int BIST_SLACK = 24;           // 16 of the partition plus the top's start pulse and done gathering
  localparam int ERRORS_SHOWN = 40;
  localparam logic [31:0] TOP_ID = 32'h4643_4801;
  localparam logic [15:0] TAG_LIMIT = 16'hF000;   // tags at or above it are kept for stray completions
  localparam logic [31:0] HELD = 32'h7FFF_FFFF;  // due cycle of a completion or BIRsp that a test holds

  // REGISTERS
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_ROUTE = 8'h01;
  localparam logic [7:0] REG_ATTR = 8'h02;
  localparam logic [7:0] REG_CKID = 8'h03;
  localparam logic [7:0] REG_CREDIT = 8'h04;
  localparam logic [7:0] REG_ERR_COUNT = 8'h05;
  localparam logic [7:0] REG_ERR_KIND = 8'h06;
  localparam logic [7:0] REG_GRANT_COUNT = 8'h07;
  localparam logic [7:0] REG_BIST_RESULT = 8'h08;
  localparam logic [7:0] TOP_REG_ID = 8'h00;
  localparam logic [7:0] TOP_REG_BIST = 8'h01;
  localparam logic [1:0] FM_READ = 2'd0;
  localparam logic [1:0] FM_WRITE = 2'd1;

  // TYPES
  typedef struct packed {
    logic [11:0] dpid;
    logic [7:0]  spid_hi;
    logic [5:0]  addr_hi;
    logic [7:0]  snp_mask;
    logic [3:0]  meta_field_mask;
    logic [3:0]  meta_value_mask;
    logic [3:0]  tc_mask;
    logic [12:0] ckid;
    logic        ckid_check;
    logic [5:0]  static_read;
    logic [5:0]  static_other;
    logic [6:0]  pool;
  } port_cfg_t;

  typedef struct packed {
    logic [63:0] rec;
    logic [31:0] accepted;
    logic        timed;                     // checked against the uncontended latency
  } expect_t;

  typedef struct packed {
    logic [3:0]  host;
    logic [15:0] tag;
    logic        cls;
    logic [39:0] line;
    logic [31:0] due;
    logic        sent;
    logic [31:0] closed;                    // completion cycle, 0 while open
  } grant_t;

  typedef struct packed {
    logic [39:0] line;
    logic [11:0] dev_tag;
    logic [3:0]  opcode;
    logic [3:0]  host;
    logic [31:0] accepted;
    logic        delivered;
    logic [3:0]  index;
    logic [31:0] answered;                  // host-side BIRsp acceptance, 0 while none
    logic [3:0]  rsp_opcode;
    logic        closed;
  } snoop_t;

  typedef struct packed {
    logic [31:0] due;
    logic [19:0] data;
  } birsp_t;

  typedef struct packed {
    logic [111:0] hdr;
    logic         timed;
    logic [31:0]  offer_at;                 // first edge that may take it
  } directed_t;

  // CLOCK AND RESET
  real period_ns = 0.851;
  logic clk = 1'b0;
  // A test drops rst_n between edges, and the clocked process holds it low and releases it on an edge.
  logic reset_async_n = 1'b1;
  logic reset_sync_n = 1'b0;
  wire  rst_n = reset_async_n & reset_sync_n;

  initial begin
    int total_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      /* verilator lint_off ZERODLY */
      #((total_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      /* verilator lint_on ZERODLY */
    end
  end

  // DUT PORTS
  logic [LANES-1:0]        host_req_valid = '0;
  logic [LANES-1:0][111:0] host_req_hdr = '0;
  wire  [LANES-1:0]        host_req_ready;
  logic [HOSTS-1:0]        host_birsp_valid = '0;
  logic [HOSTS-1:0][19:0]  host_birsp_data = '0;
  wire  [HOSTS-1:0]        host_birsp_ready;
  wire  [HOSTS-1:0]        host_bisnp_valid;
  wire  [HOSTS-1:0][59:0]  host_bisnp_data;
  logic [HOSTS-1:0]        host_bisnp_credit = '0;
  wire  [HOSTS-1:0][4:0]   host_crd_read;
  wire  [HOSTS-1:0][4:0]   host_crd_other;
  logic                    fm_req_valid = 1'b0;
  logic [63:0]             fm_req_data = '0;
  wire                     fm_req_ready;
  wire                     fm_rsp_valid;
  wire  [63:0]             fm_rsp_data;
  wire  [PARTS-1:0][1:0]   dev_grant_valid;
  wire  [PARTS-1:0][127:0] dev_grant_rec;
  logic [PARTS-1:0][1:0]   dev_cpl_valid = '0;
  logic [PARTS-1:0][39:0]  dev_cpl_data = '0;
  wire  [PARTS-1:0]        dev_cpl_ready;
  logic [PARTS-1:0]        dev_bisnp_valid = '0;
  logic [PARTS-1:0][59:0]  dev_bisnp_data = '0;
  wire  [PARTS-1:0]        dev_bisnp_ready;
  wire  [PARTS-1:0]        dev_birsp_valid;
  wire  [PARTS-1:0][19:0]  dev_birsp_data;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  wire  [SCAN_CHAINS-1:0]  scan_out;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic                    bist_start = 1'b0;
  wire                     bist_done;
  wire                     bist_fail;

  fch_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .host_req_valid    (host_req_valid),
    .host_req_hdr      (host_req_hdr),
    .host_req_ready    (host_req_ready),
    .host_birsp_valid  (host_birsp_valid),
    .host_birsp_data   (host_birsp_data),
    .host_birsp_ready  (host_birsp_ready),
    .host_bisnp_valid  (host_bisnp_valid),
    .host_bisnp_data   (host_bisnp_data),
    .host_bisnp_credit (host_bisnp_credit),
    .host_crd_read     (host_crd_read),
    .host_crd_other    (host_crd_other),
    .fm_req_valid      (fm_req_valid),
    .fm_req_data       (fm_req_data),
    .fm_req_ready      (fm_req_ready),
    .fm_rsp_valid      (fm_rsp_valid),
    .fm_rsp_data       (fm_rsp_data),
    .dev0_grant_valid  (dev_grant_valid[0]),
    .dev0_grant_rec    (dev_grant_rec[0]),
    .dev0_cpl_valid    (dev_cpl_valid[0]),
    .dev0_cpl_data     (dev_cpl_data[0]),
    .dev0_cpl_ready    (dev_cpl_ready[0]),
    .dev0_bisnp_valid  (dev_bisnp_valid[0]),
    .dev0_bisnp_data   (dev_bisnp_data[0]),
    .dev0_bisnp_ready  (dev_bisnp_ready[0]),
    .dev0_birsp_valid  (dev_birsp_valid[0]),
    .dev0_birsp_data   (dev_birsp_data[0]),
    .dev1_grant_valid  (dev_grant_valid[1]),
    .dev1_grant_rec    (dev_grant_rec[1]),
    .dev1_cpl_valid    (dev_cpl_valid[1]),
    .dev1_cpl_data     (dev_cpl_data[1]),
    .dev1_cpl_ready    (dev_cpl_ready[1]),
    .dev1_bisnp_valid  (dev_bisnp_valid[1]),
    .dev1_bisnp_data   (dev_bisnp_data[1]),
    .dev1_bisnp_ready  (dev_bisnp_ready[1]),
    .dev1_birsp_valid  (dev_birsp_valid[1]),
    .dev1_birsp_data   (dev_birsp_data[1]),
    .dev2_grant_valid  (dev_grant_valid[2]),
    .dev2_grant_rec    (dev_grant_rec[2]),
    .dev2_cpl_valid    (dev_cpl_valid[2]),
    .dev2_cpl_data     (dev_cpl_data[2]),
    .dev2_cpl_ready    (dev_cpl_ready[2]),
    .dev2_bisnp_valid  (dev_bisnp_valid[2]),
    .dev2_bisnp_data   (dev_bisnp_data[2]),
    .dev2_bisnp_ready  (dev_bisnp_ready[2]),
    .dev2_birsp_valid  (dev_birsp_valid[2]),
    .dev2_birsp_data   (dev_birsp_data[2]),
    .dev3_grant_valid  (dev_grant_valid[3]),
    .dev3_grant_rec    (dev_grant_rec[3]),
    .dev3_cpl_valid    (dev_cpl_valid[3]),
    .dev3_cpl_data     (dev_cpl_data[3]),
    .dev3_cpl_ready    (dev_cpl_ready[3]),
    .dev3_bisnp_valid  (dev_bisnp_valid[3]),
    .dev3_bisnp_data   (dev_bisnp_data[3]),
    .dev3_bisnp_ready  (dev_bisnp_ready[3]),
    .dev3_birsp_valid  (dev_birsp_valid[3]),
    .dev3_birsp_data   (dev_birsp_data[3]),
    .dev4_grant_valid  (dev_grant_valid[4]),
    .dev4_grant_rec    (dev_grant_rec[4]),
    .dev4_cpl_valid    (dev_cpl_valid[4]),
    .dev4_cpl_data     (dev_cpl_data[4]),
    .dev4_cpl_ready    (dev_cpl_ready[4]),
    .dev4_bisnp_valid  (dev_bisnp_valid[4]),
    .dev4_bisnp_data   (dev_bisnp_data[4]),
    .dev4_bisnp_ready  (dev_bisnp_ready[4]),
    .dev4_birsp_valid  (dev_birsp_valid[4]),
    .dev4_birsp_data   (dev_birsp_data[4]),
    .dev5_grant_valid  (dev_grant_valid[5]),
    .dev5_grant_rec    (dev_grant_rec[5]),
    .dev5_cpl_valid    (dev_cpl_valid[5]),
    .dev5_cpl_data     (dev_cpl_data[5]),
    .dev5_cpl_ready    (dev_cpl_ready[5]),
    .dev5_bisnp_valid  (dev_bisnp_valid[5]),
    .dev5_bisnp_data   (dev_bisnp_data[5]),
    .dev5_bisnp_ready  (dev_bisnp_ready[5]),
    .dev5_birsp_valid  (dev_birsp_valid[5]),
    .dev5_birsp_data   (dev_birsp_data[5]),
    .dev6_grant_valid  (dev_grant_valid[6]),
    .dev6_grant_rec    (dev_grant_rec[6]),
    .dev6_cpl_valid    (dev_cpl_valid[6]),
    .dev6_cpl_data     (dev_cpl_data[6]),
    .dev6_cpl_ready    (dev_cpl_ready[6]),
    .dev6_bisnp_valid  (dev_bisnp_valid[6]),
    .dev6_bisnp_data   (dev_bisnp_data[6]),
    .dev6_bisnp_ready  (dev_bisnp_ready[6]),
    .dev6_birsp_valid  (dev_birsp_valid[6]),
    .dev6_birsp_data   (dev_birsp_data[6]),
    .dev7_grant_valid  (dev_grant_valid[7]),
    .dev7_grant_rec    (dev_grant_rec[7]),
    .dev7_cpl_valid    (dev_cpl_valid[7]),
    .dev7_cpl_data     (dev_cpl_data[7]),
    .dev7_cpl_ready    (dev_cpl_ready[7]),
    .dev7_bisnp_valid  (dev_bisnp_valid[7]),
    .dev7_bisnp_data   (dev_bisnp_data[7]),
    .dev7_bisnp_ready  (dev_bisnp_ready[7]),
    .dev7_birsp_valid  (dev_birsp_valid[7]),
    .dev7_birsp_data   (dev_birsp_data[7]),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // BENCH STATE
  int cycle = 0;
  int error_count = 0;
  int watchdog_limit = 20000;
  bit monitoring = 1'b0;
  bit in_reset = 1'b1;
  int reset_count = RESET_CYCLES;
  int reset_total = 0;
  logic [31:0] rng_state = 32'h1234_5678;

  // Port configuration as the bench has written it
  port_cfg_t cfg [PARTS];

  // Traffic knobs, per partition unless noted
  bit          requests_on = 1'b0;
  bit          snoops_on = 1'b0;
  int          request_pct [PARTS];
  logic [15:0] request_hosts [PARTS];
  int          line_kind [PARTS];          // 0 unique, 1 small pool, 2 reuse of recent BISnp lines
  int          pool_size [PARTS];
  logic [39:0] pool_base [PARTS];
  int          bad_pct [PARTS];
  int          snoop_period [PARTS];
  logic [15:0] snoop_hosts [PARTS];
  bit          alien_tags [PARTS];         // device tags whose bits [11:9] name another partition
  int          cpl_min [PARTS];
  int          cpl_max [PARTS];
  bit          cpl_hold [PARTS];
  int          stray_pct = 0;
  int          birsp_min = 40;
  int          birsp_max = 40;
  int          credit_min = 2;
  int          credit_max = 2;
  logic [LANES-1:0] single_request = '0;
  logic [LANES-1:0] time_next = '0;
  logic [PARTS-1:0] snoop_now = '0;
  logic [PARTS-1:0] stray_now = '0;
  logic [15:0] stray_host [PARTS];
  logic [15:0] stray_tag [PARTS];
  logic [PARTS-1:0] bist_quiet = '0;       // partitions whose BIST runs
  int          quiet_pairs [PARTS];        // pairs taken while bist_quiet is set
  int          reset_released = -1;        // edge at which the bench let rst_n rise
  int          ready_rose = -1;            // first cycle after it with a host ready at 1
  bit          offer_after_reset = 1'b0;   // every lane offers a request in the first cycle after reset
  int          pairs_taken [PARTS];
  logic [HOSTS-1:0] stale_now = '0;        // answers to BISnps that a reset dropped
  logic [HOSTS-1:0] stale_pending = '0;
  logic [19:0] stale_birsp [HOSTS];
  int          stale_offered = 0;
  int          snoop_pause_until [PARTS];
  directed_t   directed [LANES][$];        // headers a test places on a lane, ahead of random traffic
  logic [39:0] directed_snoop [PARTS][$];  // lines of BISnps a test asks a device for
  bit          rsp_hold = 1'b0;            // hosts keep their BIRsps until released
  bit          cpl_park [PARTS];           // grants wait for a test to set their completion's due cycle

  // Serial numbers
  logic [15:0] tag_next [PARTS][HOSTS];
  logic [31:0] line_serial [PARTS];
  logic [31:0] snoop_serial [PARTS];
  logic [39:0] recent_lines [PARTS][8];
  int          recent_fill [PARTS];

  // Scoreboard
  expect_t expected [PARTS][HOSTS][$];
  grant_t  grants [PARTS][$];
  snoop_t  snoops [PARTS][$];
  birsp_t  host_rsp_queue [HOSTS][$];
  int      host_credit_due [HOSTS][$];
  int      host_credits [HOSTS];
  longint  credit_expected [HOSTS][2];
  longint  credit_seen [HOSTS][2];
  int      accepted_count [PARTS];
  int      granted_count [PARTS];
  int      grant_counter [PARTS];         // model of GRANT_COUNT
  int      err_counter [PARTS];           // model of ERR_COUNT
  logic [7:0] err_kind [PARTS];           // model of ERR_KIND
  int      snoops_delivered [PARTS];
  int      stall_cycles [PARTS];
  int      snoop_full_cycles [PARTS];
  int      rsp_backpressure_cycles = 0;
  int      snooped_requests [PARTS];      // headers taken while a BISnp on their line was open
  int      max_latency = 0;
  bit      bist_done_model [PARTS];
  bit      bist_fail_model [PARTS];
  bit      bist_refused_model [PARTS];

  // Throughput window
  bit window_on = 1'b0;
  int window_cycles = 0;
  int window_grants [PARTS];

  // Fabric-manager transaction
  bit          fm_pending = 1'b0;
  bit          fm_busy = 1'b0;
  bit          fm_accepted = 1'b0;
  int          fm_accept_cycle = 0;
  logic [1:0]  fm_op = '0;
  bit          fm_target_top = 1'b0;
  logic [2:0]  fm_part = '0;
  logic [7:0]  fm_reg = '0;
  logic [31:0] fm_wdata = '0;
  logic [7:0]  fm_seq = '0;
  logic [31:0] fm_rdata = '0;
  bit          fm_error = 1'b0;

  // Next values of the driven ports
  logic [LANES-1:0]        drive_req_valid;
  logic [LANES-1:0][111:0] drive_req_hdr;
  logic [HOSTS-1:0]        drive_birsp_valid;
  logic [HOSTS-1:0][19:0]  drive_birsp_data;
  logic [HOSTS-1:0]        drive_bisnp_credit;
  logic                    drive_fm_valid;
  logic [63:0]             drive_fm_data;
  logic [PARTS-1:0][1:0]   drive_cpl_valid;
  logic [PARTS-1:0][39:0]  drive_cpl_data;
  logic [PARTS-1:0]        drive_bisnp_valid;
  logic [PARTS-1:0][59:0]  drive_bisnp_data;

  // REPORTING
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (error_count == ERRORS_SHOWN + 1)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every simulator on one sequence.
  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int pick_from_mask(logic [15:0] mask, int width);
    int value;
    for (int attempt = 0; attempt < 8; attempt++) begin
      value = random_below(width);
      if (mask[value])
        return value;
    end
    for (value = 0; value < width; value++)
      if (mask[value])
        return value;
    return 0;
  endfunction

  // MESSAGE FIELDS
  function automatic bit opcode_reserved(logic [3:0] opcode);
    return opcode inside {4'd5, 4'd6, 4'd7, [4'd11:4'd15]};
  endfunction

  function automatic logic opcode_class(logic [3:0] opcode);
    return (opcode == 4'd1 || opcode == 4'd2 || opcode == 4'd8) ? 1'b0 : 1'b1;
  endfunction

  function automatic logic [3:0] valid_opcode();
    logic [3:0] opcodes [8] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd8, 4'd9, 4'd10};
    return opcodes[random_below(8)];
  endfunction

  function automatic logic [3:0] reserved_opcode();
    logic [3:0] opcodes [8] = '{4'd5, 4'd6, 4'd7, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    return opcodes[random_below(8)];
  endfunction

  function automatic logic [63:0] record_of(logic [111:0] hdr);
    return {hdr[66:27], hdr[26:11], hdr[3:0], hdr[76:73]};
  endfunction

  function automatic logic [7:0] header_errors(port_cfg_t c, logic [111:0] hdr);
    logic [7:0] kinds;
    kinds[0] = hdr[96:85] != c.dpid;
    kinds[1] = hdr[84:77] != c.spid_hi;
    kinds[2] = hdr[72:67] != c.addr_hi;
    kinds[3] = !c.snp_mask[hdr[6:4]];
    kinds[4] = !c.meta_field_mask[hdr[8:7]] || !c.meta_value_mask[hdr[10:9]];
    kinds[5] = c.ckid_check && hdr[109:97] != c.ckid;
    kinds[6] = !c.tc_mask[hdr[111:110]];
    kinds[7] = opcode_reserved(hdr[3:0]);
    return kinds;
  endfunction

  function automatic port_cfg_t reset_cfg();
    port_cfg_t c;
    c = '0;
    c.snp_mask = 8'hFF;
    c.meta_field_mask = 4'hF;
    c.meta_value_mask = 4'hF;
    c.tc_mask = 4'hF;
    c.static_read = 6'd4;
    c.static_other = 6'd4;
    c.pool = 7'd16;
    return c;
  endfunction

  function automatic bit partition_quiet(int p);
    if (host_req_valid[2 * p +: 2] != 2'b00 || dev_bisnp_valid[p] || dev_cpl_valid[p] != 2'b00)
      return 1'b0;
    for (int h = 0; h < HOSTS; h++)
      if (expected[p][h].size() != 0)
        return 1'b0;
    for (int i = 0; i < grants[p].size(); i++)
      if (grants[p][i].closed == 0)
        return 1'b0;
    for (int i = 0; i < snoops[p].size(); i++)
      if (!snoops[p][i].closed)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] register_image(int p, logic [7:0] number);
    case (number)
      REG_STATUS:
        return {21'd0, 3'(p), 3'd0, bist_refused_model[p], bist_fail_model[p], bist_done_model[p], 1'b0,
                partition_quiet(p)};
      REG_ROUTE:
        return {6'd0, cfg[p].addr_hi, cfg[p].spid_hi, cfg[p].dpid};
      REG_ATTR:
        return {12'd0, cfg[p].tc_mask, cfg[p].meta_value_mask, cfg[p].meta_field_mask, cfg[p].snp_mask};
      REG_CKID:
        return {15'd0, cfg[p].ckid_check, 3'd0, cfg[p].ckid};
      REG_CREDIT:
        return {9'd0, cfg[p].pool, 2'd0, cfg[p].static_other, 2'd0, cfg[p].static_read};
      REG_ERR_COUNT:
        return 32'(err_counter[p]);
      REG_ERR_KIND:
        return {24'd0, err_kind[p]};
      REG_GRANT_COUNT:
        return 32'(grant_counter[p]);
      default:
        return 32'd0;
    endcase
  endfunction

  // Header that passes every check of partition p
  function automatic logic [111:0] build_header(int p, logic [3:0] host, logic [15:0] tag, logic [39:0] line,
                                                logic [3:0] opcode);
    logic [111:0] hdr;
    port_cfg_t c;
    c = cfg[p];
    hdr = '0;
    hdr[3:0] = opcode;
    hdr[6:4] = 3'(pick_from_mask({8'd0, c.snp_mask}, 8));
    hdr[8:7] = 2'(pick_from_mask({12'd0, c.meta_field_mask}, 4));
    hdr[10:9] = 2'(pick_from_mask({12'd0, c.meta_value_mask}, 4));
    hdr[26:11] = tag;
    hdr[66:27] = line;
    hdr[72:67] = c.addr_hi;
    hdr[76:73] = host;
    hdr[84:77] = c.spid_hi;
    hdr[96:85] = c.dpid;
    hdr[109:97] = c.ckid_check ? c.ckid : 13'(random_word());
    hdr[111:110] = 2'(pick_from_mask({12'd0, c.tc_mask}, 4));
    return hdr;
  endfunction

  function automatic logic [111:0] spoil_header(logic [111:0] hdr);
    case (random_below(8))
      0: hdr[96:85] = hdr[96:85] ^ 12'(random_between(1, 4095));
      1: hdr[84:77] = hdr[84:77] ^ 8'(random_between(1, 255));
      2: hdr[72:67] = hdr[72:67] ^ 6'(random_between(1, 63));
      3: hdr[6:4] = 3'(random_below(8));
      4: begin
        hdr[8:7] = 2'(random_below(4));
        hdr[10:9] = 2'(random_below(4));
      end
      5: hdr[109:97] = hdr[109:97] ^ 13'(random_between(1, 8191));
      6: hdr[111:110] = 2'(random_below(4));
      default: hdr[3:0] = reserved_opcode();
    endcase
    return hdr;
  endfunction

  // TRAFFIC GENERATION
  function automatic logic [3:0] next_host(int p);
    return 4'(pick_from_mask(request_hosts[p], HOSTS));
  endfunction

  function automatic logic [15:0] next_tag(int p, logic [3:0] host);
    logic [15:0] tag;
    tag = tag_next[p][host];
    tag_next[p][host] = (tag + 16'd1 >= TAG_LIMIT) ? 16'd0 : tag + 16'd1;
    return tag;
  endfunction

  // Request lines have bit 39 clear and BISnp lines have it set, unless a test shares a pool.
  function automatic logic [39:0] request_line(int p);
    if (line_kind[p] == 1)
      return pool_base[p] + 40'(random_below(pool_size[p]));
    if (line_kind[p] == 2 && recent_fill[p] > 0 && chance(50))
      return recent_lines[p][random_below(recent_fill[p])];
    line_serial[p]++;
    return {1'b0, 7'(random_word()), line_serial[p]};
  endfunction

  function automatic logic [39:0] snoop_line(int p);
    logic [39:0] line;
    if (line_kind[p] == 1)
      return pool_base[p] + 40'(random_below(pool_size[p]));
    snoop_serial[p]++;
    line = {1'b1, 7'(random_word()), snoop_serial[p]};
    if (line_kind[p] == 2) begin
      recent_lines[p][snoop_serial[p] % 8] = line;
      if (recent_fill[p] < 8)
        recent_fill[p]++;
    end
    return line;
  endfunction

  // Random draws go in separate statements, because the order of arguments and concatenations is not defined.
  function automatic logic [111:0] new_request(int p);
    logic [3:0] host;
    logic [15:0] tag;
    logic [39:0] line;
    logic [3:0] opcode;
    logic [111:0] hdr;
    host = next_host(p);
    tag = next_tag(p, host);
    line = request_line(p);
    opcode = valid_opcode();
    hdr = build_header(p, host, tag, line, opcode);
    if (bad_pct[p] > 0 && chance(bad_pct[p])) begin
      hdr = spoil_header(hdr);
      if (chance(20))
        hdr = spoil_header(hdr);
    end
    return hdr;
  endfunction

  function automatic bit dev_tag_open(int p, logic [11:0] tag);
    for (int i = 0; i < snoops[p].size(); i++)
      if (!snoops[p][i].closed && snoops[p][i].dev_tag == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [11:0] new_dev_tag(int p, output bit found);
    logic [11:0] tag;
    found = 1'b0;
    for (int attempt = 0; attempt < 32; attempt++) begin
      if (alien_tags[p]) begin
        tag[11:9] = 3'((p + 1 + random_below(7)) % PARTS);
        tag[8:0] = chance(50) ? {5'd0, 4'(random_below(16))} : 9'(random_word());
      end else
        tag = 12'(random_word());
      if (!dev_tag_open(p, tag)) begin
        found = 1'b1;
        return tag;
      end
    end
    return tag;
  endfunction

  // SCOREBOARD: REQUESTS AND GRANTS
  function automatic void accept_header(int p, int lane, logic [111:0] hdr);
    logic [7:0] kinds;
    logic [3:0] host;
    expect_t entry;
    kinds = header_errors(cfg[p], hdr);
    host = hdr[76:73];
    accepted_count[p]++;
    if (kinds == 8'd0) begin
      for (int i = 0; i < snoops[p].size(); i++)
        if (snoops[p][i].line == hdr[66:27] && snoops[p][i].answered == 0) begin
          snooped_requests[p]++;
          break;
        end
      entry.rec = record_of(hdr);
      entry.accepted = 32'(cycle);
      entry.timed = time_next[lane];
      expected[p][host].push_back(entry);
    end else begin
      err_counter[p]++;
      err_kind[p] = err_kind[p] | kinds;
      if (!kinds[1])
        credit_expected[host][opcode_class(hdr[3:0])]++;
    end
    time_next[lane] = 1'b0;
  endfunction

  function automatic void check_line_rules(int p, logic [63:0] rec);
    logic [39:0] line;
    line = rec[63:24];

    for (int i = 0; i < grants[p].size(); i++)
      if (grants[p][i].line == line && (grants[p][i].closed == 0 || int'(grants[p][i].closed) >= cycle - 1))
        report_error($sformatf("partition %0d grant %h on line %h before the completion of its earlier grant",
                               p, rec, line));

    // The device's BISnp is allocated a cycle after it is accepted, so one accepted in cycle m - 1 may cross.
    for (int i = 0; i < snoops[p].size(); i++)
      if (snoops[p][i].line == line && int'(snoops[p][i].accepted) <= cycle - 2 &&
          (snoops[p][i].answered == 0 || int'(snoops[p][i].answered) >= cycle - 1))
        report_error($sformatf("partition %0d grant %h on line %h while its BISnp (accepted in cycle %0d) is open",
                               p, rec, line, snoops[p][i].accepted));
  endfunction

  function automatic void check_credit_rules(int p);
    int outstanding [HOSTS][2];
    int open_total;
    int above_static;
    for (int h = 0; h < HOSTS; h++) begin
      outstanding[h][0] = 0;
      outstanding[h][1] = 0;
    end
    open_total = 0;
    for (int i = 0; i < grants[p].size(); i++)
      if (grants[p][i].closed == 0) begin
        outstanding[grants[p][i].host][grants[p][i].cls]++;
        open_total++;
      end
    above_static = 0;
    for (int h = 0; h < HOSTS; h++)
      for (int c = 0; c < 2; c++) begin
        int static_credits;
        static_credits = (c == 0) ? int'(cfg[p].static_read) : int'(cfg[p].static_other);
        if (outstanding[h][c] > static_credits + int'(cfg[p].pool))
          report_error($sformatf("partition %0d host %0d class %0d has %0d grants outstanding, above static plus pool",
                                 p, h, c, outstanding[h][c]));
        if (outstanding[h][c] > static_credits)
          above_static += outstanding[h][c] - static_credits;
      end
    if (above_static > int'(cfg[p].pool))
      report_error($sformatf("partition %0d has %0d grants above static credit, pool is %0d",
                             p, above_static, cfg[p].pool));
    if (open_total > TRACKER_DEPTH)
      report_error($sformatf("partition %0d has %0d grants outstanding", p, open_total));
  endfunction

  function automatic void record_grant(int p, logic [63:0] rec);
    grant_t entry;
    entry.host = rec[3:0];
    entry.tag = rec[23:8];
    entry.cls = opcode_class(rec[7:4]);
    entry.line = rec[63:24];
    entry.due = cpl_park[p] ? HELD : 32'(cycle + random_between(cpl_min[p], cpl_max[p]));
    entry.sent = 1'b0;
    entry.closed = '0;
    check_line_rules(p, rec);
    grants[p].push_back(entry);
    check_credit_rules(p);
    granted_count[p]++;
    grant_counter[p]++;
    if (window_on)
      window_grants[p]++;
  endfunction

  function automatic void take_grant(int p, logic [63:0] rec);
    logic [3:0] host;
    int position;
    int latency;
    host = rec[3:0];
    position = -1;
    for (int i = 0; i < expected[p][host].size(); i++)
      if (position < 0 && expected[p][host][i].rec == rec)
        position = i;
    if (position < 0) begin
      report_error($sformatf("partition %0d granted %h, which no accepted header of host %0d matches", p, rec, host));
      return;
    end
    if (position > 0)
      report_error($sformatf("partition %0d granted %h of host %0d ahead of %0d older requests of that host (next %h)",
                             p, rec, host, position, expected[p][host][0].rec));
    latency = cycle - int'(expected[p][host][position].accepted);
    if (expected[p][host][position].timed) begin
      if (latency > GRANT_LATENCY)
        report_error($sformatf("partition %0d grant %h took %0d cycles without contention", p, rec, latency));
      if (latency > max_latency)
        max_latency = latency;
    end
    expected[p][host].delete(position);
    record_grant(p, rec);
  endfunction

  function automatic void grants_step(int p);
    logic [63:0] first;
    logic [63:0] second;
    logic [3:0] host;
    first = dev_grant_rec[p][63:0];
    second = dev_grant_rec[p][127:64];
    host = first[3:0];

    // Two grants of one host in one cycle may come in either slot.
    if (dev_grant_valid[p] == 2'b11 && second[3:0] == host && expected[p][host].size() >= 2 &&
        expected[p][host][0].rec == second && expected[p][host][1].rec == first) begin
      take_grant(p, second);
      take_grant(p, first);
      return;
    end
    if (dev_grant_valid[p][0])
      take_grant(p, first);
    if (dev_grant_valid[p][1])
      take_grant(p, second);
  endfunction

  function automatic void complete(int p, logic [19:0] data);
    for (int i = 0; i < grants[p].size(); i++)
      if (grants[p][i].closed == 0 && grants[p][i].host == data[19:16] && grants[p][i].tag == data[15:0]) begin
        grants[p][i].closed = 32'(cycle);
        credit_expected[data[19:16]][grants[p][i].cls]++;
        return;
      end
  endfunction

  // SCOREBOARD: SNOOPS
  function automatic int surely_open(int p);
    int count;
    count = 0;
    for (int i = 0; i < snoops[p].size(); i++)
      if (snoops[p][i].answered == 0)
        count++;
    return count;
  endfunction

  function automatic void snoop_accepted(int p, logic [59:0] data);
    snoop_t entry;
    int open_count;
    entry.line = data[59:20];
    entry.dev_tag = data[19:8];
    entry.opcode = data[7:4];
    entry.host = data[3:0];
    entry.accepted = 32'(cycle);
    entry.delivered = 1'b0;
    entry.index = '0;
    entry.answered = '0;
    entry.rsp_opcode = '0;
    entry.closed = 1'b0;
    snoops[p].push_back(entry);

    // One BISnp can wait in the port register while every entry is open
    open_count = surely_open(p);
    if (open_count > SNOOP_ENTRIES + 1)
      report_error($sformatf("partition %0d accepted a BISnp with %0d already open", p, open_count - 1));
  endfunction

  function automatic void snoop_delivered(int h, logic [59:0] data);
    int p;
    int position;
    birsp_t response;
    p = int'(data[19:17]);
    if (data[3:0] != 4'(h))
      report_error($sformatf("host %0d received a BISnp %h for host %0d", h, data, data[3:0]));
    if (data[16:12] != 5'd0)
      report_error($sformatf("host %0d received BI tag %h, whose bits [8:4] are not zero", h, data[19:8]));
    position = -1;
    for (int i = 0; i < snoops[p].size(); i++)
      if (position < 0 && !snoops[p][i].delivered && snoops[p][i].line == data[59:20] &&
          snoops[p][i].opcode == data[7:4] && snoops[p][i].host == 4'(h))
        position = i;
    if (position < 0) begin
      report_error($sformatf("host %0d received BISnp %h, which partition %0d did not accept", h, data, p));
      return;
    end
    for (int i = 0; i < snoops[p].size(); i++)
      if (snoops[p][i].delivered && snoops[p][i].answered == 0 && snoops[p][i].index == data[11:8])
        report_error($sformatf("partition %0d reused BISnp entry %0d while it was open", p, data[11:8]));
    snoops[p][position].delivered = 1'b1;
    snoops[p][position].index = data[11:8];
    snoops[p][position].rsp_opcode = 4'(random_word());
    snoops_delivered[p]++;
    response.due = rsp_hold ? HELD : 32'(cycle + random_between(birsp_min, birsp_max));
    response.data = {data[19:8], snoops[p][position].rsp_opcode, 4'(h)};
    host_rsp_queue[h].push_back(response);
    host_credit_due[h].push_back(cycle + random_between(credit_min, credit_max));
  endfunction

  function automatic void birsp_accepted(int h, logic [19:0] data);
    int p;
    p = int'(data[19:17]);
    if (stale_pending[h] && data == stale_birsp[h]) begin
      stale_pending[h] = 1'b0;
      return;
    end
    for (int i = 0; i < snoops[p].size(); i++)
      if (snoops[p][i].delivered && snoops[p][i].answered == 0 && snoops[p][i].index == data[11:8]) begin
        snoops[p][i].answered = 32'(cycle);
        return;
      end
    report_error($sformatf("host %0d sent BIRsp %h for no open BISnp", h, data));
  endfunction

  function automatic void device_birsp(int p, logic [19:0] data);
    for (int i = 0; i < snoops[p].size(); i++)
      if (snoops[p][i].answered != 0 && !snoops[p][i].closed && snoops[p][i].dev_tag == data[19:8]) begin
        if (snoops[p][i].host != data[3:0] || snoops[p][i].rsp_opcode != data[7:4])
          report_error($sformatf("partition %0d forwarded BIRsp %h, expected host %0d opcode %0d", p, data,
                                 snoops[p][i].host, snoops[p][i].rsp_opcode));
        snoops[p][i].closed = 1'b1;
        return;
      end
    report_error($sformatf("partition %0d forwarded BIRsp %h for no answered BISnp of its device", p, data));
  endfunction

`ifdef FCH_TB_FORCE
  // PARTITION READY
  // Runs that steer a partition's ready force the flop in its ingress, which both the partition
  // and the spine read. The force starts just after an edge and is released at the falling
  // edge, so the flop still reads 0 at the next edge and reloads there. This build reaches
  // inside the design, so it serves RTL runs only.
  logic [PARTS-1:0]        ready_low = '0;       // forced to 0 in every cycle
  logic [PARTS-1:0]        ready_toggle = '0;    // forced to 0 in every other cycle
  wire  [PARTS-1:0]        port_ready;
  wire  [PARTS-1:0][1:0]   port_valid;
  wire  [PARTS-1:0][223:0] port_hdr;
  wire                     leaf_west_n;
  wire  [PARTS-1:0]        leaf_port_n;

  assign leaf_west_n = dut.rst_west_n;
  assign leaf_port_n = dut.rst_port_n;

`define FCH_TB_PORT(N) \
  assign port_ready[N] = dut.u_port``N.req_ready; \
  assign port_valid[N] = dut.u_port``N.req_valid; \
  assign port_hdr[N] = dut.u_port``N.req_hdr; \
  always @(posedge clk) begin \
    #(period_ns * 0.1); \
    if (ready_low[N] || (ready_toggle[N] && cycle % 2 == 0)) \
      force dut.u_port``N.u_ingress.req_ready = 1'b0; \
  end \
  always @(negedge clk) \
    release dut.u_port``N.u_ingress.req_ready;

  /* verilator lint_off ZERODLY */
  `FCH_TB_PORT(0)
  `FCH_TB_PORT(1)
  `FCH_TB_PORT(2)
  `FCH_TB_PORT(3)
  `FCH_TB_PORT(4)
  `FCH_TB_PORT(5)
  `FCH_TB_PORT(6)
  `FCH_TB_PORT(7)
  /* verilator lint_on ZERODLY */

  // SPINE MODEL
  // Place 0 of the queue is P, whose flops drive the partition's pins. The model starts in
  // the first cycle with every host ready at 1 after the bench's first reset, when nothing
  // can have been taken yet, and runs through later resets.
  bit               spine_check = 1'b0;
  bit               spine_started = 1'b0;
  logic [PARTS-1:0] spine_ready = '0;          // host ready expected in this cycle
  logic [PARTS-1:0] spine_leaf_n = '0;         // both reset leaves as the last edge saw them
  logic [1:0]       west_valid [PARTS];
  logic [223:0]     west_hdr [PARTS];
  logic [1:0]       place_valid [PARTS][QUEUE_PLACES];
  logic [223:0]     place_hdr [PARTS][QUEUE_PLACES];
  logic [111:0]     lane_queue [LANES][$];     // headers taken at the west edge, not yet in the partition
  int               lane_passed [LANES];

  // Ready episodes of each partition
  logic [PARTS-1:0] port_was_ready = '0;
  logic [PARTS-1:0] host_was_ready = '0;
  int               low_pairs [PARTS];         // pairs taken since the partition's ready last fell
  int               port_rose [PARTS];
  int               host_rose [PARTS];

  // Start from an empty spine with the host readys as they are
  function automatic void spine_start();
    for (int p = 0; p < PARTS; p++) begin
      west_valid[p] = 2'b00;
      for (int place = 0; place < QUEUE_PLACES; place++)
        place_valid[p][place] = 2'b00;
      spine_ready[p] = host_req_ready[2 * p];
      spine_leaf_n[p] = 1'b1;
      port_was_ready[p] = port_ready[p];
      host_was_ready[p] = host_req_ready[2 * p];
      low_pairs[p] = 0;
      port_rose[p] = -1;
      host_rose[p] = -1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_passed[lane] = 0;
    end
    spine_check = 1'b1;
    spine_started = 1'b1;
  endfunction

  function automatic void lane_check(int lane, logic [111:0] hdr);
    int found;
    found = -1;
    for (int i = 0; i < lane_queue[lane].size() && found < 0; i++)
      if (lane_queue[lane][i] == hdr)
        found = i;
    if (found < 0)
      report_error($sformatf("lane %0d passed header %h, which the hosts never handed over or which passed before",
                             lane, hdr));
    else begin
      if (found > 0)
        report_error($sformatf("lane %0d passed header %h ahead of %0d older ones, lost or reordered (next was %h)",
                               lane, hdr, found, lane_queue[lane][0]));
      for (int i = 0; i <= found; i++)
        void'(lane_queue[lane].pop_front());
      lane_passed[lane]++;
    end
  endfunction

  function automatic void spine_step();
    for (int p = 0; p < PARTS; p++) begin
      bit take;
      bit go;
      bit dequeue;
      int places;
      int promised;
      int free;

      // Host ready from the last edge, and the pair in P
      places = 0;
      for (int place = 0; place < QUEUE_PLACES; place++)
        places += (place_valid[p][place] != 2'b00);
      if (host_req_ready[2 * p +: 2] !== {2{spine_ready[p]}})
        report_error($sformatf("partition %0d host ready is %b, expected %b (%0d places full, west stage %s)", p,
                               host_req_ready[2 * p +: 2], spine_ready[p], places,
                               west_valid[p] != 2'b00 ? "full" : "empty"));
      // The gates of the header flops open in reset, so P holds any header in the cycle after
      // an edge that saw a leaf at 0. The partition is in reset in that cycle and takes nothing.
      if (!spine_leaf_n[p])
        ;
      else if (port_valid[p] !== place_valid[p][0])
        report_error($sformatf("partition %0d sees request valid %b, the model has %b in P", p, port_valid[p],
                               place_valid[p][0]));
      else
        for (int lane = 0; lane < 2; lane++)
          if (port_valid[p][lane] && port_hdr[p][112 * lane +: 112] !== place_hdr[p][0][112 * lane +: 112])
            report_error($sformatf("partition %0d lane %0d sees header %h in P, the model has %h", p, lane,
                                   port_hdr[p][112 * lane +: 112], place_hdr[p][0][112 * lane +: 112]));

      take = host_req_ready[2 * p] && host_req_valid[2 * p +: 2] != 2'b00;
      go = port_ready[p];
      dequeue = go && port_valid[p] != 2'b00;
      promised = places + (west_valid[p] != 2'b00) + take - dequeue;

      // Lane order, loss and duplication
      if (dequeue)
        for (int lane = 0; lane < 2; lane++)
          if (port_valid[p][lane])
            lane_check(2 * p + lane, port_hdr[p][112 * lane +: 112]);

      // Places at this edge
      if (!spine_leaf_n[p]) begin
        west_valid[p] = 2'b00;
        for (int place = 0; place < QUEUE_PLACES; place++)
          place_valid[p][place] = 2'b00;
        for (int lane = 2 * p; lane < 2 * p + 2; lane++)
          lane_queue[lane].delete();
      end else begin
        if (dequeue) begin
          for (int place = 0; place < QUEUE_PLACES - 1; place++) begin
            place_valid[p][place] = place_valid[p][place + 1];
            place_hdr[p][place] = place_hdr[p][place + 1];
          end
          place_valid[p][QUEUE_PLACES - 1] = 2'b00;
        end
        if (west_valid[p] != 2'b00) begin
          free = -1;
          for (int place = QUEUE_PLACES - 1; place >= 0; place--)
            if (place_valid[p][place] == 2'b00)
              free = place;
          if (free < 0)
            report_error($sformatf("partition %0d: the pair in the west stage finds no free place", p));
          else begin
            place_valid[p][free] = west_valid[p];
            place_hdr[p][free] = west_hdr[p];
          end
        end
        west_valid[p] = take ? host_req_valid[2 * p +: 2] : 2'b00;
        west_hdr[p] = {host_req_hdr[2 * p + 1], host_req_hdr[2 * p]};
        for (int lane = 2 * p; lane < 2 * p + 2; lane++)
          if (take && host_req_valid[lane])
            lane_queue[lane].push_back(host_req_hdr[lane]);
      end
      spine_ready[p] = leaf_west_n && leaf_port_n[p] && promised <= QUEUE_PLACES - 1;
      spine_leaf_n[p] = leaf_west_n && leaf_port_n[p];

      // Ready episodes
      if (!go) begin
        if (port_was_ready[p])
          low_pairs[p] = 0;
        if (take)
          low_pairs[p]++;
      end else if (!port_was_ready[p])
        port_rose[p] = cycle;
      if (host_req_ready[2 * p] && !host_was_ready[p])
        host_rose[p] = cycle;
      port_was_ready[p] = go;
      host_was_ready[p] = host_req_ready[2 * p];
    end
  endfunction

  // Every header handed over must have reached its partition
  function automatic void spine_finish();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() != 0)
        report_error($sformatf("lane %0d: %0d headers handed over never reached the partition, first %h", lane,
                               lane_queue[lane].size(), lane_queue[lane][0]));
    end
  endfunction
`endif

  // CHECKS ON EVERY CYCLE
  function automatic void check_unknown();
    if ($isunknown({host_req_ready, host_birsp_ready, host_bisnp_valid, host_crd_read, host_crd_other,
                    fm_req_ready, fm_rsp_valid, dev_grant_valid, dev_cpl_ready, dev_bisnp_ready,
                    dev_birsp_valid, bist_done, bist_fail}))
      report_error("a ready, valid or credit output is unknown");
  endfunction

  function automatic void check_quiet();
    if (host_req_ready !== '0 || host_birsp_ready !== '0 || fm_req_ready !== 1'b0 || dev_cpl_ready !== '0 ||
        dev_bisnp_ready !== '0)
      report_error("a ready is 1 during reset");
    if (host_bisnp_valid !== '0 || fm_rsp_valid !== 1'b0 || dev_grant_valid !== '0 || dev_birsp_valid !== '0 ||
        host_crd_read !== '0 || host_crd_other !== '0)
      report_error("a valid output or credit return is not 0 during reset");
  endfunction

  function automatic void check_credits();
    for (int h = 0; h < HOSTS; h++) begin
      credit_seen[h][0] += longint'(host_crd_read[h]);
      credit_seen[h][1] += longint'(host_crd_other[h]);
      if (credit_seen[h][0] > credit_expected[h][0] || credit_seen[h][1] > credit_expected[h][1])
        report_error($sformatf("host %0d received credits read %0d other %0d, more than returned (%0d, %0d)",
                               h, credit_seen[h][0], credit_seen[h][1], credit_expected[h][0],
                               credit_expected[h][1]));
    end
  endfunction

  function automatic void check_credit_totals();
    for (int h = 0; h < HOSTS; h++)
      if (credit_seen[h][0] != credit_expected[h][0] || credit_seen[h][1] != credit_expected[h][1])
        report_error($sformatf("host %0d received credits read %0d other %0d, expected %0d and %0d",
                               h, credit_seen[h][0], credit_seen[h][1], credit_expected[h][0],
                               credit_expected[h][1]));
  endfunction

  function automatic void fm_monitor();
    logic [63:0] expect_rsp;
    bit expect_error;
    if (fm_busy && fm_accepted) begin
      if (fm_rsp_valid) begin
        expect_error = fm_op[1] || (fm_target_top && fm_reg > TOP_REG_BIST);
        expect_rsp = {fm_op, expect_error, fm_part, 10'd0, fm_reg, fm_seq, 32'd0};
        if ({fm_rsp_data[63:32], (fm_op == FM_READ && !expect_error) ? 32'd0 : fm_rsp_data[31:0]} != expect_rsp)
          report_error($sformatf("FM response %h to request op %0d top %0d part %0d reg %h seq %h, expected %h",
                                 fm_rsp_data, fm_op, fm_target_top, fm_part, fm_reg, fm_seq, expect_rsp));
        if (cycle - fm_accept_cycle > FM_LATENCY)
          report_error($sformatf("FM response after %0d cycles", cycle - fm_accept_cycle));
        fm_rdata = fm_rsp_data[31:0];
        fm_error = fm_rsp_data[61];
        fm_busy = 1'b0;
        fm_accepted = 1'b0;
      end else begin
        if (fm_req_ready)
          report_error("fm_req_ready is 1 between a request and its response");
        if (cycle - fm_accept_cycle > FM_LATENCY) begin
          report_error($sformatf("no FM response %0d cycles after the request", cycle - fm_accept_cycle));
          fm_busy = 1'b0;
          fm_accepted = 1'b0;
          fm_rdata = 'x;
        end
      end
    end else if (fm_rsp_valid)
      report_error($sformatf("FM response %h with no request outstanding", fm_rsp_data));

    if (fm_busy && !fm_accepted && fm_req_valid && fm_req_ready) begin
      fm_accepted = 1'b1;
      fm_accept_cycle = cycle;
      drive_fm_valid = 1'b0;
    end
  endfunction

  // Expected state is kept for one cycle after a close, for the rules on cycle m - 1.
  function automatic void prune();
    for (int p = 0; p < PARTS; p++) begin
      for (int i = grants[p].size() - 1; i >= 0; i--)
        if (grants[p][i].closed != 0 && int'(grants[p][i].closed) < cycle - 1)
          grants[p].delete(i);
      for (int i = snoops[p].size() - 1; i >= 0; i--)
        if (snoops[p][i].closed && int'(snoops[p][i].answered) < cycle - 1)
          snoops[p].delete(i);
    end
  endfunction

  // MODEL RESET
  function automatic void reset_models();
    for (int p = 0; p < PARTS; p++) begin
      cfg[p] = reset_cfg();
      for (int h = 0; h < HOSTS; h++)
        expected[p][h].delete();
      grants[p].delete();
      snoops[p].delete();
      grant_counter[p] = 0;
      err_counter[p] = 0;
      err_kind[p] = '0;
      bist_done_model[p] = 1'b0;
      bist_fail_model[p] = 1'b0;
      bist_refused_model[p] = 1'b0;
      recent_fill[p] = 0;
      directed_snoop[p].delete();
      cpl_park[p] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++)
      directed[lane].delete();
    rsp_hold = 1'b0;
    for (int h = 0; h < HOSTS; h++) begin
      host_rsp_queue[h].delete();
      host_credit_due[h].delete();
      host_credits[h] = SNOOP_CREDITS;
      credit_expected[h][0] = 0;
      credit_expected[h][1] = 0;
      credit_seen[h][0] = 0;
      credit_seen[h][1] = 0;
    end
    fm_busy = 1'b0;
    fm_accepted = 1'b0;
  endfunction

  // ONE CLOCK EDGE
  function automatic void reset_step();
    if (!reset_async_n && !in_reset) begin
      in_reset = 1'b1;
      reset_count = RESET_CYCLES;
      reset_total++;
    end
    if (in_reset) begin
      if (reset_count <= RESET_QUIET)
        check_quiet();
      if (RESET_CYCLES - reset_count >= READY_RESET_EDGES && host_req_ready !== '0)
        report_error($sformatf("host_req_ready is %b %0d edges after rst_n fell", host_req_ready,
                               RESET_CYCLES - reset_count));
      reset_count--;
      drive_req_valid = '0;
      drive_birsp_valid = '0;
      drive_bisnp_credit = '0;
      drive_fm_valid = 1'b0;
      drive_cpl_valid = '0;
      drive_bisnp_valid = '0;
    end
  endfunction

  function automatic void monitor_step();
    check_unknown();

    // Requests taken at the west edge
    for (int lane = 0; lane < LANES; lane++)
      if (host_req_valid[lane] && host_req_ready[lane]) begin
        accept_header(lane / 2, lane, host_req_hdr[lane]);
        drive_req_valid[lane] = 1'b0;
      end
    for (int p = 0; p < PARTS; p++) begin
      if (host_req_ready[2 * p] != host_req_ready[2 * p + 1])
        report_error($sformatf("the two lanes of partition %0d have different ready", p));
      if (host_req_valid[2 * p] && !host_req_ready[2 * p])
        stall_cycles[p]++;
      if (host_req_valid[2 * p +: 2] != 2'b00 && host_req_ready[2 * p])
        pairs_taken[p]++;
      if (bist_quiet[p] && host_req_valid[2 * p +: 2] != 2'b00 && host_req_ready[2 * p]) begin
        quiet_pairs[p]++;
        if (quiet_pairs[p] > QUEUE_PLACES)
          report_error($sformatf("partition %0d took pair %0d while its BIST runs, at most %0d wait in the spine", p,
                                 quiet_pairs[p], QUEUE_PLACES));
      end
      if (bist_quiet[p] && dev_grant_valid[p] != 2'b00)
        report_error($sformatf("partition %0d granted %h while its BIST runs", p, dev_grant_rec[p]));
    end

    // First host ready after a reset
    if (reset_released >= 0 && ready_rose < 0 && host_req_ready != '0) begin
      ready_rose = cycle;
      if (host_req_ready != '1)
        report_error($sformatf("host readys %b did not rise together after the reset", host_req_ready));
      if (cycle - reset_released != READY_RESET_EDGES + 1)
        report_error($sformatf("host ready rose %0d cycles after the reset ended, expected %0d", cycle - reset_released,
                               READY_RESET_EDGES + 1));
      for (int lane = 0; lane < LANES; lane++)
        if (offer_after_reset && !host_req_valid[lane])
          report_error($sformatf("lane %0d had no request to offer when its ready rose after the reset", lane));
      offer_after_reset = 1'b0;
    end

    // Grants, then completions of the same cycle
    for (int p = 0; p < PARTS; p++)
      grants_step(p);
    for (int p = 0; p < PARTS; p++)
      if (dev_cpl_ready[p]) begin
        for (int slot = 0; slot < 2; slot++)
          if (dev_cpl_valid[p][slot])
            complete(p, dev_cpl_data[p][20 * slot +: 20]);
        drive_cpl_valid[p] = '0;
      end

    // BISnp from the devices
    for (int p = 0; p < PARTS; p++) begin
      if (dev_bisnp_valid[p] && dev_bisnp_ready[p]) begin
        snoop_accepted(p, dev_bisnp_data[p]);
        drive_bisnp_valid[p] = 1'b0;
      end
      if (dev_bisnp_valid[p] && !dev_bisnp_ready[p] && surely_open(p) >= SNOOP_ENTRIES)
        snoop_full_cycles[p]++;
    end

    // BISnp at the hosts, credits first spent then returned
    for (int h = 0; h < HOSTS; h++) begin
      if (host_bisnp_valid[h]) begin
        host_credits[h]--;
        if (host_credits[h] < 0)
          report_error($sformatf("host %0d received a BISnp with no BISnp credit", h));
        snoop_delivered(h, host_bisnp_data[h]);
      end
      if (host_bisnp_credit[h])
        host_credits[h]++;
    end

    // BIRsp from the hosts and to the devices
    for (int h = 0; h < HOSTS; h++) begin
      if (host_birsp_valid[h] && host_birsp_ready[h]) begin
        birsp_accepted(h, host_birsp_data[h]);
        drive_birsp_valid[h] = 1'b0;
      end
      if (host_birsp_valid[h] && !host_birsp_ready[h])
        rsp_backpressure_cycles++;
    end
    for (int p = 0; p < PARTS; p++)
      if (dev_birsp_valid[p])
        device_birsp(p, dev_birsp_data[p]);

    check_credits();
    fm_monitor();
    prune();
  endfunction

  function automatic void drive_step();
    // Requests
    for (int lane = 0; lane < LANES; lane++) begin
      int p;
      p = lane / 2;
      if (!drive_req_valid[lane] && directed[lane].size() != 0) begin
        if (int'(directed[lane][0].offer_at) <= cycle + 1) begin
          drive_req_valid[lane] = 1'b1;
          drive_req_hdr[lane] = directed[lane][0].hdr;
          time_next[lane] = directed[lane][0].timed;
          void'(directed[lane].pop_front());
        end
      end else if (!drive_req_valid[lane] &&
          (single_request[lane] || (requests_on && request_pct[p] > 0 && chance(request_pct[p])))) begin
        drive_req_valid[lane] = 1'b1;
        drive_req_hdr[lane] = new_request(p);
        single_request[lane] = 1'b0;
      end
    end

    // Device completions, oldest due first, into either slot when the latency varies
    for (int p = 0; p < PARTS; p++) begin
      int first;
      if (cpl_hold[p])
        continue;
      first = (cpl_max[p] > cpl_min[p]) ? random_below(2) : 0;
      for (int count = 0; count < 2; count++) begin
        int slot;
        slot = first ^ count;
        if (drive_cpl_valid[p][slot])
          continue;
        if (stray_now[p]) begin
          drive_cpl_valid[p][slot] = 1'b1;
          drive_cpl_data[p][20 * slot +: 20] = {stray_host[p][3:0], stray_tag[p]};
          stray_now[p] = 1'b0;
          continue;
        end
        for (int i = 0; i < grants[p].size(); i++)
          if (!drive_cpl_valid[p][slot] && grants[p][i].closed == 0 && !grants[p][i].sent &&
              int'(grants[p][i].due) <= cycle + 1) begin
            grants[p][i].sent = 1'b1;
            drive_cpl_valid[p][slot] = 1'b1;
            drive_cpl_data[p][20 * slot +: 20] = {grants[p][i].host, grants[p][i].tag};
          end
        if (!drive_cpl_valid[p][slot] && stray_pct > 0 && requests_on && chance(stray_pct)) begin
          drive_cpl_valid[p][slot] = 1'b1;
          drive_cpl_data[p][20 * slot + 16 +: 4] = 4'(random_below(16));
          drive_cpl_data[p][20 * slot +: 16] = TAG_LIMIT | 16'(random_below(4096));
        end
      end
    end

    // Device BISnp
    for (int p = 0; p < PARTS; p++) begin
      bit found;
      logic [11:0] tag;
      if (drive_bisnp_valid[p])
        continue;
      if (cycle < snoop_pause_until[p])
        continue;
      if (directed_snoop[p].size() != 0) begin
        tag = new_dev_tag(p, found);
        if (found) begin
          drive_bisnp_valid[p] = 1'b1;
          drive_bisnp_data[p][59:20] = directed_snoop[p].pop_front();
          drive_bisnp_data[p][19:8] = tag;
          drive_bisnp_data[p][7:4] = 4'(random_word());
          drive_bisnp_data[p][3:0] = 4'(p);
        end
      end else if (snoop_now[p] || (snoops_on && snoop_period[p] > 0 && cycle % snoop_period[p] == p % snoop_period[p])) begin
        tag = new_dev_tag(p, found);
        if (found) begin
          drive_bisnp_valid[p] = 1'b1;
          drive_bisnp_data[p][59:20] = snoop_line(p);
          drive_bisnp_data[p][19:8] = tag;
          drive_bisnp_data[p][7:4] = 4'(random_word());
          drive_bisnp_data[p][3:0] = 4'(pick_from_mask(snoop_hosts[p], HOSTS));
        end
        snoop_now[p] = 1'b0;
      end
    end

    // Host BIRsp and BISnp credits
    for (int h = 0; h < HOSTS; h++) begin
      if (!drive_birsp_valid[h] && stale_now[h]) begin
        drive_birsp_valid[h] = 1'b1;
        drive_birsp_data[h] = stale_birsp[h];
        stale_now[h] = 1'b0;
        stale_pending[h] = 1'b1;
        stale_offered++;
      end
      if (!drive_birsp_valid[h] && host_rsp_queue[h].size() > 0 && int'(host_rsp_queue[h][0].due) <= cycle + 1) begin
        drive_birsp_valid[h] = 1'b1;
        drive_birsp_data[h] = host_rsp_queue[h][0].data;
        void'(host_rsp_queue[h].pop_front());
      end
      drive_bisnp_credit[h] = 1'b0;
      if (host_credit_due[h].size() > 0 && host_credit_due[h][0] <= cycle + 1) begin
        drive_bisnp_credit[h] = 1'b1;
        void'(host_credit_due[h].pop_front());
      end
    end

    // Fabric manager
    if (fm_pending && !fm_busy) begin
      fm_seq++;
      drive_fm_valid = 1'b1;
      drive_fm_data = {fm_op, fm_target_top, fm_part, 10'd0, fm_reg, fm_seq, fm_wdata};
      fm_pending = 1'b0;
      fm_busy = 1'b1;
      fm_accepted = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    drive_req_valid = host_req_valid;
    drive_req_hdr = host_req_hdr;
    drive_birsp_valid = host_birsp_valid;
    drive_birsp_data = host_birsp_data;
    drive_bisnp_credit = host_bisnp_credit;
    drive_fm_valid = fm_req_valid;
    drive_fm_data = fm_req_data;
    drive_cpl_valid = dev_cpl_valid;
    drive_cpl_data = dev_cpl_data;
    drive_bisnp_valid = dev_bisnp_valid;
    drive_bisnp_data = dev_bisnp_data;

`ifdef FCH_TB_FORCE
    if (!spine_check && !spine_started && host_req_ready === '1)
      spine_start();
    if (spine_check)
      spine_step();
`endif
    reset_step();
    if (monitoring)
      monitor_step();
    if (window_on)
      window_cycles++;

    // Release the reset and offer the first transfers in the cycle after it
    if (in_reset && reset_count < 0) begin
      in_reset = 1'b0;
      reset_sync_n <= 1'b1;
      reset_released = cycle;
      ready_rose = -1;
      reset_models();
      monitoring = 1'b1;
    end else if (in_reset)
      reset_sync_n <= 1'b0;
    if (!in_reset)
      drive_step();

    if (cycle >= watchdog_limit) begin
      report_error($sformatf("watchdog: the run did not end within %0d cycles", watchdog_limit));
      finish_bench();
    end

    host_req_valid <= drive_req_valid;
    host_req_hdr <= drive_req_hdr;
    host_birsp_valid <= drive_birsp_valid;
    host_birsp_data <= drive_birsp_data;
    host_bisnp_credit <= drive_bisnp_credit;
    fm_req_valid <= drive_fm_valid;
    fm_req_data <= drive_fm_data;
    dev_cpl_valid <= drive_cpl_valid;
    dev_cpl_data <= drive_cpl_data;
    dev_bisnp_valid <= drive_bisnp_valid;
    dev_bisnp_data <= drive_bisnp_data;
  end

  // SEQUENCER HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_out_of_reset();
    while (in_reset)
      @(negedge clk);
  endtask

  task automatic fm_access(input logic [1:0] op, input bit target_top, input int part, input logic [7:0] number,
                           input logic [31:0] wdata, output logic [31:0] rdata);
    int start;
    while (fm_pending || fm_busy)
      @(negedge clk);
    fm_op = op;
    fm_target_top = target_top;
    fm_part = 3'(part);
    fm_reg = number;
    fm_wdata = wdata;
    fm_pending = 1'b1;
    start = cycle;
    @(negedge clk);
    while (fm_pending || fm_busy) begin
      if (cycle - start > 200 && !in_reset) begin
        report_error("FM request was never taken");
        fm_pending = 1'b0;
        fm_busy = 1'b0;
      end
      @(negedge clk);
    end
    rdata = fm_rdata;
    if (op == FM_WRITE && !target_top && !fm_error)
      note_write(part, number, wdata);
  endtask

  // Keep the bench's image of a partition in step with a write
  function automatic void note_write(int p, logic [7:0] number, logic [31:0] data);
    case (number)
      REG_STATUS:
        if (data[4])
          bist_refused_model[p] = 1'b0;
      REG_ROUTE: begin
        cfg[p].dpid = data[11:0];
        cfg[p].spid_hi = data[19:12];
        cfg[p].addr_hi = data[25:20];
      end
      REG_ATTR: begin
        cfg[p].snp_mask = data[7:0];
        cfg[p].meta_field_mask = data[11:8];
        cfg[p].meta_value_mask = data[15:12];
        cfg[p].tc_mask = data[19:16];
      end
      REG_CKID: begin
        cfg[p].ckid = data[12:0];
        cfg[p].ckid_check = data[16];
      end
      REG_CREDIT: begin
        cfg[p].static_read = data[5:0];
        cfg[p].static_other = data[13:8];
        cfg[p].pool = data[22:16];
      end
      REG_ERR_COUNT:
        err_counter[p] = 0;
      REG_ERR_KIND:
        err_kind[p] = err_kind[p] & ~data[7:0];
      REG_GRANT_COUNT:
        grant_counter[p] = 0;
      default: ;
    endcase
  endfunction

  task automatic reg_write(int p, logic [7:0] number, logic [31:0] data);
    logic [31:0] ignored;
    fm_access(FM_WRITE, 1'b0, p, number, data, ignored);
  endtask

  task automatic reg_check(int p, logic [7:0] number, logic [31:0] expect_value);
    logic [31:0] value;
    fm_access(FM_READ, 1'b0, p, number, random_word(), value);
    if (value !== expect_value)
      report_error($sformatf("partition %0d register %h reads %h, expected %h", p, number, value, expect_value));
  endtask

  task automatic reg_check_masked(int p, logic [7:0] number, logic [31:0] expect_value, logic [31:0] mask);
    logic [31:0] value;
    fm_access(FM_READ, 1'b0, p, number, random_word(), value);
    if ((value & mask) !== (expect_value & mask))
      report_error($sformatf("partition %0d register %h reads %h, expected %h under mask %h", p, number, value,
                             expect_value, mask));
  endtask

  task automatic reg_check_model(int p, logic [7:0] number);
    reg_check(p, number, register_image(p, number));
  endtask

  task automatic top_check(bit target_top, logic [1:0] op, logic [7:0] number, logic [31:0] wdata,
                           logic [31:0] expect_value, bit expect_error);
    logic [31:0] value;
    fm_access(op, target_top, 3, number, wdata, value);
    if (fm_error != expect_error)
      report_error($sformatf("FM op %0d top %0d register %h: error flag %0d, expected %0d", op, target_top, number,
                             fm_error, expect_error));
    if (op == FM_READ && !expect_error && value !== expect_value)
      report_error($sformatf("top register %h reads %h, expected %h", number, value, expect_value));
  endtask

  task automatic check_partition_registers(int p);
    for (int number = 0; number <= 8; number++)
      reg_check_model(p, 8'(number));
  endtask

  function automatic void set_profile(int p, int pct, logic [15:0] hosts, int lines, int pool, int bad, int period,
                                      int low, int high);
    request_pct[p] = pct;
    request_hosts[p] = hosts;
    line_kind[p] = lines;
    pool_size[p] = pool;
    bad_pct[p] = bad;
    snoop_period[p] = period;
    snoop_hosts[p] = 16'hFFFF;
    alien_tags[p] = 1'b0;
    cpl_min[p] = low;
    cpl_max[p] = high;
    cpl_hold[p] = 1'b0;
  endfunction

  function automatic bit all_quiet();
    if (host_req_valid != '0 || dev_bisnp_valid != '0 || dev_cpl_valid != '0 || host_birsp_valid != '0)
      return 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      for (int h = 0; h < HOSTS; h++)
        if (expected[p][h].size() != 0)
          return 1'b0;
      for (int i = 0; i < grants[p].size(); i++)
        if (grants[p][i].closed == 0)
          return 1'b0;
      for (int i = 0; i < snoops[p].size(); i++)
        if (!snoops[p][i].closed)
          return 1'b0;
    end
    for (int h = 0; h < HOSTS; h++)
      if (host_rsp_queue[h].size() != 0 || host_credit_due[h].size() != 0)
        return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (directed[lane].size() != 0)
        return 1'b0;
    for (int p = 0; p < PARTS; p++)
      if (directed_snoop[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // The device completes parked grants and the hosts answer held BISnps from the next cycle on.
  function automatic void release_held();
    rsp_hold = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      cpl_park[p] = 1'b0;
      for (int i = 0; i < grants[p].size(); i++)
        if (grants[p][i].due == HELD)
          grants[p][i].due = 32'(cycle + 1);
    end
    for (int h = 0; h < HOSTS; h++)
      for (int i = 0; i < host_rsp_queue[h].size(); i++)
        if (host_rsp_queue[h][i].due == HELD)
          host_rsp_queue[h][i].due = 32'(cycle + 1);
  endfunction

  // Stop new traffic, let every request, completion and snoop finish, then compare the totals.
  task automatic drain(int limit);
    int start;
    requests_on = 1'b0;
    snoops_on = 1'b0;
    stray_pct = 0;
    for (int p = 0; p < PARTS; p++)
      cpl_hold[p] = 1'b0;
    release_held();
    start = cycle;
    while (!all_quiet() && cycle - start < limit)
      @(negedge clk);
    if (!all_quiet()) begin
      for (int p = 0; p < PARTS; p++) begin
        int waiting;
        int open_grants;
        int open_snoops;
        waiting = 0;
        open_grants = 0;
        open_snoops = 0;
        for (int h = 0; h < HOSTS; h++)
          waiting += expected[p][h].size();
        for (int i = 0; i < grants[p].size(); i++)
          if (grants[p][i].closed == 0)
            open_grants++;
        for (int i = 0; i < snoops[p].size(); i++)
          if (!snoops[p][i].closed)
            open_snoops++;
        if (waiting + open_grants + open_snoops > 0)
          report_error($sformatf("partition %0d did not drain: %0d accepted headers never granted, %0d grants open, %0d BISnps open",
                                 p, waiting, open_grants, open_snoops));
      end
      report_error($sformatf("traffic did not drain within %0d cycles", limit));
    end
    wait_cycles(30);
    check_credit_totals();
  endtask

  task automatic check_counters();
    for (int p = 0; p < PARTS; p++) begin
      reg_check_model(p, REG_STATUS);
      reg_check_model(p, REG_GRANT_COUNT);
      reg_check_model(p, REG_ERR_COUNT);
      reg_check_model(p, REG_ERR_KIND);
    end
  endtask

  task automatic assert_reset();
    /* verilator lint_off ZERODLY */
    #(period_ns * 0.3);
    /* verilator lint_on ZERODLY */
    reset_async_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    reset_async_n = 1'b1;
  endtask

  // The power runs print the window's bounds as figures
  task automatic start_window(int cycles, bit power_run);
    for (int p = 0; p < PARTS; p++)
      window_grants[p] = 0;
    window_cycles = 0;
    if (power_run)
      $display("FIGURE steady_from_ns %0d", $rtoi($realtime));
    window_on = 1'b1;
    wait_cycles(cycles);
    window_on = 1'b0;
    if (power_run)
      $display("FIGURE steady_to_ns %0d", $rtoi($realtime));
  endtask

  function automatic int window_rate(int p);
    return (window_cycles == 0) ? 0 : window_grants[p] * 1000 / window_cycles;
  endfunction

  function automatic void full_load(int p);
    set_profile(p, 100, 16'hFFFF, 0, 0, 0, 4, 6, 6);
  endfunction

  // DIRECTED TRAFFIC
  function automatic logic [3:0] class_opcode(int cls);
    logic [3:0] reads [3] = '{4'd1, 4'd2, 4'd8};
    logic [3:0] others [5] = '{4'd0, 4'd3, 4'd4, 4'd9, 4'd10};
    return (cls == 0) ? reads[random_below(3)] : others[random_below(5)];
  endfunction

  function automatic logic [111:0] directed_header(int p, int host, logic [39:0] line, logic [3:0] opcode);
    logic [15:0] tag;
    tag = next_tag(p, 4'(host));
    return build_header(p, 4'(host), tag, line, opcode);
  endfunction

  function automatic void offer(int p, int lane, logic [111:0] hdr, bit timed = 1'b0, int offer_at = 0);
    directed_t entry;
    entry.hdr = hdr;
    entry.timed = timed;
    entry.offer_at = 32'(offer_at);
    directed[2 * p + lane].push_back(entry);
  endfunction

  task automatic wait_grants(int target [PARTS], int limit, string what);
    int start;
    bit reached;
    start = cycle;
    reached = 1'b0;
    while (!reached && cycle - start < limit) begin
      @(negedge clk);
      reached = 1'b1;
      for (int p = 0; p < PARTS; p++)
        if (granted_count[p] < target[p])
          reached = 1'b0;
    end
    for (int p = 0; p < PARTS; p++)
      if (granted_count[p] < target[p])
        report_error($sformatf("partition %0d granted %0d of %0d within %0d cycles, waiting for %s", p,
                               granted_count[p], target[p], limit, what));
  endtask

  // The device completes the parked grants one a cycle, in host order or in reverse.
  function automatic void complete_in_host_order(bit reverse);
    int order;
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < grants[p].size(); i++)
        if (grants[p][i].closed == 0 && grants[p][i].due == HELD) begin
          order = reverse ? HOSTS - 1 - int'(grants[p][i].host) : int'(grants[p][i].host);
          grants[p][i].due = 32'(cycle + 2 + order);
        end
  endfunction

  // With no pool, each host's second and third requests of a class wait in turn for the static
  // credit of the one before. The device completes one a cycle, in host order and then in
  // reverse, so each host's credit returns right before another host's in one of the two.
  task automatic static_credit_rounds();
    int target [PARTS];
    for (int p = 0; p < PARTS; p++) begin
      set_profile(p, 0, 16'hFFFF, 0, 0, 0, 0, 6, 6);
      reg_write(p, REG_CREDIT, 32'h0000_0101);
    end
    for (int cls = 0; cls < 2; cls++) begin
      for (int p = 0; p < PARTS; p++) begin
        cpl_park[p] = 1'b1;
        target[p] = granted_count[p];
        for (int round = 0; round < 3; round++)
          for (int host = 0; host < HOSTS; host++)
            offer(p, host % 2, directed_header(p, host, request_line(p), class_opcode(cls)));
      end
      for (int step = 0; step < 3; step++) begin
        for (int p = 0; p < PARTS; p++)
          target[p] += HOSTS;
        wait_grants(target, 300, $sformatf("request %0d of each host in class %0d", step + 1, cls));
        complete_in_host_order(step == 1);
      end
      wait_cycles(40);
    end
    drain(1000);
    for (int p = 0; p < PARTS; p++)
      reg_write(p, REG_CREDIT, 32'h0010_0404);
  endtask

  // With pool credit alone, a request and then a pair in the next cycle, a pair and then a
  // request, one request on each lane a cycle apart, and two pairs, all from hosts without
  // records on lines of their own and within the pool, are uncontended.
  task automatic pool_credit_pairs();
    int pool [4] = '{3, 4, 16, 5};
    int start;
    int host;
    for (int p = 0; p < PARTS; p++) begin
      set_profile(p, 0, 16'hFFFF, 0, 0, 0, 0, 6, 6);
      reg_write(p, REG_CREDIT, {9'd0, 7'(pool[p % 4]), 16'd0});
    end
    for (int pattern = 0; pattern < 8; pattern++) begin
      start = cycle + 4;
      for (int p = 0; p < PARTS; p++) begin
        host = (pattern * 4 + p) % HOSTS;
        if (pattern % 4 == 3 && pool[p % 4] < 4)
          continue;
        case (pattern % 4)
          0: begin
            offer(p, pattern / 4, directed_header(p, host, request_line(p), valid_opcode()), 1'b1, start);
            offer(p, 0, directed_header(p, (host + 1) % HOSTS, request_line(p), valid_opcode()), 1'b1, start + 1);
            offer(p, 1, directed_header(p, (host + 2) % HOSTS, request_line(p), valid_opcode()), 1'b1, start + 1);
          end
          1: begin
            offer(p, 0, directed_header(p, host, request_line(p), valid_opcode()), 1'b1, start);
            offer(p, 1, directed_header(p, (host + 1) % HOSTS, request_line(p), valid_opcode()), 1'b1, start);
            offer(p, pattern / 4, directed_header(p, (host + 2) % HOSTS, request_line(p), valid_opcode()), 1'b1,
                  start + 1);
          end
          2: begin
            offer(p, pattern / 4, directed_header(p, host, request_line(p), valid_opcode()), 1'b1, start);
            offer(p, 1 - pattern / 4, directed_header(p, (host + 1) % HOSTS, request_line(p), valid_opcode()), 1'b1,
                  start + 1);
          end
          default: begin
            for (int index = 0; index < 4; index++)
              offer(p, index % 2, directed_header(p, (host + index) % HOSTS, request_line(p), valid_opcode()), 1'b1,
                    start + index / 2);
          end
        endcase
      end
      wait_cycles(30);
    end
    drain(500);
    for (int p = 0; p < PARTS; p++)
      reg_write(p, REG_CREDIT, 32'h0010_0404);
  endtask

  // Each host of each partition in turn fills its retry FIFO behind a head that waits for an
  // open BISnp. Its 48 requests are more than its 32 slots and the places in P0 and the spine
  // together, so the lanes stall. Once the host answers, all of them must leave in order at the
  // rate the partition testbench asks of a saturated host's backlog (750 grants per 1,000
  // cycles, so 64 cycles), plus 16 cycles for the BIRsp to reach the partition.
  task automatic fill_every_fifo();
    localparam int BACKLOG = 48;
    localparam int BACKLOG_CYCLES = 64 + 16;
    logic [39:0] blocker [PARTS];
    int          stalled_before [PARTS];
    int          target [PARTS];
    int          drained_at [PARTS];
    int          host;
    int          start;
    int          worst;
    bit          all_open;
    bit          all_drained;
    for (int p = 0; p < PARTS; p++)
      set_profile(p, 0, 16'hFFFF, 0, 0, 0, 0, 6, 6);
    worst = 0;
    for (int round = 0; round < HOSTS; round++) begin
      rsp_hold = 1'b1;
      for (int p = 0; p < PARTS; p++) begin
        blocker[p] = snoop_line(p);
        directed_snoop[p].push_back(blocker[p]);
      end
      start = cycle;
      all_open = 1'b0;
      while (!all_open && cycle - start < 100) begin
        @(negedge clk);
        all_open = 1'b1;
        for (int p = 0; p < PARTS; p++) begin
          bit seen;
          seen = 1'b0;
          for (int i = 0; i < snoops[p].size(); i++)
            if (snoops[p][i].line == blocker[p] && snoops[p][i].delivered)
              seen = 1'b1;
          if (!seen)
            all_open = 1'b0;
        end
      end
      if (!all_open)
        report_error($sformatf("round %0d: a blocking BISnp never reached its host", round));

      for (int p = 0; p < PARTS; p++) begin
        host = (round + p) % HOSTS;
        stalled_before[p] = stall_cycles[p];
        target[p] = granted_count[p] + BACKLOG;
        offer(p, 0, directed_header(p, host, blocker[p], valid_opcode()));
        for (int index = 1; index < BACKLOG; index++)
          offer(p, index % 2, directed_header(p, host, request_line(p), valid_opcode()));
      end
      wait_cycles(100);
      for (int p = 0; p < PARTS; p++)
        if (stall_cycles[p] - stalled_before[p] < 20)
          report_error($sformatf("partition %0d host %0d: lanes held only %0d cycles, so its FIFO never filled", p,
                                 (round + p) % HOSTS, stall_cycles[p] - stalled_before[p]));

      release_held();
      start = cycle;
      drained_at = '{default: -1};
      all_drained = 1'b0;
      while (!all_drained && cycle - start < 1000) begin
        @(negedge clk);
        all_drained = 1'b1;
        for (int p = 0; p < PARTS; p++) begin
          if (drained_at[p] < 0 && granted_count[p] >= target[p])
            drained_at[p] = cycle - start;
          if (drained_at[p] < 0)
            all_drained = 1'b0;
        end
      end
      for (int p = 0; p < PARTS; p++) begin
        if (drained_at[p] < 0 || drained_at[p] > BACKLOG_CYCLES)
          report_error($sformatf("partition %0d host %0d: %0d requests behind a full FIFO took %0d cycles after the BIRsp",
                                 p, (round + p) % HOSTS, BACKLOG, drained_at[p] < 0 ? 1000 : drained_at[p]));
        if (drained_at[p] > worst)
          worst = drained_at[p];
      end
      drain(1000);
    end
    $display("full FIFOs of every host drained within %0d cycles of the BIRsp", worst);
  endtask

  // TESTS
  task automatic test_workload();
    int lowest;
    for (int p = 0; p < PARTS; p++)
      full_load(p);
    requests_on = 1'b1;
    snoops_on = 1'b1;
    wait_cycles(200);
    start_window(1500, 1'b1);
    drain(2000);
    check_counters();
    lowest = window_rate(0);
    for (int p = 0; p < PARTS; p++) begin
      $display("partition %0d: %0d grants per 1000 cycles, %0d BISnps", p, window_rate(p), snoops_delivered[p]);
      if (window_rate(p) < lowest)
        lowest = window_rate(p);
    end
    $display("FIGURE grants_per_kcycle %0d", lowest);
  endtask

  task automatic test_partial();
    for (int p = 0; p < PARTS; p++)
      set_profile(p, 0, 16'hFFFF, 0, 0, 0, 0, 6, 6);
    full_load(0);
    full_load(5);
    requests_on = 1'b1;
    snoops_on = 1'b1;
    wait_cycles(200);
    start_window(1500, 1'b1);
    drain(2000);
    check_counters();
    for (int p = 0; p < PARTS; p++) begin
      $display("partition %0d: %0d grants per 1000 cycles", p, window_rate(p));
      if ((p == 0 || p == 5) ? window_grants[p] == 0 : window_grants[p] != 0)
        report_error($sformatf("partition %0d granted %0d in the partial load", p, window_grants[p]));
    end
  endtask

  task automatic test_idle();
    for (int p = 0; p < PARTS; p++) begin
      set_profile(p, 0, 16'hFFFF, 0, 0, 0, 0, 6, 6);
      reg_write(p, REG_ROUTE, {6'd0, 6'(p), 8'h00, 12'(p)});
      reg_write(p, REG_ATTR, 32'h000F_FFFF);
      reg_write(p, REG_CREDIT, 32'h0010_0404);
    end
    wait_cycles(50);
    start_window(1500, 1'b1);
    for (int p = 0; p < PARTS; p++) begin
      if (accepted_count[p] != 0 || granted_count[p] != 0)
        report_error($sformatf("partition %0d moved traffic while idle", p));
      reg_check_model(p, REG_STATUS);
    end
  endtask

  // A partition whose device withholds completions fills its tracker and retry store and then stalls its lanes.
  task automatic test_stall();
    int stalled;
    int snoops_before;
    int snoops_during;
    int pairs_before;
    stalled = 2;
    for (int p = 0; p < PARTS; p++)
      full_load(p);
    cpl_hold[stalled] = 1'b1;
    requests_on = 1'b1;
    snoops_on = 1'b1;
    wait_cycles(300);
    snoops_before = snoops_delivered[stalled];
    pairs_before = pairs_taken[stalled];
    start_window(1000, 1'b0);
    if (pairs_taken[stalled] != pairs_before)
      report_error($sformatf("partition %0d took %0d pairs while it stalled", stalled,
                             pairs_taken[stalled] - pairs_before));
    snoops_during = snoops_delivered[stalled] - snoops_before;
    $display("partition %0d: %0d headers taken, %0d granted, lanes stalled %0d cycles, %0d BISnps in the last 1000",
             stalled, accepted_count[stalled], granted_count[stalled], stall_cycles[stalled], snoops_during);
    for (int p = 0; p < PARTS; p++)
      $display("partition %0d: %0d grants per 1000 cycles during the stall", p, window_rate(p));

    // One BISnp every fourth cycle must still pass the stalled partition
    if (snoops_during < 240)
      report_error($sformatf("partition %0d forwarded only %0d BISnps in 1000 stalled cycles", stalled,
                             snoops_during));
    if (stall_cycles[stalled] < 300)
      report_error($sformatf("partition %0d stalled only %0d cycles, so the retry store never filled", stalled,
                             stall_cycles[stalled]));
    if (granted_count[stalled] > TRACKER_DEPTH)
      report_error($sformatf("partition %0d granted %0d with no completion", stalled, granted_count[stalled]));
    // Two grants a cycle once the device completes again
    cpl_hold[stalled] = 1'b0;
    wait_cycles(50);
    start_window(50, 1'b0);
    $display("partition %0d: %0d grants per 1000 cycles after the stall", stalled, window_rate(stalled));
    if (window_rate(stalled) < 2000)
      report_error($sformatf("partition %0d granted %0d per 1000 cycles after the stall, expected two a cycle", stalled,
                             window_rate(stalled)));
    wait_cycles(400);
    drain(3000);
    check_counters();
    for (int p = 0; p < PARTS; p++)
      if (granted_count[p] != accepted_count[p])
        report_error($sformatf("partition %0d took %0d headers and granted %0d", p, accepted_count[p],
                               granted_count[p]));

    fill_every_fifo();
    check_counters();
  endtask

  // Device BI tags that name other partitions, bursts that fill the BISnp trackers and requests on snooped lines
  task automatic test_bitag();
    int full_seen;
    for (int p = 0; p < PARTS; p++) begin
      set_profile(p, 30, 16'hFFFF, 2, 0, 0, 1, 3, 10);
      alien_tags[p] = 1'b1;
      snoop_hosts[p] = 16'h000F << (4 * (p % 4));
    end
    birsp_min = 30;
    birsp_max = 50;
    credit_min = 1;
    credit_max = 25;
    requests_on = 1'b1;
    for (int burst = 0; burst < 6; burst++) begin
      snoops_on = 1'b1;
      wait_cycles(60);
      snoops_on = 1'b0;
      wait_cycles(140);
    end
    drain(2000);
    check_counters();
    full_seen = 0;
    for (int p = 0; p < PARTS; p++) begin
      $display("partition %0d: %0d BISnps, BISnp ready low %0d cycles, %0d requests on open BISnp lines", p,
               snoops_delivered[p], snoop_full_cycles[p], snooped_requests[p]);
      if (snoop_full_cycles[p] > 0)
        full_seen++;
      if (snooped_requests[p] == 0)
        report_error($sformatf("partition %0d took no request on an open BISnp line", p));
    end
    if (full_seen == 0)
      report_error("no BISnp tracker filled, so the test missed its case");
  endtask

  task automatic test_config();
    // Top registers and malformed requests
    top_check(1'b1, FM_READ, TOP_REG_ID, 32'h0, TOP_ID, 1'b0);
    top_check(1'b1, FM_READ, TOP_REG_BIST, 32'h0, 32'h0, 1'b0);
    top_check(1'b1, FM_WRITE, TOP_REG_ID, 32'h1234_5678, 32'h0, 1'b0);
    top_check(1'b1, FM_READ, TOP_REG_ID, 32'h0, TOP_ID, 1'b0);
    top_check(1'b1, FM_WRITE, TOP_REG_BIST, 32'hFFFF_FFFF, 32'h0, 1'b0);
    top_check(1'b1, FM_READ, TOP_REG_BIST, 32'h0, 32'h0, 1'b0);
    top_check(1'b1, FM_READ, 8'h02, 32'h0, 32'h0, 1'b1);
    top_check(1'b1, FM_WRITE, 8'h80, 32'h1, 32'h0, 1'b1);
    top_check(1'b1, 2'd2, TOP_REG_ID, 32'h0, 32'h0, 1'b1);
    top_check(1'b0, 2'd3, REG_ROUTE, 32'hFFFF_FFFF, 32'h0, 1'b1);
    top_check(1'b0, 2'd2, REG_CREDIT, 32'h0, 32'h0, 1'b1);

    // Reset values, field widths and read-only registers
    for (int p = 0; p < PARTS; p++) begin
      check_partition_registers(p);
      reg_check(p, 8'h09, 32'h0);
      reg_check(p, 8'hFF, 32'h0);
    end
    for (int p = 0; p < PARTS; p++) begin
      for (int number = 0; number <= 8; number++)
        reg_write(p, 8'(number), 32'hFFFF_FFFF);
      reg_write(p, 8'h40, 32'hFFFF_FFFF);
      check_partition_registers(p);
      reg_check(p, 8'h40, 32'h0);
    end
    for (int p = 0; p < PARTS; p++)
      reg_check(p, REG_CREDIT, 32'h007F_3F3F);

    // Distinct values per partition, read back after all are written
    for (int p = 0; p < PARTS; p++) begin
      reg_write(p, REG_ROUTE, {6'd0, 6'(p + 1), 8'(8'h20 + p), 12'(12'h100 + p)});
      reg_write(p, REG_ATTR, 32'h0007_E73F);
      reg_write(p, REG_CKID, {15'd0, 1'b1, 3'd0, 13'(13'h1234 + p)});
      reg_write(p, REG_CREDIT, {9'd0, 7'(4 + p), 2'd0, 6'd2, 2'd0, 6'(1 + p % 3)});
    end
    for (int p = 0; p < PARTS; p++)
      check_partition_registers(p);

    // Header checks, error counts and credit returns of failed headers
    for (int p = 0; p < PARTS; p++)
      set_profile(p, 40, 16'hFFFF, 0, 0, 35, 8, 3, 12);
    stray_pct = 2;
    wait_cycles(4);
    requests_on = 1'b1;
    snoops_on = 1'b1;
    wait_cycles(700);
    drain(2000);
    check_counters();
    for (int p = 0; p < PARTS; p++)
      if (err_kind[p] != 8'hFF)
        report_error($sformatf("partition %0d saw error kinds %b only", p, err_kind[p]));

    // Clearing writes
    for (int p = 0; p < PARTS; p++) begin
      reg_write(p, REG_ERR_KIND, 32'h0000_000F);
      reg_check_model(p, REG_ERR_KIND);
      reg_write(p, REG_ERR_KIND, 32'hFFFF_FFFF);
      reg_write(p, REG_ERR_COUNT, 32'h0);
      reg_write(p, REG_GRANT_COUNT, 32'h0);
    end
    check_counters();

    // Uncontended latency on every lane
    for (int p = 0; p < PARTS; p++)
      bad_pct[p] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      time_next[lane] = 1'b1;
      single_request[lane] = 1'b1;
      wait_cycles(12);
    end
    drain(200);
    check_counters();
    $display("uncontended grant latency at most %0d cycles", max_latency);
    if (max_latency == 0)
      report_error("no uncontended grant was timed");

    // Credit settings at their edges
    static_credit_rounds();
    max_latency = 0;
    pool_credit_pairs();
    $display("uncontended grant latency at most %0d cycles with pool credit alone", max_latency);
    if (max_latency == 0)
      report_error("no grant with pool credit alone was timed");
    check_counters();
  endtask

  // Even partitions get answers to BISnps that the reset drops, and no new BISnp until those answers are gone.
  task automatic reset_in_traffic(int hold_part);
    for (int p = 0; p < PARTS; p++) begin
      stray_host[p] = '0;
      stray_tag[p] = '0;
      for (int i = 0; i < grants[p].size(); i++)
        if (grants[p][i].closed == 0) begin
          stray_host[p] = 16'(grants[p][i].host);
          stray_tag[p] = grants[p][i].tag;
        end
    end
    for (int p = 0; p < PARTS; p += 2)
      for (int i = 0; i < snoops[p].size(); i++)
        if (snoops[p][i].delivered && snoops[p][i].answered == 0 && !stale_now[snoops[p][i].host]) begin
          stale_now[snoops[p][i].host] = 1'b1;
          stale_birsp[snoops[p][i].host] = {3'(p), 5'd0, snoops[p][i].index, 4'(random_word()), snoops[p][i].host};
        end

    // Partition 4 counts header errors up to the reset and none after it, so ERR_COUNT must read 0
    if (err_counter[4] == 0)
      report_error("partition 4 saw no header error before the reset");
    bad_pct[4] = 0;
    offer_after_reset = 1'b1;
    assert_reset();

    // First cycle after reset: requests on every lane, a completion of a dropped grant, a BISnp and an FM read
    for (int lane = 0; lane < LANES; lane++)
      time_next[lane] = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      snoop_now[p] = p % 2 == 1;
      if (p % 2 == 0)
        snoop_pause_until[p] = cycle + RESET_CYCLES + 60;
    end
    stray_now = '1;
    if (hold_part >= 0)
      cpl_hold[hold_part] = 1'b0;
    reg_check(4, REG_CREDIT, 32'h0010_0404);
    reg_check(4, REG_ERR_COUNT, 32'h0);
    bad_pct[4] = bad_pct[3];
  endtask

  task automatic test_reset();
    int stalled_before;
    reg_write(4, REG_CREDIT, 32'h0002_0101);
    for (int p = 0; p < PARTS; p++)
      set_profile(p, 100, 16'hFFFF, 0, 0, 3, 4, 6, 20);
    requests_on = 1'b1;
    snoops_on = 1'b1;
    wait_cycles(300);
    reset_in_traffic(-1);
    wait_cycles(300);
    if (max_latency == 0)
      report_error("no request after the reset was timed");

    // Second reset while one partition holds records and stalls its lanes
    stalled_before = stall_cycles[1];
    cpl_hold[1] = 1'b1;
    wait_cycles(400);
    if (stall_cycles[1] - stalled_before < 50)
      report_error("partition 1 never stalled before the second reset");
    reset_in_traffic(1);
    wait_cycles(300);
    drain(2000);
    check_counters();
    if (stale_offered == 0)
      report_error("no host answered a BISnp that a reset dropped");
    if (stale_pending != '0)
      report_error("an answer to a dropped BISnp was never taken");
    $display("%0d resets, first requests granted within %0d cycles, %0d answers to dropped BISnps", reset_total,
             max_latency, stale_offered);
    test_reset_skid();
  endtask

  task automatic bist_pulse();
    bist_start = 1'b0;
    wait_cycles(2);
    bist_start = 1'b1;
  endtask

  task automatic check_top_bist(logic [7:0] done, logic [7:0] failed);
    top_check(1'b1, FM_READ, TOP_REG_BIST, 32'h0, {16'd0, failed, done}, 1'b0);
  endtask

  // The same read at the end of a run, with the value read printed for the record
  task automatic report_top_bist(logic [7:0] done, logic [7:0] failed);
    logic [31:0] value;
    fm_access(FM_READ, 1'b1, 0, TOP_REG_BIST, 32'h0, value);
    $display("BIST register %h: done %h, failed %h", value, value[7:0], value[15:8]);
    if (fm_error || value !== {16'd0, failed, done})
      report_error($sformatf("BIST register reads %h with error flag %0d, expected %h", value, fm_error,
                             {16'd0, failed, done}));
  endtask

  task automatic report_bist_time(int start, int finish);
    $display("BIST ran %0d cycles: bist_start first seen at edge %0d, bist_done set at edge %0d", finish - start,
             start, finish);
  endtask

  // Partition 3 holds records when BIST is asked for, so it refuses, and the others run.
  task automatic test_bist();
    int start;
    int finish;
    for (int p = 0; p < PARTS; p++)
      set_profile(p, 0, 16'hFFFF, 0, 0, 0, 0, 6, 6);
    set_profile(3, 100, 16'h00FF, 0, 0, 0, 0, 6, 6);
    cpl_hold[3] = 1'b1;
    requests_on = 1'b1;
    wait_cycles(80);
    requests_on = 1'b0;
    wait_cycles(20);
    reg_check(3, REG_STATUS, 32'h0000_0300);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error("bist_done or bist_fail is set before any BIST run");

    bist_pulse();
    start = cycle + 1;
    wait_cycles(10);
    bist_quiet = 8'hF7;
    wait_cycles(10);
    bist_refused_model[3] = 1'b1;
    reg_check_model(3, REG_STATUS);

    // STATUS.idle is left out while BIST runs, because its definition does not name BIST
    reg_check_masked(0, REG_STATUS, 32'h0000_0002, 32'h0000_071E);
    check_top_bist(8'h00, 8'h00);
    while (cycle < start + BIST_CYCLES - 30)
      @(negedge clk);
    bist_quiet = '0;
    check_top_bist(8'h00, 8'h00);
    while (cycle < start + BIST_CYCLES + BIST_SLACK)
      @(negedge clk);
    for (int p = 0; p < PARTS; p++)
      if (p != 3)
        bist_done_model[p] = 1'b1;
    check_top_bist(8'hF7, 8'h00);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error("bist_done or bist_fail set while partition 3 never ran");
    for (int p = 0; p < PARTS; p++) begin
      reg_check_model(p, REG_STATUS);
      reg_check(p, REG_BIST_RESULT, 32'h0);
    end

    // Records of partition 3 are intact
    drain(1000);
    reg_write(3, REG_STATUS, 32'h0000_0010);
    reg_check_model(3, REG_STATUS);

    // Every partition runs
    bist_pulse();
    start = cycle + 1;
    wait_cycles(10);
    bist_quiet = 8'hFF;
    check_top_bist(8'h00, 8'h00);
    for (int p = 0; p < PARTS; p++)
      reg_check_masked(p, REG_STATUS, {21'd0, 3'(p), 8'h02}, 32'h0000_071E);
    while (cycle < start + BIST_CYCLES - 30)
      @(negedge clk);
    bist_quiet = '0;
    while (bist_done !== 1'b1 && cycle < start + BIST_CYCLES + BIST_SLACK)
      @(negedge clk);
    finish = cycle;
    bist_quiet = '0;
    report_bist_time(start, finish);
    if (bist_done !== 1'b1 || finish - start < BIST_CYCLES)
      report_error($sformatf("bist_done after %0d cycles", finish - start));
    if (bist_fail !== 1'b0)
      report_error("bist_fail set with no fault");
    bist_start = 1'b0;
    for (int p = 0; p < PARTS; p++)
      bist_done_model[p] = 1'b1;
    report_top_bist(8'hFF, 8'h00);
    for (int p = 0; p < PARTS; p++) begin
      reg_check_model(p, REG_STATUS);
      reg_check(p, REG_BIST_RESULT, 32'h0);
    end

    // Retry store after BIST: scarce credit forces records through the cleared pointers
    for (int p = 0; p < PARTS; p++) begin
      reg_write(p, REG_CREDIT, 32'h0002_0101);
      set_profile(p, 100, 16'hFFFF, 1, 24, 0, 6, 2, 12);
    end
    requests_on = 1'b1;
    snoops_on = 1'b1;
    wait_cycles(400);
    drain(2000);
    check_counters();

    // A reset clears the BIST results
    assert_reset();
    wait_out_of_reset();
    wait_cycles(10);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error("bist_done or bist_fail survived a reset");
    check_top_bist(8'h00, 8'h00);
    for (int p = 0; p < PARTS; p++)
      reg_check_model(p, REG_STATUS);
    test_bist_held();
  endtask

  // Each fault text names a partition (u_port5), a bank (u_bank1) or both (u_port2.u_bank0), and a
  // text without a partition plants the fault in every partition. The second fault comes from the
  // +sram_fault2_ plusargs. Every faulty partition must report one of its own planted words.
  localparam int FAULTS = 2;

  task automatic test_bist_fault();
    string instance_text;
    bit named;
    int fault_address;
    logic [7:0] parts;
    int bank;
    logic [7:0] faulty;
    int planted [PARTS];
    int planted_bank [PARTS][FAULTS];
    int planted_address [PARTS][FAULTS];
    int start;
    int finish;
    logic [31:0] result;
    bit matched;

    faulty = '0;
    for (int p = 0; p < PARTS; p++)
      planted[p] = 0;
    for (int fault = 0; fault < FAULTS; fault++) begin
      if (fault == 0) begin
        named = $value$plusargs("sram_fault_inst=%s", instance_text);
        if (!$value$plusargs("sram_fault_addr=%d", fault_address))
          fault_address = 0;
      end else begin
        named = $value$plusargs("sram_fault2_inst=%s", instance_text);
        if (!$value$plusargs("sram_fault2_addr=%d", fault_address))
          fault_address = 0;
      end
      if (!named)
        continue;
      parts = '0;
      bank = -1;
      for (int i = 0; i + 6 < instance_text.len(); i++) begin
        for (int p = 0; p < PARTS; p++)
          if (instance_text.substr(i, i + 6) == $sformatf("u_port%0d", p))
            parts[p] = 1'b1;
        for (int b = 0; b < 2; b++)
          if (instance_text.substr(i, i + 6) == $sformatf("u_bank%0d", b))
            bank = b;
      end
      if (parts == '0 && bank >= 0)
        parts = '1;
      if (parts == '0)
        report_error($sformatf("fault text %s names no partition or bank", instance_text));
      for (int p = 0; p < PARTS; p++)
        if (parts[p]) begin
          planted_bank[p][planted[p]] = bank;
          planted_address[p][planted[p]] = fault_address;
          planted[p]++;
        end
      faulty |= parts;
    end
    if (faulty == '0)
      report_error("no fault planted: the run needs +sram_fault_inst");

    wait_cycles(10);
    bist_pulse();
    start = cycle + 1;
    while (bist_done !== 1'b1 && cycle < start + BIST_CYCLES + BIST_SLACK)
      @(negedge clk);
    finish = cycle;
    report_bist_time(start, finish);
    if (bist_done !== 1'b1 || finish - start < BIST_CYCLES)
      report_error($sformatf("bist_done after %0d cycles", finish - start));
    if (bist_fail !== 1'b1)
      report_error("bist_fail is 0 with a stuck bit planted");
    for (int p = 0; p < PARTS; p++) begin
      bist_done_model[p] = 1'b1;
      bist_fail_model[p] = faulty[p];
    end
    report_top_bist(8'hFF, faulty);

    // With both banks faulty the bank tested first reports, and the order of the banks is not specified.
    for (int p = 0; p < PARTS; p++) begin
      reg_check_model(p, REG_STATUS);
      fm_access(FM_READ, 1'b0, p, REG_BIST_RESULT, 32'h0, result);
      if (result[16])
        $display("partition %0d failed: bank %0d, address %0d (BIST_RESULT %h)", p, result[8], result[7:0], result);
      if (!faulty[p]) begin
        if (result !== 32'h0)
          report_error($sformatf("partition %0d BIST_RESULT %h with no fault planted", p, result));
        continue;
      end
      matched = 1'b0;
      for (int fault = 0; fault < planted[p]; fault++)
        if (result[31:17] == 0 && result[16] == 1'b1 && result[15:9] == 0 &&
            int'(result[7:0]) == planted_address[p][fault] &&
            (planted_bank[p][fault] < 0 || int'(result[8]) == planted_bank[p][fault]))
          matched = 1'b1;
      if (!matched)
        report_error($sformatf("partition %0d BIST_RESULT %h names none of its %0d planted words (address %0d%s first)",
                               p, result, planted[p], planted_address[p][0],
                               planted_bank[p][0] >= 0 ? $sformatf(" of bank %0d", planted_bank[p][0]) : ""));
    end
  endtask

  // Full load on every lane while the partitions' ready is held low, first behind a moving queue
  // and then behind an empty one, and then toggles in every cycle. A reset ends the run with
  // three partitions held low.
  task automatic test_ready_toggle();
`ifdef FCH_TB_FORCE
    int taken_before [PARTS];
    int taken;
    for (int p = 0; p < PARTS; p++)
      set_profile(p, 100, 16'hFFFF, 0, 0, 0, 0, 6, 6);
    while (!spine_check && cycle < 100)
      @(negedge clk);
    if (!spine_check)
      report_error("the spine model did not start after the first reset");
    requests_on = 1'b1;
    wait_cycles(100);

    // Ready low at full load
    ready_low = '1;
    wait_cycles(30);
    ready_low = '0;
    for (int p = 0; p < PARTS; p++)
      if (low_pairs[p] != 1)
        report_error($sformatf("partition %0d: the hosts handed over %0d pairs after its ready fell at full load, expected 1",
                               p, low_pairs[p]));
    wait_cycles(10);
    check_ready_rise("at full load");

    // Ready low with the queue empty
    requests_on = 1'b0;
    wait_cycles(60);
    if (host_req_valid !== '0 || host_req_ready !== '1)
      report_error($sformatf("the spine did not empty before the ready fell, valid %b ready %b", host_req_valid,
                             host_req_ready));
    ready_low = '1;
    wait_cycles(3);
    requests_on = 1'b1;
    wait_cycles(30);
    ready_low = '0;
    for (int p = 0; p < PARTS; p++)
      if (low_pairs[p] != QUEUE_PLACES)
        report_error($sformatf("partition %0d: the hosts handed over %0d pairs after its ready fell with the queue empty, expected %0d",
                               p, low_pairs[p], QUEUE_PLACES));
    wait_cycles(10);
    check_ready_rise("from an empty queue");

    // Ready toggling
    wait_cycles(50);
    ready_toggle = '1;
    wait_cycles(20);
    taken_before = pairs_taken;
    wait_cycles(1000);
    for (int p = 0; p < PARTS; p++) begin
      taken = pairs_taken[p] - taken_before[p];
      $display("partition %0d: %0d pairs in 1000 cycles with its ready toggling, lanes passed %0d and %0d", p, taken,
               lane_passed[2 * p], lane_passed[2 * p + 1]);
      if (taken < 499 || taken > 501)
        report_error($sformatf("partition %0d: the hosts handed over %0d pairs in 1000 cycles, expected 500", p, taken));
    end

    // Drain with the ready still toggling, so the last pairs leave from S1 and S2
    requests_on = 1'b0;
    wait_cycles(50);
    ready_toggle = '0;
    drain(2000);
    spine_finish();

    // Reset in mid-traffic
    requests_on = 1'b1;
    wait_cycles(50);
    ready_low = 8'b0010_0101;
    wait_cycles(10);
    assert_reset();
    ready_low = '0;
    wait_out_of_reset();
    wait_cycles(100);
    drain(2000);
    check_counters();
    spine_finish();
`else
    report_error("ready_toggle forces the partitions' ready flops, so it needs the define FCH_TB_FORCE");
`endif
  endtask

`ifdef FCH_TB_FORCE
  function automatic void check_ready_rise(string phase);
    for (int p = 0; p < PARTS; p++)
      if (port_rose[p] < 0 || host_rose[p] - port_rose[p] != 1)
        report_error($sformatf("partition %0d %s: host ready rose in cycle %0d, its own ready in cycle %0d, expected one later",
                               p, phase, host_rose[p], port_rose[p]));
  endfunction
`endif

  // Partitions 1 and 6 stall behind withheld completions until their hosts see ready at 0, so
  // their queues are full. Then a reset comes in mid-traffic and every lane offers a request
  // in the first cycle after it.
  task automatic test_reset_skid();
    logic [PARTS-1:0] stalled;
    stalled = 8'b0100_0010;
    for (int p = 0; p < PARTS; p++)
      set_profile(p, 100, 16'hFFFF, 0, 0, 0, 0, 6, 20);
    for (int p = 0; p < PARTS; p++)
      cpl_hold[p] = stalled[p];
`ifdef FCH_TB_FORCE
    stalled[3] = 1'b1;
    ready_low[3] = 1'b1;
`endif
    requests_on = 1'b1;
    wait_cycles(400);
    for (int p = 0; p < PARTS; p++)
      if (stalled[p] && (host_req_ready[2 * p] !== 1'b0 || host_req_valid[2 * p +: 2] == 2'b00))
        report_error($sformatf("partition %0d: its queue is not full before the reset", p));

    offer_after_reset = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      time_next[lane] = 1'b1;
    max_latency = 0;
    assert_reset();
`ifdef FCH_TB_FORCE
    ready_low = '0;
`endif
    for (int p = 0; p < PARTS; p++)
      cpl_hold[p] = 1'b0;
    wait_out_of_reset();
    wait_cycles(40);
    if (ready_rose < 0 || offer_after_reset)
      report_error("the host readys never rose after the reset");
    if (max_latency == 0)
      report_error("no request offered in the first cycle after the reset was timed");
    $display("host ready rose %0d cycles after the reset ended, first requests granted within %0d cycles",
             ready_rose - reset_released, max_latency);
    wait_cycles(200);
    drain(2000);
    check_counters();
`ifdef FCH_TB_FORCE
    spine_finish();
`endif
  endtask

  // Pairs reach partitions 1, 4, 6, 0 and 7 from three, two and one cycles before the edge at
  // which they take the BIST start, at that edge and one after it, and keep coming at full rate
  // while BIST runs. Partition 1's first pair thus enters P0 in the cycle before the start.
  task automatic test_bist_held();
    localparam int START_EDGES = 4;          // edges from the pin's rise to the partition taking the start
    int first_edge [5] = '{-3, -2, -1, 0, 1};
    int held [5] = '{1, 4, 6, 0, 7};
    int raise;
    int start;
    int target [PARTS];
    for (int p = 0; p < PARTS; p++) begin
      set_profile(p, 0, 16'hFFFF, 0, 0, 0, 0, 6, 6);
      target[p] = granted_count[p];
    end
    for (int index = 0; index < 5; index++)
      target[held[index]] += 16;
    bist_start = 1'b0;
    wait_cycles(4);
    raise = cycle + 10;
    start = raise + START_EDGES;
    for (int index = 0; index < 5; index++)
      for (int pair = 0; pair < 8; pair++)
        for (int lane = 0; lane < 2; lane++)
          offer(held[index], lane, directed_header(held[index], 2 * pair + lane, request_line(held[index]),
                                                   valid_opcode()), 1'b0, start + first_edge[index]);
    while (cycle < raise)
      @(negedge clk);
    bist_start = 1'b1;
    while (cycle < start)
      @(negedge clk);
    quiet_pairs = '{default: 0};
    bist_quiet = '1;
    wait_cycles(20);
    for (int p = 0; p < PARTS; p++)
      reg_check_masked(p, REG_STATUS, {21'd0, 3'(p), 8'h02}, 32'h0000_071E);
    for (int index = 0; index < 5; index++)
      $display("partition %0d: %0d pairs taken after its ready fell, host ready %b", held[index],
               quiet_pairs[held[index]], host_req_ready[2 * held[index]]);
    if (quiet_pairs[7] != QUEUE_PLACES)
      report_error($sformatf("partition 7 took %0d pairs after its ready fell with the spine empty, expected %0d",
                             quiet_pairs[7], QUEUE_PLACES));
    while (cycle < start + BIST_CYCLES - 1)
      @(negedge clk);
    bist_quiet = '0;
    while (bist_done !== 1'b1 && cycle < start + BIST_CYCLES + BIST_SLACK)
      @(negedge clk);
    if (bist_done !== 1'b1)
      report_error("bist_done never rose with pairs held in the spine");
    bist_start = 1'b0;
    for (int p = 0; p < PARTS; p++)
      bist_done_model[p] = 1'b1;
    wait_grants(target, 200, "the pairs held while BIST ran");
    drain(1000);
    check_counters();
`ifdef FCH_TB_FORCE
    spine_finish();
`endif
  endtask

  // Seed 1 runs short of credit, seed 2 has a slow device and many BISnps, seed 3 has few hosts and long replays.
  task automatic test_mixed(int seed);
    for (int p = 0; p < PARTS; p++) begin
      if (seed % 3 == 0)
        set_profile(p, 100, (p % 2 == 0) ? 16'h0001 << p : 16'h0003 << p, 2, 0, 0, 4, 6, 12);
      else if (seed % 3 == 1) begin
        reg_write(p, REG_CREDIT, 32'h0004_0101);
        reg_write(p, REG_ATTR, 32'h000B_D7EF);
        if (p % 2 == 0)
          set_profile(p, 70, 16'h0055, 0, 0, 3, 6, 1, 30);
        else
          set_profile(p, 70, 16'hFFFF, 1, 24, 3, 6, 1, 30);
      end else begin
        set_profile(p, 100, 16'hFFFF, 1, 64, 1, (p < 4) ? 2 : 5, 20, 60);
      end
      pool_base[p][39:8] = random_word();
      pool_base[p][7:0] = 8'(random_word());
    end
    if (seed % 3 == 0) begin
      birsp_min = 40;
      birsp_max = 40;
      credit_min = 2;
      credit_max = 6;
    end else if (seed % 3 == 1) begin
      birsp_min = 5;
      birsp_max = 90;
      credit_min = 1;
      credit_max = 20;
      stray_pct = 1;
    end else begin
      birsp_min = 20;
      birsp_max = 60;
      credit_min = 10;
      credit_max = 40;
    end
    requests_on = 1'b1;
    snoops_on = 1'b1;

    // Devices of two partitions at a time stop completing, so credits and trackers run out
    for (int phase = 0; phase < 5; phase++) begin
      cpl_hold[(2 * phase + seed) % PARTS] = 1'b1;
      cpl_hold[(2 * phase + seed + 3) % PARTS] = 1'b1;
      wait_cycles(200);
      for (int p = 0; p < PARTS; p++)
        cpl_hold[p] = 1'b0;
      wait_cycles(300);
    end
    drain(3000);
    check_counters();
    for (int p = 0; p < PARTS; p++)
      $display("partition %0d: %0d taken, %0d granted, %0d BISnps, %0d requests on open BISnp lines, lanes stalled %0d cycles, BISnp ready low %0d cycles",
               p, accepted_count[p], granted_count[p], snoops_delivered[p], snooped_requests[p], stall_cycles[p],
               snoop_full_cycles[p]);
    $display("host BIRsp held %0d cycles", rsp_backpressure_cycles);
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    logic [31:0] name_hash;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    name_hash = 32'h811C_9DC5;
    for (int i = 0; i < test.len(); i++)
      name_hash = (name_hash ^ 32'(test.getc(i))) * 32'h0100_0193;
    rng_state = name_hash ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 32'h1;

    for (int p = 0; p < PARTS; p++) begin
      cfg[p] = reset_cfg();
      set_profile(p, 0, 16'hFFFF, 0, 0, 0, 0, 6, 6);
      pool_base[p][39:8] = random_word();
      pool_base[p][7:0] = 8'(random_word());
      line_serial[p] = 0;
      snoop_serial[p] = 0;
      recent_fill[p] = 0;
      for (int h = 0; h < HOSTS; h++)
        tag_next[p][h] = 16'(random_below(int'(TAG_LIMIT)));
      for (int i = 0; i < 8; i++)
        recent_lines[p][i] = '0;
      stray_host[p] = '0;
      stray_tag[p] = '0;
      accepted_count[p] = 0;
      granted_count[p] = 0;
      snoops_delivered[p] = 0;
      stall_cycles[p] = 0;
      snoop_full_cycles[p] = 0;
      snooped_requests[p] = 0;
      snoop_pause_until[p] = 0;
      window_grants[p] = 0;
    end
    reset_models();

    if (test == "bist")
      watchdog_limit = 40000;
    else if (test == "bist_fault" || test == "bist_held")
      watchdog_limit = 30000;
    else
      watchdog_limit = 12000;

    wait_out_of_reset();
    wait_cycles(2);
    $display("test %s seed %0d", test, seed);
    if (test == "workload")
      test_workload();
    else if (test == "partial")
      test_partial();
    else if (test == "idle")
      test_idle();
    else if (test == "stall")
      test_stall();
    else if (test == "bitag")
      test_bitag();
    else if (test == "config")
      test_config();
    else if (test == "reset")
      test_reset();
    else if (test == "bist")
      test_bist();
    else if (test == "bist_fault")
      test_bist_fault();
    else if (test == "mixed")
      test_mixed(seed);
    else if (test == "ready_toggle")
      test_ready_toggle();
    else if (test == "reset_skid")
      test_reset_skid();
    else if (test == "bist_held")
      test_bist_held();
    else
      report_error($sformatf("unknown test %s", test));
    wait_cycles(5);
    finish_bench();
  end

endmodule
