Release 1.6
===========

Release 1.6 mends one fault of the admission unit in the RTL, corrects two sentences of the interface, and lays
both levels out again from synthesis. The partition's RTL and flow are those of release 1.5, and so are its
sign-off figures; the top's route stage now extracts with the cut resistances that sign-off takes and repairs to 0.6 ns of setup slack.
Both levels pass sign-off without fill. The release is not signed off: the partition's fill configuration
stays open on TopMetal2, which the top's straps meet, and the block's and the top's stuck-at coverage miss their
targets. ``signoff/pending`` lists each miss with its figure and cause.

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

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a new clone of ``808aa3f`` with an empty build folder, from 19:43
UTC, and built both levels from synthesis::

   SIGNOFF PASS port_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS belukha_fce: 30 passed; not applicable: frozen, rebuilt, faults, record
   check_floorplan: 109 passed, 0 failed; flowcheck-taps-negative: both bad layouts refused
   sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip, sim-bist-map: pass
   flat-timing, hold-buffers, scan-enable-arrival: every target met; clock-targets: 1 target missed
   clock func     slow  clk           all       16643    2.215   2.759   0.544  MET
   clock shift    slow  shift_phase0  all        6486    2.291   2.934   0.642  MISS
   ir_shift: port_partition PASS, worst 4.50 mV; belukha_fce PASS, worst 6.44 mV
   SIGNOFF OPEN port_partition_fill (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
   SIGNOFF PARTIAL port_partition_fill_decks (not signed off): 2 passed (drc, lvs)
   SIGNOFF OPEN belukha_fce_fill (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
   fill-netlists: both as the routed levels'; fill-negative: refused
   flat-timing, hold-buffers: every target met (grounded fill); clock-targets: 1 target missed
   clock shift    slow  shift_phase0  all        6486    2.330   2.941   0.611  MISS
   base-fill-negative: refused; fill-density-negative: refused

=============================================  ====================  ====================
Figure                                         Without fill          Grounded fill
=============================================  ====================  ====================
Setup, sign-off (partition, top)               +0.590, +0.337 ns     as without fill
Hold, sign-off (partition, top)                +0.114, +0.119 ns     as without fill
Flat setup, worst (func, slow)                 +0.315 ns             +0.282 ns
Flat hold, worst                               +0.101 ns (``tms``,   +0.111 ns (``tms``,
                                               shift, fast)          shift, fast)
``clk`` spread over all flops, slow            0.544 ns              0.564 ns
Adjacent shift phases, least (slow, fast)      4.391, 4.700 ns       4.368, 4.692 ns
Hold buffers (partition, top)                  1.55%, 2.61%          1.55%, 2.61%
Shift IR (partition, top)                      4.50, 6.44 mV         4.50, 6.44 mV
Functional power (partition, top)              16.43, 87.29 mW
=============================================  ====================  ====================

The partition's figures are those of release 1.5; its RTL and flow did not change. The top's cells grew from
19,165 to 19,608 with the repair's margin, and its hold buffers from 1.51% to 2.61% of its cell area.

``scan_enable`` reaches its 17,016 loads at most 5.86 ns after the pin at the slow corner, at
``u_crossbar.waiting[56]``. The tester's rule of 10 ns before the first shift pulse leaves 5.91 ns, 5 ns after
the last shift pulse 1.95 ns, and 8.33 ns before the capture pulse 1.93 ns.

The ``shift_phase0`` spread
---------------------------

``make clock-targets`` missed one target, on and off fill: the spread of ``shift_phase0`` over its 6,486 flops at
the slow corner, 0.642 ns without fill and 0.611 ns with it, against 0.6 ns. In shift, phase 0 clocks the top's
flops (2.468 to 2.934 ns without fill) and port 0's (2.291 to 2.678 ns). The top's clock delay cell sets the top's
flops within all four partitions' spread for ``clk``, which is late against port 0, the partition clocked
earliest. The first layout of this release had read 0.595 ns with grounded fill, and release 1.5 0.546 ns without
fill; the margin was never wide.

The clock stage at ``4c88b33`` puts a ``sg13g2_buf_1`` on the phase input of port 0's clock mux, which moves port
0's shift clock alone. A layout of that stage in the working build folder read, on sign-off's extraction without
fill (``signoff --only parasitics``, ``make clock-targets``, ``make flat-timing``): ``shift_phase0`` spread 0.527
ns (port 0 from 2.382 ns), ``clk`` spread 0.548 ns, adjacent phases at least 4.472 ns, every clock target met;
flat setup +0.192 ns (func, slow) and hold +0.084 ns (capture, fast). It has had no sign-off, fill, patterns or
release run.

Sign-off's extraction still reads no fill: its SPEF of the filled partition equals that of the partition without
fill, apart from the date line, at all three corners, although the DEF holds 200,653 fill shapes (sign-off
1.6d, first layout of this release; the partition's layout is the same in both).

Stuck-at patterns
-----------------

=====================================  ==========================
Figure                                 Release 1.6
=====================================  ==========================
Patterns                               3,197 (3 chain tests, 3,180 capture, 14 reset)
Tester time, data volume               27.89 ms, 109.50 Mbit
Test coverage, block                   97.00% (98% needed)
Test coverage, top                     95.12% (97% needed)
Test coverage, each partition          97.46% (97% needed)
Serial and parallel pattern runs       pass; the run without the X mask refused
Planted-fault sample                   67 of 70 as expected; group g0 undecided (below)
=====================================  ==========================

Three planted-fault simulations ran side by side. A group's run took up to 18 GB, and while two
such chunks ran beside the top's fill sign-off, the machine's memory limit stopped group g0 (patterns 1600 to
2399), so its faults 50, 51 and 62 read "pass, but the run ended with status 1", and the first report read::

   sim-atpg-faults: FAIL: 70 faults, 50 expected detected, 2 possibly detected and 18 undetected, 67 as expected, not as expected: 50 51 62

Group g0 was started again alone (``make atpg-fault-g0`` in the ATPG view) at 22:16 UTC. Its chain tests and
patterns 0 to 799 passed; it had not finished when this record was written, so faults 50, 51 and 62 stay
undecided (``signoff/pending``, ``atpg-sample``).

No detected fault of this sample fails on unknown values only, so the runs from flops started at 0 and at 1 had
nothing to run on, and their negative case failed as a check that cannot run (``signoff/pending``,
``atpg-sample``). ``make signoff`` therefore ended with exit status 2, with the coverage misses and the
``clock-targets`` miss.

Extra DRC rules on the filled top
---------------------------------

``make drc-extra-top`` ran sign-off's DRC on the filled top with the kit's main and extra rules and its density
rules, beside the planted-fault simulations, after ``make signoff``'s fill sign-offs::

   signoff run signoff/belukha_fce_fill.toml -D decks=extra_rules --only drc -j 1 --out build/signoff/belukha_fce_fill_extra
   PASS  drc          3 of 3 items passed, 3183 s
         note: black boxes, not checked inside: port_partition (passed in .../port_partition_fill_decks/report.json)

The deck item reads "ran 862 KLayout rules, density", with no marker.

Not run
-------

``make handoff`` was not run on the layouts of release 1.6; the set of release 1.5 stands at ``8e733d9``. Both
levels were not signed off again without ``--record``, so the ``record`` check did not compare these figures.
``bash .ci/run`` in a new clone of ``4c88b33`` with an empty ``HOME`` passed its 5 steps in about 10 minutes.
The layout of ``4c88b33`` (the clock stage's delay cell on port 0's phase input) was built in the working build
folder and read with ``make clock-targets`` and ``make flat-timing`` only.
