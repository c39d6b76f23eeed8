// TAP driver

localparam logic [3:0] IR_BIST = 4'b1000;
localparam logic [3:0] IR_REGACC = 4'b1001;
localparam int REGACC_POLLS = 40;

logic [3:0] tap_instruction = 4'b0001;

// Move one TCK cycle, changing the inputs on the falling edge
task automatic tap_step(bit tms_value, bit tdi_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
endtask

// Go to Test-Logic-Reset, then Run-Test/Idle
task automatic tap_reset();
  repeat (6) tap_step(1, 0);
  tap_step(0, 0);
  tap_instruction = 4'b0001;
endtask

task automatic tap_load_ir(logic [3:0] instruction);
  tap_step(1, 0);
  tap_step(1, 0);
  tap_step(0, 0);
  tap_step(0, 0);
  for (int index = 0; index < 4; index++)
    tap_step(index == 3, instruction[index]);
  tap_step(1, 0);
  tap_step(0, 0);
  tap_instruction = instruction;
endtask

// Shift a data register from Run-Test/Idle and back. tdo is sampled late in the low half of TCK, so its falling-edge
// flop has settled.
task automatic tap_scan(int length, logic [63:0] data_in, output logic [63:0] data_out);
  data_out = '0;
  tap_step(1, 0);
  tap_step(0, 0);
  tap_step(0, 0);
  for (int index = 0; index < length; index++) begin
    @(negedge tck);
    tms = index == length - 1;
    tdi = data_in[index];
    #20;
    data_out[index] = tdo;
    @(posedge tck);
  end
  tap_step(1, 0);
  tap_step(0, 0);
endtask

// Start a BIST run or only read its status {done, running, fail[15:0]}
task automatic bist_scan(bit start, output logic [17:0] status);
  logic [63:0] captured;
  if (tap_instruction != IR_BIST)
    tap_load_ir(IR_BIST);
  tap_scan(18, 64'(start), captured);
  status = captured[17:0];
endtask

// Read a register through REGACC, polling until the access is no longer busy
task automatic reg_read(logic [15:0] address, output logic [31:0] value, output logic failed);
  logic [63:0] captured;
  int polls = 0;
  if (tap_instruction != IR_REGACC)
    tap_load_ir(IR_REGACC);
  tap_scan(50, {14'h0, 1'b1, 1'b0, address, 32'h0}, captured);
  do begin
    repeat (6) tap_step(0, 0);
    tap_scan(50, 64'h0, captured);
    polls++;
  end while (captured[49] !== 1'b0 && polls < REGACC_POLLS);
  value = captured[31:0];
  failed = captured[49] !== 1'b0 || captured[48] !== 1'b0 || captured[47:32] !== address;
endtask
