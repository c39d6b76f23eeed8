Fill of the 1.1 layouts
=======================

Release 1.3 ships the signed-off layouts of release 1.1 with fill. This record covers the fill stage
(``doc/flow.rst``, Fill), the kit's density rules before and after it, and timing with fill. The figures of the final
fill stage come from the clean-checkout run of ``runs/release-1.3.rst``, which gave the same shape counts, densities
and slacks as the project's folder. The earlier versions of the stage, in the first section, ran in the project's
folder.

Why the stage looks as it does
------------------------------

The first run filled both levels with the platform's rules alone (2 x 5 um tiles, 1 um from other metal). Sign-off
of the partition (``signoff run signoff/port_partition_fill.toml``) then passed every check but ``drc``, which failed
on the global minimum of Activ, Metal1 to Metal5 and TopMetal2: the tiles took Metal2 only from 15.87% to 19.92% and
Metal3 from 18.70% to 23.59%, against the kit's 35%. With square tiles of 5, 3, 2 and 1 um at the kit's filler
spacing (0.42 um) in the gaps, ``signoff --only drc`` passed the main and extra rules and Metal2 to Metal5 reached
36.1% to 53.9%. The fill stage keeps that pattern and adds it on Metal1, where tiles keep the platform's 1 um from
other metal.

