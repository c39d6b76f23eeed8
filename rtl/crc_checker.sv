// CRC-32 checker

module crc_checker
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic enable,
  input  logic [31:0] data,
  output logic good
);

  // The state is kept without the final complement, so it is compared with the complemented residue.
  localparam logic [31:0] STATE_RESIDUE = ~CRC_RESIDUE;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [31:0] state;

  // advance by one word, first character first, each character LSB first
  function automatic logic [31:0] advance(input logic [31:0] current, input logic [31:0] word);
    logic [31:0] value;
    value = current;
    for (int character = 3; character >= 0; character--) begin
      value = value ^ {24'h000000, word[character*8 +: 8]};
      for (int step = 0; step < 8; step++) begin
        value = (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'h00000000);
      end
    end
    return value;
  endfunction

  // The step is linear, so each next state bit is the parity of a fixed set of {word, state} bits.
  // Spelling it out as masks keeps every bit a balanced XOR tree instead of a chain of 32 steps.
  function automatic logic [31:0][63:0] parity_masks();
    logic [31:0][63:0] masks;
    logic [31:0] response;
    for (int source = 0; source < 64; source++) begin
      response = (source < 32) ? advance(32'h1 << source, 32'h0) : advance(32'h0, 32'h1 << (source - 32));
      for (int target = 0; target < 32; target++) begin
        masks[target][source] = response[target];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][63:0] MASKS = parity_masks();

  logic [31:0] next_state;

  always_comb begin
    for (int target = 0; target < 32; target++) begin
      next_state[target] = ^({data, state} & MASKS[target]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '1;
    end else if (restart) begin
      state <= '1;
    end else if (enable) begin
      state <= next_state;
    end
  end

  assign good = (state == STATE_RESIDUE);

endmodule
