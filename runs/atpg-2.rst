Stuck-at patterns on the shipping netlists
==========================================

Release 1.3 ships the layouts of release 1.1 (``build/port_partition_eco`` and ``build/belukha_fce_eco``) with fill,
which changes no netlist. Its stuck-at patterns are therefore generated and checked on the final netlists of release
1.1, ``5f9d064f7b74`` (partition) and ``bad589201b8d`` (top), with ``make eco-atpg``. The planted-fault sample of
release 1.2 (``runs/atpg-1.rst``) passed 66 of 70, and each of its four exceptions was a defect of the generator's
model. This record covers the corrections of the generator and of the pattern checks, and the run that gives the
release's figures.

Chain tests
-----------

The generator credited the chain test from the four steady states of the ``0011`` stream. A flop whose ``D`` follows
a flop a multiple of four places away reads the same bit at ``D`` and at ``SCD`` in all four, so an ``SCE``
stuck-at-0 fault on it changed nothing in the model. Capture cannot reach such a fault either, so the solver proved
that it had no test, and the relaxed proof, which pulses only ``clk``, called it redundant. On the 1.1 netlists
1,232 such faults were called redundant although their flop's ``D`` is not its ``SCD`` behind buffers (fault 51 of
the 1.2 sample was one).

The set now has three chain tests. Pattern 0 repeats ``0011`` as before, patterns 1 and 2 repeat m-sequences of 15
and 7 bits, and the model takes every offset of each stream at every phase (60 and 28 states). The relaxed proof is
tried once more with ``test_clk`` and ``tck`` pulsing and the resets free, so a fault that has a test only in shift is
never called redundant. Such a fault that no chain test detects is ATPG-untestable (class ``untestable_shift``) and
counts against the test coverage. ``atpg/classes.py`` fails when an ``SCE`` stuck-at-0 fault of a chain flop whose
``D`` is not its ``SCD`` behind buffers is called redundant.

::

   engine: chain test 0 (1100 repeated) detects 150143 faults (0.9 s)
   engine: chain test 1 (000100110101111 repeated) detects 1196 faults more (0.9 s)
   engine: chain test 2 (0010111 repeated) detects 32 faults more (0.9 s)
   engine: classified 18442 faults without a test, 9 of them testable in shift alone (339.8 s)
   classes: no SCE stuck-at-0 fault of a chain flop whose D is not its SCD is called redundant

The nine faults testable only in shift are the ``SCE`` stuck-at-0 faults of ``u_exchange.u_tracker.bitmap_q[6]`` in
the four partitions, whose ``D`` is ``u_exchange.read_bitmap[6]`` at the same position of the neighbouring chain of
the same phase (every chain takes the same stream, so both bits are always equal), the two faults of the ``tck`` root
buffer and two of the inverter (``_11758_``) that gives ``tdo``'s mux the TAP clock, which pulse only with ``tck``,
and ``D`` stuck at 1 on the first stage of the TAP's core-reset synchronizer. A fourth stream with another period
detects none of them. Streams that differ from chain to chain would detect the four ``SCE`` faults.

SRAM outputs and unknown values
-------------------------------

The patterns write the arrays through the BIST ports, which the test modes leave active, so in simulation an SRAM
output is unknown until a pattern has written the word that it reads and known afterwards. What an array holds then
depends on every earlier load and capture, on the order of the patterns, and on whether they are applied serially
(where the BIST step registers write during shift) or in parallel. The generator therefore models every SRAM as an
array of unknown contents. Its outputs are unknown (X) in every pattern and chain test, and its inputs are observed by
nothing.

The generator used to count a fault where it changed a known bit both with every SRAM output 0 and with every one 1.
A fault that lets an SRAM output reach a flop changes that bit in only one of the two, so it was never counted, and
the solver's proofs put it among the faults blocked by an SRAM. The sample's faults 50, 62 and 65 were of this kind.
Fault simulation is now three-valued. Each cell tries every value of its unknown inputs, and its output is unknown in
the patterns where the result differs. A fault is detected where a compared bit is known in the fault-free design and
known and different with the fault. A fault whose only effect is an unknown value at a compared bit whose fault-free
value is known is a possible detect (class ``possible_detect``), which counts against the test coverage unless a
proof shows it undetectable.

