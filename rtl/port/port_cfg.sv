// Partition registers on the shared configuration bus, with the error and grant counters.
module port_cfg
  import fch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        port_id,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [2:0]        cfg_sel,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,

  // fields
  output logic [11:0]       route_dpid,
  output logic [7:0]        route_spid_hi,
  output logic [5:0]        route_addr_hi,
  output logic [7:0]        snp_mask,
  output logic [3:0]        meta_field_mask,
  output logic [3:0]        meta_value_mask,
  output logic [3:0]        tc_mask,
  output logic [12:0]       ckid,
  output logic              ckid_check,
  output logic [5:0]        static_read,
  output logic [5:0]        static_other,
  output logic [6:0]        pool_size,
  output logic              credit_reload,

  // events
  input  logic [1:0]        error_valid,
  input  logic [1:0][7:0]   error_kind,
  input  logic [1:0]        grant_valid,

  // status
  input  logic              idle_status,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic              bist_refused,
  input  logic              bist_result_valid,
  input  logic              bist_result_bank,
  input  logic [7:0]        bist_result_address,

  output logic              clock_enable
);

  // ACCESS REGISTER
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid && cfg_sel == port_id;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_address  <= cfg_addr;
      access_data  <= cfg_wdata;
    end
  end

  logic write_enable;
  logic read_enable;

  logic unused_data;
  assign unused_data = ^{access_data[31:26], access_data[15:14], access_data[7:6]};

  assign write_enable = access_valid & access_write;
  assign read_enable  = access_valid & !access_write;

  function automatic logic writes(input logic enable, input logic [7:0] address, input logic [7:0] number);
    return enable && address == number;
  endfunction

  // CONTROL REGISTERS
  logic [25:0] route;
  logic [19:0] attr;
  logic [13:0] ckid_setting;     // {ckid_check, ckid}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route         <= '0;
      attr          <= 20'hFFFFF;
      ckid_setting      <= '0;
      static_read   <= STATIC_READ_RESET;
      static_other  <= STATIC_OTHER_RESET;
      pool_size     <= POOL_RESET;
      credit_reload <= 1'b0;
    end else begin
      if (writes(write_enable, access_address, REG_ROUTE)) route <= access_data[25:0];
      if (writes(write_enable, access_address, REG_ATTR)) attr <= access_data[19:0];
      if (writes(write_enable, access_address, REG_CKID)) ckid_setting <= {access_data[16], access_data[12:0]};
      if (writes(write_enable, access_address, REG_CREDIT)) begin
        static_read  <= access_data[5:0];
        static_other <= access_data[13:8];
        pool_size    <= access_data[22:16];
      end
      credit_reload <= writes(write_enable, access_address, REG_CREDIT);
    end
  end

  assign route_dpid      = route[11:0];
  assign route_spid_hi   = route[19:12];
  assign route_addr_hi   = route[25:20];
  assign snp_mask        = attr[7:0];
  assign meta_field_mask = attr[11:8];
  assign meta_value_mask = attr[15:12];
  assign tc_mask         = attr[19:16];
  assign ckid            = ckid_setting[12:0];
  assign ckid_check      = ckid_setting[13];

  // COUNTERS
  logic [31:0] error_count;
  logic [7:0]  error_seen;
  logic [31:0] grant_count;
  logic        refused;
  logic [1:0]  errors;

  assign errors = 2'(error_valid[0]) + 2'(error_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
      error_seen  <= '0;
      grant_count <= '0;
      refused     <= 1'b0;
    end else begin
      if (writes(write_enable, access_address, REG_ERR_COUNT)) error_count <= '0;
      else if (error_count > 32'hFFFF_FFFF - 32'(errors)) error_count <= 32'hFFFF_FFFF;
      else error_count <= error_count + 32'(errors);

      // A new error kind wins over a clear in the same cycle.
      error_seen <= (error_seen & ~(writes(write_enable, access_address, REG_ERR_KIND) ? access_data[7:0] : 8'h00))
                  | (error_valid[0] ? error_kind[0] : 8'h00)
                  | (error_valid[1] ? error_kind[1] : 8'h00);

      if (writes(write_enable, access_address, REG_GRANT_COUNT)) grant_count <= '0;
      else grant_count <= grant_count + 32'(grant_valid[0]) + 32'(grant_valid[1]);

      if (bist_refused) refused <= 1'b1;
      else if (writes(write_enable, access_address, REG_STATUS) && access_data[4]) refused <= 1'b0;

    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      REG_STATUS:      read_value = {21'b0, port_id, 3'b0, refused, bist_fail, bist_done, bist_busy, idle_status};
      REG_ROUTE:       read_value = {6'b0, route};
      REG_ATTR:        read_value = {12'b0, attr};
      REG_CKID:        read_value = {15'b0, ckid_setting[13], 3'b0, ckid_setting[12:0]};
      REG_CREDIT:      read_value = {9'b0, pool_size, 2'b0, static_other, 2'b0, static_read};
      REG_ERR_COUNT:   read_value = error_count;
      REG_ERR_KIND:    read_value = {24'b0, error_seen};
      REG_GRANT_COUNT: read_value = grant_count;
      REG_BIST_RESULT: read_value = {15'b0, bist_result_valid, 7'b0, bist_result_bank, bist_result_address};
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= read_enable;
      cfg_rdata  <= read_enable ? read_value : '0;
    end
  end

  // ACTIVITY
  assign clock_enable = cfg_valid | access_valid | cfg_rvalid | credit_reload | |error_valid | |grant_valid
                      | bist_refused;

endmodule
