// Crossbar and allocator unit test

module crossbar_tb;
  import fce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int failures = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic [3:0][7:0] egress_request = '0;
  logic [3:0][7:0] egress_allow;
  logic [3:0] egress_valid = '0;
  logic [3:0][33:0] egress_data = '0;
  logic [7:0][35:0] queue_data;
  logic [7:0] queue_valid;
  logic [7:0] queue_ready = '1;
  logic [7:0] queue_word_event;

  crossbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(1'b0),
    .egress_request(egress_request),
    .egress_allow(egress_allow),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data),
    .queue_valid(queue_valid),
    .queue_ready(queue_ready),
    .queue_word_event(queue_word_event)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      if (failures < 20) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // partition model: eight steering queues, a word generator, the egress register
  typedef logic [33:0] word_t;
  word_t steering [4][8][$];
  int next_sequence [4][8];
  int expected_sequence [4][8];
  int generated [4];
  int delivered [4];
  int stalls [4];
  int words_left [4];
  int frame_left [4];
  int target [4];
  int mode = 0;
  int ready_mode = 0;
  int blocked_queue = -1;
  logic [3:0][7:0] allow_seen;
  int last_request_cycle = -1;
  int first_valid_cycle = -1;

  function automatic int pick_queue(int port);
    case (mode)
      0: return 2 * port + ((target[port] == 2 * port) ? 1 : 0);
      default: return $urandom_range(0, 7);
    endcase
  endfunction

  // sample the top's outputs in the middle of the cycle
  always @(negedge clk) begin
    allow_seen = egress_allow;
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        check($countones(egress_allow[port]) <= 1, $sformatf("port %0d got two allows", port));
        if (egress_request[port] != '0) last_request_cycle = cycle;
      end
      for (int queue = 0; queue < 8; queue++) begin
        int owners;
        owners = 0;
        for (int port = 0; port < 4; port++) owners += egress_allow[port][queue];
        check(owners <= 1, $sformatf("stage %0d allowed to two ports", queue));
        if (queue_valid[queue] && first_valid_cycle < 0) first_valid_cycle = cycle;
        if (queue_valid[queue] && queue_ready[queue]) begin
          logic [1:0] port;
          logic [2:0] word_queue;
          int serial;
          port = queue_data[queue][35:34];
          word_queue = queue_data[queue][29:27];
          serial = int'(queue_data[queue][25:0]);
          check(word_queue == 3'(queue), $sformatf("word for queue %0d on stage %0d", word_queue, queue));
          check(queue_data[queue][31:30] == port, "port field differs from the word's port");
          check(serial == expected_sequence[port][queue], $sformatf("port %0d queue %0d got %0d, expected %0d", port, queue, serial, expected_sequence[port][queue]));
          expected_sequence[port][queue] = serial + 1;
          delivered[port]++;
        end
      end
    end
  end

  // registered partition outputs and back-end ready, updated after the edge
  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        logic [7:0] request;
        int popped;
        request = '0;
        popped = -1;
        egress_valid[port] = 1'b0;
        for (int queue = 0; queue < 8; queue++) begin
          if (allow_seen[port][queue]) begin
            check(steering[port][queue].size() > 0, $sformatf("allow for an empty queue %0d of port %0d", queue, port));
            if (steering[port][queue].size() > 0) begin
              egress_data[port] = steering[port][queue].pop_front();
              egress_valid[port] = 1'b1;
              popped = queue;
            end
          end
        end
        if (words_left[port] > 0) begin
          if (frame_left[port] == 0) begin
            target[port] = pick_queue(port);
            frame_left[port] = (mode == 0) ? 9 : $urandom_range(1, 12);
          end
          if (steering[port][target[port]].size() < QUEUE_ENTRIES) begin
            int queue;
            queue = target[port];
            steering[port][queue].push_back({frame_left[port] == 1, 1'b0, 2'(port), 3'(queue), 1'b0, 26'(next_sequence[port][queue])});
            next_sequence[port][queue]++;
            request[queue] = 1'b1;
            generated[port]++;
            words_left[port]--;
            frame_left[port]--;
          end else begin
            stalls[port]++;
          end
        end
        egress_request[port] = request;
      end
      for (int queue = 0; queue < 8; queue++) begin
        case (ready_mode)
          0: queue_ready[queue] = 1'b1;
          1: queue_ready[queue] = ($urandom_range(0, 3) != 0);
          default: queue_ready[queue] = (queue != blocked_queue);
        endcase
      end
    end
  end

  task automatic run_words(input int count, input int limit);
    for (int port = 0; port < 4; port++) begin
      words_left[port] = count;
      frame_left[port] = 0;
    end
    for (int step = 0; step < limit; step++) begin
      @(posedge clk);
      if (words_left[0] + words_left[1] + words_left[2] + words_left[3] == 0) break;
    end
  endtask

  task automatic drain(input string phase);
    int total_generated;
    int total_delivered;
    repeat (40) @(posedge clk);
    total_generated = generated[0] + generated[1] + generated[2] + generated[3];
    total_delivered = delivered[0] + delivered[1] + delivered[2] + delivered[3];
    check(total_generated == total_delivered, $sformatf("%s: %0d words generated, %0d delivered", phase, total_generated, total_delivered));
    check(dut.waiting == '0, $sformatf("%s: request counters not back to zero", phase));
    check(dut.u_stage0.allowed == 1'b0 && dut.u_stage0.expected == 1'b0 && dut.u_stage7.expected == 1'b0, $sformatf("%s: reservations left", phase));
  endtask

  int start_cycle;
  int start_delivered [4];

  initial begin
    for (int port = 0; port < 4; port++) begin
      words_left[port] = 0;
      generated[port] = 0;
      delivered[port] = 0;
      stalls[port] = 0;
      for (int queue = 0; queue < 8; queue++) begin
        next_sequence[port][queue] = 0;
        expected_sequence[port][queue] = 0;
      end
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    $display("crossbar_tb: latency of a single word");
    words_left[2] = 1;
    frame_left[2] = 0;
    target[2] = 4;
    repeat (12) @(posedge clk);
    check(first_valid_cycle - last_request_cycle == 4, $sformatf("request pulse in cycle %0d, queue valid in cycle %0d", last_request_cycle, first_valid_cycle));
    drain("single word");

    $display("crossbar_tb: disjoint queues, ready high");
    mode = 0;
    ready_mode = 0;
    for (int port = 0; port < 4; port++) begin
      start_delivered[port] = delivered[port];
      stalls[port] = 0;
    end
    start_cycle = cycle;
    run_words(4000, 5000);
    for (int port = 0; port < 4; port++) begin
      $display("crossbar_tb: port %0d, %0d words in %0d cycles, %0d stalls", port, delivered[port] - start_delivered[port], cycle - start_cycle, stalls[port]);
      check(stalls[port] <= 8, $sformatf("port %0d stalled %0d times", port, stalls[port]));
    end
    drain("disjoint");

    $display("crossbar_tb: shared queues, random ready");
    mode = 1;
    ready_mode = 1;
    run_words(3000, 40000);
    ready_mode = 0;
    drain("shared");

    $display("crossbar_tb: queue 3 held not ready for 2000 cycles");
    ready_mode = 2;
    blocked_queue = 3;
    run_words(1500, 2000);
    check(queue_valid[3], "queue 3 holds words");
    ready_mode = 0;
    run_words(0, 1);
    repeat (200) @(posedge clk);
    drain("blocked");

    if (failures == 0) $display("crossbar_tb: PASS");
    else $display("crossbar_tb: FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("crossbar_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
