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

Release 1.0 is commit `228c9e3`. From a clean checkout of it with an empty
build folder, `make signoff` rebuilt both levels to GDS and gave **SIGNOFF
PASS** for `port_partition` and for `belukha_fce`, and every one of the
project's own checks passed. `signoff run --release` then passed at both
levels, and `make handoff` wrote the hand-off set (`runs/release-1.0.rst`).

## Results

Figures come from the release run at `228c9e3` (`runs/release-1.0.rst`):
the sign-off command on each level, and the project's own checks in the same
`make signoff`. They equal those of partition run 8 and top run 7
(`runs/signoff.csv`, `runs/runs.csv`), whose layouts the release rebuilt.

| Target | Measured | Run |
|---|---|---|
| Setup closed in every mode at slow, 0.25 ns uncertainty, 5% OCV | partition +0.30 ns; top +0.241 ns (func), +2.066 ns (shift) | release 1.0 |
| Hold closed at slow and fast, 0.05 ns uncertainty | partition +0.12 ns; top +0.110 ns (fast) | release 1.0 |
| Flat timing across the hierarchy, every mode, slow and fast | met; worst setup +0.445 ns (func, slow), worst hold +0.003 ns (capture, fast, `tdo`) | `make flat-timing`, release 1.0 |
| Adjacent shift phases at least 4.0 ns apart at flops, both corners | at least 4.473 ns (slow) and 4.713 ns (fast) | `make clock-targets`, release 1.0 |
| Skew within any clock or phase 0.6 ns; insertion 5.1 ns | clk spread 0.563 ns (slow) and 0.305 ns (fast) over 16,571 flops; phases at most 0.433 ns; insertion at most 2.59 ns | `make clock-targets`, release 1.0 |
| Hold buffers under 10% of cell area | partition 2.39%, top 1.30% | `make hold-buffers`, release 1.0 |
| Starting utilization 52% in partitions | 51.6% | floorplan, `runs/sizing.rst` |
| Plain channels between partitions at most 40 um | 30.24 um | floorplan |
| Outline of the RTL freeze (goal) | partition 749.76 x 1200 um (899,712 of 900,000 um2); die 3169.92 x 1585.08 um (5,024,580 of 5,030,000 um2) | `goals`, release 1.0 |
| Static IR drop 24 mV (2%) a rail at 1.25 x the higher power, shared 9 mV partition and 15 mV top | partition 4.78 mV, top 4.84 mV (VDD) from six taps a rail; functional power is the higher (91.9 against 82.2 mW) | `make ir-shift`, release 1.0; `runs/top-grid.rst` |
| Sign-off IR drop at the workload, 0.6% partition and 1.0% top | partition 0.040%; top 0.34% (4.08 mV) VDD and 0.30% VSS from six taps a rail | release 1.0 |
| Six TopMetal2 taps a rail, two each on north, east and west | six supply pins a rail, checked with a negative case each for a seventh and a south tap | `make flowcheck-top flowcheck-taps-negative`, release 1.0 |
| DRC, LVS, router violations | 0, pass, 0 at both levels; the top's main rules in the release, its extra rules apart (862 rules, no marker, `runs/top-drc-extra.rst`) | release 1.0 |
| Cells, about 73,000 placed | 73,437 at placement (4 x 14,346 + 16,053); 84,841 after the clock trees and repair (4 x 16,461 + 18,997) | `runs/sizing.rst`, `make hold-buffers` |
| Offered words per cycle at least 4.0, delivered ratio at least 1.0 | 4.000 and 1.0000 | `+test=workload`, release 1.0 |
| LUN word to decision within 16 cycles | 10 | `+test=latency`, release 1.0 |
| Coverage 90% of lines and branches | partition 99.40% and 98.46%; top 99.15% and 98.45% | release 1.0 |
| Mutants 26 of 30 and 14 of 20 | partition 26 and 16; top 27 and 16 | release 1.0 |
| Functional power | partition 16.0 mW; top with its partitions 83.8 mW (typical, workload) | release 1.0 |
| Scan shift and capture through all 40 chains, from the chain description | pass, 49,736 bits | `make sim-scan`, release 1.0 |
| BIST and four-state reset on the final netlists | pass (BIST done after 2,839 cycles, flags 0000) | `make sim-bist sim-reset`, release 1.0 |

## What is closed and what is open

Closed: the specification and integration notes (`doc/`), both review
tables, the Murphi models, the RTL of both levels, the reference model and
the ten-run testbench, constraints for the four modes, the flow from
synthesis to GDS and hand-off views at both levels, the top grid on six taps
a rail, scan replacement and stitching, equivalence with the RTL, the
gate-level scan, BIST and reset simulations, the hand-off set
(`make handoff`), every sign-off check of both levels, and the kit's extra
DRC rules at the top (run apart, `runs/top-drc-extra.rst`).

Open, none of them a sign-off miss (`signoff/pending` is empty):

- Admission latency: a runt command's LUN reply was seen 10 cycles after its
  request, and a full command right behind such a runt on the same port may
  wait more than the three cycles that the lookup-buffer sizing assumes. This
  was not measured, and no frame was cut in any testbench run
  (`runs/partition-mutants-3.rst`).
- The login and LUN SRAM enables are driven combinationally from the
  partitions' request outputs, which take an asynchronous reset, so a reset
  that falls just before a clock edge can move them near the edge. The
  clearing sweep after reset rewrites both tables.
- Known weakness from model M2: an exchange that ends while owning the bitmap
  keeps it until it is re-opened or swept, so its set refuses new exchanges
  (reason 10) while that way is least recently used.
- Not measured: scan fault coverage, the mapping of BIST fail flags to single
  SRAMs, `rst_n` in mid-operation on the netlists (run on the RTL), and the
  kit's density rules.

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
| `bash .ci/run` | The test command: runs `make ci` (testbench sign-off with coverage and mutants, partition flow through placement with equivalence, early sign-off of both levels, floorplan checks) |
| `make bench` | The ten testbench runs |
| `make word-rate` | The workload at 2, 4 and 6 queue entries |
| `make model` | The Murphi models (outside CI) |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | The hand-off set of both levels in `build/handoff/`: GDS, LEF, Liberty at three corners, netlists, SPEF, an SDC for each mode read back in a fresh timer session, the scan chain description and the simulation summaries, with a manifest |
| `make sim-gate sim-gate-bench` | Scan, BIST, reset and testbench runs on the final netlists |
| `make flat-timing clock-targets hold-buffers ir-shift ir-taps` | The project's own timing, clock-tree, hold-buffer, IR and supply-tap checks |

The documents are in `doc/`: the specification (`specification.rst`), the
port and register interface (`interface.rst`), the partition's pins
(`partition.rst`), the integration notes (`integration.rst`), the flow
(`flow.rst`), the hand-off set (`handoff.rst`), the models (`models.rst`) and
the design review (`design_review.rst`). Run records are in `runs/`.
