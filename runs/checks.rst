Floorplan and rule checks seen to fail
======================================

Both project checks were run on a deliberately broken copy of a good database, kept outside the
repository, to show that they fail.

Floorplan check
---------------

Bank 1 was moved against bank 0 in a copy of the placed partition, closing channel 0.
``scripts/check_floorplan.tcl`` reported four faults and stopped with an error::

    FAULT: channel of 0.000 um between u_centroid_store.g_group\[0\].g_bank\[0\].u_sram.u_macro and
           u_centroid_store.g_group\[0\].g_bank\[1\].u_sram.u_macro, limits 10.0 1000.0
    FAULT: u_centroid_store.g_group\[0\].g_bank\[1\].u_sram.u_macro lies within the keep-out of
           u_centroid_store.g_group\[0\].g_bank\[0\].u_sram.u_macro
    FAULT: row ROW_205_2 reaches into the keep-out of u_centroid_store.g_group\[0\].g_bank\[1\].u_sram.u_macro
    Error: check_floorplan.tcl, 318 floorplan check: 4 faults

It also failed once on a real database: with the partition's height set by the routing strips
rather than the aspect limit, the utilization test reported 25.2% against the 53% target until the
check learned the second height floor.

It failed a second time on a real database, that of partition run P14, in a CI run from a clean
clone of commit 1403002. The repair at placement had put a clock inverter (``CKINVDCx20``) between
``u_centroid_store.row[0]`` and the next flop's scan input, and the chain walk passed only cells
whose names begin with BUF, INV or HB, so it lost chain 3 after 175 flops::

    scan: chains on clk of 1046, 1047, 1047, 175 flops
    FAULT: write_data\[9\]$_DFF_P_ is on no chain
    Error: check_floorplan.tcl, 376 floorplan check: 874 faults

The final database's chain was whole, and the walk now passes CKINV cells too. On P14 it then reads
chains of 1,046 to 1,047 flops and passes.

Rule check
----------

The same move in a copy of the routed partition (two abutting macros) made
``scripts/check_rules.tcl`` fail on the macro padding, for the macro and for every cell of the
channel row that now lay within a site of it::

    VIOLATION padding: u_centroid_store.g_group\[0\].g_bank\[1\].u_sram.u_macro lies within a site of
              macro u_centroid_store.g_group\[0\].g_bank\[0\].u_sram.u_macro

A second copy with one padded cell (AO32x2) moved against its left neighbour failed with one
violation::

    VIOLATION padding: _08911_ (AO32x2_ASAP7_75t_R) has
              u_dot_array/g_row\[1\].u_row.partial\[3\]\[6\]$_DFF_P_ within a site on its left
    Error: check_rules.tcl, 243 rule check: 1 violations

A third copy with one supply stripe added on M7 over the 41st track (x = 2.576 um, a blocked one)
failed on the M7 rule::

    VIOLATION m7: supply wire of VDD at (2.560, 10.000) on a blocked track
    Error: check_rules.tcl, 265 rule check: 1 violations

The first version of the rule check counted a clock net that feeds only clock gates as a trunk,
while the router treats the gates as sinks, and it reported three leaf nets on M3. The check now
takes a clock gate as a sink of the tree above it and the root of the tree below, as the router
does, and passes on the routed partition with 35 trunk nets (882 um on M4, 974 um on M5, pin
access pieces on M2 and M3). Only vias and wire pieces under a micron may leave the trunk layers.

The trunk rule also passed, for a while, any piece that ended within two microns of one of the
net's pins, whatever its length, and so passed hops of up to 8.6 um between sibling leaf buffers.
With that clause gone, the check failed on the top routed from the release's clock database
without the trunk spacing rule and without the trunk nets' own layer range, where the older form
had passed six of the eleven pieces as pin access::

    VIOLATION trunk: clknet_7_4_0_clk runs 7.896 um on M5 at (695.184, 102.148)
    VIOLATION trunk: clknet_8_8__f_clk runs 4.300 um on M5 at (367.344, 85.776)
    clock: 11 trunk pieces of a micron or more off the trunk layers, longest 7.896 um
    Error: check_rules.tcl, 249 rule check: 11 violations

Target and clock checks
-----------------------

``scripts/check_targets.tcl`` holds a level's final database to the targets that sign-off does not
measure: the SLVT share, the partition's starting utilization, the placed cells of all levels against
the estimate, and the rule-check logs of every routed database. ``scripts/clock_report.tcl`` times a
final database with its SPEF at one corner in one mode per session. It reports insertion delay and
skew at the port registers, and the slew at every pin of the clock tree. It fails where a pin is over
the SDC's clock-path transition limit. ``checks.mk`` runs both (``targets``, ``clock-report-partition``
and ``clock-report-top``).

On the final partition (``6_final.odb`` and ``6_final.spef`` of 2026-12-24 01:02 UTC) the target
check fails on utilization, as it must. The routing strips set the partition's height, and the 53%
target stays open::

    target slvt: cq_partition 5.9% of 23457 cells, limit 25%: met
    target utilization: 28.3% of 11971 um2 outside macros, keep-outs and 4 channels, target 53% within 2 points: missed
    target rules: 0 violations in 2 routed databases: met
    Error: check_targets.tcl, 196 targets: 1 missed (utilization)

The placed database gives 25.4%. The final figure is higher because it also counts the clock tree
and repair buffers.

.. list-table:: Partition clocks on the final database (clk, no clock-path limit in either SDC)
   :header-rows: 1

   * - Mode
     - Corner
     - Tree pins
     - Worst slew
     - Port registers
     - Insertion (late)
     - Skew
   * - func, shift
     - ss
     - 4,643
     - 83.2 ps
     - 533
     - 237.6 to 265.2 ps
     - 27.7 ps
   * - func, shift
     - ff
     - 4,643
     - 77.9 ps
     - 533
     - 135.8 to 152.5 ps
     - 16.7 ps

