Register map revision 2 as a metal-only change
==============================================

Revision 2 changes three things at the top (see the interface specification, "Registers"): ``ID``
reads ``0x43510002``, ``STATUS[6]`` reads 1 while any ``ERROR`` bit is set, and a write of 1 to
``CLEAR[1]`` clears every ``ERROR`` bit unless an error event comes in the same cycle. It is made
in spare cells of the routed top, with ``make eco-top`` (``flow/arad_cq/revision2.tcl``). Run X1 is
the change on the base of release 1.4 as clean run C8 rebuilt it (top run T22 on partition run P15),
made on a copy of C8's build:
``make check-digest`` found both levels' bases equal to the digests in ``signoff/base`` before the
change was made (``base digest: PASS, all 392 items match`` for the partition and ``all 669 items``
for the top). A first run on the build of T22 made before the release gave the same gates, nets,
layers and timing.

Release 1.5's clean run C9 (``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone of commit
757c620) rebuilt the base, matched both digests, and made the change again: its routed DEF, its
changed-layer list, its mask comparison and its timing table are the same files as X1's, and its
sign-off under ``--release`` gave SIGNOFF PASS with 30 checks passed and ``record`` 16 of 16
(Release run C9, below).

Release 1.6: the change on the base with the bounded operand fetch
-------------------------------------------------------------------

Release 1.6 lays the top out again with the bounded operand fetch and the trunk ranges (run T24, on
the unchanged partition of P15), so revision 2 is made again on that base (run X2, on the build of
commit 972663b, whose base digests it matched: ``all 392 items`` for the partition and ``all 675
items`` for the top). Synthesis of the new RTL numbered the decode gates otherwise, so the script
no longer names them. It starts from the registers, whose names synthesis keeps, and finds each
decode as the one gate of its kind whose inputs are the nets found so far, and the read-data pins
from the ``core_rdata`` registers' D cones. Zero or several matches stop it. On release 1.4's base
it finds the nets of X1's table below and writes X1's DEF and netlist, byte for byte.

X2 uses the same eleven spares as X1 and routes 26 nets again on M2 to M4, with no router violation
and no cell added, removed, moved or resized:

.. list-table:: Gates of X2, farthest joined cell (Manhattan)
   :header-rows: 1
   :widths: 30 30 20 20

   * - Gate
     - Master
     - Spare
     - Distance (um)
   * - clear_address
     - AND2x2
     - spare_51_6
     - 26.3
   * - clear_write
     - NOR2x1
     - spare_51_5
     - 23.1
   * - clear_errors
     - AO32x1
     - spare_51_12
     - 17.5
   * - error_hold_0
     - OR2x2
     - spare_51_7
     - 21.1
   * - error_hold_1
     - AO21x1
     - spare_51_10
     - 22.2
   * - error_hold_2
     - AO22x1
     - spare_51_13
     - 24.0
   * - status_select_low
     - NAND2x1
     - spare_51_4
     - 25.5
   * - status_error_low
     - AO32x1
     - spare_48_12
     - 34.8
   * - read6_select
     - AND2x2
     - spare_48_6
     - 31.3
   * - read1_select
     - NOR2x1
     - spare_48_5
     - 33.9
   * - read0_id_off
     - OR2x2
     - spare_48_7
     - 33.2

The tapped decodes of the new base are ``_09828_`` (a[1] & !a[0] & a[7:4] = 0), ``_09814_``
(!a[2] & !a[3]), ``_09805_`` (!a[2] & a[3]), ``_09815_`` (ID select), ``_09841_`` and ``_09842_``
(CONFIG select and its inverse), ``_09837_`` (access) and ``_09834_`` (read data 0), and the moved
pins ``_24307_/A``, ``_24316_/B``, ``_24341_/A3`` and A2 and A3 of ``_24446_``, ``_24449_`` and
``_24452_``. Against the base's digest, 8 of 675 items differ, all on M2 to M4 and the V1 to V3 via
cells, and six masks change as in X1: V1 (21/0), M2 (20/0), V2 (25/0), M3 (30/0), V3 (35/0) and M4
(40/0), in a window of 42.6 x 10.9 um. The trunk rule check passes on the change (0 pieces).

