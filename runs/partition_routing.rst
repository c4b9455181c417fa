Partition routing: query buffer and channel mouths
===================================================

The first floorplan of the partition followed the plan literally: 175 x 140 um, the bank pairs
along the north edge and the query buffer directly under the backs of the two middle pairs, with
its top one halo below the band. It placed and timed well (setup WNS +28.7 ps at SS with ideal
clocks, SLVT 8%), but global routing stopped with congestion.

Cause
-----

The SRAMs block M1 to M4 and the partition routes only up to M5, so the only horizontal layers are
M2 and M4. The query buffer is 46.8 um tall in a south band of 56 um, so at its west edge the whole
height of the partition offered 323 tracks to the wires between the west and east halves, and the
router counted 1,214 nets that had to cross there::

    [WARNING GRT-1285] 1214 nets must cross the edge of the area from (0.0, 0.0) to (70.7, 139.6) um,
    but at these settings the router counts 323 tracks across it

Counting the crossing nets by driver showed 404 of them driven by the bank SRAMs themselves:
synthesis had folded the three bank-select levels into AO332 gates that read three banks each, so
no pair-select level existed to sit in the channels, and raw read data of all eight banks ran to
the middle. The query buffer's own read data (136 nets) made up most of the rest.

Fixes, in the order tried
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - A
     - plan as written, 174.2 x 139.6 um
     - global route stops: 1,214 nets against 323 tracks at the buffer's west edge
   * - B
     - 30 um strip under the buffer (174.2 x 162.5 um)
     - the placer fills the two middle channels; 740 nets against 501 tracks at channel 1
   * - C
     - B, and placement density of the channels held to 25%
     - 1,251 nets against 1,070 tracks; the AO332 gates still pull read data to the middle
   * - D
     - C, and the pair-select outputs kept by name in synthesis, their 4 x 128 cells bound to their
       channel by an exclusive region
     - global route finishes, but 25,285 detailed-route violations at the channel mouths, where the
       buffer's pins meet the wires leaving channels 1 and 2
   * - E
     - D, with the buffer 15 um below the band and 16.7 um above the south edge
     - 20 violations, all M5 pins placed on supply straps at the south edge
   * - F
     - E, with the pins placed after the grid
     - 0 violations; setup WNS +25.2 ps at SS and hold WNS +6.6 ps at FF on extracted parasitics
   * - G
     - F, with the height floor written consistently (15 um above and 15.1 below, 160.9 um tall)
     - 675 violations in the strip above the buffer
   * - H
     - strips of 16 um above and below, 162.8 um tall
     - see the run table

The partition is therefore about 16% taller than the plan's estimate, and at ROWS = 2 its starting
utilization is about 26%, set by the routing floor rather than by the 53% target. The top keeps the
plan's 262 um, since its south band has room to spare.

Not checked yet: whether a wider channel with a lower partition would route as well, and whether
the pair-select cells in the channels cost read-path timing (run F met setup with 25 ps to spare).
