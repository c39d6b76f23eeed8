Release 1.6
===========

Release 1.6 mends one fault of the admission unit in the RTL, corrects two sentences of the interface, and lays
both levels out again from synthesis. The partition's RTL and flow are those of release 1.5, and so are its
sign-off figures. The top's route stage now extracts with the cut resistances that sign-off takes and repairs to
0.6 ns of setup slack, and its clock stage gives port 0's phase input a delay cell of its own. Three layouts were
made in new clones: the first (``c7e2aec``) missed flat setup with grounded fill, the second (``808aa3f``) missed
the ``shift_phase0`` spread, and the third (``383bb63``) is the release. Both levels of it pass sign-off without
fill, and every clock, timing, hold-buffer and IR target of the project's own checks is met with and without
fill. The release is not signed off: the partition's fill configuration stays open on TopMetal2, which the top's
straps meet, and the block's and the top's stuck-at coverage miss their targets. ``signoff/pending`` lists each
miss with its figure and cause.

The fault
---------

A REGACC write to the login table or the LUN mask issued during a BIST run was reported done and lost. The mend
and its cause are in the commit ``c56b886``. The testbench run ``bist_table_writes`` (also the last case of
``interface_cases``) writes two login entries and two LUN words with Update-DR left 400 to 2,100 cycles into a
run and reads each back after ``config_ready`` rises, and reads a login entry and a LUN word during a run, which
must return zero, what the run's sweep leaves.

=======================  ===============================================  =======================================
Run                      On the RTL of release 1.5 (``da0cecf``)          Release 1.6
=======================  ===============================================  =======================================
``bist_table_writes``    4 bench errors: each of the four written words   pass: each write done once the run's
                         reads ``00000000`` after the run                 sweep has ended (3,214 to 3,478 cycles
                                                                          after the start), and reads back
=======================  ===============================================  =======================================

Every run of ``design.json`` passes in Verilator (``make bench``, 30.3 s in all) and in the project's simulator
with the kit's cell models. The LUN word still reaches its decision in 10 cycles alone, and a command behind runts
in at most 14, with the lookup buffer at 14 of 16 words.

A first layout that missed
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a new clone of ``c7e2aec`` with an empty build folder (17:58 to
19:20 UTC) built both levels and signed them off (``SIGNOFF PASS``, 29 and 30 checks). Flat timing across the
hierarchy met every mode without fill, with a worst setup slack of +0.053 ns, but missed it by 0.012 ns with the
fill joined to ground (``make fill-checks``)::

   func     slow  setup    -0.012    -0.012      1  MISS  u_port3/u_queues.egress_request[1]$_DFF_PN0_/Q -> u_crossbar.waiting[56]$_DFF_PP0_/D (clk)

