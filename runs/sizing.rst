Sizing of QUEUE_ENTRIES
=======================

``QUEUE_ENTRIES`` sets the depth of each of the partition's eight steering
queues and is the parameter that moves the size most. The design was counted
at its first synthesis with the planned value of 4, then synthesized again at
3 and 5 to measure the step, and the value that comes nearest 73,000 placed
cells was kept.

Counts
------

The synthesized counts come from the synthesis summary of each run (all
cells, registers included, before scan replacement). The placed counts are the
standard cells in the placed DEF (``COMPONENTS`` less the SRAMs and the
partition macros), after scan replacement, placement buffering and repair.

=========  ===============  ===========  ============  ==================
Level      QUEUE_ENTRIES    Synthesized  Registers     Placed
=========  ===============  ===========  ============  ==================
Partition  3                11,709       3,158         not placed
Partition  4                12,256       3,430         14,346
Partition  5                12,833       3,702         not placed
Top        4                11,922       2,935         16,053
=========  ===============  ===========  ============  ==================

Each entry costs a partition about 560 synthesized cells (272 flops and their
write and read logic), and placement adds 17% to the partition. At 4 entries
the placed total is 4 x 14,346 + 16,053 = 73,437 cells, 437 (0.6%) above
73,000. At 3 it would be about 70,800 and at 5 about 76,100, so
``QUEUE_ENTRIES`` stays at 4.

The partition is below the plan's estimate of 15,000 cells and the top is
above its 13,000, by about the same amount in total. The top holds the 32
request counters, eight output stages of five words and the TAP and BIST
logic, which the estimate had put lower.

Runs
----

The counts at 4 entries come from a clean build of commit ``f607bd6`` with ``make ci-flow early`` (partition synthesis, floorplan, grid,
placement, clock tree and abstract, then the top through placement). The
counts at 3 and 5 come from ``make synth-partition`` with a copy of the
package in which only ``QUEUE_ENTRIES`` was changed. The word rate at 2, 4 and
6 entries is covered by ``make word-rate``, which gave a delivered ratio of
1.0 and a peak lookup-buffer occupancy of 13 of 16 words at each size.
