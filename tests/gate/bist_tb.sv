// Memory BIST testbench

`timescale 1ns/1ps

module bist_tb;

  `include "chip_pins.svh"
  `include "tap_driver.svh"

  localparam realtime CLK_PERIOD = 8.33;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int SWEEP_LIMIT = 1000;
  localparam int BIST_POLLS = 200;
  localparam logic [15:0] TOP_STATUS = 16'h4000;
  localparam int SETS [3] = '{8'h00, 8'h5A, 8'hFF};
  localparam int INITIATORS [2] = '{0, 63};

  int errors = 0;
  int reads = 0;
  longint cycle = 0;
  logic [17:0] status;
  logic [31:0] value;
  logic failed;
  longint started;
  int polls = 0;
  int fault = -1;
  int flagged;
  logic [15:0] expected_flags = 16'h0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TCK_PERIOD / 2) tck = !tck;
  always @(posedge clk) cycle++;

  function automatic void error(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  task automatic wait_config_ready(string when);
    longint start = cycle;
    while (config_ready !== 1'b1 && cycle - start < SWEEP_LIMIT)
      @(posedge clk);
    if (config_ready !== 1'b1)
      error($sformatf("config_ready still %b %0d cycles %s", config_ready, SWEEP_LIMIT, when));
    else
      $display("[cycle %0d] config_ready rose %0d cycles %s", cycle, cycle - start, when);
  endtask

  // Read a table word and expect it cleared
  task automatic expect_cleared(string name, logic [15:0] address);
    logic [31:0] value;
    logic failed;
    reg_read(address, value, failed);
    reads++;
    if (failed)
      error($sformatf("REGACC read of %s at %04h did not complete", name, address));
    else if (value !== 32'h0)
      error($sformatf("%s at %04h reads %08h after BIST", name, address, value));
  endtask

  // Hold bit 0 of one memory's read data at zero, for the fail flag mapping
  initial begin
    if ($value$plusargs("fault=%d", fault)) begin
      flagged = fault;
      void'($value$plusargs("flagged=%d", flagged));
      expected_flags = 16'h1 << flagged;
      $display("[cycle %0d] memory %0d reads bit 0 as zero", cycle, fault);
      case (fault)
        0: force dut.u_port0.\u_exchange.u_way0.u_macro .A_DOUT[0] = 1'b0;
        1: force dut.u_port0.\u_exchange.u_way1.u_macro .A_DOUT[0] = 1'b0;
        2: force dut.u_port0.\u_exchange.u_bitmap.u_macro .A_DOUT[0] = 1'b0;
        3: force dut.u_port1.\u_exchange.u_way0.u_macro .A_DOUT[0] = 1'b0;
        4: force dut.u_port1.\u_exchange.u_way1.u_macro .A_DOUT[0] = 1'b0;
        5: force dut.u_port1.\u_exchange.u_bitmap.u_macro .A_DOUT[0] = 1'b0;
        6: force dut.u_port2.\u_exchange.u_way0.u_macro .A_DOUT[0] = 1'b0;
        7: force dut.u_port2.\u_exchange.u_way1.u_macro .A_DOUT[0] = 1'b0;
        8: force dut.u_port2.\u_exchange.u_bitmap.u_macro .A_DOUT[0] = 1'b0;
        9: force dut.u_port3.\u_exchange.u_way0.u_macro .A_DOUT[0] = 1'b0;
        10: force dut.u_port3.\u_exchange.u_way1.u_macro .A_DOUT[0] = 1'b0;
        11: force dut.u_port3.\u_exchange.u_bitmap.u_macro .A_DOUT[0] = 1'b0;
        12: force dut.\u_admission.u_login_way0.u_macro .A_DOUT[0] = 1'b0;
        13: force dut.\u_admission.u_login_way1.u_macro .A_DOUT[0] = 1'b0;
        14: force dut.\u_admission.u_lun_low.u_macro .A_DOUT[0] = 1'b0;
        15: force dut.\u_admission.u_lun_high.u_macro .A_DOUT[0] = 1'b0;
        default: error($sformatf("no memory %0d", fault));
      endcase
    end
  end

  initial begin
    // Reset the core and the TAP in functional mode
    queue0_ready = 1;
    scan_enable = 0;
    rst_n = 0;
    trst_n = 0;
    repeat (10) @(posedge clk);
    rst_n = 1;
    trst_n = 1;
    wait_config_ready("after reset");
    tap_reset();

    // Start a run and poll until it is done
    bist_scan(0, status);
    $display("[cycle %0d] BIST status before the run: done %b running %b fail %04h", cycle, status[17], status[16],
             status[15:0]);
    bist_scan(1, status);
    started = cycle;
    $display("[cycle %0d] BIST started", cycle);
    do begin
      repeat (20) tap_step(0, 0);
      bist_scan(0, status);
      polls++;
    end while ((status[17] !== 1'b1 || status[16] !== 1'b0) && polls < BIST_POLLS);
    $display("[cycle %0d] BIST status: done %b running %b fail %04h after %0d cycles and %0d polls", cycle, status[17],
             status[16], status[15:0], cycle - started, polls);
    if (status[17] !== 1'b1 || status[16] !== 1'b0)
      error("BIST did not finish");
    else if (status[15:0] !== expected_flags)
      error($sformatf("BIST fail flags %04h, expected %04h", status[15:0], expected_flags));

    // The run ends with a clearing sweep
    wait_config_ready("after the BIST run");
    reg_read(TOP_STATUS, value, failed);
    if (failed || value[2:0] !== 3'b100)
      error($sformatf("TOP_STATUS reads %08h after BIST, expected done and no sweep", value));

    // Read back the exchange ways, bitmaps, login ways and LUN mask words
    for (int port = 0; port < 4; port++)
      foreach (SETS[index]) begin
        for (int way = 0; way < 2; way++)
          for (int half = 0; half < 2; half++)
            expect_cleared($sformatf("port %0d exchange way %0d set %02h half %0d", port, way, SETS[index], half),
                           16'(port * 'h1000 + 'h800 + way * 'h200 + 2 * SETS[index] + half));
        expect_cleared($sformatf("port %0d bitmap set %02h", port, SETS[index]),
                       16'(port * 'h1000 + 'hC00 + SETS[index]));
      end
    foreach (SETS[index])
      for (int way = 0; way < 2; way++)
        expect_cleared($sformatf("login way %0d set %02h", way, SETS[index]), 16'('h5000 + way * 'h100 + SETS[index]));
    foreach (INITIATORS[index])
      for (int word = 0; word < 4; word++)
        expect_cleared($sformatf("LUN mask initiator %0d word %0d", INITIATORS[index], word),
                       16'('h6000 + 4 * INITIATORS[index] + word));
    $display("[cycle %0d] %0d table words read back", cycle, reads);

    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
      $error("BIST simulation failed");
    end
    $finish;
  end

endmodule
