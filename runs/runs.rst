Runs
====

Figures are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5%
OCV, 10% on the SRAMs and the SDC's uncertainty. Up to placement the clocks are ideal and the wires
estimated; from the clock stage on the tree is built, and the routed figures are on extracted
parasitics from the router's own extraction. Every figure that rests on the SRAMs' typical-only view
is an estimate. Overflow is the global router's count after repair; DRC is the detailed router's
count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Outline (um)
     - Cells
   * - A
     - partition
     - global route (stopped)
     - +28.7 placed
     - 0
     - -12.4 placed
     - 1,214 nets over 323 tracks
     - not run
     - 174.2 x 139.6
     - 18,935
   * - D
     - partition
     - detailed route
     - +22.5 tree
     - 0
     - +4.1 tree
     - 16,430
     - 25,285
     - 174.2 x 162.5
     - 21,854
   * - E
     - partition
     - detailed route
     - +26.0 tree
     - 0
     - +5.5 tree
     - 160
     - 20
     - 174.2 x 162.5
     - 21,464
   * - F
     - partition
     - routed
     - +25.2
     - 0
     - +6.6
     - 510
     - 0
     - 174.2 x 162.5
     - 22,873
   * - G
     - partition
     - routed, with violations
     - not extracted
     - 
     - 
     - 257
     - 675
     - 174.2 x 160.9
     - 
   * - H
     - partition
     - routed
     - +15.4
     - 0
     - +8.0
     - 173
     - 0
     - 174.2 x 162.8
     - 22,726
   * - T1
     - top
     - clock tree (partition views before its tree)
     - -199.0
     - -31,694
     - -200.6
     - not run
     - not run
     - 778.5 x 262.2
     - 39,018
   * - T2
     - top
     - clock tree (routed partition views)
     - +2.3
     - 0
     - +5.0
     - not run
     - not run
     - 778.5 x 262.2
     - 31,340

   * - J
     - partition
     - routed (pins on M3 and M5, SRAMs clocked early)
     - +19.7
     - 0
     - +7.9
     - 121
     - 0
     - 174.2 x 162.8
     - 23,457
   * - K
     - partition
     - routed (pins 0.3 um long)
     - +30.0
     - 0
     - +8.3
     - 180
     - 0
     - 174.2 x 162.8
     - 21,847
   * - L
     - partition
     - detailed route, stopped (pins on M3 only)
     - 
     - 
     - 
     - 157
     - 3 after two passes
     - 174.2 x 162.8
     - 
   * - M
     - partition
     - final, after ECO (soft blockage above the query buffer)
     - +12.7
     - 0
     - +10.2
     - 23
     - 0
     - 174.2 x 162.8
     - 23,118
   * - T3
     - top
     - detailed route, stopped (partition pins off the top's tracks)
     - 
     - 
     - 
     - 
     - 2,218 pins without access
     - 778.8 x 262.2
     - 
   * - T4
     - top
     - routed, with violations
     - 
     - 
     - 
     - 
     - 3,932
     - 778.8 x 262.2
     - 
   * - T5
     - top
     - routed, with violations
     - 
     - 
     - 
     - 
     - 849
     - 778.8 x 262.2
     - 
   * - T6
     - top
     - routed, with violations
     - -72.9 tree
     - -3,626 tree
     - +5.5 tree
     - 
     - 786
     - 778.8 x 262.2
     - 31,970
   * - T7
     - top
     - final, after ECO with the reset ports buffered (on partition run M)
     - +11.0
     - 0
     - +8.3
     - 1
     - 0
     - 778.8 x 262.2
     - 32,135

   * - N
     - partition
     - final, not adopted (gap blockage taken out after global placement)
     - +23.3
     - 0
     - +9.0
     - 
     - 0
     - 174.2 x 162.8
     - 22,806
   * - T8
     - top
     - final on run N, not adopted
     - -0.1
     - -0.1
     - +8.0
     - 
     - 0 (5 trunk rule violations)
     - 778.8 x 262.2
     - 32,223
   * - T9
     - top
     - final on run N with a strip blockage under the partitions, not adopted
     - +6.9
     - 0
     - +7.2
     - 
     - 0 (7 trunk rule violations)
     - 778.8 x 262.2
     - 31,981
   * - P1
     - partition
     - global route (stopped), floorplan attempt
     - +18.1 tree
     - 0
     - +5.7 tree
     - 854 nets over 540 tracks
     - not run
     - 163.0 x 130.7
     - 18,854 placed
   * - P2
     - partition
     - global route (stopped), floorplan attempt
     - +28.2 tree
     - 0
     - +5.1 tree
     - 875 nets over 555 tracks
     - not run
     - 158.2 x 131.2
     - 19,239 placed
   * - P3
     - partition
     - global route, floorplan attempt
     - -736.3 global route
     - -39,008.6
     - +1.5
     - 0
     - not run
     - 158.2 x 138.5
     - 18,598 placed
   * - P4
     - partition
     - global route, floorplan attempt
     - -707.1 global route
     - -44,513.3
     - -0.4
     - 0
     - not run
     - 163.0 x 138.5
     - 18,547 placed
   * - P5
     - partition
     - final, floorplan attempt
     - +32.4
     - 0
     - +11.0
     - 78 (after repair)
     - 0
     - 163.0 x 141.5
     - 21,836
   * - P6
     - partition
     - final, floorplan attempt on the top's grid
     - +18.7
     - 0
     - +9.0
     - 418 (after repair)
     - 0
     - 162.6 x 141.5
     - 21,180
   * - T10
     - top
     - final on run P6, trunk study
     - +0.9
     - 0
     - +8.4
     - 17
     - 0
     - 732.7 x 244.4
     - 31,557
   * - R
     - partition
     - final, floorplan P6 with ports buffered at placement
     - +33.5
     - 0
     - +10.8
     - 
     - 0
     - 162.6 x 141.5
     - 21,235
   * - T11
     - top
     - final on run R, ports buffered at placement
     - +35.8
     - 0
     - +9.0
     - 
     - 0
     - 732.7 x 244.4
     - 31,776
   * - R2
     - partition
     - final, port buffers kept through repair, ECO slew repair
     - +38.0
     - 0
     - +10.6
     - 
     - 0
     - 162.6 x 141.5
     - 21,403
   * - T12
     - top
     - final on run R2, port buffers kept through repair, ECO slew repair
     - +32.3
     - 0
     - +7.8
     - 
     - 0
     - 732.7 x 244.4
     - 32,132
   * - G1
     - top
     - final on run R2, M8 and M9 straps every 6 um per net (not adopted)
     - +31.4
     - 0
     - +7.8
     - 
     - 0
     - 732.7 x 244.4
     - 32,151
   * - T13
     - top
     - final on run R2, M8 and M9 straps every 12 um per net
     - +31.9
     - 0
     - +7.8
     - 
     - 0
     - 732.7 x 244.4
     - 32,140
   * - T14
     - top
     - final on run R2, trunk spacing 0.1 um on M2 to M5
     - +18.0
     - 0
     - +8.3
     - 
     - 0
     - 732.7 x 244.4
     - 32,354
   * - P7
     - partition
     - global route (stopped), floorplan attempt within the outline goal
     - +23.2 tree
     - 0
     - 
     - congestion, 137% at a channel mouth
     - not run
     - 158.2 x 141.5
     - 
   * - P8
     - partition
     - detailed route (stopped), floorplan attempt
     - +14.1 global route after repair
     - 0
     - 
     - 79 (after repair)
     - 20
     - 160.2 x 139.6
     - 
   * - P9
     - partition
     - final, floorplan P9 (mouth keep-outs of 2 um and eight rows)
     - +25.2
     - 0
     - +10.9
     - 16 (after repair)
     - 0
     - 160.2 x 139.6
     - 21,926
   * - P10
     - partition
     - detailed route, floorplan attempt (keep-outs of 4 um and twelve rows)
     - +23.0
     - 0
     - +7.9
     - 0 (after repair)
     - 0
     - 160.2 x 139.6
     - 21,137
   * - T15
     - top
     - final on run P9, trunk spacing as T14
     - +27.9
     - 0
     - +7.1
     - 5 (after repair)
     - 0
     - 723.5 x 241.4
     - 31,506
   * - S0
     - top
     - clock tree, RTL of T15 (like-for-like base of the stage runs)
     - +2.8 tree
     - 0
     - +5.7
     - 
     - 
     - 723.5 x 241.4
     - 30,400
   * - S1
     - top
     - clock tree, write bus of two stages (experiment)
     - +5.3 tree
     - 0
     - +5.5
     - 
     - 
     - 723.5 x 241.4
     - 29,655
   * - S2
     - top
     - clock tree, write bus of one stage (experiment)
     - +12.9 tree
     - 0
     - +6.1
     - 
     - 
     - 723.5 x 241.4
     - 29,552
   * - S3
     - top
     - clock tree, no ingress output register (experiment)
     - +3.3 tree
     - 0
     - +6.1
     - 
     - 
     - 723.5 x 241.4
     - 29,642
   * - S4
     - top
     - clock tree, no merge band register (experiment)
     - -27.5 tree
     - -4,338.2
     - +6.0
     - 
     - 
     - 723.5 x 241.4
     - 30,276
   * - S5
     - top
     - clock tree, six delay stages removed (experiment)
     - +3.1 tree
     - 0
     - +5.7
     - 
     - 
     - 723.5 x 241.4
     - 31,446
   * - T16
     - top
     - final on run P9, RTL after the area review
     - +16.4
     - 0
     - +8.5
     - 0 (after repair)
     - 0
     - 723.5 x 241.4
     - 26,629
   * - P11
     - partition
     - clock tree, budgets per port, uncertainty in both shares (stopped)
     - +0.9 tree
     - 0
     - -19.9 tree
     - 
     - 
     - 160.2 x 139.6
     - 
   * - P12
     - partition
     - final, budgets per port
     - +5.9
     - 0
     - +4.2
     - 
     - 0
     - 160.2 x 139.6
     - 21,437
   * - T17
     - top
     - final on run P12, views that bound flat timing
     - +30.1
     - 0
     - +9.1
     - 
     - 0
     - 723.5 x 241.4
     - 
   * - P13
     - partition
     - detailed route, group budgets with list outputs held 35 ps (stopped)
     - -1.8
     - -14.8
     - -11.8
     - 
     - 
     - 160.2 x 139.6
     - 
   * - P14
     - partition
     - final, group budgets (Partition port budgets)
     - +14.8
     - 0
     - +10.6
     - 2 (after repair)
     - 0
     - 160.2 x 139.6
     - 21,506
   * - T18
     - top
     - final on run P14, budget views on the budgets' edge
     - +39.9
     - 0
     - +8.9
     - 
     - 0
     - 723.5 x 241.4
     - 
   * - T19
     - top
     - final on run P14, budget views moved by slack, 10 ps inside
     - +25.8
     - 0
     - +8.5
     - 
     - 0
     - 723.5 x 241.4
     - 
   * - T20
     - top
     - final on run P14, as T19 with the hand-off SDC's reference register
     - +2.8
     - 0
     - +7.9
     - 
     - 0
     - 723.5 x 241.4
     - 
   * - T21
     - top
     - final on run P14, budget views at the budgets' edges
     - +9.6
     - 0
     - +8.9
     - 2 (after repair)
     - 0
     - 723.5 x 241.4
     - 29,217
   * - P15a
     - partition
     - detailed route, spares over every row of the pin channels (stopped)
     - +13.6 clock stage
     - 0
     - +5.4 clock stage
     - 35
     - 
     - 160.2 x 139.6
     - 
   * - P15
     - partition
     - final, spares (Spare cells)
     - +10.4
     - 0
     - +10.0
     - 15
     - 0
     - 160.2 x 139.6
     - 21,136 and 368 spares
   * - T22
     - top
     - final on run P15, spares
     - +24.6
     - 0
     - +8.4
     - 2
     - 0
     - 723.5 x 241.4
     - 29,301 and 976 spares
   * - T23a
     - top
     - final on run P15, tree priced on M6-M7 and trunks at doubled spacing (Top clock tree)
     - +8.1
     - 0
     - +9.1
     - 
     - 0
     - 723.5 x 241.4
     - 
   * - T23b
     - top
     - final on run P15, as T23a with trunk buffers at most 80 um apart
     - +24.4
     - 0
     - +8.8
     - 
     - 0
     - 723.5 x 241.4
     - 
   * - T24
     - top
     - final on run P15, bounded operand fetch, trunk nets with their own layer range
     - +23.8
     - 0
     - +7.9
     - 0
     - 0
     - 723.5 x 241.4
     - 29,399 and 976 spares

The flat timing of the top with the four partitions' own netlists and parasitics (run T7 with M)
gives +9.7 ps of setup at SS and +8.3 ps of hold at FF in function mode, and +277.6 ps and +8.3 ps
in shift mode. Rule checks: zero violations on the ECO and final databases of runs M and T7; the
router's database of an earlier top build on partition run M, before the ECO, had one (a clock
trunk 3.8 um long on M4), which the ECO stage exists to mend. Cells are counted without taps and
fill.

