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

The figures come from the final database of top run T22, the top laid out
against the partitions' budget views, built on partition run P15, as clean
run C8 rebuilt them, unless a section says otherwise. The figures that only
the whole sign-off runs of these databases give (static IR drop, power,
sign-off setup and hold) are those of C8 in the record Sign-off runs.
Release 1.6 lays the top out again, and what that changes for the parent is
given in Release 1.6 below.

Outline
-------

The die is a rectangle of 723.456 x 241.380 um (723.5 x 241.4 um, an aspect
of 3.0) with its origin at the south-west corner, as the ``DIEAREA`` of the
final DEF of run T22 states. The four partitions stand in a row along the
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

The table below is generated from the final DEF of run T22, as clean run C8
built it, and is not edited by hand. The pins of a bus are spread over M5
and M7, so each bus row gives the count on each layer.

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
supply wires at the west edge as pin shapes. The parent should not connect
to them, because the drop analysis feeds the grid on M9 only.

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

The sign-off runs of clean run C8 give the following figures (Sign-off
runs). The power is at TT on the sustained workload, and the SRAMs count with
the specification's figures.

.. list-table:: Static IR drop and power, run C8
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - ``VDD`` drop
     - ``VSS`` drop
     - Power
   * - Partition, from its M6 supply pins
     - 0.28% (1.95 mV)
     - 0.29% (2.05 mV)
     - 45.0 mW each
   * - Top, from the bumps to the partitions' pins
     - 1.18% (8.24 mV)
     - 1.36% (9.50 mV)
     - 208.2 mW, the partitions included

The worst point at the top is partition 1's supply pins on ``VDD`` and
partition 0's on ``VSS``, so the two levels give at most 1.7% in all
against 2.5%.

Clocks
------

``clk`` enters at x = 295.980 um on M5 and ``reg_clk`` at x = 655.308 um on
M5, both on the south edge. Each has its own tree inside the block, and each
partition has its own tree below its clock pin. The insertion delays below
were measured on the final database of run T22 (in clean run C8) with its extracted
parasitics and the partitions' views of run P15, at the registers that sit
behind the ports, by the clock report (``scripts/clock_report.tcl``) as
``make signoff`` runs it. The report times each mode at SS and FF, and the
two modes give the same figures. The SDC drives both clock pins from a
``BUFx4_ASAP7_75t_R``.

.. list-table:: Insertion delay at the port registers, run T22, both modes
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
     - 431.6 to 445.2 ps (437.5)
     - 377.5 to 388.2 ps
     - 13.6 ps
   * - ``clk``
     - FF
     - 573
     - 264.0 to 277.3 ps (272.7)
     - 232.1 to 242.5 ps
     - 13.3 ps
   * - ``reg_clk``
     - SS
     - 76
     - 61.7 to 62.3 ps (62.0)
     - 51.1 to 51.6 ps
     - 0.6 ps
   * - ``reg_clk``
     - FF
     - 76
     - 36.0 to 36.7 ps (36.3)
     - 30.4 to 30.9 ps
     - 0.7 ps

The ``clk`` port registers stand in two groups, those of the ingress beside
the ``clk`` pin and those of the scheduler's output stage. The tree is
balanced on trunk parasitics that routing does not reproduce, so another
placement can spread the two groups by some tens of picoseconds (Top clock
tree). Sign-off holds every port register within 45.5 ps of the mean arrival
in function mode.

Each of the top's clock trunk nets carries M6 to M7 as a routing range of its
own, which holds the detailed router to those layers outside the way into a
pin, and 0.1 um of spacing on M2 to M5 (Top routing: a layer range for each
trunk net). The ``clk`` tree has 5,308 pins, 512 of them on buffers, and the
``reg_clk`` tree 98. The worst slew in the trees is 82.4 ps on ``clk`` and
22.2 ps on ``reg_clk`` at SS, and 70.9 ps and 15.0 ps at FF. Neither SDC
sets a clock-path slew limit. Insertion at TT, and the spread of the tree
over every register rather than the port registers, were not measured.

