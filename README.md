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

Release 1.1 is an ECO on the signed-off layouts of release 1.0: the last
frame of an exchange (EOFt with F_CTL Last_Sequence) now closes it and frees
its way and the set's bitmap (`doc/interface.rst`, Closing an exchange), and
both levels carry spare cells for later metal fixes. The released RTL and
scripts stay as they were, so `make` still builds release 1.0, and the ECO is
a script on its databases with its own sign-off configurations
(`doc/flow.rst`, ECO of release 1.1; `runs/eco-1.rst`). Release 1.1 is
commit `f89fe73`. From a clean checkout of it with an empty build folder,
`make signoff` rebuilt release 1.0 and the ECO at both levels to GDS and gave
**SIGNOFF PASS** on all four configurations (`port_partition`,
`belukha_fce`, `port_partition_eco`, `belukha_fce_eco`), and every one of the
project's own checks passed on both sets of layouts. `signoff run --release`
then passed on both ECO configurations, and `make handoff` wrote the hand-off
set from the ECO layouts (`runs/release-1.1.rst`).

### Release 1.2 in progress

Release 1.2 adds stuck-at test patterns for the whole block and a test-mode
ECO that makes the logic around the SRAMs visible to scan. It is not released
and not signed off. The pattern generator (`atpg/`, `make atpg`) measured the
1.1 netlists at 96.88% test coverage for the block, 95.11% for the top's own
logic and 97.31% for each partition, against targets of 98%, 97% and 97%
(`runs/atpg-1.rst`). Its 3,230 patterns pass on the 1.1 netlists, the first
32 serially at the chip pins and every one with the chains loaded in
parallel. The ECO (`eco/dft/01_rtl.patch`, `make eco-dft-views`) adds eight
shadow registers at each SRAM that fold its inputs and stand in for its read
data in test modes. Its layouts meet timing and pass equivalence at both
levels, but the partition's sign-off misses its mutant count (24 of 30
caught, 26 needed), and the coverage rises only to 97.06%, 96.18% and 97.27%
(`runs/eco-dft-1.rst`), so the block and the top still miss their targets.
`signoff/pending` lists each miss with its cause.

## Results

Figures come from the release run of 1.1 at `f89fe73` (`runs/release-1.1.rst`):
the sign-off command on the ECO configurations, and the project's own checks
on the ECO layouts in the same `make signoff`. The 1.0 figures are in
`runs/release-1.0.rst`.

