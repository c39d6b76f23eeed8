Whole-chip netlists and the BIST fail flags
===========================================

Until this record, the testbench ran on each level's final netlist with the
other level as RTL: the partition's in ``u_port0`` by sign-off's ``gatesim``
check, the top's with RTL partitions by ``make sim-gate-bench``. The BIST
runs used both netlists, but the one fault that ``make sim-bist-negative``
plants hits all 16 SRAMs alike, so the mapping of each fail flag to its SRAM
was not checked. Two targets close these gaps. Both run in the simulator with
zero-delay cells and the kit's SRAM models, from the netlist copies that
``make gatesim-netlists`` takes.

``make sim-gate-chip`` runs every testbench run on the top's final netlist
with the partition's final netlist in all four places. The ``resets`` run
among them asserts ``rst_n`` and then ``trst_n`` in mid-traffic and checks
the sweep, the registers and the TAP afterwards.

``make sim-bist-map`` runs the BIST testbench 16 times. Each run holds bit 0
of one SRAM's read data at zero (``+fault=N``, a ``force`` on that macro's
``A_DOUT[0]``) and requires exactly that SRAM's fail flag
(``doc/interface.rst``, BIST register) and the clearing sweep afterwards.

Both run on the netlists of releases 1.0 and 1.1 (``make eco-sim-chip`` for
the ECO's, with the negative cases). Both targets are now among the own
checks that ``make signoff`` runs for each release; no ``make signoff`` has
run with them yet.

Results
-------

===============================  ==========================  ==========================
Run                              Release 1.0                 Release 1.1 (ECO)
===============================  ==========================  ==========================
Netlists (partition, top)        ``2bd8193533d2``,           ``5f9d064f7b74``,
                                 ``c65de141ed02``            ``bad589201b8d``
``sim-gate-chip``                ten runs, BENCH PASS each   eleven runs, BENCH PASS
                                                             each (``exchange_close``
                                                             among them), 3.6 min
``sim-bist-map``                 16 of 16 flags right        16 of 16 flags right,
                                                             3.4 min
===============================  ==========================  ==========================

Each faulted SRAM raised its own flag alone, after 2,839 cycles as in the
fault-free run, for example::

   sim-bist-map memory 0: BIST PASS (14 s)
   [cycle 3484] BIST status: done 1 running 0 fail 0001 after 2839 cycles and 11 polls
   ...
   sim-bist-map memory 14: BIST PASS (15 s)
   [cycle 3484] BIST status: done 1 running 0 fail 4000 after 2839 cycles and 11 polls
   sim-bist-map memory 15: BIST PASS (14 s)
   [cycle 3484] BIST status: done 1 running 0 fail 8000 after 2839 cycles and 11 polls

The workload run on the whole chip's netlists matched 1,040 frames in 29,582
cycles, with 17,680 words offered and delivered.

Negative cases
--------------

=============================  ==========================================  ==========================================
Target                         Fault                                       Result
=============================  ==========================================  ==========================================
``sim-gate-chip-negative``     the buffer on the partition's output        ``BENCH FAIL workload: 1040 scoreboard
                               ``egress_valid`` made an inverter in a      errors, 3 bench errors``, refused as
                               copy of its netlist                         it must
``sim-bist-map-negative``      SRAM 0 faulted, flag of SRAM 1 expected     ``BIST fail flags 0001, expected 0002``,
                                                                           refused as it must
=============================  ==========================================  ==========================================

Both were run on the ECO's netlists. ``make sim-bist`` and
``sim-bist-negative`` still pass and fail as before with the changed BIST
testbench (1.0 netlists).

Not checked
-----------

The runs use zero-delay cells and one seed, so they add nothing on timing,
which static timing covers. A stuck read bit is the only memory fault
planted; address and write faults inside the SRAM models were not. Scan fault
coverage is still not measured.
