Hand-off views
==============

``make handoff`` (``handoff.mk``) puts every hand-off view of each level into a folder of its own,
``build/handoff/cq_partition`` and ``build/handoff/arad_cq``, and reads each view back once. It takes
the final databases as they stand and rebuilds no stage. It fails where an input is missing, where
a stage output or view is older than the final database, where that database is older than the
partition's views or the function-mode constraints that the stages read, and where a read-back
finds a miss. In each of those cases ``make`` would rebuild the level.

The figures below come from the build of clean run C7, runs T21 and P14, with the constraints as
committed, unless a section names another run. Both levels passed.

What each folder holds
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``LEVEL.gds``
     - ``6_final.gds``, with the cells' layouts, and at the top the partition's GDS
   * - ``LEVEL.v``
     - ``6_final.v``, the routed netlist without fill and tap cells
   * - ``LEVEL.spef``
     - ``6_final.spef``. The finish stage extracts with one set of RC rules for every corner, so
       there is one parasitics file, not one per corner.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Written from the final database by ``scripts/handoff_sdc.tcl`` (below), with every port
       budget's reference pin named, so that no file of the sign-off installation is needed
   * - ``LEVEL.lef``
     - The abstract, written by ``flow/lib/views.tcl`` for both levels
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - One timing view per corner, each from sessions of its own, held to flat timing (Views against
       flat timing). The top's come through ``flow/lib/top_timing_view.tcl``, which times each
       partition by its own view of the corner. The partition's budget views, which only the top's
       layout stages read, stay in the build.
   * - ``LEVEL.rules.log``
     - ``6_final.rules.log``, the check of the three manufacturability rules
   * - ``LEVEL.route_drc.rpt``
     - ``5_eco.drc.rpt``, the router's last DRC report. The finish stage adds only fill and writes
       none.
   * - ``SHA256SUMS``, ``readback.log``
     - Checksums of the files above, and the read-back's summary

The constraints in ``constraints/`` count each port budget from the mean clock arrival at the
registers, through ``at_mean_arrival`` in the sign-off installation's ``sdc.tcl``, so a timer
without that installation can't read them. The hand-off therefore writes each mode again. A session
of the router's timer reads the slow-corner libraries (and at the top the partition's slow view),
the final database and its parasitics, marks the clock tree as built and reads the mode's
constraints from ``constraints/``. ``write_sdc -no_timestamp`` then writes them out, one line per
port, with the clock pin of the register that the procedure chose at SS as ``-reference_pin`` of
every input and output delay, and with ``set_propagated_clock`` on each clock. The SRAMs' libraries
keep their own names in that session, so the derates name ``fakeram_256x128/fakeram_256x128`` and
the like, as a chip team that loads the kit's views finds them. Every value in the constraints is a
whole picosecond or a derate of two places, so the default four digits lose nothing. A copy written
with ``-digits 8`` held the same values. The same session records the timing of the project's
constraints at SS in ``build/handoff/work/sdc/LEVEL.MODE.timing`` for the read-back.

How each view is read back
--------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Compared with
   * - Netlist
     - A parser of the module's ports and instances
     - The header's port list against the declarations
   * - LEF
     - A parser, and the router with the Liberty view
     - Every signal pin against the netlist's ports and their directions, each pin with a shape
       inside the outline, and the abstract's pins against the Liberty view's in the router
   * - Liberty, each corner
     - A parser, and the router in a wrapper that ties each pin to a port
     - Pins against the netlist's ports, every arc's related pin, the library's name and voltage,
       and clock to output faster at each faster corner. At each corner, the slack through every
       port on the view beside the flat slack on the netlists and parasitics.
   * - GDS
     - KLayout
     - One top cell of the level's name, its extent against the abstract's, the count of every
       netlist master's placements against the netlist's, and no empty cell but the SRAMs
   * - SPEF
     - A parser, and the router on the netlist
     - The design name, one end per net, and every driver with a load annotated
   * - SDC, each mode
     - The router's timer on the netlist and parasitics at SS, started in an empty folder, with
       ``source`` refused while the SDC is read
     - No ``source`` line, no path of the sign-off installation and no call of its procedures,
       every command matches an object, ``check_setup`` is clean, there is a clock, and the worst
       setup and hold slack of each pair of launch and capture clocks, the number of setup and hold
       endpoints and the list of unconstrained endpoints equal those of the project's constraints
       on the final database
   * - Rule check and DRC reports
     - A parser
     - The verdict line ``rule check: passed``, and no violation in the router's report

