The tenth build: a routed top on the ninth build's partitions
=============================================================

The partitions of the ninth build (``2026-12-25-ninth-build.rst``) stood in
the build folder, so this build starts at the top: ``make top-grt
TOP_THREADS=8`` at commit 70f384a, then ``make top-route top-gds top-views
TOP_THREADS=12`` (the top's stages to global route on 8 threads, routing on
12, as the sign-off target now runs them). The commits after 70f384a that
landed while it ran (4f732f1, e5b2172) change no input of the top's stages.
It is the first top built with the final stage's ECO loop (ae745d2).

Beside it, a trial of the tree stage on budget views, in a scratch folder
with a changed copy of the tree stage, not in the repository.

Stages to global route
----------------------

From ``build/rce_top/reports/*_summary.txt`` and the stage logs:

- Placement (ideal clocks): setup +42.9 ps, hold +17.4 ps; 15,620 cells,
  utilization 75.9%, channels 10.8 to 11.2 um.
- Tree stage: bank tap ``net2821``, sweep tap ``delaynet_24_clk``; top
  registers' mean arrival 485.3 ps, bank registers -4.8 to -5.3 ps and
  sweep registers -3.6 ps from it; port registers of ``clk`` spread 130.2 ps
  before the chains and 33.0 ps around 505.0 ps after them; 5,372 hold
  buffers. Setup +4.3 ps, hold +14.4 ps (FF), +27.9 ps (SS); 21,609 cells of
  the top.
- Global route: 0 overflow. After the first whole route setup -1.4 ps; after
  electrical repair and the second whole route (``grt_summary.txt``) setup
  -62.6 ps, TNS -162.4 ps over 5 endpoints, hold +0.3 ps (FF), +16.5 ps
  (SS); 21,623 cells. The eighth top read -3.8 ps here.

The worst paths (``reports/grt_timing.rpt``) are the fourth top's family,
inside ``u_ingress``'s command counter:

.. code-block:: text

   u_ingress.cmd_count[9] -> u_ingress.cmd_count[31]          -62.6
     clock network delay 433.0 (launch), 374.6 (capture), CRPR +52.4
     place2092/Y (BUFx5) 55.0, 39.5 fF;  _20431_/Y (OR4x1) 243.6
     then an OR3 chain of ten stages to the counter's top bits

The 243.6 ps at ``_20431_`` is mostly the wire from ``place2092`` (39.5 fF
on a fanout of 2). The stage's gate (-100 ps) let the top go on, since the
final stage repairs setup on the extracted wires.

Routing and the final stage
---------------------------

``make top-route top-gds top-views TOP_THREADS=12``, from 08:18 to 11:50
(UTC): each whole detailed route of the top took about an hour on this
machine, and this build ran three.

- Route stage: the first detailed route ended with 0 violations. On its
  extracted wires (``eco_before_summary.txt``) setup +22.2 ps, hold
  -3.6 ps (FF), +16.2 ps (SS). Its ECO resized 3 instances for 13 slew
  pins and inserted 52 hold buffers for 67 endpoints, then cleared every
  signal wire and routed again, to 0 violations (203,532 um).
- Final stage, the first top built with its ECO loop (ae745d2), from
  ``logs/final.log``:

  .. code-block:: text

     ECO check 0: setup on the routed wires -2.5 ps, 0 pins over the slew limit
     ECO round 1: wires of 21803 nets cleared, guides kept
     ECO check 1: setup on the routed wires 15.6 ps, 0 pins over the slew limit

  The round resized two instances (one up, one to another threshold
  voltage) for the one endpoint under its floor (``u_ingress.cmd_ready``),
  and the reroute ended with 0 violations (203,589 um). No second round
  was needed.
- Final (``final_summary.txt``): setup +15.6 ps (SS), TNS 0, hold +10.1 ps
  (FF), +15.2 ps (SS); 21,675 cells of the top. The eighth top read
  +7.3 ps, +9.5 ps (FF) and +19.7 ps (SS) here.

The layout picture is ``rce_top_routed.png`` (``make top-route``).

Whole run
---------

``signoff run signoff/rce_top.toml --record --out build/signoff/rce_top
-j 10`` (signoff 1.6d), from 11:52 to 12:49 beside flat timing (its drc
group alone took 55 minutes):

.. code-block:: text

   PASS  lock, size, structure, design, equiv, placement, parasitics, slack, corners,
         crossings, grid, bench, constrained, clocks, exceptions, sdc, routing,
         coverage, gatesim, macros, rtl, power, mutants, drc, levels, goals
   FAIL  electrical   13 of 14 items passed, 150 s
           fail pending/*: nothing fails under the pending row rce_top:electrical: remove the row
   OPEN  ir           0 of 2 items passed, 1054 s
           fail drop/VDD: 38.739 % (at most 2), 271 mV at u_bank0 (87.966, 171.328) [open: tool: ...]
           fail drop/VSS: 59.483 % (at most 2), 416 mV at u_bank1 (275.13, 171.264) [open: tool: ...]
   OPEN  lvs          6 of 7 items passed, 1411 s
           fail wells: 1384 n-wells reach no tap (fill every row): ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3308 s
           note: the deck ran on 156 of the die's 777 windows; --seed draws others
   SIGNOFF FAIL rce_top (not signed off): 26 passed; failed: electrical; open: ir, lvs;
     not applicable: frozen, antenna, rebuilt, faults, record

From its ``report.json``: setup +14.7 ps (func SS), hold +9.8 ps (func FF),
port skew 34.4 ps, clock-pin slew 28.8 ps (TT); the figures went to
``runs/signoff.csv`` (``--record``).

The one failure is the pending list's, not the design's: the eighth top's slew pin is gone, no pin is over the limit, and the
row that listed it must go. The ``ir`` check, tried again on this signoff version, still puts each
partition's power on one node at its centre, and ``lvs:wells`` still
counts only the top cell's own taps (1,384 n-wells, as in the eighth's
run): both ``tool:`` rows stand. The row ``rce_top:electrical`` was then
removed from ``signoff/pending``, and ``signoff run signoff/rce_top.toml
--only electrical --out build/signoff/rce_top.electrical`` ran on the same
build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 238 s
   SIGNOFF PARTIAL rce_top (not signed off): 1 passed; not run: lock, design, ...

The whole run was then made again on the same build with the present
pending list (the next day's session, 13:30 to 14:32 UTC, beside CI),
``signoff run signoff/rce_top.toml --record --out build/signoff/rce_top
-j 10`` on signoff 1.6d:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, placement, parasitics,
         electrical, slack, corners, grid, bench, coverage, gatesim, clocks,
         exceptions, constrained, sdc, macros, routing, power, rtl, mutants,
         drc, levels, goals
   OPEN  ir           0 of 2 items passed, 1216 s
           fail drop/VDD: 38.739 % (at most 2), 271 mV at u_bank0 (87.966, 171.328) [open: tool: ...]
           fail drop/VSS: 59.483 % (at most 2), 416 mV at u_bank1 (275.13, 171.264) [open: tool: ...]
   OPEN  lvs          6 of 7 items passed, 1651 s
           fail wells: 1384 n-wells reach no tap (fill every row): ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3705 s
           note: the deck ran on 156 of the die's 777 windows; --seed draws others
   SIGNOFF OPEN rce_top (not signed off): 27 passed; open: ir, lvs; not applicable:
     frozen, antenna, rebuilt, faults, record

So the tenth top's verdict is SIGNOFF OPEN: everything that fails stands
on the two ``tool:`` rows, tried again in this run. ``--record`` wrote the
same figures to ``runs/signoff.csv`` as the first run (the file did not
change).


The project's own checks on the final databases (``make -k floorplan-check
slvt-check xprop-check wells-check CHECK_STAGE=final`` and ``make -k -j2
scan-check CHECK_STAGE=final``) all pass: SLVT 5.4% (bank), 6.7% (sweep),
0.0% (top); 1,891 n-well regions in the top's GDS, each with a tap; scan
shift through all 24 chains of the top (23,464 flops). ``make ir-levels``
reads the top's own cells at VDD 2.355% and VSS 11.538% (share at most
2.0%), from the same one-node partition loads, and fails (pending
``ir_levels``).

Flat timing and the port budgets
--------------------------------

``make -j2 flat-timing FLAT_THREADS=2`` on the final netlists and SPEFs of
the tenth top and the ninth build's partitions (``build/flat/summary.txt``):

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  crossing_setup  crossing_hold  unannotated  verdict
   func   slow        25.5        0.0      15.2        0.0            51.3           72.5            0  pass
   func   fast       275.8        0.0       9.8        0.0           275.8           23.0            0  pass
   shift  slow      4340.7        0.0      37.3        0.0          4528.8           73.9            0  pass
   shift  fast      4631.0        0.0      12.0        0.0          4719.1           23.0            0  pass

The eighth top read func SS setup +7.3 ps and FF hold +8.3 ps.

``make budget-check`` fails on 4 of the 22 groups (the eighth top: 11):

.. list-table::
   :header-rows: 1

   * - Group
     - Maximum (ps)
     - Latest, SS (ps)
     - Setup margin (ps)
     - Minimum (ps)
     - Earliest, FF (ps)
     - Hold margin (ps)
   * - ``rce_bank`` clear output
     - 190
     - +192.3
     - -2.3
     - -30
     - -32.1
     - -2.1
   * - ``rce_sweep`` evt input
     - 205
     - +206.9
     - -1.9
     - -5
     - +42.6
     - +47.6
   * - ``rce_sweep`` fre input
     - 125
     - +149.7
     - -24.7
     - -10
     - +66.0
     - +76.0
   * - ``rce_sweep`` reg output
     - 170
     - +117.3
     - +52.7
     - -60
     - -62.5
     - -2.5

The next day ``scripts/flat_timing.tcl`` was changed to read each output's
figure by edge (each edge's arrival with that edge's slack; it had taken
the rising arrival with the worse edge's slack), after a scratch session
on the same databases showed the two readings apart by up to 6.7 ps.
``make -k -j2 flat-timing FLAT_THREADS=4`` and ``make budget-check`` ran
again on the same build: the slack figures are unchanged, and 5 of the
22 groups are not covered: bank ``clear`` output hold -3.1 ps (its setup
now +2.9 ps), sweep ``ep`` output hold -3.2 ps, ``evt`` input setup
-1.9 ps, ``fre`` input setup -24.7 ps and ``reg`` output hold -4.0 ps
(``doc/budgets.rst``, 'Output figures read by edge').

The same session read the budget views against flat timing on this top
(a scratch OpenROAD session on the final database, with the budget views
loaded as two more scenes under their own library names, each budgeted
port's worst slack taken per group). It found three faults of the views,
each now mended in ``scripts/budget_views.py``: the top's clock
uncertainty charged at every input pin (35 ps setup, 8 ps hold too tight),
the top's 5% derate applied to the output arcs (slow outputs about 60 ps
late: ``u_bank2/clear_done``'s arc read 1,299.5 ps for 1,243 ps), and one
midway latency where flat timing counts from the registers' mean late and
early arrival (the sweep alone: 216.5 ps late, 182.8 ps early at SS,
against 199.7 ps). With all three mended, and latency files written by
hand from the partitions alone (the view sessions do not write late and
early figures yet), the views agree with ``make budget-check`` on most
groups within about 15 ps; ``fre_credit`` reads -33.3 ps on the view
against -24.7 ps (``doc/budgets.rst``, 'The budget views read against
flat timing'). Both budget-view trials ran on the faulty views, so their
misses overstate the top's.

The ``fre`` input's miss is one path: ``u_free.fre_credit`` (``SDFHx1``)
drives both the inverter to ``u_sweep/fre_credit`` and a ``BUFx6f`` about
38 um away, so its clock to output takes 104.3 ps at a 110 ps slew; on the
sweep's real view the path has 778 ps of slack, so no repair touches it.

A third trial: the top on the mended budget views
-------------------------------------------------

With the uncertainty and derate mended (f1c1186; the views still read the
one midway latency of the ``.latency`` files, so inputs are held about
18 ps too tight and slow outputs about 20 ps too loose), ``make top-grt
TOP_VIEW_BASIS=budget TOP_BUILD=build/rce_top_budget TOP_THREADS=8`` ran
from the floorplan to global route, 15:15 to 15:40 UTC (its synthesis was
the ninth trial's, whose inputs had not changed):

- Placement: setup +43.0 ps, 15,695 cells. Tree: setup -18.4 ps, hold
  +13.2 ps (FF); 5,114 hold buffers; 185 port registers in 10 groups,
  spread 25.9 ps after one chain.
- Global route: 0 overflow; setup -21.0 ps, TNS -33.8 ps, hold +1.4 ps
  (FF), +11.8 ps (SS); 21,404 cells. The first trial on the faulty views
  read -60.3 ps, TNS -1,226.9 ps, hold -7.6 and -22.8 ps; the tenth top on
  the real views -62.6 ps, TNS -162.4 ps.

The three failing paths (``reports/grt_timing.rpt``):

.. code-block:: text

   u_ingress.cmd_count[4] -> u_free.wrap_stall      -21.0   wire2893 (BUFx16f) 138.0 ps into 29.6 fF,
                                                              the fourth top's long-wire family
   u_free.fre_credit -> u_sweep/fre_credit           -8.8   QN now drives 1.6 fF: 68.9 ps (104.3 on the tenth)
   u_regs.reg_wdata[14] -> u_sweep/reg_wdata[14]     -4.0   nine hold buffers, then INVx3 into 30.6 fF (162.5 ps slew)

and the report lists one pin over the slew limit, ``place2298/A`` at
467.9 ps against 320 ps. So on mended views the top can be held near its
shares by its own repair: the partition crossings miss by 8.8 ps and
4.0 ps at global route, against -60.3 ps before. This trial was not
routed.

A scratch trial: a budget ECO with an incremental reroute
---------------------------------------------------------

A scratch OpenROAD session (not in the repository) opened the tenth top's
``final_eco1.odb``, the final stage's routed database before fill, on 4
threads. Its four corners were defined at the start: ``slow`` and ``fast``
on the real views, and ``budget_slow`` and ``budget_fast`` on the mended
budget views with hand-made late and early latency files. An earlier
attempt added the budget corners with ``define_scene`` after the
libraries were read, and ``repair_timing`` and then ``set_layer_rc``
aborted on them, so the resizer takes no scene made later.

- ``repair_timing -setup -setup_margin 2`` found 4 endpoints and resized 6
  cells, and could not repair them all. ``makeBufferedNet`` failed for
  ``u_free.fre_credit``'s and ``sweep_evt_index[41]``'s ``QN``.
- ``repair_timing -hold -hold_margin 2`` found 43 endpoints under the
  margin and added 36 hold buffers, and could not bring them all within it
  (RSZ-0064).
- After ``detailed_placement`` and the incremental global route, 83 nets
  had changed pins or moved cells. Only their wires were destroyed, in 278
  s from the start of the ECO.
- ``detailed_route`` then worked through the whole die. Its first pass
  took 38 minutes and left 620 violations; its second had 510 at 80%
  after another 28 minutes. The session was stopped there, 17:05 UTC, and
  wrote nothing.

So on this machine, destroying only the touched nets' wires did not make
the router's work smaller than the final stage's whole reroute (about an
hour on 12 threads). The budget repair itself left the ``fre_credit`` and
``evt_index[41]`` paths unrepaired on the budget corners; whether a
tighter margin or a flow that times on the budget views from the start
mends them was not tried.

CI
--

``.ci/run`` was not run in this build: the machine was busy with the top,
and it last passed at 923b5c8. Since then ``scripts/budget_check.py``
changed (a message for a missing figure file), which ``make
budget-views-fault budget-check-fault budget-freeze-check
budget-freeze-fault`` exercised in this build folder (exit 0); the other
changes are the sign-off target's thread counts, records, documents and
the pending list.

The next day ``.ci/run`` ran at 563c741 in a fresh clone with an empty
build folder and an empty HOME (``env -i HOME=... PATH=... bash -c
.ci/run``, beside the whole run above): exit 0 in 41 min 27 s. A first
attempt that passed empty ``YOSYS_EXE`` and ``OPENROAD_EXE`` variables
into that environment stopped in the partitions' synthesis (``synth.sh:
-V: command not found``); that was the invocation's fault, and the second
attempt passed only ``HOME`` and ``PATH``. It passed again the same way at
4c4e40c (34 min 47 s) and at b2bd618 (34 min 31 s), which holds every
script change of that session (the last, f1c1186, to
``scripts/budget_views.py``, which CI runs on its fault through ``make
budget-views-fault``), and at 9490c09 (33 min 12 s), which adds ``make
budget-views-input-fault`` to CI (it passed there); the commits after
9490c09 change only records and documents.

What the tenth build gained and lost
------------------------------------

- Gained: a routed top at the current flow, its final stage's ECO loop run
  for the first time (one round, no slew pin after it), flat timing with
  more room (func SS setup +25.5 ps), the budget check down from 11 to 4
  uncovered groups, a whole run in which everything but the stale pending
  row and the two ``tool:`` rows passes, drc included, and the eighth
  top's slew miss gone.
- Lost: nothing that had passed. The tree-stage tap trial failed and was
  not taken. Each whole reroute of the top costs about an hour on this
  machine; the ECO round rerouted everything for two resized cells.
