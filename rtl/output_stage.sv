// Output stage

module output_stage
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  // reservation from the allocator
  input  logic reserve,
  input  logic [1:0] reserve_port,
  output logic room,

  // words from the partitions
  input  logic [3:0] egress_valid,
  input  logic [3:0][33:0] egress_data,

  // back-end queue
  output logic [35:0] queue_data,
  output logic queue_valid,
  input  logic queue_ready
);

  localparam int ENTRIES = OUTPUT_STAGE_ENTRIES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 4);

  // reservations: allow registered, then word on the egress bus
  logic allowed;
  logic [1:0] allowed_port;
  logic expected;
  logic [1:0] expected_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed <= 1'b0;
      allowed_port <= '0;
      expected <= 1'b0;
      expected_port <= '0;
    end else begin
      allowed <= reserve;
      allowed_port <= reserve_port;
      expected <= allowed;
      expected_port <= allowed_port;
    end
  end

  // input register
  logic arrive;
  logic [35:0] arrive_data;
  logic input_valid;
  logic [35:0] input_data;
  logic input_load;
  logic input_clk;
  logic push;

  assign arrive = expected & egress_valid[expected_port];
  assign arrive_data = {expected_port, egress_data[expected_port]};
  assign input_load = arrive;

  clock_gate u_gate_input (
    .clk(clk),
    .enable(input_load),
    .test_enable(scan_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= '0;
    end else begin
      input_data <= arrive_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= (input_valid & ~push) | arrive;
    end
  end

  // shifting queue, entry 0 drives the pins
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][35:0] entry_data;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0][35:0] entry_next;
  logic [ENTRIES-1:0] entry_valid_next;
  logic pop;

  assign pop = entry_valid[0] & queue_ready;
  assign push = input_valid & (~entry_valid[ENTRIES-1] | pop);

  // shift down on a pop, write the input word behind the last valid entry
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_load[index] = 1'b0;
      entry_next[index] = input_data;
      entry_valid_next[index] = entry_valid[index];
      if (pop) begin
        if (index + 1 < ENTRIES && entry_valid[index + 1]) begin
          entry_load[index] = 1'b1;
          entry_next[index] = entry_data[index + 1];
        end else if (push && entry_valid[index]) begin
          entry_load[index] = 1'b1;
        end else begin
          entry_valid_next[index] = 1'b0;
        end
      end else if (push && !entry_valid[index] && (index == 0 || entry_valid[index - 1])) begin
        entry_load[index] = 1'b1;
        entry_valid_next[index] = 1'b1;
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    clock_gate u_gate_entry (
      .clk(clk),
      .enable(entry_load[index]),
      .test_enable(scan_enable),
      .gated_clk(entry_clk[index])
    );

    logic [35:0] data;

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= entry_next[index];
      end
    end

    assign entry_data[index] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  assign queue_data = entry_data[0];
  assign queue_valid = entry_valid[0];

  // Room counts the input register and both reservation steps against one
  // entry more than the queue, because the allocator does not see this
  // cycle's pop. Five places then keep one word a cycle moving.
  logic [COUNT_BITS-1:0] used;

  always_comb begin
    used = COUNT_BITS'(input_valid) + COUNT_BITS'(allowed) + COUNT_BITS'(expected);
    for (int index = 0; index < ENTRIES; index++) begin
      used = used + COUNT_BITS'(entry_valid[index]);
    end
  end

  assign room = used < COUNT_BITS'(ENTRIES + 1);

  // check that an arriving word finds the input register free
  assert property (@(posedge clk) disable iff (!rst_n) arrive |-> (!input_valid || push));

endmodule
