// Belukha-FCE package

package fce_pkg;

  // sizing
  localparam int QUEUE_ENTRIES = 4;
  localparam int QUEUES = 8;
  localparam int PORTS = 4;
  localparam int BUFFER_WORDS = 16;
  localparam int PENDING_SLOTS = 4;
  localparam int OUTPUT_STAGE_ENTRIES = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int LOOKUP_LATENCY = 5;

  // ordered sets (first character K28.5 in data[31:24], rx_ctrl = 4'b1000)
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] SOF_SECOND = 8'hB5;
  localparam logic [7:0] SOF_I1 = 8'h57;
  localparam logic [7:0] SOF_I2 = 8'h55;
  localparam logic [7:0] SOF_I3 = 8'h56;
  localparam logic [7:0] SOF_N1 = 8'h37;
  localparam logic [7:0] SOF_N2 = 8'h35;
  localparam logic [7:0] SOF_N3 = 8'h36;
  localparam logic [7:0] SOF_C1 = 8'h17;
  localparam logic [7:0] SOF_F = 8'h58;
  localparam logic [7:0] EOF_N = 8'hD5;
  localparam logic [7:0] EOF_T = 8'h75;
  localparam logic [7:0] EOF_A = 8'hF5;
  localparam logic [31:0] EOF_INVALID_WORD = 32'hBC8AD5D5;
  localparam logic [31:0] EOF_ABORT_WORD = 32'hBC95F5F5;

  // CRC-32 residue over data and its CRC word
  localparam logic [31:0] CRC_RESIDUE = 32'h2144DF1C;

  // FCP command
  localparam logic [7:0] R_CTL_UNSOLICITED_COMMAND = 8'h06;
  localparam logic [7:0] TYPE_FCP = 8'h08;
  localparam int F_CTL_FIRST_SEQUENCE = 21;
  localparam int F_CTL_LAST_SEQUENCE = 20;

  // unassigned RX_ID
  localparam logic [15:0] RX_ID_UNASSIGNED = 16'hFFFF;

  // steering reasons
  typedef enum logic [3:0] {
    REASON_IN_ORDER = 4'd0,
    REASON_NEW_EXCHANGE = 4'd1,
    REASON_GAP_TRACKED = 4'd2,
    REASON_GAP_NOT_TRACKED = 4'd3,
    REASON_LATE = 4'd4,
    REASON_UNKNOWN_EXCHANGE = 4'd8,
    REASON_ALIAS = 4'd9,
    REASON_TABLE_FULL = 4'd10,
    REASON_UNKNOWN_SOURCE = 4'd11,
    REASON_MASKED_LUN = 4'd12
  } reason_t;

  // exchange table entry
  typedef struct packed {
    logic valid;
    logic [17:0] tag;
    logic lru;
    logic owner;
    logic [15:0] rx_id;
    logic [7:0] seq_id;
    logic [15:0] seq_cnt;
    logic [2:0] queue;
  } exchange_entry_t;

  // login table entry
  typedef struct packed {
    logic valid;
    logic [2:0] queue;
    logic [3:0] reserved;
    logic [7:0] initiator;
    logic [15:0] sid_tag;
  } login_entry_t;

  // exchange hash
  function automatic logic [7:0] exchange_index(input logic [23:0] s_id, input logic [15:0] ox_id);
    return ox_id[7:0] ^ ox_id[15:8] ^ s_id[7:0] ^ s_id[15:8] ^ s_id[23:16];
  endfunction

  function automatic logic [17:0] exchange_tag(input logic [23:0] s_id, input logic [15:0] ox_id);
    return {ox_id[15:8] ^ s_id[23:16], ox_id[7:0] ^ s_id[15:8], s_id[9:8]};
  endfunction

  // login hash
  function automatic logic [7:0] login_index(input logic [23:0] s_id);
    return s_id[7:0] ^ s_id[15:8];
  endfunction

endpackage
