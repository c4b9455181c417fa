Register stages of the top: which ones timing needs
===================================================

A register stage of the top stays only if a path needs it. To find out, each candidate
stage was taken out of a copy of the RTL at commit fb4398a and the top ran through synthesis, floorplan,
placement and its clock tree against the views of partition floorplan P9, as in run T15. The
copies are experiments and are not committed. A variant keeps the logic of the removed stage and
only turns its registers into wires, so the path that is measured is the one the design would
have. Some variants change the function (write latency, counter timing). None was simulated.

Run S0 is the unmodified RTL built the same way. It gives T15's figures again (setup +54.2 ps
placed and +2.8 ps after the clock tree, hold +5.7 ps at FF), so the comparisons below are like
for like.

.. list-table:: Variants
   :header-rows: 1
   :widths: 8 52 14

   * - Run
     - Registers removed
     - Registers left
   * - S0
     - none
     - 7,118
   * - S1
     - write bus stages 1 and 3 (542 bits). Stage 0 drives partitions 0 and 1, and the old stage 2 drives partitions 2 and 3, each with its own ``wr_centroid`` decode
     - 6,576
   * - S2
     - write bus stages 1 to 3 and the carried centroid target (813 bits). One stage drives all four partitions
     - 6,305
   * - S3
     - the ingress output register ``bus_*`` (271 bits). The skid-buffer head and its 2:1 word mux feed write-bus stage 0
     - 6,847
   * - S4
     - the merge band register ``band`` (1,056 bits) and one stage of the valid, last and query pipe beside it (6 bits). The pair merges read the partition pins
     - 6,056
   * - S5
     - six pure delay stages, listed under candidate 4 (90 bits)
     - 7,028

How the figures are taken
-------------------------

Setup is at SS and hold at FF, each as the worst slack over the endpoints of one group of paths,
read in the router's timer from each stage's database with the partition's SS and FF timing views. "Placed" is the placement stage of the flow (ideal
clocks, after its timing repair), "clock tree" is the clock stage (propagated clocks, after setup
and hold repair), and "routed wires" is setup after a global route of the clock stage's database,
before the route stage's repair. The distance is the Manhattan distance from the driving register
(or partition pin) to the farthest end of the group. The routed length is the global-route length
of the nets on the worst path.

The partition's SDC gives the top 300 ps of each period into a partition input and 500 ps out of
a partition output. The views show more room. Each partition input is registered next to
its pin, so its view asks for setup of about -100 ps, and by the views a write can reach the pin
some 750 ps after the clock edge at the top's register. The top's timing uses the views, and so
do the verdicts below. The share that the top uses is given beside the slack. It is not a
criterion here, because the current design already uses more than 300 ps into partitions 0, 2
and 3.

Candidate 1: write bus
----------------------

The four stages do not sit under their partitions. Placement puts stages 0 and 1 beside the
ingress at x = 276 um, stage 2 at 372 um and stage 3 at 478 um, while the partitions' ``wr_*``
pins span 37 to 128, 208 to 299, 378 to 469 and 549 to 640 um. Stage 0 is 265 um from the
farthest pin of partition 0. Nothing in the floorplan holds these registers in place.

.. list-table:: Stage register to partition pins (``wr_data``, ``wr_addr``, ``wr_query``, ``wr_centroid``), slack in ps
   :header-rows: 1

   * - Run
     - Partition
     - Distance (um)
     - Routed length (um)
     - Placed
     - Clock tree
     - Routed wires
     - Hold
     - Share used of 300 ps
   * - S0
     - 0
     - 265
     - 270
     - 496.1
     - 364.8
     - 282.6
     - 107.5
     - 377
   * - S0
     - 1
     - 96
     - 142
     - 644.6
     - 528.8
     - 483.7
     - 41.0
     - 252
   * - S0
     - 2
     - 176
     - 217
     - 513.8
     - 375.9
     - 288.6
     - 40.9
     - 360
   * - S0
     - 3
     - 187
     - 170
     - 558.1
     - 435.8
     - 375.0
     - 66.0
     - 312
   * - S1
     - 0
     - 351
     - 387
     - 384.1
     - 249.0
     - 127.3
     - 124.5
     - 509
   * - S1
     - 1
     - 180
     - 262
     - 523.9
     - 393.0
     - 293.7
     - 60.6
     - 371
   * - S1
     - 2
     - 187
     - 268
     - 542.0
     - 401.1
     - 316.8
     - 46.3
     - 329
   * - S1
     - 3
     - 358
     - 322
     - 407.3
     - 269.8
     - 91.6
     - 110.3
     - 475
   * - S2
     - 0
     - 467
     - 609
     - 236.7
     - 143.5
     - 34.7
     - 105.5
     - 643
   * - S2
     - 1
     - 296
     - 471
     - 370.4
     - 280.0
     - 225.3
     - 47.0
     - 525
   * - S2
     - 2
     - 227
     - 355
     - 373.6
     - 236.2
     - 155.3
     - 73.3
     - 517
   * - S2
     - 3
     - 398
     - 453
     - 245.4
     - 91.6
     - -60.5 (9 ends)
     - 76.7
     - 645

