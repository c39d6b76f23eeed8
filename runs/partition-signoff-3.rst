Partition sign-off on the final flow
====================================

The flow's tool commands were moved into hooks under ``tools/``, and the GDS is now written without time stamps,
so that a rebuild of the same layout gives the same file for the top's ``levels`` check. Both levels were rebuilt
and came out with the same figures as before. The first try of this run stopped at once, because the testbench's
``tb/pending`` and ``signoff/pending`` both existed:

::

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

Its owner removed ``tb/pending``, and the run (``partition-signoff-3``, 16 minutes) gave:

::

   OPEN  structure    5 of 6 items passed, 31 s
   PASS  slack        84 of 84 items passed, 296 s
   PASS  lvs          11 of 11 items passed, 511 s
   PASS  clocks       20 of 20 items passed, 629 s
   PASS  drc          3 of 3 items passed, 836 s
   OPEN  mutants      1 of 2 items passed, 949 s
   SIGNOFF OPEN port_partition (not signed off): 26 passed; open: mutants, structure

Both open checks are rows of ``signoff/pending``. Every layout, timing, deck and power check passed.

================================  ==============  ==============  ==============
Figure                            slow            typical         fast
================================  ==============  ==============  ==============
Setup slack, func                 +0.557 ns       +2.326 ns       +2.818 ns
Setup slack, shift                +6.987 ns       +8.888 ns       +9.766 ns
Hold slack, func                  +0.240 ns       +0.158 ns       +0.081 ns
Hold slack, shift                 +0.240 ns       +0.162 ns       +0.081 ns
================================  ==============  ==============  ==============

=========================  ==============
Figure                     Value
=========================  ==============
Clock latency              1.45 ns
Clock skew                 0.126 ns
Clock slew                 54 ps
Port skew                  0.071 ns
Cell area (no fill)        342,002 um²
Utilization                66.9%
Power                      16.30 mW
IR drop                    0.03% (0.39 mV)
Wire length                1,074,566 um
Router violations          0
=========================  ==============

The IR drop is taken with the supplies ideal at the 16 TopMetal1 pin shapes of each rail, so it leaves out the
top's grid, whose own drop the top's run reports.

Two more runs followed. ``partition-signoff-4``, on the same layout, failed only on the pending row for mutants,
which the testbench by then caught, so the row was taken out. The partition's RTL changed while that run went on. The RTL was then frozen at
aa1d5c6, both levels were built again, and ``partition-signoff-5`` gave:

::

   OPEN  structure    5 of 6 items passed
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL port_partition (not signed off): 26 passed; failed: mutants; open: structure

The new RTL's survivors brought the mutants row back. With the row restored and the unread inputs allowed in
``signoff/port_partition.toml`` (``[[allow]]`` with the interface's reason), the last run
(``partition-signoff-6``, same layout) gave:

::

   PASS  structure, slack, clocks, electrical, lvs, drc, gatesim, power, ir (27 checks)
   OPEN  mutants
   SIGNOFF OPEN port_partition (not signed off): 27 passed; open: mutants

================================  ==============  ==============  ==============
Figure (partition-signoff-5)      slow            typical         fast
================================  ==============  ==============  ==============
Setup slack, func                 +0.304 ns       +2.387 ns       +2.800 ns
Setup slack, shift                +6.474 ns
Hold slack, func                  +0.370 ns       +0.230 ns       +0.127 ns
================================  ==============  ==============  ==============

Clock latency 1.46 ns, clock skew 0.129 ns, clock slew 53 ps, cell area 343,464 um², utilization 67.1%,
power 16.27 mW, IR drop 0.04%, router violations 0.
