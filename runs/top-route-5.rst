Both levels on the frozen RTL
=============================

The RTL was frozen at commit aa1d5c6, which changed the partition's receive parser and lookup buffer (12,283
synthesized cells, 3,433 registers). Both levels were built again from synthesis to their views
(``partition-route-7``, ``top-route-5``). The shift-mode cut of the partitions' functional pins from
``top-route-4`` was withdrawn, because commit 5ab884b had meanwhile cut the paths between ``shift_phase0`` and
the other phases in ``clocks_shift.sdc`` and timed each receive bus on its partition's phase.

Timing and routing stayed clean, but the partition's own spread grew, and the top's with it:

=========================  ==================  ==================
Figure (slow corner)       before (route-4)    frozen RTL (route-7)
=========================  ==================  ==================
Partition ``clk`` spread   0.440 ns            0.542 ns
Partition setup WNS        +0.60 ns            +0.46 ns
Partition hold WNS, fast   +0.10 ns            +0.14 ns
Top ``clk`` spread         0.574 ns            0.645 ns
Top ``shift_phase0``       0.569 ns            0.631 ns
Top setup WNS              +0.54 ns            +0.41 ns
Top hold WNS, fast         +0.12 ns            +0.12 ns
Top overflow (edges)       1,591               1,285
Router markers             0 / 0               0 / 0
=========================  ==================  ==================

The earliest and latest pins of ``clk`` at the top are now both partition pins:

::

   1.97         network latency u_port0/clk
           2.52 network latency u_port2/clk
           0.55 skew

The partition's Liberty gives a clock tree latency of 0.93 to 1.40 ns at the slow corner. Its earliest sink is
the bitmap SRAM's ``A_CLK``, which the partition's tree reaches about 0.2 ns before its registers, and with the
derates that span alone is 0.59 ns at the top. Another buffer at the partitions' pins cannot help, so the spread
stays over the 0.6 ns target until the partition's tree brings its SRAM clocks in line with its registers.
