Sign-off runs
=============

Each level's figures stand in ``runs/signoff.csv``, written by the sign-off runs themselves
(``--record``), and clean run C8 matched them. The sections below record the first whole runs, which
found most of the faults, and then the clean-build runs.

Partition
---------

In the first whole run, on run M before its ECO, every layout check stopped on the DEF, whose soft
and partial blockage DEF cannot state; the finish stage now writes the final DEF without it. The
second run, stopped by hand when its database was replaced, failed in two classes: five ports met
logic with no buffer (``load_start``, ``pass_start``, ``wr_centroid``, ``wr_query``, ``scan_out[0]``),
and hold at SS missed by 2.4 ps at two scan inputs. The ECO stage (port buffers, hold repair with a
6 ps margin) followed. The third run, on the final database of run M, passed every check but
``record``, which needs the committed figures. The last run, with
``--record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 62 of the die's 306 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cq_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Partition, last whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, function mode
     - +17.2 ps, ``u_dot_array/g_row[0].u_row.product[3][1]`` to ``partial[0][16]``
   * - Hold at SS, the worst corner for hold here
     - +0.6 ps, ``wr_data[26]`` to ``write_data[26]``
   * - Port skew at SS
     - 14.7 ps of the 45.5 ps allowed, 537 port registers
   * - Clock slew at the registers (TT)
     - 33.4 ps of 60 ps
   * - Static IR drop
     - VDD 0.46%, VSS 0.45% (the partition's share is 0.5%)
   * - Power on the sustained workload at TT
     - 45.4 mW, of which 31.1 mW in the SRAMs
   * - Cells
     - 23,118 placed, 17,261 at synthesis
   * - Router and deck violations
     - 0 and 0 (17,540 markers in rules that stock blocks also break, which are not judged)

Hold at SS on the write-data inputs has 0.6 ps to spare. The flat timing of the top, which takes
these inputs from real top registers, gives +8.3 ps of hold at FF.

Top
---

The first whole run of the top, on run T7 before its port buffers for the resets, was stopped by
hand after 4,236 s, once the top had been rebuilt under it; its later checks (routing, clocks, SDC,
exceptions, levels, record) did not run. What it reported:

- crossings failed: the register handshake had no ``[[crossing]]`` entry (2,241 crossings). The
  request, acknowledge and core-ready levels are now listed as synchronizers and the held address,
  write data and read data as qualified data.
- electrical failed: ``rst_n`` and ``reg_rst_n`` reach their synchronizers' first flops with no
  buffer. The ECO now buffers ports that meet a flop.
- ir passed at 1.18% on VDD, but on 32.7 mW: the partitions' power was missing, as the review case
  S2 foresaw. The tool counts a hardened block with the power of its own whole run only once that
  run passes, and the partition's had not yet passed.
- Every other check that ran passed: size, structure, design, rtl, bench, coverage, equiv,
  gatesim, mutants, lvs, placement, drc, power, grid, macros, parasitics, slack and corners.

The second whole run, on the final database of run T7 with the reset ports buffered and the
crossing entries in place, counted each partition with the 45.39 mW of its own passing run::

    PASS  crossings    6 of 6 items passed
    PASS  power        4 of 4 items passed
            note: each cq_partition counts with the 45.39 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

Its IR analysis saw 214 mW and a static drop of 1.19% on VDD and 1.20% on VSS, against the top's
share of 2.0%; with the partition's 0.46% the two levels add to 1.66% of the 2.5% allowed.
The run ended::

    PASS  routing      5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS arad_cq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, second whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst corner
     - +18.4 ps
   * - Hold, worst corner
     - +8.2 ps
   * - Port skew
     - 5.5 ps
   * - Clock slew at the registers
     - 27.7 ps
   * - Power on the workload, partitions included
     - 214.3 mW
   * - Static IR drop
     - 1.20% (share 2.0%)
   * - Cells of the top's own
     - 32,135 placed

The run took 81 minutes on 8 threads, most of it in the routing, DRC and timing audits.

Clean-build runs
----------------

Run C1 was ``make signoff`` from a clean clone of commit a5820c7 (runs M and T7) with an empty
build. It rebuilt both levels to the same figures and gave SIGNOFF OPEN at both levels, each on its
listed item alone (the partition's outline goal, the top's levels item).

Run C2 was ``make signoff`` from a clean clone of commit 2ae93a6 (floorplan P6, runs R2 and T12),
whose figures now stand in ``runs/signoff.csv``. Every step of the flow, the hand-off read-back,
the bump check, flat timing, scan shift, latency and the four-state run passed. The verdicts::

    SIGNOFF OPEN cq_partition (not signed off): 26 passed; open: goals
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.0476 % (at most 2), 14.3 mV at u_partition1 (211.604, 144.32)
            fail drop/VSS: 3.6894 % (at most 2), 25.8 mV at u_scheduler.g_mask_table[0].u_mask_table.u_macro
    SIGNOFF FAIL arad_cq (not signed off): 26 passed; failed: ir; open: levels

The partition: setup +41.1 ps and hold +14.7 ps at SS (+7.7 ps at FF), drop 0.31%, 45.1 mW, no
DRC marker. The top: setup +35.7 ps, hold +7.9 ps, 213.1 mW. Its drop was fed for the first time at
the bump pattern of the plan instead of over every M9 strap, and misses the top's 2.0% share on
both rails; the item is listed open. Flat timing of C2: +24.8 ps setup at SS and +7.8 ps hold at
FF in function mode.

Run C3 was ``make signoff`` from a clean clone of commit 59053c1 (floorplan P6, runs R2 and T13),
with the top's new M8 and M9 mesh and bump pattern (Top power grid: static drop at the bump
pattern). It took 113 minutes on 8 threads, 81 of them in the top's sign-off. Every step of the
flow, the hand-off read-back, the bump check, flat timing, scan shift, latency and the four-state
run passed. The verdicts::

    OPEN  goals        0 of 1 items passed
            fail die_area_um2: 23004 (at most 22400) [open: ...]
    SIGNOFF OPEN cq_partition (not signed off): 26 passed; open: goals

    PASS  ir           2 of 2 items passed, 4330 s
            note: static, with ideal supplies: VDD at the 475 points of power.sources; VSS at the 475 points of power.sources
    OPEN  levels       0 of 1 items passed, 0 s
            fail cq_partition: build/signoff/cq_partition/report.json says OPEN [open: ...]
    SIGNOFF OPEN arad_cq (not signed off): 27 passed; open: levels

