Stuck-at patterns and coverage
==============================

This record covers the first measurement of the block's stuck-at test coverage, on the final netlists of release
1.1, the checks of the patterns on those netlists, and the test-mode ECO of release 1.2 that the figures called
for. The protocol and the fault model are in the specification (Test), the tester's view in the integration
notes (Stuck-at patterns). Every figure names the make target and the netlists it ran on.

Choice of generator
-------------------

The open ATPG tool quaigh installs from the Rust registry. Its current version (0.0.6) does not build here,
because a dependency fetches its SAT solver's source from a code host at build time; 0.0.5 builds in 20 s.
``make atpg-tool`` converts each level's final netlist for it (cell functions from the kit's Liberty, flops cut
into inputs and outputs, ``test_mode`` 1, ``scan_enable`` 0, SRAM outputs 0) and runs it with seed 1 under a time
and a memory limit.

===============  ==========================  ================================  ============  =========
Network          Faults, collapsed by tool    Result                            Time          Memory
===============  ==========================  ================================  ============  =========
port_partition   195,402 (72,828)            finished, 2,276 patterns, 99.51%  117 s         2.2 GiB
whole block      969,826 (360,236)           out of memory at 16 GiB limit     723 s         16.0 GiB
whole block      969,826 (360,236)           out of memory at 28 GiB limit     932 s         28.0 GiB
===============  ==========================  ================================  ============  =========

The tool keeps one byte for every pattern and fault until it compacts, and every solver hit adds 64 patterns, so
the whole block needs 29 to 62 GiB before compaction starts. Its pattern file also holds stimuli only, and its
faults are those of its own gate network rather than the cells' pins. The project's own generator therefore
stands in (``atpg/``, ``make atpg``).

Generator
---------

``atpg/model.py`` flattens both final netlists, the partition in all four places, into one test model and takes
each cell's function from the kit's typical Liberty (flops from their ``ff`` groups, the clock gate from its
integrated-cell type). ``atpg/engine.cpp`` then works on 64 patterns a word:

- The capture frame times one ``clk`` pulse through the clock network: a cell passes a pulse where toggling its
  pulsing inputs toggles its output, so clock gates and muxes decide which flops capture. A reset pattern asserts
  ``rst_n`` or ``trst_n`` with every clock stopped.
- SRAM outputs are unknown. A fault counts only where it changes a bit whose good value is known, both with every
  SRAM output 0 and with every one 1.
- The chain test is sixteen shift frames, one for each phase and offset of the 0011 stream, and credits the faults
  of the scan path, the scan enable and the shift clocks. The frames also check that every chain shifts by one on
  its own phase and holds on the others, which refuses a wrong chain description (``make atpg-negative``).
- Random patterns come first, then a solver (z3) for each fault left: a test, a proof that none exists, or
  undecided after 20 s. Faults without a test are classed by two more proofs: with ``test_mode``, ``scan_enable``
  and the SRAM outputs free and the SRAM inputs observed (none: undetectable), and with only the SRAMs freed
  (a test: blocked by an SRAM; none: blocked by the test constraints).
- Patterns that the later ones make redundant are dropped, and the kept set is simulated again on every fault.

With seed 1 and 8 threads a rerun gives the same pattern file byte for byte (checked once, 3,248 patterns, on an
earlier build of the generator).

Coverage of release 1.1
-----------------------

``make eco-atpg`` (``make atpg`` on ``build/eco/view``), netlists ``5f9d064f7b74`` and ``bad589201b8d``, collapsed
faults:

======================================  =========  ========  ========
Class                                    Block      Top       u_port0
======================================  =========  ========  ========
All faults                              435,452    84,614    87,673
Detected by the chain test              150,143    26,751    30,842
Detected by capture and reset patterns  265,632    52,352    53,284
Undetectable: tied                      1,704      356       337
Undetectable: unused                    76         76        0
Undetectable: redundant                 1,603      595       258
Undetectable: spare cells               2,912      416       624
ATPG-untestable: blocked by an SRAM     10,790     3,234     1,889
ATPG-untestable: test constraints       2,559      801       439
ATPG-untestable: phase ring             26         26        0
Aborted                                 7          7         0
Test coverage                           96.88%     95.11%    97.31%
Fault coverage                          95.48%     93.49%    95.95%
======================================  =========  ========  ========

The other three partitions are within 0.01 points of ``u_port0`` (97.31% test coverage).

