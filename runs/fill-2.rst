Fill 2: designed base-layer fill, and the top filled after its clock ECO
=========================================================================

Release 1.3 left the global Activ minimum (``AFil.g``, 35%) open at both levels. The partition read 34.72% and the
die 33.06%. Release 1.4 fills the top again on the database of its clock ECO (``runs/eco-clock-1.rst``), keeps the
partition's metal fill and database of release 1.3, and replaces the Activ and GatPoly fill of
``scripts/base_fill.py`` at both levels. ``scripts/density_map.py`` measures every density rule of the kit's deck.
All runs were made on 2026-12-22 in the working build folder, at ``b9e3ee7`` and ``5eac9ea``. The clean-checkout
run of ``runs/release-1.4.rst`` repeats them.

Cause
-----

Two things kept the Activ fill low. The keep-out grew every instance of the merged GDS like a cell, including the
cell that holds the router's metal fill (``port_partition_DEF_FILL``). That cell holds filler shapes on Metal1 to
TopMetal1 only, but its outline spans the core from (10.08, 7.56) to (739.65, 1190.66). Base-layer fill could
therefore only go into the strips between the core and the die's edge, 29,484 um2 of the partition. On the same
partition without metal fill, the old script found 68,275 um2 and reached 36.25%. The second cause was the kit's
fixed pattern of 3.4 um tiles 1.6 um apart, which covered 42% of what was free.

Fix
---

Instances of cells that hold no base layer and no prBoundary (vias and the metal fill cell) are now filled under.
Cells, SRAMs and partitions are kept out as before, grown by the largest filler spacing to what they hold. Each free
polygon is cut into rectangles (across or along, whichever takes more tiles), and each rectangle takes as few tiles
as the largest width allows, sized to use it up. A GatPoly bar of 1.4 um crosses every other tile that is at least
as tall as the kit's own 3.4 um tile, with end caps of ``GFil.j``. Before writing, the script checks the placed
shapes against the fillers' own width, space and end-cap rules and stops on any violation.

Width, space and end cap of both fillers come from the kit's extra rules deck, which checks them. The rule file
holds ``AFil_b`` at 1.0 um, while the deck checks 0.42 um, and the kit's SG13G2 Layout Rules (5.6, revision 0.4)
record the change of ``AFil.b`` to 0.42 um. The rule file's ``GFil_j`` (20.0) is not the end cap. The script uses
the deck's values and logs the difference::

   base_fill: rule values differ: AFil.b 0.42 um in the deck, 1 um in the rule file; the deck's value is used
   base_fill: placed fill checked: AFil.a, AFil.a1, AFil.b, GFil.b, GFil.c, GFil.j, all within the free regions
   base_fill: density after: Activ 40.24% (AFil.g 35.00%), GatPoly 20.67% (GFil.g 15.00%)

Partition
---------

