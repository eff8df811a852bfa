module reset_x_tb;

  localparam real PERIOD  = 0.851;
  localparam int  OBSERVE = 200;                // cycles checked after the reset

  // The shortest reset that the plan allows: two cycles at the partition, and
  // at the top the depth of its reset path plus two.
`ifdef TOP_LEVEL
  localparam int RESET_CYCLES = 7;
`else
  localparam int RESET_CYCLES = 2;
`endif

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic bist_start;
  wire  bist_done;
  wire  bist_fail;

`ifdef TOP_LEVEL
  // TOP PORTS
  logic [15:0]   host_req_valid;
  logic [1791:0] host_req_hdr;
  wire  [15:0]   host_req_ready;
  logic [15:0]   host_birsp_valid;
  logic [319:0]  host_birsp_data;
  wire  [15:0]   host_birsp_ready;
  wire  [15:0]   host_bisnp_valid;
  wire  [959:0]  host_bisnp_data;
  logic [15:0]   host_bisnp_credit;
  wire  [79:0]   host_crd_read;
  wire  [79:0]   host_crd_other;
  logic          fm_req_valid;
  logic [63:0]   fm_req_data;
  wire           fm_req_ready;
  wire           fm_rsp_valid;
  wire  [63:0]   fm_rsp_data;
  logic [113:0]  scan_in;
  wire  [113:0]  scan_out;

  `define DEVICE(n) \
    wire  [1:0]   dev``n``_grant_valid; \
    wire  [127:0] dev``n``_grant_rec; \
    logic [1:0]   dev``n``_cpl_valid; \
    logic [39:0]  dev``n``_cpl_data; \
    wire          dev``n``_cpl_ready; \
    logic         dev``n``_bisnp_valid; \
    logic [59:0]  dev``n``_bisnp_data; \
    wire          dev``n``_bisnp_ready; \
    wire          dev``n``_birsp_valid; \
    wire  [19:0]  dev``n``_birsp_data;
  `DEVICE(0)
  `DEVICE(1)
  `DEVICE(2)
  `DEVICE(3)
  `DEVICE(4)
  `DEVICE(5)
  `DEVICE(6)
  `DEVICE(7)

  fch_top dut (.*);
`else
  // PARTITION PORTS
  logic [2:0]   port_id;
  logic [1:0]   req_valid;
  logic [223:0] req_hdr;
  wire          req_ready;
  logic         birsp_valid;
  logic [19:0]  birsp_data;
  wire          birsp_ready;
  wire          bisnp_valid;
  wire  [59:0]  bisnp_data;
  logic         bisnp_ready;
  wire  [1:0]   crd_valid;
  wire  [7:0]   crd_host;
  wire  [1:0]   crd_class;
  logic         cfg_valid;
  logic         cfg_write;
  logic [2:0]   cfg_sel;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_rvalid;
  wire  [31:0]  cfg_rdata;
  wire  [1:0]   dev_grant_valid;
  wire  [127:0] dev_grant_rec;
  logic [1:0]   dev_cpl_valid;
  logic [39:0]  dev_cpl_data;
  wire          dev_cpl_ready;
  logic         dev_bisnp_valid;
  logic [59:0]  dev_bisnp_data;
  wire          dev_bisnp_ready;
  wire          dev_birsp_valid;
  wire  [19:0]  dev_birsp_data;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  fch_port dut (.*);
`endif

  // CONTROL OUTPUTS
  // Every output that a neighbour acts on in any cycle must be known once
  // reset has ended. Left out, with the reason:
  //   grant records, BISnp and BIRsp data, credit host and class, FM response
  //   data: data, read only with its valid
  //   scan_out: defined only while scan_en shifts the chains
  // The partition's cfg_rdata is in, because it must be 0 while cfg_rvalid is
  // 0 and the top ORs the eight partitions' read data into its response.
  int first_unknown [string];
  int cycle;

  function automatic void known(string name, logic [1023:0] value, int width);
    for (int index = 0; index < width; index++)
      if ($isunknown(value[index])) begin
        if (!first_unknown.exists(name))
          first_unknown[name] = cycle;
        return;
      end
  endfunction

  function automatic void check_outputs();
    known("bist_done", bist_done, 1);
    known("bist_fail", bist_fail, 1);
`ifdef TOP_LEVEL
    known("host_req_ready", host_req_ready, 16);
    known("host_birsp_ready", host_birsp_ready, 16);
    known("host_bisnp_valid", host_bisnp_valid, 16);
    known("host_crd_read", host_crd_read, 80);     // a count each cycle, 0 when none returns
    known("host_crd_other", host_crd_other, 80);
    known("fm_req_ready", fm_req_ready, 1);
    known("fm_rsp_valid", fm_rsp_valid, 1);
    known("dev0_grant_valid", dev0_grant_valid, 2);
    known("dev1_grant_valid", dev1_grant_valid, 2);
    known("dev2_grant_valid", dev2_grant_valid, 2);
    known("dev3_grant_valid", dev3_grant_valid, 2);
    known("dev4_grant_valid", dev4_grant_valid, 2);
    known("dev5_grant_valid", dev5_grant_valid, 2);
    known("dev6_grant_valid", dev6_grant_valid, 2);
    known("dev7_grant_valid", dev7_grant_valid, 2);
    known("dev_cpl_ready", {dev7_cpl_ready, dev6_cpl_ready, dev5_cpl_ready, dev4_cpl_ready,
                            dev3_cpl_ready, dev2_cpl_ready, dev1_cpl_ready, dev0_cpl_ready}, 8);
    known("dev_bisnp_ready", {dev7_bisnp_ready, dev6_bisnp_ready, dev5_bisnp_ready, dev4_bisnp_ready,
                              dev3_bisnp_ready, dev2_bisnp_ready, dev1_bisnp_ready, dev0_bisnp_ready}, 8);
    known("dev_birsp_valid", {dev7_birsp_valid, dev6_birsp_valid, dev5_birsp_valid, dev4_birsp_valid,
                              dev3_birsp_valid, dev2_birsp_valid, dev1_birsp_valid, dev0_birsp_valid}, 8);
