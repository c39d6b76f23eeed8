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

![Top level, routed](doc/images/belukha_fce_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had
whole sign-off runs on the current layouts. The partition's last run is
SIGNOFF OPEN on its mutant draw alone (25 of 30 caught, 26 needed), and the
top's last run is SIGNOFF OPEN on its `levels` check alone, which waits for a
partition run that passes. Every other check of both levels passes. The open
item is listed with its figure and cause in `signoff/pending`. `make signoff`
from a clean checkout at `cbdac8c` rebuilt both levels to GDS and gave the same
verdicts (the lock check is not applicable outside the project's folder), and
its own checks all passed: gate-level scan, BIST, reset and testbench runs,
flat timing, clock targets, hold buffers and the shift IR case.

## Results

The RTL was frozen at `aa1d5c6` (`runs/rtl-freeze.rst`) and changed after a
second review of the plan at `76bf798` (the shift phase at the pins) and
`a2bf815` (BIST to sweep gap, admission requests two deep a port), with the
reasons in `runs/review-cases.rst` and `runs/scan-phase.rst`. "Clean build"
is `make ci-flow early` from an empty build folder at `f607bd6`, which gave
the placement figures. Sign-off figures come from whole `signoff run` passes
on the current layouts: `port_partition` run 7 and `belukha_fce` run 6
(`runs/signoff.csv`, `runs/runs.csv` and the records in `runs/`).

| Target | Measured | Run |
|---|---|---|
| Placed WNS within 5% of 8.33 ns (-0.42 ns) at the slow corner, scan, clock gates, 5% OCV, 0.25 ns uncertainty | partition +0.50 ns, top -0.23 ns (ideal clocks, `test_mode` to `u_port2/rst_n`), met after the tree | current build at `9d486c4`; the clean build at `f607bd6` read +0.31 and +0.36 ns |
| Setup at the slow corner, every mode, routed | partition +0.30 ns; top +0.38 ns (func), +2.11 ns (shift) | partition run 7, top run 6 |
| Hold at the fast corner, every mode, routed | partition +0.12 ns; top +0.12 ns | same |
| Flat timing across the hierarchy, every mode, slow and fast | met; worst setup +0.549 ns (func, slow), worst hold +0.090 ns (func, fast) | `make flat-timing` at `9d486c4` |
| Clock skew 0.6 ns, insertion 5.1 ns, phases 4.0 ns apart | clk spread 0.571 ns (slow) and 0.307 ns (fast) over 16,571 flops, insertion at most 2.50 ns, phases at least 4.45 ns apart | `make clock-targets` at `9d486c4` |
| Hold buffers under 10% of cell area | partition 2.39%, top 1.66% | `make hold-buffers` at `9d486c4` |
| Cells, about 73,000 placed | 73,437 at placement (4 x 14,346 + 16,053) at `f607bd6`; 85,294 after the clock trees and repair (4 x 16,461 + 19,450) | clean build, `runs/sizing.rst`, `make hold-buffers` |
| `QUEUE_ENTRIES` (2 to 6) | 4 | `runs/sizing.rst` |
| Partition starting utilization 52% | 51.6% | clean build, floorplan |
| Outline at 52% | partition 749.76 x 1200 um; die 3169.92 x 1585.08 um, 5.02 mm2 | sign-off runs |
| Channels between partitions at most 40 um | 30.24 um | clean build |
| DRC, LVS, router violations | 0, pass, 0 at both levels (the top without the kit's extra rules) | partition run 7, top run 6 |
| Static IR drop, functional (sign-off) | partition 0.04% of 0.6%; top 0.39% (4.72 mV) of 1.0% | partition run 7, top run 6 |
| Static IR drop at 1.25 x the higher power (shift case) | partition 4.78 mV of 9.00 mV; top 4.53 mV of 15 mV (functional power is the higher at both levels) | `make ir-shift` on the final databases at `9d486c4` |
| Functional power | partition 16.0 mW, top with its partitions 83.9 mW (typical, workload) | sign-off runs |
| Offered words per cycle, at least 4.0 | 4.000 | `+test=workload` |
| Delivered word ratio, at least 1.0 | 1.0000 | `+test=workload` |
| LUN word to decision, at most 16 cycles | 10 | `+test=latency` |
| Word rate at 2, 4 and 6 queue entries | ratio 1.0, peak buffer 13 of 16 words at each | `make word-rate` |
| Coverage, 90% of lines and branches | partition 99.4% and 98.5%; top 99.1% and 98.4% | sign-off runs |
| Mutants, 26 of 30 and 14 of 20 | top 27 and 16; partition 25 and 16 | sign-off runs |
| Scan shift, capture and shift through all 40 chains, edges counted, phase from the first pulse | pass, 49,421 bits | `make sim-scan`, `runs/scan-phase.rst` |
| BIST and four-state reset on the final netlists | pass | `make sim-bist sim-reset` |

## What is closed and what is open

Closed: the specification (`doc/`), both review tables, the Murphi models, the
RTL of both levels, the reference model and the ten-run testbench with the
second review's cases, constraints for the four modes, the flow from
synthesis to GDS and hand-off views at both levels, scan replacement and
stitching, equivalence with the RTL, the gate-level scan, BIST and reset
simulations, and every timing, layout, deck, power and IR check of both
levels.

Open:

- The partition's mutant draw catches 25 of 30, one short of the bar. The
  five survivors are argued unobservable at the pins in `signoff/pending`,
  and a probe outside the testbench, which ran a stress of back-to-back runt
  commands on all four ports with a model of the first survivor, found no
  cycle in which it would change a result. Until the
  partition passes, the top's `levels` check stays open.
- Not run: the kit's extra DRC rules at the top (over an hour on one core).
  A stricter copy of the kit's antenna deck, which does not count a diode
  that only a higher metal joins, was run by hand on the top's GDS at
  `9d486c4` and reported no violation. It is not part of `make signoff`.
- Known weakness from model M2: an exchange that ends while owning the bitmap
  keeps it until it is re-opened or swept, so its set refuses new exchanges
  (reason 10) while that way is least recently used.
- The scan-output crossing entry of the top names the TAP register that ends
  chain 3 in this layout, and must be renamed if a new placement ends the
  chain elsewhere.

## Using it

You need the installed `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, with the IHP SG13G2 kit under `$PDK_ROOT` and the flow
scripts' platform under `$FLOW_HOME`. `build/` may be a link to a cache
folder, and every result is rebuilt from the committed files by `make`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` (testbench sign-off with coverage and mutants, partition flow through placement with equivalence, early sign-off of both levels, floorplan checks) |
| `make bench` | The ten testbench runs in Verilator |
| `make word-rate` | The workload at 2, 4 and 6 queue entries |
| `make model` | The Murphi models (outside CI) |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make sim-gate sim-gate-bench` | Scan, BIST, reset and testbench runs on the final netlists |
| `make flat-timing clock-targets hold-buffers ir-shift` | The project's own timing, clock-tree, hold-buffer and IR checks |
| `make handoff` | The hand-off set of both levels in `build/handoff/`: views, netlists, SPEF, an SDC for each mode, the scan chain description and the simulation summaries, each SDC read back in a fresh timer session |

The documents are in `doc/`: the specification (`specification.rst`), the
port and register interface (`interface.rst`), the partition's pins
(`partition.rst`), the flow (`flow.rst`), the hand-off set (`handoff.rst`),
the models (`models.rst`) and the design review (`design_review.rst`). Run
records are in `runs/`.
