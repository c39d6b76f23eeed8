Belukha-FCE specification
=========================

Belukha-FCE is the frame classification and exchange steering engine of a
four-port Fibre Channel storage array front end. It takes one 32-bit
transmission word per port and cycle from the PCS quad, finds each frame's
exchange, admits new FCP commands against a login table and a LUN mask, and
delivers every frame to one of eight back-end queues of the buffer manager.
It is built in IHP SG13G2 with a 120 MHz core clock, closed at the slow corner
(1.08 V, 125 C).

What is seen at the ports and registers is specified in :doc:`interface`, and
the partition's pins in :doc:`partition`. This page gives the structure that
meets it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Top
     - ``belukha_fce``
     - 1
     - 13,000
     - 4
   * - Partition
     - ``port_partition``
     - ``u_port0`` to ``u_port3``
     - 15,000 each
     - 3 each

The partition is hardened once and placed four times. Its RTL is instantiated
in the top without parameter overrides, so the top's netlist and the
partition's abstract always describe the same block.

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Receive parser
     - ``receive_parser``
     - Input register, SOF and EOF recognition, word count, header capture,
       lookup and admission requests
   * - CRC checker
     - ``crc_checker``
     - CRC-32 a word a cycle, verdict when the EOF enters
   * - Exchange lookup
     - ``exchange_lookup``
     - Hash, read of both ways and the bitmap, tag compare, allocation,
       sequence rules, pending updates with forwarding, clearing sweep
   * - Lookup buffer
     - ``lookup_buffer``
     - 16 words that hold a frame until its queue is known, the steering
       decision, descriptor and EOF rewriting, overflow and abort-pending flags
   * - Steering queues
     - ``steering_queues``
     - Eight queues of ``QUEUE_ENTRIES`` words, request pulses, pop on allow
   * - Partition registers
     - ``partition_registers``
     - Control, status, counters and table reads on the register bus

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Admission
     - ``admission``
     - Login table and LUN mask, arbitration of the four partitions
   * - Crossbar
     - ``crossbar``, ``allocator``, ``output_stage``
     - 32 request counters, request and allow allocation, eight output
       stages
   * - Configuration decoder
     - ``config_decoder``
     - Write packets from the configuration stream
   * - Register hub
     - ``register_hub``
     - Address map, top registers, partition register buses
   * - Memory BIST
     - ``bist_controller``
     - March C- broadcast to the 16 SRAM collars
   * - TAP
     - ``tap_controller``
     - IEEE 1149.1 with IDCODE, BYPASS, BIST and REGACC
   * - Clock control
     - ``clock_control``
     - Shift-phase generator and clock muxes
   * - Reset
     - ``reset_sync``
     - Reset synchronizers of ``rst_n`` and ``trst_n``

Sizing
------

The number of entries per steering queue, ``QUEUE_ENTRIES`` in
``rtl/fce_pkg.sv``, moves the size most. It is accepted from 2 to 6, and the
word rate holds over that range. It is set in the package, never by a
parameter override, to the value that brings the design nearest 73,000 placed
cells. The counts and the choice are recorded in ``runs/``.

Frame path
----------

Frame word k of a port is in the partition input register in cycle k - 6,
counted from the LUN word (k = 7) at the top pins. That register is the only
one between the PCS pins and the partition, so the top routes each receive bus
to its partition in one cycle. The parser sends the login request after word
3 and the lookup request after word 5. The exchange lookup reads both ways and
the bitmap, merges every pending update of the set, compares tags and applies
the sequence rules, and its result is ready five cycles after the request, in
cycle 5. The admission reply for a command is in the partition input register
in the same cycle, so the descriptor can be written into its steering queue at
the end of cycle 5. The latency table is in :doc:`partition`.

Without contention a command's SOF waits 11 cycles in the lookup buffer, or 14
after the worst wait of three cycles at the shared tables. With two-entry
steering queues the buffer then holds up to 16 words until the first allow, so
no register stage may be added to this path unless the aligned four-port
command test at two entries shows room. Runt commands on other ports can make
a command wait one cycle more at the tables: its descriptor was seen up to 14
cycles after its LUN word, against 10 alone, while the lookup buffer held at
most 14 of its 16 words at 2, 4 and 6 queue entries (``make runt-command``,
``runs/runt-command.rst``). A wait of five cycles has not been seen or ruled
out.

Pending updates
~~~~~~~~~~~~~~~

An update to the exchange table and the bitmap is computed at lookup and
committed when the frame's EOF leaves the lookup buffer with a good CRC. Back
to back minimum frames are 9 cycles apart and a commit can come up to 20
cycles after its lookup, so a lookup can meet two pending updates of its set
in either way. The lookup keeps up to four pending updates in arrival order
and forwards the youngest one of each way, so it never stalls.

An update is withdrawn only while its frame is the youngest with a lookup:

* the CRC verdict is known when the EOF enters, before the next frame's
  lookup;
* drops, exceptions and denied commands are decided within three cycles of
  the result, before the next frame reaches its word 5;
