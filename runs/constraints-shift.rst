Shift and capture constraints of the top
========================================

The flat timing of the routed top (``make flat-timing``, see ``runs/timing-scripts.rst``) missed setup in shift at
both corners and in capture at the slow corner. The misses came from the mode constraints, not from the layout,
and were closed by changing four sign-off files of the top: ``clocks_shift.sdc``, ``interface_shift.sdc``,
``mode_shift.sdc`` and ``mode_capture.sdc``. None of them is in the flow's list, so no stage is rebuilt for them.

Two layouts were timed, each copied with ``make timing-snapshot`` at commit ``69f2d51``: the top written at
18:05 UTC, before the ``tdo`` clock mux of commit ``84aeaf8``, and the top rebuilt with that mux and written at
18:50 UTC. Both use the partition written at 18:04 UTC.

Causes
------

Shift mode timed every functional input of the top on ``shift_phase0`` with 8 ns outside, and cut nothing between
the phases. A receive bus of ``u_port1`` was then due 5 ns after phase 0 rose, at a register on phase 1, and
paths between the top's phase-0 registers and ``u_port1`` or ``u_port3`` had 5 ns as well. The setup misses of
the earlier top at the slow corner, grouped by clocks and ends:

::

   launch        capture       from        to       pin   ends   worst
   shift_phase0  shift_phase1  rx1_*       u_port1  D       34  -5.338
   shift_phase0  shift_phase2  rx2_*       u_port2  D       34  -1.449
   shift_phase0  shift_phase1  top         u_port1  D      249  -0.701
   shift_phase0  shift_phase1  top         u_port1  GATE    32  -0.622
   shift_phase3  shift_phase0  u_port3     top      D      233  -2.286
   shift_phase3  shift_phase0  u_port3     top      GATE     1  -0.334

No scan chain leaves its phase, and in shift every flop takes its scan input and every clock gate is open through
its test enable, so none of these paths carries data.

The rest were ``rst_n`` paths in ``u_port1`` to ``u_port3``, in shift (down to -0.549 ns) and capture (down to
-0.316 ns). In test modes ``rst_n`` bypasses its synchronizer and reaches every flop's reset, and the synchronous
reset of the SRAM enable registers, through a mux and a buffer tree of 6.2 ns. ``reset.sdc`` bounds it to 8.33 ns
with ``-ignore_clock_latency``, while its input delay starts at the mean clock arrival:

::

   0.000    2.392 ^ input external delay
   0.001    8.564 ^ u_port2/u_queues.g_queue[1].g_entry[2].stored[23]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   8.330    8.330   max_delay
  -0.315    8.015   library recovery time
           -0.549   slack (VIOLATED)

The last capture miss, -0.800 ns from the falling-edge ``u_tap_controller.tdo`` register to ``scan_out[3]`` and
``tdo``, belongs to the earlier top and is gone in the rebuilt one.

Fix
---

- ``interface_shift.sdc`` times each receive bus ``rxN_*`` on ``shift_phaseN``, the phase of the partition that
  takes it, at 8 ns. The scan pins stay on the phase of their chain and every other port on ``shift_phase0``.
- ``clocks_shift.sdc`` declares the paths from ``shift_phase0`` to phases 1 to 3, and back, false, with the reason
  above each. No path runs between two partition phases, and no exception lies inside one clock.
- ``mode_shift.sdc`` and ``mode_capture.sdc`` hold ``rst_n`` released by case analysis. The tester holds it high
  while the chains shift and moves it only with the clocks stopped, at least 8.33 ns before the next clock pulse,
  as the scan testbench does. Func and bist keep it free and bounded. The reasons and the rule for the test
  program are in ``doc/flow.rst`` (Constraints).

The ``tdo`` register of the rebuilt top was checked in each mode. It is launched at the falling edge of ``tck``
(25 ns, through the inverter and ``u_mux_tdo``) in func and bist, at the rising edge of ``clk`` in capture and at
the rising edge of ``shift_phase0`` in shift.

Results
-------

Setup WNS, with the failing endpoints in parentheses. Hold was met in every case, and func and bist did not change.

=======  ======  ===================  ==================  ===================  ==================
Mode     Corner  Earlier top, before  Earlier top, after  Rebuilt top, before  Rebuilt top, after
=======  ======  ===================  ==================  ===================  ==================
shift    slow    -5.338 ns (1,726)    +1.098 ns           -5.286 ns (1,167)    +1.987 ns
shift    fast    -4.101 ns (34)       +1.786 ns           -4.083 ns (34)       +3.593 ns
capture  slow    -0.800 ns (388)      -0.800 ns (2)       -0.231 ns (366)      +0.335 ns
capture  fast    +0.038 ns            +0.038 ns           +2.437 ns            +2.437 ns
func     slow    +0.514 ns            +0.514 ns           +0.335 ns            +0.335 ns
=======  ======  ===================  ==================  ===================  ==================

On the rebuilt top ``make flat-timing`` ends with ``flat-timing: every target met``. The thinnest hold is on the
new ``tdo`` register at the fast corner, +0.040 ns to the ``tdo`` pin in shift and +0.042 ns in capture.

``signoff run --early`` on both placed levels ends SIGNOFF PARTIAL with sdc (44 of 44 at the top, 38 of 38 in the
partition), constrained (33 of 33) and exceptions (3 of 3) passed. The top's run read the placement of the
rebuilt top.

The shift list of ``signoff/belukha_fce.toml`` in the work tree also names ``partitions_shift.sdc``, a false path
through the partitions' functional pins. The flat figures above are the same with it and without it. The early
run passes either way, but notes it as a false path inside one clock (phase 0, between the top and ``u_port0``),
which needs a proof, and with it 3,552 endpoints are excepted instead of 2,526.

Not checked
-----------

The typical corner was not timed flat. The whole sign-off run of the top that was under way read the earlier
constraints, so its slack and crossings results for shift and capture are those of the earlier files. The scan
testbench was not run again, and no pattern set other than it was checked against the ``rst_n`` rule. The flow's
files were left as they were, and the comment in ``scan_flow.sdc`` still gives the falling-edge ``tdo`` register as
the reason for timing the scan pins on their phases.
