Top clock tree against the routed partition
===========================================

The top's tree was built again on the views of the routed partition (``partition-route-4``), whose Liberty gives
an internal latency of 0.93 to 1.35 ns at the slow corner and 0.41 to 0.60 ns at the fast one. The tree builder
reads these arcs and brings ``clk`` to each partition's pin about 0.65 ns after the clock port, while the top's
own registers get it at 1.7 to 2.3 ns. The stage now counts the partitions' registers into each clock's spread,
by their Liberty latency, and reports the distance between adjacent shift phases.

With the partition's skew bound of 0.3 ns (``top-clock-6``), ``clk`` spread over 0.61 ns at the slow corner. The
earliest register is the first one inside ``u_port0`` and the latest a crossbar register of the top:

::

   1.77         network latency u_port0/clk
           2.35 network latency u_crossbar.u_stage5.gen_entry[0].data[30]$_DFF_PP0_/CLK
   1.77    2.35 latency
           0.59 skew

About 0.2 ns of this is the 5% derates on 2.3 ns of latency, and 0.44 ns is the partition's own spread, so the
top's tree has little room left. Tighter bounds were tried:

========================  ============  ============  ============
Figure (slow corner)      0.3 ns        0.2 ns        0.15 ns
========================  ============  ============  ============
Run                       top-clock-6   top-clock-7   top-clock-8
Tree skew by the tool     269 ps        161 ps        165 ps
``clk`` spread            0.610 ns      0.568 ns      0.565 ns
``shift_phase0`` spread   0.564 ns      0.603 ns      0.614 ns
Phases apart, least       4.49 ns       4.45 ns       4.49 ns
Setup WNS                 +0.76 ns      +0.44 ns      +0.39 ns
Hold WNS, fast            +0.10 ns      +0.10 ns      +0.10 ns
========================  ============  ============  ============

Below 0.2 ns the tree gets no better, and the two clocks that share the top's tree trade their spread. The flow
keeps 0.2 ns. A tighter partition bound (0.2 ns, ``partition-route-5``) made the partition's spread wider, 0.48
against 0.44 ns, and was not kept.

At the fast corner every spread is under 0.34 ns, the insertion delay is at most 2.5 ns at the slow corner, and
adjacent phases are at least 4.45 ns apart at the slow corner and 4.72 ns at the fast one. ``shift_phase0``,
which clocks the top's registers and ``u_port0``, stays about 0.6 ns wide, so the 0.6 ns target is met only
within a few tens of picoseconds by that phase.
