The top's ECO, routed and signed off
====================================

The ECO of ``eco/`` (``cmd_ready`` and ``free_valid`` gated by the
synchronized core reset, the register read data bounded to half a core
period into ``hclk``) laid out on the eleventh top's final database
(``build/rce_top/final.odb``, ``runs/2026-12-26-eleventh-build.rst``), then
its whole sign-off run, flat timing across both levels and the project's
own checks. Same machine as the eleventh build; partitions and frozen top
as built there.

Reset stages
------------

The script's report of the new paths (``reports/eco_gates_timing.rpt``,
placement estimates for the new nets, slow corner for setup and fast for
hold), each tried to placement in a scratch session on the same database:

.. list-table::
   :header-rows: 1

   * - Reset carried from the tree's root
     - ``cmd_ready`` setup
     - ``free_valid`` setup
     - hold (both)
   * - RVT BUFx4 stages about 60 um apart, gate drives the port (eb964d9)
     - +20.9
     - -29.4
     - +155.9, +135.0
   * - LVT BUFx6f stages about 90 um apart, LVT gate drives the port (bfee88b)
     - +154.2
     - +136.5
     - +152.4, +132.1
   * - as above, gate ahead of the port's output buffer (bb95b8e)
     - +121.3
     - +105.7
     - +142.3, +130.0

Each RVT BUFx4 stage took 81 to 96 ps; the LVT BUFx6f stages take 48 to
79 ps over two stages to ``cmd_ready`` (176.5 um) and three to
``free_valid`` (193.7 um). The root is ``_20404_`` (INVx8), whose output
switches at 836 ps at the slow corner.

First routed ECO (bfee88b)
--------------------------

``make eco-route eco-gds eco-views TOP_THREADS=12``, 07:30 to 08:09 UTC.
The ECO stage's whole detailed route took 29 min 48 s (peak 18.9 GB) and
ended with no violation and no antenna. The final stage's first check read
setup +10.3 ps, no pin over the slew limit, so it ran no round: hold
+8.4 ps (FF), +15.4 ps (SS), 21,669 cells of the top.

Its whole run (``signoff run signoff/rce_top_eco.toml -j 8``) was stopped
once two groups had failed on the ECO itself:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: cmd_ready, free_valid
   FAIL  frozen       6 of 8 items passed
         fail logic: 2 changes: cmd_ready (its logic differs from eco_cmd_ready_gate.Y on), free_valid (...)
         fail listed: 2 frozen.except names that match no change: eco_*, FILLER_*

The gate drove the port and took the old output buffer's place as its
load. The script now puts each gate ahead of the port's output buffer, and
the ``[frozen]`` table's ``except`` names the two ports, as the logic check
prints them. A scratch run of ``frozen`` and ``electrical`` on the new
script's placed database passed both. Up to the stop, these groups had
passed on the first routed ECO: lock, size, structure, crossings, equiv,
placement, parasitics, slack, corners, design, clocks, constrained,
exceptions, sdc, grid, bench, gatesim, routing, power, macros, coverage,
mutants and rtl; ``ir`` and ``lvs`` failed on their ``tool:`` rows only.
Flat timing on it was stopped with the run.

Second routed ECO (bb95b8e)
---------------------------

``make eco-route eco-gds eco-views TOP_THREADS=12`` from 08:31 UTC. The
ECO stage's detailed route ended with no violation. The final stage's
first check read setup +17.1 ps with one pin over the slew limit, so one
round ran: ``_14622_`` from INVx3 to INVx4, ``repair_design`` stopped
(EST-0104) as on the eleventh top, ``repair_timing`` found no setup
violation, and detailed placement moved no cell (total displacement 0.0 um).
The round's whole detailed route ended with no violation, and the second
check read setup +17.1 ps with no pin over the slew limit. Final stage
(``build/rce_top_eco/reports/final_summary.txt``): setup +17.1 ps (SS),
hold +8.5 ps (FF) and +15.8 ps (SS), 21,669 cells of the top; GDS and views
written at 09:39 UTC. The layout picture is ``rce_top_routed.png``.