| Target | Measured | Run |
|---|---|---|
| Setup closed in every mode at slow, 0.25 ns uncertainty, 5% OCV | partition +0.299 ns; top +0.241 ns (func), +2.066 ns (shift) | release 1.1 |
| Hold closed at slow and fast, 0.05 ns uncertainty | partition +0.115 ns; top +0.110 ns (fast) | release 1.1 |
| Flat timing across the hierarchy, every mode, slow and fast | met; worst setup +0.444 ns (func, slow), worst hold +0.032 ns (capture, fast, `tdo`) | `make eco-checks`, release 1.1 |
| Adjacent shift phases at least 4.0 ns apart at flops, both corners | at least 4.471 ns (slow) and 4.713 ns (fast) | `make eco-checks`, release 1.1 |
| Skew within any clock or phase 0.6 ns; insertion 5.1 ns | clk spread 0.565 ns (slow) and 0.305 ns (fast) over 16,603 flops; phases at most 0.435 ns; insertion at most 2.59 ns | `make eco-checks`, release 1.1 |
| Hold buffers under 10% of cell area | partition 2.37%, top 1.30% | `make eco-checks`, release 1.1 |
| Starting utilization 52% in partitions | 51.6% (the ECO keeps the 1.0 floorplan) | floorplan, `runs/sizing.rst` |
| Plain channels between partitions at most 40 um | 30.24 um | floorplan |
| Outline of the RTL freeze (goal) | partition 899,712 of 900,000 um2; die 5,024,577 of 5,030,000 um2, both unchanged by the ECO (`[frozen]` outline) | `goals`, release 1.1 |
| Static IR drop 24 mV (2%) a rail at 1.25 x the higher power, shared 9 mV partition and 15 mV top | partition 4.78 mV, top 4.86 mV (VDD) from six taps a rail | `make eco-checks`, release 1.1 |
| Sign-off IR drop at the workload, 0.6% partition and 1.0% top | partition 0.040%; top 0.34% (4.10 mV) VDD and 0.30% VSS | release 1.1 |
| Six TopMetal2 taps a rail, two each on north, east and west | unchanged from 1.0, pins kept by `[frozen]` | release 1.1 |
| DRC, LVS, router violations | 0, pass, 0 at both levels; the top's extra rules apart on the ECO layout too (862 rules, no marker, `runs/top-drc-extra.rst`) | release 1.1 |
| ECO size within its goals (`doc/flow.rst`, Size budget) | partition 313 cells added of 350, 13 removed of 13, none moved, 455 nets rerouted of 608; top 143 of 192, 0, 0, 115 of 256 | `frozen`, `goals`, release 1.1 |
| Spare clusters by region | 12 in each partition, 8 at the top, each whole and tied; refused without one | `make flowcheck-eco flowcheck-spares-negative`, release 1.1 |
| Cells, about 73,000 placed | 73,437 at placement in 1.0; 86,184 in the ECO's final netlists (4 x 16,761 + 19,140) | `make eco-checks` |
| Offered words per cycle at least 4.0, delivered ratio at least 1.0 | 4.000 and 1.0000 | `+test=workload`, release 1.1 |
| LUN word to decision within 16 cycles | 10 alone; a command behind runts at most 14 | `+test=latency`, `+test=short_commands`, release 1.1 |
| Coverage 90% of lines and branches | partition 99.42% and 98.49%; top 99.16% and 98.47% | release 1.1 |
| Mutants 26 of 30 and 14 of 20 | partition 26 and 17; top 27 and 17 | release 1.1 |
| Functional power | partition 16.08 mW; top with its partitions 84.1 mW (typical, workload) | release 1.1 |
| Scan shift and capture through all 40 chains, from the chain description | pass, 49,832 bits | `make eco-checks`, release 1.1 |
| BIST and four-state reset on the final netlists | pass (BIST done after 2,839 cycles, flags 0000) | `make eco-checks`, release 1.1 |

## What changed since 1.0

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

Closed: everything that release 1.0 closed, on the ECO layouts too, and the
measurement of the command behind a runt. `signoff/pending` holds the misses
of the release 1.2 work: the 1.2 partition's mutant count and the block's and
the top's stuck-at test coverage.

Open, none of them a sign-off miss of release 1.1:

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
- Stuck-at test coverage misses its targets for the block and the top, on
  the 1.1 netlists and on those of the 1.2 ECO (above). The BIST comparators
  read the SRAMs' outputs directly, so in test modes the 16 BIST fail flags
  capture unknown values, and the patterns leave those bits uncompared.
- `test_mode` holds off only the SRAMs' functional enables: the BIST step
  registers, loaded by scan, still drive the BIST ports, so the arrays are
  accessed in shift and capture. Two of the planted faults that the pattern
  generator calls untestable fail in simulation for this reason
  (`runs/atpg-1.rst`).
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
| `bash .ci/run` | The test command: runs `make ci` (testbench sign-off with coverage and mutants on release 1.0 and on the ECO's copy, partition flow through placement with equivalence, early sign-off of both levels, floorplan checks) |
| `make bench` | The testbench runs of release 1.0 |
| `make eco-checks` | The project's own checks on the ECO layouts and netlists |
| `make eco-source` | The ECO's patched copy of the RTL, testbench and models in `build/eco/source/` |
| `make picture-eco` | Pictures of both ECO layouts with the added, spare and removed cells marked, in `doc/images/` |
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
