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
clean clone of commit 1403002 with an empty build (run C7, 104 minutes on 8
threads). The whole `signoff` run of the partition gives SIGNOFF PASS with
27 checks passed, and the top's gives SIGNOFF PASS with 28 passed, its
levels item included. The project's target check misses the partition's
starting utilization (41.8% at placement against 53%), which is listed in
`signoff/pending` and below. The table gives C7 and the runs it rebuilt
(partition P14, top T21).

The RTL was frozen at commit cc4d7d8. An area review of the top then
changed the top's RTL alone (rows A1 to A9 of the design review): the merge
network keeps the eight best of each partition pair at its band register
and does not sort the final eight, the write bus has two stages instead of
four, and five pure delay registers are gone. The top fell from 25,248 to
19,575 cells and from 7,118 to 4,871 registers at synthesis, from 31,506 to
26,629 placed cells, and its latency from 15 to 13 cycles, with the function
at the ports unchanged ([runs/signoff.rst](runs/signoff.rst) gives the
figures of C5 and C6 side by side, and the plan's budgets give each unit).

Release 1.3 gives the partition port budgets that describe the top as
built, and timing views that bound flat timing. Each budget is what the top
asks of a group of partition ports plus 30 ps late and 10 ps early, the
partition was closed again against them (P14), and the top's layout times
the partition by budget views that hold it to them (T21). `make
check-budgets` fails on any partition pin outside its budget; on C7 the top
keeps 1.7 ps late and 30.1 ps early at worst
([runs/partition_budgets.rst](runs/partition_budgets.rst)). The views take
every arc from the block's derated timing, with a late and an early arc on
each output, and the read-back fails where a view is more than 1 ps more
optimistic than flat timing through any port; on C7 the most optimistic
port reads -0.4 ps, where release 1.2's views were optimistic by up to
63 ps ([runs/handoff.rst](runs/handoff.rst)).

Release 1.3 is commit 951b424, whose design and flow files equal 1403002's:
`signoff run --release` on C7's build gives SIGNOFF PASS at both levels
(partition 28 passed, top 29, record included;
[runs/release.rst](runs/release.rst)). Release 1.2 (commit 65b67d9, run C6) holds the
partition on its earlier budgets, and release 1.1 (commit a006ded, run C5)
the top before the area review.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% more on the SRAMs and the
specification's uncertainty, and hold at every corner. Figures that rest on
the SRAMs' typical-only views are estimates. Runs are named as in
[runs/runs.rst](runs/runs.rst), and sign-off figures are in
[runs/signoff.csv](runs/signoff.csv), written by the sign-off runs of C7.

| Target | Specification | Measured | Run (commit 1403002) | State |
|---|---|---|---|---|
| Core clock, setup at SS | 909 ps, WNS >= 0 | partition +25.3 ps, top +28.0 ps (sign-off); flat +17.8 ps | C7 (P14, T21) | met |
| Hold | WNS >= 0 at every corner | partition +10.5 ps, top +8.7 ps at the worst corner (sign-off); flat +8.9 ps at FF | C7 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass | C7 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, levels included | C7 | met |
| Port budgets | ingress 410 ps, descriptors 455 ps, register port 2.0 ns | set as the top's port delays; slack checks at every corner | C7 | met |
| SLVT share | at most 25% of cells | partition 6.6%, top 16.1% | P14, T21 | met |
| Partition starting utilization | 53% | 41.8% placed (45.4% final) | P14 | missed, see below |
| Partition outline goal | at most 22,400 um2 | 22,365 um2 (160.2 x 139.6 um) | P14 | met |
| Partition aspect | near square (at most 1.25) | 1.15 | P14 | met |
| Channels between partitions | at most 12 um | 10.3 um | T21 | met |
| Top outline | about 3:1, at most 205,000 um2 | 723.5 x 241.4 um (174,628 um2), 3.0 | T21 | met |
| Static IR drop | at most 2.5% per rail (0.5% partition, 2.0% top) | partition 0.25% and 0.26%; top VDD 1.18%, VSS 1.36%, fed at a 50 um bump pattern | C7 | met |
| Manufacturability rules | zero violations on every routed database | 0 on the router's, ECO and final databases of both levels | P14, T21 | met |
| Latency, last centroid word to merged probes | at most 21 cycles | 13 cycles | `tests/latency.sh` in C7 | met |
| Batch time | at most 16,384 cycles | 16,384 cycles | bench run workload | met |
| Placed cells, all levels | about 122,000 (estimate) | 115,241 (4 x 21,506 + 29,217, -5.5%) | P14, T21 | plan corrected to the measured count |
| Mutants caught | at least 85% | 28 of 30 at each level; 26 to 29 of 30 in three further draws a level | C7 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one reasoned exclusion | C7 | met |

The partition's starting utilization is missed. At 53% the south band
would be lower than the upright query buffer with its keep-outs, so the
buffer would close a channel mouth or the corridor, and a buffer turned on
its side faces its 523 pins into a strip that overflows. Ten floorplan
attempts record this
([runs/partition_floorplan.rst](runs/partition_floorplan.rst)). P9, the
floorplan in use, starts at 41.8% in run P14 (run M was at 25%) and meets
the outline goal with 6.5 um pin channels, the query buffer on the south
edge and no cells right under the channels' mouths. The top's clock trunks
carry 0.1 um of spacing on M2 to M5, and on T21's final database every
trunk wire of a micron or more runs on M6 and M7 but one of 1.9 um on M3
beside a pin, which the rule check allows
([runs/top_routing.rst](runs/top_routing.rst)).

Known weaknesses: the top keeps to the list outputs' budget with 1.7 ps to
spare, and a partition rebuilt so that its outputs leave later would need
the top laid out again. A parent that times the block by its views must
apply its own 5% derate, as the views are written for it, and bound the
two raw resets in SDC (doc/integration.rst). The views are exact at their
table points and reach other slews and loads by interpolation, which the
read-back measures only through the partitions' views at the top. Three
further sign-off draws a level on the release build left 29 mutants that
the locked bench misses; the project's unit tests catch the 16 that a port
can show, and the other 13 are recorded with the reason that no port shows
them ([runs/checks.rst](runs/checks.rst)). Three of the partition's are
caught only through resets of one or two cycles at its own `rst`, whose
length the interface does not bound.

## Running it

The test command, which CI runs on a clean clone, is:

    bash tests/ci.sh

It runs the sign-off tool's lock, design, bench, mutant and coverage checks
on both levels, the design's invariant checkers, the latency measurement,
the unit tests (the merge network on lists full of tied scores, one
partition on its own ports, the register counters, the register port's
handshake, the top-8 lists, the descriptors against the reference model and
the order of query writes and fetches), the four-state run after reset, synthesis and the partition's layout through
global placement with its constraint and supply checks, the equivalence
check of that netlist against the RTL, the floorplan check, and the early
sign-off of both levels. The top's early run needs the partition's views, so
CI also takes the partition through routing, its ECO and the finish stage.

`make signoff` rebuilds both levels from a clean build to GDS, runs
`signoff` whole on the partition and then on the top, and runs the
project's own checks: the hand-off read-back, which fails where a timing
view is more than 1 ps more optimistic than flat timing through any port,
the partition port budgets against what the top asks of every partition pin
(`make check-budgets`), targets (SLVT, utilization, placed cells, rule
checks), the clock report (insertion delay and skew at the port registers
and clock-tree slew, per corner and mode), flat timing across the hierarchy
in both modes at SS and FF, scan shift through every chain at both levels,
the latency, the four-state run, the distance from every function cell to
the spare cells at both levels, and the digest of each level's base. It
fails while any step fails or a level's verdict is not SIGNOFF PASS. Each
sign-off run compares its figures with [runs/signoff.csv](runs/signoff.csv),
which only `make record` writes, and a release runs `make signoff
SIGNOFF_OPTIONS=--release`. `make help` lists the other targets.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Verilator runs the testbench and
the scan shift simulation.

## Hand-off

`make handoff` (part of `make signoff`) puts the views of each level into
`build/handoff/cq_partition` and `build/handoff/arad_cq`: the GDS, the routed
netlist, the parasitics, the SDC of each mode (written from the final
database with every port budget resolved, so that a timer reads it alone), the LEF abstract, one Liberty
view per corner (SS, TT, FF) and the rule-check report, and reads each view
back once ([runs/handoff.rst](runs/handoff.rst)). No view is more than 1 ps
more optimistic than flat timing through any port, at any corner, so a
parent that times the block by its views with its own 5% derate needs no
extra margin; it must bound the two raw resets as the integration notes
give in SDC. `make handoff-corners` times
each hand-off SDC against the project's constraints at TT and FF and reads it in
the open timer. The kit has no layout of its
fakeram SRAMs, so they stay empty cells in the GDS. The notes for the chip
team are in [doc/integration.rst](doc/integration.rst), and the tools that
build each view in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cq_pkg` holds `ROWS` |
| `tb/` | reference model, testbench, SRAM and clock-gate models |
| `tests/` | bench, assertion, latency, unit tests (merge network, partition, registers, register port, top-8, descriptors, commit order), scan shift and CI scripts; `tests/checkers/` holds the bound invariant checkers |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts: `flow/lib/` shared stages, one folder of setup, floorplan, clock and ECO scripts per level |
| `scripts/` | floorplan, rule, target, clock and flat-timing checks, GDS stream, layout pictures |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | plan, interface, design review |
| `runs/` | runs table, run records, layout pictures, sign-off figures |
| `tools/` | everything that names the team's tools |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst).
