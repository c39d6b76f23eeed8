Test-mode ECO of release 1.2
============================

The stuck-at coverage of release 1.1 (``runs/atpg-1.rst``) misses its targets because the logic around the 16
SRAMs is invisible to scan: nothing observes the logic that drives the SRAM pins, the read data is forced to zero
in test modes, and the BIST comparators read the SRAMs' unknown outputs. This record covers the ECO that adds
shadow registers at each SRAM (``doc/flow.rst``, ECO of release 1.2), its layouts and their sign-off, from the
first attempt to the layouts that ship: run 15's partition and run 16's top.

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
8      partition  select as a kit multiplexer on every bit                        flow 0.000 ns on the three fail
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
16     top        run 15's top, its routed repair on OpenROAD's extraction at     flow and sign-off slack equal;
                  both corners without hold padding, a delay cell ahead of        596 cells added of 535, 1,539
                  ``tdo``                                                         nets of 1,486; see below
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
Run 16 (the top on sign-off's parasitics)    97.46%  96.17%  97.76%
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

Results of run 15
-----------------

Sign-off of both configurations, each run once with ``--record`` in the project's folder (``build/signoff/
port_partition_dft``, ``build/signoff/belukha_fce_dft``), beside run 6's:

=========================================  ==================  ==================  ==================  ==================
Figure                                     Partition, run 6    Partition, run 15   Top, run 6          Top, run 15
=========================================  ==================  ==================  ==================  ==================
Verdict                                    FAIL: mutants       OPEN: mutants       FAIL: levels,       OPEN: levels,
                                                                                   goals               goals
Checks passed                              29                  29                  29                  29
Setup, worst, slow                         +0.285 ns           +0.006 ns           +0.046 ns           +0.162 ns
Hold, worst, fast                          +0.114 ns           +0.108 ns           +0.110 ns           +0.110 ns
Equivalence with synthesis and RTL         pass                pass                pass                pass
Frozen: ports, pins, order, outline,       0 changes each      0 changes each      0 changes each      0 changes each
placement, clock tree
Cells added (goal)                         513 (850)           1,530 (1,611)       606 (534), miss     722 (535), miss
Cells removed (goal)                       257 (257)           409 (410)           159 (159)           167 (167)
Cells moved                                0                   0                   0                   0
Nets rerouted (goal)                       1,762 (2,586)       3,776 (4,554)       1,499 (1,492),      1,717 (1,486),
                                                                                   miss                miss
Mutants, all and control                   24 of 30, miss;     24 of 30, miss;     27 of 30; 17 of 20  26 of 30; 16 of 20
                                           17 of 20            16 of 20
Lines and branches covered                 99.43%, 98.51%      99.43%, 98.55%      99.17%, 98.48%      99.17%, 98.50%
Power at the workload                      16.27 mW            16.44 mW            85.22 mW            85.94 mW
Static IR drop                             0.042%              0.042%              0.35%               0.35%
DRC, LVS, router violations                0, pass, 0          0, pass, 0          0, pass, 0          0, pass, 0
=========================================  ==================  ==================  ==================  ==================

The verdict reads OPEN where every miss stands in ``signoff/pending``. The partition's worst path is the new
comparator: ``u_bitmap.u_macro/A_DOUT[9]`` through its multiplexer and the reduction to ``u_bitmap.bist_fail``,
+0.006 ns at sign-off after the SRAM's 5.45 ns access. Its mutant survivors are those of run 6: four known from
release 1.0, bit 0 of the exchange table's address inverted (every read, write and sweep takes the same bit, so
the pins cannot tell), and the fold inverted inside ``u_bitmap``, which only scan observes. A checker bound into
the wrappers was tried on a scratch copy: it catches an inverted fold in its own runs, but sign-off's design check
refuses a testbench that reaches inside the design, and sign-off's mutation runs flatten the partition, where the
checker finds no wrapper, so it did not raise the count and was not kept. The top's goals miss again, by more
than in run 6, for the reason given with the slack below.

