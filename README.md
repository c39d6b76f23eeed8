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

The design is **not signed off**. Both levels are routed to GDS and have been
through whole sign-off runs. The partition's last run is SIGNOFF OPEN, open on
its mutant draw alone (25 of 30 caught, 26 needed). The remaining misses are
listed with their figures and causes in `signoff/pending`. Three of the top's rows are faults of the
sign-off command's gate-level simulator (rows starting with `tool:`), for
which the project's own checks stand in, as the results below say.

## Results

The RTL is frozen at `aa1d5c6` (`runs/rtl-freeze.rst`). "Clean build" is
`make ci-flow early` from an empty build folder at `f607bd6`, which gave the
placement figures. Sign-off figures come from whole `signoff run` passes on
the layouts rebuilt from `aa1d5c6`: `port_partition` run 6 and `belukha_fce`
run 3 (`runs/signoff.csv` and the records in `runs/`).

| Target | Measured | Run |
|---|---|---|
| Placed WNS within 5% of 8.33 ns (-0.42 ns) at the slow corner, scan, clock gates, 5% OCV, 0.25 ns uncertainty | partition +0.31 ns, top +0.36 ns, TNS 0 at both | clean build |
| Setup at the slow corner, every mode, routed | partition +0.30 ns; top +0.27 ns (func), +1.92 ns (shift) | partition run 6; top `--only slack,sdc,constrained,exceptions,crossings` at `497354a` (all five pass) |
| Hold at the fast corner, every mode, routed | partition +0.13 ns; top +0.09 ns | same |
| Flat timing across the hierarchy, every mode, slow and fast | met; worst setup +0.10 ns (func, slow), worst hold +0.07 ns (shift, fast) | `make flat-timing` at `2a94f86` |
| Clock skew 0.6 ns, insertion 5.1 ns, phases 4.0 ns apart | clk spread 0.50 ns (slow) and 0.23 ns (fast) over 16,470 flops, insertion at most 2.74 ns, phases at least 4.55 ns apart | `make clock-targets` at `2a94f86` |
| Hold buffers under 10% of cell area | partition 1.73%, top 1.25% | `make hold-buffers` at `2a94f86` |
| Cells, about 73,000 placed | 73,437 at placement (4 x 14,346 + 16,053), 83,004 after the clock trees and repair (4 x 16,126 + 18,500) | clean build, `runs/sizing.rst`, sign-off runs |
| `QUEUE_ENTRIES` (2 to 6) | 4 | `runs/sizing.rst` |
| Partition starting utilization 52% | 51.6% | clean build, floorplan |
| Outline at 52% | partition 749.76 x 1200 um; die 3169.92 x 1585.08 um, 5.02 mm2 | top run 3 |
| Channels between partitions at most 40 um | 30.24 um | clean build |
| DRC, LVS, router violations | 0, pass, 0 at both levels (the top without the kit's extra rules) | partition run 6, top run 3 |
| Static IR drop, functional (sign-off) | partition 0.04% of 0.6% | partition run 6 |
| Static IR drop at 1.25 x the higher power (shift case) | partition 4.74 mV of 9.00 mV; top not measured on the routed grid (see below) | `make ir-shift` |
| Functional and shift power at placement | 92.8 and 82.3 mW (typical, with clock trees), so the grid is sized for functional | `runs/power-placement.rst` |
| Offered words per cycle, at least 4.0 | 4.000 | `+test=workload` |
| Delivered word ratio, at least 1.0 | 1.0000 | `+test=workload` |
| LUN word to decision, at most 16 cycles | 10 | `+test=latency` |
| Word rate at 2, 4 and 6 queue entries | ratio 1.0, peak buffer 13 of 16 words at each | `make word-rate` |
| Coverage, 90% of lines and branches | 99.3% and 98.4% | `signoff --only coverage` |
| Mutants, 26 of 30 and 14 of 20 | top 27 and 16; partition 25 and 16 | `signoff --only mutants` |
| Scan shift, capture and shift through all 40 chains, edges counted | pass, 49,421 bits | `make sim-scan`, `runs/gatesim.rst` |
| BIST and four-state reset on the final netlists | pass | `make sim-bist sim-reset` |

## What is closed and what is open

Closed: the specification (`doc/`), the review table, the Murphi models, the
RTL of both levels and its freeze, the reference model and the ten-run
testbench, constraints for the four modes, the flow from synthesis to GDS and
hand-off views at both levels, scan replacement and stitching, equivalence of
the partition with its RTL, the gate-level scan, BIST and reset simulations,
and the partition's timing, layout, deck and power checks.

Open, each in `signoff/pending` with its figure and cause:

- The top's two timing misses of run 3 (scan inputs outside shift, receive
  buses in shift) were constraint faults. With the fixes, the top's timing
  checks pass, but not yet in a whole sign-off run.
- The partition's mutant draw catches 25 of 30, one short of the bar.
- `tool:` The sign-off command's gate-level simulation, power and IR checks of
  the top fail because its simulator computes one net of the top netlist only
  at time zero. `make sim-gate-bench` runs all ten testbench runs on the top's
  final netlist in the project's simulator instead, and they pass. The
  placement power estimate and `make ir-shift` stand in for power and IR.
- The shift IR script cannot run on the top's routed database yet, because
  only 89% of its registers take activity from the workload trace (90%
  needed).
- The top level's `levels` check waits for a partition run that passes.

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

The documents are in `doc/`: the specification (`specification.rst`), the
port and register interface (`interface.rst`), the partition's pins
(`partition.rst`), the flow (`flow.rst`), the models (`models.rst`) and the
design review (`design_review.rst`). Run records are in `runs/`.
