// March C- memory BIST over both retry-store banks in turn.
module port_mbist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_start,
  input  logic             idle,
  input  logic [1:0][63:0] read_data,

  // test port of both banks
  output logic [1:0]       bist_select,
  output logic             bist_access,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic [63:0]      bist_write_data,

  output logic             bist_busy,
  output logic             bist_busy_next,
  output logic             bist_done,
  output logic             bist_fail,
  output logic             bist_refused,
  output logic             bist_clear,
  output logic             result_valid,
  output logic             result_bank,
  output logic [7:0]       result_address,

  output logic             clock_enable
);

  // MARCH SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0.
  logic       bank;
  logic [2:0] element;
  logic       second;         // second operation of a two-operation element
  logic       finishing;      // last read issued, its compare still to come

  logic       paired;
  logic       descending;
  logic       is_write;
  logic       value;
  logic       word_done;
  logic       element_done;
  logic       last_element;
  logic       start;
  logic       finish;

  assign paired       = element >= 3'd1 && element <= 3'd4;
  assign descending   = element >= 3'd3;
  assign is_write     = element == 3'd0 || (paired && second);
  assign value        = (element == 3'd2 || element == 3'd4) ^ (paired && second);
  assign word_done    = !paired || second;
  assign element_done = word_done && bist_address == (descending ? 8'd0 : 8'd255);
  assign last_element = element == 3'd5;

  assign start          = bist_start & !bist_busy & idle;
  assign bist_refused   = bist_start & (bist_busy | !idle);
  assign finish         = bist_busy & finishing;
  assign bist_clear     = finish;
  assign bist_busy_next = start | (bist_busy & !finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy    <= 1'b0;
      bank         <= 1'b0;
      element      <= '0;
      second       <= 1'b0;
      finishing    <= 1'b0;
      bist_address <= '0;
    end else if (start) begin
      bist_busy    <= 1'b1;
      bank         <= 1'b0;
      element      <= '0;
      second       <= 1'b0;
      finishing    <= 1'b0;
      bist_address <= '0;
    end else if (finish) begin
      bist_busy    <= 1'b0;
      finishing    <= 1'b0;
    end else if (bist_busy) begin
      second <= paired && !second;
      if (word_done) begin
        if (element_done) begin
          if (!last_element) begin
            element      <= element + 3'd1;
            bist_address <= element >= 3'd2 ? 8'd255 : 8'd0;
          end else if (!bank) begin
            bank         <= 1'b1;
            element      <= '0;
            bist_address <= 8'd0;
          end else begin
            finishing    <= 1'b1;
          end
        end else begin
          bist_address <= descending ? bist_address - 8'd1 : bist_address + 8'd1;
        end
      end
    end
  end

  assign bist_select[0]  = bist_busy & !bank;
  assign bist_select[1]  = bist_busy & bank;
  assign bist_access     = bist_busy & !finishing;
  assign bist_write      = is_write;
  assign bist_write_data = {64{value}};

  // COMPARE
  logic       check_valid;
  logic       check_value;
  logic       check_bank;
  logic [7:0] check_address;
  logic       mismatch;
  logic       fail_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= bist_access & !is_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_access && !is_write) begin
      check_value   <= value;
      check_bank    <= bank;
      check_address <= bist_address;
    end
  end

  assign mismatch = check_valid && read_data[check_bank] != {64{check_value}};

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_seen      <= 1'b0;
      result_valid   <= 1'b0;
      result_bank    <= 1'b0;
      result_address <= '0;
      bist_done      <= 1'b0;
      bist_fail      <= 1'b0;
    end else if (start) begin
      fail_seen      <= 1'b0;
      result_valid   <= 1'b0;
      result_bank    <= 1'b0;
      result_address <= '0;
      bist_done      <= 1'b0;
      bist_fail      <= 1'b0;
    end else begin
      if (mismatch) fail_seen <= 1'b1;
      if (mismatch && !result_valid) begin
        result_valid   <= 1'b1;
        result_bank    <= check_bank;
        result_address <= check_address;
      end
      if (finish) begin
        bist_done <= 1'b1;
        bist_fail <= fail_seen | mismatch;
      end
    end
  end

  // ACTIVITY
  assign clock_enable = bist_start | bist_busy | check_valid;

endmodule
