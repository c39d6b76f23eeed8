RTL freeze
==========

The RTL is frozen at commit ``aa1d5c6``. From there on an RTL change needs a
reason from a report, a review finding or a failing test, and is made as an
ECO on the routed databases with its patch in ``eco/``.

Last changes before the freeze
------------------------------

=========  ====================================  ==========================================
Commit     Change                                Reason
=========  ====================================  ==========================================
f9e2742    Assertion in the crossbar that every  Review finding R1 asks for a check that
           allow is answered in the next cycle   no reservation leaks
c820f81    TAP next-state decode selects on      The mutant check simulates the flattened
           ``tms`` last                          RTL, on which the TAP never left IDCODE
                                                 (a term that depended on ``tms`` alone
                                                 was computed only at start-up)
51be31b    An untracked out-of-order frame       The exchange message model (finding M1):
           moves the expected SEQ_CNT past       the exchange without the bitmap stayed
           itself                                out of step for the rest of its sequence
84aeaf8    TDO register on the rising edge in    The scan shift simulation on the final
           test modes                            netlist: at the tail of top chain 3 the
                                                 falling-edge register hid the flop before
                                                 it, and capture timing to ``scan_out[3]``
                                                 missed by 0.80 ns
aa1d5c6    The partition throws away the         The testbench run ``short_commands``: the
           admission reply owed to a runt        reply to a runt command reached the
           command                               partition after the next frame's lookup
                                                 had started and was taken as its reply
=========  ====================================  ==========================================

State at the freeze
-------------------

At ``84aeaf8`` the nine testbench runs passed, lines and branches are covered
at 99.3% and 98.4%, and the top level's mutant draws catch 27 of 30 and 16 of
20 (bars 26 and 14), all from ``signoff run signoff/belukha_fce.toml --only
lock,design,bench,coverage,mutants``. The partition level's draw over all
modules caught 25 of 30 against 26 needed, which is answered by tests, not by
RTL changes.

At ``aa1d5c6`` the ten runs of the testbench pass in 22.4 s (``make bench``).

Changes after the freeze
------------------------

A second review of the plan led to two more changes, each with a test that
failed before it (``runs/review-cases.rst``, ``runs/scan-phase.rst``).

=========  ====================================  ==========================================
Commit     Change                                Reason
=========  ====================================  ==========================================
76bf798    ``scan_enable`` low holds the phase   Review case R15: no port showed the shift
           ring at phase 0, and the new output   phase. ``make sim-scan`` with three
           ``scan_phase`` marks the next         ``test_clk`` pulses at ``scan_enable`` low
           phase-0 pulse                         failed on the old netlist (17,655 errors)
a2bf815    ``config_ready`` and the receive      Review case R17: ``config_ready`` was high
           drop cover the two cycles between a   for two cycles between a BIST run and its
           BIST run and its sweep                sweep, and a frame then was not dropped
a2bf815    The admission unit queues LUN         Testbench ``short_commands``: a port's
           requests and login results two deep   second runt LUN request was lost, and the
           a port                                next command never got its reply
=========  ====================================  ==========================================

After these changes ``make bench`` passes all ten runs, and both levels were
rebuilt and signed off again (partition run 7, top run 6).
