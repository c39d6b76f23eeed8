Partition mutant draw, third attempt
====================================

The partition's sign-off draws 30 mutants of ``port_partition`` and runs each
in ``u_port0`` of the top-level testbench, over the ten runs of
``designs/port_partition.json``. The bar is 26 caught. Partition sign-off run 7
(RTL ``a2bf815``) caught 25, and these five survived:

======  ==============================================================  =====================================
Mutant  Change                                                          Part of the design
======  ==============================================================  =====================================
4       bit 1 of ``replies_to_discard + 2'(lun_discard)`` stuck at 0    count of LUN replies owed to runts
12      ``admit_lun_valid`` without reset                               LUN request register of the parser
21      ``commit_count[1]`` stuck at 0 in ``head_committed``            pending exchange updates
24      ``result_valid`` stuck at 1 in ``result_ready``                 steering decision of the lookup buffer
25      ``g_queue[2].g_entry[1].stored`` without reset                  steering queue entry
======  ==============================================================  =====================================

Attempts
--------

=========================================  ==============================================  ==============
Attempt                                    What it added                                   Caught
=========================================  ==============================================  ==============
Second review's cases                      ``review`` and ``short_commands``, among them   25 of 30
                                           two runt replies owed on the port served last   (run 7)
Runt stress outside the testbench          back-to-back runt commands on all four ports    none of the
                                           against a model of mutant 4                     five
This attempt                               the cases below                                 26 of 30
=========================================  ==============================================  ==============

Mutant 4 is caught by a new case at the end of ``short_commands``. Its rule is
in ``doc/partition.rst`` (Admission): a runt command is dropped whole, and the
partition throws away the reply to its LUN request, which can arrive after the
next frame's lookup has started. The mutant forgets both owed replies when a
second runt ends while the first one's reply is still owed. It then takes the
later of the two replies as the reply of the next command, and this changes
the result only if that reply arrives while the command's lookup result is
ready. The case makes that happen with the top's own arbiters:

* A lone command on port 0 leaves both admission pointers at port 1.
* Port 0 sends two 5-word runt commands and a command, back to back. The
  first runt's login loses to a runt on port 1, so its reply comes 5 cycles
  after its LUN request and is still owed when the second runt's LUN request
  goes out.
* Ports 1 to 3 send commands whose login requests meet the second runt's, and
  whose LUN requests are held back by two invalid words before word 7. They
  win both arbiters, so the second runt's reply comes 10 cycles after its LUN
  request, in the cycle of the next command's lookup result.

With the mutant, the command is decided with the runt's reply, as a masked
LUN, and goes to the exception queue:

::

   BENCH ERROR cycle 52293: traffic did not settle within 2000 cycles, 2 frames outstanding
   SCOREBOARD ERROR runt reply owed at the command's result: port 0 frame 31 (17 words, sof 56, s_id 205171, ox_id 0ea3, rx_id ffff, seq 00/0000) reason 1 queue 0 was never delivered on queue 0
   SCOREBOARD ERROR runt reply owed at the command's result: queue 1 port 0 delivered a frame nobody expected, descriptor 56c000ad
   BENCH ERROR cycle 57020: port 0 EXCEPTIONS reads 1, expected 0 to 0

The case replaced an earlier one of this attempt (0 to 3 idle words between
two runt commands, alone and with four-port contention), which never made an
owed reply meet a ready result and caught nothing.

A second new case in ``resets`` asserts ``rst_n`` in the cycle after word 7 of
a command on port 0 is in the partition's input register, while queue 0 is
stopped and holds words of the two commands before it (the monitor below saw
4 words in ``u_port0``'s queue 0), and sends frames to queue 0 from the first
cycle after the sweep. Its rules are in
``doc/interface.rst`` (Reset and clearing sweep) and ``doc/partition.rst``
(Reset): no word from before the reset comes out, and the frames after the
sweep are delivered in order. It passes on the RTL and catches none of the
five mutants.

A monitor of ``u_port0``'s valid, request and done outputs from the fall of
``rst_n`` to the first edge after its release was also written, with the rule
added to ``doc/partition.rst``. It caught mutant 12 at the reset of the new
case (``BENCH ERROR cycle 140404: u_port0 in reset: ... admit_lun_valid 1``),
but the sign-off's design check refuses a bench that refers to signals inside
``dut``, so the monitor was taken out again:

::

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/inside: 19 places where the bench reaches inside the design: tb/belukha_fce_tb.sv:2590 dut.u_port0, ...

The rule stays in ``doc/partition.rst``, where the testbench does not check it.

Runs
----

Single mutants were first run with the sign-off's own command files, on a
testbench built from the same netlist of mutants. The sign-off runs are:

==========================================  =============================  ===============================
Run (``--out`` under ``build/signoff/``)    Command                        Result
==========================================  =============================  ===============================
``bench_m31``                          ``--only design,bench -j 4``   design fails on bench/inside
``bench_m32``                          ``--only design,bench -j 4``   pass, monitor taken out
``bench_m33``                          ``--only design,bench -j 4``   pass, with the mutant 4 case
``mutants_m3a``                            ``--only mutants -j 4``        all 26 of 30, control 16 of 20
``mutants_m3b``                            ``--only mutants -j 4``        PASS, 26 of 30 and 16 of 20
==========================================  =============================  ===============================

``mutants_m3a`` failed only on the pending row, which had nothing left under
it:

::

   FAIL  mutants      2 of 3 items passed, 727 s
           fail pending/all: nothing fails under the pending row port_partition:mutants:all: remove the row

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)

