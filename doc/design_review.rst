Design review
=============

The plan was reviewed once before design work, from the requirements and the
plan alone, by three reviews that each hunted one kind of failure: ordinary
operation, limits with errors and mode changes, and budgets. Each finding
below was shown with a failing case and checked against the plan and the
kit's views. The fix is part of the specification. The last column names the
testbench run (``+test=NAME``), model or flow step that covers the finding,
and whether it passes is in the README's results table and in
``tb/pending`` and ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A port sends a 9-word frame to queue 2 and the next to queue 5. A
       registered "not empty" request gave queue 2 eleven allows for nine
       words, and two allows to one partition in one cycle wasted one, so the
       output stage lost an entry at each frame end and stopped.
     - serious
     - Counted requests (a pulse per word written), at most one allow per
       partition per cycle, and the reservation is released at its due cycle
       whether or not a word came.
     - ``review``: each port alternates between two queues for 10,000 cycles,
       delivered ratio 1.0, every output queue idle at the end. An RTL
       assertion in the crossbar checks that every allow is answered two
       cycles later.
   * - R2
     - Back-to-back 9-word frames alternating between queues 3 and 5 at two
       entries. A full queue refused a write in the cycle it popped, so the
       lookup buffer grew by a word per queue change and overflowed by cycle
       90.
     - serious
     - Counted requests as in R1, and a full steering queue accepts a write
       in the cycle it pops.
     - ``workload`` with alternating queues, and ``make word-rate`` at
       ``QUEUE_ENTRIES`` 2, 4 and 6, which prints the delivered ratio and the
       peak lookup-buffer occupancy.
   * - R3
     - The LUN latency table left out the SRAM access cycle, so the permit
       reached the partition in cycle 5, not 4, and the lookup buffer peaked
       at 15 to 16 words with two-entry queues.
     - serious
     - The table was corrected (descriptor at the pins in cycle 10), and no
       register stage may be added to the LUN path unless the aligned
       four-port test shows room.
     - ``latency`` prints ``lun_decision_cycles`` (10 expected). The aligned
       four-port command run at two entries (``make word-rate``) reports the
       peak occupancy. The flat timing of the hierarchy (``make
       flat-timing``) includes the path from the LUN SRAM outputs into each
       partition's reply register, and meets every mode.
   * - R4
     - A 537-word frame to queue 2 is cut when ``queue2_ready`` falls at word
       100, but steering queue 2 stays full, so either the abort EOF is lost
       or every later frame of the port is lost.
     - serious
     - An abort-pending flag per steering queue. The abort EOF is the next
       word written to that queue, and until then the port's frames for it
       are dropped and counted.
     - ``errors``: ``queue2_ready`` low for 1,000 cycles mid-frame while port
       0 alternates between queues 2 and 5, with one end for every start, a
       complete queue 5 and the drop count read through the TAP.
   * - R5
     - Frames A and B of one exchange, 12 cycles apart. B forwards A's
       pending update, then B's word overflows and the old rule cut A, so B
       committed an entry built on a withdrawn update.
     - serious
     - Overflow cuts the frame whose word does not fit, never an older held
       frame, and the CRC verdict is known before the next lookup.
     - The lookup pipeline model (``make model``) and ``review``, which reads
       the entry back through the TAP.
   * - R6
     - SRAM tables kept random contents after reset, so about a quarter of
       new exchanges hit random full sets, and a command in the first cycle
       after reset read unknown entries. An asynchronous reset in mid-commit
       could move an SRAM enable into its setup window.
     - serious
     - A 256-cycle clearing sweep after each ``rst_n`` release, dropping and
       counting frames with ``config_ready`` low meanwhile, and synchronous
       reset on the registers that drive SRAM enables.
     - ``resets``: a command in the first cycle after the sweep, ``rst_n``
       asserted in mid-commit and the tables read through the TAP.
       ``make sim-reset``: the four-state simulation with unknown SRAMs, on
       the RTL and the final netlists, with no control output unknown after
       reset.
   * - R7
     - With 50% phases from a divider, one or two phases are high whenever
       ``test_clk`` stops, so the domain on a high phase sees an extra edge
       when ``scan_enable`` rises and every pattern unloads misaligned.
     - serious
     - Each phase is a one-in-four pulse of ``test_clk`` from a clock gate
       with a one-hot enable, and the mux select changes only with both
       clocks low.
     - ``make sim-scan`` on the final netlists: shift, capture and shift
       again through all 40 chains, with the clock edges of every flop
       counted (chain length plus one per pattern, none when
       ``scan_enable`` changes, ``runs/gatesim.rst``). The clock control's
       unit test checks that all phases are low when ``test_clk`` stops.
   * - R8
     - A target's receive side sees only the FCP_CMND of a read, so entries
       never close, and an initiator reusing OX_ID 0x0000 after 64 commands
       hit its own old entry.
     - serious
     - A frame that opens an exchange and hits re-opens the entry, and a
       miss in a full set replaces the least recently used way.
     - ``workload``: back-to-back commands from a 64-entry OX_ID pool per
       initiator with no frame on the exception queue.
   * - R9
     - Exchanges X and Y share a set and both have frames out of order. Y
       overwrote X's bitmap, so X tagged an in-order frame with a false gap.
     - serious
     - An owner bit in each entry. A sequence takes the bitmap only when it
       is free, and the other sequence's out-of-order frames carry their gap
       with the "gap not tracked" reason.
     - ``review`` (two OX_IDs in one set with interleaved out-of-order
       frames, against the reference model) and the exchange message model.
   * - R10
     - An upright 256x64 and an upright 256x32 need 1,231 um with halos in a
       1,200 um partition, and a 256x64 cannot lie flat across 740 um.
     - serious
     - The bitmap SRAM lies flat under the west exchange SRAM.
     - The floorplan check in CI and the partition's early sign-off.
   * - R11
     - With the sign-off bars just met at functional power, shift power at
       1.4 times gives 34 mV against 24 mV.
     - serious
     - The 2% is shared as 1.25% top and 0.75% partition at 1.25 times the
       higher power. Both powers are estimated at placement and the grid is
       sized for the higher. SRAM enables are held off in shift.
     - The power estimate at placement (``runs/power-placement.rst``:
       functional is the higher power at both levels) and ``make ir-shift``,
       which checks each level at 1.25 times the higher power against its
       share, with the random-fill shift activity until the shift simulation
       exists.
   * - R12
     - Rotated, the SRAMs' Metal4 supply stripes run east to west, parallel
       to the Metal5 straps, so the straps connect only by chance.
     - minor
     - TopMetal1 straps cross the stripes with stacked vias, and the Metal2
       exits stay inside the halo.
     - The partition's grid check and the router's pin-access report.

