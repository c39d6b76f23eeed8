// Partition registers

module partition_registers
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // register bus
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,

  // CONTROL
  output logic [2:0] exception_queue,
  output logic [2:0] open_queue,

  // STATUS
  input  logic sweep_active,
  input  logic [4:0] occupancy,
  input  logic [4:0] occupancy_peak,

  // counter events in offset order from FRAMES_RECEIVED to LATE
  input  logic [9:0] count_events,

  // exchange table read port
  output logic table_read_valid,
  output logic [1:0] table_read_select,
  output logic [7:0] table_read_set,
  input  logic table_read_done,
  input  logic [63:0] table_read_data
);

  localparam int COUNTERS = 10;

  // input register
  logic access_valid;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_valid <= reg_valid;
      access_write <= reg_write;
      access_address <= reg_address;
      access_data <= reg_write_data;
    end
  end

  // saturating counters
  logic [15:0] counters [COUNTERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        counters[counter] <= '0;
      end
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (count_events[counter] && (counters[counter] != 16'hFFFF)) begin
          counters[counter] <= counters[counter] + 16'd1;
        end
      end
    end
  end

  // decode the address
  logic entry_address;
  logic bitmap_address;
  logic table_access;

  assign entry_address = (access_address[11:10] == 2'b10);
  assign bitmap_address = (access_address[11:8] == 4'hC);
  assign table_access = access_valid && !access_write && (entry_address || bitmap_address);

  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (access_address == 12'h000) begin
      local_data = {25'd0, open_queue, 1'b0, exception_queue};
    end else if (access_address == 12'h001) begin
      local_data = {11'd0, occupancy_peak, 3'd0, occupancy, 7'd0, sweep_active};
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (access_address == 12'(counter + 2)) begin
          local_data = {16'd0, counters[counter]};
        end
      end
    end
  end

  // answer the access
  logic table_waiting;
  logic upper_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exception_queue <= 3'd7;
      open_queue <= 3'd0;
      table_read_valid <= 1'b0;
      table_read_select <= '0;
      table_read_set <= '0;
      table_waiting <= 1'b0;
      upper_half <= 1'b0;
      reg_done <= 1'b0;
      reg_read_data <= '0;
    end else begin
      table_read_valid <= table_access;
      reg_done <= 1'b0;

      if (access_valid && access_write && (access_address == 12'h000)) begin
        exception_queue <= access_data[2:0];
        open_queue <= access_data[6:4];
      end

      if (table_access) begin
        table_waiting <= 1'b1;
        table_read_select <= bitmap_address ? 2'd2 : {1'b0, access_address[9]};
        table_read_set <= bitmap_address ? access_address[7:0] : access_address[8:1];
        upper_half <= entry_address && access_address[0];
      end else if (access_valid) begin
        reg_done <= 1'b1;
        reg_read_data <= access_write ? 32'd0 : local_data;
      end

      if (table_waiting && table_read_done) begin
        table_waiting <= 1'b0;
        reg_done <= 1'b1;
        reg_read_data <= upper_half ? table_read_data[63:32] : table_read_data[31:0];
      end
    end
  end

endmodule
