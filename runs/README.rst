Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) in
the functional mode with 35 ps of setup uncertainty, 5% derates and 10% on
the fake SRAMs, whose abstract typical-only models make every figure an
estimate. Clocks are ideal until the clock tree is built. Overflow and DRC
counts are empty where the run stopped before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - bank first placement, depth 7
     - ``rce_bank``
     - placed
     - +61.7
     - 0
     - +35.4 (ideal)
     -
     -
     - 22,047
     - ``2026-12-22-placement.rst``
   * - bank with registered reset, clean checkout
     - ``rce_bank``
     - placed
     - +156.1
     - 0
     - +35.3 (ideal)
     -
     -
     - 22,243
     - ``2026-12-22-placement.rst``
   * - sweep, clean checkout
     - ``rce_sweep``
     - placed
     - +237.8
     - 0
     - +35.4 (ideal)
     -
     -
     - 19,676
     - ``2026-12-22-placement.rst``
   * - top, first run
     - ``rce_top``
     - placed
     - -100.7
     - -1,380.1
     -
     -
     -
     - 15,207
     - ``2026-12-22-placement.rst``
   * - top, wrap stall registered
     - ``rce_top``
     - placed
     - +101.8
     - 0
     -
     -
     -
     - 15,309
     - ``2026-12-22-placement.rst``
   * - top, clean checkout
     - ``rce_top``
     - placed
     - +55.7
     - 0
     - +40.5 (ideal)
     -
     -
     - 15,630 of its own
     - ``2026-12-22-placement.rst``
   * - bench on RTL, before the ready rule fix
     - all
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``2026-12-22-bench.rst``
   * - bank routed, whole sign-off
     - ``rce_bank``
     - final, GDS, whole run
     - +86.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 26,231
     - ``2026-12-22-routed.rst``
   * - sweep routed, whole sign-off
     - ``rce_sweep``
     - final, GDS, whole run
     - +209.2
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 23,424
     - ``2026-12-22-routed.rst``

   * - top routed, first whole sign-off
     - ``rce_top``
     - final, GDS, whole run
     - +17.7
     - 0
     - +2.0 (FF)
     - 0
     - 2 router markers; 707 judged DRC markers
     - 21,748 of its own
     - ``2026-12-23-top.rst``
   * - top, pins moved before placement
     - ``rce_top``
     - global route (stopped at its gate)
     - -579.2
     - -9,001.8
     - -249.1 (FF)
     - 0
     -
     - 21,453 of its own
     - ``2026-12-23-top.rst``
   * - second top, before its ECO
     - ``rce_top``
     - detailed route
     - +7.2
     - 0
     - -57.4 (FF)
     - 0
     - 0 router markers
     - 21,949 of its own
     - ``2026-12-23-top.rst``
   * - second top, whole sign-off
     - ``rce_top``
     - final, GDS, whole run (``--record``)
     - -5.0
     - -5.0
     - +3.0 (FF)
     - 0
     - 0 router markers; 312 judged DRC markers
     - 22,250 of its own
     - ``2026-12-23-top.rst``
   * - second top's placement, port-register chains
     - ``rce_top``
     - clock tree (scratch folder)
     - +27.2
     - 0
     - +15.9 (FF)
     -
     -
     - 21,883 of its own
     - ``2026-12-23-top.rst``
   * - third top (port-register chains), whole global route after repair
     - ``rce_top``
     - global route
     - -2.8
     - -5.5
     - -2.7 (FF)
     - 0
     -
     - 21,898 of its own
     - ``2026-12-23-third-top.rst``
   * - third top, before its ECO (stopped during the ECO)
     - ``rce_top``
     - detailed route
     - -67.0
     - -67.0
     - -8.2 (FF)
     - 0
     - 0 router markers
     - 21,898 of its own
     - ``2026-12-23-third-top.rst``
   * - rows in the channels (trial folder)
     - ``rce_top``
     - global route
     - -4.4
     - -4.4
     - -10.9 (FF)
     - 0
     -
     - 22,038 of its own
     - ``2026-12-23-third-top.rst``
   * - bank, one driver for each output (a2b4bf2)
     - ``rce_bank``
     - final, GDS, whole run (FAIL: slew)
     - +83.7
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 26,385
     - ``2026-12-23-third-top.rst``
   * - sweep, one driver for each output (a2b4bf2)
     - ``rce_sweep``
     - final, GDS, whole run (FAIL: structure, port buffer)
     - +201.1
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 23,240
     - ``2026-12-23-third-top.rst``
   * - bank from an empty build folder (42066d0)
     - ``rce_bank``
     - final, GDS, whole run (PASS)
     - +88.4
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 26,383
     - ``2026-12-23-fourth-top.rst``
   * - sweep from an empty build folder (42066d0)
     - ``rce_sweep``
     - final, GDS, whole run (PASS)
     - +205.9
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 23,241
     - ``2026-12-23-fourth-top.rst``
   * - fourth top (new partitions, channel rows, five-cut stacks)
     - ``rce_top``
     - global route
     - -86.9
     - -293.3
     - -9.1 (FF)
     - 0
     -
     - 22,326 of its own
     - ``2026-12-23-fourth-top.rst``
   * - fourth top, route stage's ECO, extracted wires before repair
     - ``rce_top``
     - detailed route
     - +27.6
     - 0
     - -8.9 (FF)
     - 0
     - 0 router markers
     - 22,326 of its own
     - ``2026-12-23-fourth-top.rst``
   * - fourth top, final, GDS, first whole run (FAIL: two stale open rows)
     - ``rce_top``
     - final, GDS, whole run
     - +22.2
     - 0
     - +3.9 (FF)
     - 0
     - 0 in judged rules
     - 22,374 of its own
     - ``2026-12-23-fourth-top.rst``
   * - fourth top, second whole run (OPEN)
     - ``rce_top``
     - final, GDS, whole run
     - +22.2
     - 0
     - +3.9 (FF)
     - 0
     - 0 in judged rules
     - 22,374 of its own
     - ``2026-12-23-fourth-top.rst``
   * - fifth top (M5 chain estimate, resistance-aware routes, split leaves), global route
     - ``rce_top``
     - global route
     - -4.2
     - -5.6
     - +9.3 (FF)
     - 0
     -
     - 22,301 of its own
     - ``2026-12-24-fifth-top.rst``
   * - fifth top, first final, first whole run (stopped in DRC)
     - ``rce_top``
     - final, GDS, whole run
     - +10.7 (stage), -8.3 (sign-off)
     - -8.3 (sign-off)
     - +9.5 (FF)
     - 0
     - 0 router markers
     - 22,374 of its own
     - ``2026-12-24-fifth-top.rst``
   * - fifth top, final with its ECO, second whole run (OPEN: ir, lvs)
     - ``rce_top``
     - final, GDS, whole run
     - +24.6
     - 0
     - +9.1 (FF)
     - 0
     - 0 in judged rules
     - 22,374 of its own
     - ``2026-12-24-fifth-top.rst``
   * - sixth top (views on the final SPEFs, partitions tapped on their registers' mean latency), global route
     - ``rce_top``
     - global route
     - -22.4
     - -52.3
     - +7.6 (FF)
     - 0
     -
     - 22,052 of its own
     - ``2026-12-24-sixth-top.rst``
   * - sixth top, final with its ECO, whole run (OPEN: ir, lvs), flat timing (pass)
     - ``rce_top``
     - final, GDS, whole run, flat timing
     - +12.5 (stage, whole run and flat)
     - 0
     - +8.9 (FF, whole run and flat; stage +9.6)
     - 0
     - 0 in judged rules
     - 22,108 of its own
     - ``2026-12-24-sixth-top.rst``
   * - bank, budgets per group of ports (e546caa), final, whole run (PASS)
     - ``rce_bank``
     - final, GDS, views, whole run
     - +50.7
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 26,451
     - ``2026-12-24-seventh-top.rst``
   * - sweep, budgets per group of ports (e546caa), final, whole run (PASS)
     - ``rce_sweep``
     - final, GDS, views, whole run
     - +84.8 (whole run +74.8)
     - 0
     - +7.7 (FF; whole run +3.1, shift FF)
     - 0
     - 0
     - 24,185
     - ``2026-12-24-seventh-top.rst``
   * - seventh top, on those partitions, global route
     - ``rce_top``
     - global route
     - -53.8
     - -162.5
     - +7.0 (FF)
     - 0
     -
     - 21,169 of its own
     - ``2026-12-24-seventh-top.rst``
   * - seventh top, final with its ECO, whole run (OPEN: ir, lvs), flat timing (pass), budget check (fail)
     - ``rce_top``
     - final, GDS, whole run, flat timing
     - +6.7 (stage; whole run +8.4, flat +17.7)
     - 0
     - +6.7 (FF, stage; whole run +5.7; flat +5.8 FF, +1.8 SS)
     - 0
     - 0 in judged rules
     - 21,231 of its own
     - ``2026-12-24-seventh-top.rst``
   * - bank, second rebudget (ff0330e), final, whole run (PASS)
     - ``rce_bank``
     - final, GDS, views, whole run
     - +62.2
     - 0
     - +5.5 (FF, stage; whole run +8.0)
     - 0
     - 0
     - 26,778
     - ``2026-12-24-eighth-top.rst``
   * - sweep, second rebudget (ff0330e), first whole run (FAIL: shift hold -1.8 ps on ``rst_n``)
     - ``rce_sweep``
     - final, GDS, views, whole run
     - +83.2
     - 0
     - -1.8 (shift SS, whole run)
     - 0
     - 0
     - 24,070
     - ``2026-12-24-eighth-top.rst``
   * - sweep, shift minimums per group (21919f4), whole run (PASS)
     - ``rce_sweep``
     - whole run
     - +78.5 (whole run)
     - 0
     - +12.7 (FF, whole run)
     - 0
     - 0
     - 24,070
     - ``2026-12-24-eighth-top.rst``
   * - bank, ninth build on a new machine (f2e0359), final, whole run (PASS)
     - ``rce_bank``
     - final, GDS, views, whole run
     - +62.2
     - 0
     - +5.5 (FF, stage; whole run +8.0)
     - 0
     - 0
     - 26,778
     - ``2026-12-25-ninth-build.rst``
   * - sweep, ninth build on a new machine (f2e0359), final, whole run (PASS)
     - ``rce_sweep``
     - final, GDS, views, whole run
     - +86.3
     - 0
     - +12.0 (FF, stage and whole run)
     - 0
     - 0
     - 24,070
     - ``2026-12-25-ninth-build.rst``
   * - top on budget views, trial (c4314ac), to global route
     - ``rce_top``
     - global route
     - -60.3
     - -1,226.9
     - -7.6 (FF), -22.8 (SS)
     - 0
     -
     - 22,637 of its own
     - ``2026-12-25-ninth-build.rst``
   * - top on budget views, partitions tapped to their facing registers, trial (scratch tree stage), to global route
     - ``rce_top``
     - global route
     - -87.6
     - -2,143.2
     - -7.7 (FF), -16.1 (SS)
     - 0
     -
     - 22,314 of its own
     - ``2026-12-25-tenth-top.rst``
   * - top on the mended budget views (f1c1186, midway latency), trial, to global route
     - ``rce_top``
     - global route
     - -21.0
     - -33.8
     - +1.4 (FF), +11.8 (SS)
     - 0
     -
     - 21,404 of its own
     - ``2026-12-25-tenth-top.rst``
   * - top, tenth build (70f384a), to global route
     - ``rce_top``
     - global route
     - -62.6
     - -162.4
     - +0.3 (FF), +16.5 (SS)
     - 0
     -
     - 21,623 of its own
     - ``2026-12-25-tenth-top.rst``
   * - top, tenth build, route and final with one ECO round, flat timing
     - ``rce_top``
     - final, GDS, views
     - +15.6 (flat +25.5)
     - 0
     - +10.1 (FF; flat +9.8)
     - 0
     - 0
     - 21,675 of its own
     - ``2026-12-25-tenth-top.rst``
   * - top, tenth build, whole run with the present pending list (SIGNOFF OPEN: ir, lvs on their tool rows)
     - ``rce_top``
     - whole run
     - +14.7
     - 0
     - +9.8 (FF)
     - 0
     - 0 (drc pass)
     - 21,675 of its own
     - ``2026-12-25-tenth-top.rst``
   * - partitions, eleventh build (new machine), whole runs (SIGNOFF PASS)
     - ``rce_bank``, ``rce_sweep``
     - whole run
     - +62.2, +80.8
     - 0
     - +8.0, +12.0 (FF)
     - 0
     - 0 (drc pass)
     - 26,778, 24,070
     - ``2026-12-26-eleventh-build.rst``
   * - top, eleventh build, to global route
     - ``rce_top``
     - global route
     - -9.3
     - -9.3
     - 0.0 (FF), +18.0 (SS)
     - 0
     -
     - 21,623 of its own
     - ``2026-12-26-eleventh-build.rst``
   * - top, eleventh build, final stage stopped in its second round (RSZ-0074)
     - ``rce_top``
     - final (stopped)
     - +10.8 (routed, round 1)
     - 0
     -
     - 0
     - 0
     -
     - ``2026-12-26-eleventh-build.rst``
   * - top, eleventh build, final stage as it now stands (two rounds, drivers sized for slew), GDS and views
     - ``rce_top``
     - final, GDS, views
     - +11.1
     - 0
     - +8.3 (FF), +16.7 (SS)
     - 0
     - 0
     - 21,662 of its own
     - ``2026-12-26-eleventh-build.rst``
   * - top ECO, first routed (gate driving the port; whole run stopped on ``electrical`` and ``frozen``)
     - ``rce_top_eco``
     - final, GDS, views
     - +10.3
     - 0
     - +8.4 (FF), +15.4 (SS)
     - 0
     - 0
     - 21,669 of its own
     - ``2026-12-26-eco.rst``
   * - top ECO, gate ahead of the output buffer: whole run SIGNOFF OPEN (``ir``, ``lvs`` on ``tool:`` rows, ``goals``), flat timing passes
     - ``rce_top_eco``
     - final, GDS, views, whole run
     - +17.1 (whole run +16.9)
     - 0
     - +8.5 (FF), +15.8 (SS); whole run +7.4 (FF)
     - 0
     - 0
     - 21,669 of its own
     - ``2026-12-26-eco.rst``
   * - top's second ECO, NAND for ``ahb_hreadyout``'s inverter: whole run SIGNOFF OPEN (``rtl``, ``ir``, ``lvs`` on ``tool:`` rows, ``goals``), flat timing passes
     - ``rce_top_eco2``
     - final, GDS, views, whole run
     - +12.3 (whole run +11.7)
     - 0
     - +8.4 (FF), +15.9 (SS); whole run +7.3 (FF)
     - 0
     - 0
     - 21,669 of its own
     - ``2026-12-26-eco2.rst``
   * - twelfth build, new machine, empty build folder: whole run SIGNOFF PASS, the eleventh's figures
     - ``rce_bank``
     - final, GDS, views, whole run
     - +62.2 (whole run +62.2)
     - 0
     - +5.5 (FF); whole run +8.0
     - 0
     - 0
     - 26,778
     - ``2026-12-27-twelfth-build.rst``
   * - twelfth build: whole run SIGNOFF PASS, the eleventh's figures
     - ``rce_sweep``
     - final, GDS, views, whole run
     - +86.3 (whole run +80.8)
     - 0
     - +12.0 (FF); whole run +12.0
     - 0
     - 0
     - 24,070
     - ``2026-12-27-twelfth-build.rst``
   * - twelfth build, top: the eleventh's figures up to global route
     - ``rce_top``
     - global route
     - -9.3
     - -9.3
     - 0.0 (FF), +18.0 (SS)
     - 0
     -
     - 21,623 of its own
     - ``2026-12-27-twelfth-build.rst``
   * - twelfth build, top: final stage, two ECO rounds repaired past the driver swaps; whole run SIGNOFF OPEN (``ir``, ``lvs``, ``goals`` on pending rows)
     - ``rce_top``
     - final, GDS, views, whole run
     - +15.8 (whole run +15.9)
     - 0
     - +8.5 (FF), +15.8 (SS); whole run +7.4
     - 0
     - 0
     - 21,662 of its own
     - ``2026-12-27-twelfth-build.rst``
   * - twelfth build, top's first ECO: final stage needed no round
     - ``rce_top_eco``
     - final
     - +13.8
     - 0
     - +8.7 (FF), +15.8 (SS)
     - 0
     - 0
     - 21,669 of its own
     - ``2026-12-27-twelfth-build.rst``

The clean-checkout rows come from one run of ``.ci/run`` in a fresh clone of
commit 8714aa7 with an empty build folder.
