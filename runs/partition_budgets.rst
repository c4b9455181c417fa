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
