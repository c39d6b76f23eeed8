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

Release 1.4 is the shipping release. It takes the signed-off partition of
release 1.1 and its fill from release 1.3 unchanged, and changes the top by
one buffer: a clock-balance ECO that delays the top's own clock tree at its
root, so that the top's flops are clocked within the partitions' spread
(`runs/eco-clock-1.rst`). The top is then filled again, and both levels get a
base-layer fill designed from the kit's filler rules (`runs/fill-2.rst`). The
pattern check now shows a fault that stops a clock (`runs/atpg-2.rst`).

Release 1.4 is **not signed off**. The releases before it, their ECOs and the
clock ECO pass sign-off, and the two fill configurations are open on one
rule only: TopMetal2 in the partition, which draws nothing on that layer
because the top's supply straps cover it. The block's and the top's stuck-at
coverage miss their targets after three attempts. `signoff/pending` lists
each miss with its figure and cause (`runs/release-1.4.rst`).

Release 1.3 (`9f96be9`) filled the 1.1 layouts and still builds at its commit.
It left the kit's global Activ density under 35% at both levels, and its
records showed that the 1.1 layouts miss the project's `clk` spread target on
sign-off's extraction (0.647 ns of 0.6 ns), which the release 1.1 records had
read as met (0.565 ns) on the flow's own extraction at nominal capacitance.
Both records carry a correction. Release 1.2 (`1eb53c6`) tried a test-mode
ECO for stuck-at coverage whose layouts were not signed off and are not
shipped (`runs/release-1.2.rst`). Release 1.1 (`f89fe73`) is the last release
signed off without fill (`runs/release-1.1.rst`).