Runs R and T11 buffer the ports that meet logic at placement. The whole sign-off run of R failed
one slew limit (``rebuffer3211``, 361 ps against 320 ps at SS, on routed wires), so the ECO now
repairs slew and load with a 10% margin. In between, a top built with that ECO fell to +2.8 ps,
because timing repair had taken out 99 of the placement's port buffers as delay and the ECO put
them back: since R2 and T12 the port buffers stay through repair, an output's buffer drives the
port alone, and the ECO finds no port left.

Run C1 is ``make signoff`` from a clean clone of commit a5820c7 with an empty build (runs M and
T7 rebuilt): every step passed except the two sign-off runs, each SIGNOFF OPEN on its listed items
alone (the partition's outline goal, the top's levels item), and the target check (utilization
28.1%). Its figures equal those of the runs it rebuilt (sign-off.rst).

Runs C2 and C3 are ``make signoff`` from clean clones of commits 2ae93a6 (runs R2 and T12) and
59053c1 (runs R2 and T13). C2's top failed its static drop at the bump pattern (2.05% and 3.69%);
C3, with the new top grid, gives SIGNOFF OPEN at both levels on their listed items alone, and the
target check misses the partition's utilization alone (sign-off.rst).

Run C4 is ``make signoff`` from a clean clone of commit e513419 (runs R2 and T14), which measured
T14's drop with the partitions loaded (1.38% and 1.32%, as C3). Run C5 is ``make signoff`` from a
clean clone of commit abd39ae (runs P9 and T15): SIGNOFF PASS at both levels, and the target check
misses the partition's utilization alone (sign-off.rst).

