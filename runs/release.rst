Releases
========

Release 1.6
-----------

Release 1.6 mends two faults of release 1.5 in one layout. The sequencer holds the ingress's query
writes once an operand fetch has waited 64 cycles, so a stream of dropped query packets no longer
keeps the next pass's operands from loading (ARAD-CQ interface, Beat rates), and the rule check
counts every clock-trunk wire piece of a micron or more off the trunk layers, which every top trunk
net now meets by a routing range of its own. The partition is release 1.4's layout, the top is laid
out again (run T24), and register map revision 2 is made on it in metal as in release 1.5 (run X2).
Release 1.6 is commit 169e5a6, which adds this record and whose design and flow files equal those
of commit 972663b.

``make signoff SIGNOFF_OPTIONS=--release`` ran once from a clean clone of commit 972663b with an
empty build: run C10, 2 hours 53 minutes on 8 threads. It built both levels, ran their sign-off, checked the
rebuilt bases against the digests that commit 972663b holds (written from the build of T24), built
the change on the rebuilt top and ran the change's own sign-off. The sign-off runs in it are the
release runs, and no run was repeated on its build.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff SIGNOFF_OPTIONS=--release`` (C10)
   * - ``cq_partition``
     - SIGNOFF PASS: 28 passed (10 minutes)
   * - ``arad_cq``, the base
     - SIGNOFF PASS: 29 passed (67 minutes)
   * - ``arad_cq_eco``, the change
     - SIGNOFF PASS: 30 passed (65 minutes)

Each run compared its figures with ``runs/signoff.csv`` and passed ``record``: the partition's equal
those of C8, the base's lie within 2% of T22's (setup slack +27.2 ps against +45.3 ps, 18.1 ps of
the 18.2 ps allowed), and the change's within 2% of X1's. No run recorded its own figures. ``lock`` was not applicable in
the clean clone; ``signoff lock`` in the working tree gives LOCK PASS, with the locked testbench
unchanged.

The partition's digest in C10 is the file that release 1.4 committed, so its layout, views and
hand-off files are release 1.4's (but for the GDS file's hash and the rule report's trunk line). The
top's digest is the file of T24's build that commit 972663b committed, byte for byte. The project's
own steps all passed except the target check, which misses the partition's starting utilization as
in releases 1.4 and 1.5, the one row of ``signoff/pending``. The change's steps all passed:
revision 2 passes its bench, register unit test (929 reads) and four-state run, and revision 1 fails
the new tests (``ID`` reads ``0x43510001`` at cycle 112; 27 errors in 633 register reads); the
change uses eleven spares and routes 26 nets again, 8 of the top digest's 675 items and 6 of 50 GDS
layers differ (V1, M2, V2, M3, V3, M4), the trunk rule passes on it, and its routed DEF, timing table
and mask list are those of run X2, byte for byte. Its hand-off folder was read back, 9 of its 11
files differ from the base's folder (the LEF and route DRC report the same), and its SDC at TT and
FF times as the project's constraints within each port's tolerance, with no endpoint left
unconstrained in the open timer in either mode.

.. list-table:: Release 1.6 against release 1.4's base, runs C10 and C8
   :header-rows: 1

   * - Figure
     - C8 (T22)
     - C10 (T24)
   * - Top setup and hold at sign-off
     - +45.3 ps and +8.3 ps
     - +27.2 ps and +8.0 ps
   * - Flat setup at SS and hold at FF
     - +27.7 ps and +8.4 ps
     - +23.8 ps and +7.9 ps
   * - Top ``clk`` port skew, clock report at SS and FF
     - 13.6 ps and 13.3 ps
     - 16.1 ps and 11.6 ps
   * - List outputs against their budget
     - 15.6 ps to spare
     - 4.9 ps to spare
   * - Top static IR drop, VDD and VSS
     - 1.18% and 1.36%
     - 1.18% and 1.36%
   * - Top power
     - 208.2 mW
     - 208.2 mW
   * - Top placed function cells, SLVT share
     - 29,301, 15.1%
     - 29,665, 14.1%
   * - Trunk pieces of a micron or more off the trunk layers (restored check)
     - 0 at both levels
     - 0 at both levels
   * - Top spares' worst distance
     - 23.61 um
     - 23.63 um
   * - Top coverage, lines and branches
     - 100% and 100%
     - 100% and 99.7%

Open at this release:

- ``partition_utilization`` in ``signoff/pending``, as in releases 1.4 and 1.5.
- The top's ``clk`` port-register spread is 16.1 ps at SS, and its cause (trunk parasitics that the
  tree builder does not see) stays.
