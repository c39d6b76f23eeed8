Test-mode ECO of release 1.2
============================

The stuck-at coverage of release 1.1 (``runs/atpg-1.rst``) misses its targets because the logic around the 16
SRAMs is invisible to scan: nothing observes the logic that drives the SRAM pins, the read data is forced to zero
in test modes, and the BIST comparators read the SRAMs' unknown outputs. This record covers the ECO that adds
shadow registers at each SRAM (``doc/flow.rst``, ECO of release 1.2), its layouts and their sign-off, from the
first attempt to the layouts of run 6.

Layout attempts
---------------

=====  =========  ==============================================================  ================================
Run    Level      Change                                                          Outcome
=====  =========  ==============================================================  ================================
1      partition  edits from the 1.1 synthesis against the 1.1 layout             sign-off: 158 registers' next
                                                                                  states differ, every netlist
                                                                                  testbench run fails; a clock
                                                                                  leaf drives 10 pins
2      partition  edits against the 1.1 layout's own netlist                      sign-off passes but for mutants
                  (``--released-layout``), new registers kept under the leaf      (24 of 30) and the missing
                  fanout limit                                                    ``runs/signoff.csv`` row
3      top        as run 2, two rounds of routed repair                           setup -0.057 ns (``u_port3/
                                                                                  admit_login_valid`` to
                                                                                  ``u_login_way1.shadow[4]/D``);
                                                                                  four shadow registers on a
                                                                                  neighbour without reset; 7
                                                                                  registers differ
4      top        neighbours of the same reset, biased random rounds, four        setup +0.070 ns, frozen,
                  rounds of routed repair                                         electrical and mutants pass;
                                                                                  2 registers differ; 593 cells
                                                                                  added, goal 547
5      partition  the BIST comparators compare the read data behind the           setup -0.048 ns at sign-off,
                  test-mode select (patch variant)                                ``u_way0.u_macro/A_DOUT[11]``
                                                                                  to ``u_way0.bist_fail/D``; the
                                                                                  flow's repair stalls at -0.08 ns
                                                                                  over 8 rounds; dropped
6      both       patch as in run 2; every match proved exactly; the sign-off     signed off but for mutants
                  extraction's cut resistances in the routed repair; the          (partition) and goals (top);
                  earliest of equal released nets tapped                          block coverage 97.06%
7      partition  third attempt (``02_bist.patch``): fold of the BIST step,       the fail flags were taken as
                  comparator on write data XOR mask in test modes behind a        unchanged; once proved changed,
                  plain select, fold inputs taken at the SRAM pins                synthesis had moved the select
                                                                                  behind the reduction; flow
                                                                                  -0.152 ns
8      partition  select as a kit multiplexer on every bit                       flow 0.000 ns on the three fail
                                                                                  flags, every other path met
9      partition  select as three kit NAND gates on every bit                     flow -0.927 ns, read paths
                                                                                  -0.70 ns
10     partition  select as a kit AND-OR-invert on every bit                      flow -0.545 ns
11     partition  as run 10, new cells placed by nets of 12 pins at most          flow -0.423 ns (fold chains
                                                                                  legalized 125 um away)
12     top        run 8's patch at the top too                                    1,400 routing violations left
                                                                                  in the north band; stopped
13     top        step fold and SRAM-pin taps, no selects                         flow -1.54 ns on the fold paths
14     top        step fold, register taps                                        flow -0.296 ns
15     both       ``TEST_BIST`` set for the partition's three SRAMs only, so      see below
                  the partition is run 8 and the top has the patch of run 6
=====  =========  ==============================================================  ================================

Run 1 failed because the 1.1 layout keeps the net names of the 1.0 synthesis (the 1.1 ECO edited the 1.0
database), so a new synthesis of the 1.1 RTL names other logic by the same names. The edits now take the layout's
own netlist as the reference. In run 4 the two registers that still differed had been given the enable of a
table write, which random values had matched to a buffer of ``sweep_active``: the two differ only when a table
write to that SRAM meets a moment with no request from any port (2^-14 of random inputs for one of them), which
4,096 random vectors never drew. Run 6 proves every match that a cone takes on decision diagrams, and refuses any
that is not proved.

