Sizing: the choice of ROWS
==========================

The requirements estimate 122,000 placed cells in all, with ``ROWS`` free between 1 and 3. The
dot-product array, its adder trees and the top-8 lists grow with ``ROWS``; the SRAMs, the select
tree and the whole top do not. The partition was synthesized at each value with the project's
synthesis script and constraints (slow corner, LVT, RVT and SLVT cells, registers kept).

.. list-table:: Partition synthesis by ROWS (trial runs, RTL copies with only ``ROWS`` changed)
   :header-rows: 1

   * - ROWS
     - Cells
     - Registers
     - Worst slack at synthesis (ps)
   * - 1
     - 10,257
     - 2,533
     - -74.6
   * - 2
     - 17,270
     - 4,187
     - -93.9
   * - 3
     - 24,389
     - 5,843
     - -84.6

Placement, scan, the clock tree, repair and the padding rule add cells. At ``ROWS`` = 2 the final
partition of run M has 23,118 cells for 17,270 at synthesis, a factor of 1.34, and the final top
of run T7 has 32,135 for its own 24,974 synthesized cells. Taps and fill are not counted.

.. list-table:: Placed cells in all levels, taps and fill aside
   :header-rows: 1

   * - ROWS
     - Partition
     - Four partitions and the top
     - Against 122,000
   * - 1
     - about 13,700 (estimate)
     - about 87,000
     - -29%
   * - 2
     - 23,118 (run M)
     - 124,607 (runs M and T7)
     - +2.1%
   * - 3
     - about 32,700 (estimate)
     - about 163,000
     - +33%

``ROWS`` = 2 comes nearest, so it stays. It also keeps the batch time at 16,384 cycles, the locked
goal. The estimates for ROWS 1 and 3 scale the routed partition by the synthesized cell counts and
take the top as measured, since the top does not depend on ``ROWS``.

The plan expected 27,000 cells in a partition and 14,000 in the top. The measured figures replace
these estimates in the plan's budget table; the total stays near 122,000 because the two
differences roughly cancel.

Hold at the SRAM inputs
-----------------------

The SRAMs need 50 ps of hold at every corner. At placement, with ideal clocks, the partition's
report estimated 54 of its 1,368 SRAM inputs short of hold by up to 8.2 ps, about 54 delay cells
(run K, ``3_place.log``), and the top none of its 328. After the clock stage clocks each SRAM from
a buffer beside its clock pin, ahead of the registers that drive it (20 to 47 ps early at the
centroid banks and 41 to 80 ps at the query buffer in run K), the routed partition of run K has 22
hold buffers in front of SRAM inputs, all at the query buffer, and the centroid banks have none.
Run M, with the soft blockage above the query buffer, has 28, and the top none.
