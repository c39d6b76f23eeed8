Release 1.5
===========

Release 1.5 takes the exchange close of release 1.1 and five mends of the interface into the RTL, lays both
levels out again from synthesis with the top's clock delay cell of release 1.4 in the clock stage and Metal5
straps over the partition's core, and fills them. It is not signed off: the partition's fill configuration stays
open on TopMetal2, which the top's straps meet, and the block's and the top's stuck-at coverage miss their
targets. ``signoff/pending`` lists each miss with its figure and cause.

The five faults
---------------

Each case is a testbench run that fails on the RTL of release 1.4 (commit ``0418192``, release 1.0's RTL with
the 1.1 patches folded in) and passes on release 1.5. Sign-off allows twelve runs, so ``interface_cases`` runs
the four as one, with a core reset between them.

======================  ===============================================================  ======================
Run                     On the RTL of release 1.4                                        Release 1.5
======================  ===============================================================  ======================
``valid_low_runts``     ``start inside an open frame``, then the assertion at            pass at 2, 4 and 6
                        ``exchange_pending.sv:314``                                      queue entries
``nine_word_commands``  descriptors on the wrong queue, ``LUN_DENIES 0 before and 0      pass at 2, 4 and 6
                        after eight nine-word commands``                                 queue entries
``bist_traffic``        the assertion ``!lookup_valid || functional`` at                 pass at 2, 4 and 6
                        ``exchange_lookup.sv:502``                                       queue entries
``tap_resets``          47 bench errors: writes lost for ``trst_n`` 0 to 20 ns after     pass
                        Update-DR, reads of zero with error clear for ``rst_n`` 100 to
                        190 ns after it, no BIST start
======================  ===============================================================  ======================

The causes and mends are in the commit ``af2aaf8``. The LUN word still reaches its decision in 10 cycles alone,
and a command behind runts in at most 14, with the lookup buffer at 14 of 16 words (``make runt-command`` and the
bench figures).

Two runs that failed
--------------------

The first ``make signoff`` (at ``ce25823``) failed the partition's sign-off on ``gatesim``: every gate-level run
gave reason 12 to every command. The LUN request reads ``rx_valid`` and ``rx_ctrl[3]`` of word 8 at the
partition's pins, through one gate into a register. Sign-off's gate-level simulator did not carry the bench
class's writes to the pins, made through the virtual interface, into that gate, which kept its time-zero value.
The project's own simulator passed the same netlists (``sim-gate-chip latency``). The testbench already copied
the configuration pins at the falling edge for the same reason. It now also copies the receive pins 1 ns after
the falling edge (``32e20b8``), and the sign-off simulator's build of the netlist passed ``latency``, ``workload``
and ``nine_word_commands`` with it. The same run failed ``design`` on 15 runs (12 allowed) and the outline goal:
the floorplan had sized the partition's width from the new cell area, 754.56 um, which made the die 905,470 um2
against the 900,000 um2 of the RTL freeze. The floorplan now keeps the frozen width of 749.76 um (52.2% starting
utilization, within the 2% tolerance), and stops if the cells outgrow it.

Metal5 straps laid over the rails of their own net met the Metal5 landings of the other net's rail-to-TopMetal1
via stacks, and the router left 556 Metal5 shorts. Laid midway between two rails they route without a violation
(``aacbd21``).

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran at ``4b9b3a1`` in the working build folder, from 13:11 UTC, after
both levels had been built from synthesis. ``--record`` wrote the new figures to ``runs/signoff.csv``, so the
``record`` check had nothing to compare. Both levels were then signed off again without it, at ``8e733d9``, on
the same layouts (16:00 to 16:18 UTC)::

   SIGNOFF PASS port_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 31 passed; not applicable: frozen, rebuilt, faults

