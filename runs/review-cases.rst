Second review cases
===================

The cases of the second review (R13 to R17 in ``doc/design_review.rst``) were
turned into directed testbench cases and run on the design at ``76bf798``,
whose only change from the frozen RTL was the shift-phase fix of R15.

============  =====================================================  ===========
Case          Testbench case                                         At 76bf798
============  =====================================================  ===========
R13           ``model_cases``: denied commands change no entry        pass
R14           ``model_cases``: bad CRC, then the next frame at once   pass
R16           ``review``: frame dropped under a pending abort         pass
R17           ``review``: BIST without a core reset, twice            fail
extra         ``short_commands``: two runt replies owed on port 0     fail
============  =====================================================  ===========

R17 failed on a gap between a BIST run and its sweep. The controller's
``running`` falls in cycle T, ``bist_enable`` one cycle later, and both sweeps
start in cycle T + 2. ``config_ready`` followed ``running`` alone, so it was
high in cycles T and T + 1, and the receive parser dropped nothing in cycle
T + 1:

::

   BENCH ERROR cycle 58924: config_ready high in cycles 58922 to 58923, 2565 cycles after the BIST start, then low again
   BENCH ERROR cycle 64439: port 0 FRAMES_DROPPED_SWEEP reads 1407, expected 1408 to 1408
   BENCH ERROR cycle 64439: port 0 RUNTS reads 193, expected 192 to 192

``config_ready`` now also waits for ``bist_enable`` and the cycle after it,
and the parser drops in that cycle too (``a2bf815``). The rest of the case
passed before the fix: a run survives ``trst_n`` in mid-run, and afterwards
every login, LUN mask word, exchange entry and bitmap reads zero.

The extra case was written to reach a mutant that survived the partition's
mutant draw (the count of admission replies owed to runts reaching two), and
found a fault in the admission unit instead. Port 0 is served last by both
arbiters, and every port sends two 5-word runt commands and a command at once.
The second runt's LUN request arrived in the cycle in which the first one was
granted, and the single request register of the port dropped it. The command
that followed was then served with the second runt's login result, its reply
was thrown away as the one owed to the runt, and it waited until its 17th word
overflowed the lookup buffer (``FRAMES_CUT`` 1, ``FRAMES_STEERED`` 11 of 12).
The admission unit now keeps LUN requests and login results two deep a port,
served in order, and asserts that a third never arrives.

After the fixes, ``make bench`` passes all ten runs.
