// Spine registers between the west edge and one partition, both directions.
module top_spine #(
  parameter int SNOOP_SLOTS    = 2,   // BISnp queue of this partition in the merge
  parameter int RESPONSE_SLOTS = 4    // BIRsp queue next to the partition, a power of two, behind the output register
) (
  input  logic         clk,
  input  logic         rst_west_n,
  input  logic         rst_port_n,
  input  logic         test_mode,
  input  logic [2:0]   port_id,

  // West side
  input  logic [1:0]   west_req_valid,
  input  logic [223:0] west_req_hdr,
  output logic [1:0]   west_req_ready,
  output logic         west_bisnp_valid,
  output logic [59:0]  west_bisnp_data,
  input  logic         west_bisnp_pop,
  output logic [1:0]   west_crd_valid,
  output logic [7:0]   west_crd_host,
  output logic [1:0]   west_crd_class,
  input  logic         west_birsp_valid,
  input  logic [19:0]  west_birsp_data,
  output logic         west_birsp_free,
  input  logic         west_cfg_valid,
  input  logic         west_cfg_write,
  input  logic [2:0]   west_cfg_sel,
  input  logic [7:0]   west_cfg_addr,
  input  logic [31:0]  west_cfg_wdata,
  output logic [31:0]  west_cfg_rdata,
  input  logic         west_bist_start,
  output logic         west_bist_done,
  output logic         west_bist_fail,

  // Partition side
  output logic [1:0]   req_valid,
  output logic [223:0] req_hdr,
  input  logic         req_ready,
  input  logic         bisnp_valid,
  input  logic [59:0]  bisnp_data,
  output logic         bisnp_ready,
  input  logic [1:0]   crd_valid,
  input  logic [7:0]   crd_host,
  input  logic [1:0]   crd_class,
  output logic         birsp_valid,
  output logic [19:0]  birsp_data,
  input  logic         birsp_ready,
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [2:0]   cfg_sel,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_rvalid,
  input  logic [31:0]  cfg_rdata,
  output logic         bist_start,
  input  logic         bist_done,
  input  logic         bist_fail
);

  localparam int SNOOP_COUNT    = $clog2(SNOOP_SLOTS + 1);
  localparam int RESPONSE_INDEX = $clog2(RESPONSE_SLOTS);

  // REQUEST LANES
  // The west stage passes every pair on at the next edge, and a queue of
  // three pairs next to the partition waits for it. The host ready flop counts
  // the queue's places, so the partition's ready ends in this module's flops
  // and gate enables and never reaches a host pin. Pairs move whole: one
  // select and one valid test serve both lanes, so the lanes stay in step.
  localparam int QUEUE_PLACES = 3;

  logic advance;
  logic lane_west_rst_n;
  logic lane_port_rst_n;
  logic west_gate_rst_n;
  logic port_gate_rst_n;

  assign advance = req_ready;

  // The stages are reset a cycle after the ready flops, so a header that the
  // hosts hand over as reset begins is never taken by a stage that resets at
  // that edge. Their gates stay open while either copy of the reset is low.
  always_ff @(posedge clk) begin
    lane_west_rst_n <= rst_west_n;
    lane_port_rst_n <= rst_port_n;
  end

  assign west_gate_rst_n = rst_west_n & lane_west_rst_n;
  assign port_gate_rst_n = rst_port_n & lane_port_rst_n;

  // West stage
  logic       head_ready;          // host ready
  logic       head_take;
  logic [1:0] head_valid;
  logic       head_full;
  logic       head_clk;

  assign head_take = head_ready & |west_req_valid;
  assign head_full = |head_valid;

  fch_clkgate u_head_gate (
    .clk         (clk),
    .rst_n       (west_gate_rst_n),
    .enable      (head_take | head_full),
    .test_mode   (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!lane_west_rst_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= head_take ? west_req_valid : 2'b00;
    end
  end

  // Queue next to the partition, filled from the port place on
  logic [1:0] port_valid;
  logic [1:0] next_valid;
  logic [1:0] last_valid;
  logic       port_full;
  logic       next_full;
  logic       last_full;
  logic       dequeue;
  logic       queue_move;
  logic       queue_clk;
  logic [1:0] queued;              // full places, 0 to 3

  assign port_full  = |port_valid;
  assign next_full  = |next_valid;
  assign last_full  = |last_valid;
  assign dequeue    = advance & port_full;
  assign queue_move = dequeue | head_full;
  assign queued     = 2'(port_full) + 2'(next_full) + 2'(last_full);

  fch_clkgate u_queue_gate (
    .clk         (clk),
    .rst_n       (port_gate_rst_n),
    .enable      (queue_move),
    .test_mode   (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!lane_port_rst_n) begin
      port_valid <= '0;
      next_valid <= '0;
      last_valid <= '0;
    end else if (dequeue) begin
      port_valid <= next_full ? next_valid : head_valid;
      next_valid <= last_full ? last_valid : (next_full ? head_valid : 2'b00);
      last_valid <= last_full ? head_valid : 2'b00;
    end else begin
      if (!port_full)                 port_valid <= head_valid;
      if (port_full && !next_full)    next_valid <= head_valid;
      if (next_full && !last_full)    last_valid <= head_valid;
    end
  end

  // Host ready
  // Counted as if the partition took nothing more: the queue, the pair in the
  // west stage, the pair taken at this edge and the next one must all fit.
  // Not gated, so that it clears at the first edge of either reset and rises
  // at the first edge after both.
  logic [2:0] promised;

  assign promised = 3'(queued) + 3'(head_full) + 3'(head_take) - 3'(dequeue);

  always_ff @(posedge clk) begin
    head_ready <= rst_west_n & rst_port_n & (promised < 3'(QUEUE_PLACES));
  end

  assign west_req_ready = {2{head_ready}};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic         west_enable;
    logic         west_clk;
    logic [111:0] west_hdr;
    logic         port_enable;
    logic         port_clk;
    logic [111:0] port_hdr;
    logic         next_enable;
    logic         next_clk;
    logic [111:0] next_hdr;
    logic         last_enable;
    logic         last_clk;
    logic [111:0] last_hdr;

    // West stage
    assign west_enable = head_take & west_req_valid[lane];

    fch_clkgate u_west_gate (
      .clk         (clk),
      .rst_n       (west_gate_rst_n),
      .enable      (west_enable),
      .test_mode   (test_mode),
      .gated_clk   (west_clk)
    );

    always_ff @(posedge west_clk) begin
      west_hdr <= west_req_hdr[112*lane +: 112];
    end

    // Queue places
    assign port_enable = (dequeue | !port_full) & (next_full ? next_valid[lane] : head_valid[lane]);
    assign next_enable = dequeue ? (last_full ? last_valid[lane] : next_full & head_valid[lane])
                                 : port_full & !next_full & head_valid[lane];
    assign last_enable = head_valid[lane] & (dequeue ? last_full : next_full & !last_full);

    fch_clkgate u_port_gate (
      .clk         (clk),
      .rst_n       (port_gate_rst_n),
      .enable      (port_enable),
      .test_mode   (test_mode),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_hdr <= next_full ? next_hdr : west_hdr;
    end

    fch_clkgate u_next_gate (
      .clk         (clk),
      .rst_n       (port_gate_rst_n),
      .enable      (next_enable),
      .test_mode   (test_mode),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_hdr <= last_full ? last_hdr : west_hdr;
    end

    fch_clkgate u_last_gate (
      .clk         (clk),
      .rst_n       (port_gate_rst_n),
      .enable      (last_enable),
      .test_mode   (test_mode),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      last_hdr <= west_hdr;
    end

    assign req_valid[lane]          = port_valid[lane];
    assign req_hdr[112*lane +: 112] = port_hdr;
  end

  // CONTROL FLOPS
  // The small state of the return paths shares one gate next to the partition.
  logic                      control_enable;
  logic                      control_clk;
  logic                      snoop_take;
  logic                      snoop_pop;
  logic [SNOOP_COUNT-1:0]    snoop_credit;      // free merge queue slots, those in flight taken off
  logic [SNOOP_COUNT-1:0]    snoop_credit_next;
  logic                      snoop_ready;
  logic                      response_pop;
  logic                      response_push;
  logic [RESPONSE_INDEX:0]   response_write;    // slot and wrap bit
  logic [RESPONSE_INDEX:0]   response_read;
  logic                      read_loaded;

  assign control_enable = snoop_take
                        | west_bisnp_valid
                        | west_bisnp_pop
                        | snoop_pop
                        | (snoop_ready ^ (snoop_credit != '0))
                        | west_birsp_valid
                        | birsp_valid
                        | west_birsp_free
                        | west_cfg_valid
                        | cfg_valid
                        | cfg_rvalid
                        | read_loaded
                        | west_bist_start
                        | bist_start
                        | (bist_done ^ west_bist_done)
                        | (bist_fail ^ west_bist_fail);

  fch_clkgate u_control_gate (
    .clk         (clk),
    .rst_n       (rst_port_n),
    .enable      (control_enable),
    .test_mode   (test_mode),
    .gated_clk   (control_clk)
  );

  // BISNP TO THE WEST
  // The ready counts the free slots of this partition's queue in the merge.
  // A slot comes back two cycles after the merge sends its BISnp on.
  logic        snoop_data_clk;

  assign snoop_take        = bisnp_valid & snoop_ready;
  assign snoop_credit_next = snoop_credit - SNOOP_COUNT'(snoop_take) + SNOOP_COUNT'(snoop_pop);
  assign bisnp_ready       = snoop_ready;

  always_ff @(posedge control_clk) begin
    if (!rst_port_n) begin
      snoop_credit     <= SNOOP_COUNT'(SNOOP_SLOTS);
      snoop_ready      <= 1'b0;
      snoop_pop        <= 1'b0;
      west_bisnp_valid <= 1'b0;
    end else begin
      snoop_credit     <= snoop_credit_next;
      snoop_ready      <= snoop_credit_next != '0;
      snoop_pop        <= west_bisnp_pop;
      west_bisnp_valid <= snoop_take;
    end
  end

  fch_clkgate u_snoop_gate (
    .clk         (clk),
    .rst_n       (rst_port_n),
    .enable      (snoop_take),
    .test_mode   (test_mode),
    .gated_clk   (snoop_data_clk)
  );

  // The BI tag's upper bits are the partition number, which the partition
  // ties and does not register, so they are put back here as constants.
  logic [51:0] snoop_data;

  always_ff @(posedge snoop_data_clk) begin
    snoop_data <= {bisnp_data[59:20], bisnp_data[11:0]};
  end

  assign west_bisnp_data = {snoop_data[51:12], port_id, 5'b0, snoop_data[11:0]};

  logic unused_tag;
  assign unused_tag = ^bisnp_data[19:12];

  // CREDIT RETURNS TO THE WEST
  logic credit_clk;

  fch_clkgate u_credit_gate (
    .clk         (clk),
    .rst_n       (rst_port_n),
    .enable      ((|crd_valid) | (|west_crd_valid)),
    .test_mode   (test_mode),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_port_n) begin
      west_crd_valid <= '0;
    end else begin
      west_crd_valid <= crd_valid;
    end
  end

  always_ff @(posedge credit_clk) begin
    west_crd_host  <= crd_host;
    west_crd_class <= crd_class;
  end

  // BIRSP QUEUE
  // The route sends only against free places here (the output register and
  // the queue behind it), so the partition's ready needs no path back to the
  // west. The output register keeps birsp_valid and birsp_data straight
  // from flops at the partition's pins.
  logic                            out_free;         // output register empty or taken this cycle
  logic                            out_load;
  logic                            out_clk;
  logic                            response_queued;
  logic [RESPONSE_SLOTS-1:0][19:0] response_entry;

  assign out_free        = ~birsp_valid | birsp_ready;
  assign out_load        = out_free & (response_queued | west_birsp_valid);
  assign response_queued = response_write != response_read;
  assign response_pop    = out_free & response_queued;
  assign response_push   = west_birsp_valid & (response_queued | ~out_free);

  for (genvar slot = 0; slot < RESPONSE_SLOTS; slot++) begin : g_response
    logic        entry_clk;
    logic [19:0] word;

    fch_clkgate u_entry_gate (
      .clk         (clk),
      .rst_n       (rst_port_n),
      .enable      (response_push & (response_write[RESPONSE_INDEX-1:0] == RESPONSE_INDEX'(slot))),
      .test_mode   (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= west_birsp_data;
    end

    assign response_entry[slot] = word;
  end

  fch_clkgate u_out_gate (
    .clk         (clk),
    .rst_n       (rst_port_n),
    .enable      (out_load),
    .test_mode   (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    birsp_data <= response_queued ? response_entry[response_read[RESPONSE_INDEX-1:0]] : west_birsp_data;
  end

  always_ff @(posedge control_clk) begin
    if (!rst_port_n) begin
      birsp_valid     <= 1'b0;
      response_write  <= '0;
      response_read   <= '0;
      west_birsp_free <= 1'b0;
    end else begin
      birsp_valid     <= out_load | ~out_free;
      response_write  <= response_write + (RESPONSE_INDEX + 1)'(response_push);
      response_read   <= response_read + (RESPONSE_INDEX + 1)'(response_pop);
      west_birsp_free <= birsp_valid & birsp_ready;
    end
  end

  // CONFIGURATION BUS
  logic bus_clk;
  logic read_clk;

  fch_clkgate u_bus_gate (
    .clk         (clk),
    .rst_n       (rst_port_n),
    .enable      (west_cfg_valid),
    .test_mode   (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_write <= west_cfg_write;
    cfg_sel   <= west_cfg_sel;
    cfg_addr  <= west_cfg_addr;
    cfg_wdata <= west_cfg_wdata;
  end

  // Read data is zero outside cfg_rvalid, so loading once more after it
  // leaves the register at zero for the OR in the west.
  fch_clkgate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_port_n),
    .enable      (cfg_rvalid | read_loaded),
    .test_mode   (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    west_cfg_rdata <= cfg_rdata;
  end

  always_ff @(posedge control_clk) begin
    if (!rst_port_n) begin
      cfg_valid   <= 1'b0;
      read_loaded <= 1'b0;
    end else begin
      cfg_valid   <= west_cfg_valid;
      read_loaded <= cfg_rvalid;
    end
  end

  // BIST
  always_ff @(posedge control_clk) begin
    if (!rst_port_n) begin
      bist_start     <= 1'b0;
      west_bist_done <= 1'b0;
      west_bist_fail <= 1'b0;
    end else begin
      bist_start     <= west_bist_start;
      west_bist_done <= bist_done;
      west_bist_fail <= bist_fail;
    end
  end

endmodule
