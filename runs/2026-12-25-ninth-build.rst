The ninth build: partitions again on a new machine, and a top on budget views
=============================================================================

The machine that held the eighth build was replaced, and the build folder
went with it. This build makes the partitions again from the committed
files, runs their whole sign-off, and tries the first top that is timed
against its share of each crossing (``doc/budgets.rst``, 'Timing the top
against its shares') as far as global route. No top was routed in it: on
this machine (a 2.0 GHz Xeon, 15 cores) the partitions took about two hours
from synthesis to views, against 55 minutes before, so a routed top (about
1 h 55 min before) and its whole run did not fit.

Partitions
----------

``make -j2 bank-views sweep-views bank-gds sweep-gds PARTITION_THREADS=7``,
started at commit f2e0359, whose partition inputs are those of 21919f4.
Final stage (``build/rce_*/reports/final_summary.txt``), against the
eighth build:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cells
     - Mean register latency, SS / TT / FF (ps)
   * - ``rce_bank``
     - +62.2 (eighth +62.2)
     - +5.5 (+5.5)
     - 26,778 (26,778)
     - 237.4 / 181.4 / 150.0 (the same)
   * - ``rce_sweep``
     - +86.3 (+83.2)
     - +12.0 (+12.7)
     - 24,070 (24,070)
     - 199.7 / 152.5 / 125.9 (199.4 / 152.2 / 125.6)

The bank came out the same in every figure read; the sweep, built at the
same thread count, differs by a few picoseconds. The cause of the
difference was not looked for.

While the partitions were routing, two ``make`` commands of this build that
needed the views (the budget views' fault target, run early) found the
bank's route-stage database missing, since it is an order-only prerequisite
of the final stage and was still being written, and started a second bank
route stage beside the first. The first ran about 30 minutes beside the
running build, the second 5 minutes; both were stopped, and ``make``
deleted ``build/rce_bank/route.odb`` on the stop. The bank's final stage
had already read the first route's database (its figures equal the
eighth's), but the bank's ``logs/route.log`` is the stopped session's, so
this record has no route-stage figures of the bank. A placeholder file now
stands at ``build/rce_bank/route.odb`` in this build folder so that later
``make`` commands do not route again; a final stage rerun from it would stop
on reading it.

Whole runs, ``signoff run signoff/rce_bank.toml --record --out
build/signoff/rce_bank -j 3`` and the same for the sweep (signoff 1.6d):

.. code-block:: text

   SIGNOFF PASS rce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From its ``report.json``: setup +62.2 ps, hold +8.0 ps (FF), port skew
22.8 ps, IR drop 0.676%, 26,778 placed cells: the eighth's figures.

.. code-block:: text

   SIGNOFF PASS rce_sweep: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From its ``report.json``: setup +80.8 ps (eighth +78.5), hold +12.0 ps (FF;
+12.7), shift hold at SS +22.7 ps (+23.0), port skew 14.7 ps (14.3), IR
drop 0.296% (0.296%), 24,070 placed cells.

A top on budget views, to global route
--------------------------------------

``make budget-views`` at commit c4314ac, then ``make top-grt
TOP_VIEW_BASIS=budget TOP_BUILD=build/rce_top_budget TOP_THREADS=8``. The
top's stages read views whose port arcs are the frozen budgets; everything
else is the eighth top's flow.

- Placement (ideal clocks): setup +18.5 ps, hold +17.8 ps; 15,760 cells.
- Tree stage: top registers' mean arrival 464.9 ps; bank tap ``net3126``
  (bank registers -0.5 ps from the mean at the tap choice, -4.1 to -4.7 ps
  after the tree), sweep tap ``delaynet_28_clk`` (+0.9, then -3.4 ps); port
  registers spread 127.3 ps before the chains and 18.0 ps around 481.0 ps
  after. Setup -52.8 ps, TNS -1,026.1 ps; hold -7.0 ps (FF), +18.2 ps (SS);
  22,630 cells of the top (the eighth: 21,282).
- Global route (``reports/grt_summary.txt``): setup -60.3 ps, TNS
  -1,226.9 ps; hold -7.6 ps (FF), -22.8 ps (SS); 22,637 cells.

Where the setup misses are (``reports/grt_timing.rpt``):

.. code-block:: text

   bank_evt_credit[1]$_SDFF_PN0_ -> u_bank1/evt_credit   -60.3  (bank 3 -50.1, bank 2 -43.5, bank 0 -35.6)
     clock network delay (propagated) 537.7   launching top register
     bank_evt_credit[1]$_SDFF_PN0_/QN 70.4, _14597_/Y (INVx2) 25.6, wire 1.3: arrival 634.9
     u_bank1/clk 188.0 + 1176.0, uncertainty -35.0, CRPR +14.3
     library setup time -768.6 (T - L - 170 = 1176 - 237.4 - 170): required 574.7
   u_bank2/upd_credit[5] -> g_bank[2].u_link.credit[16]  -42.5  (bank 1 -33.7, banks 2 and 3 -29.2 ...)
     u_bank2/clk 214.1, arc 1064.7 (L + T - 405 at the load), then six hold buffers
     (hold3476, hold3857, hold3748, hold3477, hold3478, hold3479) among four gates

Two causes, read from these paths:

- The bank's ``evt_credit`` input: the top's data path is 97 ps, well
  inside the 170 ps share, but the launching register's clock arrives at
  537.7 ps, 73 ps after the top registers' mean at the tree stage
  (464.9 ps) and 112 ps after the bank registers' modelled mean (188.0 + 237.4 = 425.4 ps at that pin). The
  share is lost to skew between the top's partition-facing registers and
  the partition's registers, which the tree stage balances only for the
  top's port registers.
- The bank's ``upd_credit`` outputs: at FF the budget view gives the
  earliest figure (L - 10 = 140 ps), so the top's hold repair put six
  buffers on the path to its ``u_link.credit`` registers, and at SS those
  buffers carry the path past the 405 ps share. The window between the
  group's minimum and maximum is too narrow for the top's path across the
  corners as it is built.

A scratch session on the tree stage's database (placement parasitics, not
in the repository) put the setup misses in these groups: the bank's
``evt`` inputs (4 endpoints, worst -76.7 ps), the sweep's ``fre`` input
(1, -73.2), ``evt`` inputs (44, -54.3) and ``ans`` inputs (38, -31.3),
paths from the banks' outputs (24, -23.4), the bank's ``rck`` (11, -12.9),
``upd`` (2, -11.8) and ``rst`` (4, -7.1) inputs, paths from the sweep's
outputs (3, -8.3), and the sweep's ``ep`` (3, -7.0) and ``rst`` (1, -5.4)
inputs. Its figures differ from the stage's (-76.7 against -52.8 ps at the
worst) and only rank the groups.

So with the frozen budgets the top does not fit its shares as it is built:
the tree must also bring the top's partition-facing registers to the
partition registers' mean, and the output groups whose hold repair costs
setup need either a wider window or a top path that holds both. The
default stays ``TOP_VIEW_BASIS=real``.

CI
--

``.ci/run`` in a fresh clone with an empty build folder and an empty
``HOME`` passed at c4314ac and again at 923b5c8, which made the budget
scripts share one reader of the constraints (exit 0, about 40 minutes
each), the budget freeze check and the budget views' fault among its
steps. The commits after 923b5c8 change only documents and records.

What the ninth build gained and lost
------------------------------------

- Gained: the partitions rebuilt from the committed files on a new machine,
  the bank to the same figures and both whole runs SIGNOFF PASS again; the budgets
  frozen and held by a check; a top timed against its shares, which shows
  where the shares are lost (clock skew at the partition-facing registers,
  hold buffers on narrow output windows).
- Lost: no routed top in this build; the final stage's ECO loop
  (ae745d2) has not run yet; the bank's route-stage log.
