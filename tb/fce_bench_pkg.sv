// Belukha-FCE bench classes

package fce_bench_pkg;
  import fce_model_pkg::*;

  // one receive word and the frame it belongs to
  class fce_rx_item;
    logic [31:0] data;
    logic [3:0] ctrl;
    bit valid;
    fce_frame frame;
    int index;
  endclass

  // one configuration stream word
  class fce_config_item;
    logic [31:0] word;
    bit is_data;
    bit good;
    logic [15:0] address;
  endclass

  // one frame as it left a back-end queue
  class fce_delivered;
    int queue;
    int port;
    longint start_cycle;
    logic [35:0] words [$];
  endclass

  // latency record of a matched frame
  typedef struct {
    int port;
    int number;
    int queue;
    longint descriptor_cycle;
    longint sof_cycle;
    longint lun_cycle;
  } match_t;

  class fce_scoreboard;
    fce_expect expected [8][4][$];
    fce_delivered finished [8][4][$];
    fce_delivered open_frame [8][4];
    bit group_matched [int];
    int group_members [int];
    int next_group = 0;
    match_t records [$];

    int errors = 0;
    int matched_frames = 0;
    int exception_frames = 0;
    int truncated [8][4];
    int missing [8][4];
    longint words_taken [8];
    longint frame_words_delivered = 0;
    longint sof_cycles [int];
    longint lun_cycles [int];

    function new();
      for (int q = 0; q < 8; q++)
        for (int p = 0; p < 4; p++) begin
          truncated[q][p] = 0;
          missing[q][p] = 0;
        end
      foreach (words_taken[q])
        words_taken[q] = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("SCOREBOARD ERROR %s", text);
    endfunction

    // expectations from the model, in each port's arrival order
    function void add(fce_expect outcomes [$], longint sof_cycle, longint lun_cycle);
      int group = -1;
      if (outcomes.size() > 1) begin
        group = next_group++;
        group_members[group] = outcomes.size();
      end
      foreach (outcomes[i]) begin
        outcomes[i].group = group;
        expected[outcomes[i].queue][outcomes[i].port].push_back(outcomes[i]);
        sof_cycles[outcomes[i].port * 65536 + outcomes[i].number] = sof_cycle;
        lun_cycles[outcomes[i].port * 65536 + outcomes[i].number] = lun_cycle;
      end
      foreach (outcomes[i])
        pair(outcomes[i].queue, outcomes[i].port);
    endfunction

    // one word taken from queue q
    function void take(int queue, logic [35:0] word, longint cycle);
      int port = word[35:34];
      bit last = word[33];
      bit first = word[32];
      words_taken[queue]++;
      if (first && last)
        fail($sformatf("queue %0d port %0d: word %09h has both start and end", queue, port, word));
      if (open_frame[queue][port] == null) begin
        if (!first) begin
          fail($sformatf("queue %0d port %0d cycle %0d: word %09h outside a frame", queue, port, cycle, word));
          return;
        end
        open_frame[queue][port] = new();
        open_frame[queue][port].queue = queue;
        open_frame[queue][port].port = port;
        open_frame[queue][port].start_cycle = cycle;
      end else if (first) begin
        fail($sformatf("queue %0d port %0d cycle %0d: start inside an open frame", queue, port, cycle));
        open_frame[queue][port] = new();
        open_frame[queue][port].queue = queue;
        open_frame[queue][port].port = port;
        open_frame[queue][port].start_cycle = cycle;
      end
      open_frame[queue][port].words.push_back(word);
      if (last) begin
        finished[queue][port].push_back(open_frame[queue][port]);
        open_frame[queue][port] = null;
        pair(queue, port);
      end
    endfunction

    // 1: exact, 2: cut with the abort EOF, 0: no match
    function int compare(fce_delivered frame, fce_expect expect_);
      int size = frame.words.size();
      bit same = size == expect_.words.size();
      if (same)
        foreach (frame.words[i])
          if (frame.words[i] != expect_.words[i])
            same = 0;
      if (same)
        return 1;
      if (expect_.fate == FATE_NORMAL || size < 2 || size > expect_.words.size())
        return 0;
      if (frame.words[size - 1] != {2'(frame.port), 2'b10, EOF_ABORT_WORD})
        return 0;
      for (int i = 0; i < size - 1; i++)
        if (frame.words[i] != expect_.words[i])
          return 0;
      return 2;
    endfunction

    function string difference(fce_delivered frame, fce_expect expect_);
      int size = frame.words.size() < expect_.words.size() ? frame.words.size() : expect_.words.size();
      for (int i = 0; i < size; i++)
        if (frame.words[i] != expect_.words[i])
          return $sformatf("word %0d is %09h, expected %09h", i, frame.words[i], expect_.words[i]);
      return $sformatf("%0d words, expected %0d", frame.words.size(), expect_.words.size());
    endfunction

    function void pair(int queue, int port);
      while (finished[queue][port].size() > 0) begin
        fce_delivered frame = finished[queue][port][0];
        int found = -1;
        int blocked = -1;
        int result = 0;
        for (int i = 0; i < expected[queue][port].size(); i++) begin
          fce_expect candidate = expected[queue][port][i];
          result = compare(frame, candidate);
          if (result != 0) begin
            found = i;
            break;
          end
          if (!candidate.optional && candidate.fate == FATE_NORMAL) begin
            blocked = i;
            break;
          end
        end

        if (found < 0 && blocked < 0)
          return;

        if (found < 0) begin
          fail($sformatf("queue %0d port %0d cycle %0d: frame differs from %s: %s", queue, port,
                         frame.start_cycle, expected[queue][port][blocked].text,
                         difference(frame, expected[queue][port][blocked])));
          for (int j = 0; j <= blocked; j++)
            void'(expected[queue][port].pop_front());
          void'(finished[queue][port].pop_front());
          continue;
        end

        // skip frames that were cut or dropped, and other outcomes of a resolved group
        for (int j = 0; j < found; j++) begin
          fce_expect skipped = expected[queue][port].pop_front();
          skipped.skipped = 1;
          if (!skipped.optional)
            missing[queue][port]++;
        end
        begin
          fce_expect hit = expected[queue][port].pop_front();
          int key = hit.port * 65536 + hit.number;
          hit.matched = 1;
          if (result == 2) begin
            hit.truncated = 1;
            truncated[queue][port]++;
          end else if (hit.fate == FATE_CUT) begin
            fail($sformatf("queue %0d port %0d: %s arrived whole, but it must be cut", queue, port, hit.text));
          end
          if (hit.group >= 0) begin
            if (group_matched.exists(hit.group))
              fail($sformatf("queue %0d port %0d: a second outcome of %s arrived", queue, port, hit.text));
            group_matched[hit.group] = 1;
          end
          if (frame.words[0][23:20] >= 4'd8)
            exception_frames++;
          matched_frames++;
          frame_words_delivered += frame.words.size();
          records.push_back('{hit.port, hit.number, queue, frame.start_cycle,
                              sof_cycles.exists(key) ? sof_cycles[key] : -1,
                              lun_cycles.exists(key) ? lun_cycles[key] : -1});
        end
        void'(finished[queue][port].pop_front());
      end
    endfunction

    // frames that may still arrive, open frames, strict frames not seen
    function int outstanding();
      int count = 0;
      for (int q = 0; q < 8; q++)
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < expected[q][p].size(); i++)
            if (!expected[q][p][i].optional && expected[q][p][i].fate == FATE_NORMAL)
              count++;
          count += finished[q][p].size();
          if (open_frame[q][p] != null)
            count++;
        end
      return count;
    endfunction

    // at the end of traffic: everything delivered or accounted for
    function void settle(string when);
      for (int q = 0; q < 8; q++)
        for (int p = 0; p < 4; p++) begin
          if (open_frame[q][p] != null)
            fail($sformatf("%s: queue %0d port %0d ends inside a frame", when, q, p));
          for (int i = 0; i < finished[q][p].size(); i++)
            fail($sformatf("%s: queue %0d port %0d delivered a frame nobody expected, descriptor %08h",
                           when, q, p, finished[q][p][i].words[0][31:0]));
          for (int i = 0; i < expected[q][p].size(); i++) begin
            fce_expect left = expected[q][p][i];
            if (left.optional) begin
              if (!group_matched.exists(left.group)) begin
                fail($sformatf("%s: no outcome of %s arrived", when, left.text));
                group_matched[left.group] = 1;
              end
            end else if (left.fate == FATE_NORMAL) begin
              fail($sformatf("%s: %s was never delivered on queue %0d", when, left.text, q));
            end else begin
              missing[q][p]++;
            end
          end
          expected[q][p].delete();
          finished[q][p].delete();
          open_frame[q][p] = null;
        end
    endfunction

    // core reset: frames in flight are lost
    function void reset_flush();
      for (int q = 0; q < 8; q++)
        for (int p = 0; p < 4; p++)
          open_frame[q][p] = null;
      for (int q = 0; q < 8; q++)
        for (int p = 0; p < 4; p++)
          pair(q, p);
      for (int q = 0; q < 8; q++)
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < finished[q][p].size(); i++)
            fail($sformatf("reset: queue %0d port %0d delivered a frame nobody expected", q, p));
          for (int i = 0; i < expected[q][p].size(); i++)
            if (!expected[q][p][i].optional && expected[q][p][i].fate == FATE_NORMAL)
              fail($sformatf("reset: %s was expected before the reset but not delivered", expected[q][p][i].text));
          expected[q][p].delete();
          finished[q][p].delete();
        end
    endfunction
  endclass

endpackage
