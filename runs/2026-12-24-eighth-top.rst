The eighth top
==============

The eighth top is the first on partitions built with the second rebudget
(commit ff0330e, ``doc/budgets.rst``, 'The second rebudget'): every output
group's minimum and the four overrun input groups' maximums from the
seventh flat timing on the constraints' own reference. Its scripts are the
seventh top's (``runs/2026-12-24-seventh-top.rst``).

Built at ff0330e with ``make -j2 bank-views sweep-views bank-gds sweep-gds
PARTITION_THREADS=7`` (both partitions again from synthesis, since their
functional SDCs changed), then ``make top-route TOP_THREADS=8`` and ``make
top-gds top-views TOP_THREADS=8``. Commit 21919f4 changed only the shift
SDCs and the partitions' sign-off configurations; it reran the partitions'
view sessions (``make bank-views sweep-views PARTITION_THREADS=7``, since
their hash counts both SDCs), whose LEF, Liberty and latency files came out
byte for byte the same, so the top, which counts the views' content, did
not rerun. The whole runs, flat timing, budget check and own checks below
ran at 21919f4.

Partitions
----------

Final stage (``build/rce_*/reports/final_summary.txt``), against the
partitions that the seventh top stood on:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cells
     - Hold buffers at the tree stage
   * - ``rce_bank``
     - +62.2 (before +50.7)
     - +5.5 (+11.2)
     - 26,778 (26,451)
     - 3,665 (3,319)
   * - ``rce_sweep``
     - +83.2 (+84.8)
     - +12.7 (+7.7)
     - 24,070 (24,185)
     - 3,529 (3,548)

The bank's final summary also reads -1.0 ps of hold at SS. That report
times both corners in one session with the flow's constraints; the
sign-off runs below, one corner at a time, read +9.6 ps at SS.

Whole runs at ff0330e, ``signoff run signoff/rce_bank.toml --record --out
build/signoff/rce_bank -j 3`` and the same for the sweep (signoff 1.6d):

.. code-block:: text

   SIGNOFF PASS rce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  slack        33 of 36 items passed, 504 s
           fail hold/shift/SS: -0.00183 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 1 of 8766 endpoints miss, by 0.00183 ns in all
           fail hold/shift/TT: -0.001948 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 1 of 8766 endpoints miss, by 0.001948 ns in all
           fail hold/shift/FF: -0.001614 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 1 of 8766 endpoints miss, by 0.001614 ns in all
   SIGNOFF FAIL rce_sweep (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The sweep's flow repairs hold at ``rst_n`` against its functional minimum
of 55 ps, while the shift constraints still gave every non-scan port the
first uniform 24 ps. Commit 21919f4 gives each group the same minimum in
both modes (``doc/budgets.rst``, 'The shift mode's minimums'). Both whole
runs again at 21919f4, same commands:

.. code-block:: text

   SIGNOFF PASS rce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rce_sweep: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From their ``report.json``: bank setup +62.2 ps, hold +8.0 ps (FF), port
skew 22.8 ps, IR drop 0.676%; sweep setup +78.5 ps, hold +12.7 ps (FF;
shift SS +23.0 ps), port skew 14.3 ps, IR drop 0.296%.

Figures handed over (``build/views/*.latency``, ps): bank 237.4 / 181.4 /
150.0, sweep 199.4 / 152.2 / 125.6 (SS / TT / FF).

Top stages
----------

- Tree stage (make log and ``reports/cts_summary.txt``): top registers'
  mean arrival 471.4 ps; bank tap ``net2841``, bank registers -10.7 ps from
  the top's mean; sweep tap ``delaynet_21_clk``, -12.5 ps; port registers
  spread 109.1 ps before the chains and 26.7 ps around 480.6 ps after;
  5,034 hold buffers; setup +13.2 ps, hold +16.1 ps (FF), 21,282 cells of
  the top.
- Global route: 0 overflow; setup -3.8 ps, TNS -5.6 ps, on the top's own
  input ``cmd_data[80]`` into ``u_ingress.cmd_ready`` (the seventh read
  -53.8 ps); hold +3.6 ps (FF).
- Route: first detailed route setup +30.7 ps, hold -16.5 ps (FF); its ECO
  added 89 hold buffers and one slew buffer; second route 0 violations.
- Final: setup on the routed wires -6.0 ps with 1 slew pin, so its ECO ran;
  after it setup +7.3 ps, TNS 0, hold +9.5 ps (FF), +19.7 ps (SS); 21,384
  cells; 0 DRC markers and 0 antenna nets (``reports/final_eco_drc.rpt``,
  ``final_eco_antennas.rpt``, both empty).

.. image:: rce_top_routed.png

Flat timing
-----------

``make -j2 flat-timing FLAT_THREADS=2`` at 21919f4 passed: functional SS
setup +7.3 ps and hold +9.2 ps, functional FF hold +8.3 ps; shift hold
+33.5 ps at SS and +12.7 ps at FF; crossings setup +78.8 ps, hold +18.0 ps
(FF). The seventh top read +17.7 ps of setup and +5.8 ps of hold (FF).

``make budget-check`` fails: 11 of the 22 groups are not covered. Its
table is in ``doc/budgets.rst``, 'Budgets against the eighth flat timing'.
The output groups' earliest arrivals moved 14 to 39 ps earlier than on
the seventh top, so 8 groups miss on the hold side (the bank's ``upd``
outputs by 19.6 ps, the most), and four groups on the setup side (the
sweep's ``evt`` inputs by 8.3 ps, the most).

Whole run, cut off
------------------

``signoff run signoff/rce_top.toml --record --out build/signoff/rce_top
-j 10`` started on the eighth top at 21919f4; the machine stopped while it
was in its DRC group, so it has no verdict, and the build folder went with
the machine. The groups that had ended by then, from its printed lines:

- electrical FAIL: ``slew/func/SS`` and ``slew/shift/SS``, one pin over
  each, ``_20347_/Y`` (an ``INVx1_ASAP7_75t_R`` that drives
  ``sweep_retire_epoch[1]`` across the spine to the sweep's input) at
  0.3338 ns, limit 0.32 ns. The final stage's ECO had found one slew pin
  on the routed wires and repaired it; the pin that sign-off read came out
  of that ECO's whole reroute.
- ir OPEN on its tool row: VDD 38.739%, VSS 59.49%.
- lvs OPEN on its tool row: 1,384 n-wells reach no tap.
- bench, gate-level simulation, coverage, macros and grid passed.

The own checks (floorplan, SLVT, X-propagation, wells, scan, IR levels)
were not run on the eighth top.

What the eighth top gained and lost
-----------------------------------

- Gained: both partitions SIGNOFF PASS on the second rebudget, the sweep
  after the shift minimums of 21919f4; flat hold +8.3 ps at FF (seventh
  +5.8 ps); budget misses down from 15 groups to 11.
- Lost: flat setup +7.3 ps (seventh +17.7 ps); one slew pin over the limit
  after the final ECO; the top's whole run has no verdict. The budgets are
  not frozen (pending ``port_budgets``).
