# ARAD-CQ

ARAD-CQ is the IVF coarse quantizer and probe-list selector of a vector-search
accelerator. It takes batches of 16 INT8 queries on a 256-bit AXI4-Stream
ingress, scores each query against 2,048 centroids of 64 dimensions, keeps
the eight best centroids of every query, and emits one 96-bit descriptor for
every inverted list that the batch probes. It is built on ASAP7 at 1.1 GHz
as one top level, `arad_cq`, with four copies of a hardened partition,
`cq_partition`, and 39 SRAM macros.

![top level, routed](runs/arad_cq_final.png)

**Status: both levels signed off (SIGNOFF PASS) from a clean build, with
one target of the project missed.** `make signoff` ran end to end from a
clean clone of commit abd39ae with an empty build (run C5, 102 minutes on 7
threads). The whole `signoff` run of the partition gives SIGNOFF PASS with
27 checks passed, and the top's gives SIGNOFF PASS with 28 passed, its
levels item included. The project's target check misses the partition's
starting utilization (41.5% at placement against 53%), which is listed in
`signoff/pending` and below. The RTL is frozen at commit cc4d7d8. The table
gives C5 and the runs it rebuilt (partition P9, top T15).

Release 1.1 is commit a006ded, whose layout equals abd39ae's: `signoff run
--release` on C5's build gives SIGNOFF PASS at both levels
([runs/release.rst](runs/release.rst)). Release 1.0 (commit 59053c1, run
C3) was not signed off: the partition missed its outline goal and the top's
levels item waited on it. Since then the top's clock trunks carry wide
spacing below their layer pair (run T14), and the partition's floorplan P9
meets the outline goal (runs P7 to P10).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% more on the SRAMs and the
specification's uncertainty, and hold at every corner. Figures that rest on
the SRAMs' typical-only views are estimates. Runs are named as in
[runs/runs.rst](runs/runs.rst), and sign-off figures are in
[runs/signoff.csv](runs/signoff.csv), written by the sign-off runs of C5.

| Target | Specification | Measured | Run (commit abd39ae) | State |
|---|---|---|---|---|
| Core clock, setup at SS | 909 ps, WNS >= 0 | partition +29.3 ps, top +34.9 ps (sign-off); flat +25.2 ps | C5 (P9, T15) | met |
| Hold | WNS >= 0 at every corner | partition +6.0 ps, top +3.7 ps at FF (sign-off); flat +7.1 ps at FF | C5 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass | C5 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, levels included | C5 | met |
| Port budgets | ingress 410 ps, descriptors 455 ps, register port 2.0 ns | set as the top's port delays; slack checks at every corner | C5 | met |
| SLVT share | at most 25% of cells | partition 5.6%, top 18.7% | P9, T15 | met |
| Partition starting utilization | 53% | 41.5% placed (45.9% final) | P9 | missed, see below |
| Partition outline goal | at most 22,400 um2 | 22,365 um2 (160.2 x 139.6 um) | P9 | met |
| Partition aspect | near square (at most 1.25) | 1.15 | P9 | met |
| Channels between partitions | at most 12 um | 10.3 um | T15 | met |
| Top outline | about 3:1, at most 205,000 um2 | 723.5 x 241.4 um (174,628 um2), 3.0 | T15 | met |
| Static IR drop | at most 2.5% per rail (0.5% partition, 2.0% top) | partition 0.31%; top VDD 1.18%, VSS 1.36%, fed at a 50 um bump pattern | C5 | met |
| Manufacturability rules | zero violations on every routed database | 0 on the router's, ECO and final databases of both levels | P9, T15 | met |
| Latency, last centroid word to merged probes | at most 21 cycles | 15 cycles | `tests/latency.sh` in C5 | met |
| Batch time | at most 16,384 cycles | 16,384 cycles | bench run workload | met |
| Placed cells, all levels | about 122,000 (estimate) | 119,210 (4 x 21,926 + 31,506, -2.3%) | P9, T15 | as planned |
| Mutants caught | at least 85% | 28 of 30 at each level | C5 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one reasoned exclusion | C5 | met |

The partition's starting utilization is missed. At 53% the south band
would be lower than the upright query buffer with its keep-outs, so the
buffer would close a channel mouth or the corridor, and a buffer turned on
its side faces its 523 pins into a strip that overflows. Ten floorplan
attempts record this
([runs/partition_floorplan.rst](runs/partition_floorplan.rst)). P9, the one
in use, starts at 41.5% (run M was at 25%) and meets the outline goal with
6.5 um pin channels, the query buffer on the south edge and no cells right
under the channels' mouths. The top's hold margin is smallest at an input:
+3.7 ps at FF from `desc_ready` to its register, with the specification's
minimum input delay of 0. The top's clock trunks carry 0.1 um of spacing on
M2 to M5, so the router's own database keeps one 1.6 um trunk piece at a
pin and every other trunk wire on M6 and M7, on T14 and again on T15
([runs/top_routing.rst](runs/top_routing.rst)).

## Running it

The test command, which CI runs on a clean clone, is:

    bash tests/ci.sh

It runs the sign-off tool's lock, design, bench, mutant and coverage checks
on both levels, the design's invariant checkers, the latency measurement,
the merge network's own testbench on lists full of tied scores,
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

`make handoff` (part of `make signoff`) puts the views of each level into
`build/handoff/cq_partition` and `build/handoff/arad_cq`: the GDS, the routed
netlist, the parasitics, the SDC of each mode, the LEF abstract, one Liberty
view per corner (SS, TT, FF) and the rule-check report, and reads each view
back once ([runs/handoff.rst](runs/handoff.rst)). The kit has no layout of its
fakeram SRAMs, so they stay empty cells in the GDS. The notes for the chip
team are in [doc/integration.rst](doc/integration.rst), and the tools that
build each view in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cq_pkg` holds `ROWS` |
| `tb/` | reference model, testbench, SRAM and clock-gate models |
| `tests/` | bench, assertion, latency, merge network, scan shift and CI scripts; `tests/checkers/` holds the bound invariant checkers |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts: `flow/lib/` shared stages, one folder of setup, floorplan, clock and ECO scripts per level |
| `scripts/` | floorplan, rule, target, clock and flat-timing checks, GDS stream, layout pictures |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | plan, interface, design review |
| `runs/` | runs table, run records, layout pictures, sign-off figures |
| `tools/` | everything that names the team's tools |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst).
