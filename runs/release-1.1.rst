Release 1.1
===========

Release 1.1 is commit ``f89fe73`` (``f89fe738f56f18449a32f05b38ec890b57b46a9c``),
the ECO of ``runs/eco-1.rst`` on the layouts of release 1.0. Both levels of
release 1.0 and both ECOs were built and signed off from a new checkout of it
with an empty build folder, on a machine whose build cache was empty too.

First clean run
---------------

The first clean checkout, at ``d7aa13f``, ran ``make signoff`` to its end in
95 minutes. It rebuilt both levels of release 1.0 and both ECOs, and every
layout equalled the one built in the project's folder (the final DEFs of all
four levels had the same SHA-256). Three configurations passed and the fourth
failed:

::

   SIGNOFF PASS port_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS port_partition_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL belukha_fce_eco (not signed off): 27 passed; failed: gatesim, size, equiv, record
     error run: files.synth: there is no file build/belukha_fce_eco/synth.v

The top's ECO reads the released top's database and needs no synthesis, so
no target of ``make signoff`` made the synthesis that its sign-off reads as
``files.synth``. In the project's folder it had been made by hand. ``f89fe73``
adds it to ``eco-views`` and ``eco-top``, and changes nothing else. Every own
check of both releases passed in that run.

Clean run at the release commit
-------------------------------

``f89fe73`` was checked out into a new folder with an empty build folder, and
these ran to the end there, one after the other (on another machine than the
first clean run, which explains the different times):

==============================================================  ======  =================================================
Command                                                         Time    Result
==============================================================  ======  =================================================
``make signoff``                                                63 min  four configurations SIGNOFF PASS, every own check passed
``make handoff``                                                4 min   25 files and the manifest from the ECO layouts, clean tree
``signoff run signoff/port_partition_eco.toml --release -j 8``  9 min   SIGNOFF PASS
``signoff run signoff/belukha_fce_eco.toml --release -j 8``     11 min  SIGNOFF PASS
==============================================================  ======  =================================================

``make signoff`` rebuilt release 1.0 at both levels from synthesis to GDS,
applied the ECO to copies of its final databases, and ran the sign-off
command on the four configurations and the project's own checks on both
releases. Its verdicts and own checks, in the order they ran:

::

   SIGNOFF PASS port_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check_floorplan: 106 passed, 0 failed
   flowcheck-taps-negative: seventh_tap refused (VDD has 3 taps on the west edge)
   flowcheck-taps-negative: south_tap refused (VSS has 1 taps on the south edge)
   sim-scan: SCAN PASS, sim-bist: BIST PASS, sim-reset rtl and netlist: RESET PASS
   sim-gate-bench: every run passed on the top's final netlist
   flat-timing, clock-targets, hold-buffers: every target met
   ir_shift: port_partition PASS, worst 4.78 mV of 9.00 mV at 1.25 times the func power
   ir_shift: belukha_fce PASS, worst 4.84 mV of 15.00 mV at 1.25 times the func power
   SIGNOFF PASS port_partition_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce_eco: 31 passed; not applicable: lock, rebuilt, faults
   check_floorplan: 171 passed, 0 failed            (partition ECO, with --spares)
   check_floorplan: 195 passed, 0 failed            (top ECO, with --spares)
   flowcheck-spares-negative: the layout without cluster r1c1 was refused
   flat-timing, clock-targets, hold-buffers: every target met
   sim-scan: SCAN PASS (40 chains, 49,832 bits), sim-bist: BIST PASS (flags 0000, 2,839 cycles)
   sim-reset rtl and netlist: RESET PASS
   sim-gate-bench: every run passed on the top's final netlist (eleven runs, exchange_close among them)
   ir_shift: port_partition PASS, worst 4.78 mV of 9.00 mV at 1.25 times the func power
   ir_shift: belukha_fce PASS, worst 4.86 mV of 15.00 mV at 1.25 times the func power

The lock check is not applicable outside the project's own folder, where the
locked files are not at hand; it passed there on the same limits.

The rebuilt 1.0 netlists equal those of release 1.0 (``port_partition``
``2bd8193533d2``, ``belukha_fce`` ``c65de141ed02``), so the released design
still builds as it was signed off. The ECO's final netlists are
``5f9d064f7b74`` (``port_partition``) and ``bad589201b8d`` (``belukha_fce``),
the ones that the hand-off set and its simulation summaries name. Every
figure of the ECO configurations equals the one in ``runs/eco-1.rst``:

