ECO 1: the exchange close
=========================

The change
----------

Release 1.1 closes an exchange with its last frame: a frame that ends with
EOFt, has F_CTL Last_Sequence set, passes its CRC and is steered with reason
0, 2 or 3 writes its way invalid and without the bitmap when its update
commits (``doc/interface.rst``, Closing an exchange). It was made as an ECO on
the routed 1.0 databases of both levels. The released RTL and scripts are
unchanged, and ``make`` still builds release 1.0 from them. The RTL change is
``eco/01_rtl.patch`` (the parser keeps Last_Sequence, the lookup buffer marks
the close, and the pending update forwards and writes its way closed), the
reference model, Murphi models and testbench follow in ``eco/02`` to ``04``.
The review of the change before its RTL is in ``doc/design_review.rst`` (E1
to E5), its cases in ``runs/eco-cases.rst``, and the models in
``doc/models.rst``.

The top's RTL is unchanged. Its ECO takes the partition's new views, adds its
spare cells and repairs against the views.

The cone against its budget
---------------------------

``scripts/eco_cones.py`` compares the released and the patched synthesis
endpoint by endpoint and copies the cones of what changed into the routed
partition (``doc/flow.rst``, ECO of release 1.1). Its report
(``build/port_partition_eco/cones.rpt``) and the sign-off's ``frozen`` figures
of the final partition run:

==============================================  ===========  ==========
Figure                                          Budget       Measured
==============================================  ===========  ==========
Endpoints whose function changed                             6
New registers (scan flops, one a chain)                      8
Cone cells copied                                            72
Cone inputs, of them nets of the released logic              78, 37
Cells added (with 192 spare and tie cells)      350          313
Cells removed                                   13           13
Cells resized, cells moved                      0            0, 0
Nets rerouted                                   608          455
==============================================  ===========  ==========

The partition's chains hold 430 or 431 flops, one new register each.

The pictures mark, on each level's ECO layout, the cells that the ECO added in
red, its spare and tie cells in blue, and the released cells that it removed
in yellow (``make picture-eco``, from the final DEFs of the clean release run
of 1.1, ``runs/release-1.1.rst``; filler and decap cells are left out). In the
partition, 121 cells were added and 192 spare and tie cells stand in twelve
clusters; the 13 removed cells lay together where the cone's new logic now
sits. At the top, 15 cells were added, all of them repair buffers (11 for
setup, 2 for slew, 2 for hold) beside the partitions' north and south edges,
and 128 spare and tie cells stand in eight clusters, four along each long
edge:

.. image:: ../doc/images/port_partition_eco.png
   :width: 320

.. image:: ../doc/images/belukha_fce_eco.png
   :width: 600

How it got there
----------------

The first patch method copied each changed endpoint's whole fan-in cone from
the patched synthesis (224 cells) and placed each cell at the mean of the pins
it connects to. Its layout routed clean and passed every check but two in
partition ECO run 1: setup missed by 0.107 ns at the slow corner, on a copied
cone path from ``u_buffer.reply_permit_q`` to the new
``u_exchange.u_pending.slot_close[0]``, where the flow had read +0.469 ns, and
the mutant draw caught 24 of 30 before the testbench had its close cases:

::

   fail setup/func/slow_1p08V_125C: -0.10696 ns (at least 0), u_buffer.reply_permit_q$_DFF_PN0_/Q to u_exchange.u_pending.slot_close[0]$_DFFE_PN0P_/D; 1 of 7436 endpoints miss, by 0.107 ns in all
        1   91.6791    1.2017    1.0668    4.1099 ^ eco_cell_55/Y (sg13g2_a22oi_1)
        1   77.2834    1.0264    1.0563    6.7597 ^ eco_cell_71/Y (sg13g2_a22oi_1)

Single weak gates drove 78 to 92 fF of wire between cone cells placed far
apart, and sign-off's slow corner takes 1.12 times the extracted capacitance,
which put it 0.58 ns below the flow on this path (about 0.25 ns on released
paths). Repair of the ECO's own paths to a 0.6 ns margin met timing (+0.292
ns) but added 521 cells against the first method's budget of 501, and pulling
the new cells together before legalizing brought that to 498 with only
+0.023 ns. The patch method was then changed: the cone walk stops at every
net whose values over the same random inputs equal those of a released net
that the database still holds, so only new logic is copied (71 cells). The
equivalence check of the first layout so made refused it, because a rare
enable had been taken for another:

::

   fail registers: 1 of 3442 registers' next states differ from the synthesised netlist: u_parser.lookup_last_sequence

A net is now matched only if each value occurs at least 64 times among 4,096
vectors (72 cells), and the budget above was derived from that cone report.
Note that it was written after the matched method's first layout had been
built once (312 cells added), so it is not a prediction made blind.
Last, the new registers had taken their neighbours' clock leaves, and one lay
far from its leaf buffer: the flat clock check read a clk spread of 0.636 ns
(limit 0.6). Each new register now takes the nearest leaf of its tree with
room under the fanout limit (0.565 ns).

