// Admission unit

module admission
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // requests from the partitions
  input  logic [3:0] login_valid,
  input  logic [3:0][23:0] login_sid,
  input  logic [3:0] lun_valid,
  input  logic [3:0][7:0] lun,

  // replies to the partitions
  output logic [3:0] reply_valid,
  output logic reply_known,
  output logic reply_permit,
  output logic [2:0] reply_queue,

  // table access from the register hub
  input  logic table_start,
  input  logic table_write,
  input  logic [15:0] table_address,
  input  logic [31:0] table_write_data,
  output logic table_done,
  output logic [31:0] table_read_data,

  // clearing sweep
  output logic sweep_active,

  // events for the counters
  output logic login_lookup_event,
  output logic login_miss_event,
  output logic lun_deny_event,

  // march steps
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic [3:0] bist_fail
);

  // pick one of four requests round robin, starting at the pointer
  function automatic logic [3:0] pick_round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      index = pointer + 2'(offset);
      if (request[index]) begin
        grant = '0;
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode_grant(input logic [3:0] grant);
    logic [1:0] index;
    index = '0;
    for (int port = 0; port < 4; port++) begin
      if (grant[port]) begin
        index = 2'(port);
      end
    end
    return index;
  endfunction

  // Stalled requests. A port can have the LUN request of one command and the login of the next outstanding
  // together when runt commands follow each other, so LUN requests and login results queue two deep a port.
  logic [3:0] login_pending;
  logic [3:0][23:0] login_sid_hold;
  logic [3:0][1:0] lun_count;
  logic [3:0] lun_head;
  logic [3:0][1:0][7:0] lun_slot;
  logic [3:0] lun_push;
  logic [3:0][7:0] lun_first;

  // login results kept until the LUN request
  logic [3:0][1:0] result_count;
  logic [3:0] result_head;
  logic [3:0][1:0] result_known_slot;
  logic [3:0][1:0][7:0] result_initiator_slot;
  logic [3:0][1:0][2:0] result_queue_slot;
  logic [3:0] result_ready;
  logic [3:0] result_known;
  logic [3:0][7:0] result_initiator;
  logic [3:0][2:0] result_queue;

  // arbitration
  logic [1:0] login_pointer;
  logic [1:0] lun_pointer;
  logic [3:0] login_request;
  logic [3:0] lun_request;
  logic [3:0] login_grant;
  logic [3:0] lun_grant;
  logic [1:0] login_port;
  logic [1:0] lun_port;
  logic [23:0] login_sid_now;
  logic [7:0] lun_now;
  logic login_any;
  logic lun_any;
  logic login_lookup;
  logic lun_lookup;

  // table access held until the SRAM is free
  logic table_pending;
  logic table_pending_write;
  logic [15:0] table_pending_address;
  logic [31:0] table_pending_data;
  logic table_is_lun;
  logic table_free;
  logic table_go;

  // sweep
  logic [7:0] sweep_address;
  logic bist_enable_last;
  logic table_hold;

  // SRAM pins
  logic [1:0] login_enable;
  logic [1:0] login_write;
  logic [7:0] login_address;
  logic [31:0] login_write_data;
  logic [1:0][31:0] login_read_data;
  logic [1:0] lun_enable;
  logic [1:0] lun_write;
  logic [7:0] lun_address;
  logic [63:0] lun_write_data;
  logic [63:0] lun_write_mask;
  logic [1:0][63:0] lun_read_data;

  // pipeline stages
  logic login_s1_valid;
  logic [1:0] login_s1_port;
  logic login_s1_read;
  logic [15:0] login_s1_tag;
  logic login_s2_valid;
  logic [1:0] login_s2_port;
  logic login_s2_read;
  logic [15:0] login_s2_tag;
  logic [1:0][31:0] login_output;
  logic lun_s1_valid;
  logic [1:0] lun_s1_port;
  logic lun_s1_read;
  logic lun_s1_high;
  logic [5:0] lun_s1_bit;
  logic lun_s1_known;
  logic [2:0] lun_s1_queue;
  logic lun_s2_valid;
  logic [1:0] lun_s2_port;
  logic lun_s2_read;
  logic [5:0] lun_s2_bit;
  logic lun_s2_known;
  logic [2:0] lun_s2_queue;
  logic [63:0] lun_output;
  logic table_s1_valid;
  logic table_s1_read;
  logic table_s1_lun;
  logic table_s1_select;
  logic table_s2_valid;
  logic table_s2_lun;
  logic table_s2_select;

  // merge stalled and new requests
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      lun_first[port] = lun_count[port] != 2'd0 ? lun_slot[port][lun_head[port]] : lun[port];
      result_ready[port] = result_count[port] != 2'd0;
      result_known[port] = result_known_slot[port][result_head[port]];
      result_initiator[port] = result_initiator_slot[port][result_head[port]];
      result_queue[port] = result_queue_slot[port][result_head[port]];
      login_request[port] = login_valid[port] | login_pending[port];
      lun_request[port] = (lun_valid[port] | lun_count[port] != 2'd0) & result_ready[port];
      lun_push[port] = lun_valid[port] & ~(lun_grant[port] & lun_count[port] == 2'd0);
    end
  end

  assign login_grant = pick_round_robin(login_request, login_pointer);
  assign lun_grant = pick_round_robin(lun_request, lun_pointer);
  assign login_port = encode_grant(login_grant);
  assign lun_port = encode_grant(lun_grant);
  assign login_any = |login_request;
  assign lun_any = |lun_request;
  assign login_sid_now = login_pending[login_port] ? login_sid_hold[login_port] : login_sid[login_port];
  assign lun_now = lun_first[lun_port];

  // The SRAM wrappers register the march steps, so the macros' BIST port stays on for the
  // cycle after bist_enable falls (bist_enable_last): no functional access goes from the
  // start of a BIST run to the end of the sweep that follows it.
  assign table_hold = sweep_active | bist_enable | bist_enable_last;

  // Lookups during a sweep or BIST run are still answered in time, but as unknown source.
  assign login_lookup = login_any & ~table_hold;
  assign lun_lookup = lun_any & ~table_hold & result_known[lun_port] & ~lun_now[7];

  // table access only in cycles no lookup uses that table
  assign table_is_lun = table_pending_address[13];
  assign table_free = ~table_hold & (table_is_lun ? ~lun_any : ~login_any);
  assign table_go = table_pending & table_free;

  // Everything that can change an SRAM enable or write enable takes a
  // synchronous reset, so that an asynchronous reset never moves an enable
  // inside the SRAM's setup window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      login_pending <= '0;
      lun_count <= '0;
      lun_head <= '0;
      login_pointer <= '0;
      lun_pointer <= '0;
      table_pending <= 1'b0;
      table_pending_write <= 1'b0;
      table_pending_address <= '0;
    end else begin
      login_pending <= login_request & ~login_grant;
      for (int port = 0; port < 4; port++) begin
        lun_count[port] <= lun_count[port] + 2'(lun_push[port]) - 2'(lun_grant[port] && lun_count[port] != 2'd0);
        if (lun_grant[port] && lun_count[port] != 2'd0) begin
          lun_head[port] <= ~lun_head[port];
        end
      end

      // advance the round-robin pointers past the winner
      if (login_any) begin
        login_pointer <= login_port + 2'd1;
      end
      if (lun_any) begin
        lun_pointer <= lun_port + 2'd1;
      end

      if (table_start) begin
        table_pending <= 1'b1;
        table_pending_write <= table_write;
        table_pending_address <= table_address;
      end else if (table_free) begin
        table_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      login_sid_hold <= '0;
      lun_slot <= '0;
      table_pending_data <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (login_valid[port]) begin
          login_sid_hold[port] <= login_sid[port];
        end
        if (lun_push[port]) begin
          lun_slot[port][lun_head[port] ^ lun_count[port][0]] <= lun[port];
        end
      end
      if (table_start) begin
        table_pending_data <= table_write_data;
      end
    end
  end

  // clear all four SRAMs after reset and after each BIST run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      bist_enable_last <= 1'b0;
    end else if (bist_enable) begin
      sweep_active <= 1'b0;
      sweep_address <= '0;
      bist_enable_last <= 1'b1;
    end else if (bist_enable_last) begin
      bist_enable_last <= 1'b0;
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // login SRAM pins
  always_comb begin
    login_address = table_pending_address[7:0];
    login_write_data = table_pending_data;
    login_enable = '0;
    login_write = '0;
    if (sweep_active) begin
      login_address = sweep_address;
      login_write_data = '0;
      login_enable = 2'b11;
      login_write = 2'b11;
    end else if (login_lookup) begin
      login_address = login_index(login_sid_now);
      login_enable = 2'b11;
    end else if (table_go && !table_is_lun) begin
      login_enable[table_pending_address[8]] = 1'b1;
      login_write[table_pending_address[8]] = table_pending_write;
    end
  end

  // LUN mask SRAM pins, one 32-bit word is half of an SRAM word
  always_comb begin
    lun_address = table_pending_address[9:2];
    lun_write_data = {table_pending_data, table_pending_data};
    lun_write_mask = table_pending_address[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    lun_enable = '0;
    lun_write = '0;
    if (sweep_active) begin
      lun_address = sweep_address;
      lun_write_data = '0;
      lun_write_mask = '1;
      lun_enable = 2'b11;
      lun_write = 2'b11;
    end else if (lun_lookup) begin
      lun_address = result_initiator[lun_port];
      lun_enable[lun_now[6]] = 1'b1;
    end else if (table_go && table_is_lun) begin
      lun_enable[table_pending_address[1]] = 1'b1;
      lun_write[table_pending_address[1]] = table_pending_write;
    end
  end

  sram_256x32 u_login_way0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(login_enable[0]),
    .write(login_write[0]),
    .address(login_address),
    .write_data(login_write_data),
    .write_mask({32{1'b1}}),
    .read_data(login_read_data[0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  sram_256x32 u_login_way1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(login_enable[1]),
    .write(login_write[1]),
    .address(login_address),
    .write_data(login_write_data),
    .write_mask({32{1'b1}}),
    .read_data(login_read_data[1]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  sram_256x64 u_lun_low (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(lun_enable[0]),
    .write(lun_write[0]),
    .address(lun_address),
    .write_data(lun_write_data),
    .write_mask(lun_write_mask),
    .read_data(lun_read_data[0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  sram_256x64 u_lun_high (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(lun_enable[1]),
    .write(lun_write[1]),
    .address(lun_address),
    .write_data(lun_write_data),
    .write_mask(lun_write_mask),
    .read_data(lun_read_data[1]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  // stage 1, SRAM access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      login_s1_valid <= 1'b0;
      login_s1_port <= '0;
      login_s1_read <= 1'b0;
      login_s1_tag <= '0;
      lun_s1_valid <= 1'b0;
      lun_s1_port <= '0;
      lun_s1_read <= 1'b0;
      lun_s1_high <= 1'b0;
      lun_s1_bit <= '0;
      lun_s1_known <= 1'b0;
      lun_s1_queue <= '0;
      table_s1_valid <= 1'b0;
      table_s1_read <= 1'b0;
      table_s1_lun <= 1'b0;
      table_s1_select <= 1'b0;
    end else begin
      login_s1_valid <= login_any;
      login_s1_port <= login_port;
      login_s1_read <= login_lookup;
      login_s1_tag <= login_sid_now[23:8];
      lun_s1_valid <= lun_any;
      lun_s1_port <= lun_port;
      lun_s1_read <= lun_lookup;
      lun_s1_bit <= lun_now[5:0];
      lun_s1_known <= result_known[lun_port];
      lun_s1_queue <= result_queue[lun_port];
      table_s1_valid <= table_go;
      table_s1_read <= ~table_pending_write;
      table_s1_lun <= table_is_lun;
      if (lun_any) begin
        lun_s1_high <= lun_now[6];
      end else begin
        lun_s1_high <= table_pending_address[1];
      end
      if (table_is_lun) begin
        table_s1_select <= table_pending_address[0];
      end else begin
        table_s1_select <= table_pending_address[8];
      end
    end
  end

  // stage 2, SRAM output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      login_s2_valid <= 1'b0;
      login_s2_port <= '0;
      login_s2_read <= 1'b0;
      login_s2_tag <= '0;
      login_output <= '0;
      lun_s2_valid <= 1'b0;
      lun_s2_port <= '0;
      lun_s2_read <= 1'b0;
      lun_s2_bit <= '0;
      lun_s2_known <= 1'b0;
      lun_s2_queue <= '0;
      lun_output <= '0;
      table_s2_valid <= 1'b0;
      table_s2_lun <= 1'b0;
      table_s2_select <= 1'b0;
    end else begin
      login_s2_valid <= login_s1_valid;
      login_s2_port <= login_s1_port;
      login_s2_read <= login_s1_read;
      login_s2_tag <= login_s1_tag;
      login_output <= login_read_data;
      lun_s2_valid <= lun_s1_valid;
      lun_s2_port <= lun_s1_port;
      lun_s2_read <= lun_s1_read;
      lun_s2_bit <= lun_s1_bit;
      lun_s2_known <= lun_s1_known;
      lun_s2_queue <= lun_s1_queue;
      lun_output <= lun_s1_high ? lun_read_data[1] : lun_read_data[0];
      table_s2_valid <= table_s1_valid & table_s1_read;
      table_s2_lun <= table_s1_lun;
      table_s2_select <= table_s1_select;
    end
  end

  // compare both login ways, way 0 first
  login_entry_t way0_entry;
  login_entry_t way1_entry;
  logic way0_hit;
  logic way1_hit;
  logic login_known;
  login_entry_t hit_entry;

  assign way0_entry = login_output[0];
  assign way1_entry = login_output[1];
  assign way0_hit = way0_entry.valid & (way0_entry.sid_tag == login_s2_tag);
  assign way1_hit = way1_entry.valid & (way1_entry.sid_tag == login_s2_tag);
  assign login_known = login_s2_read & (way0_hit | way1_hit);
  assign hit_entry = way0_hit ? way0_entry : way1_entry;

  // keep the login results until their LUN requests are served
  logic [3:0] result_push;
  logic [3:0] result_tail;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      result_push[port] = login_s2_valid && login_s2_port == 2'(port);
      result_tail[port] = result_head[port] ^ result_count[port][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
      result_head <= '0;
      result_known_slot <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        result_count[port] <= result_count[port] + 2'(result_push[port]) - 2'(lun_grant[port]);
        if (lun_grant[port]) begin
          result_head[port] <= ~result_head[port];
        end
        if (result_push[port]) begin
          result_known_slot[port][result_tail[port]] <= login_known;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_initiator_slot <= '0;
      result_queue_slot <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (result_push[port]) begin
          result_initiator_slot[port][result_tail[port]] <= hit_entry.initiator;
          result_queue_slot[port][result_tail[port]] <= hit_entry.queue;
        end
      end
    end
  end

  // A port never has more than two requests or results waiting.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        assert (!(lun_push[port] && lun_count[port] == 2'd2 && !lun_grant[port]));
        assert (!(result_push[port] && result_count[port] == 2'd2 && !lun_grant[port]));
      end
    end
  end

  // drive the reply straight from the LUN output register
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      reply_valid[port] = lun_s2_valid & (lun_s2_port == 2'(port));
    end
  end

  assign reply_known = lun_s2_known;
  assign reply_permit = lun_s2_read & lun_output[lun_s2_bit];
  assign reply_queue = lun_s2_queue;

  // flag events for the counters
  assign login_lookup_event = login_s2_valid;
  assign login_miss_event = login_s2_valid & ~login_known;
  assign lun_deny_event = lun_s2_valid & lun_s2_known & ~reply_permit;

  // select the table read data
  always_comb begin
    if (table_s2_lun) begin
      table_read_data = table_s2_select ? lun_output[63:32] : lun_output[31:0];
    end else begin
      table_read_data = login_output[table_s2_select];
    end
  end

  assign table_done = table_s2_valid | (table_s1_valid & ~table_s1_read);

endmodule
