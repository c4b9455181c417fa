ARAD-CQ plan
============

ARAD-CQ is the IVF coarse quantizer of the vector-search accelerator. It takes
a batch of 16 INT8 queries, scores every query against 2,048 centroids of 64
dimensions, keeps the eight best centroids of each query and emits one
descriptor for every inverted list that the batch probes. The accelerator
carries eight of these blocks, each feeding its own list-scan engines. It is
built on ASAP7 at 1.1 GHz as one top level, ``arad_cq``, with four copies
of one hardened partition, ``cq_partition``. What is seen at the ports is
specified in ARAD-CQ interface. This document is the rest of the
specification: the units, the pipeline, the memories, clocks, resets, scan,
floorplan and power, and the sizes and margins derived from them.

Figures that rest on the SRAMs' typical-only timing view are estimates. The
first synthesis and placement replace the cell and area estimates here, and
their runs are named in the runs table.

The RTL is frozen at commit cc4d7d8, the RTL of the first full routing and
sign-off runs of both levels. A later RTL change needs a reason from a
report, a review or a failing test, and is named in the runs table.

Data flow
---------

The ingress takes 256-bit beats. A centroid table fills the four partitions'
centroid stores, a descriptor table fills the descriptor SRAM of the
scheduler, and a query batch is written into a free half of every
partition's query buffer. Once a batch is committed, the sequencer runs
``PASSES`` passes over it. In a pass every partition streams its 2,048
centroid words, one a cycle, through a dot-product array of ``ROWS`` query
rows by 16 INT8 lanes, and keeps a sorted top-8 list per row. At the end of
the pass each partition hands its lists to the top, one query a cycle. The
merge network reduces the four partial lists of a query to its eight probes,
and the scheduler marks them in a mask table. When a batch is fully marked,
the tables swap and the walker emits one descriptor per probed list while
the next batch is marked into the other table.

.. list-table:: Units
   :header-rows: 1
   :widths: 12 26 62

   * - Level
     - Unit
     - Contents
   * - partition
     - ``cq_centroid_store``
     - Eight 256x128 SRAMs, write path, 8:1 bank select in three 2:1 levels, four bank-group clock gates
   * - partition
     - ``cq_query_store``
     - One 64x256 SRAM as two batch halves, the operand and next-operand registers of each row, the operand fetch
   * - partition
     - ``cq_dot_array``
     - ``ROWS`` x 16 signed 8x8 products, adder trees, 22-bit accumulators, one clock gate
   * - partition
     - ``cq_topk``
     - One sorted top-8 list per row, list port
   * - partition
     - ``cq_partition_control``
     - Word address, pass and batch-half select
   * - top
     - ``cq_ingress``
     - Port register, skid buffer, packet decode, beat routing
   * - top
     - ``cq_write_bus``
     - Write bus along the band in two register stages, one for each pair of partitions
   * - top
     - ``cq_sequencer``
     - Query-buffer halves, batch order, pass schedule
   * - top
     - ``cq_merge``
     - Eight best of each partition pair into the band register, a bitonic sort of each pair, and the eight best of both pairs, one query a cycle
   * - top
     - ``cq_scheduler``
     - Probe queue, two 256x128 mask tables with word flags, walker, 2048x39 descriptor SRAM, output skid buffer
   * - top
     - ``cq_register_port``, ``cq_registers``
     - ``reg_clk`` front end, handshake crossing, registers and counters

Memories and address mapping
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Memory
     - Count
     - Macro
     - Address
   * - centroid store
     - 8 per partition
     - ``fakeram_256x128``
     - Word ``w = 4c + g`` (local centroid ``c``, dimension group ``g``) is bank ``w[10:8]``, row ``w[7:0]``
   * - query buffer
     - 1 per partition
     - ``fakeram7_64x256``
     - Row ``{half, q[3:0], h}``
   * - mask tables
     - 2
     - ``fakeram_256x128``
     - Word ``id[10:3]``, lane ``id[2:0]`` at bits ``[16 lane + 15 : 16 lane]``, bit ``q`` of the lane for query ``q``
   * - descriptor table
     - 1
     - ``fakeram7_2048x39``
     - List id

