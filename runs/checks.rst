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
access pieces on M2 and M3). A piece off the trunk layers counts as pin access if it is under a
micron long or ends within two microns of one of the net's pins; the one longest piece, 1.6 um of
M3, ends at a buffer pin.