======================================  =================  =================
Figure                                  port_partition     belukha_fce
======================================  =================  =================
Setup, slow (func)                      +0.299 ns          +0.241 ns
Hold, fast                              +0.115 ns          +0.110 ns
Flat timing, worst setup and hold                          +0.444 ns, +0.032 ns
Clock spread, clk slow and fast                            0.565, 0.305 ns
Shift phases apart, slow and fast                          4.471, 4.713 ns
Hold buffers                            2.37%              1.30%
IR drop, sign-off (workload)            0.040%             0.34% (4.10 mV)
IR drop, 1.25 x power (own check)       4.78 mV of 9.00    4.86 mV of 15.00
Power (workload, typical)               16.08 mW           84.1 mW
Mutants, all and control                26/30, 17/20       27/30, 17/20
Cells added, removed, nets rerouted     313, 13, 455       143, 0, 115
DRC, LVS                                0, pass            0, pass
======================================  =================  =================

Hand-off set
------------

``make handoff`` wrote ``build/handoff/`` with the manifest line
``layouts: ECO of release 1.1 on the 1.0 layouts (build/port_partition_eco,
build/belukha_fce_eco)``, commit ``f89fe73`` and a clean tree. Each of the
eight SDCs was read back in a fresh timer session with its netlist and SPEF
without a warning, and its slacks matched those of the session that read the
source files:

=======  =======================  =======================
Mode     port_partition           belukha_fce
=======  =======================  =======================
func     setup 0.536, hold 0.350  setup 0.504, hold 0.276
shift    setup 6.706, hold 0.356  setup 2.076, hold 0.339
capture  setup 0.536, hold 0.356  setup 0.504, hold 0.339
bist     setup 0.536, hold 0.350  setup 0.504, hold 0.276
=======  =======================  =======================

(ns, slow corner, on the nominal SPEF.) The set's simulation summaries come
from this ``make signoff`` and name the set's netlists: sim-scan PASS on 40
chains and 49,832 bits at ``scan_out``, no unknown bit captured; sim-bist PASS
on 16 memories, fail flags 0000, done after 2,839 cycles, 74 table words read
back as cleared.

Release bars
------------

Both ECO configurations passed under the release bars, in which an open item
fails:

::

   SIGNOFF PASS port_partition_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce_eco: 31 passed; not applicable: lock, rebuilt, faults

The partition's run came first, and the top's ``levels`` check read its
passing report. The 1.0 configurations passed under the release bars in
release 1.0 (``runs/release-1.0.rst``) and in ``make signoff`` above; they
were not run with ``--release`` again.

CI
--

``.ci/run`` in a new clone at ``f89fe73`` with an empty ``HOME`` and an empty
build folder: 6 passed, 0 failed, in 11 minutes (``function``,
``eco-source``, ``function-eco``, ``partition-flow``, ``early``,
``floorplan-top``).

Clean run with the whole-chip checks
------------------------------------

After the release, ``make signoff`` gained two own checks for each release,
``sim-gate-chip`` and ``sim-bist-map`` (``runs/gatesim-chip.rst``). A new
checkout of ``e23e5dd`` with an empty build folder ran it to its end in 79
minutes: SIGNOFF PASS on all four configurations, and every own check
passed, the new ones included:

::

   sim-gate-chip: every run passed on the top's and the partition's final netlists
   sim-bist-map: each of the 16 memories raised its own fail flag alone

Each line came once for release 1.0 and once for the ECO. The final DEFs of
all four levels had the same SHA-256 as in the release run above, and so had
the netlists. ``.ci/run`` in a new clone at ``9a8c644`` with an empty
``HOME``: 6 passed, 0 failed, in 12 minutes.

Not run or not checked
----------------------

- The kit's extra DRC rules in the release runs, which leave them out in a
  release of over 10,000 cells. On the top's ECO layout they passed apart
  (``runs/top-drc-extra.rst``); on the partition's ECO layout they ran in
  ``make signoff`` above (862 rules, no marker).
- The density rules, at both levels, in the release run. Run later, they
  fail at both levels for want of fill (``runs/density.rst``).
- Scan fault coverage. The BIST fail-flag mapping and ``rst_n`` in
  mid-operation on the netlists were not part of the release run, and passed
  in the later clean run above.
- No metal-only change has been tried on the spare cells.
- The known weaknesses listed in the README.

Correction of 2026-12-22
------------------------

The ``clk`` spread above was read on the flow's own extraction, one SPEF at nominal capacitance for both corners.
Sign-off's extraction, at its slow-corner scale of 1.12, reads 0.647 ns on the same layouts, which misses the
project's 0.6 ns (``runs/fill-1.rst``). The project's own timing checks now read sign-off's extraction at each
corner's scale wherever they run, and the clock ECO of release 1.4 (``runs/eco-clock-1.rst``) brings the spread
within the target.
