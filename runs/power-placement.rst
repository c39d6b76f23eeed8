Power estimate and shift IR drop at placement
=============================================

The static drop target of Belukha-FCE is 24 mV (2% of 1.2 V) a rail at 1.25 times the higher of the functional
peak power and the shift power. The top takes 1.25% of it (15 mV) and the partition 0.75% (9 mV). These runs
estimate both powers on the placed databases of both levels and solve each grid at 1.25 times the higher one.

The databases are the placed levels of commit 022522f (``place.odb`` of the partition, sha256 ``e4ded467f020``,
and of the top, ``85c2edf5a069``, with the partition's abstract from its clock stage). The same runs were repeated
on the two ``clock.odb`` databases (``81c9aec77fe8`` and ``dbb1325f747f``), which add the clock trees. The scripts
are ``scripts/power_estimate.tcl``, ``scripts/ir_shift.tcl``, ``scripts/flatten_vcd.py`` and
``scripts/power_table.py``, driven by ``mk/power.mk``. They were run on an export of commit 022522f with these
files added, and with copies of the databases in the build folder:

::

   make power-trace power-estimate ir-shift ir-shift-negative
   make POWER_CORNERS=typ POWER_DB_port_partition=build/port_partition/clock.odb \
     POWER_DB_belukha_fce=build/belukha_fce/clock.odb power-estimate ir-shift

Activity
--------

The functional activity comes from the testbench's workload run (seed 1, 8.33 ns, all four ports at line rate
with minimum command frames), dumped to VCD by the simulator and read over the traffic window it prints, 5,581 to
42,400 ns. The register outputs of the flat netlist keep their RTL names, so the VCD scopes below the level's
instance are joined into dotted names first and the nets are matched with ``read_vcd -nets``. That annotates
98.9% of the partition's register outputs (3,391 of 3,430) and 99.0% of the top's (2,907 of 2,935). The rest of the
netlist is propagated. The partition is read at ``u_port0``. The other three ports give 16.61 to 16.70 mW
against 16.64 mW, so the choice does not matter.

No shift simulation exists yet. Shift power therefore uses the random-fill activity instead: every scan flop's
output toggles with probability 0.5 a shift clock (20 ns), the partition on its own phase (``clk`` at 20 ns in its
shift constraints) and the top on ``shift_phase0``. ``scan_in`` toggles likewise, the other inputs are held, and
the SRAM enables (``A_MEN``, ``A_BIST_MEN``) are held off. The SRAMs' data inputs still follow the scan flops, and
their Liberty charges internal power for that (1.85 mW in the partition and 1.88 mW at the top, typical corner).

Power
-----

``make power-estimate`` prints the table below (mW, ``place.odb``). The top's row counts its own cells only. The
row below it adds four partitions, each at the power of its own run, as sign-off does.

===========================  ========  ==========  ===========  ============  ==========
Level                        Corner    Functional  Shift        Shift/func    Higher
===========================  ========  ==========  ===========  ============  ==========
port_partition               typical   16.64       15.53        0.933         functional
belukha_fce (own cells)      typical   7.40        12.96        1.753         shift
belukha_fce + 4 partitions   typical   73.94       75.07        1.015         shift
port_partition               slow      14.14       12.63        0.893         functional
belukha_fce (own cells)      slow      5.31        10.78        2.029         shift
belukha_fce + 4 partitions   slow      61.85       61.29        0.991         functional
===========================  ========  ==========  ===========  ============  ==========

At placement the clock nets are ideal. With the clock trees (``clock.odb``, typical corner) the functional power
rises more than the shift power, because the trees run at 120 MHz in function and at 50 MHz in shift:

===========================  ==========  ==========  ============  ==========
Level                        Functional  Shift       Shift/func    Higher
===========================  ==========  ==========  ============  ==========
port_partition               20.07       17.26       0.860         functional
belukha_fce (own cells)      12.46       13.31       1.068         shift
belukha_fce + 4 partitions   92.75       82.34       0.888         functional
===========================  ==========  ==========  ============  ==========

So the shift power does not exceed the functional power by the 1.4 times that review finding R11 assumed. It
is within 2% of it at the top at placement, and 11% below it with the clock trees. This rests on the stated
random fill, not on a shift simulation.

IR drop
-------

``make ir-shift`` gives each instance 1.25 times its power in the higher mode and runs ``analyze_power_grid`` on
VDD and VSS at the typical corner. The partition is fed over its TopMetal1 supply pins. The top is fed at the six
TopMetal2 taps a rail of ``signoff/belukha_fce.toml``, and each partition instance draws its own run's power.