Flow and sign-off slack on the ECO's endpoints (``scripts/eco_slack.tcl`` with sign-off's constraints of func at
the slow corner, once with the flow's parasitics and once with sign-off's; ``scripts/eco_slack_compare.py``):

=========  ================================================  ==================================================
Level      Worst ECO endpoint (flow, sign-off)               Largest difference on the 10 worst
=========  ================================================  ==================================================
Partition  ``u_bitmap.bist_fail/D`` (+0.006, +0.006 ns)       23 ps, within 50 ps
Top        ``u_login_way1.shadow[2]/D`` (+0.038, +0.162 ns)   124 ps, over 50 ps
=========  ================================================  ==================================================

On the top's worst path every stage reads 2 to 4% slower in the flow than at sign-off, from the partition's
``admit_login_valid`` to the shadow register, 25 stages in all. The flow's extraction of the top gives its nets a
median of 0.9% and its long nets over the partitions up to 11% more capacitance than sign-off's, while at the
partition the two agree within 0.5%. The routed repair therefore works against a pessimistic figure on the fold
paths from the partitions, adds buffers that sign-off does not need (sign-off then reads +0.162 ns) and misses
the size goals.

The project's own checks on run 15's layouts and netlists (``make dft-checks``, ``build/eco_dft/view``):

====================  ============================================================================================
Check                 Result on run 15
====================  ============================================================================================
``flowcheck-dft``     partition 171 checks, top 195 checks, all pass; chains of 433 or 434 flops in the partition
                      and 382 or 383 at the top, eight spare clusters at the top and twelve in each partition
``sim-scan``          40 chains from the chain description, 50,216 bits, no unknown bit captured: PASS
``sim-bist``,         BIST done with the flags clear; each of the 16 SRAMs faulted alone raises its own flag
``sim-bist-map``      alone: PASS
``sim-reset``         RTL and netlist: PASS
``sim-gate-bench``,   every testbench run passes on the top's final netlist, with the partitions as RTL and as
``sim-gate-chip``     their final netlist
``hold-buffers``      partition 2.29%, top 1.33% of cell area (10% allowed)
``ir-shift``          partition 4.78 mV of 9 mV, top 4.90 mV of 15 mV
``clock-targets``     MISS: ``clk`` spread 0.631 ns over 16,731 flops at the slow corner (0.6 ns), 0.590 ns on run 6;
                      every partition's insertion grew by 31 to 48 ps, within each level the spread is at most 0.351 ns
``flat-timing``       MISS: capture mode, fast corner, hold -0.011 ns from ``u_tap_controller.tdo`` to ``tdo``;
                      worst setup +0.131 ns (func, slow), every other check met
====================  ============================================================================================

