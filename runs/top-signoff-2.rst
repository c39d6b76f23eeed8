Top sign-off
============

The second whole sign-off of the top (``top-signoff-2``, 20 minutes) ran on the layout of ``top-route-4``, with
the partitions' functional pins cut in shift mode. Slack passed at every mode and corner, and so did the clocks,
the constraints, the exceptions, electrical, routing, DRC and LVS:

::

   PASS  slack        90 of 90 items passed, 506 s
   PASS  clocks       26 of 26 items passed, 742 s
   PASS  exceptions   3 of 3 items passed, 742 s
   PASS  lvs          12 of 12 items passed, 746 s
   PASS  drc          3 of 3 items passed, 815 s
   FAIL  gatesim      2 of 18 items passed, 586 s
   FAIL  crossings    3 of 6 items passed, 132 s
   ERROR power        the workload test=workload fails on the final netlist
   ERROR ir           the workload test=workload fails on the final netlist
   FAIL  levels       build/signoff/port_partition/report.json says OPEN, but changed since: rtl/tap_controller.sv, rtl/belukha_fce.sv
   SIGNOFF FAIL belukha_fce (not signed off): 25 passed; failed: gatesim, crossings, power, ir, levels

==============================  ==============  ==============  ==============
Figure                          slow            typical         fast
==============================  ==============  ==============  ==============
Setup slack, func               +0.154 ns       +1.726 ns       +2.420 ns
Setup slack, shift              +1.982 ns       +3.032 ns       +3.595 ns
Hold slack, func                +0.361 ns       +0.207 ns       +0.108 ns
Hold slack, shift               +0.361 ns       +0.207 ns       +0.113 ns
==============================  ==============  ==============  ==============

===========================  ==============
Figure                       Value
===========================  ==============
Clock latency                2.46 ns
Clock skew (own registers)   0.231 ns
Clock slew                   57 ps
Port skew                    0.103 ns
Cell area (no fill)          331,845 um²
Utilization                  85.3%
Wire length                  2,205,709 um
Router violations            0
===========================  ==============

Sign-off reads 0.15 ns of setup slack at the slow corner where the flow reads 0.54 ns, because it times the slow
corner with 12% more wire capacitance than the extraction rules give.

The gate-level runs fail on the synthesized netlist exactly as on the final one, from every start, from cycle
389 on:

::

   SCOREBOARD ERROR queue 7 port 3 cycle 389: frame differs from port 3 frame 1 ... word 0 is d56b00040, expected d56100040

The layout is therefore not the cause. The RTL passes the same run also from a random start
(``+verilator+rand+reset+2`` on the bench's own build), and the equivalence check proves the final netlist equal to
the RTL with the partitions and SRAMs compared at their pins. The cause was not found. Power and IR drop need the
workload's activity and could not run. The 150 crossings without a ``[[crossing]]`` entry are the reset
synchronizers and the TCK handshakes, whose schemes belong to the RTL. The ``levels`` check failed because the
partition's run predated the RTL change of 18:39, which the partition's bench reads through the top, and the
partition was run again for it.