Run 4's routed repair read sign-off's capacitance (the extracted capacitance times 1.12) but the platform's cut
resistances, and its slack on the top's ECO endpoints was 13 to 85 ps better than sign-off's. Sign-off's
extraction sets the kit's cut resistances (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), so
``flow/eco_dft.tcl`` now does the same before each extraction. In run 5 the flow then read -0.081 ns on the worst
ECO path where sign-off read -0.048 ns. Tapping the equal net nearest its logic (run 6) took the top's worst ECO
path from -0.694 ns back to +0.013 ns in the flow: the first proved candidate had been a net behind a hold delay
cell in front of an SRAM pin.

The third attempt (runs 7 to 15) takes the two largest classes left after run 6 at their cause: the BIST
comparators that read the SRAMs' unknown outputs, and the buffer trees between the registers and the SRAM pins.
In run 7 the edits first took the fail flags as unchanged, because random values give a reduction of 64 inputs one
value nearly always; ``scripts/eco_cones.py`` now proves every endpoint whose cone reaches other inputs. The
synthesized comparator of run 7 then fed the SRAM outputs straight into the NAND4 and NOR4 reduction and applied
``test_mode`` behind it, which leaves the tree as untestable as before. Kit cells keep the select on every bit.
The multiplexer cell (run 8) was the fastest of the three forms tried: the path from ``A_DOUT`` to the fail flag
already holds the 5.5 ns access, and the NAND and AND-OR-invert forms (runs 9 and 10) drove their long wires with
size-1 cells. Placing the new cells by their narrow nets (run 11) crowded them at the SRAM pins, where the
legalizer found no room. At the top (runs 12 to 14) the selects did not route in the north band, and the SRAM-pin
taps and the step fold lengthened the fold paths from the partitions' admission outputs beyond repair, so the top
keeps run 6's logic and the parameter ``TEST_BIST`` selects the change for the exchange table's SRAMs alone.

Coverage
--------

``make atpg`` on each set of netlists, collapsed faults, test coverage:

===========================================  ======  ======  ==========
Netlists                                     Block   Top     Partition
===========================================  ======  ======  ==========
Release 1.1                                  96.88%  95.11%  97.31%
Runs 2 and 4 (shadow registers)              97.06%  96.17%  97.27%
Run 5 partition with run 4's top             97.21%  96.17%  97.46%
Run 6                                        97.06%  96.18%  97.27%
Run 15 (third attempt)                       97.45%  96.15%  97.76%
===========================================  ======  ======  ==========

The shadow registers make the read side of the SRAMs testable, but gain less than their size suggests:

- The fold taps the write-data and write-mask registers directly, because the cone generator takes the register
  output as the net of that function. The buffer trees between those registers and the SRAM pins (1,720 faults
  on ``A_DIN``, 622 on ``A_BM``) stay unobserved.
- The BIST comparators still read the SRAM outputs, so their logic stays behind an unknown value. Comparing the
  read data instead (run 5) costs a select on a path that already holds the SRAM's 5.49 ns access time, and
  missed setup by 0.048 ns.
- The BIST inputs of the SRAMs (``A_BIST_*``, 1,600 faults with their ties) are observed only by the BIST itself.

Run 15 takes the first two of these in the partitions. In each partition the faults blocked by an SRAM fall from
1,901 to 795, and those blocked by the test constraints rise from 493 to 1,228: the SRAM side of each comparator
select (the select's input pin and the buffers on ``A_DOUT`` that feed it) now sits behind ``test_mode`` instead of
behind an unknown value, and a fault there is found by the memory BIST, not by scan. What is left in a partition
is that SRAM side of the read-data and comparator selects, the tied BIST masks, and the pins that one net drives
through a buffer tree: the write mask of a way (one enable for 63 bits) and the 64 ``A_BIST_DIN`` pins of one step
bit, of which the edits observe one pin net each. The top keeps run 6's logic
(runs 12 to 14), so its 1,100 comparator faults stay behind the unknown outputs and its coverage stays at 96.15%.

Results of run 6
----------------

Sign-off of both configurations, each run once with ``--record`` (``build/signoff/port_partition_dft``,
``build/signoff/belukha_fce_dft``):

=========================================  ======================  ======================
Figure                                     Partition               Top
=========================================  ======================  ======================
Verdict                                    FAIL: mutants           FAIL: levels, goals
Checks passed                              29                      29
Setup, worst, slow                         +0.285 ns               +0.046 ns
Hold, worst, fast                          +0.114 ns               +0.110 ns
Equivalence with synthesis and RTL         pass                    pass
Frozen: ports, pins, order, outline,       0 changes each          0 changes each
placement, clock tree
Cells added (goal)                         513 (850)               606 (534), miss
Cells removed (goal)                       257 (257)               159 (159)
Cells moved                                0                       0
Nets rerouted (goal)                       1,762 (2,586)           1,499 (1,492), miss
Mutants, all and control                   24 of 30, miss; 17/20   27 of 30; 17 of 20
Lines and branches covered                 99.43%, 98.51%          99.17%, 98.48%
Power at the workload                      16.27 mW                85.22 mW
Static IR drop                             0.042%                  0.35%
DRC, LVS, router violations                0, pass, 0              0, pass, 0
=========================================  ======================  ======================

The partition's chains hold 433 or 434 flops and the top's 382 or 383, so a load takes 435 shift cycles. The
partition misses its mutant count with the draw of this configuration: of the six survivors, four are those
known from release 1.0, one inverts bit 0 of the exchange table's address (every read, write and sweep takes the
same bit, so the pins cannot tell), and one inverts the fold inside ``u_bitmap``, which only scan observes. The
testbench never runs a test mode, so no test at the pins can catch that one; the stuck-at pattern runs check the
fold on the netlists. The top's goals miss because its routed repair took four rounds on the fold paths from the
partitions' admission outputs.

