// Chip pins

logic clk = 0;
logic rst_n;
logic [31:0] rx0_data = '0, rx1_data = '0, rx2_data = '0, rx3_data = '0;
logic [3:0] rx0_ctrl = '0, rx1_ctrl = '0, rx2_ctrl = '0, rx3_ctrl = '0;
logic rx0_valid = 0, rx1_valid = 0, rx2_valid = 0, rx3_valid = 0;
wire [35:0] queue0_data, queue1_data, queue2_data, queue3_data;
wire [35:0] queue4_data, queue5_data, queue6_data, queue7_data;
wire queue0_valid, queue1_valid, queue2_valid, queue3_valid;
wire queue4_valid, queue5_valid, queue6_valid, queue7_valid;
logic queue0_ready = 0, queue1_ready = 0, queue2_ready = 0, queue3_ready = 0;
logic queue4_ready = 0, queue5_ready = 0, queue6_ready = 0, queue7_ready = 0;
logic [31:0] config_data = '0;
logic config_valid = 0;
wire config_ready;
logic test_clk = 0;
logic test_mode = 0;
logic scan_enable;
logic [39:0] scan_in = '0;
wire [39:0] scan_out;
wire scan_phase;
logic tck = 0;
logic tms = 1;
logic tdi = 0;
wire tdo;
logic trst_n;

belukha_fce dut (.*);

// Drive every functional input with random values
task automatic randomize_inputs();
  {rx0_data, rx1_data, rx2_data, rx3_data} = {$urandom, $urandom, $urandom, $urandom};
  {rx0_ctrl, rx1_ctrl, rx2_ctrl, rx3_ctrl} = $urandom;
  {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = $urandom;
  {queue0_ready, queue1_ready, queue2_ready, queue3_ready} = $urandom;
  {queue4_ready, queue5_ready, queue6_ready, queue7_ready} = $urandom;
  config_data = $urandom;
  config_valid = $urandom;
  {tms, tdi} = $urandom;
endtask