The target check failed on the partition's starting utilization alone, as listed. The partition's
figures equal those of C2. The top: setup +39.0 ps and hold +7.9 ps at the worst corners,
213.1 mW, static drop 1.38% on ``VDD`` and 1.32% on ``VSS`` at partition 1's supply pins (share
2.0%), and no judged DRC marker (170,251 markers in 13 rules that stock blocks also break, on 370
of the die's 1,850 windows). Flat timing of C3: +31.0 ps setup at SS and +7.8 ps hold at FF in
function mode.

Run T14, after release 1.0, changed only the top's clock trunks. Its whole top sign-off, in the
working build with the partition of C3, ended::

    SIGNOFF OPEN arad_cq (not signed off): 28 passed; open: levels

Setup +29.4 ps and hold +8.2 ps at the worst corners. Its power and drop checks ran without the
partitions' loads (32.6 mW in all, 0.81% and 0.97% of drop), because the partition's report in that
build was copied from C3 and not counted, so T14's drop with the partitions loaded is not measured.
Its grid is that of T13.

Run C4 was ``make signoff`` from a clean clone of commit e513419 (floorplan P6, runs R2 and T14),
112 minutes on 8 threads, so that T14's drop was measured with the partitions' loads. Every step
passed but the two sign-off runs and the target check (utilization 42.9% final), as in C3. The
partition's figures equal C3's. The top gave SIGNOFF OPEN on its levels item alone, with setup
+29.4 ps and hold +8.2 ps, 213.1 mW, and a static drop of 1.38% on ``VDD`` and 1.32% on ``VSS``
at partition 1's supply pins: the trunk spacing left the drop as it was. Flat timing: +18.0 ps of
setup at SS and +8.3 ps of hold at FF in function mode.

Run C5 was ``make signoff`` from a clean clone of commit abd39ae (floorplan P9, runs P9 and T15),
102 minutes on 7 threads, 79 of them in the top's sign-off. The clone was taken at 11e24e9 and
brought to abd39ae, which changes only ``signoff/pending``, before either sign-off run started.
Every step of the flow, the hand-off read-back, the bump check, flat timing, scan shift, latency
and the four-state run passed; the target check missed the partition's starting utilization alone
(45.9% of the free area on the final database, 41.5% at placement). The verdicts::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS cq_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    PASS  ir           2 of 2 items passed, 4516 s
            note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 450 points of power.sources
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS arad_cq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Run C5
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, worst corner (SS)
     - +29.3 ps
     - +34.9 ps
   * - Hold, worst corner (FF)
     - +6.0 ps
     - +3.7 ps, ``desc_ready`` to ``u_registers.desc_stalled``
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.31% and 0.29%
     - 1.18% and 1.36% (partitions 1 and 0)
   * - Power on the workload at TT
     - 45.1 mW
     - 212.9 mW, each partition at 45.07 mW
   * - Outline
     - 22,365 um2 (goal 22,400)
     - 174,628 um2 (goal 205,000)
   * - Placed cells
     - 21,926
     - 31,506
   * - Mutants caught
     - 28 of 30
     - 28 of 30
   * - Deck markers in rules that stock blocks also break (not judged)
     - 15,432 on 48 of 238 windows
     - 164,005 on 365 of 1,825 windows

The top's sign-off times the partitions by their Liberty views. Flat timing of C5 with the
partitions' own netlists and parasitics gives +25.2 ps of setup at SS and +7.1 ps of hold at FF
in function mode. ``--release`` on the same build gave SIGNOFF PASS at both levels (Releases).

Run C6 was ``make signoff`` from a clean clone of commit 206be1c (runs P9 and T16, the top's RTL
after the area review), 80 minutes on 8 threads, 58 of them in the top's sign-off. Every step of
the flow, the hand-off read-back, the bump check, flat timing, scan shift, latency and the
four-state run passed; the target check missed the partition's starting utilization alone (45.9%
of the free area on the final database, 41.5% at placement), as in C5. The partition's layout and
figures equal C5's. The verdicts::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS cq_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    PASS  ir           2 of 2 items passed, 2682 s
            note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 450 points of power.sources
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS arad_cq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: The top before and after the area review, runs C5 (T15) and C6 (T16)
   :header-rows: 1

   * - Figure
     - C5
     - C6
   * - Cells at synthesis (flat netlist of the sign-off run)
     - 25,241
     - 19,568
   * - Registers
     - 7,118
     - 4,871
   * - Placed cells
     - 31,506
     - 26,629
   * - Cell area of the top's own cells
     - 4,950.7 um2
     - 3,927.9 um2
   * - Power on the workload at TT, in all
     - 212.9 mW
     - 208.4 mW
   * - Power of the top's own cells (all less the partitions and SRAMs)
     - 15.3 mW
     - 10.9 mW
   * - Setup at sign-off, worst corner (SS)
     - +34.9 ps
     - +30.1 ps, ``u_partition0/list_data[108]`` to ``u_merge.band[104]``
   * - Hold at sign-off, worst corner (FF)
     - +3.7 ps, ``desc_ready`` to ``u_registers.desc_stalled``
     - +8.6 ps, a scan path inside the pair sort of the east pair
   * - Flat timing, setup at SS and hold at FF
     - +25.2 ps and +7.1 ps
     - +14.5 ps and +8.5 ps
   * - SLVT share of the top's cells
     - 18.7%
     - 15.3%
   * - Latency, last centroid word to merged probes
     - 15 cycles
     - 13 cycles
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.18% and 1.36%
     - 1.18% and 1.36%
   * - Mutants caught at the top
     - 28 of 30
     - 28 of 30
   * - Deck markers in rules that stock blocks also break (not judged)
     - 164,005 on 365 of 1,825 windows
     - 159,831 on 365 of 1,825 windows