That is 4 x 9 + 3 = 39 macros. Each sits behind a wrapper
(``cq_sram_256x128``, ``cq_sram_64x256``, ``cq_sram_2048x39``). The kit ships
no model for the 64x256, and its other models OR a write into the old word,
so the project's own models overwrite. SRAM contents are random after
power-up, reset and scan. The centroid and descriptor tables are written
before use, and the mask tables are guarded by 256 word flags each, held in
flops with a synchronous reset. The marker reads an unflagged word as zero
and sets its flag, and the walker visits flagged words only and clears them.

The two banks of a bank group, {0,1}, {2,3}, {4,5} and {6,7}, share a clock
gate. A pass reads words in ascending order, so only one group is clocked at
a time, for 512 cycles each.

Pipeline and latency
--------------------

The partitions get ``pass_start`` in the same cycle, so their lists reach
the merge network together.

.. list-table:: Latency at ``ROWS`` = 2, from the cycle the last centroid word is read
   :header-rows: 1
   :widths: 50 16 34

   * - Stage
     - Level
     - Cycles
   * - SRAM request register
     - partition
     - 1
   * - SRAM read
     - partition
     - 1
   * - bank select, operand register
     - partition
     - 1
   * - 16 signed products per row
     - partition
     - 1
   * - row adder tree, two levels
     - partition
     - 2
   * - 22-bit accumulator
     - partition
     - 1
   * - insertion into the row's top-8 list
     - partition
     - 1
   * - list port, one query a cycle
     - partition
     - 1 + (``ROWS`` - 1)
   * - eight best of P0+P1 and of P2+P3, band register
     - top
     - 1
   * - bitonic sort of each pair
     - top
     - 1
   * - eight best of the two pairs
     - top
     - 1
   * - total
     -
     - 13, against the specification's 21

A query's list entry leaves the partition as {score, local id}, 33 bits. The
merge network adds the partition number, and every compare of the merge
network uses the 35-bit key {score, inverted global id}. Every key is then
distinct and ties go to the lower centroid id, so the result is the one
exact set of eight that the reference model predicts.

Two lists sorted best first give their eight best in one step: entry ``j``
of one list against entry ``7 - j`` of the other, keeping the better key.
Each pair of partitions takes that step on the way into the band register,
which then holds the pair's eight best as a bitonic sequence. A bitonic sort
of three compare-exchange levels orders each pair's eight, two levels ahead
of its register and one after it, and the same step across the two sorted
pairs gives the eight best of all 32 in no set order. The probes of a query
are a set, marked into the mask tables one by one, so their order is never
seen at a port. Each stage holds two levels of 34-bit compares, except the
band stage, which holds one level and the wires from the partitions.

The merge network never stalls and delivers eight probes a cycle, so they
enter a probe queue of 8 x ``ROWS`` entries. The mask tables are
single-port, so marking is a read-modify-write of two cycles a probe, and
each write lands before the next read. A pass's 16 probes at ``ROWS`` = 2
take 32 cycles, far inside the 2,048 of the next pass.

Batch schedule
--------------

A batch takes 2,048 x ``PASSES`` cycles, 16,384 at ``ROWS`` = 2, and passes
run back to back when the next batch is committed in time. The sequencer
starts a pass only when all four partitions report that the next pass's
operands are in their registers. Each partition fetches them from its query
buffer during the pass before, where query writes win the port and the fetch
retries. A batch's first fetch waits until its last query write has reached
every partition through the write bus. A committed batch writes at most 32
rows in a row, but dropped query packets can write every cycle, so once a
fetch has waited 64 cycles the sequencer holds the ingress's query writes
until the fetch is complete (``query_hold``).

The tables swap when the marking of batch ``k`` is complete and the walk of
batch ``k-1`` has ended. Since a pass cannot hold its probes once it has
started, the first pass of batch ``k+1`` starts only when the walk of batch
``k-1`` has ended, decided at the pass boundary. With ``desc_ready`` high a
walk of up to 128 descriptors takes well under 1,000 cycles, so the steady
state stays at one batch every 16,384 cycles.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 909 ps
     - 10 ns
     - Every register and SRAM of both levels but the register-port front end
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - The register-port front end only

The two clocks are asynchronous. The only paths between them are the
register handshake, whose request and acknowledge levels cross by two-flop
synchronizers and whose address, data and read data cross as qualified data,
held stable while the level that qualifies them is high. These paths are
bounded by a maximum delay of one ``clk`` period without clock latency, and
their hold checks are cut.

