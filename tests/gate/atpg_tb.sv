// Stuck-at pattern testbench

`timescale 1ns/1ps

module atpg_tb;

  `include "chip_pins.svh"
  `include "atpg_chains.svh"
  `include "atpg_patterns.svh"

  localparam realtime TEST_CLK_PERIOD = 5.0;
  localparam realtime SAMPLE_DELAY = 1.0;
  localparam realtime CLK_HIGH = 4.165;
  localparam realtime STROBE_DELAY = 10.0;
  localparam realtime RESET_HOLD = 20.0;
  localparam int SHIFT = 0;
  localparam int CAPTURE = 1;
  localparam int RESET = 2;
  localparam int CHAIN_WORDS = PATTERN_COUNT * CHAIN_COUNT;

  bit [1:0] kind_memory [PATTERN_COUNT + 1];
  bit [INPUT_WIDTH-1:0] input_memory [PATTERN_COUNT + 1];
  bit [OUTPUT_WIDTH-1:0] output_value_memory [PATTERN_COUNT + 1];
  bit [OUTPUT_WIDTH-1:0] output_care_memory [PATTERN_COUNT + 1];
  bit [LONGEST_CHAIN-1:0] load_memory [CHAIN_WORDS + 1];
  bit [LONGEST_CHAIN-1:0] unload_value_memory [CHAIN_WORDS + 1];
  bit [LONGEST_CHAIN-1:0] unload_care_memory [CHAIN_WORDS + 1];
  bit [LONGEST_CHAIN-1:0] unload_open_memory [CHAIN_WORDS];
  bit [OUTPUT_WIDTH-1:0] output_open_memory [PATTERN_COUNT];
  bit [LONGEST_CHAIN-1:0] chain_mask [CHAIN_COUNT];

  string mode = "";

  // The file names of the open bits are kept here, because a string local to an automatic task and filled by
  // $value$plusargs makes the simulator slow down and grow by gigabytes over a run
  string open_path = "";

  int first = 0;
  int last = -1;
  int mismatch_limit = 20;
  int known_limit = 0;
  bit unmasked = 0;
  // Start of every flop and latch, which the simulator sets: X unless +initial gives 0 or 1
  string initial_state = "x";
  int progress = 0;
  int mismatches = 0;
  int known_mismatches = 0;
  int open_mismatches = 0;
  int applied = 0;
  int skipped = 0;
  longint bits_compared = 0;

  task automatic finish(string failure);
    if (failure == "" && mismatches > 0)
      failure = $sformatf("%0d of %0d bits compared mismatch (%0d of them 0 or 1), in %0d patterns", mismatches,
                          bits_compared, known_mismatches, applied);
    if (open_mismatches > 0)
      $display("atpg: %0d mismatches at bits that the planted faults may leave unknown", open_mismatches);
    // A bare verdict follows the counted one on a pass, because the make macro that runs the testbench takes
    // only a last verdict line ending in PASS as a pass
    if (failure == "") begin
      $display("ATPG PASS %0d patterns, %0d bits", applied, bits_compared);
      $display("ATPG PASS");
    end else begin
      $display("ATPG FAIL: %s", failure);
      $error("stuck-at pattern simulation failed");
    end
    $finish;
    wait (0);
  endtask

  // Count a wrong or unknown bit, print it while under the limit, and stop at the limit. A bit that the planted
  // faults may leave unknown is only noted. Known mismatches have a limit of their own.
  task automatic mismatch(int pattern, string place, logic expected, logic seen, bit open, bit cared);
    string note = cared ? "" : ", a bit the file leaves unknown";
    if (open) begin
      open_mismatches++;
      $display("OPEN pattern %0d %s: expected %b, seen %b", pattern, place, expected, seen);
      return;
    end
    mismatches++;
    if (seen === 1'b0 || seen === 1'b1)
      known_mismatches++;
    $display("MISMATCH pattern %0d %s: expected %b, seen %b%s", pattern, place, expected, seen, note);
    if (mismatches >= mismatch_limit)
      finish($sformatf("mismatch limit %0d reached at pattern %0d, %0d bits compared", mismatch_limit, pattern,
                       bits_compared));
    if (known_limit > 0 && known_mismatches >= known_limit)
      finish($sformatf("%0d mismatches of 0 or 1 at pattern %0d, %0d bits compared", known_mismatches, pattern,
                       bits_compared));
  endtask

  function automatic string flop_place(int chain, int position);
    return $sformatf("chain %0d bit %0d flop %s", chain, position, flop_name[CHAIN_START[chain] + position]);
  endfunction

  // Read the memories and require the all-ones word that closes each
  task automatic read_memories();
    $readmemh({PATTERN_FOLDER, "/kind.mem"}, kind_memory);
    $readmemh({PATTERN_FOLDER, "/inputs.mem"}, input_memory);
    $readmemh({PATTERN_FOLDER, "/output_value.mem"}, output_value_memory);
    $readmemh({PATTERN_FOLDER, "/output_care.mem"}, output_care_memory);
    $readmemh({PATTERN_FOLDER, "/load.mem"}, load_memory);
    $readmemh({PATTERN_FOLDER, "/unload_value.mem"}, unload_value_memory);
    $readmemh({PATTERN_FOLDER, "/unload_care.mem"}, unload_care_memory);
    if (kind_memory[PATTERN_COUNT] !== '1 || input_memory[PATTERN_COUNT] !== '1
        || output_value_memory[PATTERN_COUNT] !== '1 || output_care_memory[PATTERN_COUNT] !== '1
        || load_memory[CHAIN_WORDS] !== '1 || unload_value_memory[CHAIN_WORDS] !== '1
        || unload_care_memory[CHAIN_WORDS] !== '1)
      finish($sformatf("the pattern memories in %s are missing or short", PATTERN_FOLDER));
    for (int pattern = 0; pattern < PATTERN_COUNT; pattern++)
      if (kind_memory[pattern] > RESET)
        finish($sformatf("pattern %0d has no kind in %s/kind.mem", pattern, PATTERN_FOLDER));
  endtask

  // Bits that planted faults may leave unknown, as sparse memories with an address ahead of each word
  task automatic read_open_bits();
    if ($value$plusargs("open_unload=%s", open_path)) begin
      $readmemh(open_path, unload_open_memory);
      $display("atpg: bits left open by the planted faults from %s", open_path);
    end
    if ($value$plusargs("open_outputs=%s", open_path))
      $readmemh(open_path, output_open_memory);
  endtask

  function automatic void report_progress(int pattern);
    if (progress > 0 && (pattern - first + 1) % progress == 0)
      $display("[%0t] pattern %0d, %0d of %0d done, %0d mismatches, %0d bits compared", $realtime, pattern,
               pattern - first + 1, last - first + 1, mismatches, bits_compared);
  endfunction

  // Strobe every output the outputs line cares about
  task automatic compare_outputs(int pattern);
    bit [OUTPUT_WIDTH-1:0] value = output_value_memory[pattern];
    bit [OUTPUT_WIDTH-1:0] care = unmasked ? '1 : output_care_memory[pattern];
    bits_compared += $countones(care);
    if (((output_pins ^ value) & care) !== '0)
      for (int index = 0; index < OUTPUT_COUNT; index++)
        if (care[index] && output_pins[index] !== value[index])
          mismatch(pattern, $sformatf("output %s", output_name[index]), value[index], output_pins[index],
                   output_open_memory[pattern][index], output_care_memory[pattern][index]);
  endtask

  // Capture or reset window, between two shifts, with both clocks stopped low
  task automatic capture_event(int pattern);
    #(TEST_CLK_PERIOD);
    scan_enable = 0;
    apply_inputs(input_memory[pattern]);
    if (kind_memory[pattern] == CAPTURE) begin
      #(STROBE_DELAY);
      compare_outputs(pattern);
      clk = 1;
      #(CLK_HIGH);
      clk = 0;
      #(TEST_CLK_PERIOD);
    end else begin
      #(RESET_HOLD);
    end
    shift_inputs();
    #(TEST_CLK_PERIOD);
    scan_enable = 1;
    #(TEST_CLK_PERIOD);
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // serial mode

  // Compare a chain's scan_out, after a number of shifts of its phase, with the unload line of a pattern
  task automatic compare_out(int pattern, int chain, int shifts);
    int word = pattern * CHAIN_COUNT + chain;
    int position = CHAIN_LENGTH[chain] - 1 - shifts;
    if (!unload_care_memory[word][position] && !unmasked)
      return;
    bits_compared++;
    if (scan_out[chain] !== unload_value_memory[word][position])
      mismatch(pattern, flop_place(chain, position), unload_value_memory[word][position], scan_out[chain],
               unload_open_memory[word][position], unload_care_memory[word][position]);
  endtask

  // Shift one pattern in at scan_in while the last one comes out at scan_out; -1 stands for none
  task automatic shift_chains(int load_pattern, int unload_pattern);
    bit [LONGEST_CHAIN-1:0] feed [CHAIN_COUNT];
    int shifts [4] = '{default: 0};
    int phase = 0;

    // Lead each shorter chain's bits with zeros, which fall out at its scan_out
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      feed[chain] = '0;
      if (load_pattern >= 0)
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
          feed[chain][LONGEST_CHAIN - 1 - position] = load_memory[load_pattern * CHAIN_COUNT + chain][position];
      scan_in[chain] = feed[chain][0];
    end
    #(TEST_CLK_PERIOD);
    if (unload_pattern >= 0)
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        compare_out(unload_pattern, chain, 0);

    // Present each chain's next bit just after its own phase pulse, then sample its scan_out
    repeat (4 * LONGEST_CHAIN) begin
      test_clk = 1;
      #(TEST_CLK_PERIOD / 2);
      test_clk = 0;
      #(SAMPLE_DELAY);
      shifts[phase]++;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_PHASE[chain] != phase)
          continue;
        if (unload_pattern >= 0 && shifts[phase] < CHAIN_LENGTH[chain])
          compare_out(unload_pattern, chain, shifts[phase]);
        if (shifts[phase] < LONGEST_CHAIN)
          scan_in[chain] = feed[chain][shifts[phase]];
      end
      phase = (phase + 1) % 4;
      #(TEST_CLK_PERIOD / 2 - SAMPLE_DELAY);
    end
  endtask

  task automatic run_serial();
    int previous = -1;
    for (int pattern = first; pattern <= last; pattern++) begin
      shift_chains(pattern, previous);
      if (kind_memory[pattern] != SHIFT)
        capture_event(pattern);
      previous = pattern;
      applied++;
      report_progress(pattern);
    end
    shift_chains(-1, previous);
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // parallel mode

  // Compare every chain flop's Q with the unload line, bit by bit only where a chain differs
  task automatic compare_chains(int pattern);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [LONGEST_CHAIN-1:0] value = unload_value_memory[pattern * CHAIN_COUNT + chain];
      bit [LONGEST_CHAIN-1:0] care = unmasked ? chain_mask[chain] : unload_care_memory[pattern * CHAIN_COUNT + chain];
      bits_compared += $countones(care);
      if (((chain_state[chain] ^ value) & care) !== '0)
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
          if (care[position] && chain_state[chain][position] !== value[position])
            mismatch(pattern, flop_place(chain, position), value[position], chain_state[chain][position],
                     unload_open_memory[pattern * CHAIN_COUNT + chain][position],
                     unload_care_memory[pattern * CHAIN_COUNT + chain][position]);
    end
  endtask

  // Hold every chain flop's SCD at its load bit for one round of the four phases. The forces settle for a while
  // before the first pulse, so that no flop samples its SCD in the time step of the force.
  task automatic load_chains(int pattern);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      load_word[chain] = load_memory[pattern * CHAIN_COUNT + chain];
    force_load();
    #(SAMPLE_DELAY);
    repeat (4) begin
      test_clk = 1;
      #(TEST_CLK_PERIOD / 2);
      test_clk = 0;
      #(TEST_CLK_PERIOD / 2);
    end
    release_load();
  endtask

  task automatic run_parallel();
    for (int pattern = first; pattern <= last; pattern++) begin
      if (kind_memory[pattern] == SHIFT) begin
        $display("pattern %0d: shift pattern, skipped in parallel mode", pattern);
        skipped++;
      end else begin
        load_chains(pattern);
        capture_event(pattern);
        compare_chains(pattern);
        applied++;
      end
      report_progress(pattern);
    end
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // start of the sequential cells

  // A flop and a latch of the kit whose clocks never move keep the value that the simulator starts every flop and
  // latch with. +initial=0 or 1 says that the run starts them so (the simulator's option does it, the make target
  // passes both), and without it they must start unknown, as on every other run. Either way a run whose start is
  // not the one it claims stops.
  wire initial_flop_q, initial_latch_q;
  sg13g2_dfrbpq_1 initial_flop (.Q(initial_flop_q), .CLK(1'b0), .D(1'b0), .RESET_B(1'b1));
  sg13g2_dlhq_1 initial_latch (.Q(initial_latch_q), .D(1'b0), .GATE(1'b0));

  initial begin
    logic expected;
    void'($value$plusargs("initial=%s", initial_state));
    if (initial_state != "0" && initial_state != "1" && initial_state != "x")
      finish($sformatf("+initial must be 0 or 1, not '%s'", initial_state));
    expected = initial_state == "0" ? 1'b0 : initial_state == "1" ? 1'b1 : 1'bx;
    #(SAMPLE_DELAY);
    if (initial_flop_q !== expected || initial_latch_q !== expected)
      finish($sformatf("every flop and latch should start at %s, but the probe flop and latch start at %b and %b",
                       initial_state, initial_flop_q, initial_latch_q));
    if (initial_state == "x")
      $display("atpg: every flop and latch started unknown, as the probe flop and latch show");
    else
      $display("atpg: every flop and latch started at %s, as the probe flop and latch show", initial_state);
  end

  // ----------------------------------------------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    void'($value$plusargs("known_limit=%d", known_limit));
    unmasked = $test$plusargs("unmasked");
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      chain_mask[chain] = {LONGEST_CHAIN{1'b1}} >> (LONGEST_CHAIN - CHAIN_LENGTH[chain]);
    if (!$value$plusargs("last=%d", last))
      last = mode == "serial" ? first + 31 : PATTERN_COUNT - 1;
    if (!$value$plusargs("progress=%d", progress))
      progress = mode == "serial" ? 1 : 100;
    if (last >= PATTERN_COUNT)
      last = PATTERN_COUNT - 1;

    if (mode != "serial" && mode != "parallel")
      finish($sformatf("+mode must be serial or parallel, not '%s'", mode));
    if (PATTERN_COUNT == 0)
      finish($sformatf("%s holds no pattern", PATTERN_SOURCE));
    if (first < 0 || first > last)
      finish($sformatf("patterns %0d to %0d do not lie in the file's 0 to %0d", first, last, PATTERN_COUNT - 1));
    if (mismatch_limit < 1)
      finish("+mismatch_limit must be 1 or more");
    if (mode == "parallel" && !PARALLEL_LOAD)
      finish("the bench files were written for the serial mode alone and hold no forces for the parallel load");
    read_memories();
    read_open_bits();
    if ($test$plusargs("chain_tests")) begin
      last = first;
      while (last + 1 < PATTERN_COUNT && kind_memory[last + 1] == SHIFT)
        last++;
    end
    name_flops();
    name_outputs();
    $display("atpg: %s mode, patterns %0d to %0d of %0d from %s, mismatch limit %0d%s", mode, first, last,
             PATTERN_COUNT, PATTERN_SOURCE, mismatch_limit, unmasked ? ", every bit compared" : "");

    // Reset every flop, and hold the phase ring by scan_enable, with the clocks stopped
    shift_inputs();
    test_mode = 1;
    scan_enable = 0;
    rst_n = 0;
    trst_n = 0;
    #20;
    rst_n = 1;
    trst_n = 1;
    scan_enable = 1;
    #20;

    if (mode == "serial")
      run_serial();
    else
      run_parallel();
    if (skipped > 0)
      $display("atpg: %0d shift patterns skipped in parallel mode", skipped);
    if (applied == 0)
      finish("no pattern was applied");
    finish("");
  end

endmodule
