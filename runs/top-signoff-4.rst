Top sign-off run 4
==================

The first whole run of the top after the second review's fixes, on the layout
built at ``6c7af97`` with the partition of ``a2bf815`` (partition run 7, SIGNOFF
OPEN on its mutant draw alone). It failed three checks:

::

   FAIL  crossings  u_tap_controller.state[3] (tck) to scan_out[3] (clk), unlisted
   FAIL  slack      hold/shift/slow: -1.0769 ns, scan_in[23] to u_port1/scan_in[7]; 24 of 6289 endpoints miss
                    hold/shift/fast: -0.48454 ns, same path
   FAIL  ir         drop/VDD: 2.6019 % (at most 1), 31.2 mV at load_slew1151 (571.66, 125.231)
   SIGNOFF FAIL belukha_fce (not signed off): 26 passed; failed: crossings, ir, slack; open: levels

It was also the first run in which the gate-level simulation (20 of 20), power
(85.1 mW) and IR checks could run at the top, because the testbench now copies
the configuration pins at the falling clock edge. Before, the simulator left
the configuration decoder's opcode check at its time-zero value, and the three
checks stood as ``tool:`` rows in ``signoff/pending``. Those rows are gone.

The crossing was the restitched chain 3, which now ends at a TAP state register
instead of the TDO register. The entry for chain ends outside shift names it.

The hold miss came from the flow. ``scan_idle.sdc``, which cuts ``scan_in`` into
the partitions' scan pins outside shift, had just been added to the flow's SDC,
where no mode holds the clocks apart, so it also took the shift-phase paths out
of hold repair. The cut now names the core clock (``-from [get_clocks clk]``),
and the flow repairs the same paths on their phases again.

The IR drop was the supply model. The grid was fed at two TopMetal2 taps a rail
on each of the west, east and north edges, and the south band drew its current
through 400 um of TopMetal1 from the tapped straps, 570 um from the nearest tap.
The TopMetal2 straps reach both die edges, so the chip's supply ring joins every
strap end, and the sources now say so (78 taps a rail on the west and east
edges, two on the north). ``make ir-shift`` on the same routed top:

=====================  ===================  ===================
Supply model           VDD at 1.25 x power  VSS at 1.25 x power
=====================  ===================  ===================
Six taps a rail        25.42 mV (2.12%)     9.55 mV (0.80%)
Every strap end        5.28 mV (0.44%)      4.81 mV (0.40%)
=====================  ===================  ===================

The top's own share is 15 mV at 1.25 times the power (1.0% in sign-off at the
workload's power).

Rebuilding with the narrowed cut showed one more flow fault: the flow timed the
TDO register, whose falling edge comes from ``tck``, on the core clock's falling
edge to ``scan_out``, which its free clock muxes allow and no mode does (-0.22
ns in the flow's report, ``top-route-9``). The flow now cuts that edge, and the
rebuilt top (``top-route-10``) has +0.656 ns of setup and +0.118 ns of hold in
the flow's final report.
