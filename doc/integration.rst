ARAD-CQ integration
===================

``arad_cq`` is the IVF coarse quantizer of the vector-search accelerator, and
the chip places eight of them, each next to its own list-scan engines. Each
block is one hard macro with one supply (``VDD`` and ``VSS``), two clocks
(``clk`` at 1.1 GHz and ``reg_clk`` at 200 MHz, asynchronous to each other),
two asynchronous resets and 17 scan chains. Inside it are four hardened
``cq_partition`` blocks and 39 SRAMs. What the ports do is specified in
ARAD-CQ interface, and this note gives what the parent needs to place,
power, clock, time and test the block.

The figures come from the final database of top run T15, built on partition
run P9, as clean run C5 rebuilt them, unless a section says otherwise. The
figures that only the whole sign-off runs of these databases give (static IR
drop, power, sign-off setup and hold) are those of C5 in the record Sign-off
runs.

Outline
-------

The die is a rectangle of 723.456 x 241.380 um (723.5 x 241.4 um, an aspect
of 3.0) with its origin at the south-west corner, as the ``DIEAREA`` of the
final DEF of run T15 states. The four partitions stand in a row along the
north edge, flush with it, at x = 2.304 + 170.496k um (``u_partition0`` to
``u_partition3`` from west to east), so the channels between them are
10.3 um wide. Each partition is 160.2 x 139.6 um, on floorplan P9 with its
query buffer upright in its south-east corner and a 6.5 um pin channel
in each SRAM pair (see Partition floorplan at the starting utilization).
The east end holds the descriptor SRAM and, beside it, the two mask tables
stacked. The top's own logic fills the south band, 101.8 um tall.

Every signal pin is on the south edge, on M5 or M7, in the order of the NoC
neighbour from west to east: ingress (``s_axis_*``), ``clk`` and ``rst_n``,
scan, descriptors (``desc_*``), and the register port (``reg_*``) with
``reg_clk`` and ``reg_rst_n``. Signals and clock trunks route on M1 to M7,
and M8 and M9 carry only the supply grid. The block was routed on the kit's
track grids (M7 tracks at x = 0.016 + 0.064n um, for example), so the parent
must place it where these grids meet its own.

Pin map
-------

The table below is generated from the final DEF of run T15 and is not edited
by hand. The pins of a bus are spread over M5 and M7, so each bus row gives
the count on each layer.

.. include:: pin_map.rst

Supply
------

The supply pins are the block's M9 straps, which run the full height of the
die. Each rail has one 1.8 um strap every 12 um: ``VSS`` centred at
x = 2.0 + 12k um for k = 0 to 60 (61 straps) and ``VDD`` at x = 5.0 + 12k um
for k = 0 to 59 (60 straps). The grid is made with M9 as its pin layer. Below M9 it is an M8 mesh
of the same straps, narrow M7 straps between the blocked M7 tracks, M5 and M6
straps at 5.4 um, and M1 and M2 rails. The M9 straps reach 9 nm beyond the
north and south edges. The DEF also lists the ends of the M1, M2, M6 and M8
supply wires at the west and east edges as pin shapes. The parent should not
connect to them, because the drop analysis feeds the grid on M9 only.

The parent connects its supply onto the M9 straps from above, and routes no
signal on M8 or M9 over the block. The plan (ARAD-CQ plan, Power) feeds the
grid at a bump pattern of at most 50 um per rail. The drop analysis assumes
one bump of each rail every 50 um in x and y, the two rails staggered by
25 um in both and the pattern centred on the outline, each with a 16 um pad
that joins every M9 strap of its own net under it. The analysis feeds five
points, 4 um apart, along each of those straps. The parent should place the
block so that its bumps fall at these positions.

.. list-table:: Bumps assumed by the drop analysis
   :header-rows: 1
   :widths: 12 12 38 38

   * - Rail
     - Bumps
     - Columns (pad centres)
     - Rows (pad centres)
   * - ``VDD``
     - 75
     - 15, at x = 11.728 + 50k um
     - 5, at y = 8.190 + 50j um
   * - ``VSS``
     - 70
     - 14, at x = 36.728 + 50k um
     - 5, at y = 33.190 + 50j um

The feed points are generated from the final DEF by
``scripts/bump_sources.py`` and kept in the top's sign-off settings, and
the check that ``make check-bumps`` runs fails when they no longer match the
DEF, or when a pad has no strap of its net under it.

Static IR drop and power
------------------------

Static IR drop is limited to 2.5% per rail in all, shared as 0.5% inside a
partition (from its M6 supply pins) and 2.0% on the top's grid (from the
bumps down to the partitions' pins), since the drops of the two levels add.
The drop of the parent's grid and bumps comes on top of these. At the top,
each partition is a load of its own total power on the sustained workload,
from the partition's own sign-off run.

