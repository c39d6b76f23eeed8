Release 1.2
===========

Release 1.2 is the test-mode ECO of ``runs/eco-dft-1.rst`` (run 15) on the layouts of release 1.1, with the
stuck-at patterns of its netlists (``runs/atpg-1.rst``). It is not signed off: ``signoff run --release`` fails on
the partition's mutant count and on the top's ECO size goals, and the block's and the top's stuck-at test coverage
miss their targets after three attempts. ``signoff/pending`` lists each miss with its figure and cause.

Clean-checkout run
------------------

``2ee94e1`` was cloned into a new folder with an empty build folder, and ``make signoff`` ran there in one go.
While it ran, the checkout was advanced to ``d5a7b04`` and then ``f0c58a8``: those commits changed the hand-off
rule, the pictures, the documents, ``signoff/pending`` and the planted-fault run (the undetected faults in
groups, the negative case at a named output), which the run reached only after the advance. No input of a
layout or of a sign-off configuration's checks changed. ``signoff run --release`` on both 1.2 configurations and
``make handoff`` then ran in the same folder.

==============================================================  ========  ==============================================
Command                                                         Time      Result
==============================================================  ========  ==============================================
``make signoff``                                                204 min   exit 2: releases 1.0 and 1.1 pass; the 1.2
                                                                          sign-offs are open, and flat-timing,
                                                                          clock-targets and atpg-coverage miss
``signoff run signoff/port_partition_dft.toml --release -j 6``  8 min     SIGNOFF FAIL: mutants (24 of 30, 26 needed)
``signoff run signoff/belukha_fce_dft.toml --release -j 6``     11 min    SIGNOFF FAIL: levels (the partition), goals
                                                                          (cells added 722 of 535, nets rerouted 1,717
                                                                          of 1,486)
``make handoff``                                                3 min     28 files and the manifest from the 1.2
                                                                          layouts, at ``b80f98e``, clean tree
==============================================================  ========  ==============================================

The release runs ran beside the clean run's pattern simulations, which are no sign-off. Every layout that
``make signoff`` rebuilt equals the one built in the project's folder: the final netlists and DEFs of all six
levels had the same SHA-256 (for example ``72e32e36b7c7`` and ``1e7d7e1393ac`` for the 1.2 netlists, ``f96a525b339c``
and ``8d991b1b19c7`` for the 1.2 DEFs), and the pattern file and the fault sample equal the project folder's
(``f38ddd6d39c3`` and ``011eb57a007a``).

Verdicts and own checks of ``make signoff``, in the order they ran:

::

   SIGNOFF PASS port_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 31 passed; not applicable: frozen, rebuilt, faults
   check_floorplan: 106 passed, 0 failed; flowcheck-taps-negative: both bad layouts refused
   sim-scan: SCAN PASS, sim-bist: BIST PASS, sim-reset rtl and netlist: RESET PASS
   sim-gate-bench, sim-gate-chip: every run passed; sim-bist-map: 16 of 16
   flat-timing, clock-targets, hold-buffers: every target met
   ir_shift: port_partition PASS, worst 4.78 mV of 9.00 mV; belukha_fce PASS, worst 4.84 mV of 15.00 mV
   SIGNOFF PASS port_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS belukha_fce_eco: 32 passed; not applicable: rebuilt, faults
   check_floorplan: 171 and 195 passed, 0 failed; flowcheck-spares-negative: refused
   flat-timing, clock-targets, hold-buffers: every target met
   sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip, sim-bist-map: pass
   ir_shift: port_partition PASS, worst 4.78 mV; belukha_fce PASS, worst 4.86 mV
   SIGNOFF OPEN port_partition_dft (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN belukha_fce_dft (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
   check_floorplan: 171 and 195 passed, 0 failed
   flat-timing: 1 targets missed (capture, fast, hold -0.011 ns at tdo)
   clock-targets: 1 targets missed (clk spread 0.631 ns of 0.6 ns over all flops, slow)
   hold-buffers: every target met
   sim-scan: SCAN PASS, sim-bist: BIST PASS, sim-reset rtl and netlist: RESET PASS
   sim-gate-bench, sim-gate-chip: every run passed; sim-bist-map: 16 of 16
   ir_shift: port_partition PASS, worst 4.78 mV; belukha_fce PASS, worst 4.90 mV
   atpg: patterns 4362 (1 chain test, 4348 capture, 13 reset; 6612 before compaction)
   atpg: tester_time_ms 38.22 (shift phases at 50 MHz, 435 shift cycles of 20 ns per load)
   atpg-negative: refused, chain 0 position 0 does not shift
   sim-atpg-serial: ATPG PASS 32 patterns, 547661 bits (43 s)
   sim-atpg: ATPG PASS 4361 patterns, 75276674 bits (1707 s)
   sim-atpg-faults: PASS: 70 faults, 50 expected detected and 20 undetected, 70 as expected
   sim-atpg-negative: the planted fault failed as it must (pattern 1, output queue2_data[13])
   atpg-coverage: block 97.452% against 98%, MISSED
   atpg-coverage: top 96.151% against 97%, MISSED
   atpg-coverage: u_port0 to u_port3 97.755% to 97.759% against 97%, met

``make signoff`` ends with a failure, as it must while the 1.2 misses stand: the two 1.2 sign-offs are open, two
own checks of the 1.2 layouts miss, and the block's and the top's coverage miss their targets. Releases 1.0 and 1.1
pass every sign-off and own check again. The planted-fault sample ran its three groups of undetected faults first
(14, 14 and 26 minutes) and then the 50 detected faults, two at a time.

Hand-off
--------

``make handoff`` ran after ``make signoff`` in the same folder, with the checkout advanced to ``b80f98e``, which
changed only documents and the run table. It wrote 28 files and the manifest: for each level the GDS, LEF,
Liberty at three corners, netlist, SPEF and four SDC files, each read back in a fresh timer session and timed
without a warning; the scan chain description; the scan and BIST simulation summaries; and the stuck-at
patterns, the tester's pin constraints and the fault report. The manifest names the 1.2 layouts
(``build/port_partition_dft``, ``build/belukha_fce_dft``) on its ``layouts`` line, and its netlists are
``72e32e36b7c7`` (partition) and ``1e7d7e1393ac`` (top).

What is open
------------

- The partition's mutant count: 24 of 30, 26 needed. Two survivors live in logic that only scan observes (the
  fold in ``u_bitmap``) or that the pins cannot tell apart (the exchange table's address bit 0 inverted
  everywhere), four are known from release 1.0 (``runs/partition-mutants-3.rst``).
- The top's ECO size goals: 722 cells added of 535 and 1,717 nets rerouted of 1,486, because the flow reads the
  top's long nets over the partitions heavier than sign-off and its repair adds buffers that sign-off does not
  need (the flow's slack on the top's ECO paths is up to 124 ps below sign-off's).
- Stuck-at test coverage: block 97.45% (98% needed), top 96.15% (97% needed); each partition 97.76% meets its
  97%.
- The 1.2 layouts' ``clk`` spread over all flops (0.631 ns of 0.6 ns) and the ``tdo`` hold in capture (-0.011
  ns), both from the partition's clock insertion, which the ECO's rerouting made 35 ps longer.
- As in release 1.1: density without fill, transition coverage not measured, no metal-only fix tried on the
  spares.
