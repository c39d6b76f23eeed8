// Egress allocator

module allocator
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0][7:0] request,
  input  logic [7:0] room,
  output logic [3:0][7:0] grant
);

  logic [7:0][1:0] stage_pointer;
  logic [3:0][2:0] port_pointer;
  logic [7:0][3:0] offer;
  logic [3:0][7:0] offered;

  // each output stage with room offers itself to one requesting partition
  always_comb begin
    logic [1:0] index;
    for (int stage = 0; stage < 8; stage++) begin
      offer[stage] = '0;
      for (int offset = 3; offset >= 0; offset--) begin
        index = stage_pointer[stage] + 2'(offset);
        if (room[stage] && request[index][stage]) begin
          offer[stage] = '0;
          offer[stage][index] = 1'b1;
        end
      end
    end
  end

  // each partition accepts one offer
  always_comb begin
    logic [2:0] index;
    for (int port = 0; port < 4; port++) begin
      for (int stage = 0; stage < 8; stage++) begin
        offered[port][stage] = offer[stage][port];
      end
    end
    for (int port = 0; port < 4; port++) begin
      grant[port] = '0;
      for (int offset = 7; offset >= 0; offset--) begin
        index = port_pointer[port] + 3'(offset);
        if (offered[port][index]) begin
          grant[port] = '0;
          grant[port][index] = 1'b1;
        end
      end
    end
  end

  // move both pointers past an accepted pair only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pointer <= '0;
      port_pointer <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        for (int stage = 0; stage < 8; stage++) begin
          if (grant[port][stage]) begin
            stage_pointer[stage] <= 2'(port + 1);
            port_pointer[port] <= 3'(stage + 1);
          end
        end
      end
    end
  end

endmodule