Resets
------

``rst_n`` enters at x = 317.292 um on M5 and ``reg_rst_n`` at x = 661.548 um
on M5. Both are active low and asynchronous at the pin. Each drives one port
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
uncertainty and 5% OCV. The final stage's own report of run T22, on the
router's extraction and the partitions' budget views, gives +24.6 ps of
setup at SS and +8.4 ps of hold at FF. With the port budgets applied at
every corner, the top's sign-off run in clean run C8 gives +45.3 ps of
setup and +8.3 ps of hold, and flat timing with the partitions' own
netlists gives +27.7 ps and +8.4 ps. The sign-off setup figure is a list
output of partition 3 into the merge network's band register at SS, and the
hold figure a scan path inside the scheduler's output stage at FF. Neither
runs through a port of the block.

Scan
----

Scan is full, with 21,619 scan flops on 17 chains from ``scan_in[k]`` to
``scan_out[k]``. Chain 4p + c runs through chain c of partition p and then
through a share of the top's ``clk`` flops. Chain 16 holds the ``reg_clk``
flops, so no chain changes clock. The flops have only an inverted output,
so some chains invert. The lengths and polarities below are those of the
scan shift simulation (``tests/scan_shift.sh``) on the final netlists of runs
T22 and P15 in clean run C8.

.. list-table:: Scan chains, runs T22 and P15
   :header-rows: 1
   :widths: 20 16 16 48

   * - Chains
     - Clock
     - Flops
     - Inverting (``scan_out`` is the complement of the bit shifted in)
   * - 0, 4, 8, 12
     - ``clk``
     - 1,345
     - yes
   * - 1, 2, 3, 5, 6, 9, 10, 13
     - ``clk``
     - 1,346
     - no
   * - 7, 11, 14, 15
     - ``clk``
     - 1,347
     - yes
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
die, and the top's grid and pins avoid them. In the final DEF of run T22
these are 2,826 blockages 0.032 um wide, each the full height of the die,
centred at x = 0.016 + 0.256k um for k = 0 to 2,825. The rule check of run
T22 found none of the block's 32,635 M7 shapes on a blocked track. It reads
only the block's own database.

The block's abstract (see Hand-off below) closes the block's area on every
layer, M1 to M9, apart from a window at each signal pin and one along each
of the 2,826 empty M7 tracks. A track's window is 0.096 um wide, the track's
wire with one spacing on each side, and runs the full height of the die, so
a parent router that reads the abstract may route on those tracks and on no
other M7 track over the block.

Spare cells
-----------

From release 1.4 both levels carry spare gates for metal-only changes, in
clusters of 16 cells: a tie-low cell and one each of two inverters, a
buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AO21, OAI22, AO32, AO22 (the
mux) and XOR2, with a tie-high cell, all RVT. The top holds 976 in 61
clusters and each partition 368 in 23, so the block holds 2,448. Every
function cell lies within 30 um of a top cluster (20 um in a partition). A
spare's inputs are on its cluster's tie-low net and its outputs are open.
Spares are named ``spare_<cluster>_<index>``, the tie cell
``spare_<cluster>_tie`` and its net ``spare_<cluster>_low``.

They are in the routed netlist, the GDS and the parasitics like any other
cell, and they draw leakage only. A flow that reads the netlist must keep
them: they drive nothing, so a tool that removes dead logic would take them
out, and they must stay fixed and untouched for the base masks to serve a
later change. The block's own changes use them in metal alone, so a
revision of the block that keeps the base layers changes only metal and via
masks, and the integration notes of that release say which.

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
router. Each timing view is written for one corner, in sessions of its own,
from the function-mode constraints without driving cells, with each
partition timed by its own view of the same corner. The open timer's model
writer gives the view its pins, arcs, pin capacitances and output
transitions. The value of every arc then comes from the router's timer, with
the block's derates in effect and without clock uncertainty, which the
parent applies itself.