The expected values carry X exactly where the fault-free design is unknown, and ``tests/gate/atpg_bench.py`` now
checks that the file's X bits are as many as the generator counts. The testbench compares every 0 and 1 and no X.
All 6,458 X bits of the set are the 16 BIST fail flags, whose comparators read the array outputs while a compare is
pending. No strobed output is unknown.

::

   engine: 1047 possible detects, 0 undetectable faults that make a compared bit unknown in simulation
   engine: 6458 unload bits and 0 strobed output bits are unknown, because an SRAM's output reaches them
   atpg_bench: 6458 unload bits and 0 strobed output bits are X in the file and left uncompared
   atpg_bench: the X bits are those that build/eco/atpg_view/atpg/report.txt counts as unknown

The possible detects lie mostly at the gates that force the read data to zero in test modes: 560 of the 1,047 are the
``test_mode`` input of a NAND gate stuck at 1, which lets the SRAM's output through to the flops that take the read
data. They were counted as blocked by an SRAM before, so the test coverage does not change with them.

Planted-fault sample
--------------------

The sample is drawn with a pinned seed (``ATPG_SAMPLE_SEED``, 1001): 10 detected faults from each level, and 20 from
the faults that the generator calls undetectable, ATPG-untestable or possibly detected, spare cells aside. For each
possible detect the generator lists the compared bits that the fault leaves unknown, pattern by pattern
(``sample_points.txt``). The check takes these rules:

- A fault called detected must make the chain tests at the pins, or the parallel run of every pattern, fail with a 0
  or 1 at a named chain bit or output. A run that shows only X fails the check.
- A possible detect may differ from the expected values only at the bits listed for it. The testbench reports those
  as ``OPEN`` and does not count them. Any other mismatch fails.
- A fault called undetectable or ATPG-untestable must pass both runs.

The undetected faults and possible detects run in groups whose cones share no cell, now within one level, and a group
that fails is narrowed down as before. A group with faults in all four partitions simulates four partition modules and
ran about five times slower (700 patterns in 21 minutes, against 800 in 5 within one level). The chain-test runs apply all three chain tests. The parallel
run goes in parts of 800 patterns, each a simulation of its own, because a simulation slows down and grows by about
5 MB a pattern (the run of every pattern reached 20 GB). A load replaces every chain flop, and what the arrays hold
reaches only bits that the file leaves unknown, so no verdict depends on where a part starts. Each run takes one
simulator thread, which runs a pattern as fast as three, and five runs go at a time.

Coverage
--------

``make eco-atpg``, netlists ``5f9d064f7b74`` and ``bad589201b8d``, collapsed faults, seed 1 and 8 threads. The
figures before the corrections are those of ``runs/atpg-1.rst``, from the same netlists and seed.

========================================  ===================  ===================  ===================
Class                                     Block                Top                  u_port0
                                          before / after       before / after       before / after
========================================  ===================  ===================  ===================
All faults                                435,452              84,614               87,673
Detected by the chain tests               150,143 / 151,371    26,751 / 27,147      30,842 / 31,056
Detected by capture and reset patterns    265,632 / 265,632    52,352 / 52,352      53,284 / 53,284
Possible detects                          - / 1,047            - / 231              - / 204
Undetectable: tied                        1,704 / 1,704        356 / 356            337 / 337
Undetectable: unused                      76 / 76              76 / 76              0 / 0
Undetectable: redundant                   1,603 / 366          595 / 194            258 / 43
Undetectable: spare cells                 2,912 / 2,912        416 / 416            624 / 624
ATPG-untestable: blocked by an SRAM       10,790 / 9,743       3,234 / 3,003        1,889 / 1,685
ATPG-untestable: test constraints         2,559 / 2,559        801 / 801            439 / 439
ATPG-untestable: phase ring               26 / 26              26 / 26              0 / 0
ATPG-untestable: shift only               - / 9                - / 5                - / 1
Aborted                                   7 / 7                7 / 7                0 / 0
Test coverage                             96.88% / 96.89%      95.11% / 95.13%      97.31% / 97.31%
Fault coverage                            95.48% / 95.76%      93.49% / 93.96%      95.95% / 96.20%
========================================  ===================  ===================  ===================

