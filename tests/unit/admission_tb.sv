// Admission unit test

module admission_tb;
  import fce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int failures = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic [3:0] login_valid = '0;
  logic [3:0][23:0] login_sid = '0;
  logic [3:0] lun_valid = '0;
  logic [3:0][7:0] lun = '0;
  logic [3:0] reply_valid;
  logic reply_known;
  logic reply_permit;
  logic [2:0] reply_queue;
  logic table_start = 1'b0;
  logic table_write = 1'b0;
  logic [15:0] table_address = '0;
  logic [31:0] table_write_data = '0;
  logic table_done;
  logic [31:0] table_read_data;
  logic sweep_active;
  logic login_lookup_event;
  logic login_miss_event;
  logic lun_deny_event;
  logic [3:0] bist_fail;

  admission dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .login_valid(login_valid),
    .login_sid(login_sid),
    .lun_valid(lun_valid),
    .lun(lun),
    .reply_valid(reply_valid),
    .reply_known(reply_known),
    .reply_permit(reply_permit),
    .reply_queue(reply_queue),
    .table_start(table_start),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .sweep_active(sweep_active),
    .login_lookup_event(login_lookup_event),
    .login_miss_event(login_miss_event),
    .lun_deny_event(lun_deny_event),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address(8'd0),
    .bist_data(1'b0),
    .bist_compare(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  // record replies as the partition input register would take them
  int reply_cycle [4];
  int reply_total [4];
  logic [4:0] reply_seen [4];
  int deny_events = 0;
  int miss_events = 0;
  int request_cycle = 0;

  always @(negedge clk) begin
    if (lun_valid != '0) request_cycle = cycle;
    for (int port = 0; port < 4; port++) begin
      if (reply_valid[port]) begin
        reply_cycle[port] = cycle;
        reply_total[port]++;
        reply_seen[port] = {reply_known, reply_permit, reply_queue};
      end
    end
    if (lun_deny_event) deny_events++;
    if (login_miss_event) miss_events++;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic table_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk) #1;
    table_start <= 1'b1;
    table_write <= write;
    table_address <= address;
    table_write_data <= data;
    @(posedge clk) #1;
    table_start <= 1'b0;
    while (!table_done) @(posedge clk) #1;
    read_data = table_read_data;
  endtask

  // Login request in cycle L, LUN request in cycle L+4 for each port in the mask.
  // Returns the cycle of the LUN request.
  task automatic command(input logic [3:0] ports, input logic [3:0][23:0] sid, input logic [3:0][7:0] lun_value, output int lun_cycle);
    @(posedge clk) #1;
    login_valid <= ports;
    login_sid <= sid;
    @(posedge clk) #1;
    login_valid <= '0;
    repeat (3) @(posedge clk) #1;
    lun_valid <= ports;
    lun <= lun_value;
    @(posedge clk) #1;
    lun_valid <= '0;
    repeat (8) @(posedge clk) #1;
    lun_cycle = request_cycle;
  endtask

  logic [31:0] read_data;
  int lun_cycle;
  int start_cycle;
  int wait_max;
  int wait_sum;

  initial begin
    $display("admission_tb: reset and sweep");
    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;
    start_cycle = cycle;
    @(posedge clk) #1;
    while (sweep_active) @(posedge clk) #1;
    check(cycle - start_cycle >= 256 && cycle - start_cycle <= 258, $sformatf("sweep took %0d cycles", cycle - start_cycle));

    // tables after the sweep read zero
    table_access(1'b0, 16'h5062, '0, read_data);
    check(read_data == 32'd0, "login entry not cleared by the sweep");

    $display("admission_tb: table writes and reads");
    // S_ID 0x123456: set 0x56^0x34 = 0x62, way 1; S_ID 0xAB0000: set 0x00, way 0
    table_access(1'b1, 16'h5162, {1'b1, 3'd3, 4'd0, 8'h21, 16'h1234}, read_data);
    table_access(1'b1, 16'h5000, {1'b1, 3'd5, 4'd0, 8'h07, 16'hAB00}, read_data);
    table_access(1'b1, 16'h6000 + 16'(4 * 8'h21) + 0, 32'h0000_0005, read_data);
    table_access(1'b1, 16'h6000 + 16'(4 * 8'h21) + 1, 32'h0001_0000, read_data);
    table_access(1'b1, 16'h6000 + 16'(4 * 8'h21) + 3, 32'h8000_0000, read_data);
    table_access(1'b1, 16'h6000 + 16'(4 * 8'h07) + 2, 32'hFFFF_FFFF, read_data);
    table_access(1'b0, 16'h5162, '0, read_data);
    check(read_data == {1'b1, 3'd3, 4'd0, 8'h21, 16'h1234}, $sformatf("login read back %h", read_data));
    table_access(1'b0, 16'h6000 + 16'(4 * 8'h21) + 0, '0, read_data);
    check(read_data == 32'h0000_0005, $sformatf("LUN word 0 read back %h", read_data));
    table_access(1'b0, 16'h6000 + 16'(4 * 8'h21) + 1, '0, read_data);
    check(read_data == 32'h0001_0000, $sformatf("LUN word 1 read back %h (write mask)", read_data));
    table_access(1'b0, 16'h6000 + 16'(4 * 8'h21) + 3, '0, read_data);
    check(read_data == 32'h8000_0000, $sformatf("LUN word 3 read back %h", read_data));

    $display("admission_tb: single requester, reply two cycles after the request");
    reply_total = '{0, 0, 0, 0};
    command(4'b0010, {4{24'h123456}}, {4{8'd2}}, lun_cycle);
    check(reply_total[1] == 1, "one reply");
    check(reply_cycle[1] == lun_cycle + 2, $sformatf("reply in cycle %0d, request in %0d", reply_cycle[1], lun_cycle));
    check(reply_seen[1] == {1'b1, 1'b1, 3'd3}, $sformatf("LUN 2 reply %b", reply_seen[1]));
    command(4'b0001, {4{24'h123456}}, {4{8'd1}}, lun_cycle);
    check(reply_cycle[0] == lun_cycle + 2 && reply_seen[0] == {1'b1, 1'b0, 3'd3}, "LUN 1 must be denied in time");
    command(4'b0100, {4{24'h123456}}, {4{8'd48}}, lun_cycle);
    check(reply_cycle[2] == lun_cycle + 2 && reply_seen[2][4:3] == 2'b11, "LUN 48 must be permitted");
    command(4'b1000, {4{24'h123456}}, {4{8'd127}}, lun_cycle);
    check(reply_cycle[3] == lun_cycle + 2 && reply_seen[3][4:3] == 2'b11, "LUN 127 must be permitted");
    command(4'b1000, {4{24'h123456}}, {4{8'd126}}, lun_cycle);
    check(reply_seen[3][4:3] == 2'b10, "LUN 126 must be denied");
    command(4'b1000, {4{24'h123456}}, {4{8'h82}}, lun_cycle);
    check(reply_cycle[3] == lun_cycle + 2 && reply_seen[3][4:3] == 2'b10, "out-of-range LUN must be denied");
    command(4'b0001, {4{24'hAB0000}}, {4{8'd70}}, lun_cycle);
    check(reply_seen[0] == {1'b1, 1'b1, 3'd5}, "way 0 entry, LUN 70 permitted");
    command(4'b0001, {4{24'h123457}}, {4{8'd2}}, lun_cycle);
    check(reply_cycle[0] == lun_cycle + 2 && reply_seen[0][4:3] == 2'b00, "unknown source");
    check(deny_events == 3, $sformatf("deny events %0d", deny_events));
    check(miss_events == 1, $sformatf("miss events %0d", miss_events));

    $display("admission_tb: four aligned requesters");
    wait_max = 0;
    wait_sum = 0;
    for (int round = 0; round < 8; round++) begin
      reply_total = '{0, 0, 0, 0};
      command(4'b1111, {24'hAB0000, 24'h123456, 24'hAB0000, 24'h123456}, {8'd70, 8'd0, 8'd32, 8'd2}, lun_cycle);
      for (int port = 0; port < 4; port++) begin
        check(reply_total[port] == 1, $sformatf("port %0d got %0d replies", port, reply_total[port]));
        check(reply_cycle[port] >= lun_cycle + 2 && reply_cycle[port] <= lun_cycle + 5, $sformatf("port %0d waited %0d cycles", port, reply_cycle[port] - lun_cycle - 2));
        if (reply_cycle[port] - lun_cycle - 2 > wait_max) wait_max = reply_cycle[port] - lun_cycle - 2;
        wait_sum += reply_cycle[port] - lun_cycle - 2;
      end
      check(reply_seen[0] == {1'b1, 1'b1, 3'd3}, "port 0 reply");
      check(reply_seen[1] == {1'b1, 1'b0, 3'd5}, "port 1 reply");
      check(reply_seen[2] == {1'b1, 1'b1, 3'd3}, "port 2 reply");
      check(reply_seen[3] == {1'b1, 1'b1, 3'd5}, "port 3 reply");
    end
    $display("admission_tb: aligned waits, max %0d, total %0d over 32 requests", wait_max, wait_sum);
    check(wait_max == 3, "the last of four aligned requests waits three cycles");

    $display("admission_tb: table write while lookups run");
    fork
      command(4'b1111, {4{24'h123456}}, {4{8'd3}}, lun_cycle);
      begin
        repeat (5) @(posedge clk) #1;
        table_access(1'b1, 16'h6000 + 16'(4 * 8'h21), 32'h0000_000D, read_data);
      end
    join
    table_access(1'b0, 16'h6000 + 16'(4 * 8'h21), '0, read_data);
    check(read_data == 32'h0000_000D, "table write during lookups");
    command(4'b0001, {4{24'h123456}}, {4{8'd3}}, lun_cycle);
    check(reply_seen[0][3] == 1'b1, "new LUN mask bit seen by a later lookup");

    if (failures == 0) $display("admission_tb: PASS");
    else $display("admission_tb: FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #200000;
    $display("admission_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