``make build/port_partition_fill/port_partition.gds`` (the build folder's GDS is byte for byte the copy that the
kit's decks checked below):

==============================  =================  =================
``base_fill.rpt``               Release 1.3        This fill
==============================  =================  =================
Free area for Activ fill        29,484 um2         72,802 um2
Activ tiles                     1,082              3,176
Activ fill                      12,508 um2         62,194 um2
Share of the free area          42.42%             85.43%
GatPoly bars                    186                762
Activ density                   **34.72%**         40.24%
GatPoly density                 20.24%             20.67%
==============================  =================  =================

Before fill the partition reads 33.33% Activ and 20.09% GatPoly. The tiles are 2 to 5 um on a side (274 of 2 to
3 um, 630 of 3 to 4 um, 2,272 of 4 to 5 um). The partition is now 47,172 um2 over ``AFil.g``.

The kit's decks on the filled partition, run with ``klayout -b`` on 4 threads:

=========================================  ========  ====================================================
Deck                                       Time      Result
=========================================  ========  ====================================================
Density (``density.drc``)                  1:23      1 item, ``TM2.c`` (TopMetal2 0.00%, known)
Main rules (``ihp-sg13g2.drc``)            7:56      0 items in ``AFil.c``, ``AFil.c1``, ``AFil.d``,
                                                     ``AFil.e``, ``AFil.j``, ``GFil.d``, ``GFil.e``,
                                                     ``GFil.i``. 24 items of ``metal1_pin_Offgrid``, all
                                                     in the SRAMs' ``RM_IHPSG13_1P_BLDRV``
Extra rules (``sg13g2_maximal.drc``,       23:09     0 items in all 272 rules, ``AFil.a``, ``AFil.a1``,
``fillerRules=true``)                                ``AFil.b``, ``AFil.i``, ``GFil.a``, ``GFil.b``,
                                                     ``GFil.c``, ``GFil.f`` and ``GFil.j`` among them
=========================================  ========  ====================================================

Density map of the partition
----------------------------

``make fill-density-partition`` (``build/fill/density/port_partition.txt``). The deck's 800 um windows start at the
chip's lower left, so on a partition 749.76 um wide both windows reach 200 um past its left edge. The deck drops
every window that is not wholly inside the chip, so it checks no window rule at this level. The map gives the
coverage of the chip's part of each window:

==========  =========  =========  ============
Rule        Layer      Limit %    Figure %
==========  =========  =========  ============
AFil.g      Activ      min 35     40.24
AFil.g2     Activ      min 25     39.44 (window)
AFil.g3     Activ      max 65     39.67 (window)
GFil.g      GatPoly    min 15     20.67
M1.j        Metal1     min 35     35.55
M2.j        Metal2     min 35     36.08
M3.j        Metal3     min 35     35.24
M4.j        Metal4     min 35     42.43
M5.j        Metal5     min 35     47.05
M1Fil.h     Metal1     min 25     35.44 (window)
M2Fil.h     Metal2     min 25     34.32 (window)
M3Fil.h     Metal3     min 25     33.89 (window)
M4Fil.h     Metal4     min 25     37.59 (window)
M5Fil.h     Metal5     min 25     42.72 (window)
TM1.c       TopMetal1  min 25     30.50
TM2.c       TopMetal2  min 25     **0.00** (no shapes)
==========  =========  =========  ============

No layer is over its maximum (``AFil.g1``, ``Mn.k``, ``MnFil.k``, ``TM1.d``, ``TM2.d``). The global figures equal
the kit's density deck's log to the hundredth.

The kit's density deck ran on an earlier top GDS of this fill with ``AFil_g2`` and ``MFil_h`` set to 100%, so that
every window is reported. It reported the same 21 windows as the map, and the same worst window and value for each
window rule.

Top
---

The fill stage fills the clock ECO's top (``make fill-views``). Its metal fill keeps off the nets of every path
within 0.7 ns of setup at the slow corner or 0.05 ns of hold at the fast one (398 nets). The first fill kept only
the 0.35 ns of release 1.3 (49 nets on the clock ECO's layout), and flat timing with the fill joined to ground
then read -0.086 ns of setup on the input ``config_data[9]``, a long net behind small buffers at +0.406 ns without
fill. With the wider list the top's setup with grounded fill is +0.178 ns (below).

::

   fill: 59362 shapes taken off around clock and critical wires
   fill: Metal1 84624 shapes / Metal2 58289 / Metal3 33868 / Metal4 47498 / Metal5 38313 / TopMetal1 1727
   fill: the router's check finds no violation
   base_fill: 12004 Activ tiles (218964.4 um2), 2362 GatPoly bars (16963.7 um2)
   base_fill: density after: Activ 40.94% (AFil.g 35.00%), GatPoly 20.67% (GFil.g 15.00%)

``make fill-density-top`` on the filled top (``build/fill/density/belukha_fce.txt``, 25 minutes), over the whole die
with the filled partitions inside it:

==========  =========  =========  ================  =======================
Rule        Layer      Limit %    Release 1.3 %     Release 1.4 %
==========  =========  =========  ================  =======================
AFil.g      Activ      min 35     **33.06**         40.94
AFil.g2     Activ      min 25                       40.10 (worst window)
AFil.g3     Activ      max 65                       42.23 (worst window)
GFil.g      GatPoly    min 15     20.15             20.67
M1.j        Metal1     min 35     35.93             35.90
M2.j        Metal2     min 35     37.10             36.96
M3.j        Metal3     min 35     35.94             35.64
M4.j        Metal4     min 35     41.69             41.04
M5.j        Metal5     min 35     45.00             44.66
M1Fil.h     Metal1     min 25                       34.96 (worst window)
M2Fil.h     Metal2     min 25                       34.69 (worst window)
M3Fil.h     Metal3     min 25                       33.30 (worst window)
M4Fil.h     Metal4     min 25                       36.62 (worst window)
M5Fil.h     Metal5     min 25                       39.64 (worst window)
M1Fil.k     Metal1     max 75                       37.45 (worst window)
M5Fil.k     Metal5     max 75                       52.91 (worst window)
TM1.c       TopMetal1  min 25     28.51             28.33
TM2.c       TopMetal2  min 25     59.06             59.06
==========  =========  =========  ================  =======================

Every rule passes over the die. The metal layers lose a few tenths of a point against release 1.3, because the
wider list keeps more fill off. The table by region shows where the die loses Activ:

====================================  =========  ==========  ========  =========  ==========
Region                                Area um2   Activ um2   Activ %   vs 35%     Fillable
====================================  =========  ==========  ========  =========  ==========
Partition (each of four, filled)      899,712    362,071     40.24     47,172     44
SRAMs                                 285,338    105,566     37.00     5,698      58
Filler cells ``sg13g2_fill_8``        419,721    120,846     28.79     -26,057    0
Filler cells ``sg13g2_fill_4``        36,317     9,576       26.37     -3,135     0
Filler cells ``sg13g2_fill_2``        16,765     3,607       21.52     -2,260     0
Filler cells ``sg13g2_fill_1``        11,381     1,787       15.70     -2,197     0
Logic cells                           340,639    146,406     42.98     27,183     0
Free of cells, outside the channels   242,990    172,870     71.14     87,824     0
Free of cells, in the channels        72,576     47,963      66.09     22,561     0
Die                                   5,024,577  2,056,907   40.94     298,305    232
====================================  =========  ==========  ========  =========  ==========

The die loses density in its filler cells, 33,650 um2 below 35%, most of it in ``sg13g2_fill_8``, where no filler
tile may lie. The free area is filled to 71% and, in the channels between the partitions, to 66%, and the rules
leave 232 um2 that a tile could still take. The die is 298,305 um2 over ``AFil.g``, so chip integration needs to add
no Activ for the block (``doc/integration.rst``, Fill and density).

Sign-off of the filled layouts
------------------------------

In the working build folder, one run at a time:

::

   SIGNOFF OPEN port_partition_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
     fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (374.88, 600.00) in port_partition
   SIGNOFF PARTIAL port_partition_fill_decks (not signed off): 2 passed (drc, lvs)
   PASS  drc          3 of 3 items passed, 1039 s
   OPEN  levels       0 of 1 items passed
           fail port_partition: build/signoff/port_partition_fill/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN belukha_fce_fill (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

``AFil.g`` left ``signoff/pending`` at both levels. The partition's fill sign-off stays open on ``TM2.c`` alone, and
the top's on ``levels``, which waits for the partition's run. The top's run was made with ``--record``, since the
clock ECO moved its setup figure more than the 2% that the record check allows.

Timing with fill
----------------

``make fill-view fill-timing`` on the extraction with the fill joined to ground, against the same sessions on the
extraction without fill (``make fill-timing-unfilled``), both at sign-off's scale:

==================================  ========================  ========================
Figure                              Without fill              With grounded fill
==================================  ========================  ========================
Setup, func and bist slow           +0.244 ns                 +0.178 ns
Setup, capture slow                 +0.244 ns                 +0.179 ns
Hold, func and bist fast            +0.083 ns                 +0.062 ns
Hold, capture fast (``tdo``)        +0.052 ns                 +0.068 ns
Hold, shift fast                    +0.073 ns                 +0.076 ns
``clk`` spread over all flops       0.541 ns                  0.555 ns
``clk`` spread, fast                0.309 ns                  0.315 ns
Shift phases apart, least (slow)    4.465 ns                  4.454 ns
Shift phases apart, least (fast)    4.699 ns                  4.693 ns
==================================  ========================  ========================

Every target is met on both bounds. The ``clk`` spread with fill runs from the top's earliest flop at 2.139 ns to
``u_port3``'s latest at 2.694 ns, which the partition's fill on its clock leaves makes 0.076 ns later than without
fill. The hold share and the shift IR drop, which read no parasitics, are in ``runs/release-1.4.rst``.

Negative cases
--------------

=============================  ======  =============================================================================
Target                         Time    Result
=============================  ======  =============================================================================
``make base-fill-negative``    3 s     Stops on a rule file without ``AFil_c1`` and on a deck without the
                                       ``AFil.b`` check, and writes no GDS
``make fill-density-negative`` 3 s     Stops on a density deck whose ``AFil.g2`` is renamed: "the density deck's
                                       rules differ from the map's"
``make fill-negative``         5 s     Unchanged, refused (the router's check finds 150 violations)
=============================  ======  =============================================================================

Not checked
-----------

- The kit's main and extra decks ran on the filled partition with KLayout directly, but on the top only as
  sign-off runs them (without the extra rules).
- At partition level the kit's deck checks no window rule, because no 800 um window fits inside the partition.
- Floating fill is not extracted (``signoff/pending``, ``fill-parasitics``).
- ``TM2.c`` stays open in the partition, as in release 1.3.
