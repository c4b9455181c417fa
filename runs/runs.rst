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

Records: the partition's routing runs A to H (partition_routing.rst), the checks seen to fail
(checks.rst), and the top's first clock tree (top_clock.rst).
