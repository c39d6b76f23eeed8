Shift phase at the pins
=======================

The phase ring in ``clock_control`` was reset by ``rst_n`` only, and no port
showed its state. After a shift whose pulse count was not a multiple of four,
or with a test clock that ran on outside shift, the next shift started on
whatever phase the ring held, while the tester took its first pulse as phase
0. Timing analysis cannot see this, because it assumes the right phase.

The scan simulation now gives ``test_clk`` three pulses with ``scan_enable``
low before the last shift, and checks ``scan_phase`` before every pulse. On
the netlist from before the fix (``2c5f567``), the port was missing and the
last shift was misaligned on every chain:

::

   ERROR at 45.0 ns: scan_phase is z before a phase-0 pulse
   ERROR at 17302.7 ns: chain 2 after 1 shifts: scan_out 0, expected 1 (flop 365)
   [25899.2 ns] unload: done, 14213 errors
   SCAN FAIL: 17655 errors

``scan_enable`` low now holds the ring at phase 0 through its asynchronous
reset, so the first pulse of every shift is a phase-0 pulse, and the output
``scan_phase`` is high while the next pulse is a phase-0 pulse (``76bf798``).
The ring's reset pin is constant in every sign-off mode, because each mode
holds ``scan_enable`` by case analysis, so it adds no timing check.
``scan_phase`` is timed on ``test_clk`` at 40% of its period and is placed on
the north edge beside ``test_clk``.

Moving the north pins restitched the top's chains. Chains 3 and 4 then ended
at TAP registers on ``tck``, which the crossing check reported towards
``scan_out`` in func and bist, and a third chain ended at a BIST collar
register of a LUN SRAM, which flat timing missed by 1.44 ns to ``scan_out[6]``
in func, because the flow had timed the scan outputs on the shift phases only.
The crossing entry for chain ends outside shift was rewritten, the flow keeps
the core clock's budget on the scan pins (``-add_delay``), and the cut of
``scan_in`` into the partitions became ``-through``, so that flat timing
honours it too.

======================================================  =================  ===========
Check                                                   Result             Layout
======================================================  =================  ===========
``make sim-scan``, netlist from before the fix          17,655 errors      ``2c5f567``
``make sim-scan``                                       pass, 49,421 bits  ``6c7af97``
Flat timing, ``scan_in[24]`` into ``u_port2``, ``-to``  -0.236 ns          ``76bf798``
Same path with ``-through``                             cut, +0.461 ns     ``76bf798``
Flat timing, ``scan_out[6]``, phase budgets only        -1.438 ns          ``a2bf815``
Flat timing with ``-add_delay``, worst setup / hold     +0.549 / +0.053    ``6c7af97``
======================================================  =================  ===========
