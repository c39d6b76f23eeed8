Runt command and the full command behind it
============================================

A runt command that ends after word 3 sends its LUN request one cycle after
its login request, and that LUN request waits at the shared tables for the
login result. The LUN requests of a port are served in order, so a full
command right behind the runt can wait longer for its reply than the three
cycles of contention that the 16-word lookup buffer is sized for
(``doc/specification.rst``, Frame path). This record measures that wait at the
pins, with the ECO testbench on the patched RTL, at 2, 4 and 6 steering queue
entries.

What was run
------------

``make runt-command`` (``mk/runt_command.mk``) runs ``make eco-source``, copies
the patched RTL once for each ``QUEUE_ENTRIES`` of 2, 4 and 6, builds the ECO
testbench on each copy in Verilator and runs ``+test=runt_command +rounds=2000
+seed=6`` in ``build/eco_bench/runt_command/N``. The figures below are from
that run, on the sources of this commit. The run sends, after the usual login
setup:

#. a 5-word runt command and a 17-word command on port 0 alone;
#. 1,024 rounds in which every port sends a runt command of 5 to 8 words, a
   17-word command and a data frame back to back, each port after its own
   lead of 0 to 3 idle words, with port 0 served last by both arbiters;
#. two replayed rounds that a longer random search found to give the worst
   wait (below);
#. 2,000 random rounds, in which each port sends up to two runt commands of 5
   to 8 words, a command of 10 to 17 words with up to three invalid words
   before its word 7, and a command or data frame right behind it.

A command's wait is counted from its LUN word at the receive pins to its
descriptor at the queue pins, which is 10 cycles without contention. After
the rounds the run reads STATUS and FRAMES_CUT of every port through the TAP.
The run fails if a command waits more than the specification's 16 cycles, if
any frame is cut, or if the scoreboard finds a frame lost or mis-steered, and
the make target fails if the run fails or a figure is missing.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``QUEUE_ENTRIES``
     - Alone
     - Worst wait
     - Worst right behind a runt
     - Peak lookup buffer words
     - Frames cut
     - Verdict
   * - 2
     - 10
     - 14
     - 14
     - 14 (ports 0 and 3)
     - 0
     - BENCH PASS
   * - 4
     - 10
     - 14
     - 14
     - 14 (ports 0 and 3)
     - 0
     - BENCH PASS
   * - 6
     - 10
     - 14
     - 14
     - 14 (ports 0 and 3)
     - 0
     - BENCH PASS

The waits were the same at all three sizes, because every port has its own
two queues and every ``queueQ_ready`` is held high, so the steering queues
never fill. Of 12,104 full commands at each size:

.. list-table::
   :header-rows: 1

   * - Wait (cycles)
     - Commands
     - Right behind a runt
   * - 10
     - 9,258
     - 7,144
   * - 11
     - 2,155
     - 1,699
   * - 12
     - 603
     - 497
   * - 13
     - 86
     - 73
   * - 14
     - 2
     - 1

The two commands at 14 cycles are those of the replayed rounds. No round of
the sweep or of this run's random rounds went beyond 13. The replays come from
a random search in a copy of the testbench that is not committed: 30,000
rounds (120,000 commands) of the same kind as the random rounds, with seeds 1
to 7, found three commands at 14 cycles and none above:

* Ports 0, 1 and 3 send commands, port 3 after two runt commands of 8 and 6
  words. Port 0's command follows no runt. Its login request loses two rounds
  to ports 1 and 3, so its login result is ready a cycle after its LUN
  request, and the LUN arbiter then serves ports 1, 2 and 3 first.
* Every port sends runt commands (two on port 0, one on the others) and a
  10- or 12-word command. Port 3's command, right behind its runt, waits 14
  cycles.

The admission unit's requests in the first replay, from a monitor on its
internal signals in a copy of the testbench that is not committed (cycles
from the first login request)::

   cycle  login requests  login grant  LUN requests ready  LUN grant
   0      0 1             1            -                   -
   1      0 3             3            -                   -
   2      0 2             0            -                   -
   3      2               2            -                   -
   4      -               -            (port 0 requests)   -
   5      -               -            0 1 3               1
   6      -               -            0 2 3               2
   7      -               -            0 3                 3
   8      -               -            0                   0

The lookup buffer's peak follows the wait one for one (13 words at 13
cycles, 14 at 14). A frame would be cut only at a wait of 16 cycles with a
frame arriving right behind. From the arbiters' structure the wait seems
bounded at 15 cycles: a login that loses three rounds has its result two
cycles after the LUN request, and the LUN arbiter can then serve three other
ports first. This bound was not seen and was not proved.

Findings
--------

* A command can wait 4 cycles beyond the uncontended 10, one more than the
  three cycles of contention that ``doc/partition.rst`` (Admission) and
  ``doc/specification.rst`` (Frame path) give. This happens right behind a
  runt and also behind no runt, when another port's runt commands add
  requests. The total of 14 cycles is within the bound of 16.
* No frame was cut, lost or mis-steered, and the buffer peaked at 14 of its
  16 words at every size. The workload peaks at 13 (``runs/sizing.rst``).

The testbench keeps a short form of the case at the end of
``short_commands``: the command alone, the aligned runts of 5 to 8 words with
no lead, and both replays. It reports 14 cycles and a peak of 14 words, and it
fails on the same conditions.

Check of the make target
------------------------

``make runt-command RUNT_COMMAND_ENTRIES=1 RUNT_COMMAND_ROUNDS=0`` builds the
RTL with single-entry steering queues, which cannot move a word a cycle. Frames
were lost and mis-steered, the run ended with ``BENCH FAIL runt_command:
watchdog at cycle 2000000`` and the target failed with exit status 2.

Not measured
------------

Ports that share back-end queues, and ``queueQ_ready`` held low, which both
make the lookup buffer hold words longer, were not combined with the runt
rounds. The gate netlists were not run.