The port timing uses the function mode's hand-off SDC without driving cells and without the
reference pins, as the views are written, since a view has no register pin to refer to. On the
view, the derate of the level's own SRAMs is left out, since those SRAMs lie inside it, and the
derate of every cell and wire stays, as the level above applies it. The flat run of the top reads
both levels' netlists and each partition instance's own parasitics. The port delays then count
from the clock edge at the port, so the slacks themselves are not the sign-off's, and only the
difference between view and flat says something about the view.

Results
-------

From ``build/handoff/arad_cq/readback.log``::

    readback lef: arad_cq.lef macro arad_cq 723.456 x 241.38 um, shapes within (0.0 -0.023) to (723.456 241.403) um,
      489 signal pins against 489 netlist ports (0 missing, 0 extra, 0 turned), supplies VDD VSS, 3818 obstruction rectangles
    readback liberty ss: arad_cq_ss.lib cell arad_cq, 489 pins (0 missing, 0 extra, 0 turned), clocks clk reg_clk,
      0.63 V 100.0 C, arcs 336 hold_rising, 2 max_clock_tree_path, 2 min_clock_tree_path, 296 rising_edge,
      338 setup_rising; 1 pins without arcs: scan_en
    readback liberty corners: clock to output of all 148 outputs faster at ff than at tt, closest scan_out[10] 460.8 ps
      against 552.7 ps
    readback gds: arad_cq.gds top cell arad_cq, 261 cells, 411433 shapes of its own on 24 layers, extent (0.000 -0.023)
      to (723.456 241.403) um; 29224 netlist instances of 202 masters, 0 masters placed otherwise; empty masters, as the
      SRAMs have no layout: fakeram7_2048x39 fakeram_256x128
    readback spef func: 30970 nets, 0 loaded drivers without parasitics, 21 unloaded ones without, 0 in part
    readback sdc func: arad_cq.func.sdc, clocks clk 909 ps, reg_clk 5000 ps; check_setup clean; setup WNS 18.5 ps,
      TNS 0.0 ps, hold WNS 28.6 ps at ss
    readback sdc func: at ss setup clk to clk 18.503 ps, setup clk to reg_clk 742.185 ps, setup reg_clk to clk
      244.224 ps, setup reg_clk to reg_clk 784.356 ps, hold clk to clk 28.608 ps, hold reg_clk to reg_clk 35.762 ps;
      11346 setup and 11342 hold endpoints, 0 unconstrained; equal to the project SDC's on the final database
    readback abstract and view ff: 489 signal pins in the abstract, 489 in the timing view, 0 only in the abstract,
      0 only in the view
    readback bound ss: arad_cq, view minus flat slack through the ports, at most +1 ps: setup from -2.4 ps (scan_in[3])
      to -1.0 ps (s_axis_tdata[139]), hold from -1.1 ps (scan_in[0]) to -0.4 ps (scan_in[5]); passed
    readback ports: arad_cq passed

The partition's log has the same lines: 559 pins in the abstract, in each view and in the netlist,
21,515 instances placed under their masters, and every driver with a load annotated. Every port
that has a path in the flat run has an arc in the view at each corner, and the reverse. The only
port without arcs is ``scan_en``, which function mode holds at 0. Each output has two arcs from its
clock, a late and an early one, so the views list twice as many ``rising_edge`` arcs as outputs.

Hand-off SDC
~~~~~~~~~~~~

Each hand-off SDC was read in a session that started in an empty folder and refused ``source``, and
it timed exactly as the project's constraints on the final database. The figures below are those of
both sessions, which agree to the thousandth of a picosecond (``build/handoff/work/LEVEL/sdc.MODE.log`` against
``build/handoff/work/sdc/LEVEL.MODE.timing``).

