// Model of the 256x64 retry-store macro with optional stuck bits for BIST runs.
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
  // Up to two stuck bits, the second from the +sram_fault2_ plusargs. Each is
  // planted in every macro whose path holds each dot-separated part of its
  // instance text, so u_port2.u_bank0 also finds the escaped instance name of
  // a flat netlist.
  localparam int FAULTS = 2;

  bit   fault_active [FAULTS];
  int   fault_address [FAULTS];
  int   fault_bit [FAULTS];
  logic fault_level [FAULTS];

  function automatic bit path_contains(input string path, input string text);
    if (text.len() == 0 || text.len() > path.len()) return 1'b0;
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit path_matches(input string path, input string text);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.substr(index, index) == ".") begin
        if (index == first || !path_contains(path, text.substr(first, index - 1))) return 1'b0;
        first = index + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string instance_text [FAULTS];
    bit    named [FAULTS];
    int    value [FAULTS];
    named[0] = $value$plusargs("sram_fault_inst=%s", instance_text[0]);
    named[1] = $value$plusargs("sram_fault2_inst=%s", instance_text[1]);
    if (!$value$plusargs("sram_fault_addr=%d", fault_address[0])) fault_address[0] = 0;
    if (!$value$plusargs("sram_fault2_addr=%d", fault_address[1])) fault_address[1] = 0;
    if (!$value$plusargs("sram_fault_bit=%d", fault_bit[0])) fault_bit[0] = 0;
    if (!$value$plusargs("sram_fault2_bit=%d", fault_bit[1])) fault_bit[1] = 0;
    if (!$value$plusargs("sram_fault_value=%d", value[0])) value[0] = 0;
    if (!$value$plusargs("sram_fault2_value=%d", value[1])) value[1] = 0;
    for (int fault = 0; fault < FAULTS; fault++) begin
      fault_active[fault] = named[fault] && path_matches($sformatf("%m"), instance_text[fault]);
      fault_level[fault] = value[fault] != 0;
      if (fault_active[fault])
        $display("SRAM fault: bit %0d of word %0d stuck at %0d in %m", fault_bit[fault], fault_address[fault],
                 fault_level[fault]);
    end
  end

  function automatic logic [63:0] apply_fault(input logic [7:0] address, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    for (int fault = 0; fault < FAULTS; fault++) begin
      for (int index = 0; index < 64; index++) begin
        if (fault_active[fault] && int'(address) == fault_address[fault] && index == fault_bit[fault])
          result[index] = fault_level[fault];
      end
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
