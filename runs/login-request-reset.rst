Reset among waiting login requests
==================================

The testbench case ``login_request_reset``, at the end of the ``resets`` run, catches a fault of the admission
unit that every run passed before: ``login_pending`` left out of the synchronous reset of ``rtl/admission.sv``.
The RTL, the layouts and the sign-off figures are those of release 1.6 (``runs/release-1.6.rst``); only the
testbench changed (``67eac9d``).

What the fault does
-------------------

A port's login request waits in ``login_pending`` when another port wins the login arbiter in the same cycle. It
waits one to three cycles, so it is set only when two or more ports request a login together. A request that
outlived a core reset would be served in the first cycle after the reset, during the sweep, and answered as
unknown source, as every lookup of the sweep is. Its result then waits in the port's result slot until the port's
next command takes it: that command is steered to the exception queue with reason 1 (unknown source), and each
later command of the port takes the result of the one before it, until the next reset.

No earlier case met the waiting requests. ``lun_request_reset`` starts each port's command a cycle after the
previous port's, so that their LUN requests never meet, and the resets in mid-traffic fall at cycles where no
login request waits.

The case
--------

All four ports start a command in the same cycle, so their login requests meet at the arbiter. ``rst_n`` falls in
the cycle of word 3 of these commands plus an offset of 0 to 10 cycles, one offset after another. After each
reset and its sweep the tables are written again, every port sends a command of its first initiator, which must
reach the port's queue 0, and the scoreboard must hold no outcome that did not arrive and no frame that nobody
expected.

Results
-------

Built from ``67eac9d`` on this machine; the fault is a copy of the RTL with line 214 of ``rtl/admission.sv``
(``login_pending <= '0;``) replaced by an empty statement.

==========================================  ====================================================================
Run                                         Result
==========================================  ====================================================================
``resets`` on the fault, Verilator          fails: at offsets 3 and 4 ports 1 to 3, then ports 2 and 3, deliver
                                            their command on queue 1 of the port (reason 1) instead of queue 0;
                                            each ``wait_quiet`` then runs out, and the watchdog ends the run at
                                            cycle 200,000
``resets`` on the fault, project's          fails from the start: the four-state simulator starts
simulator                                   ``login_pending`` unknown, the admission unit's assertion that a port
                                            never has a third result waiting fails, and the configuration stream
                                            stalls at cycle 20,268; at offset 3 the same scoreboard errors
                                            follow, and the watchdog ends the run at cycle 200,000
``resets`` on the RTL, Verilator            pass, 154,017 cycles (145,494 before the case), 288 frames matched
``resets`` on the RTL, project's simulator  pass, the same figures
``make bench``                              all twelve runs pass; 61.1 s in all with CI running beside (47.7 s
                                            before the case on an idle machine, and ``resets`` 6.5 s alone)
==========================================  ====================================================================

The fault's scoreboard errors at offset 3, from the Verilator run:

::

   SCOREBOARD ERROR login requests at a reset 3 cycles after word 3: port 1 frame 66 (17 words, sof 56, s_id 225775, ox_id 0e8d, rx_id ffff, seq 00/0000) reason 1 queue 2 was never delivered on queue 2
   SCOREBOARD ERROR login requests at a reset 3 cycles after word 3: queue 3 port 1 delivered a frame nobody expected, descriptor 56b00083

Sign-off's function checks
--------------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` at ``67eac9d``, both levels side by side with
six threads each (own ``--out`` folders ``function_top`` and ``function_partition``):

==========================  ==================================  ==================================
Check                       ``belukha_fce``                     ``port_partition``
==========================  ==================================  ==================================
lock, design, bench         pass (the runs took 62 s)           pass (the runs took 63 s)
coverage, lines             99.368% (1,572 of 1,582)            99.427% (868 of 873)
coverage, branches          98.697% (606 of 614)                98.555% (341 of 346)
mutants, all                26 of 30 caught                     27 of 30 caught
mutants, control logic      18 of 20 caught                     16 of 20 caught
==========================  ==================================  ==================================

Sign-off notes that the runs take more than the 40 s it advises, as they did before the case. The top's draw
leaves ``lun_s1_valid`` of the admission unit without its reset among its four survivors; no case was written
for it here.

The whole sign-off again
------------------------

``make signoff`` (without ``--record``) in a new clone of ``67eac9d`` with an empty build folder, started at 18:33
UTC, built both levels from synthesis again and ran sign-off and the project's own checks with the new case:

=============================================  ==============================================================
Check                                          Result
=============================================  ==============================================================
``port_partition``                             ``SIGNOFF PASS``, 30 checks, record 24 of 24 (gatesim 24 of 24,
                                               mutants and coverage as above)
``belukha_fce``                                ``SIGNOFF PASS``, 31 checks, record 25 of 25 (gatesim 24 of 24)
``make sim-gate-bench``                        every run passes on the top's final netlist (``resets`` 30 s)
``make sim-gate-chip``                         every run passes on both levels' final netlists (``resets``
                                               64 s)
``sim-scan``, ``sim-bist``, ``sim-reset``,      pass; ``config_ready`` rises 258 cycles after the release on the
``sim-bist-map``                               RTL and the netlist; each of the 16 memories raises its own flag
flat timing, clock targets, hold buffers,      every target met, without fill and with grounded fill
``scan_enable`` arrival
``port_partition_fill``                        ``SIGNOFF OPEN`` on drc (TM2.c), as in release 1.6
``belukha_fce_fill``                           ``SIGNOFF OPEN`` on levels, as in release 1.6
stuck-at, beside                               3,152 patterns, 27.49 ms, 107.96 Mbit; coverage 97.006% block,
                                               95.145% top, 97.455% to 97.460% each partition, all as in
                                               release 1.6 (the two misses stand); serial and parallel runs
                                               pass, the unmasked run is refused; the planted-fault sample
                                               was still running when this record was written
=============================================  ==============================================================

The record check compares every figure of ``runs/signoff.csv`` with release 1.6's, and the fill stage found both
netlists those of the build (``747704be8904`` and ``b048e8737e2b``).