Run C6 is ``make signoff`` from a clean clone of commit 206be1c (runs P9 and T16): SIGNOFF PASS
at both levels, and the target check misses the partition's utilization alone (sign-off.rst).

Runs P11 to P14 close the partition again against port budgets that the top keeps, and runs T17 to
T21 lay the top out on them (partition_budgets.rst). Budgets per port moved with every top build, a
list output asked both to leave within 169 ps and to hold 35 ps past the edge missed both (P13), and
the top kept to the budgets only once its layout timed the partition by budget views whose arcs lie
at the budgets' edges (T21). From T17 on, the timing views bound flat timing (handoff.rst).

Run C7 is ``make signoff`` from a clean clone of commit 1403002 (runs P14 and T21): SIGNOFF PASS
at both levels, every budget kept, and the target check misses the partition's utilization alone
(sign-off.rst).

Runs P15 and T22 lay both levels out again with spare cells for metal-only changes (spares.rst). P15a
spread them over the partition's whole pin channels and crowded global routing there. The finish
stage of both levels was run again after T22, with a port's name taken off an inner net, and gave
the same layout but for that name. Runs T23a and T23b try on T22's placement the tree changes that
took C7's port-register skew from 39.4 to 14.8 ps (Top clock tree); here they broke the trunk rule
after the ECO and did not lower the skew, so release 1.4 keeps the tree as it was.