The timing targets are at SS, 0.63 V, 100 C, with 5% OCV on cells and wires,
a further 10% on the SRAMs, which have a typical view only, 27 ps of setup
and 8 ps of hold uncertainty. Hold is also met at FF.

Each partition's clock tree is built inside it, and its SRAMs are clocked
from a buffer beside each clock pin, 8 to 80 ps ahead of the registers that
drive their inputs, so that the SRAMs' 50 ps of hold costs few delay cells.
The top sees a partition through its abstract and one Liberty view per
corner, written from the routed partition with its clock propagated. The
view's clock-tree delay (228 ps at SS) lets the top's tree clock each
partition's pin that much earlier than its own registers.

Resets and crossings
--------------------

Each raw reset enters its domain through a two-flop synchronizer. Every flop
has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. The synchronized core reset is registered once at the top
and once more inside each partition. A register access is a four-phase
handshake between the front end and the core. The front end drops its
crossing request as soon as the acknowledge arrives and keeps ``reg_ack``
high itself until ``reg_req`` falls, so a core reset can never make an
acknowledged write run twice. The minimum reset lengths of the
specification cover the handshake's round trip: 32 ``clk`` cycles for the
core (29 ns, over five ``reg_clk`` cycles) and 8 ``reg_clk`` cycles for the
front end.

Scan and clock gating
---------------------

Scan is full, with ``SDFHx1`` flops (QN only, so chains invert). Each
partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``,
declared in its RTL. The top has 16 ``clk`` chains, each a partition chain
followed by a share of the top's own ``clk`` flops, and one chain of the
``reg_clk`` flops, so no chain changes clock. The flops are swapped for scan
flops after the floorplan and stitched by location after a first global
placement. No chain ends on a synchronizer's first stage. In ``shift`` both
clocks run at 100 MHz and ``scan_en`` is held at 1 by case analysis.

Clock gates are ``ICGx1`` cells behind ``cq_clock_gate``, with their test
enable on ``scan_en``: one per bank group of the centroid store and one for
the dot-product array.

SRAM inputs need 50 ps of hold at every corner. Their address, write data
and enables come from registers on the ungated clock. The tree is built so
that the bank-group clock reaches the SRAMs no later than the clock of the
registers that drive them, and the SRAM's input setup pays for it. Hold
buffers make up only the remainder, and their count at first placement is
recorded in the runs.

Floorplan
---------

Partition
~~~~~~~~~

The eight centroid SRAMs (16.72 x 84 um) form a band along the north edge in
four mirrored pairs, the first of a pair flipped (MY) and the second not
(R0), so that both macros of a pair face one shared pin channel. The SRAM
pins sit on M4 and the macros block M1 to M4, so every SRAM signal leaves
southwards through its channel on M3 and M5. The first level of the bank
select, one 2:1 mux per bit of a pair, is kept by name in synthesis and
placed in its pair's channel, so only four 128-bit buses leave the band.
Backs of neighbouring pairs keep two sites apart.

Channels are sized from the wires at their mouths. In run M the busiest
mouth carried 300 nets (148 on M3, 152 on M5). A micron of channel has 27.8
M3 and 20.8 M5 tracks, less about 1.1 for the M5 straps, so 300 nets need
6.3 um at full use in the channel alone; M5 also runs free over the banks,
so some wires climb there and drop onto their pins at the bank's edge. The
channels are 6.5 um wide, which gives a width of 160.2 um: the partitions
then stand on the top's 2.304 um grid 10.3 um apart, and the aspect is
1.15. Channels of 6.0 um overflowed at the mouths in global route, and
6.5 um ones left router violations at the mouths' corners until no cells
stood right under the mouths: a keep-out 2 um beyond each side of a channel
and eight rows (2.16 um) deep below the band's halo gives the wires that
leave the channel M2 and M4 to spread on, clear of cell pins.

The query buffer (33.25 x 46.8 um) stands upright in the south-east corner
on the south edge, with its pins facing west, so the south band is open
from edge to edge for the wires between its halves. Pair 3's channel opens
onto the buffer, and 7.7 um of rows between the two keep-outs let its 300
nets turn west (43 M2 and M4 tracks a micron, about 90% used). The
dot-product array sits south of the band, under the rest of the select
tree, and ``cq_topk`` along the south edge. All partition pins are on the
south edge on M3, 0.3 um long, west of the buffer, with the list port and
the clock in the middle third. The partition routes on M1 to M5. At the
top, pins on M5 could be reached only through vias into the abstract above
them, so M3 carries them all.