Both misses come from the partition's clock insertion, which run 15 made 35 ps longer at the latest flop (1.371
to 1.406 ns in the flow's final report). The partition's clock nets carry 5% more capacitance than in run 6
(14.12 to 14.82 pF in the flow's final SPEF, 16% more on the root net) from the 3,776 nets that the ECO routed
beside them, while the top's clock tree, frozen, still reaches its own flops as early as before. The ``tdo``
port's hold in capture counts from the ``clk`` arrival at a reference register inside a partition, so it loses
the same amount. A tester strobes the outputs before the capture pulse, so this hold check is tighter than the
test protocol needs, but it is kept and listed.

Equivalence with release 1.1 (``make equiv-dft EQUIV_DFT_NETLIST=final``, ``test_mode`` and ``scan_enable`` held at
0) passes on both final netlists of run 15, with the 1.1 RTL as reference. The testbench passes on the patched copy
at both levels (sign-off's bench check above).

Run 16: the top on sign-off's parasitics
----------------------------------------

Run 15's gap between the flow's slack and sign-off's at the top came from the extraction program, not from the
timer. The router's extraction and OpenROAD's, run on the same DEF of run 15's top with the same rules and cut
resistances, differ: the router's gives the small nets a median of 2.7% more capacitance (0.5% on nets over
50 fF), puts 35% less of the total to ground and 49% more into coupling. Run on the router's database or on its
DEF, the router's figures are the same, and OpenROAD's equal sign-off's file net for net. The partition shows the
same 2.4% on its small nets, but its ECO paths are short, and flow and sign-off agree there within 23 ps.

The top's ECO (``flow/signoff_parasitics.tcl``) now writes a DEF after each round of routing, extracts it with
OpenROAD as sign-off does, and reads the result at each corner with sign-off's scale, 1.12 at the slow corner and
0.88 at the fast one (run 15 read 1.12 at both). The routed hold repair aims at -0.001 ns: with the flow's margin
of 0.10 ns it padded 110 ends that met hold with 35 buffers, against wire estimates that sign-off's own parasitics
leave out. A delay cell ahead of the ``tdo`` port buffer (``dft_tdo_hold``) gives the capture-mode hold check the
35 ps that the partitions' longer insertion took. The partition's layout is run 15's, unchanged.

============================================  ====================  ====================
Top figure                                    Run 15                Run 16
============================================  ====================  ====================
Cells added (goal 535)                        722                   596
Of them edits, and repair on global routes    337 and 252           338 and 252
Repair on the routed wires                    about 135             6 buffers, 3 resized
Nets rerouted (goal 1,486)                    1,717                 1,539
Flow slack, first routed round                -0.294 ns             -0.090 ns
Setup at sign-off (func, slow)                +0.162 ns             +0.036 ns
Hold at sign-off (fast)                       +0.110 ns             +0.110 ns
Flow against sign-off, 10 worst ECO ends      124 ps                0 ps
Mutants, control mutants                      26 of 30, 16 of 20    26 of 30, 16 of 20
Verdict                                       OPEN (levels, goals)  OPEN (levels, goals)
============================================  ====================  ====================

The sign-off figures come from ``signoff run signoff/belukha_fce_dft.toml --record`` in the project's folder. Its
worst setup path ends at ``u_admission.lun_output[31]/D``, and every check but levels and goals passes. The slack
comparison (``scripts/eco_slack_compare.py`` on 160 ECO endpoints) reads::

   u_admission.lun_output[31]$_DFF_PP0_/D                          0.036    0.036      0.000
   u_admission.u_login_way0.shadow[5]$_DFF_PP0_/D                  0.054    0.054      0.000
   u_admission.u_login_way1.shadow[2]$_DFF_PP0_/D                  0.129    0.129      0.000
   eco_slack_compare: 160 endpoints, largest difference on the 10 worst 0 ps, within 50 ps

The goals still miss. The cones that the ECO copies run from the partitions' admission outputs to the login and
LUN shadow registers, 25 stages that missed setup by 3.9 ns once placed, so the repair on the global routes adds
129 buffers for fanout and capacitance and 125 for setup, against the 179 repair cells that the goal allows. The
routed repair, which overshot in run 15, now adds 6. Run 6 (606 of 534), run 15 (722) and run 16 (596) are three
layouts of the goal, and run 16's is the best figure.

``make dft-checks`` on run 16: flat timing meets every target (capture mode, fast corner, hold +0.027 ns, now at
``queue0_data[21]``; ``tdo`` is no longer the worst end). The ``clk`` spread over all flops is 0.624 ns, 0.6 ns
allowed. The partitions' insertion is run 15's: the partition's ECO rerouted its clock trunks around the new wires
(``clknet_0__00203_`` gained ten jogs on Metal4 and Metal5), and the coupling capacitance of its clock nets rose
from 0.43 to 1.18 pF in sign-off's extraction, while the top's frozen tree reaches its own earliest flops at
1.882 ns as before. Every other check of ``make dft-checks`` passes as on run 15 (hold buffers 1.28% of the top's
cell area, shift IR drop 4.90 mV of 15 mV at the top).

Equivalence with release 1.1 (``make equiv-dft-top EQUIV_DFT_NETLIST=final``, ``test_mode`` and ``scan_enable`` held
at 0) passes on run 16's top netlist; the partition's netlist is run 15's.

One survivor of the partition was misread under run 15. Bit 0 of the exchange table's address is inverted on the
value that the register holds between accesses, not on every access (Yosys's multiplexer at
``memory_address <= table_set``, its hold input). The bit then toggles in idle cycles, which changes the SRAMs'
address pins while they are disabled and the value that the shadow registers fold. Only scan reads the shadow
registers, so no test at the pins can catch it. The other test-mode survivor, the fold's ``not`` in
``u_bitmap``, flips shadow bit 2, which the read data repeats in test modes, but there the pending slots and the
write-data register load every cycle through their test-enabled clock gates, so no testbench can know the value
that it flips. Of the four survivors of release 1.0, ``admit_lun_valid`` without reset shows only at the
partition's pins: a testbench of the partition's own, which sign-off allows, could check the reset rule of
``doc/partition.rst`` there and catch it, which would give 25 of 30, still short of 26. It is not written.

Left after three attempts
-------------------------

Three attempts at the coverage targets have been made: the shadow registers (run 6), the BIST compare on the read
data (run 5, dropped on timing) and the comparator on the write data with the fold at the SRAM pins (run 15). The
block stays at 97.45% and the top at 96.15%, and both stand in ``signoff/pending`` with their causes. What is left
would need the top's four comparators changed in a layout with room for them in the north band, and test points
for the SRAM side of the selects, which only the memory BIST reaches now.

Closing
-------

The test-mode ECO is not shipped. Release 1.3 ships the signed-off 1.1 layouts with fill, and the ECO's inputs
(``eco/dft/``, its flow scripts, make targets and sign-off configurations) left the tree with it. Commit
``1eb53c6`` still builds and checks it.

=====================================  ==================  ==================  ===============================
Figure                                 Release 1.1         Test-mode ECO       Target
=====================================  ==================  ==================  ===============================
Block stuck-at test coverage           96.88%              97.46% (97.17%)     98%
Top's own logic                        95.11%              96.17% (95.69%)     97%
Each partition                         97.31%              97.76% (97.51%)     97%
``clk`` spread over all flops, slow    0.565 ns            0.624 ns            0.6 ns
Partition setup slack at sign-off      +0.299 ns           +0.006 ns           0
Partition mutants caught               26 of 30            24 of 30            26
Top ECO size, cells and nets added     within goals        596 and 1,539       535 and 1,486
=====================================  ==================  ==================  ===============================

The figures in parentheses count the 1,291 ``SCE`` faults that the 1.2 generator called redundant as undetected
(``runs/atpg-1.rst``). The ECO gained about half a point of coverage at the block, and cost a target of the
specification that release 1.1 meets (the ``clk`` spread, from the partition's clock trunks that its routing
moved), the partition's setup margin on the new comparator path, two mutants that only scan observes, and the top's
ECO size goals in three layouts. Coverage that misses its targets either way does not pay for a hand-off that is
not signed off.

A later RTL revision can make the memory logic testable from the start, where the floorplan and the clock tree
leave room for it:

- read data that scan controls at full width in test modes, from registers in the wrappers, rather than a fold
  repeated over the word;
- comparators that never read the SRAMs' unknown outputs in test modes, with their selects in the RTL and placed
  beside the comparators;
- the fold's taps at the SRAM pins planned into the floorplan, so that its registers sit at the pins and its cones
  need no repair over long wires;
- clock trunks and leaf nets fixed before the test logic is routed, so that the tree's insertion stays as built.
