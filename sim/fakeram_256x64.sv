// Model of the 256x64 retry-store macro with an optional stuck bit for BIST runs.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // FAULT SETTINGS
  string fault_instance;
  int    fault_address;
  int    fault_bit;
  int    fault_value;
  logic  fault_level;
  bit    fault_active;

  function automatic bit path_contains(input string path, input string text);
    if (text.len() == 0 || text.len() > path.len()) return 1'b0;
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    fault_active = 1'b0;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 0;
    if ($value$plusargs("sram_fault_inst=%s", fault_instance)) begin
      fault_active = path_contains($sformatf("%m"), fault_instance);
      if (!$value$plusargs("sram_fault_addr=%d", fault_address)) fault_address = 0;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("sram_fault_value=%d", fault_value)) fault_value = 0;
    end
    fault_level = fault_value != 0;
  end

  function automatic logic [63:0] apply_fault(input logic [7:0] address, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    for (int index = 0; index < 64; index++) begin
      if (fault_active && int'(address) == fault_address && index == fault_bit) result[index] = fault_level;
    end
    return result;
  endfunction

  // ACCESS
  // Read data is registered at the edge and holds while the macro is not enabled. A read
  // during a write returns the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= apply_fault(addr_in, wd_in);
      rd_out <= apply_fault(addr_in, memory[addr_in]);
    end
  end

endmodule
