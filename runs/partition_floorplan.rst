Partition floorplan at the starting utilization
================================================

Run M, the partition that both sign-off runs stand on, is 174.2 x 162.8 um and starts at 25.2%
utilization against the 53% of the requirements, and its 28,362 um2 is over the outline goal of
22,400 um2. The cause was looked for before anything was tried, then floorplan attempts P1 to P10 were made, each
judged at placement and global route from the same netlist as run M (P1 to P6 with the judging
stage ``make global-route-partition``, P7 to P10 also through the route stage). P5, P6, P9 and P10
routed without violations. P9, the one of them within the outline goal, is the partition's
floorplan and the only one that the flow now builds. P6 was the floorplan until commit 11e24e9.

Why run M is so large
---------------------

Run M's picture shows the cells in the middle of the south band and its four corners empty. The
die is more than twice the row area that the cells need, so the placer packs them at its density
target round what pulls them, which is the four channel mouths, the query buffer and the pins in
the middle third of the south edge. Nothing pulls cells into the corners. The height, not the
cells, sets the area: 84 um of band, the 46.8 um buffer and 32 um of strips above and below it for
the east-west wires, which could cross the buffer's column only there. The width comes from four
pairs of 16.72 um banks with 10 um channels.

The wires at the channel mouths were counted in run M's routed DEF. The busiest mouth (pair 1) carried
300 nets, 148 on M3 and 152 on M5, and the outer ones about 250. A micron of channel offers 27.8 M3
and 20.8 M5 tracks, less about 1.1 for the M5 straps, so 300 nets need 6.3 um at full use, and a
10 um channel is 63% used. At x = 70 um, beside the buffer, 1,131 M4 and 505 M2 segments crossed.

What the targets leave
----------------------

With the banks in one row, the width is 134.2 um plus four channels. An aspect of at most 1.25
then caps the width at about 164 um, so channels can be at most 7.4 um. The rows must hold the
3,041 um2 of cells of the first placement at 51 to 55%, so about 5,736 um2 of rows at 53%, and the
south band is that plus the buffer's keep-out (1,644 um2) spread over the width, about 46 um. That
is less than the buffer's upright height with its keep-out (47.9 um). So at 53% an upright buffer
fills the whole height of the south band wherever it stands, and closes either the corridor or a
channel mouth, while a turned buffer faces its 523 pins into whatever strip is left above it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Channels, strip, buffer
     - Outline (um), aspect
     - Utilization at placement
     - Placed WNS, after tree (ps)
     - Global route
   * - P1
     - 7.2 um, none, turned (pins north) in the south-east corner
     - 163.0 x 130.7, 1.25
     - 51.1%
     - +37.4, +18.1
     - stops with congestion: 854 nets across 540 tracks west of the buffer
   * - P2
     - 6.0 um, 5.4 um of rows north of the band, turned
     - 158.2 x 131.2, 1.21
     - 54.9%
     - +32.7, +28.2
     - stops with congestion: 875 nets across 555 tracks
   * - P3
     - 6.0 um, 6 um routing strip (no rows) north of the band, upright
     - 158.2 x 138.5, 1.14
     - 50.2%
     - +30.5, +15.5
     - no overflow, setup -736.3 ps
   * - P4
     - 7.2 um, 6 um routing strip, upright
     - 163.0 x 138.5, 1.18
     - 48.3%
     - +58.5, +11.5
     - no overflow, setup -707.1 ps
   * - P5
     - 7.2 um, none, upright with 9 um of rows above it
     - 163.0 x 141.5, 1.15
     - 39.1%
     - +41.4, +19.3
     - no overflow, setup -0.4 ps before repair
   * - P6
     - as P5 with 7.1 um channels
     - 162.6 x 141.5, 1.15
     - 39.2%
     - +39.2, +19.1
     - no overflow, setup +5.3 ps before repair
   * - P7
     - 6.0 um, none, upright on the south edge with 9.5 um of rows above it
     - 158.2 x 141.5, 1.12
     - 40.5%
     - +44.8, +23.2
     - stops with congestion: 137% at the mouth of channel 1
   * - P8
     - 6.5 um, none, upright on the south edge with 7.7 um of rows above it
     - 160.2 x 139.6, 1.15
     - 41.5%
     - +39.9, +17.0
     - 79 tracks over after repair, setup -17.7 ps before repair; 38 router violations left
   * - P9
     - as P8, no cells 2 um beyond each side of a channel's mouth and eight rows down
     - 160.2 x 139.6, 1.15
     - 41.5%
     - +41.2, +37.9
     - 16 tracks over after repair, setup -44.3 ps before repair; routed clean
   * - P10
     - as P8, no cells 4 um beyond each side of a mouth and twelve rows down
     - 160.2 x 139.6, 1.15
     - 41.5%
     - +44.3, +19.5
     - no overflow after repair, setup +16.0 ps before repair; routed clean

