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
that fold its inputs and stand in for its read data in test modes. Its final form (run 15's partition and run 16's
top, the netlists that ship) also gives the comparators of the partitions' three SRAMs the write data XOR the write
mask in test modes, folds the BIST step into their shadow registers and takes the fold's inputs at the SRAM pins.
Run 16 changed only the top's repair buffers and added a delay cell ahead of ``tdo``. ``make dft-atpg`` on the
final netlists (``72e32e36b7c7`` partition, ``2912642d00e6`` top), collapsed faults:

======================================  =========  ========  ========
Class                                    Block      Top       u_port0
======================================  =========  ========  ========
All faults                              451,656    85,998    91,379
Detected by the chain test              151,268    27,015    31,066
Detected by capture and reset patterns  282,717    54,285    57,073
Undetectable (tied, unused, redundant,  6,338      1,459     1,217
spare cells)
ATPG-untestable: blocked by an SRAM     5,565      2,385     795
ATPG-untestable: test constraints       5,736      822       1,228
ATPG-untestable: phase ring             26         26        0
Aborted                                 6          6         0
Test coverage                           97.46%     96.17%    97.76%
Fault coverage                          96.09%     94.54%    96.45%
======================================  =========  ========  ========

=============================  ==============  ==============  ==============  ==============
Figure                         Release 1.1     Run 6           Run 15          Run 16
=============================  ==============  ==============  ==============  ==============
Test coverage, block           96.88%          97.06%          97.45%          97.46% (98%)
Test coverage, top             95.11%          96.18%          96.15%          96.17% (97%)
Test coverage, each partition  97.31%          97.27%          97.76%          97.76% (97%)
Patterns                       3,230           3,259           4,362           4,378
Shift cycles a load            432             435             435             435
Tester time                    28.1 ms         28.6 ms         38.2 ms         38.4 ms
Data volume                    110 Mbit        112 Mbit        150 Mbit        151 Mbit
Unknown unload bits            6,483           6,391           2,862           2,914
=============================  ==============  ==============  ==============  ==============

Run 6 made the read side of the SRAMs testable, but its fold tapped the write-data and mask registers ahead of
their buffer trees, and the BIST comparators still read the SRAMs' unknown outputs. Run 15 takes both at their
cause in the partitions, which lifts each partition to 97.76% and the block to 97.45%, and brings the unknown
unload bits down to the top's four fail flags. The top keeps run 6's logic, so it stays near 96.2%, and run 16's
new buffers move its figures by a few hundredths. The block and the top miss their targets after three attempts
(``signoff/pending``). The patterns grow by a third from run 6, because each compared bit of a fail flag needs a
pattern of its own.

Pattern checks on the 1.2 netlists of run 16 (the clean-checkout run of ``runs/release-1.2.rst``; the project's
folder repeated them on byte-identical netlists and patterns):

============================  =============================================================  ================
Check                         Result                                                         Run time
============================  =============================================================  ================
``atpg-negative``             chain description with two flops swapped: refused (chain 0     5 s
                              position 0 does not shift)
``sim-atpg-serial``           patterns 0 to 31 at the chip pins: PASS, 547,661 bits          44 s
``sim-atpg``                  every capture and reset pattern in parallel: PASS, 4,377       18 min
                              patterns, 75,552,830 bits, no mismatch
``sim-atpg-faults``           FAIL, 66 of 70 as expected (below)                             127 min
``sim-atpg-negative``         fault 0 of the sample planted (``u_crossbar.u_stage4.           58 s
                              gen_entry[2].data[30]`` output stuck at 1): refused, first at
                              pattern 4, chain 5 bit 170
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
are disjoint cannot mask or sensitize each other, so a group passes only if each member would pass alone. The
detected faults run alone, each to its first mismatch.

A group that fails is narrowed down (``atpg_bench.py refine``). After a failed chain test each member runs the chain
test alone (about 10 s), and the members that pass it run the patterns again as a group. After failed patterns the
group runs again in two halves. A failing patterns run usually stops within seconds, so the search costs about one
full run of 20 minutes a level. A group that fails while none of its members fails in a smaller run fails the
check. Until run 16 every member of a failed group ran all patterns alone, which for run 16's groups of 13 and 4
faults would have taken about two and a half hours at two runs at a time.

