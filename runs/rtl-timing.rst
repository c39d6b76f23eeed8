Long paths in the RTL
=====================

The target for placement was a slow-corner WNS no worse than -0.42 ns (5% of
8.33 ns) at both levels, with scan flops, clock gates, 5% OCV and 0.25 ns
setup uncertainty. Both levels met it without a register stage being added,
so the LUN latency stays at 10 cycles.

CRC checker
-----------

The first synthesis of the partition showed the CRC-32 update as the worst
path: each next-state bit was written as a chain of XNORs over the data and
the running CRC, and synthesis kept up to 13 gates in series.

::

   synthesis estimate, port_partition, slow corner
   worst path   crc_checker  13 XNOR gates in series   slack -0.20 ns

The update was rewritten as one parity tree per bit, from the same matrix of
data and CRC bits. The unit test of the CRC (200 good and 200 corrupted
frames, and the known CRC of "12345678") passes on the rewritten checker.

=====================  ===========  ==========
Figure                 Before       After
=====================  ===========  ==========
Synthesis estimate     -0.20 ns     +0.25 ns
Worst path             CRC update   exchange lookup
=====================  ===========  ==========

Worst paths after placement
---------------------------

At placement both levels are led by the same path, the BIST collar of an SRAM
wrapper. The collar compares the 64 read bits with the expected value in the
cycle after a read, so the path starts at the SRAM's data output (5.42 ns) and
ends at the sticky fail flag after an XOR and OR tree of eight gates. The
functional read paths go straight into a register, and the collar is the one
place where a SRAM output meets logic before its register.

::

   port_partition, place (clean build at f607bd6, ideal clocks)
   Startpoint: u_exchange.u_way0.u_macro (A_DOUT[3] at 5.42)
   Endpoint:   u_exchange.u_way0.bist_fail
               0.31   slack (MET)

   belukha_fce, place (same build)
   Startpoint: u_admission.u_lun_low.u_macro (A_DOUT[54] at 5.42)
   Endpoint:   u_admission.u_lun_low.bist_fail
               0.36   slack (MET)

The next paths in the partition are the exchange lookup's sequence-count
compare (+0.38 ns at synthesis) and the LUN decision into the steering queue
write (+0.63 ns at synthesis). At the top the synthesis estimate was -0.46 ns
on ``queue3_ready`` into an output-stage entry, which placement repair closed.

=====================  =============  =============
Level                  Placed WNS     Placed TNS
=====================  =============  =============
port_partition         +0.31 ns       0
belukha_fce            +0.36 ns       0
=====================  =============  =============

Not checked here: the fast corner and hold, which the clock-tree stage and the
sign-off runs report, and the shift mode, which the flow times with its own
SDC only in the sign-off runs.
