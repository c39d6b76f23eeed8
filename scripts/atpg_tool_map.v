// Capture models for the ATPG network

// Flop of sg13g2_sdfrbpq and sg13g2_dfrbpq as read from the Liberty. The clock pin carries the capture pulse as a
// level (1 when the pulse reaches the flop), so a flop behind a closed clock gate holds its state. The asynchronous
// clear is modelled as a synchronous clear of the captured value, which is what a reset pattern unloads. Its effect
// on the flop output within the capture window is not modelled. The flop keeps its own clock tied off, because the
// tool reads only D and Q of a .latch. The tool takes every flop as scanned, so the phase counter's flops, which
// scan_enable holds at phase 0 in capture, are free inputs like the rest.
(* techmap_celltype = "$_DFF_PP0_" *)
module atpg_capture_flop (input C, input R, input D, output Q);
  (* keep *) \$_DFF_P_ flop (.C(1'b0), .D(R ? 1'b0 : (C ? D : Q)), .Q(Q));
endmodule

// Clock gate with its latch transparent, which gives the same enable for a single capture pulse because the enable
// settles while the clock is low. The Liberty describes this cell by a state table, which the Liberty reader skips.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
