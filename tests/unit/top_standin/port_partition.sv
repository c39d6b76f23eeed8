// Partition stand-in for the unit tests
module port_partition
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic [31:0] rx_data,
  input  logic [3:0] rx_ctrl,
  input  logic rx_valid,
  output logic [7:0] egress_request,
  input  logic [7:0] egress_allow,
  output logic egress_valid,
  output logic [33:0] egress_data,
  output logic admit_login_valid,
  output logic [23:0] admit_login_sid,
  output logic admit_lun_valid,
  output logic [7:0] admit_lun,
  input  logic admit_reply_valid,
  input  logic admit_reply_known,
  input  logic admit_reply_permit,
  input  logic [2:0] admit_reply_queue,
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,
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
  // registers the testbench drives by hierarchical reference
  logic [31:0] control;
  logic [2:0] reg_delay;
  logic reg_pending;
  logic reg_pending_write;
  logic [11:0] reg_pending_address;
  logic [2:0] bist_fail_force;
  logic [31:0] reply_count;
  logic reply_known_seen;
  logic reply_permit_seen;
  logic [2:0] reply_queue_seen;
  logic reply_valid_q;

  assign scan_out = scan_in;
  assign egress_request = '0;
  assign egress_valid = 1'b0;
  assign egress_data = '0;
  initial begin
    admit_login_valid = 1'b0;
    admit_login_sid = '0;
    admit_lun_valid = 1'b0;
    admit_lun = '0;
    bist_fail_force = '0;
  end

  // sticky fail, cleared like a collar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) bist_fail <= '0;
    else if (bist_clear) bist_fail <= '0;
    else if (bist_enable) bist_fail <= bist_fail | bist_fail_force;
  end

  // reply input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
      reply_count <= 0;
    end else begin
      reply_valid_q <= admit_reply_valid;
      if (admit_reply_valid) begin
        reply_count <= reply_count + 1;
        reply_known_seen <= admit_reply_known;
        reply_permit_seen <= admit_reply_permit;
        reply_queue_seen <= admit_reply_queue;
      end
    end
  end

  // register bus: CONTROL at 0, offset echo elsewhere, done after a few cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 32'h0000_0007;
      reg_pending <= 1'b0;
      reg_done <= 1'b0;
      reg_read_data <= '0;
      reg_delay <= '0;
      reg_pending_write <= 1'b0;
      reg_pending_address <= '0;
    end else begin
      reg_done <= 1'b0;
      if (reg_valid) begin
        assert (!reg_pending) else $error("overlapping register access");
        reg_pending <= 1'b1;
        reg_delay <= 3'd3;
        reg_pending_write <= reg_write;
        reg_pending_address <= reg_address;
        if (reg_write && reg_address == 12'h000) control <= reg_write_data;
      end else if (reg_pending) begin
        reg_delay <= reg_delay - 3'd1;
        if (reg_delay == 3'd0) begin
          reg_pending <= 1'b0;
          reg_done <= 1'b1;
          reg_read_data <= reg_pending_write ? 32'd0 : (reg_pending_address == 12'h000 ? control : {20'hABC00, reg_pending_address});
        end
      end
    end
  end
endmodule
