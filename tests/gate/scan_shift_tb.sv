// Scan shift and capture testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chip_pins.svh"
  `include "scan_chains.svh"

  localparam realtime TEST_CLK_PERIOD = 5.0;
  localparam realtime SAMPLE_DELAY = 1.0;
  localparam realtime CLK_HIGH = 4.165;
  localparam int WINDOWS = 6;

  typedef enum int {
    LOAD, FLUSH, ENABLE_FALL, CAPTURE, ENABLE_RISE, UNLOAD
  } window_t;

  // Edges every flop must see in each window: a whole shift, none when scan_enable moves, one capture pulse
  localparam int EXPECTED_EDGES [WINDOWS] = '{LONGEST_CHAIN, LONGEST_CHAIN, 0, 1, 0, LONGEST_CHAIN};
  localparam string WINDOW_NAME [WINDOWS] = '{"load", "flush", "scan_enable fall", "capture",
                                              "scan_enable rise", "unload"};

  bit feed [CHAIN_COUNT][LONGEST_CHAIN];
  logic held [CHAIN_COUNT][LONGEST_CHAIN];
  int unsigned edges_at_start [CHAIN_COUNT][LONGEST_CHAIN];
  int window_edges [CHAIN_COUNT][WINDOWS];
  int bits_checked [CHAIN_COUNT];
  int through_checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int chain_errors [CHAIN_COUNT];
  int early [CHAIN_COUNT];
  int gated_in_capture [CHAIN_COUNT];
  int errors = 0;
  int unknown_captured = 0;
  int unknown_after_reset = 0;
  int phase_next = 0;
  int report_limit = 3;

  // Print the first errors of each chain, and count the rest
  function automatic void error(int chain, string text);
    errors++;
    chain_errors[chain]++;
    if (chain_errors[chain] <= report_limit)
      $display("ERROR at %0t: %s", $realtime, text);
    else if (chain_errors[chain] == report_limit + 1)
      $display("ERROR: further errors of chain %0d are counted, not printed", chain);
  endfunction

  function automatic logic expected_out(int chain, int shifts);
    int position = CHAIN_LENGTH[chain] - 1 - shifts;
    return position >= 0 ? held[chain][position] : feed[chain][shifts - CHAIN_LENGTH[chain]];
  endfunction

  // Compare a chain's scan_out with its expected bit after a number of its shift edges
  function automatic void check_out(int chain, int shifts);
    int position = CHAIN_LENGTH[chain] - 1 - shifts;
    logic expected = expected_out(chain, shifts);

    // Leave out the flops that have no reset and were never loaded
    if ($isunknown(expected))
      return;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (shifts < LONGEST_CHAIN && scan_out[chain] === expected_out(chain, shifts + 1))
        early[chain]++;
      error(chain, $sformatf("chain %0d after %0d shifts: scan_out %b, expected %b (%s)", chain, shifts,
                      scan_out[chain], expected, position >= 0 ? $sformatf("flop %0d", position)
                                                               : $sformatf("scan_in bit %0d", shifts - CHAIN_LENGTH[chain])));
    end else if (position >= 0) begin
      bits_checked[chain]++;
    end else begin
      through_checked[chain]++;
    end
  endfunction

  // Read every flop of the chains into the expected state
  function automatic void take_state();
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        held[chain][position] = chain_state[chain][position];
  endfunction

  function automatic void open_window();
    edges_at_start = chain_edges;
  endfunction

  // Check that every flop of a chain saw the window's edges, and keep the count per chain. In capture a flop behind
  // a functional clock gate whose test enable is scan_enable sees no edge while its enable is low.
  function automatic void close_window(window_t window);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int least = 1 << 30;
      int most = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int seen = chain_edges[chain][position] - edges_at_start[chain][position];
        least = seen < least ? seen : least;
        most = seen > most ? seen : most;
        if (window == CAPTURE && seen == 0)
          gated_in_capture[chain]++;
      end
      window_edges[chain][window] = most;
      if (most != EXPECTED_EDGES[window] || (least != EXPECTED_EDGES[window] && window != CAPTURE))
        error(chain, $sformatf("chain %0d, %s: flops saw %0d to %0d clock edges, expected %0d", chain,
                        WINDOW_NAME[window], least, most, EXPECTED_EDGES[window]));
    end
  endfunction

  // Shift a new random pattern in over every chain while the held state comes out
  task automatic shift(window_t window);
    int shifts [4] = '{default: 0};
    int errors_before = errors;
    $display("[%0t] %s: %0d shifts a phase", $realtime, WINDOW_NAME[window], LONGEST_CHAIN);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < LONGEST_CHAIN; bit_index++)
        feed[chain][bit_index] = $urandom;
      scan_in[chain] = feed[chain][0];
    end
    open_window();
    #(TEST_CLK_PERIOD);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      check_out(chain, 0);

    // Present each chain's next bit just after its own phase pulse, then sample its scan_out
    repeat (4 * LONGEST_CHAIN) begin
      int phase = phase_next;
      if (scan_phase !== (phase == 0))
        error(0, $sformatf("scan_phase is %b before a phase-%0d pulse", scan_phase, phase));
      test_clk = 1;
      #(TEST_CLK_PERIOD / 2);
      test_clk = 0;
      #(SAMPLE_DELAY);
      phase_next = (phase_next + 1) % 4;
      shifts[phase]++;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_PHASE[chain] != phase)
          continue;
        check_out(chain, shifts[phase]);
        if (shifts[phase] < LONGEST_CHAIN)
          scan_in[chain] = feed[chain][shifts[phase]];
      end
      #(TEST_CLK_PERIOD / 2 - SAMPLE_DELAY);
    end
    close_window(window);

    // Compare each flop with the bit that must have reached it
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (chain_state[chain][position] !== feed[chain][LONGEST_CHAIN - 1 - position])
          error(chain, $sformatf("chain %0d flop %0d holds %b after the shift, expected %b", chain, position,
                          chain_state[chain][position], feed[chain][LONGEST_CHAIN - 1 - position]));
    take_state();
    $display("[%0t] %s: done, %0d errors", $realtime, WINDOW_NAME[window], errors - errors_before);
  endtask

  // Change scan_enable with both clocks stopped low. Once it is low, test_clk runs on for three pulses, as a
  // free-running test clock may: the phase ring must stay at phase 0, so that the next shift starts on phase 0.
  task automatic set_scan_enable(bit value, window_t window);
    open_window();
    #(TEST_CLK_PERIOD);
    scan_enable = value;
    #(TEST_CLK_PERIOD);
    if (!value) begin
      repeat (3) begin
        test_clk = 1;
        #(TEST_CLK_PERIOD / 2);
        test_clk = 0;
        #(TEST_CLK_PERIOD / 2);
      end
      phase_next = 0;
    end
    if (scan_phase !== 1'b1)
      error(0, $sformatf("scan_phase is %b with scan_enable %0d and test_clk stopped", scan_phase, value));
    close_window(window);
    $display("[%0t] scan_enable %0d", $realtime, value);
  endtask

  task automatic capture();
    int changed = 0;
    open_window();
    clk = 1;
    #(CLK_HIGH);
    clk = 0;
    #(TEST_CLK_PERIOD);
    close_window(CAPTURE);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        changed += chain_state[chain][position] !== held[chain][position];
    take_state();
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if ($isunknown(held[chain][position])) begin
          unknown_captured++;
          if (unknown_captured == 1)
            error(chain, $sformatf("chain %0d flop %0d captured an unknown value", chain, position));
        end
    $display("[%0t] capture: one clk pulse, %0d flops changed, %0d unknown bits captured", $realtime, changed,
             unknown_captured);
  endtask

  function automatic void report();
    int total_bits = 0;
    $display("chain  level    phase  length  bits out  through  edges load/flush/se-fall/capture/se-rise/unload  gated");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %-7s  %5d  %6d  %8d  %7d  %-45s  %5d", chain,
               chain < 8 ? "top" : $sformatf("u_port%0d", chain / 8 - 1), CHAIN_PHASE[chain], CHAIN_LENGTH[chain],
               bits_checked[chain], through_checked[chain],
               $sformatf("%0d/%0d/%0d/%0d/%0d/%0d", window_edges[chain][LOAD], window_edges[chain][FLUSH],
                         window_edges[chain][ENABLE_FALL], window_edges[chain][CAPTURE],
                         window_edges[chain][ENABLE_RISE], window_edges[chain][UNLOAD]),
               gated_in_capture[chain]);
      total_bits += bits_checked[chain];
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (mismatches[chain] > 0)
        $display("scan: chain %0d has %0d wrong bits at scan_out, %0d of them one shift early", chain,
                 mismatches[chain], early[chain]);
    $display("scan: %0d chains, %0d bits checked at scan_out, %0d unknown bits captured", CHAIN_COUNT, total_bits,
             unknown_captured);
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("report_limit=%d", report_limit));

    // Reset every flop, and hold the phase ring by scan_enable, with the clocks stopped
    test_mode = 1;
    scan_enable = 0;
    rst_n = 0;
    trst_n = 0;
    #20;
    rst_n = 1;
    trst_n = 1;
    scan_enable = 1;
    #20;
    take_state();
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        unknown_after_reset += $isunknown(held[chain][position]);
    $display("[%0t] reset: %0d flops without reset start unknown", $realtime, unknown_after_reset);

    // Shift, capture and shift again
    shift(LOAD);
    shift(FLUSH);
    randomize_inputs();
    set_scan_enable(0, ENABLE_FALL);
    capture();
    set_scan_enable(1, ENABLE_RISE);
    shift(UNLOAD);

    report();
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift simulation failed");
    end
    $finish;
  end

endmodule
