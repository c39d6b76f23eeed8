Protocol models
===============

The ordering rules of the exchange table are checked in two Murphi models
written from the interface specification, before and beside the RTL. The
message model takes the lookup rules one frame at a time and checks them
against what the sources sent. The pipeline model runs the lookup pipeline of
one port cycle by cycle and checks that forwarding of pending updates gives
the same results as a sequential lookup. Each counterexample the models found
is written as a testbench case in ``tests/cases/murphi_cases.txt``.

The files in ``model/murphi`` hold the release 1.0 rules. Release 1.1 closes
an exchange with its last frame, and ``eco/04_murphi.patch`` adds the close to
both models. The ECO's models are checked from the patched copy that
``make eco-source`` writes, so the released files stay as they were.

Running the models
------------------

You need the Debian package ``rumur``. Run ``make model``. It is not part of
CI. The target first runs ``make eco-source``, then checks four models one
after the other: the released message and pipeline models from
``model/murphi``, then the ECO's from ``build/eco/source/model/murphi``. Each
line of its output is labelled ``release`` or ``eco``. For each model the
target generates the checker with rumur, compiles it with ``cc -O2 -mcx16``
and runs it with two threads. The generated C, the checkers and their logs
are placed in ``build/model/`` for the released models and in
``build/model_eco/`` for the ECO's.

The target fails when rumur or the compiler fails, when a checker reports an
error, an invariant violation, a deadlock or a cover that was never reached,
and when a checker runs longer than 300 s (``MODEL_TIMEOUT``). On a failure
the target prints the counterexample trace. It also prints how often each
cover was reached, which shows that the cases of the close were explored.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``make model``
     - All four models
   * - ``make model-release``
     - Both released models
   * - ``make model-eco``
     - Both ECO models
   * - ``make model-NAME``, ``make model-eco-NAME``
     - One model (``exchange_messages`` or ``lookup_pipeline``)

Both models use rumur's stuttering deadlock check, so a state in which every
enabled rule leaves the state unchanged is reported as a deadlock.

Message model
-------------

``model/murphi/exchange_messages.m`` holds one set of the exchange table
with both ways and the set's bitmap, and two exchanges of one port that hash
into that set. Each exchange opens with an opening frame, sends sequences of
four frames and ends. An exchange that ends can open again with a new tag,
which replaces the least recently used way or is refused as table full, or
with its old tag, which re-opens the entry. The frames of a sequence are
delivered in any order, and any frame can be lost (bad CRC, runt, cut or
drop), so its update is withdrawn and it is never sent again. A frame of a
foreign exchange with the same tag and another RX_ID is sent while an entry
has learned its RX_ID.

The counts are scaled down, with the rules of the specification otherwise
unchanged:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Specification
     - Model
   * - SEQ_CNT modulus
     - 2^16
     - 8
   * - Late from d of
     - 32768
     - 4
   * - Bitmap bits
     - 32
     - 2
   * - Tags in the set
     - 2^18
     - 3
   * - Frames per sequence
     - any
     - 4
   * - Sequences per exchange
     - any
     - 2
   * - RX_ID values
     - 2^16
     - unassigned, one per exchange, one foreign

The frames of the first sequence carry RX_ID ``0xFFFF`` and those of the
second carry the exchange's own RX_ID, as an originator does once the
responder has assigned one.

Each frame's reason is checked against a record of which frames of its
sequence have arrived. A frame whose predecessors have all arrived must be in
order, and a frame after a missing one must be out of order with the gap to
the first missing frame. A frame of an exchange whose entry was replaced or
refused must be unknown, and a foreign frame must be an alias and leave the
table unchanged. The bitmap is written and read only through its owner, and a
write while the other way owns it is an error. The invariants are:

* At most one way owns the bitmap, and the bitmap holds data only while a way
  owns it.
* For every exchange without an untracked frame in its sequence, the entry's
  expected SEQ_ID and SEQ_CNT equal the sequence and the first missing frame,
  every frame that arrived beyond it is set in the bitmap of an owning entry,
  and no bitmap bit is set for a frame that has not arrived;
* for every exchange, the expected SEQ_CNT never passes a missing frame and no
  bitmap bit is set for a frame that has not arrived;
* an entry holds either ``0xFFFF`` or its own exchange's RX_ID;
* of two valid ways, exactly one has its lru bit set.

The model leaves out a second set, the queue and admission decisions, the
SEQ_CNT wrap (sequences start at zero) and a frame that overtakes the opening
frame or the first frame of its sequence. It also assumes that a new sequence
starts only after every frame of the previous one has arrived or been lost.

Pipeline model
--------------

``model/murphi/lookup_pipeline.m`` models one port with one set, both ways,
a one-bit bitmap, the 16-word lookup buffer and up to three frames in flight.
Every frame is 9 words long, and frames arrive back to back or with idle
cycles between them. Each run starts from one of three loaded tables, sends
three frames, drains and starts again. The back end stops or takes words for
the length of each frame, and takes words in every idle cycle.