================  ==============  ==============  ==============  ==============
Test coverage     u_port0         u_port1         u_port2         u_port3
================  ==============  ==============  ==============  ==============
Before            97.307%         97.311%         97.307%         97.306%
After             97.313%         97.316%         97.313%         97.312%
================  ==============  ==============  ==============  ==============

Counted as undetected, the 1,232 faults wrongly called redundant would have given 96.60% for the block, 94.66% for the
top and 97.07% to 97.09% for the partitions before the corrections. The second and third chain tests detect 1,228 of
them, so the figures stay within 0.02 points of the old ones. Uncollapsed (612,726 faults) the block's test coverage
is 94.79% (94.78% before).

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
Patterns                      3,230           3,207
Chain tests                   1               3
Capture and reset patterns    3,211 and 18    3,185 and 19
Shift cycles a load           432             432
Tester time                   28.1 ms         27.9 ms
Data volume                   110 Mbit        110 Mbit
Unknown unload bits           6,483           6,458
Generation                    6.4 min         5.7 min
============================  ==============  ==============

A load takes 432 shift cycles of 20 ns, one for each flop of the longest chain (431) and one to present the first
bit. The tester time and the data volume (load, unload, inputs and outputs) are the generator's. A rerun in a scratch
folder gave the same pattern, fault and sample files byte for byte.

The targets are 98% for the block and 97% for each partition and for the top, so the block and the top still miss.
The test-mode ECO of release 1.2, which raised them to 97.46% and 96.17% (``runs/eco-dft-1.rst``), is not in the
shipping layouts.

Pattern checks
--------------

The figures below come from the clean-checkout run of ``runs/release-1.3.rst`` (commit ``5093c66``), where
``make signoff`` runs ``make eco-atpg`` beside the sign-offs, from 14:16 to 15:27 UTC. It generated the same pattern
file as the project's folder (``ee517bee99a7``) and the same sample (``c3cceadc05b2``). Two faults of the checks were
found in the project's folder before that run and are fixed in it. A string that an automatic task of the testbench
declared and ``$value$plusargs`` filled made every simulation slow down and grow, up to 20 GB at pattern 600, so the
testbench keeps that string at module level. A sample group with faults in all four partitions ran at about 30
patterns a minute, so groups now stay within one level and the parallel run goes in parts of 800 patterns.

======================================  ===========================================================  ==========
Check                                   Result                                                       Run time
======================================  ===========================================================  ==========
``atpg-negative``                       chain description with two flops swapped: refused (chain 0   5 s
                                        position 0 does not shift)
``atpg-classes-negative``               a fault list with the detected ``SCE`` stuck-at-0 fault of   5 s
                                        ``u_admission.bist_enable_last`` called redundant: refused
``sim-atpg-serial``                     patterns 0 to 31, the three chain tests among them, at the   49 s
                                        chip pins: PASS, 542,540 bits
``sim-atpg``                            every capture and reset pattern in parallel: PASS, 3,204     11.2 min
                                        patterns, 54,887,641 bits, no mismatch
``sim-atpg-unmasked``                   every bit compared, the X bits as 0: refused at pattern 3,   3 s
                                        ``u_admission.u_lun_high.bist_fail`` expected 0, seen x
``sim-atpg-faults``                     the planted-fault sample, seed 1001: 69 of 70 as expected    46 min
                                        (below), five simulations at a time
``sim-atpg-faults-negative``            the same table with fault 0 expected undetected: refused     1 s
``sim-atpg-negative``                   a fault planted in the netlist that the file does not        8 s
                                        expect: fails at pattern 44, chain 1 bit 108
======================================  ===========================================================  ==========

The 50 detected faults fail at a named bit with a 0 or 1, 15 of them in the chain tests and 34 in the patterns,
and fault 26 is the exception below. The 19 undetected faults and the one possible detect pass, three of them (52,
57 and 58, one group) with 2,153 differences at bits that the generator lists as left unknown by fault 58.

