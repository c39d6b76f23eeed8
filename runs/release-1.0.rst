Release 1.0
===========

Release 1.0 is commit ``228c9e3`` (``228c9e347ca329221dc160d70ecaa1c052c05ab2``).
It was checked out into a new folder with an empty build folder, and these
ran to the end there:

==========================================================  ======  ================================================
Command                                                     Time    Result
==========================================================  ======  ================================================
``make signoff``                                            52 min  both levels SIGNOFF PASS, every own check passed
``make handoff``                                            7 min   25 files and the manifest, clean tree
``signoff run signoff/port_partition.toml --release -j 8``  12 min  SIGNOFF PASS
``signoff run signoff/belukha_fce.toml --release -j 8``     18 min  SIGNOFF PASS
==========================================================  ======  ================================================

``make signoff`` rebuilt both levels from synthesis to GDS, ran the sign-off
command on each, then the project's own checks:

::

   SIGNOFF PASS port_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check_floorplan: 106 passed, 0 failed
   flowcheck-taps-negative: seventh_tap refused (VDD has 3 taps on the west edge)
   flowcheck-taps-negative: south_tap refused (VSS has 1 taps on the south edge)
   sim-scan: SCAN PASS
   sim-bist: BIST PASS
   sim-reset rtl: RESET PASS
   sim-reset netlist: RESET PASS
   sim-gate-bench: ten runs, BENCH PASS each
   flat-timing: every target met
   clock-targets: every target met
   hold-buffers: every target met
   ir_shift: port_partition PASS, worst 4.78 mV of 9.00 mV at 1.25 times the func power
   ir_shift: belukha_fce PASS, worst 4.84 mV of 15.00 mV at 1.25 times the func power

The lock check is not applicable outside the project's own folder, where the
locked files are not at hand. It passed in the project's folder on the same
limits (top run 7, partition run 8).

Figures
-------

======================================  =================  =================
Figure                                  port_partition     belukha_fce
======================================  =================  =================
Setup, slow (func)                      +0.300 ns          +0.241 ns
Setup, slow (shift)                     +6.470 ns          +2.066 ns
Hold, fast                              +0.118 ns          +0.110 ns
Flat timing, worst setup and hold                          +0.445 ns, +0.003 ns
Clock spread, clk slow and fast                            0.563, 0.305 ns
Shift phases apart, slow and fast                          4.473, 4.713 ns
Hold buffers                            2.39%              1.30%
IR drop, sign-off (workload)            0.040%             0.34% (4.08 mV)
IR drop, 1.25 x power (own check)       4.78 mV of 9.00    4.84 mV of 15.00
Power (workload, typical)               16.0 mW            83.8 mW
Mutants, all and control                26/30, 16/20       27/30, 16/20
Coverage, lines and branches            99.4%, 98.5%       99.2%, 98.4%
DRC, LVS                                0, pass            0, pass
Die area (goal)                         899,712 um2        5,024,577 um2
======================================  =================  =================

The figures equal those of partition run 8 and top run 7 (``runs/signoff.csv``),
and the netlists equal theirs (``port_partition`` ``2bd8193533d2``,
``belukha_fce`` ``c65de141ed02``).

Hand-off set
------------

``make handoff`` wrote ``build/handoff/`` with the MANIFEST at ``228c9e3``
(clean tree): GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF (one
extraction corner) and an SDC for func, shift, capture and bist of each level,
the scan chain description of all 40 chains and the two simulation summaries.
Each SDC was read back in a fresh timer session with its netlist and SPEF
without a warning, and its slacks matched the session that read the source
files:

=======  =======================  =======================
Mode     port_partition           belukha_fce
=======  =======================  =======================
func     setup 0.537, hold 0.350  setup 0.504, hold 0.276
shift    setup 6.707, hold 0.356  setup 2.076, hold 0.339
capture  setup 0.537, hold 0.356  setup 0.504, hold 0.339
bist     setup 0.537, hold 0.350  setup 0.504, hold 0.276
=======  =======================  =======================

(ns, slow corner, on the nominal SPEF.) The simulation summaries in the set:
sim-scan PASS on 40 chains and 49,736 bits at ``scan_out``, no unknown bit
captured; sim-bist PASS on 16 memories, fail flags 0000, done after 2,839
cycles, 74 table words read back as cleared.

Release bars
------------

Both levels passed under the release bars, in which an open item fails:

::

   SIGNOFF PASS port_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS belukha_fce: 30 passed; not applicable: lock, frozen, rebuilt, faults

Each printed ``the kit's extra rules were not run: this is a release of over
10,000 cells`` under ``drc``. The partition's run came first, and the top's
``levels`` check read its passing report.

Not run or not checked
----------------------

- The kit's extra DRC rules in the release runs: a release of over 10,000
  cells leaves them out at both levels. They passed on the partition in its
  ``make signoff`` run (862 rules) and on the top apart from the release
  (``runs/top-drc-extra.rst``).
- The density rules, at both levels.
- Scan fault coverage, the BIST fail-flag mapping to single SRAMs, and
  ``rst_n`` in mid-operation on the netlists.
- The known weaknesses listed in the README.
