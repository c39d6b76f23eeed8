--- a/tb/belukha_fce_tb.sv
+++ b/tb/belukha_fce_tb.sv
@@ -2150,6 +2150,27 @@
     wait_quiet(2000);
     board.settle("runt reply owed at the command's result");
     check_port_counters(0);
+
+    runt_command_cases(0, 0);
+    high_initiator_commands();
+  endtask
+
+  // Initiators 64 and up on every port, with LUN 5 masked, while the initiators 64 below them permit every LUN,
+  // so a lost bit 6 of the initiator number between the login and LUN lookups changes the reason. Four commands
+  // a port with LUN 5 use both of the port's login result slots.
+  task high_initiator_commands();
+    $display("[%0d] short_commands: commands of initiators 64 to 70 with LUN 5 masked", pins.cycle);
+    for (int p = 0; p < 4; p++) begin
+      login(64 + 2 * p, port_queue(p, 0));
+      lun_all(64 + 2 * p, 1);
+      lun_set(64 + 2 * p, 5, 0);
+    end
+    config_drain();
+    for (int k = 0; k < 4; k++)
+      for (int p = 0; p < 4; p++)
+        send(p, command_frame(64 + 2 * p, 16'h0FC0 + 16'(k), 5), 0);
+    wait_quiet(2000);
+    board.settle("initiators 64 and up");
   endtask
 
   // Murphi counterexamples, each on port 0 and set 00 after its own core reset
@@ -2299,6 +2320,27 @@
     case_expect("M4 peak lookup buffer words", port_registers[0][1][20:16], 16);
     case_expect("M4 way 1 expected SEQ_CNT", set_entries[1].seq_cnt, 3);
 