The worst pin is the input of ``clkbuf_2_3_0_u_dot_array__01911_``, below the array's clock gate.
Neither SDC sets ``set_max_transition -clock_path``, so the slew is reported without a verdict. A
limit of 60 ps would fail ten buffer inputs at ss (the eight SRAM clock buffers and two buffers of
the array) and two at ff, though every register and SRAM clock pin is below 60 ps. The top has no
final database yet, because its routing stopped at extraction with 260 layout faults. Its clock
report and instance count are still unchecked.

Each check was run once on a deliberately bad input kept outside the repository.

- SLVT: 5,800 RVT cells were swapped for their SLVT twins in a copy of the final partition::

      target slvt: cq_partition 30.7% of 23457 cells, limit 25%: missed

- Rules: a padded cell was moved against its left neighbour in a copy of the final partition. The
  rule check failed and left only its ``.tmp`` log, which the target check read::

      rules: 6_final.rules.log.tmp, 1 violations
      target rules: 1 violations in 1 routed databases, 6_final.rules.log missing: missed

  A rule log older than its database, and one without a verdict line, also failed::

      target rules: 0 violations in 2 routed databases, 5_route.rules.log has no verdict,
                    6_final.rules.log older than its database: missed

- Instances: the top was checked with a partition database that does not exist::

      target instances: no final database of cq_partition among '.../6_missing.odb': missed

- Clock slew: a copy of the partition's function-mode SDC with
  ``set_max_transition -clock_path 60 [get_clocks clk]``, through ``make clock-report-partition``
  in a scratch tree. All four sessions ran, and the rule failed::

      SLEW: clkbuf_2_3_0_u_dot_array__01911_/A rise 83.2 ps, fall 79.7 ps, over the clock-path limit of 60.0 ps
      clock summary: cq_partition func ss: clk slew 83.2 ps (limit 60.0 ps); clk port skew 27.7 ps,
                     insertion 265.2 ps at most: 10 pins over the limit
      Error: clock_report.tcl, 192 clock report: 10 clock pins over the clock-path slew limit in func at ss
      clock summary: cq_partition func ff: ... 2 pins over the limit

- Parasitics: a copy of the SPEF with every tenth net removed::

      Error: clock_report.tcl, 28 clock report: 2630 drivers without parasitics and 0 in part, from .../6_final.spef

The clock report first stopped on the final top with 20 drivers without parasitics. They were the
list outputs of partitions 1 to 3, which the merge network does not read, and two unused carry
outputs: pins that drive no net. The report now leaves out drivers that reach nothing, and on the
final databases of runs M and T7 it passes at both corners in both modes, with port skew of 27.4 ps
(partition) and 10.7 ps (top) at SS and clock-tree slew of at most 74.7 ps and 46.3 ps. Neither
SDC sets a clock-path slew limit.

Flat timing and scan shift
--------------------------

``scripts/flat_timing.tcl`` times the top with the four partitions' own netlists and parasitics,
one mode and one corner per session, and fails on negative slack or on a driver whose parasitics
are missing in whole or in part. It first failed on the real top: the netlist writer had renamed
the nets of three partition scan outputs whose top ports had moved to the ends of their chains, so
their parasitics no longer matched. Scan stitching now renames such a net itself. On the clock
stage's netlist of the top, with almost no parasitics, the script failed as it must::

    flat: func ss setup WNS -79.4 ps ...; 30790 drivers without parasitics

``tests/scan_shift.sh`` traces every chain in the netlist from its ``scan_out`` back to its
``scan_in``, then shifts a flush and a random pattern through every chain in a gate-level
simulation and compares each chain's length, polarity and bits with the trace. It failed on three
altered copies of the partition's netlist: a chain link skipped (one flop on no chain), two
flops of different chains with their scan inputs swapped (39 wrong bits on each chain), and one
flop's scan enable tied low (chain 2 measured at 3 flops instead of 1,047). On the final
databases it passes at both levels: 4 chains of 1,046 and 1,047 flops in the partition, and 16
chains of 1,485 to 1,488 flops with one ``reg_clk`` chain of 83 at the top, 23,866 flops in all.

Bump feed points
----------------

``scripts/bump_sources.py --check`` (``make check-bumps``) holds the feed points in the top's
sign-off settings to the final DEF. Run against the final DEF of run T12, whose M9 straps of each
net stand 25 um apart, it failed on the first pad with no strap of its net under it::

    bump_sources: the VDD bump at x 16.336 has no M9 strap of its net under its pad

On the final DEF of run T13 it passes.

Partition port budgets
----------------------

``make check-budgets`` (``scripts/check_budgets.tcl``) holds what the top asks of every partition
pin to the partition's budgets in its hand-off SDC. On the build of clean run C6, against the
budgets of release 1.2, it failed in every session::

    budgets: func ss late: 2210 pins checked, 1077 over budget, 0 without a path, 4 held constant, 18 unloaded; worst margin -385.9 ps at u_partition0/wr_addr[10] (write bus)
    budgets: func ff early: 2210 pins checked, 376 over budget, 0 without a path, 4 held constant, 18 unloaded; worst margin -25.7 ps at u_partition2/scan_out[1] (scan out)

On the databases of run T21 it passes with 1.7 ps late and 30.1 ps early to spare. With the late
budget of ``list_data[175]`` lowered from 740 ps to 730 ps in a copy of the hand-off SDCs, it failed
on that pin alone::

    budgets: func ss late: 2210 pins checked, 1 over budget, 0 without a path, 4 held constant, 18 unloaded; worst margin -8.3 ps at u_partition0/list_data[175] (list outputs)

