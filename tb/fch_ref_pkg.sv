package fch_ref_pkg;

  typedef logic [111:0] header_t;
  typedef logic [63:0]  record_t;
  typedef logic [39:0]  line_t;
  typedef logic [19:0]  key_t;      // {host, tag}

  localparam int HOSTS         = 16;
  localparam int BISNP_ENTRIES = 16;
  localparam int TRACKER_DEPTH = 28;
  localparam int MAX_MESSAGES  = 40;

  // HEADER FIELDS
  function automatic logic [3:0]  header_opcode(header_t header); return header[3:0];     endfunction
  function automatic logic [15:0] header_tag(header_t header);    return header[26:11];   endfunction
  function automatic line_t       header_line(header_t header);   return header[66:27];   endfunction
  function automatic logic [3:0]  header_host(header_t header);   return header[76:73];   endfunction

  function automatic bit opcode_valid(logic [3:0] opcode);
    return opcode inside {4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd8, 4'd9, 4'd10};
  endfunction

  // Reserved opcodes fail the opcode check, and their credit returns as class 1.
  function automatic int opcode_class(logic [3:0] opcode);
    return opcode inside {4'd1, 4'd2, 4'd8} ? 0 : 1;
  endfunction

  function automatic key_t make_key(logic [3:0] host, logic [15:0] tag);
    return {host, tag};
  endfunction

  function automatic record_t make_record(header_t header);
    return {header_line(header), header_tag(header), header_opcode(header), header_host(header)};
  endfunction

  // REGISTER MODEL
  class port_config;
    logic [11:0] dpid;
    logic [7:0]  spid_hi;
    logic [5:0]  addr_hi;
    logic [7:0]  snp_mask;
    logic [3:0]  meta_field_mask;
    logic [3:0]  meta_value_mask;
    logic [3:0]  tc_mask;
    logic [12:0] ckid;
    bit          ckid_check;
    int          static_read;
    int          static_other;
    int          pool;

    function new();
      load_defaults();
    endfunction

    function void load_defaults();
      write(8'h01, 32'h0);
      write(8'h02, 32'h000F_FFFF);
      write(8'h03, 32'h0);
      write(8'h04, 32'h0010_0404);
    endfunction

    function port_config copy();
      port_config other = new();
      other.dpid            = dpid;
      other.spid_hi         = spid_hi;
      other.addr_hi         = addr_hi;
      other.snp_mask        = snp_mask;
      other.meta_field_mask = meta_field_mask;
      other.meta_value_mask = meta_value_mask;
      other.tc_mask         = tc_mask;
      other.ckid            = ckid;
      other.ckid_check      = ckid_check;
      other.static_read     = static_read;
      other.static_other    = static_other;
      other.pool            = pool;
      return other;
    endfunction

    function void write(logic [7:0] addr, logic [31:0] data);
      case (addr)
        8'h01: begin
          dpid    = data[11:0];
          spid_hi = data[19:12];
          addr_hi = data[25:20];
        end
        8'h02: begin
          snp_mask        = data[7:0];
          meta_field_mask = data[11:8];
          meta_value_mask = data[15:12];
          tc_mask         = data[19:16];
        end
        8'h03: begin
          ckid       = data[12:0];
          ckid_check = data[16];
        end
        8'h04: begin
          static_read  = int'(data[5:0]);
          static_other = int'(data[13:8]);
          pool         = int'(data[22:16]);
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] read(logic [7:0] addr);
      case (addr)
        8'h01:   return {6'd0, addr_hi, spid_hi, dpid};
        8'h02:   return {12'd0, tc_mask, meta_value_mask, meta_field_mask, snp_mask};
        8'h03:   return {15'd0, ckid_check, 3'd0, ckid};
        8'h04:   return {9'd0, 7'(pool), 2'd0, 6'(static_other), 2'd0, 6'(static_read)};
        default: return 32'd0;
      endcase
    endfunction

    function int static_credits(int credit_class);
      return (credit_class == 0) ? static_read : static_other;
    endfunction

    // ERR_KIND bits of one header
    function logic [7:0] check(header_t header);
      logic [7:0] kind;
      kind = 8'd0;
      if (header[96:85] != dpid)
        kind[0] = 1'b1;
      if (header[84:77] != spid_hi)
        kind[1] = 1'b1;
      if (header[72:67] != addr_hi)
        kind[2] = 1'b1;
      if (!snp_mask[header[6:4]])
        kind[3] = 1'b1;
      if (!meta_field_mask[header[8:7]] || !meta_value_mask[header[10:9]])
        kind[4] = 1'b1;
      if (ckid_check && header[109:97] != ckid)
        kind[5] = 1'b1;
      if (!tc_mask[header[111:110]])
        kind[6] = 1'b1;
      if (!opcode_valid(header_opcode(header)))
        kind[7] = 1'b1;
      return kind;
    endfunction

    // A header that passes every check, with the accepted attribute values picked at random
    function header_t good_header(logic [3:0] host, line_t line, logic [3:0] opcode, logic [15:0] tag);
      header_t header;
      header = '0;
      header[3:0]     = opcode;
      header[6:4]     = pick(snp_mask);
      header[8:7]     = 2'(pick({4'd0, meta_field_mask}));
      header[10:9]    = 2'(pick({4'd0, meta_value_mask}));
      header[26:11]   = tag;
      header[66:27]   = line;
      header[72:67]   = addr_hi;
      header[84:73]   = {spid_hi, host};
      header[96:85]   = dpid;
      header[109:97]  = ckid_check ? ckid : 13'($urandom);
      header[111:110] = 2'(pick({4'd0, tc_mask}));
      return header;
    endfunction

    // Random index of a set bit, or of a clear bit with accept = 0
    static function logic [2:0] pick(logic [7:0] mask, bit accept = 1'b1);
      int choices[$];
      for (int value = 0; value < 8; value++)
        if (mask[value] == accept)
          choices.push_back(value);
      if (choices.size() == 0)
        return 3'd0;
      return 3'(choices[$urandom_range(0, choices.size() - 1)]);
    endfunction
  endclass

  // SCOREBOARD
  typedef struct {
    header_t header;
    longint  accept_cycle;
    int      lane;
    bit      uncontended;
  } request_t;

  typedef struct {
    line_t  line;
    int     credit_class;
    longint grant_cycle;
  } grant_t;

  typedef struct {
    logic [59:0] data;
    longint      accept_cycle;
  } snoop_t;

  typedef struct {
    longint opened;
    longint closed;
  } span_t;

  localparam longint OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  class port_model;
    logic [2:0]  port_id;
    port_config  config_now;      // for headers accepted two or more cycles after the last write
    port_config  config_before;   // before the last write
    longint      config_write_cycle;

    int          errors;
    longint      cycle;

    // requests and grants
    request_t    pending[HOSTS][$];
    grant_t      outstanding[key_t];
    longint      granted_at[key_t];
    int          host_class_out[HOSTS][2];
    int          total_out;
    int          line_grants[line_t];
    longint      line_completed[line_t];
    longint      grants;
    longint      host_grants[HOSTS];
    int          worst_uncontended_latency;
    int          uncontended_grants;

    // snoops
    snoop_t      unforwarded[$];
    bit          entry_open[BISNP_ENTRIES];
    logic [11:0] entry_device_tag[BISNP_ENTRIES];
    line_t       entry_line[BISNP_ENTRIES];
    longint      entry_accepted[BISNP_ENTRIES];
    int          line_snoops[line_t];
    span_t       line_spans[line_t][$];
    longint      line_snoop_closed[line_t];
    logic [19:0] expected_birsp[$];

    // credit returns and counters
    int          expected_return[HOSTS][2];
    int          returned[HOSTS][2];
    logic [31:0] err_count;
    logic [7:0]  err_kind;
    logic [31:0] grant_count;
    longint      headers_failed;

    function new(logic [2:0] port_number);
      port_id = port_number;
      errors  = 0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= MAX_MESSAGES)
        $display("MISMATCH cycle %0d: %s", cycle, message);
      if (errors == MAX_MESSAGES)
        $display("MISMATCH further messages suppressed");
    endfunction

    // A reset drops every request, record, open BISnp and count, and reloads the registers.
    function void reset();
      for (int host = 0; host < HOSTS; host++) begin
        pending[host].delete();
        host_class_out[host] = '{0, 0};
        expected_return[host] = '{0, 0};
        returned[host] = '{0, 0};
        host_grants[host] = 0;
      end
      outstanding.delete();
      granted_at.delete();
      line_grants.delete();
      line_completed.delete();
      unforwarded.delete();
      line_snoops.delete();
      line_spans.delete();
      line_snoop_closed.delete();
      expected_birsp.delete();
      for (int entry = 0; entry < BISNP_ENTRIES; entry++)
        entry_open[entry] = 1'b0;
      total_out = 0;
      grants = 0;
      worst_uncontended_latency = 0;
      uncontended_grants = 0;
      err_count = 0;
      err_kind = 0;
      grant_count = 0;
      headers_failed = 0;
      config_now = new();
      config_before = new();
      config_write_cycle = -100;
    endfunction

    // CONFIGURATION
    function void config_write(longint now, logic [7:0] addr, logic [31:0] data);
      cycle = now;
      case (addr)
        8'h00: ;
        8'h05: err_count = 0;
        8'h06: err_kind &= ~data[7:0];
        8'h07: grant_count = 0;
        8'h01, 8'h02, 8'h03, 8'h04: begin
          config_before = config_now.copy();
          config_now.write(addr, data);
          config_write_cycle = now;
        end
        default: ;
      endcase
    endfunction

    // REQUESTS
    function void request(longint now, int lane, header_t header, bit uncontended);
      logic [7:0] kind;
      logic [3:0] host;
      cycle = now;
      kind = config_now.check(header);
      if (now < config_write_cycle + 2 && config_before.check(header) != kind)
        fail($sformatf("testbench: header lane %0d accepted within two cycles of a configuration write", lane));
      host = header_host(header);
      if (kind != 8'd0) begin
        headers_failed++;
        if (err_count != 32'hFFFF_FFFF)
          err_count++;
        err_kind |= kind;
        if (!kind[1])
          expected_return[host][opcode_class(header_opcode(header))]++;
        return;
      end
      if (outstanding.exists(make_key(host, header_tag(header))))
        fail($sformatf("testbench: host %0d reused tag %h", host, header_tag(header)));
      pending[host].push_back('{header: header, accept_cycle: now, lane: lane, uncontended: uncontended});
    endfunction

    // GRANTS
    function void grant(longint now, int lane, record_t record);
      logic [3:0]  host;
      logic [15:0] tag;
      line_t       line;
      int          index;
      int          credit_class;
      int          above_static;
      request_t    request;
      cycle = now;
      host = record[3:0];
      tag  = record[23:8];
      line = record[63:24];
      grants++;
      grant_count++;
      host_grants[host]++;

      index = -1;
      for (int position = 0; position < pending[host].size() && index < 0; position++)
        if (header_tag(pending[host][position].header) == tag)
          index = position;
      if (index < 0) begin
        fail($sformatf("grant lane %0d host %0d tag %h line %h matches no accepted request", lane, host, tag, line));
        return;
      end
      request = pending[host][index];
      if (index != 0)
        fail($sformatf("grant lane %0d host %0d tag %h (accepted cycle %0d) overtakes tag %h (accepted cycle %0d lane %0d)",
                       lane, host, tag, request.accept_cycle, header_tag(pending[host][0].header),
                       pending[host][0].accept_cycle, pending[host][0].lane));
      pending[host].delete(index);
      if (record != make_record(request.header))
        fail($sformatf("grant lane %0d host %0d tag %h carries %h, expected %h", lane, host, tag, record,
                       make_record(request.header)));
      if (request.uncontended) begin
        uncontended_grants++;
        if (int'(now - request.accept_cycle) > worst_uncontended_latency)
          worst_uncontended_latency = int'(now - request.accept_cycle);
        if (now - request.accept_cycle > 5)
          fail($sformatf("uncontended host %0d tag %h accepted cycle %0d granted %0d cycles later", host, tag,
                         request.accept_cycle, now - request.accept_cycle));
      end

      // line rules
      if (line_grants.exists(line) && line_grants[line] > 0)
        fail($sformatf("grant host %0d tag %h on line %h while an earlier grant on it awaits completion", host, tag, line));
      else if (line_completed.exists(line) && line_completed[line] >= now - 1)
        fail($sformatf("grant host %0d tag %h on line %h one cycle after its completion (cycle %0d)", host, tag, line,
                       line_completed[line]));
      if (line_spans.exists(line))
        for (int index = 0; index < line_spans[line].size(); index++)
          if (line_spans[line][index].opened <= now - 2 && line_spans[line][index].closed >= now - 1)
            fail($sformatf("grant host %0d tag %h (accepted cycle %0d) on line %h whose BISnp was accepted in cycle %0d%s",
                           host, tag, request.accept_cycle, line, line_spans[line][index].opened,
                           line_spans[line][index].closed == OPEN ? " and is still open"
                           : $sformatf(" and closed in cycle %0d", line_spans[line][index].closed)));

      // credit bounds
      credit_class = opcode_class(record[7:4]);
      host_class_out[host][credit_class]++;
      total_out++;
      if (host_class_out[host][credit_class] > config_now.static_credits(credit_class) + config_now.pool)
        fail($sformatf("host %0d has %0d class %0d grants outstanding, above static %0d plus pool %0d", host,
                       host_class_out[host][credit_class], credit_class, config_now.static_credits(credit_class),
                       config_now.pool));
      above_static = 0;
      for (int other = 0; other < HOSTS; other++)
        for (int kind = 0; kind < 2; kind++)
          if (host_class_out[other][kind] > config_now.static_credits(kind))
            above_static += host_class_out[other][kind] - config_now.static_credits(kind);
      if (above_static > config_now.pool)
        fail($sformatf("%0d grants above static credit outstanding, pool is %0d", above_static, config_now.pool));
      if (total_out > TRACKER_DEPTH)
        fail($sformatf("%0d grants outstanding, tracker holds %0d", total_out, TRACKER_DEPTH));

      outstanding[make_key(host, tag)] = '{line: line, credit_class: credit_class, grant_cycle: now};
      granted_at[make_key(host, tag)] = now;
      if (line_grants.exists(line))
        line_grants[line]++;
      else
        line_grants[line] = 1;
    endfunction

    // COMPLETIONS AND CREDIT RETURNS
    function void completion(longint now, logic [3:0] host, logic [15:0] tag);
      key_t   key;
      grant_t entry;
      cycle = now;
      key = make_key(host, tag);
      if (!outstanding.exists(key))
        return;
      entry = outstanding[key];
      outstanding.delete(key);
      host_class_out[host][entry.credit_class]--;
      total_out--;
      line_grants[entry.line]--;
      line_completed[entry.line] = now;
      expected_return[host][entry.credit_class]++;
    endfunction

    function void credit_return(longint now, logic [3:0] host, logic credit_class);
      cycle = now;
      returned[host][credit_class]++;
      if (returned[host][credit_class] > expected_return[host][credit_class])
        fail($sformatf("credit return host %0d class %0d without a completion or failed header", host, credit_class));
    endfunction

    // SNOOPS
    function void snoop_accepted(longint now, logic [59:0] data);
      line_t line;
      cycle = now;
      line = data[59:20];
      // an entry is allocated in the cycle after acceptance, so the ones taken before that are open now
      if (allocated_snoops(now) >= BISNP_ENTRIES)
        fail("BISnp accepted while all 16 entries are open");
      unforwarded.push_back('{data: data, accept_cycle: now});
      line_spans[line].push_back('{opened: now, closed: OPEN});
      if (line_snoops.exists(line))
        line_snoops[line]++;
      else
        line_snoops[line] = 1;
    endfunction

    function void snoop_forwarded(longint now, logic [59:0] data);
      int index;
      int entry;
      cycle = now;
      entry = int'(data[11:8]);
      if (data[19:17] != port_id || data[16:12] != 5'd0)
        fail($sformatf("BISnp forwarded with tag %h, port is %0d", data[19:8], port_id));
      if (entry_open[entry])
        fail($sformatf("BISnp forwarded on entry %0d, which is still open", entry));
      index = -1;
      foreach (unforwarded[position])
        if (index < 0 && unforwarded[position].data[59:20] == data[59:20] && unforwarded[position].data[7:0] == data[7:0])
          index = position;
      if (index < 0) begin
        fail($sformatf("BISnp forwarded for line %h host %0d, which the device did not send", data[59:20], data[3:0]));
        return;
      end
      entry_open[entry] = 1'b1;
      entry_device_tag[entry] = unforwarded[index].data[19:8];
      entry_line[entry] = data[59:20];
      entry_accepted[entry] = unforwarded[index].accept_cycle;
      unforwarded.delete(index);
    endfunction

    // A BIRsp whose entry is not open is dropped.
    function void birsp_accepted(longint now, logic [19:0] data);
      int    entry;
      line_t line;
      cycle = now;
      entry = int'(data[11:8]);
      if (data[19:17] != port_id)
        fail($sformatf("testbench: BIRsp with tag %h of another port", data[19:8]));
      if (data[19:17] != port_id || !entry_open[entry])
        return;
      entry_open[entry] = 1'b0;
      line = entry_line[entry];
      line_snoops[line]--;
      line_snoop_closed[line] = now;
      for (int index = 0; index < line_spans[line].size(); index++)
        if (line_spans[line][index].opened == entry_accepted[entry])
          line_spans[line][index].closed = now;
      while (line_spans[line].size() != 0 && line_spans[line][0].closed < now - 4)
        void'(line_spans[line].pop_front());
      expected_birsp.push_back({entry_device_tag[entry], data[7:0]});
    endfunction

    function void birsp_forwarded(longint now, logic [19:0] data);
      int index;
      cycle = now;
      index = -1;
      foreach (expected_birsp[position])
        if (index < 0 && expected_birsp[position] == data)
          index = position;
      if (index < 0)
        fail($sformatf("BIRsp %h on dev_birsp matches no accepted BIRsp", data));
      else
        expected_birsp.delete(index);
    endfunction

    function int allocated_snoops(longint now);
      int count;
      count = 0;
      foreach (unforwarded[index])
        if (unforwarded[index].accept_cycle <= now - 2)
          count++;
      foreach (entry_open[entry])
        if (entry_open[entry] && entry_accepted[entry] <= now - 2)
          count++;
      return count;
    endfunction

    function int open_snoops();
      int count;
      count = unforwarded.size();
      foreach (entry_open[entry])
        if (entry_open[entry])
          count++;
      return count;
    endfunction

    // DRAIN
    function int pending_requests();
      int count;
      count = 0;
      for (int host = 0; host < HOSTS; host++)
        count += pending[host].size();
      return count;
    endfunction

    function bit credits_settled();
      for (int host = 0; host < HOSTS; host++)
        if (returned[host] != expected_return[host])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit drained();
      return pending_requests() == 0 && outstanding.size() == 0 && open_snoops() == 0 &&
             expected_birsp.size() == 0 && credits_settled();
    endfunction

    function void report_undrained();
      for (int host = 0; host < HOSTS; host++)
        for (int position = 0; position < pending[host].size() && position < 3; position++)
          fail($sformatf("host %0d tag %h line %h accepted cycle %0d never granted (%0d waiting)", host,
                         header_tag(pending[host][position].header), header_line(pending[host][position].header),
                         pending[host][position].accept_cycle, pending[host].size()));
      if (outstanding.size() != 0)
        fail($sformatf("%0d grants never completed", outstanding.size()));
      if (unforwarded.size() != 0)
        fail($sformatf("%0d BISnps accepted and never forwarded, first line %h", unforwarded.size(),
                       unforwarded[0].data[59:20]));
      foreach (entry_open[entry])
        if (entry_open[entry])
          fail($sformatf("BISnp entry %0d never closed", entry));
      if (expected_birsp.size() != 0)
        fail($sformatf("%0d BIRsps accepted and never forwarded to the device", expected_birsp.size()));
      for (int host = 0; host < HOSTS; host++)
        if (returned[host] != expected_return[host])
          fail($sformatf("host %0d: credits returned %0d read and %0d other, owed %0d read and %0d other", host,
                         returned[host][0], returned[host][1], expected_return[host][0], expected_return[host][1]));
    endfunction

    function int grants_outstanding();
      return total_out;
    endfunction
  endclass

endpackage
