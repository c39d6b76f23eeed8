// Test access port

module tap_controller
  import fce_pkg::*;
(
  input  logic tap_clk,
  input  logic tap_rst_n,
  input  logic test_mode,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // core reset pin
  input  logic rst_n,

  // register access handshake
  output logic access_request,
  output logic access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic access_acknowledge,
  input  logic [31:0] access_read_data,

  // BIST status handshake
  output logic status_request,
  output logic status_start,
  input  logic status_acknowledge,
  input  logic [17:0] status_hold
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_REGACC = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0FCE0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  tap_state_t state_tms_high;
  tap_state_t state_tms_low;

  // IEEE 1149.1 state machine. Decode both successors first and let tms pick
  // one at the end, so that no netlist term depends on tms alone. Verilator
  // evaluates such a term only at start-up when the testbench drives tms
  // through a virtual interface.
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin state_tms_high = TEST_LOGIC_RESET; state_tms_low = RUN_TEST_IDLE; end
      RUN_TEST_IDLE: begin state_tms_high = SELECT_DR_SCAN; state_tms_low = RUN_TEST_IDLE; end
      SELECT_DR_SCAN: begin state_tms_high = SELECT_IR_SCAN; state_tms_low = CAPTURE_DR; end
      CAPTURE_DR: begin state_tms_high = EXIT1_DR; state_tms_low = SHIFT_DR; end
      SHIFT_DR: begin state_tms_high = EXIT1_DR; state_tms_low = SHIFT_DR; end
      EXIT1_DR: begin state_tms_high = UPDATE_DR; state_tms_low = PAUSE_DR; end
      PAUSE_DR: begin state_tms_high = EXIT2_DR; state_tms_low = PAUSE_DR; end
      EXIT2_DR: begin state_tms_high = UPDATE_DR; state_tms_low = SHIFT_DR; end
      UPDATE_DR: begin state_tms_high = SELECT_DR_SCAN; state_tms_low = RUN_TEST_IDLE; end
      SELECT_IR_SCAN: begin state_tms_high = TEST_LOGIC_RESET; state_tms_low = CAPTURE_IR; end
      CAPTURE_IR: begin state_tms_high = EXIT1_IR; state_tms_low = SHIFT_IR; end
      SHIFT_IR: begin state_tms_high = EXIT1_IR; state_tms_low = SHIFT_IR; end
      EXIT1_IR: begin state_tms_high = UPDATE_IR; state_tms_low = PAUSE_IR; end
      PAUSE_IR: begin state_tms_high = EXIT2_IR; state_tms_low = PAUSE_IR; end
      EXIT2_IR: begin state_tms_high = UPDATE_IR; state_tms_low = SHIFT_IR; end
      default: begin state_tms_high = SELECT_DR_SCAN; state_tms_low = RUN_TEST_IDLE; end
    endcase
    state_next = tms ? state_tms_high : state_tms_low;
  end

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Clear the handshake side with the core reset alone. The TAP's requests and their data then
  // outlive trst_n, and the hub or BIST is always in reset when they change outside the handshake.
  logic handshake_rst_n;

  reset_sync u_reset_core (
    .clk(tap_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(handshake_rst_n)
  );

  // synchronize the core side
  logic core_alive;
  logic access_acknowledge_synced;
  logic status_acknowledge_synced;

  // A core reset of any length holds handshake_rst_n low across at least two edges, so it is seen here.
  sync_cell u_sync_core_reset (
    .clk(tap_clk),
    .rst_n(tap_rst_n),
    .d(handshake_rst_n),
    .q(core_alive)
  );

  sync_cell u_sync_access_acknowledge (
    .clk(tap_clk),
    .rst_n(tap_rst_n),
    .d(access_acknowledge),
    .q(access_acknowledge_synced)
  );

  sync_cell u_sync_status_acknowledge (
    .clk(tap_clk),
    .rst_n(tap_rst_n),
    .d(status_acknowledge),
    .q(status_acknowledge_synced)
  );

  // instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IR_IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // register access and BIST status kept on this side
  logic access_open;
  logic access_busy;
  logic access_error;
  logic [15:0] result_address;
  logic [31:0] result_data;
  logic [17:0] status_copy;
  logic start_pending;
  logic [49:0] data_shift;

  assign access_busy = access_open | access_request | access_acknowledge_synced;

  // shared data register, tdi enters at the selected length
  logic [49:0] capture_value;
  logic [49:0] shift_value;

  always_comb begin
    case (instruction)
      IR_IDCODE: capture_value = {18'd0, IDCODE_VALUE};
      IR_BIST: capture_value = {32'd0, status_copy};
      IR_REGACC: capture_value = {access_busy, access_error, result_address, result_data};
      default: capture_value = '0;
    endcase
    shift_value = {1'b0, data_shift[49:1]};
    case (instruction)
      IR_IDCODE: shift_value[31] = tdi;
      IR_BIST: shift_value[17] = tdi;
      IR_REGACC: shift_value[49] = tdi;
      default: shift_value[0] = tdi;
    endcase
  end

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_value;
    end
  end

  // decode the updates
  logic update_regacc;
  logic update_bist;
  logic access_start;
  logic shift_done;

  assign update_regacc = (state == UPDATE_DR) & (instruction == IR_REGACC) & data_shift[49];
  assign update_bist = (state == UPDATE_DR) & (instruction == IR_BIST) & data_shift[0];
  assign access_start = update_regacc & ~access_busy & core_alive;
  assign shift_done = (state == EXIT1_DR) | (state == EXIT2_DR);

  // Request side, cleared by the core reset only. The data follow the shift register out
  // of Exit1-DR and Exit2-DR, so they are set a cycle before the request rises, and trst_n
  // arriving with the request can drop the request but never change the data under it.
  always_ff @(posedge tap_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      access_request <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      if (shift_done && !access_request) begin
        access_write <= data_shift[48];
        access_address <= data_shift[47:32];
        access_write_data <= data_shift[31:0];
      end
      if (access_start) begin
        access_request <= 1'b1;
      end else if (access_acknowledge_synced) begin
        access_request <= 1'b0;
      end
    end
  end

  // Result side. A go while busy is ignored. An access is refused, or abandoned, with
  // error set and data zero once the core is seen in reset. The read data is taken on
  // the acknowledge alone, because the hub keeps it through the core reset.
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      access_open <= 1'b0;
      access_error <= 1'b0;
      result_address <= '0;
      result_data <= '0;
    end else if (update_regacc && !access_busy) begin
      result_address <= data_shift[47:32];
      result_data <= '0;
      access_error <= ~core_alive;
      access_open <= core_alive;
    end else if (access_open && access_acknowledge_synced) begin
      access_open <= 1'b0;
      result_data <= access_read_data;
    end else if (access_open && !core_alive) begin
      access_open <= 1'b0;
      access_error <= 1'b1;
    end
  end

  // Status loop: request again once the last acknowledge is gone. A start rides on
  // the next request and, like the request, is kept through trst_n.
  always_ff @(posedge tap_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      status_request <= 1'b0;
      status_start <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (update_bist) begin
        start_pending <= 1'b1;
      end
      if (!status_request && !status_acknowledge_synced) begin
        status_request <= 1'b1;
        status_start <= start_pending | update_bist;
        start_pending <= 1'b0;
      end else if (status_request && status_acknowledge_synced) begin
        status_request <= 1'b0;
      end
    end
  end

  // Drop the reply that crossed before a start, so that a finished earlier run
  // does not read as this one.
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      status_copy <= '0;
    end else if (update_bist) begin
      status_copy[17] <= 1'b0;
      status_copy[16] <= 1'b1;
    end else if (status_request && status_acknowledge_synced && !start_pending) begin
      status_copy <= status_hold;
    end
  end

  // Decode the shift states a rising edge ahead, so that the half-cycle path
  // into the falling-edge TDO register is one mux when the TAP runs on clk.
  logic shifting_dr;
  logic shifting_ir;

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      shifting_dr <= 1'b0;
      shifting_ir <= 1'b0;
    end else begin
      shifting_dr <= state_next == SHIFT_DR;
      shifting_ir <= state_next == SHIFT_IR;
    end
  end

  // TDO changes on the falling edge in operation. In test modes its register takes the rising edge like
  // the rest of its scan chain, because a falling-edge flop at a chain's tail hides the flop before it.
  logic tap_clk_inverted;
  logic tdo_clk;

  assign tap_clk_inverted = ~tap_clk;

  clock_mux u_mux_tdo (
    .clk0(tap_clk_inverted),
    .clk1(tap_clk),
    .select(test_mode),
    .clk_out(tdo_clk)
  );

  always_ff @(posedge tdo_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (shifting_dr) begin
      tdo <= data_shift[0];
    end else if (shifting_ir) begin
      tdo <= instruction_shift[0];
    end
  end

endmodule
