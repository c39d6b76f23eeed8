// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  // assert at once, release after two edges
  sync_cell u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(released)
  );

  // scan controls the reset directly in test modes
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
