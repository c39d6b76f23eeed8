// Clock control

module clock_control
  import fce_pkg::*;
(
  input  logic clk,
  input  logic test_clk,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_enable,
  output logic scan_phase,
  output logic [3:0] shift_phase,
  output logic [3:0] port_clk,
  output logic top_clk,
  output logic tap_clk
);

  // Phase select ring on test_clk. These flops make the shift clocks, so they stay out of the scan chains. While
  // scan_enable is low the ring is held at phase 0, so the first test_clk pulse of every shift is a phase-0 pulse
  // whatever test_clk did before. scan_phase is high while the next test_clk pulse is a phase-0 pulse.
  logic [3:0] phase_select;

  always_ff @(posedge test_clk or negedge scan_enable) begin
    if (!scan_enable) begin
      phase_select <= 4'b0001;
    end else begin
      phase_select <= {phase_select[2:0], phase_select[3]};
    end
  end

  assign scan_phase = phase_select[0];

  // gate one test_clk pulse in four per phase
  clock_gate u_gate_phase0 (
    .clk(test_clk),
    .enable(phase_select[0]),
    .test_enable(1'b0),
    .gated_clk(shift_phase[0])
  );

  clock_gate u_gate_phase1 (
    .clk(test_clk),
    .enable(phase_select[1]),
    .test_enable(1'b0),
    .gated_clk(shift_phase[1])
  );

  clock_gate u_gate_phase2 (
    .clk(test_clk),
    .enable(phase_select[2]),
    .test_enable(1'b0),
    .gated_clk(shift_phase[2])
  );

  clock_gate u_gate_phase3 (
    .clk(test_clk),
    .enable(phase_select[3]),
    .test_enable(1'b0),
    .gated_clk(shift_phase[3])
  );

  // partition clocks
  clock_mux u_mux_port0 (
    .clk0(clk),
    .clk1(shift_phase[0]),
    .select(scan_enable),
    .clk_out(port_clk[0])
  );

  clock_mux u_mux_port1 (
    .clk0(clk),
    .clk1(shift_phase[1]),
    .select(scan_enable),
    .clk_out(port_clk[1])
  );

  clock_mux u_mux_port2 (
    .clk0(clk),
    .clk1(shift_phase[2]),
    .select(scan_enable),
    .clk_out(port_clk[2])
  );

  clock_mux u_mux_port3 (
    .clk0(clk),
    .clk1(shift_phase[3]),
    .select(scan_enable),
    .clk_out(port_clk[3])
  );

  // top clock
  clock_mux u_mux_top (
    .clk0(clk),
    .clk1(shift_phase[0]),
    .select(scan_enable),
    .clk_out(top_clk)
  );

  // TAP clock, moved onto the top clock in test modes
  clock_mux u_mux_tap (
    .clk0(tck),
    .clk1(top_clk),
    .select(test_mode),
    .clk_out(tap_clk)
  );

endmodule