Run C8 is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit b4c0249 (runs
P15 and T22): SIGNOFF PASS at both levels under the release bars, the spares within their distance
limits, and the target check misses the partition's utilization alone (sign-off.rst, release.rst).
Its layouts gave the sign-off figures of P15 and T22 to the last recorded digit, and its base
digests are the ones that release 1.4 commits.

Run X1 is register map revision 2 as a metal-only change of the top on the base of clean run C8
(revision2_eco.rst): eleven spare gates rewired and 26 nets routed again on M2 to M4, with no cell
added, removed, moved or resized. Six of the top's GDS layers change (V1 to M4), and the base's
digests of release 1.4 matched before the change was made.

Run C9 is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit 757c620, the
release run of release 1.5: it rebuilt both levels of release 1.4 to the digests that 1.4 committed
(the digest files came out the same, byte for byte), made register map revision 2 on that base to
X1's routed DEF, and gave SIGNOFF PASS under ``--release`` at the partition, the top's base and the
change, with every figure as recorded (sign-off.rst, release.rst, revision2_eco.rst).

Run T24 lays the top out again on the RTL whose sequencer holds the ingress's query writes once an
operand fetch has waited 64 cycles (commit d4a9d55), with every top trunk net given M6 and M7 as a
routing range of its own (commit ee7eeab, Top routing: a layer range for each trunk net). The
partition is P15, unchanged: rebuilt by the same flow, its digest equals release 1.4's and its
timing views are the same files. Synthesis gives 19,343 cells and 4,877 registers (T22: 19,563 and
4,871). The rule check, which now counts every trunk piece of a micron or more off M6 and M7, finds
none on T24's routed, ECO and final databases, where release 1.4's route stage had left one of
1.680 um on M4 on the same RTL. Run X2 is register map revision 2 on T24, made by the change script
that now finds the base's decodes by query (revision2_eco.rst): the same eleven spares and 26 nets
on M2 to M4 as X1, six masks new, and the worst new margin 218.0 ps at SS.

