# ARAD-CQ

ARAD-CQ is the IVF coarse quantizer and probe-list selector of a vector-search
accelerator. It takes batches of 16 INT8 queries on a 256-bit AXI4-Stream
ingress, scores each query against 2,048 centroids of 64 dimensions, keeps
the eight best centroids of every query, and emits one 96-bit descriptor for
every inverted list that the batch probes. It is built on ASAP7 at 1.1 GHz
as one top level, `arad_cq`, with four copies of a hardened partition,
`cq_partition`, and 39 SRAM macros.

![partition placed](runs/cq_partition_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. Routing, GDS and the whole sign-off run are still open, as listed in
`signoff/pending`.

## Targets and results

FIGURES_TABLE

## Running it

The test command, which CI runs on a clean clone, is:

    bash tests/ci.sh

It runs the sign-off tool's lock, design and bench checks on both levels,
the design's invariant checkers, synthesis and the partition's layout
through global placement with its constraint and supply checks, the
equivalence check of that netlist against the RTL, the floorplan check, and
the early sign-off of both levels. `make help` lists the layout targets.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Verilator runs the testbench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cq_pkg` holds `ROWS` |
| `tb/` | reference model, testbench, SRAM and clock-gate models |
| `tests/` | bench, assertion, latency and CI scripts; `tests/checkers/` holds the bound invariant checkers |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts: `flow/lib/` shared stages, one folder of setup, floorplan, clock and ECO scripts per level |
| `scripts/` | floorplan and manufacturability-rule checks, layout pictures |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | plan, interface, design review |
| `runs/` | runs table, run records, layout pictures |
| `tools/` | everything that names the team's tools |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst).