Flow and sign-off slack on the ECO's endpoints (``scripts/eco_slack.tcl`` with sign-off's constraints of func at
the slow corner, once with the flow's parasitics and once with sign-off's; ``scripts/eco_slack_compare.py``):

=========  ==========================================  ==============================================
Level      Worst ECO endpoint (flow, sign-off)         Largest difference on the 10 worst
=========  ==========================================  ==============================================
Partition  ``read_way1[49]/D`` (+0.430, +0.380 ns)      49 ps, within 50 ps
Top        ``lun_output[7]/D`` (+0.026, +0.046 ns)      100 ps, over 50 ps: ``u_login_way0.shadow[5]/D``
                                                       reads +0.018 ns in the flow and +0.118 ns at sign-off
=========  ==========================================  ==============================================

The top's flow reads its long wires from the partitions to the north band as slower than sign-off does, so its
repair works against a pessimistic figure there.

The project's own checks on run 6's layouts and netlists (``build/eco_dft/view``): ``make flowcheck-dft`` passes
(partition 171 checks, chains of 433 or 434 flops; top 195 checks, chains of 382 or 383, eight spare clusters);
``make sim-scan`` shifts and captures through all 40 chains from the chain description, 50,216 bits, no unknown
bit captured, PASS; ``make sim-bist`` (BIST done, flags clear) and ``make sim-reset`` pass. Of the checks of
``make dft-checks`` these also ran:

==================  ============================================================================================
Check               Result on run 6
==================  ============================================================================================
``clock-targets``   every target met; ``clk`` spread 0.590 ns over 16,731 flops at the slow corner (0.6 ns)
``hold-buffers``    partition 2.35%, top 1.32% of cell area (10% allowed)
``ir-shift``        partition 4.78 mV of 9 mV, top 4.89 mV of 15 mV
``flat-timing``     FAIL: capture mode, fast corner, hold -0.001 ns from ``u_tap_controller.tdo`` to ``tdo``
                    (+0.032 ns on 1.1); worst setup +0.316 ns (func, slow), every other check met
==================  ============================================================================================

``make sim-gate-bench`` runs all 11 testbench runs on the top's final netlist of run 6 with the partitions as
their RTL, and every one passes; ``make sim-bist-map`` faults each of the 16 SRAMs alone and gets its own fail flag
alone. The whole-chip netlist runs (``make sim-gate-chip``) were not run on run 6.

Equivalence with release 1.1 (``make equiv-dft EQUIV_DFT_NETLIST=final``, ``test_mode`` and ``scan_enable`` held at
0) passes on both final netlists of run 6, with the 1.1 RTL as reference. The testbench passes on the patched copy
at both levels (sign-off's bench check above, 11 runs each).

Next
----

Two attempts at the block's and the top's coverage targets have been made (runs 2 to 6 with the shadow registers,
run 5 with the BIST compare on the read data). A third would address the three large classes that remain, in this
order of size: the BIST compare logic behind the SRAMs' unknown outputs (run 5's compare of the read data, with
the fail flag's hold and clear logic arranged so that the reduction enters the flag's last gate, to win back the
0.048 ns that the select cost on the 5.49 ns read path), the buffer
trees between the write-data and mask registers and the SRAM pins (a fold that taps the nets at the SRAM pins, at
the cost of the hold delays in front of them), and the BIST inputs of the SRAMs.