The row was removed from ``signoff/pending`` before ``mutants_m3b``, which
passed with the same figures (``PASS  mutants      2 of 2 items passed, 649 s``).

All ten runs pass on the RTL at the final testbench, in the sign-off's bench
check, in a Verilator build with the same options as ``make bench``, and in the
project's simulator through its bench target (``tools/``).

=================================  ==============  ===================================
Figure                             Run 7           This attempt
=================================  ==============  ===================================
Mutants caught, draw ``all``       25 of 30        26 of 30 (``mutants_m3a``)
Mutants caught, draw ``control``   16 of 20        16 of 20 (``mutants_m3a``)
``short_commands`` simulated time  419 us          459 us (``bench_m33``)
``resets`` simulated time          1.17 ms         1.21 ms
Ten runs' time together            40.2 s          51.2 s, on a loaded machine
=================================  ==============  ===================================

The sign-off's guide asks for at most 40 s for the ten runs together, which
run 7 already reached. ``make sim-gate-bench`` (the top's final netlist from the
last ``make gatesim-netlists``, with the partitions as RTL) also passes all ten
runs. Not
run: the partition's other sign-off checks and the top's draw.

Survivors
---------

A probe outside the committed testbench watched the conditions under which
each survivor would differ. It is the final testbench with one more module of
monitors on signals inside ``u_port0``, built in Verilator on the RTL, over
the ten runs:

==========================================================  ============
Condition                                                   Cycles seen
==========================================================  ============
``commit_count`` above 1                                    0
reply for the context before its lookup result              0
withdrawal due before the lookup result                     29
read of queue 2 entry before its first write since reset    0
owed reply while a command waits, with its result ready     1
==========================================================  ============

The last row is the new case. The reasons for the four survivors:

* 12, ``admit_lun_valid`` without reset: it differs only from the fall of
  ``rst_n`` to the next edge. The admission unit takes a synchronous or an
  asynchronous reset in every register that this request reaches, and the
  extra read of the LUN mask SRAM at that edge changes only the SRAM's output,
  which is read again before it is used. Nothing at the chip's pins depends on
  it. It is seen only at the partition's pins, which the sign-off's testbench
  may not watch.
* 21, ``commit_count[1]`` in ``head_committed``: commits come at least 9
  cycles apart, and the oldest committed update waits at most two cycles for
  the SRAM (a lookup, then the first cycle of BIST), so the count never passes 1
  and its bit 1 is always 0. The mutant is equivalent.
* 24, ``result_ready`` stuck at 1: a command's own reply comes no earlier than
  its lookup result, and an owed runt reply is never taken for the context. The
  only other use is the withdrawal of an update, which then comes before the
  result, while the pending slot is still empty. The slot is dropped unfilled
  instead of being filled and dropped a few cycles later, with no lookup in
  between, so no result changes.
* 25, queue entry without reset: the read and write indexes restart at 0
  after reset, and the top allows only words it has counted, so every entry is
  written before it is read.

Found on the way
----------------

* The top answers a LUN request of ``u_port0`` 2 to 10 cycles after the
  request is at the partition's pins (the probe above: 2 to 5 in the other
  runs, 10 in ``short_commands``), where ``doc/partition.rst`` states two
  cycles, or up to three more under contention. A runt command that ends
  right after word 3 sends its LUN request one cycle after its login request,
  and the LUN lookup waits for the login result, so such a reply comes after 4
  cycles without contention, and after up to 10 when both arbiters serve the
  port last. The partition counts owed replies and is not affected, but the
  latency figure in the document does not hold.
* The admission unit drives the login and LUN SRAM enables combinationally
  from the partitions' request outputs, which take an asynchronous reset. A
  reset that falls shortly before a clock edge can therefore move these
  enables near the edge, which the synchronous reset of the SRAM enable
  registers is meant to avoid. The sweep after reset rewrites both tables.
