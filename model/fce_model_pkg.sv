// Belukha-FCE reference model

package fce_model_pkg;

  // ordered sets
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] SOF_I1 = 8'h57;
  localparam logic [7:0] SOF_I2 = 8'h55;
  localparam logic [7:0] SOF_I3 = 8'h56;
  localparam logic [7:0] SOF_N1 = 8'h37;
  localparam logic [7:0] SOF_N2 = 8'h35;
  localparam logic [7:0] SOF_N3 = 8'h36;
  localparam logic [7:0] SOF_C1 = 8'h17;
  localparam logic [7:0] SOF_F = 8'h58;
  localparam logic [31:0] EOF_N_WORD = 32'hBC95D5D5;
  localparam logic [31:0] EOF_T_WORD = 32'hBC957575;
  localparam logic [31:0] EOF_INVALID_WORD = 32'hBC8AD5D5;
  localparam logic [31:0] EOF_ABORT_WORD = 32'hBC95F5F5;
  localparam logic [31:0] IDLE_WORD = 32'hBC95B5B5;
  localparam logic [31:0] R_RDY_WORD = 32'hBC499595;
  localparam logic [31:0] CRC_RESIDUE = 32'h2144DF1C;
  localparam logic [15:0] RX_ID_NONE = 16'hFFFF;

  // steering reasons
  localparam logic [3:0] REASON_IN_ORDER = 4'd0;
  localparam logic [3:0] REASON_NEW = 4'd1;
  localparam logic [3:0] REASON_GAP = 4'd2;
  localparam logic [3:0] REASON_GAP_UNTRACKED = 4'd3;
  localparam logic [3:0] REASON_LATE = 4'd4;
  localparam logic [3:0] REASON_UNKNOWN = 4'd8;
  localparam logic [3:0] REASON_ALIAS = 4'd9;
  localparam logic [3:0] REASON_FULL = 4'd10;
  localparam logic [3:0] REASON_SOURCE = 4'd11;
  localparam logic [3:0] REASON_LUN = 4'd12;

  // register map
  localparam logic [15:0] REG_CONTROL = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h001;
  localparam logic [15:0] REG_FRAMES_RECEIVED = 16'h002;
  localparam logic [15:0] REG_FRAMES_STEERED = 16'h003;
  localparam logic [15:0] REG_FRAMES_CUT = 16'h004;
  localparam logic [15:0] REG_DROPPED_ABORT = 16'h005;
  localparam logic [15:0] REG_DROPPED_SWEEP = 16'h006;
  localparam logic [15:0] REG_CRC_ERRORS = 16'h007;
  localparam logic [15:0] REG_RUNTS = 16'h008;
  localparam logic [15:0] REG_EXCEPTIONS = 16'h009;
  localparam logic [15:0] REG_OUT_OF_ORDER = 16'h00A;
  localparam logic [15:0] REG_LATE = 16'h00B;
  localparam logic [15:0] REG_TOP_STATUS = 16'h4000;
  localparam logic [15:0] REG_CONFIG_WRITES = 16'h4001;
  localparam logic [15:0] REG_CONFIG_ERRORS = 16'h4002;
  localparam logic [15:0] REG_LOGIN_LOOKUPS = 16'h4003;
  localparam logic [15:0] REG_LOGIN_MISSES = 16'h4004;
  localparam logic [15:0] REG_LUN_DENIES = 16'h4005;
  localparam logic [15:0] REG_QUEUE_WORDS = 16'h4010;

  // port counters kept by the model
  localparam int COUNT_RECEIVED = 0;
  localparam int COUNT_STEERED = 1;
  localparam int COUNT_CUT = 2;
  localparam int COUNT_DROPPED_ABORT = 3;
  localparam int COUNT_DROPPED_SWEEP = 4;
  localparam int COUNT_CRC_ERRORS = 5;
  localparam int COUNT_RUNTS = 6;
  localparam int COUNT_EXCEPTIONS = 7;
  localparam int COUNT_OUT_OF_ORDER = 8;
  localparam int COUNT_LATE = 9;
  localparam int PORT_COUNTERS = 10;

  // top counters kept by the model
  localparam int COUNT_LOGIN_LOOKUPS = 0;
  localparam int COUNT_LOGIN_MISSES = 1;
  localparam int COUNT_LUN_DENIES = 2;
  localparam int TOP_COUNTERS = 3;

  // a table entry written by configuration takes effect within this many cycles
  localparam int CONFIG_SETTLE_CYCLES = 8;

  // a frame's steering is decided by this many cycles after its last word, which is the
  // LUN decision bound and covers the CRC verdict of a frame that is not a command
  localparam int DECISION_CYCLES = 16;

  typedef struct packed {
    logic valid;
    logic [17:0] tag;
    logic lru;
    logic owner;
    logic [15:0] rx_id;
    logic [7:0] seq_id;
    logic [15:0] seq_cnt;
    logic [2:0] queue;
  } xentry_t;

  typedef struct packed {
    logic valid;
    logic [2:0] queue;
    logic [3:0] zero;
    logic [7:0] initiator;
    logic [15:0] sid_tag;
  } login_t;

  typedef struct {
    xentry_t way [2];
    logic [31:0] bitmap;
  } xset_t;

  typedef struct packed {
    bit known;
    bit permit;
    logic [2:0] queue;
  } admit_t;

  // CONTROL register fields
  typedef struct packed {
    logic [2:0] open_queue;
    logic [2:0] exception_queue;
  } control_t;

  localparam control_t CONTROL_RESET = '{3'd0, 3'd7};

  // what a frame does to the port and its set
  typedef struct {
    logic [3:0] reason;
    logic [2:0] queue;
    logic [7:0] gap;
    bit steered;
    xset_t after;
  } verdict_t;

  // frame handling when its fate depends on timing
  typedef enum int {
    FATE_NORMAL,
    FATE_MAY_CUT,
    FATE_CUT
  } fate_t;

  // CRC-32, reflected 0xEDB88320, whole words MSB byte first
  function automatic logic [31:0] crc_step(logic [31:0] state, logic [31:0] word);
    logic [7:0] octet;
    for (int b = 3; b >= 0; b--) begin
      octet = word[8*b +: 8];
      state = state ^ {24'h0, octet};
      for (int i = 0; i < 8; i++)
        state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32(logic [31:0] words [$]);
    logic [31:0] state = 32'hFFFFFFFF;
    foreach (words[i])
      state = crc_step(state, words[i]);
    return ~state;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc);
    return {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  endfunction

  // exchange and login hashes
  function automatic logic [7:0] exchange_index(logic [23:0] s_id, logic [15:0] ox_id);
    return ox_id[7:0] ^ ox_id[15:8] ^ s_id[7:0] ^ s_id[15:8] ^ s_id[23:16];
  endfunction

  function automatic logic [17:0] exchange_tag(logic [23:0] s_id, logic [15:0] ox_id);
    return {ox_id[15:8] ^ s_id[23:16], ox_id[7:0] ^ s_id[15:8], s_id[9:8]};
  endfunction

  function automatic logic [7:0] login_index(logic [23:0] s_id);
    return s_id[7:0] ^ s_id[15:8];
  endfunction

  function automatic bit is_sof(logic [31:0] data, logic [3:0] ctrl);
    if (!ctrl[3] || data[31:24] != K28_5 || data[23:16] != 8'hB5 || data[15:8] != data[7:0])
      return 0;
    case (data[15:8])
      SOF_I1, SOF_I2, SOF_I3, SOF_N1, SOF_N2, SOF_N3, SOF_C1, SOF_F: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_eof(logic [31:0] data, logic [3:0] ctrl);
    if (!ctrl[3] || data[31:24] != K28_5 || data[15:8] != data[7:0])
      return 0;
    if (!(data[23:16] inside {8'h95, 8'hB5, 8'h8A, 8'hAA}))
      return 0;
    return data[15:8] inside {8'hD5, 8'h75, 8'hF5};
  endfunction

  // small deterministic generator, the same in every simulator
  class fce_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0)
        state = 32'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // one frame as received, with its timing at the pins
  class fce_frame;
    int port;
    int number;
    logic [31:0] data [$];
    logic [3:0] ctrl [$];
    bit framing_error;
    bit in_sweep;
    fate_t fate = FATE_NORMAL;
    longint sof_cycle = -1;
    longint word3_cycle = -1;
    longint word7_cycle = -1;
    longint end_cycle = -1;
    string label = "";

    function int length();
      return data.size();
    endfunction

    function logic [7:0] sof_code();
      return data[0][15:8];
    endfunction

    function logic [7:0] r_ctl();
      return data[1][31:24];
    endfunction

    function logic [23:0] s_id();
      return data[2][23:0];
    endfunction

    function logic [7:0] type_code();
      return data[3][31:24];
    endfunction

    function bit first_sequence();
      return data[3][21];
    endfunction

    function logic [7:0] seq_id();
      return data[4][31:24];
    endfunction

    function logic [15:0] seq_cnt();
      return data[4][15:0];
    endfunction

    function logic [15:0] ox_id();
      return data[5][31:16];
    endfunction

    function logic [15:0] rx_id();
      return data[5][15:0];
    endfunction

    function bit opens();
      return (sof_code() inside {SOF_I1, SOF_I2, SOF_I3}) && first_sequence();
    endfunction

    function bit is_command();
      return opens() && r_ctl() == 8'h06 && type_code() == 8'h08;
    endfunction

    function bit has_lun_word();
      return length() >= 10;
    endfunction

    function logic [31:0] lun_word();
      return data[7];
    endfunction

    function bit crc_good();
      logic [31:0] covered [$];
      if (framing_error)
        return 0;
      for (int i = 1; i <= length() - 2; i++)
        covered.push_back(data[i]);
      return crc32(covered) == CRC_RESIDUE;
    endfunction

    function logic [7:0] index();
      return exchange_index(s_id(), ox_id());
    endfunction

    function bit last_sequence();
      return data[3][20];
    endfunction

    // the last frame of its exchange: EOFt, with the EOFt delimiters only, in a sequence marked last
    function bit closes();
      logic [31:0] last = data[length() - 1];
      return !framing_error && last[23:16] inside {8'h95, 8'hB5} && last[15:8] == 8'h75 && last_sequence();
    endfunction

    function string describe();
      return $sformatf("port %0d frame %0d%s (%0d words, sof %02h, s_id %06h, ox_id %04h, rx_id %04h, seq %02h/%04h)",
                       port, number, label == "" ? "" : {" ", label}, length(), sof_code(), s_id(),
                       ox_id(), rx_id(), seq_id(), seq_cnt());
    endfunction
  endclass

  // frame builder
  class fce_frame_builder;
    fce_random random;

    function new(int unsigned seed);
      random = new(seed);
    endfunction

    // payload_words counts the words between the header and the CRC word; F_CTL Last_Sequence is random
    // unless last_sequence is 0 or 1
    function fce_frame build(logic [7:0] sof, logic [7:0] r_ctl, logic [23:0] s_id, logic [7:0] type_code,
                             bit first_sequence, logic [7:0] seq_id, logic [15:0] seq_cnt,
                             logic [15:0] ox_id, logic [15:0] rx_id, int payload_words,
                             logic [31:0] lun_word, logic [31:0] eof_word, bit bad_crc, int last_sequence = -1);
      fce_frame frame = new();
      logic [31:0] covered [$];
      logic [23:0] f_ctl;
      logic [31:0] check;

      frame.data.push_back({K28_5, 8'hB5, sof, sof});
      frame.ctrl.push_back(4'b1000);

      // header words 1 to 6
      f_ctl = 24'(random.next());
      f_ctl[21] = first_sequence;
      if (last_sequence >= 0)
        f_ctl[20] = last_sequence[0];
      covered.push_back({r_ctl, 16'h01F0, 8'(random.next())});
      covered.push_back({8'h00, s_id});
      covered.push_back({type_code, f_ctl});
      covered.push_back({seq_id, 8'h00, seq_cnt});
      covered.push_back({ox_id, rx_id});
      covered.push_back(random.next());

      // payload, LUN word first
      for (int i = 0; i < payload_words; i++)
        covered.push_back(i == 0 ? lun_word : random.next());

      check = crc_word(crc32(covered));
      if (bad_crc)
        check = check ^ (32'h1 << random.below(32));
      covered.push_back(check);

      foreach (covered[i]) begin
        frame.data.push_back(covered[i]);
        frame.ctrl.push_back({1'b0, 3'(random.next())});
      end
      frame.data.push_back(eof_word);
      frame.ctrl.push_back(4'b1000);
      return frame;
    endfunction

    // minimum FCP command, 17 words
    function fce_frame command(logic [23:0] s_id, logic [15:0] ox_id, logic [6:0] lun);
      return build(SOF_I3, 8'h06, s_id, 8'h08, 1, 8'h00, 16'h0000, ox_id, RX_ID_NONE, 8,
                   {9'h0, lun, 16'h0000}, EOF_T_WORD, 0);
    endfunction

    // solicited data frame of an open exchange
    function fce_frame data_frame(logic [23:0] s_id, logic [15:0] ox_id, logic [15:0] rx_id,
                                  logic [7:0] seq_id, logic [15:0] seq_cnt, int payload_words);
      return build(SOF_N3, 8'h01, s_id, 8'h08, 0, seq_id, seq_cnt, ox_id, rx_id, payload_words,
                   random.next(), EOF_N_WORD, 0);
    endfunction
  endclass

  // expected delivery of one frame
  class fce_expect;
    int port;
    int number;
    int queue;
    bit optional;
    int group = -1;
    fate_t fate;
    logic [35:0] words [$];
    bit matched;
    bit truncated;
    bit skipped;
    string text;
  endclass

  // login table and LUN mask, with the times of configuration writes
  class fce_admission;
    typedef struct {
      longint cycle;
      logic [31:0] value;
    } write_t;

    write_t login_history [2][256][$];
    write_t lun_history [256][4][$];
    longint low [TOP_COUNTERS];
    longint high [TOP_COUNTERS];

    function new();
      clear();
    endfunction

    // sweep: login valid bits and the LUN mask cleared
    function void clear();
      for (int way = 0; way < 2; way++)
        for (int set = 0; set < 256; set++) begin
          login_history[way][set].delete();
          login_history[way][set].push_back('{-1000, 32'h0});
        end
      for (int initiator = 0; initiator < 256; initiator++)
        for (int word = 0; word < 4; word++) begin
          lun_history[initiator][word].delete();
          lun_history[initiator][word].push_back('{-1000, 32'h0});
        end
    endfunction

    function void reset_counters();
      foreach (low[i]) begin
        low[i] = 0;
        high[i] = 0;
      end
    endfunction

    // a configuration write whose data word was taken in this cycle
    function bit write(logic [15:0] address, logic [31:0] value, longint cycle);
      if (address >= 16'h5000 && address < 16'h5200) begin
        login_history[address[8]][address[7:0]].push_back('{cycle, value});
        return 1;
      end
      if (address >= 16'h6000 && address < 16'h6400) begin
        lun_history[address[9:2]][address[1:0]].push_back('{cycle, value});
        return 1;
      end
      return 0;
    endfunction

    // values a lookup may read when its word was at the pins in this cycle
    // A write is certainly seen 8 cycles after its data word was taken, and certainly missed
    // when it was taken 7 or more cycles after the word, which covers the SRAM read of a
    // request that waited the longest.
    function void possible(write_t history [$], longint cycle, ref logic [31:0] values [$]);
      logic [31:0] settled = history[0].value;
      values.delete();
      foreach (history[i])
        if (history[i].cycle + CONFIG_SETTLE_CYCLES <= cycle)
          settled = history[i].value;
      values.push_back(settled);
      foreach (history[i])
        if (history[i].cycle + CONFIG_SETTLE_CYCLES > cycle && history[i].cycle < cycle + 7) begin
          bit seen = 0;
          foreach (values[j])
            if (values[j] == history[i].value)
              seen = 1;
          if (!seen)
            values.push_back(history[i].value);
        end
    endfunction

    function logic [31:0] current_login(int way, int set);
      return login_history[way][set][$].value;
    endfunction

    function logic [31:0] current_lun(int initiator, int word);
      return lun_history[initiator][word][$].value;
    endfunction

    // every distinct outcome of a command's admission
    function void admit(logic [23:0] s_id, bit has_lun, logic [31:0] lun_word, longint login_cycle,
                        longint lun_cycle, ref admit_t outcomes [$]);
      logic [31:0] way0 [$];
      logic [31:0] way1 [$];
      logic [31:0] mask [$];
      logic [7:0] set = login_index(s_id);
      bit out_of_range = !has_lun || lun_word[31:23] != 0;
      logic [6:0] lun = lun_word[22:16];
      outcomes.delete();
      possible(login_history[0][set], login_cycle, way0);
      possible(login_history[1][set], login_cycle, way1);
      foreach (way0[i])
        foreach (way1[j]) begin
          login_t entry0 = way0[i];
          login_t entry1 = way1[j];
          admit_t result;
          bit hit0 = entry0.valid && entry0.sid_tag == s_id[23:8];
          bit hit1 = entry1.valid && entry1.sid_tag == s_id[23:8];
          login_t entry = hit0 ? entry0 : entry1;
          result.known = hit0 || hit1;
          result.queue = entry.queue;
          if (!result.known || out_of_range) begin
            result.permit = 0;
            add_outcome(outcomes, result);
          end else begin
            possible(lun_history[entry.initiator][lun[6:5]], lun_cycle, mask);
            foreach (mask[k]) begin
              result.permit = mask[k][lun[4:0]];
              add_outcome(outcomes, result);
            end
          end
        end
    endfunction

    function void add_outcome(ref admit_t outcomes [$], input admit_t result);
      foreach (outcomes[i])
        if (outcomes[i] == result)
          return;
      outcomes.push_back(result);
    endfunction

    // count a command's requests at the top; a source that missed is no LUN deny
    function void count(admit_t outcomes [$], bit certain);
      bit miss_low = 1;
      bit miss_high = 0;
      bit deny_low = 1;
      bit deny_high = 0;
      foreach (outcomes[i]) begin
        miss_low &= !outcomes[i].known;
        miss_high |= !outcomes[i].known;
        deny_low &= outcomes[i].known && !outcomes[i].permit;
        deny_high |= outcomes[i].known && !outcomes[i].permit;
      end
      low[COUNT_LOGIN_LOOKUPS] += certain;
      high[COUNT_LOGIN_LOOKUPS]++;
      low[COUNT_LOGIN_MISSES] += certain && miss_low;
      high[COUNT_LOGIN_MISSES] += miss_high;
      low[COUNT_LUN_DENIES] += certain && deny_low;
      high[COUNT_LUN_DENIES] += deny_high;
    endfunction
  endclass

  typedef struct {
    longint cycle;
    control_t value;
  } control_history_t;

  // one port's exchange table, bitmaps, control register and counters
  class fce_port_model;
    int port;
    xset_t sets [256];
    bit unresolved [256];
    control_t control;
    control_history_t control_history [$];
    longint low [PORT_COUNTERS];
    longint high [PORT_COUNTERS];
    int frames_decided;

    function new(int number);
      port = number;
      reset();
    endfunction

    // core reset and the sweep that follows it
    function void reset();
      foreach (sets[i]) begin
        sets[i].way[0] = '0;
        sets[i].way[1] = '0;
        sets[i].bitmap = '0;
        unresolved[i] = 0;
      end
      control = CONTROL_RESET;
      control_history.delete();
      control_history.push_back('{-1000, CONTROL_RESET});
      foreach (low[i]) begin
        low[i] = 0;
        high[i] = 0;
      end
    endfunction

    function void add(int counter, bit certain);
      low[counter] += certain;
      high[counter]++;
    endfunction

    // BIST leaves test data, then the sweep clears it
    function void clear_tables();
      foreach (sets[i]) begin
        sets[i].way[0] = '0;
        sets[i].way[1] = '0;
        sets[i].bitmap = '0;
        unresolved[i] = 0;
      end
    endfunction

    function logic [31:0] control_word();
      return {25'h0, control.open_queue, 1'b0, control.exception_queue};
    endfunction

    // a CONTROL write done in this cycle
    function void write_control(logic [31:0] word, longint cycle);
      control = '{word[6:4], word[2:0]};
      control_history.push_back('{cycle, control});
    endfunction

    // CONTROL values a frame may be steered with: the one settled before its SOF, and every
    // value written while the frame was in flight
    function void possible_controls(fce_frame frame, ref control_t values [$]);
      control_t settled = control_history[0].value;
      values.delete();
      foreach (control_history[i])
        if (control_history[i].cycle + CONFIG_SETTLE_CYCLES <= frame.sof_cycle)
          settled = control_history[i].value;
      values.push_back(settled);
      foreach (control_history[i])
        if (control_history[i].cycle + CONFIG_SETTLE_CYCLES > frame.sof_cycle
            && control_history[i].cycle <= frame.end_cycle + DECISION_CYCLES) begin
          bit seen = 0;
          foreach (values[j])
            if (values[j] == control_history[i].value)
              seen = 1;
          if (!seen)
            values.push_back(control_history[i].value);
        end
    endfunction

    // lookup rules for one frame against one set
    function verdict_t lookup(xset_t set, fce_frame frame, bit command, admit_t admission, control_t control);
      verdict_t result;
      logic [17:0] tag = exchange_tag(frame.s_id(), frame.ox_id());
      bit hit0 = set.way[0].valid && set.way[0].tag == tag;
      bit hit1 = set.way[1].valid && set.way[1].tag == tag;
      int way = hit0 ? 0 : 1;
      xentry_t entry;
      bit other_owns;
      logic [15:0] distance;

      result.after = set;
      result.gap = 0;
      result.steered = 0;
      result.queue = control.exception_queue;

      // admission of a command
      if (command && !admission.known) begin
        result.reason = REASON_SOURCE;
        return result;
      end
      if (command && !admission.permit) begin
        result.reason = REASON_LUN;
        return result;
      end

      // opening frame: re-open or allocate
      if (frame.opens()) begin
        if (!(hit0 || hit1)) begin
          if (!set.way[0].valid)
            way = 0;
          else if (!set.way[1].valid)
            way = 1;
          else if (set.way[0].lru == set.way[1].lru)
            way = 0;
          else
            way = set.way[0].lru ? 1 : 0;
          if (set.way[0].valid && set.way[1].valid && set.way[way].owner) begin
            result.reason = REASON_FULL;
            return result;
          end
        end
        entry.valid = 1;
        entry.tag = tag;
        entry.lru = 1;
        entry.owner = 0;
        entry.rx_id = frame.rx_id();
        entry.seq_id = frame.seq_id();
        entry.seq_cnt = frame.seq_cnt() + 16'd1;
        entry.queue = command ? admission.queue : control.open_queue;
        result.after.way[way] = entry;
        result.after.way[1 - way].lru = 0;
        result.reason = REASON_NEW;
        result.queue = entry.queue;
        result.steered = 1;
        return result;
      end

      // miss or alias
      if (!(hit0 || hit1)) begin
        result.reason = REASON_UNKNOWN;
        return result;
      end
      entry = set.way[way];
      if (frame.rx_id() != entry.rx_id && entry.rx_id != RX_ID_NONE) begin
        result.reason = REASON_ALIAS;
        return result;
      end

      // steered to the entry's queue
      result.steered = 1;
      result.queue = entry.queue;
      other_owns = set.way[1 - way].valid && set.way[1 - way].owner;
      distance = frame.seq_cnt() - entry.seq_cnt;

      // RX_ID learning, never by a late frame
      if (entry.rx_id == RX_ID_NONE && !(frame.seq_id() == entry.seq_id && distance >= 16'd32768))
        entry.rx_id = frame.rx_id();

      if (frame.seq_id() != entry.seq_id) begin
        entry.seq_id = frame.seq_id();
        entry.seq_cnt = frame.seq_cnt() + 16'd1;
        entry.owner = 0;
        result.reason = REASON_IN_ORDER;
      end else if (distance == 0) begin
        result.reason = REASON_IN_ORDER;
        if (entry.owner) begin
          int run = 0;
          while (run < 32 && set.bitmap[run])
            run++;
          entry.seq_cnt = frame.seq_cnt() + 16'd1 + 16'(run);
          result.after.bitmap = (run >= 31) ? 32'h0 : (set.bitmap >> (run + 1));
          if (result.after.bitmap == 0)
            entry.owner = 0;
        end else begin
          entry.seq_cnt = frame.seq_cnt() + 16'd1;
        end
      end else if (distance <= 16'd32767) begin
        result.gap = distance > 16'd255 ? 8'd255 : distance[7:0];
        if (distance <= 16'd32 && (entry.owner || !other_owns)) begin
          if (!entry.owner)
            result.after.bitmap = 32'h0;
          result.after.bitmap[distance - 1] = 1'b1;
          entry.owner = 1;
          result.reason = REASON_GAP;
        end else begin
          // untracked: resynchronize behind this frame and let the bitmap go
          entry.seq_cnt = frame.seq_cnt() + 16'd1;
          entry.owner = 0;
          result.reason = REASON_GAP_UNTRACKED;
        end
      end else begin
        result.reason = REASON_LATE;
      end

      // The last frame closes its exchange when steered in order or with a gap. The way keeps its other
      // fields, and the bitmap is left as written, because no owner reads it.
      if (frame.closes() && result.reason != REASON_LATE) begin
        entry.valid = 0;
        entry.owner = 0;
      end

      entry.lru = 1;
      result.after.way[way] = entry;
      result.after.way[1 - way].lru = 0;
      return result;
    endfunction
  endclass

  // the whole engine at transaction level
  class fce_model;
    fce_port_model ports [4];
    fce_admission admission;
    int errors;

    function new();
      admission = new();
      for (int p = 0; p < 4; p++)
        ports[p] = new(p);
    endfunction

    function void reset();
      admission.clear();
      admission.reset_counters();
      foreach (ports[p])
        ports[p].reset();
    endfunction

    function logic [35:0] queue_word(int port, bit last, bit first, logic [31:0] data);
      return {2'(port), last, first, data};
    endfunction

    // decide one frame; the port's next frame sees its update
    function void decide(fce_frame frame, ref fce_expect outcomes [$]);
      fce_port_model port = ports[frame.port];
      admit_t admissions [$];
      control_t controls [$];
      verdict_t verdicts [$];
      bit command;
      bit good;
      bit certain;
      int exceptions;
      int out_of_order;
      int late;
      bit updates_agree;
      logic [7:0] set_index;

      outcomes.delete();
      port.frames_decided++;
      certain = frame.fate == FATE_NORMAL;
      port.add(COUNT_RECEIVED, 1);
      if (frame.in_sweep) begin
        port.add(COUNT_DROPPED_SWEEP, 1);
        return;
      end
      if (frame.length() < 9) begin
        port.add(COUNT_RUNTS, certain);

        // A command that got past word 3 has sent its login request, and its EOF sends an
        // out-of-range LUN request, so the top counts it although the runt is dropped.
        if (frame.length() >= 5 && frame.is_command()) begin
          admission.admit(frame.s_id(), 0, 32'h0, frame.word3_cycle, frame.end_cycle, admissions);
          admission.count(admissions, certain);
        end
        return;
      end

      command = frame.is_command();
      good = frame.crc_good();
      set_index = frame.index();
      if (!good)
        port.add(COUNT_CRC_ERRORS, certain);

      if (port.unresolved[set_index]) begin
        $display("MODEL ERROR %s uses set %02h, whose state was left unknown", frame.describe(), set_index);
        errors++;
      end

      // admission outcomes
      if (command) begin
        admission.admit(frame.s_id(), frame.has_lun_word(), frame.lun_word(), frame.word3_cycle,
                        frame.has_lun_word() ? frame.word7_cycle : frame.end_cycle, admissions);
        admission.count(admissions, certain);
      end else begin
        admissions.push_back('{0, 0, 3'd0});
      end

      port.possible_controls(frame, controls);
      foreach (admissions[i])
        foreach (controls[c]) begin
          verdict_t verdict = port.lookup(port.sets[set_index], frame, command, admissions[i], controls[c]);
          bit seen = 0;
          foreach (verdicts[j])
            if (verdicts[j].reason == verdict.reason && verdicts[j].queue == verdict.queue)
              seen = 1;
          if (!seen)
            verdicts.push_back(verdict);
        end

      // expected queue words for each outcome
      foreach (verdicts[i]) begin
        fce_expect expect_ = new();
        logic [31:0] descriptor = {frame.sof_code(), verdicts[i].reason, 4'h0, verdicts[i].gap, set_index};
        logic [31:0] last = good ? frame.data[frame.length() - 1] : EOF_INVALID_WORD;
        expect_.port = frame.port;
        expect_.number = frame.number;
        expect_.queue = verdicts[i].queue;
        expect_.fate = frame.fate;
        expect_.optional = verdicts.size() > 1;
        expect_.words.push_back(queue_word(frame.port, 0, 1, descriptor));
        for (int w = 1; w <= frame.length() - 2; w++)
          expect_.words.push_back(queue_word(frame.port, 0, 0, frame.data[w]));
        expect_.words.push_back(queue_word(frame.port, 1, 0, last));
        expect_.text = $sformatf("%s reason %0d queue %0d", frame.describe(), verdicts[i].reason, verdicts[i].queue);
        outcomes.push_back(expect_);
      end

      // counters of a frame that reaches a steering queue, certain when every outcome agrees
      exceptions = 0;
      out_of_order = 0;
      late = 0;
      foreach (verdicts[i]) begin
        exceptions += verdicts[i].reason >= 4'd8;
        out_of_order += verdicts[i].reason inside {REASON_GAP, REASON_GAP_UNTRACKED};
        late += verdicts[i].reason == REASON_LATE;
      end
      port.add(COUNT_STEERED, certain);
      if (exceptions > 0)
        port.add(COUNT_EXCEPTIONS, certain && exceptions == verdicts.size());
      if (out_of_order > 0)
        port.add(COUNT_OUT_OF_ORDER, certain && out_of_order == verdicts.size());
      if (late > 0)
        port.add(COUNT_LATE, certain && late == verdicts.size());

      // commit, withdraw, or leave the set unknown when the outcomes update it differently
      updates_agree = 1;
      foreach (verdicts[i])
        if (verdicts[i].steered != verdicts[0].steered || verdicts[i].after.way[0] != verdicts[0].after.way[0]
            || verdicts[i].after.way[1] != verdicts[0].after.way[1] || verdicts[i].after.bitmap != verdicts[0].after.bitmap)
          updates_agree = 0;
      if (good && (!updates_agree || (frame.fate == FATE_MAY_CUT && verdicts[0].steered)))
        port.unresolved[set_index] = 1;
      else if (frame.fate == FATE_NORMAL && good && verdicts[0].steered)
        port.sets[set_index] = verdicts[0].after;
    endfunction
  endclass

  function automatic int mismatch(bit wrong, string what);
    if (wrong)
      $display("MODEL SELF TEST failed: %s", what);
    return wrong;
  endfunction

  // model checks against values computed independently
  function automatic int self_test();
    int failures = 0;
    logic [31:0] words [$];
    fce_port_model port;
    fce_frame_builder builder;
    fce_frame frame;
    verdict_t verdict;
    admit_t admission;
    xset_t set;

    // CRC of known word strings
    words = '{32'h31323334, 32'h35363738};
    failures += mismatch(crc32(words) != 32'h9AE0DAAF, "CRC of 12345678");
    failures += mismatch(crc_word(crc32(words)) != 32'hAFDAE09A, "CRC word of 12345678");
    words = '{32'h06FFFFFE, 32'h00010203, 32'h08290000, 32'h01000000, 32'h1234FFFF, 32'h00000000};
    failures += mismatch(crc32(words) != 32'h026A3AB9, "CRC of a header");
    failures += mismatch(crc_word(crc32(words)) != 32'hB93A6A02, "CRC word of a header");
    words.push_back(32'hB93A6A02);
    failures += mismatch(crc32(words) != CRC_RESIDUE, "residue over a header and its CRC word");
    words = '{32'hFFFFFFFF, 32'hDEADBEEF, 32'h01234567};
    failures += mismatch(crc32(words) != 32'h9C3FDB13, "CRC of three words");

    // hash of a worked key
    failures += mismatch(exchange_index(24'h010203, 16'h1234) != 8'h26, "exchange index");
    failures += mismatch(exchange_tag(24'h010203, 16'h1234) != {8'h13, 8'h36, 2'b10}, "exchange tag");
    failures += mismatch(login_index(24'h01F2A3) != 8'h51, "login index");

    // built frames pass and fail the residue check
    builder = new(1);
    frame = builder.command(24'h010203, 16'h0007, 7'd5);
    failures += mismatch(frame.length() != 17 || !frame.crc_good() || !frame.is_command(), "minimum command");
    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h01, 16'h0003, 16'h0007, 16'h0042, 0,
                          32'h0, EOF_N_WORD, 1);
    failures += mismatch(frame.length() != 9 || frame.crc_good() || frame.opens(), "minimum data frame with a bad CRC");

    // allocation, in order, gap and replay of the bitmap
    port = new(0);
    admission = '{1, 1, 3'd4};
    frame = builder.command(24'h010203, 16'h0007, 7'd5);
    verdict = port.lookup(port.sets[frame.index()], frame, 1, admission, port.control);
    failures += mismatch(verdict.reason != REASON_NEW || verdict.queue != 3'd4 || verdict.after.way[0].seq_cnt != 16'd1, "allocation");
    port.sets[frame.index()] = verdict.after;
    frame = builder.data_frame(24'h010203, 16'h0007, 16'h0042, 8'h00, 16'd3, 1);
    verdict = port.lookup(port.sets[frame.index()], frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_GAP || verdict.gap != 8'd2 || verdict.after.bitmap != 32'h2
        || !verdict.after.way[0].owner || verdict.after.way[0].rx_id != 16'h0042, "first gap tracked");
    port.sets[frame.index()] = verdict.after;
    frame = builder.data_frame(24'h010203, 16'h0007, 16'h0042, 8'h00, 16'd2, 1);
    verdict = port.lookup(port.sets[frame.index()], frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_GAP || verdict.after.bitmap != 32'h3, "second gap tracked");
    port.sets[frame.index()] = verdict.after;
    frame = builder.data_frame(24'h010203, 16'h0007, 16'h0042, 8'h00, 16'd1, 1);
    verdict = port.lookup(port.sets[frame.index()], frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_IN_ORDER || verdict.after.way[0].seq_cnt != 16'd4
        || verdict.after.way[0].owner || verdict.after.bitmap != 0, "in order frame replays the bitmap");
    port.sets[frame.index()] = verdict.after;

    // alias, late and unknown exchange
    frame = builder.data_frame(24'h010203, 16'h0007, 16'h0043, 8'h00, 16'd4, 1);
    verdict = port.lookup(port.sets[frame.index()], frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_ALIAS || verdict.queue != 3'd7, "alias");
    frame = builder.data_frame(24'h010203, 16'h0007, 16'h0042, 8'h00, 16'd2, 1);
    verdict = port.lookup(port.sets[frame.index()], frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_LATE || verdict.after.way[0].seq_cnt != 16'd4, "late");
    frame = builder.data_frame(24'h010203, 16'h0106, 16'h0042, 8'h00, 16'd2, 1);
    verdict = port.lookup(port.sets[frame.index()], frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_UNKNOWN, "unknown exchange");

    // second way, full set with an owner, LRU replacement
    set.way[0] = '{1, 18'h1, 0, 1, 16'h1, 8'h0, 16'h5, 3'd1};
    set.way[1] = '{1, 18'h2, 1, 0, 16'h2, 8'h0, 16'h5, 3'd2};
    set.bitmap = 32'h4;
    frame = builder.command(24'h010203, 16'h0106, 7'd5);
    verdict = port.lookup(set, frame, 1, admission, port.control);
    failures += mismatch(verdict.reason != REASON_FULL, "table full");
    set.way[0].owner = 0;
    set.way[1].owner = 1;
    verdict = port.lookup(set, frame, 1, admission, port.control);
    failures += mismatch(verdict.reason != REASON_NEW || verdict.after.way[0].tag != exchange_tag(24'h010203, 16'h0106)
        || verdict.after.way[1].lru != 0, "LRU replacement");
    admission = '{1, 0, 3'd4};
    verdict = port.lookup(set, frame, 1, admission, port.control);
    failures += mismatch(verdict.reason != REASON_LUN, "masked LUN");

    // untracked frames resynchronize and free the bitmap, which is left as it was
    set.way[0] = '{1, exchange_tag(24'h010203, 16'h0106), 0, 1, 16'h0042, 8'h0, 16'h5, 3'd1};
    set.way[1] = '{1, 18'h2, 1, 0, 16'h2, 8'h0, 16'h5, 3'd2};
    set.bitmap = 32'h4;
    frame = builder.data_frame(24'h010203, 16'h0106, 16'h0042, 8'h00, 16'd38, 0);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_GAP_UNTRACKED || verdict.gap != 8'd33
        || verdict.after.way[0].seq_cnt != 16'd39 || verdict.after.way[0].owner || verdict.after.bitmap != 32'h4,
        "gap of 33 while owning the bitmap");
    set.way[0].owner = 0;
    set.way[1].owner = 1;
    frame = builder.data_frame(24'h010203, 16'h0106, 16'h0042, 8'h00, 16'd7, 0);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_GAP_UNTRACKED || verdict.gap != 8'd2
        || verdict.after.way[0].seq_cnt != 16'd8 || verdict.after.way[1].owner != 1, "gap while the other way owns the bitmap");
    set.way[1].owner = 0;
    frame = builder.data_frame(24'h010203, 16'h0106, 16'h0042, 8'h00, 16'd38, 0);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_GAP_UNTRACKED || verdict.after.way[0].owner, "gap of 33 with a free bitmap");
    frame = builder.data_frame(24'h010203, 16'h0106, 16'h0042, 8'h00, 16'd37, 0);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_GAP || verdict.after.bitmap != 32'h8000_0000 || !verdict.after.way[0].owner,
        "gap of 32 with a free bitmap");

    // a late frame does not learn the RX_ID
    set.way[0].rx_id = RX_ID_NONE;
    frame = builder.data_frame(24'h010203, 16'h0106, 16'h0042, 8'h00, 16'd4, 0);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_LATE || verdict.after.way[0].rx_id != RX_ID_NONE
        || verdict.after.way[0].lru != 1 || verdict.after.way[1].lru != 0, "late frame and RX_ID");

    // the last frame closes after in-order and gap frames, and frees the bitmap of its owner
    set.way[0] = '{1, exchange_tag(24'h010203, 16'h0106), 1, 0, 16'h0042, 8'h0, 16'h5, 3'd1};
    set.way[1] = '{1, 18'h2, 0, 1, 16'h2, 8'h0, 16'h5, 3'd2};
    set.bitmap = 32'h2;
    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
                          EOF_T_WORD, 0, 1);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_IN_ORDER || verdict.after.way[0].valid || verdict.after.way[0].owner
        || verdict.after.way[0].lru != 1 || verdict.after.way[0].seq_cnt != 16'd6 || !verdict.after.way[1].owner,
        "in-order last frame closes its way only");
    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
                          EOF_T_WORD, 0, 0);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(!verdict.after.way[0].valid, "EOFt without Last_Sequence closes nothing");
    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
                          32'hBC8A7575, 0, 1);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(!verdict.after.way[0].valid, "0xBC8A7575 closes nothing");
    set.way[1].owner = 0;
    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd7, 16'h0106, 16'h0042, 0, 32'h0,
                          32'hBCB57575, 0, 1);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_GAP || verdict.after.way[0].valid || verdict.after.way[0].owner
        || verdict.after.bitmap != 32'h2, "last frame after a gap closes and leaves the bitmap free");
    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd3, 16'h0106, 16'h0042, 0, 32'h0,
                          EOF_T_WORD, 0, 1);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_LATE || !verdict.after.way[0].valid, "late last frame closes nothing");
    set = verdict.after;
    set.way[0].valid = 0;
    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
                          EOF_N_WORD, 0);
    verdict = port.lookup(set, frame, 0, admission, port.control);
    failures += mismatch(verdict.reason != REASON_UNKNOWN, "frame of a closed exchange");
    frame = builder.command(24'h010203, 16'h0106, 7'd5);
    admission = '{1, 1, 3'd4};
    verdict = port.lookup(set, frame, 1, admission, port.control);
    failures += mismatch(verdict.reason != REASON_NEW || !verdict.after.way[0].valid || verdict.after.way[0].owner,
        "command into the closed way");

    return failures;
  endfunction

endpackage