* overflow cuts the frame whose word does not fit, never an older frame that
  is held.

So no later frame has used an update that is withdrawn.

From release 1.1 the last frame of an exchange turns its update into a close
(``doc/interface.rst``, Closing an exchange). The EOF's type is known when the
EOF enters, and the frame's sequence flags at its word 3, so the close is
marked on the youngest pending update in the cycle in which the frame is sure
to commit, which is no later than the next lookup. The pending update then
forwards and writes its way with valid and owner cleared.

Memories
--------

Every SRAM is a kit macro behind a wrapper that holds its BIST collar. Read
data comes 5.2 to 5.5 ns after the clock at the slow corner, so each SRAM
output goes straight into a register, with at most one 2-input mux in between.
The BIST collar is the one exception: it compares the read data with the
expected value before its sticky fail flag, and this path leads both levels
with about 0.3 ns of slack at placement (``runs/rtl-timing.rst``).
``A_DLY`` is tied high. The registers that drive SRAM enables take a
synchronous reset, so an asynchronous reset in mid-commit cannot move an enable
or address into its setup window.

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Macro
     - Instances
   * - Partition
     - Exchange table, way 0 and way 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
   * - Partition
     - Arrival bitmap
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
   * - Top
     - Login table, two ways
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2
   * - Top
     - LUN mask, LUNs 0 to 63 and 64 to 127
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - SDC name
     - Source
     - Period
     - Modes
   * - Core clock
     - ``clk``
     - port ``clk``
     - 8.33 ns
     - func, capture, bist
   * - Test clock
     - ``test_clk``
     - port ``test_clk``
     - 5.0 ns
     - shift
   * - Shift phases
     - ``shift_phase0`` to ``shift_phase3``
     - clock gates on ``test_clk``
     - 20 ns, a 2.5 ns pulse rising at 0, 5, 10 and 15 ns
     - shift
   * - TCK
     - ``tck``
     - port ``tck``
     - 50 ns
     - every mode

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk``, ``tck``
   * - shift
     - 1
     - 1
     - ``test_clk`` and the four phases
   * - capture
     - 1
     - 0
     - ``clk``, one aligned pulse for every level
   * - bist
     - 0
     - 0
     - ``clk``, ``tck``, BIST collars selected

The partition's clock port is ``clk`` in every mode. In shift it carries the
partition's own phase. Each phase is one pulse of ``test_clk`` in four, made
by a clock gate with a one-hot enable, so every phase is low whenever
``test_clk`` is stopped low. The phase generator and the clock muxes sit in
one clock block, with matched trunks to each partition's clock pin. The mux
select is ``scan_enable``, which changes only while both of its clocks are
stopped low. In test modes the TAP registers are clocked from the top's own
mux, so no scan chain crosses a phase. The phase counter's flops run on
``test_clk`` and are kept out of the chains. ``scan_enable`` low holds them
at phase 0 through their asynchronous reset, so every shift starts on phase 0,
and the output ``scan_phase`` marks the ``test_clk`` cycle whose next edge is
a phase-0 edge.

``rst_n`` and ``trst_n`` are asserted asynchronously and released through a
two-stage synchronizer each. ``test_mode`` bypasses the synchronizers so that
scan controls the resets.

Floorplan
---------

The floorplan follows the data flow. Receive and egress leave each partition
from its south edge, and admission, register, BIST and test signals from its
north edge. The four partitions stand in one row, ``u_port0`` at the west. A
south band under them carries the receive buses and holds the crossbar's
output stages under the queue pins. A north band above them holds the four top
SRAMs along the north edge, pins facing south, with the admission,
configuration, BIST, TAP and clock logic between the SRAMs and the
partitions. The plain channels between partitions are at most 40 um wide and
carry little, because no signal crosses a partition sideways. Only TopMetal1
crosses a partition, and only vertically.

In a partition the two exchange-table SRAMs stand upright at the north end of
the west and east edges, pins facing inward, and the bitmap SRAM lies flat
under the west one, pins facing the logic. The receive logic is at the south,
and the steering queues are near the south edge. Partitions route signals on
Metal1 to Metal5. The top routes signals through TopMetal1, and TopMetal2
carries power only.

All wide buses share the south edge of the die. From west to east come the
receive pins in the PCS quad's lane order (byte lane 0 of ports 0 to 3, each
byte followed by its control flag, then byte lane 1 of each, and so on,
ending with the four valid bits), then the queue pins in queue order, then the
configuration pins. Clock, reset, test and TAP pins are on the north edge.

The sizes, derived from the first synthesis, and the flow are in
:doc:`flow`.

Power
-----

The partition grid has Metal1 rails, Metal5 straps and TopMetal1 straps, and
its supply pins are on TopMetal1. The Metal5 straps run between the rails
over the whole core and are fed from TopMetal1. Over the upright exchange SRAMs, whose
Metal4 supply stripes run east to west, TopMetal1 straps cross the stripes
with stacked vias. Over the flat bitmap SRAM, Metal5 straps cross its
stripes. The top grid uses TopMetal2 and TopMetal1. The chip grid feeds six
TopMetal2 taps per rail, two each on the north, east and west edges, and none
on the south edge. The taps are the top's only supply pins.