It also stopped on a hand-off SDC without the ``-max`` line of ``next_ready`` ("gives next_ready no
-max budget") and on a delay line that names two ports ("can't be read"), on the build of C6.

Merge network
-------------

``tests/merge.sh`` drives ``cq_merge`` alone with 200,000 queries, in bursts back to back and with
gaps of one to five cycles, and compares the probes of each query, as a set, with the eight best of
its 32 list entries by score and then by lower centroid id. It also checks the query number and the
last flag, and that every list gives exactly one ``probe_valid``, three cycles later. Five of the six
kinds of list are built around ties (a few score levels, all scores equal, a run of equal scores
across rank eight, the extreme scores, one score per partition), with local ids drawn from a window
of 16 or differing in one or two low bits, and often the same in neighbouring partitions. The top's
bench lets one mutant of the merge network survive, which inverts bit 3 of the second key in the
compare of pair 0's distance-4 exchange at index 3. The test was run on that mutant and on two other
faults in copies of the RTL kept outside the repository. Of the survivor's 832 wrong queries, 831
have a run of equal scores across rank eight. A final selection with ``>=`` in place of ``>`` passes,
as it must, because no two keys are equal and the change is equivalent. The run takes about 10 s
with its build.

.. list-table:: Merge network test, 200,000 queries, seed 1
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - as designed
     - ``MERGE PASS: 200000 queries checked``
   * - bench's surviving mutant
     - ``MERGE FAIL: 832 errors in 200000 queries checked, the first at query 11``
   * - final selection comparing scores alone
     - ``MERGE FAIL: 142572 errors in 200000 queries checked, the first at query 0``
   * - pair step of partitions 2 and 3 with entries 0 and 1 of partition 3 swapped
     - ``MERGE FAIL: 15935 errors in 200000 queries checked, the first at query 2``
   * - final selection with ``>=``
     - ``MERGE PASS: 200000 queries checked``

Commit order
------------

The plan lets a batch's first fetch start only once its last query row has reached every partition
through the write bus, and the sequencer's commit delay is what holds the fetch back. Nothing at the
ports shows that order, so ``tests/commit_order.sh`` watches it inside the top. It runs the top with
the SRAM models on six batches: three back to back (the first into an idle design, the third waiting
for a free half), one into an idle design with gaps of one to four cycles between beats, one sent
while the last pass of the batch before runs, and one with gaps behind it. Through hierarchical
references it follows each partition's query-buffer SRAM port. A write is matched to its batch and
row by its data, and a read belongs to the batch whose load the partition is running. The test fails
if a batch's first read in a partition comes before the last of the batch's 32 rows has landed there,
if a row is read before it landed or returns other data than its batch's, or if a load reads other
than four rows or a batch leaves a row unread. It prints each batch's margin in each partition and
the smallest margins, in cycles from the SRAM write to the read. The run covers about 95,000 cycles
and takes about 15 s with its build.

The last row lands in partitions 2 and 3 three cycles after the sequencer sees the commit. The load
command is registered in the sequencer and again at the partition's pins, and the query store starts
reading a cycle after that, so the first read comes five cycles plus the delay after the commit and
the margin is the delay plus 2 cycles. The test therefore passes with a delay of 1 and of 2 as well and
cannot tell these from 3. It was run on the released RTL (commit 65b67d9, seed 1) and on copies of it
kept outside the repository. In the tight batches (3 and 4) partitions 0 and 1 keep one or two cycles
more. Batch 0 shows 34 cycles, because batch 1's writes win the buffer port and its fetch retries.
Two copies start the first pass on queries 14 and 15, whose rows are written last, to find the
smallest margin of a single row.

.. list-table:: Commit order test, six batches, seed 1
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - Result
   * - as designed, commit delay 3
     - ``ORDER PASS: 6 batches, 768 reads; first fetch at least 5 cycles after the batch's last row landed, every row read at least 36 cycles after it landed``
   * - commit delay 2
     - ``ORDER PASS: ...; first fetch at least 4 cycles ..., every row read at least 35 cycles ...``
   * - commit delay 1
     - ``ORDER PASS: ...; first fetch at least 3 cycles ..., every row read at least 34 cycles ...``
   * - commit delay 3, first pass on queries 14 and 15
     - ``ORDER PASS: ...; first fetch at least 5 cycles ..., every row read at least 8 cycles ...``
   * - commit delay 1, first pass on queries 14 and 15
     - ``ORDER PASS: ...; first fetch at least 3 cycles ..., every row read at least 6 cycles ...``
   * - first load of a batch issued without waiting for its commit
     - ``cycle 47: partition 0, batch 0: first fetch read (row 0) before row 31 of the batch has landed``, then ``ORDER FAIL: 78 errors in 6 batches, 768 reads checked``
   * - partition's ``wr_query`` taken without its input register
     - ``cycle 119: partition 0, batch 0: first fetch read (row 0) before row 31 of the batch has landed``, then ``ORDER FAIL: 840 errors in 6 batches, 768 reads checked``
   * - query-buffer half freed at the batch's first pass instead of its last
     - ``cycle 169: partition 0, batch 0: row 4 reads the data of batch 2``, then ``ORDER FAIL: 360 errors in 6 batches, 416 reads checked``

Without its input register the write enable runs a cycle ahead of the address and data, so each
write takes the address and data of the row before it and row 31 is never written. The freed half lets batch 2 overwrite batch
0's rows before its later passes fetch them.

Dropped query packets
---------------------

``tests/query_stream.sh`` commits one batch after the tables and then offers 32,768 one-beat short
query packets from the next cycle on, at one beat a cycle, and compares the batch's first
descriptor with a reference run of the same batch without them, after a reset in the same
simulation. It also checks every descriptor against the tables, that every packet is taken, the
longest and the number of spells with ``s_axis_tready`` low, and ``MALFORMED`` and ``ERROR``. It
takes about 11 s with its build.

.. list-table:: Stream test, tables, one batch and 32,768 one-beat short query packets
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - Result
   * - before the hold (commit c6f0218)
     - ``first descriptor 49217 cycles after the commit with the stream, over 16453 without it plus 80``, then ``STREAM FAIL: 2 errors``
   * - with the hold (commit d4a9d55)
     - ``STREAM PASS: first descriptor 16517 cycles after the commit with the stream, 16453 without ...; s_axis_tready low at most 11 cycles in a row; MALFORMED 32768, ERROR 0x1``
   * - copy with the reference run's design broken (the scheduler's ``probe_valid`` tied to 0)
     - ``time-out in the reference run after 70349 cycles waiting for the batch's descriptors``, then ``STREAM FAIL``

