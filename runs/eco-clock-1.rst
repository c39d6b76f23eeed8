Clock ECO 1: the top's clock tree delayed at its root
======================================================

The 1.1 layouts miss the specification's 0.6 ns ``clk`` spread over all flops on sign-off's extraction: 0.647 ns
at the slow corner. The release 1.1 records read 0.565 ns on the flow's extraction at nominal capacitance, and
carry a correction. This ECO delays the top's own clock tree by one buffer ahead of its root, on the routed
database of the 1.1 top ECO. The partitions keep their 1.1 databases, netlists and sign-off. The derivation is
in ``doc/flow.rst`` (Clock ECO of release 1.4).

All figures below were read on 2026-12-22 in the working build folder, at ``c9e5560`` to ``00ae4ff``, on sign-off's
extraction at each corner's scale. The figures before the ECO come from ``make eco-timing`` on the 1.1 layouts,
and those after it from ``make clock-timing``, ``make clock-histogram`` and ``make clock-checks``.

Insertion delay
---------------

Early arrival of ``clk`` at the flops in func mode at the slow corner (``make clock-histogram``), in bins of
50 ps from 1.95 ns:

::

   before:
     top       2835  early 1.971 to 2.118  late 2.178 to 2.341  |    43   593  1597   602     0     0     0     0     0
     u_port0   3442  early 2.078 to 2.194  late 2.296 to 2.425  |     0     0   231  2074  1137     0     0     0     0
     u_port1   3442  early 2.110 to 2.227  late 2.333 to 2.462  |     0     0     0  1060  2167   215     0     0     0
     u_port2   3442  early 2.193 to 2.310  late 2.424 to 2.553  |     0     0     0     0    12  1641  1757    32     0
     u_port3   3442  early 2.252 to 2.369  late 2.489 to 2.618  |     0     0     0     0     0     0  1419  1945    78
     all 16603 flops: spread 0.648 ns
   after:
     top       2835  early 2.133 to 2.281  late 2.358 to 2.521  |     0     0     0    25   242  1465  1103     0     0
     (the partitions as before)
     all 16603 flops: spread 0.541 ns

At the fast corner, in bins of 25 ps from 0.80 ns, the top moves from 0.821 to 1.053 ns to 0.882 to 1.121 ns, and
the partitions stay between 0.858 and 1.167 ns.

The top's tree has one root below its clock mux ``u_clock_control.u_mux_top``: ``clkbuf_0__00649_``, which feeds
all 2,835 top flops, the 40 clock gates of the crossbar, the eight SRAMs of the north band and the TAP's clock mux.
The four partitions hang on trees of their own muxes. The top's flops lay 0.107 ns ahead of the earliest partition
flop and 0.277 ns short of the latest, so the tree could take between 0.113 and 0.264 ns of nominal delay without
fill. The filled partition's latest flop at 2.694 ns (release 1.3) widens that to 0.336 ns. One ``sg13g2_buf_1``
gave +0.162 ns early and +0.180 ns late at the slow corner and +0.061 ns at the fast one.

Branches
--------

A delay at the root moves the whole top, so only interface paths change. The least slack by level of the flops,
setup of what they launch at the slow corner and hold of what they capture at the fast one (``make
clock-histogram``):

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Setup launched at top flops            0.318 ns    0.318 ns
Setup launched in ``u_port3``          0.293 ns    0.456 ns
Setup launched in ``u_port2``          0.492 ns    0.629 ns
Hold captured at top flops, func       0.152 ns    0.120 ns
Hold captured at top flops, capture    0.133 ns    0.119 ns
Hold captured in each partition        0.154 ns    0.154 ns
=====================================  ==========  ==========

Paths from ``u_port2`` and ``u_port3`` into the top gain setup, and the top's capture hold loses no more than the
fast-corner delay. The top's least launch setup is on a path inside the top (``u_crossbar.u_stage7.allowed``), which
both ends share. No branch needed less delay than the others, so no branch was left out, and the buffer stands at
the root.

The spare clusters of the 1.1 ECO lie 300 um or more from the root (the nearest at (1195, 1399) um, the root
buffer at (864, 1418) um). A spare there would have added about 600 um of clock wire, so the buffer is a new
cell, ``top_clock_delay7926``, placed 1.9 um from the root buffer. Its input is the mux's output net ``_00649_``,
and its output net ``top_clock_delay7712`` drives the root buffer.

::

   eco_clock: root buffer clkbuf_0__00649_ on _00649_
   eco_clock: top_clock_delay7926 (sg13g2_buf_1) at (862.56, 1417.50), 1.9 um from clkbuf_0__00649_
   eco_clock: 2 nets to route again: _00649_ top_clock_delay7712

