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

Release 1.6 is the shipping release. It mends one fault of the admission
unit in the RTL: a register access to the login table or the LUN mask made
during a BIST run went in the one cycle after the run, while the SRAMs were
still held in BIST, and a write was reported done and lost. Such an access
now waits until the run's sweep has ended and is then done, as one to an
exchange table already did. The testbench run `bist_table_writes` fails on
the RTL of release 1.5 and passes now. Both levels are laid out again from
synthesis; the partition's RTL and flow are those of release 1.5, and its
sign-off figures are the same. The top's route stage now extracts with
sign-off's cut resistances and repairs to 0.6 ns of setup slack, and its
clock stage gives port 0's phase input a delay cell of its own, so that
`shift_phase0`, which clocks the top's flops and port 0's, keeps its spread
(`runs/release-1.6.rst`).

Release 1.6 is **not signed off**. Both levels pass sign-off without fill,
and the project's own clock, timing, hold-buffer and IR checks meet every
target with and without fill, and `scan_enable` meets the tester's rule. The fill configurations
are open on one rule only, TopMetal2 in the partition, which draws nothing
on that layer because the top's supply straps cover it. The block's and the
top's stuck-at coverage miss their targets, and one negative case of the
planted-fault check has no fault to run on. `signoff/pending` lists each
miss with its figure and cause.

Releases 1.1 to 1.4 were ECOs on the layouts of release 1.0. Their scripts,
make files and sign-off configurations stay in `eco/` and `flow/`, outside
the build and CI, and run at commit `5da04d2` (release 1.4), where `rtl/`
still holds release 1.0 and `eco/` its patches. Release 1.4 was not signed
off (`runs/release-1.4.rst`); release 1.1 (`f89fe73`) is the last release
signed off without fill.

## Results

Figures come from `make signoff SIGNOFF_FLAGS=--record` in a new clone of
commit `383bb63` with an empty build folder (`runs/release-1.6.rst`), which
built both levels from synthesis. Sign-off's figures read on the layouts
named in its configurations. The project's own timing checks read sign-off's
extraction at each corner's scale, on the layouts without fill and with the
fill joined to ground. Both levels were then signed off again without
`--record`, which compared these figures (`SIGNOFF PASS`, 30 and 31
checks), and `make handoff` wrote the hand-off set from the filled layouts
of the same run.

