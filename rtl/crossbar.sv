// Egress crossbar

module crossbar
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  // partitions
  input  logic [3:0][7:0] egress_request,
  output logic [3:0][7:0] egress_allow,
  input  logic [3:0] egress_valid,
  input  logic [3:0][33:0] egress_data,

  // back-end queues
  output logic [7:0][35:0] queue_data,
  output logic [7:0] queue_valid,
  input  logic [7:0] queue_ready,
  output logic [7:0] queue_word_event
);

  localparam int COUNT_BITS = $clog2(QUEUE_ENTRIES + 2);

  // words requested and not yet allowed
  logic [3:0][7:0][COUNT_BITS-1:0] waiting;
  logic [3:0][7:0] eligible;
  logic [7:0] room;
  logic [3:0][7:0] grant;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int queue = 0; queue < 8; queue++) begin
        eligible[port][queue] = (waiting[port][queue] != '0) | egress_request[port][queue];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        for (int queue = 0; queue < 8; queue++) begin
          waiting[port][queue] <= waiting[port][queue] + COUNT_BITS'(egress_request[port][queue]) - COUNT_BITS'(grant[port][queue]);
        end
      end
    end
  end

  allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible),
    .room(room),
    .grant(grant)
  );

  // register the allows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_allow <= '0;
    end else begin
      egress_allow <= grant;
    end
  end

  // reservation and source of each stage
  logic [7:0] reserve;
  logic [7:0][1:0] reserve_port;

  always_comb begin
    for (int queue = 0; queue < 8; queue++) begin
      reserve[queue] = 1'b0;
      reserve_port[queue] = '0;
      for (int port = 0; port < 4; port++) begin
        if (grant[port][queue]) begin
          reserve[queue] = 1'b1;
          reserve_port[queue] = 2'(port);
        end
      end
    end
  end

  output_stage u_stage0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve[0]),
    .reserve_port(reserve_port[0]),
    .room(room[0]),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data[0]),
    .queue_valid(queue_valid[0]),
    .queue_ready(queue_ready[0])
  );

  output_stage u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve[1]),
    .reserve_port(reserve_port[1]),
    .room(room[1]),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data[1]),
    .queue_valid(queue_valid[1]),
    .queue_ready(queue_ready[1])
  );

  output_stage u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve[2]),
    .reserve_port(reserve_port[2]),
    .room(room[2]),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data[2]),
    .queue_valid(queue_valid[2]),
    .queue_ready(queue_ready[2])
  );

  output_stage u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve[3]),
    .reserve_port(reserve_port[3]),
    .room(room[3]),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data[3]),
    .queue_valid(queue_valid[3]),
    .queue_ready(queue_ready[3])
  );

  output_stage u_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve[4]),
    .reserve_port(reserve_port[4]),
    .room(room[4]),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data[4]),
    .queue_valid(queue_valid[4]),
    .queue_ready(queue_ready[4])
  );

  output_stage u_stage5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve[5]),
    .reserve_port(reserve_port[5]),
    .room(room[5]),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data[5]),
    .queue_valid(queue_valid[5]),
    .queue_ready(queue_ready[5])
  );

  output_stage u_stage6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve[6]),
    .reserve_port(reserve_port[6]),
    .room(room[6]),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data[6]),
    .queue_valid(queue_valid[6]),
    .queue_ready(queue_ready[6])
  );

  output_stage u_stage7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve[7]),
    .reserve_port(reserve_port[7]),
    .room(room[7]),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .queue_data(queue_data[7]),
    .queue_valid(queue_valid[7]),
    .queue_ready(queue_ready[7])
  );

  assign queue_word_event = queue_valid & queue_ready;

  // every allow is answered by a word in the next cycle, and no word comes unasked
  logic [3:0] allowed_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed_last <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        allowed_last[port] <= |egress_allow[port];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) egress_valid == allowed_last);

endmodule