The partitions and SRAMs draw 197.6 mW of both totals, so the top's own cells lose 29% of their
power. Flat timing's worst setup path runs from ``desc_ready`` into the second entry of the
descriptor buffer (+14.5 ps), a path inside the top that the sign-off run times with more than its
worst +30.1 ps. The next section traces the gap. The top's two mutant survivors are the centroid
bank-pair enable of the earlier draws and a compare bit in the west pair's sort, which the merge
network's own test catches (design review, A9). ``--release`` on the same build is recorded under
Releases.

Flat timing against sign-off on ``desc_ready``
----------------------------------------------

On the C6 databases, flat timing gave the path from ``desc_ready`` to
``u_scheduler.u_output.entry1[27]`` +14.5 ps at SS, where sign-off gives it +32.7 ps. Driver, port
slew, derates, uncertainty and CRPR are the same in both. The input delay counts from the reference
pin that ``at_mean_arrival`` picks near the mean clock arrival. Sign-off and the layout stages take
the partitions and SRAMs as blocks and average over the top's own 4,788 registers, but the flat
session linked the partitions' netlists and counted their 16,784 registers as well. It picked a
register behind the dot array's clock gate in ``u_partition3``, whose late arrival is 15.6 ps
after that of the register the top's own sinks give. ``scripts/flat_timing.tcl`` now limits the
helper's sinks to the level's own registers, and picks ``u_merge.best[59]``, the pin that the
hand-off SDC of C6 also names. The launch side of the path's full report before and
after the fix, and two of the four sessions rerun on the C6 databases::

    486.56 ^ u_partition3/u_dot_array/g_row[0].u_row.product[2][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    470.97 ^ u_merge.best[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    flat: func ss setup WNS 20.2 ps, TNS 0.0 ps; across the partition boundary WNS 29.9 ps; 0 drivers without parasitics, 0 in part
    flat: func ff hold WNS 8.5 ps, TNS 0.0 ps; across the partition boundary WNS 18.2 ps; 0 drivers without parasitics, 0 in part

.. list-table:: ``desc_ready`` to ``entry1[27]``, function mode at SS, C6 databases (ps)
   :header-rows: 1

   * - Point
     - Flat, before
     - Flat, after
     - Sign-off
   * - Reference pin, late arrival
     - 486.6
     - 471.0
     - 483.2
   * - Port to ``D`` (input delay 455 ps aside)
     - 310.2
     - 310.2
     - 304.5
   * - Capture clock latency
     - 408.2
     - 408.2
     - 417.2
   * - Setup time
     - 24.0
     - 24.0
     - 23.8
   * - Slack
     - +14.5
     - +30.1
     - +32.7

The 2.7 ps left come mostly from the router's parasitics, which make the data path 5.7 ps slower and
the clock tree about 9 ps faster than sign-off's own extraction. The flat worst setup path is now
``u_merge.g_pair[1].u_sort.stage[242]`` to ``u_merge.best[3]`` at +20.2 ps, which sign-off gives
+31.4 ps. Of that gap, 5.5 ps is the delay that the router's timer adds where inputs of one gate
switch together, which sign-off's timer does not model. It was left in place, so flat timing stays
the more pessimistic of the two. Shift mode moved from +257.9 to +261.8 ps of setup, and hold at FF
stayed at +8.5 ps in both modes.

Run C7
------

Run C7 was ``make signoff`` from a clean clone of commit 1403002 (partition run P14 on its new port
budgets, top run T21 laid out against the partition's budget views, timing views that bound flat
timing), 104 minutes on 8 threads while three further sign-off draws ran beside it. Both levels gave
SIGNOFF PASS. Every other step passed (the hand-off read-back with its bound, the TT and FF
comparison of the hand-off SDC, the bump check, the budget check, the clock reports, flat timing,
scan shift, latency and the four-state run) except the target check, which misses the partition's
starting utilization alone, as in C6 (45.4% of the free area on the final database, 41.8% at
placement). The verdicts::

    SIGNOFF PASS cq_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS arad_cq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Releases 1.2 and 1.3, runs C6 and C7
   :header-rows: 1

   * - Figure
     - C6
     - C7
   * - Partition setup and hold at sign-off
     - +29.3 ps and +6.0 ps
     - +25.3 ps and +10.5 ps (hold at ``wr_addr[2]``)
   * - Partition's worst output at SS against its budget
     - 500 ps budget
     - +27.1 ps at ``list_query[1]`` against 740 ps
   * - Partition placed cells
     - 21,926
     - 21,506
   * - Partition power at TT, drop (VDD, VSS)
     - 45.1 mW, 0.31% and 0.29%
     - 45.0 mW, 0.25% and 0.26%
   * - Top setup at sign-off (SS)
     - +30.1 ps
     - +28.0 ps, ``u_partition0/list_data[207]`` to ``u_merge.band[216]``
   * - Top hold at sign-off
     - +8.6 ps (FF)
     - +8.7 ps (FF)
   * - Flat timing, setup at SS and hold at FF
     - +14.5 ps and +8.5 ps (+20.2 ps setup with the flat session's reference fixed)
     - +17.8 ps and +8.9 ps
   * - Top placed cells, cells at synthesis
     - 26,629, 19,568
     - 29,217, 19,467
   * - Top cell area
     - 3,927.9 um2
     - 4,153.2 um2
   * - SLVT share of the top's cells
     - 15.3%
     - 16.1%
   * - Power on the workload at TT, in all
     - 208.4 mW
     - 207.9 mW
   * - Static IR drop at the top, ``VDD`` and ``VSS``
     - 1.18% and 1.36%
     - 1.18% and 1.36%
   * - Budget check, worst margin late and early
     - 1,077 and 376 pins over budget (release 1.2's budgets)
     - +1.7 ps and +30.1 ps, no pin over
   * - Views against flat timing, most optimistic port
     - +63.0 ps setup, +54.3 ps hold (top, SS)
     - -0.4 ps (top, SS hold)
   * - Mutants caught, partition and top
     - 28 of 30 and 28 of 30
     - 28 of 30 and 28 of 30

The top grew by 2,588 placed cells and 225 um2 of cell area: its layout now keeps to the
partition's budgets, so it holds its own paths from the list and scan outputs and meets a
tighter share of the period on the list outputs (Partition port budgets). The top's
sign-off timed the partitions by their new views, which bound flat timing at every corner (Hand-off
views); with them the top gives +28.0 ps of setup and +8.7 ps of hold. The deck ran on 48 of the
partition's 238 windows and 365 of the top's 1,825, with 15,271 and 159,503 markers in rules that
stock blocks also break, none judged. The partition's default draw leaves the survivors that earlier
draws left (design review, Mutants left standing), and the top's the centroid bank-pair enable and
the compare bit that the merge network's own test catches (A9). ``--release`` on the same build is
recorded under Releases.

Further draws on the release build
----------------------------------

The deck checks a fifth of each die's windows and the mutant check a draw of 30 mutants of the RTL
(and 20 of the control logic), so three further seeds ran at each level on the build of clean run
C7, each with ``signoff run signoff/LEVEL.toml --only drc,mutants --seed N --out
build/seeds/LEVEL-N``. Every run passed both checks. No deck marker was judged; the markers that
the table counts lie in rules that stock blocks break too. The survivors and the tests that now
catch them are in Checks seen to fail (Mutant draws of the release build). The runs took 12 to 22
minutes at the partition and 54 to 72 at the top, on three or four threads beside other runs.

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Windows checked
     - Markers not judged
     - Mutants caught, all and control
     - Survivors
   * - ``cq_partition``, 11
     - 48 of 238
     - 15,842
     - 27 of 30 (1 set aside), 20 of 20
     - 3
   * - ``cq_partition``, 12
     - 48 of 238
     - 15,229
     - 26 of 30 (3 set aside), 18 of 20 (1 set aside)
     - 6
   * - ``cq_partition``, 13
     - 48 of 238
     - 15,865
     - 29 of 30, 16 of 20
     - 5
   * - ``arad_cq``, 11
     - 365 of 1,825
     - 160,145
     - 26 of 30, 20 of 20 (1 proved equivalent)
     - 4
   * - ``arad_cq``, 12
     - 365 of 1,825
     - 162,123
     - 26 of 30 (4 set aside), 18 of 20 (1 set aside)
     - 6
   * - ``arad_cq``, 13
     - 365 of 1,825
     - 158,431
     - 27 of 30 (1 set aside), 18 of 20 (1 proved equivalent)
     - 5

Run C10
-------

Run C10 was ``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit 972663b,
2 hours 53 minutes on 8 threads, the release run of release 1.6: partition P15 rebuilt to release 1.4's
digest, the top with the bounded operand fetch and the trunk ranges (T24) rebuilt to the digest
that 972663b committed, and register map revision 2 made on it (X2). Each level's sign-off passed
``record`` against the committed figures. The verdicts::

    SIGNOFF PASS cq_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arad_cq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS arad_cq_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The runs took 10, 67 and 65 minutes. Items of its report (``report.json``), those of the record check
against T22's figures and of the coverage check::

    setup_slack_ns: 0.027198, recorded as 0.045342 (within 0.0182)
    hold_slack_ns: 0.008016, recorded as 0.00833 (within 0.0182)
    synth_cells: 19336, recorded as 19556 (within 391)
    power_mw: 208.23, recorded as 208.21 (within 4.16)
    branches: 99.697 % (at least 90), 329 of 330 covered; not rtl/cq_sequencer.sv:195 (else)

The uncovered branch is the load counter's hold, which the locked bench never reaches, since none
of its runs streams dropped query packets. Every other step passed except the target check, which
misses the partition's starting utilization alone.

Run C9
------

Run C9 was ``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit 757c620, 3 hours
23 minutes on 8 threads, the release run of release 1.5. Its base layouts are those of C8: both
levels' digests came out as the files that release 1.4 committed, and each level's sign-off passed
``record`` against C8's figures (15 of 15 and 16 of 16). The change (register map revision 2) then
ran its own sign-off on the rebuilt top, and ``record`` compared its 16 figures with run X1's. The
verdicts::

    SIGNOFF PASS cq_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arad_cq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS arad_cq_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The runs took 9, 71 and 86 minutes. Every other step passed except the target check, which misses
the partition's starting utilization alone, as in C8; the top's target check ran after it and
passed. The clock report, flat timing, scan shift, latency, four-state run, spare distances and
hand-off read-backs gave C8's figures. The change's report (``report.json``) differs from X1's only
in the run's times, the release flag, the record and lock items, the paths it names and the hashes
of the GDS files, whose layer contents the digests compare.

Run C8
------

Run C8 was ``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit b4c0249, whose
design and flow files equal those of 633632f (partition run P15 and top run T22, the layouts with
spare cells), 105 minutes on 8 threads. Both levels gave SIGNOFF PASS under ``--release``, each
comparing its figures with ``runs/signoff.csv`` (record 15 of 15 at the partition, 16 of 16 at the
top). Every other step passed except the target check, which misses the partition's starting
utilization alone. That step stops at the partition, so the top's target check was run after it
on the same build, and passed (113,845 function cells over all levels, SLVT 15.1% at the top). The
verdicts::

    SIGNOFF PASS cq_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arad_cq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table:: Releases 1.3 and 1.4, runs C7 and C8
   :header-rows: 1

   * - Figure
     - C7
     - C8
   * - Partition setup and hold at sign-off
     - +25.3 ps and +10.5 ps
     - +31.5 ps (``list_data[228]``) and +4.6 ps at TT (``wr_data[252]`` into ``write_data[252]``)
   * - Partition placed cells
     - 21,506
     - 21,136 function cells and 368 spares
   * - Partition power at TT, drop (VDD, VSS)
     - 45.0 mW, 0.25% and 0.26%
     - 45.0 mW, 0.28% and 0.29%
   * - Top setup at sign-off (SS)
     - +28.0 ps, ``u_partition0/list_data[207]`` to ``u_merge.band[216]``
     - +45.3 ps, ``u_partition3/list_data[46]`` to ``u_merge.band[489]``
   * - Top hold at sign-off
     - +8.7 ps (FF)
     - +8.3 ps (FF), a scan path in the scheduler's output stage
   * - Flat timing, setup at SS and hold at FF
     - +17.8 ps and +8.9 ps
     - +27.7 ps and +8.4 ps
   * - Top placed cells, cells at synthesis
     - 29,217, 19,467
     - 29,301 function cells and 976 spares, 19,556
   * - Top cell area
     - 4,153.2 um2
     - 4,273.6 um2
   * - SLVT share of the top's function cells
     - 16.1%
     - 15.1%
   * - Power on the workload at TT, in all
     - 207.9 mW
     - 208.2 mW
   * - Static IR drop at the top, ``VDD`` and ``VSS``
     - 1.18% and 1.36%
     - 1.18% and 1.36%
   * - ``clk`` port-register spread at the top, SS and FF (clock report)
     - 39.4 ps and 19.1 ps
     - 13.6 ps and 13.3 ps
   * - Budget check, worst margin late and early
     - +1.7 ps and +30.1 ps
     - +15.6 ps (``u_partition3/list_data[46]``) and +36.9 ps, no pin over
   * - Views against flat timing, most optimistic port
     - -0.4 ps (top, SS hold)
     - -0.5 ps (top, FF setup at ``scan_in[3]``)
   * - Spares' worst distance from a function cell, partition and top
     - none
     - 14.63 um and 23.61 um (limits 20 and 30)
   * - Mutants caught, partition and top
     - 28 of 30 and 28 of 30
     - 28 of 30 and 28 of 30

The top's cell area grew by 120 um2, 91 of it in spares. The top's setup rose by 17 ps, with its
worst path on another partition's list output. The partition's hold fell from +10.5 ps to +4.6 ps, on the path
from the write data input ``wr_data[252]`` to its register. Flat timing, which times the partition's
paths inside the top, gives +8.4 ps of hold. The deck ran on
48 of the partition's 238 windows and 365 of the top's 1,825, with 15,375 and 161,155 markers in
rules that stock blocks also break, none judged. Both levels' mutant draws leave the survivors that
C7's draws left. The top's synthesized netlist has 89 more cells than C7's (19,556 against
19,467); the cause was not traced.

The partition's figures in ``runs/signoff.csv`` are those of P15's whole run with ``--record``, and
C8 matched them exactly. The top's came from T22's figure groups with ``--record``. Two figures
there were still C7's (``synth_cells`` 19,467 and ``wire_length_um`` 514,039), within the 2% of the
record check. ``signoff run signoff/arad_cq.toml --only size,routing --record`` on C8's build wrote
C8's own (19,556 and 516,203 um), so every figure in the file is now one that C8 gave.
