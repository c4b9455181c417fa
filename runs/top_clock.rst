Top clock tree
==============

Early partition views
---------------------

The first clock tree of the top (run T1) was built against partition views written from the
placed partition, before its own tree. The tree builder reported::

    Latency 687.6 - 958.1 ps, skew 270.5 ps, largest slew at a register 1018.9 ps

and hold repair added 8,736 buffers, leaving setup at -199 ps and hold at -201 ps.

Before its tree, a partition's clock pin carries the clock pins of all 4,196 registers, and the
timing view states that load, so the top's leaf buffers could not drive the four partitions. Views
written after the partition's tree carry one buffer's input. With views from the routed partition
(run T2) the top's tree came out at 385 to 407 ps of latency with 23 ps of skew, setup met by 2.3 ps
and hold by 5.0 ps, with 1,478 hold buffers.

The Makefile now takes the partition's views from its clock stage at the earliest, and a full
build from the routed partition.

Port-register skew of run C7
----------------------------

The clock report gives the spread of ``clk`` arrival over the 573 registers behind the top's ports.
It rose from 14.3 ps at SS in run C6 to 39.4 ps in C7 (11.2 to 19.1 ps at FF), against sign-off's
bound of 45.5 ps (sign-off's own port skew, the distance from the mean, read 10.1 and 17.4 ps). The
port registers stand in two groups about 330 um apart: 277 of the ingress beside the ``clk`` pin,
12 buffer levels deep, and 292 of the scheduler's output stage, 11 levels deep. The clock stage had
balanced them (456.0 and 456.1 ps at SS), and routing pulled them apart (437.0 and 411.2 ps). The
tree's cells and paths are the same in C7's clock-stage and routed databases, and a tighter skew
bound gave the same tree, so neither repair nor the tree builder's trade of skew for timing did it.

Two differences between what the tree builder balances and what is routed do:

- The clock stage set no clock routing layers, so the tree builder priced its trunks as signal wires
  on M2 to M7. The flow's ``set_wire_rc -clock`` has no effect on it: C7's tree comes out the same
  without it (272 buffers, 232.2 to 448.2 ps, 8,873 um). Routed on M6 and M7, the scheduler's branch,
  which has the longer trunks, arrived 45 ps earlier than estimated and the ingress branch 19 ps.
- The routing stage gives the trunks their layer rule in place of the tree builder's own, which
  doubles the spacing, so M6 and M7 trunks run at minimum spacing. Trunks along the partitions' pin
  edge pick up coupling there: ``clknet_4_2__f_clk`` extracted at 19.3 fF against 14.3 fF estimated,
  10.4 fF of it coupling, and C7's trunks ranged from 0.71 to 1.62 times their estimate.

Three changes were tried: trunks priced on M6 and M7 at the clock stage (1), the trunk rule keeping
doubled spacing on M6 and M7 (2), and trunk buffers at most 80 um apart (3). On C7's placement, 1 and
2 together took the SS spread to 22.7 ps and all three to 14.8 ps (7.0 ps at FF, setup +17.8 ps at
the finish stage). On C6's placement no combination came back to 14.3 ps (17.6 to 20.1 ps), and 1
alone failed setup on C7's. Release 1.4 adds the spares, and its placement differs. There the flow
as it stands gives 13.6 ps, and the changes made it worse and broke the trunk rule:

.. list-table:: ``clk`` port-register spread on the placement of release 1.4 (run T22), clock report
   :header-rows: 1
   :widths: 24 14 14 16 32

   * - Tree
     - SS (ps)
     - FF (ps)
     - Setup, finish (ps)
     - Trunk rule after the ECO
   * - as in C7 (T22)
     - 13.6
     - 13.3
     - +24.6
     - met
   * - changes 1 and 2 (T23a)
     - 15.3
     - 11.1
     - +8.1
     - 3 pieces off M6-M7 (up to 6.5 um on M5)
   * - changes 1, 2 and 3 (T23b)
     - 32.7
     - 22.9
     - +24.4
     - 1 piece off M6-M7 (1.8 um on M5)

Release 1.4 keeps the tree as it was. Its spread is back under C6's, but the cause stays: the tree is
balanced on trunk parasitics that routing does not reproduce, so a later placement can again spread
the two groups by some tens of picoseconds, within the bound of 45.5 ps that sign-off holds.