The static IR drop target is 24 mV (2%) a rail at 1.25 times the higher of
the functional peak power and the shift power, shared as 1.25% for the top and
0.75% for a partition. Sign-off measures at the functional workload's power,
so its limits are 1.0% at the top and 0.6% in a partition. Shift power can be
the higher, because every flop toggles at 50 MHz with random fill, so both are
estimated at placement and the grid is sized for the higher. In shift the
SRAMs' functional enables are held off, but their BIST ports are not. The BIST
step registers take scan data like any other flop, so a pattern load can hold a
write-through access (write and read enabled together) on every shift clock.
The shift estimate counts that access in every SRAM on every shift clock,
because it costs the most energy a clock of any access in the kit's Liberty
(72.6 pJ in a 256x64 and 37.7 pJ in a 256x32 at the typical corner). At 50 MHz
that adds 9.1 mW to a partition and 11.0 mW to the top's own cells. The IR
check solves the grid at both powers, because the lower total can still put
the worse hot spot on a rail.

Test
----

Every flop but the phase counter's is a scan flop, and every clock gate has a
test enable. Each partition has 8 chains on its own phase and the top has 8
on ``shift_phase0``. Chains are ordered by placement, balanced within each
instance, and never end on a synchronizer's first stage. The
SRAM outputs are forced to zero in test modes, so no unknown value reaches a
scan flop through the read data, but the BIST comparators read the SRAM
outputs themselves, so the 16 BIST fail flags capture an unknown value in
test modes whenever a compare is pending, and the stuck-at patterns leave
those bits uncompared. ``test_mode`` holds off only the SRAMs' functional
enables. The BIST step registers, which scan loads like any other, still
drive the BIST ports, so patterns can read and write the arrays in shift and
capture.

Test protocol
~~~~~~~~~~~~~

A tester applies stuck-at patterns at the chip pins as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - Reset capture
   * - ``test_mode``
     - 1
     - 1
     - 1
   * - ``scan_enable``
     - 1
     - 0
     - 0
   * - ``test_clk``
     - 200 MHz, four pulses a shift cycle
     - stopped low
     - stopped low
   * - ``clk``
     - stopped low
     - one pulse, aligned at every level
     - stopped low
   * - ``rst_n``, ``trst_n``
     - 1
     - 1
     - the pattern's value, one of them 0
   * - ``tck``
     - 0
     - 0
     - 0
   * - ``scan_in``
     - chain data
     - the pattern's value
     - the pattern's value
   * - Other inputs
     - 0
     - the pattern's value
     - the pattern's value
   * - Outputs
     - ``scan_out`` compared
     - strobed before the ``clk`` pulse
     - not strobed

``test_mode`` makes both resets bypass their synchronizers, so a reset
capture pulls the flops of the asserted reset low with every clock stopped.
The phase ring is held at phase 0 while ``scan_enable`` is low, so every
shift starts on phase 0. The BIST controller is a set of scan flops like any
other and takes no part. The TAP's registers are scan flops too, clocked from
the top's clock mux in test modes, so the TAP's state is whatever the chains
load. Each phase is a 50 MHz clock, so one shift cycle of every chain takes
20 ns and a pattern takes as many shift cycles as the longest chain (431).

Fault model
~~~~~~~~~~~

The fault list has a stuck-at-0 and a stuck-at-1 fault on every pin of every
standard cell of the final netlists, the top's with the partition's in all
four places, collapsed by equivalence (a controlling input with the output,
and a net with one load with that load's pin). Filler, decap, tap and antenna
diode cells carry none. The SRAMs are black boxes as the test modes make
them: their outputs are 0 and their inputs are observed by nothing. Spare
cells and their tie cells carry faults and are counted as a class of their
own.

A fault is detected when a pattern changes a value that the tester
compares: an unloaded bit, a strobed output, or a bit of the chain test (a
load of 0011 repeated, unloaded without capture), which finds the faults on
the scan path, the scan enable and the shift clocks. The faults that no
pattern detects fall in the usual classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - Undetectable
     - Tied to the value that a tie cell holds, unused (no path to any
       register, SRAM or output), or redundant: proved to have no test by a
       solver, even with ``test_mode`` and ``scan_enable`` free, the SRAM
       outputs free and the SRAM inputs observed
   * - ATPG-untestable
     - Blocked by an SRAM (observable only at an SRAM input), by the test
       constraints (``test_mode`` 1, ``scan_enable`` 0, SRAM outputs 0), or
       by the phase ring, which is not scanned
   * - Aborted
     - The solver reached its time limit

Test coverage is the detected faults over all faults less the undetectable
ones, so ATPG-untestable and aborted faults count against it. Fault coverage
is the detected faults over all faults. The target is a test coverage of at
least 98% for the whole block and at least 97% for each partition instance
and for the top's own logic, counted over the collapsed faults.