The sign-off runs of clean run C5 give the following figures (Sign-off
runs). The power is at TT on the sustained workload, and the SRAMs count with
the specification's figures.

.. list-table:: Static IR drop and power, run C5
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - ``VDD`` drop
     - ``VSS`` drop
     - Power
   * - Partition, from its M6 supply pins
     - 0.31% (2.2 mV)
     - 0.29% (2.1 mV)
     - 45.1 mW each
   * - Top, from the bumps to the partitions' pins
     - 1.18% (8.3 mV)
     - 1.36% (9.5 mV)
     - 212.9 mW, the partitions included

The worst point at the top is partition 1's supply pins on ``VDD`` and
partition 0's on ``VSS``, so the two levels give at most 1.7% in all
against 2.5%.

Clocks
------

``clk`` enters at x = 295.980 um on M5 and ``reg_clk`` at x = 659.856 um on
M7, both on the south edge. Each has its own tree inside the block, and each
partition has its own tree below its clock pin. The insertion delays below
were measured on the final database of run T15 (in clean run C5) with its extracted
parasitics and the partitions' views of run P9, at the registers that sit
behind the ports, by the clock report (``scripts/clock_report.tcl``) as
``make signoff`` runs it. The report times each mode at SS and FF, and the
two modes give the same figures. The SDC drives both clock pins from a
``BUFx4_ASAP7_75t_R``.

.. list-table:: Insertion delay at the port registers, run T15, both modes
   :header-rows: 1
   :widths: 12 10 12 26 22 18

   * - Clock
     - Corner
     - Registers
     - Late (mean)
     - Early
     - Skew
   * - ``clk``
     - SS
     - 573
     - 434.9 to 455.9 ps (443.1)
     - 379.3 to 396.4 ps
     - 21.1 ps
   * - ``clk``
     - FF
     - 573
     - 262.5 to 276.3 ps (268.8)
     - 230.6 to 241.9 ps
     - 13.8 ps
   * - ``reg_clk``
     - SS
     - 76
     - 61.2 to 62.2 ps (61.7)
     - 50.6 to 51.4 ps
     - 1.0 ps
   * - ``reg_clk``
     - FF
     - 76
     - 35.6 to 36.8 ps (36.2)
     - 30.2 to 31.0 ps
     - 1.1 ps

The top's clock trunks carry 0.1 um of spacing on M2 to M5, which keeps the
detailed router on M6 and M7 for them (Top routing: reaching the partitions'
pins). The ``clk`` tree has 7,771 pins, 728 of them on buffers, and the
``reg_clk`` tree 98. The worst slew in the trees is 68.0 ps on ``clk`` and
22.3 ps on ``reg_clk`` at SS, and 56.0 ps and 15.0 ps at FF. Neither SDC
sets a clock-path slew limit. Insertion at TT, and the spread of the tree
over every register rather than the port registers, were not measured.

Resets
------

``rst_n`` enters at x = 317.292 um on M5 and ``reg_rst_n`` at x = 663.440 um
on M7. Both are active low and asynchronous at the pin. Each drives one port
buffer and is then synchronized by two flops in its own domain, so it may be
released at any phase of its clock. The SDC bounds the wire from each pin to
its first synchronizer flop to 909 ps and checks no hold on it. The minimum
lengths are those of ARAD-CQ interface, Resets.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 36 46

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles, which covers 5 ``reg_clk`` cycles
     - the core: passes, batches, probes, walks, descriptors, registers and counters
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, which covers 40 ``clk`` cycles
     - the register-port front end only

While the core is in reset, ``s_axis_tready`` and ``desc_valid`` are low and
the register port acknowledges nothing. The interface specification gives
the cycle in which each reset takes effect and the outcome of a register
access that meets a reset.

Port budgets
------------

