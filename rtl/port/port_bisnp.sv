// BISnp tracker: open back-invalidation snoops, the tag rewrite towards the top and the BIRsp return.
module port_bisnp
  import fch_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ready_rst_n,    // port reset, a cycle ahead of rst_n
  input  logic [2:0]                        port_id,

  // from the device
  input  logic                              dev_bisnp_valid,
  input  logic [59:0]                       dev_bisnp_data,
  output logic                              dev_bisnp_ready,

  // to the top
  output logic                              bisnp_valid,
  output logic [59:0]                       bisnp_data,
  input  logic                              bisnp_ready,

  // responses from the top, forwarded to the device
  input  logic                              birsp_valid,
  input  logic [19:0]                       birsp_data,
  input  logic                              birsp_ready,
  output logic                              dev_birsp_valid,
  output logic [19:0]                       dev_birsp_data,

  output logic [BISNP_DEPTH-1:0]            bisnp_open,
  output logic [BISNP_DEPTH-1:0][LINE_W-1:0] bisnp_line,
  output logic                              bisnp_accept,
  output logic [3:0]                        bisnp_alloc_index,
  output logic [LINE_W-1:0]                 bisnp_accept_line,
  output logic [BISNP_DEPTH-1:0]            bisnp_close,

  output logic                              empty,
  output logic                              clock_enable
);

  // INPUT REGISTER
  // The device's BISnp is registered before it is allocated, so the compare
  // bypasses in P1 and P2 start at a flop and not at the device port.
  logic        input_valid;
  logic [59:0] input_data;
  logic        device_accept;

  assign device_accept = dev_bisnp_valid & dev_bisnp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= device_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (device_accept) input_data <= dev_bisnp_data;
  end

  // ALLOCATION
  logic [BISNP_DEPTH-1:0][11:0] device_tag;
  logic [BISNP_DEPTH-1:0]       open_next;

  always_comb begin
    bisnp_alloc_index = '0;
    for (int entry = BISNP_DEPTH - 1; entry >= 0; entry--) begin
      if (!bisnp_open[entry]) bisnp_alloc_index = 4'(entry);
    end
  end

  // A registered BISnp always has an entry and a queue slot, which the ready reserved.
  assign bisnp_accept      = input_valid;
  assign bisnp_accept_line = input_data[59:20];

  // A BIRsp closes the entry named by its tag at the edge that accepts it.
  logic birsp_accept;

  assign birsp_accept = birsp_valid & birsp_ready;

  for (genvar entry = 0; entry < BISNP_DEPTH; entry++) begin : g_entry
    logic allocate;

    assign allocate           = bisnp_accept && bisnp_alloc_index == entry;
    assign bisnp_close[entry] = birsp_accept && birsp_data[11:8] == entry;
    assign open_next[entry]   = allocate | (bisnp_open[entry] & !bisnp_close[entry]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bisnp_open[entry] <= 1'b0;
      end else begin
        bisnp_open[entry] <= open_next[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        bisnp_line[entry] <= input_data[59:20];
        device_tag[entry] <= input_data[19:8];
      end
    end
  end

  // OUTPUT QUEUE
  // The queue keeps the entry index and the BI tag is put together at the port.
  logic [51:0] rewritten;       // {line, index, opcode, host}
  logic [51:0] output_data;
  logic        spare_valid;
  logic [51:0] spare_data;
  logic        send;
  logic        output_valid_next;
  logic        spare_valid_next;
  logic        ready_next;

  assign rewritten  = {input_data[59:20], bisnp_alloc_index, input_data[7:0]};
  assign bisnp_data = {output_data[51:12], port_id, 5'b0, output_data[11:0]};
  assign send      = bisnp_valid & bisnp_ready;

  always_comb begin
    if (!bisnp_valid || send) begin
      output_valid_next = spare_valid | bisnp_accept;
      spare_valid_next  = spare_valid & bisnp_accept;
    end else begin
      output_valid_next = 1'b1;
      spare_valid_next  = spare_valid | bisnp_accept;
    end
  end

  // A BISnp taken now is allocated one cycle after the one in the input
  // register, so the ready keeps an entry and a queue slot for each.
  logic [BISNP_DEPTH-1:0] open_after;
  logic                   queue_room;

  always_comb begin
    open_after = open_next;
    if (device_accept) begin
      for (int entry = BISNP_DEPTH - 1; entry >= 0; entry--) begin
        if (!open_next[entry]) open_after = open_next | (BISNP_DEPTH'(1) << entry);
      end
    end
  end

  assign queue_room = device_accept ? !(output_valid_next | spare_valid_next) : !(output_valid_next & spare_valid_next);
  assign ready_next = ~&open_after & queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bisnp_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      bisnp_valid <= output_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      dev_bisnp_ready <= 1'b0;
    end else begin
      dev_bisnp_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!bisnp_valid || send) begin
      if (spare_valid) output_data <= spare_data;
      else if (bisnp_accept) output_data <= rewritten;
    end
    if (bisnp_accept && (spare_valid_next || (bisnp_valid && !send))) spare_data <= rewritten;
  end

  // RESPONSE TO THE DEVICE
  // A BIRsp for an entry that is not open, such as one answered across a
  // reset, is dropped.
  logic birsp_open;

  assign birsp_open = bisnp_open[birsp_data[11:8]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dev_birsp_valid <= 1'b0;
    end else begin
      dev_birsp_valid <= birsp_accept & birsp_open;
    end
  end

  always_ff @(posedge clk) begin
    if (birsp_accept) dev_birsp_data <= {device_tag[birsp_data[11:8]], birsp_data[7:0]};
  end

  // The partition number in the tag's upper bits has already routed the response here.
  logic unused_tag;
  assign unused_tag = ^birsp_data[19:12];

  // ACTIVITY
  assign empty        = ~|bisnp_open & !bisnp_valid & !spare_valid & !input_valid;
  assign clock_enable = dev_bisnp_valid | input_valid | birsp_valid | bisnp_valid | spare_valid | dev_birsp_valid
                      | !dev_bisnp_ready;

endmodule