Uncollapsed (612,726 faults) the block's test coverage is 94.78%. The set has 3,230 patterns: the chain test,
3,211 capture and 18 reset patterns, 5,273 before compaction. A load takes 432 shift cycles of 20 ns, so the
set takes 28.1 ms on the tester and 110 Mbit of load, unload, input and output data. Generation took 6.4 minutes
on 8 threads.

The targets are 98% for the block and 97% for each partition and the top, so the block and the top miss.
``atpg/classes.py`` sorts the undetected faults by what their cones reach:

- 5,474 faults reach only flop inputs through an SRAM's unknown output: the BIST comparators of all 16 SRAMs read
  the array outputs directly, so in test modes their fail flags capture unknown values whenever a compare is
  pending (6,483 unload bits of the set are unknown for this reason).
- 4,426 reach only SRAM inputs: the write data and masks (1,818 and 622), the addresses (982), the BIST pins (about
  1,100) and the enables.
- About 2,200 of those blocked by the test constraints lie behind the read data that test modes force to zero
  (``u_exchange``, ``u_admission``).

Pattern checks on release 1.1
-----------------------------

``tests/gate/atpg_tb.sv`` applies the pattern file to the final netlists with the simulator, its includes written
by ``tests/gate/atpg_bench.py``.

============================  =============================================================  ================
Check                         Result                                                         Run time
============================  =============================================================  ================
``sim-atpg-serial``           patterns 0 to 31 at the chip pins through the real phases and  76 s
                              the aligned capture: PASS, 542,538 bits
``sim-atpg``                  every pattern, chains loaded in parallel: PASS, 3,229          19.7 min
                              patterns, 55,316,330 bits, no mismatch
``atpg-negative``             chain description with two flops swapped: refused, "chain 0    5 s
                              position 0 does not shift"
============================  =============================================================  ================

The first pattern runs found three faults of the generator, each fixed before the figures above: its first
64-pattern block was written without responses, the BIST fail flags were taken as known (they are the unknown
values above), and its chain test frames shifted all chains together, where the earlier phases' chains have
shifted once more by the time a later phase pulses.

The DFT fix and the netlists of release 1.2
-------------------------------------------

``runs/eco-dft-1.rst`` covers the test-mode ECO. Its first form (run 6) adds eight shadow registers at each SRAM
that fold its inputs and stand in for its read data in test modes. Its final form (run 15, the netlists that ship)
also gives the comparators of the partitions' three SRAMs the write data XOR the write mask in test modes, folds
the BIST step into their shadow registers and takes the fold's inputs at the SRAM pins. ``make dft-atpg`` on the
final netlists of run 15 (``72e32e36b7c7`` partition, ``1e7d7e1393ac`` top), collapsed faults:

======================================  =========  ========  ========
Class                                    Block      Top       u_port0
======================================  =========  ========  ========
All faults                              451,674    86,016    91,379
Detected by the chain test              151,268    27,015    31,066
Detected by capture and reset patterns  282,719    54,287    57,073
Undetectable (tied, unused, redundant,  6,338      1,459     1,217
spare cells)
ATPG-untestable: blocked by an SRAM     5,577      2,397     795
ATPG-untestable: test constraints       5,740      826       1,228
ATPG-untestable: phase ring             26         26        0
Aborted                                 6          6         0
Test coverage                           97.45%     96.15%    97.76%
Fault coverage                          96.08%     94.52%    96.45%
======================================  =========  ========  ========

=============================  ==================  ==================  ==================
Figure                         Release 1.1         1.2 ECO, run 6      1.2 ECO, run 15
=============================  ==================  ==================  ==================
Test coverage, block           96.88%              97.06%              97.45% (target 98%)
Test coverage, top             95.11%              96.18%              96.15% (target 97%)
Test coverage, each partition  97.31%              97.27%              97.76% (target 97%)
Patterns                       3,230               3,259               4,362
Shift cycles a load            432                 435                 435
Tester time                    28.1 ms             28.6 ms             38.2 ms
Data volume                    110 Mbit            112 Mbit            150 Mbit
Unknown unload bits            6,483               6,391               2,862
=============================  ==================  ==================  ==================

Run 6 made the read side of the SRAMs testable, but its fold tapped the write-data and mask registers ahead of
their buffer trees, and the BIST comparators still read the SRAMs' unknown outputs. Run 15 takes both at their
cause in the partitions, which lifts each partition to 97.76% and the block to 97.45%, and brings the unknown
unload bits down to the top's four fail flags. The top keeps run 6's logic, so it stays at 96.15%. The block
and the top miss their targets after three attempts (``signoff/pending``). The patterns grow by a third, because
each compared bit of a fail flag needs a pattern of its own.

