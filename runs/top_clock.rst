Top clock tree on early partition views
=======================================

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
