// Port partition

module port_partition
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // PCS receive
  input  logic [31:0] rx_data,
  input  logic [3:0] rx_ctrl,
  input  logic rx_valid,

  // steering queues to crossbar
  output logic [7:0] egress_request,
  input  logic [7:0] egress_allow,
  output logic egress_valid,
  output logic [33:0] egress_data,

  // admission requests and replies
  output logic admit_login_valid,
  output logic [23:0] admit_login_sid,
  output logic admit_lun_valid,
  output logic [7:0] admit_lun,
  input  logic admit_reply_valid,
  input  logic admit_reply_known,
  input  logic admit_reply_permit,
  input  logic [2:0] admit_reply_queue,

  // register bus
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,

  // march steps and fail flags
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic [2:0] bist_fail
);

endmodule