Pattern checks on the 1.2 netlists of run 15 (``make dft-atpg`` in the project's folder; the clean-checkout run
of ``runs/release-1.2.rst`` repeats them on byte-identical netlists and patterns):

============================  =============================================================  ================
Check                         Result                                                         Run time
============================  =============================================================  ================
``atpg-negative``             chain description with two flops swapped: refused (chain 0     5 s
                              position 0 does not shift)
``sim-atpg-serial``           patterns 0 to 31 at the chip pins: PASS, 547,661 bits          41 s
``sim-atpg``                  every capture pattern in parallel: PASS, 4,361 patterns,       24.0 min
                              75,276,674 bits, no mismatch
``sim-atpg-faults``           PASS, 70 of 70 as expected (below)                             about 75 min
``sim-atpg-negative``         fault 0 of the sample planted (``hold7824`` output stuck at    11 s
                              1): refused, first at pattern 1, output ``queue2_data[13]``
============================  =============================================================  ================

The negative case first failed as a check: the new sample's first detected fault sits on an output port, and the
check wanted a mismatch on a chain bit. It now takes a mismatch at a named output as well, as the sample's report
always did.

At-speed test
-------------

The capture clocking allows a launch-off-capture transition test at 120 MHz: ``clk`` reaches every level through
the same clock mux in capture as in func, and capture mode is already timed at 8.33 ns at the slow corner. It
would take two ``clk`` pulses 8.33 ns apart from the tester (there is no on-chip clock controller to make them),
a generator with two time frames, and the SRAM outputs held known across both. Launch off shift is not possible,
because ``scan_enable`` changes only with the clocks stopped. Transition coverage was not measured.

Planted faults
--------------

The generator draws 50 faults that it calls detected, 10 from each level, and 20 that it calls undetectable or
ATPG-untestable, with seed 1001 (``build/eco_dft/view/atpg/sample.txt``). ``make sim-atpg-faults`` plants each
alone in a copy of the netlists (an input pin tied, or an output disconnected and its net driven), runs the chain
test serially at the pins and, if that passes, every pattern in parallel up to the first mismatch. A detected
fault must fail on a named chain bit or output, an undetected one must pass both runs.

Run 6's netlists gave a first sample: all 50 faults called detected failed at a named bit; of the 20 called
undetectable or ATPG-untestable, seven passed, two failed (inputs of read-data selects stuck at 1, which let an
SRAM's own output through in test modes: the patterns reach the SRAMs' BIST ports, which ``test_mode`` does not
hold off, so the arrays' outputs become known in simulation, where the generator takes them as unknown), and
eleven were not run, because a full run of every pattern takes about 20 minutes.

``make sim-atpg-faults`` therefore runs the undetected faults in groups. ``tests/gate/atpg_bench.py groups``
puts faults together only where their cones share no cell: the cone runs from the fault's cell through the logic
behind it to the scan flops, which the next load replaces, and on through the SRAMs, whose contents carry an
effect from one pattern to the next, and through the phase ring, which scan does not load. Faults whose cones
are disjoint cannot mask or sensitize each other, so a group passes only if each member would pass alone, and a
group that fails has its members run alone. The detected faults run alone, each to its first mismatch.

Results on the netlists of run 15 (sample with seed 1001, ``build/eco_dft/view/atpg/sim/faults``):

- All 50 faults that the generator calls detected make the run fail at a named chain and bit or output: 16 in the
  chain test at the pins, 34 in the patterns, from pattern 1 to pattern 3,680.
- The 20 that it calls undetectable or ATPG-untestable (9 blocked by an SRAM, 10 by the test constraints, 1 tied)
  ran in three groups of 12, 6 and 2 faults, and every group passed the chain test and all 4,361 patterns (15,
  19 and 28 minutes).

``sim-atpg-faults: PASS: 70 faults, 50 expected detected and 20 undetected, 70 as expected``

The design issue behind run 6's two exceptions remains: ``test_mode`` does not hold off the BIST ports, so a
fault that lets an SRAM's output through can fail in simulation although the generator, which takes the outputs
as unknown, does not count it. None of run 15's sample is of that kind.

Not run
-------

- Transition faults, bridging faults and IDDQ.
- The clean-checkout runs of release 1.2 are in ``runs/release-1.2.rst``.