The dense fill costs timing. Flat timing across the hierarchy, on the extraction that joins every fill shape to
ground (below), read the setup of ``config_data[9]`` into the configuration decoder at -0.219 ns at the slow corner,
and the ``clk`` spread over all flops at 0.723 ns. The stage therefore takes the fill off again round the nets of the
paths that have little room (140 nets within 0.35 ns of setup or 0.05 ns of hold, 138 of them the top's) and round
the clock wires. Round the partition's clock leaves that cost too much density: 0.8 um of space there left Metal2 at
33.1%, 2 um round the Metal4 clock wires left Metal4 at 33.5%, and a cover round the Metal5 clock wires on
TopMetal1 took the top's TopMetal1 to 24.64% in a top sign-off, under its 25%. The partition keeps space only round
its Metal5 clock wires.

==========================================  =================  =================
Fill stage (``fill.log`` of each level)     Partition          Top
==========================================  =================  =================
Shapes placed, before the keep-out          213,598            323,680
Shapes taken off round clock and critical   13,071             49,302
Metal1                                      36,068             84,822
Metal2                                      45,819             59,592
Metal3                                      38,881             35,239
Metal4                                      38,850             52,541
Metal5                                      37,906             40,271
TopMetal1                                   3,003              1,913
Router's check on the filled database       no violation       no violation
==========================================  =================  =================

``make fill-negative`` plants a Metal2 fill of 20 x 20 um across the partition's core: the router's check finds the
violations and the stage stops without saving the layout.

Density
-------

The density deck of sign-off's DRC, on the GDS without fill (``runs/density.rst``) and with it (the fill
configurations' sign-off). The top's figures are over the whole die, partitions included.

==========  ==================  ==================  ===============  ===============  ============
Layer       Partition before    Partition after     Top before       Top after        Window
==========  ==================  ==================  ===============  ===============  ============
Activ       33.33               **34.72**           31.63            **33.06**        35 to 55
GatPoly     20.09               20.24               19.92            20.15            at least 15
Metal1      29.74               35.55               27.56            35.93            35 to 60
Metal2      15.87               36.08               14.66            37.10            35 to 60
Metal3      18.70               35.24               18.57            35.94            35 to 60
Metal4      19.64               42.43               17.87            41.69            35 to 60
Metal5      6.99                47.05               9.84             45.00            35 to 60
TopMetal1   13.81               30.50               14.66            28.51            25 to 70
TopMetal2   0.00                **0.00**            59.06            59.06            25 to 70
==========  ==================  ==================  ===============  ===============  ============

Two rules stay open at the partition and one at the top, each in ``signoff/pending``:

- Activ (``AFil.g``). The rows are full of cells and filler cells, and the kit's decks allow no base-layer fill
  over a cell, so ``scripts/base_fill.py`` can only fill what is left free round the SRAMs and along the edges: in
  the partition 29,484 um2, which its 1,082 tiles of 3.4 um cover to 42%. The partition lacks 2,520 um2 of Activ
  and the top 97,477 um2. The rule is global, so chip integration makes it up outside the block
  (``doc/integration.rst``, Fill and density).
- TopMetal2 in the partition (``TM2.c``). TopMetal2 is the top's supply layer over the whole die, so the partition
  draws nothing there. The top's straps cover 59.06% of the die with the partitions inside it, which meets the
  rule where it is judged for the chip.

The window rules (``M2Fil.h`` to ``M5Fil.h``, at least 25% in every 800 x 800 um window), which failed in all 21
windows of the top without fill, pass. No layer is over its maximum.

Parasitics with fill
--------------------

Sign-off's extraction reads no fill: its SPEF of the filled partition equals, apart from the date line, its SPEF of
the 1.1 partition (``build/signoff/port_partition_fill/parasitics`` against ``build/signoff/port_partition_eco``) at
all three corners. This was tried again in the clean run of release 1.3, with the sign-off command as installed then
(1.6d), and the result was the same, although the DEF that it reads holds the partition's 200,527 fill shapes in
its ``FILLS`` section.
``flow/fill_extract.tcl`` runs the same extraction (rules, cut resistances) on the filled DEF. Without the fill it
equals sign-off's slow-corner SPEF of the 1.1 partition net for net, at 1.12 times the capacitance. With every fill
shape joined to ``VSS`` it gives the partition's signal nets 3.6% more capacitance with the platform's tiles alone.
Grounded fill bounds the effect of floating fill from above, and no fill from below, so the project's own timing
checks read both. ``signoff/pending`` holds this under ``fill-parasitics``, as a ``tool:`` row.

Timing with fill
----------------

``make fill-checks`` (flat timing, clock targets, hold share and shift IR drop on the filled layouts, with the
grounded extraction at sign-off's scale) against ``make fill-timing-unfilled`` (the same sessions on the extraction
without fill, which is sign-off's):

==================================  ========================  ========================
Figure                              Without fill              With grounded fill
==================================  ========================  ========================
Setup, func slow                    +0.112 ns                 +0.036 ns
Setup, capture slow                 +0.114 ns                 +0.039 ns
Hold, func fast                     +0.033 ns                 +0.012 ns
Hold, capture fast (``tdo``)        +0.002 ns                 **-0.019 ns**
Hold, shift fast                    +0.060 ns                 +0.072 ns
``clk`` spread over all flops       **0.647 ns**              **0.717 ns**
``clk`` spread within each level    0.348 to 0.370 ns         0.357 to 0.375 ns
Shift phases apart, least (slow)    4.390 ns                  4.320 ns
Hold buffers, share of cell area    2.37% and 1.30%           2.37% and 1.30%
Shift IR drop, partition and top    4.78 and 6.45 mV          4.78 and 6.45 mV
==================================  ========================  ========================

Setup keeps its margin because the fill keeps off the critical nets. The hold of ``tdo`` in capture mode counts from
the ``clk`` pin of a partition register (the port budget's reference), and the fill on the partition's clock leaves
makes that pin 22 ps later at the fast corner, while the launching register at the top keeps its time. The real,
floating fill lies between the two columns. The ``clk`` spread over all flops misses the project's 0.6 ns already
without fill: release 1.1 recorded 0.565 ns on the flow's own extraction at nominal capacitance, and sign-off's
extraction at its slow-corner scale reads 0.647 ns on the same layouts. The top's flops are clocked from 1.971 ns,
the partitions' up to 2.618 ns. Neither miss can be mended in a fill stage, which changes no cell, and both stand in
``signoff/pending`` with the fix (a delay on the top's leaf clocks, or a delay cell ahead of ``tdo``'s port buffer, in
a later ECO).

Sign-off of the filled layouts
------------------------------

The clean-checkout run of release 1.3 (``runs/release-1.3.rst``), with the partition's run of the main rules and
LVS and the top's sign-off from ``e015d43``:

::

   SIGNOFF OPEN port_partition_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
     fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (374.88, 600.00) in port_partition
     fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (374.88, 600.00) in port_partition
     figures: setup_slack_ns=0.2994 hold_slack_ns=0.1155 power_mw=16.083
   SIGNOFF PARTIAL port_partition_fill_decks (not signed off): 2 passed (drc and lvs)
   SIGNOFF OPEN belukha_fce_fill (not signed off): 30 passed; open: drc, levels; not applicable: rebuilt, faults
     fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1584.96, 792.54) in belukha_fce
     fail port_partition: .../port_partition_fill/report.json says OPEN [open: listed at the block's level]
     PASS  frozen       21 of 21 items passed
     PASS  lvs          12 of 12 items passed
     figures: setup_slack_ns=0.24087 hold_slack_ns=0.1104 power_mw=84.135

Both levels keep the setup and hold of release 1.1 in sign-off (partition +0.299 and +0.116 ns, top +0.241 and
+0.110 ns), because sign-off's extraction reads no fill. Every other check passed, the ``[frozen]`` tables and the
goals of no cell added, removed or moved and one net (the fill) rerouted among them.

Not checked
-----------

- Floating fill is not extracted. The two bounds above stand in.
- The kit's extra DRC rules ran on the partition (as at every run of it outside a release) and not on the top.
- Floating fill touches no gate, and the antenna check of both fill sign-offs passed.