================  =====  ================  ================  ========  =======
Level             Rail   place.odb         clock.odb         Limit     Verdict
================  =====  ================  ================  ========  =======
port_partition    VDD    4.77 mV (0.40%)   4.68 mV (0.39%)   9 mV      pass
port_partition    VSS    4.47 mV (0.37%)   4.62 mV (0.39%)   9 mV      pass
belukha_fce       VDD    21.50 mV (1.79%)  24.03 mV (2.00%)  15 mV     fail
belukha_fce       VSS    7.52 mV (0.63%)   9.84 mV (0.82%)   15 mV     pass
================  =====  ================  ================  ========  =======

The partition grid has about half its share to spare. The top's VDD misses its share by 6.5 mV at placement and
by 9.0 mV with the clock trees:

::

   ir_shift: belukha_fce VDD fed at 6 taps: worst drop 21.50 mV (1.791%) at load_slew2385 (807.8200, 94.9910)
     over 16065 pins, limit 15.00 mV (1.25%): FAIL
   ir_shift: belukha_fce VSS fed at 6 taps: worst drop 7.52 mV (0.627%) at load_slew2386 (1237.3240, 91.0970)
     over 16061 pins, limit 15.00 mV (1.25%): pass

Scaled by hand to 1.0 times the functional power, the VDD drop is still roughly 17 mV (1.4%), above sign-off's
1.0%.

Cause
-----

The worst VDD pins all lie in the south band, where the drop reaches 21.5 mV against at most 7.1 mV in the
partition row and 6.8 mV in the north band. The south band has its own TopMetal1 straps, which end at
y = 129.56 um, and its own TopMetal2 straps (the highest VDD one at y = 127.56 um). It is joined to the rest of the
grid only by TopMetal1 straps that run through the channels and margins. The regular VSS straps happen to fall in
the west margin and in all three channels (x = 32.88, 808.08, 1583.28 and 2358.48 um) and run the full core
height. The regular VDD straps fall on the partitions instead, and the straps that the grid generator adds in the
west margin and the channels (x = 17.60, 801.92, 1588.52 and 2363.44 um) span only 131.67 to 1350.09 um, which
misses the south band's straps. The south band's VDD is then reached through the one full-height strap in the east
margin (x = 3156.48 um) and along about 3 mm of TopMetal2.

Proposed grid change
--------------------

The change belongs in ``flow/belukha_fce/power.tcl``, which these runs did not edit. Every channel and both
margins must hold one full-height TopMetal1 strap of each rail. With the partitions where they are now, pairing
the core straps does that (a pair at the same 45.6 um pitch, 1.64 um apart, starting 21.88 um into the core):

::

   add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
     -spacing 1.64 -offset 21.88

The grid was rebuilt that way on copies of both top databases and solved again with the same powers:

================  =====  ==================  ==================
Database          Rail   Grid as placed      Paired straps
================  =====  ==================  ==================
place.odb         VDD    21.50 mV (1.79%)    7.63 mV (0.64%)
place.odb         VSS    7.52 mV (0.63%)     7.46 mV (0.62%)
clock.odb         VDD    24.03 mV (2.00%)    9.75 mV (0.81%)
clock.odb         VSS    9.84 mV (0.82%)     9.74 mV (0.81%)
================  =====  ==================  ==================

Note that the 1.64 um spacing is TopMetal1's minimum, and that the offset only fits the present die width. A
sturdier form computes one VDD and one VSS strap in each channel and margin from the partitions' positions and adds
them with ``-number_of_straps 1``. A first try at that collided with the regular straps and was not finished.
Whichever form is taken, rerun ``make ir-shift`` on the new top database.

Negative case
-------------

``make ir-shift-negative`` runs the check on the partition with a share of 0.01% and then with a database that does
not exist, and passes only if both runs fail for those reasons:

::

   ir_shift: FAIL: port_partition: the drop on VDD and VSS exceeds 0.12 mV (0.01% of 1.20 V) at 1.25 times the func power
   ir_shift: FAIL: no database .../power/port_partition/missing.odb

Not checked
-----------

- Shift activity is the stated random fill. Replace it with the shift simulation's activity once that exists.
- The SRAMs' data outputs get no activity from the dump, and neither do 39 flops of the partition and 28 of the
  top, so the logic behind them is estimated low in the functional case.
- Only the typical corner was solved. Wire parasitics are placement estimates, and decap, current density and the
  routed grid are not looked at.
- Sign-off's own ``ir`` check (functional power at 1.0 times) was not run.
- The SRAMs were read with the platform's Liberty, as the placed databases were. The flow now reads the kit's
  Liberty of the 256x64 SRAM, which was not compared.
- The functional trace was made from the sources of commit 022522f, the RTL of the placed databases, and not from
  the working tree.
