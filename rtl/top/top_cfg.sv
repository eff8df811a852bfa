// Fabric-manager packets to the configuration bus and the top's own registers.
module top_cfg (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_early_n,
  input  logic            test_mode,

  // Fabric manager
  input  logic            fm_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     fm_req_data,    // [57:48] reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            fm_req_ready,
  output logic            fm_rsp_valid,
  output logic [63:0]     fm_rsp_data,

  // Configuration bus, registered here and again next to each partition
  output logic            cfg_valid,
  output logic            cfg_write,
  output logic [2:0]      cfg_sel,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [7:0][31:0] cfg_rdata,     // zero except from the partition that answers

  // BIST status for the BIST register
  input  logic [7:0]      bist_done,
  input  logic [7:0]      bist_fail
);

  localparam logic [31:0] TOP_ID = 32'h4643_4801;

  localparam logic [1:0] OPCODE_READ  = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;

  localparam logic [7:0] REGISTER_ID   = 8'h00;
  localparam logic [7:0] REGISTER_BIST = 8'h01;

  // The response is loaded on the sixth edge after acceptance, when the
  // partition's read data has crossed both spine stages back. Requests to
  // the top's registers and refused requests wait as long, and every
  // response is seen in cycle a + 7.
  localparam int RESPONSE_DELAY = 6;

  logic                      accept;
  logic [RESPONSE_DELAY-1:0] pending;
  logic [1:0]                held_opcode;
  logic                      held_target;
  logic [2:0]                held_port;
  logic [7:0]                held_register;
  logic [7:0]                held_sequence;
  logic                      held_error;
  logic                      request_error;
  logic                      partition_access;
  logic [31:0]               read_data;
  logic [31:0]               top_data;
  logic [31:0]               response_data;

  assign accept = fm_req_valid & fm_req_ready;

  // DECODE
  always_comb begin
    request_error = fm_req_data[63];
    if (fm_req_data[61] && fm_req_data[47:40] != REGISTER_ID && fm_req_data[47:40] != REGISTER_BIST) begin
      request_error = 1'b1;
    end
  end

  assign partition_access = accept & ~fm_req_data[63] & ~fm_req_data[61];

  // REQUEST AND BUS REGISTERS
  logic request_clk;

  fch_clkgate u_request_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept),
    .test_mode   (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_opcode   <= fm_req_data[63:62];
    held_target   <= fm_req_data[61];
    held_port     <= fm_req_data[60:58];
    held_register <= fm_req_data[47:40];
    held_sequence <= fm_req_data[39:32];
    held_error    <= request_error;
    cfg_write     <= fm_req_data[63:62] == OPCODE_WRITE;
    cfg_sel       <= fm_req_data[60:58];
    cfg_addr      <= fm_req_data[47:40];
    cfg_wdata     <= fm_req_data[31:0];
  end

  // READ DATA FROM THE PARTITIONS
  logic read_clk;
  logic [31:0] read_any;

  always_comb begin
    read_any = '0;
    for (int port = 0; port < 8; port++) begin
      read_any = read_any | cfg_rdata[port];
    end
  end

  fch_clkgate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pending[RESPONSE_DELAY-2]),
    .test_mode   (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_any;
  end

  // RESPONSE
  always_comb begin
    top_data = '0;
    if (held_register == REGISTER_ID) begin
      top_data = TOP_ID;
    end
    if (held_register == REGISTER_BIST) begin
      top_data = {16'd0, bist_fail, bist_done};
    end
  end

  always_comb begin
    response_data = '0;
    if (!held_error && held_opcode == OPCODE_READ) begin
      response_data = held_target ? top_data : read_data;
    end
  end

  logic response_clk;

  fch_clkgate u_response_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pending[RESPONSE_DELAY-1]),
    .test_mode   (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    fm_rsp_data <= {held_opcode, held_error, held_port, 10'd0, held_register, held_sequence, response_data};
  end

  // CONTROL
  logic control_clk;

  fch_clkgate u_control_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (~rst_early_n | ~fm_req_ready | accept | cfg_valid | fm_rsp_valid),
    .test_mode   (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pending   <= '0;
      cfg_valid <= 1'b0;
    end else begin
      pending   <= {pending[RESPONSE_DELAY-2:0], accept};
      cfg_valid <= partition_access;
    end
  end

  // Ready falls on acceptance and rises with the response
  always_ff @(posedge control_clk) begin
    if (!rst_early_n) begin
      fm_req_ready <= 1'b0;
      fm_rsp_valid <= 1'b0;
    end else begin
      fm_req_ready <= ~accept & ~(|pending[RESPONSE_DELAY-2:0]);
      fm_rsp_valid <= pending[RESPONSE_DELAY-1];
    end
  end

endmodule