Utilization is counted as standard-cell area over the core area outside the
macros, their halos and the pin channels. The partition is 160.2 x 139.6 um
(22,365 um2, within the outline goal of 22,400 um2) and starts at 41.6% of
function cells (42.1% with the spares, run P15), against the 53% of the
specification, which is not met. At 53% the south
band would be about 45 um tall, less than the upright buffer with its
keep-outs, so the buffer would close pair 3's mouth or the corridor, while a
buffer turned a quarter faces its 523 pins into the strip above it, which
then overflows. The floorplan attempts record these cases (runs P1 to P10),
and the utilization target stays open.

Top
~~~

The partitions stand in a row along the north edge, ``u_partition0`` to
``u_partition3`` from west to east, 170.5 um apart, which leaves 10.3 um
channels (the specification allows 12). The pitch is a whole number of M3
and M5 pitches, so the partitions' pins lie on the top's tracks, and of four
M7 pitches, so the blocked M7 tracks line up. The east end holds two macro
columns: the descriptor SRAM (20.33 x 166.6 um) and, beside it, the two mask
tables stacked (2 x 84 um). Four partitions of 160.2 um, three channels and
the two columns give 723.5 um, and the height is a third of that, 241.4 um,
which leaves a south band of 101.8 um for the top's logic. The south band
holds ``cq_ingress`` (west), ``cq_merge`` (centre), ``cq_scheduler`` (east)
and the register port (east).

The mask tables belong beside the scheduler's marker and walker, which are
their only users: each probe is a read and a write of one table word, and
the walker reads the tables and then the descriptor SRAM before the output
registers. The merge network's probes reach the scheduler through the probe
queue, which can take the distance. The tables therefore stay in the east
column beside the descriptor SRAM, and the descriptor ports move next to that
column, so that the walker and the output registers settle there too. Ports
are on the south edge on M5 and M7, west to east: ingress, ``clk`` and
``rst_n``, scan, descriptors, register port with ``reg_clk`` and
``reg_rst_n``. The write bus runs along the band on M4 to M6 in two
register stages, the first serving partitions 0 and 1 and the second 2 and
3, and the list ports converge on the merge network, whose band register
takes each pair's eight best. The placer puts these registers where their
wires are shortest, which is not under the partitions (Register stages of
the top). The top routes on M1 to M7.

Power
-----

The top's grid is an M8 and M9 mesh, fed over the footprints of a bump
pattern of at most 50 um per rail, with stacked vias down to each partition's
supply pins and to M5 straps over the top's own rows. M8 and M9 carry nothing
else, so each net has a 1.8 um strap every 12 um on both (15% of each layer).
The pattern assumed for the drop analysis has a bump of each rail every 50 um
in x and y, the two rails staggered by 25 um in both and the pattern centred
on the outline. Each 16 um pad joins the one or two M9 straps of its own net
that run under it, and the analysis feeds five points along each of them.
The points are generated from the final DEF and kept in the top's sign-off
settings, and the flow checks that they still match. Each partition's grid
is M1 and M2 rails with M5 and M6 straps, and its supply pins are its M6
straps. M5 straps also reach the SRAMs' M4 supply stripes.

Static IR drop is limited to 2.5% per rail in all. Since the drops of the two
levels add, the limit is shared as 0.5% inside the partition and 2.0% on the
top's grid, which carries the longer path from the bumps. The SRAM powers of
the specification (2.5 mW per 256x128, 2.0 mW per 64x256, 3.0 mW per
2048x39) stand in each level's power settings. At the top, each partition is
a load of its own total power, SRAMs, logic and clock, from the partition's
own sign-off run on the sustained workload.

Manufacturability rules
-----------------------

The flow applies three rules by script from the installed kit at build
time, and one project script checks every routed database for them.