.. list-table:: Timing at SS, project SDC and hand-off SDC alike
   :header-rows: 1

   * - Level
     - Mode
     - Setup, clk to clk
     - Hold, clk to clk
     - Endpoints, setup and hold
     - Unconstrained
   * - cq_partition
     - func
     - 9.905 ps
     - 19.152 ps
     - 10,022 and 10,022
     - 0
   * - cq_partition
     - shift
     - 9,100.906 ps
     - 19.152 ps
     - 10,022 and 10,022
     - 0
   * - arad_cq
     - func
     - 18.503 ps
     - 28.608 ps
     - 11,346 and 11,342
     - 0
   * - arad_cq
     - shift
     - 407.372 ps
     - 28.608 ps
     - 11,346 and 11,342
     - 0

At the top both modes also give 742.185 ps of setup from ``clk`` to ``reg_clk``, 244.224 ps from
``reg_clk`` to ``clk`` and 784.356 ps within ``reg_clk``, and 35.762 ps of hold within ``reg_clk``.

Hand-off SDC at TT and FF
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDC keeps the reference registers that the procedure chose at SS. At TT and FF the
project's constraints, read afresh, choose other registers, so the two time a little differently
there. ``make handoff-corners``, which ``make signoff`` runs after ``make handoff``, times both on
each level's final database and parasitics at TT and FF in both modes, with
``scripts/handoff_corners.tcl`` in the router's timer, and writes ``build/handoff/corners.log``.

Pessimism removal credits a path with the clock path that it shares with the reference register,
and that credit changes with the register. Without it, every path through a port moves by the
difference in clock arrival between the two reference registers, early or late, and no other path
moves. The target therefore also times every port and every pair of clocks without pessimism
removal, and fails where one of those slacks moves by more than the larger arrival difference plus
0.002 ps for the rounding of the printed figures. It also fails where the endpoints or the
unconstrained endpoints differ, where a session fails and where a figure is missing. The bound
holds on this build. At the partition at TT, for example, the largest port difference is -0.248 ps
against a bound of 0.249 ps.

From ``build/handoff/corners.log``::

    corners arad_cq func ff: within clk, project and hand-off, setup 188.802 and 188.770 ps, hold 8.939 and 8.939 ps;
      without pessimism removal 487 ports, largest difference -0.094 ps (desc_data[20] setup), tolerance 0.095 ps;
      reference registers clk from u_ingress.packet_tag[1]$_DFFE_PP_/CLK to u_ingress.u_buffer.entry[2][174]$_DFFE_PP_/CLK,
      +0.093 ps early, -0.033 ps late; reg_clk from u_register_port.wdata_held[10]$_DFFE_PP_/CLK to
      u_reg_reset_sync.stage2$_DFF_P_/CLK, -0.014 ps early, +0.005 ps late
    corners: passed

The worst slacks within ``clk`` in function mode, with pessimism removal as the sign-off times
them, are given below. For hold the hand-off SDC is at most 0.2 ps pessimistic, and for setup at most
3.5 ps (the partition at FF). Shift mode gives the same hold slacks and the same port differences.
On the build of clean run C6 the hand-off SDC had been up to 2.4 ps pessimistic for hold and between
2.4 ps pessimistic and 2.2 ps optimistic for setup.

.. list-table:: Worst slack within ``clk``, function mode, build of clean run C7
   :header-rows: 1

   * - Level, corner
     - Setup, project and hand-off
     - Hold, project and hand-off
     - Largest port difference without pessimism removal, and bound
   * - cq_partition, TT
     - 50.768 and 50.601 ps
     - 15.693 and 15.526 ps
     - -0.248 ps, 0.249 ps
   * - cq_partition, FF
     - 76.651 and 73.196 ps
     - 10.607 and 10.607 ps
     - +0.194 ps, 0.195 ps
   * - arad_cq, TT
     - 135.466 and 135.456 ps
     - 16.550 and 16.550 ps
     - -0.011 ps, 0.013 ps
   * - arad_cq, FF
     - 188.802 and 188.770 ps
     - 8.939 and 8.939 ps
     - -0.094 ps, 0.095 ps

The partition's setup within ``clk`` now ends at its ports, whose budgets take most of the period,
which is why it is far smaller at TT and FF than on C6.

