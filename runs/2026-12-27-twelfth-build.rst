The twelfth build: make signoff from an empty build folder
==========================================================

The machine that held the eleventh build and both ECOs was replaced, and
the build folder went with it. This build runs ``make signoff`` from an
empty build folder on a new machine of the same kind (15 cores, 2.0 GHz
Xeon, 48 GB), after the final stage's ECO round was mended.

The ECO round's stop
--------------------

A clean build elsewhere came out of the top's route stage with a pin over
the slew limit, so the final stage ran an ECO round and stopped:

.. code-block:: text

   _20345_/Y                             320.00  334.33  -14.33 (VIOLATED)
   [ERROR EST-0104] inconsistent parasitics state
   Error: final.tcl, 142 EST-0104

The round first gives the driver of each such pin the next drive strength
(``swapMaster``). A changed master marks its nets' parasitics stale, and
``repair_design`` and ``repair_timing`` refuse to start while any net is
stale. The stage caught ``repair_design``'s stop and reported it (as in the
eleventh build, where ``repair_timing`` then found nothing to repair and so
never checked); ``repair_timing``'s stop was not caught.

A probe on the bank's placed database of this build, in a scratch
OpenROAD session (placement estimates written to a SPEF and read back for
both corners, three ``INVx1_ASAP7_75t_R`` given ``INVx2``), shows both:

.. code-block:: text

   without a fresh estimate:
   [ERROR EST-0104] inconsistent parasitics state      (repair_design)
   [ERROR EST-0104] inconsistent parasitics state      (repair_timing)

   with estimate_parasitics -placement and read_spef after the swaps:
   [INFO RSZ-0034] Found 1 slew violations.            (repair_design ran)
   [INFO RSZ-0094] Found 6340 endpoints with setup violations.   (repair_timing ran)

(The second session's ``repair_timing`` read the placed bank with a
propagated clock and no tree, hence its endpoints; it was stopped by its
15-minute time-out, since only its start was in question.)

Each round of the final stage (``flow/rce_top/final.tcl``) now estimates
every net from placement again and reads the round's extraction over the
estimates before its repair, whatever changed since the last estimate.
``repair_design``'s stop is caught only for RSZ-0074, the missed-load stop
of the eleventh top; any other error ends the stage.

``make signoff``
----------------

- Each level's whole run starts once the level is built, beside the next
  level's build: the partitions' (3 jobs each, one after the other) beside
  the top's, and the frozen top's (3 jobs) beside the two ECOs'. A top that
  stops no longer withholds the partitions' sign-off.
- The target ends like a whole run. ``budget-check`` and ``ir-levels``
  stand for the pending rows ``port_budgets`` and ``ir_levels``: while a
  row is listed, its check's own FAIL verdict leaves the target ``OWN
  CHECKS OPEN`` with exit 0. Any other failure, one of those two stopping
  before its verdict, or a row gone ends it ``OWN CHECKS FAIL``, exit 1
  (the verdict loop, run by hand with a row name that ``signoff/pending``
  lacks, printed ``OWN CHECKS FAIL``).

Partitions
----------

