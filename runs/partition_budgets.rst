Partition port budgets
======================

Each partition port has a budget in ``constraints/cq_partition.func.sdc``: the share of the 909 ps
period that the top may take before an input reaches the partition, or after an output leaves it,
counted from the mean clock arrival at the partition's registers. The partition is closed against
these budgets, and the top against the partition's views. Until release 1.2 the budgets were 300 ps
for every input and 500 ps for every output, late, and 20 ps and 0 early, on the premise of a
write-bus stage under each partition. The area review left two stages for the four partitions
(ARAD-CQ design review, A3), so the budgets no longer described the top.

``make check-budgets`` (``scripts/check_budgets.tcl``, part of ``make signoff``) times the top flat
with the partitions' own netlists and parasitics, in both modes, late at SS and early at FF. For
every port of every partition instance it takes what the top asks and compares it with the port's
budget in the partition's hand-off SDC, from the same reference register. An input is measured at
its first cells inside the instance, so the top's wire counts, and an output at its driver inside,
against the worst path that leaves the instance. Since the partition's own check applies the clock
uncertainty, the top's share of an output is taken without it. The target fails on any port outside
its budget, on a port without a path that is neither held constant nor left unloaded by the top, and
on a budget line that it can't read. ``make budget-needs`` writes the top's need of every port to a
table.

Before
------

On the build of clean run C6 (release 1.2, runs T16 and P9), against the budgets of that release,
1,077 of the 2,210 instance pins were over their late budget and 376 over their early one. The
"partition" column is the most the partition's own paths leave for the top, from the flat run.

.. list-table:: Run C6, worst port of each group, late at SS (ps from the reference register)
   :header-rows: 1

   * - Group
     - Worst instance and port
     - Top asks
     - Budget
     - Partition leaves
   * - Write bus
     - ``u_partition0/wr_addr[10]``
     - 685.9 (890.7 from the ``clk`` pin)
     - 300
     - 684.1
   * - Controls
     - ``u_partition0/rst``
     - 645.2
     - 300
     - 688.2
   * - List outputs
     - ``u_partition0/list_data[143]``
     - 700.8
     - 500
     - 673.0
   * - Scan in
     - ``u_partition0/scan_in[0]``
     - 325.3
     - 300
     - 678.1
   * - Scan out
     - ``u_partition0/scan_out[1]``
     - 290.9
     - 500
     - 744.9

.. list-table:: Run C6, worst port of each group, early at FF
   :header-rows: 1

   * - Group
     - Worst instance and port
     - Top delivers or asks
     - Budget
   * - Write bus
     - ``u_partition1/wr_data[160]``
     - 50.5
     - 20
   * - Controls
     - ``u_partition1/load_base[2]``
     - 39.9
     - 20
   * - List outputs
     - ``u_partition1/list_data[31]``
     - -24.7
     - 0
   * - Scan in
     - ``u_partition3/scan_in[0]``
     - 38.4
     - 20
   * - Scan out
     - ``u_partition2/scan_out[1]``
     - -25.7
     - 0

For an early output, a negative figure means that the top asks the partition to hold the output past
the reference edge (24.7 ps at ``list_data[31]``), where the budget promises only the edge.

Choice
------

The late budgets become what the top needs plus a margin, and the partition is closed again against
them. A write-bus stage next to each partition, the other way, would put back registers that the area
review took out and would not help the list outputs, which end at the merge network's band registers
behind its first compare-exchange. The early output budgets stay at 0, and the top keeps to them: its
layout stages time the partition by budget views (below), so the top's hold repair holds its own
paths from the list and scan outputs.

