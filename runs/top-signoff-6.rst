Top sign-off runs 5 and 6
=========================

Run 5 was the first whole run on the layout rebuilt after run 4's fixes
(``9d486c4``). Every check passed but one. The restitched chain 3 ended at the
TDO register again, which the crossing entry of run 4 did not name:

::

   FAIL  crossings  9 of 12 items passed
         fail unlisted/func: u_tap_controller.tdo (tck) to scan_out[3] (clk)
   SIGNOFF FAIL belukha_fce (not signed off): 28 passed; failed: crossings; open: levels

The entry now names the TDO register, and its comment says that the register
follows the stitch. Run 6, on the same layout:

::

   PASS  slack        90 of 90 items passed
   PASS  crossings    12 of 12 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
         fail port_partition: build/signoff/port_partition/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN belukha_fce (not signed off): 29 passed; open: levels

=========================  ================  ================
Figure                     Run 4             Run 6
=========================  ================  ================
Setup, slow                +0.619 ns         +0.377 ns
Hold, worst corner         -1.077 ns         +0.116 ns
Setup, shift, slow         not read          +2.106 ns
IR drop, VDD               2.60%             0.39% (4.72 mV)
Power, workload            85.1 mW           83.9 mW
Mutants                    27 of 30          27 of 30
Coverage, lines/branches   not read          99.1% / 98.4%
=========================  ================  ================

The only open check waits for a partition run that passes, and the
partition's last run (7) is open on its mutant draw alone. The kit's extra
DRC rules were not run at the top (``decks.extra_rules = false``).