| Target | Measured on release 1.6 | Run |
|---|---|---|
| Setup closed in every mode at slow, 0.25 ns uncertainty, 5% OCV | partition +0.590 ns; top +0.192 ns | sign-off |
| Hold closed at slow and fast, 0.05 ns uncertainty | partition +0.114 ns; top +0.126 ns | sign-off |
| Flat timing across the hierarchy, every mode, slow and fast | without fill: worst setup +0.192 ns, worst hold +0.084 ns (`tdo` in capture, fast); with grounded fill +0.182 and +0.072 ns | `make flat-timing`, `make fill-checks` |
| Adjacent shift phases at least 4.0 ns apart at flops, both corners | at least 4.449 ns (slow) and 4.726 ns (fast) with grounded fill; 4.472 and 4.735 ns without | `make clock-targets`, `make fill-checks` |
| Skew within any clock or phase 0.6 ns; insertion 5.1 ns | `clk` spread over all 16,643 flops 0.548 ns without fill and 0.571 ns with grounded fill (slow); `shift_phase0` spread over its 6,486 flops 0.527 ns without fill and 0.494 ns with grounded fill (slow); insertion at most 2.99 ns (`shift_phase2`, grounded fill) | `make clock-targets`, `make fill-checks` |
| Hold buffers under 10% of cell area | partition 1.55%, top 2.65% | `make hold-buffers` |
| Outline of the RTL freeze (goal) | partition 899,712 of 900,000 um2; die 5,024,580 of 5,030,000 um2 | sign-off |
| Static IR drop 24 mV (2%) a rail at 1.25 x the higher power, shared 9 mV partition and 15 mV top | partition 4.50 mV (functional power the higher); top 6.44 mV (shift power the higher) | `make ir-shift`, `make fill-checks` |
| Sign-off IR drop at the workload, 0.6% partition and 1.0% top | pass at both levels | sign-off |
| DRC, LVS, router violations | pass at both levels, density rules included, but TopMetal2 in the partition alone; the partition runs the kit's main and extra rules (862), and the top the main rules (590) in `make signoff` and all 862 with the density rules in `make drc-extra-top`: pass, no violation (2,768 s) | sign-off, `make drc-extra-top` |
| The kit's density rules | Activ 40.22% partition and 40.93% die (35% needed); Metal1 to Metal5 35.54% to 48.08% and every 800 um window within its limits; **TopMetal2 0%** in the partition, 59.06% over the die | sign-off, `make fill-density` |
| Partition grid on Metal5 and TopMetal1 | Metal1 rails, Metal5 straps over the core and TopMetal1 straps | `flow/port_partition/power.tcl` |
| Cells, about 73,000 placed | 84,730 in the final netlists (4 x 16,272 + 19,642) | `make hold-buffers` |
| Offered words per cycle at least 4.0, delivered ratio at least 1.0 | 4.000 and 1.0000 | sign-off (`bench`) |
| LUN word to decision within 16 cycles | 10 alone; a command behind runts at most 14 | sign-off (`bench`) |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | met at both levels | sign-off |
| Functional power | partition 16.43 mW; top with its partitions 87.26 mW (typical, workload) | sign-off |
| `scan_enable` at its 17,016 loads | latest 5.93 ns after the pin at the slow corner; the tester's rise 10 ns before the first shift pulse, hold 5 ns after the last and fall 8.33 ns before capture leave 5.90, 1.94 and 2.19 ns | `make scan-enable-arrival` |
| Stuck-at test coverage 98% block, 97% each partition and the top | **97.006%** block, **95.145%** top, 97.455% to 97.460% each partition; 3,152 patterns, 433 shift cycles a load, 27.5 ms at the 50 MHz phases, 108 Mbit | `make atpg-release` |
| Patterns match the netlists bit for bit | first 32 serially at the pins and all capture and reset patterns in parallel: no mismatch; the run without the X mask refused | `make atpg-release` |
| Planted faults: 50 detected fail at a named bit, 20 undetected pass | 70 of 70 as expected (one of the 20 a possible detect); no fault of this sample stops a clock, so the runs from flops at 0 and at 1 were not exercised and their negative case fails | `make atpg-release` |

## What changed since 1.5

- RTL (`doc/interface.rst`, Address map): the admission unit holds table
  accesses and the login and LUN lookups from the start of a BIST run to the
  end of the sweep that follows it, so no access goes in the cycle after the
  run while the SRAMs still take the march's port; a lookup in that cycle is
  answered as unknown source like every other lookup of the run.
- Testbench: the run `bist_table_writes`, also the last case of
  `interface_cases`, writes login entries and LUN words during BIST runs and
  reads them back, and reads both tables during a run.
- Documents: CRC_ERRORS leaves out every frame counted in
  FRAMES_DROPPED_SWEEP, and a REGACC access whose Update-DR is left on or
  before the fourth rising edge of `tck` after `rst_n` rises ends with
  error.
- Layout: the top's route stage gives the extraction sign-off's cut
  resistances and repairs on extracted wires to 0.6 ns of setup slack
  (`doc/flow.rst`, Routing), and the top's clock stage puts a
  `sg13g2_buf_1` on port 0's phase input, which moves port 0's shift clock
  alone (`doc/flow.rst`, Clock trees).
- Planted-fault simulations run three at a time, not five, for the
  machine's memory.

## Since release 1.6

- Testbench: the `resets` run ends with core resets in the cycles in which
  login requests of several ports wait at the admission unit's arbiter, and
  then checks the next command of every port (`runs/login-request-reset.rst`).
  It fails on an admission unit whose waiting login requests outlive the
  reset. The RTL and the layouts are those of release 1.6.

## What is open

