// Register hub

module register_hub
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic trst_n,
  input  logic test_mode,

  // configuration decoder, writes only
  input  logic config_request,
  input  logic [15:0] config_address,
  input  logic [31:0] config_write_data,
  output logic config_done,
  output logic config_error,

  // TAP register access, handshake from the TAP clock
  input  logic tap_request,
  input  logic tap_write,
  input  logic [15:0] tap_address,
  input  logic [31:0] tap_write_data,
  output logic tap_acknowledge,
  output logic [31:0] tap_read_data,

  // partition register buses
  output logic [3:0] reg_valid,
  output logic reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [3:0] reg_done,
  input  logic [3:0][31:0] reg_read_data,

  // login and LUN tables
  output logic table_start,
  output logic table_write,
  output logic [15:0] table_address,
  output logic [31:0] table_write_data,
  input  logic table_done,
  input  logic [31:0] table_read_data,

  // status
  input  logic sweep_active,
  input  logic bist_running,
  input  logic bist_done,

  // counted events
  input  logic config_write_event,
  input  logic config_error_event,
  input  logic login_lookup_event,
  input  logic login_miss_event,
  input  logic lun_deny_event,
  input  logic [7:0] queue_word_event
);

  localparam int COUNTERS = 13;

  // Synchronize the TAP request. Request and acknowledge return to zero
  // instead of toggling, so that a reset of either side alone never looks
  // like a new access to the other.
  logic tap_request_synced;

  sync_cell u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(tap_request),
    .q(tap_request_synced)
  );

  // Clear the read data with trst_n instead of the core reset, so that a core reset never
  // changes it while the TAP may still take it. The TAP's own result is in reset with trst_n.
  logic tap_side_rst_n;

  reset_sync u_reset_tap (
    .clk(clk),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_side_rst_n)
  );

  // access state
  typedef enum logic [1:0] {
    HUB_IDLE,
    HUB_DECODE,
    HUB_WAIT,
    HUB_FINISH
  } hub_state_t;

  hub_state_t state;
  logic serving_tap;
  logic tap_favoured;
  logic tap_waiting;
  logic config_waiting;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic access_error;
  logic [31:0] result;

  assign tap_waiting = tap_request_synced & ~tap_acknowledge;
  assign config_waiting = config_request & ~config_done;

  // address map
  logic to_port;
  logic to_top;
  logic to_table;
  logic [1:0] port_index;
  logic port_writable;

  assign to_port = access_address[15:14] == 2'b00;
  assign to_top = access_address[15:8] == 8'h40;
  assign to_table = (access_address[15:9] == 7'h28) | (access_address[15:10] == 6'h18);
  assign port_index = access_address[13:12];
  assign port_writable = access_address[11:0] == 12'h000;

  // top registers
  logic [COUNTERS-1:0][15:0] counter;
  logic [31:0] top_read_data;

  always_comb begin
    case (access_address[7:0])
      8'h00: top_read_data = {29'd0, bist_done, bist_running, sweep_active};
      8'h01: top_read_data = {16'd0, counter[0]};
      8'h02: top_read_data = {16'd0, counter[1]};
      8'h03: top_read_data = {16'd0, counter[2]};
      8'h04: top_read_data = {16'd0, counter[3]};
      8'h05: top_read_data = {16'd0, counter[4]};
      8'h10: top_read_data = {16'd0, counter[5]};
      8'h11: top_read_data = {16'd0, counter[6]};
      8'h12: top_read_data = {16'd0, counter[7]};
      8'h13: top_read_data = {16'd0, counter[8]};
      8'h14: top_read_data = {16'd0, counter[9]};
      8'h15: top_read_data = {16'd0, counter[10]};
      8'h16: top_read_data = {16'd0, counter[11]};
      8'h17: top_read_data = {16'd0, counter[12]};
      default: top_read_data = '0;
    endcase
  end

  // serve one access at a time, configuration and TAP in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUB_IDLE;
      serving_tap <= 1'b0;
      tap_favoured <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_error <= 1'b0;
      result <= '0;
      reg_valid <= '0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      table_start <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
      config_done <= 1'b0;
      config_error <= 1'b0;
      tap_acknowledge <= 1'b0;
    end else begin
      reg_valid <= '0;
      table_start <= 1'b0;
      config_done <= 1'b0;
      config_error <= 1'b0;

      // return to zero once the TAP drops its request
      if (!tap_request_synced) begin
        tap_acknowledge <= 1'b0;
      end

      case (state)
        HUB_IDLE: begin
          if (tap_waiting && (tap_favoured || !config_waiting)) begin
            state <= HUB_DECODE;
            serving_tap <= 1'b1;
            tap_favoured <= 1'b0;
            access_write <= tap_write;
            access_address <= tap_address;
            access_data <= tap_write_data;
          end else if (config_waiting) begin
            state <= HUB_DECODE;
            serving_tap <= 1'b0;
            tap_favoured <= 1'b1;
            access_write <= 1'b1;
            access_address <= config_address;
            access_data <= config_write_data;
          end
        end

        HUB_DECODE: begin
          access_error <= 1'b0;
          result <= '0;
          if (to_port && (!access_write || port_writable)) begin
            reg_valid[port_index] <= 1'b1;
            reg_write <= access_write;
            reg_address <= access_address[11:0];
            reg_write_data <= access_data;
            state <= HUB_WAIT;
          end else if (to_table) begin
            table_start <= 1'b1;
            table_write <= access_write;
            table_address <= access_address;
            table_write_data <= access_data;
            state <= HUB_WAIT;
          end else begin
            // Top registers are read-only, so every other write fails. Only the
            // configuration stream counts it, the TAP sees no error bit for it.
            access_error <= access_write;
            if (!access_write && to_top) begin
              result <= top_read_data;
            end
            state <= HUB_FINISH;
          end
        end

        HUB_WAIT: begin
          if (to_port && reg_done[port_index]) begin
            result <= access_write ? 32'd0 : reg_read_data[port_index];
            state <= HUB_FINISH;
          end else if (!to_port && table_done) begin
            result <= access_write ? 32'd0 : table_read_data;
            state <= HUB_FINISH;
          end
        end

        default: begin
          state <= HUB_IDLE;
          if (serving_tap) begin
            tap_acknowledge <= 1'b1;
          end else begin
            config_done <= 1'b1;
            config_error <= access_error;
          end
        end
      endcase
    end
  end

  // load the read data with the acknowledge
  always_ff @(posedge clk or negedge tap_side_rst_n) begin
    if (!tap_side_rst_n) begin
      tap_read_data <= '0;
    end else if (state == HUB_FINISH && serving_tap) begin
      tap_read_data <= result;
    end
  end

  // count events, saturating at 16 bits
  logic [COUNTERS-1:0] count_event;

  assign count_event = {queue_word_event, lun_deny_event, login_miss_event, login_lookup_event, config_error_event, config_write_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (count_event[index] && counter[index] != 16'hFFFF) begin
          counter[index] <= counter[index] + 16'd1;
        end
      end
    end
  end

endmodule
