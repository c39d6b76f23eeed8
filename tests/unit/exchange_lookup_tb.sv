// Exchange lookup unit testbench

`timescale 1ns/1ps

module exchange_lookup_tb;
  import fce_pkg::*;

  localparam int CYCLE_LIMIT = 400000;
  localparam int KEYS = 12;

  typedef struct {
    logic opens;
    logic [23:0] s_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [7:0] seq_id;
    logic [15:0] seq_cnt;
  } frame_t;

  typedef struct {
    logic [3:0] reason;
    logic [2:0] queue;
    logic [7:0] gap;
    logic [7:0] index;
  } result_t;

  typedef struct {
    int due;
    result_t result;
  } expect_t;

  typedef struct {
    logic [7:0] index;
    bit write;
    bit way;
    exchange_entry_t entry;
    logic [31:0] bitmap;
    bit bitmap_write;
    int ready;
  } update_t;

  // fates of a slot
  typedef enum int {
    FATE_COMMIT,
    FATE_WITHDRAW,
    FATE_EARLY_WITHDRAW,
    FATE_COMMAND
  } fate_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [2:0] open_queue = 3'd0;
  logic lookup_valid = 1'b0;
  logic lookup_opens = 1'b0;
  logic [23:0] lookup_s_id = '0;
  logic [15:0] lookup_ox_id = '0;
  logic [15:0] lookup_rx_id = '0;
  logic [7:0] lookup_seq_id = '0;
  logic [15:0] lookup_seq_cnt = '0;
  logic result_valid;
  logic [3:0] result_reason;
  logic [2:0] result_queue;
  logic [7:0] result_gap;
  logic [7:0] result_index;
  logic update_queue_valid = 1'b0;
  logic [2:0] update_queue = '0;
  logic update_withdraw = 1'b0;
  logic update_commit = 1'b0;
  logic table_read_valid = 1'b0;
  logic [1:0] table_read_select = '0;
  logic [7:0] table_read_set = '0;
  logic table_read_done;
  logic [63:0] table_read_data;
  logic sweep_active;
  logic bist_enable = 1'b0;
  logic bist_write = 1'b0;
  logic bist_read = 1'b0;
  logic [7:0] bist_address = '0;
  logic bist_data = 1'b0;
  logic bist_compare = 1'b0;
  logic bist_expect = 1'b0;
  logic bist_clear = 1'b0;
  logic [2:0] bist_fail;

  // 120 MHz core clock
  always #4.165 clk = ~clk;

  exchange_lookup dut (.*);

  // model tables as written to the SRAMs
  exchange_entry_t model_way0 [256];
  exchange_entry_t model_way1 [256];
  logic [31:0] model_bitmap [256];
  int last_commit [256];

  // open slots, oldest first, and the recent commits
  update_t pending [$];
  int commit_times [$];
  expect_t expected [$];

  int cycle = 0;
  int errors = 0;
  int lookups = 0;
  int commits = 0;
  int withdraws = 0;
  int reads_checked = 0;
  int reason_count [16];
  int commit_percent = 60;
  bit background_reads = 1'b0;
  bit read_busy = 1'b0;
  int read_set = -1;
  int read_select = 0;
  bit read_done_seen = 1'b0;
  logic [63:0] read_result;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stop a hung run
  initial begin
    #(CYCLE_LIMIT * 8.33);
    $error("watchdog expired at cycle %0d", cycle);
    $finish;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $error("too many errors");
      $finish;
    end
  endfunction

  // keys of a chosen set
  function automatic void make_key(input logic [7:0] index, output logic [23:0] s_id, output logic [15:0] ox_id);
    s_id = 24'($urandom);
    ox_id[15:8] = 8'($urandom);
    ox_id[7:0] = index ^ ox_id[15:8] ^ s_id[7:0] ^ s_id[15:8] ^ s_id[23:16];
  endfunction

  // another key with the same set and tag
  function automatic void make_alias(input logic [23:0] s_id, input logic [15:0] ox_id, output logic [23:0] alias_s_id, output logic [15:0] alias_ox_id);
    logic [7:0] high;
    logic [7:0] middle;
    high = 8'($urandom_range(1, 255));
    middle = {6'($urandom_range(1, 63)), 2'b00};
    alias_s_id = {s_id[23:16] ^ high, s_id[15:8] ^ middle, s_id[7:0]};
    alias_ox_id = {ox_id[15:8] ^ high, ox_id[7:0] ^ middle};
  endfunction

  // view of a set with every open slot applied
  function automatic void view(input logic [7:0] index, output exchange_entry_t ways [2], output logic [31:0] bitmap);
    ways[0] = model_way0[index];
    ways[1] = model_way1[index];
    bitmap = model_bitmap[index];
    foreach (pending[position]) begin
      if (pending[position].write && pending[position].index == index) begin
        ways[pending[position].way] = pending[position].entry;
        ways[!pending[position].way].lru = 1'b0;
        if (pending[position].bitmap_write) begin
          bitmap = pending[position].bitmap;
        end
      end
    end
  endfunction

  // the lookup rules, written out step by step
  function automatic void predict(input frame_t frame, input logic [2:0] new_queue, output result_t result, output update_t update);
    exchange_entry_t ways [2];
    exchange_entry_t entry;
    exchange_entry_t other;
    logic [31:0] bitmap;
    logic [17:0] tag;
    int hit;
    int way;
    int distance;
    int ones;

    result.index = exchange_index(frame.s_id, frame.ox_id);
    result.queue = 3'd0;
    result.gap = 8'd0;
    tag = exchange_tag(frame.s_id, frame.ox_id);
    view(result.index, ways, bitmap);
    update.index = result.index;
    update.write = 1'b0;
    update.bitmap_write = 1'b0;
    update.bitmap = '0;
    update.way = 1'b0;
    update.entry = '0;
    update.ready = 0;

    hit = -1;
    if (ways[0].valid && ways[0].tag == tag) begin
      hit = 0;
    end else if (ways[1].valid && ways[1].tag == tag) begin
      hit = 1;
    end

    if (frame.opens) begin
      way = hit;
      if (hit < 0) begin
        if (!ways[0].valid) way = 0;
        else if (!ways[1].valid) way = 1;
        else if (!ways[0].lru) way = 0;
        else if (!ways[1].lru) way = 1;
        else way = 0;
        if (ways[way].owner) begin
          result.reason = REASON_TABLE_FULL;
          return;
        end
      end
      result.reason = REASON_NEW_EXCHANGE;
      result.queue = new_queue;
      update.write = 1'b1;
      update.way = way[0];
      update.entry.valid = 1'b1;
      update.entry.tag = tag;
      update.entry.lru = 1'b1;
      update.entry.owner = 1'b0;
      update.entry.rx_id = frame.rx_id;
      update.entry.seq_id = frame.seq_id;
      update.entry.seq_cnt = frame.seq_cnt + 16'd1;
      update.entry.queue = new_queue;
      return;
    end

    if (hit < 0) begin
      result.reason = REASON_UNKNOWN_EXCHANGE;
      return;
    end
    entry = ways[hit];
    other = ways[1 - hit];
    if (entry.rx_id != 16'hFFFF && entry.rx_id != frame.rx_id) begin
      result.reason = REASON_ALIAS;
      return;
    end

    result.queue = entry.queue;
    update.write = 1'b1;
    update.way = hit[0];
    update.entry = entry;
    update.entry.lru = 1'b1;

    if (entry.seq_id != frame.seq_id) begin
      result.reason = REASON_IN_ORDER;
      update.entry.rx_id = frame.rx_id;
      update.entry.seq_id = frame.seq_id;
      update.entry.seq_cnt = frame.seq_cnt + 16'd1;
      update.entry.owner = 1'b0;
      return;
    end

    distance = (int'(frame.seq_cnt) - int'(entry.seq_cnt)) & 16'hFFFF;
    if (distance == 0) begin
      result.reason = REASON_IN_ORDER;
      update.entry.rx_id = frame.rx_id;
      if (entry.owner) begin
        ones = 0;
        while (ones < 32 && bitmap[ones]) ones++;
        update.bitmap = (ones >= 31) ? 32'd0 : (bitmap >> (ones + 1));
        update.bitmap_write = 1'b1;
        update.entry.owner = update.bitmap != 32'd0;
        update.entry.seq_cnt = frame.seq_cnt + 16'd1 + 16'(ones);
      end else begin
        update.entry.seq_cnt = frame.seq_cnt + 16'd1;
      end
    end else if (distance < 32768) begin
      update.entry.rx_id = frame.rx_id;
      result.gap = distance > 255 ? 8'd255 : 8'(distance);
      if (distance <= 32 && (entry.owner || !other.owner)) begin
        result.reason = REASON_GAP_TRACKED;
        update.bitmap = (entry.owner ? bitmap : 32'd0) | (32'd1 << (distance - 1));
        update.bitmap_write = 1'b1;
        update.entry.owner = 1'b1;
      end else begin
        // untracked: expect the next frame and let the bitmap go, leaving its contents
        result.reason = REASON_GAP_NOT_TRACKED;
        update.entry.seq_cnt = frame.seq_cnt + 16'd1;
        update.entry.owner = 1'b0;
      end
    end else begin
      result.reason = REASON_LATE;
    end
  endfunction

  // apply the oldest slot to the model tables
  function automatic void apply_oldest();
    update_t slot;
    slot = pending.pop_front();
    if (slot.write) begin
      if (slot.way) begin
        model_way1[slot.index] = slot.entry;
        model_way0[slot.index].lru = 1'b0;
      end else begin
        model_way0[slot.index] = slot.entry;
        model_way1[slot.index].lru = 1'b0;
      end
      if (slot.bitmap_write) begin
        model_bitmap[slot.index] = slot.bitmap;
      end
      last_commit[slot.index] = cycle;
    end
    commit_times.push_back(cycle);
    commits++;
  endfunction

  // slots in the unit now, counting commits that may still wait for the port
  function automatic int occupancy();
    int recent;
    recent = 0;
    foreach (commit_times[position]) begin
      if (commit_times[position] >= cycle - 3) recent++;
    end
    return pending.size() + recent;
  endfunction

  function automatic void clear_model();
    for (int set = 0; set < 256; set++) begin
      model_way0[set] = '0;
      model_way1[set] = '0;
      model_bitmap[set] = '0;
      last_commit[set] = -100;
    end
    pending.delete();
    commit_times.delete();
  endfunction

  // commit the oldest slot when it is ready
  function automatic bit commit_ready();
    if (pending.size() == 0) return 1'b0;
    if (pending[0].ready < 0 || pending[0].ready > cycle) return 1'b0;
    if (read_busy && int'(pending[0].index) == read_set) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void try_commit(input bit force_commit);
    if (!commit_ready()) return;
    if (!force_commit && $urandom_range(99) >= commit_percent) return;
    update_commit = 1'b1;
    apply_oldest();
  endfunction

  // check results at every cycle
  function automatic void check_result();
    expect_t item;
    if (expected.size() != 0 && expected[0].due < cycle) begin
      item = expected.pop_front();
      fail($sformatf("missing result due at cycle %0d", item.due));
    end
    if (!result_valid) return;
    if (expected.size() == 0 || expected[0].due != cycle) begin
      fail("result without a lookup five cycles earlier");
      return;
    end
    item = expected.pop_front();
    reason_count[result_reason]++;
    if (result_reason !== item.result.reason || result_queue !== item.result.queue || result_gap !== item.result.gap || result_index !== item.result.index) begin
      fail($sformatf("result reason %0d queue %0d gap %0d index %0d, expected %0d %0d %0d %0d", result_reason, result_queue, result_gap, result_index, item.result.reason, item.result.queue, item.result.gap, item.result.index));
    end
  endfunction

  function automatic logic [63:0] model_word(input int select, input int set);
    case (select)
      0: return model_way0[set];
      1: return model_way1[set];
      default: return {32'd0, model_bitmap[set]};
    endcase
  endfunction

  // reads in the background on quiet sets
  function automatic void background_read();
    int set;
    if (read_busy) begin
      if (table_read_done) begin
        read_busy = 1'b0;
        reads_checked++;
        if (table_read_data !== model_word(read_select, read_set)) begin
          fail($sformatf("background read of set %0d table %0d gave %h, expected %h", read_set, read_select, table_read_data, model_word(read_select, read_set)));
        end
        read_set = -1;
      end
      return;
    end
    if (!background_reads || $urandom_range(99) >= 20) return;
    set = $urandom_range(255);
    if (last_commit[set] > cycle - 8) return;
    foreach (pending[position]) begin
      if (int'(pending[position].index) == set) return;
    end
    read_set = set;
    read_select = $urandom_range(2);
    read_busy = 1'b1;
    table_read_valid = 1'b1;
    table_read_select = 2'(read_select);
    table_read_set = 8'(set);
  endfunction

  // advance one cycle with pulses cleared
  task automatic next_cycle(input bit auto_commit = 1'b1);
    @(negedge clk);
    lookup_valid = 1'b0;
    update_commit = 1'b0;
    update_withdraw = 1'b0;
    update_queue_valid = 1'b0;
    table_read_valid = 1'b0;
    check_result();
    background_read();
    if (auto_commit) try_commit(1'b0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // drain every slot into the SRAMs
  task automatic drain();
    int guard;
    guard = 0;
    while (pending.size() != 0) begin
      next_cycle(1'b0);
      try_commit(1'b1);
      guard++;
      if (guard > 200) begin
        fail("slots do not drain");
        pending.delete();
      end
    end
    wait_cycles(8);
    while (read_busy) next_cycle();
  endtask

  // One lookup with its events. Offsets are cycles after lookup_valid. A commit_at offset forces
  // a commit of the oldest slot then, to place commits against the lookup pipeline.
  task automatic lookup(input frame_t frame, input fate_t fate, input int spacing = 9, input int expect_reason = -1, input int commit_at = -1, input int event_at = 5);
    result_t result;
    update_t update;
    expect_t item;
    int start;
    logic [2:0] command_queue;

    // wait for a free slot, committing the oldest
    while (occupancy() >= PENDING_SLOTS) begin
      next_cycle();
      try_commit(1'b1);
    end

    predict(frame, open_queue, result, update);
    if (expect_reason >= 0 && int'(result.reason) != expect_reason) begin
      fail($sformatf("model gives reason %0d where the test expects %0d", result.reason, expect_reason));
      begin
        exchange_entry_t debug_ways [2];
        logic [31:0] debug_bitmap;
        view(result.index, debug_ways, debug_bitmap);
        $display("view %h %h %h, %0d pending", debug_ways[0], debug_ways[1], debug_bitmap, pending.size());
      end
    end
    lookup_valid = 1'b1;
    lookup_opens = frame.opens;
    lookup_s_id = frame.s_id;
    lookup_ox_id = frame.ox_id;
    lookup_rx_id = frame.rx_id;
    lookup_seq_id = frame.seq_id;
    lookup_seq_cnt = frame.seq_cnt;
    start = cycle;
    item.due = start + LOOKUP_LATENCY;
    item.result = result;
    expected.push_back(item);
    update.ready = -1;
    pending.push_back(update);
    lookups++;
    if (commit_at == 0) try_commit(1'b1);

    // refused frames always go to the exception queue
    if (result.reason >= 4'd8) fate = FATE_WITHDRAW;
    if (fate == FATE_COMMAND && result.reason != REASON_NEW_EXCHANGE) fate = FATE_COMMIT;

    for (int offset = 1; offset < spacing; offset++) begin
      next_cycle(commit_at < 0);
      // scramble the fields, which the unit must hold itself
      lookup_s_id = 24'($urandom);
      lookup_ox_id = 16'($urandom);
      lookup_seq_cnt = 16'($urandom);
      lookup_opens = 1'($urandom);
      open_queue = 3'($urandom);
      if (offset == commit_at) try_commit(1'b1);
      if (fate == FATE_EARLY_WITHDRAW && offset == event_at) begin
        update_withdraw = 1'b1;
        void'(pending.pop_back());
        withdraws++;
      end
      if (offset == event_at) begin
        case (fate)
          FATE_COMMIT: begin
            pending[$].ready = cycle + 1;
          end
          FATE_WITHDRAW: begin
            update_withdraw = 1'b1;
            void'(pending.pop_back());
            withdraws++;
          end
          FATE_COMMAND: begin
            command_queue = 3'($urandom);
            update_queue_valid = 1'b1;
            update_queue = command_queue;
            pending[$].entry.queue = command_queue;
            pending[$].ready = cycle + 1;
          end
          default: begin
          end
        endcase
      end
    end
    next_cycle(commit_at < 0);
  endtask

  function automatic frame_t make_frame(input logic opens, input logic [23:0] s_id, input logic [15:0] ox_id, input logic [15:0] rx_id, input logic [7:0] seq_id, input logic [15:0] seq_cnt);
    frame_t frame;
    frame.opens = opens;
    frame.s_id = s_id;
    frame.ox_id = ox_id;
    frame.rx_id = rx_id;
    frame.seq_id = seq_id;
    frame.seq_cnt = seq_cnt;
    return frame;
  endfunction

  // read a table word and wait for the answer
  task automatic table_read(input int select, input int set, output logic [63:0] data);
    int waited;
    table_read_valid = 1'b1;
    table_read_select = 2'(select);
    table_read_set = 8'(set);
    waited = 0;
    do begin
      next_cycle();
      waited++;
      if (waited > 400) begin
        fail("table read not answered");
        break;
      end
    end while (!table_read_done);
    data = table_read_data;
  endtask

  task automatic check_sets(input int first, input int count);
    logic [63:0] data;
    for (int set = first; set < first + count; set++) begin
      for (int select = 0; select < 3; select++) begin
        table_read(select, set & 255, data);
        reads_checked++;
        if (data !== model_word(select, set & 255)) begin
          fail($sformatf("set %0d table %0d reads %h, expected %h", set & 255, select, data, model_word(select, set & 255)));
        end
      end
    end
  endtask

  task automatic check_touched();
    logic [63:0] data;
    for (int set = 0; set < 256; set++) begin
      if (model_way0[set].valid || model_way1[set].valid || model_bitmap[set] != 0) begin
        check_sets(set, 1);
      end
    end
  endtask

  // reset with a check of the sweep
  task automatic reset_unit();
    int length;
    logic [63:0] data;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expected.delete();
    read_busy = 1'b0;
    rst_n = 1'b1;
    next_cycle();
    if (!sweep_active) fail("no sweep after reset");
    // ask for a table read during the sweep; it must wait
    table_read_valid = 1'b1;
    table_read_select = 2'd0;
    table_read_set = 8'd3;
    length = 1;
    while (sweep_active) begin
      next_cycle(1'b0);
      if (table_read_done) fail("table read answered during the sweep");
      length++;
    end
    if (length != SWEEP_CYCLES) fail($sformatf("sweep lasted %0d cycles", length));
    length = 0;
    while (!table_read_done && length < 10) begin
      next_cycle(1'b0);
      length++;
    end
    if (!table_read_done || table_read_data !== 64'd0) fail("table read after the sweep not answered with zero");
    wait_cycles(4);
    clear_model();
  endtask

  // directed sequences
  task automatic directed_tests();
    logic [23:0] s_a;
    logic [23:0] s_b;
    logic [23:0] s_c;
    logic [23:0] s_x;
    logic [15:0] ox_a;
    logic [15:0] ox_b;
    logic [15:0] ox_c;
    logic [15:0] ox_x;

    $display("directed: same exchange back to back, commits held");
    commit_percent = 0;
    make_key(8'h21, s_a, ox_a);
    open_queue = 3'd5;
    lookup(make_frame(1'b1, s_a, ox_a, 16'hFFFF, 8'd1, 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h1234, 8'd1, 16'd1), FATE_COMMIT, 9, REASON_IN_ORDER);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h1234, 8'd1, 16'd2), FATE_COMMIT, 9, REASON_IN_ORDER);
    commit_percent = 100;
    lookup(make_frame(1'b0, s_a, ox_a, 16'h1234, 8'd1, 16'd3), FATE_COMMIT, 9, REASON_IN_ORDER);
    drain();
    check_sets(8'h21, 1);

    $display("directed: two exchanges of one set, both ways pending");
    commit_percent = 0;
    make_key(8'h40, s_a, ox_a);
    make_key(8'h40, s_b, ox_b);
    lookup(make_frame(1'b1, s_a, ox_a, 16'hFFFF, 8'd7, 16'd10), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b1, s_b, ox_b, 16'hFFFF, 8'd3, 16'd20), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b0, s_a, ox_a, 16'hFFFF, 8'd7, 16'd11), FATE_COMMIT, 9, REASON_IN_ORDER);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_b, ox_b, 16'hFFFF, 8'd3, 16'd21), FATE_COMMIT, 9, REASON_IN_ORDER);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_b, ox_b, 16'hFFFF, 8'd3, 16'd22), FATE_COMMIT, 9, REASON_IN_ORDER);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_a, ox_a, 16'hFFFF, 8'd7, 16'd12), FATE_COMMIT, 9, REASON_IN_ORDER);
    drain();
    check_sets(8'h40, 1);

    $display("directed: re-open, LRU replacement and unknown exchange");
    commit_percent = 100;
    make_key(8'h40, s_c, ox_c);
    lookup(make_frame(1'b1, s_a, ox_a, 16'h0001, 8'd9, 16'd100), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b1, s_c, ox_c, 16'hFFFF, 8'd1, 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b0, s_b, ox_b, 16'hFFFF, 8'd3, 16'd23), FATE_COMMIT, 9, REASON_UNKNOWN_EXCHANGE);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0001, 8'd9, 16'd101), FATE_COMMIT, 9, REASON_IN_ORDER);
    drain();
    check_sets(8'h40, 1);

    $display("directed: gaps, bitmap, late and table full");
    commit_percent = 0;
    make_key(8'h77, s_a, ox_a);
    make_key(8'h77, s_b, ox_b);
    make_key(8'h77, s_c, ox_c);
    lookup(make_frame(1'b1, s_a, ox_a, 16'hFFFF, 8'd2, 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0042, 8'd2, 16'd3), FATE_COMMIT, 9, REASON_GAP_TRACKED);
    lookup(make_frame(1'b1, s_b, ox_b, 16'hFFFF, 8'd5, 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0043, 8'd5, 16'd4), FATE_COMMIT, 9, REASON_GAP_NOT_TRACKED);
    try_commit(1'b1);
    lookup(make_frame(1'b1, s_c, ox_c, 16'hFFFF, 8'd5, 16'd0), FATE_COMMIT, 9, REASON_TABLE_FULL);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0042, 8'd2, 16'd2), FATE_COMMIT, 9, REASON_GAP_TRACKED);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0042, 8'd2, 16'd1), FATE_COMMIT, 9, REASON_IN_ORDER);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0042, 8'd2, 16'd0), FATE_COMMIT, 9, REASON_LATE);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0042, 8'd2, 16'd40), FATE_COMMIT, 9, REASON_GAP_NOT_TRACKED);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0042, 8'd2, 16'd400), FATE_COMMIT, 9, REASON_GAP_NOT_TRACKED);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0043, 8'd5, 16'd3), FATE_COMMIT, 9, REASON_LATE);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0043, 8'd5, 16'd33), FATE_COMMIT, 9, REASON_GAP_TRACKED);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0042, 8'd2, 16'd4), FATE_COMMIT, 9, REASON_LATE);
    try_commit(1'b1);
    lookup(make_frame(1'b1, s_c, ox_c, 16'hFFFF, 8'd5, 16'd0), FATE_COMMIT, 9, REASON_TABLE_FULL);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0043, 8'd6, 16'd0), FATE_COMMIT, 9, REASON_IN_ORDER);
    try_commit(1'b1);
    lookup(make_frame(1'b1, s_c, ox_c, 16'hFFFF, 8'd5, 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    drain();
    check_sets(8'h77, 1);

    $display("directed: untracked frames resynchronize and free the bitmap");
    commit_percent = 0;
    make_key(8'h3C, s_a, ox_a);
    make_key(8'h3C, s_b, ox_b);
    lookup(make_frame(1'b1, s_a, ox_a, 16'hFFFF, 8'd1, 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b1, s_b, ox_b, 16'hFFFF, 8'd1, 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0051, 8'd1, 16'd2), FATE_COMMIT, 9, REASON_GAP_TRACKED);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0052, 8'd1, 16'd3), FATE_COMMIT, 9, REASON_GAP_NOT_TRACKED);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0052, 8'd1, 16'd2), FATE_COMMIT, 9, REASON_LATE);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0052, 8'd1, 16'd1), FATE_COMMIT, 9, REASON_LATE);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0052, 8'd1, 16'd4), FATE_COMMIT, 9, REASON_IN_ORDER);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0051, 8'd1, 16'd40), FATE_COMMIT, 9, REASON_GAP_NOT_TRACKED);
    try_commit(1'b1);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0052, 8'd1, 16'd6), FATE_COMMIT, 9, REASON_GAP_TRACKED);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0051, 8'd1, 16'd1), FATE_COMMIT, 9, REASON_LATE);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0052, 8'd1, 16'd5), FATE_COMMIT, 9, REASON_IN_ORDER);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0051, 8'd1, 16'd41), FATE_COMMIT, 9, REASON_IN_ORDER);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0051, 8'd1, 16'd75), FATE_COMMIT, 9, REASON_GAP_NOT_TRACKED);
    lookup(make_frame(1'b0, s_b, ox_b, 16'h0052, 8'd1, 16'd39), FATE_COMMIT, 9, REASON_GAP_TRACKED);
    drain();
    check_sets(8'h3C, 1);

    $display("directed: RX_ID learning and alias");
    commit_percent = 50;
    make_key(8'h05, s_a, ox_a);
    make_alias(s_a, ox_a, s_x, ox_x);
    lookup(make_frame(1'b1, s_a, ox_a, 16'hFFFF, 8'd1, 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0300, 8'd1, 16'hFFFF), FATE_COMMIT, 9, REASON_LATE);
    lookup(make_frame(1'b0, s_x, ox_x, 16'h0100, 8'd1, 16'd1), FATE_COMMIT, 9, REASON_IN_ORDER);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0200, 8'd1, 16'd2), FATE_COMMIT, 9, REASON_ALIAS);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0100, 8'd1, 16'd2), FATE_COMMIT, 9, REASON_IN_ORDER);
    lookup(make_frame(1'b0, s_a, ox_a, 16'h0100, 8'd1, 16'd1), FATE_COMMIT, 9, REASON_LATE);
    drain();
    check_sets(8'h05, 1);

    $display("directed: commits against a lookup in flight");
    make_key(8'h99, s_a, ox_a);
    make_key(8'h99, s_b, ox_b);
    for (int offset = 0; offset < 9; offset++) begin
      commit_percent = 0;
      lookup(make_frame(1'b1, s_a, ox_a, 16'hFFFF, 8'(offset), 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
      lookup(make_frame(1'b1, s_b, ox_b, 16'hFFFF, 8'(offset), 16'd0), FATE_COMMIT, 9, REASON_NEW_EXCHANGE);
      lookup(make_frame(1'b0, s_a, ox_a, 16'h0007, 8'(offset), 16'd2), FATE_COMMIT, 9, REASON_GAP_TRACKED, offset);
      lookup(make_frame(1'b0, s_a, ox_a, 16'h0007, 8'(offset), 16'd1), FATE_COMMIT, 9, REASON_IN_ORDER, offset);
      lookup(make_frame(1'b0, s_b, ox_b, 16'h0009, 8'(offset), 16'd1), FATE_COMMIT, 9, REASON_IN_ORDER, offset);
      lookup(make_frame(1'b0, s_a, ox_a, 16'h0007, 8'(offset), 16'd3), FATE_COMMIT, 9, REASON_IN_ORDER, offset);
      drain();
    end
    check_sets(8'h99, 1);

    $display("directed: withdrawn updates, early and late, and commands");
    commit_percent = 100;
    make_key(8'hC3, s_a, ox_a);
    lookup(make_frame(1'b1, s_a, ox_a, 16'hFFFF, 8'd1, 16'd0), FATE_COMMAND, 9, REASON_NEW_EXCHANGE, -1, 7);
    lookup(make_frame(1'b0, s_a, ox_a, 16'hFFFF, 8'd1, 16'd1), FATE_WITHDRAW, 9, REASON_IN_ORDER, -1, 8);
    lookup(make_frame(1'b0, s_a, ox_a, 16'hFFFF, 8'd1, 16'd1), FATE_EARLY_WITHDRAW, 9, REASON_IN_ORDER, -1, 4);
    lookup(make_frame(1'b0, s_a, ox_a, 16'hFFFF, 8'd1, 16'd1), FATE_EARLY_WITHDRAW, 9, REASON_IN_ORDER, -1, 1);
    lookup(make_frame(1'b0, s_a, ox_a, 16'hFFFF, 8'd1, 16'd1), FATE_COMMIT, 9, REASON_IN_ORDER);
    lookup(make_frame(1'b1, s_a, ox_a, 16'hFFFF, 8'd4, 16'd9), FATE_WITHDRAW, 9, REASON_NEW_EXCHANGE);
    lookup(make_frame(1'b0, s_a, ox_a, 16'hFFFF, 8'd1, 16'd2), FATE_COMMIT, 9, REASON_IN_ORDER);
    drain();
    check_sets(8'hC3, 1);
  endtask

  // random traffic on a few crowded sets
  task automatic random_tests(input int count);
    logic [23:0] s_ids [KEYS];
    logic [15:0] ox_ids [KEYS];
    logic [7:0] seq_ids [KEYS];
    logic [15:0] next_cnt [KEYS];
    logic [15:0] rx_ids [KEYS];
    logic [7:0] sets [4];
    frame_t frame;
    fate_t fate;
    int pick;
    int choice;
    int spacing;
    bit reads_on;

    reads_on = background_reads;
    for (int set = 0; set < 4; set++) sets[set] = 8'($urandom);
    for (int key = 0; key < KEYS; key++) begin
      if (key >= KEYS - 2) begin
        make_alias(s_ids[key - 4], ox_ids[key - 4], s_ids[key], ox_ids[key]);
      end else begin
        make_key(sets[key % 4], s_ids[key], ox_ids[key]);
      end
      seq_ids[key] = 8'($urandom);
      next_cnt[key] = 16'($urandom);
      rx_ids[key] = 16'($urandom);
    end

    for (int number = 0; number < count; number++) begin
      pick = $urandom_range(KEYS - 1);
      choice = $urandom_range(99);
      frame.s_id = s_ids[pick];
      frame.ox_id = ox_ids[pick];
      frame.opens = 1'b0;
      frame.seq_id = seq_ids[pick];
      frame.rx_id = $urandom_range(9) == 0 ? 16'($urandom_range(3)) : rx_ids[pick];
      if (choice < 12) begin
        frame.opens = 1'b1;
        seq_ids[pick] = 8'($urandom);
        frame.seq_id = seq_ids[pick];
        frame.rx_id = $urandom_range(1) == 0 ? 16'hFFFF : rx_ids[pick];
        frame.seq_cnt = 16'($urandom);
        next_cnt[pick] = frame.seq_cnt + 16'd1;
      end else if (choice < 60) begin
        frame.seq_cnt = next_cnt[pick];
        next_cnt[pick] = next_cnt[pick] + 16'd1;
      end else if (choice < 80) begin
        frame.seq_cnt = next_cnt[pick] + 16'($urandom_range(1, 6));
      end else if (choice < 86) begin
        frame.seq_cnt = next_cnt[pick] + 16'($urandom_range(7, 400));
      end else if (choice < 92) begin
        frame.seq_cnt = next_cnt[pick] - 16'($urandom_range(1, 5));
      end else begin
        seq_ids[pick] = 8'($urandom);
        frame.seq_id = seq_ids[pick];
        frame.seq_cnt = 16'($urandom_range(3));
        next_cnt[pick] = frame.seq_cnt + 16'd1;
      end
      choice = $urandom_range(99);
      if (choice < 70) fate = FATE_COMMIT;
      else if (choice < 80) fate = FATE_COMMAND;
      else if (choice < 95) fate = FATE_WITHDRAW;
      else fate = FATE_EARLY_WITHDRAW;
      open_queue = 3'($urandom);
      spacing = $urandom_range(3) == 0 ? $urandom_range(10, 20) : 9;
      lookup(frame, fate, spacing, -1, -1, fate == FATE_EARLY_WITHDRAW ? $urandom_range(1, 4) : $urandom_range(5, 8));
    end
    drain();
    background_reads = 1'b0;
    check_touched();
    background_reads = reads_on;
  endtask

  // a few march steps, then the sweep that follows BIST
  task automatic bist_test();
    logic [63:0] data;
    $display("BIST steps and the sweep after them");
    bist_enable = 1'b1;
    next_cycle();
    for (int address = 0; address < 4; address++) begin
      bist_write = 1'b1;
      bist_data = 1'b1;
      bist_address = 8'(address);
      next_cycle();
    end
    bist_write = 1'b0;
    for (int address = 0; address < 4; address++) begin
      bist_read = 1'b1;
      bist_compare = 1'b1;
      bist_expect = 1'b1;
      bist_address = 8'(address);
      next_cycle();
    end
    bist_read = 1'b0;
    bist_compare = 1'b0;
    wait_cycles(3);
    if (bist_fail !== 3'b000) fail($sformatf("BIST fails %b on good data", bist_fail));
    bist_read = 1'b1;
    bist_compare = 1'b1;
    bist_expect = 1'b0;
    bist_address = 8'd2;
    next_cycle();
    bist_read = 1'b0;
    bist_compare = 1'b0;
    wait_cycles(3);
    if (bist_fail !== 3'b111) fail($sformatf("BIST fails %b on a wrong expectation", bist_fail));
    bist_clear = 1'b1;
    next_cycle();
    bist_clear = 1'b0;
    next_cycle();
    if (bist_fail !== 3'b000) fail("BIST fail flags not cleared");
    bist_enable = 1'b0;
    next_cycle();
    next_cycle();
    if (!sweep_active) fail("no sweep after BIST");
    table_read(2, 1, data);
    if (sweep_active) fail("table read answered during the sweep");
    clear_model();
    check_sets(0, 4);
  endtask

  initial begin
    int seed;
    int count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", count)) count = 3000;
    void'($urandom(seed));
    for (int set = 0; set < 256; set++) last_commit[set] = -100;
    $display("exchange_lookup_tb: seed %0d, %0d random frames", seed, count);

    reset_unit();
    check_sets(0, 2);
    directed_tests();
    $display("directed tests done, %0d lookups, %0d errors", lookups, errors);

    commit_percent = 50;
    background_reads = 1'b1;
    $display("random traffic, slow commits");
    random_tests(count / 2);
    commit_percent = 90;
    $display("random traffic, fast commits");
    random_tests(count / 2);
    background_reads = 1'b0;
    $display("random tests done, %0d lookups, %0d errors", lookups, errors);

    bist_test();
    commit_percent = 70;
    random_tests(200);
    reset_unit();
    check_sets(8'h40, 2);
    random_tests(200);

    $display("lookups %0d, commits %0d, withdraws %0d, table words checked %0d", lookups, commits, withdraws, reads_checked);
    for (int reason = 0; reason < 16; reason++) begin
      if (reason_count[reason] != 0) $display("reason %0d: %0d", reason, reason_count[reason]);
    end
    if (errors == 0) begin
      $display("exchange_lookup_tb: PASS");
    end else begin
      $error("exchange_lookup_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
