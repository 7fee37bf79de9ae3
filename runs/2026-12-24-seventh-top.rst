The seventh top
===============

The seventh top is the first on partitions built with a budget for each
group of ports (commit e546caa, ``doc/budgets.rst``, 'Delays as the sixth
flat timing used them'), and the first whose flat timing counts port delays
from the constraints' own reference (commit ebe9247). Its scripts are the
sixth top's (``runs/2026-12-24-sixth-top.rst``).

Built at e546caa with ``make -j2 bank-views sweep-views bank-gds sweep-gds
PARTITION_THREADS=7`` (both partitions again from synthesis, since their
SDCs changed), then ``make top-route TOP_THREADS=8`` and ``make top-gds
top-views TOP_THREADS=8``. The flat timing, the budget check and the own
checks ran at ebe9247, whose changes touch none of the stages.

Partitions
----------

Final stage (``build/rce_*/reports/final_summary.txt``), against the
partitions that the sixth top stood on:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cells
     - Hold buffers at the tree stage
   * - ``rce_bank``
     - +50.7 (before +88.4)
     - +11.2 (+10.0)
     - 26,451 (26,383)
     - 3,319 (3,259)
   * - ``rce_sweep``
     - +84.8 (+205.9)
     - +7.7 (+12.2)
     - 24,185 (23,241)
     - 3,548 (2,602)

Whole runs, ``signoff run signoff/rce_bank.toml --record --out
build/signoff/rce_bank -j 4`` and the same for the sweep (signoff 1.6d):

.. code-block:: text

   SIGNOFF PASS rce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rce_sweep: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From their ``report.json``: bank setup +50.7 ps, hold +11.2 ps, port skew
21.9 ps, IR drop 0.676%; sweep setup +74.8 ps, hold +3.1 ps (shift FF),
port skew 27.5 ps, IR drop 0.296%. The sweep's tighter rck and input
budgets and its lower output minimums cost it 946 hold buffers more.

Figures handed over (``build/views/*.latency``, ps): bank 238.7 / 182.0 /
150.3, sweep 209.9 / 160.0 / 132.0 (SS / TT / FF).

Top stages
----------

- Tree stage (make log and ``reports/cts_summary.txt``): bank tap
  ``net2837``, bank registers -4.5 ps from the top's mean; sweep tap
  ``delaynet_28_clk``, +0.7 ps; port registers spread 70.4 ps before the
  chains and 24.0 ps around 484.0 ps after; 4,921 hold buffers; setup
  +6.3 ps, hold +15.8 ps (FF), 21,160 cells of the top.
- Global route: 0 overflow (M2 24.1% used, the most); setup -53.8 ps, TNS
  -162.5 ps, on the 32-bit ``u_ingress.cmd_count`` increment, where an
  OR4x1 input saw a 446 ps slew on a long net and the launch clock came
  57 ps after the capture clock; hold +7.0 ps (FF). Routed on, since the
  final stage repairs slew pins.
- Route: first detailed route setup +1.6 ps, hold +5.6 ps (FF); its ECO
  repaired 16 slew pins and added 4 hold buffers; second route 0
  violations, 0 antenna nets.
- Final: setup on the routed wires +6.4 ps with 2 slew pins, so its ECO ran;
  after it setup +6.7 ps, TNS 0, hold +6.7 ps (FF), +13.9 ps (SS);
  21,231 cells; 0 DRC markers and 0 antenna nets
  (``reports/final_eco_drc.rpt``, ``final_eco_antennas.rpt``, both empty).

.. image:: rce_top_routed.png

Flat timing
-----------

``make -j2 flat-timing FLAT_THREADS=2`` (``build/flat/summary.txt``):

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  crossing_setup  crossing_hold  unannotated  verdict
   func   slow        17.7        0.0       1.8        0.0            36.4           36.1            0  pass
   func   fast       253.3        0.0       5.8        0.0           253.3           12.5            0  pass
   shift  slow      4354.6        0.0      36.1        0.0          4483.9           36.1            0  pass
   shift  fast      4642.9        0.0       7.7        0.0          4698.0           12.5            0  pass

The sixth top read func SS setup +12.5 ps and func FF hold +8.9 ps.

``make budget-check`` fails: the partitions' budgets do not cover 15 of
the 22 groups. Its table is in ``doc/budgets.rst``, 'Budgets against the
seventh flat timing'; in short, every output group's minimum is short (by
5.8 to 60.4 ps, the reference fault of e546caa's figures), and the top
spends more than its share on four input groups (the bank's ``reg`` inputs
by 82.1 ps, the most).

Own checks
----------

At ebe9247 on the final databases: ``make floorplan-check slvt-check
xprop-check wells-check CHECK_STAGE=final`` passes (SLVT 5.5%, 6.6%, 0.0%;
31 control outputs known after reset; every n-well region of the top's GDS
holds a tap, 1,891 regions), and ``make -j2 scan-check CHECK_STAGE=final``
passes (bank 4 chains of 3,869 flops, sweep 4 of 4,251, top 24 of
23,464 flops through every level).

Whole run
---------

``signoff run signoff/rce_top.toml --record --out build/signoff/rce_top
-j 10`` (signoff 1.6d) on the seventh top, 35 minutes:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 793 s
           fail drop/VDD: 38.812 % (at most 2), 272 mV at u_bank0 (87.966, 171.328) [open: tool: ...]
           fail drop/VSS: 59.603 % (at most 2), 417 mV at u_bank1 (275.13, 171.264) [open: tool: ...]
   OPEN  lvs          6 of 7 items passed, 934 s
           fail wells: 1380 n-wells reach no tap (fill every row): ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2072 s
   SIGNOFF OPEN rce_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its ``report.json``: setup +8.4 ps, hold +5.7 ps; port skew
51.3 ps (limit 58.8 ps; the sixth top 52.3 ps); clock-pin slew 27.8 ps;
mean clock arrival 421.6 ps; 21,231 placed cells; 0 DRC violations; power
252.4 mW (247.3 mW of it the SRAM macros'). Every other group passed,
mutants among them (the same three survivors as before). The two tool rows
stand with the figures in ``signoff/pending``.

``make ir-levels`` on the three whole runs fails as on the sixth top: the
top's own cells VDD 2.362% and VSS 11.597% (share at most 2.0%), top plus
bank 3.025% and 12.273% (at most 3%).

What the seventh top gained and lost
------------------------------------

- Gained: per-group budgets in the partitions, both partitions SIGNOFF
  PASS on them; flat setup +17.7 ps (sixth +12.5); a budget check that
  shows where the budgets stand; the flat figures on the constraints'
  reference.
- Lost: flat hold fell to +5.8 ps at FF and +1.8 ps at SS (sixth +8.9 and
  +20.5); the whole run's hold to +5.7 ps (sixth +8.9) and its setup to
  +8.4 ps (sixth +12.5). The budgets are not frozen (pending
  ``port_budgets``).