`else
    known("req_ready", req_ready, 1);
    known("birsp_ready", birsp_ready, 1);
    known("dev_cpl_ready", dev_cpl_ready, 1);
    known("dev_bisnp_ready", dev_bisnp_ready, 1);
    known("dev_grant_valid", dev_grant_valid, 2);
    known("crd_valid", crd_valid, 2);
    known("bisnp_valid", bisnp_valid, 1);
    known("dev_birsp_valid", dev_birsp_valid, 1);
    known("cfg_rvalid", cfg_rvalid, 1);
    known("cfg_rdata", cfg_rdata, 32);
`endif
  endfunction

  // INPUTS
  // No transfer is offered: valids are 0, readys towards the block are 1, and
  // data inputs carry new random values every cycle.
  function automatic logic [2047:0] noise();
    logic [2047:0] bits;
    for (int word = 0; word < 64; word++)
      bits[word * 32 +: 32] = $urandom;
    return bits;
  endfunction

  task automatic drive_inputs();
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_start = 1'b0;
    scan_in = '0;
`ifdef TOP_LEVEL
    host_req_valid = '0;
    host_req_hdr = noise();
    host_birsp_valid = '0;
    host_birsp_data = noise();
    host_bisnp_credit = '0;
    fm_req_valid = 1'b0;
    fm_req_data = noise();
    {dev7_cpl_valid, dev6_cpl_valid, dev5_cpl_valid, dev4_cpl_valid,
     dev3_cpl_valid, dev2_cpl_valid, dev1_cpl_valid, dev0_cpl_valid} = '0;
    {dev7_bisnp_valid, dev6_bisnp_valid, dev5_bisnp_valid, dev4_bisnp_valid,
     dev3_bisnp_valid, dev2_bisnp_valid, dev1_bisnp_valid, dev0_bisnp_valid} = '0;
    {dev7_cpl_data, dev6_cpl_data, dev5_cpl_data, dev4_cpl_data,
     dev3_cpl_data, dev2_cpl_data, dev1_cpl_data, dev0_cpl_data} = noise();
    {dev7_bisnp_data, dev6_bisnp_data, dev5_bisnp_data, dev4_bisnp_data,
     dev3_bisnp_data, dev2_bisnp_data, dev1_bisnp_data, dev0_bisnp_data} = noise();
`else
    port_id = 3'd5;
    req_valid = '0;
    req_hdr = noise();
    birsp_valid = 1'b0;
    birsp_data = noise();
    bisnp_ready = 1'b1;
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_sel = 3'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    dev_cpl_valid = '0;
    dev_cpl_data = noise();
    dev_bisnp_valid = 1'b0;
    dev_bisnp_data = noise();
`endif
  endtask

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // RESET FROM X
  // Every flop, latch and SRAM word starts unknown. The reset is held for
  // the shortest allowed time with the clock running, and every control
  // output is then read in each cycle at three quarters of the period.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    cycle = -RESET_CYCLES;
    drive_inputs();
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      #(PERIOD / 4);
      drive_inputs();
      cycle++;
    end
    rst_n = 1'b1;
    repeat (OBSERVE) begin
      @(posedge clk);
      #(PERIOD / 4);
      drive_inputs();
      #(PERIOD / 2);
      check_outputs();
      cycle++;
    end

    $display("reset held %0d cycles, outputs read in %0d cycles after it", RESET_CYCLES, OBSERVE);
    foreach (first_unknown[name])
      $display("UNKNOWN %s from cycle %0d after the reset", name, first_unknown[name]);
    if (first_unknown.size() != 0) begin
      $error("%0d control outputs unknown after reset", first_unknown.size());
      $display("RESET FAIL");
    end
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