`signoff/pending` holds the misses of release 1.6: TopMetal2 in the
partition's own density run, the block's and the top's stuck-at coverage,
the planted-fault sample's runs from flops at 0 and at 1, which had no fault
to run on, and sign-off's extraction, which reads no fill (a `tool:` row,
for which the project's extraction with grounded fill stands in).

Open as well:

- The configuration write bound is derived for runt commands on all four
  ports with one REGACC served first (20 cycles, `config_ready` at 24). A
  write behind an exchange-table read was seen at 22 cycles, and a LUN mask
  write behind runt commands of mixed lengths has no derived bound.
- A BIST start given while the core is in reset is cancelled.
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
- `test_mode` holds off only the SRAMs' functional enables, so the BIST step
  registers, loaded by scan, access the arrays in shift and capture. The
  pattern generator takes every SRAM output as unknown, and the IR check
  counts those accesses in the shift power, but not the clock network's full
  share in shift.
- Floating fill is not extracted. Timing is read without fill and with the
  fill joined to ground, which bound it from both sides.
- A fault that stops a clock is simulated from all flops at 0 and at 1, not
  from a mix of both.
- Transition (at-speed) coverage is not measured. The layouts carry no spare
  cells.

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
| `bash .ci/run` | The test command: runs `make ci` (testbench sign-off with coverage and mutants, the partition's unit testbench, partition flow through placement with equivalence, early sign-off of both levels, floorplan checks) |
| `make bench` | The testbench runs that sign-off makes |
| `make signoff` | Both levels from a clean checkout to GDS and the fill stage, the sign-off command on the five configurations (the fill configurations with the kit's density rules), the project's own checks on the layouts with and without fill, the density maps, and the stuck-at patterns of the netlists with their checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | The hand-off set of both levels from the filled layouts in `build/handoff/`: GDS with fill, LEF, Liberty at three corners, netlists, SPEF, an SDC for each mode read back in a fresh timer session, the scan chain description, the simulation summaries and the stuck-at patterns with their pin constraints and fault report, with a manifest |
| `make fill-density` | Every density rule of the kit measured on the filled GDS of both levels, with the worst 800 um window and the top's Activ by region |
| `make fill-views` | The fill stage on both routed levels, its GDS with base-layer fill, and its extraction with the fill joined to ground |
| `make fill-checks`, `make fill-timing-unfilled` | The project's own timing, clock-tree, hold-buffer and shift IR checks on the filled layouts, and the same timing on the extraction without fill |
| `make fill-negative` | A planted fill shape across the partition's core, which the fill stage must refuse |
| `make atpg-release` | Stuck-at patterns of the netlists with every check of them, in `build/atpg_view/`: the generator, its class check and negative cases, the first 32 patterns serially at the pins, every pattern in parallel, the unmasked negative run, the planted-fault sample and the coverage targets |
| `make atpg-tool` | The open ATPG tool on each level's netlist (fails: it runs out of memory on the whole block) |
| `make runt-command`, `make bench-entries` | The command behind a runt command, and the runts, nine-word commands and BIST starts in traffic, at 2, 4 and 6 queue entries |
| `make word-rate` | The workload at 2, 4 and 6 queue entries |
| `make model` | The Murphi models (outside CI) |
| `make sim-gate sim-gate-bench` | Scan, BIST, reset and testbench runs on the final netlists |
| `make sim-gate-chip sim-bist-map` | Every testbench run on both levels' final netlists together, and each SRAM's BIST fail flag |
| `make flat-timing clock-targets hold-buffers ir-shift ir-taps` | The project's own timing, clock-tree, hold-buffer, IR and supply-tap checks |
| `make scan-enable-arrival`, `make drc-extra-top` | The arrival of `scan_enable` at its loads against the tester's rule, and the kit's extra DRC rules on the filled top (46 to 53 minutes on one core in the runs of release 1.6) |

The documents are in `doc/`: the specification (`specification.rst`), the
port and register interface (`interface.rst`), the partition's pins
(`partition.rst`), the integration notes (`integration.rst`), the flow
(`flow.rst`), the hand-off set (`handoff.rst`), the models (`models.rst`) and
the design review (`design_review.rst`). Run records are in `runs/`.
