Belukha-FCE integration notes
=============================

Belukha-FCE is the Fibre Channel frame classification and exchange steering
engine of a four-port storage array front end. It takes one 32-bit
transmission word per port and cycle from the PCS quad and delivers every
frame to one of eight back-end queues. You receive it as one hard block,
``belukha_fce``, in IHP SG13G2 at 120 MHz. It holds four instances of the
hardened ``port_partition`` (``u_port0`` to ``u_port3``) and 16 SRAMs. The
ports and registers are specified in :doc:`interface`, and this page gives
what you need to place the block, connect it and time it in the chip.

Outline and pins
----------------

The die is 3169.92 x 1585.08 um (5.02 mm2), as the floorplan script sizes it
around a row of four 749.76 x 1200 um partitions. Signal pins are on Metal2,
0.20 x 1.00 um, at the die boundary. The block routes its signals on Metal2
to TopMetal1 and uses TopMetal2 for power only. The LEF abstract is written
with every layer that the block occupies blocked over the whole outline, so
you cannot route across the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pins (Metal2)
     - Supply pins (TopMetal2)
   * - South
     - The 486 wide-bus pins: receive, queues and configuration stream
     - None
   * - North
     - The 91 clock, reset, test and TAP pins, between the login and LUN
       SRAMs
     - Two VDD and two VSS
   * - West
     - None
     - Two VDD and two VSS
   * - East
     - None
     - Two VDD and two VSS

The south pins are spread evenly along the edge, from west to east in the
order below. The receive pins follow the PCS quad's lane order, so each byte
lane carries one byte of every port. Byte lane 0 is ``data[7:0]`` with its
flag ``ctrl[0]``, and byte lane 3 is ``data[31:24]``, the first character,
with ``ctrl[3]``.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Count
   * - Byte lane L (L = 0 to 3)
     - For P = 0 to 3: ``rxP_data[8L]`` to ``rxP_data[8L+7]``, then
       ``rxP_ctrl[L]``
     - 4 x 36
   * - Receive valid
     - ``rx0_valid`` to ``rx3_valid``
     - 4
   * - Queue Q (Q = 0 to 7)
     - ``queueQ_data[0]`` to ``queueQ_data[35]``, ``queueQ_valid``,
       ``queueQ_ready``
     - 8 x 38
   * - Configuration stream
     - ``config_data[0]`` to ``config_data[31]``, ``config_valid``,
       ``config_ready``
     - 34

The north pins stand in this order from west to east: ``clk``, ``rst_n``,
``test_clk``, ``scan_phase``, ``test_mode``, ``scan_enable``,
``scan_in[0]`` to ``scan_in[39]``, ``scan_out[0]`` to ``scan_out[39]``,
``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``. The exact position of every
pin is in the LEF.

Supply
------

The block has six TopMetal2 supply pins a rail, and your chip grid must feed
all of them. They are its only supply pins. Each is a 12 x 12 um square,
listed below by its centre. The west and east pins sit on the ends of the
block's 12 um TopMetal2 straps, one in the south band and one at the
partitions' mid height. The north pins sit on 12 um stubs that run from each
rail's top strap to the edge. No supply pin is on the south edge.

The currents are those that each pin carries at the block's functional power
(91.9 mW) and shift power (82.2 mW), both at the typical corner (1.2 V, 25 C)
from the power estimate of the routed layout. They come from ``make ir-taps``
(``runs/top-grid.rst``), which solves the routed top's grid from the six pins
without scaling the power. Since release 1.3 the shift estimate also counts
an SRAM access through the BIST ports on every shift clock, and the block's
shift power is 129.7 mW, above the functional power, so in shift the pins
carry about 1.6 times the shift currents of that record.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Centre x, y (um)
     - Functional (mA)
     - Shift (mA)
   * - VDD
     - West
     - 6.0, 87.56
     - 8.89
     - 7.81
   * - VDD
     - West
     - 6.0, 727.56
     - 22.01
     - 19.31
   * - VDD
     - East
     - 3163.92, 87.56
     - 10.14
     - 8.96
   * - VDD
     - East
     - 3163.92, 727.56
     - 26.42
     - 23.23
   * - VDD
     - North
     - 1037.0, 1579.08
     - 3.92
     - 3.51
   * - VDD
     - North
     - 2093.0, 1579.08
     - 5.19
     - 5.69
   * - VSS
     - West
     - 6.0, 67.56
     - 9.09
     - 8.00
   * - VSS
     - West
     - 6.0, 747.56
     - 21.15
     - 18.60
   * - VSS
     - East
     - 3163.92, 67.56
     - 5.66
     - 5.04
   * - VSS
     - East
     - 3163.92, 747.56
     - 19.80
     - 17.48
   * - VSS
     - North
     - 1077.0, 1579.08
     - 10.55
     - 9.34
   * - VSS
     - North
     - 2133.0, 1579.08
     - 10.33
     - 10.06

