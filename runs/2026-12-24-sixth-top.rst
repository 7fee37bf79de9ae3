The sixth top
=============

The sixth top stands on the partitions of ``runs/2026-12-23-fourth-top.rst``
(their databases unchanged) and differs from the fifth
(``runs/2026-12-24-fifth-top.rst``) in how the partitions' views are written
and how the top's tree taps the partitions:

- 202290c: each Liberty view reads its level's final SPEF instead of
  extracting the level again in its own session, and the view session
  writes, beside each Liberty, each clock's mean register latency from the
  clock port as sign-off's SDC helper measures it (``mean_clock_arrival``).
  The tree stage taps the partitions on that figure, in place of the mean
  of the views' minimum and maximum clock tree paths.
- 0f69601: the latency loop lists each real clock once; the top's view,
  with two clocks, had stopped on it (STA-2201).

Built with ``make top-grt TOP_THREADS=8``, ``make top-route TOP_THREADS=8``
and ``make top-gds top-views TOP_THREADS=8`` at 202290c (the views again at
0f69601; only the top's views and the partitions' ``.latency`` files were
rewritten, with the same content for the partitions). Makefile.top changed,
so the top began again at synthesis.

Why the change
--------------

Scratch sessions on the bank's final database, slow corner, its view SDC,
propagated clocks and no source latency, gave its registers' mean clock
latency (``mean_clock_arrival clk``) as:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean latency (ps)
     - Arrival at ``clkbuf_0_clk/A`` (ps)
   * - ``final.spef`` (the same extraction as sign-off's ``parasitics/SS.spef``)
     - 237.0
     - 12.2
   * - ``extract_parasitics`` in the session, as the views were written
     - 179.8
     - 0.0

The second is what the fifth top's views were built on; their clock tree
path figures read 164.8 and 207.6 ps, and now, on the SPEF, 211.1 and
285.1 ps. A flat session (sta, the fifth top, func SS) put the bank
registers' mean 211.5 ps after the arrival at their root buffer's input,
as the bank alone on its SPEF does (within about 1 ps), and the top's own
registers at a mean of 425.9 ps against 476.6 to 479.7 ps for the banks'
and 470.7 ps for the sweep's. A probe in the same session with an input
slew of 51 ps on ``clk`` (what the flat root buffer sees) put the bank's
mean at 246.2 ps. The cause of the light in-session extraction was not
found; the view now reads the same parasitics as sign-off and flat timing.

Figures handed over (``build/views/*.latency``, ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - SS
     - TT
     - FF
   * - ``rce_bank``
     - 237.0
     - 180.8
     - 149.4
   * - ``rce_sweep``
     - 204.3
     - 155.8
     - 128.5

The Liberty views change with the SPEF, so the top's timing of the
partitions' arcs is heavier than the fifth top's.

Stages
------

Tree stage (``build/rce_top/logs/cts.log`` and the make log):

- top registers' mean arrival 477.2 ps at SS in the placement estimate;
- bank tap ``delaynet_32_clk`` (223.7 ps): bank registers +1.1 ps from the
  mean; sweep tap ``net2798`` (151.8 ps): +2.3 ps;
- port registers: spread 107.4 ps before the chains, 29.1 ps around
  479.5 ps after;
- 4,948 hold buffers (the fifth top: 6,067);
- setup +8.2 ps (SS), hold +16.2 ps (FF), 22,039 cells of the top.

Global route: 0 overflow (M2 24.4% used, the most); setup -22.4 ps, TNS
-52.3 ps, on ``g_bank[3].u_staging.head_select[11]`` to ``level[3]``,
launched at 532.5 ps and captured at 398.5 ps; hold +7.6 ps (FF). Routed
on as nearly met.

Route: first detailed route setup +8.2 ps, hold +1.9 ps (FF); its hold ECO
added 50 buffers and 4 resizes for 13 slew pins; second route 0 violations,
0 antenna nets. Final: setup on the routed wires +9.5 ps with 1 slew pin,
so its ECO ran (repair_design, then the reroute from guides); after it
setup +12.5 ps, TNS 0, hold +9.6 ps (FF), +20.3 ps (SS); 22,108 cells;
0 DRC markers and 0 antenna nets (``reports/final_eco_drc.rpt``,
``final_eco_antennas.rpt``, both empty).

.. image:: rce_top_routed.png

Flat timing
-----------

``make -j2 flat-timing FLAT_THREADS=2`` on the sixth top, all five
partitions' SPEFs read by path (``build/flat/summary.txt``):

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  crossing_setup  crossing_hold  unannotated  verdict
   func   slow        12.5        0.0      20.5        0.0            56.8           37.6            0  pass
   func   fast       261.4        0.0       8.9        0.0           261.4           11.8            0  pass
   shift  slow      4373.4        0.0      32.1        0.0          4517.2           37.6            0  pass
   shift  fast      4623.2        0.0      11.8        0.0          4719.9           11.8            0  pass

The fifth top read func SS setup -22.3 ps, func FF hold -22.1 ps and shift
FF hold -1.8 ps. The port delays as used (``build/flat/budget.txt``) are in
``doc/budgets.rst``, 'Delays as the sixth flat timing used them'.

Whole run
---------

``signoff run signoff/rce_top.toml --record --out build/signoff/rce_top
-j 10`` (signoff 1.6d) on the sixth top, 33 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 104 s
           note: timed by the project's Liberty views as given, not flat: rce_bank, rce_sweep
   PASS  clocks       16 of 16 items passed, 276 s
   OPEN  ir           0 of 2 items passed, 606 s
           fail drop/VDD: 38.747 % (at most 2), 271 mV at u_bank0 (87.966, 171.328) [open: tool: ...]
           fail drop/VSS: 59.503 % (at most 2), 417 mV at u_bank1 (275.13, 171.264) [open: tool: ...]
   OPEN  lvs          6 of 7 items passed, 818 s
           fail wells: 1378 n-wells reach no tap (fill every row): ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1963 s
   SIGNOFF OPEN rce_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its ``report.json``: setup +12.5 ps (func SS), hold +8.9 ps
(func FF), +20.5 ps (SS); port skew 52.3 ps (limit 58.8 ps; the fifth top
40.9 ps); clock slew 28.5 ps; mean clock arrival 439.9 ps at SS; 22,108
placed cells; 0 DRC violations; power 252.0 mW (246.9 mW of it the SRAM
macros'). The two tool rows were tried again and stand with the same
figures as on the fourth and fifth tops. ``runs/signoff.csv`` holds the
run's recorded figures.

Against the fifth top, the top's own slack in its whole run fell from
+24.6 to +12.5 ps and the port skew rose from 40.9 to 52.3 ps, since the
partitions' arcs are now heavier; in exchange flat timing, which the
whole run does not do (its note above), now agrees with it.

Own checks
----------

On the sixth top's final databases (``CHECK_STAGE=final``):

- ``make floorplan-check slvt-check xprop-check wells-check``: pass (SLVT
  bank 5.5%, sweep 6.9%, top 0 of 22,108 cells; 31 control outputs known
  after reset; 1891 n-well regions in the GDS, each with a tap).
- ``make -j2 scan-check``: scan shift passes on every chain of rce_bank,
  rce_sweep and rce_top (the top: 24 chains, 23,464 flops).
- ``make ir-levels`` on the whole run's report: fails, on the one-point
  partition loads of the ``ir`` check (pending ``ir_levels``): the top's
  own cells VDD 2.358%, VSS 11.542%; top plus bank 3.021% and 12.218%.
- The deliberate faults were not run by hand on these databases; CI runs
  them on its own build.

CI (``.ci/run`` in a fresh clone of 0f69601, empty HOME) passed, status 0.
