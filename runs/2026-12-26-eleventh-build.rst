The eleventh build: every level again on a new machine, and the top's ECO
==========================================================================

The machine that held the tenth build was replaced, and the build folder
went with it. This build makes every level again from the committed files
and adds the top's one ECO (``eco/``): ``cmd_ready`` and ``free_valid``
gated by the synchronized core reset, and the register read data bounded
to half a core period into ``hclk``.

Partitions
----------

``make -j2 bank-views sweep-views bank-gds sweep-gds PARTITION_THREADS=7``
at commit 9e80e03 (partition inputs as at 21919f4), 01:16 to 02:17 UTC.
Final stage (``build/rce_*/reports/final_summary.txt``), against the ninth
build:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cells
     - Mean register latency, SS / TT / FF (ps)
   * - ``rce_bank``
     - +62.2 (ninth +62.2)
     - +5.5 (+5.5)
     - 26,778 (26,778)
     - 237.4 / 181.4 / 150.0 (the same)
   * - ``rce_sweep``
     - +86.3 (+86.3)
     - +12.0 (+12.0)
     - 24,070 (24,070)
     - 199.7 / 152.5 / 125.9 (the same)

Both came out as the ninth build in every figure read.

Whole runs, ``signoff run signoff/rce_bank.toml --record --out
build/signoff/rce_bank -j 3`` and the same for the sweep (signoff 1.6d),
beside the top's stages:

.. code-block:: text

   SIGNOFF PASS rce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_sweep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bank setup +62.2 ps and hold +8.0 ps, sweep +80.8 ps and +12.0 ps, as in
the ninth build. A first run of each, without ``--record``, had failed only
``record``: the workload's hot figure is now the worst of its hot windows
(0.917, ``tb/README.rst``, Known misses) where ``runs/signoff.csv`` held
1.0. The recorded runs wrote 0.917 and the power of the changed workload
(bank 56.92 mW, was 57.43; sweep 17.07 mW, was 17.10).

The top
-------

``make top-grt TOP_THREADS=8`` from 02:17, then ``make top-route top-gds
top-views TOP_THREADS=12``, on the partitions above and the frozen top's
inputs (the one change since the tenth top is a comment in
``constraints/rce_top.func.sdc``).

- Placement: setup +42.9 ps, hold +17.4 ps (ideal clocks), 15,620 cells,
  utilization 75.9%, channels 10.8 to 11.2 um: the tenth top's figures.
- Tree stage: bank tap ``net2821``, sweep tap ``delaynet_24_clk``, top
  registers' mean arrival 485.3 ps, 5,372 hold buffers; setup +4.3 ps,
  hold +14.4 ps (FF), +27.9 ps (SS), 21,609 cells: the tenth's figures.
- Global route (``grt_summary.txt``): setup -9.3 ps, hold 0.0 ps (FF),
  +18.0 ps (SS), 21,623 cells, 0 overflow. The tenth top read -62.6 ps,
  +0.3 ps and +16.5 ps here with the same cell count. Every stage before
  it repeated the tenth's figures; what differs in global routing on this
  machine was not looked for.
- Route stage: the first detailed route ended with 0 violations; on its
  extracted wires setup +21.9 ps, hold -3.5 ps (FF), +17.5 ps (SS) (the
  tenth: +22.2, -3.6, +16.2). Its ECO inserted 39 hold buffers and routed
  every signal net again, to 0 violations.

The final stage's first session stopped:

.. code-block:: text

   ECO check 0: setup on the routed wires 11.5 ps, 3 pins over the slew limit
   ECO round 1: wires of 22226 nets cleared, guides kept
   ECO check 1: setup on the routed wires 10.8 ps, 1 pins over the slew limit
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_21602_/Y'
     and net '_07447_' at grid (114855, 92055): found route to 1 pins, expected 3
   Error: final.tcl, 113 RSZ-0074

The tenth top had needed one round, so its flow had never reached a
second. Three changes to the final stage followed, each tried on the route
stage's database:

- A whole global route before the second round's repair (3fe1e2f) did not
  help: ``repair_design`` stopped on the same net.
- Placement estimates for the repair (13e7a43): a scratch session on the
  first round's database (``final_eco1.odb`` with its SPEF) found
  ``repair_design`` then repairing nothing, while the extracted wires put
  ``_20347_/Y`` (an ``INVx1_ASAP7_75t_R``, the eighth top's slew pin) at
  320.56 ps against 320. In the stage itself it stopped in the first round,
  on ``u_ingress.accept``.
- The stage as it now stands (530486e, 450a476): before each round's
  repair, the driver of every pin that the extracted wires put over the
  slew limit takes the next drive strength of its cell, and a
  ``repair_design`` that stops is reported and the round goes on.

.. code-block:: text

   ECO check 0: setup on the routed wires 11.5 ps, 3 pins over the slew limit
   ECO: _24417_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
   ECO: _20347_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
   ECO: _20345_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
   [ERROR EST-0104] inconsistent parasitics state
   ECO: repair_design stopped: EST-0104
   ECO round 1: wires of 22216 nets cleared, guides kept

Why ``repair_design`` stops after the drivers are swapped, and why the
routes it reads miss loads, was not looked into; it is a weakness of the
stage. The final stage, not the route stage, ran again each time.

With the stage as it now stands (``logs/final.log``):

.. code-block:: text

   ECO check 0: setup on the routed wires 11.5 ps, 3 pins over the slew limit
   ECO check 1: setup on the routed wires 11.1 ps, 1 pins over the slew limit
   ECO: _20352_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for its slew
   ECO check 2: setup on the routed wires 11.1 ps, 0 pins over the slew limit

Final (``final_summary.txt``): setup +11.1 ps (SS), TNS 0, hold +8.3 ps
(FF), +16.7 ps (SS), 21,662 cells of the top; GDS and views written. The
layout picture is ``rce_top_routed.png``. No whole run, flat timing or own
check was run on this top.

The ECO
-------

``make eco-route TOP_THREADS=12`` started on this top's final database and
was stopped once its report of the new paths (``reports/eco_gates_timing.rpt``,
placement estimates for the new nets) showed the reset too late at the
ports:

.. code-block:: text

   u_core_reset.stable -> cmd_ready    -206.9  (reset tree: place1785/Y at 1148.6 ps,
                                                 the port required at 1147.5 ps)
   u_core_reset.stable -> free_valid    -26.3
   u_ingress.cmd_ready -> cmd_ready     +155.9
   u_free.free_valid   -> free_valid    +135.0

The synchronized reset reaches the far registers through a deep buffer
tree, since its own paths have a whole cycle. The script now takes the
reset at the tree's root (``_20404_``, an ``INVx8`` at 834 ps) and carries
it to each gate through BUFx4 stages about 60 um apart. Tried up to
placement on the same database in a scratch session: ``cmd_ready``
+20.9 ps, ``free_valid`` -29.4 ps (four stages over 193.7 um, each 81 to
96 ps; two of them placed by cells near y = 70 um, off the straight line).
Fewer, stronger stages, or a tap before the inverter, are next; the ECO
was not routed and its configuration had no run.

Function checks of the ECO (``make eco-bench THREADS=2``): lock, design,
bench, coverage and mutants pass on the patched sources; ``make
eco-test-fault`` sees the directed test fail on the frozen RTL.

CI
--

``.ci/run`` in a fresh clone of e791970 with an empty HOME passed in
37 minutes, beside the top's routing; it now runs the ECO's function checks
and its fault target.
