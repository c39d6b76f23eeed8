Flow constraints at the top
===========================

After the reset fix the top still missed at placement (run ``top-place-2``), on paths that no sign-off mode
times. The flow's SDC leaves ``test_mode`` and ``scan_enable`` free, so both clocks of every clock mux reach the
registers behind it, and the tool timed three kinds of path that never run:

- functional paths between shift phases, such as ``u_port3/admit_lun_valid`` on ``shift_phase3`` into the LUN
  SRAM's ``A_WEN`` on ``shift_phase0``, with 5 ns between the phases, while scan holds every flop on its scan
  input during shift;
- ``test_mode`` into the TAP registers' reset bypass, captured on the falling edge of the core clock;
- ``scan_enable`` into the ``SCE`` pin of the falling-edge ``tdo`` flop, with half a period.

The flow's SDC now leaves the paths between phases out, and times ``test_mode`` and ``scan_enable`` from the clock
edge, as they change only while the clocks are stopped. The sign-off modes hold both by case analysis and have
none of these settings. The stitching also put the falling-edge ``tdo`` flop at the head of its chain, which
``top-place-8`` later moved to the tail.

=====================  ===========  ===========  ===========  ===========
Figure                 top-place-2  top-place-3  top-place-4  top-place-5
=====================  ===========  ===========  ===========  ===========
WNS                    -1.37 ns     -0.71 ns     -0.10 ns     +0.08 ns
TNS                    -199.97 ns   -5.44 ns     -0.15 ns     0
=====================  ===========  ===========  ===========  ===========

The early sign-off of the top with these constraints reached SIGNOFF PARTIAL (``top-early-1``).