.. list-table:: Budgets by port group (ps)
   :header-rows: 1

   * - Group
     - Top asks, late, T16 / T17
     - Late budget
     - Partition keeps
     - Top delivers, early, T16 / T17
     - Early budget
   * - Write bus (``wr_*``)
     - 685.9 / 593.7
     - 720
     - 189
     - 50.5 / 43.4
     - 30
   * - Controls (``rst``, ``load_*``, ``pass_*``)
     - 645.2 / 457.1
     - 675
     - 234
     - 39.9 / 36.8
     - 25
   * - Scan in (``scan_en``, ``scan_in*``)
     - 325.3 / 365.9
     - 400
     - 509
     - 38.4 / 42.4
     - 25
   * - List outputs (``list_*``, ``next_ready``)
     - 700.8 / 709.2
     - 740
     - 169
     - -24.7 / -10.9
     - 0
   * - Scan out (``scan_out*``)
     - 290.9 / 271.1
     - 325
     - 584
     - -25.7 / -19.0
     - 0

Each late budget is the worst of the two tops plus 30 ps, and each early input budget the worst less
10 ps, rounded outward to 5 ps. Two tops give the figures because the top moves with the partition's
views: between T16 and T17 the groups moved by up to 92 ps (the write bus) and single ports by up to
142 ps.

The budget view of each corner puts every arc of the partition's timing view where the budgets put
it, 10 ps further inside them, or where the partition as built puts it if that is worse
(``flow/lib/view_budget.tcl`` and ``flow/lib/bound_view.py``). A session of the partition alone,
with its constraints as the sign-off reads them, times each port under the budgets, and the latest
setup, the latest output, the earliest hold and the earliest output that the budgets allow follow
from the slacks and arrivals. The top's layout stages read the budget views, so that the top keeps to
the budgets whatever the partition leaves over. Sign-off, the flat runs and the hand-off read the
partition's timing views, which describe it as built.

After
-----

On the build of clean run C7 (runs P14 and T21) every one of the 2,210 instance pins lies inside
its budget in both modes. The worst late margin is 1.7 ps (``u_partition0/list_data[175]``) and the
worst early one 30.1 ps (``u_partition3/load_start``)::

    budgets: func ss late: 2210 pins checked, 0 over budget, 0 without a path, 4 held constant, 18 unloaded; worst margin 1.7 ps at u_partition0/list_data[175] (list outputs)
    budgets: func ff early: 2210 pins checked, 0 over budget, 0 without a path, 4 held constant, 18 unloaded; worst margin 30.1 ps at u_partition3/load_start (controls)

The tables give each group at each instance before and after. The top's figure is what it asks
late, and what it delivers (inputs) or asks (outputs) early. ``scan_en`` is held constant in both
modes and has no path, and partitions 1 to 3 leave ``list_valid``, ``list_last`` and
``list_query`` unloaded, since the top reads them from partition 0 alone.

