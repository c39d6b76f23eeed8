Release 1.3
===========

Release 1.3 ships the signed-off layouts of release 1.1 with fill (``runs/fill-1.rst``) and the stuck-at patterns
of their netlists from the corrected generator (``runs/atpg-2.rst``). It changes no RTL, cell or signal wire: the
filled netlists equal the 1.1 netlists (``5f9d064f7b74`` for the partition and ``bad589201b8d`` for the top), and the
fill sign-offs hold every cell, pin and wire to the 1.1 final DEFs in their ``[frozen]`` tables. It is not signed
off. The kit's global Activ density stays under its minimum at both levels and TopMetal2 in the partition, the
project's own ``clk`` spread and the ``tdo`` hold in capture miss on the filled layouts, the block's and the top's
stuck-at coverage miss their targets, and one planted fault cannot be shown in simulation. ``signoff/pending`` lists
each miss with its figure and cause.

Clean-checkout run
------------------

Commit ``5093c66`` was cloned into a new folder with an empty build folder, on a machine whose build cache was
empty too, and ``make signoff`` ran there in one go, from 14:16 to 15:57 UTC (101 minutes). It rebuilt release 1.0
at both levels from synthesis to GDS, the 1.1 ECO and the fill stage, and ran the stuck-at patterns beside the
sign-offs.

Two faults of the make targets came out of it, and ``e015d43`` fixes both:

- The partition's run of the main rules and LVS without density, from which the top's DRC and LVS take the
  partition's GDS as clean, ran the full fill configuration with ``-D density=off``. Its pending density rows then
  had nothing under them, which the sign-off command fails ("remove the row"), so the top found no clean run of the
  partition's GDS: its LVS refused the partition, and its DRC checked inside it and counted 10,240 off-grid
  ``metal1_pin`` shapes of the kit's SRAM layout. The run now has a configuration of its own,
  ``signoff/port_partition_fill_decks.toml``.
- The floorplan check of the filled partition looked for a chain file in the fill stage's folder. It now reads the
  ECO's, which fill does not change.

After ``e015d43`` was pulled into the same folder, the partition's decks run, the top's fill sign-off, the floorplan
check of the filled layouts, the timing of the filled layouts on the extraction without fill, ``make handoff`` and
both ``--release`` runs ran there, one sign-off at a time.

==================================================================  ========  ==========================================
Command                                                             Time      Result
==================================================================  ========  ==========================================
``make signoff`` at ``5093c66``                                     101 min   exit 2: releases 1.0 and 1.1 pass; the
                                                                              fill sign-offs and checks open (below)
``make flowcheck-fill``                                             1 min     check_floorplan: 171 and 195 passed
``signoff run signoff/port_partition_fill_decks.toml``              7 min     SIGNOFF PARTIAL: drc and lvs passed
``--only drc,lvs -j 8``
``signoff run signoff/belukha_fce_fill.toml -j 8``                  18 min    SIGNOFF OPEN: drc (AFil.g), levels
``make fill-timing-unfilled``                                       7 min     the figures without fill; ``clk``
                                                                              spread 0.647 ns, missed
``make handoff``                                                    1 min     28 files and the manifest from the
                                                                              filled layouts, at ``e015d43``, clean
                                                                              tree
``signoff run signoff/port_partition_fill.toml --release -j 8``     21 min    SIGNOFF FAIL: drc (AFil.g, TM2.c), as a
                                                                              release allows nothing open
