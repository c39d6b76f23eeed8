Scan, BIST and reset simulations
================================

These runs took the final netlists of both levels as built from the RTL at commit 68d964e (``rtl/`` last changed
in 51be31b, and the synthesis stamps of both levels hold the same file hashes). The build was made from a work tree
whose route and final stages were not yet committed. The chip was simulated whole: the top's ``final.v``, the
partition's ``final.v`` placed four times, the kit's SRAM models and the kit's cell models with their specify
blocks left out, in four states and with zero-delay cells. Every netlist ran in the simulator, so no Verilator model
of the cells was needed.

=============================  ================  =================
Copy in ``build/gatesim``      SHA-256 (start)   Flops on chains
=============================  ================  =================
``port_partition/final.v``     8685a78b48bb      3,430
``belukha_fce/final.v``        13333235849f      2,931
=============================  ================  =================

To repeat the runs, you copy the netlists first, so that a rebuild cannot change them under a run, then run the
three simulations and their negative cases:

::

   make gatesim-netlists
   make sim-scan sim-bist sim-reset
   make sim-gate-negative

Scan shift and capture
----------------------

The testbench resets the chip in shift mode, then shifts 429 bits into every chain (the longest chain), shifts
another 429 while the first pattern comes out, captures with one ``clk`` pulse and unloads. ``test_clk`` runs at
5 ns and the four phases come from the design's own phase ring. Each chain's scan input changes and its scan
output is sampled 1 ns after its own phase pulse. Every flop's clock pin is counted in each window, and every flop
is read after each shift and after the capture, so the unload is checked against the captured state.

===========  ========  =====  ==========  =============  ====================  ======
Chains       Level     Phase  Lengths     Bits checked   Edges per window      Result
===========  ========  =====  ==========  =============  ====================  ======
0 to 2       top       0      367         1,061-1,095    429/429/0/1/0/429     pass
3            top       0      366         735            429/429/0/1/0/429     fail
4 to 7       top       0      366         1,094-1,098    429/429/0/1/0/429     pass
8 to 15      u_port0   0      429, 428    1,263-1,280    429/429/0/1/0/429     pass
16 to 23     u_port1   1      429, 428    1,263-1,280    429/429/0/1/0/429     pass
24 to 31     u_port2   2      429, 428    1,263-1,280    429/429/0/1/0/429     pass
32 to 39     u_port3   3      429, 428    1,263-1,280    429/429/0/1/0/429     pass
===========  ========  =====  ==========  =============  ====================  ======

The windows are load, flush, ``scan_enable`` fall, capture, ``scan_enable`` rise and unload. No flop saw an edge
while ``scan_enable`` changed, and every flop saw 429 edges in each shift, so each domain takes 429 plus one edges
a pattern and design-review finding R7 does not occur. The top's chains are shorter than 429 but shift on the same
``test_clk`` cycles. The 568 flops without a reset start unknown and are left out of the first unload, which is why
the bit counts differ. The capture changed 3,220 flops and captured no unknown value. The simulation took 36 s.

A flop behind a clock gate whose test enable is ``scan_enable`` (the output stages at the top, the steering queues
in the partition) captures only when the gate's functional enable is high. In this pattern 1,296 of the top's
1,440 such flops and 986 to 1,088 of each partition's 1,088 saw no capture edge. The unload showed that they held
their shifted bits, as they must.

Chain 3 failed. Every bit of it left scan_out one shift early:

::

   ERROR at 7328.5 ns: chain 3 after 365 shifts: scan_out 1, expected 0 (flop 0)
   ERROR at 7348.5 ns: chain 3 after 366 shifts: scan_out 0, expected 1 (scan_in bit 0)
   scan: chain 3 has 456 wrong bits at scan_out, 455 of them one shift early

The last flop of chain 3 is ``u_tap_controller.tdo$_DFFE_NP0P_``, the falling-edge flop that the stitching puts
at the tail. It takes the bit that ``u_tap_controller.instruction_shift[1]`` (flop 364) received at the rising edge
of the same phase pulse, so it repeats flop 364 and the chain shifts as 365 flops, not 366. The value captured in
flop 364 never reaches scan_out. This was not fixed here, because the order comes from ``flow/scan.tcl``. The fix
needs either the falling-edge flop at the head of its chain, with its scan input timed inside the 2.5 ns pulse, or
a rising-edge clock for it in test mode, or a chain description that gives chain 3 a shift length of 365 and marks
flop 364 as unobservable after capture.

BIST
----