The new paths on the routed wires (a scratch OpenROAD session on
``final.odb`` with ``final.spef`` and the ECO's functional SDC):

.. code-block:: text

   through the gate's reset input, SS setup:   cmd_ready +133.0   free_valid +166.5
   through the gate's register input, SS setup: cmd_ready +315.5   free_valid +474.6
   through either input, FF hold:              cmd_ready +126.3   free_valid  +80.0
   u_regs.ack_rdata -> u_ahb.u_rdata_sync.meta, against the 588 ps bound:
     worst arrival 100.4 ps (SS, ack_rdata[30]), slack +454.7 ps

Whole run
---------

``signoff run signoff/rce_top_eco.toml --record -j 9``, 09:47 to 10:45 UTC,
signoff 1.6d:

.. code-block:: text

   SIGNOFF OPEN rce_top_eco (not signed off): 27 passed; open: ir, lvs, goals;
   not applicable: antenna, rebuilt, faults, record
   OPEN  ir     drop/VDD 38.395 % (269 mV at u_bank0), drop/VSS 58.966 % (413 mV at u_bank1)
   OPEN  lvs    wells: 1384 n-wells reach no tap
   OPEN  goals  bench_hot_updates_per_cycle 0.917 (at least 1)
   PASS  frozen 8 of 8 items (logic: frozen.except allows 2 changes)
   PASS  drc    3 of 3 items (156 of 777 windows)

``frozen`` counts 7 cells added, 0 removed, 1 resized (``_14622_``),
0 moved. The ``ir`` and ``lvs`` items fail as on the tenth top and stay on
their ``tool:`` rows; ``goals`` is the hot-count miss. Figures from
``report.json``: setup +16.9 ps (func SS), hold +7.4 ps (func FF), port
skew 34.9 ps, clock-pin slew 28.1 ps (TT), mutants 96.7% and 90%, lines
99.1%, branches 98.6%, power 249.4 mW (244.7 mW of it the macros), no router
or deck violation. The three surviving mutants (two in the sweep's
round-trip timer, one on a sub-bank pipeline gate's enable) are of the
kinds that ``tb/README.rst`` lists under Changes the ports cannot show.

Flat timing and own checks
--------------------------

``make -k -j2 flat-timing FLAT_THREADS=3 CHECK_TOP=rce_top_eco
FLAT_SDC_DIR=build/rce_top_eco``, beside the whole run (``build/flat/summary.txt``):

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  crossing_setup  crossing_hold  unannotated  verdict
   func   slow        24.0        0.0      15.8        0.0            57.2           68.4            0  pass
   func   fast       283.0        0.0       7.4        0.0           283.0           23.3            0  pass
   shift  slow      4347.7        0.0      37.3        0.0          4536.6           74.6            0  pass
   shift  fast      4633.7        0.0      11.6        0.0          4726.0           23.3            0  pass

With the same ``CHECK_TOP``: ``floorplan-check``, ``slvt-check`` (top 0 of
21,669 cells SLVT), ``xprop-check``, ``wells-check`` (1891 n-well regions,
10,312 taps, none without a tap) and ``scan-check`` (24 chains,
23,464 flops at the top) pass, and so does ``budget-freeze-check``.
``budget-check`` fails on 4 of 22 groups (bank ``clear`` out hold -4.4 ps,
sweep ``ep`` out hold -5.1 ps, sweep ``fre`` in setup -27.9 ps, sweep ``reg``
out hold -4.3 ps; the tenth top: 5 groups). ``ir-levels`` fails as on the
tenth top, from the same one-point partition loads: the top's own cells
VDD 2.329%, VSS 11.440%. Every deliberate fault target (``floorplan-fault``
to ``wells-fault``, the list of ``make signoff``) failed its check as it
must, run at 07:32 UTC with ``CHECK_STAGE=final``.

Why the final stage's repair_design stops
-----------------------------------------

Scratch OpenROAD sessions on the eleventh top's first-round database
(``final_eco1.odb`` and its SPEF), each reading the SPEF, then
``pin_access``, ``global_route -start_incremental`` and ``repair_design`` as
the final stage does (2 threads each):

.. list-table::
   :header-rows: 1

   * - Before ``pin_access``
     - ``repair_design``
   * - nothing
     - runs (finds 8 slew violations)
   * - ``estimate_parasitics -global_routing`` after the incremental start
     - runs
   * - ``swapMaster`` of ``_20352_`` (INVx1 to INVx2), as the stage's slew sizing
     - stops, EST-0104
   * - ``replace_cell`` of the same cell
     - stops, EST-0104
   * - ``swapMaster``, then ``estimate_parasitics -global_routing`` after the incremental start
     - stops, EST-0104
   * - ``swapMaster``, then ``estimate_parasitics -placement``
     - runs, and repairs no net

So any cell change after the SPEF is read leaves the estimator in the state
that EST-0104 reports, and on placement estimates ``repair_design`` sees
nothing to repair. The final stage was not changed: a change to it would
rebuild the frozen top's final stage and the ECO.

CI
--

``.ci/run`` in a fresh clone of bb95b8e with an empty HOME passed in
36 min 35 s, beside the second ECO's routing, and in a fresh clone of
0315e6f (this record's figures) in 32 min 42 s.