The router's check after the ECO is empty, and the stage took about a minute.

Timing before and after
-----------------------

Flat timing across both levels (``make eco-timing``, ``make clock-timing``):

======================================  ==========================================  ==========================================
Check                                   Before                                      After
======================================  ==========================================  ==========================================
Setup, func and bist slow               +0.112 ns (``config_data[11]`` in)          +0.244 ns (the same path)
Setup, capture slow                     +0.114 ns                                   +0.244 ns
Hold, func and bist fast                +0.033 ns (``queue0_data[21]`` out)         +0.083 ns (the same path)
Hold, capture fast                      +0.002 ns (``tdo``)                         +0.052 ns (``tdo``)
Hold, shift fast                        +0.060 ns (``tdo``)                         +0.073 ns (``scan_in[0]`` to ``SCD``)
Hold, shift slow                        +0.331 ns                                   +0.308 ns
``clk`` spread, all flops, slow         **0.647 ns**                                0.541 ns
``clk`` spread, all flops, fast         0.346 ns                                    0.309 ns
``shift_phase0`` spread, slow           0.440 ns                                    0.495 ns
Phase 0 to phase 1, slow                4.660 ns                                    4.529 ns
Phase 3 to phase 0, slow (least)        4.390 ns                                    4.465 ns
Least phase gap, fast                   4.673 ns                                    4.699 ns
======================================  ==========================================  ==========================================

The worst paths are port paths, and each one gains: the input ``config_data[11]`` is captured later, and the
outputs ``queue0_data[21]`` and ``tdo`` are launched later. The capture-mode hold of ``tdo``:

::

   Startpoint: u_tap_controller.tdo$_DFFE_PP0P_
   Endpoint: tdo (output port clocked by clk)
                        0.913    0.913   clock network delay (propagated)
                                 1.139   data arrival time
                        1.051    1.051   clock network delay (propagated)
                                 1.088   data required time
                                 0.052   slack (MET)

``tdo`` keeps a positive hold margin without the delay cell ahead of its port buffer that release 1.3 named, so
the ECO adds none. The filled layouts are in ``runs/fill-2.rst``.

Sign-off
--------

``signoff run signoff/belukha_fce_clk.toml --record`` (build folder, 2026-12-22, 8 threads, about 10 minutes)
after ``signoff run signoff/port_partition_eco.toml`` had passed on the same partition files:

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 2 changes
           note: netlist: frozen.except allows 2 changes
   PASS  slack        90 of 90 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS belukha_fce_clk: 31 passed; not applicable: rebuilt, faults, record

The first run failed ``frozen``: the table excepted the mux's output net, while sign-off counts the change on
the root buffer, whose input moved to the new net. The table now excepts ``clkbuf_0__00649_`` and the new buffer.
Sign-off's own timing of the top, by the partition's views, reads setup +0.224 ns (+0.241 ns for 1.1) and hold
+0.110 ns (unchanged), because it counts only the top's registers.

Own checks
----------

``make equiv-clock`` proves the new top netlist equal to the 1.1 top netlist, register by register, with the
partitions and SRAMs compared at their pins, and ``make equiv-clock-negative`` shows it refusing a copy in which
one NAND gate became a NOR. ``make flowcheck-clock``: 195 passed, 0 failed.

``make clock-checks`` (2026-12-22, about 15 minutes) runs every check of the ECO's view folder with the top taken
from the clock ECO, on sign-off's extraction at each corner's scale:

::

   check_floorplan: 195 passed, 0 failed
   EQUIVALENT (mode strict)
   equiv-clock-negative: refused
   flat-timing: every target met
   clock-targets: every target met
   port_partition    16761    348442.8    785    7468.1    50    787.4    2.37%  MET
   belukha_fce       19141    340639.1    431    3982.6    28    442.7    1.30%  MET
   sim-scan: SCAN PASS; sim-bist: BIST PASS; sim-reset rtl and netlist: RESET PASS
   sim-gate-bench: workload, latency, forwarding, errors, resets: BENCH PASS
   sim-gate-chip: every run passed on the top's and the partition's final netlists
   sim-bist-map: each of the 16 memories raised its own fail flag alone
   ir_shift: port_partition PASS, worst 4.78 mV of 9.00 mV at 1.25 times the func power
   ir_shift: belukha_fce PASS, worst 6.45 mV of 15.00 mV at 1.25 times the shift power

The hold share and the IR drop are those of release 1.1. The buffer adds 7 um2 to the top (sign-off's cell area
340,632 and 340,639 um2), and its current does not move the worst drop.

Not checked here
----------------

The layouts with fill are checked in ``runs/fill-2.rst``. The clock ECO's layouts were not run through the kit's
extra DRC rules.