.. list-table:: X2, setup slack or margin in ps, base and change (function mode)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - SS
     - TT
     - FF
   * - ``clk`` to the ``ERROR`` bits
     - 498.2 / 480.2
     - 612.1 / 612.1
     - 669.7 / 669.7
   * - ``clk`` to read data 0, 1 and 6
     - 347.6 / 257.2
     - 521.4 / 463.4
     - 614.1 / 574.3
   * - from the ``ERROR`` bits, any endpoint
     - 581.4 / 473.5
     - 678.7 / 605.6
     - 729.6 / 679.8
   * - ``reg_clk`` to the ``ERROR`` bits (margin)
     - 522.1 / 351.0
     - 649.7 / 538.3
     - 718.6 / 640.6
   * - ``reg_clk`` to read data 0, 1 and 6 (margin)
     - 341.9 / 218.0
     - 527.1 / 446.0
     - 628.8 / 572.9

.. list-table:: X2, hold slack in ps, base and change (both modes)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - SS
     - TT
     - FF
   * - ``clk`` to the ``ERROR`` bits
     - 105.1 / 164.4
     - 68.0 / 104.9
     - 47.6 / 71.8
   * - ``clk`` to read data 0, 1 and 6
     - 65.3 / 65.3
     - 41.0 / 41.0
     - 27.5 / 27.5
   * - from the ``ERROR`` bits, any endpoint
     - 48.0 / 75.9
     - 30.3 / 51.9
     - 19.1 / 33.8

The worst new margin is 218.0 ps (held address to read data at SS). In shift mode the ``clk`` paths
keep over 9.3 ns of setup slack, and the ``reg_clk`` and hold figures are those above. The
sections below record X1 and C9 on release 1.4's base.

The patch
---------

The change is read off the base's netlist rather than from a new synthesis. Each error register
(``u_registers.error[i]``, a scan flop with only ``QN``) takes its next state from an AO331 and an
inverter, in which ``A2 = A3 = QN`` is the hold term. ORing ``CLEAR[1]``'s decode into that term
clears the bit while ``A1`` (no error event) still gates it, so an event in the same cycle keeps its
bit. The read data of bits 0, 1 and 6 ahead of the ``core_rdata`` registers is an AND of
"not selected, or the bit is 0" terms, so the change adds or removes one select term in each. Every tapped
decode was checked against the gates that synthesis built, and the script checks each one against
the pins it drives before it edits anything.

.. list-table:: Gates
   :header-rows: 1
   :widths: 16 18 12 34 20

   * - Net
     - Function
     - Spare
     - Inputs
     - Drives
   * - ``eco_clear_address``
     - AND2
     - spare_51_6
     - ``_09853_`` (a[1] & !a[0] & a[7:4] = 0), ``_09863_`` (!a[2] & a[3])
     - clear_errors
   * - ``eco_clear_write``
     - NOR2
     - spare_51_5
     - ``write_held`` QN, ``wdata_held[1]`` QN
     - clear_errors
   * - ``eco_clear_errors``
     - AO32 as AND3, B tied low
     - spare_51_12
     - clear_address, clear_write, access (``_09883_``)
     - the three hold gates
   * - ``eco_error_hold_0``
     - OR2
     - spare_51_7
     - ``error[0]`` QN, clear_errors
     - ``_24721_`` A2 and A3
   * - ``eco_error_hold_1``
     - AO21 as OR2
     - spare_51_10
     - ``error[1]`` QN on A1 and A2, clear_errors
     - ``_24724_`` A2 and A3
   * - ``eco_error_hold_2``
     - AO22 as OR2
     - spare_51_13
     - ``error[2]`` QN on A1 and A2, clear_errors on B1 and B2
     - ``_24727_`` A2 and A3
   * - ``eco_status_select_low``
     - NAND2
     - spare_51_4
     - ``_09855_`` (!a[2] & !a[3]), ``_09853_``
     - status_error_low
   * - ``eco_status_error_low``
     - AO32
     - spare_48_12
     - the three ``error`` QN, status_select_low on B1 and B2
     - read6_select
   * - ``eco_read6_select``
     - AND2
     - spare_48_6
     - ``_09888_`` (not CONFIG), status_error_low
     - ``_24616_`` A3, read data 6
   * - ``eco_read1_select``
     - NOR2
     - spare_48_5
     - ``_09887_`` (CONFIG), ``_09877_`` (ID)
     - ``_24591_`` B, read data 1
   * - ``eco_read0_id_off``
     - OR2
     - spare_48_7
     - ``_09879_`` (read data 0, inverted), ``_09877_``
     - ``_24581_`` A, read data 0