.. list-table:: Arcs of a timing view
   :header-rows: 1
   :widths: 22 78

   * - Arc
     - Value
   * - Setup and hold at an input
     - The worst derated path from the port, as a table over clock slew
       (0 and 80 ps) and data slew (0, 75 and 150 ps), plus 1 ps
   * - Clock to output, late
     - The slowest derated path to the port through the late clock tree,
       over clock slew and load (1 to 64 fF beyond the pin's own capacitance),
       divided by 1.05 and widened by 1 ps
   * - Clock to output, early
     - The fastest derated path through the early clock tree, over the same
       points, divided by 0.95 and made 1 ps earlier
   * - Setup at ``rst_n`` and ``reg_rst_n``
     - The path against the 909 ps bound of ``set_max_delay``, not against
       a clock edge (below)

Each output thus has two arcs from its clock in one file, and a timer takes
the later for setup and the earlier for hold. The parent reads one view per
corner as it reads any macro's Liberty, and times the block with its own
derate of 5% on cells and wires (``set_timing_derate -early 0.95 -late
1.05``), which turns the output arcs back into the block's derated delays.
It applies no extra margin at the block's ports. A parent with another
derate should time the block flat, since the arcs hold the block's figures
only at 5%. The views model function mode only, and ``scan_en`` has no arcs.

The raw resets are bounded, not clocked, as the block's own constraints
bound them. The parent must apply the same bound to the block's pins, and
the setup arcs of the two pins then give exactly the block's paths::

    set_max_delay 909 -ignore_clock_latency -to [get_pins {INSTANCE/rst_n INSTANCE/reg_rst_n}]
    set_false_path -hold -to [get_pins {INSTANCE/rst_n INSTANCE/reg_rst_n}]

The read-back times every port at each corner on the view and flat on the
netlists, with the hand-off SDC, and fails where the view's slack exceeds
the flat slack by more than 1 ps, for setup or for hold. It was seen to fail
on a view with one arc shortened (Hand-off views).

The partition's port budgets describe the top as built. They are set by port
group from what the top asks of the group at any of the four instances, with
30 ps added late and 10 ps early, so that the partition keeps 189 ps from a
write-bus pin to its register and 169 ps from a list register to its pin
(Partition port budgets). The outputs' early budget is 0, and the top holds
its own paths from them. ``make check-budgets`` fails where the top asks more
of any instance's pin than its budget gives, and on run C8 the top kept
15.6 ps inside every late budget and 36.9 ps inside every early one.

The constraints in ``constraints/`` take each port budget from the mean
clock arrival through a procedure of the sign-off installation. The hand-off
SDC is written from the final database after that procedure has run at SS,
so each input and output delay names the clock pin of the register that it
counts from. The read-back reads it in a session that starts in an empty
folder and refuses ``source``, and fails unless its timing at SS (worst
setup and hold slack of each pair of clocks, endpoints timed, unconstrained
endpoints) equals that of the project's constraints. At TT and FF the
procedure would choose other registers. ``make handoff-corners`` compares the
two there, and on the build of clean run C8 the hand-off SDC's worst slacks
within ``clk`` lay within 6.0 ps of the project's (Hand-off views).

In shift mode the SDC holds ``scan_en`` at 1 at the port. The open timer
(OpenSTA 3.1.0) then drops the one arc of the kit's clock gates that carries
the rising edge, so only the falling edge of ``clk`` passes the partition's
five gates, and 2,866 of the partition's endpoints are left unconstrained on
C8. A team that times shift mode in such a timer should hold ``scan_en`` at 1
on the scan registers' SE pins instead. On C8 that left no endpoint
unconstrained. The open timer then gave 27.3 ps more setup slack than the
router's timer and the same hold slack to 0.01 ps, as it does in function
mode (Hand-off views).

.. list-table:: View minus flat slack through the ports, run C8 (ps)
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
   * - ``cq_partition``
     - SS
     - -1.0 to -1.0
     - -1.0 to -1.0
   * - ``cq_partition``
     - TT
     - -1.0 to -1.0
     - -1.0 to -1.0
   * - ``cq_partition``
     - FF
     - -1.0 to -1.0
     - -1.0 to -1.0
   * - ``arad_cq``
     - SS
     - -2.5 to -1.0
     - -1.3 to -0.6
   * - ``arad_cq``
     - TT
     - -2.2 to -0.6
     - -2.0 to -1.0
   * - ``arad_cq``
     - FF
     - -1.9 to -0.5
     - -3.0 to -1.0

A negative figure is the view's pessimism. At the partition it is the 1 ps
that every arc carries. At the top it is that of the partitions' views seen
through the top's paths to its scan ports, where the partition's input tables
reach the top's slews by interpolation.

Estimates
---------

The SRAMs have a typical view only. Their timing carries a 10% derate at
every corner, and their power is the specification's figure per macro
(2.5 mW per 256x128, 2.0 mW per 64x256, 3.0 mW per 2048x39). Every figure
that rests on them is an estimate: the block's power and IR drop, the slack
of every path into or out of an SRAM, and the timing views of both levels.

Register map revision 2 (release 1.5)
-------------------------------------

Release 1.5 carries register map revision 2, made as a metal-only change
of the top on the base of release 1.4. The figures below are those of run
X1, the change on the base as clean run C8 built it (top run T22 on
partition run P15); release 1.5's clean run C9 gave the same routed
database of the change, byte for byte. The partitions, the
outline, the pins and every layer from V4 up are those of release 1.4. A
chip team that moves from 1.4 to 1.5 takes the register description of
revision 2, the top's hand-off files that change and six new masks, and
keeps everything else.

Registers
~~~~~~~~~

What the registers do is specified in ARAD-CQ interface, Revision 2.
Software tells the two revisions apart by ``ID``. Three registers change, and
every other register, port and reset behaves as in revision 1.

.. list-table:: Register changes from revision 1 (release 1.4) to revision 2 (release 1.5)
   :header-rows: 1
   :widths: 10 14 30 46

   * - Address
     - Register
     - Revision 1
     - Revision 2
   * - ``0x00``
     - ``ID``
     - ``0x43510001``
     - ``0x43510002``
   * - ``0x02``
     - ``STATUS``
     - ``[6]`` reads 0
     - ``[6]`` reads 1 while any ``ERROR`` bit is set
   * - ``0x0A``
     - ``CLEAR``
     - bit 1 is ignored
     - writing 1 to bit 1 clears every ``ERROR`` bit, except the bit of an
       error that arrives in the same cycle

Hand-off views
~~~~~~~~~~~~~~

``make eco-handoff`` writes the top's folder of release 1.5,
``build/eco/handoff/arad_cq``. It holds the same files as the folder of
release 1.4 (see Hand-off above), made by the same rules from the final
database of run X1, and it is read back in the same way. On X1 the read-back
passed. Every file was read, each mode's SDC timed as the project's
constraints at SS with no unconstrained endpoint, and the view minus flat
slack through the ports stayed in the ranges of T22 (setup -2.5 to -1.0 ps
and hold -1.3 to -0.6 ps at SS). The partition's folder,
``build/handoff/cq_partition``, is that of release 1.4, because the change
leaves the partition alone.
``make eco-handoff-corners`` times the folder's SDC beside the project's
constraints at TT and FF, and in the open timer on the folder alone, as
``handoff-corners`` does for release 1.4. In release 1.5's clean run C9 it
passed: the two agree within 0.44 ps at every port, and neither mode leaves
an endpoint unconstrained.

``make eco-handoff-differences`` compares each file of the folder with the
file of release 1.4 and writes the result to
``build/eco/handoff/differences.txt``. The table gives its findings for runs
X1 and T22.

.. list-table:: Files of release 1.5 against release 1.4, runs X1 and T22
   :header-rows: 1
   :widths: 28 72

   * - File
     - Revision 2 against 1.4
   * - ``arad_cq.lef``
     - The same file.
   * - ``arad_cq_ss.lib``, ``arad_cq_tt.lib``, ``arad_cq_ff.lib``
     - The same 489 pins, 974 arcs and pin capacitances. The values of about
       310 arcs differ (table below).
   * - ``arad_cq.v``
     - The same ports and the same 30,284 instances of the same masters. The
       11 spare gates that the change uses and the 6 gates of the base whose
       inputs it moves (``_24581_``, ``_24591_``, ``_24616_``, ``_24721_``,
       ``_24724_``, ``_24727_``) are connected otherwise, and 11 nets
       (``eco_*``) are added. No register is connected otherwise, so the scan
       chains are those of release 1.4.
   * - ``arad_cq.spef``
     - The 11 new nets are added. The total capacitance of 679 nets differs,
       39 of them by 0.1 fF or more. The largest change is +5.8 fF on
       ``_01749_``, the output of ``ERROR[2]``, which now also drives two of
       the new gates.
   * - ``arad_cq.func.sdc``, ``arad_cq.shift.sdc``
     - The same constraints. The ``clk`` port budgets name another reference
       register, ``u_ingress.u_buffer.entry[1][252]`` instead of
       ``u_scheduler.u_walker.head_data[51]``, since the procedure picks the
       register nearest the mean ``clk`` arrival. With the reference
       registers' names taken out, every one of the 1,507 lines of each mode is
       the same, so the budgets' values are unchanged. The ``reg_clk`` budgets
       keep their register.
   * - ``arad_cq.gds``
     - Differs on M2 to M4 and in the V1 to V3 via cells (Masks, below).
   * - ``arad_cq.rules.log``
     - The same findings, and the rule check passed. Only the lines that name
       the database and the thread count differ.
   * - ``arad_cq.route_drc.rpt``
     - The same, empty. The router reported no violation on X1.

.. list-table:: Timing views of release 1.5 against release 1.4, runs X1 and T22
   :header-rows: 1
   :widths: 12 22 30 36

   * - Corner
     - Arcs with other values
     - Pins that moved by 1 ps or more
     - Largest change of a setup or hold arc
   * - SS
     - 312, on 157 pins
     - ``scan_out[15]`` +4.8 ps, ``desc_data[43]`` +4.0 ps
     - +0.3 ps (``reg_wdata[0]`` setup)
   * - TT
     - 310, on 156 pins
     - ``scan_out[15]`` +3.1 ps, ``desc_data[43]`` +2.8 ps
     - +0.1 ps (``reg_wdata[0]`` setup)
   * - FF
     - 307, on 156 pins
     - ``scan_out[15]`` +2.0 ps, ``desc_data[43]`` +1.8 ps
     - +0.1 ps (``reg_wdata[0]`` setup)

Every other pin moved by less than 0.5 ps. No changed gate lies on the
paths of the two outputs that moved, but the new wires run close to them and
add capacitance (+1.3 fF on the buffer net ahead of ``scan_out[15]`` and
+0.9 fF on the output of the ``desc_data[43]`` register). The parent should
time release 1.5 with its own views and parasitics.

Inside the block, the change's new decode path runs from the register port's
held address into the read data. In the read-back's timing of the hand-off
SDC at SS, the margin of the ``reg_clk`` to ``clk`` paths against their
909 ps bound falls from 231.8 ps (T22) to 159.5 ps (X1). Every other pair of
clocks in either mode moves by 0.2 ps or less.

Masks
~~~~~

``make eco-masks`` flattens the GDS of release 1.4's top and of run X1, layer
by layer, in the window that holds every shape and via placement of the top
cell that differs, and compares them. Six masks change: V1, M2, V2, M3, V3
and M4. The new V1 via cells carry M1 enclosures, but each lies inside the M1
of the pin that it lands on, so the M1 mask is that of release 1.4, as are
the front-end layers, V4 and every layer above it, and the partitions'
layouts.

.. list-table:: Masks of the top that change, release 1.5 (run X1) against release 1.4 (run T22)
   :header-rows: 1
   :widths: 20 20 60

   * - Mask
     - GDS layer
     - What changes
   * - V1
     - 21/0
     - 10 more ``VIA_VIA12`` placements (100,659 against 100,649)
   * - M2
     - 20/0
     - 23 more shapes of the top cell, and the M2 of the V1 and V2 vias
   * - V2
     - 25/0
     - 60 more ``VIA_VIA23`` placements (142,958 against 142,898)
   * - M3
     - 30/0
     - 92 more shapes, and the M3 of the V2 and V3 vias
   * - V3
     - 35/0
     - 104 more ``VIA_VIA34`` placements (50,999 against 50,895)
   * - M4
     - 40/0
     - 54 more shapes, and the M4 of the V3 vias

These figures cover the hand-off files and masks alone. The sign-off of the
change is recorded in Register map revision 2 as a metal-only change.

Release 1.6
-----------

Release 1.6 carries RTL whose sequencer holds the ingress's query writes once
an operand fetch has waited 64 cycles (ARAD-CQ interface, Beat rates), so the
top was laid out again (run T24), with every clock trunk net held to M6 and
M7 by a routing range of its own. Register map revision 2 is made on it in
metal as before (run X2). The partition's hand-off files are those of release
1.4, the same bytes, but for its GDS file, whose layers match release 1.4's
digest and whose file hash does not, and its rule-check report, whose trunk
line now counts every piece off the trunk layers (none). For the top, every hand-off file but the
router's DRC report differs from release 1.4, as the following table gives for
the base (release 1.4's folder of the rebuilt T22 against run C10's).

.. list-table:: Top hand-off of release 1.6 against release 1.4
   :header-rows: 1
   :widths: 28 72

   * - File
     - Release 1.6 against 1.4
   * - ``arad_cq.lef``
     - The same outline and 491 pins, each on the south edge in the slice of
       its bus, but 437 pins stand elsewhere in their slice, up to 86.6 um
       along the edge (``desc_data[49]``), and 173 are on the other of M5 and
       M7. The order of the pins along the edge changes, so the parent's
       routes to the block must be made again. ``doc/pin_map.rst`` is
       generated from T24's DEF.
   * - ``arad_cq_ss.lib``, ``arad_cq_tt.lib``, ``arad_cq_ff.lib``
     - The same 489 pins and 974 arcs. Every arc's values differ, by up to
       +154.0 ps of delay at SS (``desc_data[63]``), and the pin
       capacitances by up to +8.9 fF (``scan_out[8]``).
   * - ``arad_cq.v``, ``arad_cq.spef``
     - A new netlist and parasitics with the same ports, 4,856 instances
       added and 4,492 removed.
   * - ``arad_cq.func.sdc``, ``arad_cq.shift.sdc``
     - The same constraints. The budgets name other reference registers;
       with their names taken out, every one of the 1,507 lines of each mode
       is the same.
   * - ``arad_cq.gds``
     - Every layer of the top cell differs: all of the top's masks are new.

The revision-2 top of release 1.6 stands to its own base as release 1.5's
stood to release 1.4 (Register map revision 2 above): the same eleven spares,
the same LEF, 9 of the 11 files differ, and six masks (V1 to M4) are its own.
The base gates whose inputs it moves are ``_24307_``, ``_24316_``,
``_24341_``, ``_24446_``, ``_24449_`` and ``_24452_`` (run X2). Against
release 1.5's revision-2 folder it differs as the base does against release
1.4's. Both hand-off folders of release 1.6 were read back and compared with
the project's constraints at TT and FF in run C10.

Open items
----------

- The partition's starting utilization is 41.6% of function cells at placement (floorplan P9, run P15; 42.1% with the spares) against the specification's 53%. At 53% the south band is lower than the upright query buffer with its keep-outs, so the buffer closes a channel mouth or the corridor, and a turned buffer overflows the strip above it (floorplan attempts P1 to P10).
- Not measured: insertion delay at TT, the tree's insertion over every register, the timing of ``scan_en``, and the drop with bumps at positions other than those assumed.
