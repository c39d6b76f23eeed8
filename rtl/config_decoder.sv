// Configuration stream decoder

module config_decoder
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stream
  input  logic [31:0] config_data,
  input  logic config_valid,
  output logic config_ready,

  // blocking conditions
  input  logic sweep_active,
  input  logic bist_running,
  input  logic bist_enable,

  // write to the register hub
  output logic write_request,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  input  logic write_done,
  input  logic write_error,

  // events for the counters
  output logic write_event,
  output logic error_event
);

  localparam logic [3:0] OPCODE_WRITE = 4'h1;

  logic alive;
  logic expect_data;
  logic take;

  // The sweep starts two cycles after the BIST controller stops running, so hold the stream through that gap too.
  logic bist_ending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ending <= 1'b0;
    end else begin
      bist_ending <= bist_enable;
    end
  end

  // take words only out of reset, sweep and BIST, with no write open
  assign config_ready = alive & ~write_request & ~sweep_active & ~bist_running & ~bist_enable & ~bist_ending;
  assign take = config_valid & config_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      expect_data <= 1'b0;
      write_request <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      alive <= 1'b1;
      write_event <= 1'b0;
      error_event <= 1'b0;

      // Take the header, then the data. Only the opcode of a header is
      // checked, and bits 27:16 are ignored.
      if (take && !expect_data) begin
        if (config_data[31:28] == OPCODE_WRITE) begin
          write_address <= config_data[15:0];
          expect_data <= 1'b1;
        end else begin
          error_event <= 1'b1;
        end
      end else if (take && expect_data) begin
        write_data <= config_data;
        write_request <= 1'b1;
        expect_data <= 1'b0;
      end

      // close the write
      if (write_done) begin
        write_request <= 1'b0;
        write_event <= ~write_error;
        error_event <= write_error;
      end
    end
  end

endmodule