Setup is at SS and, at global route, before any repair on the global-route wires (for P8 to P10,
the first row of the route stage's repair table, which for P8 equals the judging stage's figure).
Utilization is counted as the floorplan check counts it, on the placed database: the keep-outs
under the mouths of P9 and P10 are placement blockages and are not taken out of the row area.

P1 and P2: buffer turned
~~~~~~~~~~~~~~~~~~~~~~~~

Turned a quarter, the buffer is 33.25 um tall, which leaves room in the south band, and its pins
face north. P2 adds a strip of rows above the band so that write data could run north over the
banks on M5 and enter each channel from its north end, which let the channels shrink to 6 um. Both
stopped at global route for the same reason. The buffer's 523 pins and the 300 nets of pair 3's
channel all open into the 12 um strip between the buffer and the band, and every one of them must
leave it westwards::

    [WARNING GRT-1285] 854 nets must cross the edge of the area from (0.0, 0.0) to (115.7, 130.7) um,
    but at these settings the router counts 540 tracks across it, so the route can't finish.
    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 471% near
    (115.1, 30.8) um.

Dropped: a turned buffer needs a strip of about 20 um above it, which puts the outline over the
goal and the utilization near 42%.

P3 and P4: buffer upright, channels with two mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Upright, the buffer's pins face west along its whole height, as in run M. At the starting
utilization it then fills the south band's height, so pair 3's channel opens onto its top. A
routing strip without rows along the north edge gives every channel a second mouth, so that pair 3's
wires could leave northwards and come down over the banks on M5. Global route finished without
overflow, but the read path of pair 3 went round the band::

    Startpoint: u_centroid_store.select_bank[0]$_DFF_P_
    Endpoint: u_dot_array/centroid_operand[21]$_DFF_P_
         1   35.0  192.5 1384.5 ^ rebuffer1968/Y (INVx1_ASAP7_75t_R)
         1    7.4  311.5 1695.9 v rebuffer1969/Y (INVx1_ASAP7_75t_R)
                    -736.3   slack (VIOLATED)

The SRAM read path has about 450 ps of its 909 ps in the SRAM and the select levels, so a detour of
well over 100 um, over the banks where no repeater can stand, does not close. Dropped.

P5: buffer upright with room to turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P5 keeps the buffer upright in the south-east corner and leaves 9 um of rows between it and the
band, where pair 3's 300 nets turn west (at 43 M2 and M4 tracks a micron, 80% used). The corridor
along the south band is open over its whole height west of the buffer, and no strips are needed.
Global route finished without overflow and with setup at -0.4 ps before repair, the worst path
again from the bank select to the operand register.

P6: P5 on the top's grid
~~~~~~~~~~~~~~~~~~~~~~~~

The top stands its partitions on a 2.304 um grid (a whole number of M3, M5 and four M7 pitches).
At 163.0 um, P5 leaves either 9.8 or 12.1 um between neighbours, and the requirements allow 12 at
most. With 7.1 um channels the partition is 162.6 um wide and the channels between partitions are
10.2 um. Both were routed to the final stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, routed and final (ps)
     - Hold, final (ps)
     - Cells
     - Router violations
     - Rule check
   * - P5
     - +32.4, +32.4
     - +11.0
     - 21,836
     - 0
     - passed
   * - P6
     - +18.7, +18.7
     - +9.0
     - 21,180
     - 0 (58 left after the first passes, cleared)
     - passed

P6's global route after repair overflowed by 418 tracks just below the band (y = 55 to 60 um, x =
20 to 90 um), at the mouths of channels 0 to 2, against 78 for P5; the detailed router cleared it.
Its setup margin is smaller than P5's, but like run M's.

P7 to P10: within the outline goal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P6's outline is 23,004 um2. The goal of 22,400 um2 takes 600 um2 from it, which at this shape is
3.7 um of height or 3.8 um of width. Two things give room that P6 left: the query buffer stood one
keep-out (0.576 um) above the south edge, where nothing needs it, and M5 runs free over every bank
(the SRAMs block M1 to M4 alone), so the wires of a pair need not all climb in its channel. P7 to
P10 stand the buffer on the edge and trade channel width against the height of the strip where
pair 3's wires turn west.

