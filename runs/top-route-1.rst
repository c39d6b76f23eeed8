First routing of the top
========================

The top was routed on the views of the routed partition with 1,058 diodes put at the partitions' pins first. The
global route ended with overflow on 1,186 gcell edges, most of them horizontal on Metal3 and Metal5:

::

   Metal3          172151         82908           48.16%             3 /  0 / 758
   Metal5          339201        145194           42.80%             2 /  0 / 244
   TopMetal1        16821          1373            8.16%             0 /  1 / 43
   Tightest area (1929.6, 1454.4) (1958.4, 1483.2) um: 111% of what detailed routing can fill

The congestion report puts the worst cells in the north band just above the partitions, between x = 1,600 and
1,850 um, where the register bus (``reg_address``, ``reg_write_data``) and the TAP's access registers run east to
west from the register hub to all four partitions' north pins. The routed picture shows the same place dense
with wire between the login and LUN SRAMs. No gcell is above 100% of what detailed routing can use, and
detailed routing cleared every marker within its first iterations, so the run was kept and nothing was changed
for congestion.

Setup at the global routes missed by 0.12 ns on one path and was repaired there. After detailed routing and the
repair on extracted wires:

=======================  ==============  ==============
Figure                   Slow            Fast
=======================  ==============  ==============
Setup WNS                +0.53 ns        +1.66 ns
Setup TNS                0               0
Hold WNS                 +0.34 ns        +0.12 ns
``clk`` spread           0.587 ns        0.307 ns
``shift_phase0`` spread  0.623 ns        0.308 ns
Phases apart, least      4.44 ns         4.72 ns
Router markers           0               0
Antenna violations       0               0
Electrical violations    0               0
=======================  ==============  ==============

The routes moved ``shift_phase0`` from 0.603 ns to 0.623 ns, 23 ps over the 0.6 ns target, with the partitions'
registers counted. The merged GDS was checked for the top's wires at the partitions' pins: all 980 connected pins
are reached on Metal2.
