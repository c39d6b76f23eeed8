# Belukha-FCE

Belukha-FCE is the Fibre Channel frame classification and exchange steering
engine of a four-port storage array front end, in IHP SG13G2 at 120 MHz. Each
of four port partitions takes one 32-bit transmission word a cycle from the
PCS, checks the CRC, finds the frame's exchange in a two-way table with
forwarding of pending updates, tracks out-of-order frames in an arrival
bitmap, and steers the frame to one of eight back-end queues. The top level
admits new FCP commands against a shared login table and LUN mask, and holds
the crossbar, the configuration decoder, memory BIST, the TAP and the clock
control for staggered scan shift. `port_partition` is hardened once and
placed four times in `belukha_fce`, with 16 SRAMs in all.

![Top level, routed](doc/images/belukha_fce_small.png)

## Status

Release 1.2 adds stuck-at test patterns for the whole block and a test-mode
ECO on the signed-off layouts of release 1.1 that brings the logic around the
SRAMs under scan (`doc/specification.rst`, Test; `doc/flow.rst`, ECO of
release 1.2). The 1.0 and 1.1 RTL and scripts stay as they were, so `make`
still builds both, and the ECO is a further set of patches on a copy
(`eco/dft/`) with its own sign-off configurations, `port_partition_dft` and
`belukha_fce_dft`. Release 1.2 is **not signed off**. Its partition's
sign-off is open on its mutant count (24 of 30 caught, 26 needed: two
survivors change only values that scan alone can check, a fold bit and the
address that the exchange table holds between accesses, and four are known
from release 1.0),
and the top's on its ECO size goals (596 cells added of 535, 1,539 nets
rerouted of 1,486) and on the partition. Stuck-at test coverage is 97.46% for
the block, 96.17% for the top's own logic and 97.76% for each partition,
against targets of 98%, 97% and 97%, after three attempts
(`runs/eco-dft-1.rst`). The 1.2 layouts also miss the project's own `clk`
spread target over all flops by a little (0.624 ns of 0.6 ns), because the
partition's ECO rerouted its clock trunks, and four of the 20 undetected
faults of the planted-fault sample fail in simulation. `signoff/pending` lists
every miss with its cause, and `runs/release-1.2.rst` records the
clean-checkout runs.

Release 1.1 (`f89fe73`) is the last signed-off release: from a clean
checkout, `make signoff` gave **SIGNOFF PASS** on its four configurations and
`signoff run --release` passed on both ECO configurations
(`runs/release-1.1.rst`). Its layouts are the base of release 1.2.