The share column is the arrival at the pin after placement. In S0 the worst hop from one stage to
the next has 464.8 ps of placed slack over 252 um, and in S1 the hop from stage 0 to stage 1 has
545.7 ps over 132 um.

With two stages (S1) every path keeps at least 91.6 ps on routed wires. With one stage (S2) the
wires to partition 3 run 398 um from the register and fail by 60.5 ps on routed wires before
repair, with 91.6 ps left on the placement estimate. The write bus therefore needs two stages,
and stages 1 and 3 of the present four are not needed for timing. In S1 the placer put stage 0 at
x = 283 um and stage 1 at 363 um. The figures hold for positions like these, which the floorplan
does not fix.

Candidate 2: ingress output register
------------------------------------

.. list-table:: Skid-buffer head to write-bus stage 0, slack in ps
   :header-rows: 1

   * - Run
     - Path
     - Distance (um)
     - Placed
     - Clock tree
     - Routed wires
     - Hold
   * - S0
     - head to ``bus_*``
     - 43
     - 365.7
     - 288.9
     - 330.3
     - 16.0
   * - S0
     - ``bus_*`` to stage 0
     - 36
     - 627.0
     - 605.1
     - 619.1
     - 10.6
   * - S3
     - head to stage 0
     - 34 (106 at most)
     - 351.1
     - 234.4
     - 223.4
     - 20.6

The head, the decode and stage 0 sit within about 100 um of each other under partition 1, so the
register has no wire to cut. It is removable.

Candidate 3: merge band register
--------------------------------

The band registers of partitions 1 and 2 sit at their list pins, those of partitions 0 and 3 some
200 um from theirs, next to the pair merges. Without the band, the list data leaves the partition
view at 156 ps and three buffers carry it over 203 um to the compare levels::

     363.45  156.14 v u_partition3/list_data[143] (cq_partition)
      59.73  280.17 v rebuffer1288/Y (BUFx6f_ASAP7_75t_SL)
       0.03  858.43 ^ u_merge.u_pair_east.stage1[250]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              -4.89   slack (VIOLATED)

.. list-table:: Into the pair merges' first pipeline register, slack in ps
   :header-rows: 1

   * - Run
     - Start
     - Distance (um)
     - Placed
     - Clock tree
     - Routed wires
     - Hold
   * - S0
     - band register
     - 62
     - 55.7
     - 20.5
     - 5.5
     - 22.5
   * - S4
     - partition 0 list pins
     - 213
     - -3.7 (46 ends)
     - -20.7 (82 ends)
     - -24.6
     - 94.2
   * - S4
     - partition 1 list pins
     - 43
     - 80.1
     - 62.5
     - 23.5
     - 33.1
   * - S4
     - partition 2 list pins
     - 57
     - 69.1
     - 44.7
     - 30.5
     - 31.9
   * - S4
     - partition 3 list pins
     - 203
     - -4.9 (42 ends)
     - -27.5 (198 ends)
     - -40.2
     - 96.3

The band is needed for timing. Partitions 1 and 2 alone would meet without it, but all four lists
must reach the pair merges in the same cycle, so the band stays whole. In S0 the lists reach the
band with 379.2 ps (partition 0, 217 um) and 422.6 ps (partition 3, 215 um) to spare.

Candidate 4: pure delay stages
------------------------------

These registers only pass a value on one cycle later. The first six were removed together in S5,
since they lie on separate paths.

.. list-table:: Pure delay stages, slack in ps (S0 on the path into or out of the register, S5 on the path without it)
   :header-rows: 1

   * - Register
     - Bits
     - Distance without (um)
     - S0 placed
     - S5 placed
     - S5 clock tree
     - S5 routed wires
     - S5 hold
     - Verdict
   * - ``write_pending``, ``write_address``, ``write_data`` in the scheduler (descriptor table writes)
     - 51
     - 533
     - 218.4 into the SRAM
     - 127.7
     - 120.5
     - 112.0
     - 74.3
     - removable
   * - ``taken``, ``taken_last``, ``desc_stalled`` in the register block
     - 3
     - 34
     - 210.6 from ``desc_ready``
     - 97.6
     - 36.2
     - 46.5
     - 23.8
     - removable
   * - ``ready`` in the sequencer (``next_ready`` of each partition)
     - 4
     - 401
     - 321.1
     - 211.8
     - 138.0
     - 45.6
     - 123.1
     - removable
   * - ``batch_start_tag``, ``batch_start_number`` in the sequencer
     - 24
     - 52
     - 516.1
     - 407.0
     - 407.0
     - 418.7
     - 40.9
     - removable
   * - ``partition_rst`` in the top (one copy for each partition)
     - 4
     - 473
     - 620.9
     - 341.9
     - 227.0
     - 187.3
     - 78.3
     - removable
   * - ``pass_last`` in the sequencer (one copy for each partition)
     - 4
     - 442
     - 625.0
     - 280.9
     - 169.4
     - 111.2
     - 119.8
     - removable
   * - ``rst`` in the top, after the synchronizer
     - 1
     - not measured
     -
     -
     -
     -
     -
     - not measured

