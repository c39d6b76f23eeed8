Early sign-off of the partition
===============================

The first early run of the partition (``partition-early-1``) failed the check ``sdc`` in every mode: the
partition's limits lock no port budgets, and with no ``[[timing.port]]`` entry the check could not hold the
SDC's delays, drivers and loads to anything.

::

   fail input_delay/func: ... rx_ctrl[3], rx_data[0], rx_data[10] and 31 more: no [[timing.port]] gives
   input_ns (the SDC has [0, 4.8] ns as written at slow_1p08V_125C)
   fail driver/func: ... driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

The budgets derived in ``doc/flow.rst`` went into ``signoff/port_partition.toml``, and the 40% budgets of the
SDC were raised from 3.3 ns to 3.35 ns, since 40% of 8.33 ns is 3.332 ns. The next run (``partition-early-2``)
reached SIGNOFF PARTIAL.

After ``rst_n`` became a register-driven input, a later run (``partition-early-3``) failed once more:

::

   fail input_delay/shift: rst_n: [0, 3.35] ns as written at slow_1p08V_125C (min at most 0, max at least 8)

Its budget had been written in a file that every mode reads. It now stands in the core and shift interface
files, at 3.35 ns and 8 ns, and ``partition-early-4`` reached SIGNOFF PARTIAL again.

===================  =========================  =================
Run                  Verdict                    Failed items
===================  =========================  =================
partition-early-1    SIGNOFF FAIL               sdc, 16 items
partition-early-2    SIGNOFF PARTIAL            none
partition-early-3    SIGNOFF FAIL               sdc, 1 item
partition-early-4    SIGNOFF PARTIAL            none
top-early-2          SIGNOFF PARTIAL            none
partition-early-5    SIGNOFF PARTIAL            none
top-early-3          SIGNOFF PARTIAL            none
===================  =========================  =================

An early run does not judge slack, legal placement, clock latencies or what a port delay counts from.