==================================  ==========  ============  ==========
Partition run                       Setup       Cells added   Verdict
==================================  ==========  ============  ==========
1, whole cones, no margin           -0.107 ns   483           FAIL
2, margin 0.6 ns                    +0.292 ns   521           goal missed
3, cells pulled together            +0.023 ns   498           timing only
4, matched logic                    (refused by equivalence)   FAIL
final, matched at 64 of 4,096       +0.299 ns   313           PASS
==================================  ==========  ============  ==========

Runs 2 and 3 were judged with ``--only timing,frozen,goals,placement``.

Sign-off and own checks
-----------------------

Both ECO configurations passed whole sign-off runs with ``--record``
(``signoff/port_partition_eco.toml``, then ``signoff/belukha_fce_eco.toml``,
``-j 8``): **SIGNOFF PASS** for ``port_partition_eco`` (30 passed) and for
``belukha_fce_eco`` (31 passed, ``levels`` on the partition's ECO GDS). The
project's own checks ran on the ECO layouts through ``make eco-checks``:

::

   check_floorplan: 171 passed, 0 failed            (partition, with --spares)
   check_floorplan: 195 passed, 0 failed            (top, with --spares)
   flowcheck-spares-negative: the layout without cluster r1c1 was refused
   flat-timing: every target met
   clock-targets: every target met
   hold-buffers: every target met
   sim-scan: SCAN PASS                              (40 chains, spare flops on none)
   sim-bist: BIST PASS
   sim-reset rtl: RESET PASS, sim-reset netlist: RESET PASS
   sim-gate-bench: every run passed on the top's final netlist
   ir_shift: port_partition PASS, worst 4.78 mV of 9.00 mV at 1.25 times the func power
   ir_shift: belukha_fce PASS, worst 4.86 mV of 15.00 mV at 1.25 times the func power

Before and after
----------------

======================================  =====================  =====================
Figure                                  Release 1.0            ECO
======================================  =====================  =====================
Partition setup, slow                   +0.300 ns              +0.299 ns
Partition hold, fast                    +0.118 ns              +0.115 ns
Partition sign-off IR drop (VDD)        0.040%                 0.040%
Partition power (workload, typical)     16.0 mW                16.08 mW
Partition mutants, all and control      26/30, 16/20           26/30, 17/20
Partition coverage, lines and branches  99.40%, 98.46%         99.42%, 98.49%
Partition hold buffers                  2.39%                  2.37%
Top setup, slow (func)                  +0.241 ns              +0.241 ns
Top hold, fast                          +0.110 ns              +0.110 ns
Top sign-off IR drop, VDD and VSS       0.34%, 0.30%           0.34% (4.10 mV), 0.30%
Top power with partitions               83.8 mW                84.1 mW
Top mutants, all and control            27/30, 16/20           27/30, 17/20
Flat timing, worst setup and hold       +0.445, +0.003 ns      +0.444, +0.032 ns
clk spread, slow and fast               0.563, 0.305 ns        0.565, 0.305 ns
Shift phases apart, slow and fast       4.473, 4.713 ns        4.471, 4.713 ns
IR drop at 1.25 x power, own check      4.78, 4.84 mV          4.78, 4.86 mV
Top cells added, removed, nets rerouted                        143, 0, 115 (budget 192, 0, 256)
======================================  =====================  =====================

What failed or was not run
--------------------------

- The ``[frozen]`` tables keep ports, pins, pin order, outline, placement and
  clock tree. They do not keep ``base_layers`` or ``netlist``, which a
  functional ECO changes by its nature.
- The spare cells are not yet used by any fix, so no metal-only change was
  tried on them.
- The kit's density rules are not part of these runs, as in release 1.0.
  They were run afterwards through sign-off's DRC with ``-D density=on``,
  and fail at both levels for want of fill (``runs/density.rst``). The top's
  extra DRC rules on the ECO layout are in ``runs/top-drc-extra.rst``.
- The Murphi models leave out what ``doc/models.rst`` lists (the last data
  frame of a pipeline run never closes; table reads of a closed entry).

Correction of 2026-12-22
------------------------

The ``clk`` spreads in this record (0.636, 0.563 and 0.565 ns) were read on the flow's own extraction, one SPEF
at nominal capacitance for both corners. Sign-off's extraction, at its slow-corner scale of 1.12, reads 0.647 ns on
the final 1.1 layouts, which misses the project's 0.6 ns (``runs/fill-1.rst``). The project's own timing checks
now read sign-off's extraction at each corner's scale wherever they run (``doc/flow.rst``, Parasitics of the
project's checks), and the clock ECO of release 1.4 (``runs/eco-clock-1.rst``) brings the spread within the
target.