Time is counted from the cycle in which a word is in the partition's input
register.

.. list-table:: Stages assumed by the pipeline model
   :header-rows: 1

   * - Cycle
     - Step
   * - Word 5 (OX_ID) + 1
     - SRAM read of the set. No commit is written in this cycle
   * - Word 5 + 2
     - Tag compare, forwarding of the pending updates, new update joins the
       pending list
   * - CRC word + 8 at the latest
     - CRC verdict. A bad frame's update is withdrawn at once
   * - EOF
     - Admission verdict of an opening frame. A refused frame's update is
       withdrawn at once
   * - EOF leaves the buffer
     - Commit, written in the next cycle without an SRAM read

Forwarding overlays the pending updates of the set on the SRAM data, oldest
first, so the youngest update of each way wins. A frame is dropped at its
compare if an abort EOF is waiting for its queue, and the third loaded table
starts with one waiting. When a word arrives and the buffer is full, the
arriving frame is cut.

Every frame is checked as it leaves the buffer, in arrival order, against a
reference table that applies the committed frames one after the other. Its
reason, way and update must equal the reference's. A pending update that is
withdrawn must not have been seen by a later compare, and the pending list
must not overflow. When the pipeline is empty, the SRAM must equal the
reference.

The model leaves out the LUN and login timing (the admission verdict is taken
at the EOF), frames longer than 9 words, a second set and the configuration
and register accesses to the SRAM. The abort EOF stands for a long frame cut
before the run, because a 9-word frame never overflows the buffer by itself.
Liveness of the pipeline is covered only by the deadlock check, because
rumur's liveness pass did not finish within the time limit.

Closing an exchange
-------------------

The ECO's models follow the close of release 1.1 (``doc/interface.rst``,
Closing an exchange). Both use one flag for the exchange's last frame, which
stands for a frame that ends with EOFt and has F_CTL Last_Sequence set. A
frame that ends a sequence with EOFt alone behaves as any other frame and is
modelled as one. An opening frame always carries the flag, and the message
model's invariants then require its entry to stay valid, so reason 1 never
closes. In both models a closed way keeps only
its valid and owner bits (and its lru bit in the message model). The other
fields that the RTL writes are left undefined, because no lookup reads them
while the way is invalid. Like the RTL, both models read the owner bit
without the valid bit, so an owner bit left on a closed way would block the
set.

In the message model, frame 3 of a sequence can be the exchange's last
frame, and a new sequence can be a last sequence of one frame. The last frame
closes the entry if it is steered with reason 0, 2 or 3, and the exchange then
starts no further sequence. The model checks that:

* a closed way is invalid and owns no bitmap, and the closed exchange has no
  entry while frames of it are still missing;
* every frame that is still missing at the close is unknown (reason 8) when
  it arrives;
* a freed bitmap is taken by its next owner from zero, because the model
  leaves the bitmap undefined when it is freed and rumur fails on reading an
  undefined value;
* a new exchange that misses takes the first invalid way, and reason 10
  comes only from a valid victim that owns the bitmap, never from the way of
  a closed exchange;
* the data, order and RX_ID invariants of release 1.0 hold for every
  exchange that is not closed, replaced or refused.

Covers show that a close freed the bitmap, that a missing frame of a closed
exchange arrived, that a new exchange took closed way 0 while way 1 owned the
bitmap, and that reason 10 still occurs. The tags are a scalarset, so rumur
merges states that differ only in the naming of the three tags. Its state
counts are therefore not comparable with those of the released model.

In the pipeline model a data frame can be the exchange's last frame, except
the last frame of a run, because no later lookup of the run would meet its
close. This cut keeps the model within the time limit. The compare fills the
pending slot without the close, as the RTL does. The close is marked on the
youngest pending update one cycle after the frame's EOF, if the frame is
steered with reason 0, 2 or 3 and its update has not been withdrawn. The
model checks that the update marked is the frame's own, that no later lookup
used it before the mark, and that the close at the commit equals the
sequential reference's. A bad CRC verdict after the mark withdraws the
update with its close, and the existing check then requires that no later
lookup used it. Every result is compared with the sequential reference as
before, so a lookup that meets a close must return what it would after the
commit. Covers show a lookup after the close was written to the SRAM, in the
cycle in which it is written (the model's form of the RTL forwarding the
slot for one cycle after the write), and while it is pending, as well as a
late last frame and an opening frame that takes a closed way. The model has
no stall, so a close that needed one could not pass.

The ECO's models leave out the table reads of a closed entry, the Last_Sequence
and EOF decoding (the flag stands for both), the last frame of a pipeline
run, a new sequence in the pipeline model, and a last frame that is late in
the message model, where no frame is late (see M1). The pipeline model takes the CRC verdict 8 cycles after the
CRC word, later than the RTL, which knows it at the EOF and so never marks a
bad frame.

