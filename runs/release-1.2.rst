Release 1.2
===========

Release 1.2 is the test-mode ECO of ``runs/eco-dft-1.rst`` on the layouts of release 1.1 (run 15's partition and
run 16's top), with the stuck-at patterns of its netlists (``runs/atpg-1.rst``). It is not signed off:
``signoff run --release`` fails on the partition's mutant count and on the top's ECO size goals, the block's and
the top's stuck-at test coverage miss their targets after three attempts, the ``clk`` spread over all flops misses
the project's own target, and the planted-fault sample has four exceptions. ``signoff/pending`` lists each miss
with its figure and cause.

Clean-checkout run
------------------

``2cc9cf9`` was cloned into a new folder with an empty build folder, and ``make signoff`` ran there in one go.
``signoff run --release`` on both 1.2 configurations and ``make handoff`` then ran in the same folder.

==============================================================  ========  ==============================================
Command                                                         Time      Result
==============================================================  ========  ==============================================
``make signoff``                                                119 min   exit 2: releases 1.0 and 1.1 pass; the 1.2
                                                                          sign-offs are open, clock-targets and
                                                                          atpg-coverage miss, and the planted-fault
                                                                          sample was stopped (below)
``signoff run signoff/port_partition_dft.toml --release -j 6``  8 min     SIGNOFF FAIL: mutants (24 of 30, 26 needed)
``signoff run signoff/belukha_fce_dft.toml --release -j 6``     11 min    SIGNOFF FAIL: levels (the partition), goals
                                                                          (cells added 596 of 535, nets rerouted 1,539
                                                                          of 1,486)
``make handoff``                                                4 min     28 files and the manifest from the 1.2
                                                                          layouts, at ``2cc9cf9``, clean tree
==============================================================  ========  ==============================================

Every layout that ``make signoff`` rebuilt equals the one built in the project's folder: the final netlists and
DEFs of all six levels had the same SHA-256 (for example ``72e32e36b7c7`` and ``2912642d00e6`` for the 1.2
netlists, ``f96a525b339c`` and ``f48af38c3b34`` for the 1.2 DEFs), and so did the pattern file and the fault sample
(``e7b977f0f56f`` and ``fe08953d5ee7``).

The planted-fault sample (``sim-atpg-faults``) was stopped in the clean run as soon as it started. At ``2cc9cf9``
it ran every member of a failed group through all patterns, about 20 minutes each, and the project's folder had
already found groups of 13 and 4 faults failing, which would have added about two and a half hours to the run.
``f8083d4`` narrows a failed group down instead (chain tests alone after a failed chain test, halves after failed
patterns), and the sample ran with it in the project's folder, on the same netlists, patterns and sample. Every
other check of ``make signoff`` ran to its end.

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
   flat-timing: every target met
   clock-targets: 1 targets missed (clk spread 0.624 ns of 0.6 ns over all flops, slow)
   hold-buffers: every target met
   sim-scan: SCAN PASS, sim-bist: BIST PASS, sim-reset rtl and netlist: RESET PASS
   sim-gate-bench, sim-gate-chip: every run passed; sim-bist-map: 16 of 16
   ir_shift: port_partition PASS, worst 4.78 mV; belukha_fce PASS, worst 4.90 mV
   atpg: patterns 4378 (1 chain test, 4364 capture, 13 reset; 6662 before compaction)
   atpg: tester_time_ms 38.36 (shift phases at 50 MHz, 435 shift cycles of 20 ns per load)
   atpg-negative: refused, chain 0 position 0 does not shift
   sim-atpg-serial: ATPG PASS 32 patterns, 547661 bits (44 s)
   sim-atpg: ATPG PASS 4377 patterns, 75552830 bits (1071 s)
   sim-atpg-faults: stopped (Terminated)
   sim-atpg-negative: the planted fault failed as it must (pattern 4, chain 5 bit 170)
   atpg-coverage: block 97.455% against 98%, MISSED
   atpg-coverage: top 96.169% against 97%, MISSED
   atpg-coverage: u_port0 to u_port3 97.755% to 97.759% against 97%, met

``make signoff`` ends with a failure, as it must while the 1.2 misses stand. Releases 1.0 and 1.1 pass every
sign-off and own check again.

Planted-fault sample
--------------------

``make dft-atpg``'s planted-fault sample ran in the project's folder at ``f8083d4`` on the netlists, patterns and
sample of the clean run (same SHA-256), four runs at a time, in 127 minutes (``runs/atpg-1.rst``):

::

   sim-atpg-faults: FAIL: 70 faults, 50 expected detected and 20 undetected, 66 as expected, not as expected: 50 51 62 65

All 50 detected faults fail at a named bit. Four of the 20 undetected ones fail too: fault 51 breaks the chain
test, which the generator's chain-test model misses, and faults 50, 62 and 65 let an SRAM's output reach a scan
flop, which the generator takes as unknown and simulation does not. Fault 51 also shows that the generator calls
1,291 testable ``SCE`` faults redundant, which puts the reported test coverage up to 0.29 points too high for the
block and 0.48 for the top (``runs/atpg-1.rst``). The negative case (``sim-atpg-negative``) and the coverage report ran in
both folders with the same result.

Hand-off
--------

``make handoff`` ran after the release runs in the same folder, at ``2cc9cf9`` with a clean tree. It wrote 28
files and the manifest: for each level the GDS, LEF, Liberty at three corners, netlist, SPEF and four SDC files,
each read back in a fresh timer session and timed without a warning; the scan chain description; the scan and
BIST simulation summaries; and the stuck-at patterns, the tester's pin constraints and the fault report. The
manifest names the 1.2 layouts (``build/port_partition_dft``, ``build/belukha_fce_dft``) on its ``layouts`` line,
and its netlists are ``72e32e36b7c7`` (partition) and ``2912642d00e6`` (top).

What is open
------------

- The partition's mutant count: 24 of 30, 26 needed. Two survivors change only values that scan alone can check
  (a fold bit in ``u_bitmap``, and the exchange table's address while it is held between accesses), four are
  known from release 1.0 (``runs/partition-mutants-3.rst``).
- The top's ECO size goals: 596 cells added of 535 and 1,539 nets rerouted of 1,486, after three layouts. The
  copied fold cones need repair on the global routes beyond what the goals allow.
- Stuck-at test coverage: block 97.46% (98% needed), top 96.17% (97% needed); each partition 97.76% meets its
  97%. With the 1,291 ``SCE`` faults that the generator wrongly calls redundant counted as undetected: 97.17%,
  95.69% and at least 97.51%.
- The planted-fault sample: 66 of 70 as expected, four undetected faults that fail (above).
- The ``clk`` spread over all flops, 0.624 ns of 0.6 ns, from the partition's clock trunks that its ECO rerouted.
- As in release 1.1: density without fill, transition coverage not measured, no metal-only fix tried on the
  spares.