The testbench resets the chip in functional mode, waits for the sweep, starts a run with the BIST instruction and
polls the BIST register every 258 cycles. It then reads ``TOP_STATUS`` and 74 table words through REGACC:
both exchange ways (both halves) and the bitmap of every port, and both login ways, at sets 0x00, 0x5A and 0xFF,
and LUN mask words 0 to 3 of initiators 0 and 63.

=================================  ========================================
Check                              Result
=================================  ========================================
Status at the 11th poll            done 1, running 0, fail 0000
Cycles from start to that poll     2,839
``config_ready`` after the run     high 17 cycles after the poll
``TOP_STATUS[2:0]``                100
Table words read as zero           74 of 74
Run time                           34 s
=================================  ========================================

Reset
-----

The testbench asserts ``rst_n`` and ``trst_n`` from the start with the flops and SRAMs unknown and every other
input known, holds them 8 cycles and releases them between clock edges. From 2 cycles after the assertion to 20
cycles after ``config_ready`` rises, it checks at every clock that ``queueN_valid``, ``config_ready``, ``tdo`` and
each partition's ``egress_request``, ``egress_valid``, ``admit_login_valid``, ``admit_lun_valid`` and
``reg_done`` are known.

==========  ===========================  ===============================  ========
Design      Unknown control outputs      ``config_ready`` rose            Time
==========  ===========================  ===============================  ========
RTL         none                         258 cycles after the release     1 s
netlists    none                         258 cycles after the release     2 s
==========  ===========================  ===============================  ========

The 258 cycles are the two synchronizer stages and the 256-cycle sweep. The queue data and scan outputs were
never unknown either. In a first version of the testbench ``rst_n`` started unknown for three cycles, and the
concurrent assertions of ``exchange_lookup.sv`` (lines 500 to 502) and ``exchange_pending.sv`` (290 to 295) failed
at the first clock edge, because ``disable iff`` does not turn them off while the reset is unknown.

Negative cases
--------------

=======================  ==========================================  ==========================================
Target                   Bad input                                   Result
=======================  ==========================================  ==========================================
``sim-scan-negative``    first two flops of the partition's chain    ``chain 8 flop 0 holds 0 after the shift,
                         0 swapped in the description                expected 1``, 37 s
``sim-bist-negative``    bit 0 at address 0x5A stuck at zero in      ``BIST fail flags ffff``, 28 s
                         the SRAM model
``sim-reset-negative``   ``rst_n`` and ``trst_n`` never asserted     ``config_ready unknown`` at cycle 2, 3 s
=======================  ==========================================  ==========================================

Each target passes only if its run fails for that reason. A missing netlist copy or a simulator that does not start
ends the target with a message and a non-zero exit.

Not checked
-----------

The runs use zero-delay cells, so they say nothing about hold across the phases, which static timing covers. No
bit was lost behind the clock trees. Each run used seed 1 and one pattern, and no fault coverage was measured. The
BIST fault affected all 16 SRAMs alike, so the mapping of each fail flag to its SRAM was not checked. The reset run
covers a reset from power-up with idle inputs only. ``rst_n`` in mid-operation and ``trst_n`` alone are left to the
testbench's ``resets`` run on the RTL.
Both were checked later on the netlists (``runs/gatesim-chip.rst``).

After the TDO fix
-----------------

The TAP's TDO register was moved to the rising edge in test modes (commit ``84aeaf8``), and the partition took
the runt-command reply fix (``aa1d5c6``). On the final netlists rebuilt from ``aa1d5c6`` (partition
``e1de1139d245``, top ``6724b32b6af8``) every target passes:

========================  =============================================================================
Target                    Result
========================  =============================================================================
``sim-scan``              ``SCAN PASS``: 40 chains, 49,421 bits checked at ``scan_out``, no unknown bit
                          captured. Chain 3 is 366 flops and now unloads in order. Partition chains are
                          429 and 430 flops.
``sim-bist``              ``BIST PASS``
``sim-reset``             ``RESET PASS`` on the RTL and the netlists, ``config_ready`` 258 cycles after
                          the release
``sim-gate-bench``        every one of the ten testbench runs passes on the top's final netlist, with
                          the partitions as their RTL (about 2.5 minutes in all)
========================  =============================================================================

``sim-gate-bench`` stands in for sign-off's gate-level simulation of the top, which fails in its own
simulator on a net that the simulator evaluates only at time zero (see ``signoff/pending``).
``sim-gate-bench-negative`` turns the output buffer of ``config_ready`` into an inverter in a copy of the
netlist, and the ``config`` run then fails on its watchdog, as it must.
