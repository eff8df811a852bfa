// Retry-store macro with its BIST multiplexer and its own clock gate.
module fch_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // functional port
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  // BIST port
  input  logic        bist_select,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data,
  output logic [63:0] read_data
);

  // TEST MULTIPLEXER
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;

  assign macro_enable  = bist_select ? bist_access     : access;
  assign macro_write   = bist_select ? bist_write      : write;
  assign macro_address = bist_select ? bist_address    : address;
  assign macro_data    = bist_select ? bist_write_data : write_data;

  // MACRO CLOCK
  logic macro_clk;

  fch_clkgate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (macro_enable),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_data),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

endmodule
