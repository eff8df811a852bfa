// Idle partition for power: reset, the top's idle configuration, then no traffic.
module port_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] PORT_ID = 3'd5;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 50;
  localparam int WINDOW_CYCLES = 1500;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_ROUTE = 8'h01;
  localparam logic [7:0] REG_ATTR = 8'h02;
  localparam logic [7:0] REG_CREDIT = 8'h04;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   req_valid = '0;
  logic [223:0] req_hdr = '0;
  logic         req_ready;
  logic         birsp_valid = 1'b0;
  logic [19:0]  birsp_data = '0;
  logic         birsp_ready;
  logic         bisnp_valid;
  logic [59:0]  bisnp_data;
  logic         bisnp_ready = 1'b1;
  logic [1:0]   crd_valid;
  logic [7:0]   crd_host;
  logic [1:0]   crd_class;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [2:0]   cfg_sel = '0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   dev_grant_valid;
  logic [127:0] dev_grant_rec;
  logic [1:0]   dev_cpl_valid = '0;
  logic [39:0]  dev_cpl_data = '0;
  logic         dev_cpl_ready;
  logic         dev_bisnp_valid = 1'b0;
  logic [59:0]  dev_bisnp_data = '0;
  logic         dev_bisnp_ready;
  logic         dev_birsp_valid;
  logic [19:0]  dev_birsp_data;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  fch_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_id         (PORT_ID),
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

  // CLOCK
  real period_ns = 0.851;

  initial begin
    int half_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    half_ps = int'(period_ns * 500.0);
    forever begin
      #(real'(half_ps) / 1000.0) clk = 1'b1;
      #(period_ns - real'(half_ps) / 1000.0) clk = 1'b0;
    end
  end

  // CHECKS
  // Inputs change a quarter period after the edge and outputs are read at three quarters.
  int cycle = 0;
  int errors = 0;
  bit out_of_reset = 1'b0;

  task automatic fail(string text);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #(period_ns * 0.75);
    if (out_of_reset) begin
      if (dev_grant_valid !== 2'b00)
        fail($sformatf("dev_grant_valid is %b with no request", dev_grant_valid));
      if (bisnp_valid !== 1'b0)
        fail("bisnp_valid with no device BISnp");
      if (crd_valid !== 2'b00)
        fail($sformatf("crd_valid is %b with nothing granted", crd_valid));
      if (dev_birsp_valid !== 1'b0)
        fail("dev_birsp_valid with no BIRsp");
      if (bist_done !== 1'b0)
        fail("bist_done without a BIST run");
      if ($isunknown({req_ready, birsp_ready, dev_cpl_ready, dev_bisnp_ready, cfg_rvalid}))
        fail("a ready or cfg_rvalid is unknown");
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("MISMATCH watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_sel = PORT_ID;
    cfg_addr = address;
    cfg_wdata = data;
    tick();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    tick(2);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    cfg_valid = 1'b1;
    cfg_sel = PORT_ID;
    cfg_addr = address;
    tick();
    cfg_valid = 1'b0;
    @(posedge clk);
    #(period_ns * 0.75);
    if (cfg_rvalid !== 1'b1 || (cfg_rdata & mask) !== (expected & mask))
      fail($sformatf("register %0d read %h (valid %b), expected %h", address, cfg_rdata, cfg_rvalid, expected));
    #(period_ns * 0.5);
  endtask

  // POWER RUN END
  initial begin
    real stop_ns;
    if ($value$plusargs("power_to_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW END %0d", $rtoi($realtime));
      $finish;
    end
  end

  // MAIN
  initial begin
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    tick(4);
    out_of_reset = 1'b1;
    reg_write(REG_ROUTE, {6'd0, 6'(PORT_ID), 8'h00, 12'(PORT_ID)});
    reg_write(REG_ATTR, 32'h000F_FFFF);
    reg_write(REG_CREDIT, 32'h0010_0404);
    tick(SETTLE_CYCLES);
    $display("FIGURE steady_from_ns %0d", $rtoi($realtime));

    // The fault run starts the memory BIST in the window, which selects both SRAMs.
    if ($test$plusargs("sram_fault")) begin
      bist_start = 1'b1;
      tick();
      bist_start = 1'b0;
      tick(WINDOW_CYCLES - 1);
    end else begin
      tick(WINDOW_CYCLES);
    end
    $display("FIGURE steady_to_ns %0d", $rtoi($realtime));
    if ($test$plusargs("sram_fault"))
      reg_expect(REG_STATUS, {21'd0, PORT_ID, 8'h02}, 32'hFFFF_FFFE);
    else
      reg_expect(REG_STATUS, {21'd0, PORT_ID, 8'h01});
    $display("RUN test=idle cycles=%0d errors=%0d", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
