Spare cells
===========

Release 1.4 puts spare gates into the base layers of both levels, so that a later change of function
can be made in metal alone. ``flow/lib/spares.tcl`` inserts them at the floorplan stage, before
global placement, as the plan's section on spare cells describes: clusters of 16 fixed, do-not-touch
cells on a grid over the rows, every input on the cluster's tie-low net and every output open. Each
level was then laid out again from its floorplan with its own scripts otherwise unchanged.

First trial
-----------

Run P15a covered every row of the partition, its four pin channels to the north edge included: 31
clusters, 496 cells. Placement and the tree were as good as before (setup +13.6 ps and hold +5.4 ps
at the clock stage, against +14.2 and +5.9 ps for P14), but global routing left 35 gcell edges over
capacity, against 2 for P14. Most of them lay in the channels between 111 and 118 um, between the
clusters at 104.8 and 127.4 um, where the channels hold only SRAM wires and have no horizontal track
to spare, and at the mouths of channels 0 and 3::

    [WARNING GRT-9014] 35 gcell edges have more wires than free tracks.
    comment: capacity:0 usage:1 congestion:1
    bbox = (22.8000, 74.1000) - (23.3700, 74.6700)

The run was stopped in detailed routing. A channel holds its select cells in its lowest 30 um, next
to their loads in the band (up to 28.8 um above the channel's foot in run C7), so from P15 on the
clusters cover only that part of a channel. That takes the partition to 23 clusters (368 cells), and
global routing to 15 edges over capacity, which the detailed router closed with no violation.

Both levels with spares
-----------------------

.. list-table:: Finish-stage figures of the flow, SS setup and FF hold, against the runs of release 1.3
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Run
     - Setup (ps)
     - Hold (ps)
     - Function cells
     - Spares
     - Overflow, DRC
   * - partition
     - P14 (1.3)
     - +14.8
     - +10.6
     - 21,506
     - 0
     - 2, 0
   * - partition
     - P15
     - +10.4
     - +10.0
     - 21,136
     - 368 in 23 clusters
     - 15, 0
   * - top
     - T21 (1.3)
     - +9.6
     - +8.9
     - 29,217
     - 0
     - 2, 0
   * - top
     - T22
     - +24.6
     - +8.4
     - 29,301
     - 976 in 61 clusters
     - 2, 0

The whole sign-off run of P15 gives SIGNOFF PASS (29 checks passed), record included: its figures
lie within 2% of C7's. Setup is +31.5 ps at SS (C7 +25.3), and hold +4.6 ps at its worst corner, TT
(C7 +10.5 ps at FF). Static drop is 0.29% (C7 0.26%), and power 45.0 mW (C7 44.96). The structure,
equivalence, LVS, placement, routing, electrical and constraint checks take the spares with no entry.

On the final databases of P15 and T22, ``make spare-distance-partition`` and ``spare-distance-top``
give the worst distance from a function cell to a cluster as 14.6 um (``port_buffer2651``, limit
20 um) and 23.6 um (``port_buffer7716``, limit 30 um), and to the nearest spare of each kind at most
18.2 um (TIEHI) and 25.7 um. Clock-tree cells are counted apart (230 and 263), since a spare gate never
joins a tree. The spares take 34.2 um2 of the partition's rows and 90.7 um2 of the top's. The
partition's utilization at placement is 41.6% of function cells (42.1% with spares), and at the
finish stage 45.0% (45.5% with spares), against the target of 53%, which the spares do not change.

A port name on an inner net
---------------------------

The whole sign-off run of T22 failed its structure check on one net::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[9]

Timing repair had split the net of port ``scan_out[9]`` and left the port's name on the inner piece
between ``rebuffer1390`` and ``hold11450``, while the port itself hangs on ``_04348_``. A reader that
takes nets by name then joins the two. Flat timing on the same build failed on it too, with the inner
net bare of parasitics (``no parasitics: rebuffer1390/Y``). The spares play no part in it. The finish
stage now renames any net that carries a port's name away from that port.
