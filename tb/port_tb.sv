module port_tb;
  import fch_ref_pkg::*;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [2:0]   port_id;
  logic [1:0]   req_valid;
  logic [223:0] req_hdr;
  logic         req_ready;
  logic         birsp_valid;
  logic [19:0]  birsp_data;
  logic         birsp_ready;
  logic         bisnp_valid;
  logic [59:0]  bisnp_data;
  logic         bisnp_ready;
  logic [1:0]   crd_valid;
  logic [7:0]   crd_host;
  logic [1:0]   crd_class;
  logic         cfg_valid;
  logic         cfg_write;
  logic [2:0]   cfg_sel;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   dev_grant_valid;
  logic [127:0] dev_grant_rec;
  logic [1:0]   dev_cpl_valid;
  logic [39:0]  dev_cpl_data;
  logic         dev_cpl_ready;
  logic         dev_bisnp_valid;
  logic [59:0]  dev_bisnp_data;
  logic         dev_bisnp_ready;
  logic         dev_birsp_valid;
  logic [19:0]  dev_birsp_data;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         scan_en;
  logic         test_mode;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;

  fch_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_id         (port_id),
    .req_valid       (req_valid),
    .req_hdr         (req_hdr),
    .req_ready       (req_ready),
    .birsp_valid     (birsp_valid),
    .birsp_data      (birsp_data),
    .birsp_ready     (birsp_ready),
    .bisnp_valid     (bisnp_valid),
    .bisnp_data      (bisnp_data),
    .bisnp_ready     (bisnp_ready),
    .crd_valid       (crd_valid),
    .crd_host        (crd_host),
    .crd_class       (crd_class),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_sel         (cfg_sel),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .dev_grant_valid (dev_grant_valid),
    .dev_grant_rec   (dev_grant_rec),
    .dev_cpl_valid   (dev_cpl_valid),
    .dev_cpl_data    (dev_cpl_data),
    .dev_cpl_ready   (dev_cpl_ready),
    .dev_bisnp_valid (dev_bisnp_valid),
    .dev_bisnp_data  (dev_bisnp_data),
    .dev_bisnp_ready (dev_bisnp_ready),
    .dev_birsp_valid (dev_birsp_valid),
    .dev_birsp_data  (dev_birsp_data),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // REGISTER NUMBERS
  localparam logic [7:0] STATUS      = 8'h00;
  localparam logic [7:0] ROUTE       = 8'h01;
  localparam logic [7:0] ATTR        = 8'h02;
  localparam logic [7:0] CKID        = 8'h03;
  localparam logic [7:0] CREDIT      = 8'h04;
  localparam logic [7:0] ERR_COUNT   = 8'h05;
  localparam logic [7:0] ERR_KIND    = 8'h06;
  localparam logic [7:0] GRANT_COUNT = 8'h07;
  localparam logic [7:0] BIST_RESULT = 8'h08;

  localparam longint NEVER       = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     BIST_CYCLES = 5120;

  // TYPES
  typedef struct {
    header_t header0;
    header_t header1;
    bit      valid0;
    bit      valid1;
    bit      uncontended;
    longint  offer_at;
    int      id;
  } pair_t;

  typedef struct {
    logic [3:0]  host;
    logic [15:0] tag;
    longint      due;
  } completion_t;

  typedef struct {
    logic [59:0] data;
    longint      offer_at;
  } device_snoop_t;

  typedef struct {
    logic [19:0] data;
    line_t       line;
    longint      due;
  } host_birsp_t;

  typedef struct {
    bit          write;
    logic [2:0]  sel;
    logic [7:0]  addr;
    logic [31:0] wdata;
    int          id;
  } cfg_access_t;

  // TIME
  real    period_ns;
  longint cycle = 0;
  event   sampled;
  string  test_name;
  string  phase;
  longint watchdog_limit = 0;
  port_model model;

  // reset state
  bit     reset_request;
  bit     reset_acted;
  int     reset_cycles;

  // request source
  pair_t       req_queue[$];
  bit          req_offered;
  int          next_pair_id;
  longint      pair_accepted[int];
  logic [14:0] next_tag[HOSTS];
  int          traffic_mode;          // 0 off, 1 random hosts, 2 hosts in turn
  int          traffic_hosts[$];
  int          traffic_class;         // -1 either, 0 read, 1 other
  int          line_pool;             // 0 gives every request a line of its own
  longint      pool_offset;
  int          lane_percent;
  int          error_percent;
  int          hot_percent;
  int          bank_split;
  int          pair_bank;
  int          turn;
  longint      fresh_index;

  // device model
  completion_t cpl_wait[$];
  completion_t cpl_slot[2];
  bit          cpl_slot_valid[2];
  bit          cpl_offered;
  bit          cpl_hold[key_t];
  longint      completed_at[key_t];
  int          dev_latency;
  int          dev_jitter;
  bit          dev_pause;
  int          stall_percent;         // cycles in which the device offers no completion
  int          bogus_percent;
  int          split_percent;

  device_snoop_t snoop_queue[$];
  bit            snoop_offered;
  int            snoop_period;
  int            snoop_pool;
  longint        snoop_pool_offset;
  logic [11:0]   device_tag;

  // host model
  host_birsp_t birsp_wait[$];
  host_birsp_t birsp_slot;
  bit          birsp_offered;
  bit          birsp_hold[line_t];
  int          birsp_latency;
  int          birsp_jitter;
  int          bisnp_ready_percent;
  bit          bisnp_was_stalled;
  logic [59:0] bisnp_stalled_data;
  longint      snoop_forwarded_at[line_t];
  logic [11:0] last_snoop_tag;
  longint      snoop_accepted_at[line_t];

  // configuration bus
  cfg_access_t cfg_queue[$];
  int          next_cfg_id;
  int          cfg_due[longint];
  logic [31:0] cfg_results[int];

  // BIST expectations
  bit     bist_pulse;
  bit     bist_expect_accept;
  bit     bist_running;
  longint bist_started;
  int     bist_done_expect;          // 0, 1, or -1 while it may change
  bit     bist_fail_seen;
  bit     refused_expect;

  // measurements
  longint total_grants;
  longint host_grant_total[HOSTS];
  longint ready_low_cycles;
  longint quiet_since;
  longint stuck_reported[HOSTS];

  // CLOCK
  initial begin
    int half_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    half_ps = int'(period_ns * 500.0);
    forever begin
      /* verilator lint_off ZERODLY */
      #(real'(half_ps) / 1000.0) clk = 1'b1;
      #(period_ns - real'(half_ps) / 1000.0) clk = 1'b0;
      /* verilator lint_on ZERODLY */
    end
  end

  // CYCLE ENGINE
  // Inputs change a quarter period after the edge and outputs are read at three quarters,
  // so neither side races the DUT's flops or its gated clocks.
  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      /* verilator lint_off ZERODLY */
      #(period_ns * 0.25);
      drive_inputs();
      #(period_ns * 0.5);
      /* verilator lint_on ZERODLY */
      sample_outputs();
      ->sampled;
    end
  end

  initial begin : watchdog
    wait (watchdog_limit > 0);
    while (cycle < watchdog_limit)
      @(sampled);
    $display("MISMATCH watchdog: run still busy at cycle %0d in phase %s", cycle, phase);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic tick(int count = 1);
    repeat (count) @(sampled);
  endtask

  // RANDOM DATA
  function automatic logic [223:0] random_bits();
    logic [223:0] bits;
    for (int word = 0; word < 7; word++)
      bits[word * 32 +: 32] = $urandom;
    return bits;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // LINES
  // Indices map to lines through an odd multiplier, which is a bijection on 40 bits,
  // so distinct indices never share a line while every address bit still toggles.
  function automatic line_t line_of(longint index);
    logic [63:0] product;
    product = 64'(index) * 64'h9E37_79B9_7F4A_7C15;
    return product[39:0];
  endfunction

  function automatic line_t fresh_line();
    fresh_index++;
    return line_of(fresh_index);
  endfunction

  function automatic line_t pool_line();
    return line_of(pool_offset + longint'($urandom_range(0, line_pool - 1)));
  endfunction

  function automatic line_t snoop_line();
    return line_of(snoop_pool_offset + longint'($urandom_range(0, snoop_pool - 1)));
  endfunction

  // HEADERS
  function automatic logic [3:0] random_opcode(int credit_class);
    logic [3:0] reads[3]  = '{4'd1, 4'd2, 4'd8};
    logic [3:0] others[5] = '{4'd0, 4'd3, 4'd4, 4'd9, 4'd10};
    if (credit_class < 0)
      credit_class = $urandom_range(0, 1);
    if (credit_class == 0)
      return reads[$urandom_range(0, 2)];
    return others[$urandom_range(0, 4)];
  endfunction

  function automatic header_t new_request(int host, line_t line, logic [3:0] opcode);
    logic [15:0] tag;
    tag = {1'b0, next_tag[host]};
    next_tag[host] = next_tag[host] + 15'd1;
    return model.config_now.good_header(4'(host), line, opcode, tag);
  endfunction

  // A header that fails exactly the check named by kind (0 dpid ... 7 opcode)
  function automatic header_t error_request(int host, line_t line, int kind);
    header_t    header;
    port_config settings;
    settings = model.config_now;
    header = new_request(host, line, random_opcode(-1));
    case (kind)
      0: header[96:85]   = settings.dpid ^ 12'($urandom_range(1, 4095));
      1: header[84:77]   = settings.spid_hi ^ 8'($urandom_range(1, 255));
      2: header[72:67]   = settings.addr_hi ^ 6'($urandom_range(1, 63));
      3: header[6:4]     = port_config::pick(settings.snp_mask, 1'b0);
      4: if (chance(50))
           header[8:7]   = 2'(port_config::pick({4'hF, settings.meta_field_mask}, 1'b0));
         else
           header[10:9]  = 2'(port_config::pick({4'hF, settings.meta_value_mask}, 1'b0));
      5: header[109:97]  = settings.ckid ^ 13'($urandom_range(1, 8191));
      6: header[111:110] = 2'(port_config::pick({4'hF, settings.tc_mask}, 1'b0));
      default: begin
        logic [3:0] reserved[8] = '{4'd5, 4'd6, 4'd7, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
        header[3:0] = reserved[$urandom_range(0, 7)];
      end
    endcase
    return header;
  endfunction

  // With bank_split at 1 or 2, lane 0 carries hosts of one bank and lane 1 hosts of the other.
  // At 3 both lanes carry hosts of one bank, picked for each pair.
  function automatic header_t generated_header(int lane);
    int    host;
    line_t line;
    if (traffic_mode == 2) begin
      host = traffic_hosts[turn % traffic_hosts.size()];
      turn++;
    end
    else
      host = traffic_hosts[$urandom_range(0, traffic_hosts.size() - 1)];
    if (bank_split == 3)
      host = (host & 14) | pair_bank;
    else if (bank_split != 0)
      host = (host & 14) | ((lane + bank_split + 1) % 2);
    if (hot_percent > 0 && chance(hot_percent))
      line = snoop_line();
    else if (line_pool > 0)
      line = pool_line();
    else
      line = fresh_line();
    if (error_percent > 0 && chance(error_percent))
      return error_request(host, line, $urandom_range(0, 7));
    return new_request(host, line, random_opcode(traffic_class));
  endfunction

  // REQUEST OFFERS
  function automatic int offer_pair(header_t header0, bit valid0, header_t header1, bit valid1,
                                    bit uncontended = 1'b0, longint offer_at = 0);
    pair_t pair;
    pair.header0     = header0;
    pair.header1     = header1;
    pair.valid0      = valid0;
    pair.valid1      = valid1;
    pair.uncontended = uncontended;
    pair.offer_at    = offer_at;
    pair.id          = next_pair_id;
    next_pair_id++;
    req_queue.push_back(pair);
    return pair.id;
  endfunction

  function automatic int offer_one(header_t header, int lane = 0, longint offer_at = 0);
    if (lane == 0)
      return offer_pair(header, 1'b1, random_bits(), 1'b0, 1'b0, offer_at);
    return offer_pair(random_bits(), 1'b0, header, 1'b1, 1'b0, offer_at);
  endfunction

  task automatic wait_accepted(int id, int limit = 2000);
    longint start;
    start = cycle;
    while (!pair_accepted.exists(id) && cycle < start + limit)
      tick();
    if (!pair_accepted.exists(id))
      model.fail($sformatf("request pair %0d not accepted within %0d cycles (%s)", id, limit, phase));
  endtask

  task automatic wait_granted(header_t header, int limit = 2000);
    key_t   key;
    longint start;
    key = make_key(header_host(header), header_tag(header));
    start = cycle;
    while (!model.granted_at.exists(key) && cycle < start + limit)
      tick();
    if (!model.granted_at.exists(key))
      model.fail($sformatf("host %0d tag %h not granted within %0d cycles (%s)", header_host(header),
                           header_tag(header), limit, phase));
  endtask

  function automatic longint grant_cycle(header_t header);
    key_t key;
    key = make_key(header_host(header), header_tag(header));
    return model.granted_at.exists(key) ? model.granted_at[key] : NEVER;
  endfunction

  // CONFIGURATION ACCESSES
  function automatic int cfg_push(bit write, logic [7:0] addr, logic [31:0] wdata, logic [2:0] sel);
    cfg_access_t access;
    access.write = write;
    access.sel   = sel;
    access.addr  = addr;
    access.wdata = wdata;
    access.id    = next_cfg_id;
    next_cfg_id++;
    cfg_queue.push_back(access);
    return access.id;
  endfunction

  task automatic cfg_write_to(logic [7:0] addr, logic [31:0] wdata, logic [2:0] sel);
    void'(cfg_push(1'b1, addr, wdata, sel));
    while (cfg_queue.size() != 0)
      tick();
  endtask

  task automatic cfg_write_reg(logic [7:0] addr, logic [31:0] wdata);
    cfg_write_to(addr, wdata, port_id);
  endtask

  task automatic cfg_read_reg(logic [7:0] addr, output logic [31:0] data);
    int id;
    id = cfg_push(1'b0, addr, $urandom, port_id);
    while (!cfg_results.exists(id))
      tick();
    data = cfg_results[id];
    cfg_results.delete(id);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    cfg_read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      model.fail($sformatf("register %0h (%s) reads %h, expected %h under mask %h", addr, what, data, expected, mask));
  endtask

  function automatic logic [31:0] status_value(bit idle);
    logic [31:0] value;
    value = 32'd0;
    value[0]    = idle;
    value[2]    = bist_done_expect == 1;
    value[3]    = bist_done_expect == 1 && bist_fail_seen;
    value[4]    = refused_expect;
    value[10:8] = port_id;
    return value;
  endfunction

  // DRIVERS
  function automatic void drive_requests();
    pair_t pair;
    if (rst_n && req_queue.size() == 0 && traffic_mode != 0) begin
      pair_bank = $urandom_range(0, 1);
      pair.header0 = generated_header(0);
      pair.valid0  = chance(lane_percent);
      pair.header1 = generated_header(1);
      pair.valid1  = chance(lane_percent);
      pair.uncontended = 1'b0;
      pair.offer_at = 0;
      pair.id = next_pair_id;
      next_pair_id++;
      if (pair.valid0 || pair.valid1)
        req_queue.push_back(pair);
    end
    req_offered = rst_n && req_queue.size() != 0 && req_queue[0].offer_at <= cycle;
    if (req_offered) begin
      req_valid = {req_queue[0].valid1, req_queue[0].valid0};
      req_hdr   = {req_queue[0].valid1 ? req_queue[0].header1 : header_t'(random_bits()),
                   req_queue[0].valid0 ? req_queue[0].header0 : header_t'(random_bits())};
    end
    else begin
      req_valid = 2'b00;
      req_hdr   = random_bits();
    end
  endfunction

  function automatic void drive_completions();
    int picked;
    int slot;
    if (!cpl_offered && rst_n && !dev_pause && !chance(stall_percent)) begin
      picked = 0;
      for (int index = 0; index < cpl_wait.size() && picked < 2; index++)
        if (cpl_wait[index].due <= cycle) begin
          cpl_slot[picked] = cpl_wait[index];
          cpl_wait.delete(index);
          index--;
          picked++;
          if (chance(split_percent))
            break;
        end
      if (picked < 2 && bogus_percent > 0 && chance(bogus_percent)) begin
        cpl_slot[picked].host = 4'($urandom);
        cpl_slot[picked].tag  = 16'hF000 | 16'($urandom_range(0, 4095));
        picked++;
      end
      cpl_slot_valid[0] = picked > 0;
      cpl_slot_valid[1] = picked > 1;
      // a lone completion goes to slot 1 now and then
      if (picked == 1 && chance(20)) begin
        cpl_slot[1] = cpl_slot[0];
        cpl_slot_valid[0] = 1'b0;
        cpl_slot_valid[1] = 1'b1;
      end
      cpl_offered = picked > 0;
    end
    if (cpl_offered) begin
      dev_cpl_valid = {cpl_slot_valid[1], cpl_slot_valid[0]};
      for (slot = 0; slot < 2; slot++)
        dev_cpl_data[slot * 20 +: 20] = cpl_slot_valid[slot] ? {cpl_slot[slot].host, cpl_slot[slot].tag} : 20'($urandom);
    end
    else begin
      dev_cpl_valid = 2'b00;
      dev_cpl_data  = 40'({$urandom, $urandom});
    end
  endfunction

  function automatic void drive_snoops();
    logic [59:0] data;
    line_t       line;
    bit          busy;
    if (rst_n && snoop_period > 0 && cycle % snoop_period == 0 && snoop_queue.size() < 2) begin
      // never two open snoops on one line, so the forwarded copy maps back to one device tag
      for (int attempt = 0; attempt < 8; attempt++) begin
        line = snoop_line();
        busy = model.line_snoops.exists(line) && model.line_snoops[line] > 0;
        foreach (snoop_queue[index])
          if (snoop_queue[index].data[59:20] == line)
            busy = 1'b1;
        if (!busy)
          break;
      end
      if (!busy) begin
        device_tag = device_tag + 12'h1A5;
        data = {line, device_tag, 4'($urandom), 4'($urandom)};
        snoop_queue.push_back('{data: data, offer_at: 0});
      end
    end
    snoop_offered = rst_n && snoop_queue.size() != 0 && snoop_queue[0].offer_at <= cycle;
    dev_bisnp_valid = snoop_offered;
    dev_bisnp_data  = snoop_offered ? snoop_queue[0].data : 60'({$urandom, $urandom});
  endfunction

  function automatic void drive_birsps();
    int chosen;
    if (!birsp_offered && rst_n) begin
      chosen = -1;
      foreach (birsp_wait[index])
        if (birsp_wait[index].due <= cycle && (chosen < 0 || birsp_wait[index].due < birsp_wait[chosen].due))
          chosen = index;
      if (chosen >= 0) begin
        birsp_slot = birsp_wait[chosen];
        birsp_wait.delete(chosen);
        birsp_offered = 1'b1;
      end
    end
    birsp_valid = birsp_offered;
    birsp_data  = birsp_offered ? birsp_slot.data : 20'($urandom);
    bisnp_ready = rst_n && chance(bisnp_ready_percent);
  endfunction

  function automatic void drive_cfg();
    cfg_access_t access;
    if (cfg_queue.size() != 0) begin
      access = cfg_queue.pop_front();
      cfg_valid = 1'b1;
      cfg_write = access.write;
      cfg_sel   = access.sel;
      cfg_addr  = access.addr;
      cfg_wdata = access.wdata;
      if (!access.write && access.sel == port_id)
        cfg_due[cycle + 2] = access.id;
    end
    else begin
      cfg_valid = 1'b0;
      cfg_write = 1'($urandom);
      cfg_sel   = 3'($urandom);
      cfg_addr  = 8'($urandom);
      cfg_wdata = $urandom;
    end
  endfunction

  function automatic void drive_inputs();
    rst_n = !reset_request;
    if (!rst_n) begin
      req_queue.delete();
      cpl_wait.delete();
      cpl_offered = 1'b0;
      snoop_queue.delete();
      birsp_wait.delete();
      birsp_offered = 1'b0;
    end
    drive_requests();
    drive_completions();
    drive_snoops();
    drive_birsps();
    drive_cfg();
    bist_start = bist_pulse;
    bist_pulse = 1'b0;
    scan_in = 12'($urandom);
  endfunction

  // MONITORS
  function automatic void check_readys_low();
    if (req_ready !== 1'b0 || birsp_ready !== 1'b0 || dev_cpl_ready !== 1'b0 || dev_bisnp_ready !== 1'b0)
      model.fail($sformatf("ready high in the cycle after an edge that saw rst_n at 0 (req %b birsp %b cpl %b bisnp %b)",
                           req_ready, birsp_ready, dev_cpl_ready, dev_bisnp_ready));
  endfunction

  // Valid outputs are 0 from the second cycle after the first edge that sees rst_n at 0.
  function automatic void check_valids_low();
    if (dev_grant_valid !== 2'b00 || crd_valid !== 2'b00 || bisnp_valid !== 1'b0 || dev_birsp_valid !== 1'b0 ||
        cfg_rvalid !== 1'b0)
      model.fail($sformatf("valid output high in reset (grant %b crd %b bisnp %b birsp %b rvalid %b)", dev_grant_valid,
                           crd_valid, bisnp_valid, dev_birsp_valid, cfg_rvalid));
    if (bist_done !== 1'b0)
      model.fail("bist_done high in reset");
  endfunction

  // A record older than 200 cycles while no grant has been outstanding and no BISnp open for
  // 32 cycles has nothing left to wake it.
  function automatic void check_stuck_records();
    if (model.grants_outstanding() != 0 || model.open_snoops() != 0 || bist_running) begin
      quiet_since = cycle;
      return;
    end
    if (cycle - quiet_since < 32)
      return;
    for (int host = 0; host < HOSTS; host++)
      if (model.pending[host].size() != 0 && model.pending[host][0].accept_cycle <= cycle - 200 &&
          model.pending[host][0].accept_cycle > stuck_reported[host]) begin
        stuck_reported[host] = model.pending[host][0].accept_cycle;
        model.fail($sformatf("host %0d tag %h accepted in cycle %0d waits with no grant outstanding and no BISnp open",
                             host, header_tag(model.pending[host][0].header), model.pending[host][0].accept_cycle));
      end
  endfunction

  function automatic void check_known_outputs();
    if ($isunknown({req_ready, birsp_ready, bisnp_valid, crd_valid, cfg_rvalid, dev_grant_valid, dev_cpl_ready,
                    dev_bisnp_ready, dev_birsp_valid, bist_done}))
      model.fail("control output unknown after reset");
    for (int lane = 0; lane < 2; lane++)
      if (dev_grant_valid[lane] === 1'b1 && $isunknown(dev_grant_rec[lane * 64 +: 64]))
        model.fail($sformatf("grant lane %0d carries unknown bits", lane));
    if (cfg_rvalid === 1'b1 && $isunknown(cfg_rdata))
      model.fail("cfg_rdata unknown");
  endfunction

  function automatic void reset_models();
    model.reset();
    req_queue.delete();
    pair_accepted.delete();
    cpl_wait.delete();
    cpl_offered = 1'b0;
    cpl_hold.delete();
    snoop_queue.delete();
    birsp_wait.delete();
    birsp_offered = 1'b0;
    birsp_hold.delete();
    bisnp_was_stalled = 1'b0;
    cfg_due.delete();
    cfg_queue.delete();
    bist_running = 1'b0;
    bist_expect_accept = 1'b0;
    bist_done_expect = 0;
    bist_fail_seen = 1'b0;
    refused_expect = 1'b0;
  endfunction

  function automatic void sample_grants();
    record_t record;
    for (int lane = 0; lane < 2; lane++)
      if (dev_grant_valid[lane]) begin
        record = dev_grant_rec[lane * 64 +: 64];
        model.grant(cycle, lane, record);
        total_grants++;
        host_grant_total[record[3:0]]++;
        if (cpl_hold.exists(make_key(record[3:0], record[23:8])))
          cpl_wait.push_back('{host: record[3:0], tag: record[23:8], due: NEVER});
        else
          cpl_wait.push_back('{host: record[3:0], tag: record[23:8],
                               due: cycle + dev_latency + $urandom_range(0, dev_jitter)});
      end
  endfunction

  function automatic void sample_completions();
    if (cpl_offered && dev_cpl_ready) begin
      for (int slot = 0; slot < 2; slot++)
        if (cpl_slot_valid[slot]) begin
          model.completion(cycle, cpl_slot[slot].host, cpl_slot[slot].tag);
          completed_at[make_key(cpl_slot[slot].host, cpl_slot[slot].tag)] = cycle;
        end
      cpl_offered = 1'b0;
    end
    for (int slot = 0; slot < 2; slot++)
      if (crd_valid[slot])
        model.credit_return(cycle, crd_host[slot * 4 +: 4], crd_class[slot]);
  endfunction

  function automatic void sample_requests();
    if (req_offered)
      ready_low_cycles += !req_ready;
    if (req_offered && req_ready) begin
      if (req_queue[0].valid0)
        model.request(cycle, 0, req_queue[0].header0, req_queue[0].uncontended);
      if (req_queue[0].valid1)
        model.request(cycle, 1, req_queue[0].header1, req_queue[0].uncontended);
      pair_accepted[req_queue[0].id] = cycle;
      void'(req_queue.pop_front());
    end
  endfunction

  function automatic void sample_snoops();
    line_t line;
    if (snoop_offered && dev_bisnp_ready) begin
      model.snoop_accepted(cycle, snoop_queue[0].data);
      snoop_accepted_at[snoop_queue[0].data[59:20]] = cycle;
      void'(snoop_queue.pop_front());
    end

    // the forwarded BISnp is valid/ready, so it must hold until taken
    if (bisnp_was_stalled && (bisnp_valid !== 1'b1 || bisnp_data !== bisnp_stalled_data))
      model.fail($sformatf("bisnp_valid dropped or bisnp_data changed while stalled (was %h)", bisnp_stalled_data));
    bisnp_was_stalled = bisnp_valid && !bisnp_ready;
    bisnp_stalled_data = bisnp_data;
    if (bisnp_valid && bisnp_ready) begin
      line = bisnp_data[59:20];
      model.snoop_forwarded(cycle, bisnp_data);
      snoop_forwarded_at[line] = cycle;
      last_snoop_tag = bisnp_data[19:8];
      birsp_wait.push_back('{data: {bisnp_data[19:8], 4'($urandom), bisnp_data[3:0]}, line: line,
                             due: birsp_hold.exists(line) ? NEVER
                                  : cycle + birsp_latency + $urandom_range(0, birsp_jitter)});
    end

    if (birsp_offered && birsp_ready) begin
      model.birsp_accepted(cycle, birsp_slot.data);
      birsp_offered = 1'b0;
    end
    if (dev_birsp_valid)
      model.birsp_forwarded(cycle, dev_birsp_data);
  endfunction

  function automatic void sample_cfg();
    bit expected;
    expected = cfg_due.exists(cycle);
    if (cfg_rvalid !== expected)
      model.fail($sformatf("cfg_rvalid is %b, expected %b from the reads two cycles earlier", cfg_rvalid, expected));
    if (!cfg_rvalid && cfg_rdata !== 32'd0)
      model.fail($sformatf("cfg_rdata %h while cfg_rvalid is 0", cfg_rdata));
    if (expected) begin
      cfg_results[cfg_due[cycle]] = cfg_rvalid ? cfg_rdata : 32'hDEAD_BEEF;
      cfg_due.delete(cycle);
    end
    if (cfg_valid && cfg_write && cfg_sel == port_id)
      model.config_write(cycle, cfg_addr, cfg_wdata);
  endfunction

  function automatic void sample_bist();
    int bist_cycles;
    if (bist_start && bist_expect_accept) begin
      bist_running = 1'b1;
      bist_started = cycle;
      bist_expect_accept = 1'b0;
      bist_done_expect = -1;
    end
    if (bist_running) begin
      if (cycle >= bist_started + 2 && bist_done === 1'b1) begin
        bist_running = 1'b0;
        bist_done_expect = 1;
        bist_fail_seen = bist_fail;
        // bist_start was sampled before the edge that takes it, and bist_done is seen after the edge that set it
        bist_cycles = int'(cycle - bist_started) - 1;
        $display("BIST ran %0d cycles: bist_start taken at edge %0d, bist_done set at edge %0d", bist_cycles,
                 bist_started + 1, cycle);
        if (bist_cycles < BIST_CYCLES || bist_cycles > BIST_CYCLES + 16)
          model.fail($sformatf("BIST took %0d cycles, expected 5,120 plus at most 16", bist_cycles));
      end
      else if (cycle >= bist_started + 2) begin
        if (req_ready !== 1'b0)
          model.fail("req_ready high while BIST runs");
        if (bist_done !== 1'b0)
          model.fail("bist_done high while BIST runs");
        if (cycle > bist_started + BIST_CYCLES + 18) begin
          model.fail("BIST never finished");
          bist_running = 1'b0;
        end
      end
    end
    else if (bist_done_expect >= 0 && bist_done !== 1'(bist_done_expect))
      model.fail($sformatf("bist_done is %b, expected %0d", bist_done, bist_done_expect));
    else if (bist_done_expect == 1 && bist_fail !== bist_fail_seen)
      model.fail("bist_fail changed after the run ended");
  endfunction

  function automatic void sample_outputs();
    model.cycle = cycle;
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles == 1)
        reset_models();
      if (reset_cycles >= 2)
        check_readys_low();
      if (reset_cycles >= 3) begin
        check_valids_low();
        reset_acted = 1'b1;
      end
      return;
    end
    if (!reset_acted)
      return;
    if (reset_cycles != 0)
      check_readys_low();
    reset_cycles = 0;
    check_known_outputs();
    check_stuck_records();
    sample_grants();
    sample_completions();
    sample_requests();
    sample_snoops();
    sample_cfg();
    sample_bist();
  endfunction

  // RUN CONTROL
  task automatic quiet_sources();
    traffic_mode  = 0;
    snoop_period  = 0;
    error_percent = 0;
    bogus_percent = 0;
    hot_percent   = 0;
    bank_split    = 0;
    lane_percent  = 100;
    traffic_class = -1;
  endtask

  task automatic default_knobs();
    quiet_sources();
    traffic_hosts.delete();
    for (int host = 0; host < HOSTS; host++)
      traffic_hosts.push_back(host);
    line_pool = 0;
    pool_offset = 0;
    snoop_pool = 16384;
    snoop_pool_offset = 0;
    dev_latency = 6;
    dev_jitter = 0;
    dev_pause = 1'b0;
    stall_percent = 0;
    split_percent = 0;
    birsp_latency = 40;
    birsp_jitter = 0;
    bisnp_ready_percent = 100;
  endtask

  task automatic apply_reset(int length);
    reset_request = 1'b1;
    tick(length);
    reset_request = 1'b0;
  endtask

  task automatic release_birsp(line_t line, longint at);
    birsp_hold.delete(line);
    foreach (birsp_wait[index])
      if (birsp_wait[index].line == line)
        birsp_wait[index].due = at;
  endtask

  task automatic release_completion(key_t key, longint at);
    cpl_hold.delete(key);
    foreach (cpl_wait[index])
      if (make_key(cpl_wait[index].host, cpl_wait[index].tag) == key)
        cpl_wait[index].due = at;
  endtask

  task automatic release_everything();
    birsp_hold.delete();
    cpl_hold.delete();
    foreach (birsp_wait[index])
      if (birsp_wait[index].due == NEVER)
        birsp_wait[index].due = cycle + 1;
    foreach (cpl_wait[index])
      if (cpl_wait[index].due == NEVER)
        cpl_wait[index].due = cycle + 1;
    dev_pause = 1'b0;
  endtask

  task automatic wait_snoop_forwarded(line_t line, int limit = 200);
    longint start;
    start = cycle;
    while (!snoop_forwarded_at.exists(line) && cycle < start + limit)
      tick();
    if (!snoop_forwarded_at.exists(line))
      model.fail($sformatf("BISnp on line %h not forwarded within %0d cycles (%s)", line, limit, phase));
  endtask

  function automatic bit sources_empty();
    return req_queue.size() == 0 && snoop_queue.size() == 0 && cpl_wait.size() == 0 && !cpl_offered &&
           birsp_wait.size() == 0 && !birsp_offered;
  endfunction

  // Stop new work, let every grant, completion, snoop and credit settle, then compare the counters.
  task automatic drain(int limit = 4000);
    longint start;
    quiet_sources();
    release_everything();
    start = cycle;
    while (cycle < start + limit && !(sources_empty() && model.drained()))
      tick();
    if (!(sources_empty() && model.drained())) begin
      model.fail($sformatf("drain of %s not finished after %0d cycles", phase, limit));
      model.report_undrained();
      return;
    end
    tick(8);
    expect_reg(STATUS, status_value(1'b1), "STATUS after drain");
    expect_reg(GRANT_COUNT, model.grant_count, "GRANT_COUNT");
    expect_reg(ERR_COUNT, model.err_count, "ERR_COUNT");
    expect_reg(ERR_KIND, {24'd0, model.err_kind}, "ERR_KIND");
  endtask

  task automatic check_reset_registers();
    expect_reg(STATUS, status_value(1'b1), "STATUS at reset");
    expect_reg(ROUTE, 32'h0000_0000, "ROUTE at reset");
    expect_reg(ATTR, 32'h000F_FFFF, "ATTR at reset");
    expect_reg(CKID, 32'h0000_0000, "CKID at reset");
    expect_reg(CREDIT, 32'h0010_0404, "CREDIT at reset");
    expect_reg(ERR_COUNT, 32'h0000_0000, "ERR_COUNT at reset");
    expect_reg(ERR_KIND, 32'h0000_0000, "ERR_KIND at reset");
    expect_reg(GRANT_COUNT, 32'h0000_0000, "GRANT_COUNT at reset");
    expect_reg(BIST_RESULT, 32'h0000_0000, "BIST_RESULT at reset");
  endtask

  task automatic start_run(logic [2:0] port, longint limit);
    port_id = port;
    model = new(port);
    watchdog_limit = limit;
    default_knobs();
    reset_request = 1'b1;
    while (!reset_acted)
      tick();
    tick(8);
    reset_request = 1'b0;
    tick();
    check_reset_registers();
  endtask

  function automatic int rate_per_kcycle(longint count, longint cycles);
    return int'((count * 1000 + cycles / 2) / cycles);
  endfunction

  // Run both lanes from the given hosts in turn, each request on a line of its own, and
  // return grants per 1,000 cycles over the window that starts after the settle time.
  task automatic measure_rate(int hosts[$], int settle, int window, output int rate);
    longint first;
    traffic_hosts = hosts;
    traffic_mode = 2;
    line_pool = 0;
    tick(settle);
    first = total_grants;
    tick(window);
    rate = rate_per_kcycle(total_grants - first, window);
  endtask

  // BIST
  task automatic run_bist(bit expect_fail, logic [31:0] expected_result);
    longint      start;
    logic [31:0] result;
    phase = "bist";
    expect_reg(STATUS, status_value(1'b1), "STATUS before BIST");
    bist_expect_accept = 1'b1;
    bist_pulse = 1'b1;
    tick(200);
    expect_reg(STATUS, 32'h2 | (32'(port_id) << 8), "STATUS while BIST runs", 32'hFFFF_FFF6);
    start = cycle;
    while (bist_running && cycle < start + BIST_CYCLES + 100)
      tick();
    tick(2);
    if (bist_fail_seen != expect_fail)
      model.fail($sformatf("bist_fail is %b at the end of the run, expected %b", bist_fail_seen, expect_fail));
    cfg_read_reg(BIST_RESULT, result);
    $display("BIST result: bist_fail %b, BIST_RESULT %h (%s)", bist_fail_seen, result,
             result[16] ? $sformatf("bank %0d, address %0d", result[8], result[7:0]) : "no failing word");
    if (result !== expected_result)
      model.fail($sformatf("register %0h (BIST_RESULT) reads %h, expected %h", BIST_RESULT, result, expected_result));
    expect_reg(STATUS, status_value(1'b1), "STATUS after BIST", 32'hFFFF_FFFE);
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint first_grant;
    longint first_cycle;
    phase = "workload";
    // Every request gets a line of its own, so the figure is the sustained
    // rate. A record costs a replay cycle, so a 65,536-line pool gave 1992 to
    // 1998; conflicts are exercised in the other runs.
    line_pool = 0;
    snoop_pool = 65536;
    traffic_mode = 1;
    snoop_period = 4;
    tick(1000);
    first_grant = total_grants;
    first_cycle = cycle;
    repeat (40) begin
      expect_reg(CREDIT, 32'h0010_0404, "CREDIT under load");
      tick(197);
    end
    $display("FIGURE grants_per_kcycle %0d", rate_per_kcycle(total_grants - first_grant, cycle - first_cycle));
    drain();
  endtask

  // REGISTERS AND UNCONTENDED LATENCY
  task automatic test_latency();
    header_t     holders[$];
    header_t     first;
    header_t     second;
    line_t       line;
    int          id;
    int          lanes;
    int          reads[$];
    logic [31:0] expected[$];
    longint      start;

    phase = "same-host pairs with the pool taken";
    holders.delete();
    for (int index = 0; index < 20; index++) begin
      holders.push_back(new_request(1, fresh_line(), random_opcode(0)));
      cpl_hold[make_key(4'd1, header_tag(holders[index]))] = 1'b1;
      id = offer_one(holders[index], index % 2);
    end
    foreach (holders[index])
      wait_granted(holders[index], 100);
    for (int host = 2; host < HOSTS; host++) begin
      first = new_request(host, fresh_line(), random_opcode(host % 2));
      second = new_request(host, fresh_line(), random_opcode(host % 2));
      id = offer_pair(first, 1'b1, second, 1'b1, 1'b1);
      wait_granted(first, 20);
      wait_granted(second, 20);
      tick(10);
    end
    foreach (holders[index])
      release_completion(make_key(4'd1, header_tag(holders[index])), cycle + 1);
    drain();

    phase = "register fields";
    cfg_write_reg(ROUTE, 32'hFFFF_FFFF);
    expect_reg(ROUTE, 32'h03FF_FFFF, "ROUTE fields");
    cfg_write_reg(ATTR, 32'hFFFF_FFFF);
    expect_reg(ATTR, 32'h000F_FFFF, "ATTR fields");
    cfg_write_reg(CKID, 32'hFFFF_FFFF);
    expect_reg(CKID, 32'h0001_1FFF, "CKID fields");
    cfg_write_reg(CREDIT, 32'hFFFF_FFFF);
    expect_reg(CREDIT, 32'h007F_3F3F, "CREDIT fields");
    cfg_write_reg(ROUTE, 32'h0215_A5C3);
    cfg_write_reg(ATTR, 32'h0006_A5A5);
    cfg_write_reg(CKID, 32'h0001_0ABC);
    cfg_write_reg(CREDIT, 32'h0025_1A07);

    phase = "read-only and unlisted registers";
    cfg_write_reg(STATUS, 32'hFFFF_FFEF);
    cfg_write_reg(BIST_RESULT, 32'hFFFF_FFFF);
    cfg_write_reg(8'h09, 32'hFFFF_FFFF);
    cfg_write_reg(8'hFF, 32'hFFFF_FFFF);
    expect_reg(STATUS, status_value(1'b1), "STATUS after writes");
    expect_reg(BIST_RESULT, 32'h0, "BIST_RESULT after a write");
    expect_reg(8'h09, 32'h0, "unlisted 0x09");
    expect_reg(8'h0F, 32'h0, "unlisted 0x0F");
    expect_reg(8'h80, 32'h0, "unlisted 0x80");
    expect_reg(8'hFF, 32'h0, "unlisted 0xFF");

    phase = "other partitions";
    cfg_write_to(ATTR, 32'h0000_0001, port_id ^ 3'd1);
    cfg_write_to(ROUTE, 32'h0000_0001, port_id ^ 3'd4);
    cfg_write_to(CREDIT, 32'h0000_0000, port_id ^ 3'd7);
    void'(cfg_push(1'b0, STATUS, 32'h0, port_id ^ 3'd2));
    tick(4);

    phase = "back-to-back reads";
    expected = '{status_value(1'b1), 32'h0215_A5C3, 32'h0006_A5A5, 32'h0001_0ABC, 32'h0025_1A07, 32'h0, 32'h0,
                 model.grant_count, 32'h0};
    for (int addr = 0; addr < 9; addr++)
      reads.push_back(cfg_push(1'b0, 8'(addr), $urandom, port_id));
    tick(12);
    foreach (reads[index])
      if (!cfg_results.exists(reads[index]) || cfg_results[reads[index]] !== expected[index])
        model.fail($sformatf("back-to-back read of register %0d returned %h, expected %h", index,
                             cfg_results.exists(reads[index]) ? cfg_results[reads[index]] : 32'hx, expected[index]));
    cfg_results.delete();

    cfg_write_reg(ROUTE, 32'h0);
    cfg_write_reg(ATTR, 32'h000F_FFFF);
    cfg_write_reg(CKID, 32'h0);
    cfg_write_reg(CREDIT, 32'h0010_0404);
    tick(3);

    phase = "uncontended latency";
    for (int index = 0; index < 64; index++) begin
      lanes = index % 4;
      first = new_request(index % 16, fresh_line(), random_opcode(index % 2));
      second = new_request(lanes == 3 ? index % 16 : (index + 5) % 16, fresh_line(),
                           random_opcode((index / 4) % 2));
      id = offer_pair(first, lanes != 1, second, lanes != 0, 1'b1);
      wait_accepted(id, 20);
      if (lanes != 1)
        wait_granted(first, 20);
      if (lanes != 0)
        wait_granted(second, 20);
      start = cycle;
      while ((model.grants_outstanding() != 0 || !model.credits_settled()) && cycle < start + 40)
        tick();
      tick(2);
    end
    $display("FIGURE grant_latency_cycles %0d", model.worst_uncontended_latency);
    if (model.uncontended_grants != 96 + 28)
      model.fail($sformatf("%0d uncontended grants seen, %0d sent", model.uncontended_grants, 96 + 28));

    phase = "snoop forwarding";
    birsp_latency = 10;
    for (int index = 0; index < 8; index++) begin
      line = fresh_line();
      snoop_queue.push_back('{data: {line, 12'(index * 12'h2D9 + 12'hE01), 4'(index), 4'(15 - index)}, offer_at: 0});
      wait_snoop_forwarded(line, 20);
      tick(14);
    end

    phase = "grant counter";
    expect_reg(GRANT_COUNT, model.grant_count, "GRANT_COUNT after the latency requests");
    cfg_write_reg(GRANT_COUNT, 32'h1234_5678);
    expect_reg(GRANT_COUNT, 32'h0, "GRANT_COUNT after a write");
    drain();
  endtask

  // CREDITS
  task automatic credit_phase(string name, logic [31:0] credit, int hosts[$], int latency, int jitter, int cycles);
    phase = name;
    cfg_write_reg(CREDIT, credit);
    expect_reg(CREDIT, credit, "CREDIT written");
    tick(2);
    traffic_hosts = hosts;
    traffic_mode = 1;
    line_pool = 4096;
    pool_offset = 64'h100_0000;
    dev_latency = latency;
    dev_jitter = jitter;
    bogus_percent = 4;
    split_percent = 15;
    tick(cycles);
    drain();
  endtask

  task automatic test_credit();
    int     all_hosts[$];
    header_t first;
    header_t second;
    int     id;
    for (int host = 0; host < HOSTS; host++)
      all_hosts.push_back(host);
    credit_phase("credit few", 32'h0003_0102, '{0, 1, 2, 3}, 4, 10, 600);
    credit_phase("credit pool only", 32'h0006_0000, all_hosts, 6, 4, 400);
    credit_phase("credit static only", 32'h0000_0205, '{7, 8}, 10, 4, 400);
    credit_phase("credit tracker bound", 32'h0010_0404, all_hosts, 20, 10, 500);
    credit_phase("credit wide fields", 32'h007F_3F3F, '{2, 13}, 8, 8, 300);
    stall_percent = 10;
    credit_phase("credit pool contention", 32'h0002_0000, all_hosts, 3, 12, 800);
    credit_phase("credit single pool credit", 32'h0001_0000, all_hosts, 2, 6, 1000);
    bank_split = 3;
    credit_phase("credit pool contention, both lanes in one bank", 32'h0002_0000, all_hosts, 3, 12, 1500);
    stall_percent = 0;

    phase = "two completions of one host";
    cfg_write_reg(CREDIT, 32'h0010_0404);
    tick(2);
    dev_jitter = 0;
    split_percent = 0;
    for (int round = 0; round < 6; round++) begin
      first = new_request(9, fresh_line(), random_opcode(round % 2));
      second = new_request(9, fresh_line(), random_opcode((round / 2) % 2));
      cpl_hold[make_key(4'd9, header_tag(first))] = 1'b1;
      cpl_hold[make_key(4'd9, header_tag(second))] = 1'b1;
      id = offer_pair(first, 1'b1, second, 1'b1);
      wait_granted(first, 50);
      wait_granted(second, 50);
      release_completion(make_key(4'd9, header_tag(first)), cycle + 2);
      release_completion(make_key(4'd9, header_tag(second)), cycle + 2);
      tick(12);
    end
    drain();
  endtask

  // SNOOP CONFLICTS
  task automatic test_bisnp();
    header_t request;
    line_t   line;
    line_t   lines[$];
    longint  offered;
    int      id;
    int      others[$];
    int      rate;
    longint  start;

    phase = "BISnp and request one cycle apart";
    for (int offset = -3; offset <= 3; offset++) begin
      line = fresh_line();
      request = new_request((offset + 3) * 2 + 1, line, random_opcode(-1));
      birsp_hold[line] = 1'b1;
      offered = cycle + 4;
      snoop_queue.push_back('{data: {line, 12'h7C0 + 12'(offset), 4'd2, 4'($urandom)}, offer_at: offered});
      id = offer_one(request, offset & 1, offered + offset);
      wait_accepted(id, 20);
      wait_snoop_forwarded(line, 20);
      if (snoop_accepted_at[line] != offered)
        model.fail($sformatf("BISnp offered in cycle %0d accepted in cycle %0d", offered, snoop_accepted_at[line]));
      tick(30);
      release_birsp(line, cycle + 1);
      wait_granted(request, 60);
      tick(10);
    end

    phase = "BISnp one cycle after a grant";
    for (int round = 0; round < 4; round++) begin
      line = fresh_line();
      request = new_request(round + 4, line, random_opcode(-1));
      id = offer_one(request, round & 1);
      wait_granted(request, 20);
      offered = cycle + 1;
      snoop_queue.push_back('{data: {line, 12'h155 + 12'(round), 4'd1, 4'(round + 4)}, offer_at: offered});
      wait_snoop_forwarded(line, 20);
      if (snoop_accepted_at[line] != offered)
        model.fail($sformatf("BISnp after a grant offered in cycle %0d accepted in cycle %0d", offered,
                             snoop_accepted_at[line]));
      if (snoop_forwarded_at[line] > offered + 16)
        model.fail("BISnp after a grant held back by the request");
      tick(60);
    end

    phase = "long-open BISnp";
    line = fresh_line();
    birsp_hold[line] = 1'b1;
    snoop_queue.push_back('{data: {line, 12'hA5A, 4'd3, 4'd5}, offer_at: 0});
    wait_snoop_forwarded(line, 20);
    request = new_request(5, line, random_opcode(-1));
    id = offer_one(request);
    wait_accepted(id, 20);
    for (int host = 0; host < HOSTS; host++)
      if (host != 5)
        others.push_back(host);
    measure_rate(others, 40, 200, rate);
    $display("MEASURE open_bisnp_grants_per_kcycle %0d", rate);
    if (rate < 1900)
      model.fail($sformatf("a record waiting on an open BISnp holds the port to %0d grants per 1,000 cycles", rate));
    traffic_mode = 0;
    release_birsp(line, cycle + 1);
    wait_granted(request, 200);

    phase = "every BISnp entry open";
    lines.delete();
    for (int entry = 0; entry < 17; entry++) begin
      lines.push_back(fresh_line());
      birsp_hold[lines[entry]] = 1'b1;
      snoop_queue.push_back('{data: {lines[entry], 12'(entry * 12'h111), 4'd4, 4'(entry)}, offer_at: 0});
    end
    tick(60);
    if (model.open_snoops() < 16)
      model.fail($sformatf("only %0d of 17 BISnps taken with every entry free to hold one", model.open_snoops()));
    if (dev_bisnp_ready !== 1'b0)
      model.fail("dev_bisnp_ready high with every BISnp entry open");
    request = new_request(11, lines[3], random_opcode(-1));
    id = offer_one(request);
    tick(20);
    release_birsp(lines[0], cycle + 1);
    start = cycle;
    while (snoop_queue.size() != 0 && cycle < start + 30)
      tick();
    if (snoop_queue.size() != 0)
      model.fail("the seventeenth BISnp was not taken after an entry closed");
    for (int entry = 1; entry < 17; entry++) begin
      release_birsp(lines[entry], cycle + 1);
      tick(2);
    end
    wait_granted(request, 200);
    drain();

    phase = "BISnp conflicts at random";
    line_pool = 48;
    pool_offset = 64'h200_0000;
    snoop_pool = 48;
    snoop_pool_offset = 64'h200_0000;
    snoop_period = 3;
    birsp_latency = 5;
    birsp_jitter = 65;
    bisnp_ready_percent = 70;
    lane_percent = 60;
    dev_jitter = 6;
    split_percent = 15;
    traffic_mode = 1;
    tick(3000);
    drain(6000);
  endtask

  // RETRY FIFOS
  // Pause the device so that one host runs out of credit and fills its FIFO while it keeps
  // sending, then resume the device. The backlog rate is the rate at which the records
  // accepted before the resume are granted, and the sustained rate follows it.
  task automatic saturate_host(int hosts[$], int pause_cycles, int sustain_cycles, output int backlog_rate,
                               output int sustained_rate);
    longint stall_before;
    longint resumed;
    longint granted;
    longint first;
    int     backlog;
    int     host;
    host = hosts[0];
    traffic_hosts = hosts;
    traffic_mode = 1;
    line_pool = 0;
    dev_pause = 1'b1;
    stall_before = ready_low_cycles;
    tick(pause_cycles);
    if (ready_low_cycles - stall_before < 10)
      model.fail($sformatf("host %0d: P0 was never held although its retry FIFO should be full", host));
    backlog = model.pending[host].size();
    granted = host_grant_total[host];
    resumed = cycle;
    dev_pause = 1'b0;
    while (host_grant_total[host] - granted < backlog && cycle < resumed + 1000)
      tick();
    backlog_rate = rate_per_kcycle(backlog, cycle - resumed);
    first = host_grant_total[host];
    tick(sustain_cycles);
    sustained_rate = rate_per_kcycle(host_grant_total[host] - first, sustain_cycles);
    traffic_mode = 0;
  endtask

  task automatic test_fifo();
    int backlog;
    int sustained;

    phase = "one host saturating";
    saturate_host('{5}, 80, 300, backlog, sustained);
    $display("MEASURE saturated_host_backlog_grants_per_kcycle %0d", backlog);
    $display("MEASURE saturated_host_grants_per_kcycle %0d", sustained);
    if (backlog < 750)
      model.fail($sformatf("host 5 drained its backlog at %0d grants per 1,000 cycles", backlog));
    drain();

    phase = "FIFO wrap in bank 0";
    saturate_host('{10}, 60, 150, backlog, sustained);
    $display("MEASURE bank0_host_backlog_grants_per_kcycle %0d", backlog);
    if (backlog < 750)
      model.fail($sformatf("host 10 drained its backlog at %0d grants per 1,000 cycles", backlog));
    drain();

    phase = "FIFOs full in both banks";
    saturate_host('{11, 4}, 100, 200, backlog, sustained);
    drain();

    phase = "FIFOs under an uneven device";
    traffic_hosts = '{1, 6, 9};
    traffic_mode = 1;
    line_pool = 512;
    pool_offset = 64'h500_0000;
    snoop_pool = 512;
    snoop_pool_offset = 64'h500_0000;
    snoop_period = 7;
    birsp_jitter = 40;
    dev_jitter = 24;
    stall_percent = 30;
    split_percent = 20;
    bisnp_ready_percent = 80;
    tick(2000);
    drain(6000);
  endtask

  // SAME-BANK REJECTS
  task automatic test_bank();
    line_t   blockers[$];
    header_t heads[$];
    int      id;
    longint first;
    int     even_hosts[$];
    int     odd_hosts[$];
    for (int host = 0; host < HOSTS; host += 2) begin
      even_hosts.push_back(host);
      odd_hosts.push_back(host + 1);
    end

    cfg_write_reg(CREDIT, 32'h0000_0101);
    tick(2);
    for (int bank = 0; bank < 2; bank++) begin
      phase = bank == 0 ? "bank 0 rejects under replay" : "bank 1 rejects under replay";
      traffic_hosts = bank == 0 ? even_hosts : odd_hosts;
      traffic_mode = 1;
      line_pool = 0;
      hot_percent = 25;
      snoop_pool = 24;
      snoop_pool_offset = 64'h300_0000 + 64'(bank) * 64;
      snoop_period = 5;
      birsp_latency = 20;
      birsp_jitter = 30;
      dev_jitter = 4;
      stall_percent = 10;
      first = total_grants;
      tick(1500);
      $display("MEASURE bank%0d_reject_grants_per_kcycle %0d", bank, rate_per_kcycle(total_grants - first, 1500));
      drain(6000);
    end

    // Hosts 0 and 2 wait on open BISnps and reject into bank 0 on both lanes, while the
    // backlogs of hosts 8 to 14 replay from the same bank.
    for (int round = 0; round < 2; round++) begin
      phase = round == 0 ? "same-bank rejects under replay" : "same-bank rejects under replay, odd hosts";
      blockers.delete();
      heads.delete();
      for (int index = 0; index < 2; index++) begin
        blockers.push_back(fresh_line());
        birsp_hold[blockers[index]] = 1'b1;
        snoop_queue.push_back('{data: {blockers[index], 12'h900 + 12'(index), 4'd1, 4'(index * 2 + round)},
                                offer_at: 0});
      end
      foreach (blockers[index])
        wait_snoop_forwarded(blockers[index], 40);
      heads.push_back(new_request(round, blockers[0], random_opcode(-1)));
      heads.push_back(new_request(2 + round, blockers[1], random_opcode(-1)));
      id = offer_pair(heads[0], 1'b1, heads[1], 1'b1);
      wait_accepted(id, 40);

      traffic_hosts = '{8 + round, 10 + round, 12 + round, 14 + round};
      traffic_mode = 1;
      line_pool = 0;
      dev_pause = 1'b1;
      tick(80);
      traffic_hosts = '{round, 2 + round};
      dev_pause = 1'b0;
      first = ready_low_cycles;
      tick(200);
      traffic_mode = 0;
      if (ready_low_cycles - first < 20)
        model.fail("same-bank rejects under replay: P0 was never held");
      foreach (blockers[index])
        release_birsp(blockers[index], cycle + 1);
      drain(6000);
    end

    phase = "same-line conflicts in one bank";
    cfg_write_reg(CREDIT, 32'h0010_0404);
    tick(2);
    traffic_hosts = '{0, 2};
    traffic_mode = 1;
    line_pool = 16;
    pool_offset = 64'h400_0000;
    dev_latency = 10;
    dev_jitter = 6;
    stall_percent = 0;
    tick(1500);
    drain(6000);
  endtask

  // SLOW DEVICE
  task automatic test_slowdev();
    longint first;
    phase = "slow device";
    test_mode = 1'b1;
    traffic_mode = 1;
    line_pool = 16384;
    snoop_pool = 16384;
    snoop_period = 4;
    dev_latency = 40;
    dev_jitter = 20;
    birsp_latency = 40;
    birsp_jitter = 40;
    bisnp_ready_percent = 75;
    split_percent = 15;
    tick(300);
    first = total_grants;
    tick(2200);
    $display("MEASURE slow_device_grants_per_kcycle %0d", rate_per_kcycle(total_grants - first, 2200));
    drain(8000);
    test_mode = 1'b0;
  endtask

  // HEADER ERRORS
  task automatic test_errors();
    header_t     request;
    header_t     stale;
    int          id;
    longint      start;
    longint      written;

    phase = "error configuration";
    cfg_write_reg(ROUTE, {6'd0, 6'h2B, 8'h3C, 12'h5A3});
    cfg_write_reg(ATTR, {12'd0, 4'h6, 4'hA, 4'h5, 8'hA5});
    cfg_write_reg(CKID, 32'h0001_1ABC);
    tick(3);

    phase = "each kind of error";
    for (int kind = 0; kind < 8; kind++) begin
      for (int round = 0; round < 2; round++) begin
        cfg_write_reg(ERR_KIND, 32'hFF);
        request = error_request(kind * 2 + round, fresh_line(), kind);
        id = offer_one(request, round);
        wait_accepted(id, 20);
        tick(10);
        expect_reg(ERR_KIND, 32'(1) << kind, $sformatf("ERR_KIND after an error of kind %0d", kind));
        expect_reg(ERR_COUNT, model.err_count, "ERR_COUNT after one error");
        start = cycle;
        while (!model.credits_settled() && cycle < start + 30)
          tick();
        if (!model.credits_settled())
          model.fail($sformatf("credit of a failed header of kind %0d not returned", kind));
        tick(6);
      end
    end

    phase = "configuration timing";
    for (int round = 0; round < 4; round++) begin
      written = cycle + 1;
      void'(cfg_push(1'b1, ROUTE, {6'd0, 6'h2B, 8'h3C, 12'h5A3 ^ 12'(round + 1)}, port_id));
      request = new_request(round, fresh_line(), random_opcode(-1));
      request[96:85] = 12'h5A3 ^ 12'(round + 1);
      stale = new_request(round + 8, fresh_line(), random_opcode(-1));
      id = offer_one(request, round & 1, written + 2);
      id = offer_one(stale, 0, written + 3);
      wait_accepted(id, 20);
      wait_granted(request, 20);
      cfg_write_reg(ROUTE, {6'd0, 6'h2B, 8'h3C, 12'h5A3});
      tick(4);
    end

    phase = "errors under load";
    traffic_mode = 1;
    error_percent = 40;
    line_pool = 0;
    tick(600);
    phase = "errors on several fields";
    for (int round = 0; round < 16; round++) begin
      request = error_request(round, fresh_line(), round % 8);
      stale = error_request(round, fresh_line(), (round + 3) % 8);
      request[111:110] = stale[111:110];
      request[96:85] = stale[96:85];
      request[84:77] = round[0] ? request[84:77] : stale[84:77];
      id = offer_one(request, round & 1);
    end
    drain(4000);

    phase = "error registers";
    cfg_write_reg(ERR_KIND, 32'h0F);
    expect_reg(ERR_KIND, {24'd0, model.err_kind}, "ERR_KIND after clearing the low half");
    cfg_write_reg(ERR_KIND, 32'hF0);
    expect_reg(ERR_KIND, 32'h0, "ERR_KIND after clearing");
    cfg_write_reg(ERR_COUNT, 32'h0);
    expect_reg(ERR_COUNT, 32'h0, "ERR_COUNT after a write");
    $display("MEASURE headers_failed %0d", model.headers_failed);
  endtask

  // RESET
  // Offer a request pair, a stale completion and a BIRsp for an entry that was open before the
  // reset in the first cycle after it ends, a BISnp a few cycles later, and a register read
  // as soon as the logic is out of reset. A register access has no ready, and the logic
  // leaves reset one cycle after rst_n rises.
  task automatic after_reset_offers(int host0, int host1, logic [15:0] stale_tag);
    header_t first;
    header_t second;
    line_t   line;
    int      id;
    int      read_id;
    longint  ended;
    ended = cycle + 1;
    first = new_request(host0, fresh_line(), random_opcode(0));
    second = new_request(host1, fresh_line(), random_opcode(1));
    id = offer_pair(first, 1'b1, second, 1'b1, 1'b1);
    cpl_wait.push_back('{host: 4'(host0), tag: stale_tag, due: 0});
    birsp_wait.push_back('{data: {port_id, 5'd0, last_snoop_tag[3:0], 4'd3, 4'(host1)}, line: '0, due: 0});
    line = fresh_line();
    snoop_queue.push_back('{data: {line, 12'hFFF, 4'd6, 4'(host1)}, offer_at: ended + 6});
    tick();
    read_id = cfg_push(1'b0, ATTR, 32'h0, port_id);
    wait_accepted(id, 40);
    $display("MEASURE reset_to_accept_cycles %0d", pair_accepted.exists(id) ? pair_accepted[id] - ended : -1);
    wait_granted(first, 40);
    wait_granted(second, 40);
    wait_snoop_forwarded(line, 40);
    if (!cfg_results.exists(read_id) || cfg_results[read_id] !== 32'h000F_FFFF)
      model.fail("ATTR read in the second cycle after reset did not return its reset value two cycles later");
    cfg_results.delete(read_id);
  endtask

  task automatic test_reset();
    int          sustained;
    int          backlog;
    logic [15:0] stale_tag;

    phase = "reset in traffic";
    cfg_write_reg(ROUTE, 32'h0000_00A1);
    cfg_write_reg(ATTR, 32'h000E_EEFE);
    cfg_write_reg(CKID, 32'h0001_0555);
    cfg_write_reg(CREDIT, 32'h0008_0303);
    tick(3);
    traffic_mode = 1;
    line_pool = 4096;
    snoop_pool = 4096;
    snoop_period = 4;
    birsp_latency = 60;
    error_percent = 5;
    tick(300);
    dev_pause = 1'b1;
    tick(40);
    stale_tag = {1'b0, next_tag[3] - 15'd1};
    for (int round = 0; round < 3; round++)
      void'(cfg_push(1'b0, 8'(round), 32'h0, port_id));
    tick(2);
    apply_reset(10);
    quiet_sources();
    dev_pause = 1'b0;
    after_reset_offers(3, 12, stale_tag);
    expect_reg(ROUTE, 32'h0, "ROUTE after reset");
    expect_reg(CKID, 32'h0, "CKID after reset");
    expect_reg(CREDIT, 32'h0010_0404, "CREDIT after reset");
    drain();

    phase = "reset during BIST";
    bist_expect_accept = 1'b1;
    bist_pulse = 1'b1;
    tick(1500);
    if (!bist_running)
      model.fail("BIST did not start on an idle port");
    apply_reset(8);
    after_reset_offers(6, 9, 16'h7FF0);
    expect_reg(STATUS, status_value(1'b1), "STATUS after a reset during BIST", 32'hFFFF_FFFE);
    drain();

    phase = "reset with P0 held";
    traffic_hosts = '{9};
    traffic_mode = 1;
    line_pool = 0;
    dev_pause = 1'b1;
    tick(90);
    apply_reset(12);
    quiet_sources();
    default_knobs();
    after_reset_offers(9, 8, {1'b0, next_tag[9] - 15'd3});
    drain();

    phase = "short reset in traffic";
    traffic_mode = 1;
    line_pool = 4096;
    snoop_pool = 4096;
    snoop_period = 4;
    tick(250);
    apply_reset(8);
    quiet_sources();
    after_reset_offers(0, 15, {1'b0, next_tag[0] - 15'd1});
    drain();

    phase = "reset during replay";
    traffic_mode = 1;
    line_pool = 0;
    dev_pause = 1'b1;
    tick(60);
    dev_pause = 1'b0;
    tick(4);
    apply_reset(8);
    quiet_sources();
    after_reset_offers(2, 13, 16'h7FF1);
    drain();

    static_first_after_reset();

    phase = "traffic after resets";
    saturate_host('{7}, 60, 100, backlog, sustained);
    drain();
  endtask

  // The first pair after a reset, two requests of one host and class, takes two of that host's
  // static credits and none of the pool. With the device paused, another host then holds exactly
  // its static credits and the whole pool (4 + 16 of that class), and the last two of its 22
  // requests wait. This is repeated for every host and class.
  task automatic static_first_after_reset();
    header_t requests[$];
    int      id;
    int      host;
    int      other;
    int      credit_class;
    int      granted;
    phase = "static credit first after a reset";
    for (int key = 0; key < 2 * HOSTS; key++) begin
      host = key / 2;
      credit_class = key % 2;
      other = (host + 5) % HOSTS;
      dev_pause = 1'b1;
      apply_reset(8);
      quiet_sources();
      id = offer_pair(new_request(host, fresh_line(), random_opcode(credit_class)), 1'b1,
                      new_request(host, fresh_line(), random_opcode(credit_class)), 1'b1);
      for (int index = 0; index < 2; index++)
        id = offer_one(new_request(host, fresh_line(), random_opcode(credit_class)), index);
      requests.delete();
      for (int index = 0; index < 22; index++) begin
        requests.push_back(new_request(other, fresh_line(), random_opcode(credit_class)));
        id = offer_one(requests[index], index % 2);
      end
      wait_accepted(id, 100);
      tick(30);
      granted = 0;
      foreach (requests[index])
        if (grant_cycle(requests[index]) != NEVER)
          granted++;
      if (granted != 20)
        model.fail($sformatf("host %0d holds %0d class %0d requests after host %0d took the first pair, %s", other,
                             granted, credit_class, host, "expected 4 static and 16 from the pool"));
      dev_pause = 1'b0;
      drain();
    end
  endtask

  // BIST
  function automatic int bist_fault_host(int bank, int address);
    return (address >> 5) * 2 + bank;
  endfunction

  task automatic bist_with_traffic(bit expect_fail, logic [31:0] result, int avoid_host);
    header_t first;
    header_t second;
    int      id;
    fork
      run_bist(expect_fail, result);
      begin
        tick(20);
        first = new_request((avoid_host + 3) % 16, fresh_line(), random_opcode(-1));
        second = new_request((avoid_host + 8) % 16, fresh_line(), random_opcode(-1));
        id = offer_pair(first, 1'b1, second, 1'b1);
      end
    join
    wait_granted(first, 100);
    wait_granted(second, 100);
  endtask

  task automatic test_bist_fault();
    string instance_name;
    int    address;
    int    bank;
    int    avoid;
    if (!$value$plusargs("sram_fault_inst=%s", instance_name))
      instance_name = "";
    if (!$value$plusargs("sram_fault_addr=%d", address))
      address = -1;
    if (instance_name.len() == 0 || address < 0) begin
      model.fail("testbench: the fault run needs +sram_fault_inst and +sram_fault_addr");
      return;
    end
    bank = instance_name.substr(instance_name.len() - 1, instance_name.len() - 1) == "1" ? 1 : 0;
    avoid = bist_fault_host(bank, address);

    phase = "traffic before BIST";
    traffic_hosts.delete();
    for (int host = 0; host < HOSTS; host++)
      if (host != avoid)
        traffic_hosts.push_back(host);
    traffic_mode = 1;
    line_pool = 2048;
    tick(300);
    drain();

    bist_with_traffic(1'b1, 32'h0001_0000 | (32'(bank) << 8) | 32'(address), avoid);
    drain();
    bist_with_traffic(1'b1, 32'h0001_0000 | (32'(bank) << 8) | 32'(address), avoid);
    drain();
  endtask

  task automatic test_bist();
    header_t requests[$];
    header_t other;
    line_t   line;
    int      id;
    int      sustained;
    int      backlog;

    for (int round = 0; round < 2; round++) begin
      phase = round == 0 ? "BIST refused with records" : "BIST refused after a run";
      line = fresh_line();
      birsp_hold[line] = 1'b1;
      snoop_queue.push_back('{data: {line, 12'h333, 4'd5, 4'd3}, offer_at: 0});
      wait_snoop_forwarded(line, 20);
      requests.delete();
      requests.push_back(new_request(3 + round * 3, line, random_opcode(-1)));
      for (int index = 1; index < 6; index++)
        requests.push_back(new_request(3 + round * 3, fresh_line(), random_opcode(-1)));
      for (int index = 0; index < 6; index += 2)
        id = offer_pair(requests[index], 1'b1, requests[index + 1], 1'b1);
      wait_accepted(id, 40);
      tick(30);
      expect_reg(STATUS, 32'h0, "STATUS idle with records stored", 32'h1);
      bist_pulse = 1'b1;
      tick(3);
      refused_expect = 1'b1;
      expect_reg(STATUS, status_value(1'b0), "STATUS after a refused BIST start");
      other = new_request(8, fresh_line(), random_opcode(-1));
      id = offer_pair(other, 1'b1, random_bits(), 1'b0, 1'b1);
      wait_granted(other, 20);
      tick(100);
      cfg_write_reg(STATUS, 32'h10);
      refused_expect = 1'b0;
      expect_reg(STATUS, status_value(1'b0), "STATUS after clearing bist_refused");
      release_birsp(line, cycle + 1);
      foreach (requests[index])
        wait_granted(requests[index], 200);
      drain();
      if (round == 0) begin
        bist_with_traffic(1'b0, 32'h0, 16);
        drain();
        phase = "records after BIST";
        saturate_host('{3}, 60, 100, backlog, sustained);
        saturate_host('{12}, 60, 100, backlog, sustained);
        drain();
      end
    end
    bist_edge_pair();
  endtask

  // A pair enters P0 at the edge before the one that takes the start. Its lanes share a line, so
  // lane 1 becomes a record behind lane 0. Both must wait out the run and be granted after it.
  task automatic bist_edge_pair();
    header_t first;
    header_t second;
    line_t   line;
    longint  ended;
    int      id;
    phase = "pair entering as BIST starts";
    expect_reg(STATUS, status_value(1'b1), "STATUS before BIST");
    line = fresh_line();
    first = new_request(5, line, random_opcode(-1));
    second = new_request(9, line, random_opcode(-1));
    id = offer_pair(first, 1'b1, second, 1'b1);
    tick();
    bist_expect_accept = 1'b1;
    bist_pulse = 1'b1;
    tick(2);
    if (!bist_running)
      model.fail("BIST start refused with a pair entering the idle port");
    else if (!pair_accepted.exists(id) || pair_accepted[id] != bist_started - 1)
      model.fail($sformatf("pair taken in cycle %0d, BIST start in cycle %0d, so the case was missed",
                           pair_accepted.exists(id) ? pair_accepted[id] : -1, bist_started));
    while (bist_running && cycle < bist_started + BIST_CYCLES + 100)
      tick();
    ended = cycle;
    if (grant_cycle(first) != NEVER || grant_cycle(second) != NEVER)
      model.fail($sformatf("pair granted in cycles %0d and %0d, while BIST ran from cycle %0d to %0d",
                           grant_cycle(first), grant_cycle(second), bist_started, ended));
    wait_granted(first, 100);
    wait_granted(second, 400);
    drain();
  endtask

  task automatic test_bist_edge();
    bist_edge_pair();
    expect_reg(STATUS, status_value(1'b1), "STATUS after the run");
  endtask

  // REVIEW CASES
  // Case 1: host 0's FIFO is full behind a head that waits for an open BISnp, and more of its
  // requests arrive. The port must drain once the BIRsp comes.
  task automatic review_full_fifo();
    header_t requests[$];
    line_t   line;
    longint  stall_before;
    longint  released;
    longint  start;
    int      id;
    phase = "case 1: full FIFO behind an open BISnp";
    line = fresh_line();
    birsp_hold[line] = 1'b1;
    snoop_queue.push_back('{data: {line, 12'h101, 4'd1, 4'd0}, offer_at: 0});
    wait_snoop_forwarded(line, 20);
    requests.push_back(new_request(0, line, random_opcode(-1)));
    for (int index = 1; index < 40; index++)
      requests.push_back(new_request(0, fresh_line(), random_opcode(-1)));
    for (int index = 0; index < 40; index += 2)
      id = offer_pair(requests[index], 1'b1, requests[index + 1], 1'b1);
    stall_before = ready_low_cycles;
    tick(120);
    if (ready_low_cycles - stall_before < 20)
      model.fail("case 1: P0 was never held, so host 0's FIFO never filled");
    released = cycle + 1;
    release_birsp(line, released);
    start = cycle;
    while ((model.pending[0].size() != 0 || req_queue.size() != 0) && cycle < start + 400)
      tick();
    if (model.pending[0].size() != 0 || req_queue.size() != 0)
      model.fail($sformatf("case 1: host 0 still has %0d requests waiting 400 cycles after the BIRsp",
                           model.pending[0].size() + 2 * req_queue.size()));
    else
      $display("MEASURE case1_cycles_to_drain %0d", cycle - released);
    drain();
  endtask

  // Case 2: a write of host 3 without credit becomes a record, and a read of host 3 to the
  // same line with a read credit free must not be granted before it.
  task automatic review_write_then_read();
    header_t holder;
    header_t write;
    header_t read;
    header_t elsewhere;
    line_t   line;
    int      id;
    phase = "case 2: read behind a credit-starved write";
    cfg_write_reg(CREDIT, 32'h0000_0104);
    tick(2);
    for (int round = 0; round < 2; round++) begin
      holder = new_request(3, fresh_line(), 4'd4);
      cpl_hold[make_key(4'd3, header_tag(holder))] = 1'b1;
      id = offer_one(holder, round);
      wait_granted(holder, 20);
      line = fresh_line();
      write = new_request(3, line, 4'd4);
      read = new_request(3, line, 4'd1);
      elsewhere = new_request(3, fresh_line(), 4'd2);
      id = offer_one(write, round);
      wait_accepted(id, 20);
      tick(round * 6);
      id = offer_pair(read, 1'b1, elsewhere, 1'b1);
      wait_accepted(id, 20);
      tick(40);
      if (grant_cycle(read) != NEVER || grant_cycle(elsewhere) != NEVER)
        model.fail("case 2: host 3's read was granted ahead of its waiting write");
      release_completion(make_key(4'd3, header_tag(holder)), cycle + 1);
      wait_granted(write, 100);
      wait_granted(read, 100);
      wait_granted(elsewhere, 100);
      if (grant_cycle(read) <= grant_cycle(write))
        model.fail("case 2: read granted no later than the write before it");
      tick(20);
    end
    drain();
    cfg_write_reg(CREDIT, 32'h0010_0404);
    tick(2);
  endtask

  // Case 3: the BIRsp that closes an entry arrives in the cycle in which a request to its line
  // is rejected on that entry. The record must be replayed at once, not when the entry is reused.
  // The same holds for a completion that frees the tracker entry of the line, so both are swept
  // over the cycle of the close, and the grant must follow the close within 16 cycles.
  task automatic review_close_during_reject();
    header_t request;
    header_t holder;
    key_t    key;
    line_t   line;
    longint  offered;
    longint  closed;
    longint  worst;
    int      id;
    phase = "case 3: close in the cycle of the reject";
    worst = 0;
    for (int delay = 0; delay < 20; delay++) begin
      line = fresh_line();
      if (delay < 10) begin
        birsp_hold[line] = 1'b1;
        snoop_queue.push_back('{data: {line, 12'(delay), 4'd7, 4'(delay)}, offer_at: 0});
        wait_snoop_forwarded(line, 20);
      end
      else begin
        holder = new_request(1, line, random_opcode(0));
        key = make_key(4'd1, header_tag(holder));
        cpl_hold[key] = 1'b1;
        id = offer_one(holder);
        wait_granted(holder, 20);
      end
      tick(2);
      request = new_request(delay < 10 ? (delay * 3) % 16 : 0, line, random_opcode(-1));
      offered = cycle + 3;
      id = offer_one(request, delay & 1, offered);
      if (delay < 10)
        release_birsp(line, offered + delay);
      else
        release_completion(key, offered + delay - 10);
      wait_granted(request, 200);
      closed = delay < 10 ? (model.line_snoop_closed.exists(line) ? model.line_snoop_closed[line] : NEVER)
               : (model.line_completed.exists(line) ? model.line_completed[line] : NEVER);
      if (grant_cycle(request) != NEVER && closed != NEVER) begin
        if (grant_cycle(request) - closed > worst)
          worst = grant_cycle(request) - closed;
        if (grant_cycle(request) - closed > 16)
          model.fail($sformatf("case 3: request granted %0d cycles after its %s (%0d cycles after acceptance)",
                               grant_cycle(request) - closed, delay < 10 ? "BIRsp" : "completion", delay % 10));
      end
      tick(10);
    end
    $display("MEASURE case3_worst_cycles_after_close %0d", worst);
    drain();
  endtask

  // Case 4: a BISnp is allocated while the lanes are held at P0 behind a full FIFO. The requests
  // held there must not be granted on their lines while the BISnps are open.
  task automatic review_snoop_during_hold();
    header_t requests[$];
    header_t held[$];
    line_t   blocker;
    line_t   lines[$];
    longint  stall_before;
    int      id;
    phase = "case 4: BISnp while P0 is held";
    blocker = fresh_line();
    birsp_hold[blocker] = 1'b1;
    snoop_queue.push_back('{data: {blocker, 12'h404, 4'd1, 4'd0}, offer_at: 0});
    wait_snoop_forwarded(blocker, 20);
    requests.push_back(new_request(0, blocker, random_opcode(-1)));
    for (int index = 1; index < 32; index++)
      requests.push_back(new_request(0, fresh_line(), random_opcode(-1)));
    for (int index = 0; index < 32; index += 2)
      id = offer_pair(requests[index], 1'b1, requests[index + 1], 1'b1);
    wait_accepted(id, 300);

    // offer pairs of host 0 and host 5 until one waits, so the last ones taken sit at P0
    for (int round = 0; round < 8 && pair_accepted.exists(id); round++) begin
      lines.push_back(fresh_line());
      birsp_hold[lines[round]] = 1'b1;
      held.push_back(new_request(5, lines[round], random_opcode(-1)));
      id = offer_pair(new_request(0, fresh_line(), random_opcode(-1)), 1'b1, held[round], 1'b1);
      stall_before = ready_low_cycles;
      tick(12);
    end
    if (pair_accepted.exists(id) || ready_low_cycles - stall_before < 10)
      model.fail("case 4: P0 was not held behind host 0's full FIFO");

    foreach (lines[index])
      snoop_queue.push_back('{data: {lines[index], 12'h405 + 12'(index), 4'd1, 4'd5}, offer_at: 0});
    foreach (lines[index])
      wait_snoop_forwarded(lines[index], 40);
    tick(10);
    release_birsp(blocker, cycle + 1);
    tick(100);
    foreach (held[index])
      if (grant_cycle(held[index]) != NEVER)
        model.fail($sformatf("case 4: request %0d held at P0 was granted while the BISnp on its line was open", index));
    foreach (lines[index])
      release_birsp(lines[index], cycle + 1);
    foreach (held[index])
      wait_granted(held[index], 200);
    drain();
  endtask

  // Case 5: a short device pause leaves every host with records waiting for credit. The rate must
  // come back to near two grants a cycle.
  task automatic review_recovery();
    int     all_hosts[$];
    int     settled;
    longint first;
    int     during;
    int     recovered;
    phase = "case 5: recovery after a device pause";
    for (int host = 0; host < HOSTS; host++)
      all_hosts.push_back(host);
    measure_rate(all_hosts, 100, 300, settled);
    dev_pause = 1'b1;
    tick(40);
    dev_pause = 1'b0;
    first = total_grants;
    tick(200);
    during = rate_per_kcycle(total_grants - first, 200);
    first = total_grants;
    tick(500);
    recovered = rate_per_kcycle(total_grants - first, 500);
    $display("MEASURE case5_grants_per_kcycle before %0d resumed %0d recovered %0d", settled, during, recovered);
    // The device returns the held completions within about 12 cycles, after which the
    // records replay at up to two a cycle, so the first 200 cycles lose at most about 20.
    if (during < 1800)
      model.fail($sformatf("case 5: %0d grants per 1,000 cycles in the 200 cycles after the device resumed", during));
    if (recovered < 1900)
      model.fail($sformatf("case 5: %0d grants per 1,000 cycles from 200 cycles after the device resumed", recovered));
    drain();
  endtask

  // Every host on every lane is rejected once on each kind of blocker (an open BISnp, the
  // tracker entry of its line, and a credit) with nothing else in flight, and must be granted
  // within 16 cycles of the event that clears the blocker. A younger request of the same host
  // on the other lane waits behind it and follows it.
  task automatic wake_every_host();
    header_t holder;
    header_t request;
    header_t younger;
    key_t    key;
    line_t   line;
    longint  closed;
    longint  worst;
    int      id;
    phase = "wake-up of every host";
    worst = 0;
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 2) begin
        cfg_write_reg(CREDIT, 32'h0001_0000);
        tick(2);
      end
      for (int host = 0; host < HOSTS; host++)
        for (int lane = 0; lane < 2; lane++) begin
          line = fresh_line();
          if (kind == 0) begin
            birsp_hold[line] = 1'b1;
            snoop_queue.push_back('{data: {line, 12'(host * 2 + lane), 4'd7, 4'(host)}, offer_at: 0});
            wait_snoop_forwarded(line, 20);
          end
          else begin
            holder = new_request((host + 5) % 16, kind == 1 ? line : fresh_line(), random_opcode(lane));
            key = make_key(header_host(holder), header_tag(holder));
            cpl_hold[key] = 1'b1;
            id = offer_one(holder, 1 - lane);
            wait_granted(holder, 20);
          end
          request = new_request(host, line, random_opcode(lane));
          id = offer_one(request, lane);
          wait_accepted(id, 20);
          tick(12);
          younger = new_request(host, fresh_line(), random_opcode(1 - lane));
          id = offer_one(younger, 1 - lane);
          wait_accepted(id, 20);
          tick(8);
          if (grant_cycle(request) != NEVER || grant_cycle(younger) != NEVER)
            model.fail($sformatf("host %0d lane %0d granted while blocked", host, lane));
          if (kind == 0)
            release_birsp(line, cycle + 1);
          else
            release_completion(key, cycle + 1);
          wait_granted(request, 100);
          wait_granted(younger, 100);
          if (kind == 0)
            closed = model.line_snoop_closed.exists(line) ? model.line_snoop_closed[line] : NEVER;
          else
            closed = completed_at.exists(key) ? completed_at[key] : NEVER;
          if (grant_cycle(request) != NEVER && closed != NEVER) begin
            if (grant_cycle(request) - closed > worst)
              worst = grant_cycle(request) - closed;
            if (grant_cycle(request) - closed > 16)
              model.fail($sformatf("host %0d lane %0d granted %0d cycles after its %s cleared", host, lane,
                                   grant_cycle(request) - closed, kind == 0 ? "BISnp" : kind == 1 ? "line" : "credit"));
          end
          tick(14);
        end
    end
    cfg_write_reg(CREDIT, 32'h0010_0404);
    tick(2);
    $display("MEASURE wake_worst_cycles %0d", worst);
    drain();
  endtask

  // One pool credit returns while heads of an even and an odd host wait for it, so both banks
  // replay in one cycle and one of them fails with its next records already read.
  task automatic wake_two_banks();
    header_t holder;
    header_t requests[$];
    key_t    key;
    int      even;
    int      odd;
    int      id;
    phase = "two banks woken by one credit";
    cfg_write_reg(CREDIT, 32'h0001_0000);
    tick(2);
    for (int round = 0; round < 16; round++) begin
      even = round * 2 % 16;
      odd = (round * 2 + 3) % 16;
      holder = new_request(round < 8 ? 15 - round : 16 - round, fresh_line(), 4'd1);
      key = make_key(header_host(holder), header_tag(holder));
      cpl_hold[key] = 1'b1;
      id = offer_one(holder);
      wait_granted(holder, 20);
      requests.delete();
      // the first eight rounds put the even host's records first, the last eight the odd host's
      for (int index = 0; index < 6; index++)
        requests.push_back(new_request((index % 2 == 0) == (round < 8) ? even : odd, fresh_line(), 4'd2));
      for (int index = 0; index < 6; index += 2)
        id = offer_pair(requests[index], 1'b1, requests[index + 1], 1'b1);
      wait_accepted(id, 20);
      tick(15);
      release_completion(key, cycle + 1);
      foreach (requests[index])
        wait_granted(requests[index], 300);
      tick(10);
    end
    cfg_write_reg(CREDIT, 32'h0010_0404);
    tick(2);
    drain();
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // Each follows its write-up in tests/cases, with cycles counted from a base a few cycles ahead.
  task automatic model_bisnp_allocation();
    header_t request;
    line_t   line;
    longint  base;
    longint  snooped;
    longint  granted;
    int      id;
    phase = "model case: BISnp accepted while a request on its line is in P1 or P2";
    dev_latency = 10;
    line = 40'h100;
    for (int offset = 0; offset <= 5; offset++) begin
      base = cycle + 4;
      request = new_request(0, line, 4'd1);
      id = offer_one(request, 0, base);
      birsp_hold[line] = 1'b1;
      snoop_queue.push_back('{data: {line, 12'h009, 4'd2, 4'd0}, offer_at: base + offset});
      wait_snoop_forwarded(line, 40);
      snooped = snoop_accepted_at[line];
      release_birsp(line, base + 30);
      wait_granted(request, 100);
      granted = grant_cycle(request);
      if (granted > snooped + 1 && granted < base + 32)
        model.fail($sformatf("model case: grant in cycle %0d crosses the BISnp accepted in cycle %0d", granted, snooped));
      drain();
      snoop_forwarded_at.delete(line);
    end
    dev_latency = 6;
  endtask

  task automatic model_credit_pool_wake();
    header_t first;
    header_t waiting;
    header_t second;
    longint  base;
    int      id;
    phase = "model case: pool return of the other class wakes a waiting head";
    cfg_write_reg(CREDIT, 32'h0001_0001);
    tick(2);
    base = cycle + 4;
    first = new_request(1, 40'h100, 4'd1);
    waiting = new_request(0, 40'h100, 4'd0);
    second = new_request(1, 40'h200, 4'd1);
    cpl_hold[make_key(4'd1, header_tag(first))] = 1'b1;
    cpl_hold[make_key(4'd1, header_tag(second))] = 1'b1;
    id = offer_one(first, 0, base);
    id = offer_one(waiting, 0, base + 1);
    id = offer_one(second, 0, base + 2);
    wait_granted(second, 30);
    while (cycle < base + 19)
      tick();
    release_completion(make_key(4'd1, header_tag(first)), base + 20);
    while (cycle < base + 39)
      tick();
    release_completion(make_key(4'd1, header_tag(second)), base + 40);
    while (cycle < base + 56 && grant_cycle(waiting) == NEVER)
      tick();
    if (grant_cycle(waiting) == NEVER)
      model.fail("model case: host 0's head was not woken by the pool credit of the other class");
    drain();
    cfg_write_reg(CREDIT, 32'h0010_0404);
    tick(2);
  endtask

  task automatic model_read_squash();
    header_t heads[3];
    line_t   line;
    longint  base;
    int      id;
    phase = "model case: a replayed head fails while its younger records are read";
    dev_latency = 10;
    line = 40'h100;
    for (int offset = 0; offset <= 6; offset++) begin
      base = cycle + 4;
      birsp_hold[line] = 1'b1;
      snoop_queue.push_back('{data: {line, 12'h001, 4'd2, 4'd0}, offer_at: base});
      heads[0] = new_request(0, line, 4'd1);
      heads[1] = new_request(0, 40'h200, 4'd1);
      heads[2] = new_request(0, 40'h300, 4'd1);
      id = offer_pair(heads[0], 1'b1, heads[1], 1'b1, 1'b0, base + 10);
      id = offer_one(heads[2], 0, base + 11);
      while (cycle < base + 39)
        tick();
      release_birsp(line, base + 40);
      birsp_hold[line] = 1'b1;
      snoop_queue.push_back('{data: {line, 12'h002, 4'd2, 4'd0}, offer_at: base + 40 + offset});
      while (cycle < base + 79)
        tick();
      release_birsp(line, base + 80);
      foreach (heads[index])
        wait_granted(heads[index], 200);
      drain();
    end
    dev_latency = 6;
  endtask

  task automatic test_review();
    review_full_fifo();
    review_write_then_read();
    review_close_during_reject();
    review_snoop_during_hold();
    review_recovery();
    wake_every_host();
    wake_two_banks();
    model_bisnp_allocation();
    model_credit_pool_wake();
    model_read_squash();
  endtask

  // MAIN
  task automatic init_bench();
    rst_n = 1'b0;
    port_id = 3'd0;
    req_valid = 2'b00;
    req_hdr = '0;
    birsp_valid = 1'b0;
    birsp_data = '0;
    bisnp_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_sel = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
    dev_cpl_valid = 2'b00;
    dev_cpl_data = '0;
    dev_bisnp_valid = 1'b0;
    dev_bisnp_data = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_start = 1'b0;
    phase = "reset";
    watchdog_limit = 0;
    model = new(3'd0);
    reset_request = 1'b1;
    reset_acted = 1'b0;
    reset_cycles = 0;
    req_offered = 1'b0;
    next_pair_id = 0;
    for (int host = 0; host < HOSTS; host++) begin
      next_tag[host] = 15'(host * 997);
      host_grant_total[host] = 0;
    end
    turn = 0;
    fresh_index = 64'h1_0000_0000;
    cpl_offered = 1'b0;
    cpl_slot_valid = '{1'b0, 1'b0};
    snoop_offered = 1'b0;
    device_tag = 12'h0;
    birsp_offered = 1'b0;
    last_snoop_tag = '0;
    bisnp_was_stalled = 1'b0;
    bisnp_stalled_data = '0;
    next_cfg_id = 0;
    bist_pulse = 1'b0;
    bist_expect_accept = 1'b0;
    bist_running = 1'b0;
    bist_started = 0;
    bist_done_expect = 0;
    bist_fail_seen = 1'b0;
    refused_expect = 1'b0;
    total_grants = 0;
    ready_low_cycles = 0;
    quiet_since = 0;
    for (int host = 0; host < HOSTS; host++)
      stuck_reported[host] = -1;
    default_knobs();
  endtask

  initial begin : main
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":   begin start_run(3'd5, 14000);  test_workload();   end
      "latency":    begin start_run(3'd3, 6000);   test_latency();    end
      "credit":     begin start_run(3'd1, 20000);  test_credit();     end
      "bisnp":      begin start_run(3'd2, 14000);  test_bisnp();      end
      "fifo":       begin start_run(3'd4, 8000);   test_fifo();       end
      "bank":       begin start_run(3'd6, 24000);  test_bank();       end
      "slowdev":    begin start_run(3'd7, 14000);  test_slowdev();    end
      "errors":     begin start_run(3'd0, 8000);   test_errors();     end
      "reset":      begin start_run(3'd6, 12000);  test_reset();      end
      "bist_fault": begin start_run(3'd2, 16000);  test_bist_fault(); end
      "bist":       begin start_run(3'd1, 20000);  test_bist();       end
      "bist_edge":  begin start_run(3'd3, 8000);   test_bist_edge();  end
      "review":     begin start_run(3'd4, 20000);  test_review();     end
      default:      model.fail($sformatf("testbench: unknown test %s", test_name));
    endcase
    $display("RUN test=%s cycles=%0d grants=%0d mismatches=%0d", test_name, cycle, total_grants, model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
