Partition port budgets
======================

Every port of ``rce_bank`` and ``rce_sweep`` is registered inside the
partition, and its net on the spine ends at a register of the top. So each
crossing is one flop-to-flop path, and its period is shared between the top,
which owns the spine wire, and the partition, which owns only a port buffer
and its own flop. The budget below is the top's share. It is written into the
constraints as an input or output delay against the partition's mean clock
arrival. The longest delays are shares of the period, so they carry over to
the shift mode, and the shortest are fixed hold figures.
All four bank instances use the one bank set, and the sweep uses the same
figures, because its ports see the same spine.

That first budget was replaced, from the flat timing of the sixth top, by a
budget for each group of ports of each partition ('Delays as the sixth flat
timing used them'). The sections before it keep the figures of the earlier
flat timings and why they were not used. 'The reference of the flat
figures' shows that those figures counted hold delays from a reference
about 37 ps later than the constraints', so the output groups' minimums
fall short, and 'Budgets against the seventh flat timing' that the seventh
top overruns four input groups' maximums. 'The second rebudget' set those
groups from the seventh's figures, and 'Budgets against the eighth flat
timing' shows the eighth top's figures moving past them again. Rather than
chase the top with a third rebudget, the budgets of the second rebudget are
frozen ('The freeze'), and the groups that the top overruns stay open as
the top's misses (pending ``port_budgets``).

Spine nets
----------

No spine net is longer than 150 um from the partition pin to the top's
register. Most spine nets join one pin to one register. For such a two-pin
net the rectilinear Steiner tree is the L-shaped route, so its wire length and
its path depth are both the Manhattan distance. Where the top's register also
feeds a compare next to it, the tree has a Steiner point, and the choice
between a short tree and a shallow one, described in the opening section of
*vyges-stt — rectilinear Steiner minimal trees*, decides the distance to the
partition pin. We built
such a net with OpenROAD's Steiner tree builder, with the register at (0, 0),
the partition pin at (120, 30) and two compare inputs at (110, 28) and
(125, -4), in um:

.. list-table::
   :header-rows: 1

   * - Tree
     - Wire length (um)
     - Path depth (um)
   * - Minimum length (FLUTE, or Prim-Dijkstra at alpha 0.3)
     - 169
     - 158
   * - Shallow (Prim-Dijkstra at alpha 1.0)
     - 169
     - 150

The shallow tree costs no wire here and keeps the pin at its Manhattan
distance, so we budget for a path depth of 150 um. The top must therefore
route spine nets at the shallow end of the trade-off.

Wire delay
----------

The delay of a buffered route was taken from OpenSTA on a placed chain at the
slow corner (SS, 0.63 V, 100 C), with the platform's layer resistance and
capacitance: a DFFHQNx2 drives 150 um of wire with a BUFx4f at the start and
another after 75 um, into a second DFFHQNx2.

.. list-table::
   :header-rows: 1

   * - Vt
     - M4 (ps/um)
     - M5 (ps/um)
   * - RVT
     - 0.88
     - 0.83
   * - LVT
     - 0.68
     - 0.64

We budget with RVT on M4, the slowest case, which gives 132 ps for 150 um,
repeaters included.

Budget (functional mode, 1,176 ps)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Term
     - Input (ps)
     - Output (ps)
   * - Top register clock to output (RVT, SS)
     - 81
     -
   * - Spine wire, 150 um at 0.88 ps/um
     - 132
     - 132
   * - Top register setup (RVT, SS)
     -
     - 32
   * - Late derate of 5%
     - 11
     - 8
   * - Left for skew between the levels' clocks
     - 11
     - 16
   * - Maximum delay
     - 235 (20%)
     - 188 (16%)
   * - Minimum delay, in both modes
     - 24
     - -12

The minimum input delay is the top register's fastest clock to output (LVT
at FF, 30 ps) less the 5% early derate, with the register right at the pin.
The minimum output delay is minus the largest hold time of the top's
register (11 ps, RVT at SS), again with no wire. The partition is left
906 ps for an input and 953 ps for an output after the 35 ps setup
uncertainty, which a port buffer and a flop use only a small part of.

In the shift mode (10,000 ps) the scan ports get half the period, 5,000 ps,
and the other ports keep the shares above.

These are the budgets before the rebudget. They were replaced once from flat
timing with extracted parasitics across both levels (the last section), and
both sets are kept.

Delays as the first flat timing used them
-----------------------------------------

The first flat timing of the top with all five partitions (``make
flat-timing`` on the first routed top, ``runs/2026-12-23-top.rst``) gives, for
each group of partition ports, the delay outside the partition against the
instance's mean register clock arrival, as the constraints count it. The
latest figure is the largest over the group's ports and the instances at SS,
and the earliest the smallest at FF. An output's figures are the delays that
its constraint would need to match the top: the period plus the mean arrival,
less the time required at the port's driver. The scan ports are timed in the
functional mode too, on the spine budget, though they carry data only in
the shift mode.