![Top level of release 1.1, the ECO's cells in red](doc/images/belukha_fce_eco.png)

## Results

Figures come from the clean-checkout run of `make signoff` at commit
`5eac9ea` (`runs/release-1.4.rst`). The layouts are the 1.1 partition and
the clock ECO's top, both with fill, so sign-off's figures read on them, and
the project's own timing checks read sign-off's extraction at each corner's
scale, with the fill left out and with it joined to ground
(`runs/fill-2.rst`).

| Target | Measured on release 1.4 | Run |
|---|---|---|
| Setup closed in every mode at slow, 0.25 ns uncertainty, 5% OCV | partition +0.299 ns; top +0.224 ns | sign-off (fill configurations) |
| Hold closed at slow and fast, 0.05 ns uncertainty | partition +0.116 ns; top +0.110 ns (fast) | sign-off (fill configurations) |
| Flat timing across the hierarchy, every mode, slow and fast | with grounded fill: worst setup +0.178 ns (func, slow), worst hold +0.062 ns (func, fast), `tdo` in capture +0.068 ns; without fill +0.244, +0.083 and +0.052 ns | `make fill-checks`, `make fill-timing-unfilled` |
| Adjacent shift phases at least 4.0 ns apart at flops, both corners | at least 4.454 ns (slow) and 4.693 ns (fast) | `make fill-checks` |
| Skew within any clock or phase 0.6 ns; insertion 5.1 ns | `clk` spread over all 16,603 flops 0.555 ns with grounded fill and 0.541 ns without (slow); insertion at most 2.85 ns | `make fill-checks`, `make fill-timing-unfilled` |
| Hold buffers under 10% of cell area | partition 2.37%, top 1.30% | `make fill-checks` |
| Outline of the RTL freeze (goal) | partition 899,712 of 900,000 um2; die 5,024,580 of 5,030,000 um2, unchanged (`[frozen]` outline) | sign-off |
| The clock ECO and the fill change no other cell or wire | clock ECO: 1 cell added, 2 nets rerouted, netlist equal to 1.1's; fill: 0 cells added, removed or moved, one net (the fill) | sign-off (`frozen`, `goals`), `make equiv-clock` |
| Static IR drop 24 mV (2%) a rail at 1.25 x the higher power, shared 9 mV partition and 15 mV top | partition 4.78 mV (functional power the higher); top 6.45 mV (shift power the higher) | `make fill-checks` |
| Sign-off IR drop at the workload, 0.6% partition and 1.0% top | pass at both levels | sign-off |
| DRC, LVS, router violations | pass at both levels, density rules included, but TopMetal2 in the partition alone | sign-off |
| The kit's density rules | Activ 40.24% partition and 40.94% die (35% needed); Metal1 to Metal5 35.24% to 47.05% and every 800 um window within its limits; **TopMetal2 0%** in the partition, 59.06% over the die | sign-off, `make fill-density` |
| Cells, about 73,000 placed | 73,437 at placement; 86,185 in the final netlists (4 x 16,761 + 19,141) | `runs/sizing.rst`, `make fill-checks` |
| Offered words per cycle at least 4.0, delivered ratio at least 1.0 | 4.000 and 1.0000 | sign-off (`bench`) |
| LUN word to decision within 16 cycles | 10 alone; a command behind runts at most 14 | sign-off (`bench`) |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | met at both levels | sign-off |
| Functional power | partition 16.08 mW; top with its partitions 84.13 mW (typical, workload) | sign-off |
| Stuck-at test coverage 98% block, 97% each partition and the top | **96.89%** block, **95.13%** top, 97.31% to 97.32% each partition; 3,248 patterns, 432 shift cycles a load, 28.3 ms at the 50 MHz phases, 111 Mbit | `make eco-atpg` |
| Patterns match the netlists bit for bit | first 32 serially at the pins and all capture and reset patterns in parallel: no mismatch; the run without the X mask refused | `make eco-atpg` |
| Planted faults: 50 detected fail at a named bit, 20 undetected pass | 70 of 70 on the 1.1 netlists, fault 26 (a stopped clock) from flops at 0 and at 1; on the 1.4 netlists not finished at this release's record (`runs/release-1.4.rst`) | `make eco-atpg` |

## What changed since 1.3

- One basis for the project's timing checks: flat timing, the clock targets,
  the shift phases and the hold share read sign-off's extraction at each
  corner's scale on every set of layouts, and on filled layouts also the
  extraction with the fill joined to ground (`doc/flow.rst`, Parasitics of
  the project's checks). The flow's own SPEF at nominal capacitance had read
  the 1.1 `clk` spread as 0.565 ns.
- Clock ECO of the top (`flow/belukha_fce/eco_clock.tcl`,
  `signoff/belukha_fce_clk.toml`): one `sg13g2_buf_1` between the top's clock
  mux and the root buffer of its tree moves the top's flops 0.16 to 0.18 ns
  later at the slow corner. The `clk` spread over all flops falls from 0.647
  to 0.541 ns, and the `tdo` hold in capture rises from +0.002 to +0.052 ns,
  so no delay cell ahead of `tdo` is needed. The new top netlist is proved
  equal to the 1.1 netlist (`make equiv-clock`).
- Fill: the top is filled on the clock ECO's database, with the nets within
  0.7 ns of setup kept clear. Activ and GatPoly tiles are sized and spaced by
  the kit's filler rules in each free area, which takes Activ from 34.72% to
  40.24% in the partition and from 33.06% to 40.94% over the die
  (`make fill-density` measures every density rule and window).
- The planted-fault check simulates a detected fault that leaves only unknown
  values twice more, with every flop and latch started at 0 and at 1.
- `make signoff` adds the clock ECO's sign-off and checks and the density maps,
  and `make handoff` writes the set from the filled 1.4 layouts with the
  patterns of the 1.4 top netlist.

### In release 1.3

- Fill of the 1.1 layouts in a stage of its own (`doc/flow.rst`, Fill), the
  extraction with the fill joined to ground, and a pattern generator with
  three chain tests and three-valued fault simulation (`runs/fill-1.rst`,
  `runs/atpg-2.rst`).

### In release 1.1

- Function: the exchange close, specified in `doc/interface.rst`, reviewed
  before its RTL (`doc/design_review.rst`, E1 to E5), checked in both Murphi
  models (`doc/models.rst`) and tested at the pins by the run
  `exchange_close` (`runs/eco-cases.rst`).
- Layout: 80 new cells and registers in each partition, 13 released cells
  removed, every released cell in its place; spare clusters, twelve in each
  partition and eight at the top.

## What is open

`signoff/pending` holds the misses of release 1.4: TopMetal2 in the
partition's own density run, the block's and the top's stuck-at coverage,
and sign-off's extraction, which reads no fill (a `tool:` row, for which the
project's extraction with grounded fill stands in).

Open as well:

- The `clk` spread over all flops keeps about 0.05 ns of margin (0.555 ns
  with grounded fill). The rest of it is the partitions' own: their clock
  pins are reached 0.17 ns apart, which the clock ECO leaves as it is.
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
| `make signoff` | Both levels of release 1.0 from a clean checkout to GDS, the 1.1 ECO, the top's clock ECO and the fill stage, the sign-off command on all eight configurations (the fill configurations with the kit's density rules), the project's own checks on each set of layouts, the density maps, and the stuck-at patterns of the shipping netlists with their checks |
| `make handoff` | The hand-off set of both levels from the filled layouts in `build/handoff/`: GDS with fill, LEF, Liberty at three corners, netlists, SPEF, an SDC for each mode read back in a fresh timer session, the scan chain description, the simulation summaries and the stuck-at patterns with their pin constraints and fault report, with a manifest |
| `make eco-source` | The ECO's patched copy of the RTL, testbench and models in `build/eco/source/` |
| `make eco-checks` | The project's own checks on the 1.1 ECO layouts and netlists |
| `make eco-clock`, `make clock-checks` | The top's clock ECO on the 1.1 top, and the project's own checks on it: floorplan, equivalence with the 1.1 netlist and its negative case, insertion-delay histograms, timing, simulations and shift IR |
| `make fill-density` | Every density rule of the kit measured on the filled GDS of both levels, with the worst 800 um window and the top's Activ by region |
| `make fill-views` | The fill stage on the partition ECO's and the clock ECO's databases, its GDS and its extraction with the fill joined to ground |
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
