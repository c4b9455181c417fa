# ARAD-CQ

ARAD-CQ is the IVF coarse quantizer and probe-list selector of a vector-search
accelerator. It takes batches of 16 INT8 queries on a 256-bit AXI4-Stream
ingress, scores each query against 2,048 centroids of 64 dimensions, keeps
the eight best centroids of every query, and emits one 96-bit descriptor for
every inverted list that the batch probes. It is built on ASAP7 at 1.1 GHz
as one top level, `arad_cq`, with four copies of a hardened partition,
`cq_partition`, and 39 SRAM macros.

![top level, routed](runs/arad_cq_final.png)

**Status: not signed off.** Both levels are routed to GDS at full size with
`ROWS` = 2, and the last whole `signoff` run of each level gives SIGNOFF
PASS, the partition's first and then the top's, as
[runs/signoff.rst](runs/signoff.rst) records. The design is not signed off
because the project's own target check still misses the partition's
starting utilization, and because `make signoff` has not yet run end to end
from an empty build; each of its steps was run on the current build.
The open items are listed in `signoff/pending` and in the table below. The RTL
is frozen at commit cc4d7d8. The figures below come from the runs named in
the table, on the flow as committed with this README.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% more on the SRAMs and the
specification's uncertainty, and hold also at FF. Figures that rest on the
SRAMs' typical-only views are estimates. Runs are named as in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 909 ps, WNS >= 0 | partition +17.2 ps (sign-off), top +11.0 ps, flat +9.7 ps | M, T7, flat timing | met |
| Hold | WNS >= 0 at every corner | partition +0.6 ps (sign-off, at SS), top +8.3 ps at FF, flat +8.3 ps at FF | M, T7, flat timing | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | last whole run on M ([runs/signoff.rst](runs/signoff.rst)) | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +18.4 ps, hold +8.2 ps) | second whole run on T7 | met |
| Port budgets | ingress 410 ps, descriptors 455 ps, register port 2.0 ns | set as the top's port delays; slack checks passed at every corner | second whole run on T7 | met |
| SLVT share | at most 25% of cells | partition 6.2%, top 16.6%, all levels 8.9% | M, T7 | met |
| Partition starting utilization | 53% | 25.2% placed (28.1% final) | M | missed, see below |
| Channels between partitions | at most 12 um | 10.12 um | T7 | met |
| Top aspect | about 3:1 | 778.8 x 262.2 um, 2.97 | T7 | met |
| Static IR drop | at most 2.5% per rail (0.5% partition, 2.0% top) | partition 0.46% (VDD), 0.45% (VSS); top 1.19% (VDD), 1.20% (VSS) with each partition at 45.4 mW | whole runs on M and T7 | met |
| Manufacturability rules | zero violations on every routed database | 0 on the ECO and final databases of both levels | M, T7 | met |
| Latency, last centroid word to merged probes | at most 21 cycles | 15 cycles | `tests/latency.sh` | met |
| Batch time | at most 16,384 cycles | 16,384 cycles | bench run workload | met |
| Placed cells, all levels | about 122,000 (estimate) | 124,607 (+2.1%) | M, T7 | as planned |
| Mutants caught | at least 85% | 28 of 30 at each level | whole sign-off runs on M and T7, and CI | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one reasoned exclusion | whole sign-off runs on M and T7, and CI | met |

The partition's starting utilization is 25% because its height is set by
routing, not by cell area. Above the SRAM band only M5 is free, and the
wires that cross the south band need the strips above and below the query
buffer (see the plan's floorplan section and runs A to H). The target stays
open in `signoff/pending`.

## Running it

The test command, which CI runs on a clean clone, is:

    bash tests/ci.sh

It runs the sign-off tool's lock, design, bench, mutant and coverage checks
on both levels, the design's invariant checkers, the latency measurement,
the four-state run after reset, synthesis and the partition's layout through
global placement with its constraint and supply checks, the equivalence
check of that netlist against the RTL, the floorplan check, and the early
sign-off of both levels. The top's early run needs the partition's views, so
CI also takes the partition through routing, its ECO and the finish stage.

`make signoff` rebuilds both levels from a clean build to GDS, runs
`signoff` whole on the partition and then on the top, and runs the
project's own checks: targets (SLVT, utilization, placed cells, rule
checks), the clock report (insertion delay and skew at the port registers
and clock-tree slew, per corner and mode), flat timing across the hierarchy
in both modes at SS and FF, scan shift through every chain at both levels,
the latency and the four-state run. It fails while any step fails or a
level's verdict is not SIGNOFF PASS. `make help` lists the other targets.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Verilator runs the testbench and
the scan shift simulation.

## Hand-off

`make signoff` leaves, for each level, `build/LEVEL/6_final.gds`, the
routed netlist `6_final.v`, `6_final.spef`, `6_final.sdc` and `6_final.def`,
and for the partition its abstract `build/cq_partition/views/cq_partition.lef`
and one Liberty view per corner (`cq_partition_ss.lib`, `_tt`, `_ff`). The
rule-check reports are `build/LEVEL/6_final.rules.log`. The kit has no
layout of its fakeram SRAMs, so they stay empty cells in the GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cq_pkg` holds `ROWS` |
| `tb/` | reference model, testbench, SRAM and clock-gate models |
| `tests/` | bench, assertion, latency, scan shift and CI scripts; `tests/checkers/` holds the bound invariant checkers |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts: `flow/lib/` shared stages, one folder of setup, floorplan, clock and ECO scripts per level |
| `scripts/` | floorplan, rule, target, clock and flat-timing checks, GDS stream, layout pictures |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | plan, interface, design review |
| `runs/` | runs table, run records, layout pictures, sign-off figures |
| `tools/` | everything that names the team's tools |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst).