Each rail carries 76.6 mA in all at functional power and 68.5 mA at shift
power. The largest pin current, 26.42 mA, is far below the 192 mA that a
12 um TopMetal2 strap can take.

The static IR-drop requirement is 24 mV (2%) a rail at 1.25 times the higher
of the functional and shift power. It is shared between the block's own
levels: 1.25% (15 mV) for the top and 0.75% (9 mV) for a partition. At the
workload's power, sign-off holds the top to 1.0% and a partition to 0.6%.
The top's share counts from its supply pins and a partition's from its own
pins, so together they cover the path from the block's supply pins to every
cell. The drop of your chip grid up to the block's pins is in neither share,
and you must budget it on top of the block's 24 mV.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
     - Use
   * - ``clk``
     - Pin ``clk``
     - 8.33 ns (120 MHz)
     - func, capture, bist
     - Core clock of every level. In capture it gives one pulse to every
       level.
   * - ``tck``
     - Pin ``tck``
     - 50 ns (20 MHz)
     - Every mode
     - TAP clock, asynchronous to ``clk``. In shift and capture the TAP
       registers take the top's clock instead, like the rest of their chains.
   * - ``test_clk``
     - Pin ``test_clk``
     - 5.0 ns (200 MHz), high for 2.5 ns
     - shift
     - Drives the phase ring and the four phase gates. Outside shift it is
       normally stopped.
   * - ``shift_phase0`` to ``shift_phase3``
     - Clock gates on ``test_clk`` inside the block
     - 20 ns (50 MHz), a 2.5 ns pulse rising at 0, 5, 10 and 15 ns
     - shift
     - Phase N clocks ``u_portN``, and phase 0 also clocks the top's own
       registers.

Each partition's ``clk`` pin carries ``clk`` in func, capture and bist, and
its own shift phase in shift. The clock muxes that choose between them sit in
the top's clock block and select on ``scan_enable``, which must change only
while ``clk`` and ``test_clk`` are both stopped low.

On the layout at ``2bd4210`` (``make clock-targets``), the spread of
``clk`` over its 16,571 flops was 0.563 ns at the slow corner and 0.305 ns at
the fast corner, no register was more than 2.59 ns down its tree, and
adjacent shift phases were at least 4.47 ns apart at their registers.

Reset and clearing sweep
------------------------

``rst_n`` resets the core and ``trst_n`` the TAP. Both are active low,
asserted asynchronously, and released through a two-stage synchronizer each.
``rst_n`` alone leaves the TAP running, and ``trst_n`` alone leaves the core
running. While the core is in reset the receive ports are ignored, and
``queueQ_valid`` and ``config_ready`` are low.

Reset does not clear the SRAMs. After each release of ``rst_n`` the core
clears every table in a 256-cycle sweep: exchange ways, bitmaps, login valid
bits and the LUN mask. ``config_ready`` stays low through the sweep and rises
258 cycles after the release (two synchronizer stages and the sweep, ``make
sim-reset`` on the RTL and the final netlists, ``runs/gatesim.rst``). Frames
whose SOF arrives during the sweep are dropped and counted. The cleared LUN
mask denies every LUN, so no command is admitted until the login table and
LUN mask have been written through the configuration stream or the TAP.