+    // M4 at every offset: with queue 0 stopped, B fills the path behind the lookup buffer and starts its head
+    // about when C arrives 0 to 3 idle words behind it. C finds the buffer full and is cut whole, and B, which
+    // is held, is never cut.
+    case_start("M4 overflow while the head starts the frame before");
+    case_send(X, 1, 0, 1);
+    wait_quiet();
+    for (int offset = 0; offset < 16; offset++) begin
+      @(negedge pins.clk);
+      ready_mode[0] = 1;
+      case_send(X, 0, 16'(1 + offset), 0, 0, 0, 0, FATE_NORMAL, RX_ID_NONE, offset % 4);
+      case_send(X, 0, 16'(2 + offset), 0, 0, offset / 4, 0, FATE_CUT, RX_ID_NONE, 11);
+      while (rx_fifo[0].size() > 0)
+        @(posedge pins.clk);
+      wait_cycles(20);
+      @(negedge pins.clk);
+      ready_mode[0] = 0;
+      wait_quiet();
+    end
+    board.settle("M4 at every offset");
+    check_port_counters(0, 16, 16, 0, 0);
+
     // M5: the CRC verdict withdraws A's update before B is looked up
     case_start("M5 CRC verdict before the next lookup");
     case_send(X, 1, 0, 1);
@@ -2435,6 +2477,454 @@
       fail($sformatf("%0d case frames were never decided", case_descriptors.size()));
   endtask
 
+  // closing exchanges (release 1.1), each case on port 0 and set 00 after its own core reset
+
+  string close_name = "";
+  int close_errors_before = 0;
+  int close_failed = 0;
+
+  // the last frame of an exchange in the cases: EOFt and Last_Sequence
+  function fce_frame last_frame(logic [15:0] ox_id, logic [15:0] seq_cnt, bit bad_crc = 0,
+                                logic [15:0] rx_id = RX_ID_NONE, int payload = 0);
+    return builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, seq_cnt, ox_id, rx_id, payload, 32'h0,
+                         EOF_T_WORD, bad_crc, 1);
+  endfunction
+
+  // send a last frame, which closes its exchange when steered with reason 0, 2 or 3
+  task case_close(logic [15:0] ox_id, logic [15:0] seq_cnt, int reason, int gap = 0, int idle = 40, bit bad_crc = 0,
+                  fate_t fate = FATE_NORMAL, logic [15:0] rx_id = RX_ID_NONE, int payload = 0);
+    fce_frame frame = last_frame(ox_id, seq_cnt, bad_crc, rx_id, payload);
+    frame.fate = fate;
+    case_post(frame, reason, gap, idle);
+  endtask
+
+  // send a frame of any sequence with its EOF word and Last_Sequence
+  task case_sequence(logic [15:0] ox_id, logic [7:0] seq_id, logic [15:0] seq_cnt, logic [31:0] eof_word, bit last,
+                     int reason, int gap = 0, int idle = 40);
+    case_post(builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, seq_id, seq_cnt, ox_id, RX_ID_NONE, 0, 32'h0,
+                            eof_word, 0, last), reason, gap, idle);
+  endtask
+
+  // an opening frame or a command of the cases with Last_Sequence and EOFt
+  function fce_frame last_opening(logic [15:0] ox_id, bit command, int lun = 2);
+    return builder.build(SOF_I3, command ? 8'h06 : 8'h01, 24'h010203, 8'h08, 1, 8'h00, 16'h0000, ox_id, RX_ID_NONE, 1,
+                         {9'h0, 7'(lun), 16'h0000}, EOF_T_WORD, 0, 1);
+  endfunction
+
+  // a runt with a good CRC over its first words, ended by EOFt
+  function fce_frame runt_with_crc(fce_frame frame, int length);
+    fce_frame runt = new();
+    logic [31:0] covered [$];
+    runt.data.push_back(frame.data[0]);
+    runt.ctrl.push_back(frame.ctrl[0]);
+    for (int i = 1; i <= length - 3; i++) begin
+      covered.push_back(frame.data[i]);
+      runt.data.push_back(frame.data[i]);
+      runt.ctrl.push_back(frame.ctrl[i]);
+    end
+    runt.data.push_back(crc_word(crc32(covered)));
+    runt.ctrl.push_back(4'b0000);
+    runt.data.push_back(EOF_T_WORD);
+    runt.ctrl.push_back(4'b1000);
+    return runt;
+  endfunction
+
+  // report the last case, then reset for the next
+  task close_case(string name);
+    wait_quiet(3000);
+    board.settle(close_name == "" ? "exchange_close" : close_name);
+    if (close_name != "") begin
+      int errors = board.errors + bench_errors - close_errors_before;
+      $display("[%0d] CASE %s: %s", pins.cycle, close_name, errors == 0 ? "pass" : $sformatf("FAIL, %0d errors", errors));
+      close_failed += errors != 0;
+    end
+    close_name = name;
+    close_errors_before = board.errors + bench_errors;
+    if (name == "")
+      return;
+    core_reset_assert();
+    wait_cycles(3);
+    core_reset_release();
+    wait_sweep_done();
+    $display("[%0d] exchange_close: %s", pins.cycle, name);
+  endtask
+
+  task run_exchange_close();
+    localparam logic [15:0] X = 16'h0000;
+    localparam logic [15:0] Y = 16'h0101;
+    localparam logic [15:0] Z = 16'h0202;
+    logic [31:0] value;
+    int missing_before;
+
+    // new exchange in the closed way
+    close_case("A1 closed way taken by a new exchange");
+    case_send(X, 1, 0, 1);
+    case_send(Y, 1, 0, 1);
+    case_send(X, 0, 1, 0);
+    case_close(X, 2, 0);
+    case_send(Z, 1, 0, 1);
+    case_send(Y, 0, 1, 0);
+    case_send(X, 0, 3, 8);
+    case_send(Z, 0, 1, 0, 0, 0);
+    wait_quiet(3000);
+    check_exchange_set(0, 8'h00);
+    case_expect("A1 way 0 tag", set_entries[0].tag, exchange_tag(24'h010203, Z));
+    case_expect("A1 way 1 tag", set_entries[1].tag, exchange_tag(24'h010203, Y));
+
+    // Close the bitmap owner after a gap. The set then takes a new exchange, which starts the bitmap from zero,
+    // and the frame still missing is unknown.
+    close_case("A2 bitmap owner closed, set takes a new exchange");
+    case_send(X, 1, 0, 1);
+    case_send(Y, 1, 0, 1);
+    case_send(X, 0, 2, 2, 1);
+    case_close(X, 3, 2, 2);
+    case_send(Y, 0, 1, 0);
+    case_send(Z, 1, 0, 1);
+    case_send(X, 0, 1, 8);
+    case_send(Z, 0, 1, 0);
+    case_send(Z, 0, 3, 2, 1);
+    wait_quiet(3000);
+    check_exchange_set(0, 8'h00);
+    case_expect("A2 way 0 tag", set_entries[0].tag, exchange_tag(24'h010203, Z));
+    case_expect("A2 way 0 owner", set_entries[0].owner, 1);
+    case_expect("A2 bitmap", set_bitmap, 32'h1);
+
+    // Send the next frame of the closed exchange 0 to 15 idle words behind the close. With up to 3 it meets the
+    // close still pending, with 4 and 5 its match comes in the cycle that the slot is written, with 6 its lookup
+    // is in the cycle after, and from 7 on the close is in the SRAM. Y owns the bitmap throughout.
+    close_case("B1 close seen at every distance, other way owns the bitmap");
+    case_send(Y, 1, 0, 1);
+    case_send(X, 1, 0, 1);
+    case_send(Y, 0, 2, 2, 1);
+    for (int idle = 0; idle <= 15; idle++) begin
+      if (idle > 0)
+        case_send(X, 1, 0, 1);
+      case_send(X, 0, 1, 0);
+      case_close(X, 2, 0);
+      case_send(X, 0, 3, 8, 0, idle);
+    end
+    case_send(Y, 0, 3, 2, 2);
+    case_send(Y, 0, 1, 0);
+    wait_quiet(3000);
+    check_exchange_set(0, 8'h00);
+    case_expect("B1 way 1 valid", set_entries[1].valid, 0);
+    case_expect("B1 way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 4);
+
+    // Stop queue 0 so that the 12-word EOFt frame keeps its last words in the lookup buffer, behind the words
+    // that fill the steering queue and the output stage, while the next frame of its exchange is looked up.
+    close_case("B2 close still pending, queue stopped");
+    case_send(X, 1, 0, 1);
+    wait_quiet(3000);
+    @(negedge pins.clk);
+    ready_mode[0] = 1;
+    case_close(X, 1, 0, 0, 0, 0, FATE_NORMAL, RX_ID_NONE, 3);
+    case_send(X, 0, 2, 8, 0, 0);
+    while (rx_fifo[0].size() > 0)
+      @(posedge pins.clk);
+    wait_cycles(20);
+    reg_read(REG_STATUS, value);
+    $display("[%0d] exchange_close: queue 0 stopped, lookup buffer holds %0d words", pins.cycle, value[12:8]);
+    if (value[12:8] <= 9)
+      fail($sformatf("the lookup buffer holds %0d words, so the EOFt frame has left it", value[12:8]));
+    @(negedge pins.clk);
+    ready_mode[0] = 0;
+    wait_quiet(3000);
+    check_exchange_set(0, 8'h00);
+
+    // close with reason 3 while the other way owns the bitmap
+    close_case("C1 close while the other way owns the bitmap");
+    case_send(X, 1, 0, 1);
+    case_send(Y, 1, 0, 1);
+    case_send(Y, 0, 2, 2, 1);
+    case_close(X, 3, 3, 2);
+    case_send(Y, 0, 3, 2, 2, 0);
+    case_send(X, 0, 4, 8);
+    case_send(X, 0, 1, 8, 0, 0);
+    case_send(Y, 0, 1, 0);
+    wait_quiet(3000);
+    check_exchange_set(0, 8'h00);
+    case_expect("C1 way 1 expected SEQ_CNT", set_entries[1].seq_cnt, 4);
+    case_expect("C1 way 1 owner", set_entries[1].owner, 0);
+
+    // bad CRC and runt
+    close_case("D1 EOFt with a bad CRC and on a runt");
+    case_send(X, 1, 0, 1);
+    case_close(X, 1, 0, 0, 40, 1);
+    case_send(X, 0, 1, 0, 0, 0);
+    send(0, runt_with_crc(last_frame(X, 2), 8), 40);
+    case_send(X, 0, 2, 0, 0, 0);
+    case_send(X, 0, 3, 0);
+    wait_quiet(3000);
+    check_port_counters(0);
+    case_expect("D1 CRC_ERRORS", port_registers[0][7], 1);
+    case_expect("D1 RUNTS", port_registers[0][8], 1);
+
+    // cut whole, as in M4
+    close_case("D2 EOFt on a cut frame");
+    missing_before = board.missing[0][0];
+    case_send(Y, 1, 0, 1);
+    case_send(X, 1, 0, 1);
+    wait_quiet(3000);
+    @(negedge pins.clk);
+    ready_mode[0] = 1;
+    case_send(Y, 0, 1, 0);
+    while (rx_fifo[0].size() > 0)
+      @(posedge pins.clk);
+    wait_cycles(30);
+    case_send(X, 0, 1, 0, 0, 0);
+    case_close(X, 2, 0, 0, 0, 0, FATE_CUT);
+    while (rx_fifo[0].size() > 0)
+      @(posedge pins.clk);
+    wait_cycles(23);
+    @(negedge pins.clk);
+    ready_mode[0] = 0;
+    wait_quiet(3000);
+    case_send(X, 0, 2, 0);
+    case_send(X, 0, 3, 0, 0, 0);
+    wait_quiet(3000);
+    board.settle("D2");
+    check_port_counters(0, 1, 1, 0, 0);
+    case_expect("D2 frames missing", board.missing[0][0] - missing_before, 1);
+
+    // opening, late, alias and denied frames
+    close_case("E1 opening, late, alias and denied frames with EOFt");
+    case_login();
+    case_post(last_opening(X, 1), 1);
+    case_send(X, 0, 1, 0, 0, 0);
+    case_send(X, 0, 2, 0);
+    case_close(X, 1, 4);
+    case_send(X, 0, 3, 0, 0, 0);
+    case_post(last_opening(Y, 0), 1);
+    case_send(Y, 0, 1, 0, 0, 0);
+    case_send(X, 0, 4, 0, 0, 40, 0, FATE_NORMAL, 16'h0042);
+    case_close(X, 5, 9, 0, 40, 0, FATE_NORMAL, 16'h0099);
+    case_send(X, 0, 5, 0, 0, 0, 0, FATE_NORMAL, 16'h0042);
+    case_post(last_opening(X, 1, 9), 12);
+    case_send(X, 0, 6, 0, 0, 0, 0, FATE_NORMAL, 16'h0042);
+    wait_quiet(3000);
+    check_exchange_set(0, 8'h00);
+    case_expect("E1 way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 7);
+
+    // a write of two bursts: EOFt without Last_Sequence ends the first burst's sequence only
+    close_case("F1 two bursts, EOFt ends a sequence");
+    case_login();
+    case_post(last_opening(X, 1), 1);
+    case_sequence(X, 8'h01, 16'd0, EOF_N_WORD, 0, 0);
+    case_sequence(X, 8'h01, 16'd1, EOF_T_WORD, 0, 0, 0, 0);
+    case_sequence(X, 8'h02, 16'd0, EOF_N_WORD, 0, 0, 0, 0);
+    case_sequence(X, 8'h02, 16'd1, EOF_T_WORD, 1, 0);
+    case_sequence(X, 8'h02, 16'd2, EOF_N_WORD, 0, 8, 0, 0);
+    wait_quiet(3000);
+    check_exchange_set(0, 8'h00);
+    case_expect("F1 way 0 valid", set_entries[0].valid, 0);
+
+    // only the EOFt delimiters close: 0xBC8A7575 passes as an EOF but closes nothing, 0xBCB57575 closes
+    close_case("F2 EOF delimiters of the last frame");
+    case_send(X, 1, 0, 1);
+    case_sequence(X, 8'h00, 16'd1, 32'hBC8A7575, 1, 0);
+    case_sequence(X, 8'h00, 16'd2, 32'hBCB57575, 1, 0, 0, 0);
+    case_send(X, 0, 3, 8, 0, 0);
+    wait_quiet(3000);
+
+    close_case("");
+    $display("[%0d] exchange_close: %0d cases failed", pins.cycle, close_failed);
+    if (case_descriptors.size() != 0)
+      fail($sformatf("%0d case frames were never decided", case_descriptors.size()));
+  endtask
+
+  // runt commands with a full command right behind them
+
+  int runt_waits [32];
+  int runt_waits_behind [32];
+  int runt_worst = 0;
+  int runt_worst_behind = 0;
+
+  // cycles from a frame's LUN word at the receive pins to its descriptor at the queue pins
+  function int descriptor_wait(int port, int number);
+    for (int i = board.records.size() - 1; i >= 0; i--)
+      if (board.records[i].port == port && board.records[i].number == number)
+        return int'(board.records[i].descriptor_cycle - board.records[i].lun_cycle);
+    fail($sformatf("port %0d frame %0d has no descriptor", port, number));
+    return -1;
+  endfunction
+
+  // A lone command on the port leaves both admission pointers at the next port.
+  task prime_admission(int port, int round);
+    send(port, command_frame(2 * port, 16'h0F80 + 16'(round % 64), 4), 3);
+    wait_quiet(2000);
+  endtask
+
+  // Queue one port's part of a round: idle words, up to two runt commands (length 0 for none) with idle words
+  // before each, a full command with invalid words before its word 7, and a command or data frame at once.
+  task runt_round_port(int p, int round, int lead, int idle1, int runt1, int idle2, int runt2, int command_words,
+                       int gap, bit follow_command, int follow_words, output int number);
+    int a = 2 * p;
+    logic [15:0] ox_id = {8'h70 + 8'(round / 64), 8'(round % 64) << 2};
+    send_idle(p, lead);
+    if (runt1 > 0)
+      send(p, runt_command(a, ox_id + 16'd8, runt1), idle1);
+    if (runt2 > 0)
+      send(p, runt_command(a + 1, ox_id + 16'd9, runt2), idle2);
+    number = frame_count[p];
+    send_gapped(p, command_frame(a + 1, ox_id + 16'd1, (round + p) % 128, command_words - 9), 6, gap);
+    if (follow_command)
+      send(p, command_frame(a, ox_id + 16'd3, (round + p + 7) % 128, follow_words - 9), 0);
+    else
+      send(p, data_frame(a, ox_id + 16'd2, 16'h0001, 8'h00, 16'd1, follow_words - 9), 0);
+  endtask
+
+  // wait for the round and note each full command's wait
+  task runt_round_end(int numbers [4], bit behind [4], string name);
+    wait_quiet(2000);
+    for (int p = 0; p < 4; p++) begin
+      int wait_cycles = numbers[p] < 0 ? -1 : descriptor_wait(p, numbers[p]);
+      if (wait_cycles < 0)
+        continue;
+      if (wait_cycles < 10 || wait_cycles > 16)
+        fail($sformatf("%s: port %0d command waits %0d cycles from its LUN word, outside 10 to 16", name, p, wait_cycles));
+      if (wait_cycles >= 32)
+        continue;
+      runt_waits[wait_cycles]++;
+      if (behind[p])
+        runt_waits_behind[wait_cycles]++;
+      if (wait_cycles > runt_worst || (behind[p] && wait_cycles > runt_worst_behind)) begin
+        string where = behind[p] ? "right behind a runt" : "behind no runt";
+        $display("[%0d] runt_command: %s, port %0d command %s waits %0d cycles", pins.cycle, name, p, where, wait_cycles);
+      end
+      if (wait_cycles > runt_worst)
+        runt_worst = wait_cycles;
+      if (behind[p] && wait_cycles > runt_worst_behind)
+        runt_worst_behind = wait_cycles;
+    end
+  endtask
+
+  // Every port sends a runt command of the given length after its own lead, then a 17-word command and a
+  // data frame at once. Port 0 is served last.
+  task runt_aligned_round(int length, int lead [4], int round);
+    int numbers [4];
+    bit behind [4] = '{1, 1, 1, 1};
+    prime_admission(0, round);
+    for (int p = 0; p < 4; p++)
+      runt_round_port(p, round, lead[p], 0, length, 0, 0, 17, 0, 0, 9, numbers[p]);
+    runt_round_end(numbers, behind, $sformatf("runt of %0d words, leads %0d %0d %0d %0d", length, lead[0], lead[1],
+                                              lead[2], lead[3]));
+  endtask
+
+  // Random rounds: each port sends up to two runt commands, a command of 10 to 17 words with up to three
+  // invalid words before its word 7, and a command or data frame at once.
+  task runt_random_round(int round);
+    int numbers [4];
+    bit behind [4];
+    prime_admission(random.below(4), round);
+    for (int p = 0; p < 4; p++) begin
+      int runts = random.below(3);
+      int lead = random.below(7);
+      int idle1 = random.below(2);
+      int runt1 = runts > 0 ? random.range(5, 8) : 0;
+      int idle2 = random.below(2);
+      int runt2 = runts > 1 ? random.range(5, 8) : 0;
+      int gap = random.below(4) == 0 ? random.range(1, 3) : 0;
+      int command_words = random.range(10, 17);
+      bit follow_command = random.below(2);
+      int follow_words = random.range(follow_command ? 10 : 9, 17);
+      behind[p] = runts > 0;
+      runt_round_port(p, round, lead, idle1, runt1, idle2, runt2, command_words, gap, follow_command, follow_words,
+                      numbers[p]);
+    end
+    runt_round_end(numbers, behind, $sformatf("random round %0d", round));
+  endtask
+
+  // A runt command and a full command on port 0, first alone, then with every port contending. The two replayed
+  // rounds were found by random rounds and keep a command 14 cycles from its LUN word to its descriptor: one on
+  // port 0 that follows no runt while port 3 sends two runts, and one on port 3 right behind a runt.
+  task runt_command_cases(bit sweep, int rounds);
+    int numbers [4];
+    bit behind [4];
+    int lead [4];
+    int peak = 0;
+    int cut = 0;
+    int round = 0;
+    foreach (runt_waits[i]) begin
+      runt_waits[i] = 0;
+      runt_waits_behind[i] = 0;
+    end
+    runt_worst = 0;
+    runt_worst_behind = 0;
+    $display("[%0d] runt_command: runt command and a full command, alone and with four ports contending", pins.cycle);
+
+    // alone
+    prime_admission(0, round);
+    runt_round_port(0, round++, 0, 0, 5, 0, 0, 17, 0, 0, 9, numbers[0]);
+    wait_quiet(2000);
+    begin
+      int alone = descriptor_wait(0, numbers[0]);
+      $display("[%0d] runt_command: alone, the command waits %0d cycles", pins.cycle, alone);
+      $display("FIGURE runt_command_alone %0d", alone);
+      if (alone != 10)
+        fail($sformatf("a command behind a runt on a quiet engine waits %0d cycles, the specification gives 10", alone));
+    end
+
+    // aligned runts of each length, and with every lead of 0 to 3 words on each port
+    for (int length = 5; length <= 8; length++)
+      for (int code = 0; code < (sweep ? 256 : 1); code++) begin
+        for (int p = 0; p < 4; p++)
+          lead[p] = (code >> (2 * p)) % 4;
+        runt_aligned_round(length, lead, round++);
+      end
+
+    // replayed rounds
+    prime_admission(0, round);
+    runt_round_port(0, round, 1, 0, 0, 0, 0, 12, 0, 1, 12, numbers[0]);
+    runt_round_port(1, round, 1, 0, 0, 0, 0, 14, 1, 1, 15, numbers[1]);
+    runt_round_port(2, round, 3, 0, 0, 0, 0, 11, 0, 1, 11, numbers[2]);
+    runt_round_port(3, round++, 1, 1, 8, 1, 6, 17, 2, 1, 12, numbers[3]);
+    behind = '{0, 0, 0, 1};
+    runt_round_end(numbers, behind, "replay with two runts on port 3");
+    prime_admission(3, round);
+    runt_round_port(0, round, 2, 0, 6, 1, 7, 10, 0, 0, 14, numbers[0]);
+    runt_round_port(1, round, 1, 1, 8, 0, 0, 10, 1, 0, 13, numbers[1]);
+    runt_round_port(2, round, 2, 1, 7, 0, 0, 10, 1, 0, 13, numbers[2]);
+    runt_round_port(3, round++, 3, 1, 5, 0, 0, 12, 0, 0, 13, numbers[3]);
+    behind = '{1, 1, 1, 1};
+    runt_round_end(numbers, behind, "replay with a runt on every port");
+
+    for (int k = 0; k < rounds; k++)
+      runt_random_round(round++);
+    board.settle("runt command");
+
+    // peak lookup buffer words and cut frames of every port
+    accesses.delete();
+    for (int p = 0; p < 4; p++) begin
+      accesses.push_back('{0, 16'(p) * 16'h1000 + REG_STATUS, 32'h0, 32'h0, 0});
+      accesses.push_back('{0, 16'(p) * 16'h1000 + REG_FRAMES_CUT, 32'h0, 32'h0, 0});
+    end
+    regacc_execute();
+    for (int p = 0; p < 4; p++) begin
+      $display("[%0d] runt_command: port %0d peak lookup buffer words %0d, frames cut %0d", pins.cycle, p,
+               accesses[2 * p].result[20:16], accesses[2 * p + 1].result);
+      if (accesses[2 * p].result[20:16] > peak)
+        peak = accesses[2 * p].result[20:16];
+      cut += accesses[2 * p + 1].result;
+    end
+    if (cut != 0)
+      fail($sformatf("%0d frames were cut", cut));
+    foreach (runt_waits[i])
+      if (runt_waits[i] != 0)
+        $display("runt_command: %0d commands wait %0d cycles, %0d of them right behind a runt", runt_waits[i], i,
+                 runt_waits_behind[i]);
+    $display("FIGURE runt_command_wait %0d", runt_worst);
+    $display("FIGURE runt_command_wait_behind_runt %0d", runt_worst_behind);
+    $display("FIGURE runt_command_peak_words %0d", peak);
+    $display("FIGURE runt_command_cut %0d", cut);
+  endtask
+
+  task run_runt_command();
+    int rounds = 0;
+    void'($value$plusargs("rounds=%d", rounds));
+    standard_setup();
+    runt_command_cases(1, rounds);
+  endtask
+
   // main
 
   task main();
@@ -2476,7 +2966,9 @@
       "tap_bist": watchdog_cycles = 150000;
       "review": watchdog_cycles = 300000;
       "model_cases": watchdog_cycles = 200000;
-      "short_commands": watchdog_cycles = 65000;
+      "short_commands": watchdog_cycles = 75000;
+      "exchange_close": watchdog_cycles = 150000;
+      "runt_command": watchdog_cycles = 2000000;
       default: watchdog_cycles = 1000;
     endcase
 
@@ -2496,6 +2988,8 @@
       "review": run_review();
       "model_cases": run_model_cases();
       "short_commands": run_short_commands();
+      "exchange_close": run_exchange_close();
+      "runt_command": run_runt_command();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=tap_bist",
       "+test=review",
       "+test=model_cases",
-      "+test=short_commands"
+      "+test=short_commands",
+      "+test=exchange_close"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/port_partition.json
+++ b/designs/port_partition.json
@@ -61,7 +61,8 @@
       "+test=tap_bist",
       "+test=review",
       "+test=model_cases",
-      "+test=short_commands"
+      "+test=short_commands",
+      "+test=exchange_close"
     ],
     "instance": "dut.u_port0"
   },
