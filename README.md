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

Release 1.3 is the shipping release. It takes the signed-off layouts of
release 1.1 unchanged and adds what tape-out needs on them: metal fill in the
routed databases and base-layer fill in the GDS, timing read again with the
fill, and the stuck-at patterns of the 1.1 netlists from a corrected pattern
generator (`doc/flow.rst`, Fill; `runs/fill-1.rst`; `runs/atpg-2.rst`). It
changes no RTL, cell or signal wire.

Release 1.3 is **not signed off**. The kit's global Activ density stays under
35% at both levels, because base-layer fill may not lie over the cells that
fill the rows, so chip integration must add Activ outside the block
(`doc/integration.rst`, Fill and density). TopMetal2 is empty in the
partition and meets its rule only at the top, whose straps cover the die.
The project's `clk` spread target over all flops misses on sign-off's
extraction at its slow-corner scale, with fill and without it (release 1.1
recorded 0.565 ns on the flow's extraction at nominal capacitance). The `tdo`
hold in capture misses with the fill joined to ground. The block's and the
top's stuck-at coverage miss their targets after three attempts. Every other sign-off check passes on the filled layouts,
and `signoff/pending` lists each miss with its figure and cause
(`runs/release-1.3.rst`).

Release 1.2 (`1eb53c6`) tried a test-mode ECO on the 1.1 layouts to raise the
stuck-at coverage. It lifted the block's test coverage by about half a point,
but its layouts are not signed off and miss a target that release 1.1 meets:
the `clk` spread over all flops was 0.624 ns of 0.6 ns, because the
partition's ECO rerouted its clock trunks, the partition kept only +0.006 ns
of setup, and its mutant count could not reach 26 of 30 without a change of
design. Its layouts are therefore not shipped, and its flow has left the tree
(`1eb53c6` still builds it, `runs/eco-dft-1.rst` and `runs/release-1.2.rst`
record it).

Release 1.1 (`f89fe73`) is the last release signed off without fill: from a
clean checkout, `make signoff` gave **SIGNOFF PASS** on its four
configurations and `signoff run --release` passed on both ECO configurations
(`runs/release-1.1.rst`).

![Top level of release 1.1, the ECO's cells in red](doc/images/belukha_fce_eco.png)

## Results

Figures come from the clean-checkout run of `make signoff` at commit
`5093c66`, with the fill sign-offs, `make handoff` and the release runs in the
same folder at `e015d43` (`runs/release-1.3.rst`). The layouts are those of
release 1.1 with fill, so sign-off's figures read on them, and the project's
own timing checks read an extraction with the fill joined to ground
(`runs/fill-1.rst`). Release 1.1's figures without fill are in
`runs/release-1.1.rst`.

| Target | Measured on release 1.3 | Run |
|---|---|---|
| Setup closed in every mode at slow, 0.25 ns uncertainty, 5% OCV | partition +0.299 ns; top +0.241 ns | sign-off (fill configurations) |
| Hold closed at slow and fast, 0.05 ns uncertainty | partition +0.116 ns; top +0.110 ns (fast) | sign-off (fill configurations) |
| Flat timing across the hierarchy, every mode, slow and fast | with grounded fill: worst setup +0.036 ns (func, slow); **hold of `tdo` in capture −0.019 ns** (fast), +0.002 ns without fill | `make fill-checks`, `make fill-timing-unfilled` |
| Adjacent shift phases at least 4.0 ns apart at flops, both corners | at least 4.320 ns (slow) and 4.642 ns (fast) | `make fill-checks` |
| Skew within any clock or phase 0.6 ns; insertion 5.1 ns | **`clk` spread over all 16,603 flops 0.717 ns** with grounded fill and 0.647 ns without (slow, sign-off's extraction at its scale); within each level at most 0.375 ns; insertion at most 2.85 ns | `make fill-checks`, `make fill-timing-unfilled` |
| Hold buffers under 10% of cell area | partition 2.37%, top 1.30% | `make fill-checks` |
| Outline of the RTL freeze (goal) | partition 899,712 of 900,000 um2; die 5,024,580 of 5,030,000 um2, unchanged (`[frozen]` outline) | sign-off |
| Fill changes no cell or signal wire | 0 cells added, removed or moved, one net (the fill) rerouted, at both levels | sign-off (`frozen`, `goals`) |
| Static IR drop 24 mV (2%) a rail at 1.25 x the higher power, shared 9 mV partition and 15 mV top | partition 4.78 mV (functional power the higher); top 6.45 mV (shift power the higher, 129.3 mW with the SRAM accesses in shift) | `make fill-checks` |
| Sign-off IR drop at the workload, 0.6% partition and 1.0% top | pass at both levels | sign-off |
| DRC, LVS, router violations | LVS pass, router 0, and every DRC rule but the density minimums below at both levels | sign-off |
| The kit's density rules | Metal1 to TopMetal1 met at both levels (35.24% to 47.05% on Metal1 to Metal5 in the partition); **Activ 34.72%** partition and **33.06%** die (35% needed); **TopMetal2 0%** in the partition, 59.06% over the die | sign-off (fill configurations) |
| Cells, about 73,000 placed | 73,437 at placement; 86,184 in the final netlists (4 x 16,761 + 19,140) | `runs/sizing.rst`, `make fill-checks` |
| Offered words per cycle at least 4.0, delivered ratio at least 1.0 | 4.000 and 1.0000 | sign-off (`bench`) |
| LUN word to decision within 16 cycles | 10 alone; a command behind runts at most 14 | sign-off (`bench`) |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | met at both levels | sign-off |
| Functional power | partition 16.08 mW; top with its partitions 84.14 mW (typical, workload) | sign-off |
| Stuck-at test coverage 98% block, 97% each partition and the top | **96.89%** block, **95.13%** top, 97.31% to 97.32% each partition; 3,207 patterns, 432 shift cycles a load, 27.9 ms at the 50 MHz phases, 110 Mbit | `make eco-atpg` |
| Patterns match the netlists bit for bit | first 32 serially at the pins (542,540 bits) and all 3,204 capture and reset patterns in parallel (54,887,641 bits): no mismatch; the run without the X mask refused | `make eco-atpg` |
| Planted faults: 50 detected fail at a named bit, 20 undetected pass | **69 of 70**: fault 26, a clock leaf stuck at 1, leaves its chain unknown in simulation and cannot be shown (`runs/atpg-2.rst`) | `make eco-atpg` |

## What changed since 1.1

- Fill: `make fill-views` fills the routed databases of the 1.1 ECO. Metal
  fill on Metal1 to TopMetal1 comes from the platform's fill rules with the
  kit's smaller filler tiles in the gaps, and is kept off the critical nets
  and the clock wires. Activ and GatPoly tiles go into the GDS off every cell,
  macro and partition outline. The router checks the filled database, and
  `signoff/port_partition_fill.toml` and `signoff/belukha_fce_fill.toml` sign
  the filled layouts off with the kit's density rules and a `[frozen]` table
  against the 1.1 layouts.
- Timing with fill: sign-off's extraction leaves fill out, so
  `flow/fill_extract.tcl` extracts the filled layouts with every fill shape
  joined to `VSS`, and the project's own checks read it beside the extraction
  without fill (`make fill-checks fill-timing-unfilled`).
- The pattern generator: three chain tests of different periods, so that no
  testable `SCE` fault is called redundant, and three-valued fault
  simulation, in which a fault that only makes a compared bit unknown is a
  possible detect. The expected values carry X exactly where the fault-free
  design is unknown, and the pattern check masks those bits
  (`runs/atpg-2.rst`).
- The partition's unit testbench checks the reset rule at the partition's
  pins, and CI runs it.
- The shift power of the IR check counts the SRAM accesses through the BIST
  ports in shift. The top's shift power rises from 82.6 to 129.7 mW, above its
  functional power.
- `make handoff` writes the set from the filled layouts.
- The test-mode ECO of release 1.2, its configurations and targets have left
  the tree.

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

## What is open

`signoff/pending` holds the misses of release 1.3: Activ density at both
levels and TopMetal2 in the partition, the `tdo` hold in capture and the `clk`
spread on the filled layouts, the block's and the top's stuck-at coverage, the
planted fault that simulation cannot show, and sign-off's extraction, which
reads no fill (a `tool:` row, for which the project's extraction with grounded
fill stands in). The `tdo` hold and the `clk` spread need a delay cell ahead of
`tdo`'s port buffer and a delay on the top's leaf clocks, in an ECO that adds
cells.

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
- `test_mode` holds off only the SRAMs' functional enables, so the BIST step
  registers, loaded by scan, access the arrays in shift and capture. The
  pattern generator takes every SRAM output as unknown, and the IR check
  counts those accesses in the shift power, but not the clock network's full
  share in shift.
- Floating fill is not extracted. Timing is read without fill and with the
  fill joined to ground, which bound it from both sides.
- Transition (at-speed) coverage is not measured. No metal-only fix has been
  tried on the spare cells.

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
| `bash .ci/run` | The test command: runs `make ci` (testbench sign-off with coverage and mutants on release 1.0 and on the 1.1 ECO's copy, the partition's unit testbench, partition flow through placement with equivalence, early sign-off of both levels, floorplan checks) |
| `make bench` | The testbench runs of release 1.0 |
| `make signoff` | Both levels of release 1.0 from a clean checkout to GDS, the 1.1 ECO and its fill stage, the sign-off command on all six configurations (the fill configurations with the kit's density rules), the project's own checks on each set of layouts, and the stuck-at patterns of the shipping netlists with their checks |
| `make handoff` | The hand-off set of both levels from the filled layouts in `build/handoff/`: GDS with fill, LEF, Liberty at three corners, netlists, SPEF, an SDC for each mode read back in a fresh timer session, the scan chain description, the simulation summaries and the stuck-at patterns with their pin constraints and fault report, with a manifest |
| `make eco-source` | The ECO's patched copy of the RTL, testbench and models in `build/eco/source/` |
| `make eco-checks` | The project's own checks on the 1.1 ECO layouts and netlists |
| `make fill-views` | The fill stage on both 1.1 ECO databases, its GDS and its extraction with the fill joined to ground |
| `make fill-checks`, `make fill-timing-unfilled` | The project's own timing, clock-tree, hold-buffer and shift IR checks on the filled layouts, and the same timing on the extraction without fill |
| `make fill-negative` | A planted fill shape across the partition's core, which the fill stage must refuse |
| `make density` | Sign-off's DRC with the kit's density rules on the unfilled 1.1 ECO configurations (fails: no fill) |
| `make eco-atpg` | Stuck-at patterns of the shipping netlists with every check of them: the generator, its class check and negative cases, the first 32 patterns serially at the pins, every pattern in parallel, the unmasked negative run, the planted-fault sample and the coverage targets |
| `make atpg-tool` | The open ATPG tool on each level's netlist (fails: it runs out of memory on the whole block) |
| `make picture-eco` | Pictures of the 1.1 ECO layouts with the added, spare and removed cells marked, in `doc/images/` |
| `make runt-command` | The command behind a runt command at 2, 4 and 6 queue entries, on the ECO's copy |
| `make word-rate` | The workload at 2, 4 and 6 queue entries |
| `make model` | The Murphi models of release 1.0 and of the ECO (outside CI) |
| `make sim-gate sim-gate-bench` | Scan, BIST, reset and testbench runs on the final netlists |
| `make sim-gate-chip sim-bist-map` | Every testbench run on both levels' final netlists together, and each SRAM's BIST fail flag (`make eco-sim-chip` on the ECO's) |
| `make flat-timing clock-targets hold-buffers ir-shift ir-taps` | The project's own timing, clock-tree, hold-buffer, IR and supply-tap checks |

The documents are in `doc/`: the specification (`specification.rst`), the
port and register interface (`interface.rst`), the partition's pins
(`partition.rst`), the integration notes (`integration.rst`), the flow
(`flow.rst`), the hand-off set (`handoff.rst`), the models (`models.rst`) and
the design review (`design_review.rst`). Run records are in `runs/`.
