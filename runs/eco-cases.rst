Exchange close cases at the pins
================================

Release 1.1 closes an exchange with its last frame (``doc/interface.rst``,
Closing an exchange). The testbench gets a new run, ``+test=exchange_close``,
with ten cases on port 0 and set 00, each after its own core reset. Every
case states the reason and queue of each descriptor, which the reference
model must give and the queue pins must show, and most cases read the set
back through the TAP. The run is added to the plusargs of both design files,
so the testbench has eleven runs. The change is ``eco/03_bench.patch``; the
reference model's close is ``eco/02_model.patch``.

How it was run
--------------

``make eco-source`` applied ``eco/01_rtl.patch`` to ``eco/04_murphi.patch``
on the sources at ``9c5c5ee``. The testbench and model of that copy were then
built twice in Verilator, as ``make bench`` builds them:

* on the patched RTL (``build/eco/source/rtl``), in ``build/eco_bench/eco_step2``;
* on the released RTL (``rtl/``), in ``build/eco_bench/rel_step2``.

Each build ran all eleven runs of ``build/eco/source/design.eco.json``.

.. list-table::
   :header-rows: 1

   * - Build
     - Ten 1.0 runs
     - ``exchange_close``
     - All runs
   * - Patched RTL
     - BENCH PASS each
     - BENCH PASS, 34,491 cycles
     - 31.8 s
   * - Released RTL
     - BENCH PASS each
     - BENCH FAIL, 98 scoreboard and 27 testbench errors
     - 34.2 s

The run prints a verdict line for each case (``CASE name: pass`` or
``CASE name: FAIL, n errors``), counted from the errors the case added.

Cases
-----

X, Y and Z are OX_IDs 0000, 0101 and 0202 of S_ID 010203, which all fall in
set 00. A last frame ends with EOFt and has F_CTL Last_Sequence set.

.. list-table::
   :header-rows: 1
   :widths: 6 48 12 12

   * - Case
     - What it shows
     - 1.0 RTL
     - Patched RTL
   * - A1
     - X closes in order while it is the most recent way. A new exchange Z
       takes the invalid way 0, Y in way 1 keeps its exchange (reason 0), and
       X's next frame gets reason 8.
     - FAIL, 6 errors
     - pass
   * - A2
     - X owns the bitmap and closes after a gap (reason 2) while it is the
       least recently used way. Z then gets way 0 with reason 1 (1.0 refuses
       it with reason 10), X's missing frame gets reason 8, and Z's first
       gap starts the bitmap from zero (reads 00000001).
     - FAIL, 13 errors
     - pass
   * - B1
     - Sixteen closes in a row, each followed by the next frame of X after
       0 to 15 idle words: with up to 3 the lookup meets the close still
       pending, with 4 and 5 the slot is written in the cycle of the match,
       with 6 the lookup comes in the cycle after the write, and from 7 on
       the SRAM holds the close. The next frame gets reason 8 each time and
       X re-opens in the freed way. Y owns the bitmap throughout, and its
       gap and its replay after the sixteen closes still give reasons 2
       and 0.
     - FAIL, 83 errors
     - pass
   * - B2
     - Queue 0 is stopped, so the 12-word last frame keeps its last words in
       the lookup buffer (STATUS reads 12 words) while the next frame of X is
       looked up. That frame gets reason 8 from the pending close.
     - FAIL, 5 errors
     - pass
   * - C1
     - X closes with reason 3 while Y owns the bitmap. Y keeps it: its next
       gap gets reason 2 back to back with the close, and its replay moves
       it to SEQ_CNT 4 and gives the bitmap up.
     - FAIL, 8 errors
     - pass
   * - D1
     - A last frame with a bad CRC and an 8-word runt last frame with a good
       CRC close nothing. The frames behind them get reason 0, and the
       counters read one CRC error and one runt.
     - pass
     - pass
   * - D2
     - A last frame that finds the lookup buffer full (as in M4) is cut whole
       and closes nothing. The next two frames get reason 0, FRAMES_CUT reads
       1 and one frame is missing.
     - pass
     - pass
   * - E1
     - A command and an opening frame, both last frames (reason 1), a late
       last frame (reason 4), an alias last frame (reason 9) and a denied
       command with Last_Sequence (reason 12) close nothing. Each is
       followed at once by a frame with reason 0.
     - pass
     - pass
   * - F1
     - A write of two bursts. The first burst ends with EOFt without
       Last_Sequence and closes nothing, so the second burst's first frame
       gets reason 0. Its last frame closes, and the frame behind it gets
       reason 8.
     - FAIL, 6 errors
     - pass
   * - F2
     - A last frame ending with ``0xBC8A7575`` passes as an EOF but closes
       nothing. The next one, ending with ``0xBCB57575``, closes.
     - FAIL, 4 errors
     - pass

