Top routing: reaching the partitions' pins
==========================================

The top was first routed on this flow in run T3. Five runs followed, each changing one cause that
the router's report pointed to. The partition was rebuilt with each change of its pins or views,
in runs J to L.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router violations
     - Where
   * - T3
     - partitions on a grid of four M7 pitches
     - stopped before routing
     - 2,218 partition pins on no track of the top
   * - T4
     - partitions on a grid of 2.304 um
     - 3,932
     - 3,598 at the partitions' south edge, 324 at the die's south edge
   * - T5
     - M7 tracks blocked before the ports are placed; windows at the pins in the abstract
     - 849
     - all at the partitions' south edge
   * - T6
     - partition pins 0.3 um long
     - 786
     - all at the partitions' south edge
   * - T7
     - partition pins on M3 only; timing views from the open timer; partition run M
     - 0
     - none; no rule violation after the ECO
   * - T8
     - partition run N (the gap blockage taken out after global placement)
     - 0
     - 3 clock-trunk pieces off M6-M7 under the partitions, 5 after the ECO
   * - T9
     - T8 with an 8 um placement blockage under each partition
     - 0
     - 8 clock-trunk pieces off M6-M7, 7 after the ECO

T3
--

The partitions were placed on a grid of four M7 pitches (0.256 um), which keeps the M7 tracks that
they block in step with the top's, but their M3 and M5 pins then fell between the top's tracks.
The router stopped at pin access::

    [ERROR DRT-0073] No access point for u_partition0/next_ready (cq_partition). 2218 pins have none

The grid is now the least common multiple of four M7 pitches and the M3 and M5 pitches, 2.304 um,
and the partitions are 184.32 um apart (10.12 um channels).

T4
--

Of the 3,932 violations, 3,598 lay within 0.1 um of the partitions' south edge (1,335 shorts on
M3 and 915 on M6 with the partition itself). The abstract closed every layer over the whole block,
pins included, and reached 23 nm below the block's edge, where the partition's M5 straps end in
vias. Every wire that reached a pin therefore shorted the obstruction. The abstract now has a
window at each signal pin, one spacing wider than the pin on each side, from the obstruction's
lower edge to one spacing above the pin, so that only the pin's own track opens.

The other 324 violations were at the die's south edge: 106 ports on M7 that stood on blocked M7
tracks, because the tracks were blocked after the ports were placed. Both levels now block them
before placing pins, and the rule check has no M7 shape to report.

T5 and T6
---------

The remaining violations were shorts on M6 and spacing on M5 with the partition, at M5 pins:
the router reached them through a via up to M6 inside the abstract, or ran an M5 wire along the
window at less than the spacing of a long parallel run. Longer pins (0.3 um, run T6) did not change
that (786). The partition's pins are now on M3 alone (run L). The south edge has 2,400 M3 tracks at
two pitches, for 559 pins.

Timing views
------------

Run T6 also showed that the partition's timing views had been written with an ideal clock, so their
clock-tree delay was zero and the top balanced its tree to the partitions' clock pins as if they
were registers. The view session now propagates the clock, and the views carry the partition's
insertion delay (228 ps at ss). The router's timing model then gave each output a second arc
from ``clk`` far above any timed path: 983 ps for ``list_data[65]`` at ss, where the partition's
own report gives 446 ps from the clock port. With it the top's clock stage missed setup by 72.9 ps
on the list ports. The open timer's model of the same netlist and parasitics gives one arc of
428 ps, so the timing views now come from the open timer, a session per corner.

Clock trunks under the partitions
---------------------------------

The rule check of these runs allowed a trunk net off M6 and M7 for via stacks and pin access:
pieces under a micron, or ending within two microns of one of its pins. Run T7 met it. Run N, the partition
rebuilt with its gap blockage taken out right after global placement (+23.3 ps setup, 22,806
cells), moved the top's tree, and in run T8 two trunk nets of buffers in the strip below the
partitions ran 4.6 to 7.9 um on M2 and M4: the strip is full of M3 wires into the partitions' pins,
so the via stacks to M6 had to move. Routing those nets again in the ECO did not help (3 to 5
pieces). Keeping cells out of an 8 um strip under each partition (run T9) moved the problem 6 um
further south (8 pieces). Runs N, T8 and T9 were not adopted. The final databases are those of runs
M and T7, and the trunk rule has no margin there: a change of the partition's placement can break
it again.