Second review
-------------

A second review worked cases through the plan alone, after the RTL was
frozen. Each case below held for the plan as written. Each has a directed
testbench case, which was run on the design as it stood and then after any
fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The plan commits a frame's update when its EOF leaves the buffer with
       a good CRC. A logged-in initiator's command to a masked LUN goes to the
       exception queue, but its new exchange is committed, so first-burst
       data of that exchange is steered as valid and bypasses the mask. A
       denied command can also evict or re-open a live entry.
     - serious
     - Already in the design: the steering decision is part of the commit
       rule, and a frame steered to the exception queue withdraws its update
       before the next lookup.
     - ``model_cases``: masked commands of 9, 10 and 17 words followed at
       once and after a gap by their data (reason 8), a masked command on a
       live exchange (later frames get reasons 9 and 0, the entry keeps its
       RX_ID), and unknown-source and masked commands in a full set (both
       ways still hit). Pass at ``76bf798``.
   * - R14
     - A minimum frame with a bad CRC and the next frame of its exchange at
       once. The plan forwards every pending update of the set, so the second
       frame is tagged in order and the loss is hidden.
     - serious
     - Already in the design: the CRC verdict withdraws the update before the
       next frame's lookup (model counterexample M5).
     - ``model_cases``: expected count 5, frame 5 with a bad CRC, frame 6 at
       idle 0 gets reason 2 with gap 1. Pass at ``76bf798``.
   * - R15
     - No port shows the shift phase and the phase generator has no defined
       state at the start of a shift, so a tester that takes the first
       ``test_clk`` pulse as phase 0 can shift chains 0 to 15 while their
       inputs change.
     - serious
     - ``scan_enable`` low holds the generator at phase 0, so the first pulse
       of every shift is a phase-0 pulse, and the output ``scan_phase`` marks
       the cycle whose next edge is a phase-0 edge.
     - ``make sim-scan``: three ``test_clk`` pulses with ``scan_enable`` low
       before the last shift, and ``scan_phase`` checked before every pulse.
       It fails on the netlist from before the fix and passes after it.
   * - R16
     - A frame dropped while its queue's abort EOF is pending still commits
       its update, so the next frame of that exchange is delivered in order
       and the loss is not reported.
     - serious
     - Already in the design: the drop is decided with the steering, and a
       dropped frame withdraws its update before the next lookup.
     - ``review``: queue 0 stopped, a long frame of X cut after its words
       began to leave, frame B of Y dropped, then frame C of Y gets reason 2
       with gap 1. Pass at ``76bf798``.
   * - R17
     - BIST ends without a core reset while the tables hold march data, so
       software that relies on cleared tables may permit LUNs it never wrote.
     - serious
     - The design already sweeps after every run, and a run can only be
       stopped by ``rst_n``. The case found a gap of two cycles between the
       run and its sweep, in which ``config_ready`` was high and a frame was
       not dropped. Both now wait for the sweep.
     - ``review``: BIST started through the TAP in mid-traffic, once with
       ``trst_n`` pulsed in mid-run. ``config_ready`` stays low from the start
       to the end of the sweep, frames are counted as sweep drops, and every
       table reads zero afterwards. Failed at ``76bf798``, passes at
       ``a2bf815``.