- The partition's sign-off hold margin is +4.6 ps (TT, ``wr_data[252]``), as in release 1.4.
- The top's setup margin at sign-off is +27.2 ps, 18.1 ps below T22's and within 0.1 ps of the 2%
  tolerance against the recorded figure, so a later layout that loses a little more fails
  ``record`` until the figures are recorded anew.
- The top's pins stand elsewhere in their slices than in releases 1.4 and 1.5 (integration notes,
  Release 1.6).
- The sign-off's coverage misses one branch at the top, the hold of the sequencer's load counter,
  which the locked bench never reaches and ``tests/query_stream.sh`` drives.
- In shift mode the partition's hand-off SDC leaves 2,866 endpoints unconstrained in the open timer,
  as in release 1.4; holding ``scan_en`` at the registers leaves none.

Release 1.5
-----------

Release 1.5 carries register map revision 2 (interface specification, Revision 2), made as a
metal-only change of the top on the base of release 1.4: eleven spare gates of the top rewired and
26 nets routed again on M2 to M4, with no cell added, removed, moved or resized (Register map
revision 2 as a metal-only change). The partitions and every base layer are those of release 1.4.
Release 1.5 is commit 743fab0, which adds this record and whose design and flow files equal those
of commit 757c620.

``make signoff SIGNOFF_OPTIONS=--release`` ran once from a clean clone of commit 757c620 with an
empty build: run C9, 3 hours 23 minutes on 8 threads. It rebuilt both levels of release 1.4, ran
their sign-off, checked the rebuilt bases against the digests that release 1.4 committed, built the
change on the rebuilt top and ran the change's own sign-off (``signoff/arad_cq_eco.toml``). The
sign-off runs in it are the release runs, and no run was repeated on its build.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff SIGNOFF_OPTIONS=--release`` (C9)
   * - ``cq_partition``
     - SIGNOFF PASS: 28 passed (9 minutes)
   * - ``arad_cq``, the base
     - SIGNOFF PASS: 29 passed (71 minutes)
   * - ``arad_cq_eco``, the change
     - SIGNOFF PASS: 30 passed (86 minutes)

Each run passed ``record`` (15 of 15 items at the partition, 16 of 16 at the base and 16 of 16 for
the change), so C9's figures equal the committed ones within 2%: those of C8 for both levels and
those of run X1 for the change. ``lock`` was not applicable in the clean clone, which has no copy of
the locked limits beside it; ``signoff lock`` in the working tree gives LOCK PASS, with the locked
testbench unchanged.

The base of C9 is the base of release 1.4. ``make check-digest`` found every item of both committed
digests equal (``base digest: PASS, all 392 items match`` for the partition and ``all 669 items``
for the top), and C9's partition and top digests are the files that release 1.4 committed, so the
partition is unchanged by this release. The change then gave the gates, spares, nets, timing and
masks of run X1: its routed DEF is the same file as X1's, byte for byte, and so are its timing table
and its list of changed layers.

The project's own steps of C9 all passed except the target check, which misses the partition's
starting utilization as in release 1.4 (41.6% of function cells at placement, 45.0% on the final
database, 42.1% and 45.5% with the spares, against 53%), the one row of ``signoff/pending``; the
top's target check ran after it on the same build and passed. The change's steps, in the order
``make signoff`` runs them:

.. list-table:: Steps of the change in run C9
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Result
   * - ``check-digest``
     - both levels' rebuilt bases equal the digests of release 1.4
   * - ``eco-bench``
     - revision 2 passes the bench (11 runs, ``errors`` among them), the register unit test (929
       reads) and the four-state run
   * - ``eco-bench-revision1``
     - revision 1 fails the new bench run (``ID`` reads ``0x43510001`` at cycle 112) and the
       register unit test (27 errors in 633 reads), as it must
   * - ``eco-top``
     - the digests checked again, eleven spares used, 26 nets routed again; setup +24.6 ps at SS
       and hold +8.4 ps at FF on the change's database
   * - ``eco-gds``, ``eco-rules``
     - the change's GDS; the three manufacturability rules pass (M7 tracks, padding, clock trunks
       on M6 and M7)
   * - ``eco-layers``, ``eco-masks``
     - 8 of the top digest's 669 items differ, all on M2 to M4 and the V1 to V3 via cells; 6 of 50
       GDS layers differ (V1, M2, V2, M3, V3, M4)
   * - ``eco-timing``
     - the table of Timing of the changed logic, equal to X1's
   * - ``signoff-eco``
     - SIGNOFF PASS, 30 passed
   * - ``eco-handoff``, ``eco-handoff-differences``, ``eco-handoff-corners``
     - the change's folder read back (every file read, each mode's SDC timed as
       the project's constraints at SS with no unconstrained endpoint, views within -3.0 to -0.5 ps
       of flat timing through the ports); 9 of its 11 files differ from release 1.4's, the LEF and
       route DRC report the same; its SDC at TT and FF times as the project's constraints within
       0.44 ps at any port, and the open timer leaves no endpoint unconstrained in either mode

