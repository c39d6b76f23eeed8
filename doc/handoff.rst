Hand-off set
============

Belukha-FCE goes to the chip team as one folder, ``build/handoff/``. It holds
the final views of both levels, ``port_partition`` (hardened once and placed
four times as ``u_port0`` to ``u_port3``) and ``belukha_fce``, the scan chain
description of the whole block, and the summaries of the gate-level scan and
BIST runs on the final netlists. A ``MANIFEST`` lists every file with its
size and SHA-256 sum, the layouts it comes from, and the commit of the tree
that made the set. The set comes from the filled layouts of both levels
(``build/port_partition_fill/`` and ``build/belukha_fce_fill/``), and the
manifest says so on its ``layouts`` line. The stuck-at patterns are those of
the levels' final netlists, which the fill stage keeps.

Making the set
--------------

You make the set with ``make handoff``. It first builds both levels to their
views and the fill stage, as ``make signoff`` does, so a clean checkout runs
the whole flow before it. Then it runs ``make handoff-set`` in the fill
stage's view folder (``build/fill/view/``), which links the filled layouts
under the levels' names. ``make handoff-set`` builds nothing: it takes the
levels as they stand and fails on a missing file. ``make handoff-unfilled``
writes the set of the layouts without fill from ``build/port_partition/`` and
``build/belukha_fce/``.

The simulation summaries are not made by the hand-off. It copies those of the
last ``make sim-scan`` and ``make sim-bist`` runs, and fails if either is
missing, failed, or ran on other netlists than those of the set. ``make handoff``
generates the stuck-at patterns of the set's netlists, or takes them as they
stand when their inputs have not changed, and refuses patterns made from other
netlists. The fill stage keeps the routed netlists (``make fill-netlists``), so
the patterns of the ATPG view (``build/atpg_view/``) and the simulations of
the build folder serve the filled layouts. After a new layout you therefore
run::

    make signoff
    make handoff

``make handoff-set`` writes and checks eight SDC files, one timing session
each, at ``HANDOFF_THREADS`` (4) threads. It gathers the set in
``build/handoff.partial/``, which replaces ``build/handoff/`` only when every
check has passed, so a failed run leaves the last good set in place. The
session logs and the timing figures that the checks compare are kept in
``build/handoff_work/``.

Files
-----

``LEVEL`` stands for ``port_partition`` and ``belukha_fce``.

=====================================  ===================================================================
File                                   Contents
=====================================  ===================================================================
``LEVEL/LEVEL.gds``                    Layout, merged with the kit's cell and SRAM layouts. The top's
                                       holds the partition's.
``LEVEL/LEVEL.lef``                    Abstract of the routed level
``LEVEL/LEVEL_slow.lib``               Timing view at ``slow_1p08V_125C``
``LEVEL/LEVEL_typ.lib``                Timing view at ``typ_1p20V_25C``
``LEVEL/LEVEL_fast.lib``               Timing view at ``fast_1p32V_m40C``
``LEVEL/LEVEL.v``                      Final netlist (``build/LEVEL_fill/final.v``, the routed netlist),
                                       written from the same database as ``final.def``, the layout that
                                       ``signoff/LEVEL_fill.toml`` names under ``[files]`` and whose
                                       netlist sign-off compares with the RTL
``LEVEL/LEVEL.spef``                   Parasitics of the filled level, from the one extraction corner
``LEVEL/LEVEL_MODE.sdc``               Constraints of one mode, ``MODE`` being ``func``, ``shift``,
                                       ``capture`` or ``bist``
``scan/belukha_fce_scan_chains.txt``   The 40 scan chains and the shift and capture protocol
``simulation/sim_scan_summary.txt``    Last scan shift and capture run: verdict, netlist and description
                                       checksums, chains, bits checked and a row for each chain
``simulation/sim_bist_summary.txt``    Last BIST run: verdict, netlist checksums, memories tested and
                                       failing, fail flags and the table words read back
``test/belukha_fce_patterns.txt``      Stuck-at patterns of the set's netlists (integration notes, Stuck-at
                                       patterns)
``test/belukha_fce_pins.txt``          The tester's pin constraints: each pin's value in shift, capture and
                                       reset patterns
``test/belukha_fce_faults.txt``        The fault report's summary: pattern count, tester time, data volume,
                                       and the faults of each class, coverage by level
``MANIFEST``                           Size and SHA-256 of every file, commit, and whether tracked files
                                       had changes
=====================================  ===================================================================

Parasitics
----------