Copies of the test kept outside the repository sent 31-beat and 2-beat short packets instead (the
first descriptor 16,517 cycles after the commit, ``s_axis_tready`` low at most 11 cycles in a row,
8 times) and 33-beat long packets (16,515 cycles, at most 9 cycles, 8 times).

The test of commit a03f657 takes its limit on ``s_axis_tready`` low from ``ROWS`` (``2 * ROWS + 7``
cycles). It was run on copies of that commit's RTL with only ``ROWS`` changed in ``cq_pkg``:

.. list-table:: Stream test at each ROWS, commit a03f657
   :header-rows: 1
   :widths: 10 30 20 40

   * - ROWS
     - longest spell of ``s_axis_tready`` low (limit)
     - spells (passes)
     - first descriptor, with / without the stream
   * - 1
     - 9 cycles (9)
     - 16 (16)
     - 32,883 / 32,819, ``STREAM PASS``
   * - 2
     - 11 cycles (11)
     - 8 (8)
     - 16,517 / 16,453, ``STREAM PASS``
   * - 3
     - 13 cycles (13)
     - 6 (6)
     - 12,407 / 12,343, ``STREAM PASS``

Each spell reaches the limit exactly, so the test allows no slack at any ``ROWS``.

Partition test and the mutant draws of the release build
--------------------------------------------------------

``tests/partition.sh`` drives one ``cq_partition`` with the SRAM and clock-gate models on its own
ports and keeps its own copy of the centroid table and query buffer. Each list is compared with the
eight best local centroids of its query by score and then by lower local id, together with its
query number and last flag. ``next_ready`` must rise within 64 cycles of a load and be low five
cycles after ``pass_start``. The table holds copied centroids and centroids of all -128 and all 127,
and each buffer half holds a query of all -128 and one of all 127. The run has 47 passes:

- a batch in order, back to back, as the top runs it
- bases out of order and odd ones, with gaps, and base 15 (one list) back to back between others
- query writes into the other half that win the buffer port during the fetch, among them four
  passes that start as soon as ``next_ready`` rises while eight writes hold the fetch off after
  none to three of its reads
- a table rewritten in part between passes
- resets in the middle of a pass of 40 cycles, and of 1 and 2 cycles starting on each of the four
  dimension groups

The interface gives the partition's ``rst`` no minimum length, so a reset of one cycle must also
leave the partition as a long one does. The run covers 101,000 cycles in 0.4 s, and about a minute
with its build. It is a step of ``tests/ci.sh``.

The sign-off's mutant check was run on the build of clean run C7 with seeds 11, 12 and 13. The
partition's draws run the top's bench with the mutant in all four partitions. Each survivor below
was written into a copy of the RTL kept outside the repository and run through the test (seed 1).
The first failing line is shown for each mutant that the test catches.

.. list-table:: Survivors of the partition's draws
   :header-rows: 1
   :widths: 6 40 54

   * - Seed
     - Mutant
     - Verdict
   * - 11
     - 6: SE of bank group 3's clock gate stuck at 1
     - Equivalent, (a) below. The test passes.
   * - 11
     - 7: ``load_request_base[2]`` inverted
     - Caught: ``cycle 4222: pass 0: query 4, ...; expected query 0``. ``PARTITION FAIL: 75 errors
       in 72 lists checked``.
   * - 11
     - 11: ``u_dot_array.read_valid`` stuck at 1
     - Caught after a 1-cycle reset: ``cycle 80461: pass 36: query 5, last 0, 503:125810
       455:116653 ...; expected query 5, last 0, 502:125810 454:116653 ...``. 5 errors.
   * - 12
     - 1: ``u_dot_array.array_enable`` stuck at 1
     - Equivalent, (b). The test passes.
   * - 12
     - 6: SE of bank group 1's clock gate stuck at 1
     - Equivalent, (a). The test passes.
   * - 12
     - 8: ``u_control.list_row_valid[0]`` stuck at 1
     - Equivalent, (c). The test passes.
   * - 12
     - 25: SE of bank group 0's clock gate inverted
     - Equivalent, (a). The test passes.
   * - 12
     - 96: ``fetch_last`` stuck at 1 where it sets ``next_ready``
     - Caught: ``cycle 43048: next_ready still high after pass_start``, then ``cycle 45100: pass 19:
       query 10, last 0, 380:131290 398:117153 ...; expected query 10, last 0, 380:135931
       248:130163 ...``. 11 errors.
   * - 12
     - 105: ``last_word`` inverted where it loads ``list_row_valid``
     - Caught: ``cycle 36080: pass 14: query 15, ...; expected query 10, ...``. 5 errors.
   * - 13
     - 12: ``group_enable_next[1]`` stuck at 1
     - Equivalent, (a). The test passes.
   * - 13
     - 90: reset stuck at 0 where it clears ``stage_valid``
     - Caught after a 1-cycle reset: ``cycle 72269: pass 32: query 11, last 0, 61:121689
       458:119794 ...; expected query 11, last 0, 60:121689 457:119794 ...``. 13 errors.
   * - 13
     - 97: ``stage_valid[4]`` stuck at 1 in ``score_valid``
     - Caught after a 1-cycle reset, on the same line as 90. 16 errors.
   * - 13
     - 100: ``word_valid`` stuck at 0 in ``pass_accept``
     - Equivalent, (d). The test passes.
   * - 13
     - 103: ``last_word`` inverted where it loads ``list_row_valid``
     - The same change as 105 of seed 12, caught on the same line.

