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
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,

  // TAP
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n
);

endmodule
