# ARAD-CQ

ARAD-CQ is the IVF coarse quantizer and probe-list selector of a vector-search
accelerator. It takes batches of 16 INT8 queries on a 256-bit AXI4-Stream
ingress, scores each query against 2,048 centroids of 64 dimensions, keeps
the eight best centroids of every query, and emits one 96-bit descriptor for
every inverted list that the batch probes. It is built on ASAP7 at 1.1 GHz
as one top level, `arad_cq`, with four copies of a hardened partition,
`cq_partition`, and 39 SRAM macros.

![top level, routed](runs/arad_cq_final.png)

**Status: release 1.6, the partition, the top and the top's register map
revision 2 signed off (SIGNOFF PASS) from a clean build, with one target of
the project missed.** Release 1.6 (commit 169e5a6) has release 1.5's function
and a new layout of the top, with these two points new:

- The operand fetch of the next pass shares the partitions' single-port
  query buffer with query writes, which take the port first, and a short
  packet is written before its end is known. Once a fetch has waited 64
  cycles, the sequencer holds the ingress's query writes until the fetch is
  done. Well-formed batches never meet the hold; a stream of dropped packets
  sees `s_axis_tready` low for at most `2 * ROWS + 7` cycles (11 at
  `ROWS = 2`) once in a pass, and a batch committed ahead of it gives its
  first descriptor 16,517 cycles after its commit against 16,453 without it
  at `ROWS = 2` (`tests/query_stream.sh`; ARAD-CQ interface, Beat rates).
- The clock-trunk rule check counts every trunk wire piece of a micron or
  more off the trunk layers (M4 and M5 in the partition, M6 and M7 at the
  top) as a violation; only vias and shorter pieces may leave them. Every
  top trunk net carries M6 and M7 as a routing range of its own, which the
  detailed router keeps to, and no routed, ECO or final database of either
  level has such a piece.

The partition is release 1.4's layout, rebuilt to the same digest. The top
is laid out again (run T24), so every mask of the top is new and its pins
stand elsewhere within their slices (integration notes, Release 1.6). The
top's base keeps register map revision 1 (`ID` `0x43510001`), which the
locked testbench checks, and register map revision 2 (`ID` `0x43510002`,
`STATUS[6]`, `CLEAR[1]`; interface specification, Revision 2) is made on
it in metal alone as in release 1.5 (run X2): eleven spare gates rewired,
no cell added, removed, moved or resized, six masks (V1, M2, V2, M3, V3,
M4) new against the base. The change script now finds the base's decode
gates by query. Release 1.5's script, which named them as release 1.4's
synthesis did, ran at commit 757c620; on release 1.4's base the current
script writes the same database, so no script of an earlier change is left
outside the build.

`make signoff SIGNOFF_OPTIONS=--release` ran end to end from a clean clone
of commit 972663b with an empty build (run C10, 2 hours 53 minutes on 8 threads).
`signoff run --release` gives SIGNOFF PASS at the partition with 28 checks
passed, at the top's base with 29 and for the change with 30, each
within its tolerance of the figures in `runs/signoff.csv`. The project's
target check misses the partition's starting utilization (41.6% of function
cells at placement against 53%), which is listed in `signoff/pending` and
below. Earlier releases are recorded in [runs/release.rst](runs/release.rst):
1.5 (commit 743fab0, revision 2 in metal on 1.4's base), 1.4 (commit
8d09c0b, spare cells), 1.3 (commit 951b424), 1.2 (commit 65b67d9) and 1.1
(commit a006ded).

The spares stand in clusters of 16 small cells (the kinds the logic uses
most, AO22 as the mux, tie cells) on fixed sites, inputs tied low and
outputs open, so that every function cell lies within 20 um of a cluster
in the partition and 30 um at the top. The partition holds 368 in 23
clusters and the top 976 in 61 (the plan's Spare cells;
[runs/spares.rst](runs/spares.rst)). `make signoff` measures the distance
from every function cell to the spares, and writes a digest of each level's
base (instances with master, place and orientation, and a hash of each GDS
layer); the digests of release 1.6's base are committed in `signoff/base`,
and the change is built only on a base that matches them.

