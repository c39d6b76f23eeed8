// Top-level unit test with partition stand-ins

module top_units_tb;
  import fce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n = 1'b0;
  logic [31:0] config_data = '0;
  logic config_valid = 1'b0;
  logic config_ready;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic scan_phase;
  logic [35:0] queue_data [8];
  logic [7:0] queue_valid;
  logic run_clk = 1'b1;
  logic run_tck = 1'b1;
  int cycle = 0;
  int failures = 0;

  always #5 if (run_clk) clk = ~clk;
  always #25 if (run_tck) tck = ~tck;
  always @(posedge clk) cycle <= cycle + 1;

  belukha_fce dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_data('0), .rx0_ctrl('0), .rx0_valid(1'b0),
    .rx1_data('0), .rx1_ctrl('0), .rx1_valid(1'b0),
    .rx2_data('0), .rx2_ctrl('0), .rx2_valid(1'b0),
    .rx3_data('0), .rx3_ctrl('0), .rx3_valid(1'b0),
    .queue0_data(queue_data[0]), .queue0_valid(queue_valid[0]), .queue0_ready(1'b1),
    .queue1_data(queue_data[1]), .queue1_valid(queue_valid[1]), .queue1_ready(1'b1),
    .queue2_data(queue_data[2]), .queue2_valid(queue_valid[2]), .queue2_ready(1'b1),
    .queue3_data(queue_data[3]), .queue3_valid(queue_valid[3]), .queue3_ready(1'b1),
    .queue4_data(queue_data[4]), .queue4_valid(queue_valid[4]), .queue4_ready(1'b1),
    .queue5_data(queue_data[5]), .queue5_valid(queue_valid[5]), .queue5_ready(1'b1),
    .queue6_data(queue_data[6]), .queue6_valid(queue_valid[6]), .queue6_ready(1'b1),
    .queue7_data(queue_data[7]), .queue7_valid(queue_valid[7]), .queue7_ready(1'b1),
    .config_data(config_data),
    .config_valid(config_valid),
    .config_ready(config_ready),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL at %0t ns: %s", $time, message);
    end
  endtask

  // TAP driver: inputs change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) tap_step(index == 3, code[index], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [63:0] shift_in, output logic [63:0] shift_out);
    logic unused;
    shift_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      logic bit_out;
      tap_step(index == length - 1, shift_in[index], bit_out);
      shift_out[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // REGACC: start an access, then poll until it is no longer busy
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic error);
    logic [63:0] value;
    tap_instruction(4'b1001);
    tap_data(50, {14'd0, 1'b1, write, address, data}, value);
    for (int poll = 0; poll < 50; poll++) begin
      tap_data(50, '0, value);
      if (!value[49]) break;
    end
    check(!value[49], "register access still busy");
    check(value[47:32] == address, $sformatf("REGACC address %h, expected %h", value[47:32], address));
    read_data = value[31:0];
    error = value[48];
  endtask

  task automatic config_word(input logic [31:0] word);
    @(posedge clk);
    #1;
    config_data = word;
    config_valid = 1'b1;
    do @(posedge clk); while (!config_ready);
    #1;
    config_valid = 1'b0;
  endtask

  task automatic config_write(input logic [15:0] address, input logic [31:0] data);
    config_word({4'h1, 12'h000, address});
    config_word(data);
  endtask

  // phase edges
  realtime phase_rise [4];
  int phase_edges [4];
  always @(posedge dut.shift_phase[0]) begin phase_rise[0] = $realtime; phase_edges[0]++; end
  always @(posedge dut.shift_phase[1]) begin phase_rise[1] = $realtime; phase_edges[1]++; end
  always @(posedge dut.shift_phase[2]) begin phase_rise[2] = $realtime; phase_edges[2]++; end
  always @(posedge dut.shift_phase[3]) begin phase_rise[3] = $realtime; phase_edges[3]++; end
  int port_clk_edges [4];
  int bist_cycles = 0;
  always @(posedge clk) if (dut.bist_running) bist_cycles++;
  always @(posedge dut.port_clk[1]) port_clk_edges[1]++;

  logic [63:0] value;
  logic [31:0] read_data;
  logic error;
  int reply_cycle;
  int request_cycle;

  initial begin
    $display("top_units_tb: reset");
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    check(!config_ready, "config_ready high during the sweep");

    $display("top_units_tb: TAP IDCODE and BYPASS");
    tap_reset();
    tap_data(32, '0, value);
    check(value[31:0] == 32'h0FCE0001, $sformatf("IDCODE after reset %h", value[31:0]));
    tap_instruction(4'b1111);
    tap_data(9, 64'h0AB, value);
    check(value[8:0] == {8'hAB, 1'b0}, $sformatf("BYPASS %h", value[8:0]));
    tap_instruction(4'b0110);
    tap_data(9, 64'h155, value);
    check(value[8:0] == {8'h55, 1'b0}, $sformatf("unused code as BYPASS %h", value[8:0]));
    tap_instruction(4'b0001);
    tap_data(32, '0, value);
    check(value[31:0] == 32'h0FCE0001, "IDCODE selected again");

    while (dut.sweep_active) @(posedge clk);
    @(posedge clk);
    check(config_ready, "config_ready low after the sweep");

    $display("top_units_tb: REGACC through a partition stand-in");
    register_access(1'b1, 16'h2000, 32'h0000_0035, read_data, error);
    check(!error && dut.u_port2.control == 32'h35, "CONTROL write of port 2");
    register_access(1'b0, 16'h2000, '0, read_data, error);
    check(read_data == 32'h35, $sformatf("CONTROL read of port 2 %h", read_data));
    register_access(1'b0, 16'h3005, '0, read_data, error);
    check(read_data == 32'hABC00005, $sformatf("port 3 offset 5 read %h", read_data));
    register_access(1'b0, 16'h7000, '0, read_data, error);
    check(read_data == 32'd0 && !error, "unmapped read is zero");
    register_access(1'b1, 16'h5123, 32'h8765_4321, read_data, error);
    register_access(1'b0, 16'h5123, '0, read_data, error);
    check(read_data == 32'h8765_4321, $sformatf("login entry through the TAP %h", read_data));
    register_access(1'b1, 16'h6001, 32'hCAFE_F00D, read_data, error);
    register_access(1'b0, 16'h6001, '0, read_data, error);
    check(read_data == 32'hCAFE_F00D, $sformatf("LUN word through the TAP %h", read_data));
    register_access(1'b0, 16'h6000, '0, read_data, error);
    check(read_data == 32'd0, "other half of the LUN word kept");

    $display("top_units_tb: configuration writes");
    // S_ID 0x345678: set 0x78^0x56 = 0x2E, way 0, initiator 0x42, queue 6
    config_write(16'h502E, {1'b1, 3'd6, 4'd0, 8'h42, 16'h3456});
    config_write(16'h6000 + 16'(4 * 8'h42) + 1, 32'h0000_0100);
    config_word(32'h2000_0000);
    config_write(16'h4001, 32'h1);
    config_write(16'h0001, 32'h1);
    config_write(16'h1000, 32'h0000_0017);
    repeat (10) @(posedge clk);
    check(dut.u_port1.control == 32'h17, "CONTROL of port 1 by configuration");
    register_access(1'b0, 16'h502E, '0, read_data, error);
    check(read_data == {1'b1, 3'd6, 4'd0, 8'h42, 16'h3456}, $sformatf("login entry by configuration %h", read_data));
    register_access(1'b0, 16'h4001, '0, read_data, error);
    check(read_data == 32'd3, $sformatf("CONFIG_WRITES %0d", read_data));
    register_access(1'b0, 16'h4002, '0, read_data, error);
    check(read_data == 32'd3, $sformatf("CONFIG_ERRORS %0d", read_data));

    $display("top_units_tb: command through the stand-in of port 1");
    @(posedge clk) #1;
    dut.u_port1.admit_login_valid = 1'b1;
    dut.u_port1.admit_login_sid = 24'h345678;
    @(posedge clk) #1;
    dut.u_port1.admit_login_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    dut.u_port1.admit_lun_valid = 1'b1;
    dut.u_port1.admit_lun = 8'd40;
    request_cycle = cycle;
    @(posedge clk) #1;
    dut.u_port1.admit_lun_valid = 1'b0;
    while (!dut.admit_reply_valid[1]) @(posedge clk) #1;
    reply_cycle = cycle;
    @(posedge clk) #1;
    check(reply_cycle - request_cycle == 2, $sformatf("reply %0d cycles after the request", reply_cycle - request_cycle));
    check(dut.u_port1.reply_known_seen && dut.u_port1.reply_permit_seen && dut.u_port1.reply_queue_seen == 3'd6, "LUN 40 admitted to queue 6");
    register_access(1'b0, 16'h4003, '0, read_data, error);
    check(read_data == 32'd1, $sformatf("LOGIN_LOOKUPS %0d", read_data));

    $display("top_units_tb: BIST pass");
    tap_instruction(4'b1000);
    tap_data(18, 64'h1, value);
    for (int wait_cycles = 0; wait_cycles < 20 && !dut.bist_running; wait_cycles++) @(posedge tck);
    check(dut.bist_running, "BIST did not start");
    @(posedge clk) #1;
    check(!config_ready, "config_ready high during BIST");
    for (int poll = 0; poll < 200; poll++) begin
      tap_data(18, '0, value);
      if (value[17]) break;
    end
    check(value[17:16] == 2'b10 && value[15:0] == '0, $sformatf("BIST status %b", value[17:0]));
    $display("top_units_tb: BIST run took %0d cycles", bist_cycles);
    check(bist_cycles > 2560 && bist_cycles < 2600, "March C- length");
    check(dut.sweep_active || dut.u_admission.sweep_address != 0 || config_ready, "sweep after BIST");
    while (dut.sweep_active) @(posedge clk);
    register_access(1'b0, 16'h502E, '0, read_data, error);
    check(read_data == 32'd0, "login entry cleared by the sweep after BIST");

    $display("top_units_tb: BIST with injected faults");
    dut.u_port2.bist_fail_force = 3'b100;
    force dut.u_admission.u_lun_high.macro_dout[5] = 1'b0;
    tap_instruction(4'b1000);
    tap_data(18, 64'h1, value);
    for (int poll = 0; poll < 200; poll++) begin
      tap_data(18, '0, value);
      if (value[17]) break;
    end
    release dut.u_admission.u_lun_high.macro_dout[5];
    dut.u_port2.bist_fail_force = 3'b000;
    check(value[17:0] == {2'b10, 16'h8100}, $sformatf("BIST status with faults %b", value[17:0]));
    check(value[15] && value[8], "fail flags of LUN high and port 2 bitmap");

    $display("top_units_tb: access during core reset and TAP reset alone");
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    register_access(1'b0, 16'h4000, '0, read_data, error);
    check(error && read_data == 32'd0, "access during core reset ends with error");
    check(!config_ready, "config_ready high in reset");
    rst_n = 1'b1;
    while (dut.sweep_active) @(posedge clk);
    register_access(1'b0, 16'h4000, '0, read_data, error);
    check(!error, "access after reset");
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    check(dut.core_rst_n, "core kept running through trst_n");
    config_write(16'h1000, 32'h0000_0021);
    repeat (10) @(posedge clk);
    check(dut.u_port1.control == 32'h21, "configuration during TAP reset");
    tap_data(32, '0, value);
    check(value[31:0] == 32'h0FCE0001, "IDCODE after trst_n");

    $display("top_units_tb: shift phases");
    run_clk = 1'b0;
    run_tck = 1'b0;
    #20;
    test_mode = 1'b1;
    #10;

    // run test_clk on with scan_enable low, which must leave the ring at phase 0
    for (int step = 0; step < 3; step++) begin
      test_clk = 1'b1;
      #2.5;
      test_clk = 1'b0;
      #2.5;
    end
    check(scan_phase === 1'b1, "scan_phase high with scan_enable low");
    scan_enable = 1'b1;
    #10;
    for (int index = 0; index < 4; index++) phase_edges[index] = 0;
    port_clk_edges[1] = 0;
    for (int step = 0; step < 41; step++) begin
      check(scan_phase === (step % 4 == 0), $sformatf("scan_phase %b before pulse %0d", scan_phase, step));
      test_clk = 1'b1;
      #2.5;
      test_clk = 1'b0;
      #2.5;
    end
    #1;
    for (int index = 0; index < 4; index++) begin
      check(phase_edges[index] == (index == 0 ? 11 : 10), $sformatf("phase %0d had %0d edges", index, phase_edges[index]));
    end
    check(port_clk_edges[1] == phase_edges[1], "port 1 clock follows its phase");
    check(phase_rise[1] - phase_rise[0] == 5.0 || phase_rise[1] - phase_rise[0] == -15.0, $sformatf("phase 1 rises %0.1f ns after phase 0", phase_rise[1] - phase_rise[0]));
    check(phase_rise[2] - phase_rise[1] == 5.0 || phase_rise[2] - phase_rise[1] == -15.0, "phase 2 rises 5 ns after phase 1");
    check(phase_rise[3] - phase_rise[2] == 5.0 || phase_rise[3] - phase_rise[2] == -15.0, "phase 3 rises 5 ns after phase 2");
    check(dut.shift_phase == 4'b0000, "phases low with test_clk stopped low");
    #10;
    scan_enable = 1'b0;
    check(dut.shift_phase == 4'b0000, "phases low after shift");

    if (failures == 0) $display("top_units_tb: PASS");
    else $display("top_units_tb: FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #4000000;
    $display("top_units_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