The base already decodes ``STATUS`` as ``_09856_``, but the router had put that net partly on M5,
so the patch decodes it again in one NAND2 rather than touch M5. For the same reason bit 0 is
changed after its AND4 and not at the ID select ``_09878_``.

Each gate takes the free spare of its master nearest to the middle of the cells that it joins. The
register logic sits between clusters 48 and 51, and cluster 51 was used first. The farthest cell
that a gate joins lies 19.9 to 24.9 um away in cluster 51 and 31.5 to 34.8 um in cluster 48
(Manhattan). No cell was added, removed, moved or resized.

Routing and layers
------------------

The 26 nets whose pins changed lost their wires and were routed again by incremental global
routing and detailed routing, on M2 to M4: the 11 new nets, 13 nets of the base and the tie nets
``spare_48_low`` and ``spare_51_low``, which lost the untied inputs. The base routes six of the
tapped nets partly on M4, so M4 changes whatever the patch does, and M2 to M4 served every route.
The detailed router reported no violation, and only those 26 nets differ from the base's DEF. The
stage takes 22 seconds on three cores.

Against the base's digest, the top cell's own shapes differ on M2, M3 and M4 (20/0, 30/0, 40/0) and
its placements of the V1, V2 and V3 via cells. ``make eco-masks`` (``eco/mask_layers.py``) flattens
both GDS files, layer by layer, in the window that holds every differing item (42.6 x 11.7 um) and
compares them. Six of the top's 50 GDS layers change:

.. list-table:: Masks of the top, X1 against release 1.4
   :header-rows: 1
   :widths: 30 20 50

   * - Layers
     - Mask
     - XOR area in the window
   * - M2 (20/0)
     - new
     - 0.718 um2
   * - V1 (21/0)
     - new
     - 0.032 um2
   * - V2 (25/0)
     - new
     - 0.036 um2
   * - M3 (30/0)
     - new
     - 2.537 um2
   * - V3 (35/0)
     - new
     - 0.051 um2
   * - M4 (40/0)
     - new
     - 10.317 um2
   * - M1 (19/0), every layer below it, V4 (45/0) and every layer above it, and the pin, label and
       boundary layers
     - same
     - 0

The new V1 vias carry M1 enclosures, but each lies inside the M1 of the pin that it lands on, so the
M1 mask does not change. Every cell other than the top, the partition's included, holds as many
shapes on each layer in both files, and the partition's GDS matches its digest of release 1.4.

``make signoff-eco`` ran ``signoff/arad_cq_eco.toml`` whole on that copy of C8's build with the change
(with ``--record``, which wrote the change's figures into ``runs/signoff.csv`` for later runs to
compare with):

.. code-block:: text

   SIGNOFF PASS arad_cq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off of the change, run X1
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Lines of the report
   * - frozen
     - ports, pins, pin_order, outline, base_layers and clock_tree 0 changes; V4, M5, V5, M6, V6, M7,
       V7, M8, V8 and M9 0 changes; ``nets_rerouted`` 26
   * - goals
     - ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 (at most 0), with the
       locked goals ``bench_batch_cycles`` 16384 and ``die_area_um2`` 174,628
   * - equiv
     - 4871 of 4871 registers' next states, 131 of 131 outputs and 1467 of 1467 macro inputs proved equal
       to the revision-2 synthesized netlist
   * - rtl
     - the same counts proved equal to the revision-2 RTL
   * - structure
     - 0 unlisted latches, loops, constant outputs, unread inputs, undriven nets or fighting drivers
   * - bench, gatesim, coverage, mutants
     - 15 of 15 bench items (the run ``errors`` with the others), 22 of 22 gate-level items, 100% of lines
       and branches, 28 of 30 mutants and 20 of 20 in control logic
   * - slack
     - 36 of 36 items; setup +45.3 ps and hold +8.3 ps (FF), as the base
   * - drc, lvs
     - 0 violations in 258 rules, 161,157 markers in the rules that stock blocks also break (the base
       has 161,155), none judged; 0 shorts, 0 of 31,128 nets open
   * - ir, power
     - VDD 1.18% and VSS 1.36%, 208.2 mW, as the base
   * - levels
     - the partition's whole run of C8 passed, on the same GDS

