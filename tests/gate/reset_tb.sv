// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  `include "chip_pins.svh"

  localparam realtime CLK_PERIOD = 8.33;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;
  localparam int SWEEP_LIMIT = 1000;
  localparam int SWEEP_CYCLES = 256;
  localparam int CONTROLS = 9;
  localparam string CONTROL_NAME [CONTROLS] = '{"queueN_valid", "config_ready", "tdo, scan_phase", "scan_out",
                                               "u_port0 pins", "u_port1 pins", "u_port2 pins", "u_port3 pins",
                                               "queueN_data"};

  // Fail on the control outputs, and only report the data buses and scan outputs
  localparam bit [CONTROLS-1:0] CHECKED = 9'b0_1111_0111;

  int errors = 0;
  longint cycle = 0;
  bit checking = 0;
  bit skip_reset = 0;
  longint released;
  longint first_unknown [CONTROLS];
  wire [CONTROLS-1:0] unknown;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TCK_PERIOD / 2) tck = !tck;
  always @(posedge clk) cycle++;

  // Look for unknown bits on the chip's control outputs and at each partition's control pins
  function automatic logic any_unknown_at(int port);
    case (port)
      0: return $isunknown({dut.u_port0.egress_request, dut.u_port0.egress_valid, dut.u_port0.admit_login_valid,
                            dut.u_port0.admit_lun_valid, dut.u_port0.reg_done});
      1: return $isunknown({dut.u_port1.egress_request, dut.u_port1.egress_valid, dut.u_port1.admit_login_valid,
                            dut.u_port1.admit_lun_valid, dut.u_port1.reg_done});
      2: return $isunknown({dut.u_port2.egress_request, dut.u_port2.egress_valid, dut.u_port2.admit_login_valid,
                            dut.u_port2.admit_lun_valid, dut.u_port2.reg_done});
      default: return $isunknown({dut.u_port3.egress_request, dut.u_port3.egress_valid, dut.u_port3.admit_login_valid,
                                  dut.u_port3.admit_lun_valid, dut.u_port3.reg_done});
    endcase
  endfunction

  assign unknown = {
    $isunknown({queue0_data, queue1_data, queue2_data, queue3_data, queue4_data, queue5_data, queue6_data,
                queue7_data}),
    any_unknown_at(3), any_unknown_at(2), any_unknown_at(1), any_unknown_at(0),
    $isunknown(scan_out),
    $isunknown({tdo, scan_phase}),
    $isunknown(config_ready),
    $isunknown({queue0_valid, queue1_valid, queue2_valid, queue3_valid, queue4_valid, queue5_valid, queue6_valid,
                queue7_valid})
  };

  // Check at every falling clock edge once the reset has taken hold
  always @(negedge clk)
    if (checking)
      for (int index = 0; index < CONTROLS; index++)
        if (unknown[index] && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          if (CHECKED[index]) begin
            errors++;
            $display("ERROR at cycle %0d: %s unknown", cycle, CONTROL_NAME[index]);
          end else begin
            $display("[cycle %0d] note: %s unknown", cycle, CONTROL_NAME[index]);
          end
        end

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    foreach (first_unknown[index])
      first_unknown[index] = -1;

    // Assert both resets from the start, with every other input known and the flops and SRAMs unknown
    test_mode = 0;
    scan_enable = 0;
    queue0_ready = 1;
    queue5_ready = 1;
    rst_n = skip_reset;
    trst_n = skip_reset;
    $display("[cycle %0d] %s", cycle, skip_reset ? "holding rst_n and trst_n high without a reset" :
                                                   "asserting rst_n and trst_n");
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);

    // Release both resets between clock edges, then wait for the sweep
    #(CLK_PERIOD / 4);
    rst_n = 1;
    trst_n = 1;
    released = cycle;
    $display("[cycle %0d] released rst_n and trst_n", cycle);
    while (config_ready !== 1'b1 && cycle - released < SWEEP_LIMIT)
      @(posedge clk);
    if (config_ready !== 1'b1) begin
      errors++;
      $display("ERROR at cycle %0d: config_ready is %b %0d cycles after the release", cycle, config_ready,
               cycle - released);
    end else begin
      $display("[cycle %0d] config_ready rose %0d cycles after the release", cycle, cycle - released);
      if (cycle - released < SWEEP_CYCLES) begin
        errors++;
        $display("ERROR: config_ready rose before a %0d-cycle sweep could end", SWEEP_CYCLES);
      end
    end
    repeat (20) @(posedge clk);

    foreach (CONTROL_NAME[index])
      $display("%-14s %s", CONTROL_NAME[index],
               first_unknown[index] < 0 ? "never unknown" : $sformatf("unknown from cycle %0d", first_unknown[index]));
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $error("reset simulation failed");
    end
    $finish;
  end

endmodule