D1, D2 and E1 show the 1.0 behaviour on both RTLs, because they check frames
that never close. The others fail on the released RTL, where the exchange
stays valid.

The idle counts of B1 were placed with a monitor on the partition's internal
signals in a copy of the testbench that is not committed. The testbench
itself sees only the pins, so a later change of the pipeline can move B1's
cases between the four timings without a failure.

Failures on the released RTL
----------------------------

In A1, Z takes way 1 from Y by its lru bit, so Y's frame and X's frame swap
queues::

   SCOREBOARD ERROR queue 7 port 0 cycle 863: frame differs from port 0 frame 6 (9 words, sof 36, s_id 010203, ox_id 0000, rx_id ffff, seq 00/0003) reason 8 queue 7: word 1 is 00101f04e, expected 00101f0be
   BENCH ERROR cycle 3178: port 0 set 00 way 0 reads 808147fff8000020, expected 818057fff8000010

In A2 the new exchange is refused, descriptor ``56a00000`` (reason 10)::

   SCOREBOARD ERROR queue 7 port 0 cycle 3772: frame differs from port 0 frame 14 (9 words, sof 36, s_id 010203, ox_id 0000, rx_id ffff, seq 00/0001) reason 8 queue 7: word 0 is 156a00000, expected 136800000
   BENCH ERROR cycle 8628: A2 bitmap is 0, the case states 1

In B2, C1, F1 and F2 the frame that must get reason 8 goes to the exchange's
queue, and the way reads valid::

   BENCH ERROR cycle 26312: port 0 set 00 way 0 reads 808157fff8000018, expected 008157fff8000010
   BENCH ERROR cycle 34739: port 0 set 00 way 0 reads 808147fff8000028, expected 008147fff8000020
   BENCH ERROR cycle 56882: F1 way 0 valid is 1, the case states 0
   BENCH ERROR cycle 63145: traffic did not settle within 3000 cycles, 2 frames outstanding

F1 and F2 were also run on a copy of the patched RTL with the Last_Sequence
and delimiter terms taken out of ``update_close``, which closes on any EOFt.
There F1 failed with 7 errors and F2 with 5, and the other cases passed.

Function checks of the ECO
--------------------------

``signoff run signoff/belukha_fce_eco.toml --only lock,design,bench,coverage,mutants -j 4``
ran twice after ``make eco-source``, in ``build/signoff/eco_verif_function_1``
and ``build/signoff/eco_verif_function_2``. Between them the testbench gained
a case at the end of ``short_commands``: on every port, four commands of an
initiator numbered 64 and up with LUN 5 masked, while the initiator 64 below
it permits every LUN.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - lock, design
     - PASS
     - PASS
   * - bench (11 runs)
     - PASS
     - PASS
   * - coverage, lines and branches
     - 99.16% and 98.47%
     - 99.16% and 98.47%
   * - mutants, all (bar 85% of 30)
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mutants, control (bar 70% of 20)
     - 16 of 20 (80%)
     - 17 of 20 (85%)

Mutant 105 survived the first run: bit 6 of the initiator number in one of a
port's two login result slots is never written, so the LUN lookup reads the
mask of the initiator 64 below. No run used an initiator of 64 or more. The
new case caught it in the second run (``short_commands``), and on copies of
the patched RTL with that bit lost in slot 0, and in slot 1, of every port, it
failed on all four ports. The six survivors of the second run:

