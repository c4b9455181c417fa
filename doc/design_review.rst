ARAD-CQ design review
=====================

The plan was reviewed against the requirements before design work started,
and again later from the plan alone. Each row gives the failing case that
was found, its severity, what the design does about it and the test or run
that shows it. Bench runs are named as in the bench's run list, and layout
runs as in the runs table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A 155 um partition leaves about 5.3 um for each of four pin channels, against about 270 nets at a channel's mouth.
     - serious
     - Channels of at least 10 um, partition about 175 x 140 um, utilization counted outside macros, halos and channels. The query buffer sits where no channel opens onto it.
     - floorplan check (channel widths, aspect, utilization); partition routing runs A to H and J to L in the runs table, routed without violations
   * - R2
     - The top's east column stacks 334.6 um of SRAM in a 237 um tall top.
     - serious
     - Two columns, the descriptor SRAM beside the stacked mask tables, top about 785 x 262 um.
     - top floorplan and placement (macros inside the die, legal, no overlap)
   * - R3
     - A grid fed at points drops 2.7% against a 1.5% share at the top.
     - serious
     - Shares of 0.5% (partition) and 2.0% (top); the top fed over a recorded bump pattern of at most 50 um per rail.
     - sign-off IR drop: partition 0.46% on VDD and 0.45% on VSS (last whole run on M); top 1.19% and 1.20% in its second whole run, with the partitions' load (see S2)
   * - R4
     - Mask tables hold random data after power-up, reset and scan, so batch 0 ORs onto garbage; the kit's models OR their writes.
     - serious
     - 256 word flags per table in flops with a synchronous reset; an unflagged word reads as zero; the walker visits flagged words only. The project's SRAM models overwrite and start random.
     - every bench run (random SRAM contents); core_reset (reset in mid-walk); the four-state run of the simulator
   * - R5
     - With ``desc_ready`` low for over a batch, the probes of batch b+2 find no free table.
     - serious
     - The first pass of batch k+1 starts only when the walk of batch k-1 has ended; tables swap when marking of k is done and the walk of k-1 has ended.
     - backpressure (``desc_ready`` low for 20,500 cycles, every descriptor checked)
   * - R6
     - Eight probes a cycle against one read-modify-write every two cycles lose 15 of 16 probes.
     - serious
     - A probe queue of 8 x ``ROWS`` entries, two cycles a probe, each write before the next read.
     - probes (probes in eight different mask words, and two queries in one word)
   * - R7
     - A 33-bit key makes equal scores of two partitions identical.
     - serious
     - The band register adds the partition number; compares use {score, inverted global id}, 35 bits.
     - probes (all-zero query, centroids repeated across partitions)
   * - R8
     - At ``ROWS`` = 3 the last pass carries one query, and the spare rows would mark lists.
     - minor
     - A valid bit per row; an invalid row gives no list.
     - bench at ``ROWS`` = 3 run on a local copy of the package (not in the shipped run list, since the bench may not override parameters)
   * - R9
     - The write bus for batch b+1 meets the operand fetch for batch b on the single-port query buffer.
     - minor
     - Query writes win and the fetch retries; a pass starts only once all four partitions hold their operands. Committed batches bound the writes, but dropped query packets can write every cycle, so a fetch that has waited 64 cycles holds the ingress's query writes until it is complete.
     - probes (batch b+1 streamed during every pass of batch b); ``tests/query_stream.sh`` (a batch followed by 32,768 one-beat short query packets)
   * - R10
     - Back-to-back macro pairs abut, and a checker of standard cells alone passes that.
     - minor
     - Macros and partitions keep at least one site on each side; the rule checker uses the same selection.
     - rule checker, seen to fail on a layout with two abutting macros
   * - R11
     - The plan gave the SRAM clock to output the wrong way round.
     - minor
     - Text corrected: 218 ps in the Liberty, 240 ps derated; the budget still holds.
     - placed timing of the bank-select path at SS
   * - R12
     - The merge network alone is about 11,000 cells, so the top exceeds 14,000.
     - minor
     - No change to the design; sizes are corrected in the plan from the measured counts.
     - first synthesis and placement cell counts in the runs table
   * - R13
     - SRAM inputs need 50 ps of hold; buffering every input is thousands of cells.
     - minor
     - Shared write and address buses per bank group; hold buffers counted at first placement.
     - hold-buffer estimate at the SRAM inputs at placement and the count after routing (sizing record of the runs)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A batch's first pass can start before the partitions have fetched its operands, when the next batch's writes hold the query buffer's port.
     - serious
     - Each partition raises ``next_ready`` once its operands are in their registers, and the sequencer starts a pass only when all four are high.
     - back_to_back (batches from idle with no gap, and batches that land a few cycles before the running batch's last pass ends), probes and workload; back_to_back and workload fail with the sequencer's wait for ``next_ready`` removed
   * - S2
     - The top's IR analysis sees no load for the four partitions.
     - serious
     - Each partition counts at the top with the power of its own sign-off run on the sustained workload (45.4 mW), which the sign-off tool does for a hardened block once that run passes.
     - the top's first whole run counted 32.7 mW in all, because the partition's run had not yet passed; the second, after the partition's run passed, counted each partition at 45.39 mW (214 mW in all) and dropped 1.19% on VDD and 1.20% on VSS
   * - S3
     - A bank-group clock that arrives late through its gate makes hold at the SRAM inputs worse.
     - serious
     - After the tree is built, each SRAM is clocked from a buffer beside its clock pin, fed from above the leaf buffers or straight from its bank group's gate, so it is clocked 8 to 80 ps before the registers that drive its inputs. Hold buffers mend the remainder.
     - SRAM clock report of the finish stage (arrival against the driving registers, slew, hold buffers at the inputs) and the sizing record of the runs: 28 hold buffers in run M, all at the query buffer, none at the top
   * - S4
     - A core reset alone while ``reg_req`` is still high repeats an acknowledged write.
     - serious
     - The front end drops its crossing request once the acknowledge arrives and keeps ``reg_ack`` high itself until ``reg_req`` falls; the core reset's minimum length covers the round trip.
     - reset_sweep (a core reset started in each cycle of a register access)

Floorplan review
----------------

The partition's floorplan moved the query buffer to the south-east corner and
narrowed the pin channels (runs P5 and P6). The change was reviewed from the
requirements and the plan before it was adopted. Floorplan P9, which stands
the buffer on the south edge, narrows the channels to 6.5 um and keeps cells
out from under the channels' mouths (runs P7 to P10), was reviewed the same
way against its routed databases and draft records before its clean run
(rows F5 to F7). That review also measured the tap distance once the taps
under the keep-outs were gone: the farthest cell is 24.8 um from a tap of
either of its wells, within the 30 um rule, and every row segment that holds
cells keeps an end cap at both ends.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The starting utilization is 39% against the 53% of the requirements.
     - serious
     - None found. At 53% the south band is about 45 um tall, less than the upright buffer with its keep-outs, and a turned buffer faces its 523 pins into a 12 um strip. Listed as open with the figure and cause of the floorplan in use (41.5%, P9).
     - target check (utilization); runs P1 to P10
   * - F2
     - The outline (23,004 um2 in P6) is over the goal of 22,400 um2. At a width of 162.6 um the goal leaves 4.9 um for the strip where pair 3's 300 nets turn, which need at least 7 um at full use.
     - moderate
     - Fixed by floorplan P9: 160.2 x 139.6 um (22,365 um2), with 6.5 um channels, the buffer on the south edge and 7.7 um to turn.
     - sign-off goal ``die_area_um2`` (passes in clean run C5); runs P5 to P10
   * - F3
     - The floorplan check in CI fails on P5: a channel opens onto the buffer, and the utilization is under target with no height floor that explains it.
     - serious
     - The check lets a channel open onto a macro only across the level's turning strip between the two keep-outs, and counts the buffer, its keep-outs and that strip as a floor of the height.
     - floorplan check: passes on P6, fails on P3's placement (channel opens onto the buffer with -0.12 um to turn in)
   * - F4
     - The scripts' comments call P5 an attempt at 53%, and the check's lower channel limit falls to 6 um for every attempt.
     - minor
     - Comments corrected. 6 um is close to the full-use width of the busiest mouth (6.3 um) and is the narrowest any attempt uses.
     - floorplan check (channel widths)
   * - F5
     - The pending list still carries P6's outline row (23,004 um2), though P9's 22,365 um2 meets the goal, and the top's levels row gives the unmet goal as its reason.
     - moderate
     - Both rows removed, and the utilization row carries P9's 41.5%.
     - sign-off runs of clean run C5 (no failed item left under a row)
   * - F6
     - The integration notes give T13's outline, partition pitch, strap count, bump positions and clock and reset pin positions, while the committed pin map and bump feed points are T15's (for example ``clk`` at 298.384 um on M7 against 295.980 um on M5 in the DEF).
     - moderate
     - The notes are rewritten from T15 and the sign-off runs of C5.
     - ``make check-bumps``; pin map generated from the same DEF
   * - F7
     - The P8 record quotes the router's first pass (38 violations, 31.6 minutes) where its second pass left 20, over 44 minutes in all, and places every short within the band's edge where one stands 3.3 um up a channel.
     - minor
     - Record corrected from the route log and its DRC report.
     - runs/partition_floorplan.rst against P8's route log

Area review of the top
----------------------

The top had 31,506 placed cells of its own (run T15) against a first estimate
of 14,000, and flat synthesis gives no count per unit. A synthesis that keeps
each unit's hierarchy (``make units-top``) counted them, and each unit's
registers and operators were set against what the interface specification
makes it hold (plan, Budgets). A change found here passes the RTL freeze as
a review finding. The locked bench is the bar for each one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - The final merge sorts each query's eight probes with three half-cleaner levels, 12 compare-exchanges on 35-bit keys and a 280-bit stage register. The probes are a set: the marker ORs each one into its list's mask and descriptors leave in list order, so no port shows their order.
     - moderate
     - The final merge keeps its first level alone, which leaves the eight best keys of the two sorted pair lists, and registers their ids. One cycle of latency goes with it.
     - every run of the locked bench (``probes`` and ``ranks`` among them); ``tests/latency.sh``; run T16
   * - A2
     - Each list is registered as it leaves its partition and again, whole, in the merge band (1,056 bits), and the band's paths had 379 to 423 ps of placed slack (run S0). The band is still needed: without it the pair merges miss by 27.5 ps after the clock tree (run S4).
     - moderate
     - The first level of each pair merge, one 34-bit select per entry, moves ahead of the band, which then holds each pair's eight best (544 bits), and one of the pair merges' two stages goes. With A1 the merge network falls from 2,542 to 1,194 registers and from 11,131 to 7,321 cells at synthesis, and the latency from 15 to 13 cycles.
     - as A1; run T16, whose worst setup paths (+16.4 ps at the finish stage) are two compare levels into the last stage
   * - A3
     - The write bus has a 269-bit stage for each partition (1,085 registers), while the placer puts the stages near the ingress and not under their partitions. With two stages every path keeps 91.6 ps on routed wires (run S1); with one the wires to partition 3 run 398 um and miss by 60.5 ps (run S2).
     - moderate
     - Two stages, the first driving partitions 0 and 1 and the second 2 and 3: 542 registers fewer. The sequencer's commit delay, which waits for a batch's last query row to land, follows the shorter bus from 6 cycles to 3. The delay cannot be observed at the ports. The load command is registered in the sequencer and at the partition's pins, so a batch's first fetch comes the delay plus 2 cycles after its last row has landed, and the bench passes with 1 and 2 as well. A white-box test of the order at each partition's query buffer (``tests/commit_order.sh``) finds a smallest margin of 5 cycles at 3, 4 at 2 and 3 at 1. It passes at all three and does not tell them apart. It fails on a copy of the RTL whose first load of a batch does not wait for the commit.
     - every run of the locked bench; ``tests/commit_order.sh``, its runs at delays 1 to 3 and on three faults (Checks); run T16
   * - A4
     - The ingress registers its decoded beat (271 bits) right before write-bus stage 0, although the skid-buffer head, the decode and stage 0 lie within about 100 um of each other.
     - minor
     - The write bus takes the decoded beat from the head. 234 ps of slack after the clock tree without the register (run S3).
     - every run of the locked bench; run T16
   * - A5
     - The scheduler registers descriptor-table writes again (51 bits) after the ingress's table register, and the placer keeps that copy 454 um from the descriptor SRAM, next to the ingress.
     - minor
     - The SRAM takes the ingress's table register. 120.5 ps of slack after the clock tree without the copy (run S5).
     - every run of the locked bench (``malformed`` and ``back_to_back`` load descriptor tables); run T16
   * - A6
     - Pure delay registers: the sequencer's copy of the batch tag and number (24 bits), the top's reset register for each partition (4) and the sequencer's ``pass_last`` for each partition (4). Each partition registers its reset and ``pass_last`` again at its pins, and the tag, number and ``next_last`` hold across the cycle that they would delay.
     - minor
     - Removed: 32 registers. The slowest of these paths keeps 169 ps after the clock tree without them (run S5).
     - every run of the locked bench, ``core_reset`` and ``reset_sweep`` among them; run T16
   * - A7
     - Stages that the placed slack keeps: the merge band (A2), two write-bus stages (A3), the registered descriptor-port events in the register block (3 bits, 36.2 ps after the clock tree from ``desc_ready`` without them, against 210.6 ps with them), the sequencer's registered ``next_ready`` of each partition (4 bits, 45.6 ps on routed wires without it), and the core reset's register after the synchronizer, whose last flop then drives that register alone.
     - none
     - Kept, each with its figure.
     - runs S0 to S5 (Register stages of the top)
   * - A8
     - The top's paths into the partitions took far more than the 300 ps that the partition's SDC gave them: on run T16 at SS the write data reached partition 0's pins 891 ps after the clock edge at its ``clk`` pin (686 ps from the reference register), and the list outputs needed up to 701 ps of the top where the budget gave 500. The partition was signed off against budgets that the top did not keep, and only the views, as they happened to be built, covered it.
     - moderate
     - The budgets now describe the top (Partition port budgets). Each port group's late budget is the top's need over runs T16 and T17 plus 30 ps (write bus 720 ps, controls 675, scan in 400, list outputs 740, scan out 325), and each input group's early budget the need less 10 ps. The outputs keep an early budget of 0, which the top meets because its layout times the partition by budget views. The partition was closed again against them (run P14) and the top rebuilt on it (run T21). ``make check-budgets`` fails on any instance pin outside its budget.
     - ``make check-budgets`` in clean run C7; its runs on C6 with the old budgets and on a hand-off SDC with one budget lowered by 10 ps (Partition port budgets)
   * - A9
     - A mutant that inverts bit 3 of one compare operand in the sort of the west pair survives the locked bench. It shows only when two keys tie on score and partition and differ in the low bits of their local ids, at list positions that the bench's lists do not reach.
     - minor
     - A unit test of the merge network (``tests/merge.sh``) drives such ties and catches that mutant. The locked bench is not changed.
     - ``tests/merge.sh``, its run on the mutant and on a second fault (Checks)

Change readiness
----------------

The plan's spare cells and the way a metal-only change is built were
reviewed from the requirements and the plan before the spares went in.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A spare flop with its clock pin on a tie cell is an unclocked register. The flow's constraint check stops global placement, and sign-off's constrained check needs a clean ``check_setup``.
     - serious
     - The plan keeps no spare flops and says why (Spare cells). Every spare is a gate or a tie cell.
     - global placement of runs P15 and T22 with spares, and sign-off's constrained check at both levels (runs P15 and T22, and the clean run of release 1.4)
   * - E2
     - The project's floorplan and scan check finds every flop off a chain or with its scan enable off ``scan_en``, so a spare flop off the chains would fail it in CI.
     - serious
     - No spare flops. The check learns the spares' rules by name: every input on its cluster's tie net, every output open, the tie net loading only its own cluster, fixed, do-not-touch, no flop, and each cluster holding the level's list of masters.
     - the floorplan check on the databases of P15 and T22, and its failures on copies with one spare's output on a net, one input off the tie net, a function cell on a tie net, one spare movable, and a cluster short of a kind (Checks)
   * - E4
     - The frozen table of a later metal-only change compares it with the base as rebuilt in the same run, so a rebuild that differs from the released base still passes, and the new metal would not fit the base masks already made.
     - serious
     - Each released base has a committed digest (every instance with master, place and orientation, and a hash of each GDS layer and of the cell placements), written by ``make digest-partition`` and ``digest-top``. ``make check-digest`` fails unless the rebuilt base matches.
     - ``scripts/base_digest.py`` seen to fail on a partition with one cell moved by one site, one shape moved by 1 nm, and one cell placement of the GDS moved, and ``make eco-top`` seen to stop on a top with one flop moved by one site (Checks); the digests of release 1.4, which the clean run of release 1.5 (run C9) matched
   * - E5
     - A 'tool:' row for a spare item leaves the verdict open, and ``--release`` admits no open row, so no release could pass.
     - serious
     - Spares pass every sign-off check at both levels with no entry and no open row. No spare kind needed leaving out.
     - sign-off of P15 and T22, ``signoff run --release`` at both levels for release 1.4 (run C8), and at the partition, the base and the change for release 1.5 (run C9)
   * - E7
     - ``make signoff`` ran sign-off with ``--record``, so ``record`` was rewritten by every run and could not fail on a clean rebuild.
     - minor
     - ``make signoff`` compares with the committed figures. ``make record`` runs both levels with ``--record``, and a release commits the figures of its own build.
     - the record check of the clean run of release 1.4

Register map revision 2
-----------------------

Release 1.5 changes the top's register map to revision 2 (interface
specification, Revision 2) as a metal-only change on the base of release
1.4. The change was reviewed from the requirements and the plan before its
RTL and tests were written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E3
     - With revision 2 written into ``rtl/`` and ``tb/``, ``make signoff`` on the 1.5 commit synthesizes a revision-2 base. The change then has nothing left to make, and the base of 1.4 can no longer be rebuilt.
     - serious
     - ``rtl/``, ``tb/``, ``tests/`` and the base's scripts stay at revision 1. Revision 2 is ``eco/revision2.patch``, which ``make eco-rtl`` applies to a copy in the build folder, and the change gets its own sign-off configuration.
     - ``make eco-bench`` on the patched copy; ``make signoff``, whose steps rebuild the base, check it against the digests of 1.4 and then build the change and run its own sign-off (``eco.mk``); the clean run of release 1.5 (run C9), whose base matched the digests of 1.4 and whose change passed its sign-off under ``--release``
   * - E6
     - Tests were asked for a ``CLEAR`` write and an ``ERROR`` write in one cycle, which the register port never makes, since a handshake makes one access.
     - minor
     - The interface states that the two never meet. The cases that can occur are tested: ``CLEAR[1]`` and ``CLEAR`` = 3 with a new error of each kind in their cycle, and an ``ERROR`` write with a new error in its cycle.
     - bench run ``errors`` (``CLEAR`` = 3 swept across an error of each kind, which the counter clear places in the write's cycle, and an access in the first cycle after each reset) and ``tests/registers.sh`` (each case in its exact cycle), both by ``make eco-bench``, and both seen to fail on revision 1 (``make eco-bench-base``) and on a copy in which ``CLEAR[1]`` wins over the error (Checks)
   * - E8
     - The paths through the ``CLEAR[1]`` decode and the ``ID`` read start at the register port's held address and data on ``reg_clk``, which the SDC bounds by a 909 ps maximum delay, so they have no ``clk`` setup slack to report.
     - minor
     - The change's timing gives ``clk`` paths as setup slack at 909 ps and the held-data paths as margin against their maximum delay, at SS, TT and FF in both modes, for the base and the change.
     - ``make eco-timing`` and the table in Register map revision 2 as a metal-only change (the ECO record)

Mutants left standing
---------------------

The mutant draws of both levels leave survivors that no stimulus can
expose, because they change nothing at the ports. The top's draw once left
a score bit after level 2 of the final merge, whose levels 3 and 4 only
sorted the probes. That mutant went with those levels (row A1). The top's
draw now leaves one in the sort of the west pair, which a port can show and
the locked bench does not reach (row A9). Three further draws at each level on
the release 1.3 build left 29 survivors in all. The unit tests catch the 16
that a port can show, and the other 13 are recorded with the reason that no
port shows them (Checks seen to fail, Mutant draws of the release build).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Mutant
     - Level
     - Why no port shows it
   * - Clock enable of a centroid bank pair held at 1
     - both
     - The pair is clocked in idle cycles with its chip enable low. The bank
       select only passes on the bank that was read in the cycle before, so
       the extra read data is never used. It costs power only.
   * - Row-valid sum ``load_base + r`` with a constant bit inverted
     - partition
     - At ``ROWS`` = 2 the sequencer loads bases 0, 2, ..., 14 only, for which
       both sums stay below 16.
