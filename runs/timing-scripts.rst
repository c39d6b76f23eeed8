Flat timing, clock targets and hold-repair share
================================================

The routed top was timed flat for the first time, with the four copies of the routed partition linked in place
of their macro, and its clock trees and hold repair were measured against the targets of ``doc/flow.rst``. The
layouts are the make flow's final files of both levels (partition written at 18:04 UTC, top at 18:05 UTC on
2026-12-20), copied aside at commit ``68d964e`` with the routing flow still uncommitted in the work tree. The
copy's ``source.txt`` holds the SHA-256 sums of every file that was read.

Running the checks
------------------

Every check reads a copy of the layouts in ``build/sta/snapshot``, so that a rebuild under way cannot change the
files between two sessions. You make the copy first and again whenever the layouts change.

=======================  ==========================================================================
Target                   What it does
=======================  ==========================================================================
``timing-snapshot``      copies both levels' final netlist, DEF and SPEF and the placed ``gate.v``
``flat-timing``          setup and hold of every mode at the slow and fast corners, flat
``clock-targets``        spread, insertion and phase separation at the flops, flat
``hold-buffers``         area of the cells that hold repair added, over the standard-cell area
``timing-negative``      runs each script on bad inputs and passes only if every one is refused
=======================  ==========================================================================

``TIMING_FROM=signoff`` (or ``TIMING_FROM_port_partition=signoff`` for one level) copies the sign-off run's
netlist and its SPEF of each corner instead. The flow writes one SPEF, which then serves both corners.

``flat-timing`` prints the worst path of each missed check in full, and keeps the worst setup and hold path of
every mode and corner in ``build/sta/flat``. Each session loads one corner and one mode, reads the mode's SDC
files as ``signoff/belukha_fce.toml`` lists them with ``::clock_tree_built`` set, and fails if any driver is left
without parasitics. Note that the port budgets then count from the mean clock arrival over the partitions'
registers too, so the reference pin differs from the one of a top timed on the partition's Liberty view.

The clock figures are taken at the flops alone (``sg13g2_*df*``), with the 5% derates, as the early arrival of
the earliest flop and the late arrival of the latest. SRAM clock pins are not counted. The hold-repair share
counts every cell named ``hold*``, the prefix that every hold repair of the flow gives, and every delay cell
whose instance was no delay cell in the placed netlist (``gate.v``), because the clock stage's repair also swaps
port buffers for delay cells and keeps their names. Such a cell counts whole.

Flat timing
-----------

Functional and BIST modes meet at both corners. Shift misses setup at both corners and capture at the slow one.
Hold is met everywhere.

========  ======  ==========  ===========  =========  ==========  ==========  =========
Mode      Corner  Setup WNS   Setup TNS    Failing    Hold WNS    Hold TNS    Verdict
========  ======  ==========  ===========  =========  ==========  ==========  =========
func      slow    +0.514 ns   0            0          +0.210 ns   0           met
func      fast    +2.357 ns   0            0          +0.100 ns   0           met
shift     slow    -5.338 ns   -784.94 ns   1,726      +0.209 ns   0           missed
shift     fast    -4.101 ns   -135.47 ns   34         +0.092 ns   0           missed
capture   slow    -0.800 ns   -45.24 ns    388        +0.210 ns   0           missed
capture   fast    +0.038 ns   0            0          +0.101 ns   0           met
bist      slow    +0.514 ns   0            0          +0.210 ns   0           met
bist      fast    +2.357 ns   0            0          +0.100 ns   0           met
========  ======  ==========  ===========  =========  ==========  ==========  =========

The worst paths, from the summaries:

::

   func     slow  setup     0.514  scan_in[39] -> u_port3/u_exchange.u_way0.bist_fail$_DFFE_PN0P_/SCD (clk)
   func     fast  hold      0.100  u_port3/u_exchange.way1_enable$_SDFF_PP0_/Q -> u_port3/u_exchange.u_way1.u_macro/A_MEN (clk)
   shift    slow  setup    -5.338  rx1_data[1] -> u_port1/u_parser.rx_data_q[1]$_DFF_PN0_/D (shift_phase1)
   capture  slow  setup    -0.800  u_tap_controller.tdo$_DFFE_NP0P_/Q -> scan_out[3] (clk)

The shift misses are of two kinds. Most are functional paths between phases: the receive inputs of ports 1 and 2
(``rx1_*`` at -5.34 ns, ``rx2_*`` at -1.45 ns), ``u_crossbar.egress_allow`` and ``u_admission.lun_s2_bit`` into
``u_port1`` on ``shift_phase1`` (-0.70 ns), and ``u_port3`` on ``shift_phase3`` into the crossbar and register
hub on ``shift_phase0`` (down to -2.29 ns). The shift mode's ``clocks_shift.sdc``, unlike the flow's
``clocks_flow.sdc``, does not make the phases exclusive, and ``interface_shift.sdc`` times every functional input
on phase 0 with 8 ns outside, which leaves -3 ns before a phase-1 flop. No shift captures these paths, because
``scan_enable`` holds every flop on its scan input. The fix belongs in the shift mode's constraints, with a
written reason.