The top's bench can't see the caught ones. With mutant 7 every partition scores queries ``base ^ 4``
and labels them so, which only reorders the passes of a batch, and descriptors leave after the whole
batch is marked. Mutants 11, 90 and 97 let a word that was in the array when a reset came raise
``score_valid`` after it, which adds a candidate, so the local ids of the next pass come out one too
high. The top holds the reset for at least 32 cycles, and the array is empty long before it ends.
Mutant 96 raises ``next_ready`` after the first of the four fetch reads, and the top starts a pass
2,048 cycles after the one before, long after the fetch has ended. Mutants 105 and 103 give the
lists of a pass the row-valid bits of the pass behind it, and the top's bases are always even, so
both rows are always valid.

The equivalent mutants change nothing that a port shows for any input that the interface allows.

(a) A bank pair's clock gate held on in function mode. The pair's SRAMs then see every edge, and an
SRAM whose enable is low puts unknown data on its output. The bank select reads a bank only in the
cycle after that bank's own read, so the unknown data reaches the array only when a centroid write
takes the port from the read of a pass. The design's own RTL scores a stale word there. In a copy of
the test with centroid 500 made the best of query 2 and a write of word 5 with its own data against
the read of word 2001, the design gave ``500:255962`` and mutant 6 of seed 11 gave
``500:265288``, where the table gives ``500:369626``. The top never writes a centroid during a pass,
because a table packet waits until every earlier batch has had its last descriptor taken. In scan
mode the gates are on anyway. With mutant 25 the group-0 gate follows its enable while ``scan_en``
is high instead, and its clock reaches only banks 0 and 1, which hold no scan flop.

(b) The array's datapath clocked on every edge. Between passes it takes data that no valid bit
marks. The query operand is reloaded with the first word of a pass, the accumulator restarts at
dimension group 0, and ``score_valid`` runs on the free clock and marks only words of a pass.

(c) Row 0 of a pass holds query ``load_base``, at most 15, so its valid bit is 1 for every pass. The
bit is read only while ``send_row`` is set, which a reset clears.

(d) ``pass_accept`` follows ``pass_request`` even while words stream. The interface allows
``pass_start`` no sooner than 2,048 cycles after the one before, and that pass's counter is then on
its last word or idle, so both forms accept the same requests.

Mutant draws of the release build, top
--------------------------------------

The sign-off's mutant check draws 30 mutants of the RTL a run, and a control draw beside them. It
ran at the top with seeds 11, 12 and 13 on the build of clean run C7 (``signoff run
signoff/arad_cq.toml --only drc,mutants --seed N``), and every survivor was taken in turn. Where a port
can show the change, a test outside the locked bench now catches it. Each such test was run on the
released RTL and on a copy with that one change written in by hand, kept outside the repository.
Where the note names a line with several candidates (an adder in a loop, a bit of a packed array),
the draw's mutated netlist was read to find the one it means. The design and the locked bench were
not changed.

.. list-table:: Survivors of the top's draws on the build of run C7
   :header-rows: 1
   :widths: 10 48 42

   * - Seed, mutant
     - Change
     - Verdict
   * - 11, 8
     - ``cq_dot_array.sv:34``, the array's clock enable in partition 1 stuck at 1
     - No port shows it
   * - 11, 15
     - ``cq_registers.sv:108``, bit 21 of ``batches_out`` stuck at 0 at the increment's input
     - Caught by ``tests/registers.sh``
   * - 11, 18
     - ``cq_scheduler.sv:233``, bit 2 of the query count stuck at 0 at the adder that takes query 11
     - Caught by ``tests/descriptors.sh``
   * - 11, 25
     - ``cq_bitonic_sort8.sv:42``, bit 10 of ``stage[6]`` in the west pair's sort inverted
     - Caught by ``tests/merge.sh`` as it stands
   * - 12, 8
     - ``cq_topk_row.sv:37``, bit 7 of entry 5's id in row 1 of partition 0 inverted at the register's output
     - No port shows it
   * - 12, 12
     - ``cq_register_port.sv:76``, ``reg_ack`` cleared when it should hold
     - Caught by ``tests/register_port.sh``
   * - 12, 13
     - ``cq_dot_array.sv:51``, one ``stage_valid`` bit of partition 2 set outside reset
     - No port shows it within the reset rules
   * - 12, 29
     - ``cq_topk.sv:104``, bit 0 of entry 4's score at partition 3's list port stuck at 0
     - Caught by ``tests/descriptors.sh`` and ``tests/topk.sh``
   * - 12, 100 (control)
     - ``cq_descriptor_buffer.sv:68``, ``batch_done`` without reset
     - No port shows it
   * - 12, 106 (control)
     - ``cq_partition_control.sv:34``, partition 2 accepts a pass without looking at ``word_valid``
     - No port shows it
   * - 13, 2
     - ``cq_bitonic_sort8.sv:42``, bit 28 of ``stage[6]`` in the east pair's sort stuck at 0
     - Caught by ``tests/merge.sh`` as it stands
   * - 13, 13
     - ``cq_dot_array.sv:51``, ``read_valid`` of partition 3 set to 1 in reset
     - No port shows it within the reset rules
   * - 13, 18
     - ``cq_merge.sv:55``, bit 30 of partition 2's entry 4 stuck at 0 where the pair step of partitions 2 and 3 passes it on
     - Caught by ``tests/merge.sh`` as it stands
   * - 13, 107 (control)
     - ``cq_topk_row.sv:41``, entry 6 of row 0 in partition 0 always takes the score of entry 5
     - Caught by ``tests/topk.sh``
   * - 13, 110 (control)
     - ``cq_registers.sv:98``, bit 27 of the next ``batches_out`` stuck at 0
     - Caught by ``tests/registers.sh``