The fill stage extracts each filled level once, in
``flow/fill_extract.tcl``, with the platform's OpenRCX rules
(``rcx_patterns.rules``, the kit's ``IHP_rcx_patterns.rules``) and the cut
resistances that sign-off takes. The extractor leaves fill shapes out, so the
stage joins them to ``VSS`` for the extraction, which gives every wire at
least the capacitance that floating fill would (``doc/flow.rst``, Fill). The
SPEF and the timing views of the set come from that extraction. The rules
hold a single model, so the kit and
flow give one extraction corner, and each level's one SPEF stands for every
timing corner. The manifest step reads the rules file and fails if it ever
holds more than one model, because each would then have to be extracted and
handed off.

The kit also carries min, nom and max rule files for OpenRCX
(``libs.tech/librelane/openrcx/ihp-sg13g2.*.magic.rules``). Neither this flow
nor the kit's own flow configuration uses them, and no SPEF from them is in
the set.

Constraints
-----------

Each SDC is written by ``scripts/handoff_sdc.tcl`` in an OpenSTA session of
its own. The session reads the level's netlist and SPEF with the slow,
typical and fast views, marks the clock tree as built, reads the mode's files
in the order that ``[[mode]]`` of ``signoff/LEVEL.toml`` gives, propagates
the clocks and writes the constraints with ``write_sdc``. The result sources
no file and names no variable or path of this machine. Every port budget
appears with its clock, its number and the ``-reference_pin`` that the budget
counts from. That pin is the clock pin of the register nearest the mean clock
arrival over the three corners, as the sign-off command's ``at_mean_arrival``
procedure, which the source files call, picks it. Times are in ns and
capacitances in pF.

The written files needed no edits in the first runs of ``make handoff-set``
on both levels. They keep the clocks, generated clocks,
uncertainties, case analysis, false paths, maximum delays with
``-ignore_clock_latency``, input and output delays, drivers, loads and
derates. Note that ``write_sdc`` folds the equal cell and net derates into
one line each for early and late, without a type. OpenSTA reads that as cell
and net delays, which is what the project's constraints set.

Checks
------

``make handoff-set`` stops at the first check that fails.

=======================  =========================================================================
Check                    Fails on
=======================  =========================================================================
Files                    a missing or empty file of either level, or a file count other than 25
SDC read                 a missing netlist, SPEF, Liberty or SDC file, a ``source``, an environment
                         variable or an absolute path in the SDC, and any warning or error while a
                         fresh session reads the Liberty, netlist, SDC and SPEF (a name that
                         matches nothing gives one)
SDC timing               the fresh session's worst and total setup and hold slack at each corner,
                         its unconstrained endpoints, ports without delays and registers without
                         a clock, or its clocks differing from those of the writer's session on
                         the source files
Scan description         a partition scan pin that no top scan pin reaches through buffers, a pin
                         carrying two chains, or a chain on a phase other than its level's
Simulation summaries     a missing summary, a verdict other than ``PASS``, a run on another netlist
                         or another scan chain description than the set's
Extraction               rules that hold more than one model
=======================  =========================================================================

``make handoff-negative`` shows the SDC check refusing
``tests/cases/handoff_unmatched.sdc``, whose reference pin names a register
that the partition lacks, and the same file with its SPEF missing. It reads
``build/port_partition/final.v`` and ``final.spef`` and builds nothing.

Scan chain description
----------------------

``scripts/scan_description.py`` writes the description from each level's
``scan_chains.txt``, which the flow writes from the stitched database, and
from the top's final netlist. It traces each partition copy's scan pins
through the top's buffers to the chip's ``scan_in`` and ``scan_out`` pins.
Each chain is a line ``chain INDEX SCAN_IN SCAN_OUT PHASE LENGTH`` followed by
its flops in shift order, the first taking ``scan_in``. A partition's flops
carry the copy's path (``u_port2/u_parser.admit_lun[0]$_DFFE_PN0P_``). The
header gives the format and the protocol, with the facts of
``doc/interface.rst`` and the timing of ``tests/gate/scan_shift_tb.sv``.

``make sim-scan`` writes the same file from its copies of the levels
(``build/gatesim/scan/belukha_fce_scan_chains.txt``), and the testbench
probes every flop that it lists, on the pins and phases that it gives. A pass
therefore proves the description along with the netlists, and the hand-off
fails unless its description has the checksum that the last ``sim-scan``
recorded. ``make sim-scan-negative`` swaps the first two flops of chain 8 in a
copy of the description, and the run must fail on them.

What is not in the set
----------------------

- The DEF and ``.odb`` databases, and the ``views.sdc`` files that the timing
  views were written from.
- The kit's own views of the standard cells and SRAMs (``ihp-sg13g2``), which
  the receiving team takes from the kit.
- Sign-off reports and figures, power and IR results, and the RTL and
  testbench.
- SPEF at other extraction corners, which this kit and flow do not give.
