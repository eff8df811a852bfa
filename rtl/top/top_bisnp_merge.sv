// Merge of the partitions' BISnps onto the sixteen hosts, against per-host credits.
module top_bisnp_merge #(
  parameter int SNOOP_SLOTS  = 2,   // queue per partition, a power of two
  parameter int HOST_CREDITS = 4    // BISnp credits of each host after reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_early_n,
  input  logic             test_mode,

  // From the spine
  input  logic [7:0]       snoop_valid,
  input  logic [7:0][59:0] snoop_data,
  output logic [7:0]       snoop_pop,      // registered, one slot freed

  // Hosts
  output logic [15:0]      host_bisnp_valid,
  output logic [959:0]     host_bisnp_data,
  input  logic [15:0]      host_bisnp_credit
);

  localparam int SLOT_INDEX   = $clog2(SNOOP_SLOTS);
  localparam int CREDIT_WIDTH = $clog2(HOST_CREDITS + 1);

  logic [7:0][SLOT_INDEX:0]      queue_write;    // slot and wrap bit
  logic [7:0][SLOT_INDEX:0]      queue_read;
  logic [7:0][SLOT_INDEX:0]      queue_read_next;
  logic [7:0]                    queue_busy;
  logic [7:0][59:0]              queue_head;
  logic [7:0][15:0]              head_target;    // host of the oldest entry, one-hot, zero when empty
  logic [7:0][15:0]              head_target_next;
  logic [7:0]                    pop;
  logic [15:0][7:0]              request;        // host, partition
  logic [15:0][7:0]              grant;
  logic [15:0]                   send;
  logic [15:0][7:0]              above;          // partitions after the one granted last, per host
  logic [15:0][CREDIT_WIDTH-1:0] credit;
  logic [15:0]                   has_credit;
  logic [15:0]                   credit_return;  // host_bisnp_credit registered

  // QUEUES
  // The host of the next oldest entry is decoded ahead into head_target, so
  // the loop from a grant back to the next request holds no read multiplexer.
  for (genvar port = 0; port < 8; port++) begin : g_queue
    logic [SNOOP_SLOTS-1:0][59:0] entry;
    logic [3:0]                   next_host;
    logic                         next_busy;

    for (genvar slot = 0; slot < SNOOP_SLOTS; slot++) begin : g_slot
      logic        entry_clk;
      logic [59:0] word;

      fch_clkgate u_entry_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (snoop_valid[port] & (queue_write[port][SLOT_INDEX-1:0] == SLOT_INDEX'(slot))),
        .test_mode   (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= snoop_data[port];
      end

      assign entry[slot] = word;
    end

    assign queue_head[port]      = entry[queue_read[port][SLOT_INDEX-1:0]];
    assign queue_busy[port]      = queue_write[port] != queue_read[port];
    assign queue_read_next[port] = queue_read[port] + (SLOT_INDEX + 1)'(pop[port]);

    // An entry being written now is the next oldest when the queue empties
    assign next_busy = snoop_valid[port] | (queue_write[port] != queue_read_next[port]);
    assign next_host = (queue_write[port] == queue_read_next[port]) ? snoop_data[port][3:0]
                                                                    : entry[queue_read_next[port][SLOT_INDEX-1:0]][3:0];

    assign head_target_next[port] = next_busy ? (16'd1 << next_host) : 16'd0;
  end

  // ARBITRATION
  // Each head names one host, so a partition is granted by at most one host
  // in a cycle. Round robin per host among the partitions.
  always_comb begin
    for (int host = 0; host < 16; host++) begin
      for (int port = 0; port < 8; port++) begin
        request[host][port] = head_target[port][host];
      end
    end
  end

  for (genvar host = 0; host < 16; host++) begin : g_host
    logic [7:0] masked;
    logic [7:0] pick;

    assign masked      = request[host] & above[host];
    assign pick        = (masked != '0) ? (masked & (~masked + 8'd1)) : (request[host] & (~request[host] + 8'd1));
    assign grant[host] = has_credit[host] ? pick : '0;
    assign send[host]  = grant[host] != '0;
  end

  always_comb begin
    pop = '0;
    for (int host = 0; host < 16; host++) begin
      pop = pop | grant[host];
    end
  end

  // HOST OUTPUT REGISTERS
  // The data register loads whenever a partition asks for its host, so its
  // gate waits for no grant. The data is read only with its valid.
  for (genvar host = 0; host < 16; host++) begin : g_output
    logic        data_clk;
    logic [59:0] selected;
    logic [59:0] data;

    always_comb begin
      selected = '0;
      for (int port = 0; port < 8; port++) begin
        selected = selected | ({60{grant[host][port]}} & queue_head[port]);
      end
    end

    fch_clkgate u_data_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (|request[host]),
      .test_mode   (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= selected;
    end

    assign host_bisnp_data[60*host +: 60] = data;
  end

  // CONTROL
  logic control_clk;
  logic control_enable;

  assign control_enable = ~rst_early_n
                        | (|snoop_valid)
                        | (|queue_busy)
                        | (|snoop_pop)
                        | (|host_bisnp_valid)
                        | (|credit_return);

  fch_clkgate u_control_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (control_enable),
    .test_mode   (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      queue_write   <= '0;
      queue_read    <= '0;
      head_target   <= '0;
      snoop_pop     <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        queue_write[port] <= queue_write[port] + (SLOT_INDEX + 1)'(snoop_valid[port]);
      end
      queue_read    <= queue_read_next;
      head_target   <= head_target_next;
      snoop_pop     <= pop;
    end
  end

  // The credit returns come late from pins along the west edge, so their
  // register runs on the free clock rather than behind the control gate,
  // whose enable would have to gather all sixteen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= host_bisnp_credit;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_early_n) begin
      host_bisnp_valid <= '0;
    end else begin
      host_bisnp_valid <= send;
    end
  end

  // CREDITS
  // A host returns one credit for each BISnp it took, so the count never
  // passes HOST_CREDITS and needs no clamp. The flag is formed without the
  // sum, because send comes late.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      credit     <= {16{CREDIT_WIDTH'(HOST_CREDITS)}};
      has_credit <= '1;
      above      <= '0;
    end else begin
      for (int host = 0; host < 16; host++) begin
        credit[host]     <= credit[host] + CREDIT_WIDTH'(credit_return[host]) - CREDIT_WIDTH'(send[host]);
        has_credit[host] <= credit_return[host] | (credit[host] > CREDIT_WIDTH'(1)) | (has_credit[host] & ~send[host]);
        if (send[host]) begin
          above[host] <= later(grant[host]);
        end
      end
    end
  end

  function automatic logic [7:0] later(input logic [7:0] onehot);
    logic [7:0] mask;
    mask = '0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      mask[bit_index] = mask[bit_index-1] | onehot[bit_index-1];
    end
    return mask;
  endfunction

endmodule
