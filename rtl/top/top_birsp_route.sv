// Route of the hosts' BIRsps to the partitions named by their BI tags.
module top_birsp_route #(
  parameter int RESPONSE_PLACES = 5   // BIRsp places next to each partition
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_early_n,
  input  logic             test_mode,

  // Hosts
  input  logic [15:0]      host_birsp_valid,
  input  logic [319:0]     host_birsp_data,
  output logic [15:0]      host_birsp_ready,

  // To the spine
  output logic [7:0]       response_valid,
  output logic [7:0][19:0] response_data,
  input  logic [7:0]       response_free     // one place freed at the partition
);

  localparam int CREDIT_WIDTH = $clog2(RESPONSE_PLACES + 1);

  logic [15:0]                  push;
  logic [15:0]                  pop;
  logic [15:0][1:0]             buffer_write;   // slot and wrap bit
  logic [15:0][1:0]             buffer_read;
  logic [15:0][1:0]             buffer_write_next;
  logic [15:0][1:0]             buffer_read_next;
  logic [15:0]                  buffer_busy;
  logic [15:0][19:0]            buffer_head;
  logic [15:0][7:0]             head_port;      // partition of the oldest entry, one-hot, zero when empty
  logic [15:0][7:0]             head_port_next;
  logic [7:0][15:0]             request;        // partition, host
  logic [7:0][15:0]             grant;
  logic [7:0]                   send;
  logic [7:0][15:0]             above;          // hosts after the one granted last, per partition
  logic [7:0][CREDIT_WIDTH-1:0] credit;         // free places at each partition
  logic [7:0]                   has_credit;
  logic [7:0]                   credit_return;  // response_free registered

  // HOST BUFFERS
  // Two entries keep a host at one BIRsp a cycle behind a registered ready.
  // The partition of the next oldest entry is decoded ahead into head_port,
  // so the loop from a grant back to the next request holds no read
  // multiplexer.
  assign push = host_birsp_valid & host_birsp_ready;

  for (genvar host = 0; host < 16; host++) begin : g_buffer
    logic [1:0][19:0] entry;
    logic [2:0]       next_port;
    logic             next_busy;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic        entry_clk;
      logic [19:0] word;

      fch_clkgate u_entry_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (push[host] & (buffer_write[host][0] == 1'(slot))),
        .test_mode   (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= host_birsp_data[20*host +: 20];
      end

      assign entry[slot] = word;
    end

    assign buffer_head[host]       = entry[buffer_read[host][0]];
    assign buffer_busy[host]       = buffer_write[host] != buffer_read[host];
    assign buffer_write_next[host] = buffer_write[host] + 2'(push[host]);
    assign buffer_read_next[host]  = buffer_read[host] + 2'(pop[host]);

    // Tag bits [11:9] sit at data bits [19:17]. An entry being written now
    // is the next oldest when the buffer empties.
    assign next_busy = push[host] | (buffer_write[host] != buffer_read_next[host]);
    assign next_port = (buffer_write[host] == buffer_read_next[host]) ? host_birsp_data[20*host+17 +: 3]
                                                                      : entry[buffer_read_next[host][0]][19:17];

    assign head_port_next[host] = next_busy ? (8'd1 << next_port) : 8'd0;

    // HOST CONTROL
    // Each host's pointers and ready sit behind a gate of their own, which
    // can be placed at the host's pins. The host valids arrive late, and a
    // single gate enabled by all sixteen is too far from most of them.
    logic       host_clk;
    logic       ready_stale;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [7:0] oldest_port;
    logic       ready;

    // The ready rises after reset with no other event to open the gate, so a
    // ready that differs from its next value opens it too.
    assign ready_stale = ready ^ ((write_pointer ^ read_pointer) != 2'b10);

    fch_clkgate u_host_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (~rst_early_n | host_birsp_valid[host] | buffer_busy[host] | ready_stale),
      .test_mode   (test_mode),
      .gated_clk   (host_clk)
    );

    always_ff @(posedge host_clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        oldest_port   <= '0;
      end else begin
        write_pointer <= buffer_write_next[host];
        read_pointer  <= buffer_read_next[host];
        oldest_port   <= head_port_next[host];
      end
    end

    // Ready is 1 unless both entries will be full
    always_ff @(posedge host_clk) begin
      if (!rst_early_n) begin
        ready <= 1'b0;
      end else begin
        ready <= (buffer_write_next[host] ^ buffer_read_next[host]) != 2'b10;
      end
    end

    assign buffer_write[host]     = write_pointer;
    assign buffer_read[host]      = read_pointer;
    assign head_port[host]        = oldest_port;
    assign host_birsp_ready[host] = ready;
  end

  // ARBITRATION
  // Round robin per partition among the hosts, only while the partition
  // has a free place.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      for (int host = 0; host < 16; host++) begin
        request[port][host] = head_port[host][port];
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [15:0] masked;
    logic [15:0] pick;
    logic        data_clk;
    logic [19:0] selected;
    logic [19:0] data;

    assign masked      = request[port] & above[port];
    assign pick        = (masked != '0) ? (masked & (~masked + 16'd1)) : (request[port] & (~request[port] + 16'd1));
    assign grant[port] = has_credit[port] ? pick : '0;
    assign send[port]  = grant[port] != '0;

    always_comb begin
      selected = '0;
      for (int host = 0; host < 16; host++) begin
        selected = selected | ({20{grant[port][host]}} & buffer_head[host]);
      end
    end

    // Loads whenever a host asks for this partition, so the gate waits for
    // no grant. The data is read only with its valid.
    fch_clkgate u_data_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (|request[port]),
      .test_mode   (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= selected;
    end

    assign response_data[port] = data;
  end

  always_comb begin
    pop = '0;
    for (int port = 0; port < 8; port++) begin
      pop = pop | grant[port];
    end
  end

  // CONTROL
  logic control_clk;
  logic control_enable;

  assign control_enable = ~rst_early_n
                        | (|buffer_busy)
                        | (|response_valid)
                        | (|response_free)
                        | (|credit_return);

  fch_clkgate u_control_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (control_enable),
    .test_mode   (test_mode),
    .gated_clk   (control_clk)
  );

  // CREDITS
  // The flag is formed without the sum, because send comes late.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      response_valid <= '0;
      credit_return  <= '0;
      credit         <= {8{CREDIT_WIDTH'(RESPONSE_PLACES)}};
      has_credit     <= '1;
      above          <= '0;
    end else begin
      response_valid <= send;
      credit_return  <= response_free;
      for (int port = 0; port < 8; port++) begin
        credit[port]     <= credit[port] + CREDIT_WIDTH'(credit_return[port]) - CREDIT_WIDTH'(send[port]);
        has_credit[port] <= credit_return[port] | (credit[port] > CREDIT_WIDTH'(1)) | (has_credit[port] & ~send[port]);
        if (send[port]) begin
          above[port] <= later(grant[port]);
        end
      end
    end
  end

  function automatic logic [15:0] later(input logic [15:0] onehot);
    logic [15:0] mask;
    mask = '0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      mask[bit_index] = mask[bit_index-1] | onehot[bit_index-1];
    end
    return mask;
  endfunction

endmodule