.. list-table:: Late at SS, worst port of each group and instance (ps from the reference register)
   :header-rows: 1

   * - Group
     - Instance
     - C6: worst port, top, budget
     - C7: worst port, top, budget
   * - Write bus
     - ``u_partition0``
     - ``wr_addr[10]`` 685.9 / 300
     - ``wr_data[249]`` 510.0 / 720
   * - Write bus
     - ``u_partition1``
     - ``wr_addr[0]`` 439.3 / 300
     - ``wr_addr[6]`` 320.1 / 720
   * - Write bus
     - ``u_partition2``
     - ``wr_data[48]`` 414.9 / 300
     - ``wr_data[178]`` 391.9 / 720
   * - Write bus
     - ``u_partition3``
     - ``wr_data[132]`` 648.6 / 300
     - ``wr_data[128]`` 622.7 / 720
   * - Controls
     - ``u_partition0``
     - ``rst`` 645.2 / 300
     - ``pass_last`` 434.6 / 675
   * - Controls
     - ``u_partition1``
     - ``rst`` 504.1 / 300
     - ``pass_last`` 363.2 / 675
   * - Controls
     - ``u_partition2``
     - ``rst`` 324.6 / 300
     - ``pass_last`` 229.6 / 675
   * - Controls
     - ``u_partition3``
     - ``rst`` 149.2 / 300
     - ``pass_last`` 214.5 / 675
   * - List outputs
     - ``u_partition0``
     - ``list_data[143]`` 700.8 / 500
     - ``list_data[175]`` 738.3 / 740
   * - List outputs
     - ``u_partition1``
     - ``list_data[110]`` 633.2 / 500
     - ``list_data[76]`` 687.3 / 740
   * - List outputs
     - ``u_partition2``
     - ``list_data[78]`` 621.7 / 500
     - ``list_data[109]`` 644.7 / 740
   * - List outputs
     - ``u_partition3``
     - ``list_data[15]`` 688.0 / 500
     - ``list_data[119]`` 731.6 / 740
   * - Scan in
     - ``u_partition0``
     - ``scan_in[0]`` 325.3 / 300
     - ``scan_in[3]`` 307.7 / 400
   * - Scan in
     - ``u_partition1``
     - ``scan_in[0]`` 241.7 / 300
     - ``scan_in[3]`` 296.6 / 400
   * - Scan in
     - ``u_partition2``
     - ``scan_in[3]`` 176.4 / 300
     - ``scan_in[3]`` 293.4 / 400
   * - Scan in
     - ``u_partition3``
     - ``scan_in[3]`` 266.7 / 300
     - ``scan_in[2]`` 313.2 / 400
   * - Scan out
     - ``u_partition0``
     - ``scan_out[1]`` 290.9 / 500
     - ``scan_out[2]`` 262.9 / 325
   * - Scan out
     - ``u_partition1``
     - ``scan_out[3]`` 181.2 / 500
     - ``scan_out[2]`` 323.2 / 325
   * - Scan out
     - ``u_partition2``
     - ``scan_out[3]`` 231.0 / 500
     - ``scan_out[1]`` 305.9 / 325
   * - Scan out
     - ``u_partition3``
     - ``scan_out[1]`` 144.0 / 500
     - ``scan_out[1]`` 262.2 / 325

.. list-table:: Early at FF, worst port of each group and instance (ps from the reference register)
   :header-rows: 1

   * - Group
     - Instance
     - C6: worst port, top, budget
     - C7: worst port, top, budget
   * - Write bus
     - ``u_partition0``
     - ``wr_data[45]`` 123.2 / 20
     - ``wr_data[212]`` 99.9 / 30
   * - Write bus
     - ``u_partition1``
     - ``wr_data[160]`` 50.5 / 20
     - ``wr_data[177]`` 63.0 / 30
   * - Write bus
     - ``u_partition2``
     - ``wr_addr[5]`` 56.9 / 20
     - ``wr_addr[10]`` 60.9 / 30
   * - Write bus
     - ``u_partition3``
     - ``wr_centroid`` 65.9 / 20
     - ``wr_centroid`` 69.9 / 30
   * - Controls
     - ``u_partition0``
     - ``load_half`` 116.2 / 20
     - ``load_start`` 105.4 / 25
   * - Controls
     - ``u_partition1``
     - ``load_base[2]`` 39.9 / 20
     - ``load_base[2]`` 70.9 / 25
   * - Controls
     - ``u_partition2``
     - ``load_base[2]`` 42.7 / 20
     - ``load_base[2]`` 56.4 / 25
   * - Controls
     - ``u_partition3``
     - ``load_base[3]`` 40.2 / 20
     - ``load_start`` 55.1 / 25
   * - List outputs
     - ``u_partition0``
     - ``list_data[113]`` 23.6 / 0
     - ``list_data[11]`` 53.5 / 0
   * - List outputs
     - ``u_partition1``
     - ``list_data[31]`` -24.7 / 0
     - ``list_data[243]`` 55.6 / 0
   * - List outputs
     - ``u_partition2``
     - ``list_data[119]`` -17.1 / 0
     - ``list_data[206]`` 53.6 / 0
   * - List outputs
     - ``u_partition3``
     - ``list_data[116]`` 27.4 / 0
     - ``list_data[175]`` 50.7 / 0
   * - Scan in
     - ``u_partition0``
     - ``scan_in[3]`` 82.2 / 20
     - ``scan_in[2]`` 87.7 / 25
   * - Scan in
     - ``u_partition1``
     - ``scan_in[2]`` 45.8 / 20
     - ``scan_in[2]`` 82.7 / 25
   * - Scan in
     - ``u_partition2``
     - ``scan_in[0]`` 39.8 / 20
     - ``scan_in[1]`` 71.9 / 25
   * - Scan in
     - ``u_partition3``
     - ``scan_in[0]`` 38.4 / 20
     - ``scan_in[0]`` 77.2 / 25
   * - Scan out
     - ``u_partition0``
     - ``scan_out[0]`` 24.7 / 0
     - ``scan_out[0]`` 59.4 / 0
   * - Scan out
     - ``u_partition1``
     - ``scan_out[1]`` -11.2 / 0
     - ``scan_out[0]`` 59.2 / 0
   * - Scan out
     - ``u_partition2``
     - ``scan_out[1]`` -25.7 / 0
     - ``scan_out[3]`` 61.2 / 0
   * - Scan out
     - ``u_partition3``
     - ``scan_out[0]`` -0.3 / 0
     - ``scan_out[3]`` 50.9 / 0

