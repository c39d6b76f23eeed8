Falling-edge flop in a top chain
================================

The TAP's ``tdo`` register takes the falling edge of its clock, and in shift it joins a chain on
``shift_phase0``. The first stitching put it at the head of its chain. With the scan pins timed on their phases
in the flow as in shift mode (run ``top-place-7``), the path from the scan input failed by 6.24 ns:

::

   Startpoint: scan_in[3] (input port clocked by shift_phase0)
   Endpoint: u_tap_controller.tdo$_DFFE_NP0P_
             -6.50   slack (VIOLATED)

The scan pins are timed 8 ns after the phase's rising edge, and the falling edge comes 2.5 ns after it, so a
falling-edge flop at the head of a chain cannot meet the budget. Falling-edge flops now go to the tail of their
chain. The path from the last rising-edge flop into ``tdo`` gets the 2.5 ns pulse, and ``tdo`` launches the scan
output 17.5 ns before the next rising edge. The tester must read the scan output before the first shift pulse,
as it does for every chain.

=====================  ===========  ===========
Figure                 Head         Tail
=====================  ===========  ===========
Placed WNS             -6.24 ns     +0.21 ns
Clock-stage WNS        -6.50 ns     +0.50 ns
Clock-stage hold       +0.07 ns     +0.08 ns
=====================  ===========  ===========

Only the slow corner was timed, and the shift mode's own timing (with case analysis) waits for the full sign-off
run, since the early run judges no slack.