In shift and capture, ``test_mode`` makes both resets bypass their
synchronizers and drive the flops straight. ``rst_n`` must then stay high
while the chains shift and around each capture pulse. The tester may change
``rst_n`` or ``trst_n`` only with the clocks stopped, and must release
``rst_n`` at least 8.33 ns before the next ``clk`` or ``test_clk`` pulse.

Scan
----

Every flop is a scan flop except the four of the phase ring, and every clock
gate has a test enable. The 40 chains are shifted in four phases 5 ns apart,
each chain on the phase of the level that holds it. The scan chain
description of the hand-off set gives each chain's length and flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Shift clock
   * - 0 to 7
     - Top
     - ``shift_phase0``
   * - 8 to 15
     - ``u_port0``
     - ``shift_phase0``
   * - 16 to 23
     - ``u_port1``
     - ``shift_phase1``
   * - 24 to 31
     - ``u_port2``
     - ``shift_phase2``
   * - 32 to 39
     - ``u_port3``
     - ``shift_phase3``

While ``scan_enable`` is low, the phase ring is held at phase 0 through its
asynchronous reset, however ``test_clk`` runs. The first ``test_clk`` pulse
after ``scan_enable`` rises is therefore a ``shift_phase0`` pulse, and pulse
k (counted from 0) is a pulse of ``shift_phase`` (k mod 4). ``scan_phase``
is high while the next rising edge of ``test_clk`` makes a phase-0 pulse, and
it is high whenever ``scan_enable`` is low. A tester that counts its pulses
from another start can find phase 0 by it.

The test controller must run a pattern as follows, which is the sequence of
the scan testbench (``tests/gate/scan_shift_tb.sv``):

#. Hold ``test_mode`` high for the whole test. With the clocks stopped,
   assert and release ``rst_n`` and ``trst_n``, then keep ``rst_n`` high.
#. Raise ``scan_enable`` with ``clk`` and ``test_clk`` stopped low, at least
   10 ns (two ``test_clk`` periods) before the first ``test_clk`` pulse.
#. Give four ``test_clk`` pulses for every bit of the longest chain. Change a
   chain's ``scan_in`` and sample its ``scan_out`` after a pulse of that
   chain's own phase (the testbench does both 1 ns after ``test_clk`` falls).
   Check that ``scan_phase`` is high before each phase-0 pulse.
#. Lower ``scan_enable`` with both clocks stopped low, at least 5 ns after the
   rising edge of the last shift pulse and at least 8.33 ns (one ``clk``
   period) before the capture pulse. ``test_clk`` may pulse afterwards without
   moving the ring.
#. Give one ``clk`` pulse to capture.
#. Raise ``scan_enable`` again with both clocks stopped low, and shift the
   captured state out while the next pattern goes in.