What each side keeps: the partition's input paths take at most 212 ps of the period from the
reference register (the write bus's tightest pin leaves 696.5 ps for the top, against a budget of
720 ps), and its list outputs leave at least 759 ps (against 740). The top pays for the early output
budget with hold buffers on its side: run T21 places 29,217 cells against 26,629 in T16, and its
layout's setup slack at the finish stage is +9.6 ps against +16.4 ps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Budgets
     - Result
   * - P11
     - Per port, the top's need of run T16 plus 30 ps late and less 10 ps early, with the clock
       uncertainty counted in both levels' shares of an output
     - Stopped after the clock stage: +0.9 ps of setup and -19.9 ps of hold at the clock stage,
       with 32 list outputs that missed hold taking setup slack
   * - P12
     - Per port as P11, the uncertainty counted once
     - Final: +5.9 ps setup, +4.2 ps hold; its sign-off timing +22.2 ps and +10.6 ps
   * - T17
     - Top on P12, laid out against its timing views
     - Final +30.1 ps and +9.1 ps, but 115 pins over their budget, worst -142.5 ps at
       ``u_partition3/wr_data[134]``: a port's need moves with every top build
   * - P13
     - By group, list outputs 740 ps late and -35 ps early
     - Stopped after routing at -1.8 ps of setup and -11.8 ps of hold: no list output could both
       leave within 169 ps and hold 35 ps past the edge
   * - P14
     - By group, the outputs' early budgets at 0 (the budgets above)
     - Final: +14.8 ps setup, +10.6 ps hold; its sign-off timing +25.3 ps and +10.5 ps
   * - T18
     - Top on P14, laid out against budget views on the budgets' edge
     - Final +39.9 ps and +8.9 ps; 2 pins 3.3 ps over the list budget
       (``u_partition3/list_data[42]``), all early budgets met (18.5 ps at least)
   * - T19
     - Top on P14, every budget-view arc moved by its port's slack under the budgets, 10 ps inside
     - Final +25.8 ps and +8.5 ps; 5 pins over the list budget by up to 12.2 ps. The slacks came
       from a session that read the SDC before the parasitics and so counted from another register
       than the hand-off SDC, and a slack taken at the SDC's 4 fF moved the whole table, so that at
       the top's lighter loads the arcs lay inside the budget
   * - T20
     - As T19, the SDC read after the parasitics
     - Final +2.8 ps and +7.9 ps; 11 pins over by up to 11.8 ps (``u_partition0/list_data[208]``),
       from the load alone