Hand-off SDC in the open timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same target reads each level's folder in the open timer (``sta``) at SS, with
``scripts/handoff_sta.tcl``: the netlist, the parasitics, the slow cell libraries, the mode's
hand-off SDC, and at the top the partition's slow view from the partition's folder. A second
session reads the project's constraints on the same files. Any warning but the kit's own, on timing
groups of output pins, fails a session. The router's figures beside them are those of the
read-back, which found the hand-off SDC and the project's constraints equal at SS. The router's
timer leaves no endpoint unconstrained in either mode.

.. list-table:: Timing at SS in the router's timer and in the open timer, build of clean run C7
   :header-rows: 1

   * - Level, mode
     - Setup within ``clk``, router and open timer
     - Hold within ``clk``, router and open timer
     - Unconstrained in the open timer, hand-off SDC and project's
   * - cq_partition, func
     - 9.905 and 18.006 ps
     - 19.152 and 19.168 ps
     - 0 and 0
   * - cq_partition, shift
     - 9,100.906 and 9,114.656 ps
     - 19.152 and 19.168 ps
     - 2,588 and 2,588
   * - arad_cq, func
     - 18.503 and 23.459 ps
     - 28.608 and 28.605 ps
     - 0 and 0
   * - arad_cq, shift
     - 407.372 and 407.303 ps
     - 28.608 and 28.605 ps
     - 0 and 0

For hold the two timers agree to 0.02 ps. For setup in function mode the open timer gives 8.1 ps more
slack at the partition and 5.0 ps more at the top. On C6, where the top's difference was 7.9 ps,
the whole of it lay in one gate, ``_35035_`` (OA332x1_ASAP7_75t_SL, inputs A1, B1 and C1 on one
net), which the router's timer gave 47.2 ps and the open timer 39.7 ps at the same input slew and
load. The router's timer adds delay where inputs of one gate switch together, which the open timer
and the sign-off do not (Sign-off runs, Flat timing against sign-off). The paths of C7's
differences were not traced. The router's timer is the pessimistic one in every case.

In shift mode the partition's timing differs in the open timer, for a known cause. The
kit's clock gates (ICGx4_ASAP7_75t_L and ICGx1_ASAP7_75t_R) describe CLK to GCLK as two falling arcs
with conditions, ``ENA+(!ENA*SE)`` and ``!ENA*!SE``, and one arc without a condition, which alone
carries the rising edge. The shift SDC holds ``scan_en`` at 1 with ``set_case_analysis``, and the
constant reaches every gate's SE pin, so the first condition is true. The open timer then reports
the arc without a condition as disabled by the constant (``report_edges``), and only the falling
edge of ``clk`` passes the five gates. The registers behind them get no rising clock edge, so their
inputs, and the inputs that only they feed, are unconstrained. The router's timer keeps the arc.
The session's lines on C7::

    handoff sta shift: cq_partition.shift.sdc at ss, max clk clk 9114.656, max endpoints 4519, min clk clk 19.168,
      min endpoints 4519, 2588 unconstrained; 5 clock gates, 0 with a rising output, 5 with a falling one;
      1 reference registers, 1 with a rising clk
    handoff sta shift, scan_en held at the registers alone: max clk clk 9109.007, max endpoints 10027,
      min clk clk 19.168, min endpoints 10027, 0 unconstrained; 5 clock gates, 5 with a rising output,
      5 with a falling one; 1 reference registers, 1 with a rising clk

On C6 the hand-off SDC left 278 more endpoints unconstrained than the project's, because its
budgets counted from ``u_dot_array/centroid_operand[100]``, behind the dot array's gate. On C7 they
count from ``u_query_store.next_operand[442]``, which has a rising edge, and both leave 2,588. With
the constant moved from the port to the registers' scan enables (the second line), the open timer
leaves no endpoint unconstrained. It then times five more endpoints, the gates' SE pins, which are
no longer constant. The top has no clock gate of its own and leaves no endpoint unconstrained in
shift mode.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``compare.log`` in ``build/handoff/work/LEVEL`` gives, for each corner, the range of view minus
flat slack through the ports, so a positive figure means the view is optimistic. The read-back
fails where any port's figure exceeds +1 ps, for setup or for hold, and its line names the view's
pessimism where it exceeds 25 ps at SS setup or FF hold. Every port with a path counts, the raw
resets included.