.. list-table:: Spares of release 1.5, run C9
   :header-rows: 1

   * - Level
     - Spares
     - Used by revision 2
     - Worst distance to a cluster
   * - ``cq_partition``
     - 368 in 23 clusters of 16
     - none
     - 14.63 um
   * - ``arad_cq``
     - 976 in 61 clusters of 16
     - 11 (seven in cluster 51, four in cluster 48)
     - 23.61 um

Open at this release:

- ``partition_utilization`` in ``signoff/pending``, as in release 1.4.
- The top's ``clk`` port-register spread is 13.6 ps at SS, and its cause (trunk parasitics that the
  tree builder does not see) stays, as in release 1.4. The change touches no clock net.
- The partition's sign-off hold margin is +4.6 ps (TT, ``wr_data[252]``), as in release 1.4.
- The change's gate table is read off the base's netlist by name, so it holds only for a base that
  matches the digests of release 1.4, which ``make eco-top`` checks first.
- In shift mode the partition's hand-off SDC leaves 2,866 endpoints unconstrained in the open timer,
  as in release 1.4; holding ``scan_en`` at the registers leaves none.

Release 1.4
-----------

Release 1.4 puts spare cells into the base layers of both levels, so that later changes of function
can be made in metal alone (Spare cells in the plan, runs P15 and T22). Release 1.4 is commit
8d09c0b, whose design and flow files equal those of commit 633632f. It adds the records of C8, the
sign-off figures that C8 gave, and the digests of both levels' bases in ``signoff/base``.

``make signoff SIGNOFF_OPTIONS=--release`` ran once from a clean clone of commit b4c0249 (which adds
only records to 633632f) with an empty build: run C8, 105 minutes on 8 threads. The sign-off runs
in it are the release runs, so the release bars were judged on the build that ``make`` made from
the clean clone, and no run was repeated on it.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff SIGNOFF_OPTIONS=--release`` (C8)
   * - ``cq_partition``
     - SIGNOFF PASS: 28 passed
   * - ``arad_cq``
     - SIGNOFF PASS: 29 passed

The runs passed ``record`` (15 of 15 items at the partition, 16 of 16 at the top), so the committed
figures equal those the release build gives within 2%. Two of the top's committed figures were
still those of C7 (cells at synthesis and wire length), so ``signoff run --only size,routing
--record`` wrote C8's own on the same build, and the committed file now holds C8's figures alone.
The partition's release run took 13 minutes and the top's 70. ``lock`` was not applicable in the
clean clone, which has no copy of the locked limits beside it; ``signoff lock`` in the working tree
gives LOCK PASS, with the locked testbench unchanged.

The project's own steps of C8 all passed except the target check, which misses the partition's
starting utilization (41.6% of function cells at placement, 45.0% on the final database, 42.1% and
45.5% with the spares, against 53%), the one row of ``signoff/pending``. The step stops at the
partition, so the top's target check ran after it on the same build and passed. The spare distance
check gave 14.63 um in the partition and 23.61 um at the top (limits 20 and 30 um), and the digest
steps wrote the digests that this release commits. Sign-off runs (Run C8) gives C8's figures beside
C7's.

.. list-table:: Spares of release 1.4, run C8
   :header-rows: 1

   * - Level
     - Spares
     - Share of function cells
     - Worst distance to a cluster
   * - ``cq_partition``
     - 368 in 23 clusters of 16
     - 1.7% of 21,136
     - 14.63 um (``port_buffer2651``)
   * - ``arad_cq``
     - 976 in 61 clusters of 16
     - 3.3% of 29,301
     - 23.61 um (``port_buffer7716``)

Each cluster holds a tie-low cell, two inverters, a buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21,
AO21, OAI22, AO32, AO22 (the mux), XOR2 and a tie-high cell. No spare is a flop (the plan says
why), and no spare needed an entry in any sign-off configuration.

Open at this release:

