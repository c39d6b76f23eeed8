// Port partition testbench

`timescale 1ns / 1ps

module partition_tb;
  import fce_pkg::*;

  localparam logic [31:0] IDLE_WORD = 32'hBC95B5B5;
  localparam logic [31:0] EOF_NORMAL_WORD = 32'hBC95D5D5;
  localparam logic [31:0] EOF_TERMINATE_WORD = 32'hBCB57575;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic [3:0] rx_ctrl = '0;
  logic rx_valid = 1'b0;
  logic [7:0] egress_request;
  logic [7:0] egress_allow = '0;
  logic egress_valid;
  logic [33:0] egress_data;
  logic admit_login_valid;
  logic [23:0] admit_login_sid;
  logic admit_lun_valid;
  logic [7:0] admit_lun;
  logic admit_reply_valid = 1'b0;
  logic admit_reply_known = 1'b0;
  logic admit_reply_permit = 1'b0;
  logic [2:0] admit_reply_queue = '0;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic reg_done;
  logic [31:0] reg_read_data;
  logic [7:0] scan_out;
  logic [2:0] bist_fail;

  port_partition dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_enable(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .rx_data(rx_data), .rx_ctrl(rx_ctrl), .rx_valid(rx_valid),
    .egress_request(egress_request), .egress_allow(egress_allow), .egress_valid(egress_valid),
    .egress_data(egress_data),
    .admit_login_valid(admit_login_valid), .admit_login_sid(admit_login_sid),
    .admit_lun_valid(admit_lun_valid), .admit_lun(admit_lun),
    .admit_reply_valid(admit_reply_valid), .admit_reply_known(admit_reply_known),
    .admit_reply_permit(admit_reply_permit), .admit_reply_queue(admit_reply_queue),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address), .reg_write_data(reg_write_data),
    .reg_done(reg_done), .reg_read_data(reg_read_data),
    .bist_enable(1'b0), .bist_write(1'b0), .bist_read(1'b0), .bist_address(8'h00), .bist_data(1'b0),
    .bist_compare(1'b0), .bist_expect(1'b0), .bist_clear(1'b0), .bist_fail(bist_fail)
  );

  always #4.165 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // frame builder
  class Frame;
    logic [7:0] sof_code = SOF_N3;
    logic [7:0] r_ctl = 8'h01;
    logic [23:0] s_id = 24'h010203;
    logic [7:0] type_code = TYPE_FCP;
    logic first_sequence = 1'b0;
    logic [7:0] seq_id = 8'h00;
    logic [15:0] seq_cnt = 16'h0000;
    logic [15:0] ox_id = 16'h0001;
    logic [15:0] rx_id = RX_ID_UNASSIGNED;
    logic [31:0] serial = 32'h0;
    logic [31:0] payload [$];
    logic corrupt = 1'b0;
    logic framing = 1'b0;
    int length = 0;
    logic [31:0] eof_word = EOF_NORMAL_WORD;

    function automatic logic [31:0] crc(input logic [31:0] body [$]);
      logic [31:0] value = 32'hFFFFFFFF;
      foreach (body[position]) begin
        for (int character = 3; character >= 0; character--) begin
          value = value ^ {24'h0, body[position][character*8 +: 8]};
          for (int step = 0; step < 8; step++) value = (value >> 1) ^ (value[0] ? 32'hEDB88320 : 32'h0);
        end
      end
      return ~value;
    endfunction

    // words 1 to N-2: header, payload and CRC word
    function automatic void body(output logic [31:0] words [$]);
      logic [31:0] value;
      words = {};
      words.push_back({r_ctl, 24'h00A0B0});
      words.push_back({8'h00, s_id});
      words.push_back({type_code, 2'b00, first_sequence, 21'h000000});
      words.push_back({seq_id, 8'h00, seq_cnt});
      words.push_back({ox_id, rx_id});
      words.push_back(serial);
      foreach (payload[position]) words.push_back(payload[position]);
      value = crc(words);
      value = {value[7:0], value[15:8], value[23:16], value[31:24]};
      if (corrupt) value[5] = ~value[5];
      words.push_back(value);
    endfunction

    function automatic int total_words();
      return (length != 0) ? length : payload.size() + 9;
    endfunction

    function automatic logic [7:0] index();
      return exchange_index(s_id, ox_id);
    endfunction

    // queue words as delivered for a steering reason
    function automatic void delivered(input logic [3:0] reason, input logic [7:0] gap, output logic [33:0] words [$]);
      logic [31:0] frame_body [$];
      body(frame_body);
      words = {};
      words.push_back({2'b01, sof_code, reason, 4'h0, gap, index()});
      foreach (frame_body[position]) words.push_back({2'b00, frame_body[position]});
      words.push_back({2'b10, (corrupt || framing) ? EOF_INVALID_WORD : eof_word});
    endfunction
  endclass

  // receive driver
  typedef struct packed {
    logic valid;
    logic control;
    logic mark;
    logic [31:0] data;
  } rx_item_t;

  rx_item_t rx_items [$];
  int mark_cycle = -1;
  int valid_gap_percent = 0;

  always @(posedge clk) begin
    rx_item_t item;
    if (rx_items.size() != 0 && !(valid_gap_percent != 0 && $urandom_range(0, 99) < valid_gap_percent)) begin
      item = rx_items.pop_front();
      rx_valid <= item.valid;
      rx_ctrl <= {item.control, 3'b000};
      rx_data <= item.data;
      if (item.mark) mark_cycle = cycle + 1;
    end else begin
      rx_valid <= (rx_items.size() == 0);
      rx_ctrl <= 4'b1000;
      rx_data <= IDLE_WORD;
    end
  end

  task automatic push_word(input logic control, input logic [31:0] data, input logic mark = 1'b0);
    rx_items.push_back('{valid: 1'b1, control: control, mark: mark, data: data});
  endtask

  task automatic send(input Frame frame, input int idles = 0, input int mark_position = -1);
    logic [31:0] frame_body [$];
    int count;
    frame.body(frame_body);
    count = frame.total_words();
    push_word(1'b1, {K28_5, SOF_SECOND, frame.sof_code, frame.sof_code});
    for (int position = 1; position < count - 1; position++) begin
      push_word(1'b0, (position - 1 < frame_body.size()) ? frame_body[position - 1] : 32'h5A5A0000 + position,
                position == mark_position);
    end
    push_word(1'b1, frame.framing ? IDLE_WORD : frame.eof_word);
    for (int idle = 0; idle < idles; idle++) push_word(1'b1, IDLE_WORD);
  endtask

  // login table and LUN mask of the top
  function automatic logic login_known(input logic [23:0] s_id);
    return s_id[23:16] != 8'hEE;
  endfunction

  function automatic logic [2:0] login_queue(input logic [23:0] s_id);
    return s_id[14:12];
  endfunction

  function automatic logic lun_permitted(input logic [6:0] lun);
    return lun < 7'd64;
  endfunction

  // admission replies, two cycles after the request plus contention
  typedef struct {
    int due;
    logic known;
    logic permit;
    logic [2:0] queue;
  } reply_t;

  reply_t replies [$];
  logic [23:0] login_sid;
  int logins = 0;
  int lun_requests = 0;
  int reply_extra = 0;
  logic reply_random = 1'b0;

  // the top takes no request while it is in reset
  always @(posedge clk) begin
    reply_t reply;
    if (admit_login_valid && rst_n) begin
      login_sid = admit_login_sid;
      logins++;
      if (logins != lun_requests + 1) fail("login request without its LUN request");
    end
    if (admit_lun_valid && rst_n) begin
      lun_requests++;
      if (logins != lun_requests) fail("LUN request without a login request");
      reply.due = cycle + 2 + (reply_random ? $urandom_range(0, 3) : reply_extra);
      reply.known = login_known(login_sid);
      reply.permit = reply.known && !admit_lun[7] && lun_permitted(admit_lun[6:0]);
      reply.queue = login_queue(login_sid);
      replies.push_back(reply);
    end
    if (replies.size() != 0 && replies[0].due == cycle + 1) begin
      reply = replies.pop_front();
      admit_reply_valid <= 1'b1;
      admit_reply_known <= reply.known;
      admit_reply_permit <= reply.permit;
      admit_reply_queue <= reply.queue;
    end else begin
      admit_reply_valid <= 1'b0;
      admit_reply_known <= 1'bx;
      admit_reply_permit <= 1'bx;
      admit_reply_queue <= 3'bxxx;
    end
  end

  // crossbar of the top: count requests, allow one counted word a cycle
  int counted [8];
  logic [7:0] stall = '0;
  logic [7:0] stale_allow = '0;
  int stall_percent = 0;
  int allowed_queue = -1;
  int previous_queue = -1;
  int round_robin = 0;
  int egress_words = 0;
  int egress_first = -1;
  int egress_last = -1;
  int request_cycle [8];

  // checker
  class Expected;
    logic [33:0] words [$];
    bit may_vanish;
    bit may_abort;
    string name;
  endclass

  Expected expected [8][$];
  logic [33:0] assembling [8][$];
  int received_frames = 0;
  int aborted_frames = 0;
  int vanished_frames = 0;

  function automatic bit same_words(input logic [33:0] a [$], input logic [33:0] b [$], input int count);
    for (int position = 0; position < count; position++) if (a[position] !== b[position]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic frame_done(input int queue);
    logic [33:0] words [$];
    Expected head;
    bit matched;
    words = assembling[queue];
    assembling[queue] = {};
    matched = 1'b0;
    while (!matched && expected[queue].size() != 0) begin
      head = expected[queue][0];
      if (words.size() == head.words.size() && same_words(words, head.words, words.size())) begin
        matched = 1'b1;
      end else if (head.may_abort && words.size() >= 2 && words.size() <= head.words.size()
                   && words[words.size() - 1] === {2'b10, EOF_ABORT_WORD}
                   && same_words(words, head.words, words.size() - 1)) begin
        matched = 1'b1;
        aborted_frames++;
      end
      if (matched) begin
        void'(expected[queue].pop_front());
        received_frames++;
      end else if (head.may_vanish) begin
        void'(expected[queue].pop_front());
        vanished_frames++;
      end else begin
        fail($sformatf("queue %0d: frame of %0d words, descriptor %h, does not match %s (descriptor %h, %0d words)",
                       queue, words.size(), words[0], head.name, head.words[0], head.words.size()));
        void'(expected[queue].pop_front());
        matched = 1'b1;
      end
    end
    if (!matched) fail($sformatf("queue %0d: unexpected frame, descriptor %h", queue, words[0]));
  endtask

  always @(posedge clk) begin
    int available [8];
    int chosen;
    // the word of the allow in the previous cycle
    if (egress_valid) begin
      egress_words++;
      if (egress_first < 0) egress_first = cycle;
      egress_last = cycle;
      if (previous_queue < 0) fail("egress word without an allow");
      else begin
        if (egress_data[32] && assembling[previous_queue].size() != 0) fail("start word inside a frame");
        if (!egress_data[32] && assembling[previous_queue].size() == 0) fail("frame without a descriptor");
        assembling[previous_queue].push_back(egress_data);
        if (egress_data[33]) frame_done(previous_queue);
      end
    end
    previous_queue = allowed_queue;

    for (int queue = 0; queue < 8; queue++) begin
      available[queue] = counted[queue] + int'(egress_request[queue] && rst_n);
      if (egress_request[queue] && request_cycle[queue] < 0) request_cycle[queue] = cycle;
    end
    chosen = -1;
    for (int offset = 0; offset < 8 && chosen < 0; offset++) begin
      int queue;
      queue = (round_robin + offset) % 8;
      if (available[queue] > 0 && !stall[queue] && !(stall_percent != 0 && $urandom_range(0, 99) < stall_percent))
        chosen = queue;
    end
    for (int queue = 0; queue < 8; queue++) counted[queue] = available[queue] - ((queue == chosen) ? 1 : 0);
    if (chosen >= 0) round_robin = (chosen + 1) % 8;
    egress_allow <= ((chosen >= 0) ? (8'h01 << chosen) : 8'h00) | stale_allow;
    allowed_queue = chosen;
  end

  function automatic void expect_frame(input int queue, input Frame frame, input logic [3:0] reason,
                                       input logic [7:0] gap = 8'h00, input bit may_vanish = 1'b0,
                                       input bit may_abort = 1'b0);
    Expected entry;
    entry = new;
    frame.delivered(reason, gap, entry.words);
    entry.may_vanish = may_vanish;
    entry.may_abort = may_abort;
    entry.name = $sformatf("serial %0d", frame.serial);
    expected[queue].push_back(entry);
  endfunction

  // register bus
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_write_data <= data;
    @(posedge clk);
    reg_valid <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!reg_done && waited < 100);
    if (!reg_done) fail($sformatf("register access %h never done", address));
    read_data = reg_read_data;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    register_access(1'b1, address, value, ignored);
  endtask

  // counters by offset
  int counter_base [12];

  task automatic snapshot_counters();
    logic [31:0] value;
    for (int offset = 2; offset < 12; offset++) begin
      read_register(12'(offset), value);
      counter_base[offset] = value;
    end
  endtask

  task automatic check_counter(input int offset, input int delta, input string name);
    logic [31:0] value;
    read_register(12'(offset), value);
    if (value != counter_base[offset] + delta)
      fail($sformatf("%s counted %0d, expected %0d", name, value - counter_base[offset], delta));
  endtask

  task automatic drain(input int quiet = 60);
    int still;
    still = 0;
    while (still < quiet) begin
      @(posedge clk);
      if (rx_items.size() != 0 || egress_valid || egress_allow != 0 || dut.u_buffer.occupancy != 0) still = 0;
      else still++;
    end
  endtask

  task automatic check_all_received(input string phase);
    for (int queue = 0; queue < 8; queue++) begin
      while (expected[queue].size() != 0) begin
        if (!expected[queue][0].may_vanish)
          fail($sformatf("%s: queue %0d never delivered %s", phase, queue, expected[queue][0].name));
        else vanished_frames++;
        void'(expected[queue].pop_front());
      end
      if (assembling[queue].size() != 0) fail($sformatf("%s: queue %0d holds part of a frame", phase, queue));
    end
  endtask

  // exchange keys
  int serial = 1;

  function automatic Frame new_frame(input logic [23:0] s_id, input logic [15:0] ox_id, input int payload_words);
    Frame frame;
    frame = new;
    frame.s_id = s_id;
    frame.ox_id = ox_id;
    frame.serial = serial;
    serial++;
    for (int position = 0; position < payload_words; position++) frame.payload.push_back($urandom);
    return frame;
  endfunction

  function automatic Frame opening(input logic [23:0] s_id, input logic [15:0] ox_id, input int payload_words);
    Frame frame;
    frame = new_frame(s_id, ox_id, payload_words);
    frame.sof_code = SOF_I3;
    frame.first_sequence = 1'b1;
    return frame;
  endfunction

  function automatic Frame command(input logic [23:0] s_id, input logic [15:0] ox_id, input logic [31:0] lun_word,
                                   input int payload_words);
    Frame frame;
    frame = opening(s_id, ox_id, payload_words);
    frame.r_ctl = R_CTL_UNSOLICITED_COMMAND;
    frame.type_code = TYPE_FCP;
    if (payload_words > 0) frame.payload[0] = lun_word;
    return frame;
  endfunction

  function automatic logic [2:0] open_queue_now();
    return dut.u_registers.open_queue;
  endfunction

  // phases
  logic [31:0] value;
  Frame frame;
  Frame follow;
  int open_queue = 0;
  int exception_queue = 7;

  task automatic phase_sweep();
    $display("phase sweep: a frame during the clearing sweep is dropped");
    frame = opening(24'h112233, 16'h0100, 2);
    send(frame);
    repeat (40) @(posedge clk);
    read_register(12'h001, value);
    if (value[0] !== 1'b1) fail("STATUS does not show the sweep");
    read_register(12'h006, value);
    if (value != 1) fail($sformatf("FRAMES_DROPPED_SWEEP is %0d", value));
    do read_register(12'h001, value); while (value[0]);
    drain();
    check_all_received("sweep");
  endtask

  task automatic phase_reasons();
    $display("phase reasons: new exchange, in order, gap, late, unknown, CONTROL");
    snapshot_counters();
    frame = opening(24'h010203, 16'h1234, 1);
    frame.seq_cnt = 16'd10;
    send(frame, 3);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);

    follow = new_frame(24'h010203, 16'h1234, 4);
    follow.seq_cnt = 16'd11;
    send(follow, 0);
    expect_frame(0, follow, REASON_IN_ORDER);

    follow = new_frame(24'h010203, 16'h1234, 0);
    follow.seq_cnt = 16'd14;
    send(follow, 1);
    expect_frame(0, follow, REASON_GAP_TRACKED, 8'd2);

    follow = new_frame(24'h010203, 16'h1234, 0);
    follow.seq_cnt = 16'd5;
    send(follow, 0);
    expect_frame(0, follow, REASON_LATE);

    follow = new_frame(24'h010203, 16'h1234, 3);
    follow.seq_cnt = 16'd12;
    send(follow, 0);
    expect_frame(0, follow, REASON_IN_ORDER);

    follow = new_frame(24'h0102FF, 16'h7777, 0);
    send(follow, 2);
    expect_frame(7, follow, REASON_UNKNOWN_EXCHANGE);
    drain();

    write_register(12'h000, 32'h0000_0035);
    read_register(12'h000, value);
    if (value != 32'h35) fail($sformatf("CONTROL reads %h", value));
    frame = opening(24'h0A0B0C, 16'h0042, 0);
    send(frame);
    expect_frame(3, frame, REASON_NEW_EXCHANGE);
    follow = new_frame(24'h0A0BFF, 16'h0042, 0);
    send(follow);
    expect_frame(5, follow, REASON_UNKNOWN_EXCHANGE);
    drain();
    write_register(12'h000, 32'h0000_0007);
    check_all_received("reasons");
    check_counter(2, 8, "FRAMES_RECEIVED");
    check_counter(3, 8, "FRAMES_STEERED");
    check_counter(9, 2, "EXCEPTIONS");
    check_counter(10, 1, "OUT_OF_ORDER");
    check_counter(11, 1, "LATE");
  endtask

  task automatic phase_crc();
    $display("phase crc: bad CRC and framing error give EOFni, and their updates are withdrawn");
    snapshot_counters();
    frame = opening(24'h020304, 16'h2222, 2);
    frame.seq_cnt = 16'd100;
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);

    // the bad frame is in order, so a committed update would make the retry late
    follow = new_frame(24'h020304, 16'h2222, 2);
    follow.seq_cnt = 16'd101;
    follow.corrupt = 1'b1;
    send(follow, 0);
    expect_frame(0, follow, REASON_IN_ORDER);

    follow = new_frame(24'h020304, 16'h2222, 2);
    follow.seq_cnt = 16'd101;
    follow.framing = 1'b1;
    send(follow, 0);
    expect_frame(0, follow, REASON_IN_ORDER);

    follow = new_frame(24'h020304, 16'h2222, 0);
    follow.seq_cnt = 16'd101;
    follow.eof_word = EOF_TERMINATE_WORD;
    send(follow, 0);
    expect_frame(0, follow, REASON_IN_ORDER);

    follow = new_frame(24'h020304, 16'h2222, 0);
    follow.seq_cnt = 16'd102;
    send(follow, 0);
    expect_frame(0, follow, REASON_IN_ORDER);
    drain();
    check_all_received("crc");
    check_counter(7, 2, "CRC_ERRORS");
    check_counter(3, 5, "FRAMES_STEERED");
  endtask

  task automatic phase_runts();
    $display("phase runts: frames of 2 to 8 words are dropped whole");
    snapshot_counters();
    for (int length = 2; length <= 8; length++) begin
      frame = opening(24'h030405, 16'h3300 + 16'(length), 0);
      frame.length = length;
      send(frame, 0);
      frame = command(24'h031405, 16'h3400 + 16'(length), 32'h0001_0000, 0);
      frame.length = length;
      send(frame, 0);
    end
    // a runt leaves no update behind, so its exchange is still unknown
    follow = new_frame(24'h030405, 16'h3308, 0);
    follow.seq_cnt = 16'd8;
    send(follow, 0);
    expect_frame(7, follow, REASON_UNKNOWN_EXCHANGE);
    frame = opening(24'h030405, 16'h3307, 0);
    frame.seq_cnt = 16'd7;
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);
    follow = new_frame(24'h030405, 16'h3307, 0);
    follow.seq_cnt = 16'd8;
    send(follow, 0);
    expect_frame(0, follow, REASON_IN_ORDER);
    drain();
    check_all_received("runts");
    check_counter(8, 14, "RUNTS");
    check_counter(2, 17, "FRAMES_RECEIVED");
    check_counter(7, 0, "CRC_ERRORS");
  endtask

  task automatic phase_commands();
    $display("phase commands: admitted, unknown source, masked, out of range, no LUN word, table full");
    snapshot_counters();
    frame = command(24'h045405, 16'h4401, 32'h0005_0000, 3);
    send(frame, 0);
    expect_frame(login_queue(24'h045405), frame, REASON_NEW_EXCHANGE);
    follow = new_frame(24'h045405, 16'h4401, 0);
    follow.seq_cnt = 16'd1;
    send(follow, 0);
    expect_frame(login_queue(24'h045405), follow, REASON_IN_ORDER);

    frame = command(24'hEE1405, 16'h4402, 32'h0005_0000, 3);
    send(frame, 0);
    expect_frame(7, frame, REASON_UNKNOWN_SOURCE);

    frame = command(24'h046405, 16'h4403, 32'h0045_0000, 3);
    send(frame, 0);
    expect_frame(7, frame, REASON_MASKED_LUN);

    frame = command(24'h046405, 16'h4404, 32'h0085_0000, 3);
    send(frame, 0);
    expect_frame(7, frame, REASON_MASKED_LUN);

    frame = command(24'h046405, 16'h4405, 32'h0, 0);
    send(frame, 0);
    expect_frame(7, frame, REASON_MASKED_LUN);

    frame = command(24'hEE6405, 16'h4406, 32'h0, 0);
    send(frame, 0);
    expect_frame(7, frame, REASON_UNKNOWN_SOURCE);

    // a denied command leaves no exchange behind
    follow = new_frame(24'h046405, 16'h4403, 0);
    send(follow, 0);
    expect_frame(7, follow, REASON_UNKNOWN_EXCHANGE);

    // table full: way 1 owns the bitmap and has its lru bit clear
    frame = opening(24'h050607, 16'h0001, 0);
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);
    frame = opening(24'h050607, 16'h0100, 0);
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);
    follow = new_frame(24'h050607, 16'h0100, 0);
    follow.seq_cnt = 16'd3;
    send(follow, 0);
    expect_frame(0, follow, REASON_GAP_TRACKED, 8'd2);
    follow = new_frame(24'h050607, 16'h0001, 0);
    follow.seq_cnt = 16'd1;
    send(follow, 0);
    expect_frame(0, follow, REASON_IN_ORDER);
    frame = command(24'h050607, 16'h0302, 32'h0001_0000, 2);
    if (frame.index() != exchange_index(24'h050607, 16'h0001)) fail("table full case uses another set");
    send(frame, 0);
    expect_frame(7, frame, REASON_TABLE_FULL);
    drain();
    check_all_received("commands");
    check_counter(9, 7, "EXCEPTIONS");
  endtask

  task automatic phase_latency();
    int descriptor_cycle;
    $display("phase latency: descriptor of a command with an immediate reply");
    drain();
    frame = command(24'h067405, 16'h6601, 32'h0003_0000, 4);
    send(frame, 0, 7);
    expect_frame(login_queue(24'h067405), frame, REASON_NEW_EXCHANGE);
    for (int queue = 0; queue < 8; queue++) request_cycle[queue] = -1;
    descriptor_cycle = -1;
    while (descriptor_cycle < 0) begin
      @(posedge clk);
      if (egress_valid && egress_data[32]) descriptor_cycle = cycle;
    end
    if (request_cycle[login_queue(24'h067405)] != mark_cycle + 6)
      fail($sformatf("egress_request %0d cycles after the LUN word, expected 6",
                     request_cycle[login_queue(24'h067405)] - mark_cycle));
    if (descriptor_cycle != mark_cycle + 8)
      fail($sformatf("descriptor in egress_data %0d cycles after the LUN word, expected 8", descriptor_cycle - mark_cycle));
    $display("  LUN word at cycle 0, egress_request at %0d, egress_data at %0d",
             request_cycle[login_queue(24'h067405)] - mark_cycle, descriptor_cycle - mark_cycle);
    drain();
    check_all_received("latency");
  endtask

  task automatic phase_back_to_back(input int frames, input bit commands);
    int words;
    logic [31:0] peak;
    $display("phase back to back: %0d frames of 9 words, %s", frames, commands ? "commands with contention" : "opening frames");
    snapshot_counters();
    reply_random = commands;
    words = egress_words;
    egress_first = -1;
    for (int count = 0; count < frames; count++) begin
      if (commands) begin
        frame = command(24'h070005 + 24'(count << 12), 16'h7000 + 16'(count), 32'h0, 0);
        expect_frame(7, frame, REASON_MASKED_LUN);
      end else begin
        frame = opening(24'h070005, 16'h7000 + 16'(count), 0);
        expect_frame(0, frame, REASON_NEW_EXCHANGE);
      end
      send(frame, 0);
    end
    drain(30);
    reply_random = 1'b0;
    check_all_received("back to back");
    check_counter(4, 0, "FRAMES_CUT");
    check_counter(3, frames, "FRAMES_STEERED");
    read_register(12'h001, peak);
    $display("  %0d words leave in %0d cycles, peak lookup buffer %0d words", egress_words - words,
             egress_last - egress_first + 1, peak[20:16]);
    if (!commands && egress_last - egress_first + 1 != egress_words - words)
      fail("back-to-back frames do not leave at one word per cycle");
  endtask

  task automatic phase_overflow();
    logic [2:0] queue;
    $display("phase overflow: frames cut whole, a frame cut after words left, abort EOF and drops");
    snapshot_counters();
    queue = 3'd0;

    // cut whole: the head frame is held by a stalled queue and the third frame finds no room
    stall[0] = 1'b1;
    frame = opening(24'h080905, 16'h8001, 0);
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);
    frame = opening(24'h080905, 16'h8002, 0);
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);
    frame = opening(24'h080905, 16'h8003, 0);
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE, 8'h00, 1'b1);
    repeat (60) @(posedge clk);
    check_counter(4, 1, "FRAMES_CUT");
    stall[0] = 1'b0;
    drain();
    check_all_received("overflow whole");
    if (vanished_frames != 1) fail($sformatf("%0d frames vanished, expected 1", vanished_frames));
    vanished_frames = 0;

    // the removed frame left no update: it opens again as new
    frame = opening(24'h080905, 16'h8003, 0);
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);
    drain();

    // cut after words left
    snapshot_counters();
    stall[0] = 1'b1;
    frame = opening(24'h081905, 16'h8101, 40);
    send(frame, 0);
    expect_frame(0, frame, REASON_NEW_EXCHANGE, 8'h00, 1'b0, 1'b1);
    follow = opening(24'h081905, 16'h8102, 0);
    send(follow, 0);
    expect_frame(0, follow, REASON_NEW_EXCHANGE, 8'h00, 1'b1);
    follow = new_frame(24'h0819FF, 16'h8103, 0);
    send(follow, 0);
    expect_frame(7, follow, REASON_UNKNOWN_EXCHANGE);
    repeat (80) @(posedge clk);
    check_counter(4, 1, "FRAMES_CUT");
    check_counter(5, 1, "FRAMES_DROPPED_ABORT");
    aborted_frames = 0;
    stall[0] = 1'b0;
    repeat (20) @(posedge clk);
    // after the abort EOF the queue takes frames again
    follow = opening(24'h081905, 16'h8102, 0);
    send(follow, 0);
    expect_frame(0, follow, REASON_NEW_EXCHANGE);
    drain();
    check_all_received("overflow partial");
    if (aborted_frames != 1) fail($sformatf("%0d frames ended with the abort EOF, expected 1", aborted_frames));
    vanished_frames = 0;
  endtask

  task automatic phase_tables();
    logic [31:0] low;
    logic [31:0] high;
    logic [7:0] set;
    int found;
    $display("phase tables: exchange entry and bitmap through the register bus");
    // the exchange that owns the bitmap sits in one of the two ways
    set = exchange_index(24'h050607, 16'h0100);
    found = 0;
    for (int way = 0; way < 2; way++) begin
      register_access(1'b0, 12'h800 + 12'(way * 12'h200) + {3'd0, set, 1'b0}, 32'h0, low);
      register_access(1'b0, 12'h800 + 12'(way * 12'h200) + {3'd0, set, 1'b1}, 32'h0, high);
      if (high[31] && high[30:13] == exchange_tag(24'h050607, 16'h0100)) begin
        found++;
        if (!high[11]) fail($sformatf("way %0d entry %h_%h does not own the bitmap", way, high, low));
      end
    end
    if (found != 1) fail($sformatf("the exchange is in %0d ways of set %h", found, set));
    register_access(1'b0, 12'hC00 + {4'd0, set}, 32'h0, low);
    if (low != 32'h0000_0002) fail($sformatf("bitmap of set %h reads %h", set, low));
    register_access(1'b0, 12'hD00, 32'h0, low);
    if (low != 0) fail("unmapped address reads nonzero");
    register_access(1'b1, 12'h003, 32'hFFFF, low);
    read_register(12'h000, low);
    if (low != 32'h07) fail($sformatf("CONTROL reads %h after a write to a counter", low));
  endtask

  // keep random exchanges out of the sets whose bitmap is owned, where an opening frame may find the table full
  function automatic logic [15:0] free_ox_id(input logic [23:0] s_id);
    logic [15:0] ox_id;
    logic [7:0] set;
    do begin
      ox_id = 16'($urandom);
      set = exchange_index(s_id, ox_id);
    end while (set == exchange_index(24'h010203, 16'h1234) || set == exchange_index(24'h050607, 16'h0100));
    return ox_id;
  endfunction

  task automatic phase_stress(input int frames, input int stall_level);
    int kind;
    int payload_words;
    bit loose;
    logic [23:0] s_id;
    logic [31:0] lun;
    $display("phase stress: %0d random frames, egress stalls %0d%%, contention, gaps", frames, stall_level);
    reply_random = 1'b1;
    stall_percent = stall_level;
    valid_gap_percent = 3;
    loose = (stall_level != 0);
    write_register(12'h000, 32'h0000_0026);
    for (int count = 0; count < frames; count++) begin
      kind = $urandom_range(0, 99);
      payload_words = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : $urandom_range(0, 4);
      s_id = {8'h10 + 8'($urandom_range(0, 15)), 8'($urandom), 8'($urandom_range(0, 254))};
      if (kind < 40) begin
        frame = opening(s_id, free_ox_id(s_id), payload_words);
        frame.corrupt = ($urandom_range(0, 19) == 0);
        frame.framing = !frame.corrupt && ($urandom_range(0, 29) == 0);
        expect_frame(2, frame, REASON_NEW_EXCHANGE, 8'h00, loose, loose);
      end else if (kind < 60) begin
        frame = new_frame({s_id[23:8], 8'hFF}, 16'($urandom), payload_words);
        frame.corrupt = ($urandom_range(0, 19) == 0);
        expect_frame(6, frame, REASON_UNKNOWN_EXCHANGE, 8'h00, loose, loose);
      end else if (kind < 90) begin
        if ($urandom_range(0, 4) == 0) s_id[23:16] = 8'hEE;
        lun = {($urandom_range(0, 9) == 0) ? 9'h100 : 9'h000, 7'($urandom), 16'h0000};
        frame = command(s_id, free_ox_id(s_id), lun, payload_words);
        frame.corrupt = ($urandom_range(0, 19) == 0);
        if (!login_known(s_id)) expect_frame(6, frame, REASON_UNKNOWN_SOURCE, 8'h00, loose, loose);
        else if (payload_words == 0 || lun[31:23] != 0 || !lun_permitted(lun[22:16]))
          expect_frame(6, frame, REASON_MASKED_LUN, 8'h00, loose, loose);
        else expect_frame(login_queue(s_id), frame, REASON_NEW_EXCHANGE, 8'h00, loose, loose);
      end else begin
        frame = ($urandom_range(0, 1) == 0) ? opening(s_id, free_ox_id(s_id), 0)
                                            : command(s_id, free_ox_id(s_id), 32'h0, 0);
        frame.length = $urandom_range(2, 8);
      end
      send(frame, ($urandom_range(0, 3) == 0) ? $urandom_range(1, 6) : 0);
      if (rx_items.size() > 200) wait (rx_items.size() < 50);
    end
    stall_percent = 0;
    valid_gap_percent = 0;
    drain(80);
    reply_random = 1'b0;
    check_all_received("stress");
    $display("  %0d frames received, %0d ended with the abort EOF, %0d vanished", received_frames, aborted_frames,
             vanished_frames);
    write_register(12'h000, 32'h0000_0007);
  endtask

  // reset at the pins
  logic [11:0] answers;
  bit reset_test = 1'b0;
  bit reset_held = 1'b0;
  bit answers_barred = 1'b0;
  int held_edges = 0;
  int held_faults = 0;
  int reg_owed = 0;

  assign answers = {egress_request, egress_valid, admit_login_valid, admit_lun_valid, reg_done};

  function automatic string answer_names(input logic [11:0] outputs);
    string names;
    names = "";
    if (outputs[11:4] != 0) names = {names, $sformatf(" egress_request %b", outputs[11:4])};
    if (outputs[3]) names = {names, " egress_valid"};
    if (outputs[2]) names = {names, " admit_login_valid"};
    if (outputs[1]) names = {names, " admit_lun_valid"};
    if (outputs[0]) names = {names, " reg_done"};
    return (names == "") ? " none" : names;
  endfunction

  task automatic held_fault(input string when);
    if (held_faults == 0) fail($sformatf("%s with rst_n low:%s", when, answer_names(answers)));
    held_faults++;
  endtask

  // watch the outputs at both clock edges and at every change between them
  always @(posedge clk or negedge clk) begin
    if (reset_held) begin
      held_edges++;
      if (answers != 0) held_fault(clk ? "high at a rising edge" : "high at a falling edge");
    end
  end

  always @(answers) begin
    if (reset_held && answers != 0) held_fault("rose between edges");
  end

  // From the release until the first frame after the sweep nothing was asked, so nothing may answer.
  always @(posedge clk) begin
    if (answers_barred && answers[11:1] != 0) begin
      fail($sformatf("answer with nothing asked since the reset:%s", answer_names({answers[11:1], 1'b0})));
      answers_barred = 1'b0;
    end
  end

  // each reg_done answers an access made since the reset
  always @(posedge clk) begin
    if (reset_test && rst_n) begin
      if (reg_done) begin
        if (reg_owed == 0) fail("reg_done for no access since the reset");
        else reg_owed--;
      end
      if (reg_valid) reg_owed++;
    end
  end

  // The top is reset by the same rst_n, so it forgets every count, reply and frame it was waiting for.
  function automatic void forget_traffic();
    for (int queue = 0; queue < 8; queue++) begin
      expected[queue].delete();
      assembling[queue].delete();
      counted[queue] = 0;
    end
    replies.delete();
    logins = 0;
    lun_requests = 0;
    previous_queue = -1;
    allowed_queue = -1;
    reg_owed = 0;
    stall = '0;
    stall_percent = 0;
    reply_random = 1'b0;
  endfunction

  // mixed traffic with random egress stalls: openings to queue 0, commands to queue 1, exceptions to queue 6
  task automatic reset_traffic(input int count);
    logic [23:0] s_id;
    for (int number = 0; number < count; number++) begin
      s_id = {8'h20 + 8'($urandom_range(0, 15)), 8'($urandom), 8'($urandom_range(0, 254))};
      case (number % 4)
        0: begin
          frame = opening(s_id, free_ox_id(s_id), $urandom_range(0, 6));
          expect_frame(0, frame, REASON_NEW_EXCHANGE, 8'h00, 1'b1, 1'b1);
        end
        1, 3: begin
          s_id[14:12] = 3'd1;
          frame = command(s_id, free_ox_id(s_id), 32'h0003_0000, (number % 4 == 1) ? 3 : 20);
          expect_frame(1, frame, REASON_NEW_EXCHANGE, 8'h00, 1'b1, 1'b1);
        end
        default: begin
          frame = new_frame({s_id[23:8], 8'hFF}, 16'($urandom), $urandom_range(0, 6));
          expect_frame(6, frame, REASON_UNKNOWN_EXCHANGE, 8'h00, 1'b1, 1'b1);
        end
      endcase
      send(frame, $urandom_range(0, 2));
    end
  endtask

  string counter_names [10] = '{"FRAMES_RECEIVED", "FRAMES_STEERED", "FRAMES_CUT", "FRAMES_DROPPED_ABORT",
                                "FRAMES_DROPPED_SWEEP", "CRC_ERRORS", "RUNTS", "EXCEPTIONS", "OUT_OF_ORDER", "LATE"};

  function automatic int held_words();
    int words;
    words = 0;
    for (int queue = 0; queue < 8; queue++) words += counted[queue];
    return words;
  endfunction

  function automatic int outstanding_frames();
    int frames;
    frames = 0;
    for (int queue = 0; queue < 8; queue++) frames += expected[queue].size();
    return frames;
  endfunction

  // Drive the read between two edges, because a task's write at an edge can reach the design at that same edge.
  // Count the edges up to reg_done.
  task automatic read_between_edges(input logic [11:0] address, output logic [31:0] data, output int cycles);
    reg_valid <= 1'b1;
    reg_write <= 1'b0;
    reg_address <= address;
    @(posedge clk);
    #1;
    reg_valid <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!reg_done && cycles < 20);
    if (!reg_done) fail($sformatf("register read %h never done", address));
    data = reg_read_data;
  endtask

  task automatic reset_mid_traffic(input int number, input string trigger, input logic [11:0] mask,
                                   input realtime fall_delay, input int hold, input realtime release_delay);
    logic [11:0] high_before;
    realtime fall_time;
    int waited;
    int stale_queue;
    int release_cycle;
    int quiet_cycles;
    int words;
    int frames;
    int owed;
    int ready;
    string stale;
    int first_latency;
    int latency;
    logic [31:0] read_value;
    logic [31:0] first_control;
    logic [31:0] control;

    // load the queues and the admission path
    write_register(12'h000, 32'h0000_0006);
    stall_percent = 50;
    reply_random = 1'b1;

    // fall between two edges while the chosen output is high and the queues hold words
    waited = 0;
    do begin
      if (rx_items.size() < 40) reset_traffic(4);
      @(posedge clk);
      #(fall_delay);
      waited++;
      reg_valid <= 1'b0;
      // keep an exchange way read going once the traffic is up, one at a time
      if (mask[0] && reg_owed == 0 && !reg_done && !reg_valid && waited > 20) begin
        reg_valid <= 1'b1;
        reg_write <= 1'b0;
        reg_address <= 12'h800 + 12'($urandom_range(0, 511));
      end
    end while (((answers & mask) == 0 || held_words() == 0) && waited < 3000);
    reg_valid <= 1'b0;
    if ((answers & mask) == 0 || held_words() == 0)
      fail($sformatf("reset %0d: %s never rose while the queues held words", number, trigger));
    high_before = answers;
    words = held_words();
    frames = outstanding_frames();
    owed = replies.size() + logins - lun_requests + int'(admit_login_valid);
    stale_queue = 0;
    for (int queue = 1; queue < 8; queue++) if (counted[queue] > counted[stale_queue]) stale_queue = queue;
    rst_n = 1'b0;
    fall_time = $realtime;
    $display("reset %0d, on %s: rst_n falls %.3f ns after an edge, high before:%s", number, trigger, fall_delay,
             answer_names(high_before));
    $display("reset %0d: %0d words in the queues, %0d frames outstanding, %0d admission replies owed",
             number, words, frames, owed);
    if (words == 0 || frames == 0) fail($sformatf("reset %0d: no traffic in flight at the fall", number));

    // the outputs must go low in the time step of the fall
    fork
      wait (answers == 0);
      #0.001;
    join_any
    disable fork;
    if ($realtime != fall_time) begin
      fail($sformatf("still high 1 ps after rst_n fell:%s", answer_names(answers)));
      held_faults = 1;
    end else begin
      held_faults = 0;
    end
    held_edges = 0;
    reset_held = 1'b1;
    forget_traffic();

    // Hold an allow of the fullest queue through the reset, which the partition must ignore. It ends with the
    // last edge in reset, because an allow in the first cycle after it would be for a word that nobody counted.
    stale_allow = 8'h01 << stale_queue;
    stale = (hold > 1) ? $sformatf(", queue %0d allowed through the last edge in reset", stale_queue) : "";

    // The link keeps sending while the partition is in reset. Just before the last edge in reset, start a
    // command whose SOF is at the pins in the first cycle after it, beside a register read.
    repeat (hold - 1) @(posedge clk);
    #1;
    stale_allow = '0;
    rx_items.delete();
    frame = command(24'h0C1D0E, 16'h0C01, 32'h0003_0000, 3);
    send(frame, 4);
    fork
      begin
        @(posedge clk);
        #(release_delay);
        rst_n = 1'b1;
        read_between_edges(12'h000, first_control, first_latency);
      end
      begin
        repeat (2) @(posedge clk);
        reset_held = 1'b0;
        answers_barred = 1'b1;
        release_cycle = cycle;
      end
    join
    if (held_faults == 0)
      $display("reset %0d: outputs low at the fall and at the %0d clock edges up to the first after the release%s",
               number, held_edges, $sformatf(", which was %.3f ns after an edge", release_delay));

    // the sweep drops the command, and no counter keeps a count from before the reset
    do read_register(12'h001, read_value); while (read_value[0]);
    ready = cycle;
    @(posedge clk);
    #(release_delay);
    read_between_edges(12'h000, control, latency);
    if (first_control != 32'h0000_0007 || first_latency != latency)
      fail($sformatf("CONTROL read in the first cycle out of reset gives %h after %0d cycles, later %h after %0d",
                     first_control, first_latency, control, latency));
    $display("reset %0d: first cycle out of reset: a command's SOF and a read of CONTROL, %h in %0d cycles%s",
             number, first_control, first_latency, stale);
    for (int offset = 2; offset < 12; offset++) begin
      read_register(12'(offset), read_value);
      if (read_value != ((offset == 2 || offset == 6) ? 1 : 0))
        fail($sformatf("%s reads %0d after the sweep", counter_names[offset - 2], read_value));
    end
    quiet_cycles = cycle - release_cycle;

    // the first request of each queue is for a frame sent after the reset
    for (int queue = 0; queue < 8; queue++) request_cycle[queue] = -1;
    frame = opening(24'h0C2D0E, free_ox_id(24'h0C2D0E), 2);
    expect_frame(0, frame, REASON_NEW_EXCHANGE);
    send(frame, 0, 1);
    follow = command(24'h0C4D0E, free_ox_id(24'h0C4D0E), 32'h0003_0000, 3);
    expect_frame(4, follow, REASON_NEW_EXCHANGE);
    send(follow, 0);
    follow = new_frame(24'h0C2DFF, 16'h0C03, 1);
    expect_frame(7, follow, REASON_UNKNOWN_EXCHANGE);
    send(follow, 0);
    answers_barred = 1'b0;
    waited = 0;
    while (outstanding_frames() != 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding_frames() != 0) begin
      fail($sformatf("reset %0d: %0d frames sent after the reset not delivered in 1000 cycles", number,
                     outstanding_frames()));
      return;
    end
    drain();
    check_all_received($sformatf("reset %0d", number));
    if (held_words() != 0) fail($sformatf("reset %0d: %0d requested words never allowed", number, held_words()));
    $display("reset %0d: no answer in the %0d cycles before the first frame after the sweep (%0d cycles long)",
             number, quiet_cycles, ready - release_cycle);
    $display("reset %0d: first request of queue 0 %0d cycles after word 1 of its frame, all frames delivered", number,
             request_cycle[0] - mark_cycle);
  endtask

  task automatic test_phases();
    phase_sweep();
    phase_reasons();
    phase_crc();
    phase_runts();
    phase_commands();
    phase_latency();
    phase_back_to_back(40, 1'b0);
    phase_back_to_back(30, 1'b1);
    phase_overflow();
    phase_tables();
    received_frames = 0;
    aborted_frames = 0;
    vanished_frames = 0;
    phase_stress(400, 0);
    received_frames = 0;
    aborted_frames = 0;
    vanished_frames = 0;
    phase_stress(600, 60);
  endtask

  // Stop at the first reset that fails, since the phases after it would only wait for a broken partition.
  task automatic test_reset();
    reset_test = 1'b1;
    do read_register(12'h001, value); while (value[0]);
    reset_mid_traffic(1, "admit_lun_valid", 12'h002, 2.9, 3, 0.3);
    if (errors == 0) phase_reasons();
    if (errors == 0) reset_mid_traffic(2, "admit_login_valid", 12'h004, 6.1, 1, 0.7);
    if (errors == 0) phase_commands();
    if (errors == 0) reset_mid_traffic(3, "egress_valid", 12'h008, 1.3, 5, 0.2);
    if (errors == 0) phase_crc();
    if (errors == 0) reset_mid_traffic(4, "egress_request", 12'hFF0, 5.0, 2, 1.1);
    if (errors == 0) phase_latency();
    if (errors == 0) reset_mid_traffic(5, "reg_done", 12'h001, 3.7, 8, 0.5);
    if (errors == 0) phase_runts();
    if (errors == 0) phase_stress(200, 30);
  endtask

  // watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "the testbench failed");
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "phases";
    $display("partition testbench, QUEUE_ENTRIES = %0d%s", QUEUE_ENTRIES, (test == "phases") ? "" : {", test ", test});
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    if (test == "phases") test_phases();
    else if (test == "reset") test_reset();
    else fail($sformatf("no test named %s", test));

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "the testbench failed");
    end
  end

endmodule
