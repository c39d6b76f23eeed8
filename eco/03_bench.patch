--- a/tb/belukha_fce_tb.sv
+++ b/tb/belukha_fce_tb.sv
@@ -2435,6 +2435,261 @@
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
   // main
 
   task main();
@@ -2477,6 +2732,7 @@
       "review": watchdog_cycles = 300000;
       "model_cases": watchdog_cycles = 200000;
       "short_commands": watchdog_cycles = 65000;
+      "exchange_close": watchdog_cycles = 150000;
       default: watchdog_cycles = 1000;
     endcase
 
@@ -2496,6 +2752,7 @@
       "review": run_review();
       "model_cases": run_model_cases();
       "short_commands": run_short_commands();
+      "exchange_close": run_exchange_close();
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