Where the trunks leave M6 and M7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule check of these runs also counted the pieces that it let pass because they ended near a
pin, which it no longer does (A layer range for each trunk net, below). Run T7's
routed database has 11 of a micron or more, up to 7.6 um long, and the first top on partition P6
(run T10) has 31, up to 8.6 um, with no violation. They sit on the last trunk level, whose nets
feed 12 to 16 leaf buffers each within about 20 um, in the rows just below the partitions::

    clock: clknet_9_0__f_clk runs 4.344 um on M5 at (235.920, 74.976) beside a pin
    clock: clknet_9_0__f_clk runs 4.104 um on M5 at (235.920, 80.640) beside a pin
    clock: clknet_7_2_0_clk runs 7.068 um on M5 at (629.232, 89.280) beside a pin

The global router's guides keep these nets on M6 and M7: ``clknet_9_0__f_clk`` has an M7 guide
from y = 74.7 to 87.2 um in the column x = 236.0 to 236.6 um, with lower layers only in the gcells
(0.57 um) of its pins. The detailed router does not hold to the layer range, which binds only the
global router, and where sibling leaf buffers stand a few microns apart in one column (or one row)
it joins them on M5 (or M4), which saves the via stacks up to M7 and back. So the pieces are not
caused by congestion. Runs from T10's clock database confirm it:

.. list-table::
   :header-rows: 1

   * - Change at global route
     - Pieces at pins
     - Longest (um)
     - Violations
     - Setup after route (ps)
   * - none (T10)
     - 31
     - 8.6
     - 0
     - +17.0
   * - M3 capacity halved
     - 40
     - 8.6
     - 0
     - +3.9
   * - M6 capacity 0.6
     - 46
     - 9.2
     - 0
     - +32.5
   * - M6 and M7 capacity 0.6
     - 51
     - 8.6
     - 1
     - +15.7
   * - leaf clusters of 40 sinks (clock stage)
     - 24
     - 5.5
     - 1
     - +21.0

Freeing tracks makes it worse, and fewer, larger leaf clusters only change which nets are hit.
The rule holds on the routed databases of T7 and T10, the router's own output included, but its
margin rests on where the tree builder puts sibling leaf buffers. A fix at the cause has to keep
the detailed router off M2 to M5 for these nets, for example with via stacks from each leaf
buffer's input to M6 laid before detailed routing, or siblings kept apart so that a hop between
them costs more than the stacks. Run T14 makes the hop dearer by spacing (below).

Trunk spacing below the trunk layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router cannot be given a layer range per net, but it does hold a net to the spacing of its
non-default rule on every layer. Since run T14 the top's route stage gives every trunk net a rule
with 0.1 um of spacing on M2 to M5 (four to five times the layers' own) and the kit's widths, so a
hop between siblings on M4 or M5 needs a wide clear corridor and costs more than the via stacks to
M6 and back. The partition, whose trunks already keep to M4 and M5 with no piece of a micron or
more off them, gets no such rule. Judged on the route stage of T13's clock database:

.. list-table::
   :header-rows: 1

   * - Spacing on M2 to M5
     - Pieces at pins
     - Longest (um)
     - Violations
     - Setup after route (ps)
   * - none (T13)
     - 22
     - 5.6
     - 0
     - +31.9
   * - 0.05 um
     - 3
     - 1.9
     - 0
     - +15.9
   * - 0.1 um (T14)
     - 1
     - 1.6
     - 0
     - +18.0

The cost is in the tree: the upper trunk stages take 3 to 6 ps more each (``clkbuf_1_0_0_clk``
to ``clkbuf_4_2_0_clk``, 26 ps more insertion at the leaf), and the worst setup path moves to the
merge network's pair registers. The one piece left is 1.6 um long, at a pin.

Run T15 is the top refitted to partition floorplan P9, with a new outline, new partition pins and a
new tree (64 trunk nets against 92). The router's own database there gives the same result with
the same rule and no other change::

    clock: clknet_5_2_0_clk runs 1.572 um on M4 at (592.125, 100.992) beside a pin
    clock: 64 trunk nets and 309 leaf nets, trunks on M6-M7
    clock: 1 trunk pieces of a micron or more off the trunk layers at pins, longest 1.572 um
    clock: trunk wire M2 11.9 um, M3 18.8 um, M4 39.7 um, M5 50.3 um, M6 2411.3 um, M7 1626.0 um

and the ECO found no trunk net to route again. Setup after route is +28.0 ps at SS.

Run T16 is T15 with the top's RTL after the area review: 2,247 fewer registers and a tree of 48
trunk nets. Its router's database, as clean run C6 rebuilt it, leaves no trunk piece of a micron
or more off M6 and M7::

    clock: 48 trunk nets and 216 leaf nets, trunks on M6-M7
    clock: 0 trunk pieces of a micron or more off the trunk layers at pins, longest 0.000 um
    clock: trunk wire M2 8.7 um, M3 13.7 um, M4 29.4 um, M5 35.4 um, M6 2302.1 um, M7 1541.8 um

Setup after route is +16.6 ps at SS.

A layer range for each trunk net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spacing rule makes a hop below the trunk layers dearer, but it does not forbid one, and the
rule check used to pass pieces of any length that ended near a pin. The check now passes only vias
and pieces under a micron (Floorplan and rule checks seen to fail, Rule check). Release 1.4's
databases, rebuilt at commit 5a4e0b1, meet it at both levels with no piece of a micron or more
(P15's routed, ECO and final databases, T22's three), and so does release 1.5's change (X1 rebuilt
on them), whose trunk nets are T22's.