Results on the netlists of run 16 (sample with seed 1001, ``build/eco_dft/view/atpg/sim/faults``, 127 minutes at
four runs at a time, in the project's folder at ``f8083d4``):

- All 50 faults that the generator calls detected make the run fail at a named chain and bit: 16 in the chain test
  at the pins, 34 in the patterns, from pattern 1 to pattern 3,724.
- Of the 20 that it calls undetectable or ATPG-untestable (9 blocked by an SRAM, 7 by the test constraints, 3
  tied, 1 redundant), 16 pass the chain test and every pattern. They ran in four groups of 13, 4, 2 and 1 faults;
  the groups of 13 and 4 failed and were narrowed down to the four faults below, in 13 chain tests alone and 19
  group runs.

::

   50  undetected  fail (patterns) (group g0paaaa)  pattern 1 chain 28 bit 50 flop u_port2/u_exchange.read_way1[43]
   51  undetected  fail (chain test alone, g0-51)   pattern 0 chain 7 bit 379 flop u_admission.u_lun_low.step_address[2]
   62  undetected  fail (patterns) (group g1ba)     pattern 1120 chain 15 bit 4 flop u_port0/u_exchange.u_bitmap.bist_fail
   65  undetected  fail (patterns) (group g0pbbab)  pattern 1 chain 10 bit 69 flop u_port0/u_exchange.read_way0[28]
   sim-atpg-faults: FAIL: 70 faults, 50 expected detected and 20 undetected, 66 as expected, not as expected: 50 51 62 65

Each exception is a fault that the patterns detect, or may detect, although the generator does not count it, so
none of them overstates the coverage:

- Fault 51, ``SCE`` stuck at 0 on ``u_crossbar.u_stage7.gen_entry[3].data[30]``, called redundant. The flop's
  ``D`` is ``u_stage7.input_data[30]``, seven places further down the same chain, and its ``SCD`` the flop just
  ahead of it. With ``SCE`` stuck the flop takes ``D`` in shift, so the eight flops from it on form a loop that
  keeps its old contents, and the chain test at the pins fails after 88 bits. The generator's chain-test model
  takes the chains as already filled with the ``0011`` stream, whose period of 4 gives both pins the same bit,
  and capture cannot see an ``SCE`` fault, so it called the fault redundant. This is a defect of the generator,
  whose fix is a chain-test model that starts from the chains' earlier contents.
- Faults 50, 62 and 65, called blocked by an SRAM. Each lets an SRAM's output through to a scan flop in test
  modes: 50 and 65 in the read-data merge of the exchange table, 62 as the SRAM side of a comparator select
  (``dft_cell_8``, the ECO's copy of ``g_test_compare.g_bit[i].u_select``). At pattern 1 the arrays are not yet
  written, so simulation captures an unknown value, which the pattern check counts as a mismatch. By pattern
  1,120 the patterns have written the array through the BIST ports, which ``test_mode`` does not hold off, so the
  output is known and differs. The generator takes every SRAM output as unknown. This is the cause of run 6's
  two exceptions, now in four faults, and it stays listed with the first in ``signoff/pending``.

Fault 51 points at a larger class. The generator calls 1,311 ``SCE`` stuck-at-0 faults on chain flops
redundant, and for 1,291 of them the flop's ``D`` is not its ``SCD`` behind buffers (counted on the model of run
16). The chain-test model sees only four steady states of the ``0011`` stream for each flop, and in about one case
in sixteen ``D`` equals ``SCD`` in all four by chance; capture cannot reach an ``SCE`` fault, so the proof then
calls the fault redundant and takes it out of the test coverage's denominator. These faults are not redundant.
Some are detected by the chain test at the pins, as fault 51 is, and the others would be detected by a chain test
with a stream of another period. Counted as undetected, the test coverage of run 16 would be 97.17% for the block
(97.46% as reported), 95.69% for the top (96.17%) and 97.51% to 97.53% for the partitions (97.76%), which still
meet their 97%. The figures of release 1.1 and of the earlier runs carry the same error. The fix is a second chain
test pattern with a stream of period 3 or a pseudo-random one, and a generator that calls an ``SCE`` fault that no
chain test detects untestable rather than redundant; neither is made yet.

Run 15's sample, on its own netlists, had passed 70 of 70 with the same seed: the sample is drawn by position
from the fault list, so a change of the top's netlist draws other faults in every level.

Not run
-------

- Transition faults, bridging faults and IDDQ.
- The clean-checkout runs of release 1.2 are in ``runs/release-1.2.rst``.