The scheduler's write registers do not sit beside the descriptor SRAM either. They stay near the
ingress's table registers, 454 um from the SRAM, so they shorten the wire into the SRAM only from
533 to 454 um.
Without ``ready``, ``partition_rst`` and ``pass_last`` the top uses more than its port shares
(``next_ready`` 525 ps of 500 after the clock tree, ``rst`` 557 and ``pass_last`` 619 ps of
300 placed), which the views accept.

The per-partition copies of ``load_half`` and ``load_base`` are not pure delays, because the load
cursor moves on the edge that raises ``load_start``. The merge's valid, last and query pipe follows
the key pipeline, the walker's ``inflight_word`` and entry registers follow the SRAM read latency,
and the sequencer's six-cycle ``commit_delay`` waits for the last query row on the write bus, so it
would shorten with the write bus.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Bits
     - Distance (um)
     - S0 placed slack (ps)
     - Placed slack without it (ps)
     - Verdict
   * - write bus stages 1 and 3
     - 542
     - 358
     - 496.1
     - 384.1 (91.6 on routed wires)
     - removable
   * - write bus down to one stage
     - 813
     - 467
     - 496.1
     - 236.7 (-60.5 on routed wires)
     - needed, two stages stay
   * - ingress output register
     - 271
     - 106
     - 365.7
     - 351.1
     - removable
   * - merge band register
     - 1,062
     - 213
     - 55.7
     - -4.9
     - needed for timing
   * - pure delay stages of candidate 4
     - 90
     - 34 to 533
     - 210.6 to 625.0
     - 97.6 to 407.0
     - removable

.. list-table:: Whole top, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Run
     - Placed setup
     - Placed TNS
     - Clock-tree setup
     - Clock-tree TNS
     - Clock-tree hold
   * - S0
     - 54.2
     - 0
     - 2.8
     - 0
     - 5.7
   * - S1
     - 52.9
     - 0
     - 5.3
     - 0
     - 5.5
   * - S2
     - 55.0
     - 0
     - 12.9
     - 0
     - 6.1
   * - S3
     - 54.3
     - 0
     - 3.3
     - 0
     - 6.1
   * - S4
     - -4.9
     - -209.3
     - -27.5
     - -4,338.2
     - 6.0
   * - S5
     - 29.3
     - 0
     - 3.1
     - 0
     - 5.7

S5's placed figure is set by the final merge stage (``u_pair_east.merged``), on no path that S5
changed.

Not checked
-----------

No variant was routed in detail or signed off. The routed-wire slacks come before the route
stage's repair. On these wires S0 has -0.5 ps over the whole top, and T15's route stage ended at
+28.0 ps. The stages were removed one candidate at a time, except the six delay stages of S5, so
removing several candidates together is untested. The placement of the write-bus registers moves
between runs (the stage-0 query register ended 348 um from partition 0's pin in S3), and no run
held them under their partitions. The partition's port budgets were left as they are, and the
variants' function was not simulated.

Result
------

The design takes every stage that these runs showed removable except the registered descriptor-port
events and ``ready``, whose paths keep only 36.2 ps after the clock tree and 45.6 ps on routed wires
without them. It also moves the first level of each pair merge ahead of the band, so that the band
holds each pair's eight best and one pair-merge stage goes, and keeps only the first level of the
final merge (design review, rows A1 to A7). Run T16 builds that RTL to the final database with all
the removals together, which answers the combination left open above:

.. list-table:: Top before and after, final databases at SS (setup) and FF (hold)
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Registers
     - Placed cells
     - Setup (ps)
     - Hold (ps)
     - SLVT
   * - T15
     - 25,248
     - 7,118
     - 31,506
     - +27.9
     - +7.1
     - 18.7%
   * - T16
     - 19,575
     - 4,871
     - 26,629
     - +16.4
     - +8.5
     - 15.3%

On T16 the worst setup paths are two compare levels into the merge network's last stage and into
the pair sorts' register. The write data reaches partition 0's pins 894 ps after the clock edge at
its ``clk`` pin and partition 3's 855 ps after, with 75.5 ps and 126.9 ps of slack against the
partitions' views, which ask for a setup of about -90 ps at those registered inputs. That is far
beyond the 300 ps that the partition's SDC gives the top, as S0 already was (design review, A8).