Review of the release 1.1 change
--------------------------------

The close of an exchange (``doc/interface.rst``, Closing an exchange) was reviewed before its RTL, from the
specification and the change alone, by working concrete frame sequences through it. The first draft closed on
any EOFt frame steered with reason 0, 2 or 3. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A write with two data bursts: the command opens the exchange, the
       first burst's last frame ends its sequence with EOFt and is in order,
       so the draft closed the exchange. The second burst's frames then get
       reason 8 in the exception queue, where 1.0 steered them with reason 0.
     - serious
     - EOFt ends a sequence, not the exchange. Only a frame with EOFt and
       F_CTL Last_Sequence (word 3, bit 20) closes.
     - ``exchange_close`` case F1: a write of two bursts, the second still
       steered with reason 0 to the exchange's queue.
   * - E2
     - The exchange's last frame arrives before a missing one (reason 2, or
       3 when the other way owns the bitmap) and closes the exchange, so the
       missing frame arrives later as unknown (reason 8) in another queue.
     - minor
     - None. Closing only in order would leave an exchange that lost a frame
       holding its bitmap for good, which is the weakness the change removes.
       The specification states the outcome, and the back end finds the frame
       in the exception queue with its S_ID and OX_ID.
     - ``exchange_close`` case A2: last frame ahead of a missing one, then the
       missing frame with reason 8.
   * - E3
     - A reused exchange after a close was said to take the freed way, but
       with way 0 invalid it takes way 0, and with the other way owning the
       bitmap it can still be refused with reason 10.
     - minor
     - The specification now says that such a frame is allocated by lookup
       rule 1 like any opening frame.
     - ``exchange_close`` cases A1 and A2: a new exchange in the set after a
       close.
   * - E4
     - The closed entry's other fields, the bitmap written by a closing frame
       and when a table read shows the close were not specified, and the
       reasons table and the pending-update rules did not mention the close.
     - minor
     - The closed entry is specified field by field, table reads show the
       SRAMs as written, and the reasons table and the specification's
       pending updates name the close.
     - Specification text.
   * - E5
     - ``0xBC8A7575`` and ``0xBCAA7575`` pass the ordered-set table as EOFs,
       so a frame ending with either would close, although Fibre Channel
       defines no such delimiter.
     - minor
     - Only ``data[23:16]`` of ``0x95`` or ``0xB5`` with ``0x75`` is EOFt for
       the close.
     - ``exchange_close`` case F2: the last frame ending with ``0xBC8A7575``
       closes nothing, with ``0xBCB57575`` it closes.