Fault 26 is the output of the clock leaf buffer ``clkbuf_leaf_13__00203_`` in ``u_port1`` stuck at 1. The buffer
clocks two flops of chain 16 (``u_exchange.write_data[22]`` and ``[25]``), and the generator calls the fault detected
by the chain tests, because those flops never shift. Every bit that enters or leaves chain 16 passes them. In
simulation they are never clocked, so they keep the unknown value that every flop starts with, and the chain unloads
only X (1,293 bits in the three chain tests, none of them 0 or 1). The check counts a run that shows only X as a
failure, so the fault stands as the one exception. On a tester those flops hold a 0 or a 1, and the chain unloads a
constant, which none of the three streams is, so the fault is detected, but the check does not show it. The fix is
to simulate a fault that stops a clock twice, with every flop started at 0 and then at 1, and to require a failure
in both. It is listed in ``signoff/pending`` (``atpg-sample``).

::

   26     detected    fail (chain tests) on unknown values only  pattern 0 chain 16 bit 430 flop u_port1/u_buffer.reply_queue_q[0]$_DFF_PN0_, seen x   <- not as expected
   sim-atpg-faults: FAIL: 70 faults, 50 expected detected, 1 possibly detected and 19 undetected, 69 as expected, not as expected: 26

Against release 1.2, where four of the 20 undetected faults failed (``runs/atpg-1.rst``), every fault that the
generator now calls undetected or possibly detected behaves so in simulation.

Not checked, and weaknesses that remain
---------------------------------------

- The chain tests are modelled from the steady states of their streams. The flops at the end of a chain, which the
  padding bits and the next load reach within a period, and the contents that the chains hold before the first load
  are not modelled. The sample's chain-test faults failed as the model says.
- Every chain takes the same stream, so a flop whose ``D`` is the flop at the same position of another chain of the
  same phase cannot be told from its ``SCD`` (four faults, counted as ATPG-untestable).
- The solver's tests are still made with every SRAM output 0 and with every one 1. A test that leaves the compared
  bit unknown in the three-valued simulation is not kept (none this time).
- Each cell takes every value of its own unknown inputs, but unknown values that meet again behind several cells are
  taken as unknown, so a few possible detects may be detections.
- Transition faults, bridging faults and IDDQ are not measured.

Faults that stop a clock
------------------------

A detected fault whose planted run fails on unknown values only, as fault 26 does, now runs twice more, once with
every flop and latch of the netlists started at 0 and once at 1, and counts as detected only where both runs fail
with a 0 or 1 at a named bit. The fault-free netlists run the same stages at 0 and at 1 and must pass them (the
chain tests, and the patterns too where a fault's run reached them). Every other fault keeps its single run from
unknown flops. The start is the simulator's option for the flops' and latches' tables (``gatesim_initial_option``
in ``tools/``), which leaves the variables of the testbench and of the SRAM models unknown as before, so the
arrays stay unknown as the generator models them. The testbench takes ``+initial=0`` or ``1`` beside it, and a flop
and a latch of the kit whose clocks never move show the start: a run whose probes do not start at the value that
it claims (unknown without ``+initial``, on every other run) stops, and the report takes a run at 0 or 1 only with
the probes' line in its log. A run that claims ``+initial=1`` without the simulator's option stopped with ``every
flop and latch should start at 1, but the probe flop and latch start at x and x``, and one with the option but no
``+initial`` stopped the same way.

``make atpg-shipping`` on 22 December 2026, then ``sim-atpg-faults`` and ``sim-atpg-faults-negative`` with the
settings of ``eco-atpg`` (``ECO_VIEW=build/eco/atpg_view``), ``ATPG_FAULT_JOBS=4``, netlists ``5f9d064f7b74`` and
``bad589201b8d``, pattern file ``ee517bee99a7`` as above. The generator ran with its 8 threads held to four cores (7.5
minutes) and gave the same coverage figures. The sample file it wrote is ``0026c0bc288b``, not the ``c3cceadc05b2``
recorded above: its 50 detected faults are the faults named above (fault 26 among them), but its possible detect
is fault 60 (group g8 with 62 and 68, 1,510 differences at bits listed for fault 60), not fault 58.