New tests
~~~~~~~~~

``tests/registers.sh`` drives ``cq_registers`` alone. Events come in bursts of random length and
density, and after each burst the four event counters are read and compared with the bench's
counts. It goes on until ``BATCHES_OUT`` has passed 4,300,000, beyond bit 22, and then checks the
error bits' write-1-to-clear and ``CLEAR``. A count of 2^32 cannot be reached from the ports, so the
last part is white-box. Each counter is forced to 2^k - 2 for one cycle, for k from 1 to 32, and
released, and three events must then read 2^k + 1, modulo 2^32. The run covers about 8 million
cycles and takes about 11 s with its build.

``tests/register_port.sh`` drives ``cq_register_port`` alone, with ``clk`` at 1.1 GHz, ``reg_clk``
at 200 MHz and a register file of 256 words on the core side. Each of 3,000 requests holds
``reg_req`` for 0 to 30 ``reg_clk`` cycles after ``reg_ack`` rises, with new fields on the port
meanwhile. It checks that ``reg_ack`` stays high until ``reg_req`` falls, that ``reg_rdata`` holds
the word that was read, and that each request is performed exactly once. The locked bench lowers
``reg_req`` as soon as it sees ``reg_ack``, which is why that survivor went unseen. The run takes
about 6 s with its build.

``tests/topk.sh`` drives ``cq_topk`` alone through 1,500 passes, with a candidate of each row every
fourth cycle, passes back to back or up to 20 cycles apart, and every query base. Each row's 512
scores are of one of six kinds: uniform, 32 close scores in a window, two to four levels, rising,
falling and the extreme values. Every list is compared in full with the eight best of its row, best
first and of equal scores the lower local id. The run takes about 8 s with its build.

``tests/descriptors.sh`` runs the top with the SRAM models and checks every descriptor in full
against the locked bench's reference model (``tb/cq_model.sv``, read as it is). After random tables
it sends nine batches whose queries are 16 - k copies of one random vector and k copies of another,
for k from 0 to 8, at random query positions, and two batches of groups of random sizes. It then
loads a ranked centroid table and sends four batches of unit queries, which take each dimension
once, so that a query's scores are the table's bytes in that dimension. In half of the dimensions
all eight probes come from one partition, among 32 neighbours with close scores. In the other half
5 to 7 centroids of one partition score one more than many others, so one score bit of those
entries moves the rank-8 boundary. ``desc_ready`` is high in 80% of the cycles, and the test fails
if any query count from 1 to 16 was never seen. The run covers about 265,000 cycles and takes about
22 s with its build.

.. list-table:: Runs on the released RTL and on the survivors, seed 1
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - Result
   * - as designed
     - ``REGISTERS PASS: 824 reads, 4357987 batches counted out from reset``
   * - 11, 15
     - ``BATCHES_OUT after 2107002 batches out reads 0x0000267a, expected 0x0020267a``, then ``REGISTERS FAIL: 111 errors in 824 reads``
   * - 11, 15, counted from reset to 1,000 only
     - ``BATCHES_OUT after 3 BATCHES_OUT events from 0x001ffffe reads 0x00000001, expected 0x00200001``, then ``REGISTERS FAIL: 76 errors in 528 reads``
   * - 13, 110
     - ``BATCHES_OUT after 3 BATCHES_OUT events from 0x07fffffe reads 0x00000001, expected 0x08000001``, then ``REGISTERS FAIL: 70 errors in 824 reads``
   * - as designed
     - ``REGISTER PORT PASS: 3000 requests, each performed once and acknowledged until reg_req fell``
   * - 12, 12
     - ``request 0: reg_ack fell 1 reg_clk cycles after it rose, with reg_req still high``, ``request 1: 2 core accesses for one request``, then ``REGISTER PORT FAIL: 48704 errors in 3000 requests``
   * - as designed
     - ``TOPK PASS: 2984 lists of 1500 passes checked``
   * - 13, 107, in the unit's row 0
     - ``pass 6, cycle 14352: falling: query 14, ... -572185:6 ...; expected ... -572187:6 ...``, then ``TOPK FAIL: 194 errors in 2984 lists checked``
   * - 12, 29, in the unit
     - ``TOPK FAIL: 1725 errors in 2984 lists checked``
   * - 12, 8, in the unit's row 1
     - ``TOPK PASS: 2984 lists of 1500 passes checked``
   * - 12, 8 inverted on the way out only, in the unit's row 1
     - ``TOPK FAIL: 1484 errors in 2984 lists checked``
   * - as designed
     - ``descriptors by query count 1 to 16: 480 32 13 17 9 8 8 16 16 8 8 8 8 8 16 8``, ``DESCRIPTORS PASS: 663 descriptors of 15 batches``
   * - 11, 18
     - ``batch 5: list 64, mask f937, count 7, ..., expected ... count 11``, then ``DESCRIPTORS FAIL: 78 errors in 663 descriptors of 15 batches``
   * - 12, 29
     - ``batch 12: list 17, mask 8000, ..., expected list 18, mask 4000, ...``, then ``DESCRIPTORS FAIL: 113 errors in 661 descriptors of 15 batches``
   * - 12, 8
     - ``DESCRIPTORS PASS: 663 descriptors of 15 batches``
   * - 12, 8 inverted on the way out only
     - ``DESCRIPTORS FAIL: 466 errors in 664 descriptors of 15 batches``
   * - 13, 107
     - ``DESCRIPTORS PASS: 663 descriptors of 15 batches``
   * - as designed
     - ``MERGE PASS: 200000 queries checked``
   * - 11, 25
     - ``MERGE FAIL: 71343 errors in 200000 queries checked, the first at query 6``
   * - 13, 2
     - ``MERGE FAIL: 2898 errors in 200000 queries checked, the first at query 7``
   * - 13, 18
     - ``MERGE FAIL: 2311 errors in 200000 queries checked, the first at query 302``