The rest of the shift misses, 1,143 endpoints in ``u_port1`` to ``u_port3`` down to -0.55 ns, and 386 of the 388
capture misses, down to -0.32 ns, are recovery checks from ``rst_n``. In test modes the reset bypasses its
synchronizer and reaches every partition flop through a mux and 34 buffers. ``reset.sdc`` bounds it to 8.33 ns, and
the input delay, set at the mean arrival, starts it 2.39 ns late:

::

   0.000    2.392 ^ input external delay
   0.215    2.607 ^ input42/X (sg13g2_buf_2)
   ...
   0.423    8.563 ^ u_port2/load_slew1318/X (sg13g2_buf_1)
   0.001    8.564 ^ u_port2/u_queues.g_queue[1].g_entry[2].stored[23]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   8.330    8.330   max_delay
  -0.315    8.015   library recovery time
           -0.549   slack (VIOLATED)

Neither level sees the whole path alone. A faster reset tree in the partition, or a bound that does not count the
reference arrival, would close it.

The last two capture misses are the falling-edge TAP flop ``u_tap_controller.tdo``, which runs on ``clk`` in
test modes and gets half a period to the 3.35 ns budgets of ``scan_out[3]`` (-0.800 ns) and ``tdo``
(-0.796 ns). ``scan_flow.sdc`` already notes this for the flow. It is a budget question, since no scan output
or TAP output is read in capture.

========================================  ============================================================
Key for ``signoff/pending``               Miss
========================================  ============================================================
``flat_timing_shift_slow_setup``          -5.34 ns, 1,726 endpoints, phase crossings and ``rst_n``
``flat_timing_shift_fast_setup``          -4.10 ns, 34 endpoints, ``rx1_*`` into ``u_port1``
``flat_timing_capture_slow_setup``        -0.80 ns, 388 endpoints, ``tdo`` flop and ``rst_n``
========================================  ============================================================

Clock targets
-------------

Every clock meets its targets at both corners. The table gives the worst figure of each clock.

=======================  =====================  =====================  =====================
Figure                   Target                 Slow                   Fast
=======================  =====================  =====================  =====================
``clk`` spread           0.6 ns at most         0.480 ns               0.269 ns
``clk`` insertion        5.1 ns at most         2.291 ns               1.052 ns
``shift_phase0`` spread  0.6 ns at most         0.465 ns               0.239 ns
Other phases, spread     0.6 ns at most         0.320 ns               0.149 ns
Phases, insertion        5.1 ns at most         2.533 ns               1.134 ns
Phases apart, least      4.0 ns at least        4.597 ns               4.778 ns
``test_clk`` spread      0.6 ns at most         0.231 ns               0.098 ns
``tck`` spread           0.6 ns at most         0.167 ns               0.068 ns
=======================  =====================  =====================  =====================

``clk`` reaches 16,458 flops (2,738 of the top and 3,430 in each copy). The copies' own spreads are 0.29 to 0.30
ns, and ``u_port3``, at the east end of the row, is clocked about 0.18 ns after ``u_port0``. ``shift_phase0``
clocks the top's 2,931 flops and ``u_port0``'s, and each other phase one copy. The ``clk`` and
``shift_phase0`` spreads of 0.587 ns and 0.623 ns in ``top-route-1`` are gone on these layouts.

Hold-repair share
-----------------

==============  ================  ============  ==========  ==========  ======  =======
Level           Standard cells    Cell area     ``hold*``   Swapped     Share   Limit
==============  ================  ============  ==========  ==========  ======  =======
port_partition  16,076            342,002 um²   234 cells   51 cells    1.11%   10%
belukha_fce     18,767            331,921 um²   539 cells   26 cells    1.61%   10%
==============  ================  ============  ==========  ==========  ======  =======

The partition's ``hold*`` cells take 2,997 um² and its swapped port buffers 791 um². At the top they take
4,921 um² and 417 um². Filler cells and macros are not counted in the cell area.

Parasitics of the partition's sign-off run
------------------------------------------

The partition's sign-off run extracts each corner on its own, so the flat checks were run again with its netlist
and SPEFs in place of the flow's, the top left as it was. The same three modes and corners miss, and the targets
hold:

=================================  ==============  ==================
Figure                             Flow's SPEF     Sign-off's SPEFs
=================================  ==============  ==================
func setup WNS, slow               +0.514 ns       +0.519 ns
func hold WNS, fast                +0.100 ns       +0.084 ns
shift setup WNS, slow              -5.338 ns       -5.270 ns
capture setup WNS, slow            -0.800 ns       -0.739 ns
``clk`` spread, slow               0.480 ns        0.524 ns
Phases apart, least, slow          4.597 ns        4.586 ns
=================================  ==============  ==================

Unchecked
---------

The top has no sign-off run yet, so its SPEF is the flow's one extraction at both corners. The typical corner was
not timed. The SRAMs' clock pins are left out of the clock figures. ``timing-negative`` shows each script
refusing a missing file, a copy without parasitics, a mode without clocks or a clock the mode lacks, a netlist
without cells, and a miss of each kind. An arrival report that cannot be read stops ``clock-targets`` too, but no
bad input for it was made. Each full run of the three checks takes about two and a half minutes.