.. list-table:: Slack through the ports, view minus flat (ps): clean run C6 (release 1.2) and run C7
   :header-rows: 1

   * - Level
     - Corner
     - Setup, C6
     - Setup, C7
     - Hold, C6
     - Hold, C7
   * - ``cq_partition``
     - SS
     - -41.3 to +14.2
     - -1.0 to -1.0
     - +10.9 to +47.2
     - -1.0 to -1.0
   * - ``cq_partition``
     - TT
     - -26.5 to +10.0
     - -1.0 to -1.0
     - +7.8 to +31.7
     - -1.0 to -1.0
   * - ``cq_partition``
     - FF
     - -18.6 to +7.8
     - -1.0 to -1.0
     - +6.0 to +23.1
     - -1.0 to -1.0
   * - ``arad_cq``
     - SS
     - -41.8 to +63.0
     - -2.4 to -1.0
     - +5.4 to +54.3
     - -1.1 to -0.4
   * - ``arad_cq``
     - TT
     - -27.4 to +44.9
     - -2.4 to -1.0
     - +3.5 to +36.7
     - -1.6 to -0.8
   * - ``arad_cq``
     - FF
     - -18.9 to +35.6
     - -2.2 to -0.8
     - +2.5 to +26.6
     - -2.6 to -1.0

On C6 the views were optimistic by up to 63 ps of setup and 55 ps of hold at the top, and 14 ps
and 47 ps at the partition. They came straight from the open timer's model writer, and three
causes were traced (on run M and again on C6):

- The writer ignores the SDC's derates, and the level above derates cell and wire delays but not
  setup and hold arcs. Each input was optimistic by 5% of its internal data path and capture clock.
- Each output had one table per edge, from the late clock tree and the slowest path, so hold at the
  outputs took a delay up to 87 ps too late at SS.
- The output tables depended on whether the design had been timed before the writer ran. The view
  script ran ``report_checks`` first, and ``list_last`` then read 366.5 ps at 0.72 fF where the
  netlist gave 349.4 ps. Written first, the table gave 351.8 ps. This is what looked like the port
  load counted twice.

Each view is now written in three steps, each corner in sessions of its own (integration notes,
Hand-off). The model writer, run before anything else times the design, gives the pins, arcs, pin
capacitances and output transitions. The router's timer then times every port with the derates in
effect and without uncertainty: the worst setup and hold path from each input over clock slew (0 and
80 ps) and data slew (0, 75 and 150 ps), and the latest and the earliest arrival at each output over
clock slew and load (1, 4, 16 and 64 fF beyond the pin's own capacitance). It times the first point
again at the end and must find the same figures, since the open timer did not follow ``set_load``
and ``set_input_transition``. ``flow/lib/bound_view.py`` writes the tables. Setup and hold arcs take
the figures plus 1 ps. Each output gets a late and an early arc, divided by 1.05 and 0.95 so that
the level above, which applies its own 5% derate to them, arrives at the block's derated figures,
and widened by 1 ps. A timer takes the later arc for setup and the earlier for hold, so one view a
corner serves both. The raw resets ``rst_n`` and ``reg_rst_n`` take their setup arcs against their
909 ps bound, as the SDC bounds them, and the level above must apply the same ``set_max_delay``.

At the partition every port now reads exactly the 1 ps that each arc carries. At the top the
figures also hold the partitions' views as the top's paths see them, at slews that fall between the
table points, and stay within -2.6 to -0.4 ps. Runs T19 and T20 read up to +0.3 ps of hold at a
scan input, which the 1 ps that each arc carries keeps inside the bound. The view read-back was seen to fail once on the partition's SS view with the setup
arcs of ``wr_data[5]`` 20 ps shorter (Checks seen to fail).

The top's sign-off reads the partitions' timing views, one per corner, the same files that the
read-back holds to flat timing. It reads no second view. Flat timing in ``make signoff`` still times
the partitions' own netlists and parasitics (+17.8 ps of setup at SS and +8.9 ps of hold at
FF in run C7). The top's layout stages read the partitions' budget views instead (Partition port
budgets), which put every arc where the partition's budgets allow.