The budgets are the same in both modes. Input and output delays are counted
from the clock as it arrives at the block's registers, at a reference
register near the mean arrival of the clock, and not from the clock pin. A
parent register that talks to these ports should therefore be clocked about
one insertion delay (table above) after the parent's clock at the block's
pin, or the difference comes out of the parent's share. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table:: Port budgets, ``func`` (``clk`` 909 ps, ``reg_clk`` 5.0 ns) and ``shift`` (both 10 ns)
   :header-rows: 1
   :widths: 42 12 23 23

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` in, ``s_axis_tready`` out
     - ``clk``
     - 410 and 0 ps
     - 410 and 0 ps
   * - ``desc_ready`` in, ``desc_data``, ``desc_valid`` out
     - ``clk``
     - 455 and 0 ps
     - 455 and 0 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2.0 ns and 0
     - 2.0 ns and 0
   * - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - ``clk``
     - 100 and 0 ps
     - 100 and 0 ps
   * - ``scan_in[16]`` in, ``scan_out[16]`` out
     - ``reg_clk``
     - 2.0 ns and 0
     - 2.0 ns and 0
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 909 ps from pin to first synchronizer flop, no hold check
     -
   * - ``scan_en``
     - none
     - held at 0 in ``func`` and at 1 in ``shift``, not timed
     -

The scan ports get only 100 ps of the core period outside the block because
they sit in the middle of the south edge, up to 450 um from the partition
chains that they serve. The clocks carry 27 ps of setup and 8 ps of hold
uncertainty and 5% OCV. The final stage's own report of run T15, on the
router's extraction, gives +27.9 ps of setup at SS and +7.1 ps of hold at
FF. With the port budgets applied at every corner, the top's sign-off run
in clean run C5 gives +34.9 ps of setup and +3.7 ps of hold, and flat
timing with the partitions' own netlists gives +25.2 ps and +7.1 ps. The
sign-off hold figure is an input path, from ``desc_ready`` to its register
at FF with the minimum input delay of 0, so a parent that drives
``desc_ready`` with any positive hold margin adds to it.

Scan
----

Scan is full, with 23,866 scan flops on 17 chains from ``scan_in[k]`` to
``scan_out[k]``. Chain 4p + c runs through chain c of partition p and then
through a share of the top's ``clk`` flops. Chain 16 holds the ``reg_clk``
flops, so no chain changes clock. The flops have only an inverted output,
so some chains invert. The lengths and polarities below are those of the
scan shift simulation (``tests/scan_shift.sh``) on the final netlists of runs
T15 and P9 in clean run C5.

.. list-table:: Scan chains, runs T15 and P9
   :header-rows: 1
   :widths: 20 16 16 48

   * - Chains
     - Clock
     - Flops
     - Inverting (``scan_out`` is the complement of the bit shifted in)
   * - 0, 4
     - ``clk``
     - 1,485
     - yes
   * - 1, 3, 5, 7, 10, 12, 14
     - ``clk``
     - 1,487
     - yes
   * - 2, 6, 8, 9, 11, 13
     - ``clk``
     - 1,486
     - no
   * - 15
     - ``clk``
     - 1,488
     - no
   * - 16
     - ``reg_clk``
     - 83
     - yes

To shift, hold ``scan_en`` at 1 and run ``clk`` and ``reg_clk`` at 100 MHz.
``scan_en`` also forces every clock gate open, and it is the only test
control: the block has no other test-mode pin. In the simulation both clocks
were driven by one 100 MHz source, the scan inputs changed and the outputs
were sampled at the falling edge, and every other input, the two resets
included, was held at 0. Each chain shifted a flush and a random pattern with
no wrong bit. In function mode ``scan_en`` must be held at 0.

Shift mode is timed at 10 ns, and the sign-off run of this design gives its
slack. Only shift is checked. No test patterns were generated, and no capture
cycle is timed, because neither mode times ``scan_en`` itself. The time the
tester must leave between a change of ``scan_en`` and the next clock edge
was therefore not measured.

Routing over the block
----------------------

The specification's M7 rule keeps one M7 track in four empty over the whole
outline. In the block, routing blockages cover those tracks over the whole
die, and the top's grid and pins avoid them. In the final DEF of run T15
these are 2,826 blockages 0.032 um wide, each the full height of the die,
centred at x = 0.016 + 0.256k um for k = 0 to 2,825. The rule check of run
T15 found none of the block's 35,057 M7 shapes on a blocked track. It reads
only the block's own database.

The block's abstract (see Hand-off below) closes the block's area on every
layer, M1 to M9, apart from a window at each signal pin and one along each
of the 2,826 empty M7 tracks. A track's window is 0.096 um wide, the track's
wire with one spacing on each side, and runs the full height of the die, so
a parent router that reads the abstract may route on those tracks and on no
other M7 track over the block.

Hand-off
--------

``make handoff``, which ``make signoff`` includes, collects the top's views in
``build/handoff/arad_cq`` and reads each one back once. It takes the final
database as it stands and rebuilds no stage.

.. list-table:: Files in ``build/handoff/arad_cq``
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``arad_cq.gds``
     - The layout with the cells' and the partition's layouts. The SRAMs have no layout in the kit and stay empty cells.
   * - ``arad_cq.v``
     - The routed netlist, without fill and tap cells
   * - ``arad_cq.spef``
     - Extracted parasitics, one file for every corner
   * - ``arad_cq.func.sdc``, ``arad_cq.shift.sdc``
     - The constraints of each mode as the final database resolves them, with the register pin that each port budget counts from named. They need no file of the sign-off installation.
   * - ``arad_cq.lef``
     - The abstract
   * - ``arad_cq_ss.lib``, ``arad_cq_tt.lib``, ``arad_cq_ff.lib``
     - One timing view per corner
   * - ``arad_cq.rules.log``, ``arad_cq.route_drc.rpt``
     - The check of the three manufacturability rules, and the router's last DRC report
   * - ``SHA256SUMS``, ``readback.log``
     - Checksums of the files above, and the read-back's summary

The top's abstract and timing views are written from its final database
(``make views-top``), as the partition's are. The abstract comes from the
router. Each timing view comes from a session of its own for its corner,
from the function-mode constraints without driving cells, with each
partition timed by its own view of the same corner. The views model
function mode only, and ``scan_en`` has no arcs. The partition's views stand
in ``build/handoff/cq_partition`` in the same form.

The constraints in ``constraints/`` take each port budget from the mean
clock arrival through a procedure of the sign-off installation. The hand-off
SDC is written from the final database after that procedure has run at SS,
so each input and output delay names the clock pin of the register that it
counts from. The read-back reads it in a session that starts in an empty
folder and refuses ``source``, and fails unless its timing at SS (worst
setup and hold slack of each pair of clocks, endpoints timed, unconstrained
endpoints) equals that of the project's constraints. At TT and FF the
procedure would choose other registers, and the hand-off SDC then differs
from the project's constraints by up to 2.4 ps (Hand-off views).

The timing views differ from flat timing. The read-back times every port at
each corner on the views and flat on the netlists, and the table gives the
largest amount by which the view's slack exceeds the flat slack. The margin
is that figure rounded up to a whole picosecond. A parent that times a
level by its views should keep that margin on every path through the
level's ports at that corner, or time the level flat. The figures come from
the build of run T15 with partition P9.

.. list-table:: View optimism through the ports and margin to keep
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
     - Margin, setup
     - Margin, hold
   * - ``arad_cq``
     - SS
     - +62.7 ps (``scan_in[6]``)
     - +52.4 ps (``desc_data[65]``)
     - 63 ps
     - 53 ps
   * - ``arad_cq``
     - TT
     - +46.6 ps (``scan_in[3]``)
     - +35.8 ps (``desc_data[65]``)
     - 47 ps
     - 36 ps
   * - ``arad_cq``
     - FF
     - +38.4 ps (``scan_in[3]``)
     - +26.1 ps (``desc_data[65]``)
     - 39 ps
     - 27 ps
   * - ``cq_partition``
     - SS
     - +14.2 ps (``scan_in[0]``)
     - +47.2 ps (``next_ready``)
     - 15 ps
     - 48 ps
   * - ``cq_partition``
     - TT
     - +10.0 ps (``scan_in[0]``)
     - +31.7 ps (``next_ready``)
     - 10 ps
     - 32 ps
   * - ``cq_partition``
     - FF
     - +7.8 ps (``scan_in[0]``)
     - +23.1 ps (``next_ready``)
     - 8 ps
     - 24 ps

The top's largest setup figures are at the scan inputs, which reach the
partitions' chains through the partitions' views. Without them the top's
largest at SS is +36.5 ps, at ``desc_ready``. Setup at ``rst_n`` and
``reg_rst_n`` is left out, because flat timing takes it from their 909 ps
``set_max_delay`` bound, which the view's setup arcs don't carry. The input
arcs carry no derate and are optimistic for setup. The outputs hold the late
clock tree for both edges, which makes hold optimistic, and appear to count
the 4 fF port load twice, which makes setup pessimistic by up to 41.3 ps at
SS.

Estimates
---------

The SRAMs have a typical view only. Their timing carries a 10% derate at
every corner, and their power is the specification's figure per macro
(2.5 mW per 256x128, 2.0 mW per 64x256, 3.0 mW per 2048x39). Every figure
that rests on them is an estimate: the block's power and IR drop, the slack
of every path into or out of an SRAM, and the timing views of both levels.

Open items
----------

- The partition's starting utilization is 41.5% at placement (floorplan P9) against the specification's 53%. At 53% the south band is lower than the upright query buffer with its keep-outs, so the buffer closes a channel mouth or the corridor, and a turned buffer overflows the strip above it (floorplan attempts P1 to P10).
- The port timing of the hand-off views differs from flat timing (Hand-off above). A parent that times the block by its views should keep 63 ps of setup margin at SS and 27 ps of hold margin at FF on the paths through its ports, or time it flat.
- Not measured: insertion delay at TT, the tree's insertion over every register, the timing of ``scan_en``, and the drop with bumps at positions other than those assumed.
