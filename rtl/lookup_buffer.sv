// Lookup buffer and steering decision

module lookup_buffer
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // frame words from the parser
  input  logic word_valid,
  input  logic word_start,
  input  logic word_end,
  input  logic word_bad,
  input  logic word_runt,
  input  logic word_ninth,
  input  logic [31:0] word_data,

  // exchange lookup
  input  logic lookup_valid,
  input  logic lookup_command,
  input  logic lookup_last_sequence,
  input  logic result_valid,
  input  logic [3:0] result_reason,
  input  logic [2:0] result_queue,
  input  logic [7:0] result_gap,
  input  logic [7:0] result_index,
  output logic update_queue_valid,
  output logic [2:0] update_queue,
  output logic update_withdraw,
  output logic update_commit,
  output logic update_close,

  // admission reply, straight from the pins
  input  logic lun_discard,
  input  logic admit_reply_valid,
  input  logic admit_reply_known,
  input  logic admit_reply_permit,
  input  logic [2:0] admit_reply_queue,

  // CONTROL register
  input  logic [2:0] exception_queue,

  // steering queue writes
  input  logic [7:0] queue_room,
  output logic [7:0] queue_write,
  output logic [7:0] queue_abort,
  output logic [33:0] queue_data,

  // STATUS and counter events
  output logic [4:0] occupancy,
  output logic [4:0] occupancy_peak,
  output logic frame_steered,
  output logic frame_cut,
  output logic frame_dropped_abort,
  output logic frame_exception,
  output logic frame_out_of_order,
  output logic frame_late
);

  typedef struct packed {
    logic drop;
    logic commit;
    logic [2:0] queue;
    logic [3:0] reason;
    logic [7:0] gap;
    logic [7:0] index;
  } decision_t;

  // stored word: {good EOF, end, start, data}
  localparam int STORED_BITS = 35;

  // A frame held in the buffer has at least 9 words, so besides the head frame at most one
  // decided frame waits, and a second entry covers the frame being decided.
  localparam int DECISIONS = 2;

  // admission reply register
  logic reply_valid_q;
  logic reply_known_q;
  logic reply_permit_q;
  logic [2:0] reply_queue_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
      reply_known_q <= 1'b0;
      reply_permit_q <= 1'b0;
      reply_queue_q <= '0;
    end else begin
      reply_valid_q <= admit_reply_valid;
      reply_known_q <= admit_reply_known;
      reply_permit_q <= admit_reply_permit;
      reply_queue_q <= admit_reply_queue;
    end
  end

  // Replies come in the order of the LUN requests. The reply to a runt command can arrive while the
  // next frame waits for its own, so the replies owed to runts are counted and thrown away.
  logic [1:0] replies_to_discard;
  logic reply_for_context;

  assign reply_for_context = reply_valid_q && (replies_to_discard == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replies_to_discard <= '0;
    end else begin
      replies_to_discard <= replies_to_discard + 2'(lun_discard) - 2'(reply_valid_q && !reply_for_context);
    end
  end

  // word store and pointers
  logic [STORED_BITS-1:0] words [BUFFER_WORDS];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic buffer_full;
  logic buffer_empty;

  assign buffer_full = (write_pointer[3:0] == read_pointer[3:0]) && (write_pointer[4] != read_pointer[4]);
  assign buffer_empty = (write_pointer == read_pointer);
  assign occupancy = write_pointer - read_pointer;

  // arriving frame
  logic arriving_active;
  logic arriving_discard;
  logic arriving_left;
  logic [4:0] arriving_sof;

  // head frame
  logic head_busy;
  logic head_discard;
  logic head_commit;
  logic [2:0] head_queue;

  // abort EOF owed to each steering queue
  logic [7:0] abort_pending;

  // decided frames not yet at the head
  decision_t decisions [DECISIONS];
  logic [1:0] decision_write;
  logic [1:0] decision_read;
  logic decision_stored;

  assign decision_stored = (decision_write != decision_read);

  // The context follows the frame of the latest lookup until its update is resolved and it is decided.
  logic context_active;
  logic context_command;
  logic context_arriving;
  logic context_gone;
  logic context_cut;
  logic context_ended;
  logic context_bad;
  logic context_sized;
  logic context_result;
  logic context_decided;
  logic context_steer;
  logic context_withdrawn;
  logic context_last_sequence;
  logic context_terminates;
  logic context_closes;
  logic [3:0] context_reason;
  logic [2:0] context_queue;
  logic [7:0] context_gap;
  logic [7:0] context_index;

  // place the arriving word
  logic take;
  logic removes_runt;
  logic cut;
  logic cut_whole;
  logic cut_partial;
  logic store;

  // A word that finds all 16 places taken is cut even if the head pops in the same cycle.
  // This keeps egress_allow out of the cut and rollback logic.
  assign take = word_valid && !(arriving_discard && !word_start);
  assign removes_runt = take && word_end && word_runt;
  assign cut = take && buffer_full && !removes_runt;
  assign cut_whole = cut && (word_start || !arriving_left);
  assign cut_partial = cut && !word_start && arriving_left;
  assign store = take && !buffer_full && !removes_runt;

  // events of the context frame in this cycle
  logic context_word;
  logic gone_now;

  assign context_word = context_arriving && word_valid;
  assign gone_now = context_word && (cut_whole || removes_runt);

  // decide the steering
  logic [3:0] live_reason;
  logic [2:0] live_queue;
  logic [7:0] live_gap;
  logic [7:0] live_index;
  logic result_ready;
  logic decide;
  logic [3:0] decided_reason;
  logic [2:0] decided_queue;
  decision_t decision_now;

  assign live_reason = result_valid ? result_reason : context_reason;
  assign live_queue = result_valid ? result_queue : context_queue;
  assign live_gap = result_valid ? result_gap : context_gap;
  assign live_index = result_valid ? result_index : context_index;
  assign result_ready = context_result || result_valid;

  // Decide a frame only once it has 9 words, so that a runt never starts at the head. Word 8 comes before
  // the result unless valid-low cycles hold it back, and always before the reply of a command.
  assign decide = context_active && !context_decided && !context_gone && !gone_now && context_sized
                  && (context_command ? (reply_for_context && result_ready) : result_ready);

  always_comb begin
    if (context_command) begin
      if (!reply_known_q) begin
        decided_reason = REASON_UNKNOWN_SOURCE;
      end else if (!reply_permit_q) begin
        decided_reason = REASON_MASKED_LUN;
      end else begin
        decided_reason = live_reason;
      end
      decided_queue = decided_reason[3] ? exception_queue : reply_queue_q;
    end else begin
      decided_reason = live_reason;
      decided_queue = decided_reason[3] ? exception_queue : live_queue;
    end

    decision_now.drop = abort_pending[decided_queue];
    decision_now.commit = !decided_reason[3] && !abort_pending[decided_queue];
    decision_now.queue = decided_queue;
    decision_now.reason = decided_reason;
    decision_now.gap = (decided_reason == REASON_GAP_TRACKED || decided_reason == REASON_GAP_NOT_TRACKED)
                       ? live_gap : 8'h00;
    decision_now.index = live_index;
  end


  // Withdraw in the cycle the fate is known, but never before the result. This is always ahead of
  // the next lookup, which comes no sooner after this one than this frame has words (9 or more, or
  // 7 and 8 for a runt that is known at its EOF). The reply and so the decision arrive by cycle 8
  // even under contention, and a bad CRC or a cut is known 6 cycles before the next lookup.
  logic withdraw_due;
  logic context_done;

  assign withdraw_due = context_gone || context_cut || (context_ended && context_bad);

  // A command whose CRC already failed keeps its steering but has no update left to set.
  assign update_queue_valid = decide && context_command && decision_now.commit && !context_withdrawn && !withdraw_due;
  assign update_queue = reply_queue_q;
  assign update_withdraw = !context_withdrawn
                           && ((context_active && result_ready && withdraw_due) || (decide && !decision_now.commit));
  assign context_done = context_active && !context_arriving && (context_decided || context_gone)
                        && (context_withdrawn || (context_steer && context_ended && !context_bad));

  // The last frame of an exchange closes it once it is sure to commit: EOFt in a sequence marked last. Only
  // frames steered in order or with a gap close, because a command opens its exchange and ends with EOFt too,
  // and a late frame changes nothing.
  assign update_close = context_done && !context_withdrawn && !withdraw_due && context_terminates
                        && context_last_sequence && context_closes;

  // drain the head
  logic [STORED_BITS-1:0] head_word;
  logic head_present;
  decision_t head_decision;
  logic decision_available;
  logic at_sof;
  logic start_drop;
  logic start_send;
  logic consume;
  logic continue_discard;
  logic continue_send;
  logic pop;
  logic send;
  logic [2:0] send_queue;
  logic head_ends;

  assign head_word = words[read_pointer[3:0]];

  // The head waits for one cycle when a word is cut, so that the rollback or flush owns the pointers.
  assign head_present = !buffer_empty && !cut;
  assign head_decision = decision_stored ? decisions[decision_read[0]] : decision_now;
  assign decision_available = decision_stored || decide;
  assign at_sof = head_present && !head_busy && decision_available;
  assign start_drop = at_sof && head_decision.drop;
  assign start_send = at_sof && !head_decision.drop && queue_room[head_decision.queue];
  assign consume = start_drop || start_send;
  assign continue_discard = head_present && head_busy && head_discard;
  assign continue_send = head_present && head_busy && !head_discard && queue_room[head_queue];
  assign pop = consume || continue_discard || continue_send;
  assign send = start_send || continue_send;
  assign send_queue = start_send ? head_decision.queue : head_queue;
  assign head_ends = (continue_discard || continue_send) && head_word[33];

  always_comb begin
    queue_write = '0;
    if (send) begin
      queue_write[send_queue] = 1'b1;
    end
  end

  // The descriptor takes the SOF's place.
  assign queue_data = start_send
                      ? {2'b01, head_word[15:8], head_decision.reason, 4'h0, head_decision.gap, head_decision.index}
                      : head_word[33:0];

  assign update_commit = continue_send && head_word[33] && head_word[34] && head_commit;

  // write the abort EOF as soon as its queue has room
  assign queue_abort = abort_pending & queue_room;

  // store and move the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < BUFFER_WORDS; entry++) begin
        words[entry] <= '0;
      end
    end else if (store) begin
      words[write_pointer[3:0]] <= {word_end && !word_bad, word_end, word_start, word_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      arriving_active <= 1'b0;
      arriving_discard <= 1'b0;
      arriving_left <= 1'b0;
      arriving_sof <= '0;
      head_busy <= 1'b0;
      head_discard <= 1'b0;
      head_commit <= 1'b0;
      head_queue <= '0;
      abort_pending <= '0;
      occupancy_peak <= '0;
    end else begin
      // arriving side
      if (store) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (store && word_start) begin
        arriving_active <= 1'b1;
        arriving_sof <= write_pointer;
        arriving_left <= 1'b0;
      end
      if (take && word_end) begin
        arriving_active <= 1'b0;
      end
      if (removes_runt || (cut_whole && !word_start)) begin
        write_pointer <= arriving_sof;
      end
      if (cut) begin
        arriving_discard <= !word_end;
        arriving_active <= 1'b0;
      end else if (word_valid && word_end) begin
        arriving_discard <= 1'b0;
      end

      // head side
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (consume) begin
        head_busy <= 1'b1;
        head_discard <= start_drop;
        head_commit <= head_decision.commit;
        head_queue <= head_decision.queue;
        if (arriving_active && (read_pointer == arriving_sof)) begin
          arriving_left <= 1'b1;
        end
      end
      if (head_ends) begin
        head_busy <= 1'b0;
      end

      // Words of the cut frame have left, so the buffer holds nothing else: flush it.
      if (cut_partial) begin
        read_pointer <= write_pointer;
        head_busy <= 1'b0;
      end

      abort_pending <= (abort_pending & ~queue_abort)
                       | ((cut_partial && !head_discard) ? (8'h01 << head_queue) : 8'h00);

      if (occupancy > occupancy_peak) begin
        occupancy_peak <= occupancy;
      end
    end
  end

  // queue the decisions
  logic push_decision;
  logic pop_decision;
  logic drop_decision;

  assign push_decision = decide && !(consume && !decision_stored);
  assign pop_decision = consume && decision_stored;
  assign drop_decision = cut_whole && context_word && context_decided && !word_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_write <= '0;
      decision_read <= '0;
      for (int entry = 0; entry < DECISIONS; entry++) begin
        decisions[entry] <= '0;
      end
    end else begin
      if (push_decision) begin
        decisions[decision_write[0]] <= decision_now;
        decision_write <= decision_write + 2'd1;
      end else if (drop_decision) begin
        decision_write <= decision_write - 2'd1;
      end
      if (pop_decision) begin
        decision_read <= decision_read + 2'd1;
      end
      if (cut_partial) begin
        decision_read <= decision_write;
      end
    end
  end

  // follow the frame of the latest lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_active <= 1'b0;
      context_command <= 1'b0;
      context_arriving <= 1'b0;
      context_gone <= 1'b0;
      context_cut <= 1'b0;
      context_ended <= 1'b0;
      context_bad <= 1'b0;
      context_sized <= 1'b0;
      context_result <= 1'b0;
      context_decided <= 1'b0;
      context_steer <= 1'b0;
      context_withdrawn <= 1'b0;
      context_last_sequence <= 1'b0;
      context_terminates <= 1'b0;
      context_closes <= 1'b0;
      context_reason <= '0;
      context_queue <= '0;
      context_gap <= '0;
      context_index <= '0;
    end else if (lookup_valid) begin
      // The lookup comes with header word 5 in the parser's output register.
      context_active <= 1'b1;
      context_command <= lookup_command;
      context_last_sequence <= lookup_last_sequence;
      context_arriving <= 1'b1;
      context_gone <= arriving_discard || (word_valid && cut_whole);
      context_cut <= 1'b0;
      context_ended <= 1'b0;
      context_bad <= 1'b0;
      context_sized <= 1'b0;
      context_result <= 1'b0;
      context_decided <= 1'b0;
      context_steer <= 1'b0;
      context_withdrawn <= 1'b0;
      context_terminates <= 1'b0;
      context_closes <= 1'b0;
    end else begin
      if (context_word) begin
        if (cut_whole || removes_runt) begin
          context_gone <= 1'b1;
        end
        if (cut_partial) begin
          context_cut <= 1'b1;
        end
        if (word_ninth) begin
          context_sized <= 1'b1;
        end
        if (word_end) begin
          context_arriving <= 1'b0;
          context_ended <= 1'b1;
          context_bad <= word_bad;
          context_terminates <= (word_data[15:8] == EOF_T) && (word_data[23:16] inside {8'h95, 8'hB5});
        end
      end
      if (result_valid) begin
        context_result <= 1'b1;
        context_reason <= result_reason;
        context_queue <= result_queue;
        context_gap <= result_gap;
        context_index <= result_index;
      end
      if (decide) begin
        context_decided <= 1'b1;
        context_steer <= decision_now.commit;
        context_closes <= decision_now.reason inside {REASON_IN_ORDER, REASON_GAP_TRACKED, REASON_GAP_NOT_TRACKED};
      end
      if (update_withdraw) begin
        context_withdrawn <= 1'b1;
      end
      if (context_done) begin
        context_active <= 1'b0;
      end
    end
  end

  // count frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_steered <= 1'b0;
      frame_cut <= 1'b0;
      frame_dropped_abort <= 1'b0;
      frame_exception <= 1'b0;
      frame_out_of_order <= 1'b0;
      frame_late <= 1'b0;
    end else begin
      frame_steered <= start_send;
      frame_cut <= cut;
      frame_dropped_abort <= decide && decision_now.drop;
      frame_exception <= start_send && head_decision.reason[3];
      frame_out_of_order <= start_send && (head_decision.reason == REASON_GAP_TRACKED
                                           || head_decision.reason == REASON_GAP_NOT_TRACKED);
      frame_late <= start_send && (head_decision.reason == REASON_LATE);
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // every update is resolved before the next lookup
      assert (!lookup_valid || !context_active || context_done);
      // one lookup in flight, and the reply never comes before the result and word 8 of a frame still held
      assert (!result_valid || context_active);
      assert (!(reply_for_context && context_active && context_command && !context_decided
                && !context_gone && !(result_ready && context_sized)));
      // a runt is removed before any of its words leave
      assert (!(removes_runt && arriving_left));
      // the head holds a SOF whenever it starts a frame
      assert (!(head_present && !head_busy && !head_word[32]));
      assert (!(push_decision && !pop_decision && (decision_write - decision_read) == 2'(DECISIONS)));
      assert (!(push_decision && drop_decision));
      assert (!(cut_partial && (decision_stored || decide)));
      assert ((queue_write & queue_abort) == 8'h00);
    end
  end

endmodule
