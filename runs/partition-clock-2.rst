Partition clock tree
====================

The first clock tree of the partition (run ``partition-clock-1``) met setup and hold at the slow corner but spread
the register clocks over 1.36 ns, more than twice the 0.6 ns skew target:

::

   [INFO CTS-0901]  Latency 569.0 - 1927.1 ps, skew 1358.1 ps, largest slew at a register 80.3 ps

The tree builder spends skew on timing unless a bound is given. With ``-max_skew 0.3`` the spread fell to
0.35 ns and the latency to 1.2 to 1.5 ns, for 0.33 ns of setup slack.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
Skew at registers      1.36 ns      0.35 ns
Latency                0.57-1.93    1.17-1.52
Setup WNS              +0.78 ns     +0.45 ns
Hold WNS               +0.07 ns     +0.06 ns
=====================  ===========  ===========

Only the slow corner was timed. Hold at the fast corner, phase separation in shift and the skew to the SRAM
clock pins (``report_clock_skew`` gives 1.13 ns including them) are not checked yet.
