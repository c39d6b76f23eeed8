Release 1.4
===========

Release 1.4 ships the partition of release 1.1 with the fill of release 1.3, and the top after a clock-balance ECO
(``runs/eco-clock-1.rst``), filled again with base-layer fill designed from the kit's filler rules
(``runs/fill-2.rst``). It changes no RTL and no partition cell or wire: the partition's netlist is that of release
1.1 (``5f9d064f7b74``), and the top's netlist (``167d109882d4``) is the 1.1 netlist with one buffer, proved equal to
it register by register. It is not signed off. TopMetal2 stays empty in the partition's own fill sign-off, which
the top's straps meet, and the block's and the top's stuck-at coverage miss their targets. ``signoff/pending``
lists each miss with its figure and cause.

Clean-checkout run
------------------

Commit ``5eac9ea`` was cloned into a new folder with an empty build folder, and ``make signoff`` ran there in one
go from 22:23 UTC. It rebuilt release 1.0 at both levels from synthesis to GDS, the 1.1 ECO, the clock ECO and the
fill stage, and ran the stuck-at patterns and the density maps beside the sign-offs. Every sign-off and every own
check of the layouts had ended by 00:34 (131 minutes). The planted-fault sample of the stuck-at checks was still
running when this record was written (below), so the run's exit status is not known. The layout tool reused results that it had cached for identical inputs, which is why the layouts took about eight
minutes. Every filled layout, netlist and density map of the clean run is byte for byte the working build
folder's. Later commits change documents and records only, and the default of the timing checks' parasitics,
which ``make signoff`` sets itself.

==================================================================  ========  ==========================================
Command                                                             Time      Result
==================================================================  ========  ==========================================
``make signoff`` at ``5eac9ea``, to the last own check              131 min   releases 1.0 and 1.1 and the clock ECO
                                                                              pass sign-off; the fill sign-offs open as
                                                                              planned; own checks pass but the ``clk``
                                                                              spread of 1.0 and 1.1
``make fill-timing-unfilled`` in the same folder                    2 min     every target met, ``clk`` spread 0.541 ns
``bash .ci/run`` in another new clone of ``5eac9ea``, empty         12 min    7 passed, 0 failed
``HOME``
``make handoff`` in the working build folder at ``501d2ba``          10 min    28 files and the manifest from the
                                                                              filled 1.4 layouts, clean tree; the
                                                                              patterns of the 1.4 top netlist (3,248)
==================================================================  ========  ==========================================

Verdicts and own checks, in the order they ran:

::

   SIGNOFF PASS port_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 31 passed; not applicable: frozen, rebuilt, faults
   check_floorplan: 106 passed, 0 failed; flowcheck-taps-negative: both bad layouts refused
   sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip, sim-bist-map: pass
   flat-timing: every target met
   clock func     slow  clk           all       16571    1.971   2.616   0.646  MISS    <- release 1.0
   hold-buffers: every target met
   ir_shift: port_partition PASS, worst 4.78 mV; belukha_fce PASS, worst 6.43 mV
   SIGNOFF PASS port_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS belukha_fce_eco: 32 passed; not applicable: rebuilt, faults
   check_floorplan: 171 and 195 passed, 0 failed; flowcheck-spares-negative: refused
   flat-timing: every target met
   clock func     slow  clk           all       16603    1.971   2.618   0.647  MISS    <- release 1.1
   hold-buffers, sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip, sim-bist-map: pass
   ir_shift: port_partition PASS, worst 4.78 mV; belukha_fce PASS, worst 6.45 mV
   SIGNOFF PASS belukha_fce_clk: 32 passed; not applicable: rebuilt, faults
   check_floorplan: 195 passed, 0 failed
   EQUIVALENT (mode strict); equiv-clock-negative: refused
   clock func     slow  clk           all       16603    2.078   2.618   0.541  MET
   clock func     fast  clk           all       16603    0.858   1.167   0.309  MET
   flat-timing, clock-targets, hold-buffers: every target met
   sim-scan, sim-bist, sim-reset, sim-gate-bench, sim-gate-chip, sim-bist-map: pass
   ir_shift: port_partition PASS, worst 4.78 mV; belukha_fce PASS, worst 6.45 mV
   SIGNOFF OPEN port_partition_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
     fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' in port_partition [open]
   SIGNOFF PARTIAL port_partition_fill_decks (not signed off): 2 passed (drc, lvs)
   SIGNOFF OPEN belukha_fce_fill (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults
   fill-netlists: as the partition ECO's and the clock ECO's; check_floorplan: 171 and 195 passed
   fill-negative: refused
   flat-timing, clock-targets, hold-buffers: every target met (grounded fill)
   ir_shift: port_partition PASS, worst 4.78 mV; belukha_fce PASS, worst 6.45 mV
   base-fill-negative: refused; fill-density-negative: refused

Every sign-off configuration of releases 1.0, 1.1 and 1.4's clock ECO passes. The project's own checks pass on every
set of layouts except the ``clk`` spread of the layouts of releases 1.0 and 1.1, which the project's checks now read
on sign-off's parasitics (0.646 and 0.647 ns, 0.6 ns allowed). Neither ships, and the row stands in
``signoff/pending`` with the figures of the shipping layouts.

Stuck-at patterns of the 1.4 netlists
-------------------------------------

The generator ran on the partition's 1.1 netlist and the clock ECO's top netlist (``make eco-atpg``, from the start
of the run):

::

   atpg: patterns 3248 (3 chain tests, 3227 capture, 18 reset; 5236 before compaction)
   atpg: tester_time_ms 28.27 (shift phases at 50 MHz, 432 shift cycles of 20 ns per load)
   atpg: data_volume_mbit 110.96 (load, unload, inputs and outputs)
   atpg: block collapsed test_coverage 96.889
   atpg: top collapsed test_coverage 95.126
   atpg: u_port0 collapsed test_coverage 97.313   (u_port1 97.316, u_port2 97.313, u_port3 97.312)
   atpg-negative: refused, chain 0 position 0 (u_admission.u_login_way0.step_address[6]$_DFF_PP0_) does not shift
   atpg-classes-negative: refused, 1 SCE stuck-at-0 faults of chain flops are called redundant although D is not SCD
   sim-atpg-serial: ATPG PASS (28 s)
   sim-atpg: ATPG PASS (1120 s)
   sim-atpg-unmasked: the run without the X mask failed as it must

The coverage equals that of the 1.1 netlists to the thousandth of a point. The buffer of the clock ECO adds 41
patterns after compaction (3,248 against 3,207). The planted-fault sample (seed 1001) on these netlists had run its
groups of undetected faults and 44 of its 50 detected faults when this record was written, each as expected, and
three detected faults were still in their later pattern parts. Its verdict, the runs from flops at 0 and at 1,
and the coverage check are not in this record. On the 1.1 netlists the same check passed 70 of 70
(``runs/atpg-2.rst``).

``make handoff`` needs the same pattern folder, so it ran in the working build folder instead, whose layouts equal
the clean run's. Its generator run on the 1.4 netlists gave the same 3,248 patterns, and the set's SDCs read back
with every mode passing at both levels (``handoff: MANIFEST lists 28 files at 501d2ba67bf5 (clean tree)``).

Not run or not checked
----------------------

- ``signoff run --release`` was not run on the fill configurations: it fails on every open item by design, and both
  open items are known (``TM2.c`` in the partition, and the top's ``levels``, which follows it).
- The kit's extra DRC rules did not run on the top (``decks.extra_rules`` is false above 10,000 cells).
- Floating fill is not extracted (``fill-parasitics``, a ``tool:`` row).