The top's rule check, from ``build/arad_cq/6_final.rules.log`` (the lines of the files read left
out)::

    padding: 7360 padded cells checked
    padding: 7 macros checked
    m7: 33593 shapes checked against 2826 blocked tracks
    clock: 48 trunk nets and 216 leaf nets, trunks on M6-M7
    clock: 0 trunk pieces of a micron or more off the trunk layers at pins, longest 0.000 um
    clock: trunk wire M2 8.7 um, M3 13.6 um, M4 29.4 um, M5 35.5 um, M6 2302.1 um, M7 1542.0 um
    rule check: passed

Checks seen to fail
-------------------

Each check was run once on a broken file. Most were broken in the hand-off folder and read back
through ``make``, and the file was then restored and checked against ``SHA256SUMS``. The LEF's
direction and outline, the arc's related pin, the SPEF's ends, the GDS's extent and the top's empty
partition were broken in a copy of the folder and read by ``scripts/readback_files.py`` alone. The
inputs checks were run on the build folder's copies. The four rows on the hand-off SDC come from the
build of run T15 with P9. The two rows on ``make handoff-corners`` come from the build of clean run
C6, the first in a copy of its hand-off folder, where the SDC was then restored and checked against
``SHA256SUMS``. The others come from earlier builds.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Line in the log
   * - Partition LEF without ``scan_in[0]``
     - ``MISS lef: 1 pins missing: scan_in[0]`` and ``MISS abstract and view ss: pins in one only: {scan_in[0]}``
   * - Top LEF without ``desc_ready``
     - ``MISS lef: 1 pins missing: desc_ready`` and ``MISS abstract and view ss: pins in one only: desc_ready``
   * - LEF with ``next_ready`` as an input, or a pin moved outside the outline
     - ``MISS lef: 1 pins of another direction: next_ready``, ``MISS lef: 1 signal pins outside the outline: list_valid``
   * - Partition SS view with the setup arcs of ``wr_data[5]`` 20 ps shorter (run T21's folder)
     - ``MISS ports ss: 1 ports where the view's setup slack is more than 1 ps above flat: wr_data[5] +19.0``
   * - TT view without the arcs of ``pass_start``
     - ``MISS ports tt: 1 ports with setup paths in one run only: pass_start (flat)``
   * - SS view without the pin ``load_start``
     - ``MISS liberty ss: 1 pins missing: load_start``
   * - TT view with an arc related to ``clock``
     - ``MISS liberty tt: 1 arcs related to unknown pins: clock``
   * - The SS view copied as the FF view
     - ``MISS liberty corners: 275 outputs no faster at ff than at tt`` and ``ff at 0.63 V is not above tt at 0.7 V``
   * - GDS with its top cell renamed, with one flop removed, or with a shape past the outline
     - ``MISS gds: top cells cq_partition_copy``, ``SDFHx1_ASAP7_75t_L 4081/4082``, ``extent ... is not the abstract's``
   * - Top GDS with an empty partition cell
     - ``MISS gds: 1 masters without layout: cq_partition``
   * - SPEF without one net, without one end, or with another design name
     - ``MISS sdc func: 1 drivers without parasitics or with them in part: {write_data[162]$_DFF_P_/QN}``,
       ``MISS spef: 25964 nets and 25963 ends``, ``MISS spef: design other, not cq_partition``
   * - Partition function SDC with ``source /opt/signoff/sdc.tcl`` as line 4
     - ``MISS sdc func: cq_partition.func.sdc sources a file at line 4: source /opt/signoff/sdc.tcl``, the same line
       for the installation's path, and ``MISS sdc func: cq_partition.func.sdc does not read alone: Error:
       cq_partition.func.sdc, 4 read_sdc tried to source /opt/signoff/sdc.tcl``
   * - Partition function SDC with a budget through ``at_mean_arrival`` as its last line
     - ``MISS sdc func: cq_partition.func.sdc calls a procedure of the sign-off's helper at line 1702: ...``
       and ``does not read alone: ... invalid command name "at_mean_arrival"``
   * - Partition function SDC with every ``-reference_pin`` taken out, so that the budgets count from
       the clock edge at the port and every command still reads
     - ``MISS sdc func: timing differs from the project SDC's, project: {max clk clk 25.186} {min clk clk 14.095},
       hand-off: {max clk clk -62.450} {min clk clk -173.805}``
   * - Top function SDC without the ``create_clock`` of ``reg_clk``
     - ``MISS sdc func: 26:[WARNING STA-0351] clock 'reg_clk' not found.``, ``check_setup: {Warning: There are 83
       unclocked register/latch pins.} ...`` and ``timing differs from the project SDC's, project: {max clk reg_clk
       741.142} ... hand-off: {max endpoints 15641} {min endpoints 15639} {unconstrained reg_ack} ...`` (199 new
       unconstrained endpoints)
   * - Function SDC naming a port that does not exist
     - ``MISS sdc func: 24:[WARNING STA-0366] port 'no_such_port' not found.``
   * - Shift SDC without its clock, or function SDC without output delays
     - ``MISS sdc shift: 24:[WARNING STA-0351] clock 'clk' not found.``,
       ``MISS sdc func: check_setup: {Warning: There are 275 output ports missing set_output_delay.}``
   * - Partition function SDC with the ``-max`` output delay of ``list_data[195]`` raised from 500 to
       520 ps (``make handoff-corners``). That port is not on the worst path, so the worst slacks
       within ``clk`` do not move.
     - ``MISS corners cq_partition func tt: 1 port slacks beyond 2.367 ps: list_data[195] setup -22.366 ps``,
       the same at FF with -20.647 ps against 0.847 ps, and ``corners: failed at cq_partition func tt,
       cq_partition func ff``
   * - A session in the open timer that creates a clock on a port that does not exist (``open_timer``
       on a netlist of one inverter)
     - ``Warning 366: warn.tcl line 1, port 'nope' not found.`` and ``warn.log: warnings above``
   * - Rule check verdict changed, or a violation in the router's report
     - ``MISS rules: cq_partition.rules.log verdict ['rule check: 1 violations']``, ``MISS route drc: ... lists 1 violations``
   * - Netlist with its module renamed
     - ``MISS netlist: ... has no module cq_partition``, and every timing run fails to link
   * - The router's report removed, or a view older than the partition's database
     - ``handoff: .../5_eco.drc.rpt is missing``, ``handoff: .../cq_partition_tt.lib is older than .../6_final.odb``
   * - Function-mode constraints changed after the partition's database
     - ``handoff: .../cq_partition/6_final.odb is older than constraints/cq_partition.func.sdc``

