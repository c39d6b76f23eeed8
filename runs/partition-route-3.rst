Partition routing
=================

The first routed partition (run ``partition-route-1``) met setup at the global routes but showed hold misses of
0.42 ns at the slow corner and 0.17 ns at the fast one after extraction, and clock latencies 0.4 ns shorter than
at any earlier stage:

::

   figures: global slow setup 0.557 tns 0.000 hold 0.070
   figures: final slow setup 1.260 tns 0.000 hold -0.423
   figures: final slow clock clk insertion 0.679 to 1.124 spread 0.445

The final stage had run ``extract_parasitics`` and timed the design straight after it, but the timer only takes
extracted wires through ``read_spef``. The figures were therefore those of a design without wires. Read back
from the written SPEF, the same layout gave +0.15 ns of hold at the slow corner and +0.05 ns at the fast one.
The final stage now reads the SPEF that it writes.

The electrical report of the same run listed 128 capacitance misses, all on the data outputs of the two
exchange SRAMs:

::

   u_exchange.u_way1.u_macro/A_DOUT[25]    0.00    0.01   -0.01 (VIOLATED)

The platform's copy of the 256x64 SRAM's Liberty gives these pins ``max_capacitance : "6.4e-14"``, which in pF
is no load at all, where the kit's copy gives 0.064 pF. The flow now reads the SRAMs' Liberty from the kit's
folder, and ``signoff/port_partition.toml`` names the kit's files for that SRAM.

Two more changes went into the next runs. Estimates now go by the extraction rules
(``set_extraction_rules_file``), so that placement, the clock tree and the global routes foretell the routed
wires, and the routing stage runs ``repair_routed_timing`` with the 0.1 ns hold margin after detailed routing.
``partition-route-2`` had these changes with the platform's Liberty, and ``partition-route-3`` adds the kit's
Liberty on the RTL as it stood then (12,256 synthesized cells).

==========================  ==================  ==================  ==================
Figure                      partition-route-1   partition-route-2   partition-route-3
==========================  ==================  ==================  ==================
Setup WNS, slow             +1.26 (no wires)    +0.47 ns            +0.84 ns
Hold WNS, slow              -0.42 (no wires)    +0.31 ns            +0.34 ns
Hold WNS, fast              -0.17 (no wires)    +0.13 ns            +0.14 ns
Clock spread, slow / fast   0.45 / 0.19 ns      0.54 / 0.25 ns      0.56 / 0.24 ns
Global route overflow       1 edge (Metal2)     2 edges (Metal2)    2 edges (Metal2)
Router markers              0                   0                   0
Capacitance misses          128                 128                 0
==========================  ==================  ==================  ==================

Global routing took about a second and detailed routing under a minute, so each run went from placement to the
final database in one to two minutes. The tightest global-route cell is filled to 92% of what detailed routing
can use, in the middle of the logic between the upright SRAMs.