- ``partition_utilization`` in ``signoff/pending``: 41.6% of function cells at placement against 53%
  (floorplan attempts P1 to P10). The spares do not count toward it.
- The top's ``clk`` port-register spread is 13.6 ps, but its cause stays: the tree builder balances
  the tree on trunk parasitics that routing does not reproduce. The changes that mended C7's spread
  broke the trunk rule on this placement, so the tree is as in 1.3 (Top clock tree).
- The partition's spares are 1.7% of its function cells and the top's 3.3%, on either side of the
  usual 2 to 3%, because the counts follow from the distance limits (Spare cells in the plan).
- The partition's sign-off hold margin fell from +10.5 ps to +4.6 ps (TT, ``wr_data[252]``).
- In shift mode the partition's hand-off SDC counts its budgets from a register behind the dot
  array's clock gate, so the open timer leaves 2,866 endpoints unconstrained with it against 2,588
  with the project's SDC, as on C6 (Hand-off views). Holding ``scan_en`` at the registers, as the
  integration notes advise, leaves none.

Release 1.3
-----------

Release 1.3 is commit 951b424, whose design and flow files equal those of commit 1403002. It gives
the partition port budgets that the top keeps, closes the partition again against them (run P14),
lays the top out against the partition's budget views (run T21), and writes timing views that no
port finds more than 1 ps more optimistic than flat timing.

``make signoff`` ran once from a clean clone of 1403002 with an empty build (run C7, 104 minutes on
8 threads while three further sign-off draws ran beside it). The clone was then brought to 951b424,
which adds the records and the sign-off figures of C7 (``runs/signoff.csv``), the partition's unit
test, and the floorplan check's walk through clock inverters. That check, run again on C7's placed
databases of both levels, passed. ``signoff run --release`` then ran at each level on the same
build, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (C7)
     - ``--release``
   * - ``cq_partition``
     - SIGNOFF PASS: 27 passed
     - SIGNOFF PASS: 28 passed
   * - ``arad_cq``
     - SIGNOFF PASS: 28 passed
     - SIGNOFF PASS: 29 passed

The release runs passed ``record`` (15 of 15 items at the partition, 16 of 16 at the top), so the
committed figures equal those the release build gives. The partition's release run took 11 minutes
and the top's 67, on 8 threads. ``lock`` was not applicable in the clean clone, which has no copy of
the locked limits beside it; ``signoff lock`` in the working tree gives LOCK PASS, with the locked
testbench unchanged.

The project's own steps of C7 all passed except the target check, which misses the partition's
starting utilization (41.8% at placement, 45.4% of the free area on the final database, against
53%), the one row of ``signoff/pending``. The budget check kept every partition pin within its
budget (1.7 ps late and 30.1 ps early at worst), and the hand-off read-back found no view more than
1 ps more optimistic than flat timing (Hand-off views).

Open at this release:

- ``partition_utilization`` in ``signoff/pending``: 41.8% at placement against 53% (floorplan
  attempts P1 to P10).
- The top keeps to the list outputs' budget with 1.7 ps to spare, so a partition whose outputs
  leave later needs the top laid out again (Partition port budgets).
- Three further draws a level left 29 mutants that the locked bench misses. The unit tests catch
  the 16 that a port can show, and the other 13 are recorded with the reason that no port shows
  them (Checks seen to fail). The top's unit tests came after the release commit; the design is the
  same.

Release 1.2
-----------

Release 1.2 is commit 65b67d9, whose design and flow files equal those of commit 206be1c. It
holds the top after the area review (design review, rows A1 to A9) on the partition of release
1.1, the partition's floorplan as one script, and a hand-off SDC of each mode that a timer reads
without the sign-off installation.

``make signoff`` ran once from a clean clone of 206be1c with an empty build (run C6, 80 minutes
on 8 threads). The clone was then brought to 65b67d9, which adds the records and the sign-off
figures of C6 (``runs/signoff.csv``), the merge network's own test and the tools table, and
``signoff run --release`` ran at each level on the same build, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (C6)
     - ``--release``
   * - ``cq_partition``
     - SIGNOFF PASS: 27 passed
     - SIGNOFF PASS: 28 passed
   * - ``arad_cq``
     - SIGNOFF PASS: 28 passed
     - SIGNOFF PASS: 29 passed

The release runs passed ``record`` (15 of 15 items at the partition, 16 of 16 at the top), so
the committed figures equal those the release build gives. The partition's release run took 9
minutes and the top's 56, on 8 threads. ``lock`` was not applicable in the clean clone, which has no copy of the locked limits
beside it; ``signoff lock`` in the working tree gives LOCK PASS, with the locked testbench
unchanged.