.. list-table::
   :header-rows: 1
   :widths: 6 40 40

   * - Mutant
     - Change
     - Why no run catches it
   * - 4
     - ``lookup_rx_id`` of port 0's parser without reset
     - It is loaded at word 5 of every frame, before the lookup that reads it.
   * - 6
     - ``lun_s1_valid`` without reset
     - It loads ``lun_any``, which is low in reset, at the first clock edge,
       and the replies it drives go to registers that are held in reset.
   * - 99
     - ``lookup_valid`` of port 3's parser without reset
     - As 6: its input is low in reset and its loads are in reset.
   * - 106
     - ``running & ~clearing`` inverted in the BIST step enable
     - The march then reads and compares nothing, which only a faulty SRAM
       would show. Runs take as long and end with no fail flag.
   * - 23
     - ``phase_select[2]`` inverted in the shift-phase ring
     - No run toggles ``test_clk``, whose ``period_ns`` is null in the
       design files. A run that pulses ``test_clk`` in shift and reads
       ``scan_phase`` would catch it (it rises again at the second pulse).
   * - 97
     - The output stage's round-robin pointer after one partition's grant
       moves one port too far or stays
     - Every word is still delivered. The change shows only in the order in
       which ports' words interleave on a shared queue, which the interface
       leaves free, and a port passed over waits longer, which no run bounds.

The partition's configuration, ``signoff/port_partition_eco.toml``, ran the
same checks in ``build/signoff/eco_verif_partition_1`` and, after one more
case in ``model_cases``, in ``build/signoff/eco_verif_partition_2``. The case
repeats M4 at 16 offsets: with queue 0 stopped, a frame of 9 to 12 words fills
the path behind the lookup buffer and its head starts about when the next
frame, 20 words and 0 to 3 idle words behind it, arrives and is cut whole.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - lock, design, bench, coverage
     - PASS, 99.42% of lines and 98.49% of branches
     - PASS, the same
   * - mutants, all (bar 85% of 30)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants, control (bar 70% of 20)
     - 16 of 20 (80%)
     - 17 of 20 (85%)

Mutant 111 survived the first run: ``arriving_active`` is set instead of
cleared at the EOF. When the head then starts the frame before in the cycle
in which the next frame's SOF is stored, that frame is taken for one whose
words have left, and its cut flushes the buffer, so the held frame ends with
the abort EOF. The new case caught it in the second run::

   SCOREBOARD ERROR queue 0 port 0 cycle 31253: frame differs from port 0 frame 33 (10 words, sof 36, s_id 010203, ox_id 0000, rx_id ffff, seq 00/0002) reason 0 queue 0: word 9 is 2bc95f5f5, expected 2bc95d5d5

(from a copy of the patched RTL with that change, built without assertions
as the mutant runs are). The survivors of the second run are the four of
release 1.0 in the whole draw, 12, 23, 26 and 27, which are 12, 21, 24 and 25
of ``runs/partition-mutants-3.rst`` with the reasons given there, and three
in control logic:

.. list-table::
   :header-rows: 1
   :widths: 6 40 40

   * - Mutant
     - Change
     - Why no run catches it
   * - 91
     - ``lookup_opens`` loaded in every cycle, not only at word 5
     - It loads ``opens``, which changes only at word 3 of the next frame,
       before that frame's lookup reads it.
   * - 96
     - Every register write of the partition writes CONTROL
     - The register hub passes a write to a partition only for CONTROL.
   * - 107
     - Counters that wrap instead of saturating
     - A counter must pass 65,535 events, which no run within the time
       budget reaches.

Not checked
-----------

The top's second sign-off run came before the partition's new case, and the
top's draw was not run again with it. The cases use port 0 and one set. A close on the other ports runs through
the same partition. The same monitor counted ``update_close`` on all four
ports: 22 closes in ``exchange_close`` and none in the ten earlier runs, so
only the new run exercises the close. The gate netlists were not simulated
with the new run.