Survivor 18 of seed 11 is the adder that takes ``entry_mask[11]``, whose input holds the count of
queries 0 to 10, and bit 2 of it is set only for 4 to 7 of them. Random queries almost never send
that many to one list. Survivor 107 of seed 13 changes a partition's list only when a candidate
enters at rank 7 below a better entry and two later candidates fall between the two. That happened
for about 1% of the rows in a model of the row, too rarely for the four queries of the descriptor
test that read partition 0's row 0 in full, so the unit test carries it.

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL ties ``scan_out`` low because the chains are stitched in the layout, and with ``scan_en``
high every clock gate is open, so none of these shows in scan mode either. For each, the
descriptor test's stimulus ran on the released RTL and on the mutant, writing a trace of every cycle:
the ingress ready, the descriptor port, the four partitions' list ports, and partition 1's scores
while ``score_valid`` is high. Runs were made without resets (265,000 cycles) and with three core resets of 32 cycles, the
interface's minimum, at cycles 120,000, 180,500 and 250,700 (340,100 cycles). A mutant of one
partition was written into all four. Every trace of every mutant equalled the released RTL's, and
the runs with shorter resets below show that the traces do tell such mutants apart.

- Seed 11, 8 (clock enable of the array held at 1). The array's gated clock gets extra edges only
  when no word lies between the SRAM read and the accumulator. Every score that leaves the array is
  built from the four words of one centroid, with the accumulator restarted on the first, and the
  query operand is loaded at the first word of each pass. The top-8 lists take a score only with
  ``score_valid``, which runs on the free clock. Partition 1's accumulator differed from the
  released RTL's in 8,656 of the cycles between passes.