``make signoff RECORD=--record`` began with ``make -j2 bank-views
sweep-views bank-gds sweep-gds PARTITION_THREADS=7``, here run on its own
first (commit 9fcc244's partition inputs, unchanged since), 10:33 to
12:31 UTC: 117 minutes, against 61 on the eleventh build's machine.
Final stage (``build/rce_*/reports/final_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cells
   * - ``rce_bank``
     - +62.2 (eleventh +62.2)
     - +5.5 (+5.5)
     - 26,778 (26,778)
   * - ``rce_sweep``
     - +86.3 (+86.3)
     - +12.0 (+12.0)
     - 24,070 (24,070)

Whole runs (signoff 1.6d, ``--record``, 3 jobs each, beside the top's
build):

.. code-block:: text

   SIGNOFF PASS rce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_sweep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bank setup +62.2 ps, hold +8.0 ps, 56.92 mW; sweep +80.8 ps, +12.0 ps,
17.07 mW: the eleventh build's figures, so ``runs/signoff.csv`` is
unchanged.

The top
-------

``make -j1 top-grt TOP_THREADS=8`` inside ``make signoff``, from 12:31 UTC:

- Placement (``placed_summary.txt``): setup +42.9 ps, hold +17.4 ps (ideal
  clocks), 15,620 cells, utilization 75.9%, channels 10.8 to 11.2 um.
- Tree stage (``logs/cts.log``), 57 minutes: 5,372 hold buffers; setup
  +4.3 ps, hold +14.4 ps (FF), +27.9 ps (SS), 21,609 cells.
- Global route (``grt_summary.txt``): setup -9.3 ps, hold 0.0 ps (FF),
  +18.0 ps (SS), 21,623 cells.

- Route stage (``make -j1 top-route top-gds top-views TOP_THREADS=12``,
  from 13:35 UTC): the first detailed route ended with 0 violations after
  about 70 minutes; on its extracted wires (``eco_before_summary.txt``)
  setup +21.9 ps, hold -3.5 ps (FF), +17.5 ps (SS). Its ECO resized 3
  instances for 12 slew pins and inserted 39 hold buffers, then cleared
  the wires of 21,912 nets for a whole reroute, which ended with 0
  violations at 15:55 UTC.
- Final stage, the mended ECO round on the top itself (``logs/final.log``):

  .. code-block:: text

     ECO check 0: setup on the routed wires 14.8 ps, 3 pins over the slew limit
     ECO: _24417_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
     ECO: _20347_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
     ECO: _20345_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
     [INFO RSZ-0034] Found 7 slew violations.      (repair_design: 7 nets repaired, 0 resized, 0 buffers)
     [INFO RSZ-0098] No setup violations found     (repair_timing)

  Both commands ran after the swaps where the eleventh build's
  ``repair_design`` had stopped with EST-0104, and detailed placement
  moved cells by 0.2 um in all. The eleventh build read setup 11.5 ps at
  this check, with the same three pins; why the two differ by 3.3 ps was
  not looked into.

The first session's work stopped in that round's reroute. The next
session ran ``make signoff RECORD=--record`` again from 17:09 UTC on the
same build folder: the partitions, the top's placement, tree, global
route and route stages were taken as built (their hashes unchanged), and
the top's final stage ran again from the route stage's database.

Final stage (``logs/final.log``), two rounds, each with a whole detailed
route of about 66 minutes (12 threads, peak 19.1 GB):

.. code-block:: text

   ECO check 0: setup on the routed wires 14.8 ps, 3 pins over the slew limit
   ECO: _24417_, _20347_, _20345_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
   [INFO RSZ-0034] Found 7 slew violations.      (repair_design: 0 resized, 0 buffers)
   [INFO RSZ-0098] No setup violations found     (repair_timing)
   (detailed route: 6321, 907, 434, 10, 0 violations)
   ECO check 1: setup on the routed wires 15.8 ps, 1 pins over the slew limit
   _20352_/Y                             320.00  329.10   -9.10 (VIOLATED)
   ECO: _20352_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
   [INFO RSZ-0034] Found 6 slew violations.      (repair_design: 0 resized, 0 buffers)
   [INFO RSZ-0098] No setup violations found     (repair_timing)
   (detailed route: 6321, 907, 434, 10, 0 violations)
   ECO check 2: setup on the routed wires 15.8 ps, 0 pins over the slew limit

The eleventh build swapped the same four drivers in the same two rounds.
Final (``final_summary.txt``): setup +15.8 ps (SS), TNS 0, hold +8.5 ps
(FF), +15.8 ps (SS), 21,662 cells of the top (eleventh: +11.1, +8.3,
+16.7, 21,662). GDS and views were written by 19:37 UTC.

Up to the route stage every figure equals the eleventh build's. Where the
reporting machines' builds first part from this one was not looked into;
their logs were not at hand beyond the excerpt above.

The frozen top's whole run
--------------------------

``signoff run signoff/rce_top.toml --record -j 3`` (signoff 1.6d), 19:37
to 22:33 UTC, beside both ECOs' builds; ``drc`` took most of it (156
windows):

.. code-block:: text

   SIGNOFF OPEN rce_top (not signed off): 26 passed; open: ir, lvs, goals;
   not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.9 ps, hold +7.4 ps, 249.41 mW, 16,594 timed endpoints
(``runs/signoff.csv``, rce_top rows now this run's). The three open groups
are on pending rows, each tried again here with the figures those rows
give: ``ir`` VDD 38.395% (269 mV at ``u_bank0``'s centre) and VSS 58.966%
(413 mV at ``u_bank1``'s), ``lvs:wells`` 1384 n-wells, and ``goals`` the
hot count of 0.917.

The ECOs
--------

Both ECOs' syntheses (``make -j2 eco-synth eco2-synth``) were run by hand
beside the final stage, from 18:41 UTC, so that ``make signoff`` found them
built; they depend only on the patched sources and the partitions' views.

- First ECO (``make eco-route`` inside ``make signoff``, 19:37 UTC on):
  the ECO stage cleared the wires of 22,225 nets, and its whole detailed
  route (72 minutes) ended with 0 violations. The final stage's first
  check read setup 13.8 ps and no pin over the slew limit, so it ran no
  round: setup +13.8 ps (SS), hold +8.7 ps (FF), +15.8 ps (SS), 21,669
  cells of the top (the earlier machine's first routed ECO: +10.3 ps,
  +8.4 ps, +15.4 ps, 21,669).
- Second ECO (``make eco2-route``): the ECO stage's whole detailed route
  ended with 0 violations. The final stage's first check read setup
  11.0 ps with one pin over the slew limit (``_14622_/Y`` 320.09 ps
  against 320, the pin that the earlier machine's second routed first ECO
  had in its round), so it swapped ``_14622_`` from INVx3 to INVx4 and
  began its round's whole reroute at about 22:20 UTC. That reroute, the
  second ECO's GDS and views, its whole run, the first ECO's ``rtl`` run
  and the own checks had not run when this session's work stopped, so
  ``make signoff`` has still not reached its end.

The second ECO's ``[frozen]`` table starts from the first ECO's final
database. In the earlier machine's build the ``_14622_`` resize came in the
first ECO, so it was part of that start; here it comes in the second, and
whether ``frozen`` counts a resized cell as a change has not been seen.

CI
--

``.ci/run`` in a fresh clone of cceaa45 with an empty HOME passed in
57 minutes, beside the top's tree stage and the partitions' whole runs.
