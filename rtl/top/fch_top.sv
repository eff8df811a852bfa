// Top of Maribor-FCH: the eight partitions, the host spine and the west-column units.
module fch_top (
  input  logic            clk,
  input  logic            rst_n,            // asynchronous

  // West edge, hosts and fabric manager
  input  logic [15:0]     host_req_valid,
  input  logic [1791:0]   host_req_hdr,
  output logic [15:0]     host_req_ready,
  input  logic [15:0]     host_birsp_valid,
  input  logic [319:0]    host_birsp_data,
  output logic [15:0]     host_birsp_ready,
  output logic [15:0]     host_bisnp_valid,
  output logic [959:0]    host_bisnp_data,
  input  logic [15:0]     host_bisnp_credit,
  output logic [79:0]     host_crd_read,
  output logic [79:0]     host_crd_other,
  input  logic            fm_req_valid,
  input  logic [63:0]     fm_req_data,
  output logic            fm_req_ready,
  output logic            fm_rsp_valid,
  output logic [63:0]     fm_rsp_data,

  // Outer edge, partition 0
  output logic [1:0]      dev0_grant_valid,
  output logic [127:0]    dev0_grant_rec,
  input  logic [1:0]      dev0_cpl_valid,
  input  logic [39:0]     dev0_cpl_data,
  output logic            dev0_cpl_ready,
  input  logic            dev0_bisnp_valid,
  input  logic [59:0]     dev0_bisnp_data,
  output logic            dev0_bisnp_ready,
  output logic            dev0_birsp_valid,
  output logic [19:0]     dev0_birsp_data,

  // Outer edge, partition 1
  output logic [1:0]      dev1_grant_valid,
  output logic [127:0]    dev1_grant_rec,
  input  logic [1:0]      dev1_cpl_valid,
  input  logic [39:0]     dev1_cpl_data,
  output logic            dev1_cpl_ready,
  input  logic            dev1_bisnp_valid,
  input  logic [59:0]     dev1_bisnp_data,
  output logic            dev1_bisnp_ready,
  output logic            dev1_birsp_valid,
  output logic [19:0]     dev1_birsp_data,

  // Outer edge, partition 2
  output logic [1:0]      dev2_grant_valid,
  output logic [127:0]    dev2_grant_rec,
  input  logic [1:0]      dev2_cpl_valid,
  input  logic [39:0]     dev2_cpl_data,
  output logic            dev2_cpl_ready,
  input  logic            dev2_bisnp_valid,
  input  logic [59:0]     dev2_bisnp_data,
  output logic            dev2_bisnp_ready,
  output logic            dev2_birsp_valid,
  output logic [19:0]     dev2_birsp_data,

  // Outer edge, partition 3
  output logic [1:0]      dev3_grant_valid,
  output logic [127:0]    dev3_grant_rec,
  input  logic [1:0]      dev3_cpl_valid,
  input  logic [39:0]     dev3_cpl_data,
  output logic            dev3_cpl_ready,
  input  logic            dev3_bisnp_valid,
  input  logic [59:0]     dev3_bisnp_data,
  output logic            dev3_bisnp_ready,
  output logic            dev3_birsp_valid,
  output logic [19:0]     dev3_birsp_data,

  // Outer edge, partition 4
  output logic [1:0]      dev4_grant_valid,
  output logic [127:0]    dev4_grant_rec,
  input  logic [1:0]      dev4_cpl_valid,
  input  logic [39:0]     dev4_cpl_data,
  output logic            dev4_cpl_ready,
  input  logic            dev4_bisnp_valid,
  input  logic [59:0]     dev4_bisnp_data,
  output logic            dev4_bisnp_ready,
  output logic            dev4_birsp_valid,
  output logic [19:0]     dev4_birsp_data,

  // Outer edge, partition 5
  output logic [1:0]      dev5_grant_valid,
  output logic [127:0]    dev5_grant_rec,
  input  logic [1:0]      dev5_cpl_valid,
  input  logic [39:0]     dev5_cpl_data,
  output logic            dev5_cpl_ready,
  input  logic            dev5_bisnp_valid,
  input  logic [59:0]     dev5_bisnp_data,
  output logic            dev5_bisnp_ready,
  output logic            dev5_birsp_valid,
  output logic [19:0]     dev5_birsp_data,

  // Outer edge, partition 6
  output logic [1:0]      dev6_grant_valid,
  output logic [127:0]    dev6_grant_rec,
  input  logic [1:0]      dev6_cpl_valid,
  input  logic [39:0]     dev6_cpl_data,
  output logic            dev6_cpl_ready,
  input  logic            dev6_bisnp_valid,
  input  logic [59:0]     dev6_bisnp_data,
  output logic            dev6_bisnp_ready,
  output logic            dev6_birsp_valid,
  output logic [19:0]     dev6_birsp_data,

  // Outer edge, partition 7
  output logic [1:0]      dev7_grant_valid,
  output logic [127:0]    dev7_grant_rec,
  input  logic [1:0]      dev7_cpl_valid,
  input  logic [39:0]     dev7_cpl_data,
  output logic            dev7_cpl_ready,
  input  logic            dev7_bisnp_valid,
  input  logic [59:0]     dev7_bisnp_data,
  output logic            dev7_bisnp_ready,
  output logic            dev7_birsp_valid,
  output logic [19:0]     dev7_birsp_data,

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [113:0]    scan_in,          // 96 to 113 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [113:0]    scan_out,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic            bist_start,
  output logic            bist_done,
  output logic            bist_fail
);

  localparam int SNOOP_SLOTS    = 2;   // BISnp queue per partition in the merge
  localparam int RESPONSE_SLOTS = 4;   // BIRsp queue next to each partition, behind its output register
  localparam int HOST_CREDITS   = 4;   // BISnp credits of each host after reset

  logic              rst_west_n;
  logic [7:0]        rst_port_n;
  logic              rst_early_n;

  // Partition side of the spine
  logic [7:0][1:0]   port_req_valid;
  logic [7:0][223:0] port_req_hdr;
  logic [7:0]        port_req_ready;
  logic [7:0]        port_birsp_valid;
  logic [7:0][19:0]  port_birsp_data;
  logic [7:0]        port_birsp_ready;
  logic [7:0]        port_bisnp_valid;
  logic [7:0][59:0]  port_bisnp_data;
  logic [7:0]        port_bisnp_ready;
  logic [7:0][1:0]   port_crd_valid;
  logic [7:0][7:0]   port_crd_host;
  logic [7:0][1:0]   port_crd_class;
  logic [7:0]        port_cfg_valid;
  logic [7:0]        port_cfg_write;
  logic [7:0][2:0]   port_cfg_sel;
  logic [7:0][7:0]   port_cfg_addr;
  logic [7:0][31:0]  port_cfg_wdata;
  logic [7:0]        port_cfg_rvalid;
  logic [7:0][31:0]  port_cfg_rdata;
  logic [7:0]        port_bist_start;
  logic [7:0]        port_bist_done;
  logic [7:0]        port_bist_fail;

  // West side of the spine
  logic [7:0]        snoop_valid;
  logic [7:0][59:0]  snoop_data;
  logic [7:0]        snoop_pop;
  logic [7:0][1:0]   credit_valid;
  logic [7:0][7:0]   credit_host;
  logic [7:0][1:0]   credit_class;
  logic [7:0]        response_valid;
  logic [7:0][19:0]  response_data;
  logic [7:0]        response_free;
  logic              bus_valid;
  logic              bus_write;
  logic [2:0]        bus_sel;
  logic [7:0]        bus_addr;
  logic [31:0]       bus_wdata;
  logic [7:0][31:0]  read_data;
  logic              bist_pulse;
  logic [7:0]        bist_done_near;
  logic [7:0]        bist_fail_near;
  logic [7:0]        bist_done_each;
  logic [7:0]        bist_fail_each;

  // RESET
  top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_west_n  (rst_west_n),
    .rst_port_n  (rst_port_n),
    .rst_early_n (rst_early_n)
  );

  // SPINE
  // Lane l of partition p is host lane 2p + l.
  for (genvar port = 0; port < 8; port++) begin : g_spine
    top_spine #(
      .SNOOP_SLOTS    (SNOOP_SLOTS),
      .RESPONSE_SLOTS (RESPONSE_SLOTS)
    ) u_spine (
      .clk              (clk),
      .rst_west_n       (rst_west_n),
      .rst_port_n       (rst_port_n[port]),
      .port_id          (3'(port)),
      .test_mode        (test_mode),
      .west_req_valid   (host_req_valid[2*port +: 2]),
      .west_req_hdr     (host_req_hdr[224*port +: 224]),
      .west_req_ready   (host_req_ready[2*port +: 2]),
      .west_bisnp_valid (snoop_valid[port]),
      .west_bisnp_data  (snoop_data[port]),
      .west_bisnp_pop   (snoop_pop[port]),
      .west_crd_valid   (credit_valid[port]),
      .west_crd_host    (credit_host[port]),
      .west_crd_class   (credit_class[port]),
      .west_birsp_valid (response_valid[port]),
      .west_birsp_data  (response_data[port]),
      .west_birsp_free  (response_free[port]),
      .west_cfg_valid   (bus_valid),
      .west_cfg_write   (bus_write),
      .west_cfg_sel     (bus_sel),
      .west_cfg_addr    (bus_addr),
      .west_cfg_wdata   (bus_wdata),
      .west_cfg_rdata   (read_data[port]),
      .west_bist_start  (bist_pulse),
      .west_bist_done   (bist_done_near[port]),
      .west_bist_fail   (bist_fail_near[port]),
      .req_valid        (port_req_valid[port]),
      .req_hdr          (port_req_hdr[port]),
      .req_ready        (port_req_ready[port]),
      .bisnp_valid      (port_bisnp_valid[port]),
      .bisnp_data       (port_bisnp_data[port]),
      .bisnp_ready      (port_bisnp_ready[port]),
      .crd_valid        (port_crd_valid[port]),
      .crd_host         (port_crd_host[port]),
      .crd_class        (port_crd_class[port]),
      .birsp_valid      (port_birsp_valid[port]),
      .birsp_data       (port_birsp_data[port]),
      .birsp_ready      (port_birsp_ready[port]),
      .cfg_valid        (port_cfg_valid[port]),
      .cfg_write        (port_cfg_write[port]),
      .cfg_sel          (port_cfg_sel[port]),
      .cfg_addr         (port_cfg_addr[port]),
      .cfg_wdata        (port_cfg_wdata[port]),
      .cfg_rvalid       (port_cfg_rvalid[port]),
      .cfg_rdata        (port_cfg_rdata[port]),
      .bist_start       (port_bist_start[port]),
      .bist_done        (port_bist_done[port]),
      .bist_fail        (port_bist_fail[port])
    );
  end

  // WEST UNITS
  top_bisnp_merge #(
    .SNOOP_SLOTS  (SNOOP_SLOTS),
    .HOST_CREDITS (HOST_CREDITS)
  ) u_bisnp_merge (
    .clk               (clk),
    .rst_n             (rst_west_n),
    .rst_early_n       (rst_early_n),
    .test_mode         (test_mode),
    .snoop_valid       (snoop_valid),
    .snoop_data        (snoop_data),
    .snoop_pop         (snoop_pop),
    .host_bisnp_valid  (host_bisnp_valid),
    .host_bisnp_data   (host_bisnp_data),
    .host_bisnp_credit (host_bisnp_credit)
  );

  top_birsp_route #(
    .RESPONSE_PLACES (RESPONSE_SLOTS + 1)
  ) u_birsp_route (
    .clk              (clk),
    .rst_n            (rst_west_n),
    .rst_early_n      (rst_early_n),
    .test_mode        (test_mode),
    .host_birsp_valid (host_birsp_valid),
    .host_birsp_data  (host_birsp_data),
    .host_birsp_ready (host_birsp_ready),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_free    (response_free)
  );

  top_credit_merge u_credit_merge (
    .clk            (clk),
    .rst_n          (rst_west_n),
    .rst_early_n    (rst_early_n),
    .test_mode      (test_mode),
    .crd_valid      (credit_valid),
    .crd_host       (credit_host),
    .crd_class      (credit_class),
    .host_crd_read  (host_crd_read),
    .host_crd_other (host_crd_other)
  );

  top_cfg u_cfg (
    .clk          (clk),
    .rst_n        (rst_west_n),
    .rst_early_n  (rst_early_n),
    .test_mode    (test_mode),
    .fm_req_valid (fm_req_valid),
    .fm_req_data  (fm_req_data),
    .fm_req_ready (fm_req_ready),
    .fm_rsp_valid (fm_rsp_valid),
    .fm_rsp_data  (fm_rsp_data),
    .cfg_valid    (bus_valid),
    .cfg_write    (bus_write),
    .cfg_sel      (bus_sel),
    .cfg_addr     (bus_addr),
    .cfg_wdata    (bus_wdata),
    .cfg_rdata    (read_data),
    .bist_done    (bist_done_each),
    .bist_fail    (bist_fail_each)
  );

  top_test u_test (
    .clk         (clk),
    .rst_n       (rst_west_n),
    .rst_early_n (rst_early_n),
    .test_mode   (test_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .start_pulse (bist_pulse),
    .port_done   (bist_done_near),
    .port_fail   (bist_fail_near),
    .done_each   (bist_done_each),
    .fail_each   (bist_fail_each)
  );

  // PARTITIONS
  fch_port u_port0 (
    .clk             (clk),
    .rst_n           (rst_port_n[0]),
    .port_id         (3'd0),
    .req_valid       (port_req_valid[0]),
    .req_hdr         (port_req_hdr[0]),
    .req_ready       (port_req_ready[0]),
    .birsp_valid     (port_birsp_valid[0]),
    .birsp_data      (port_birsp_data[0]),
    .birsp_ready     (port_birsp_ready[0]),
    .bisnp_valid     (port_bisnp_valid[0]),
    .bisnp_data      (port_bisnp_data[0]),
    .bisnp_ready     (port_bisnp_ready[0]),
    .crd_valid       (port_crd_valid[0]),
    .crd_host        (port_crd_host[0]),
    .crd_class       (port_crd_class[0]),
    .cfg_valid       (port_cfg_valid[0]),
    .cfg_write       (port_cfg_write[0]),
    .cfg_sel         (port_cfg_sel[0]),
    .cfg_addr        (port_cfg_addr[0]),
    .cfg_wdata       (port_cfg_wdata[0]),
    .cfg_rvalid      (port_cfg_rvalid[0]),
    .cfg_rdata       (port_cfg_rdata[0]),
    .dev_grant_valid (dev0_grant_valid),
    .dev_grant_rec   (dev0_grant_rec),
    .dev_cpl_valid   (dev0_cpl_valid),
    .dev_cpl_data    (dev0_cpl_data),
    .dev_cpl_ready   (dev0_cpl_ready),
    .dev_bisnp_valid (dev0_bisnp_valid),
    .dev_bisnp_data  (dev0_bisnp_data),
    .dev_bisnp_ready (dev0_bisnp_ready),
    .dev_birsp_valid (dev0_birsp_valid),
    .dev_birsp_data  (dev0_birsp_data),
    .scan_in         (scan_in[11:0]),
    .scan_out        (scan_out[11:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (port_bist_start[0]),
    .bist_done       (port_bist_done[0]),
    .bist_fail       (port_bist_fail[0])
  );

  fch_port u_port1 (
    .clk             (clk),
    .rst_n           (rst_port_n[1]),
    .port_id         (3'd1),
    .req_valid       (port_req_valid[1]),
    .req_hdr         (port_req_hdr[1]),
    .req_ready       (port_req_ready[1]),
    .birsp_valid     (port_birsp_valid[1]),
    .birsp_data      (port_birsp_data[1]),
    .birsp_ready     (port_birsp_ready[1]),
    .bisnp_valid     (port_bisnp_valid[1]),
    .bisnp_data      (port_bisnp_data[1]),
    .bisnp_ready     (port_bisnp_ready[1]),
    .crd_valid       (port_crd_valid[1]),
    .crd_host        (port_crd_host[1]),
    .crd_class       (port_crd_class[1]),
    .cfg_valid       (port_cfg_valid[1]),
    .cfg_write       (port_cfg_write[1]),
    .cfg_sel         (port_cfg_sel[1]),
    .cfg_addr        (port_cfg_addr[1]),
    .cfg_wdata       (port_cfg_wdata[1]),
    .cfg_rvalid      (port_cfg_rvalid[1]),
    .cfg_rdata       (port_cfg_rdata[1]),
    .dev_grant_valid (dev1_grant_valid),
    .dev_grant_rec   (dev1_grant_rec),
    .dev_cpl_valid   (dev1_cpl_valid),
    .dev_cpl_data    (dev1_cpl_data),
    .dev_cpl_ready   (dev1_cpl_ready),
    .dev_bisnp_valid (dev1_bisnp_valid),
    .dev_bisnp_data  (dev1_bisnp_data),
    .dev_bisnp_ready (dev1_bisnp_ready),
    .dev_birsp_valid (dev1_birsp_valid),
    .dev_birsp_data  (dev1_birsp_data),
    .scan_in         (scan_in[23:12]),
    .scan_out        (scan_out[23:12]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (port_bist_start[1]),
    .bist_done       (port_bist_done[1]),
    .bist_fail       (port_bist_fail[1])
  );

  fch_port u_port2 (
    .clk             (clk),
    .rst_n           (rst_port_n[2]),
    .port_id         (3'd2),
    .req_valid       (port_req_valid[2]),
    .req_hdr         (port_req_hdr[2]),
    .req_ready       (port_req_ready[2]),
    .birsp_valid     (port_birsp_valid[2]),
    .birsp_data      (port_birsp_data[2]),
    .birsp_ready     (port_birsp_ready[2]),
    .bisnp_valid     (port_bisnp_valid[2]),
    .bisnp_data      (port_bisnp_data[2]),
    .bisnp_ready     (port_bisnp_ready[2]),
    .crd_valid       (port_crd_valid[2]),
    .crd_host        (port_crd_host[2]),
    .crd_class       (port_crd_class[2]),
    .cfg_valid       (port_cfg_valid[2]),
    .cfg_write       (port_cfg_write[2]),
    .cfg_sel         (port_cfg_sel[2]),
    .cfg_addr        (port_cfg_addr[2]),
    .cfg_wdata       (port_cfg_wdata[2]),
    .cfg_rvalid      (port_cfg_rvalid[2]),
    .cfg_rdata       (port_cfg_rdata[2]),
    .dev_grant_valid (dev2_grant_valid),
    .dev_grant_rec   (dev2_grant_rec),
    .dev_cpl_valid   (dev2_cpl_valid),
    .dev_cpl_data    (dev2_cpl_data),
    .dev_cpl_ready   (dev2_cpl_ready),
    .dev_bisnp_valid (dev2_bisnp_valid),
    .dev_bisnp_data  (dev2_bisnp_data),
    .dev_bisnp_ready (dev2_bisnp_ready),
    .dev_birsp_valid (dev2_birsp_valid),
    .dev_birsp_data  (dev2_birsp_data),
    .scan_in         (scan_in[35:24]),
    .scan_out        (scan_out[35:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (port_bist_start[2]),
    .bist_done       (port_bist_done[2]),
    .bist_fail       (port_bist_fail[2])
  );

  fch_port u_port3 (
    .clk             (clk),
    .rst_n           (rst_port_n[3]),
    .port_id         (3'd3),
    .req_valid       (port_req_valid[3]),
    .req_hdr         (port_req_hdr[3]),
    .req_ready       (port_req_ready[3]),
    .birsp_valid     (port_birsp_valid[3]),
    .birsp_data      (port_birsp_data[3]),
    .birsp_ready     (port_birsp_ready[3]),
    .bisnp_valid     (port_bisnp_valid[3]),
    .bisnp_data      (port_bisnp_data[3]),
    .bisnp_ready     (port_bisnp_ready[3]),
    .crd_valid       (port_crd_valid[3]),
    .crd_host        (port_crd_host[3]),
    .crd_class       (port_crd_class[3]),
    .cfg_valid       (port_cfg_valid[3]),
    .cfg_write       (port_cfg_write[3]),
    .cfg_sel         (port_cfg_sel[3]),
    .cfg_addr        (port_cfg_addr[3]),
    .cfg_wdata       (port_cfg_wdata[3]),
    .cfg_rvalid      (port_cfg_rvalid[3]),
    .cfg_rdata       (port_cfg_rdata[3]),
    .dev_grant_valid (dev3_grant_valid),
    .dev_grant_rec   (dev3_grant_rec),
    .dev_cpl_valid   (dev3_cpl_valid),
    .dev_cpl_data    (dev3_cpl_data),
    .dev_cpl_ready   (dev3_cpl_ready),
    .dev_bisnp_valid (dev3_bisnp_valid),
    .dev_bisnp_data  (dev3_bisnp_data),
    .dev_bisnp_ready (dev3_bisnp_ready),
    .dev_birsp_valid (dev3_birsp_valid),
    .dev_birsp_data  (dev3_birsp_data),
    .scan_in         (scan_in[47:36]),
    .scan_out        (scan_out[47:36]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (port_bist_start[3]),
    .bist_done       (port_bist_done[3]),
    .bist_fail       (port_bist_fail[3])
  );

  fch_port u_port4 (
    .clk             (clk),
    .rst_n           (rst_port_n[4]),
    .port_id         (3'd4),
    .req_valid       (port_req_valid[4]),
    .req_hdr         (port_req_hdr[4]),
    .req_ready       (port_req_ready[4]),
    .birsp_valid     (port_birsp_valid[4]),
    .birsp_data      (port_birsp_data[4]),
    .birsp_ready     (port_birsp_ready[4]),
    .bisnp_valid     (port_bisnp_valid[4]),
    .bisnp_data      (port_bisnp_data[4]),
    .bisnp_ready     (port_bisnp_ready[4]),
    .crd_valid       (port_crd_valid[4]),
    .crd_host        (port_crd_host[4]),
    .crd_class       (port_crd_class[4]),
    .cfg_valid       (port_cfg_valid[4]),
    .cfg_write       (port_cfg_write[4]),
    .cfg_sel         (port_cfg_sel[4]),
    .cfg_addr        (port_cfg_addr[4]),
    .cfg_wdata       (port_cfg_wdata[4]),
    .cfg_rvalid      (port_cfg_rvalid[4]),
    .cfg_rdata       (port_cfg_rdata[4]),
    .dev_grant_valid (dev4_grant_valid),
    .dev_grant_rec   (dev4_grant_rec),
    .dev_cpl_valid   (dev4_cpl_valid),
    .dev_cpl_data    (dev4_cpl_data),
    .dev_cpl_ready   (dev4_cpl_ready),
    .dev_bisnp_valid (dev4_bisnp_valid),
    .dev_bisnp_data  (dev4_bisnp_data),
    .dev_bisnp_ready (dev4_bisnp_ready),
    .dev_birsp_valid (dev4_birsp_valid),
    .dev_birsp_data  (dev4_birsp_data),
    .scan_in         (scan_in[59:48]),
    .scan_out        (scan_out[59:48]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (port_bist_start[4]),
    .bist_done       (port_bist_done[4]),
    .bist_fail       (port_bist_fail[4])
  );

  fch_port u_port5 (
    .clk             (clk),
    .rst_n           (rst_port_n[5]),
    .port_id         (3'd5),
    .req_valid       (port_req_valid[5]),
    .req_hdr         (port_req_hdr[5]),
    .req_ready       (port_req_ready[5]),
    .birsp_valid     (port_birsp_valid[5]),
    .birsp_data      (port_birsp_data[5]),
    .birsp_ready     (port_birsp_ready[5]),
    .bisnp_valid     (port_bisnp_valid[5]),
    .bisnp_data      (port_bisnp_data[5]),
    .bisnp_ready     (port_bisnp_ready[5]),
    .crd_valid       (port_crd_valid[5]),
    .crd_host        (port_crd_host[5]),
    .crd_class       (port_crd_class[5]),
    .cfg_valid       (port_cfg_valid[5]),
    .cfg_write       (port_cfg_write[5]),
    .cfg_sel         (port_cfg_sel[5]),
    .cfg_addr        (port_cfg_addr[5]),
    .cfg_wdata       (port_cfg_wdata[5]),
    .cfg_rvalid      (port_cfg_rvalid[5]),
    .cfg_rdata       (port_cfg_rdata[5]),
    .dev_grant_valid (dev5_grant_valid),
    .dev_grant_rec   (dev5_grant_rec),
    .dev_cpl_valid   (dev5_cpl_valid),
    .dev_cpl_data    (dev5_cpl_data),
    .dev_cpl_ready   (dev5_cpl_ready),
    .dev_bisnp_valid (dev5_bisnp_valid),
    .dev_bisnp_data  (dev5_bisnp_data),
    .dev_bisnp_ready (dev5_bisnp_ready),
    .dev_birsp_valid (dev5_birsp_valid),
    .dev_birsp_data  (dev5_birsp_data),
    .scan_in         (scan_in[71:60]),
    .scan_out        (scan_out[71:60]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (port_bist_start[5]),
    .bist_done       (port_bist_done[5]),
    .bist_fail       (port_bist_fail[5])
  );

  fch_port u_port6 (
    .clk             (clk),
    .rst_n           (rst_port_n[6]),
    .port_id         (3'd6),
    .req_valid       (port_req_valid[6]),
    .req_hdr         (port_req_hdr[6]),
    .req_ready       (port_req_ready[6]),
    .birsp_valid     (port_birsp_valid[6]),
    .birsp_data      (port_birsp_data[6]),
    .birsp_ready     (port_birsp_ready[6]),
    .bisnp_valid     (port_bisnp_valid[6]),
    .bisnp_data      (port_bisnp_data[6]),
    .bisnp_ready     (port_bisnp_ready[6]),
    .crd_valid       (port_crd_valid[6]),
    .crd_host        (port_crd_host[6]),
    .crd_class       (port_crd_class[6]),
    .cfg_valid       (port_cfg_valid[6]),
    .cfg_write       (port_cfg_write[6]),
    .cfg_sel         (port_cfg_sel[6]),
    .cfg_addr        (port_cfg_addr[6]),
    .cfg_wdata       (port_cfg_wdata[6]),
    .cfg_rvalid      (port_cfg_rvalid[6]),
    .cfg_rdata       (port_cfg_rdata[6]),
    .dev_grant_valid (dev6_grant_valid),
    .dev_grant_rec   (dev6_grant_rec),
    .dev_cpl_valid   (dev6_cpl_valid),
    .dev_cpl_data    (dev6_cpl_data),
    .dev_cpl_ready   (dev6_cpl_ready),
    .dev_bisnp_valid (dev6_bisnp_valid),
    .dev_bisnp_data  (dev6_bisnp_data),
    .dev_bisnp_ready (dev6_bisnp_ready),
    .dev_birsp_valid (dev6_birsp_valid),
    .dev_birsp_data  (dev6_birsp_data),
    .scan_in         (scan_in[83:72]),
    .scan_out        (scan_out[83:72]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (port_bist_start[6]),
    .bist_done       (port_bist_done[6]),
    .bist_fail       (port_bist_fail[6])
  );

  fch_port u_port7 (
    .clk             (clk),
    .rst_n           (rst_port_n[7]),
    .port_id         (3'd7),
    .req_valid       (port_req_valid[7]),
    .req_hdr         (port_req_hdr[7]),
    .req_ready       (port_req_ready[7]),
    .birsp_valid     (port_birsp_valid[7]),
    .birsp_data      (port_birsp_data[7]),
    .birsp_ready     (port_birsp_ready[7]),
    .bisnp_valid     (port_bisnp_valid[7]),
    .bisnp_data      (port_bisnp_data[7]),
    .bisnp_ready     (port_bisnp_ready[7]),
    .crd_valid       (port_crd_valid[7]),
    .crd_host        (port_crd_host[7]),
    .crd_class       (port_crd_class[7]),
    .cfg_valid       (port_cfg_valid[7]),
    .cfg_write       (port_cfg_write[7]),
    .cfg_sel         (port_cfg_sel[7]),
    .cfg_addr        (port_cfg_addr[7]),
    .cfg_wdata       (port_cfg_wdata[7]),
    .cfg_rvalid      (port_cfg_rvalid[7]),
    .cfg_rdata       (port_cfg_rdata[7]),
    .dev_grant_valid (dev7_grant_valid),
    .dev_grant_rec   (dev7_grant_rec),
    .dev_cpl_valid   (dev7_cpl_valid),
    .dev_cpl_data    (dev7_cpl_data),
    .dev_cpl_ready   (dev7_cpl_ready),
    .dev_bisnp_valid (dev7_bisnp_valid),
    .dev_bisnp_data  (dev7_bisnp_data),
    .dev_bisnp_ready (dev7_bisnp_ready),
    .dev_birsp_valid (dev7_birsp_valid),
    .dev_birsp_data  (dev7_birsp_data),
    .scan_in         (scan_in[95:84]),
    .scan_out        (scan_out[95:84]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (port_bist_start[7]),
    .bist_done       (port_bist_done[7]),
    .bist_fail       (port_bist_fail[7])
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[113:96] = '0;

endmodule
