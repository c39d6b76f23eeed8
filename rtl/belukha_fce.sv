// Belukha-FCE top level

module belukha_fce
  import fce_pkg::*;
(
  // clock and reset
  input  logic clk,
  input  logic rst_n,

  // PCS receive
  input  logic [31:0] rx0_data,
  input  logic [3:0] rx0_ctrl,
  input  logic rx0_valid,
  input  logic [31:0] rx1_data,
  input  logic [3:0] rx1_ctrl,
  input  logic rx1_valid,
  input  logic [31:0] rx2_data,
  input  logic [3:0] rx2_ctrl,
  input  logic rx2_valid,
  input  logic [31:0] rx3_data,
  input  logic [3:0] rx3_ctrl,
  input  logic rx3_valid,

  // back-end queues
  output logic [35:0] queue0_data,
  output logic queue0_valid,
  input  logic queue0_ready,
  output logic [35:0] queue1_data,
  output logic queue1_valid,
  input  logic queue1_ready,
  output logic [35:0] queue2_data,
  output logic queue2_valid,
  input  logic queue2_ready,
  output logic [35:0] queue3_data,
  output logic queue3_valid,
  input  logic queue3_ready,
  output logic [35:0] queue4_data,
  output logic queue4_valid,
  input  logic queue4_ready,
  output logic [35:0] queue5_data,
  output logic queue5_valid,
  input  logic queue5_ready,
  output logic [35:0] queue6_data,
  output logic queue6_valid,
  input  logic queue6_ready,
  output logic [35:0] queue7_data,
  output logic queue7_valid,
  input  logic queue7_ready,

  // configuration stream
  input  logic [31:0] config_data,
  input  logic config_valid,
  output logic config_ready,

  // test
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_enable,
  output logic scan_phase,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,

  // TAP
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n
);

  // clocks
  logic [3:0] shift_phase;
  logic [3:0] port_clk;
  logic top_clk;
  logic tap_clk;

  clock_control u_clock_control (
    .clk(clk),
    .test_clk(test_clk),
    .tck(tck),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_phase(scan_phase),
    .shift_phase(shift_phase),
    .port_clk(port_clk),
    .top_clk(top_clk),
    .tap_clk(tap_clk)
  );

  // resets
  logic core_rst_n;
  logic tap_rst_n;

  reset_sync u_reset_core (
    .clk(top_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reset_tap (
    .clk(tap_clk),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_rst_n)
  );

  // partition buses
  logic [3:0][31:0] rx_data;
  logic [3:0][3:0] rx_ctrl;
  logic [3:0] rx_valid;
  logic [3:0][7:0] egress_request;
  logic [3:0][7:0] egress_allow;
  logic [3:0] egress_valid;
  logic [3:0][33:0] egress_data;
  logic [3:0] admit_login_valid;
  logic [3:0][23:0] admit_login_sid;
  logic [3:0] admit_lun_valid;
  logic [3:0][7:0] admit_lun;
  logic [3:0] admit_reply_valid;
  logic admit_reply_known;
  logic admit_reply_permit;
  logic [2:0] admit_reply_queue;
  logic [3:0] reg_valid;
  logic reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic [3:0] reg_done;
  logic [3:0][31:0] reg_read_data;
  logic [3:0][2:0] port_bist_fail;

  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_ctrl = {rx3_ctrl, rx2_ctrl, rx1_ctrl, rx0_ctrl};
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};

  // march step broadcast
  logic bist_enable;
  logic bist_write;
  logic bist_read;
  logic [7:0] bist_address;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;

  // Place the partitions. Chains 0 to 7 are the top's own, so u_portN takes
  // chains 8N+8 to 8N+15.
  port_partition u_port0 (
    .clk(port_clk[0]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .rx_data(rx_data[0]),
    .rx_ctrl(rx_ctrl[0]),
    .rx_valid(rx_valid[0]),
    .egress_request(egress_request[0]),
    .egress_allow(egress_allow[0]),
    .egress_valid(egress_valid[0]),
    .egress_data(egress_data[0]),
    .admit_login_valid(admit_login_valid[0]),
    .admit_login_sid(admit_login_sid[0]),
    .admit_lun_valid(admit_lun_valid[0]),
    .admit_lun(admit_lun[0]),
    .admit_reply_valid(admit_reply_valid[0]),
    .admit_reply_known(admit_reply_known),
    .admit_reply_permit(admit_reply_permit),
    .admit_reply_queue(admit_reply_queue),
    .reg_valid(reg_valid[0]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done[0]),
    .reg_read_data(reg_read_data[0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(port_bist_fail[0])
  );

  port_partition u_port1 (
    .clk(port_clk[1]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .rx_data(rx_data[1]),
    .rx_ctrl(rx_ctrl[1]),
    .rx_valid(rx_valid[1]),
    .egress_request(egress_request[1]),
    .egress_allow(egress_allow[1]),
    .egress_valid(egress_valid[1]),
    .egress_data(egress_data[1]),
    .admit_login_valid(admit_login_valid[1]),
    .admit_login_sid(admit_login_sid[1]),
    .admit_lun_valid(admit_lun_valid[1]),
    .admit_lun(admit_lun[1]),
    .admit_reply_valid(admit_reply_valid[1]),
    .admit_reply_known(admit_reply_known),
    .admit_reply_permit(admit_reply_permit),
    .admit_reply_queue(admit_reply_queue),
    .reg_valid(reg_valid[1]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done[1]),
    .reg_read_data(reg_read_data[1]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(port_bist_fail[1])
  );

  port_partition u_port2 (
    .clk(port_clk[2]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .rx_data(rx_data[2]),
    .rx_ctrl(rx_ctrl[2]),
    .rx_valid(rx_valid[2]),
    .egress_request(egress_request[2]),
    .egress_allow(egress_allow[2]),
    .egress_valid(egress_valid[2]),
    .egress_data(egress_data[2]),
    .admit_login_valid(admit_login_valid[2]),
    .admit_login_sid(admit_login_sid[2]),
    .admit_lun_valid(admit_lun_valid[2]),
    .admit_lun(admit_lun[2]),
    .admit_reply_valid(admit_reply_valid[2]),
    .admit_reply_known(admit_reply_known),
    .admit_reply_permit(admit_reply_permit),
    .admit_reply_queue(admit_reply_queue),
    .reg_valid(reg_valid[2]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done[2]),
    .reg_read_data(reg_read_data[2]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(port_bist_fail[2])
  );

  port_partition u_port3 (
    .clk(port_clk[3]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .rx_data(rx_data[3]),
    .rx_ctrl(rx_ctrl[3]),
    .rx_valid(rx_valid[3]),
    .egress_request(egress_request[3]),
    .egress_allow(egress_allow[3]),
    .egress_valid(egress_valid[3]),
    .egress_data(egress_data[3]),
    .admit_login_valid(admit_login_valid[3]),
    .admit_login_sid(admit_login_sid[3]),
    .admit_lun_valid(admit_lun_valid[3]),
    .admit_lun(admit_lun[3]),
    .admit_reply_valid(admit_reply_valid[3]),
    .admit_reply_known(admit_reply_known),
    .admit_reply_permit(admit_reply_permit),
    .admit_reply_queue(admit_reply_queue),
    .reg_valid(reg_valid[3]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done[3]),
    .reg_read_data(reg_read_data[3]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(port_bist_fail[3])
  );

  // tie off the top's own chains, which the flow stitches
  assign scan_out[7:0] = '0;

  // admission
  logic table_start;
  logic table_write;
  logic [15:0] table_address;
  logic [31:0] table_write_data;
  logic table_done;
  logic [31:0] table_read_data;
  logic sweep_active;
  logic login_lookup_event;
  logic login_miss_event;
  logic lun_deny_event;
  logic [3:0] table_bist_fail;

  admission u_admission (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .login_valid(admit_login_valid),
    .login_sid(admit_login_sid),
    .lun_valid(admit_lun_valid),
    .lun(admit_lun),
    .reply_valid(admit_reply_valid),
    .reply_known(admit_reply_known),
    .reply_permit(admit_reply_permit),
    .reply_queue(admit_reply_queue),
    .table_start(table_start),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .sweep_active(sweep_active),
    .login_lookup_event(login_lookup_event),
    .login_miss_event(login_miss_event),
    .lun_deny_event(lun_deny_event),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(table_bist_fail)
  );

  // egress
  logic [7:0][35:0] queue_data;
  logic [7:0] queue_valid;
  logic [7:0] queue_ready;
  logic [7:0] queue_word_event;

  crossbar u_crossbar (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .egress_request(egress_request),
    .egress_allow(egress_allow),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data),
    .queue_valid(queue_valid),
    .queue_ready(queue_ready),
    .queue_word_event(queue_word_event)
  );

  assign queue_ready = {queue7_ready, queue6_ready, queue5_ready, queue4_ready, queue3_ready, queue2_ready, queue1_ready, queue0_ready};
  assign {queue7_valid, queue6_valid, queue5_valid, queue4_valid, queue3_valid, queue2_valid, queue1_valid, queue0_valid} = queue_valid;
  assign queue0_data = queue_data[0];
  assign queue1_data = queue_data[1];
  assign queue2_data = queue_data[2];
  assign queue3_data = queue_data[3];
  assign queue4_data = queue_data[4];
  assign queue5_data = queue_data[5];
  assign queue6_data = queue_data[6];
  assign queue7_data = queue_data[7];

  // configuration stream
  logic config_request;
  logic [15:0] config_address;
  logic [31:0] config_write_data;
  logic config_done;
  logic config_error;
  logic config_write_event;
  logic config_error_event;
  logic bist_running;
  logic bist_done;

  config_decoder u_config_decoder (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .config_data(config_data),
    .config_valid(config_valid),
    .config_ready(config_ready),
    .sweep_active(sweep_active),
    .bist_running(bist_running),
    .bist_enable(bist_enable),
    .write_request(config_request),
    .write_address(config_address),
    .write_data(config_write_data),
    .write_done(config_done),
    .write_error(config_error),
    .write_event(config_write_event),
    .error_event(config_error_event)
  );

  // register access
  logic access_request;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic access_acknowledge;
  logic [31:0] access_read_data;

  register_hub u_register_hub (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .config_request(config_request),
    .config_address(config_address),
    .config_write_data(config_write_data),
    .config_done(config_done),
    .config_error(config_error),
    .tap_request(access_request),
    .tap_write(access_write),
    .tap_address(access_address),
    .tap_write_data(access_write_data),
    .tap_acknowledge(access_acknowledge),
    .tap_read_data(access_read_data),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .table_start(table_start),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .sweep_active(sweep_active),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .config_write_event(config_write_event),
    .config_error_event(config_error_event),
    .login_lookup_event(login_lookup_event),
    .login_miss_event(login_miss_event),
    .lun_deny_event(lun_deny_event),
    .queue_word_event(queue_word_event)
  );

  // memory BIST
  logic status_request;
  logic status_start;
  logic status_acknowledge;
  logic [17:0] status_hold;
  logic bist_finished;

  bist_controller u_bist_controller (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .status_request(status_request),
    .status_start(status_start),
    .status_acknowledge(status_acknowledge),
    .status_hold(status_hold),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail({table_bist_fail, port_bist_fail[3], port_bist_fail[2], port_bist_fail[1], port_bist_fail[0]}),
    .running(bist_running),
    .done(bist_done),
    .finished(bist_finished)
  );

  // TAP
  tap_controller u_tap_controller (
    .tap_clk(tap_clk),
    .tap_rst_n(tap_rst_n),
    .test_mode(test_mode),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .rst_n(rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .status_request(status_request),
    .status_start(status_start),
    .status_acknowledge(status_acknowledge),
    .status_hold(status_hold)
  );

endmodule