The path crosses 2 mm of wire from the partition to the crossbar, from a ``sg13g2_buf_8`` into a
``sg13g2_nor4_1``. The flow had timed it at +0.770 ns and sign-off at +0.160 ns. On the flow's extraction the
``nor4_1`` arc took 0.749 ns, and on sign-off's 1.390 ns: the extraction rules hold no cut resistance, and
sign-off gives each Via1 to Via4 cut 20 ohms (1,192 against 3,263 ohms over the net's resistors). With the cut
resistances set, the flow read 1.274 ns and +0.325 ns; the rest was sign-off's 12% more capacitance at the slow
corner, the partitions' own clock arrivals and the fill.

The run was stopped, and the top's route stage now sets the cut resistances and repairs on extracted wires to
0.6 ns of setup slack (``808aa3f``). Sign-off's setup slack at the top (``--only slack``) was +0.160 ns on the
first layout, +0.240 ns with a margin of 0.4 ns and +0.337 ns with 0.6 ns. The stuck-at coverage of the first
layout's netlists was 97.00% for the block and 95.11% for the top.

A second layout that missed
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a new clone of ``808aa3f`` with an empty build folder (from 19:43 UTC)
built both levels with the new route stage::

   SIGNOFF PASS port_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS belukha_fce: 30 passed; not applicable: frozen, rebuilt, faults, record
   clock shift    slow  shift_phase0  all        6486    2.291   2.934   0.642  MISS

Sign-off read +0.337 ns of setup and +0.119 ns of hold at the top, and flat timing +0.315 ns and +0.101 ns without
fill, +0.282 ns and +0.111 ns with grounded fill. One project check missed, on and off fill: the spread of
``shift_phase0`` over its 6,486 flops at the slow corner, 0.642 ns without fill and 0.611 ns with it, against 0.6
ns. In shift, phase 0 clocks the top's flops (2.468 to 2.934 ns) and port 0's (2.291 to 2.678 ns). The top's clock
delay cell sets the top's flops within all four partitions' spread for ``clk``, which is late against port 0, the
partition clocked earliest. Release 1.5 had read 0.546 ns without fill; the margin was never wide. The run's
stuck-at coverage was 97.00% for the block and 95.12% for the top; the memory limit stopped the planted-fault
simulation of group g0 beside the top's fill sign-off, so 3 of its 70 faults stayed undecided. ``make
drc-extra-top`` passed on its filled top (862 rules and density, no violation, 3,183 s).

The clock stage at ``4c88b33`` puts a ``sg13g2_buf_1`` (``port0_phase_delay``) on the phase input of port 0's
clock mux, which moves port 0's shift clock alone. A layout of that stage in the working build folder read, on
sign-off's extraction without fill, a ``shift_phase0`` spread of 0.527 ns, and met every clock target. The
release run below repeats it in a new clone.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a new clone of ``383bb63`` with an empty build folder, from 23:01
UTC, and built both levels from synthesis. The make ended at 00:40 UTC with exit status 2, for the coverage misses
and the negative case below (Stuck-at patterns); every other step passed::

   SIGNOFF PASS port_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS belukha_fce: 30 passed; not applicable: frozen, rebuilt, faults, record
   check_floorplan: 109 passed, 0 failed; flowcheck-taps-negative: both bad layouts refused
   sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip, sim-bist-map: pass
   flat-timing, clock-targets, hold-buffers, scan-enable-arrival: every target met
   clock func     slow  clk           all       16643    2.219   2.766   0.548  MET
   clock shift    slow  shift_phase0  all        6486    2.382   2.909   0.527  MET
   ir_shift: port_partition PASS, worst 4.50 mV; belukha_fce PASS, worst 6.44 mV
   SIGNOFF OPEN port_partition_fill (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
   SIGNOFF PARTIAL port_partition_fill_decks (not signed off): 2 passed (drc, lvs)
   SIGNOFF OPEN belukha_fce_fill (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
   fill-netlists: both as the routed levels'; fill-negative: refused
   flat-timing, clock-targets, hold-buffers: every target met (grounded fill)
   clock shift    slow  shift_phase0  all        6486    2.422   2.916   0.494  MET
   base-fill-negative: refused; fill-density-negative: refused

=============================================  ====================  ====================
Figure                                         Without fill          Grounded fill
=============================================  ====================  ====================
Setup, sign-off (partition, top)               +0.590, +0.192 ns     as without fill
Hold, sign-off (partition, top)                +0.114, +0.126 ns     as without fill
Flat setup, worst (func, slow)                 +0.192 ns             +0.182 ns
Flat hold, worst (``tdo``, capture, fast)      +0.084 ns             +0.072 ns
``clk`` spread over all flops, slow            0.548 ns              0.571 ns
``shift_phase0`` spread, slow                  0.527 ns              0.494 ns
Adjacent shift phases, least (slow, fast)      4.472, 4.735 ns       4.449, 4.726 ns
Clock insertion at the flops, latest           2.93 ns               2.99 ns
Hold buffers (partition, top)                  1.55%, 2.65%          1.55%, 2.65%
Shift IR (partition, top)                      4.50, 6.44 mV         4.50, 6.44 mV
Functional power (partition, top)              16.43, 87.26 mW
=============================================  ====================  ====================

The top's worst setup path, in sign-off and flat, runs from ``u_admission.sweep_active`` to a data pin of the login
table's way 0 (``A_DIN[29]``), inside the top. Port 0's shift clock now reaches its flops from 2.382 ns, against
2.291 ns on the second layout, and the top's flops from 2.444 ns, so both sit within 0.527 ns. The top has 19,642
cells, against 19,608 on the second layout, and its global routes exceed the adjusted capacity on 1,973 gcell
edges, all with free tracks; detailed routing left no marker and no antenna violation.

``scan_enable`` reaches its 17,016 loads at most 5.93 ns after the pin at the slow corner, at
``u_admission.login_output[25]``. The tester's rule of 10 ns before the first shift pulse leaves 5.90 ns, 5 ns
after the last shift pulse 1.94 ns, and 8.33 ns before the capture pulse 2.19 ns.

The density run of the filled GDS (``make fill-density`` in ``make signoff``) gave Activ 40.22% in the partition
and 40.93% over the die, Metal1 to Metal5 35.54% to 48.08% in the partition, every 800 um window within its
limits, TopMetal1 30.37% and 28.13%, and TopMetal2 0% in the partition and 59.06% over the die.

Sign-off's extraction still reads no fill: its SPEF of the filled partition equals that of the partition without
fill apart from the date line, at all three corners, although the DEF's ``FILLS`` section lists 199,918 shapes
(sign-off 1.6d). The project's extraction with the fill joined to ground stands in (``signoff/pending``,
``fill-parasitics``).

Stuck-at patterns
-----------------

=====================================  ==========================
Figure                                 Release 1.6
=====================================  ==========================
Patterns                               3,152 (3 chain tests, 3,135 capture, 14 reset)
Tester time, data volume               27.49 ms, 107.96 Mbit
Test coverage, block                   97.006% (98% needed)
Test coverage, top                     95.145% (97% needed)
Test coverage, each partition          97.455% to 97.460% (97% needed)
Serial and parallel pattern runs       pass; the run without the X mask refused
Planted-fault sample                   70 of 70 as expected
=====================================  ==========================

::

   sim-atpg-faults: PASS: 70 faults, 50 expected detected, 1 possibly detected and 19 undetected, 70 as expected
   sim-atpg-faults-negative: refused with fault 0 expected undetected: 0 undetected fail (patterns) pattern 488 chain 3 bit 274 flop u_register_hub.result[27]$_DFFE_PP0P_, seen 1 <- not as expected
   sim-atpg-faults-initial-negative: FAIL: no detected fault of the sample failed on unknown values only, so the runs at 0 and at 1 are not checked

The planted-fault simulations ran three at a time beside the fill sign-offs, and none was stopped. The one
possible detect (fault 60, expected undetected) passed, its differences all at bits that the patterns leave open.
No detected fault of this sample fails on unknown values only, so the runs from flops started at 0 and at 1 had
nothing to run on, and their negative case failed as a check that cannot run (``signoff/pending``,
``atpg-sample``).

Extra DRC rules on the filled top
---------------------------------

``make drc-extra-top`` ran sign-off's DRC on the filled top with the kit's main and extra rules and its density
rules, from 00:15 UTC, beside the planted-fault simulations and the sign-offs below::

   signoff run signoff/belukha_fce_fill.toml -D decks=extra_rules --only drc -j 1 --out build/signoff/belukha_fce_fill_extra
   PASS  drc          3 of 3 items passed, 2768 s
         note: black boxes, not checked inside: port_partition (passed in .../port_partition_fill_decks/report.json)

The deck item reads "ran 862 KLayout rules, density", and the run counts no violation. Its marker file of the
extra rules lists 16 markers (one ``M2.d`` and three ``M4.d`` in each partition), all inside the partitions'
outlines, 2.4 to 3.6 um from their north edge, where the partitions are black boxes that the run does not judge;
the partition's own fill sign-off ran the same rules on its whole layout and passed. The second layout's run had
15 such markers.

Sign-off again without ``--record``
-----------------------------------

``--record`` wrote the new figures to ``runs/signoff.csv`` (``0fa5635``), so the ``record`` check had nothing to
compare. Both levels were then signed off again without it in the same folder, at ``c38f39c``, on the same layouts
(``make signoff-partition signoff-top``, from 00:40 UTC)::

   SIGNOFF PASS port_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       24 of 24 items passed (partition), 25 of 25 (top)

The two runs took 9 and 9 minutes; no stage was built again.

Hand-off set
------------

``make handoff`` ran in the same folder at ``c38f39c`` (01:11 to 01:14 UTC), with no stage built again: 28 files
and the manifest from the filled layouts, clean tree, and each of the eight SDC files read back in a fresh timer
session without a warning. The manifest names the layouts "release 1.6 with fill".

Not run
-------

The planted-fault sample has no fault that stops a clock, so the runs from flops started at 0 and at 1 were not
exercised (``signoff/pending``, ``atpg-sample``). ``bash .ci/run`` in a new clone of ``fea489b`` with an empty
``HOME`` passed its 5 steps (01:22 to 01:29 UTC). Transition coverage is not measured.