The project's own steps of C6 all passed except the target check, which misses the partition's
starting utilization (41.5% at placement, 45.9% of the free area on the final database, against
53%), the one row of ``signoff/pending``. Hand-off views of both levels were built and read back
(Hand-off views), and the top's pin positions moved with the new netlist (doc/pin_map.rst).

Open at this release:

- ``partition_utilization`` in ``signoff/pending``: 41.5% at placement against 53% (floorplan
  attempts P1 to P10).
- The top uses up to 894 ps of the period before a partition input, against the partition's
  budget of 300 ps; the partitions' views accept it (design review, A8).
- Timing the top by its own views needs up to 63 ps of setup margin and 55 ps of hold margin at
  SS (Hand-off views).
- One mutant of the merge network survives the locked bench, and the merge network's own test
  catches it (design review, A9).

Release 1.1
-----------

Release 1.1 is commit a006ded, whose design and flow files equal those of commit abd39ae. It
is signed off: both levels give SIGNOFF PASS, and under ``--release`` too.

``make signoff`` ran once from a clean clone of abd39ae with an empty build (run C5, 102 minutes on
7 threads). The clone was then brought to a006ded, which adds the records and the sign-off figures
of C5 (``runs/signoff.csv``), and ``signoff run --release`` ran at each level on the same build,
each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (C5)
     - ``--release``
   * - ``cq_partition``
     - SIGNOFF PASS: 27 passed
     - SIGNOFF PASS: 28 passed
   * - ``arad_cq``
     - SIGNOFF PASS: 28 passed
     - SIGNOFF PASS: 29 passed

The release runs passed ``record`` (15 of 15 items at the partition), so the committed figures
equal those the release build gives. ``lock`` was not applicable in the clean clone, which has no
copy of the locked limits beside it; ``signoff lock`` in the working tree gives LOCK PASS.

The project's own steps of C5 all passed except the target check, which misses the partition's
starting utilization (41.5% at placement, 45.9% of the free area on the final database, against
53%), the one row of ``signoff/pending``. Hand-off views of both levels were built and read back
(Hand-off views).

Release 1.0
-----------

Release 1.0 is commit 59053c1. It is not signed off: neither level reaches SIGNOFF PASS, because
the partition misses its outline goal and the top's levels item waits on the partition.

From a clean clone of that commit with an empty build, ``make signoff`` ran once (run C3, 113
minutes on 8 threads) and then ``signoff run --release`` at each level on the same build, each
into a folder of its own. The release bars count an open item as a failure.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (C3)
     - ``--release``
   * - ``cq_partition``
     - SIGNOFF OPEN: 26 passed; open: goals
     - SIGNOFF FAIL: 27 passed; failed: goals
   * - ``arad_cq``
     - SIGNOFF OPEN: 27 passed; open: levels
     - SIGNOFF FAIL: 28 passed; failed: levels

The release runs also passed ``record``, so the committed figures (``runs/signoff.csv`` of C3)
equal the ones that the release build gives. ``lock`` was not applicable in the clean clone, which
has no copy of the locked limits beside it, so the run compared nothing there. The limits files in
``signoff/`` are the locked ones.

The project's own steps of C3 all passed except the target check, which misses the partition's
starting utilization (42.9% of the free area on the final database, 39.2% at placement, against
53%). Hand-off views of both levels were built and read back (Hand-off views).

Open at release 1.0, as ``signoff/pending`` lists them:

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause
   * - ``cq_partition:goals:die_area_um2``
     - 23,004 um2 against at most 22,400 um2
     - At this width the goal leaves 4.9 um between the query buffer and the bank band, where pair
       3's 300 channel nets must turn west and need at least 7 um at full use (floorplan attempts
       P1 to P6).
   * - ``partition_utilization``
     - 39.2% at placement against 53%
     - At 53% the south band is lower than the upright query buffer with its keep-outs, so the
       buffer closes a channel mouth or the corridor, and a turned buffer overflows the strip above
       it.
   * - ``arad_cq:levels:cq_partition``
     - the partition's run is open
     - follows the outline goal

Also open at release 1.0, without a pending row since the rule check passes: the clock-trunk rule
held on every routed database with 22 pieces at pins up to 5.6 um long, so its margin rested on
where the tree builder puts sibling leaf buffers. The top's trunk spacing after the release (run
T14, Top routing: reaching the partitions' pins) addresses it.
