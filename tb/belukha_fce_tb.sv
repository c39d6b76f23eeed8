// Belukha-FCE top-level testbench

`timescale 1ns/1ps

// pins between the bench and the design
interface fce_bench_pins;
  logic clk = 0;
  logic rst_n = 0;
  logic tck = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic [31:0] rx_data [4];
  logic [3:0] rx_ctrl [4];
  logic rx_valid [4];
  logic [35:0] queue_data [8];
  logic queue_valid [8];
  logic queue_ready [8];
  logic [31:0] config_data = '0;
  logic config_valid = 0;
  logic config_ready;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;
endinterface

import fce_model_pkg::*;
import fce_bench_pkg::*;

// drivers, monitors, model and runs
class fce_bench;
  virtual fce_bench_pins pins;

  function new(virtual fce_bench_pins bench_pins);
    pins = bench_pins;
  endfunction

  // run selection
  string test_name = "workload";
  real period_ns = 8.33;
  int unsigned seed = 1;
  longint watchdog_cycles = 100000;

  // bench state
  fce_model model;
  fce_bench_pkg::fce_scoreboard board;
  fce_frame_builder builder;
  fce_random random;
  fce_rx_item rx_fifo [4][$];
  fce_frame pending [4][$];
  fce_config_item config_fifo [$];
  int frame_count [4];
  int decide_delay = 0;
  bit idle_valid [4];
  bit sweep_window = 1;
  bit drop_window = 0;
  bit hold_for_sweep = 0;
  longint sweep_hold_start = -1;
  longint sweep_hold_end = -1;
  int reset_low_cycles = 0;
  longint release_cycle = -1;
  int bench_errors = 0;

  // queue ready control: 0 high, 1 low, 2 random with ready_percent
  int ready_mode [8];
  int ready_percent [8];

  // offered and received words
  longint words_offered = 0;
  longint frame_words_received = 0;
  longint first_offered_cycle = -1;
  longint last_offered_cycle = -1;

  // configuration results expected in the counters
  longint config_writes_done = 0;
  longint config_errors_sent = 0;
  logic [31:0] login_shadow [2][256];
  logic [31:0] lun_shadow [256][4];
  int login_ways_used [256];

  // {queue, 4'h0, reason, 4'h0, gap} stated by a written case, by port and frame number
  logic [23:0] case_descriptors [int];

  // TAP state
  logic [3:0] tap_ir = 4'b0001;
  int regacc_idle_tck = 6;
  int regacc_scans = 0;
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] result;
    bit error;
  } access_t;
  access_t accesses [$];

  // ports with their own pair of queues
  function int port_queue(int port, int which);
    return 2 * port + which;
  endfunction

  // initiator S_IDs: folded bytes cancel, so OX_ID alone picks the exchange set
  function logic [23:0] initiator_sid(int initiator);
    logic [7:0] high = 8'h20 + 8'(initiator);
    logic [7:0] middle = 8'h51 + 8'(3 * initiator);
    return {high, middle, high ^ middle};
  endfunction

  function void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH ERROR cycle %0d: %s", pins.cycle, text);
  endfunction

  // watchdog
  task watchdog();
    forever begin
      @(posedge pins.clk);
      if (pins.cycle >= watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, pins.cycle);
        $finish;
      end
    end
  endtask

  // one cycle of every bench driver and monitor
  task cycle_loop();
    forever begin
      @(negedge pins.clk);
      // track reset and the clearing sweep
      if (!pins.rst_n) begin
        reset_low_cycles++;
        sweep_window = 1;
      end else begin
        reset_low_cycles = 0;
        if (sweep_window && pins.config_ready === 1'b1) begin
          sweep_window = 0;
          check_sweep_end();
        end
      end

      // no transfer while the core is in reset
      if (reset_low_cycles >= 2) begin
        foreach (pins.queue_valid[q])
          if (pins.queue_valid[q] !== 1'b0)
            fail($sformatf("queue%0d_valid is %b during reset", q, pins.queue_valid[q]));
        if (pins.config_ready !== 1'b0)
          fail($sformatf("config_ready is %b during reset", pins.config_ready));
      end

      // back-end queues
      for (int q = 0; q < 8; q++) begin
        bit ready = 1;
        if (ready_mode[q] == 1)
          ready = 0;
        else if (ready_mode[q] == 2)
          ready = random.below(100) < ready_percent[q];
        pins.queue_ready[q] = ready;
        if (pins.rst_n && pins.queue_valid[q] === 1'b1 && ready)
          board.take(q, pins.queue_data[q], pins.cycle);
        else if (pins.rst_n && reset_low_cycles == 0 && !sweep_window && pins.queue_valid[q] !== 1'b0
                 && pins.queue_valid[q] !== 1'b1)
          fail($sformatf("queue%0d_valid is %b", q, pins.queue_valid[q]));
      end

      // receive ports
      for (int p = 0; p < 4; p++) begin
        if (rx_fifo[p].size() > 0 && !(hold_for_sweep && sweep_window)) begin
          fce_rx_item item = rx_fifo[p].pop_front();
          pins.rx_data[p] = item.data;
          pins.rx_ctrl[p] = item.ctrl;
          pins.rx_valid[p] = item.valid;
          if (item.valid) begin
            words_offered++;
            if (first_offered_cycle < 0)
              first_offered_cycle = pins.cycle;
            last_offered_cycle = pins.cycle;
          end
          if (item.frame != null)
            note_word(item, pins.cycle);
        end else begin
          pins.rx_data[p] = IDLE_WORD;
          pins.rx_ctrl[p] = 4'b1000;
          pins.rx_valid[p] = idle_valid[p];
        end
      end

      // frames whose lookups are over
      for (int p = 0; p < 4; p++)
        while (pending[p].size() > 0 && pending[p][0].end_cycle + decide_delay <= pins.cycle)
          decide(pending[p].pop_front());

      // configuration stream
      if (config_fifo.size() > 0) begin
        pins.config_valid = 1;
        pins.config_data = config_fifo[0].word;
      end else begin
        pins.config_valid = 0;
        pins.config_data = '0;
      end
      #1;
      if (pins.config_valid && pins.config_ready === 1'b1)
        config_taken(config_fifo.pop_front(), pins.cycle);
    end
  endtask

  // The core leaves reset at the second clk edge after rst_n rises and sweeps for 256
  // cycles, so config_ready first rises in cycle release + 2 + 256.
  function void check_sweep_end();
    if (release_cycle < 0)
      return;
    if (pins.cycle != release_cycle + 258)
      fail($sformatf("config_ready rose %0d cycles after rst_n was released, expected 258", pins.cycle - release_cycle));
    release_cycle = -1;
  endfunction

  // a word driven in this cycle is taken at the next edge, which is still in reset up to the second edge
  function bit core_in_reset();
    return !pins.rst_n || (release_cycle >= 0 && pins.cycle <= release_cycle + 1);
  endfunction

  // timing of a frame at the pins
  function void note_word(fce_rx_item item, longint now);
    fce_frame frame = item.frame;
    if (core_in_reset())
      frame.label = "killed";
    if (item.index == 0) begin
      frame.sof_cycle = now;
      frame.in_sweep = sweep_window || drop_window;
    end
    if (item.index == 3)
      frame.word3_cycle = now;
    if (item.index == 7)
      frame.word7_cycle = now;
    if (item.index == frame.length() - 1) begin
      frame.end_cycle = now;
      if (frame.label != "killed") begin
        pending[frame.port].push_back(frame);
        if (!frame.in_sweep)
          frame_words_received += frame.length() >= 9 ? frame.length() : 0;
      end
    end
  endfunction

  function void decide(fce_frame frame);
    fce_expect outcomes [$];
    int key = frame.port * 65536 + frame.number;
    if (frame.sof_cycle >= sweep_hold_start && frame.sof_cycle < sweep_hold_end)
      frame.in_sweep = 1;
    model.decide(frame, outcomes);
    if (case_descriptors.exists(key)) begin
      logic [23:0] want = case_descriptors[key];
      if (outcomes.size() != 1 || outcomes[0].queue != want[23:20] || outcomes[0].words[0][23:8] != want[15:0])
        fail($sformatf("model gives %s, the case states reason %0d gap %0d queue %0d", outcomes.size() == 1 ?
                       outcomes[0].text : "no single outcome", want[15:12], want[7:0], want[23:20]));
      case_descriptors.delete(key);
    end
    if (outcomes.size() > 0)
      board.add(outcomes, frame.sof_cycle, frame.has_lun_word() ? frame.word7_cycle : frame.end_cycle);
  endfunction

  // a configuration word taken in this cycle
  function void config_taken(fce_config_item item, longint now);
    if (!item.is_data)
      return;
    if (!item.good) begin
      config_errors_sent++;
      return;
    end
    config_writes_done++;
    if (item.address < 16'h4000 && item.address[11:0] == 12'h000) begin
      model.ports[item.address[13:12]].write_control(item.word, now);
    end else begin
      void'(model.admission.write(item.address, item.word, now));
    end
  endfunction

  // queue a frame on a port; words after it may follow
  task send(int port, fce_frame frame, int idle_before = 0);
    frame.port = port;
    frame.number = frame_count[port]++;
    for (int i = 0; i < idle_before; i++)
      send_word(port, IDLE_WORD, 4'b1000, idle_valid[port], null, 0);
    for (int i = 0; i < frame.length(); i++)
      send_word(port, frame.data[i], frame.ctrl[i], 1, frame, i);
  endtask

  // queue a frame with invalid words after one of its words
  task send_gapped(int port, fce_frame frame, int after, int gap);
    frame.port = port;
    frame.number = frame_count[port]++;
    for (int i = 0; i < frame.length(); i++) begin
      send_word(port, frame.data[i], frame.ctrl[i], 1, frame, i);
      if (i == after)
        send_idle(port, gap, 0);
    end
  endtask

  task send_word(int port, logic [31:0] data, logic [3:0] ctrl, bit valid, fce_frame frame, int index);
    fce_rx_item item = new();
    item.data = data;
    item.ctrl = ctrl;
    item.valid = valid;
    item.frame = frame;
    item.index = index;
    rx_fifo[port].push_back(item);
  endtask

  task send_idle(int port, int count, bit valid = 0);
    for (int i = 0; i < count; i++)
      send_word(port, IDLE_WORD, 4'b1000, valid, null, 0);
  endtask

  // end a frame with a control word other than an EOF
  function fce_frame with_framing_error(fce_frame frame, logic [31:0] last_word, logic [3:0] last_ctrl);
    frame.data[frame.length() - 1] = last_word;
    frame.ctrl[frame.length() - 1] = last_ctrl;
    frame.framing_error = 1;
    return frame;
  endfunction

  task wait_cycles(int count);
    repeat (count) @(posedge pins.clk);
  endtask

  // everything sent has been decided, delivered and matched
  task wait_quiet(int limit = 20000, int quiet_cycles = 30);
    int quiet = 0;
    int spent = 0;
    while (quiet < quiet_cycles) begin
      bit busy = 0;
      @(posedge pins.clk);
      spent++;
      foreach (rx_fifo[p])
        busy |= rx_fifo[p].size() > 0 || pending[p].size() > 0;
      foreach (pins.queue_valid[q])
        busy |= pins.queue_valid[q] === 1'b1;
      busy |= board.outstanding() > 0 || config_fifo.size() > 0;
      quiet = busy ? 0 : quiet + 1;
      if (spent > limit) begin
        fail($sformatf("traffic did not settle within %0d cycles, %0d frames outstanding", limit, board.outstanding()));
        break;
      end
    end
  endtask

  // configuration

  task config_write(logic [15:0] address, logic [31:0] value, bit good = 1);
    fce_config_item header = new();
    fce_config_item data = new();
    header.word = {4'h1, 12'h000, address};
    header.is_data = 0;
    data.word = value;
    data.is_data = 1;
    data.good = good;
    data.address = address;
    config_fifo.push_back(header);
    config_fifo.push_back(data);
    if (good && address >= 16'h5000 && address < 16'h5200)
      login_shadow[address[8]][address[7:0]] = value;
    if (good && address >= 16'h6000 && address < 16'h6400)
      lun_shadow[address[9:2]][address[1:0]] = value;
  endtask

  // a header with another opcode is dropped and counted
  task config_bad_header(logic [3:0] opcode, logic [15:0] address);
    fce_config_item header = new();
    header.word = {opcode, 12'h000, address};
    header.is_data = 1;
    header.good = 0;
    config_fifo.push_back(header);
  endtask

  task config_drain();
    int spent = 0;
    while (config_fifo.size() > 0 && spent < 20000) begin
      @(posedge pins.clk);
      spent++;
    end
    if (config_fifo.size() > 0)
      fail("configuration stream stalled");
    wait_cycles(12);
  endtask

  // log an initiator in, into the way that holds it or the next free one
  task login(int initiator, int queue);
    logic [23:0] s_id = initiator_sid(initiator);
    logic [7:0] set = login_index(s_id);
    int way = login_ways_used[set] > 1 ? 1 : login_ways_used[set];
    logic [31:0] entry = {1'b1, 3'(queue), 4'h0, 8'(initiator), s_id[23:8]};
    for (int w = 0; w < 2; w++) begin
      login_t present = login_shadow[w][set];
      if (present.valid && present.sid_tag == s_id[23:8])
        way = w;
    end
    if (way == login_ways_used[set])
      login_ways_used[set]++;
    config_write(16'h5000 + 16'(way) * 16'h100 + 16'(set), entry);
  endtask

  task lun_set(int initiator, int lun, bit permit);
    logic [31:0] word = lun_shadow[initiator][lun / 32];
    word[lun % 32] = permit;
    config_write(16'h6000 + 16'(4 * initiator + lun / 32), word);
  endtask

  task lun_all(int initiator, bit permit);
    for (int word = 0; word < 4; word++) begin
      config_write(16'h6000 + 16'(4 * initiator + word), permit ? 32'hFFFFFFFF : 32'h0);
    end
  endtask

  task port_control(int port, int exception_queue, int open_queue);
    config_write(16'(port) * 16'h1000, {25'h0, 3'(open_queue), 1'b0, 3'(exception_queue)});
  endtask

  // every port with its own two queues, two initiators each, all LUNs permitted
  task standard_setup();
    $display("[%0d] configuring login table, LUN mask and port queues", pins.cycle);
    for (int p = 0; p < 4; p++) begin
      login(2 * p, port_queue(p, 0));
      login(2 * p + 1, port_queue(p, 1));
      lun_all(2 * p, 1);
      lun_all(2 * p + 1, 1);
      port_control(p, port_queue(p, 1), port_queue(p, 1));
    end
    config_drain();
  endtask

  // reset

  function void clear_shadows();
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < 256; s++)
        login_shadow[w][s] = '0;
    for (int i = 0; i < 256; i++)
      for (int w = 0; w < 4; w++)
        lun_shadow[i][w] = '0;
    foreach (login_ways_used[s])
      login_ways_used[s] = 0;
  endfunction

  // assert the core reset; frames still in flight are lost
  task core_reset_assert();
    @(negedge pins.clk);
    #2;
    pins.rst_n = 0;
    foreach (pending[p])
      while (pending[p].size() > 0)
        decide(pending[p].pop_front());
    board.reset_flush();
    model.reset();
    config_fifo.delete();
    clear_shadows();
    foreach (board.words_taken[q])
      board.words_taken[q] = 0;
    config_writes_done = 0;
    config_errors_sent = 0;
  endtask

  // release after a falling edge, or 1 ns after a rising edge to reach the synchronizer's other phase
  task core_reset_release(bit after_rise = 0);
    if (after_rise) begin
      @(posedge pins.clk);
      #1;
    end else begin
      @(negedge pins.clk);
      #2;
    end
    pins.rst_n = 1;
    release_cycle = pins.cycle;
  endtask

  task wait_sweep_done(int limit = 3000);
    int spent = 0;
    while (sweep_window && spent < limit) begin
      @(posedge pins.clk);
      spent++;
    end
    if (sweep_window)
      fail("config_ready never rose after the reset");
  endtask

  task bring_up();
    pins.rst_n = 0;
    pins.trst_n = 0;
    wait_cycles(10);
    pins.trst_n = 1;
    core_reset_release();
    tap_reset();
    wait_sweep_done();
    $display("[%0d] sweep done", pins.cycle);
  endtask

  // TAP

  task tap_step(bit tms_value, bit tdi_value);
    @(negedge pins.tck);
    pins.tms = tms_value;
    pins.tdi = tdi_value;
    @(posedge pins.tck);
  endtask

  task tap_reset();
    repeat (6) tap_step(1, 0);
    tap_step(0, 0);
    tap_ir = 4'b0001;
  endtask

  task tap_load_ir(logic [3:0] ir);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, ir[i]);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_ir = ir;
  endtask

  // tdo is sampled late in the low phase, so both edges of the TAP's tdo work
  task tap_scan(int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < length; i++) begin
      @(negedge pins.tck);
      pins.tms = i == length - 1;
      pins.tdi = data_in[i];
      #20;
      data_out[i] = pins.tdo;
      @(posedge pins.tck);
    end
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  // shift a data register with a pause after pause_at bits, then resume
  task tap_scan_paused(int length, int pause_at, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < length; i++) begin
      @(negedge pins.tck);
      pins.tms = i == pause_at - 1 || i == length - 1;
      pins.tdi = data_in[i];
      #20;
      data_out[i] = pins.tdo;
      @(posedge pins.tck);
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(0, 0);
        tap_step(0, 0);
        tap_step(1, 0);
        tap_step(0, 0);
      end
    end
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  // load an instruction with a pause after two bits
  task tap_load_ir_paused(logic [3:0] ir);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    tap_step(0, ir[0]);
    tap_step(1, ir[1]);
    tap_step(0, 0);
    tap_step(0, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, ir[2]);
    tap_step(1, ir[3]);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_ir = ir;
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, shifting nothing
  task tap_empty_scan();
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  // Set go only when the captured busy bit is clear: busy is the last bit out and go the last
  // bit in, so each scan both finishes one access and starts the next.
  task regacc_scan(logic [48:0] command, bit want, output logic [49:0] captured, output bit went);
    captured = '0;
    went = 0;
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < 50; i++) begin
      @(negedge pins.tck);
      pins.tms = i == 49;
      pins.tdi = i < 49 ? command[i] : 1'b0;
      #20;
      captured[i] = pins.tdo;
      if (i == 49) begin
        went = want && captured[49] === 1'b0;
        pins.tdi = went;
      end
      @(posedge pins.tck);
    end
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  task regacc_execute();
    int issued = 0;
    int finished = 0;
    int scans = 0;
    bit outstanding = 0;
    logic [49:0] captured;
    bit went;
    if (tap_ir != 4'b1001)
      tap_load_ir(4'b1001);
    while (finished < accesses.size()) begin
      logic [48:0] command = '0;
      if (issued < accesses.size())
        command = {accesses[issued].write, accesses[issued].address, accesses[issued].data};

      // give the core time to finish, which is cheaper than a scan that finds it busy
      if (outstanding)
        repeat (regacc_idle_tck) tap_step(0, 0);
      regacc_scan(command, issued < accesses.size(), captured, went);
      if (outstanding && captured[49] === 1'b0) begin
        if (captured[47:32] !== accesses[finished].address)
          fail($sformatf("REGACC result for address %04h carries address %04h", accesses[finished].address, captured[47:32]));
        accesses[finished].result = captured[31:0];
        accesses[finished].error = captured[48];
        finished++;
        outstanding = 0;
      end
      if (went) begin
        issued++;
        outstanding = 1;
      end
      scans++;
      regacc_scans++;
      if (scans > 40 + 4 * accesses.size()) begin
        fail($sformatf("REGACC stayed busy, %0d of %0d accesses done", finished, accesses.size()));
        break;
      end
    end
  endtask

  task reg_read(logic [15:0] address, output logic [31:0] value, input bit expect_error = 0);
    accesses.delete();
    accesses.push_back('{0, address, 32'h0, 32'h0, 0});
    regacc_execute();
    value = accesses[0].result;
    if (accesses[0].error !== expect_error)
      fail($sformatf("REGACC read of %04h ended with error %b", address, accesses[0].error));
  endtask

  task reg_write(logic [15:0] address, logic [31:0] value);
    accesses.delete();
    accesses.push_back('{1, address, value, 32'h0, 0});
    regacc_execute();
    if (accesses[0].error)
      fail($sformatf("REGACC write of %04h ended with error", address));
  endtask

  task bist_scan(bit start, output logic [17:0] status);
    logic [63:0] captured;
    if (tap_ir != 4'b1000)
      tap_load_ir(4'b1000);
    tap_scan(18, {46'h0, 17'h0, start}, captured);
    status = captured[17:0];
  endtask

  // counter checks

  function string counter_name(int index);
    case (index)
      0: return "CONTROL";
      1: return "STATUS";
      2: return "FRAMES_RECEIVED";
      3: return "FRAMES_STEERED";
      4: return "FRAMES_CUT";
      5: return "FRAMES_DROPPED_ABORT";
      6: return "FRAMES_DROPPED_SWEEP";
      7: return "CRC_ERRORS";
      8: return "RUNTS";
      9: return "EXCEPTIONS";
      10: return "OUT_OF_ORDER";
      11: return "LATE";
      default: return "?";
    endcase
  endfunction

  function void in_range(string name, longint seen, longint low, longint high);
    if (low > 65535) low = 65535;
    if (high > 65535) high = 65535;
    if (seen < low || seen > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, seen, low, high));
  endfunction

  // read every register of a port and hold it to the model; cut and abort drops are given
  logic [31:0] port_registers [4][12];

  task read_port_registers(int port);
    accesses.delete();
    for (int r = 0; r < 12; r++)
      accesses.push_back('{0, 16'(port) * 16'h1000 + 16'(r), 32'h0, 32'h0, 0});
    regacc_execute();
    for (int r = 0; r < 12; r++) begin
      port_registers[port][r] = accesses[r].result;
      if (accesses[r].error)
        fail($sformatf("port %0d %s read ended with error", port, counter_name(r)));
    end
  endtask

  task check_port_counters(int port, int cut_low = 0, int cut_high = 0, int abort_low = 0, int abort_high = 0);
    fce_port_model expected = model.ports[port];
    int map [12] = '{-1, -1, COUNT_RECEIVED, COUNT_STEERED, -1, -1, COUNT_DROPPED_SWEEP, COUNT_CRC_ERRORS,
                     COUNT_RUNTS, COUNT_EXCEPTIONS, COUNT_OUT_OF_ORDER, COUNT_LATE};
    read_port_registers(port);
    $display("[%0d] port %0d counters: received %0d steered %0d cut %0d abort %0d sweep %0d crc %0d runts %0d exceptions %0d out-of-order %0d late %0d",
             pins.cycle, port, port_registers[port][2], port_registers[port][3], port_registers[port][4],
             port_registers[port][5], port_registers[port][6], port_registers[port][7], port_registers[port][8],
             port_registers[port][9], port_registers[port][10], port_registers[port][11]);
    if (port_registers[port][0] !== expected.control_word())
      fail($sformatf("port %0d CONTROL reads %08h, expected %08h", port, port_registers[port][0], expected.control_word()));
    for (int r = 2; r < 12; r++)
      if (map[r] >= 0)
        in_range($sformatf("port %0d %s", port, counter_name(r)), port_registers[port][r],
                 expected.low[map[r]], expected.high[map[r]]);
    in_range($sformatf("port %0d FRAMES_CUT", port), port_registers[port][4], cut_low, cut_high);
    in_range($sformatf("port %0d FRAMES_DROPPED_ABORT", port), port_registers[port][5], abort_low, abort_high);
  endtask

  task check_top_counters(bit exact_admission = 1);
    accesses.delete();
    for (int r = 0; r < 6; r++)
      accesses.push_back('{0, 16'h4000 + 16'(r), 32'h0, 32'h0, 0});
    for (int q = 0; q < 8; q++)
      accesses.push_back('{0, 16'h4010 + 16'(q), 32'h0, 32'h0, 0});
    regacc_execute();
    $display("[%0d] top: status %0h writes %0d errors %0d login lookups %0d misses %0d LUN denies %0d", pins.cycle,
             accesses[0].result, accesses[1].result, accesses[2].result, accesses[3].result, accesses[4].result,
             accesses[5].result);
    if (accesses[0].result[1:0] !== 2'b00)
      fail($sformatf("TOP_STATUS reads %08h while idle", accesses[0].result));
    in_range("CONFIG_WRITES", accesses[1].result, config_writes_done, config_writes_done);
    in_range("CONFIG_ERRORS", accesses[2].result, config_errors_sent, config_errors_sent);
    if (exact_admission) begin
      in_range("LOGIN_LOOKUPS", accesses[3].result, model.admission.low[COUNT_LOGIN_LOOKUPS], model.admission.high[COUNT_LOGIN_LOOKUPS]);
      in_range("LOGIN_MISSES", accesses[4].result, model.admission.low[COUNT_LOGIN_MISSES], model.admission.high[COUNT_LOGIN_MISSES]);
      in_range("LUN_DENIES", accesses[5].result, model.admission.low[COUNT_LUN_DENIES], model.admission.high[COUNT_LUN_DENIES]);
    end
    for (int q = 0; q < 8; q++)
      in_range($sformatf("QUEUE_WORDS %0d", q), accesses[6 + q].result, board.words_taken[q], board.words_taken[q]);
  endtask

  // read both ways and the bitmap of a set and hold them to the model
  xentry_t set_entries [2];
  logic [31:0] set_bitmap;

  task check_exchange_set(int port, int set);
    xset_t expected = model.ports[port].sets[set];
    logic [63:0] entry [2];
    accesses.delete();
    for (int way = 0; way < 2; way++)
      for (int half = 0; half < 2; half++)
        accesses.push_back('{0, 16'(port) * 16'h1000 + 16'h800 + 16'(way) * 16'h200 + 16'(2 * set + half), 32'h0, 32'h0, 0});
    accesses.push_back('{0, 16'(port) * 16'h1000 + 16'hC00 + 16'(set), 32'h0, 32'h0, 0});
    regacc_execute();
    for (int way = 0; way < 2; way++) begin
      entry[way] = {accesses[2 * way + 1].result, accesses[2 * way].result};
      if (model.ports[port].unresolved[set])
        continue;
      if (expected.way[way].valid ? entry[way] !== 64'(expected.way[way]) : entry[way][63] !== 1'b0)
        fail($sformatf("port %0d set %02h way %0d reads %016h, expected %016h", port, set, way, entry[way],
                       64'(expected.way[way])));
    end
    $display("[%0d] port %0d set %02h: way 0 %016h, way 1 %016h, bitmap %08h", pins.cycle, port, set, entry[0], entry[1],
             accesses[4].result);
    set_entries[0] = entry[0];
    set_entries[1] = entry[1];
    set_bitmap = accesses[4].result;
    if ((expected.way[0].valid && expected.way[0].owner) || (expected.way[1].valid && expected.way[1].owner))
      if (accesses[4].result !== expected.bitmap)
        fail($sformatf("port %0d bitmap %02h reads %08h, expected %08h", port, set, accesses[4].result, expected.bitmap));
  endtask

  // frame kinds

  function fce_frame command_frame(int initiator, logic [15:0] ox_id, int lun, int payload = 8);
    return builder.build(SOF_I3, 8'h06, initiator_sid(initiator), 8'h08, 1, 8'h00, 16'h0000, ox_id, RX_ID_NONE,
                         payload, {9'h0, 7'(lun), 16'h0000}, EOF_T_WORD, 0);
  endfunction

  function fce_frame data_frame(int initiator, logic [15:0] ox_id, logic [15:0] rx_id, logic [7:0] seq_id,
                                          logic [15:0] seq_cnt, int payload = 0, bit bad_crc = 0);
    return builder.build(SOF_N3, 8'h01, initiator_sid(initiator), 8'h08, 0, seq_id, seq_cnt, ox_id, rx_id, payload,
                         random.next(), EOF_N_WORD, bad_crc);
  endfunction

  // an opening frame that is not a command goes to open_queue
  function fce_frame open_frame(logic [23:0] s_id, logic [15:0] ox_id, int payload = 0);
    return builder.build(SOF_I3, 8'h22, s_id, 8'h01, 1, 8'h00, 16'h0000, ox_id, RX_ID_NONE, payload,
                         random.next(), EOF_T_WORD, 0);
  endfunction

  // queue a workload of aligned minimum commands; each port alternates its two initiators
  task send_command_stream(int frames_per_port, int ox_base = 0);
    for (int k = 0; k < frames_per_port; k++)
      for (int p = 0; p < 4; p++) begin
        int initiator = 2 * p + (k % 2);
        logic [15:0] ox_id = {8'(8'h40 + ox_base), 8'((k / 2) % 64)};
        send(p, command_frame(initiator, ox_id, (k * 5 + p) % 128));
      end
  endtask

  task run_workload();
    longint start_words;
    real offered;
    real ratio;
    int peak = 0;
    standard_setup();
    words_offered = 0;
    first_offered_cycle = -1;
    frame_words_received = 0;
    start_words = board.frame_words_delivered;
    $display("[%0d] workload: 260 back-to-back commands on each port, 64 OX_IDs per initiator", pins.cycle);
    send_command_stream(260);
    wait_quiet();
    offered = real'(words_offered) / real'(last_offered_cycle - first_offered_cycle + 1);
    ratio = real'(board.frame_words_delivered - start_words) / real'(frame_words_received);
    $display("[%0d] workload: %0d words offered in cycles %0d to %0d, %0d frame words received, %0d delivered", pins.cycle,
             words_offered, first_offered_cycle, last_offered_cycle, frame_words_received,
             board.frame_words_delivered - start_words);
    $display("FIGURE offered_words_per_cycle %0.3f", offered);
    $display("FIGURE traffic_start_ns %0.0f", real'(first_offered_cycle) * period_ns);
    $display("FIGURE traffic_end_ns %0.0f", real'(last_offered_cycle + 1) * period_ns);
    $display("FIGURE delivered_word_ratio %0.4f", ratio);
    if (board.exception_frames != 0)
      fail($sformatf("%0d frames reached an exception queue", board.exception_frames));
    if (ratio < 1.0)
      fail($sformatf("delivered word ratio %0.4f", ratio));
    for (int p = 0; p < 4; p++) begin
      check_port_counters(p);
      $display("peak lookup buffer words port %0d: %0d", p, port_registers[p][1][20:16]);
      if (port_registers[p][1][20:16] > peak)
        peak = port_registers[p][1][20:16];
      if (port_registers[p][1][12:8] != 0)
        fail($sformatf("port %0d lookup buffer holds %0d words when idle", p, port_registers[p][1][12:8]));
    end
    $display("peak lookup buffer words: %0d", peak);
    check_top_counters();
  endtask

  task run_latency();
    int worst = 0;
    standard_setup();
    for (int p = 0; p < 4; p++) begin
      int lun_cycles;
      int command_cycles;
      int other_cycles;
      int data_cycles;

      // a lone command
      send(p, command_frame(2 * p, 16'h0110 + 16'(p), 3));
      wait_quiet();
      lun_cycles = int'(board.records[$].descriptor_cycle - board.records[$].lun_cycle);
      command_cycles = int'(board.records[$].descriptor_cycle - board.records[$].sof_cycle);

      // an opening frame that is not a command, and a data frame, of the same length
      send(p, open_frame(initiator_sid(2 * p + 1), 16'h0220, 8));
      wait_quiet();
      other_cycles = int'(board.records[$].descriptor_cycle - board.records[$].sof_cycle);
      send(p, data_frame(2 * p, 16'h0110 + 16'(p), 16'h0033, 8'h00, 16'h0001, 8));
      wait_quiet();
      data_cycles = int'(board.records[$].descriptor_cycle - board.records[$].sof_cycle);

      $display("[%0d] port %0d: LUN word to descriptor %0d cycles, SOF to descriptor %0d (command), %0d (opening frame), %0d (data frame)",
               pins.cycle, p, lun_cycles, command_cycles, other_cycles, data_cycles);
      if (lun_cycles > worst)
        worst = lun_cycles;
      if (lun_cycles != 10)
        fail($sformatf("port %0d: descriptor %0d cycles after the LUN word, the specification gives 10", p, lun_cycles));
      if (other_cycles > command_cycles || data_cycles > command_cycles)
        fail($sformatf("port %0d: a frame that is not a command is slower than a command", p));
    end
    $display("FIGURE lun_decision_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("LUN decision takes %0d cycles, over the bound of 16", worst));
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
  endtask

  // ordered cases of the lookup rules, run on all ports at once
  task forwarding_cases(int p);
    int a = 2 * p;
    int b = 2 * p + 1;
    logic [15:0] x = 16'h0102;
    logic [15:0] y = 16'h0201;
    logic [15:0] z = 16'h0305;
    logic [15:0] rx_x = 16'h1000 + 16'(p);
    logic [15:0] rx_y = 16'h2000 + 16'(p);

    // same exchange back to back
    send(p, command_frame(a, x, 1));
    for (int i = 1; i <= 6; i++)
      send(p, data_frame(a, x, rx_x, 8'h00, 16'(i)));

    // same set, other way, interleaved
    send(p, command_frame(a, y, 2));
    for (int i = 1; i <= 6; i++) begin
      send(p, data_frame(a, y, rx_y, 8'h00, 16'(i)));
      send(p, data_frame(a, x, rx_x, 8'h00, 16'(6 + i)));
    end

    // two pending updates of one set, then a third lookup
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd13));
    send(p, data_frame(a, y, rx_y, 8'h00, 16'd7));
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd14));

    // out of order, tracked, then filled and replayed
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd17));
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd16));
    send(p, data_frame(a, y, rx_y, 8'h00, 16'd10));
    send(p, data_frame(a, y, rx_y, 8'h00, 16'd60));
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd60));
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd15));
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd18));

    // the other way takes the free bitmap, gap over 255 saturates
    send(p, data_frame(a, y, rx_y, 8'h00, 16'd9));
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd400));
    send(p, data_frame(a, y, rx_y, 8'h00, 16'd8));
    send(p, data_frame(a, y, rx_y, 8'h00, 16'd7));

    // late frames
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd5));
    send(p, data_frame(a, y, rx_y, 8'h00, 16'hFFF0));

    // new sequence gives up the bitmap
    send(p, data_frame(a, x, rx_x, 8'h00, 16'd21));
    send(p, data_frame(a, x, rx_x, 8'h01, 16'd0));
    send(p, data_frame(a, x, rx_x, 8'h01, 16'd2));
    send(p, data_frame(a, x, rx_x, 8'h01, 16'd1));

    // RX_ID learning right behind the opening frame, then an alias
    send(p, command_frame(b, z, 4));
    send(p, data_frame(b, z, 16'h4321, 8'h00, 16'd1));
    send(p, data_frame(b, z, 16'h4321, 8'h00, 16'd2));
    send(p, data_frame(b, z, 16'h1234, 8'h00, 16'd3));
    send(p, data_frame(b, z, 16'h4321, 8'h00, 16'd3));

    // a re-opened exchange forgets its RX_ID
    send(p, command_frame(a, x, 5));
    send(p, data_frame(a, x, 16'h7777, 8'h00, 16'd1));
    send(p, data_frame(a, x, 16'h7777, 8'h00, 16'd2));

    // a late frame right behind the opening frame leaves the RX_ID unlearned
    send(p, command_frame(b, 16'h0909, 6));
    send(p, data_frame(b, 16'h0909, 16'h4321, 8'h00, 16'hFFFF));
    send(p, data_frame(b, 16'h0909, 16'h9999, 8'h00, 16'd1));
    send(p, data_frame(b, 16'h0909, 16'h4321, 8'h00, 16'd2));

    // gaps of 33 never take the bitmap, and untracked frames resynchronize
    send(p, command_frame(a, 16'h0507, 7));
    send(p, command_frame(a, 16'h0705, 7));
    send(p, data_frame(a, 16'h0507, 16'h0057, 8'h00, 16'd34));
    send(p, data_frame(a, 16'h0705, 16'h0075, 8'h00, 16'd2));
    send(p, data_frame(a, 16'h0507, 16'h0057, 8'h00, 16'd36));
    send(p, data_frame(a, 16'h0507, 16'h0057, 8'h00, 16'd35));
    send(p, data_frame(a, 16'h0705, 16'h0075, 8'h00, 16'd34));
    send(p, data_frame(a, 16'h0507, 16'h0057, 8'h00, 16'd38));
    send(p, data_frame(a, 16'h0507, 16'h0057, 8'h00, 16'd37));
    send(p, data_frame(a, 16'h0705, 16'h0075, 8'h00, 16'd1));
    send(p, data_frame(a, 16'h0705, 16'h0075, 8'h00, 16'd67));
    send(p, data_frame(a, 16'h0705, 16'h0075, 8'h00, 16'd66));
  endtask

  // random traffic on a few exchanges that share sets
  task random_exchange_traffic(int p, int frames, int max_idle);
    logic [15:0] ox [6] = '{16'h0A0B, 16'h0B0A, 16'h1C2D, 16'h2D1C, 16'h0C0D, 16'h3344};
    int initiator [6];
    logic [15:0] rx [6];
    logic [7:0] seq [6];
    logic [15:0] next [6];
    for (int e = 0; e < 6; e++) begin
      initiator[e] = 2 * p + (e % 2);
      rx[e] = 16'h5000 + 16'(16 * p + e);
      seq[e] = 0;
      next[e] = 1;
    end
    for (int n = 0; n < frames; n++) begin
      fce_frame frame;
      int e = random.below(6);
      int kind = random.below(100);
      int payload = random.range(0, 3);
      if (kind < 8) begin
        frame = command_frame(initiator[e], ox[e], random.below(128), payload + 1);
        seq[e] = 0;
        next[e] = 1;
      end else if (kind < 12) begin
        frame = open_frame(initiator_sid(initiator[e]), ox[e], payload);
        seq[e] = 0;
        next[e] = 1;
      end else if (kind < 52) begin
        frame = data_frame(initiator[e], ox[e], rx[e], seq[e], next[e], payload);
        next[e]++;
      end else if (kind < 70) begin
        frame = data_frame(initiator[e], ox[e], rx[e], seq[e], next[e] + 16'(random.range(1, 6)), payload);
      end else if (kind < 73) begin
        frame = data_frame(initiator[e], ox[e], rx[e], seq[e], next[e] + 16'(random.range(30, 40)), payload);
      end else if (kind < 78) begin
        frame = data_frame(initiator[e], ox[e], rx[e], seq[e], next[e] - 16'(random.range(1, 6)), payload);
      end else if (kind < 83) begin
        seq[e]++;
        next[e] = 16'(random.below(4));
        frame = data_frame(initiator[e], ox[e], rx[e], seq[e], next[e], payload);
        next[e]++;
      end else if (kind < 88) begin
        frame = data_frame(initiator[e], ox[e], rx[e] ^ 16'h0100, seq[e], next[e], payload);
      end else if (kind < 93) begin
        frame = data_frame(initiator[e], ox[e], rx[e], seq[e], next[e], payload, 1);
      end else begin
        frame = data_frame(initiator[e], ox[e], rx[e], seq[e], next[e] - 16'd1, payload);
      end
      send(p, frame, max_idle > 0 ? random.below(max_idle + 1) : 0);
    end
  endtask

  task run_forwarding();
    standard_setup();
    $display("[%0d] forwarding: ordered cases on every port", pins.cycle);
    for (int p = 0; p < 4; p++)
      forwarding_cases(p);
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      check_exchange_set(p, 8'h00);
      check_exchange_set(p, 8'h02);
      check_exchange_set(p, 8'h03);
    end
    $display("[%0d] forwarding: random traffic on shared sets, back to back", pins.cycle);
    for (int p = 0; p < 4; p++)
      random_exchange_traffic(p, 500, 0);
    wait_quiet();
    $display("[%0d] forwarding: random traffic with gaps and random ready", pins.cycle);
    for (int q = 0; q < 8; q++) begin
      ready_mode[q] = 2;
      ready_percent[q] = 90;
    end
    for (int p = 0; p < 4; p++)
      random_exchange_traffic(p, 150, 30);
    wait_quiet();
    for (int q = 0; q < 8; q++)
      ready_mode[q] = 0;
    for (int p = 0; p < 4; p++) begin
      check_port_counters(p);
      check_exchange_set(p, 8'h01);
      check_exchange_set(p, 8'h31);
    end
    check_top_counters();
  endtask

  // errors

  task error_cases(int p);
    int a = 2 * p;
    int b = 2 * p + 1;
    logic [23:0] unknown_sid = 24'hE0_0000 + 24'(p);
    logic [15:0] rx_a = 16'h0A00 + 16'(p);
    fce_frame frame;

    // bad CRC: a command that is not committed, then its data frame misses
    frame = builder.build(SOF_I3, 8'h06, initiator_sid(a), 8'h08, 1, 8'h00, 16'h0000, 16'h0010, RX_ID_NONE, 8,
                          {9'h0, 7'd1, 16'h0}, EOF_T_WORD, 1);
    send(p, frame, 3);
    send(p, data_frame(a, 16'h0010, rx_a, 8'h00, 16'd1), 3);

    // bad CRC on an open exchange leaves the expected count alone
    send(p, command_frame(a, 16'h0011, 1), 3);
    send(p, data_frame(a, 16'h0011, rx_a, 8'h00, 16'd1, 2, 1), 3);
    send(p, data_frame(a, 16'h0011, rx_a, 8'h00, 16'd1, 2), 3);

    // framing errors: idle, R_RDY, a K character that is not K28.5, a SOF inside the frame
    send(p, with_framing_error(data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 3), IDLE_WORD, 4'b1000), 3);
    send(p, with_framing_error(data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 3), R_RDY_WORD, 4'b1000), 3);
    send(p, with_framing_error(data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 3), 32'h1C95B5B5, 4'b1000), 3);
    send(p, with_framing_error(data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 3), {K28_5, 8'hB5, SOF_N3, SOF_N3}, 4'b1000), 3);
    send_word(p, 32'h12345678, 4'b0000, 1, null, 0);
    send_word(p, EOF_N_WORD, 4'b1000, 1, null, 0);
    send(p, with_framing_error(data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 3), {K28_5, 8'hB5, 8'h99, 8'h99}, 4'b1000), 3);
    send(p, with_framing_error(data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 3), {K28_5, 8'h12, 8'hD5, 8'h00}, 4'b1000), 3);
    send(p, with_framing_error(data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 3), {K28_5, 8'h95, 8'hD5, 8'h75}, 4'b1000), 3);

    // a whole frame behind an ordered set with the SOF byte and an unknown code is ignored
    frame = data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 1);
    send_word(p, {K28_5, 8'hB5, 8'h99, 8'h99}, 4'b1000, 1, null, 0);
    for (int i = 1; i < frame.length(); i++)
      send_word(p, frame.data[i], frame.ctrl[i], 1, null, 0);
    send(p, data_frame(a, 16'h0011, rx_a, 8'h00, 16'd2, 3), 3);

    // runts with good and bad CRC words and one ended by a framing error, counted as runts only
    send(p, runt_frame(8), 3);
    send(p, runt_frame(3), 3);
    send(p, runt_frame(2), 3);
    send(p, runt_frame(8, 1), 3);
    send(p, runt_frame(5, 1), 3);
    send(p, with_framing_error(runt_frame(6), IDLE_WORD, 4'b1000), 3);
    send(p, data_frame(a, 16'h0011, rx_a, 8'h00, 16'd3), 3);

    // commands of a known source that end after word 3, behind a permitted LUN: each is a runt
    // but sends an out-of-range LUN request at its EOF, which the top counts as a LUN deny.
    // The short_commands run covers a frame that follows such a runt at once.
    send(p, command_frame(a, 16'h00B0, 2), 3);
    for (int length = 5; length <= 8; length++)
      send(p, runt_command(a, 16'h00B0 + 16'(length), length), 3);
    send(p, with_framing_error(runt_command(b, 16'h00BA, 7), IDLE_WORD, 4'b1000), 3);
    send(p, runt_command(24'hE1_0000 + 24'(p), 16'h00BB, 6), 3);

    // alias: same index and tag from another source
    send(p, command_frame(a, 16'h0420, 1), 3);
    send(p, data_frame(a, 16'h0420, 16'h0055, 8'h00, 16'd1), 3);
    begin
      logic [23:0] s1 = initiator_sid(a);
      logic [23:0] s2 = s1 ^ 24'hA00400;
      logic [15:0] o2 = 16'h0420 ^ 16'hA004;
      send(p, builder.build(SOF_N3, 8'h01, s2, 8'h08, 0, 8'h00, 16'd2, o2, 16'h0056, 0, 32'h0, EOF_N_WORD, 0), 3);
      send(p, builder.build(SOF_N3, 8'h01, s2, 8'h08, 0, 8'h00, 16'd2, o2, 16'h0055, 0, 32'h0, EOF_N_WORD, 0), 3);
      send(p, builder.build(SOF_N3, 8'h01, s2, 8'h08, 0, 8'h00, 16'd7, o2 ^ 16'h1111, 16'h0055, 0, 32'h0, EOF_N_WORD, 0), 3);
    end

    // full set: the bitmap owner is the least recently used way
    send(p, command_frame(a, 16'h0506, 1), 3);
    send(p, command_frame(a, 16'h0605, 1), 3);
    send(p, data_frame(a, 16'h0506, 16'h0066, 8'h00, 16'd3), 3);
    send(p, data_frame(a, 16'h0605, 16'h0067, 8'h00, 16'd1), 3);
    send(p, command_frame(a, 16'h0407, 1), 3);
    send(p, open_frame(initiator_sid(a), 16'h0704), 3);
    send(p, builder.build(SOF_I3, 8'h06, unknown_sid, 8'h08, 1, 8'h00, 16'h0,
                          16'h0003 ^ {8'h0, unknown_sid[7:0] ^ unknown_sid[15:8] ^ unknown_sid[23:16]},
                          RX_ID_NONE, 8, 32'h0, EOF_T_WORD, 0), 3);
    send(p, command_frame(b, 16'h1013, 100), 3);

    // the owner fills its gap and gives the bitmap up, then LRU replacement
    send(p, data_frame(a, 16'h0506, 16'h0066, 8'h00, 16'd1), 3);
    send(p, data_frame(a, 16'h0506, 16'h0066, 8'h00, 16'd2), 3);
    send(p, data_frame(a, 16'h0506, 16'h0066, 8'h00, 16'd4), 3);
    send(p, command_frame(a, 16'h0407, 2), 3);
    send(p, data_frame(a, 16'h0605, 16'h0067, 8'h00, 16'd2), 3);
    send(p, data_frame(a, 16'h0506, 16'h0066, 8'h00, 16'd5), 3);

    // unknown source, masked LUN, out-of-range LUN, no LUN word, unknown exchange
    send(p, builder.build(SOF_I3, 8'h06, unknown_sid, 8'h08, 1, 8'h00, 16'h0, 16'h0090, RX_ID_NONE, 8,
                          32'h0, EOF_T_WORD, 0), 3);
    send(p, command_frame(b, 16'h0091, 100), 3);
    send(p, builder.build(SOF_I3, 8'h06, initiator_sid(a), 8'h08, 1, 8'h00, 16'h0, 16'h0092, RX_ID_NONE, 8,
                          32'h0080_0000, EOF_T_WORD, 0), 3);
    send(p, builder.build(SOF_I3, 8'h06, initiator_sid(a), 8'h08, 1, 8'h00, 16'h0, 16'h0093, RX_ID_NONE, 8,
                          32'h4000_0000, EOF_T_WORD, 0), 3);
    send(p, builder.build(SOF_I3, 8'h06, initiator_sid(a), 8'h08, 1, 8'h00, 16'h0, 16'h0094, RX_ID_NONE, 0,
                          32'h0, EOF_T_WORD, 0), 3);
    send(p, builder.build(SOF_I3, 8'h06, initiator_sid(a), 8'h08, 1, 8'h00, 16'h0, 16'h0095, RX_ID_NONE, 1,
                          32'h0001_0000, EOF_T_WORD, 0), 3);
    send(p, data_frame(a, 16'h0096, 16'h0001, 8'h00, 16'd1), 3);
    send(p, builder.build(SOF_I1, 8'h06, initiator_sid(a), 8'h08, 0, 8'h00, 16'h0, 16'h0097, RX_ID_NONE, 8,
                          32'h0001_0000, EOF_T_WORD, 0), 3);
  endtask

  // a runt of the given length whose last word before the EOF is a CRC word
  function fce_frame runt_frame(int length, bit bad_crc = 0);
    fce_frame frame = new();
    logic [31:0] covered [$];
    frame.data.push_back({K28_5, 8'hB5, SOF_N3, SOF_N3});
    frame.ctrl.push_back(4'b1000);
    for (int i = 0; i < length - 3; i++) begin
      covered.push_back(random.next());
      frame.data.push_back(covered[i]);
      frame.ctrl.push_back(4'b0000);
    end
    if (length >= 3) begin
      frame.data.push_back(crc_word(crc32(covered)) ^ {31'h0, bad_crc});
      frame.ctrl.push_back(4'b0000);
    end
    frame.data.push_back(EOF_N_WORD);
    frame.ctrl.push_back(4'b1000);
    return frame;
  endfunction

  // a command cut short by its EOF at the given length, from an initiator or a raw S_ID
  function fce_frame runt_command(logic [23:0] source, logic [15:0] ox_id, int length);
    logic [23:0] s_id = source < 256 ? initiator_sid(int'(source)) : source;
    fce_frame frame = builder.build(SOF_I3, 8'h06, s_id, 8'h08, 1, 8'h00, 16'h0000, ox_id, RX_ID_NONE, 8,
                                    {9'h0, 7'd2, 16'h0000}, EOF_T_WORD, 0);
    while (frame.length() > length - 1) begin
      void'(frame.data.pop_back());
      void'(frame.ctrl.pop_back());
    end
    frame.data.push_back(EOF_T_WORD);
    frame.ctrl.push_back(4'b1000);
    return frame;
  endfunction

  // port 0 alternates queues 2 and 5 while queue 2 stops for 1,000 cycles
  task abort_case();
    longint stop_cycle;
    fce_frame frame;
    $display("[%0d] abort: port 0 alternates queues 2 and 5, queue 2 stops mid-frame", pins.cycle);
    login(8, 2);
    login(9, 5);
    lun_all(8, 1);
    lun_all(9, 1);
    login(2, 0);
    login(3, 1);
    login(4, 3);
    login(5, 4);
    config_drain();

    // traffic on the other ports keeps to their own queues
    for (int k = 0; k < 90; k++) begin
      logic [15:0] ox_id = 16'h2000 + 16'(k);
      for (int p = 1; p < 4; p++)
        send(p, command_frame(2 * p + (k % 2), 16'h6000 + 16'(k), k % 128), 0);
      frame = command_frame(k % 2 ? 9 : 8, ox_id, k % 128, k % 6 == 2 ? 90 : 8);
      frame.fate = FATE_MAY_CUT;
      send(0, frame, 0);
    end

    // stop queue 2 ten words into the long frame
    begin
      int spent = 0;
      while (spent < 5000) begin
        @(posedge pins.clk);
        spent++;
        if (board.open_frame[2][0] != null && board.open_frame[2][0].words.size() >= 20)
          break;
      end
      if (spent >= 5000)
        fail("the long frame never started on queue 2");
    end
    @(negedge pins.clk);
    ready_mode[2] = 1;
    stop_cycle = pins.cycle;
    $display("[%0d] abort: queue2_ready low for 1,000 cycles", pins.cycle);
    wait_cycles(1000);
    @(negedge pins.clk);
    ready_mode[2] = 0;
    $display("[%0d] abort: queue2_ready high again", pins.cycle);
    wait_quiet();
    wait_cycles(100);

    // then strict frames on both queues
    for (int k = 0; k < 6; k++)
      send(0, command_frame(k % 2 ? 9 : 8, 16'h2080 + 16'(k), 7), 2);
    wait_quiet();
    board.settle("abort");
    begin
      int cut;
      int dropped;
      int lost = board.missing[2][0] + board.missing[5][0];
      read_port_registers(0);
      cut = port_registers[0][4];
      dropped = port_registers[0][5];
      $display("[%0d] abort: queue 2 %0d cut with abort EOF, %0d missing; queue 5 %0d cut, %0d missing; FRAMES_CUT %0d FRAMES_DROPPED_ABORT %0d",
               pins.cycle, board.truncated[2][0], board.missing[2][0], board.truncated[5][0], board.missing[5][0], cut, dropped);
      if (board.truncated[2][0] != 1)
        fail($sformatf("queue 2 shows %0d frames ended by the abort EOF, expected 1", board.truncated[2][0]));
      if (board.truncated[5][0] != 0)
        fail("queue 5 shows a frame ended by the abort EOF");
      if (cut < 1 || dropped < 1)
        fail("no cut frame or no frame dropped for the pending abort");
      if (cut + dropped != lost + board.truncated[2][0])
        fail($sformatf("FRAMES_CUT + FRAMES_DROPPED_ABORT = %0d, but %0d frames are missing or cut", cut + dropped,
                       lost + board.truncated[2][0]));
    end
  endtask

  task run_errors();
    standard_setup();
    $display("[%0d] errors: CRC, framing, runts, alias, full set, admission", pins.cycle);
    for (int p = 0; p < 4; p++)
      lun_set(2 * p + 1, 100, 0);
    config_drain();
    for (int p = 0; p < 4; p++)
      error_cases(p);
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      check_port_counters(p);
      check_exchange_set(p, 8'h03);
    end
    check_top_counters();
    board.settle("errors");
    abort_case();
    check_port_counters(0, 1, 1000, 1, 1000);
    for (int p = 1; p < 4; p++)
      check_port_counters(p);
  endtask

  // resets

  task mixed_traffic(int frames, fate_t fate, int ox_base);
    for (int k = 0; k < frames; k++)
      for (int p = 0; p < 4; p++) begin
        fce_frame frame = command_frame(2 * p + (k % 2), 16'(ox_base + k), k % 128, 8);
        frame.fate = fate;
        send(p, frame, 0);
      end
  endtask

  task run_resets();
    logic [31:0] value;
    logic [49:0] captured;
    standard_setup();

    // core reset alone in mid-traffic; the TAP keeps working
    $display("[%0d] resets: rst_n in mid-traffic", pins.cycle);
    mixed_traffic(12, FATE_MAY_CUT, 16'h0100);
    wait_cycles(100);
    core_reset_assert();
    foreach (rx_fifo[p])
      rx_fifo[p].delete();
    fork
      begin
        reg_read(REG_TOP_STATUS, value, 1);
        if (value !== 32'h0)
          fail($sformatf("a read during the core reset returned %08h", value));
        $display("[%0d] resets: REGACC during the core reset ended with error", pins.cycle);
      end
      wait_cycles(900);
    join
    core_reset_release();

    // frames during the sweep are dropped
    wait_cycles(60);
    for (int p = 0; p < 4; p++)
      send(p, open_frame(initiator_sid(2 * p), 16'h0150), 0);
    while (rx_fifo[0].size() > 0)
      @(posedge pins.clk);

    // a frame, a configuration write and a TAP access in the first cycle after the sweep
    hold_for_sweep = 1;
    send(0, command_frame(0, 16'h0160, 1), 0);
    for (int p = 1; p < 4; p++)
      send(p, open_frame(initiator_sid(2 * p), 16'h0160 + 16'(p)), 0);
    login(0, port_queue(0, 0));
    fork
      regacc_armed({1'b0, REG_TOP_STATUS, 32'h0}, captured);
      wait_quiet();
    join
    hold_for_sweep = 0;
    $display("[%0d] resets: frames, configuration and TAP right after the sweep", pins.cycle);
    if (captured[48] !== 1'b0 || captured[0] !== 1'b0)
      fail($sformatf("TOP_STATUS read right after the sweep returned %013h", captured));
    reg_read(16'h5000 + 16'(login_index(initiator_sid(0))), value);
    if (value !== login_shadow[0][login_index(initiator_sid(0))])
      fail($sformatf("login entry written in the first cycle after the sweep reads %08h", value));
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    board.settle("after the core reset");

    // TAP reset alone in mid-traffic, with an access in flight
    $display("[%0d] resets: trst_n in mid-traffic", pins.cycle);
    standard_setup();
    mixed_traffic(40, FATE_NORMAL, 16'h0200);
    wait_cycles(50);
    begin
      bit went;
      if (tap_ir != 4'b1001)
        tap_load_ir(4'b1001);
      regacc_scan({1'b1, 16'h6000 + 16'(4 * 40), 32'hA5A5_0001}, 1, captured, went);
      @(negedge pins.tck);
      pins.trst_n = 0;
      repeat (4) @(negedge pins.tck);
      pins.trst_n = 1;
      tap_ir = 4'b0001;
      if (!went)
        fail("the REGACC write before trst_n was not started");
    end
    tap_reset();
    begin
      logic [63:0] idcode;
      tap_scan(32, 64'h0, idcode);
      if (idcode[31:0] !== 32'h0FCE0001)
        fail($sformatf("IDCODE after trst_n reads %08h", idcode[31:0]));
    end
    wait_quiet();
    reg_read(16'h6000 + 16'(4 * 40), value);
    if (value !== 32'hA5A5_0001)
      fail($sformatf("the write in flight at trst_n left %08h", value));
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    check_top_counters();

    // core reset at each cycle after a frame that takes the bitmap, then the set read back
    $display("[%0d] resets: rst_n at each cycle of a commit", pins.cycle);
    for (int offset = 0; offset < 16; offset++) begin
      logic [15:0] ox_id = 16'h0707 + 16'(offset << 8);
      fce_frame opening = open_frame(initiator_sid(0), ox_id);
      fce_frame update = data_frame(0, ox_id, 16'h0042, 8'h00, 16'd2);
      int set = opening.index();
      update.fate = FATE_MAY_CUT;
      send(0, opening, 0);
      wait_quiet();
      send(0, update, 0);
      while (rx_fifo[0].size() > 0)
        @(posedge pins.clk);
      wait_cycles(offset);
      core_reset_assert();
      wait_cycles(3);
      core_reset_release(offset % 2);
      wait_sweep_done();
      check_set_cleared(0, set);
      send(0, data_frame(0, ox_id, 16'h0042, 8'h00, 16'd3), 0);
      send(0, open_frame(initiator_sid(0), ox_id), 0);
      wait_quiet();
      if (offset == 15)
        check_exchange_set(0, set);
    end
    for (int p = 0; p < 4; p++)
      check_port_counters(p);

    // SOFs taken at the second edge after the release, the third, the last sweep cycle and the next
    $display("[%0d] resets: SOFs at the ends of the reset and of the sweep", pins.cycle);
    core_reset_assert();
    wait_cycles(5);
    core_reset_release();
    send(0, open_frame(initiator_sid(0), 16'h0B0C), 0);
    send(1, open_frame(initiator_sid(2), 16'h0B0C), 1);
    send(2, open_frame(initiator_sid(4), 16'h0B0C), 256);
    send(3, open_frame(initiator_sid(6), 16'h0B0C), 257);
    wait_sweep_done();
    wait_quiet();
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    check_exchange_set(3, 8'h07);

    lun_request_reset();
    port0_request_reset();
    login_request_reset();
  endtask

  // Assert rst_n in the cycle after word 7 of a command on port 0 is in the partition's input register,
  // while queue 0 is stopped and holds words of the earlier commands, then send frames to queue 0 from
  // the first cycle after the sweep. No word from before the reset may come out.
  task port0_request_reset();
    fce_frame frame;
    $display("[%0d] resets: rst_n in the cycle of port 0's LUN request, queue 0 stopped", pins.cycle);
    standard_setup();
    @(negedge pins.clk);
    ready_mode[port_queue(0, 0)] = 1;
    for (int k = 0; k < 3; k++) begin
      frame = command_frame(0, 16'h0D40 + 16'(k), 1, 1);
      frame.fate = FATE_MAY_CUT;
      send(0, frame, 0);
    end
    do @(negedge pins.clk); while (frame.word7_cycle < 0 || pins.cycle < frame.word7_cycle + 1);
    core_reset_assert();
    foreach (rx_fifo[p])
      rx_fifo[p].delete();
    wait_cycles(3);
    @(negedge pins.clk);
    ready_mode[port_queue(0, 0)] = 0;
    core_reset_release();
    hold_for_sweep = 1;
    for (int k = 0; k < 3; k++)
      send(0, open_frame(initiator_sid(0), 16'h0D48 + 16'(k), k), 0);
    wait_sweep_done();
    wait_quiet();
    hold_for_sweep = 0;
    board.settle("reset at port 0's LUN request");
    check_port_counters(0);
  endtask

  // Port P starts its command P cycles after port 0, so a reset in the cycle of port 1's LUN
  // request meets some port's request even if it lands a cycle early or late. The request must
  // not outlive the reset: the commands after it have LUN 9 masked and LUN 0 permitted.
  task lun_request_reset();
    fce_frame frames [4];
    longint target;
    $display("[%0d] resets: rst_n in the cycle of a LUN request", pins.cycle);
    standard_setup();
    for (int p = 0; p < 4; p++) begin
      frames[p] = command_frame(2 * p, 16'h0D00 + 16'(p), 9);
      frames[p].fate = FATE_MAY_CUT;
      send(p, frames[p], p);
    end
    do @(negedge pins.clk); while (frames[0].word7_cycle < 0);
    target = frames[0].word7_cycle + 3;
    do @(negedge pins.clk); while (pins.cycle < target - 1);
    core_reset_assert();
    foreach (rx_fifo[p])
      rx_fifo[p].delete();
    wait_cycles(3);
    core_reset_release();
    wait_sweep_done();

    // commands with a masked LUN, then one with LUN 0 on each port
    standard_setup();
    for (int p = 0; p < 4; p++)
      lun_set(2 * p, 9, 0);
    config_drain();
    for (int p = 0; p < 4; p++) begin
      send(p, command_frame(2 * p, 16'h0D10 + 16'(p), 9), 0);
      send(p, command_frame(2 * p, 16'h0D20 + 16'(p), 9), 0);
      send(p, command_frame(2 * p, 16'h0D30 + 16'(p), 0), 0);
    end
    wait_quiet();
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    check_top_counters();
  endtask

  // Every port starts a command in the same cycle, so the four login requests meet at the arbiter and
  // three of them wait one to three cycles. The core reset falls in each of the cycles from word 3 of
  // those commands to ten cycles after it, so some reset meets waiting requests. A request that
  // outlived the reset would be served during the sweep, as unknown source, and its result taken by
  // the port's next command: after each reset every port sends a command of a known initiator, which
  // must reach its port's queue 0.
  task login_request_reset();
    fce_frame frames [4];
    longint target;
    $display("[%0d] resets: rst_n while login requests wait at the arbiter", pins.cycle);
    standard_setup();
    for (int offset = 0; offset <= 10; offset++) begin
      for (int p = 0; p < 4; p++) begin
        frames[p] = command_frame(2 * p, 16'h0E00 + 16'(4 * offset + p), 0);
        frames[p].fate = FATE_MAY_CUT;
        send(p, frames[p], 0);
      end
      do @(negedge pins.clk); while (frames[0].word3_cycle < 0);
      target = frames[0].word3_cycle + offset;
      while (pins.cycle < target - 1)
        @(negedge pins.clk);
      core_reset_assert();
      foreach (rx_fifo[p])
        rx_fifo[p].delete();
      wait_cycles(3);
      core_reset_release();
      wait_sweep_done();
      standard_setup();
      for (int p = 0; p < 4; p++)
        send(p, command_frame(2 * p, 16'h0E80 + 16'(4 * offset + p), 0), 0);
      wait_quiet();
      board.settle($sformatf("login requests at a reset %0d cycles after word 3", offset));
    end
  endtask

  // after the sweep both ways of a set read invalid
  task check_set_cleared(int port, int set);
    accesses.delete();
    for (int way = 0; way < 2; way++)
      accesses.push_back('{0, 16'(port) * 16'h1000 + 16'h800 + 16'(way) * 16'h200 + 16'(2 * set + 1), 32'h0, 32'h0, 0});
    regacc_execute();
    if (accesses[0].result[31] !== 1'b0 || accesses[1].result[31] !== 1'b0)
      fail($sformatf("port %0d set %02h holds a valid way after the sweep: %08h %08h", port, set,
                     accesses[0].result, accesses[1].result));
  endtask

  // shift a REGACC command with go, wait in Pause-DR until the sweep ends, then update and poll
  task regacc_armed(logic [48:0] command, output logic [49:0] captured);
    logic [63:0] ignored;
    int polls = 0;
    if (tap_ir != 4'b1001)
      tap_load_ir(4'b1001);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < 50; i++)
      tap_step(i == 49, i < 49 ? command[i] : 1'b1);
    tap_step(0, 0);
    while (sweep_window)
      tap_step(0, 0);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    do begin
      tap_scan(50, 64'h0, ignored);
      captured = ignored[49:0];
      polls++;
    end while (captured[49] !== 1'b0 && polls < 20);
    if (captured[49] !== 1'b0)
      fail("REGACC access after the sweep stayed busy");
  endtask

  // configuration

  task run_config();
    logic [31:0] value;
    decide_delay = DECISION_CYCLES;
    standard_setup();
    $display("[%0d] config: writes while commands are in flight", pins.cycle);
    for (int round = 0; round < 6; round++) begin
      int k0 = round * 24;

      // commands on every port, back to back
      for (int k = 0; k < 24; k++)
        for (int p = 0; p < 4; p++)
            send(p, command_frame(2 * p + (k % 2), 16'h0000 + 16'(k0 + k), (round * 16 + k) % 128), 0);
      wait_cycles(60 + round * 7);

      // entries in use by frames in flight, and ones not in use
      case (round % 3)
        0: for (int p = 0; p < 4; p++) begin
             int in_flight = (60 + round * 7) / 17 + 1;
             lun_set(2 * p + in_flight % 2, (round * 16 + in_flight) % 128, 0);
             lun_set(2 * p, (round * 16 + 14) % 128, 0);
           end
        1: for (int p = 0; p < 4; p++) login(2 * p + 1, port_queue(p, 0));
        2: for (int p = 0; p < 4; p++) begin
             lun_all(2 * p, 1);
             login(2 * p + 1, port_queue(p, 1));
           end
      endcase
      login(20 + round, 3);
      lun_set(20 + round, 5, 1);
      wait_quiet();
    end

    // an initiator logged in during traffic is then used
    for (int p = 0; p < 4; p++)
      send(p, command_frame(20 + p, 16'h00F0, 5), 30 * p);
    wait_quiet();

    // error packets: other opcodes, read-only and unmapped addresses
    $display("[%0d] config: error packets", pins.cycle);
    config_bad_header(4'h0, 16'h5000);
    config_bad_header(4'h2, 16'h0000);
    config_bad_header(4'hF, 16'h6000);
    config_write(REG_FRAMES_RECEIVED, 32'h1234, 0);
    config_write(16'h0800, 32'hFFFF_FFFF, 0);
    config_write(16'h1C00, 32'hFFFF_FFFF, 0);
    config_write(REG_TOP_STATUS, 32'h7, 0);
    config_write(16'h7000, 32'h1, 0);
    config_write(16'h5200, 32'h8000_0000, 0);
    config_write(16'h6400, 32'hFFFF_FFFF, 0);
    config_write(16'h4100, 32'h1, 0);
    config_write(16'h5000 + 16'(login_index(initiator_sid(30))), {1'b1, 3'd6, 4'h0, 8'd30, 16'(initiator_sid(30) >> 8)});
    config_drain();
    reg_read(16'h7000, value);
    if (value !== 0)
      fail($sformatf("unmapped address 7000 reads %08h", value));
    reg_read(16'h5000 + 16'(login_index(initiator_sid(30))), value);
    if (value !== {1'b1, 3'd6, 4'h0, 8'd30, 16'(initiator_sid(30) >> 8)})
      fail($sformatf("login entry written after the error packets reads %08h", value));
    for (int p = 0; p < 4; p++) begin
      reg_read(16'h6000 + 16'(8 * p), value);
      if (value !== lun_shadow[2 * p][0])
        fail($sformatf("LUN mask word of initiator %0d reads %08h, expected %08h", 2 * p, value, lun_shadow[2 * p][0]));
    end

    // REGACC reads of CONTROL while the stream logs in 64 initiators, whose commands then show every write
    $display("[%0d] config: REGACC reads during a long configuration stream", pins.cycle);
    for (int i = 128; i < 192; i++) begin
      login(i, port_queue(i % 4, 0));
      lun_all(i, 1);
    end
    accesses.delete();
    for (int k = 0; k < 8; k++)
      accesses.push_back('{0, 16'(k % 4) * 16'h1000, 32'h0, 32'h0, 0});
    fork
      config_drain();
      regacc_execute();
    join
    foreach (accesses[k])
      if (accesses[k].result !== model.ports[k % 4].control_word())
        fail($sformatf("CONTROL of port %0d read during configuration writes returns %08h", k % 4, accesses[k].result));
    for (int i = 128; i < 192; i++)
      send(i % 4, command_frame(i, {8'h00, 8'(8'h90 + (i - 128) / 4)}, i % 128), 0);
    wait_quiet();

    // CONTROL rewritten under opening frames and unknown exchanges, each opening frame in a set of its own
    $display("[%0d] config: CONTROL writes while frames flow", pins.cycle);
    for (int k = 0; k < 40; k++)
      for (int p = 0; p < 4; p++) begin
        send(p, open_frame(initiator_sid(2 * p), {8'hC0, 8'(k)}), 0);
        send(p, data_frame(2 * p, {8'h00, 8'hF8 + 8'(k % 4)}, 16'h0001, 8'h00, 16'd1), 0);
      end
    for (int step = 0; step < 4; step++) begin
      wait_cycles(130);
      for (int p = 0; p < 4; p++)
        port_control(p, port_queue(p, step % 2), port_queue(p, 1 - step % 2));
    end
    wait_quiet();

    // every port reaches every back-end queue through its exception_queue
    $display("[%0d] config: each port through each queue", pins.cycle);
    for (int step = 0; step < 8; step++) begin
      for (int p = 0; p < 4; p++)
        port_control(p, (step + 2 * p) % 8, port_queue(p, 1));
      config_drain();
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 2; k++)
          send(p, data_frame(2 * p, {8'h00, 8'hF8 + 8'(k)}, 16'h0001, 8'h00, 16'd1, 5 * k), 0);
      wait_quiet();
    end
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    check_top_counters();
  endtask

  // TAP and BIST

  task run_tap_bist();
    logic [63:0] captured;
    logic [31:0] value;
    logic [17:0] status;
    int polls;

    // IDCODE straight after Test-Logic-Reset, and after loading it
    tap_scan(32, 64'h0, captured);
    if (captured[31:0] !== 32'h0FCE0001)
      fail($sformatf("IDCODE reads %08h", captured[31:0]));
    tap_load_ir(4'b0001);
    tap_scan(32, 64'hFFFF_FFFF, captured);
    if (captured[31:0] !== 32'h0FCE0001)
      fail($sformatf("IDCODE after loading the instruction reads %08h", captured[31:0]));
    $display("[%0d] tap: IDCODE %08h", pins.cycle, captured[31:0]);

    // BYPASS and unused codes
    for (int i = 0; i < 4; i++) begin
      logic [3:0] codes [4] = '{4'b1111, 4'b0000, 4'b0110, 4'b1010};
      logic [15:0] pattern = 16'hB38D;
      tap_load_ir(codes[i]);
      tap_scan(17, {47'h0, 1'b0, pattern}, captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern)
        fail($sformatf("instruction %b does not act as BYPASS: %05h", codes[i], captured[16:0]));
    end
    $display("[%0d] tap: BYPASS checked", pins.cycle);

    // pauses in both scans and a capture that shifts nothing
    tap_load_ir_paused(4'b0001);
    tap_scan_paused(32, 13, 64'h0, captured);
    if (captured[31:0] !== 32'h0FCE0001)
      fail($sformatf("IDCODE shifted with a pause reads %08h", captured[31:0]));
    tap_load_ir_paused(4'b1111);
    tap_scan_paused(9, 4, {55'h0, 9'h1A5}, captured);
    if (captured[8:0] !== {8'hA5, 1'b0})
      fail($sformatf("BYPASS shifted with a pause reads %03h", captured[8:0]));
    tap_load_ir(4'b1001);
    tap_empty_scan();
    tap_load_ir(4'b0001);
    tap_empty_scan();
    tap_scan(32, 64'h0, captured);
    if (captured[31:0] !== 32'h0FCE0001)
      fail($sformatf("IDCODE after an empty scan reads %08h", captured[31:0]));
    $display("[%0d] tap: pauses and empty scans checked", pins.cycle);

    // registers through REGACC
    standard_setup();
    reg_read(REG_TOP_STATUS, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("TOP_STATUS reads %08h", value));
    reg_write(16'h2000, 32'hFFFF_FF5B);
    model.ports[2].write_control(32'hFFFF_FF5B, pins.cycle);
    reg_read(16'h2000, value);
    if (value !== 32'h0000_0053)
      fail($sformatf("CONTROL of port 2 reads %08h after writing FFFFFF5B", value));
    reg_write(16'h2000, {25'h0, 3'(port_queue(2, 1)), 1'b0, 3'(port_queue(2, 1))});
    model.ports[2].write_control({25'h0, 3'(port_queue(2, 1)), 1'b0, 3'(port_queue(2, 1))}, pins.cycle);

    // write read-only offsets of every port, which must leave CONTROL as it was
    accesses.delete();
    for (int p = 0; p < 4; p++) begin
      logic [11:0] offsets [4] = '{12'h001, 12'h003, 12'h00B, 12'h800};
      accesses.push_back('{1, 16'(p) * 16'h1000 + 16'(offsets[p]), 32'h0000_0064, 32'h0, 0});
    end
    for (int p = 0; p < 4; p++)
      accesses.push_back('{0, 16'(p) * 16'h1000, 32'h0, 32'h0, 0});
    regacc_execute();
    for (int p = 0; p < 4; p++)
      if (accesses[4 + p].result !== model.ports[p].control_word())
        fail($sformatf("CONTROL of port %0d reads %08h after writes to read-only offsets, expected %08h", p,
                       accesses[4 + p].result, model.ports[p].control_word()));
    for (int i = 0; i < 5; i++) begin
      logic [15:0] unmapped [5] = '{16'h7000, 16'h4100, 16'h00FF, 16'h4006, 16'h400F};
      reg_read(unmapped[i], value);
      if (value !== 0)
        fail($sformatf("unmapped address %04h reads %08h", unmapped[i], value));
    end
    for (int i = 0; i < 8; i++) begin
      logic [23:0] s_id = initiator_sid(i);
      reg_read(16'h5000 + 16'(login_index(s_id)), value);
      if (value !== login_shadow[0][login_index(s_id)])
        fail($sformatf("login entry of initiator %0d reads %08h", i, value));
    end
    reg_write(16'h5000 + 16'h100 + 16'(login_index(initiator_sid(12))), {1'b1, 3'd2, 4'h0, 8'd12, 16'(initiator_sid(12) >> 8)});
    reg_read(16'h5000 + 16'h100 + 16'(login_index(initiator_sid(12))), value);
    if (value !== {1'b1, 3'd2, 4'h0, 8'd12, 16'(initiator_sid(12) >> 8)})
      fail($sformatf("login entry written through the TAP reads %08h", value));
    reg_read(16'h6000 + 16'(4 * 3 + 2), value);
    if (value !== 32'hFFFF_FFFF)
      fail($sformatf("LUN mask word reads %08h", value));

    // entries and bitmap after traffic
    for (int p = 0; p < 4; p++)
      forwarding_cases(p);
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      check_port_counters(p);
      check_exchange_set(p, 8'h03);
    end
    check_top_counters();

    // BIST with frames arriving during the run
    $display("[%0d] bist: start", pins.cycle);
    bist_scan(0, status);
    bist_scan(1, status);
    drop_window = 1;
    wait_cycles(200);
    if (pins.config_ready !== 1'b0)
      fail("config_ready is high during BIST");
    for (int p = 0; p < 4; p++)
      send(p, command_frame(2 * p, 16'h0777, 1), 0);
    reg_read(REG_TOP_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("TOP_STATUS reads %08h during BIST", value));
    polls = 0;
    do begin
      bist_scan(0, status);
      polls++;
    end while ((status[17] !== 1'b1 || status[16] !== 1'b0) && polls < 100);
    $display("[%0d] bist: status done %b running %b fail %04h after %0d polls", pins.cycle, status[17], status[16],
             status[15:0], polls);
    if (status[17] !== 1'b1 || status[16] !== 1'b0)
      fail("BIST did not finish");
    if (status[15:0] !== 16'h0)
      fail($sformatf("BIST fail flags %04h", status[15:0]));
    sweep_window = 1;
    wait_sweep_done();
    drop_window = 0;
    wait_quiet();
    board.settle("bist");
    reg_read(REG_TOP_STATUS, value);
    if (value[2:0] !== 3'b100)
      fail($sformatf("TOP_STATUS reads %08h after BIST", value));

    // BIST leaves the tables cleared
    foreach (model.ports[p])
      model.ports[p].clear_tables();
    model.admission.clear();
    clear_shadows();
    check_exchange_set(0, 8'h03);
    check_exchange_set(3, 8'h03);
    reg_read(16'h5000 + 16'(login_index(initiator_sid(0))), value);
    if (value[31] !== 1'b0)
      fail($sformatf("login entry after BIST reads %08h", value));
    reg_read(16'h6000 + 16'(4 * 3 + 2), value);
    if (value !== 32'h0)
      fail($sformatf("LUN mask word after BIST reads %08h", value));

    // traffic again after BIST
    standard_setup();
    send_command_stream(20, 3);
    wait_quiet();
    check_port_counters(0);
    check_port_counters(3);
  endtask


  // review findings

  task run_review();
    longint start_words;
    longint start_received;
    real ratio;
    logic [31:0] value;

    standard_setup();

    // each port alternates two queues with minimum frames for 10,000 cycles
    $display("[%0d] review: each port alternates two queues for 10,000 cycles", pins.cycle);
    for (int p = 0; p < 4; p++) begin
      send(p, command_frame(2 * p, 16'h0A01, 1), 0);
      send(p, command_frame(2 * p + 1, 16'h0A02, 1), 0);
    end
    wait_quiet();
    start_words = board.frame_words_delivered;
    start_received = frame_words_received;
    for (int k = 0; k < 1111; k++)
      for (int p = 0; p < 4; p++)
          send(p, data_frame(2 * p + (k % 2), k % 2 ? 16'h0A02 : 16'h0A01, 16'h0B00 + 16'(k % 2), 8'h00, 16'(1 + k / 2)), 0);
    wait_quiet();
    ratio = real'(board.frame_words_delivered - start_words) / real'(frame_words_received - start_received);
    $display("[%0d] review: alternating queues, delivered word ratio %0.4f", pins.cycle, ratio);
    if (ratio < 1.0)
      fail($sformatf("alternating queues deliver %0.4f of the words", ratio));
    for (int p = 0; p < 4; p++) begin
      check_port_counters(p);
      if (port_registers[p][1][12:8] != 0)
        fail($sformatf("port %0d lookup buffer holds %0d words when idle", p, port_registers[p][1][12:8]));
      $display("peak lookup buffer words port %0d: %0d", p, port_registers[p][1][20:16]);
    end
    check_top_counters();

    // two OX_IDs in one set with interleaved out-of-order frames
    $display("[%0d] review: two exchanges of one set out of order", pins.cycle);
    for (int p = 0; p < 4; p++) begin
      int a = 2 * p;
      send(p, command_frame(a, 16'h1122, 1), 0);
      send(p, command_frame(a, 16'h2211, 1), 0);
      send(p, data_frame(a, 16'h1122, 16'h0011, 8'h00, 16'd3), 0);
      send(p, data_frame(a, 16'h2211, 16'h0022, 8'h00, 16'd4), 0);
      send(p, data_frame(a, 16'h1122, 16'h0011, 8'h00, 16'd2), 0);
      send(p, data_frame(a, 16'h2211, 16'h0022, 8'h00, 16'd2), 0);
      send(p, data_frame(a, 16'h1122, 16'h0011, 8'h00, 16'd1), 0);
      send(p, data_frame(a, 16'h2211, 16'h0022, 8'h00, 16'd1), 0);
      send(p, data_frame(a, 16'h2211, 16'h0022, 8'h00, 16'd5), 0);
      send(p, data_frame(a, 16'h1122, 16'h0011, 8'h00, 16'd5), 0);
      send(p, data_frame(a, 16'h2211, 16'h0022, 8'h00, 16'd3), 0);
      send(p, data_frame(a, 16'h1122, 16'h0011, 8'h00, 16'd4), 0);
    end
    wait_quiet();
    for (int p = 0; p < 4; p++)
      check_exchange_set(p, 8'h33);

    // A's update is forwarded to B, B is cut, A's update survives
    $display("[%0d] review: forwarded update, then the later frame is cut", pins.cycle);
    begin
      fce_frame first;
      fce_frame second;
      fce_frame third;
      int set;
      send(0, command_frame(0, 16'h0C0D, 1), 0);
      wait_quiet();
      first = data_frame(0, 16'h0C0D, 16'h00AA, 8'h00, 16'd1, 3);
      second = data_frame(0, 16'h0C0D, 16'h00AA, 8'h00, 16'd2, 60);
      second.fate = FATE_CUT;
      set = first.index();
      @(negedge pins.clk);
      ready_mode[0] = 1;
      send(0, first, 0);
      send(0, second, 0);
      wait_cycles(150);
      @(negedge pins.clk);
      ready_mode[0] = 0;
      wait_quiet();
      check_exchange_set(0, set);
      third = data_frame(0, 16'h0C0D, 16'h00AA, 8'h00, 16'd2, 0);
      send(0, third, 0);
      wait_quiet();
      board.settle("forwarded update");
      check_exchange_set(0, set);
      check_port_counters(0, 1, 1, 0, 0);
    end

    bist_clears_tables(0);
    bist_clears_tables(1);
  endtask

  // config_ready from a BIST start to the end of its sweep
  bit watching_ready = 0;
  longint ready_fall_cycle = -1;
  longint ready_rise_cycle = -1;

  // A rise that falls again is not the end of the sweep. The frames of those cycles are then held
  // to the sweep too, which works only while decide_delay defers their decisions past the fall.
  task watch_config_ready();
    bit high = 0;
    while (watching_ready) begin
      @(negedge pins.clk);
      if (pins.config_ready === 1'b1 && !high) begin
        ready_rise_cycle = pins.cycle;
        $display("[%0d] review: config_ready rises %0d cycles after the BIST start", pins.cycle,
                 pins.cycle - ready_fall_cycle);
      end
      if (pins.config_ready !== 1'b1 && high) begin
        fail($sformatf("config_ready high in cycles %0d to %0d, %0d cycles after the BIST start, then low again",
                       ready_rise_cycle, pins.cycle - 1, ready_rise_cycle - ready_fall_cycle));
        sweep_hold_start = ready_rise_cycle;
        sweep_hold_end = pins.cycle + 1;
        sweep_window = 1;
        ready_rise_cycle = -1;
      end
      high = pins.config_ready === 1'b1;
    end
  endtask

  // A BIST run started through the TAP while the core runs, with frames on every port until after
  // its sweep. Runts on ports 0 and 1, one cycle apart, put a SOF at the pins in every cycle.
  task bist_clears_tables(bit tap_reset_midway);
    string name = tap_reset_midway ? "BIST with trst_n in mid-run" : "BIST while the core runs";
    logic [17:0] status;
    logic [63:0] idcode;
    fce_frame frame;
    int polls = 0;
    int spent = 0;

    // logins, LUN mask and one exchange per port in set 0F
    standard_setup();
    for (int p = 0; p < 4; p++)
      send(p, command_frame(2 * p, 16'h0F00, 1), 0);
    wait_quiet();
    check_exchange_set(0, 8'h0F);
    if (set_entries[0].valid !== 1'b1)
      fail("port 0 set 0F holds no exchange before BIST");

    // start the run with the receive ports quiet
    $display("[%0d] review: %s", pins.cycle, name);
    bist_scan(0, status);
    bist_scan(1, status);
    while (pins.config_ready !== 1'b0 && spent < 100) begin
      @(negedge pins.clk);
      spent++;
    end
    if (pins.config_ready !== 1'b0)
      fail("config_ready stayed high after the BIST start");
    ready_fall_cycle = pins.cycle;
    ready_rise_cycle = -1;
    decide_delay = 32;
    watching_ready = 1;
    fork
      watch_config_ready();
    join_none

    // the run and its sweep leave every table cleared
    foreach (model.ports[p])
      model.ports[p].clear_tables();
    model.admission.clear();
    clear_shadows();
    sweep_window = 1;

    // frames from a few cycles into the run until after the sweep
    wait_cycles(8);
    send_idle(1, 1);
    for (int k = 0; k < 1600; k++) begin
      send(0, runt_frame(2), 0);
      send(1, runt_frame(2), 0);
    end
    for (int k = 0; k < 190; k++) begin
      send(2, command_frame(4, 16'h1000 + 16'(k), k % 128), 0);
      send(3, command_frame(6, 16'h1000 + 16'(k), k % 128), 0);
    end

    // reset the TAP alone while the run goes on
    if (tap_reset_midway) begin
      wait_cycles(1200);
      @(negedge pins.tck);
      pins.trst_n = 0;
      repeat (4) @(negedge pins.tck);
      pins.trst_n = 1;
      tap_ir = 4'b0001;
      tap_reset();
      tap_scan(32, 64'h0, idcode);
      if (idcode[31:0] !== 32'h0FCE0001)
        fail($sformatf("IDCODE after trst_n in mid-run reads %08h", idcode[31:0]));
      $display("[%0d] review: trst_n pulsed %0d cycles into the run", pins.cycle, pins.cycle - ready_fall_cycle);
    end

    // poll until done, then wait for the sweep
    do begin
      bist_scan(0, status);
      polls++;
    end while ((status[17] !== 1'b1 || status[16] !== 1'b0) && polls < 100);
    $display("[%0d] review: BIST done %b running %b fail %04h after %0d polls", pins.cycle, status[17], status[16],
             status[15:0], polls);
    if (status[17] !== 1'b1 || status[16] !== 1'b0)
      fail("BIST did not finish");
    if (status[15:0] !== 16'h0)
      fail($sformatf("BIST fail flags %04h", status[15:0]));
    wait_sweep_done();
    wait_quiet();
    watching_ready = 0;
    @(negedge pins.clk);

    // config_ready low from the start of the run to the end of the sweep, 2,560 march steps and 256 sweep cycles
    decide_delay = 0;
    if (ready_rise_cycle < 0)
      fail("config_ready never rose after BIST");
    else if (ready_rise_cycle - ready_fall_cycle < 2816)
      fail($sformatf("config_ready low for %0d cycles from the BIST start, at least 2816 expected",
                     ready_rise_cycle - ready_fall_cycle));
    board.settle(name);
    check_port_counters(0, 1, 1, 0, 0);
    for (int p = 1; p < 4; p++)
      check_port_counters(p);
    check_top_counters();

    // logins, LUN mask words, entries and bitmaps read zero
    accesses.delete();
    for (int initiator = 0; initiator < 2; initiator++) begin
      for (int way = 0; way < 2; way++)
        accesses.push_back('{0, 16'h5000 + 16'(way) * 16'h100 + 16'(login_index(initiator_sid(initiator))), 32'h0, 32'h0, 0});
      for (int word = 0; word < 4; word++)
        accesses.push_back('{0, 16'h6000 + 16'(4 * initiator + word), 32'h0, 32'h0, 0});
    end
    for (int p = 0; p < 4; p += 3) begin
      for (int way = 0; way < 2; way++)
        for (int half = 0; half < 2; half++)
          accesses.push_back('{0, 16'(p) * 16'h1000 + 16'h800 + 16'(way) * 16'h200 + 16'h1E + 16'(half), 32'h0, 32'h0, 0});
      accesses.push_back('{0, 16'(p) * 16'h1000 + 16'hC0F, 32'h0, 32'h0, 0});
    end
    regacc_execute();
    foreach (accesses[i])
      if (accesses[i].result !== 32'h0 || accesses[i].error)
        fail($sformatf("%s: address %04h reads %08h (error %b), expected zero", name, accesses[i].address,
                       accesses[i].result, accesses[i].error));

    // an initiator logged in before the run is now an unknown source
    frame = command_frame(0, 16'h0F00, 1);
    send(0, frame, 0);
    case_descriptors[frame.port * 65536 + frame.number] = {4'(port_queue(0, 1)), 4'h0, 4'd11, 4'h0, 8'd0};
    wait_quiet();
    board.settle(name);
    check_exchange_set(0, 8'h0F);
    check_port_counters(0, 1, 1, 0, 0);
  endtask

  // short commands

  // Every port sends, aligned, a command that ends as a runt after word 4 or 5 and at once a
  // full command or another runt command, so the four LUN requests of the runts contend.
  task run_short_commands();
    standard_setup();
    $display("[%0d] short_commands: runt commands followed at once by the next frame", pins.cycle);
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        int a = 2 * p;
        send(p, command_frame(a, 16'h0E00 + 16'(4 * round), 3), 3);
        send(p, runt_command(a, 16'h0E01 + 16'(4 * round), 5 + round % 2), 0);
        if (round < 2)
          send(p, command_frame(a + 1, 16'h0E02 + 16'(4 * round), 4), 0);
        else
          send(p, runt_command(a + 1, 16'h0E02 + 16'(4 * round), 7 + round % 2), 0);
      end
      wait_quiet();
    end

    // two runt commands back to back, so that two replies are owed when the next command waits for its own
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        int a = 2 * p;
        send(p, runt_command(a, 16'h0E40 + 16'(4 * round), 5), 3 + (p + round) % 2);
        send(p, runt_command(a + 1, 16'h0E41 + 16'(4 * round), 5), 0);
        send(p, command_frame(a, 16'h0E42 + 16'(4 * round), 4), 0);
      end
      wait_quiet();
    end

    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    check_top_counters();

    // A lone command on port 0 leaves both admission pointers at port 1, so when every port then
    // sends two runt commands and a command at once, port 0 is served last each time. Its second
    // runt's LUN request then arrives while the first one's is granted, and both must get a reply.
    $display("[%0d] short_commands: port 0 served last with two runt replies owed", pins.cycle);
    send(0, command_frame(0, 16'h0E80, 4), 3);
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      int a = 2 * p;
      send(p, runt_command(a, 16'h0E90, 5), 3);
      send(p, runt_command(a + 1, 16'h0E91, 5), 0);
      send(p, command_frame(a, 16'h0E92, 4), 0);
    end
    wait_quiet(2000);
    board.settle("two runt replies owed");
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    check_top_counters();

    // Port 0 sends two 5-word runt commands and a command. Its first runt's login loses to port 1's,
    // so that reply is still owed when the second runt ends. The second runt's login and LUN request
    // are served after those of ports 1 to 3, whose commands hold word 7 back by two invalid words,
    // so its reply reaches port 0 ten cycles after the request, in the cycle of the command's result.
    // A lone command first leaves both admission pointers at port 1.
    $display("[%0d] short_commands: runt reply owed when the next command's result is ready", pins.cycle);
    send(0, command_frame(0, 16'h0EA0, 4), 3);
    wait_quiet();
    send(0, runt_command(0, 16'h0EA1, 5), 3);
    send(0, runt_command(1, 16'h0EA2, 5), 0);
    send(0, command_frame(0, 16'h0EA3, 4), 0);
    send(1, runt_command(2, 16'h0EA1, 5), 3);
    send_gapped(1, command_frame(3, 16'h0EA2, 4), 6, 2);
    for (int p = 2; p < 4; p++) begin
      send_idle(p, 8);
      send_gapped(p, command_frame(2 * p, 16'h0EA2, 4), 6, 2);
    end
    wait_quiet(2000);
    board.settle("runt reply owed at the command's result");
    check_port_counters(0);

    runt_command_cases(0, 0);
    high_initiator_commands();
  endtask

  // Initiators 64 and up on every port, with LUN 5 masked, while the initiators 64 below them permit every LUN,
  // so a lost bit 6 of the initiator number between the login and LUN lookups changes the reason. Four commands
  // a port with LUN 5 use both of the port's login result slots.
  task high_initiator_commands();
    $display("[%0d] short_commands: commands of initiators 64 to 70 with LUN 5 masked", pins.cycle);
    for (int p = 0; p < 4; p++) begin
      login(64 + 2 * p, port_queue(p, 0));
      lun_all(64 + 2 * p, 1);
      lun_set(64 + 2 * p, 5, 0);
    end
    config_drain();
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 4; p++)
        send(p, command_frame(64 + 2 * p, 16'h0FC0 + 16'(k), 5), 0);
    wait_quiet(2000);
    board.settle("initiators 64 and up");
  endtask

  // Murphi counterexamples, each on port 0 and set 00 after its own core reset

  // a 9-word frame of the cases: SOFi3 with First_Sequence opens, every other frame is SOFn3
  function fce_frame case_frame(logic [15:0] ox_id, bit opens, logic [15:0] seq_cnt, bit bad_crc = 0,
                                logic [15:0] rx_id = RX_ID_NONE, int payload = 0);
    return builder.build(opens ? SOF_I3 : SOF_N3, 8'h01, 24'h010203, 8'h08, opens, 8'h00, seq_cnt, ox_id,
                         rx_id, payload, 32'h0, EOF_N_WORD, bad_crc);
  endfunction

  // an FCP command of the cases; payload 0 leaves out the LUN word
  function fce_frame case_command(logic [15:0] ox_id, int lun, int payload = 1, logic [23:0] s_id = 24'h010203);
    return builder.build(SOF_I3, 8'h06, s_id, 8'h08, 1, 8'h00, 16'h0000, ox_id, RX_ID_NONE, payload,
                         {9'h0, 7'(lun), 16'h0000}, EOF_T_WORD, 0);
  endfunction

  // send a case frame after idle cycles and state its reason, gap and queue
  task case_send(logic [15:0] ox_id, bit opens, logic [15:0] seq_cnt, int reason, int gap = 0, int idle = 40,
                 bit bad_crc = 0, fate_t fate = FATE_NORMAL, logic [15:0] rx_id = RX_ID_NONE, int payload = 0);
    fce_frame frame = case_frame(ox_id, opens, seq_cnt, bad_crc, rx_id, payload);
    frame.fate = fate;
    case_post(frame, reason, gap, idle);
  endtask

  task case_post(fce_frame frame, int reason, int gap = 0, int idle = 40);
    int queue = reason >= 8 ? 7 : 0;
    send(0, frame, idle);
    case_descriptors[frame.port * 65536 + frame.number] = {4'(queue), 4'h0, 4'(reason), 4'h0, 8'(gap)};
  endtask

  // log the cases' source in as initiator 1 on queue 0, with every LUN but 9 permitted
  task case_login();
    config_write(16'h5000 + 16'(login_index(24'h010203)), {1'b1, 3'd0, 4'h0, 8'd1, 16'h0102});
    lun_all(1, 1);
    lun_set(1, 9, 0);
    config_drain();
  endtask

  task case_start(string name);
    wait_quiet();
    board.settle("model case");
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_sweep_done();
    $display("[%0d] model_cases: %s", pins.cycle, name);
  endtask

  task case_expect(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s is %0d, the case states %0d", what, seen, expected));
  endtask

  task run_model_cases();
    localparam logic [15:0] X = 16'h0000;
    localparam logic [15:0] Y = 16'h0101;
    localparam logic [15:0] Z = 16'h0202;
    localparam logic [15:0] W = 16'h0303;
    int truncated_before;
    int missing_before;

    // M1: an untracked frame moves the expected count, so the frame it overtook is late
    case_start("M1 untracked frame resynchronizes");
    case_send(Y, 1, 0, 1);
    case_send(X, 1, 0, 1);
    case_send(X, 0, 2, 2, 1);
    case_send(Y, 0, 2, 3, 1);
    case_send(Y, 0, 1, 4);
    case_send(Y, 0, 3, 0);
    case_send(Y, 0, 4, 0);
    wait_quiet();
    check_port_counters(0);
    check_exchange_set(0, 8'h00);
    case_expect("M1 OUT_OF_ORDER", port_registers[0][10], 2);
    case_expect("M1 LATE", port_registers[0][11], 1);
    case_expect("M1 way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 5);
    case_expect("M1 way 1 owner", set_entries[1].owner, 1);
    case_expect("M1 bitmap bit 0", set_bitmap[0], 1);

    // M2: an owner whose exchange ended blocks the set until it opens again
    case_start("M2 bitmap kept by an ended exchange");
    case_send(Y, 1, 0, 1);
    case_send(X, 1, 0, 1);
    case_send(X, 0, 1, 0);
    case_send(X, 0, 3, 2, 1);
    case_send(Y, 0, 1, 0);
    case_send(X, 0, 2, 0, 0, 40, 1);
    case_send(Z, 1, 0, 10);
    case_send(Y, 0, 2, 0);
    case_send(W, 1, 0, 10);
    case_send(X, 1, 0, 1);
    case_send(W, 1, 0, 1);
    wait_quiet();
    check_port_counters(0);
    check_exchange_set(0, 8'h00);
    case_expect("M2 EXCEPTIONS", port_registers[0][9], 2);
    case_expect("M2 CRC_ERRORS", port_registers[0][7], 1);
    case_expect("M2 way 0 tag", set_entries[0].tag, exchange_tag(24'h010203, W));
    case_expect("M2 way 1 tag", set_entries[1].tag, exchange_tag(24'h010203, X));
    case_expect("M2 way 1 owner", set_entries[1].owner, 0);

    // M3: a back-to-back opening frame replaces the way that was not just used
    case_start("M3 lru bit under forwarding");
    case_send(X, 1, 0, 1);
    case_send(Y, 1, 0, 1);
    case_send(X, 0, 1, 0);
    case_send(Z, 1, 0, 1, 0, 0);
    case_send(X, 0, 2, 0);
    case_send(Y, 0, 1, 8);
    wait_quiet();
    check_port_counters(0);
    check_exchange_set(0, 8'h00);
    case_expect("M3 EXCEPTIONS", port_registers[0][9], 1);
    case_expect("M3 way 0 tag", set_entries[0].tag, exchange_tag(24'h010203, X));
    case_expect("M3 way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 3);
    case_expect("M3 way 0 lru", set_entries[0].lru, 1);
    case_expect("M3 way 1 tag", set_entries[1].tag, exchange_tag(24'h010203, Z));
    case_expect("M3 way 1 lru", set_entries[1].lru, 0);

    // M4: with queue 0 stopped, the arriving frame is cut whole and the held one survives
    case_start("M4 overflow cuts the arriving frame");
    case_send(Y, 1, 0, 1);
    case_send(X, 1, 0, 1);
    wait_quiet();
    @(negedge pins.clk);
    ready_mode[0] = 1;
    case_send(Y, 0, 1, 0);
    while (rx_fifo[0].size() > 0)
      @(posedge pins.clk);
    wait_cycles(30);
    case_send(X, 0, 1, 0, 0, 0);
    case_send(X, 0, 2, 0, 0, 0, 0, FATE_CUT);
    while (rx_fifo[0].size() > 0)
      @(posedge pins.clk);
    wait_cycles(23);
    @(negedge pins.clk);
    ready_mode[0] = 0;
    wait_quiet();
    case_send(X, 0, 2, 0);
    wait_quiet();
    board.settle("M4");
    check_port_counters(0, 1, 1, 0, 0);
    check_exchange_set(0, 8'h00);
    case_expect("M4 frames of B delivered", board.truncated[0][0], 0);
    case_expect("M4 frames missing", board.missing[0][0], 1);
    case_expect("M4 peak lookup buffer words", port_registers[0][1][20:16], 16);
    case_expect("M4 way 1 expected SEQ_CNT", set_entries[1].seq_cnt, 3);

    // M4 at every offset: with queue 0 stopped, B fills the path behind the lookup buffer and starts its head
    // about when C arrives 0 to 3 idle words behind it. C finds the buffer full and is cut whole, and B, which
    // is held, is never cut.
    case_start("M4 overflow while the head starts the frame before");
    case_send(X, 1, 0, 1);
    wait_quiet();
    for (int offset = 0; offset < 16; offset++) begin
      @(negedge pins.clk);
      ready_mode[0] = 1;
      case_send(X, 0, 16'(1 + offset), 0, 0, 0, 0, FATE_NORMAL, RX_ID_NONE, offset % 4);
      case_send(X, 0, 16'(2 + offset), 0, 0, offset / 4, 0, FATE_CUT, RX_ID_NONE, 11);
      while (rx_fifo[0].size() > 0)
        @(posedge pins.clk);
      wait_cycles(20);
      @(negedge pins.clk);
      ready_mode[0] = 0;
      wait_quiet();
    end
    board.settle("M4 at every offset");
    check_port_counters(0, 16, 16, 0, 0);

    // M5: the CRC verdict withdraws A's update before B is looked up
    case_start("M5 CRC verdict before the next lookup");
    case_send(X, 1, 0, 1);
    case_send(X, 0, 1, 0, 0, 40, 1);
    case_send(X, 0, 2, 2, 1, 0);
    case_send(X, 0, 1, 0);
    case_send(X, 0, 3, 0);
    wait_quiet();
    check_port_counters(0);
    check_exchange_set(0, 8'h00);
    case_expect("M5 CRC_ERRORS", port_registers[0][7], 1);
    case_expect("M5 OUT_OF_ORDER", port_registers[0][10], 1);
    case_expect("M5 way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 4);
    case_expect("M5 way 0 owner", set_entries[0].owner, 0);

    // a denied command leaves its exchange unknown, whether its data frame follows at once or later
    case_start("denied command commits nothing");
    case_login();
    case_post(case_command(X, 9), 12);
    case_send(X, 0, 1, 8, 0, 0);
    case_post(case_command(X, 9, 8), 12);
    case_send(X, 0, 1, 8);
    case_post(case_command(X, 9, 0), 12);
    case_send(X, 0, 1, 8, 0, 0);
    wait_quiet();
    check_port_counters(0);
    check_exchange_set(0, 8'h00);
    case_expect("denied command way 0 valid", set_entries[0].valid, 0);
    case_expect("denied command way 1 valid", set_entries[1].valid, 0);
    case_expect("denied command EXCEPTIONS", port_registers[0][9], 6);

    // the same command with a permitted LUN opens the exchange
    case_post(case_command(X, 2), 1);
    case_send(X, 0, 1, 0, 0, 0);
    wait_quiet();
    check_exchange_set(0, 8'h00);
    case_expect("permitted command way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 2);

    // a denied command on a live exchange neither re-opens it nor clears its RX_ID
    case_start("denied command on a live exchange");
    case_login();
    case_post(case_command(X, 2), 1);
    case_send(X, 0, 1, 0, 0, 40, 0, FATE_NORMAL, 16'h0042);
    case_post(case_command(X, 9), 12, 0, 0);
    case_send(X, 0, 2, 9, 0, 0, 0, FATE_NORMAL, 16'h0099);
    case_send(X, 0, 2, 0, 0, 0, 0, FATE_NORMAL, 16'h0042);
    case_post(case_command(X, 9, 0), 12);
    case_send(X, 0, 3, 9, 0, 40, 0, FATE_NORMAL, 16'h0099);
    case_send(X, 0, 3, 0, 0, 40, 0, FATE_NORMAL, 16'h0042);
    wait_quiet();
    check_port_counters(0);
    check_exchange_set(0, 8'h00);
    case_expect("live exchange RX_ID", set_entries[0].rx_id, 16'h0042);
    case_expect("live exchange expected SEQ_CNT", set_entries[0].seq_cnt, 4);
    case_expect("live exchange EXCEPTIONS", port_registers[0][9], 4);

    // refused commands that miss a full set evict neither way
    case_start("refused commands in a full set");
    case_login();
    case_send(X, 1, 0, 1);
    case_send(Y, 1, 0, 1);
    case_post(case_command(16'h0007, 2, 1, 24'h040506), 11, 0, 0);
    case_post(case_command(Z, 9), 12, 0, 0);
    case_post(case_command(W, 9, 0), 12, 0, 0);
    case_send(X, 0, 1, 0, 0, 0);
    case_post(case_command(16'h0007, 2, 1, 24'h040506), 11, 0, 0);
    case_post(case_command(W, 9), 12, 0, 0);
    case_send(Y, 0, 1, 0, 0, 0);
    case_send(X, 0, 2, 0, 0, 0);
    wait_quiet();
    check_port_counters(0);
    check_exchange_set(0, 8'h00);
    case_expect("full set way 0 tag", set_entries[0].tag, exchange_tag(24'h010203, X));
    case_expect("full set way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 3);
    case_expect("full set way 1 tag", set_entries[1].tag, exchange_tag(24'h010203, Y));
    case_expect("full set way 1 expected SEQ_CNT", set_entries[1].seq_cnt, 2);
    case_expect("full set EXCEPTIONS", port_registers[0][9], 5);

    // a bad CRC at count 5 leaves 5 expected, so count 6 right behind it has a gap of one
    case_start("CRC verdict at count 5");
    case_send(X, 1, 0, 1);
    for (int count = 1; count <= 4; count++)
      case_send(X, 0, 16'(count), 0, 0, 0);
    case_send(X, 0, 5, 0, 0, 40, 1);
    case_send(X, 0, 6, 2, 1, 0);
    wait_quiet();
    check_exchange_set(0, 8'h00);
    case_expect("count 5 expected SEQ_CNT after B", set_entries[0].seq_cnt, 5);
    case_expect("count 5 owner after B", set_entries[0].owner, 1);
    case_expect("count 5 bitmap after B", set_bitmap, 1);
    case_send(X, 0, 5, 0);
    case_send(X, 0, 7, 0, 0, 0);
    wait_quiet();
    check_port_counters(0);
    check_exchange_set(0, 8'h00);
    case_expect("count 5 CRC_ERRORS", port_registers[0][7], 1);
    case_expect("count 5 OUT_OF_ORDER", port_registers[0][10], 1);
    case_expect("count 5 expected SEQ_CNT", set_entries[0].seq_cnt, 8);
    case_expect("count 5 owner", set_entries[0].owner, 0);

    // a frame dropped for a pending abort EOF leaves its exchange's count alone
    case_start("drop for a pending abort EOF");
    truncated_before = board.truncated[0][0];
    missing_before = board.missing[0][0];
    case_send(X, 1, 0, 1);
    case_send(Y, 1, 0, 1);
    wait_quiet();
    @(negedge pins.clk);
    ready_mode[0] = 1;
    case_send(X, 0, 1, 0, 0, 0, 0, FATE_CUT, RX_ID_NONE, 40);
    case_send(Y, 0, 1, 0, 0, 0, 0, FATE_CUT);
    while (rx_fifo[0].size() > 0)
      @(posedge pins.clk);
    wait_cycles(40);
    read_port_registers(0);
    case_expect("abort drop FRAMES_CUT while stopped", port_registers[0][4], 1);
    case_expect("abort drop FRAMES_DROPPED_ABORT while stopped", port_registers[0][5], 1);
    @(negedge pins.clk);
    ready_mode[0] = 0;
    wait_quiet();
    case_send(Y, 0, 2, 2, 1);
    case_send(Y, 0, 1, 0);
    case_send(X, 0, 1, 0);
    wait_quiet();
    board.settle("abort drop");
    check_port_counters(0, 1, 1, 1, 1);
    check_exchange_set(0, 8'h00);
    case_expect("abort drop frames ended by the abort EOF", board.truncated[0][0] - truncated_before, 1);
    case_expect("abort drop frames missing", board.missing[0][0] - missing_before, 1);
    case_expect("abort drop way 1 expected SEQ_CNT", set_entries[1].seq_cnt, 3);
    case_expect("abort drop way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 2);

    if (case_descriptors.size() != 0)
      fail($sformatf("%0d case frames were never decided", case_descriptors.size()));
  endtask

  // closing exchanges (release 1.1), each case on port 0 and set 00 after its own core reset

  string close_name = "";
  int close_errors_before = 0;
  int close_failed = 0;

  // the last frame of an exchange in the cases: EOFt and Last_Sequence
  function fce_frame last_frame(logic [15:0] ox_id, logic [15:0] seq_cnt, bit bad_crc = 0,
                                logic [15:0] rx_id = RX_ID_NONE, int payload = 0);
    return builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, seq_cnt, ox_id, rx_id, payload, 32'h0,
                         EOF_T_WORD, bad_crc, 1);
  endfunction

  // send a last frame, which closes its exchange when steered with reason 0, 2 or 3
  task case_close(logic [15:0] ox_id, logic [15:0] seq_cnt, int reason, int gap = 0, int idle = 40, bit bad_crc = 0,
                  fate_t fate = FATE_NORMAL, logic [15:0] rx_id = RX_ID_NONE, int payload = 0);
    fce_frame frame = last_frame(ox_id, seq_cnt, bad_crc, rx_id, payload);
    frame.fate = fate;
    case_post(frame, reason, gap, idle);
  endtask

  // send a frame of any sequence with its EOF word and Last_Sequence
  task case_sequence(logic [15:0] ox_id, logic [7:0] seq_id, logic [15:0] seq_cnt, logic [31:0] eof_word, bit last,
                     int reason, int gap = 0, int idle = 40);
    case_post(builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, seq_id, seq_cnt, ox_id, RX_ID_NONE, 0, 32'h0,
                            eof_word, 0, last), reason, gap, idle);
  endtask

  // an opening frame or a command of the cases with Last_Sequence and EOFt
  function fce_frame last_opening(logic [15:0] ox_id, bit command, int lun = 2);
    return builder.build(SOF_I3, command ? 8'h06 : 8'h01, 24'h010203, 8'h08, 1, 8'h00, 16'h0000, ox_id, RX_ID_NONE, 1,
                         {9'h0, 7'(lun), 16'h0000}, EOF_T_WORD, 0, 1);
  endfunction

  // a runt with a good CRC over its first words, ended by EOFt
  function fce_frame runt_with_crc(fce_frame frame, int length);
    fce_frame runt = new();
    logic [31:0] covered [$];
    runt.data.push_back(frame.data[0]);
    runt.ctrl.push_back(frame.ctrl[0]);
    for (int i = 1; i <= length - 3; i++) begin
      covered.push_back(frame.data[i]);
      runt.data.push_back(frame.data[i]);
      runt.ctrl.push_back(frame.ctrl[i]);
    end
    runt.data.push_back(crc_word(crc32(covered)));
    runt.ctrl.push_back(4'b0000);
    runt.data.push_back(EOF_T_WORD);
    runt.ctrl.push_back(4'b1000);
    return runt;
  endfunction

  // report the last case, then reset for the next
  task close_case(string name);
    wait_quiet(3000);
    board.settle(close_name == "" ? "exchange_close" : close_name);
    if (close_name != "") begin
      int errors = board.errors + bench_errors - close_errors_before;
      $display("[%0d] CASE %s: %s", pins.cycle, close_name, errors == 0 ? "pass" : $sformatf("FAIL, %0d errors", errors));
      close_failed += errors != 0;
    end
    close_name = name;
    close_errors_before = board.errors + bench_errors;
    if (name == "")
      return;
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    wait_sweep_done();
    $display("[%0d] exchange_close: %s", pins.cycle, name);
  endtask

  task run_exchange_close();
    localparam logic [15:0] X = 16'h0000;
    localparam logic [15:0] Y = 16'h0101;
    localparam logic [15:0] Z = 16'h0202;
    logic [31:0] value;
    int missing_before;

    // new exchange in the closed way
    close_case("A1 closed way taken by a new exchange");
    case_send(X, 1, 0, 1);
    case_send(Y, 1, 0, 1);
    case_send(X, 0, 1, 0);
    case_close(X, 2, 0);
    case_send(Z, 1, 0, 1);
    case_send(Y, 0, 1, 0);
    case_send(X, 0, 3, 8);
    case_send(Z, 0, 1, 0, 0, 0);
    wait_quiet(3000);
    check_exchange_set(0, 8'h00);
    case_expect("A1 way 0 tag", set_entries[0].tag, exchange_tag(24'h010203, Z));
    case_expect("A1 way 1 tag", set_entries[1].tag, exchange_tag(24'h010203, Y));

    // Close the bitmap owner after a gap. The set then takes a new exchange, which starts the bitmap from zero,
    // and the frame still missing is unknown.
    close_case("A2 bitmap owner closed, set takes a new exchange");
    case_send(X, 1, 0, 1);
    case_send(Y, 1, 0, 1);
    case_send(X, 0, 2, 2, 1);
    case_close(X, 3, 2, 2);
    case_send(Y, 0, 1, 0);
    case_send(Z, 1, 0, 1);
    case_send(X, 0, 1, 8);
    case_send(Z, 0, 1, 0);
    case_send(Z, 0, 3, 2, 1);
    wait_quiet(3000);
    check_exchange_set(0, 8'h00);
    case_expect("A2 way 0 tag", set_entries[0].tag, exchange_tag(24'h010203, Z));
    case_expect("A2 way 0 owner", set_entries[0].owner, 1);
    case_expect("A2 bitmap", set_bitmap, 32'h1);

    // Send the next frame of the closed exchange 0 to 15 idle words behind the close. With up to 3 it meets the
    // close still pending, with 4 and 5 its match comes in the cycle that the slot is written, with 6 its lookup
    // is in the cycle after, and from 7 on the close is in the SRAM. Y owns the bitmap throughout.
    close_case("B1 close seen at every distance, other way owns the bitmap");
    case_send(Y, 1, 0, 1);
    case_send(X, 1, 0, 1);
    case_send(Y, 0, 2, 2, 1);
    for (int idle = 0; idle <= 15; idle++) begin
      if (idle > 0)
        case_send(X, 1, 0, 1);
      case_send(X, 0, 1, 0);
      case_close(X, 2, 0);
      case_send(X, 0, 3, 8, 0, idle);
    end
    case_send(Y, 0, 3, 2, 2);
    case_send(Y, 0, 1, 0);
    wait_quiet(3000);
    check_exchange_set(0, 8'h00);
    case_expect("B1 way 1 valid", set_entries[1].valid, 0);
    case_expect("B1 way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 4);

    // Stop queue 0 so that the 12-word EOFt frame keeps its last words in the lookup buffer, behind the words
    // that fill the steering queue and the output stage, while the next frame of its exchange is looked up.
    close_case("B2 close still pending, queue stopped");
    case_send(X, 1, 0, 1);
    wait_quiet(3000);
    @(negedge pins.clk);
    ready_mode[0] = 1;
    case_close(X, 1, 0, 0, 0, 0, FATE_NORMAL, RX_ID_NONE, 3);
    case_send(X, 0, 2, 8, 0, 0);
    while (rx_fifo[0].size() > 0)
      @(posedge pins.clk);
    wait_cycles(20);
    reg_read(REG_STATUS, value);
    $display("[%0d] exchange_close: queue 0 stopped, lookup buffer holds %0d words", pins.cycle, value[12:8]);
    if (value[12:8] <= 9)
      fail($sformatf("the lookup buffer holds %0d words, so the EOFt frame has left it", value[12:8]));
    @(negedge pins.clk);
    ready_mode[0] = 0;
    wait_quiet(3000);
    check_exchange_set(0, 8'h00);

    // close with reason 3 while the other way owns the bitmap
    close_case("C1 close while the other way owns the bitmap");
    case_send(X, 1, 0, 1);
    case_send(Y, 1, 0, 1);
    case_send(Y, 0, 2, 2, 1);
    case_close(X, 3, 3, 2);
    case_send(Y, 0, 3, 2, 2, 0);
    case_send(X, 0, 4, 8);
    case_send(X, 0, 1, 8, 0, 0);
    case_send(Y, 0, 1, 0);
    wait_quiet(3000);
    check_exchange_set(0, 8'h00);
    case_expect("C1 way 1 expected SEQ_CNT", set_entries[1].seq_cnt, 4);
    case_expect("C1 way 1 owner", set_entries[1].owner, 0);

    // bad CRC and runt
    close_case("D1 EOFt with a bad CRC and on a runt");
    case_send(X, 1, 0, 1);
    case_close(X, 1, 0, 0, 40, 1);
    case_send(X, 0, 1, 0, 0, 0);
    send(0, runt_with_crc(last_frame(X, 2), 8), 40);
    case_send(X, 0, 2, 0, 0, 0);
    case_send(X, 0, 3, 0);
    wait_quiet(3000);
    check_port_counters(0);
    case_expect("D1 CRC_ERRORS", port_registers[0][7], 1);
    case_expect("D1 RUNTS", port_registers[0][8], 1);

    // cut whole, as in M4
    close_case("D2 EOFt on a cut frame");
    missing_before = board.missing[0][0];
    case_send(Y, 1, 0, 1);
    case_send(X, 1, 0, 1);
    wait_quiet(3000);
    @(negedge pins.clk);
    ready_mode[0] = 1;
    case_send(Y, 0, 1, 0);
    while (rx_fifo[0].size() > 0)
      @(posedge pins.clk);
    wait_cycles(30);
    case_send(X, 0, 1, 0, 0, 0);
    case_close(X, 2, 0, 0, 0, 0, FATE_CUT);
    while (rx_fifo[0].size() > 0)
      @(posedge pins.clk);
    wait_cycles(23);
    @(negedge pins.clk);
    ready_mode[0] = 0;
    wait_quiet(3000);
    case_send(X, 0, 2, 0);
    case_send(X, 0, 3, 0, 0, 0);
    wait_quiet(3000);
    board.settle("D2");
    check_port_counters(0, 1, 1, 0, 0);
    case_expect("D2 frames missing", board.missing[0][0] - missing_before, 1);

    // opening, late, alias and denied frames
    close_case("E1 opening, late, alias and denied frames with EOFt");
    case_login();
    case_post(last_opening(X, 1), 1);
    case_send(X, 0, 1, 0, 0, 0);
    case_send(X, 0, 2, 0);
    case_close(X, 1, 4);
    case_send(X, 0, 3, 0, 0, 0);
    case_post(last_opening(Y, 0), 1);
    case_send(Y, 0, 1, 0, 0, 0);
    case_send(X, 0, 4, 0, 0, 40, 0, FATE_NORMAL, 16'h0042);
    case_close(X, 5, 9, 0, 40, 0, FATE_NORMAL, 16'h0099);
    case_send(X, 0, 5, 0, 0, 0, 0, FATE_NORMAL, 16'h0042);
    case_post(last_opening(X, 1, 9), 12);
    case_send(X, 0, 6, 0, 0, 0, 0, FATE_NORMAL, 16'h0042);
    wait_quiet(3000);
    check_exchange_set(0, 8'h00);
    case_expect("E1 way 0 expected SEQ_CNT", set_entries[0].seq_cnt, 7);

    // a write of two bursts: EOFt without Last_Sequence ends the first burst's sequence only
    close_case("F1 two bursts, EOFt ends a sequence");
    case_login();
    case_post(last_opening(X, 1), 1);
    case_sequence(X, 8'h01, 16'd0, EOF_N_WORD, 0, 0);
    case_sequence(X, 8'h01, 16'd1, EOF_T_WORD, 0, 0, 0, 0);
    case_sequence(X, 8'h02, 16'd0, EOF_N_WORD, 0, 0, 0, 0);
    case_sequence(X, 8'h02, 16'd1, EOF_T_WORD, 1, 0);
    case_sequence(X, 8'h02, 16'd2, EOF_N_WORD, 0, 8, 0, 0);
    wait_quiet(3000);
    check_exchange_set(0, 8'h00);
    case_expect("F1 way 0 valid", set_entries[0].valid, 0);

    // only the EOFt delimiters close: 0xBC8A7575 passes as an EOF but closes nothing, 0xBCB57575 closes
    close_case("F2 EOF delimiters of the last frame");
    case_send(X, 1, 0, 1);
    case_sequence(X, 8'h00, 16'd1, 32'hBC8A7575, 1, 0);
    case_sequence(X, 8'h00, 16'd2, 32'hBCB57575, 1, 0, 0, 0);
    case_send(X, 0, 3, 8, 0, 0);
    wait_quiet(3000);

    close_case("");
    $display("[%0d] exchange_close: %0d cases failed", pins.cycle, close_failed);
    if (case_descriptors.size() != 0)
      fail($sformatf("%0d case frames were never decided", case_descriptors.size()));
  endtask

  // runt commands with a full command right behind them

  int runt_waits [32];
  int runt_waits_behind [32];
  int runt_worst = 0;
  int runt_worst_behind = 0;

  // cycles from a frame's LUN word at the receive pins to its descriptor at the queue pins
  function int descriptor_wait(int port, int number);
    for (int i = board.records.size() - 1; i >= 0; i--)
      if (board.records[i].port == port && board.records[i].number == number)
        return int'(board.records[i].descriptor_cycle - board.records[i].lun_cycle);
    fail($sformatf("port %0d frame %0d has no descriptor", port, number));
    return -1;
  endfunction

  // A lone command on the port leaves both admission pointers at the next port.
  task prime_admission(int port, int round);
    send(port, command_frame(2 * port, 16'h0F80 + 16'(round % 64), 4), 3);
    wait_quiet(2000);
  endtask

  // Queue one port's part of a round: idle words, up to two runt commands (length 0 for none) with idle words
  // before each, a full command with invalid words before its word 7, and a command or data frame at once.
  task runt_round_port(int p, int round, int lead, int idle1, int runt1, int idle2, int runt2, int command_words,
                       int gap, bit follow_command, int follow_words, output int number);
    int a = 2 * p;
    logic [15:0] ox_id = {8'h70 + 8'(round / 64), 8'(round % 64) << 2};
    send_idle(p, lead);
    if (runt1 > 0)
      send(p, runt_command(a, ox_id + 16'd8, runt1), idle1);
    if (runt2 > 0)
      send(p, runt_command(a + 1, ox_id + 16'd9, runt2), idle2);
    number = frame_count[p];
    send_gapped(p, command_frame(a + 1, ox_id + 16'd1, (round + p) % 128, command_words - 9), 6, gap);
    if (follow_command)
      send(p, command_frame(a, ox_id + 16'd3, (round + p + 7) % 128, follow_words - 9), 0);
    else
      send(p, data_frame(a, ox_id + 16'd2, 16'h0001, 8'h00, 16'd1, follow_words - 9), 0);
  endtask

  // wait for the round and note each full command's wait
  task runt_round_end(int numbers [4], bit behind [4], string name);
    wait_quiet(2000);
    for (int p = 0; p < 4; p++) begin
      int wait_cycles = numbers[p] < 0 ? -1 : descriptor_wait(p, numbers[p]);
      if (wait_cycles < 0)
        continue;
      if (wait_cycles < 10 || wait_cycles > 16)
        fail($sformatf("%s: port %0d command waits %0d cycles from its LUN word, outside 10 to 16", name, p, wait_cycles));
      if (wait_cycles >= 32)
        continue;
      runt_waits[wait_cycles]++;
      if (behind[p])
        runt_waits_behind[wait_cycles]++;
      if (wait_cycles > runt_worst || (behind[p] && wait_cycles > runt_worst_behind)) begin
        string where = behind[p] ? "right behind a runt" : "behind no runt";
        $display("[%0d] runt_command: %s, port %0d command %s waits %0d cycles", pins.cycle, name, p, where, wait_cycles);
      end
      if (wait_cycles > runt_worst)
        runt_worst = wait_cycles;
      if (behind[p] && wait_cycles > runt_worst_behind)
        runt_worst_behind = wait_cycles;
    end
  endtask

  // Every port sends a runt command of the given length after its own lead, then a 17-word command and a
  // data frame at once. Port 0 is served last.
  task runt_aligned_round(int length, int lead [4], int round);
    int numbers [4];
    bit behind [4] = '{1, 1, 1, 1};
    prime_admission(0, round);
    for (int p = 0; p < 4; p++)
      runt_round_port(p, round, lead[p], 0, length, 0, 0, 17, 0, 0, 9, numbers[p]);
    runt_round_end(numbers, behind, $sformatf("runt of %0d words, leads %0d %0d %0d %0d", length, lead[0], lead[1],
                                              lead[2], lead[3]));
  endtask

  // Random rounds: each port sends up to two runt commands, a command of 10 to 17 words with up to three
  // invalid words before its word 7, and a command or data frame at once.
  task runt_random_round(int round);
    int numbers [4];
    bit behind [4];
    prime_admission(random.below(4), round);
    for (int p = 0; p < 4; p++) begin
      int runts = random.below(3);
      int lead = random.below(7);
      int idle1 = random.below(2);
      int runt1 = runts > 0 ? random.range(5, 8) : 0;
      int idle2 = random.below(2);
      int runt2 = runts > 1 ? random.range(5, 8) : 0;
      int gap = random.below(4) == 0 ? random.range(1, 3) : 0;
      int command_words = random.range(10, 17);
      bit follow_command = random.below(2);
      int follow_words = random.range(follow_command ? 10 : 9, 17);
      behind[p] = runts > 0;
      runt_round_port(p, round, lead, idle1, runt1, idle2, runt2, command_words, gap, follow_command, follow_words,
                      numbers[p]);
    end
    runt_round_end(numbers, behind, $sformatf("random round %0d", round));
  endtask

  // A runt command and a full command on port 0, first alone, then with every port contending. The two replayed
  // rounds were found by random rounds and keep a command 14 cycles from its LUN word to its descriptor: one on
  // port 0 that follows no runt while port 3 sends two runts, and one on port 3 right behind a runt.
  task runt_command_cases(bit sweep, int rounds);
    int numbers [4];
    bit behind [4];
    int lead [4];
    int peak = 0;
    int cut = 0;
    int round = 0;
    foreach (runt_waits[i]) begin
      runt_waits[i] = 0;
      runt_waits_behind[i] = 0;
    end
    runt_worst = 0;
    runt_worst_behind = 0;
    $display("[%0d] runt_command: runt command and a full command, alone and with four ports contending", pins.cycle);

    // alone
    prime_admission(0, round);
    runt_round_port(0, round++, 0, 0, 5, 0, 0, 17, 0, 0, 9, numbers[0]);
    wait_quiet(2000);
    begin
      int alone = descriptor_wait(0, numbers[0]);
      $display("[%0d] runt_command: alone, the command waits %0d cycles", pins.cycle, alone);
      $display("FIGURE runt_command_alone %0d", alone);
      if (alone != 10)
        fail($sformatf("a command behind a runt on a quiet engine waits %0d cycles, the specification gives 10", alone));
    end

    // aligned runts of each length, and with every lead of 0 to 3 words on each port
    for (int length = 5; length <= 8; length++)
      for (int code = 0; code < (sweep ? 256 : 1); code++) begin
        for (int p = 0; p < 4; p++)
          lead[p] = (code >> (2 * p)) % 4;
        runt_aligned_round(length, lead, round++);
      end

    // replayed rounds
    prime_admission(0, round);
    runt_round_port(0, round, 1, 0, 0, 0, 0, 12, 0, 1, 12, numbers[0]);
    runt_round_port(1, round, 1, 0, 0, 0, 0, 14, 1, 1, 15, numbers[1]);
    runt_round_port(2, round, 3, 0, 0, 0, 0, 11, 0, 1, 11, numbers[2]);
    runt_round_port(3, round++, 1, 1, 8, 1, 6, 17, 2, 1, 12, numbers[3]);
    behind = '{0, 0, 0, 1};
    runt_round_end(numbers, behind, "replay with two runts on port 3");
    prime_admission(3, round);
    runt_round_port(0, round, 2, 0, 6, 1, 7, 10, 0, 0, 14, numbers[0]);
    runt_round_port(1, round, 1, 1, 8, 0, 0, 10, 1, 0, 13, numbers[1]);
    runt_round_port(2, round, 2, 1, 7, 0, 0, 10, 1, 0, 13, numbers[2]);
    runt_round_port(3, round++, 3, 1, 5, 0, 0, 12, 0, 0, 13, numbers[3]);
    behind = '{1, 1, 1, 1};
    runt_round_end(numbers, behind, "replay with a runt on every port");

    for (int k = 0; k < rounds; k++)
      runt_random_round(round++);
    board.settle("runt command");

    // peak lookup buffer words and cut frames of every port
    accesses.delete();
    for (int p = 0; p < 4; p++) begin
      accesses.push_back('{0, 16'(p) * 16'h1000 + REG_STATUS, 32'h0, 32'h0, 0});
      accesses.push_back('{0, 16'(p) * 16'h1000 + REG_FRAMES_CUT, 32'h0, 32'h0, 0});
    end
    regacc_execute();
    for (int p = 0; p < 4; p++) begin
      $display("[%0d] runt_command: port %0d peak lookup buffer words %0d, frames cut %0d", pins.cycle, p,
               accesses[2 * p].result[20:16], accesses[2 * p + 1].result);
      if (accesses[2 * p].result[20:16] > peak)
        peak = accesses[2 * p].result[20:16];
      cut += accesses[2 * p + 1].result;
    end
    if (cut != 0)
      fail($sformatf("%0d frames were cut", cut));
    foreach (runt_waits[i])
      if (runt_waits[i] != 0)
        $display("runt_command: %0d commands wait %0d cycles, %0d of them right behind a runt", runt_waits[i], i,
                 runt_waits_behind[i]);
    $display("FIGURE runt_command_wait %0d", runt_worst);
    $display("FIGURE runt_command_wait_behind_runt %0d", runt_worst_behind);
    $display("FIGURE runt_command_peak_words %0d", peak);
    $display("FIGURE runt_command_cut %0d", cut);
  endtask

  task run_runt_command();
    int rounds = 0;
    void'($value$plusargs("rounds=%d", rounds));
    standard_setup();
    runt_command_cases(1, rounds);
  endtask

  // ---- runts and nine-word commands with valid-low cycles, and BIST started in traffic (partition cases)

  // a frame of the initiator's exchange cut to the given length by its EOF, its header valid as far as it goes
  function fce_frame exchange_runt(int initiator, logic [15:0] ox_id, logic [15:0] rx_id, logic [15:0] seq_cnt,
                                   int length, logic [7:0] sof);
    fce_frame frame = builder.build(sof, 8'h01, initiator_sid(initiator), 8'h08, 0, 8'h00, seq_cnt, ox_id, rx_id, 0,
                                    32'h0, EOF_N_WORD, 0);
    while (frame.length() > length - 1) begin
      void'(frame.data.pop_back());
      void'(frame.ctrl.pop_back());
    end
    frame.data.push_back(EOF_N_WORD);
    frame.ctrl.push_back(4'b1000);
    return frame;
  endfunction

  // Each port opens an exchange, then sends 10-word frames of it in order, each followed at once by a
  // runt of 7 or 8 words with up to 8 invalid words after one of its words. The runts carry the next
  // SEQ_CNT, so an update that a runt left behind would turn the next frame late.
  task run_valid_low_runts();
    logic [7:0] sofs [3] = '{SOF_F, SOF_N3, SOF_I3};
    int sent = 0;
    standard_setup();
    $display("[%0d] valid_low_runts: runts of 7 and 8 words with 0 to 8 invalid words, behind 10-word frames",
             pins.cycle);
    for (int p = 0; p < 4; p++)
      send(p, command_frame(2 * p, 16'h0B30, 3), 3);
    wait_quiet();

    for (int p = 0; p < 4; p++) begin
      int a = 2 * p;
      logic [15:0] rx_id = 16'h0B00 + 16'(p);
      logic [15:0] seq_cnt = 16'd1;
      int turn = p;
      for (int length = 7; length <= 8; length++)
        for (int after = 1; after <= length - 2; after++)
          for (int gap = 0; gap <= 8; gap++) begin
            send(p, data_frame(a, 16'h0B30, rx_id, 8'h00, seq_cnt, 1), 0);
            seq_cnt++;
            send_gapped(p, exchange_runt(a, 16'h0B30, rx_id, seq_cnt, length, sofs[turn % 3]), after, gap);
            turn++;
            sent++;
          end

      // runt commands with invalid words after word 5, whose LUN replies are thrown away
      for (int gap = 0; gap <= 8; gap++) begin
        send(p, data_frame(a, 16'h0B30, rx_id, 8'h00, seq_cnt, 1), 0);
        seq_cnt++;
        send_gapped(p, runt_command(a + 1, 16'h0B40 + 16'(gap), 7 + gap % 2), 5, gap);
        sent++;
      end
      send(p, data_frame(a, 16'h0B30, rx_id, 8'h00, seq_cnt, 1), 0);
      send(p, command_frame(a + 1, 16'h0B50, 4), 0);
    end
    wait_quiet(20000);
    board.settle("valid-low runts");
    $display("[%0d] valid_low_runts: %0d runts sent, checking counters and exchange sets", pins.cycle, sent);
    for (int p = 0; p < 4; p++) begin
      check_port_counters(p);
      check_exchange_set(p, 8'h3B);
    end
    check_top_counters();
  endtask

  // a nine-word command whose CRC word reads as an in-range LUN when in_range is set, else as out of range
  function fce_frame nine_word_command(logic [23:0] s_id, logic [15:0] ox_id, bit in_range);
    fce_frame frame;
    do
      frame = builder.build(SOF_I3, 8'h06, s_id, 8'h08, 1, 8'h00, 16'h0000, ox_id, RX_ID_NONE, 0, 32'h0,
                            EOF_T_WORD, 0);
    while ((frame.data[7][31:23] == 9'd0) != in_range);
    return frame;
  endfunction

  // state the steering of a frame sent next on the port
  function void expect_next(int port, int queue, int reason);
    case_descriptors[port * 65536 + frame_count[port]] = {4'(queue), 4'h0, 4'(reason), 4'h0, 8'd0};
  endfunction

  task read_lun_denies(output longint value);
    logic [31:0] word;
    reg_read(REG_LUN_DENIES, word);
    value = word;
  endtask

  // Nine-word commands with the EOF 0 to 4 cycles late and CRC words that read as permitted, masked and
  // out-of-range LUNs, then longer commands whose word 8 is late. Each port logs in one more initiator
  // with every even LUN permitted. A data frame after each nine-word command shows that it opened nothing.
  task run_nine_word_commands();
    logic [23:0] report_sid = 24'hC56A71;
    longint denies_before;
    longint denies_after;
    int number;
    int wait_alone;
    standard_setup();
    config_write(16'h5000 + 16'(login_index(report_sid)), {1'b1, 3'd2, 4'h0, 8'd40, report_sid[23:8]});
    lun_all(40, 1);
    for (int p = 0; p < 4; p++)
      for (int word = 0; word < 4; word++)
        config_write(16'h6000 + 16'(4 * (2 * p + 1) + word), 32'h5555_5555);
    config_drain();

    // the reported case: port 1, CRC word in range, EOF four cycles late
    $display("[%0d] nine_word_commands: S_ID C56A71 on port 1, EOF after 4 invalid words", pins.cycle);
    expect_next(1, port_queue(1, 1), 12);
    send_gapped(1, nine_word_command(report_sid, 16'hCF50, 1), 7, 4);
    expect_next(1, port_queue(1, 1), 8);
    send(1, builder.build(SOF_N3, 8'h01, report_sid, 8'h08, 0, 8'h00, 16'd1, 16'hCF50, 16'h0001, 1, 32'h0,
                          EOF_N_WORD, 0), 3);
    wait_quiet();

    // eight with the EOF on time, each a LUN deny
    read_lun_denies(denies_before);
    for (int k = 0; k < 8; k++) begin
      expect_next(1, port_queue(1, 1), 12);
      send(1, nine_word_command(report_sid, 16'hCF60 + 16'(k), 1), 0);
    end
    wait_quiet();
    read_lun_denies(denies_after);
    $display("[%0d] nine_word_commands: LUN_DENIES %0d before and %0d after eight nine-word commands", pins.cycle,
             denies_before, denies_after);
    if (denies_after - denies_before != 8)
      fail($sformatf("eight nine-word commands add %0d LUN denies, expected 8", denies_after - denies_before));

    // every port at once: delays 0 to 4 with each kind of CRC word, then a data frame of the exchange
    $display("[%0d] nine_word_commands: EOF 0 to 4 cycles late on every port", pins.cycle);
    for (int p = 0; p < 4; p++)
      for (int delay = 0; delay <= 4; delay++)
        for (int kind = 0; kind < 3; kind++) begin
          int initiator = 2 * p + (kind == 1);
          logic [15:0] ox_id = 16'h0C00 + 16'(16 * delay + kind);
          expect_next(p, port_queue(p, 1), 12);
          send_gapped(p, nine_word_command(initiator_sid(initiator), ox_id, kind < 2), 7, delay);
          expect_next(p, port_queue(p, 1), 8);
          send(p, data_frame(initiator, ox_id, 16'h0001, 8'h00, 16'd1), 0);
        end
    wait_quiet();
    for (int p = 0; p < 4; p++)
      check_exchange_set(p, 8'h0C);

    // longer commands with word 8 late: the LUN word decides
    $display("[%0d] nine_word_commands: commands of 10 to 12 words with word 8 0 to 4 cycles late", pins.cycle);
    for (int p = 0; p < 4; p++)
      for (int delay = 0; delay <= 4; delay++)
        for (int lun = 4; lun <= 5; lun++) begin
          int initiator = 2 * p + 1;
          logic [15:0] ox_id = 16'h0D00 + 16'(16 * delay + lun);
          expect_next(p, port_queue(p, 1), lun == 4 ? 1 : 12);
          send_gapped(p, command_frame(initiator, ox_id, lun, 1 + (delay + lun) % 3), 7, delay);
          expect_next(p, port_queue(p, 1), lun == 4 ? 0 : 8);
          send(p, data_frame(initiator, ox_id, 16'h0001, 8'h00, 16'd1), 0);
        end
    wait_quiet();

    // a lone ten-word command, then one whose word 8 is three cycles late
    for (int delay = 0; delay <= 3; delay += 3) begin
      number = frame_count[0];
      send_gapped(0, command_frame(0, 16'h0E70 + 16'(delay), 6, 1), 7, delay);
      wait_quiet();
      wait_alone = descriptor_wait(0, number);
      $display("[%0d] nine_word_commands: a lone command with word 8 %0d cycles late waits %0d cycles", pins.cycle,
               delay, wait_alone);
      if (wait_alone != 10 + delay)
        fail($sformatf("a lone command with word 8 %0d cycles late waits %0d cycles, expected %0d", delay, wait_alone,
                       10 + delay));
    end
    board.settle("nine-word commands");
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    check_top_counters();
  endtask

  // BIST in traffic: frames whose SOF comes after the first cycle of config_ready low, and frames whose
  // header word 5 comes from the cycle before, are dropped
  fce_frame bist_frames [$];
  int bist_refused_frames = 0;
  int bist_delivered_across = 0;

  // queue a frame of the run without gaps, so that its word 5 comes five cycles after its SOF
  task bist_send(int port, fce_frame frame);
    send(port, frame, 0);
    bist_frames.push_back(frame);
  endtask

  // Mark the frames of the run once config_ready has fallen, in cycle fall: the bench sees every later SOF in
  // the sweep window, and the model drops the refused frames and counts a refused command's requests.
  task bist_mark(longint fall);
    foreach (bist_frames[i]) begin
      fce_frame frame = bist_frames[i];
      bit refused;
      if (frame.sof_cycle < 0 || frame.in_sweep)
        continue;
      refused = frame.sof_cycle + 5 >= fall - 1;
      if (frame.sof_cycle >= fall + 1) begin
        frame.in_sweep = 1;
      end else if (refused) begin
        admit_t outcomes [$];
        frame.in_sweep = 1;
        bist_refused_frames++;
        if (frame.is_command()) begin
          model.admission.admit(frame.s_id(), 0, 32'h0, frame.sof_cycle + 3, frame.sof_cycle + 5, outcomes);
          model.admission.count(outcomes, 1);
        end
        $display("[%0d] bist_traffic: port %0d frame %0d, SOF at fall %0d, word 5 at fall %0d, dropped", pins.cycle,
                 frame.port, frame.number, frame.sof_cycle - fall, frame.sof_cycle + 5 - fall);
      end else if (frame.sof_cycle + frame.length() > fall) begin
        bist_delivered_across++;
        $display("[%0d] bist_traffic: port %0d frame %0d, SOF at fall %0d, word 5 at fall %0d, delivered", pins.cycle,
                 frame.port, frame.number, frame.sof_cycle - fall, frame.sof_cycle + 5 - fall);
      end
    end
  endtask

  // Queue commands of 10 to 12 words and data frames of 9 to 12 words back to back on every port, start a BIST
  // run, and follow the run and its sweep. The ports start at their own offsets, which move on each try.
  task bist_traffic_try(int attempt);
    logic [17:0] status;
    longint fall = -1;
    int polls = 0;
    int spent = 0;
    bist_frames.delete();
    standard_setup();
    for (int p = 0; p < 4; p++)
      send(p, command_frame(2 * p, 16'h0A00 + 16'(attempt), 1), 0);
    wait_quiet();

    // decide frames late enough to mark them first
    decide_delay = 40;
    @(negedge pins.tck);
    wait_cycles(attempt % 6);
    for (int p = 0; p < 4; p++) begin
      int a = 2 * p;
      logic [15:0] seq_cnt = 16'd1;
      send_idle(p, (attempt * 3 + p * 5) % 11);
      for (int k = 0; k < 40; k++) begin
        int length = 9 + random.below(4);
        if (k % 4 == 3)
          bist_send(p, command_frame(a + 1, 16'h0A40 + 16'(64 * attempt + k), k % 128, length - 9));
        else
          bist_send(p, data_frame(a, 16'h0A00 + 16'(attempt), 16'h0001, 8'h00, seq_cnt++, length - 9));
      end
    end

    // start the run in mid-traffic
    wait_cycles(60 + 7 * attempt);
    fork
      begin
        while (fall < 0 && spent < 2000) begin
          @(negedge pins.clk);
          #2;
          spent++;
          if (pins.config_ready === 1'b0)
            fall = pins.cycle;
        end
      end
      bist_scan(1, status);
    join
    if (fall < 0) begin
      fail("config_ready did not fall after the BIST start");
      return;
    end

    // Every SOF from the cycle after the fall is dropped. Mark the frames seen so far after the next
    // cycle's words are noted, and let the sweep window take the later ones.
    while (pins.cycle < fall + 1)
      @(negedge pins.clk);
    @(negedge pins.clk);
    #3;
    sweep_window = 1;
    bist_mark(fall);

    // the login and LUN words read as cleared from the run on
    for (int p = 0; p < 4; p++)
      for (int initiator = 2 * p; initiator < 2 * p + 2; initiator++) begin
        logic [23:0] s_id = initiator_sid(initiator);
        for (int way = 0; way < 2; way++)
          void'(model.admission.write(16'h5000 + 16'(way) * 16'h100 + 16'(login_index(s_id)), 32'h0, fall - 9));
        for (int word = 0; word < 4; word++)
          void'(model.admission.write(16'h6000 + 16'(4 * initiator + word), 32'h0, fall - 9));
      end

    // poll the run, then the tables are clear
    wait_cycles(100);
    foreach (model.ports[p])
      model.ports[p].clear_tables();
    do begin
      bist_scan(0, status);
      polls++;
    end while ((status[17] !== 1'b1 || status[16] !== 1'b0) && polls < 100);
    if (status[17] !== 1'b1 || status[15:0] !== 16'h0)
      fail($sformatf("BIST try %0d ends with status %05h", attempt, status));
    wait_sweep_done();
    wait_quiet();
    decide_delay = 0;
    model.admission.clear();
    clear_shadows();
    board.settle($sformatf("BIST try %0d", attempt));
    $display("[%0d] bist_traffic: try %0d, config_ready fell in cycle %0d, %0d frames refused in all so far",
             pins.cycle, attempt, fall, bist_refused_frames);
  endtask

  task run_bist_traffic();
    for (int attempt = 0; attempt < 6; attempt++)
      bist_traffic_try(attempt);
    $display("[%0d] bist_traffic: %0d frames dropped at their lookup, %0d delivered across the start", pins.cycle,
             bist_refused_frames, bist_delivered_across);
    if (bist_refused_frames == 0 || bist_delivered_across == 0)
      fail("the runs met no frame in flight");

    // traffic after the last run
    standard_setup();
    send_command_stream(8, 5);
    wait_quiet();
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
    check_top_counters();
  endtask
  // ---- end of partition cases

  // ---- every case above in one run, the runt and command cases first
  task restart_core();
    wait_quiet();
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_sweep_done();
  endtask

  task run_interface_cases();
    run_valid_low_runts();
    restart_core();
    run_nine_word_commands();
    restart_core();
    run_bist_traffic();
    restart_core();
    run_tap_resets();
    restart_core();
    run_bist_table_writes();
  endtask

  // ---- TAP accesses across a reset of one clock domain
  // assert rst_n at once, with the bookkeeping of core_reset_assert
  task core_reset_now();
    pins.rst_n = 0;
    foreach (pending[p])
      while (pending[p].size() > 0)
        decide(pending[p].pop_front());
    board.reset_flush();
    model.reset();
    config_fifo.delete();
    clear_shadows();
    foreach (board.words_taken[q])
      board.words_taken[q] = 0;
    config_writes_done = 0;
    config_errors_sent = 0;
  endtask

  // pulse trst_n with tms high, then walk the TAP to Run-Test/Idle
  task tap_reset_pulse(real offset_ns, real low_ns);
    #(offset_ns);
    pins.trst_n = 0;
    pins.tms = 1;
    #(low_ns);
    pins.trst_n = 1;
    tap_ir = 4'b0001;
    tap_reset();
  endtask

  // poll REGACC without go until busy is clear
  task regacc_poll(output logic [49:0] captured);
    bit went;
    int polls = 0;
    do begin
      regacc_scan('0, 0, captured, went);
      polls++;
    end while (captured[49] !== 1'b0 && polls < 20);
    if (captured[49] !== 1'b0)
      fail("REGACC stayed busy after the reset");
  endtask

  // A REGACC write, then trst_n a few ns after the edge that leaves Update-DR. The write must be done.
  task write_across_trst(output logic [15:0] addresses [$], output logic [31:0] values [$]);
    logic [31:0] controls [4];
    logic [31:0] value;
    int index = 0;
    for (int p = 0; p < 4; p++)
      reg_read(16'(p) * 16'h1000, controls[p]);
    for (int offset = 0; offset <= 30; offset += 2) begin
      logic [15:0] address = 16'h6000 + 16'(4 * (40 + index) + index % 4);
      logic [31:0] data = {8'hA0 + 8'(index), 8'h5C, 8'(offset), 8'h3E};
      logic [49:0] captured;
      bit went;
      if (tap_ir != 4'b1001)
        tap_load_ir(4'b1001);
      regacc_scan({1'b1, address, data}, 1, captured, went);
      if (!went)
        fail($sformatf("REGACC write of %04h was not started", address));
      tap_reset_pulse(offset, 5 + 5 * (index % 3));
      reg_read(address, value);
      $display("[%0d] tap_resets: trst_n %0d ns after the write of %04h, word reads %08h", pins.cycle, offset, address,
               value);
      if (value !== data)
        fail($sformatf("write of %08h to %04h with trst_n %0d ns after Update-DR left %08h", data, address, offset,
                       value));
      addresses.push_back(address);
      values.push_back(data);
      index++;
    end

    // nothing else written
    for (int i = 0; i < addresses.size(); i++) begin
      reg_read(addresses[i], value);
      if (value !== values[i])
        fail($sformatf("word %04h reads %08h at the end, expected %08h", addresses[i], value, values[i]));
    end
    for (int p = 0; p < 4; p++) begin
      reg_read(16'(p) * 16'h1000, value);
      if (value !== controls[p])
        fail($sformatf("CONTROL of port %0d reads %08h after the trst_n cases, expected %08h", p, value, controls[p]));
    end
  endtask

  // A REGACC read of a word holding V, then rst_n for 3 to 8 cycles at an offset after Update-DR.
  // The access must end with V and error clear, or with error set and data zero.
  task read_across_rst();
    int offsets [$];
    int index = 0;
    int good = 0;
    int refused = 0;
    for (int offset = 0; offset <= 250; offset += 10) begin
      offsets.push_back(offset);
      if (offset == 0 || offset == 50)
        offsets.push_back(offset + 5);
    end
    foreach (offsets[i]) begin
      logic [15:0] address = 16'h6000 + 16'(4 * (100 + i) + i % 4);
      logic [31:0] data = {8'h5A, 8'(i), 8'hC0 + 8'(offsets[i] % 64), 8'h01};
      logic [49:0] captured;
      bit went;
      int low_cycles = 3 + i % 6;
      reg_write(address, data);
      regacc_scan({1'b0, address, 32'h0}, 1, captured, went);
      if (!went)
        fail($sformatf("REGACC read of %04h was not started", address));
      #(offsets[i]);
      core_reset_now();
      wait_cycles(low_cycles);
      core_reset_release();
      regacc_poll(captured);
      $display("[%0d] tap_resets: rst_n %0d ns after the read of %04h for %0d cycles, error %b data %08h", pins.cycle,
               offsets[i], address, low_cycles, captured[48], captured[31:0]);
      if (captured[47:32] !== address)
        fail($sformatf("REGACC result for %04h carries address %04h", address, captured[47:32]));
      if (captured[48] === 1'b0 && captured[31:0] === data)
        good++;
      else if (captured[48] === 1'b1 && captured[31:0] === 32'h0)
        refused++;
      else
        fail($sformatf("read of %04h with rst_n %0d ns after Update-DR ended with error %b data %08h, expected %08h",
                       address, offsets[i], captured[48], captured[31:0], data));
      wait_sweep_done();
    end
    $display("[%0d] tap_resets: %0d reads returned the word, %0d ended with error", pins.cycle, good, refused);
  endtask

  // A BIST start, then trst_n a few ns after the edge that leaves Update-DR. The run must start and pass.
  task bist_across_trst();
    logic [17:0] status;
    logic [31:0] value;
    for (int offset = 0; offset <= 30; offset += 5) begin
      int polls = 0;
      bist_scan(1, status);
      tap_reset_pulse(offset, 10);
      reg_read(REG_TOP_STATUS, value);
      if (value[1] !== 1'b1)
        fail($sformatf("BIST with trst_n %0d ns after Update-DR did not start, TOP_STATUS %08h", offset, value));
      do begin
        bist_scan(0, status);
        polls++;
      end while ((status[17] !== 1'b1 || status[16] !== 1'b0) && polls < 100);
      $display("[%0d] tap_resets: BIST with trst_n %0d ns after Update-DR, TOP_STATUS %08h, done %b fail %04h", pins.cycle,
               offset, value, status[17], status[15:0]);
      if (status[17] !== 1'b1 || status[16] !== 1'b0 || status[15:0] !== 16'h0)
        fail($sformatf("BIST with trst_n %0d ns after Update-DR ended with status %05h", offset, status));
      sweep_window = 1;
      wait_sweep_done();
    end
  endtask

  task run_tap_resets();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    $display("[%0d] tap_resets: REGACC writes with trst_n after Update-DR", pins.cycle);
    write_across_trst(addresses, values);
    $display("[%0d] tap_resets: REGACC reads with rst_n after Update-DR", pins.cycle);
    read_across_rst();
    $display("[%0d] tap_resets: BIST starts with trst_n after Update-DR", pins.cycle);
    drop_window = 1;
    bist_across_trst();
    drop_window = 0;
  endtask
  // ---- end of TAP reset cases

  // ---- register accesses to the login table and LUN mask during a BIST run
  // A REGACC access to the login table or the LUN mask issued during a run waits until the run's
  // sweep has ended and is then done: a write stands afterwards, and a read returns zero, which is
  // what the sweep leaves. The word is written before the run, so that a read must see it cleared.
  task bist_table_access_try(bit write, logic [15:0] address, logic [31:0] data, int delay);
    logic [17:0] status;
    logic [49:0] captured;
    logic [31:0] value;
    longint fall;
    longint issued;
    bit went;
    int spent = 0;
    int polls = 0;

    reg_write(address, ~data);
    bist_scan(1, status);
    while (pins.config_ready !== 1'b0 && spent < 100) begin
      @(negedge pins.clk);
      spent++;
    end
    if (pins.config_ready !== 1'b0)
      fail("config_ready stayed high after the BIST start");
    fall = pins.cycle;
    sweep_window = 1;
    foreach (model.ports[p])
      model.ports[p].clear_tables();
    model.admission.clear();
    clear_shadows();

    // the access, with Update-DR left about delay cycles into the run
    tap_load_ir(4'b1001);
    while (pins.cycle < fall + delay - 330)
      @(negedge pins.clk);
    regacc_scan({write, address, write ? data : 32'h0}, 1, captured, went);
    issued = pins.cycle;
    if (!went)
      fail($sformatf("REGACC %s of %04h during the BIST run was not started", write ? "write" : "read", address));
    if (pins.config_ready !== 1'b0)
      fail($sformatf("REGACC %s of %04h was issued after the BIST run and its sweep", write ? "write" : "read", address));
    do begin
      regacc_scan('0, 0, captured, went);
      polls++;
    end while (captured[49] !== 1'b0 && polls < 20);
    $display("[%0d] bist_table_writes: %s of %04h issued %0d cycles into the run, done by cycle %0d with error %b data %08h",
             pins.cycle, write ? "write" : "read", address, issued - fall, pins.cycle - fall, captured[48], captured[31:0]);
    if (captured[49] !== 1'b0)
      fail($sformatf("REGACC access of %04h issued during the BIST run stayed busy", address));
    else if (captured[48] !== 1'b0)
      fail($sformatf("REGACC access of %04h issued during the BIST run ended with error", address));
    else if (!write && captured[31:0] !== 32'h0)
      fail($sformatf("REGACC read of %04h issued during the BIST run returned %08h, expected zero", address,
                     captured[31:0]));

    // the run passes, and a written word stands once config_ready is high again
    wait_sweep_done();
    polls = 0;
    do begin
      bist_scan(0, status);
      polls++;
    end while ((status[17] !== 1'b1 || status[16] !== 1'b0) && polls < 100);
    if (status[17] !== 1'b1 || status[16] !== 1'b0 || status[15:0] !== 16'h0)
      fail($sformatf("BIST run with a REGACC access of %04h ended with status %05h", address, status));
    reg_read(address, value);
    $display("[%0d] bist_table_writes: %04h reads %08h after the run, %08h expected", pins.cycle, address, value,
             write ? data : 32'h0);
    if (value !== (write ? data : 32'h0))
      fail($sformatf("REGACC %s of %04h issued %0d cycles into a BIST run: the word reads %08h after it, expected %08h",
                     write ? "write" : "read", address, issued - fall, value, write ? data : 32'h0));
  endtask

  task run_bist_table_writes();
    // login entries of both ways and LUN words, early, in the middle and late in the march
    bist_table_access_try(1, 16'h5112, 32'hEE2C_6F17, 900);
    bist_table_access_try(1, 16'h6000 + 16'(4 * 8'h37 + 2), 32'h8421_F00D, 400);
    bist_table_access_try(1, 16'h5045, 32'h9A3B_0C71, 2100);
    bist_table_access_try(1, 16'h6000 + 16'(4 * 8'hC4 + 1), 32'h1357_9BDF, 1500);
    bist_table_access_try(0, 16'h6000 + 16'(4 * 8'h52 + 3), 32'h2468_ACE0, 1200);
    bist_table_access_try(0, 16'h51A0, 32'hC0DE_5EED, 600);
  endtask
  // ---- end of register accesses during a BIST run

  // main

  task main();
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model = new();
    board = new();
    builder = new(seed);
    random = new(seed + 17);
    foreach (pins.rx_valid[p]) begin
      pins.rx_valid[p] = 0;
      pins.rx_data[p] = '0;
      pins.rx_ctrl[p] = '0;
      idle_valid[p] = p % 2;
      frame_count[p] = 0;
    end
    foreach (pins.queue_ready[q]) begin
      pins.queue_ready[q] = 1;
      ready_mode[q] = 0;
      ready_percent[q] = 100;
    end
    clear_shadows();

    failures = self_test();
    if (failures != 0)
      fail($sformatf("model self test: %0d checks failed", failures));
    $display("BENCH %s: period %0.3f ns, seed %0d, model self test %s", test_name, period_ns, seed,
             failures == 0 ? "passed" : "FAILED");

    case (test_name)
      "workload": watchdog_cycles = 80000;
      "latency": watchdog_cycles = 60000;
      "forwarding": watchdog_cycles = 150000;
      "errors": watchdog_cycles = 150000;
      "resets": watchdog_cycles = 200000;
      "config": watchdog_cycles = 100000;
      "tap_bist": watchdog_cycles = 150000;
      "review": watchdog_cycles = 300000;
      "model_cases": watchdog_cycles = 200000;
      "short_commands": watchdog_cycles = 75000;
      "exchange_close": watchdog_cycles = 150000;
      "runt_command": watchdog_cycles = 2000000;
      "valid_low_runts": watchdog_cycles = 200000;
      "nine_word_commands": watchdog_cycles = 200000;
      "bist_traffic": watchdog_cycles = 300000;
      "tap_resets": watchdog_cycles = 300000;
      "bist_table_writes": watchdog_cycles = 200000;
      "interface_cases": watchdog_cycles = 1200000;
      default: watchdog_cycles = 1000;
    endcase

    fork
      cycle_loop();
      watchdog();
    join_none
    bring_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "forwarding": run_forwarding();
      "errors": run_errors();
      "resets": run_resets();
      "config": run_config();
      "tap_bist": run_tap_bist();
      "review": run_review();
      "model_cases": run_model_cases();
      "short_commands": run_short_commands();
      "exchange_close": run_exchange_close();
      "runt_command": run_runt_command();
      "valid_low_runts": run_valid_low_runts();
      "nine_word_commands": run_nine_word_commands();
      "bist_traffic": run_bist_traffic();
      "tap_resets": run_tap_resets();
      "bist_table_writes": run_bist_table_writes();
      "interface_cases": run_interface_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    board.settle("end of run");
    if (model.errors != 0)
      fail($sformatf("%0d model errors", model.errors));
    $display("BENCH %s: %0d frames matched, %0d cycles, %0d REGACC scans, %0d scoreboard errors, %0d bench errors",
             test_name, board.matched_frames, pins.cycle, regacc_scans, board.errors, bench_errors);
    if (board.errors + bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d scoreboard errors, %0d bench errors", test_name, board.errors, bench_errors);
    $finish;
  endtask
endclass

module belukha_fce_tb;
  fce_bench_pins pins ();
  fce_bench bench;
  real period_ns = 8.33;
  logic test_clk = 0;
  logic test_mode = 0;
  logic scan_enable = 0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  wire scan_phase;

  // Copy the configuration pins at the falling edge. The netlist simulator left logic fed only by these pins at
  // its time-zero value when the bench class wrote them through the interface.
  logic [31:0] config_data = '0;
  logic config_valid = 0;

  always @(negedge pins.clk) begin
    config_data <= pins.config_data;
    config_valid <= pins.config_valid;
  end

  // Copy the receive pins 1 ns after the falling edge, once the bench class has written them, for the same reason:
  // the netlist simulator did not carry those writes into the partitions' logic that reads rx_valid and rx_ctrl
  // before a register.
  logic [31:0] rx_data [4] = '{default: '0};
  logic [3:0] rx_ctrl [4] = '{default: '0};
  logic rx_valid [4] = '{default: 1'b0};

  always @(negedge pins.clk) begin
    #1;
    rx_data = pins.rx_data;
    rx_ctrl = pins.rx_ctrl;
    rx_valid = pins.rx_valid;
  end

  belukha_fce dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .rx0_data(rx_data[0]), .rx0_ctrl(rx_ctrl[0]), .rx0_valid(rx_valid[0]),
    .rx1_data(rx_data[1]), .rx1_ctrl(rx_ctrl[1]), .rx1_valid(rx_valid[1]),
    .rx2_data(rx_data[2]), .rx2_ctrl(rx_ctrl[2]), .rx2_valid(rx_valid[2]),
    .rx3_data(rx_data[3]), .rx3_ctrl(rx_ctrl[3]), .rx3_valid(rx_valid[3]),
    .queue0_data(pins.queue_data[0]), .queue0_valid(pins.queue_valid[0]), .queue0_ready(pins.queue_ready[0]),
    .queue1_data(pins.queue_data[1]), .queue1_valid(pins.queue_valid[1]), .queue1_ready(pins.queue_ready[1]),
    .queue2_data(pins.queue_data[2]), .queue2_valid(pins.queue_valid[2]), .queue2_ready(pins.queue_ready[2]),
    .queue3_data(pins.queue_data[3]), .queue3_valid(pins.queue_valid[3]), .queue3_ready(pins.queue_ready[3]),
    .queue4_data(pins.queue_data[4]), .queue4_valid(pins.queue_valid[4]), .queue4_ready(pins.queue_ready[4]),
    .queue5_data(pins.queue_data[5]), .queue5_valid(pins.queue_valid[5]), .queue5_ready(pins.queue_ready[5]),
    .queue6_data(pins.queue_data[6]), .queue6_valid(pins.queue_valid[6]), .queue6_ready(pins.queue_ready[6]),
    .queue7_data(pins.queue_data[7]), .queue7_valid(pins.queue_valid[7]), .queue7_ready(pins.queue_ready[7]),
    .config_data(config_data),
    .config_valid(config_valid),
    .config_ready(pins.config_ready),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_phase(scan_phase),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(pins.tck),
    .tms(pins.tms),
    .tdi(pins.tdi),
    .tdo(pins.tdo),
    .trst_n(pins.trst_n)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  always #25 pins.tck = ~pins.tck;

  initial begin
    bench = new(pins);
    bench.main();
  end
endmodule