- Clock trunks: after the tree is built, every clock net from the root to the last buffer above a leaf cluster is given the layer range M4 to M5 in the partition and M6 to M7 at the top, before global routing. At the top each trunk net also carries the range as its own, because the detailed router otherwise joins nearby trunk pins on M4 or M5. Only vias and wire pieces under a micron, for via stacks and pin access, may leave the trunk layers.
- Padding: every cell with five or more signal pins that is not a flop (read from the kit's LEF and Liberty) gets one site on each side, by placement padding before each legalization. SRAMs and partitions get a halo of at least one site.
- M7: routing blockages cover one M7 track in four over the whole outline, and the top's grid and pins keep off those tracks.

Spare cells
-----------

Both levels carry spare gates in their base layers, so that a change of
function after tape-out can be made in the metal layers alone. They stand in
clusters of 16 cells on fixed sites. A cluster holds its tie cell
(``TIELOx1``) and one each of ``INVx1`` (two), ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``,
``OAI22x1``, ``AO32x1``, ``AO22x1``, ``XOR2x1`` and ``TIEHIx1``, all RVT.
These are the kinds that the logic of both levels uses most (AO32 alone is
a fifth of the partition's cells, and inverters, buffers, OR2 and the
AO, OA and OAI gates follow), and what a register change at 909 ps needs:
decoding (NAND, NOR, AND, OR), setting or clearing a register bit on its
feedback (AOI21, OAI21, AO21), a select, a compare and a buffer for a longer
wire. The library has no mux cell, so ``AO22x1`` with the cluster's
inverter is the 2:1 mux. A new constant 1 comes from the ``TIEHIx1`` and a
new constant 0 from the cluster's tie net.

The cluster's tie cell holds every input of its cluster low, and every output
is left open. Cells are named ``spare_<cluster>_<index>``, the tie cell
``spare_<cluster>_tie`` and its net ``spare_<cluster>_low``. They are placed
fixed and marked do-not-touch before global placement, so placement, repair
and resizing leave them alone. They take the rails like any row cell and
stand in the hand-off netlists.

The plan keeps no spare flops. A spare flop would need a leaf net of ``clk`` and a
place on a scan chain with its data input tied, and it would still serve only
a change that adds state. The revisions that this block expects change the
decoding and the feedback of registers that exist, and a change that needs a
new register is a change of the base layers.

Clusters stand on a grid over the rows. The core is cut into equal squares
no wider than 26 um (partition) or 40 um (top), and in each square that
holds rows a cluster goes on the row site nearest the square's middle. Then
every row site that is still more than 19 um (partition) or 29 um (top) from
a cluster gets a cluster of its own. The partition's squares are 22.9 by
23.3 um, so no point of a square lies more than 16.3 um from its middle.
Because the clusters cover every row, every function cell lies within 20 um
(partition) or 30 um (top) of a cluster, and so of a spare of every kind,
wherever placement puts it. The partition's pin channels get clusters only
in their lowest 30 um, where the first bank-select level stands next to its
loads in the band (up to 28.8 um above the channel's foot in run C7). Above
that a channel holds only SRAM wires, and clusters there took the router's
horizontal tracks (35 gcell edges over capacity at global route, against 2
without spares, in run P15a). At the top the rows between and beside the
partitions are left out. Every partition pin is on its south
edge, so no logic stands there, and the distance check would fail if
placement put a cell there.

The count follows from the grid: 23 clusters and 368 cells in the partition,
1.7% of its 21,136 function cells, and 61 clusters and 976 cells at the top,
3.3% of its 29,665 function cells (runs P15 and T24). The top's share is the higher
because its south band is covered from edge to edge, while its logic stands
mostly along the partitions and beside the SRAM columns. Its squares are
38.1 by 34.5 um, no point more than 25.7 um from a middle. Cell counts give function cells
and spares apart, and utilization is given with and without spares. The
utilization target is judged on function cells alone.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Budget
     - Value
     - Derivation
   * - clock period
     - 909 ps
     - 1.1 GHz, less 27 ps setup uncertainty, with 5% OCV
   * - SRAM to operand register
     - about 450 ps of 882
     - 218 ps clock to output in the Liberty, 240 ps with the 10% derate, three 2:1 mux levels, 100 um of wire, setup
   * - ingress
     - 410 ps input delay
     - registered at the port, then a skid buffer
   * - descriptors
     - 455 ps output delay
     - driven from a register near the port
   * - register port
     - 2.0 ns in and out on ``reg_clk``
     - front-end registers at the port
   * - SLVT
     - at most 25% of cells
     - LVT and RVT first, SLVT only on the paths that need it
   * - cells
     - function cells: partition 21,100, top 29,700, 114,200 in all, with 2,448 spares beside them
     - measured at ``ROWS`` = 2 on the final databases (partition P15, top T24); the plan's estimates were 27,000 and 14,000, the top had 31,500 before the area review and 26,600 before it kept to the partition's budgets, and ``ROWS`` = 3 would give about 149,000
   * - outline
     - partition 160.2 x 139.6 um, top 723.5 x 241.4 um
     - partition 22,365 um2 against the goal of 22,400 (floorplan P9: banks, 6.5 um channels, the buffer and 7.7 um to turn), top 174,630 um2 against 205,000 (four partitions 10.3 um apart, the macro columns, 3:1)
   * - latency
     - 21 cycles
     - 13 planned
   * - IR drop
     - 0.5% partition, 2.0% top
     - 2.5% per rail in all

Cells of the top by unit
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis flattens the top, so its cells are counted unit by unit in a second
synthesis that keeps each unit's hierarchy (``make units-top``, which gives
about 1% more cells than the flat netlist). The table gives each unit's own
cells, registers and cell area before the area review (commit fb4398a, the
RTL of run T15) and after it (the RTL of run T16), beside the state and the
operators that the unit needs for its function. Rows A1 to A9 of the design
review give each change and each stage kept.

.. list-table::
   :header-rows: 1
   :widths: 16 13 13 13 45

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - What the function needs
   * - ``cq_merge``
     - 11,131 / 7,321
     - 2,542 / 1,194
     - 1,595 / 944
     - Each pair's eight best (2 x 8 x 34 bits) at the band, one stage of the pair sorts (2 x 8 x 34), the eight probe ids (88), valid, last and query per stage. 16 selects and 24 compare-exchanges on 34-bit keys, 8 selects on 35 bits
   * - ``cq_ingress``
     - 4,363 / 3,875
     - 1,483 / 1,212
     - 695 / 604
     - Port register (276), three-entry skid buffer (825), packet state and errors (about 40), batch commit (18), descriptor-table write (51)
   * - ``cq_write_bus``
     - 2,180 / 1,096
     - 1,085 / 543
     - 365 / 183
     - Two stages of data, address and enables (2 x 270) for wires of up to 360 um, and the carried centroid target
   * - ``cq_walker``
     - 1,641 / 1,671
     - 372 / 372
     - 229 / 231
     - Group register, a two-word queue for the SRAM's unheld read data (2 x 144), the descriptor read in flight (52)
   * - ``cq_mask_flags``
     - 1,634 / 1,635
     - 512 / 512
     - 240 / 240
     - One flag per word of each mask table (2 x 256)
   * - ``cq_registers``
     - 1,084 / 1,115
     - 231 / 231
     - 149 / 150
     - Seven 32-bit registers and counters, three error bits, three registered descriptor-port events
   * - ``cq_descriptor_buffer``
     - 970 / 995
     - 292 / 292
     - 147 / 149
     - Three 96-bit entries, so that ``desc_ready`` reaches registers alone at one descriptor a cycle
   * - ``cq_probe_queue``
     - 709 / 713
     - 193 / 193
     - 104 / 104
     - ``ROWS`` entries of eight list ids, query and last (2 x 93), pointers
   * - ``cq_scheduler``
     - 587 / 499
     - 105 / 54
     - 81 / 64
     - Tag and number of two batches (48), table select and walk state
   * - ``cq_sequencer``
     - 515 / 456
     - 159 / 128
     - 75 / 64
     - Both halves' tags and numbers, load and pass state, the 11-bit pass timer, the commit delay, the registered ready of each partition, the partitions' command registers
   * - ``cq_marker``
     - 375 / 381
     - 18 / 18
     - 47 / 47
     - The probe between its read and its write
   * - ``cq_register_port``
     - 349 / 349
     - 116 / 116
     - 52 / 52
     - ``reg_clk`` front end, held access, the handshake's synchronizers and read data
   * - top level
     - 20 / 12
     - 10 / 6
     - 3 / 2
     - Both reset synchronizers and the registers of both resets
   * - total
     - 25,558 / 20,118
     - 7,118 / 4,871
     - 3,780 / 2,834
     -

At placement the flat top had 31,506 cells of its own in run T15 and 26,706
in run T16, repair and clock buffers included. The flat synthesis gave
25,248 and 19,575 cells, with 7,118 and 4,871 registers. The merge network still holds
the most logic, since 34-bit compares and muxes make up most of its cells.