These times rest on the latest arrival of ``scan_enable`` at its loads (the
scan-enable pins, the clock gates' test enables, the clock mux selects and the
phase ring's reset) at the slow corner, which ``make scan-enable-arrival``
reports and checks on the layout. ``test_mode`` and ``scan_enable`` have no
budget in the shift table below, because every mode holds them by case
analysis.

While ``test_mode`` is high the SRAMs' functional enables are held off and
the read data is forced to zero. The BIST ports are not held off: the BIST
step registers, which scan loads, drive them, so the arrays can be read and
written in shift and capture. The 16 fail flags compare the arrays' own
outputs and capture unknown values whenever a compare is pending. A flop
behind a clock gate whose test enable is ``scan_enable`` (the output stages
at the top, the steering queues in the partitions) takes the capture pulse
only when the gate's functional enable is high, and otherwise keeps its
shifted bit.

Stuck-at patterns
-----------------

The hand-off set carries stuck-at patterns for the whole block in
``test/belukha_fce_patterns.txt``, the pin constraints in
``test/belukha_fce_pins.txt`` and the fault report's summary in
``test/belukha_fce_faults.txt``. The specification (Test) gives the protocol
and the fault model, and ``runs/atpg-2.rst`` the coverage, pattern count and
tester time of the release.

The pattern file is plain text. It first lists the inputs that a pattern
sets, the outputs that it strobes and the 40 chains (as in the scan chain
description), then each pattern in turn.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``pattern K KIND``
     - Pattern K; KIND is ``shift`` (the chain test), ``capture`` or
       ``reset``
   * - ``inputs BITS``
     - One character an input, in the order of the ``input`` lines, held
       from the end of the load until the capture is over
   * - ``load C BITS``
     - The bit that each flop of chain C holds after the load, the flop
       next to ``scan_in`` first
   * - ``outputs BITS``
     - The value of each output before the ``clk`` pulse, ``X`` where it is
       not compared
   * - ``unload C BITS``
     - The bit that each flop of chain C holds after the capture, in the
       same order as the load, ``X`` where it is unknown because an SRAM
       output reaches it
   * - ``end``
     - End of the pattern

Patterns 0 to 2 are chain tests, which repeat ``0011``, a 15-bit and a 7-bit
m-sequence along every chain: load each, leave ``scan_enable`` high and
unload it, and the unload must equal the load. The generator takes every
SRAM output as unknown in every pattern, although the patterns write the
arrays through the BIST ports, because what an array holds depends on the
order of the patterns and on how they are applied. Compare every bit given
as 0 or 1, and none given as ``X``. For a capture pattern, lower
``scan_enable`` with the clocks stopped, apply the inputs, strobe the
outputs, give one ``clk`` pulse, then restore the inputs to their shift
values and raise ``scan_enable``. A reset pattern asserts ``rst_n`` or
``trst_n`` through its inputs instead of the ``clk`` pulse and releases them
before ``scan_enable`` rises. Every load takes as many shift cycles as the
longest chain, and the unload of one pattern is shifted out while the next is
loaded. A chain of length L takes padding bits first and then its own bits,
the bit of its flop L-1 first, and its unload comes out in the first L shift
cycles, again from flop L-1. During shift every listed input other than
``scan_in`` holds its shift value: ``rst_n`` and ``trst_n`` high, every other
input low. The testbench ``tests/gate/atpg_tb.sv`` applies the file in this
way (serial mode).

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and
Test-Logic-Reset selects IDCODE. It runs on ``tck`` in func and bist. ``tdo``
changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Use
   * - IDCODE
     - ``0001``
     - 32 bits
     - Reads ``0x0FCE0001``
   * - BIST
     - ``1000``
     - 18 bits
     - Starts a memory BIST run and reads its status
   * - REGACC
     - ``1001``
     - 50 bits
     - Reads or writes any register or table address of :doc:`interface`
   * - BYPASS
     - ``1111`` and every unused code
     - 1 bit
     - Bypass

The REGACC register starts an access on Update-DR when bit 49 (go) is set,
with bit 48 for a write, ``[47:32]`` the address and ``[31:0]`` the write
data. Capture-DR loads ``{busy, error, address[15:0], read_data[31:0]}`` of
the last access, and you poll until busy is clear. An access made while the
core is in reset ends with error set and read data zero.

To run the memory BIST, load the BIST instruction and make an Update-DR with
bit 0 set. The run tests all 16 SRAMs at once with March C- in about 2,600
cycles of ``clk``, and only ``rst_n`` can stop it. Capture-DR loads
``{done, running, fail[15:0]}``, and you poll until done is set and running
is clear. In ``make sim-bist`` on the final netlists built at ``68d964e``,
the status read done at the poll 2,839 cycles after the start
(``runs/gatesim.rst``). Every run ends with a clearing sweep. From the start
of the run to the end of its sweep, ``config_ready`` is low and arriving
frames are dropped and counted. Done is set and running cleared when the
march ends, before the sweep, so a poll can find the run done while the
tables are still being cleared. Frames and configuration words are taken
again when ``config_ready`` rises, and you should wait for it before you
write the tables. The fail flags stay until the next run or reset.

.. list-table:: BIST fail flags
   :header-rows: 1

   * - Bits
     - SRAM
   * - ``[3P]``, ``[3P+1]``, ``[3P+2]``
     - Exchange way 0, exchange way 1 and bitmap of ``u_portP``
   * - ``[12]``, ``[13]``
     - Login table, way 0 and way 1
   * - ``[14]``
     - LUN mask, LUNs 0 to 63
   * - ``[15]``
     - LUN mask, LUNs 64 to 127

Port constraints
----------------

Each mode has its own list of SDC files in ``constraints/belukha_fce/``, as
the ``[[mode]]`` entries of ``signoff/belukha_fce.toml`` give them. Port
delays count from the mean arrival of the clock at the block's registers
(``at_mean_arrival``), not from the clock pin. Every mode takes these
settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Setup and hold uncertainty
     - 0.25 ns and 0.05 ns on every clock
   * - Derates
     - 0.95 early and 1.05 late, on cells and nets
   * - Driving cell
     - ``sg13g2_buf_4`` (pin X) on every input, the clock pins included
   * - Load
     - 0.020 pF on every output
   * - ``rst_n``, ``trst_n``
     - Input delay 0.0 ns, ``set_max_delay 8.33 -ignore_clock_latency`` from
       the pin, no hold check

The modes are set by case analysis on the test controls, which also resolves
every clock mux:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - ``rst_n``
     - Clocks
   * - func
     - 0
     - 0
     - free
     - ``clk``, ``tck``, ``test_clk`` (for the phase ring)
   * - bist
     - 0
     - 0
     - free
     - ``clk``, ``tck``, ``test_clk``
   * - capture
     - 1
     - 0
     - 1
     - ``clk``, ``tck``, ``test_clk``
   * - shift
     - 1
     - 1
     - 1
     - ``test_clk``, ``shift_phase0`` to ``shift_phase3``, ``tck``

The port budgets of func, bist and capture differ only at the TAP pins, whose
registers run on ``clk`` in capture:

.. list-table:: func, bist and capture
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Max (ns)
     - Min (ns)
   * - ``rxP_data``, ``rxP_ctrl``, ``rxP_valid``
     - in
     - ``clk``
     - 3.3
     - 0.0
   * - ``queueQ_ready``
     - in
     - ``clk``
     - 4.2
     - 0.0
   * - ``queueQ_data``, ``queueQ_valid``
     - out
     - ``clk``
     - 4.2
     - 0.0
   * - ``config_data``, ``config_valid``
     - in
     - ``clk``
     - 3.75
     - 0.0
   * - ``config_ready``
     - out
     - ``clk``
     - 3.75
     - 0.0
   * - ``test_mode``, ``scan_enable``, ``scan_in``
     - in
     - ``clk``
     - 3.35
     - 0.0
   * - ``scan_out``
     - out
     - ``clk``
     - 3.35
     - 0.0
   * - ``scan_phase``
     - out
     - ``test_clk``
     - 2.0
     - 0.0
   * - ``tms``, ``tdi`` (func, bist)
     - in
     - ``tck``
     - 20.0
     - 0.0
   * - ``tdo`` (func, bist)
     - out
     - ``tck``
     - 20.0
     - 0.0
   * - ``tms``, ``tdi`` (capture)
     - in
     - ``clk``
     - 3.35
     - 0.0
   * - ``tdo`` (capture)
     - out
     - ``clk``
     - 3.35
     - 0.0
   * - ``rst_n``
     - in
     - ``clk``
     - 0.0
     - 0.0
   * - ``trst_n``
     - in
     - ``tck`` (func, bist), ``clk`` (capture)
     - 0.0
     - 0.0

In shift every port is timed on the phase whose registers take or drive it,
at 8 ns (40% of the 20 ns phase):

.. list-table:: shift
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Max (ns)
     - Min (ns)
   * - ``scan_in[0:15]``, ``scan_out[0:15]``
     - in, out
     - ``shift_phase0``
     - 8.0
     - 0.0
   * - ``scan_in[8N+8:8N+15]``, ``scan_out[8N+8:8N+15]`` (N = 1 to 3)
     - in, out
     - ``shift_phaseN``
     - 8.0
     - 0.0
   * - ``queueQ_ready``, ``config_data``, ``config_valid``, ``tms``, ``tdi``
     - in
     - ``shift_phase0``
     - 8.0
     - 0.0
   * - ``queueQ_data``, ``queueQ_valid``, ``config_ready``, ``tdo``
     - out
     - ``shift_phase0``
     - 8.0
     - 0.0
   * - ``scan_phase``
     - out
     - ``test_clk``
     - 2.0
     - 0.0
   * - ``rst_n``, ``trst_n``
     - in
     - ``shift_phase0``
     - 0.0
     - 0.0
   * - ``rxP_data``, ``rxP_ctrl``, ``rxP_valid``
     - in
     - none
     - ``set_max_delay 8.33 -ignore_clock_latency``
     - no hold check

The receive buses carry no data in shift, which is why they are bounded like
asynchronous inputs there. The modes also carry these exceptions:

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 8.33 -ignore_clock_latency`` and no hold check between
       ``tck`` and ``clk``, both ways
     - func, bist
     - Every crossing passes a synchronizer or a handshake held by one
   * - False path from ``clk`` through the partitions' ``scan_in`` pins
     - func, capture, bist
     - The scan inputs carry data only in shift
   * - False paths between ``shift_phase0`` and phases 1 to 3, both ways
     - shift
     - No chain leaves its phase, and with ``scan_enable`` high no functional
       path carries data

There is no false path or multicycle path inside one clock. The block's own
clock-domain crossings (the reset synchronizers and the TAP handshakes) are
listed as ``[[crossing]]`` entries in ``signoff/belukha_fce.toml``.

Timing views
------------

The Liberty views and the LEF are written from the final database and its
SPEF, with propagated clocks, one corner a session (``flow/abstract.tcl``,
the ``abstract`` targets of the ``Makefile``). Each corner has a session of
its own so that its view carries that corner's clock-to-output, and the LEF
is written in the slow session. The top's views read the partition's views of
the same corner.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Conditions
   * - ``belukha_fce_slow.lib``
     - ``slow_1p08V_125C``
     - 1.08 V, 125 C
   * - ``belukha_fce_typ.lib``
     - ``typ_1p20V_25C``
     - 1.2 V, 25 C
   * - ``belukha_fce_fast.lib``
     - ``fast_1p32V_m40C``
     - 1.32 V, -40 C

In the fast view the SRAMs are taken from the kit's fast Liberty, which is
characterized at 1.32 V and -55 C (``fast_1p32V_m55C``). The views are
written from ``views.sdc``, which is the layout flow's SDC with its
``set_driving_cell`` lines removed, because a driving cell would count into
every arc. It leaves ``test_mode`` and ``scan_enable`` free, so the views
hold both the functional and the scan arcs. You select a mode by the case
analysis of the mode's SDC. The port delays of ``views.sdc`` count from the
mean clock arrival of the built tree, as in the mode files.

Placement is closed at the slow corner, and the clock tree and routing stages
repair the slow and fast corners together. In the top's sign-off of release
1.6 (``runs/release-1.6.rst``) the worst setup slack at the slow corner was
+0.192 ns and the worst hold slack +0.126 ns. Flat timing across the
hierarchy met every mode, with a worst setup slack of +0.192 ns (func, slow)
and a worst hold slack of +0.084 ns (capture, fast, at ``tdo``), and with the
fill joined to ground +0.182 ns and +0.072 ns.

Release 1.6
-----------

Release 1.6 lays both levels out again from synthesis, with the exchange
close of release 1.1 and the mends of releases 1.5 and 1.6 in the RTL. The
partition's RTL and flow are those of release 1.5. The outline,
the pins and their order, the supply pins and the six taps a rail, the clock
and scan ports and the port budgets are those of release 1.0. A partition's
8 chains hold 431 or 432 flops (3,451 in all) and the top's 379 or 380
(3,035), which the scan chain description of the hand-off set gives. The
layouts carry no spare cells. The partition grid has Metal5 straps over its
core (``doc/flow.rst``, Power grid).

Fill and density
----------------

Both levels carry fill. Metal1 to TopMetal1 hold fill on
the kit's filler datatype, which the block's DEF also lists (``FILLS``), and
the GDS holds Activ and GatPoly fill in tiles off every cell. TopMetal2 holds
no fill: it carries the top's supply straps, which cover 59% of the die. Fill
is floating. The hand-off SPEF and timing views count it as joined to ``VSS``,
which is its worst case for setup.

The block meets every density rule of the kit from release 1.4 on. In
release 1.6 Activ covers 40.93% of the die with the four partitions inside
it, and 40.22% of each partition alone, against the kit's 35% minimum, and
every 800 um window lies within its limits (``make fill-density``,
``runs/release-1.6.rst``). A partition alone has no
TopMetal2, which the top's straps provide, so its own run of the density
rules stays open on ``TM2.c`` only.

A metal edit at chip level near the block must keep the kit's spacing from
the block's fill, and a metal-only ECO inside the block removes the fill
round its edits and fills again (``doc/flow.rst``, Fill).

What is not signed off
----------------------

Both levels of release 1.6 pass sign-off without fill, and the fill
configurations are open on TopMetal2 in the partition alone
(``runs/release-1.6.rst``). Every clock spread, phase separation and
insertion target of the project's own checks is met with and without fill.
These items lie outside sign-off or were not run:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - The kit's extra DRC rules at the top
     - Run apart from ``make signoff`` by ``make drc-extra-top`` (46 minutes
       on one core in the release run). On the filled top of release 1.6 the 862 main and extra rules and the
       density rules passed with no violation (``runs/release-1.6.rst``). The
       partitions are black boxes there, and their own fill sign-off runs
       the same rules.
   * - Density rules
     - Measured in the fill configurations' sign-off (``runs/fill-2.rst``).
       Every rule passes but TopMetal2 in the partition alone, which the top's
       straps meet (Fill and density above).
   * - Stuck-at test coverage
     - 97.006% for the block, 95.145% for the top's own logic and 97.455% to
       97.460% for each partition on the netlists of release 1.6, against targets of
       98%, 97% and 97% (``make atpg-release``, ``runs/release-1.6.rst``).
       The patterns pass on those netlists, and the hand-off set carries
       them. Transition coverage is not measured.
   * - BIST fail flag mapping
     - Checked on the netlists of both releases by ``make sim-bist-map``,
       which holds one SRAM's read bit 0 at zero at a time and gets that
       SRAM's flag alone, for all 16 (``runs/gatesim-chip.rst``). No other
       memory fault was planted.
   * - Reset on the netlists
     - ``make sim-reset`` covers a reset from power-up with idle inputs.
       ``rst_n`` and ``trst_n`` in mid-traffic pass in the testbench's
       ``resets`` run on both levels' netlists together
       (``make sim-gate-chip``), with zero-delay cells.
   * - Chip grid drop
     - Not in the block's figures. The block's drop counts from its supply
       pins.

These weaknesses are known and not fixed:

* From release 1.1 the last frame of an exchange (EOFt with F_CTL
  Last_Sequence) closes it and frees its way and the set's bitmap
  (``doc/interface.rst``, Closing an exchange). An exchange whose last frame
  is lost, or that ends without one, still keeps its way, and the bitmap if
  it owns it, until the way is replaced or swept, so while that way is the
  least recently used, new exchanges in the set are refused with steering
  reason 10 (table full). In release 1.0 this holds for every exchange.
* Frames of an exchange that arrive after its last frame has closed it, such
  as a frame overtaken by the last one, are unknown (reason 8) and go to the
  exception queue with their S_ID and OX_ID.
* A full command right behind a runt command waits up to 14 cycles from its
  LUN word to its descriptor, against 10 without contention, which is one
  cycle more than the three cycles of contention that the 16-word lookup
  buffer is sized for. The buffer then peaked at 14 of its 16 words at 2, 4
  and 6 queue entries, and no frame was cut (``make runt-command``,
  ``runs/runt-command.rst``).
* The login and LUN SRAM enables are driven combinationally from the
  partitions' request outputs, which take an asynchronous reset, so a reset
  that falls just before a clock edge can move the enables near the edge. The
  clearing sweep after reset rewrites both tables.
* The configuration write bound is derived for runt commands on all four
  ports with one REGACC access served first (``doc/interface.rst``,
  Configuration stream). A LUN mask write behind runt commands of mixed
  lengths has no derived bound.
* A BIST start given while the core is in reset is cancelled.
