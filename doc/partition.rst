Port partition interface
========================

``port_partition`` is hardened once and placed four times as ``u_port0`` to
``u_port3``. Every output comes from a register. Every input goes to a
register, except ``egress_allow``, which drives the steering queues' pop and
write-enable logic, ``rx_valid`` and ``rx_ctrl[3]``, which also go through one
gate into the LUN request register, ``bist_enable``, which also holds off the
exchange lookup request, and the clock, reset and test inputs. The partition does
not know its port number: the top adds it to each queue word.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``clk`` in func, capture and bist, the partition's shift phase in shift
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset from the top
   * - ``test_mode``, ``scan_enable``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains
   * - ``rx_data``, ``rx_ctrl``, ``rx_valid``
     - in
     - 32, 4, 1
     - Receive word, straight from the top pins
   * - ``egress_request``
     - out
     - 8
     - Bit q pulses once for each word written into steering queue q in the
       previous cycle
   * - ``egress_allow``
     - in
     - 8
     - At most one bit high. Bit q pops the head of steering queue q in this
       cycle
   * - ``egress_valid``, ``egress_data``
     - out
     - 1, 34
     - The popped word ``{end, start, data[31:0]}``, one cycle after the allow
   * - ``admit_login_valid``, ``admit_login_sid``
     - out
     - 1, 24
     - Login request of an FCP command
   * - ``admit_lun_valid``, ``admit_lun``
     - out
     - 1, 8
     - LUN request, ``{out_of_range, lun[6:0]}``
   * - ``admit_reply_valid``
     - in
     - 1
     - Reply to the LUN request
   * - ``admit_reply_known``, ``admit_reply_permit``, ``admit_reply_queue``
     - in
     - 1, 1, 3
     - Login hit, admitted, and the login entry's queue
   * - ``reg_valid``, ``reg_write``, ``reg_address``, ``reg_write_data``
     - in
     - 1, 1, 12, 32
     - Register access, one at a time
   * - ``reg_done``, ``reg_read_data``
     - out
     - 1, 32
     - Completion, with read data (zero for a write)
   * - ``bist_enable``, ``bist_write``, ``bist_read``, ``bist_address``,
       ``bist_data``, ``bist_compare``, ``bist_expect``, ``bist_clear``
     - in
     - 1 each, address 8
     - March step broadcast, one step a cycle
   * - ``bist_fail``
     - out
     - 3
     - Sticky fail flags: exchange way 0, way 1, bitmap

Admission
---------

A partition sends a login request in the cycle after frame word 3 of a command
is in its input register, and a LUN request in the cycle after word 7 is
there and word 8 is at the pins, with ``out_of_range`` set when word 8 is not a
data word. If a command ends before word 7, the LUN request goes out after its
EOF with ``out_of_range`` set. Requests come strictly in pairs, login then LUN,
so the top keeps each partition's login result until its LUN request. The top
answers each LUN request with exactly one ``admit_reply_valid`` pulse. For a
command that reaches word 7 the reply is at the partition pins two cycles
after the request is there, or up to three cycles later when all four ports
contend. A runt that ends soon after word 3 sends its LUN request one cycle
after its login request, and its lookup waits for the login result, so its
reply comes 4 to 10 cycles after the request (``runs/partition-mutants-3.rst``).
A full command right behind such a runt on the same port then waits up to four
cycles at the shared tables, one more than the three of contention: its
descriptor comes at most 14 cycles after its LUN word, against 10 alone, and
the lookup buffer holds at most 14 of its 16 words at 2, 4 and 6 queue entries
(``make runt-command``, ``runs/runt-command.rst``). The reply is held in the partition's input register
and selects the command's steering queue in the same cycle. A command that
ends as a runt is dropped whole, and the partition throws away the reply to
its LUN request, which can arrive after the next frame's lookup has started.

.. list-table:: LUN word to decision, in cycles from the LUN word at the top pins
   :header-rows: 1

   * - Cycle
     - Register that holds the result
   * - 1
     - LUN word in the partition input register
   * - 2
     - ``admit_lun_valid`` in the partition output register, sampled by the
       LUN mask SRAM through the arbiter at the end of the cycle
   * - 3
     - SRAM access
   * - 4
     - LUN mask SRAM output register, ``admit_reply_*`` at the partition pins
   * - 5
     - Reply in the partition input register, the descriptor is written into
       its steering queue
   * - 6
     - Descriptor in its steering queue, ``egress_request`` pulse
   * - 7
     - ``egress_allow`` registered at the top
   * - 8
     - Descriptor in ``egress_data``
   * - 9
     - Descriptor in the output stage register
   * - 10
     - Descriptor valid at the queue pins

Egress
------

The top counts the words of each partition and steering queue from the
``egress_request`` pulses (32 counters), and allows only counted words. Each
partition gets at most one allow a cycle and each output stage takes at most
one partition a cycle, both in round-robin order. The partition answers every
allow with ``egress_valid`` one cycle later, so the word reaches the output
stage register two cycles after the allow was registered. The output stage
reserves an entry for each allow and releases the reservation in that cycle
whether or not a word came. A full steering queue accepts a write in the cycle
it pops, so two entries keep one word a cycle moving.

Register bus
------------

The top raises ``reg_valid`` for one cycle with the access. The partition
answers with ``reg_done`` for one cycle, one or more cycles later. Reads of an
exchange way or a bitmap wait for a cycle in which no lookup or commit uses the
SRAM. The top starts no new access to a partition before the previous one is
done.

Reset
-----

``rst_n`` falls asynchronously and rises just after a rising edge of ``clk``,
because it comes from the top's synchronizer. The valid, request and done
outputs (``egress_request``, ``egress_valid``, ``admit_login_valid``,
``admit_lun_valid`` and ``reg_done``) take an asynchronous reset. They are low
from the moment ``rst_n`` falls, also between two clock edges, until the first
rising edge of ``clk`` after ``rst_n`` rises. A request, word or completion
that was in flight when ``rst_n`` fell is lost, and the top, which is reset by
the same signal, expects no answer to it. The steering queues are empty after
reset, so the first ``egress_request`` pulse of a queue is for a word written
after the reset.

The reset test of the partition's unit testbench (``+test=reset`` in
``tests/unit/partition_tb.sv``) checks this rule at the partition's pins. It
drops ``rst_n`` between two clock edges in mid-traffic, each time while
another of these outputs is high, and sends a command and a register read in
the first cycle after the release. ``tests/unit/run_partition.sh`` runs it on
each RTL folder that you give (``rtl`` by default, ``build/eco/source/rtl``
for release 1.1), and also on a copy of the parser in which
``admit_lun_valid`` has no reset, where the test must fail.

Memory BIST
-----------

The top broadcasts one march step a cycle. Each SRAM wrapper registers the
step, drives the SRAM's own BIST port, and compares the read data with
``{width{bist_expect}}`` in the cycle after a read with ``bist_compare`` set.
A mismatch sets the wrapper's sticky fail flag, which ``bist_clear`` clears.
``bist_enable`` stays high for the whole run. The partition starts a clearing
sweep of its tables when ``bist_enable`` falls, as it does after reset.
