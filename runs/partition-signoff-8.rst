Partition sign-off run 8
========================

A whole run at ``1a65653``: the testbench with the runt-reply case of
``runs/partition-mutants-3.rst``, the partition layout unchanged since run 7
(the rebuilt netlist is equal to run 7's, ``2bd8193533d2``), ``--record``.

::

   PASS  mutants      2 of 2 items passed
         all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
         control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)
   PASS  coverage     3 of 3 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS port_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================  ================  ================
Figure                     Run 7             Run 8
=========================  ================  ================
Mutants, draw all          25 of 30          26 of 30
Mutants, draw control      16 of 20          16 of 20
Lines, branches            99.4%, 98.5%      99.4%, 98.5%
Setup (slow), hold (fast)  +0.30, +0.12 ns   +0.30, +0.12 ns
IR drop VDD, VSS           0.04%             0.040%, 0.037%
Power (workload, typical)  16.0 mW           16.0 mW
Die area (goal 900,000)    899,712 um2       899,712 um2
=========================  ================  ================

``signoff/pending`` is empty. Nothing failed or went unchecked in this run
beyond what the configuration leaves out (no frozen start, no rebuilt views).
