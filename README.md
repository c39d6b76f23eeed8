# Belukha-FCE

Belukha-FCE is the Fibre Channel frame classification and exchange steering
engine of a four-port storage array front end, in IHP SG13G2 at 120 MHz. Each
of four port partitions takes one 32-bit transmission word a cycle from the
PCS, checks the CRC, finds the frame's exchange in a two-way table with
forwarding of pending updates, tracks out-of-order frames in an arrival
bitmap, and steers the frame to one of eight back-end queues. The top level
admits new FCP commands against a shared login table and LUN mask, and holds
the crossbar, the configuration decoder, memory BIST, the TAP and the clock
control for staggered scan shift. The design has about 73,000 placed cells and
16 SRAMs, with `port_partition` hardened once and placed four times in
`belukha_fce`.

![Top level after placement](doc/images/belukha_fce_placed.png)

The design is **not signed off**. It is placed at both levels with positive
slack at the slow corner. Routing, GDS and the full sign-off runs are the next
stage, and every miss is listed in `signoff/pending` and `tb/pending`.

## Results

Each figure names the run that made it. "Clean build" is `make ci-flow early`
from an empty build folder at commit `f607bd6`. The testbench figures come
from `signoff run signoff/belukha_fce.toml --only lock,design,bench` at commit
`f9e2742`.

| Target | Measured | Run |
|---|---|---|
| Placed WNS at the slow corner within 5% of 8.33 ns (-0.42 ns), with scan, clock gates, 5% OCV and 0.25 ns setup uncertainty | partition +0.31 ns, top +0.36 ns | clean build, `place_setup.rpt` |
| TNS at placement | 0 at both levels | clean build |
| Cells, about 73,000 placed | 73,437 placed (4 x 14,346 + 16,053), synthesized 12,256 per partition and 11,922 at the top | clean build, `runs/sizing.rst` |
| `QUEUE_ENTRIES` (2 to 6) | 4 | `runs/sizing.rst` |
| Partition starting utilization 52% | 51.6% | clean build, floorplan stage |
| Channels between partitions at most 40 um | 30.24 um | clean build, top floorplan |
| Offered words per cycle, at least 4.0 | 4.000 | `+test=workload` |
| Delivered word ratio, at least 1.0 | 1.0000 | `+test=workload` |
| LUN word to decision, at most 16 cycles | 10 | `+test=latency` |
| Word rate at 2, 4 and 6 queue entries | ratio 1.0, peak buffer 13 of 16 words at each | `make word-rate` |
| Setup and hold in every mode at slow and fast, skew 0.6 ns, insertion 5.1 ns, phase separation 4.0 ns, hold buffers under 10%, static IR drop | not measured yet | routing stage |

## What is closed and what is open

Closed: the specification (`doc/`), the review table, the RTL of both levels,
the reference model and the eight-run testbench, constraints for the four
modes, the flow through placement and clock tree at both levels, scan
replacement and stitching, the partition abstract, equivalence of the placed
partition with its RTL, and the early sign-off of both levels.

Open: the mutant check cannot start yet, because the testbench fails on the
RTL as the mutation tool reads it (TAP instruction register, `tb/pending`).
Routing, GDS, hand-off views, the full sign-off runs, the shift IR case, the
scan shift, BIST and four-state reset simulations on the final netlists, and
the clock-tree targets at the top are not done.

## Using it

You need the installed `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, with the IHP SG13G2 kit under `$PDK_ROOT` and the flow
scripts' platform under `$FLOW_HOME`. `build/` may be a link to a cache
folder, and every result is rebuilt from the committed files by `make`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` (testbench sign-off, partition flow through placement with equivalence, early sign-off of both levels, floorplan checks) |
| `make bench` | The eight testbench runs in Verilator |
| `make word-rate` | The workload at 2, 4 and 6 queue entries |
| `make model` | The Murphi models (outside CI) |
| `make place-partition`, `make place-top` | The flow through placement |
| `make early` | Early sign-off of both levels |

The documents are in `doc/`: the specification (`specification.rst`), the
port and register interface (`interface.rst`), the partition's pins
(`partition.rst`), the flow (`flow.rst`) and the design review
(`design_review.rst`). Run records are in `runs/`.