.. list-table::
   :header-rows: 1

   * - Partition
     - Group
     - Direction
     - Maximum before (ps)
     - Latest used, SS (ps)
     - Minimum before (ps)
     - Earliest used, FF (ps)
   * - ``rce_bank``
     - ans
     - output
     - 188
     - +244
     - -12
     - +49
   * - ``rce_bank``
     - clear
     - output
     - 188
     - +233
     - -12
     - +73
   * - ``rce_bank``
     - evt
     - input
     - 235
     - +69
     - 24
     - -66
   * - ``rce_bank``
     - evt
     - output
     - 188
     - +221
     - -12
     - +43
   * - ``rce_bank``
     - rck
     - input
     - 235
     - +174
     - 24
     - -64
   * - ``rce_bank``
     - reg
     - input
     - 235
     - +237
     - 24
     - -43
   * - ``rce_bank``
     - reg
     - output
     - 188
     - +250
     - -12
     - +56
   * - ``rce_bank``
     - rst
     - input
     - 235
     - +220
     - 24
     - -32
   * - ``rce_bank``
     - scan
     - input
     - 235
     - +756
     - 24
     - -25
   * - ``rce_bank``
     - scan
     - output
     - 188
     - +986
     - -12
     - +140
   * - ``rce_bank``
     - upd
     - input
     - 235
     - +142
     - 24
     - -95
   * - ``rce_bank``
     - upd
     - output
     - 188
     - +432
     - -12
     - +113
   * - ``rce_sweep``
     - ans
     - input
     - 235
     - +141
     - 24
     - -42
   * - ``rce_sweep``
     - clear
     - output
     - 188
     - +187
     - -12
     - +43
   * - ``rce_sweep``
     - ep
     - input
     - 235
     - +223
     - 24
     - -5
   * - ``rce_sweep``
     - ep
     - output
     - 188
     - +240
     - -12
     - +85
   * - ``rce_sweep``
     - evt
     - input
     - 235
     - +111
     - 24
     - -20
   * - ``rce_sweep``
     - evt
     - output
     - 188
     - +211
     - -12
     - +44
   * - ``rce_sweep``
     - fre
     - input
     - 235
     - +188
     - 24
     - +78
   * - ``rce_sweep``
     - fre
     - output
     - 188
     - +329
     - -12
     - +30
   * - ``rce_sweep``
     - rck
     - output
     - 188
     - +893
     - -12
     - +41
   * - ``rce_sweep``
     - reg
     - input
     - 235
     - +281
     - 24
     - -10
   * - ``rce_sweep``
     - reg
     - output
     - 188
     - +214
     - -12
     - +38
   * - ``rce_sweep``
     - rst
     - input
     - 235
     - +236
     - 24
     - +43
   * - ``rce_sweep``
     - scan
     - input
     - 235
     - +738
     - 24
     - +21
   * - ``rce_sweep``
     - scan
     - output
     - 188
     - +824
     - -12
     - +127