::

   sim-atpg-faults 26 chain tests: ATPG FAIL: 1293 of 50388 bits compared mismatch (0 of them 0 or 1), in 3 patterns (9 s)
   sim-atpg-faults: detected faults that failed on unknown values only, run again with every flop and latch at 0 and at 1: 26
   sim-atpg-faults 26 at 0 chain tests: ATPG FAIL: 1 mismatches of 0 or 1 at pattern 0, 17 bits compared (4 s)
   sim-atpg-faults 26 at 1 chain tests: ATPG FAIL: 1 mismatches of 0 or 1 at pattern 0, 57 bits compared (4 s)
   sim-atpg-faults: the fault-free netlists with every flop and latch at 0 and at 1, the chain tests alone
   sim-atpg-faults fault-free at 1 chain tests: ATPG PASS (8 s)
   sim-atpg-faults fault-free at 0 chain tests: ATPG PASS (9 s)
   26  detected  fail (chain tests) on unknown values only; at 0 and at 1: fail (chain tests), fault-free at 0 and at 1: pass
       at 0: pattern 0 chain 16 bit 430 flop u_port1/u_buffer.reply_queue_q[0]$_DFF_PN0_, expected 1, seen 0;
       at 1: pattern 0 chain 16 bit 429 flop u_port1/u_buffer.reply_queue_q[1]$_DFF_PN0_, expected 0, seen 1
   sim-atpg-faults: PASS: 70 faults, 50 expected detected, 1 possibly detected and 19 undetected, 70 as expected; 1 detected fault failing on unknown values only judged by the runs with every flop and latch at 0 and at 1: 26

At 0 the two stopped flops of chain 16 hold 0, and the first unload bit of the chain that the ``0011`` stream
expects as 1 comes out 0. At 1 they hold 1, and the first bit expected as 0 comes out 1. The fault-free netlists
pass all three chain tests (50,388 bits) at 0 and at 1. No other detected fault failed on unknown values only, so
the other 49 kept their single run, each failing at a named bit with a 0 or 1.

The negative case is ``sim-atpg-faults-initial-negative``, which ``sim-atpg-faults-negative`` now runs after its own
case, so ``make eco-atpg`` runs both. In a copy of the runs, fault 26's run at 1 is replaced by the fault-free
netlists' run at 1, a real run at 1 in which no bit fails, and the report must refuse fault 26 for that run:

::

   sim-atpg-faults-negative: refused with fault 0 expected undetected: 0 undetected fail (patterns) pattern 44 chain 1 bit 108 flop u_crossbar.u_stage0.input_data[34]$_DFF_PP0_, seen 1 <- not as expected
   sim-atpg-faults-initial-negative: refused with fault 26's run at 1 taken from the fault-free netlists: 26 detected fail (chain tests) on unknown values only; at 1: no failing bit (chain tests pass, patterns not run) pattern 0 chain 16 bit 430 flop u_port1/u_buffer.reply_queue_q[0]$_DFF_PN0_, seen x <- not as expected

The report also refuses a fault whose run at 0 or 1 is missing, fails on unknown values only, or lacks the probes'
line, or where the fault-free netlists do not pass at that start (tried on hand-made run folders only).

======================================  ===========================================================  ==========
Check                                   Result                                                       Run time
======================================  ===========================================================  ==========
``sim-atpg-faults``                     the planted-fault sample, seed 1001: 70 of 70 as expected,   97 min
                                        fault 26 detected at 0 and at 1; four simulations at a time
                                        on a machine that other builds shared
``sim-atpg-faults-negative``            fault 0 expected undetected: refused; fault 26 with its run  9 s
                                        at 1 failing nowhere: refused
``sim-atpg-serial``                     patterns 0 to 31 at the pins: PASS, 542,540 bits             25 s
``sim-atpg-unmasked``                   refused at pattern 3, ``u_admission.u_lun_high.bist_fail``   4 s
``sim-atpg-negative``                   fails at pattern 44, chain 1 bit 108                         10 s
======================================  ===========================================================  ==========

Not checked: the parallel run of every pattern (``sim-atpg``) after the testbench change, and a fault-free run of
the patterns at 0 and at 1, which only a fault whose run at 0 or 1 reaches the patterns needs. The two starts stand
in for every start that a tester may see: a start with a mix of 0s and 1s in the stopped flops is not simulated.
The negative case puts a real run in place of another, and is not a planted fault that one of the starts hides.