A corner swap between views of similar speed would pass the port comparison, which reports its
differences without a bound. The corner check catches a swap of unlike corners.

What was not compared
---------------------

- The GDS is not compared shape by shape with the DEF or the abstract, its pins are not compared
  with the abstract's, and the SRAMs have no layout. DRC and LVS of the GDS are the sign-off's.
- Since run T13 the top's abstract opens a window along each empty M7 track (its log:
  ``abstract: 489 pin windows and 2826 reserved track windows opened``). The read-back loads that
  abstract into the router and the timer, but no route of a level above was laid over it, so the
  windows are counted and not tried.
- The timing views are compared in function mode only. No view models scan shift.
- The bound holds at the read-back's own conditions: the hand-off SDC, ideal port slews and the
  SDC's 4 fF loads at the level's own ports. A parent's slews and loads are reached by the tables'
  interpolation, which the top's figures above measure only through the partitions' views.
- The sign-off reads the project's constraints on its own extraction and in its own timer, and may
  choose other registers again. Its choice is not compared with the hand-off SDC's.
- The hand-off SDC still holds ``scan_en`` at the port in shift mode, so the open timer leaves
  2,588 of the partition's endpoints unconstrained there (Hand-off SDC in the open timer). The SDC
  was not changed for it. Whether the sign-off's timer passes the rising edge through the gates was
  not examined.
- The setup differences between the two timers on C7 (8.1 ps at the partition, 5.0 ps at the top)
  were not traced to their paths.
- The budget views are read by the top's layout stages alone and are not read back against flat
  timing. The budget check times the top flat against the budgets instead.
- The parasitics have one corner. Their values are not compared with another extraction.
- The netlist is not compared with the RTL or simulated here. Equivalence and the netlist benches
  are the sign-off's.
- The rule check and the router's DRC are read as reports, not run again.
