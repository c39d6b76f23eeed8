// SRAM 256x32 with BIST collar

module sram_256x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // functional port
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data,

  // march steps and sticky fail
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail
);

  logic [31:0] macro_dout;
  logic step_enable;
  logic step_write;
  logic step_read;
  logic [7:0] step_address;
  logic step_data;
  logic check_now;
  logic check_expect;
  logic check_later;
  logic expect_later;

  // hold the array off in test modes
  logic macro_enable;

  assign macro_enable = enable & ~test_mode;

  // register the broadcast step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_enable <= 1'b0;
      step_write <= 1'b0;
      step_read <= 1'b0;
    end else begin
      step_enable <= bist_enable;
      step_write <= bist_enable & bist_write;
      step_read <= bist_enable & bist_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_address <= '0;
      step_data <= 1'b0;
      check_now <= 1'b0;
      check_expect <= 1'b0;
      check_later <= 1'b0;
      expect_later <= 1'b0;
    end else begin
      step_address <= bist_address;
      step_data <= bist_data;
      check_now <= bist_enable & bist_compare;
      check_expect <= bist_expect;
      check_later <= check_now;
      expect_later <= check_expect;
    end
  end

  // compare read data one cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_later && (macro_dout != {32{expect_later}})) begin
      bist_fail <= 1'b1;
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_enable & write),
    .A_REN(macro_enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(step_enable),
    .A_BIST_MEN(step_write | step_read),
    .A_BIST_WEN(step_write),
    .A_BIST_REN(step_read),
    .A_BIST_ADDR(step_address),
    .A_BIST_DIN({32{step_data}}),
    .A_BIST_BM({32{1'b1}})
  );

  // block unknown array data from scan flops
  assign read_data = test_mode ? '0 : macro_dout;

endmodule