Results
-------

Release 1.0 models, measured with ``make model`` (two threads per checker) in
three runs on a shared machine. The state counts did not change between runs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
   * - ``exchange_messages``
     - 3,664,141
     - 18,562,872
     - 141 to 170 s
   * - ``lookup_pipeline``
     - 4,658,582
     - 5,616,218
     - 67 to 81 s

Generation and compilation add about 20 s for each model, and the whole
target took between 4 min 17 s and 4 min 44 s.

All four models, measured in one run of ``make model`` at commit ``93eae0a``
(two threads per checker, on a shared machine):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
   * - release ``exchange_messages``
     - 3,664,141
     - 18,562,872
     - 132 s
   * - release ``lookup_pipeline``
     - 4,658,582
     - 5,616,218
     - 59 s
   * - eco ``exchange_messages``
     - 1,304,921
     - 6,806,906
     - 55 s
   * - eco ``lookup_pipeline``
     - 8,879,933
     - 10,713,775
     - 190 s

The whole target took 8 min 52 s. Every cover of the ECO's models was
reached. The ECO's pipeline model is the one closest to the time limit, so
cut it down first if it grows. Without the cut of the last frame of a run it
had 13,288,366 states and took 314 s in a run outside the target.

Findings
--------

The constants at the top of each model select the rule that was checked. You
can set one back to reproduce a finding. M2 was found by adding an assertion
to the open rule that a set is never refused by an owner whose exchange has
ended.

.. list-table::
   :header-rows: 1

   * - Case
     - Finding
     - Decision
   * - M1
     - After a frame of the non-owning exchange is reported with reason 3,
       its expected SEQ_CNT stays behind that frame. Every later frame of the
       sequence is reported out of order although none is missing
       (``STRICT_REASONS`` true).
     - The specification was changed: a frame with reason 3 moves expected
       SEQ_CNT past itself and gives up the bitmap if it owns it, so the
       frames that it overtook count as late. The model still holds the old
       rule and accepts reasons 2 and 3 after an untracked frame, so it does
       not yet check the new one. The testbench checks it against the
       reference model.
   * - M2
     - An exchange that ends while it owns the bitmap, for example because
       the frame that fills its gap had a bad CRC, keeps the bitmap. While
       its way is the least recently used one, every new exchange of the set
       is refused with reason 10, until the same OX_ID opens again.
     - Open, and listed as a known weakness. The set recovers only by a
       re-open of that exchange or by a sweep.
   * - M3
     - Every steered frame clears the other way's lru bit, so forwarding the
       youngest update per way leaves a stale lru bit on the other way. A new
       exchange then replaces the most recently used way
       (``LRU_FROM_SET`` false).
     - The lru bits are forwarded from the youngest pending update of the
       set, and a commit clears the other way's lru bit through the SRAM
       write mask.
   * - M4
     - Cutting an older held frame withdraws an update that a later frame
       has already used (``CUT_ARRIVING_FRAME`` false).
     - The frame whose word does not fit is cut, as specified. The check
       passes.
   * - M5
     - A CRC verdict 9 cycles after the CRC word comes after the compare of
       a back-to-back frame, which has then used the bad frame's update
       (``CRC_VERDICT_CYCLES`` 9).
     - The verdict must be known within 8 cycles of the CRC word, and a bad
       frame's update is withdrawn when the verdict is known, not when its
       EOF leaves the buffer.

From release 1.1 the close of an exchange frees the bitmap of M2 when the
exchange's last frame arrives with a good CRC. M2 remains when the last frame
is lost or the exchange ends without one. A cover added to the ECO's message
model for one run outside the target (refusal with reason 10 by the way of an
exchange that has ended) was reached 3,552 times.

The ECO's models found no counterexample in the close of release 1.1, so no
new testbench case came from them. To show that they can fail, each was run
once with the close broken on purpose. These variants are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - Model
     - Broken close
     - Counterexample
   * - ``exchange_messages``
     - The close keeps the way's owner bit.
     - Exchange 0 opens, and its last frame (SEQ_CNT 3, gap 2) takes the
       bitmap and closes the way. The invariant that an invalid way owns no
       bitmap fails (7 states).
   * - ``exchange_messages``, without that invariant
     - As above.
     - Exchange 0 opens, frame 1 is in order, and the last frame takes the
       bitmap with gap 1 and closes way 0. Exchange 1 opens, picks the
       invalid way 0 and is refused with reason 10, so the check that
       reason 10 comes only from a valid owner fails (47 states).
   * - ``lookup_pipeline``
     - Forwarding ignores the close of a pending update.
     - From the second loaded table, the last frame of the exchange in way
       0 (SEQ_CNT 1, in order) closes the way while the back end is
       stopped. The next frame of that exchange, back to back, meets the
       close while it is pending and hits way 0 with reason 4, where the
       sequential reference misses with reason 8 (3,477,863 states, 60 s).