Run C10 is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit 972663b, the
release run of release 1.6: it rebuilt P15 to release 1.4's digest and T24 to the digest that
972663b committed, made X2 on it, and gave SIGNOFF PASS under ``--release`` at the partition, the
top's base and the change, each within the record's tolerance of the committed figures (sign-off.rst,
release.rst).

Run T15 is the top refitted to P9: its width follows from the partition's (partitions 170.496 um
apart, channels of 10.3 um) and its height from 3:1. The router's own database keeps the trunk
rule as T14 did on run R2: one trunk piece of 1.572 um on M4 at a pin, every other trunk wire on
M6 and M7 (5_route.findings.log). Flat timing on T15 with P9's netlist and parasitics: +25.2 ps
of setup at SS and +7.1 ps of hold at FF in function mode. P9 and T15 were built again, to the
same figures, by clean run C5, whose sign-off runs give their drop and power (sign-off.rst).

Runs S0 to S5 build the top to its clock tree on copies of the RTL of T15 with one kind of
register stage taken out, to find which stages timing needs (top_stages.rst). Those copies are not
committed, and S2's figure hides that its write bus misses by 60.5 ps on routed wires. The stage
runs' whole-top figures are given here; the paths that each stage cuts are in the record. Run T16
is the top on the RTL after the area review (design review, rows A1 to A9), on the floorplan and
partition of T15: 19,575 cells and 4,871 registers at synthesis against T15's 25,248 and 7,118,
and 26,629 placed cells against 31,506. The router's own database of T16 has every trunk wire of a
micron or more on M6 and M7 (5_route.findings.log), where T15 kept one piece of 1.572 um on M4.

Records: the partition's floorplan attempts P1 to P10 (partition_floorplan.rst), the top's
register stages S0 to S5 (top_stages.rst), the partition's
routing runs A to H (partition_routing.rst), the checks seen to fail
(checks.rst), the top's first clock tree and the port-register skew of C7 (top_clock.rst), the
spare cells, runs P15 and T22 (spares.rst), the choice of ``ROWS`` and the SRAM hold
buffers (sizing.rst), and the top's routing runs T3 to T7 with partition runs J to M
(top_routing.rst, which also records the trunk spacing of run T14), and the top's grid and bump
pattern, runs G1 and T13 (top_power.rst).