::

   SIGNOFF PASS port_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS belukha_fce: 30 passed; not applicable: frozen, rebuilt, faults, record
   check_floorplan: 109 passed, 0 failed; flowcheck-taps-negative: both bad layouts refused
   sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip, sim-bist-map: pass
   flat-timing, clock-targets, hold-buffers, scan-enable-arrival: every target met
   clock func     slow  clk           all       16643    2.218   2.782   0.564  MET
   ir_shift: port_partition PASS, worst 4.50 mV; belukha_fce PASS, worst 6.45 mV
   SIGNOFF OPEN port_partition_fill (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
     fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (374.88, 600.00) in port_partition [open]
   SIGNOFF PARTIAL port_partition_fill_decks (not signed off): 2 passed (drc, lvs)
   SIGNOFF OPEN belukha_fce_fill (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
   fill-netlists: both as the routed levels'; fill-negative: refused
   flat-timing, clock-targets, hold-buffers: every target met (grounded fill)
   clock func     slow  clk           all       16643    2.255   2.846   0.591  MET
   base-fill-negative: refused; fill-density-negative: refused

=============================================  ====================  ====================
Figure                                         Without fill          Grounded fill
=============================================  ====================  ====================
Setup, sign-off (partition, top)               +0.590, +0.278 ns     as without fill
Hold, sign-off (partition, top)                +0.114, +0.115 ns     as without fill
Flat setup, worst (func, slow)                 +0.298 ns             +0.245 ns
Flat hold, worst                               +0.057 ns (``tdo``)   +0.090 ns (``tdo``)
``clk`` spread over all flops, slow            0.564 ns              0.591 ns
Adjacent shift phases, least (slow, fast)      4.503, 4.743 ns       4.489, 4.733 ns
Hold buffers (partition, top)                  1.55%, 1.51%          1.55%, 1.51%
Shift IR (partition, top)                      4.50, 6.45 mV         4.50, 6.45 mV
Functional power (partition, top)              16.43, 87.19 mW
=============================================  ====================  ====================

The ``clk`` spread with grounded fill keeps 0.009 ns of margin. The partitions' own envelope, from the arrival
at their four clock pins, is 2.255 to 2.846 ns, and the top's flops lie inside it (2.338 to 2.779 ns).

Sign-off's extraction still reads no fill: its SPEF of the filled partition equals that of the partition without
fill, apart from the date line, at all three corners, although the DEF holds 200,678 fill shapes.

Density (``make fill-density``): Activ 40.22% in the partition and 40.93% over the die, GatPoly 20.75% and
20.72%, Metal1 to Metal5 35.54% to 48.11% in the partition, TopMetal1 30.50% and 28.50%, TopMetal2 0% in the
partition and 59.06% over the die. Every 800 um window meets its limits, and only TM2.c in the partition misses.

``scan_enable`` reaches its 17,016 loads (16,839 scan-enable pins of flops, 168 clock-gate test enables, the
five clock-mux selects and the phase ring's four resets) at most 6.42 ns after the pin at the slow corner, at
``u_port1/u_buffer.words[2][26]``. The tester's rule of 10 ns before the first shift pulse leaves 5.26 ns, 5 ns
after the last shift pulse 1.76 ns, and 8.33 ns before the capture pulse 1.64 ns.

Stuck-at patterns
-----------------

=====================================  ==========================
Figure                                 Release 1.5
=====================================  ==========================
Patterns                               3,206 (3 chain tests, 3,189 capture, 14 reset)
Tester time, data volume               27.96 ms, 109.81 Mbit
Test coverage, block                   97.02% (98% needed)
Test coverage, top                     95.23% (97% needed)
Test coverage, each partition          97.45% to 97.46% (97% needed)
Serial and parallel pattern runs       pass; the run without the X mask refused
Planted-fault sample                   70 of 70 as expected (below)
=====================================  ==========================

Five planted-fault simulations ran side by side and took up to 11 GB each, and the machine's memory limit stopped
one of them (group g0, patterns 800 to 1599), so the first report found faults 50 and 54 "pass, but the run ended
with status 1". Group g0 was run again alone (``make atpg-fault-g0`` in the ATPG view) and passed, and the report
then read::

   sim-atpg-faults: PASS: 70 faults, 50 expected detected, 1 possibly detected and 19 undetected, 70 as expected

No detected fault of this sample fails on unknown values only, so the runs from flops started at 0 and at 1 had
nothing to run on, and their negative case failed as a check that cannot run (``signoff/pending``,
``atpg-sample``). ``make signoff`` therefore ended with exit status 2.

Extra DRC rules on the filled top
---------------------------------

``make drc-extra-top`` ran sign-off's DRC on the filled top with the kit's main and extra rules and its density
rules, beside the planted-fault simulations, after ``make signoff``'s fill sign-offs:

::

   signoff run signoff/belukha_fce_fill.toml -D decks=extra_rules --only drc -j 1 --out build/signoff/belukha_fce_fill_extra
   PASS  drc          3 of 3 items passed, 2935 s
         note: black boxes, not checked inside: port_partition (passed in .../port_partition_fill_decks/report.json)

The deck item reads "ran 862 KLayout rules, density", with no marker. A first attempt beside five planted-fault
simulations was stopped by the memory limit after 88 minutes, before it wrote a result.

Not run
-------

The release run was made in the working build folder, not in a clean checkout. ``make handoff`` ran afterwards in
the same folder at ``8e733d9`` (4 minutes): 28 files and the manifest from the filled layouts, clean tree, every
SDC read back without a warning. ``bash .ci/run`` in a new clone of ``aae0fb2`` with an empty ``HOME`` passed its
5 steps in 6 minutes.
