Partition sign-off
==================

The first whole sign-off of the routed partition (``partition-signoff-1``, 18 minutes) passed slack at every
mode and corner, the clocks, DRC, LVS, IR drop and power, and failed on five checks:

::

   FAIL  structure    fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  coverage     fail lines: 84.179 % (at least 90), 697 of 828 covered
   FAIL  electrical   fail port_buffers: 33 ports meet logic with no buffer or pad between: admit_login_sid[0], ...
   FAIL  mutants      fail all: 46.667 % (at least 85), 14 of 30 caught
   ERROR record       runs/signoff.csv has no row for port_partition: run once with --record, and commit it

Only ``port_buffers`` belonged to the layout. Repair had put buffers on most ports, but 33 outputs were still
driven straight from their registers. Placement now runs ``buffer_ports`` on inputs and outputs before
``repair_design`` at both levels, which added 94 input and 121 output buffers in the partition. The 29 inputs
that nothing reads get none. The runs are now made with ``--record``.

The second run (``partition-signoff-2``) passed electrical. Coverage passed too, on the testbench of that time.
What failed then was left to the RTL and the testbench, and stands in ``signoff/pending``:

::

   FAIL  structure    fail unread_input: 29 unread inputs ... reg_write_data[10], reg_write_data[11], ...
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

The 29 unread inputs are ``rx_ctrl[2:0]``, ``reg_write_data[3]`` and ``reg_write_data[31:7]``. The partition's
registers keep bits 2 to 0 and 6 to 4 of a register write, and the parser reads ``rx_ctrl[3]`` alone.

=======================  ===================  ===================
Figure                   partition-signoff-1  partition-signoff-2
=======================  ===================  ===================
Verdict                  SIGNOFF FAIL         SIGNOFF FAIL
Failed checks            5                    2
Setup slack              +0.76 ns             +0.56 ns
Hold slack               +0.13 ns             +0.08 ns
Cell area (no fill)      340,740 um²          342,000 um²
Power                    16.18 mW             16.30 mW
=======================  ===================  ===================

Sign-off times the fast corner with 12% less wire capacitance than the flow's extraction, which is why its hold
slack is up to 20 ps below the flow's own figure at the fast corner.
