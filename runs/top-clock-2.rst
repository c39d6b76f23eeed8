Top clock tree on the partition abstract
========================================

The first top clock tree (run ``top-clock-1``) drove each partition's clock pin with a slew of 1.7 ns. The
abstract had been written from the placed partition, before its clock tree, so its ``clk`` pin carried all
3,430 register clock pins (4 pF):

::

   u_port2/clk                             0.60    1.70   -1.11 (VIOLATED)

The abstract is now written from the partition's clock stage, with propagated clocks, so the pin shows the tree's
root buffer and the model holds the partition's insertion delay. The slew fell to 84 ps, but the top's tree now
spreads 0.87 to 2.69 ns, because the partitions' own latency of about 1.3 ns sits behind their pins.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
Worst clock slew       1.70 ns      0.08 ns
Skew (clk)             0.31 ns      1.82 ns
Setup WNS              -0.18 ns     -0.10 ns
Hold WNS               +0.07 ns     +0.07 ns
=====================  ===========  ===========

The top's tree must still be balanced against the partitions' latency (matched trunks from the clock block),
and the shift phase trees show 2.35 ns of spread. This is the next work on the clock stage.