Outputs take up to 432 ps (the bank's ``upd_credit``) against 188 ps, and
the earliest inputs arrive 95 ps before the partition's mean clock at FF
(the bank's ``upd_delta``) where the minimum allows 24 ps after it. Both
follow from the first top's clock balance, which clocked every partition
about 100 ps after the top's own registers: a late mean arrival lengthens
every output's figure and shortens every input's. The second top drives
each partition's clock pin from a buffer of its own to remove that offset,
so the budgets are not replaced from these figures. They will be set once
from the flat timing of a top whose partitions are clocked with its own
registers, and then frozen, and this table keeps the first figures beside
the ones before.
Delays as the second flat timing used them
------------------------------------------

The flat timing of the second routed top (``make flat-timing`` at commit
5c5de05, ``runs/2026-12-23-top.rst``), in which each partition clock pin has
a buffer of its own, gives the same figures as above. Its partitions'
registers came within -7.6 to +3.4 ps of the top's mean at the clock tree
stage, so these figures no longer carry the late partition clock.

.. list-table::
   :header-rows: 1

   * - Partition
     - Group
     - Direction
     - Maximum before (ps)
     - Latest used, SS (ps)
     - Minimum before (ps)
     - Earliest used, FF (ps)
   * - ``rce_bank``
     - ans
     - output
     - 188
     - +225
     - -12
     - +19
   * - ``rce_bank``
     - clear
     - output
     - 188
     - +189
     - -12
     - +45
   * - ``rce_bank``
     - evt
     - input
     - 235
     - +105
     - 24
     - -20
   * - ``rce_bank``
     - evt
     - output
     - 188
     - +196
     - -12
     - +29
   * - ``rce_bank``
     - rck
     - input
     - 235
     - +219
     - 24
     - -21
   * - ``rce_bank``
     - reg
     - input
     - 235
     - +281
     - 24
     - -13
   * - ``rce_bank``
     - reg
     - output
     - 188
     - +231
     - -12
     - +41
   * - ``rce_bank``
     - rst
     - input
     - 235
     - +256
     - 24
     - +20
   * - ``rce_bank``
     - scan
     - input
     - 235
     - +768
     - 24
     - -1
   * - ``rce_bank``
     - scan
     - output
     - 188
     - +968
     - -12
     - +136
   * - ``rce_bank``
     - upd
     - input
     - 235
     - +177
     - 24
     - -56
   * - ``rce_bank``
     - upd
     - output
     - 188
     - +403
     - -12
     - +86
   * - ``rce_sweep``
     - ans
     - input
     - 235
     - +132
     - 24
     - -46
   * - ``rce_sweep``
     - clear
     - output
     - 188
     - +151
     - -12
     - +37
   * - ``rce_sweep``
     - ep
     - input
     - 235
     - +226
     - 24
     - +1
   * - ``rce_sweep``
     - ep
     - output
     - 188
     - +237
     - -12
     - +98
   * - ``rce_sweep``
     - evt
     - input
     - 235
     - +113
     - 24
     - -18
   * - ``rce_sweep``
     - evt
     - output
     - 188
     - +193
     - -12
     - +45
   * - ``rce_sweep``
     - fre
     - input
     - 235
     - +192
     - 24
     - +85
   * - ``rce_sweep``
     - fre
     - output
     - 188
     - +350
     - -12
     - +42
   * - ``rce_sweep``
     - rck
     - output
     - 188
     - +875
     - -12
     - +40
   * - ``rce_sweep``
     - reg
     - input
     - 235
     - +261
     - 24
     - -7
   * - ``rce_sweep``
     - reg
     - output
     - 188
     - +182
     - -12
     - +35
   * - ``rce_sweep``
     - rst
     - input
     - 235
     - +233
     - 24
     - +47
   * - ``rce_sweep``
     - scan
     - input
     - 235
     - +696
     - 24
     - +16
   * - ``rce_sweep``
     - scan
     - output
     - 188
     - +858
     - -12
     - +138

Apart from the scan ports and the sweep's ``rck_valid`` (875 ps, 893 ps on
the first top), outputs take up to 403 ps at SS (the bank's
``upd_credit``; 432 ps on the first top), and the earliest input arrives 56 ps before the partition's mean
clock at FF (the bank's ``upd_delta``; 95 ps on the first top). The flat
hold miss of -14.6 ps on ``upd_delta_q`` in ``u_bank0`` is that input.
These figures were not frozen as budgets, for the reasons below (pending
``port_budgets``).

A trial of the second figures
-----------------------------

A trial set each group's maximum to its latest figure at SS plus 25 ps and
its minimum to its earliest at FF less 25 ps (the bank's ``upd`` inputs at
-85 ps and the sweep's ``ans`` inputs at -75 ps, against 24 ps before), and
rebuilt both partitions from synthesis. The sweep's clock tree stage stopped
in its hold repair: 2,391 endpoints fell short of hold with the stage's
18 ps margin, the worst by 135 ps, and repair stopped at its buffer limit (RSZ-0060) after 4,332 hold buffers
(+6.5% of cell area). The trial was not kept.

Two things make the second figures a poor base:

- Each group's earliest figure is that of its earliest port, e.g. the
  sweep's ``ans_seq[8]`` at -46 ps, so a group's minimum holds every other
  port of the group to it as well.
- An input that arrives 46 to 56 ps before the partition's mean clock at FF
  means that the top's launching register is clocked well before the
  partition's registers. The second top's port registers spread over
  147 ps at SS (pending ``rce_top:clocks``), so these figures carry that
  spread. A top whose port registers meet the clock limit gives figures
  without it.

The budgets are to be set once, from the flat timing of the first top whose
port registers meet the clock limit, and then frozen. Until then the first
budget above stands in the constraints.

Delays as the sixth flat timing used them
-----------------------------------------

The sixth top (``runs/2026-12-24-sixth-top.rst``) taps each partition on
its registers' mean clock latency, taken from views on the partitions'
final SPEFs, and its flat timing passes in both modes at SS and FF. Its
figures, from ``build/flat/func-slow/budget.txt`` and
``func-fast/budget.txt``, are below with the budgets that follow from them
by ``scripts/budget_table.py`` (latest at SS plus 20 ps, earliest at FF
less 10 ps, rounded outward to 5 ps; the scan groups keep theirs, since
``scan_en`` holds their paths off in the functional mode). The table was
generated by that script and pasted here.

The "after" figures are the partitions' functional budgets from the
rebudget on: ``constraints/rce_bank.func.sdc`` and ``rce_sweep.func.sdc``
give each group its pair, and the ``[[timing.port]]`` entries of the
partitions' sign-off configurations hold the SDC to them (``"*"`` carries
the loosest figures of all groups, and each group tightens it). They were
applied at commit e546caa. The shift mode keeps its shares of its own
period. The figures below count from the reference that the next section
finds wrong; apart from the
scan ports and the sweep's ``rck_valid``,
the earliest inputs now arrive at most 6.3 ps before the partition's mean
clock at FF (the bank's ``upd_delta``; 56 ps on the second top), and the
latest output takes 384.5 ps (the bank's ``upd_credit``).

.. list-table::
   :header-rows: 1

   * - Partition
     - Group
     - Direction
     - Maximum before (ps)
     - Latest used, SS (ps)
     - Maximum after (ps)
     - Minimum before (ps)
     - Earliest used, FF (ps)
     - Minimum after (ps)
   * - ``rce_bank``
     - ans
     - output
     - 188
     - +169.6
     - 190
     - -12
     - -28.4
     - -40
   * - ``rce_bank``
     - clear
     - output
     - 188
     - +165.9
     - 190
     - -12
     - +8.2
     - -5
   * - ``rce_bank``
     - evt
     - input
     - 235
     - +149.3
     - 170
     - 24
     - +6.2
     - -5
   * - ``rce_bank``
     - evt
     - output
     - 188
     - +139.2
     - 160
     - -12
     - -24.1
     - -35
   * - ``rce_bank``
     - rck
     - input
     - 235
     - +261.3
     - 285
     - 24
     - +3.0
     - -10
   * - ``rce_bank``
     - reg
     - input
     - 235
     - +254.7
     - 275
     - 24
     - +19.4
     - 5
   * - ``rce_bank``
     - reg
     - output
     - 188
     - +180.4
     - 205
     - -12
     - -18.3
     - -30
   * - ``rce_bank``
     - rst
     - input
     - 235
     - +269.9
     - 290
     - 24
     - +22.0
     - 10
   * - ``rce_bank``
     - scan
     - input
     - 235
     - +790.9
     - 235
     - 24
     - +17.6
     - 24
   * - ``rce_bank``
     - scan
     - output
     - 188
     - +951.1
     - 188
     - -12
     - +121.2
     - -12
   * - ``rce_bank``
     - upd
     - input
     - 235
     - +211.6
     - 235
     - 24
     - -6.3
     - -20
   * - ``rce_bank``
     - upd
     - output
     - 188
     - +384.5
     - 405
     - -12
     - +47.7
     - 35
   * - ``rce_sweep``
     - ans
     - input
     - 235
     - +223.6
     - 245
     - 24
     - -3.6
     - -15
   * - ``rce_sweep``
     - clear
     - output
     - 188
     - +175.0
     - 195
     - -12
     - +31.2
     - 20
   * - ``rce_sweep``
     - ep
     - input
     - 235
     - +244.4
     - 265
     - 24
     - +20.3
     - 10
   * - ``rce_sweep``
     - ep
     - output
     - 188
     - +174.6
     - 195
     - -12
     - +42.9
     - 30
   * - ``rce_sweep``
     - evt
     - input
     - 235
     - +181.8
     - 205
     - 24
     - +5.1
     - -5
   * - ``rce_sweep``
     - evt
     - output
     - 188
     - +131.7
     - 155
     - -12
     - -0.5
     - -15
   * - ``rce_sweep``
     - fre
     - input
     - 235
     - +101.5
     - 125
     - 24
     - +4.5
     - -10
   * - ``rce_sweep``
     - fre
     - output
     - 188
     - +266.0
     - 290
     - -12
     - +18.2
     - 5
   * - ``rce_sweep``
     - rck
     - output
     - 188
     - +832.7
     - 855
     - -12
     - +6.6
     - -5
   * - ``rce_sweep``
     - reg
     - input
     - 235
     - +243.3
     - 265
     - 24
     - +15.1
     - 5
   * - ``rce_sweep``
     - reg
     - output
     - 188
     - +149.9
     - 170
     - -12
     - -1.0
     - -15
   * - ``rce_sweep``
     - rst
     - input
     - 235
     - +264.1
     - 285
     - 24
     - +68.4
     - 55
   * - ``rce_sweep``
     - scan
     - input
     - 235
     - +709.2
     - 235
     - 24
     - +35.4
     - 24
   * - ``rce_sweep``
     - scan
     - output
     - 188
     - +859.1
     - 188
     - -12
     - +131.4
     - -12

The reference of the flat figures
---------------------------------

Up to the sixth top, ``scripts/flat_timing.tcl`` counted every port delay
from the mean late arrival (``arrival_max_rise``) over all clock pins of an
instance, its 120 clock gates included. The constraints count from the
reference pin that ``at_mean_arrival`` picks, a flip-flop whose latency,
midway between early and late, is nearest the mean: a scratch session on the
bank's final database at FF (its functional SDC and SPEF) shows the -max
input delay added to that pin's late arrival (189.1 ps) and the -min delay
to its early arrival (161.0 ps). The flat figures' reference was therefore
about right for setup and late by the spread between the late and the
early arrival for hold. Re-read on the sixth top's databases (scratch
sessions of the corrected script, func, SS and FF):

.. list-table::
   :header-rows: 1

   * - Instance, corner
     - Old reference (ps)
     - Flip-flops' mean late (ps)
     - Flip-flops' mean early (ps)
   * - ``u_bank0``, FF
     - 284.6
     - 286.1
     - 247.3
   * - ``u_sweep``, FF
     - 275.5
     - 277.0
     - 239.5
   * - ``u_bank0``, SS
     - 469.6
     - 472.3
     - 405.1
   * - ``u_sweep``, SS
     - 460.7
     - 463.4
     - 398.3

So the sixth figures' setup side stands within 3 ps, while every earliest
figure is about 37 ps too late: input minimums came out pessimistic, and
output minimums, which set the partition's hold at its outputs, optimistic.
Against the corrected sixth figures the budgets applied at e546caa cover
all maximums with 17 ps or more, every input minimum with 46 ps or more,
and none of the 11 output groups' minimums (short by 21.5 to 26.2 ps). A
scratch session on the rebuilt bank (final database, FF) with its output
minimums set to the corrected figures less 10 ps leaves ``reg_rdata`` at
-25.0 ps and ``ans_index`` at -19.5 ps of hold slack: a group's minimum is
its worst port's, and it binds the group's other ports too.

Since commit ebe9247 the script counts setup figures from the flip-flops'
mean late arrival and hold figures from their mean early arrival, gates and
macros left out, and ``make budget-check`` (``scripts/budget_check.py``)
holds the budgets in the functional SDCs against them.

Budgets against the seventh flat timing
---------------------------------------

The seventh top (``runs/2026-12-24-seventh-top.rst``) stands on partitions
rebuilt with the budgets of e546caa. Its flat timing passes, and ``make
budget-check`` on it fails; the table is that check's output
(``build/flat/budget_check.rst``), pasted:

.. list-table::
   :header-rows: 1

   * - Partition
     - Group
     - Direction
     - Maximum (ps)
     - Latest used, SS (ps)
     - Setup margin (ps)
     - Minimum (ps)
     - Earliest used, FF (ps)
     - Hold margin (ps)
     - Covered
   * - ``rce_bank``
     - ans
     - output
     - 190
     - +151.0
     - +39.0
     - -40
     - -55.5
     - -15.5
     - no
   * - ``rce_bank``
     - clear
     - output
     - 190
     - +182.5
     - +7.5
     - -5
     - -11.9
     - -6.9
     - no
   * - ``rce_bank``
     - evt
     - input
     - 170
     - +141.5
     - +28.5
     - -5
     - +45.3
     - +50.3
     - yes
   * - ``rce_bank``
     - evt
     - output
     - 160
     - +130.0
     - +30.0
     - -35
     - -53.4
     - -18.4
     - no
   * - ``rce_bank``
     - rck
     - input
     - 285
     - +316.5
     - -31.5
     - -10
     - +38.5
     - +48.5
     - no
   * - ``rce_bank``
     - reg
     - input
     - 275
     - +357.1
     - -82.1
     - 5
     - +43.8
     - +38.8
     - no
   * - ``rce_bank``
     - reg
     - output
     - 205
     - +170.0
     - +35.0
     - -30
     - -48.4
     - -18.4
     - no
   * - ``rce_bank``
     - rst
     - input
     - 290
     - +276.1
     - +13.9
     - 10
     - +60.1
     - +50.1
     - yes
   * - ``rce_bank``
     - upd
     - input
     - 235
     - +268.5
     - -33.5
     - -20
     - +33.8
     - +53.8
     - no
   * - ``rce_bank``
     - upd
     - output
     - 405
     - +393.8
     - +11.2
     - 35
     - +29.2
     - -5.8
     - no
   * - ``rce_sweep``
     - ans
     - input
     - 245
     - +185.7
     - +59.3
     - -15
     - +38.5
     - +53.5
     - yes
   * - ``rce_sweep``
     - clear
     - output
     - 195
     - +146.2
     - +48.8
     - 20
     - -16.1
     - -36.1
     - no
   * - ``rce_sweep``
     - ep
     - input
     - 265
     - +226.9
     - +38.1
     - 10
     - +68.1
     - +58.1
     - yes
   * - ``rce_sweep``
     - ep
     - output
     - 195
     - +176.5
     - +18.5
     - 30
     - +17.7
     - -12.3
     - no
   * - ``rce_sweep``
     - evt
     - input
     - 205
     - +166.0
     - +39.0
     - -5
     - +36.8
     - +41.8
     - yes
   * - ``rce_sweep``
     - evt
     - output
     - 155
     - +116.7
     - +38.3
     - -15
     - -32.1
     - -17.1
     - no
   * - ``rce_sweep``
     - fre
     - input
     - 125
     - +97.7
     - +27.3
     - -10
     - +41.5
     - +51.5
     - yes
   * - ``rce_sweep``
     - fre
     - output
     - 290
     - +236.3
     - +53.7
     - 5
     - -55.4
     - -60.4
     - no
   * - ``rce_sweep``
     - rck
     - output
     - 855
     - +843.0
     - +12.0
     - -5
     - -23.6
     - -18.6
     - no
   * - ``rce_sweep``
     - reg
     - input
     - 265
     - +338.6
     - -73.6
     - 5
     - +54.9
     - +49.9
     - no
   * - ``rce_sweep``
     - reg
     - output
     - 170
     - +129.7
     - +40.3
     - -15
     - -41.7
     - -26.7
     - no
   * - ``rce_sweep``
     - rst
     - input
     - 285
     - +263.9
     - +21.1
     - 55
     - +102.9
     - +47.9
     - yes

Two kinds of miss stand (pending ``port_budgets``):

- The output groups' minimums, for the reason in the section before, by
  5.8 to 60.4 ps (the sweep's ``fre`` outputs the most).
- The top overruns the maximum of four input groups: the bank's ``reg``
  inputs by 82.1 ps, the sweep's ``reg`` inputs by 73.6 ps, the bank's
  ``upd`` and ``rck`` inputs by 33.5 and 31.5 ps. The top is timed on the
  partitions' Liberty views, which carry their real inside delays, so it
  may spend what a partition leaves over; nothing holds the top to its
  share, and flat timing still passes (setup +17.7 ps).

What is left to do: set the output minimums from figures on the corrected
reference, and hold the top to its share of each crossing (for example by
timing the top against views whose port arcs carry the budget), then
rebuild and freeze.

The second rebudget
-------------------

The second rebudget changes only the groups that the seventh flat timing
left uncovered, from that timing's figures on the constraints' own
reference (the section before):

- every output group's minimum: the earliest figure at FF less 15 ps,
  rounded down to 5 ps. The margin is 5 ps wider than the first
  rebudget's, since a partition that now holds its outputs later leaves
  the top's hold repair less to do at those crossings, and the top's own
  figure may then come out earlier;
- the maximum of each input group that the top overran: the latest figure
  at SS plus 20 ps, rounded up to 5 ps. This gives the top what it used;
  the partitions had setup slack to give (bank +50.7 ps, sweep +74.8 ps
  in their seventh whole runs), and their registered inputs have most of
  the period.

Every other group keeps the pair applied at e546caa. The ``[[timing.port]]``
entries of the partitions' sign-off configurations follow, and ``"*"``
still carries the loosest figures of all groups. Figures in ps; "before"
is e546caa, "used" the seventh flat timing (``make budget-check`` on
``runs/2026-12-24-seventh-top.rst``).

.. list-table::
   :header-rows: 1

   * - Partition
     - Group
     - Direction
     - Maximum before
     - Latest used, SS
     - Maximum after
     - Minimum before
     - Earliest used, FF
     - Minimum after
   * - ``rce_bank``
     - ans
     - output
     - 190
     - +151.0
     - 190
     - -40
     - -55.5
     - -75
   * - ``rce_bank``
     - clear
     - output
     - 190
     - +182.5
     - 190
     - -5
     - -11.9
     - -30
   * - ``rce_bank``
     - evt
     - output
     - 160
     - +130.0
     - 160
     - -35
     - -53.4
     - -70
   * - ``rce_bank``
     - rck
     - input
     - 285
     - +316.5
     - 340
     - -10
     - +38.5
     - -10
   * - ``rce_bank``
     - reg
     - input
     - 275
     - +357.1
     - 380
     - 5
     - +43.8
     - 5
   * - ``rce_bank``
     - reg
     - output
     - 205
     - +170.0
     - 205
     - -30
     - -48.4
     - -65
   * - ``rce_bank``
     - upd
     - input
     - 235
     - +268.5
     - 290
     - -20
     - +33.8
     - -20
   * - ``rce_bank``
     - upd
     - output
     - 405
     - +393.8
     - 405
     - 35
     - +29.2
     - 10
   * - ``rce_sweep``
     - clear
     - output
     - 195
     - +146.2
     - 195
     - 20
     - -16.1
     - -35
   * - ``rce_sweep``
     - ep
     - output
     - 195
     - +176.5
     - 195
     - 30
     - +17.7
     - 0
   * - ``rce_sweep``
     - evt
     - output
     - 155
     - +116.7
     - 155
     - -15
     - -32.1
     - -50
   * - ``rce_sweep``
     - fre
     - output
     - 290
     - +236.3
     - 290
     - 5
     - -55.4
     - -75
   * - ``rce_sweep``
     - rck
     - output
     - 855
     - +843.0
     - 855
     - -5
     - -23.6
     - -40
   * - ``rce_sweep``
     - reg
     - input
     - 265
     - +338.6
     - 360
     - 5
     - +54.9
     - 5
   * - ``rce_sweep``
     - reg
     - output
     - 170
     - +129.7
     - 170
     - -15
     - -41.7
     - -60

Nothing in the flow holds the top to these shares while it is built: it is
timed on the partitions' views, which carry their real inside delays. The
shares are held after the fact by ``make budget-check`` on the flat timing
of the top built on the rebuilt partitions.

The shift mode's minimums
-------------------------

Up to the second rebudget the shift constraints gave every non-scan port
the first uniform hold figures (inputs 24 ps, outputs -12 ps), while the
functional constraints had each group's own. The sweep's whole run on the
partitions rebuilt for the second rebudget failed the shift mode's hold by
1.8 ps (``rst_n`` to ``reset_n``'s D at SS; -1.9 ps at TT, -1.6 ps at FF):
the flow repairs hold against the functional minimum of ``rst_n``, 55 ps,
and the shift constraints asked for 24. A hold figure does not depend on
the clock period, and the top's spine is the same in both modes, so the
shift constraints now give every non-scan group its functional minimum;
the maximums stay the functional shares of the shift period, and the scan
ports keep theirs. The shift entries of the partitions' ``[[timing.port]]``
follow, one for each group.

Budgets against the eighth flat timing
--------------------------------------

The eighth top (``runs/2026-12-24-eighth-top.rst``) stands on partitions
rebuilt with the second rebudget, and both pass their whole runs on it. Its
flat timing passes with more room at the crossings than the seventh's
(crossing setup +78.8 ps at SS, crossing hold +18.0 ps at FF), and ``make
budget-check`` on it fails on 11 of the 22 groups; the table is that
check's output (``build/flat/budget_check.rst``), pasted:

.. list-table::
   :header-rows: 1

   * - Partition
     - Group
     - Direction
     - Maximum (ps)
     - Latest used, SS (ps)
     - Setup margin (ps)
     - Minimum (ps)
     - Earliest used, FF (ps)
     - Hold margin (ps)
     - Covered
   * - ``rce_bank``
     - ans
     - output
     - 190
     - +191.5
     - -1.5
     - -75
     - -69.9
     - +5.1
     - no
   * - ``rce_bank``
     - clear
     - output
     - 190
     - +164.3
     - +25.7
     - -30
     - -37.2
     - -7.2
     - no
   * - ``rce_bank``
     - evt
     - input
     - 170
     - +149.0
     - +21.0
     - -5
     - +59.5
     - +64.5
     - yes
   * - ``rce_bank``
     - evt
     - output
     - 160
     - +136.4
     - +23.6
     - -70
     - -68.1
     - +1.9
     - yes
   * - ``rce_bank``
     - rck
     - input
     - 340
     - +317.9
     - +22.1
     - -10
     - +34.5
     - +44.5
     - yes
   * - ``rce_bank``
     - reg
     - input
     - 380
     - +352.4
     - +27.6
     - 5
     - +60.4
     - +55.4
     - yes
   * - ``rce_bank``
     - reg
     - output
     - 205
     - +134.9
     - +70.1
     - -65
     - -67.5
     - -2.5
     - no
   * - ``rce_bank``
     - rst
     - input
     - 290
     - +274.4
     - +15.6
     - 10
     - +73.1
     - +63.1
     - yes
   * - ``rce_bank``
     - upd
     - input
     - 290
     - +216.0
     - +74.0
     - -20
     - +27.8
     - +47.8
     - yes
   * - ``rce_bank``
     - upd
     - output
     - 405
     - +375.3
     - +29.7
     - 10
     - -9.6
     - -19.6
     - no
   * - ``rce_sweep``
     - ans
     - input
     - 245
     - +224.3
     - +20.7
     - -15
     - +43.0
     - +58.0
     - yes
   * - ``rce_sweep``
     - clear
     - output
     - 195
     - +108.6
     - +86.4
     - -35
     - -38.8
     - -3.8
     - no
   * - ``rce_sweep``
     - ep
     - input
     - 265
     - +246.5
     - +18.5
     - 10
     - +76.6
     - +66.6
     - yes
   * - ``rce_sweep``
     - ep
     - output
     - 195
     - +200.2
     - -5.2
     - 0
     - -6.9
     - -6.9
     - no
   * - ``rce_sweep``
     - evt
     - input
     - 205
     - +213.3
     - -8.3
     - -5
     - +43.2
     - +48.2
     - no
   * - ``rce_sweep``
     - evt
     - output
     - 155
     - +119.9
     - +35.1
     - -50
     - -51.9
     - -1.9
     - no
   * - ``rce_sweep``
     - fre
     - input
     - 125
     - +130.2
     - -5.2
     - -10
     - +66.3
     - +76.3
     - no
   * - ``rce_sweep``
     - fre
     - output
     - 290
     - +128.4
     - +161.6
     - -75
     - -73.2
     - +1.8
     - yes
   * - ``rce_sweep``
     - rck
     - output
     - 855
     - +836.0
     - +19.0
     - -40
     - -49.7
     - -9.7
     - no
   * - ``rce_sweep``
     - reg
     - input
     - 360
     - +341.8
     - +18.2
     - 5
     - +58.2
     - +53.2
     - yes
   * - ``rce_sweep``
     - reg
     - output
     - 170
     - +130.0
     - +40.0
     - -60
     - -63.4
     - -3.4
     - no
   * - ``rce_sweep``
     - rst
     - input
     - 285
     - +269.6
     - +15.4
     - 55
     - +109.7
     - +54.7
     - yes

The top's figures moved between the seventh and the eighth top, while the
budgets were set from the seventh's:

- every output group's earliest figure came 14 to 39 ps earlier (the
  bank's ``upd_credit`` the most, +29.2 to -9.6 ps), more than the 15 ps
  left for it, in eight groups;
- the latest figures of the bank's ``ans`` outputs and of the sweep's
  ``evt`` and ``fre`` inputs rose by 40.5, 47.3 and 32.5 ps, and of the
  sweep's ``ep_current`` output by 23.7 ps, past maximums that had 39.0,
  39.0, 27.3 and 18.5 ps to spare on the seventh.

Two causes fit these moves; neither was measured apart. The top's tree
stage taps each partition on the candidate net nearest the top registers'
mean, and the taps moved (bank -4.5 to -10.7 ps, sweep +0.7 to -12.5 ps
from the mean, at placement), which shifts every figure of a partition the
same way; and the top's hold repair and placement follow the partitions'
views, in which the partitions now hold their outputs later and take their
inputs with more slack. Either way the top's share is what its own build
made of it, since nothing in the top's flow holds it to the budget.

A third rebudget from these figures would chase the top again: each
rebudget rebuilds the partitions, their views change, and the top, built
on those views, moves with them. So the budgets are frozen as they stand
('The freeze'), and the 11 groups are the top's misses against its share.

Budgets against the tenth flat timing
-------------------------------------

The tenth top (``runs/2026-12-25-tenth-top.rst``), built with the same flow
on the ninth build's partitions, left 4 of the 22 groups uncovered in
``make budget-check`` as outputs were first read (5 of 22 read by edge,
below): the bank's ``clear`` output (setup -2.3 ps, hold
-2.1 ps), the sweep's ``evt`` input (setup -1.9 ps), its ``fre`` input
(setup -24.7 ps) and its ``reg`` output (hold -2.5 ps). The other seven
groups that the eighth top missed are covered. Between the two tops the
flow changed only in the final stage's ECO loop, and the sweep's views
differ by a few picoseconds; the difference is mostly how the tree and
repair came out, which shows how far the top's figures move from build to
build while nothing holds them to the budget. Which part each cause played
was not measured.

Output figures read by edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.tcl`` read an output's figure from the driver's
rising arrival and the worse edge's slack, so where the falling edge bound
and arrived at another time than the rising one, the required time that it
derived belonged to neither edge. It now takes each edge's arrival with
that edge's slack and keeps the worse. On the same tenth top
(``make flat-timing`` again, then ``make budget-check``) the output groups
moved by up to 6.7 ps, and 5 of the 22 groups are not covered:

.. list-table::
   :header-rows: 1

   * - Group
     - Maximum (ps)
     - Latest, SS, by edge (before)
     - Minimum (ps)
     - Earliest, FF, by edge (before)
     - Margins (setup, hold)
   * - ``rce_bank`` clear output
     - 190
     - +187.1 (+192.3)
     - -30
     - -33.1 (-32.1)
     - +2.9, -3.1
   * - ``rce_sweep`` ep output
     - 195
     - +170.1 (+176.8)
     - 0
     - -3.2 (+0.2)
     - +24.9, -3.2
   * - ``rce_sweep`` evt input
     - 205
     - +206.9
     - -5
     - +42.6
     - -1.9, +47.6
   * - ``rce_sweep`` fre input
     - 125
     - +149.7
     - -10
     - +66.0
     - -24.7, +76.0
   * - ``rce_sweep`` reg output
     - 170
     - +117.3
     - -60
     - -64.0 (-62.5)
     - +52.7, -4.0

The bank's ``ans`` output read +178.5 ps (+173.2 before) and its ``evt``
output +138.2 (+142.4); inputs are read as before. The frozen budgets were
set from the sixth top's figures read the old way, so their outputs'
margins carried the same error, by an amount that was not measured on
that top.

The ``fre`` input's miss is one path: ``u_free.fre_credit``, an
``SDFHx1`` (the only scan flip-flop the top may use), is clocked at
471.1 ps at SS, 11 ps after the sweep registers' mean, and its ``QN``
drives both the inverter to ``u_sweep/fre_credit`` and a ``BUFx6f`` about
38 um away (7.9 fF), so its clock to output takes 104.3 ps at a 110 ps
slew. The top's stages time it on the sweep's real view, where it has
778 ps of slack, so no repair touches it.

Budgets against the ECO top's flat timing
-----------------------------------------

The ECO top (``runs/2026-12-26-eco.rst``: the eleventh build's routed top
with the ECO of ``eco/``) leaves 4 of the 22 groups uncovered, outputs read
by edge: the bank's ``clear`` output (hold -4.4 ps), the sweep's ``ep``
output (hold -5.1 ps), its ``fre`` input (setup -27.9 ps) and its ``reg``
output (hold -4.3 ps). The sweep's ``evt`` input, short on the tenth top, is
covered. The ECO adds two loads on the root of the core reset's tree and
reroutes every wire; how much of the change it made, and how much the
eleventh build's tree and repair made, was not measured.

The second ECO (``runs/2026-12-26-eco2.rst``) changes one gate at the
AHB ports and reroutes every wire again. Its top leaves 5 groups uncovered:
the bank's ``clear`` output (hold -5.4 ps), the sweep's ``ep`` output (hold
-5.6 ps), its ``evt`` input (setup -0.2 ps), its ``fre`` input (setup
-27.9 ps) and its ``reg`` output (hold -4.5 ps). No group's logic changed,
so the differences come from the new routes alone.

The freeze
----------

The budgets in force at commit 21919f4, the second rebudget with the shift
mode's minimums, are frozen. ``constraints/port_budgets.frozen`` holds each
group's maximum and minimum, copied from the functional constraints at
that commit, and ``make budget-freeze-check`` fails when a partition's
functional constraints differ from it in any figure, the scan groups
among them, or its shift constraints in any non-scan group's minimum. CI
runs it, and ``make budget-freeze-fault`` shows it failing on a maximum
moved by 5 ps and on a shift minimum moved by 5 ps.

The commit message of e546caa called the budgets of the first rebudget
frozen; they were changed twice after it (ff0330e and 21919f4), so that
freeze did not hold. This one is kept by the check above.

What the freeze leaves open (pending ``port_budgets``):

- ``make budget-check`` fails on the eighth top: 11 of the 22 groups are
  not covered ('Budgets against the eighth flat timing'). Flat timing on
  that top passes, so the partitions' inside slack absorbs the top's
  overrun; sign-off of each level alone does not show it.
- Nothing in the top's flow holds it to its share yet. The next step is
  to time the top against its shares rather than against the partitions'
  real inside delays, for example with partition views whose port arcs
  are made from the frozen budgets, and to keep the partition taps within
  a stated tolerance of the top's mean; the margins of the frozen budgets
  must then cover that tolerance and the port registers' spread (26.7 ps
  on the eighth top). Until then a top can pass its own sign-off and flat
  timing while missing its share.

Timing the top against its shares
----------------------------------

The top's stages time each partition by its timing view, whose port arcs
hold the partition's real inside delays; where a partition leaves slack
inside, the top can spend it, as the eighth top did on 11 groups. With
``TOP_VIEW_BASIS=budget`` the top's stages read instead views whose port
arcs are made from the frozen budgets (``make budget-views``,
``scripts/budget_views.py``), counted from the partition's clock pin with
the period T, its registers' mean late and early clock latency Ll and Le
at the view's corner, the clock's setup and hold uncertainty Us and Uh
(35 and 8 ps) and the late and early derate of every cell, Dl and De (1.05
and 0.95):

.. list-table::
   :header-rows: 1

   * - Arc
     - Figure in the budget view
   * - input, setup (and recovery)
     - T - Ll - maximum - Us: the data must reach the pin ``maximum`` after
       the partition's registers' mean late clock
   * - input, hold (and removal)
     - Le + minimum - Uh
   * - output, clock to output, slow and typical views
     - (Ll + T - maximum) / Dl at the constraints' 5 fF load, with the real
       arc's change with load about that point
   * - output, clock to output, fast view
     - (Le - minimum) / De, likewise

One arc holds one figure at each corner, so the slow view's outputs carry
the late figure, which binds setup, and the fast view's the early one,
which binds hold; hold at the slow corner through a partition output is
therefore not held to its share in the top's stages. The scan ports keep
their real arcs (the functional mode holds their paths off with
``scan_en``, and a chain can run from one partition's ``scan_out`` straight
into another's ``scan_in``, which budgets for each side alone do not
describe). Sign-off, flat timing and the top's own hand-off views always
read the real views. The script stops on an arc that is not to the clock
(``make budget-views-fault``), and on constraints without the uncertainty
or the derate, or a latency file that it cannot read; ``make
budget-views-input-fault`` holds those stops and an input's setup and hold
figures from a late and early latency (in CI; it failed on two changed
copies of the script, one without Us and one reading the midway latency
for hold).

The budget views read against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views were read against ``make budget-check`` on the tenth top: a
scratch OpenROAD session on its final database and SPEF, with the real
views as the ``slow`` and ``fast`` scenes and budget views, under library
names of their own, as two more scenes (``define_scene``, then
``read_liberty -corner``), each budgeted port's worst slack taken per
group. Three faults of the views came out, each now mended in the script:

- The top's constraints charge their own uncertainty on the check at a
  view's input pin, while the partition charges its own inside the same
  crossing and the budget's input figure counts the data's arrival alone:
  the views held every input 35 ps (setup) and 8 ps (hold) tighter than its
  budget. Outputs keep the uncertainty, since the budget's output figure
  counts from the top's required time, uncertainty included.
- The top derates every cell delay, the view's arcs among them, but not a
  check's setup or hold figure: the slow views' outputs came about 60 ps
  late (5% of some 1,240 ps; ``u_bank2/clear_done``'s arc read 1,299.5 ps
  for 1,243 ps) and the fast views' about 9 ps early.
- The ``.latency`` files hold one midway figure a corner, while flat timing
  counts a setup budget from the registers' mean late arrival and a hold
  budget from their mean early one. The partitions alone, timed on their
  final SPEFs with the view sessions' constraints (a scratch sta session),
  put the mean late and early latency at 216.5 and 182.8 ps (sweep, SS),
  135.9 and 115.8 ps (sweep, FF), 257.2 and 217.5 ps (bank, SS) and 161.7
  and 138.2 ps (bank, FF), against the midway 199.7, 125.9, 237.4 and
  150.0 ps. Added to the clock pins' arrivals in the top, the late and
  early figures come within 1.5 ps of flat timing's register means (sweep
  SS late: 241.9 + 216.5 = 458.4 against 459.9; bank FF early: 107.6 +
  138.2 = 245.8 against 245.5). The script now reads ``clk late`` and
  ``clk early`` lines where a latency file has them; the view sessions
  (``flow/views/liberty.tcl``) do not write them yet, since that changes
  the top's tree-stage inputs and so waits for the next top. This reading
  used files with the figures above.

With all three mended, the views and the budget check agree on most
groups within about 15 ps (margins in ps, setup / hold; the view's is the
worst port's slack in its scene):

.. list-table::
   :header-rows: 1

   * - Group
     - View
     - Budget check
   * - ``rce_bank`` ans output
     - +17.1 / +11.2
     - +11.5 / +14.5
   * - ``rce_bank`` clear output
     - +10.5 / -5.0
     - +2.9 / -3.1
   * - ``rce_bank`` evt output
     - +32.4 / +8.6
     - +21.8 / +10.0
   * - ``rce_bank`` reg output
     - +41.3 / +3.4
     - +54.7 / +8.1
   * - ``rce_bank`` upd output
     - -5.8 / -14.7
     - +31.2 / +11.5
   * - ``rce_bank`` rst input
     - -1.1 / +53.6
     - +11.4 / +60.9
   * - ``rce_bank`` evt input
     - +15.2 / +47.7
     - +27.7 / +54.9
   * - ``rce_sweep`` ep output
     - +9.3 / -2.0
     - +24.9 / -3.2
   * - ``rce_sweep`` rck output
     - +11.8 / +11.8
     - +41.6 / +10.3
   * - ``rce_sweep`` reg output
     - +65.8 / -7.9
     - +52.7 / -4.0
   * - ``rce_sweep`` evt input
     - -18.3 / +42.5
     - -1.9 / +47.6
   * - ``rce_sweep`` fre input
     - -33.3 / +71.4
     - -24.7 / +76.0

The differences that stay are of the method, not of the script:

- Inputs read 8.6 to 16.6 ps tighter on the views. The view's setup check
  counts from the clock pin's early arrival plus the reconvergence credit
  of the launching register's clock path, which on ``fre_credit`` was
  7.1 ps before the pin's late arrival (with 1.5 ps from the latency:
  8.6 ps); registers whose clock paths part from the pin's earlier get less
  credit. The budget check counts from the late arrival alone.
- An output's arc gives both edges one figure, and the top's capture
  register's setup differs by edge (29.4 ps rising, 17.7 ps falling at
  ``clear_done_q[2]``).
- The view charges the top for load beyond the constraints' 5 fF, through
  the real arc's change with load, while the budget check counts from the
  driver's output pin inside, so that the driver's delay into the top's
  load falls in the partition's part. ``u_bank3/upd_credit[0]`` drives
  22.8 fF, which adds about 95 ps to its slow view's arc; the group reads
  -5.8 ps on the view against +31.2 ps. Which reading is the contract for a
  loaded output was not settled: the partition's own run sees 5 fF there,
  so the budget check's reading leaves the extra load's delay to the
  partition's inside slack.

So a top timed on the mended views would be held to the budget check's
five uncovered groups and, beyond them, to the bank's ``rst`` input and
``upd`` outputs.

A session that repairs against the views beside the real ones must define
all its corners before it reads a library: OpenROAD's resizer aborts on a
scene added later with ``define_scene`` (``runs/2026-12-25-tenth-top.rst``,
'A scratch trial: a budget ECO with an incremental reroute').

The default stays ``TOP_VIEW_BASIS=real``. Both trials below ran on the
views before these mends, which held the inputs 35 ps (setup) and 8 ps
(hold) too tight, the slow outputs about 60 ps too late and the fast ones
about 9 ps too early, so their misses overstate the top's. The first top
on budget views (``runs/2026-12-25-ninth-build.rst``), built to global
route, misses its shares: setup -60.3 ps (TNS -1,226.9 ps), hold -7.6 ps at FF and -22.8 ps
at SS. Its worst paths show two causes. On the banks' ``evt_credit``
inputs the top's data path is 97 ps of a 170 ps share, but its launching
register is clocked 112 ps after the bank registers' modelled mean: the
tree stage balances the top's port registers to the mean, not the
registers that face the partitions. On the banks' ``upd_credit`` outputs
the fast view's early figure made the top's hold repair add six buffers,
which carry the slow path past its 405 ps share. The next top is to bring
its partition-facing registers to the partitions' mean in the tree stage,
as it does its port registers, before the output windows are judged.

A trial in the tenth build (``runs/2026-12-25-tenth-top.rst``, a changed
copy of the tree stage in a scratch folder) tapped each partition to the
mean arrival of the top registers that face it, in place of the top's
mean. It moved the misses from the inputs to the outputs and made them
larger (setup -87.6 ps, TNS -2,143.2 ps at global route): the registers
that face one partition spread by up to 142 ps, so those that capture from
the sweep's ``ep_current`` outputs came about 110 ps before the sweep's
registers. One tap per partition cannot serve them; the facing registers
themselves must be balanced, which the present chain search is too slow
to do for their 56 or so groups. The change was not taken.

A third trial, on the mended views but still with the midway latency
(``runs/2026-12-25-tenth-top.rst``, 'A third trial'), reached global route
at setup -21.0 ps (TNS -33.8 ps) and hold +1.4 ps (FF), +11.8 ps (SS). Its
worst path is inside the top (the long-wire family of ``cmd_count``); the
partition crossings miss by 8.8 ps (``fre_credit``, whose flip-flop repair
had now unloaded) and 4.0 ps (``reg_wdata[14]``). Most of what the first
two trials showed was the views' faults; the facing registers' spread,
which the second trial measured, was not measured in this one.