Register map revision 2 stands in `eco/revision2.patch`, which make applies
to a copy of the RTL and tests, so `rtl/`, `tb/` and `tests/` stay at
revision 1. `make signoff` goes on from the base to the change: it checks
the rebuilt base against the digests, runs the revision-2 tests on both
revisions, rewires the spare gates of the routed top
(`flow/arad_cq/revision2.tcl`), routes the 26 changed nets on M2 to M4, and
runs the change's own sign-off (`signoff/arad_cq_eco.toml`) with the top's
limits and a frozen table ([runs/revision2_eco.rst](runs/revision2_eco.rst)).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% more on the SRAMs and the
specification's uncertainty, and hold at every corner. Figures that rest on
the SRAMs' typical-only views are estimates. Runs are named as in
[runs/runs.rst](runs/runs.rst). Sign-off figures are compared with
[runs/signoff.csv](runs/signoff.csv), written by the sign-off runs of P15 and
T22 with `--record`; the release runs of C10 lie within the sign-off's
tolerance of them (the top's setup slack by 18.1 ps of the 18.2 ps allowed)
and did not record their own.

| Target | Specification | Measured | Run (commit 972663b) | State |
|---|---|---|---|---|
| Core clock, setup at SS | 909 ps, WNS >= 0 | partition +31.5 ps, top +27.2 ps (sign-off); flat +23.8 ps | C10 (P15, T24) | met |
| Hold | WNS >= 0 at every corner | partition +4.6 ps, top +8.0 ps at the worst corner (sign-off); flat +7.9 ps at FF | C10 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (`--release`): 28 checks pass | C10 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (`--release`): 29 checks pass, levels included | C10 | met |
| Sign-off, register map revision 2 | SIGNOFF PASS, metal-only change (Verification and sign-off) | SIGNOFF PASS (`--release`): 30 checks pass; frozen ports, pins, outline, base layers and V4 to M9 unchanged; 0 cells added, removed, moved or resized; 6 masks new (V1 to M4) | C10 (X2) | met |
| Port budgets | ingress 410 ps, descriptors 455 ps, register port 2.0 ns | set as the top's port delays; slack checks at every corner | C10 | met |
| SLVT share | at most 25% of cells | partition 6.9%, top 14.1% of function cells | P15, T24 | met |
| Partition starting utilization | 53% | 41.6% of function cells placed, 42.1% with the spares (45.0% and 45.5% final) | P15 | missed, see below |
| Partition outline goal | at most 22,400 um2 | 22,365 um2 (160.2 x 139.6 um) | P15 | met |
| Partition aspect | near square (at most 1.25) | 1.15 | P15 | met |
| Channels between partitions | at most 12 um | 10.3 um | T24 | met |
| Top outline | about 3:1, at most 205,000 um2 | 723.5 x 241.4 um (174,628 um2), 3.0 | T24 | met |
| Static IR drop | at most 2.5% per rail (0.5% partition, 2.0% top) | partition 0.28% and 0.29%; top VDD 1.18%, VSS 1.36%, fed at a 50 um bump pattern | C10 | met |
| Manufacturability rules | zero violations on every routed database | 0 on the routed, ECO and final databases of both levels and on the change; no clock-trunk wire of a micron or more off the trunk layers | P15, T24, X2 | met |
| Spare cells | every function cell within 20 um (partition) and 30 um (top) of a cluster | 14.6 um and 23.6 um; 368 and 976 spares, 1.7% and 3.3% of function cells | C10 | met |
| Latency, last centroid word to merged probes | at most 21 cycles | 13 cycles | `tests/latency.sh` in C10 | met |
| Batch time | at most 16,384 cycles | 16,384 cycles | bench run workload | met |
| Batch under dropped query packets | a batch takes 2048 x PASSES cycles with batches committed ahead; dropped beats taken at the query beat rate but for the stated hold | first descriptor 16,517 cycles after the commit with 32,768 one-beat short packets behind it, 16,453 without; `s_axis_tready` low at most 11 cycles, once in a pass (all at `ROWS = 2`) | `tests/query_stream.sh` | met |
| Placed cells, all levels | about 122,000 (estimate) | 114,209 function cells (4 x 21,136 + 29,665, -6.4%) and 2,448 spares | P15, T24 | plan corrected to the measured count |
| Mutants caught | at least 85% | 28 of 30 at each level, and 20 of 20 in control logic | C10 | met |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% of lines and 99.7% of branches (329 of 330), one reasoned exclusion | C10 | met |

The partition's starting utilization is missed. At 53% the south band
would be lower than the upright query buffer with its keep-outs, so the
buffer would close a channel mouth or the corridor, and a buffer turned on
its side faces its 523 pins into a strip that overflows. Ten floorplan
attempts record this
([runs/partition_floorplan.rst](runs/partition_floorplan.rst)). P9, the
floorplan in use, starts at 41.6% of function cells in run P15 (run M was
at 25%) and meets the outline goal with 6.5 um pin channels, the query
buffer on the south edge and no cells right under the channels' mouths. The
spares do not change the figure.

Known weaknesses: the partition's hold margin fell from +10.5 ps to +4.6 ps
(at TT) with the spares' layout. The top's setup margin at sign-off fell
from +45.3 ps (T22) to +27.2 ps with the new layout (T24), within 0.1 ps of
the sign-off's 2% tolerance against the recorded figure, and the list
outputs keep to their budget with 4.9 ps to spare (15.6 ps on T22). The
top's `clk` port-register skew rose from 14.3 ps (C6) to 39.4 ps (C7)
because the tree is balanced on trunk parasitics that routing does not
reproduce; it is 16.1 ps at SS on T24 (12.8 ps at sign-off) with the same
tree, and the changes that removed it on C7's placement broke the trunk
rule on T22's ([runs/top_clock.rst](runs/top_clock.rst)). The top's pins
moved within their slices with the new layout, so the parent's routes to
the block change (integration notes, Release 1.6). The locked bench never
makes an operand fetch wait 64 cycles, so the sign-off's coverage misses
the branch of the sequencer's load counter that holds; `tests/query_stream.sh`
drives it.
The top's spares are 3.3% of its function cells, above the usual 2 to 3%,
as they cover its whole south band, and the partition's 1.7% below it; both
counts follow from the distance limits. In shift mode the partition's
hand-off SDC counts its budgets from a register behind a clock gate, so the
open timer leaves 2,866 endpoints unconstrained with it, against 2,588 with
the project's constraints, unless `scan_en` is held at the registers
(doc/integration.rst). A parent that times the block by its views must
apply its own 5% derate, as the views are written for it, and bound the
two raw resets in SDC (doc/integration.rst). The views are exact at their
table points and reach other slews and loads by interpolation, which the
read-back measures only through the partitions' views at the top. Three
further sign-off draws a level on release 1.4's build left 29 mutants that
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
handshake, the top-8 lists, the descriptors against the reference model,
the order of query writes and fetches, and a batch followed by a stream of
dropped one-beat query packets), the four-state run after reset, synthesis and the partition's layout through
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
then checks the rebuilt bases against the committed digests and builds,
checks and signs off register map revision 2, with its hand-off folder. It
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
team are in [doc/integration.rst](doc/integration.rst), with what revision 2
changes (`make eco-handoff` writes its folder, `build/eco/handoff/arad_cq`,
and `make eco-handoff-corners` times its SDC as `handoff-corners` does),
and the tools that
build each view in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cq_pkg` holds `ROWS` |
| `eco/` | register map revision 2 as a patch of the RTL and tests, and the scripts of the change |
| `tb/` | reference model, testbench, SRAM and clock-gate models |
| `tests/` | bench, assertion, latency, unit tests (merge network, partition, registers, register port, top-8, descriptors, commit order), scan shift and CI scripts; `tests/checkers/` holds the bound invariant checkers |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts: `flow/lib/` shared stages, one folder of setup, floorplan, clock and ECO scripts per level |
| `scripts/` | floorplan, rule, target, clock and flat-timing checks, GDS stream, layout pictures |
| `signoff/` | sign-off configuration of each level, locked limits, pending items, the released bases' digests (`signoff/base`) |
| `doc/` | plan, interface, design review |
| `runs/` | runs table, run records, layout pictures, sign-off figures |
| `tools/` | everything that names the team's tools |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst).