P7 kept 9.5 um to turn and cut the channels to 6.0 um. Global route stopped with congestion at
the mouths::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 137% near
    (60.4, 57.0) um. With 2303 tracks over 115% and 12 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

(60.4, 57.0) um is the mouth of channel 1, half a micron below the band. Dropped.

P8 splits the difference: 6.5 um channels, which put the partitions on the top's grid 10.3 um
apart, and 7.7 um to turn. Global route finished (79 tracks over after repair) and repair met
setup (+14.1 ps), but the detailed router left 38 violations after 13 rounds and 20 after a second
pass, and extraction then stopped on the shorts, so the stage kept no database. All 20 stood at
the channels' edges, at x = 17.1 and 23.0 um (channel 0), 57.1 to 63.3 um (channel 1) and 97.1
to 103.3 um (channel 2), and all but one within 0.9 um of the band's lower edge (55.59 um); the
last was a short on M5 3.3 um up channel 0's west edge::

    Violations left: 6 Short on M3, 5 Short on M5, 4 Short on M4, 3 Short on M2,
    1 Corner Spacing on M3, 1 Cut Spacing on V4.
    Why: more wires than tracks want through passages beside blocks (one at 60.1 55.6 um)

There the channel's wires on M3 and M5 turn onto M2 and M4 to spread along the band, and the rows
right under the mouth hold cells whose pins take the same M2 tracks (the nets in the shorts are
first-level select outputs, ``pair_data``, and repair buffers' nets). P9 keeps cells out of a box under each mouth, 2 um
beyond each side of the channel and eight rows (2.16 um) deep under the band's keep-out, and takes
out the 17 taps and end caps that stood in those boxes. P10 does the same with 4 um and twelve
rows, to see whether more room pays.

Both routed with no violation. P9's detailed routing took 8.7 minutes of processor time, P10's
15.2 and P8's 44.0 over its two passes:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, routed and final (ps)
     - Hold, routed and final (ps)
     - Cells, routed and final
     - Router violations
     - Rule check
   * - P9
     - +25.2, +25.2
     - +5.5, +10.9
     - 21,231, 21,926
     - 0
     - passed
   * - P10
     - +23.0, not run
     - +7.9, not run
     - 21,137
     - 0
     - not run

P9 is kept: it routed in less time and with more setup margin than P10, with a smaller keep-out. Its top (run T15) is 723.5 x 241.4 um with
channels of 10.3 um between partitions.

Result
------

P9 meets the outline goal (22,365 um2 against 22,400 um2) at an aspect of 1.15. No attempt reaches
53% within two points with a routable floorplan: P9 starts at 41.5%. The attempts that come closer
(P1 to P3, at 50 to 55%) either overflow or miss setup by 700 ps, for the reasons above: at 53%
the south band is lower than the upright query buffer with its keep-outs. The partition's
utilization stays open in the pending list with P9's figure.

Rebuilding these runs
---------------------

The flow keeps P9 alone. The runs above rebuild at the commits below, where the environment
variable ``FLOORPLAN`` chose the partition's floorplan, for example::

    git checkout 2220f3a
    make FLOORPLAN=P3 global-route-partition

The RTL and synthesis settings are the same at all of these commits, so every run starts from the
same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
   * - M
     - fb4398a
     - ``make FLOORPLAN=M gds-partition``
   * - P1 to P4
     - 2220f3a
     - ``make FLOORPLAN=P1 global-route-partition`` (P2 to P4 alike)
   * - P5
     - 2220f3a
     - ``make FLOORPLAN=P5 finish-partition``
   * - P6
     - f7af136
     - ``make FLOORPLAN=P6 finish-partition`` (P6 is the default there)
   * - P7, P8, P10
     - 11e24e9
     - ``make FLOORPLAN=P7 route-partition`` (P8 and P10 alike)
   * - P9
     - 11e24e9
     - ``make finish-partition`` (P9 is the default there)

The floorplan stage at these commits gives DEFs identical to the floorplan DEFs kept from the
runs, with one exception. P3 and P4 were run before the grid over the upright query buffer took its M5 straps,
and their grid joined the buffer's M4 stripes to M6 through via arrays instead. At 2220f3a they
rebuild with the straps, and the rest of the floorplan is unchanged. At fb4398a the stages after
run M's floorplan are those that built P9, not the earlier ones that routed run M.