The deck checks 365 of the top's 1,825 windows. Six of them overlap the window of the change's
differing items, and their M4 extents together cover it, so the change's shapes were checked. The
change needs no entry in the configuration beyond the top's own: every check that the base passes
passes on the change with the same settings.

Timing of the changed logic
---------------------------

``make eco-timing`` (``scripts/revision2_timing.tcl``) times base and change on their own extracted
parasitics, one session for each mode and corner. Paths on ``clk`` are given as setup slack at the
909 ps period. Paths from the register port's held address, data and write flag start on
``reg_clk`` and are bounded by the SDC's 909 ps maximum delay, so their figure is the margin
against that bound, and they have no hold check.

.. list-table:: Function mode, setup slack or margin in ps, base and change
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - SS
     - TT
     - FF
   * - ``clk`` to the ``ERROR`` bits
     - 470.6 / 452.4
     - 587.7 / 586.8
     - 653.8 / 653.0
   * - ``clk`` to read data 0, 1 and 6
     - 333.0 / 248.1
     - 507.5 / 452.4
     - 603.7 / 565.8
   * - from the ``ERROR`` bits, any endpoint
     - 546.5 / 472.9
     - 657.4 / 610.2
     - 716.9 / 683.9
   * - ``reg_clk`` to the ``ERROR`` bits (margin)
     - 520.2 / 357.9
     - 648.5 / 543.0
     - 718.2 / 644.3
   * - ``reg_clk`` to read data 0, 1 and 6 (margin)
     - 271.1 / 159.5
     - 482.3 / 405.5
     - 596.4 / 544.2

.. list-table:: Hold slack in ps, base and change (both modes)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - SS
     - TT
     - FF
   * - ``clk`` to the ``ERROR`` bits
     - 104.5 / 184.7
     - 67.8 / 125.5
     - 47.3 / 89.3
   * - ``clk`` to read data 0, 1 and 6
     - 66.2 / 66.2
     - 41.8 / 41.8
     - 28.1 / 28.1
   * - from the ``ERROR`` bits, any endpoint
     - 49.9 / 77.4
     - 31.9 / 53.0
     - 20.5 / 35.0

The longest added path, from the held address through the ``STATUS`` decode copy and the error OR
into ``core_rdata[6]``, costs 112 ps of margin at SS and leaves 159.5 ps. In shift mode the ``clk``
paths have over 9.3 ns of setup slack at the 10 ns shift period, the held ``reg_clk`` paths keep the
margins above, since the shift SDC bounds them in the same way, and the scan path from each error
register's ``QN`` into the next scan input, whose net was routed again, keeps the hold figures of
the last row.

Release run C9
--------------

In run C9 the change's sign-off ran with ``--release`` on the build that ``make`` made from the
clean clone, 86 minutes on 8 threads:

.. code-block:: text

   SIGNOFF PASS arad_cq_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``record`` compared the change's 16 figures with those that X1 wrote, and all passed; ``lock`` is
not applicable in a clone without the locked limits beside it. The ``frozen``, ``goals``, ``equiv``,
``rtl``, ``slack``, ``drc``, ``lvs``, ``ir`` and ``power`` lines are those of X1 in the table above.

The change's hand-off folder was read back in C9 as on X1, and ``make eco-handoff-corners``, which
X1 had not run, compared its SDC with the project's constraints at TT and FF on the change's
database and timed it in the open timer on the folder alone. It passed. Within ``clk`` the hand-off
SDC gives setup 157.3 ps at TT and 210.4 ps at FF against the project's 157.7 and 210.3 ps, and hold
15.0 and 8.4 ps in both, the largest difference at any port 0.44 ps, which the shift of the
reference register explains. In the open timer at SS neither mode leaves an endpoint
unconstrained, and the ``reg_clk`` to ``clk`` setup reads 159.8 ps against the router's 159.5 ps.

Open
----

- The script finds the decodes by their gates' kinds and inputs. A synthesis that builds the
  decodes from other gates stops it (seen by running it on its own output, where it stops at
  ``0 pins on _09842_ ahead of u_register_port.core_rdata[1]$_DFFE_PP_, not one``), and the lookup
  must then follow that base. The digest check makes sure the base is the released one first.