- Seed 12, 8 (bit 7 of entry 5's id inverted). The draw's register for ``entry_id`` has no enable,
  so its hold is a multiplexer from the output back to the input. The inverted bit therefore flips
  the stored bit in every cycle that does not write the entry, and the bit reads true an even
  number of cycles after a write. Within a pass the candidates come every fourth cycle, so entry 6
  takes entry 5 a multiple of four cycles after entry 5 was written, and row 1's list leaves two
  cycles after the last candidate. Entries filled by a pass's first candidate are written again
  before they become valid. The unit test, with 1 to 20 idle cycles between passes, passes on it,
  while the same bit inverted only on the way out fails both tests.
- Seed 12, 13 and seed 13, 13 (a ``stage_valid`` bit set outside reset, ``read_valid`` set in
  reset). ``score_valid`` also needs dimension group 3 at the last stage, and the group is the low
  bits of the word counter, which rests at 0 whenever no word streams. A group of 3 there always
  belongs to a real word, whose valid bits are set anyway, and the extra valid bits only keep the
  array's clock on. This holds once a reset has flushed the six-cycle group pipeline, which the
  interface's 32 cycles do. With ``rst_n`` low for 1 to 3 cycles in a pass the traces differ,
  down to ``s_axis_tready`` and the descriptors (seed 12, 13 at 1 to 3 or 1 to 2 cycles, as the
  ``stage_valid[3]`` or ``stage_valid[2]`` reading of the note; seed 13, 13 at 1 cycle).
- Seed 12, 100 (``batch_done`` without reset). The buffer is empty from the first cycle of a reset,
  so ``batch_done`` is 0 from the second, while its only reader, the sequencer's batch count, is
  still in reset. The traces were equal with resets of 1, 2 and 3 cycles too.
- Seed 12, 106 (a pass accepted without looking at ``word_valid``). The sequencer's pass timer
  issues ``pass_start`` at most once every 2,048 cycles, so a request reaches the partition only
  while it is idle or on its last word, where the term is 1 anyway.

Spare checks and base digests
-----------------------------

Each of the three checks that came with the spare cells was run on broken copies, kept outside the
repository, of databases and files of runs P15 and C7.

``scripts/spare_distance.py`` on copies of P15's final DEF (limit 20 um) failed in every case:

- Cluster 11 deleted (its 16 components, with the section's count mended): the worst distance to a
  cluster was 19.84 um, still inside the limit, but 15 kinds were farther than 20 um from some cell
  (``next_operand[142]`` at (75.90, 0.68) is 22.81 um from the nearest AND2): ``spare distance:
  FAIL, 15 faults``.
- The limit lowered to 15 um on the unchanged DEF: ``FAIL, 15 faults`` (AO22 at 17.38 um).
- One AO32 (``spare_4_12``) deleted from a copy of the clock stage's DEF: ``FAULT: cluster 4 lacks
  AO32``.
- The section's count left as it was after a deletion: ``FAIL, COMPONENTS section holds 24038
  statements, its header says 24054``.
- C7's final DEF, which has no spares: ``FAIL, no spare cells``.

The floorplan check (``scripts/check_floorplan.tcl``) on copies of P15's placed database, each broken
one way, stopped with ``floorplan check: N faults`` every time:

- an output connected: ``FAULT: spare_3_4 pin Y drives eco_net_1, not left open``
- an input moved off the tie net: ``FAULT: spare_5_9 pin A1 is on _00001_, not its cluster's tie net``
- a function cell on a tie net: ``FAULT: spare net spare_2_low reaches _10049_ pin B``
- a spare made movable and touchable: ``FAULT: spare_7_2 is PLACED, not fixed`` and ``FAULT: spare_7_2
  is not do-not-touch``
- the level's list of masters one inverter short: 23 faults, one for each cluster, such as ``spare
  cluster 0 lacks {} and has {INVx1_ASAP7_75t_R} beyond the level's list``

No copy with a spare flop was made, so the check's flop rule was not seen to fail.

``scripts/base_digest.py --check`` against a digest of C7's partition passed on copies of its final DEF
and GDS (374 items), also on a GDS written again by KLayout with the same content, and failed on:

- one flop moved by one site in the DEF: ``differs: instances of master SDFHx2_ASAP7_75t_L: 71
  instances in both, hash differs`` and ``base digest: FAIL, 2 of 374 items differ``
- one M2 box moved by 1 nm in the GDS: ``differs: GDS layer 20/0: 96717 shapes in both, hash differs``
- one cell placement moved by a site in the GDS: ``differs: GDS placements in cq_partition of cell
  SDFHx2_ASAP7_75t_L: 71 placements in both, hash differs``

A missing committed digest, a digest without a key, a DEF cut short and a GDS cut short each stop it
with exit code 2. The top's digest took 35 to 42 s on C7's files (2,554,254 instances).

Register map revision 2
-----------------------

Revision 2 comes with its own tests in ``eco/revision2.patch``: the bench run ``errors`` and the
revision-2 part of ``tests/registers.sh``. ``make eco-bench`` runs every bench run, the register unit
test and the four-state run on the patched copy. ``make eco-bench-base`` runs the new bench run and
the unit test, from the patched testbench, on the revision-1 RTL. A third copy, kept outside the
repository, has the revision-2 RTL with ``CLEAR[1]`` winning over a new error in its cycle
(``error <= '0`` in place of ``error <= error_event``).

The unit test drives each case in its exact cycle. The bench cannot choose the ``clk`` cycle of a
register write, because the request crosses from ``reg_clk``, so the run offers the beat that raises
the error 0 to 23 core cycles after a ``reg_clk`` edge one period ahead of the request, up to three
times over, and reads ``MALFORMED`` and ``ERROR`` after each write of ``CLEAR`` = 3. The counter clear
marks the write's cycle, since an error in that cycle is not counted but keeps its bit. On revision 2
every kind of error showed all three outcomes (before, in and after the write's cycle) in the first
round, with the bit first kept at offset 13. The copy in which the clear wins kept the bit only from
offset 14 and never showed the same-cycle outcome in three rounds.

.. list-table:: Revision-2 tests, bench seed 1, unit test seed 1
   :header-rows: 1
   :widths: 18 41 41

   * - RTL
     - Bench run ``errors``
     - ``tests/registers.sh``
   * - revision 2
     - ``PASS  test=errors``, with the other ten runs passing
     - ``REGISTERS PASS: 929 reads, 4357987 batches counted out from reset``
   * - revision 1
     - ``BENCH FAIL at cycle 112: ID (0x00) reads 0x43510001, expected 0x43510002``, then ``STATUS with the error bit of a short packet alone (0x02) reads 0x00000000, expected 0x00000040`` and 18 more, stopping at 20
     - ``ID reads 0x43510001 in the first cycle after reset, expected 0x43510002``, then ``REGISTERS FAIL: 27 errors in 633 reads`` (20,000 events)
   * - revision 2, ``CLEAR[1]`` winning over a new error
     - ``BENCH FAIL at cycle 19721: CLEAR = 3 across the error of a short packet: outcomes seen before 1, same cycle 0, after 1``, and the same for the long packet and the unknown kind
     - ``ERROR after CLEAR[1] with error 0 in its cycle reads 0x00000000, expected 0x00000001``, then ``REGISTERS FAIL: 12 errors in 633 reads`` (20,000 events)

Revision 1 against the revision-2 tests, and the base gate
----------------------------------------------------------

``make eco-bench-revision1`` is the form of ``eco-bench-base`` that ``make signoff`` runs. It passes
only when revision 1 builds and runs and misses every new check on a check of its own: each new
bench run must end in ``BENCH FAIL`` and the unit test must report errors in its reads. On the
revision-1 RTL it passed (``REGISTERS FAIL: 27 errors in 633 reads`` and ``BENCH FAIL`` in the run
``errors``). With the revision-2 ``cq_registers.sv`` copied over the revision-1 RTL in the build
folder it failed, as it must:

.. code-block:: text

   eco-bench-revision1: 0 of 1 new bench runs fail on a check of their own on revision 1

The change is built only from the released base. ``eco-top`` needs ``build/eco/base_digest.ok``,
which ``make check-digest`` writes when both levels' rebuilt bases match ``signoff/base``. With one
register port flop of the top's final DEF moved by one site (0.054 um) on the build of clean run
C8, ``make eco-top`` stopped before the change:

.. code-block:: text

   base digest: PASS, all 392 items match signoff/base/cq_partition.digest.json
   differs: instances.sha256: hash differs
   differs: instances of master SDFHx1_ASAP7_75t_L: 4053 instances in both, hash differs
   base digest: FAIL, 2 of 669 items differ from signoff/base/arad_cq.digest.json
   make: *** [eco.mk:103: build/eco/base_digest.ok] Error 2

With the DEF restored, the same target passed the gate and built the change.