``signoff run signoff/belukha_fce_fill.toml --release -j 8``        16 min    SIGNOFF FAIL: drc (AFil.g), levels (the
                                                                              partition's release run)
``bash .ci/run`` in another new clone of ``e015d43``, empty         11 min    7 passed, 0 failed
``HOME``
==================================================================  ========  ==========================================

Verdicts and own checks, in the order they ran:

::

   SIGNOFF PASS port_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 31 passed; not applicable: frozen, rebuilt, faults
   check_floorplan: 106 passed, 0 failed; flowcheck-taps-negative: both bad layouts refused
   sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip, sim-bist-map: pass
   flat-timing, clock-targets, hold-buffers: every target met
   ir_shift: port_partition PASS, worst 4.78 mV of 9.00 mV; belukha_fce PASS, worst 6.43 mV of 15.00 mV
   SIGNOFF PASS port_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS belukha_fce_eco: 32 passed; not applicable: rebuilt, faults
   check_floorplan: 171 and 195 passed, 0 failed; flowcheck-spares-negative: refused
   sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip: pass; sim-bist-map: 16 of 16
   flat-timing, clock-targets, hold-buffers: every target met (clk spread 0.565 ns, flow's extraction)
   ir_shift: port_partition PASS, worst 4.78 mV; belukha_fce PASS, worst 6.45 mV
   SIGNOFF OPEN port_partition_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL port_partition_fill (not signed off): 1 passed; failed: drc   <- -D density=off, fixed in e015d43
   SIGNOFF FAIL belukha_fce_fill (not signed off): 29 passed; failed: drc, lvs; open: levels   <- the same cause
   fill-netlists: port_partition 5f9d064f7b74, belukha_fce bad589201b8d, as the ECO's
   flowcheck-fill: no chain file in the fill folder   <- fixed in e015d43
   fill-negative: refused
   flat-timing: 1 targets missed (capture fast hold -0.019 ns, tdo)
   clock-targets: 1 targets missed (clk spread 0.717 ns over all flops, slow)
   hold-buffers: every target met; ir_shift: PASS, worst 4.78 mV and 6.45 mV
   atpg: patterns 3207 (3 chain tests, 3185 capture, 19 reset; 5194 before compaction)
   atpg-negative, atpg-classes-negative: refused
   sim-atpg-serial: ATPG PASS (49 s); sim-atpg: ATPG PASS (669 s); sim-atpg-unmasked: refused
   sim-atpg-faults: FAIL: 70 faults, 69 as expected, not as expected: 26
   sim-atpg-faults-negative, sim-atpg-negative: refused, failed as they must
   atpg-coverage: block 96.889% against 98%, MISSED; top 95.126% against 97%, MISSED
   atpg-coverage: u_port0 to u_port3 97.312% to 97.316% against 97%, met

Then, at ``e015d43``:

::

   SIGNOFF PARTIAL port_partition_fill_decks (not signed off): 2 passed
   SIGNOFF OPEN belukha_fce_fill (not signed off): 30 passed; open: drc, levels; not applicable: rebuilt, faults
   check_floorplan: 171 passed, 0 failed; check_floorplan: 195 passed, 0 failed
   handoff: MANIFEST lists 28 files at e015d43491ff (clean tree)

Both ``--release`` runs fail on exactly the rows that ``signoff/pending`` lists, and on nothing else:

::

   FAIL  drc          3 of 5 items passed, 290 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (374.88, 600.00) in port_partition
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (374.88, 600.00) in port_partition
   SIGNOFF FAIL port_partition_fill (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults
   FAIL  drc          3 of 4 items passed, 965 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1584.96, 792.54) in belukha_fce
   FAIL  levels       0 of 1 items passed, 0 s
           fail port_partition: .../signoff/port_partition_fill_release/report.json says FAIL
   SIGNOFF FAIL belukha_fce_fill (not signed off): 30 passed; failed: drc, levels; not applicable: rebuilt, faults

CI passed in 11 minutes, with its steps as ``scripts/ci.sh`` lists them: the testbench sign-off of release 1.0 (225
s) and of the ECO's copy (198 s), the partition's unit testbench (122 s), the partition flow through placement with
equivalence, early sign-off of both levels (77 s) and the top's floorplan check.

Every layout of the clean run equals the one built in the project's folder before: the fill stage placed the same
shapes on every layer, base-layer fill gave the same densities, and the pattern file and sample have the same
SHA-256 (``ee517bee99a7`` and ``c3cceadc05b2``). The shipping files of the run:

================================================  ================
File                                              SHA-256
================================================  ================
``build/port_partition_fill/final.def``           ``3c8003b3707c``
``build/belukha_fce_fill/final.def``              ``7f6d1e4a6262``
``build/port_partition_fill/port_partition.gds``  ``fd268df8f981``
``build/belukha_fce_fill/belukha_fce.gds``        ``a33719f66220``
================================================  ================

What was not run
----------------

- The kit's extra DRC rules ran on the partition's fill sign-off and not on the top's, whose design has over 10,000
  cells (as at every release).
- Floating fill is not extracted (``fill-parasitics`` in ``signoff/pending``): timing with fill is read on an
  extraction that joins the fill to ground, as an upper bound.