Routed from T22's clock database without the spacing rule, the top keeps eleven pieces, up to 7.9 um
long. Five of them, on two upper trunk nets, are nowhere near a pin. ``clknet_7_4_0_clk`` runs 20 um
north on M5 at x = 695 to 697 um, where its guide is on M6 and M7 and only the gcells of its pins
reach lower layers, so the detailed router left the guide for the cheaper vertical layer, and
``clknet_3_0__f_clk`` runs 6.2 um on M4. The other six join leaf buffers of ``clknet_8_8__f_clk`` on
M3 to M5, as in T10. The router takes a layer range per net (``set_net_routing -layers``), and the
detailed router keeps to it outside the way into a pin. On T22's clock database:

.. list-table::
   :header-rows: 1

   * - Spacing on M2 to M5
     - Own layer range
     - Pieces of 1 um or more
     - Longest (um)
     - Router violations
     - Setup / hold after route (ps)
   * - 0.1 um (release 1.4)
     - no
     - 0
     - 0
     - 0
     - +36.5 / +5.5
   * - none
     - no
     - 11
     - 7.9
     - 0
     - +10.1 / +7.5
   * - none
     - yes
     - 0
     - 0
     - 0
     - +10.9 / +7.5
   * - 0.1 um
     - yes
     - 0
     - 0
     - 0
     - +38.2 / +5.4

Router seeds 1 and 2 gave the same picture (13 pieces without either measure, none with the range).
Without the spacing rule the worst setup paths move to the merge network's pair registers
(``u_merge.g_pair[1].u_sort``), so the rule stays. The ECO's second route of the nets that the check
names does not mend such pieces: given the eleven above, it left 31 (up to 4.6 um) without the
range, and none with it.

The top with the bounded operand fetch, routed by release 1.4's flow on P15, left
``clknet_8_11_0_clk`` 1.680 um on M4 beside a pin, which the older check passed. Every top trunk net
now gets M6 and M7 as its own range in the route, ECO and global-route stages, and keeps the spacing
rule (run T24): 51 trunk nets, 0 pieces of a micron or more on the routed, ECO and final databases,
setup +23.8 ps at SS and hold +7.9 ps at FF after the ECO::

    clock: 51 trunk nets and 217 leaf nets, trunks on M6-M7
    clock: 0 trunk pieces of a micron or more off the trunk layers, longest 0.000 um
    clock: trunk wire M2 8.8 um, M3 12.7 um, M4 27.9 um, M5 29.9 um, M6 2312.0 um, M7 1520.5 um
    rule check: passed

The partition's trunks keep to M4 and M5 without a range of their own (27 trunk nets, 0 pieces on
P15's routed, ECO and final databases). With the range its route stage gave +8.9 ps of setup
against +10.4 ps, and it would lay the signed-off partition out again for no gain in the rule, so
the partition keeps its flow and P15's layout.
