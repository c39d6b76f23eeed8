Top sign-off findings and the partition clock delay
===================================================

The first whole sign-off of the top (``top-signoff-1``) was stopped after 18 minutes, because the RTL of the TAP
and of the top changed under it (commit 84aeaf8 clocks ``tdo`` on the rising edge in test modes). The run
simulated the new RTL against a netlist synthesized from the old one, so its gate-level and power results said
nothing about the layout:

::

   FAIL  gatesim      2 of 18 items passed, 859 s
         fail synth/test=workload: ... SCOREBOARD ERROR queue 7 port 3 cycle 389: frame differs ...
   ERROR power        the workload test=workload fails on the final netlist

The synthesized netlist failed as the final one did, so routing was not the cause. Its timing findings stood on
their own:

::

   FAIL  slack   fail setup/shift/slow_1p08V_125C: -5.5527 ns (at least 0), rx1_data[1] to u_port1/rx_data[1];
                 314 of 6387 endpoints miss
                 fail output_setup/capture/slow_1p08V_125C: -0.6068 ns, u_tap_controller.tdo$_DFFE_NP0P_/Q to scan_out[3]

In shift mode the partitions' timing views keep their functional arcs, since the views are written with
``scan_enable`` free. A receive input on ``shift_phase0`` then reached ``u_port1`` on ``shift_phase1`` 5 ns later,
and ``u_port3``'s egress pins on ``shift_phase3`` reached top registers on the next ``shift_phase0``. Every
partition register is a scan flop that takes its scan input in shift, so
``constraints/belukha_fce/partitions_shift.sdc`` now cuts the paths through the partitions' functional pins in
the shift mode alone. The ``tdo`` miss in capture mode came from its falling edge, which the new RTL no longer
uses in test modes.

Rebuilt on the new RTL (``top-route-3``), the top's clock spread grew after routing to 0.67 ns for ``clk`` and
0.70 ns for ``shift_phase0`` at the slow corner. The earliest register was again the first inside ``u_port0``
and the latest one in the crossbar:

::

   1.73         network latency u_port0/clk
           2.37 network latency u_crossbar.u_stage2.input_data[33]$_DFF_PP0_/CLK
           0.64 skew

The tree balances a partition's pin against the latest register inside it, so the partition's early registers
run 0.2 ns ahead of the top's. The clock stage now puts one ``sg13g2_buf_4`` in front of each partition's clock
pin after the tree is built, which moves the partitions' registers later by about 0.12 ns at the slow corner.

=========================  ==============  ==============
Figure (slow corner)       top-route-3     top-route-4
=========================  ==============  ==============
``clk`` spread             0.674 ns        0.574 ns
``shift_phase0`` spread    0.695 ns        0.569 ns
Insertion delay, latest    2.54 ns         2.55 ns
Phases apart, least        4.41 ns         4.44 ns
Setup WNS                  +0.42 ns        +0.54 ns
Hold WNS, fast corner      +0.12 ns        +0.12 ns
Global route overflow      not recorded    1,591 edges
Router markers             0               0
=========================  ==============  ==============

The fast corner spreads stay under 0.32 ns. The global route of ``top-route-4`` ends with 0.1% of the die above
what detailed routing can fill, in the north band between the SRAMs, and detailed routing still ends without a
marker.
