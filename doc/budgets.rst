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

That first budget was replaced once, from the flat timing of the sixth top,
by a budget for each group of ports of each partition (the last section),
and that budget is frozen. The sections between keep the figures of the
earlier flat timings and why they were not used.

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
the loosest figures of all groups, and each group tightens it). They are
frozen. The shift mode keeps its shares of its own period. Apart from the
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