![Top level of release 1.2, the ECO's cells in red](doc/images/belukha_fce_dft.png)

## Results

Figures of release 1.2 come from its clean-checkout run of `make signoff` at
commit `2cc9cf9` (`runs/release-1.2.rst`): the sign-off command on the 1.2
configurations and the project's own checks on the 1.2 layouts and netlists.
The planted-fault sample ran in the project's folder at `f8083d4`, whose
layouts, netlists and patterns are byte for byte those of the clean run.
Release 1.1's figures are in `runs/release-1.1.rst`.

| Target | Measured on release 1.2 | Run |
|---|---|---|
| Setup closed in every mode at slow, 0.25 ns uncertainty, 5% OCV | partition +0.006 ns; top +0.036 ns | sign-off |
| Hold closed at slow and fast, 0.05 ns uncertainty | partition +0.108 ns; top +0.110 ns (fast) | sign-off |
| Flat timing across the hierarchy, every mode, slow and fast | every check met; worst setup +0.131 ns (func, slow), worst hold +0.026 ns (func, fast) | `make dft-checks` |
| Adjacent shift phases at least 4.0 ns apart at flops, both corners | at least 4.412 ns (slow) and 4.694 ns (fast) | `make dft-checks` |
| Skew within any clock or phase 0.6 ns; insertion 5.1 ns | **missed**: `clk` spread 0.624 ns (slow) over 16,731 flops, 0.324 ns (fast); within each level at most 0.351 ns; phases at most 0.475 ns; insertion at most 2.67 ns | `make dft-checks` |
| Hold buffers under 10% of cell area | partition 2.29%, top 1.28% | `make dft-checks` |
| Outline of the RTL freeze (goal) | partition 899,712 of 900,000 um2; die 5,024,577 of 5,030,000 um2, unchanged (`[frozen]` outline) | `goals` |
| Static IR drop 24 mV (2%) a rail at 1.25 x the higher power, shared 9 mV partition and 15 mV top | partition 4.78 mV, top 4.90 mV (VDD) | `make dft-checks` |
| Sign-off IR drop at the workload, 0.6% partition and 1.0% top | partition 0.042%; top 0.35% VDD and 0.30% VSS | sign-off |
| DRC, LVS, router violations | 0, pass, 0 at both levels | sign-off |
| ECO size within its goals (`doc/flow.rst`, ECO of release 1.2) | partition 1,530 cells added of 1,611, 409 removed of 410, none moved, 3,776 nets rerouted of 4,554; top **596 of 535**, 167 of 167, 0, **1,539 of 1,486** | `frozen`, `goals` |
| Equivalence with release 1.1, `test_mode` and `scan_enable` at 0 | both final netlists equivalent to the 1.1 RTL (the top's proved again on run 16) | `make equiv-dft`, in the project's folder |
| Cells, about 73,000 placed | 91,101 in the final netlists (4 x 17,883 + 19,569) | `make dft-checks` |
| Offered words per cycle at least 4.0, delivered ratio at least 1.0 | 4.000 and 1.0000 | `+test=workload` |
| LUN word to decision within 16 cycles | 10 alone; a command behind runts at most 14 | `+test=latency`, `+test=short_commands` |
| Coverage 90% of lines and branches | partition 99.43% and 98.55%; top 99.17% and 98.50% | sign-off |
| Mutants 26 of 30 and 14 of 20 | partition **24** and 16; top 26 and 16 | sign-off |
| Functional power | partition 16.44 mW; top with its partitions 85.92 mW (typical, workload) | sign-off |
| Scan shift and capture through all 40 chains, from the chain description | pass, 50,216 bits | `make dft-checks` |
| BIST and four-state reset on the final netlists; each SRAM's fail flag alone | pass; 16 of 16 | `make dft-checks` |
| Stuck-at test coverage 98% block, 97% each partition and the top | **97.46%** block, **96.17%** top, 97.76% each partition; 4,378 patterns, 435 shift cycles a load, 38.4 ms at the 50 MHz phases; 97.17%, 95.69% and at least 97.51% with 1,291 `SCE` faults that the generator wrongly calls redundant counted as undetected (`runs/atpg-1.rst`) | `make dft-atpg` |
| Patterns match the netlists bit for bit | first 32 serially at the pins (547,661 bits) and all 4,377 capture and reset patterns in parallel (75,552,830 bits): no mismatch | `make dft-atpg` |
| Planted faults: 50 detected fail at a named bit, 20 undetected pass | **66 of 70**: the 50 detected fail; four undetected ones fail too, one through a gap in the generator's chain-test model and three through SRAM outputs that the generator takes as unknown (`runs/atpg-1.rst`); the negative case fails at pattern 4 | `make dft-atpg` |

## What changed since 1.1

- Test: the test protocol, the fault model, the coverage classes and targets
  in `doc/specification.rst` (Test), and the pattern file format and the
  tester's procedure in `doc/integration.rst` (Stuck-at patterns).
- The pattern generator (`atpg/`, `make atpg`): a flat model of both final
  netlists with each cell's function from the kit's Liberty, 64-pattern fault
  simulation, a solver top-off and compaction; seed and threads pinned. The
  open tool that was tried first runs out of memory on the whole block
  (`runs/atpg-1.rst`).
- The pattern checks on the netlists: serially at the pins, every pattern in
  parallel, the planted-fault sample and the negative cases (`make dft-atpg`).
  The sample runs its undetected faults in groups of disjoint cones and
  narrows a failed group down by chain tests alone and by halves.
- The test-mode ECO (`eco/dft/01_rtl.patch`, `eco/dft/02_bist.patch`): eight
  shadow registers at each SRAM fold its inputs and stand in for its read data
  in test modes; the partitions' three SRAMs also fold the BIST step, their
  comparators read the write data in test modes, and their folds take the
  SRAM pins. It is made on the 1.1 databases by `make eco-dft-views`, checked by
  `make dft-checks` and signed off with `signoff/port_partition_dft.toml` and
  `signoff/belukha_fce_dft.toml`. Pictures: `make picture-dft`.
- The top's test-mode ECO repairs its routed wires on parasitics that
  OpenROAD extracts as sign-off does, read at both corners with sign-off's
  scale, because the router's own extraction read the top's small nets 3%
  heavier (`doc/flow.rst`, `tools/README.rst`), and puts a delay cell ahead of
  the `tdo` port buffer for capture-mode hold.
- `make handoff` now writes the set from the 1.2 layouts and adds the
  patterns, the tester's pin constraints and the fault report.
- `make density` runs the kit's density deck through sign-off's DRC.

### In release 1.1

- Function: the exchange close, specified in `doc/interface.rst`, reviewed
  before its RTL (`doc/design_review.rst`, E1 to E5), checked in both Murphi
  models (`doc/models.rst`) and tested at the pins by the new run
  `exchange_close` (`runs/eco-cases.rst`), whose cases fail on the 1.0 RTL
  and pass on the ECO's.
- The wait of a full command behind a runt command is measured at 2, 4 and 6
  queue entries (`make runt-command`, `runs/runt-command.rst`).
- Layout: 80 new cells and registers in each partition, 13 released cells
  removed, every released cell in its place; spare clusters, twelve in each
  partition and eight at the top; the partition chains hold 430 or 431 flops.
- Flow: `eco/*.patch` applied to a copy by `make eco-source`, the ECO scripts
  `flow/port_partition/eco.tcl` and `flow/belukha_fce/eco.tcl`, the sign-off
  configurations `signoff/port_partition_eco.toml` and
  `signoff/belukha_fce_eco.toml` with their `[frozen]` tables and size goals,
  and `make eco-checks` for the project's own checks on the ECO layouts.
  `make handoff` now writes the set from the ECO layouts. The 1.0 figures stay
  in `runs/release-1.0.rst`.
- Pictures of both ECO layouts with the added, spare and removed cells
  marked (`make picture-eco`, `runs/eco-1.rst`).

## What is closed and what is open

Closed in release 1.2: the stuck-at patterns of the block, checked on the
final netlists, and the DFT fixes that the first coverage figures called for.
`signoff/pending` holds the misses of release 1.2: the partition's mutant
count, the top's ECO size goals, the block's and the top's stuck-at test
coverage, the `clk` spread and the `tdo` hold in capture on the 1.2 layouts,
and the flow's slack on the top's ECO paths, which reads up to 124 ps below
sign-off's.

Open as well:

- An exchange whose last frame is lost, or that ends without one, still keeps
  its way and, if it owns it, the set's bitmap, so while that way is least
  recently used its set refuses new exchanges with reason 10 (model M2,
  narrowed by the close).
- Frames of an exchange that arrive after its last frame has closed it are
  unknown (reason 8) and go to the exception queue.
- The login and LUN SRAM enables are driven combinationally from the
  partitions' request outputs, which take an asynchronous reset, so a reset
  that falls just before a clock edge can move them near the edge. The
  clearing sweep after reset rewrites both tables.
- A command behind runt commands was seen to wait four cycles at the shared
  tables, one more than the lookup buffer's sizing assumes, with the buffer at
  14 of 16 words; a wait of five cycles has not been seen or ruled out.
- The kit's density rules, which a release run of sign-off leaves out, fail
  at both levels when sign-off's DRC runs them on the ECO configurations with
  `-D density=on` (`make density`, `runs/density.rst`). Neither layout carries
  fill, so Activ and Metal1 to TopMetal1 are under their minimum density. Fill
  has to be added before tape-out, and timing read again on the filled layout.
- Stuck-at test coverage misses its targets for the block and the top (above).
  The top's four BIST comparators read the SRAMs' outputs directly, so in test
  modes their fail flags capture unknown values, and the patterns leave those
  bits uncompared.
- `test_mode` holds off only the SRAMs' functional enables: the BIST step
  registers, loaded by scan, still drive the BIST ports, so the arrays are
  accessed in shift and capture, and their outputs become known in simulation
  where the pattern generator takes them as unknown (`runs/atpg-1.rst`).
- Transition (at-speed) coverage is not measured. No metal-only fix has been
  tried on the spare cells.

After the release, every testbench run (`rst_n` and `trst_n` in mid-traffic
among them) passed on the whole chip's netlists, the top's with the
partition's in all four places, and each of the 16 SRAMs, faulted alone,
raised its own BIST fail flag alone, on the netlists of both releases
(`make sim-gate-chip sim-bist-map`, `runs/gatesim-chip.rst`).

## Using it

You need the installed `signoff` command, which is the project's sign-off,
and the tools for synthesis, placement and routing, simulation and
equivalence checking that `tools/README.rst` names with their versions and
steps, the sign-off command among them. KLayout and OpenROAD's timer serve the
GDS merge, the pictures and the hand-off checks. The IHP SG13G2 kit is read from `$PDK_ROOT` and
the flow scripts' platform from `$FLOW_HOME`. `build/` may be a link to a
cache folder, and every result is rebuilt from the committed files by `make`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` (testbench sign-off with coverage and mutants on release 1.0 and on the copies of the 1.1 and 1.2 ECOs, partition flow through placement with equivalence, early sign-off of both levels, floorplan checks) |
| `make bench` | The testbench runs of release 1.0 |
| `make eco-checks` | The project's own checks on the ECO layouts and netlists |
| `make eco-source` | The ECO's patched copy of the RTL, testbench and models in `build/eco/source/` |
| `make picture-eco`, `make picture-dft` | Pictures of the 1.1 or the 1.2 ECO layouts with the added, spare and removed cells marked, in `doc/images/` |
| `make runt-command` | The command behind a runt command at 2, 4 and 6 queue entries, on the ECO's copy |
| `make word-rate` | The workload at 2, 4 and 6 queue entries |
| `make model` | The Murphi models of release 1.0 and of the ECO (outside CI) |
| `make signoff` | Both levels of release 1.0 from a clean checkout to GDS and the ECOs of 1.1 and 1.2, the sign-off command on all six configurations, the project's own checks on each set of layouts, and the stuck-at patterns of the 1.2 netlists with their checks |
| `make handoff` | The hand-off set of both levels from the layouts of release 1.2 in `build/handoff/`: GDS, LEF, Liberty at three corners, netlists, SPEF, an SDC for each mode read back in a fresh timer session, the scan chain description, the simulation summaries and the stuck-at patterns with their pin constraints and fault report, with a manifest |
| `make sim-gate sim-gate-bench` | Scan, BIST, reset and testbench runs on the final netlists |
| `make density` | Sign-off's DRC with the kit's density rules (`-D density=on --only drc`) on both ECO configurations, each layer against its window (fails today: no fill) |
| `make sim-gate-chip sim-bist-map` | Every testbench run on both levels' final netlists together, and each SRAM's BIST fail flag (`make eco-sim-chip` on the ECO's) |
| `make flat-timing clock-targets hold-buffers ir-shift ir-taps` | The project's own timing, clock-tree, hold-buffer, IR and supply-tap checks |
| `make eco-atpg`, `make dft-atpg` | Stuck-at patterns of the 1.1 or the 1.2 netlists with every check of them: the generator and its negative case, the first 32 patterns serially at the pins, every pattern in parallel, the planted-fault sample, the pattern check's negative case, and the coverage targets |
| `make atpg-tool` | The open ATPG tool on each level's 1.1 netlist (fails: it runs out of memory on the whole block) |
| `make dft-source eco-dft-views dft-checks` | The 1.2 ECO's patched sources, its layouts of both levels, and the project's own checks on them |
| `make equiv-dft` | Equivalence of the 1.2 netlists with the 1.1 RTL, `test_mode` and `scan_enable` at 0 |

The documents are in `doc/`: the specification (`specification.rst`), the
port and register interface (`interface.rst`), the partition's pins
(`partition.rst`), the integration notes (`integration.rst`), the flow
(`flow.rst`), the hand-off set (`handoff.rst`), the models (`models.rst`) and
the design review (`design_review.rst`). Run records are in `runs/`.
