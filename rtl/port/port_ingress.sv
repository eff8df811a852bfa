// Spine-side skid register with header checks and admission of lane pairs to the match stage.
module port_ingress
  import fch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready_rst_n,    // port reset, a cycle ahead of rst_n

  input  logic [1:0]            req_valid,
  input  logic [2*HDR_W-1:0]    req_hdr,
  output logic                  req_ready,

  // configuration
  input  logic [11:0]           route_dpid,
  input  logic [7:0]            route_spid_hi,
  input  logic [5:0]            route_addr_hi,
  input  logic [7:0]            snp_mask,
  input  logic [3:0]            meta_field_mask,
  input  logic [3:0]            meta_value_mask,
  input  logic [3:0]            tc_mask,
  input  logic [12:0]           ckid,
  input  logic                  ckid_check,

  // admission
  input  logic [HOSTS-1:0]      host_room_one,
  input  logic [HOSTS-1:0]      host_room_two,
  input  logic [1:0]            bank_room_one,
  input  logic [1:0]            bank_room_two,
  input  logic [HOSTS-1:0]      host_hold,
  input  logic                  replay_issue,
  input  logic                  bist_busy,
  input  logic                  bist_busy_next,

  // lane pair to the match stage
  output logic                  lane_go,
  output logic [1:0]            lane_valid,
  output record_t [1:0]         lane_record,
  output logic [1:0]            lane_class,

  // failed headers, one cycle after acceptance
  output logic [1:0]            error_valid,
  output logic [1:0][7:0]       error_kind,
  output logic [1:0]            error_spid_ok,
  output logic [1:0][3:0]       error_host,
  output logic [1:0]            error_class,

  output logic                  empty,
  output logic                  clock_enable
);

  // HEADER CHECKS
  logic [1:0]      transfer;
  logic [1:0][7:0] check_fail;
  logic [1:0]      good;
  record_t [1:0]   in_record;
  logic [1:0]      in_class;

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    logic [HDR_W-1:0] header;

    assign header = req_hdr[lane*HDR_W +: HDR_W];

    assign check_fail[lane][0] = header[96:85] != route_dpid;
    assign check_fail[lane][1] = header[84:77] != route_spid_hi;
    assign check_fail[lane][2] = header[72:67] != route_addr_hi;
    assign check_fail[lane][3] = !snp_mask[header[6:4]];
    assign check_fail[lane][4] = !meta_field_mask[header[8:7]] || !meta_value_mask[header[10:9]];
    assign check_fail[lane][5] = ckid_check && header[109:97] != ckid;
    assign check_fail[lane][6] = !tc_mask[header[111:110]];
    assign check_fail[lane][7] = !opcode_known(header[3:0]);

    assign transfer[lane]  = req_valid[lane] & req_ready;
    assign good[lane]      = transfer[lane] & ~|check_fail[lane];
    assign in_record[lane] = {header[66:27], header[26:11], header[3:0], header[76:73]};
    assign in_class[lane]  = opcode_class(header[3:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        error_valid[lane] <= transfer[lane] & |check_fail[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      error_kind[lane]    <= check_fail[lane];
      error_spid_ok[lane] <= !check_fail[lane][1];
      error_host[lane]    <= in_record[lane].host;
      error_class[lane]   <= in_class[lane];
    end
  end

  // SKID REGISTER
  logic [1:0]    main_valid;
  record_t [1:0] main_record;
  logic [1:0]    main_class;
  logic [1:0]    skid_valid;
  record_t [1:0] skid_record;
  logic [1:0]    skid_class;
  logic          main_load;
  logic          skid_load;
  logic [1:0]    skid_valid_next;
  logic          ready_next;

  assign main_load = lane_go | ~|main_valid;
  assign skid_load = !main_load & |good;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load) skid_valid_next = '0;
    else if (skid_load) skid_valid_next = good;
  end

  assign ready_next = ~|skid_valid_next & !bist_busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= '0;
      skid_valid <= '0;
    end else begin
      if (main_load) main_valid <= |skid_valid ? skid_valid : good;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && |skid_valid) begin
      main_record <= skid_record;
      main_class  <= skid_class;
    end else if (main_load && |good) begin
      main_record <= in_record;
      main_class  <= in_class;
    end
    if (skid_load) begin
      skid_record <= in_record;
      skid_class  <= in_class;
    end
  end

  // ADMISSION
  // A pair leaves only if every valid lane can reserve a FIFO slot of its host and a
  // write-buffer entry of its bank, so a reject never waits for room later on.
  logic [3:0] host0;
  logic [3:0] host1;
  logic       same_host;
  logic       same_bank;
  logic       lane0_ok;
  logic       lane1_ok;

  assign host0     = main_record[0].host;
  assign host1     = main_record[1].host;
  assign same_host = &main_valid && host0 == host1;
  assign same_bank = &main_valid && host0[0] == host1[0];

  assign lane0_ok = !main_valid[0]
                  || ((same_host ? host_room_two[host0] : host_room_one[host0])
                      && (same_bank ? bank_room_two[host0[0]] : bank_room_one[host0[0]])
                      && !host_hold[host0]);
  assign lane1_ok = !main_valid[1]
                  || ((same_host ? host_room_two[host1] : host_room_one[host1])
                      && (same_bank ? bank_room_two[host1[0]] : bank_room_one[host1[0]])
                      && !host_hold[host1]);

  // A start is taken while the idle flag still shows the cycle before, so the
  // pair that entered then is held here, not sent towards the macros.
  assign lane_go     = |main_valid & lane0_ok & lane1_ok & !replay_issue & !bist_busy & !bist_busy_next;
  assign lane_valid  = main_valid;
  assign lane_record = main_record;
  assign lane_class  = main_class;

  // ACTIVITY
  assign empty        = ~|main_valid & ~|skid_valid;
  assign clock_enable = |req_valid | !empty | |error_valid | (req_ready == bist_busy_next);

endmodule
