Routed partitions
=================

Both partitions were taken from synthesis to a routed database, GDS and
layout picture by ``make -j2 bank-route sweep-route PARTITION_THREADS=7``,
then ``make bank-gds sweep-gds``, from commit 6b22a92 (flow) and the image fix
after it. Timing is from the final stage's own report: extracted parasitics,
SS for setup, FF and SS for hold, with the partition's port budgets.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup SS (ps)
     - Hold FF / SS (ps)
     - Cells
     - SLVT
     - Utilization
   * - ``rce_bank``
     - clock tree
     - +138.8
     - +15.5 / +31.5
     - 26,132
     - 5.6%
     - 58.4%
   * - ``rce_bank``
     - global route
     - +89.3
     - +18.0 / +35.1
     - 26,231
     - 5.6%
     - 58.4%
   * - ``rce_bank``
     - final
     - +86.8
     - +7.7 / +25.1
     - 26,231
     - 5.6%
     - 58.4%
   * - ``rce_sweep``
     - clock tree
     - +214.2
     - +15.8 / +27.9
     - 23,336
     - 6.9%
     - 56.8%
   * - ``rce_sweep``
     - global route
     - +186.1
     - +17.9 / +35.6
     - 23,424
     - 6.9%
     - 56.9%
   * - ``rce_sweep``
     - final
     - +209.2
     - +13.9 / +25.1
     - 23,424
     - 6.9%
     - 56.9%

Detailed routing ended with no violation and no antenna violation at both
levels. The bank's passes, on 7 threads::

    [INFO DRT-0199]   Number of violations = 6810.
    [INFO DRT-0199]   Number of violations = 783.
    [INFO DRT-0199]   Number of violations = 480.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:45:25, elapsed time = 01:05:42

and the sweep's went 6,969, 939, 643, 30, 2 and 0 in 1 h 11 min. The hold
margin of 18 ps at the clock tree and global route added about 3,000 hold
buffers in the bank and 2,400 in the sweep against the earlier margin of 10,
so the cell counts stand 18% and 19% over placement, and utilization at
58.4% and 56.9% is over the floorplan targets of 54% and 52%, which are
judged at placement. Routing converged regardless.

Layout pictures: ``rce_bank_routed.png`` and ``rce_sweep_routed.png`` (rails,
M1 and fill hidden).

Earlier sweep route, lost at fill
---------------------------------

The sweep's first complete route (M5 straps at 5.4 um, hold margin 10 ps)
routed clean in 1 h 34 min on 4 threads. Its stage then stopped at fill with
``[ERROR DPL-0050] No fillers found for RVTN``, since each gap takes the
filler of its neighbours' Vt. Fill now uses FILLER and FILLERxp5 of all
three Vts and runs in the final stage, after the route stage has written its
database.

Static drop estimate
--------------------

OpenROAD's PSM on the global-routed bank at TT, activity 0.1, Liberty power
only, fed over the M6 pins, read ``Worstcase IR drop: 8.46e-03 V``,
``Percentage drop : 1.21 %`` with M5 straps at 5.4 um. The worst nodes were
the count macros' M4 bars and the cells at the channel ends beside the macro
tops, up to 5 um from the next M5 strap. With the grid rebuilt at an M5
pitch of 2.7 um it read 0.48%. The sweep read 0.65% and 0.32%. Both
partitions now use 2.7 um, about 13% of the M5 tracks.

Sign-off of the earlier sweep database
--------------------------------------

The sweep's database from that earlier route (stock M5 pitch, hold margin
10, final +218.7 ps setup and +0.9 ps hold at FF) was judged by
``signoff run signoff/rce_sweep.toml --only logic,layout,timing,decks -j 2``,
in a separate worktree, with the pending list of that time. Every layout,
timing and deck check passed all of its items but the pending row itself
(``nothing fails under the pending row ...: remove the row``): placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, exceptions and crossings. It found four real
failures::

    OPEN  structure    4 of 6 items passed
      fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], reg_wdata[17], ...
      fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": output1605.A
    OPEN  constrained  17 of 19 items passed
      fail endpoints/func: 32 endpoints are unconstrained: fre_data[30], fre_data[31], u_queue.g_ram[0].u_ram.u_ram/wd_in[17], ...
    OPEN  equiv        3 of 6 items passed
      fail outputs: 2 of 126 outputs differ from the synthesised netlist: fre_data[30], fre_data[31]
      fail registers: 362 of 4217 registers' next states differ from the synthesised netlist: u_epoch.current[0], ...
      fail macros: 30 of 161 macro inputs differ from the synthesised netlist: u_queue.g_ram[1].u_ram.u_ram/wd_in[17], ...
    OPEN  rtl          3 of 6 items passed
    figures: setup_slack_ns=0.21871 hold_slack_ns=0.000889 power_mw=17.151 wire_length_um=1.2291e+05

The constant outputs and the queue RAM's spare write-data bits are the nets
that the floorplan stage ties, so the tie cells and the unread upper
register write-data bits are the first suspects for the equivalence and
structure failures; their cause was not traced in this session.

Whole sign-off of the routed partitions
---------------------------------------

``signoff run signoff/rce_bank.toml --out build/signoff/rce_bank -j 5 --record``
and the same for ``rce_sweep``, on the databases above, with the pending list
of commit b7a4eac (which still held a row for every check). The figures are in
``runs/signoff.csv``. Every check that the old list held open for want of a
routed database passed all of its own items, and failed only on its pending
row (``nothing fails under the pending row ...: remove the row``): equiv,
rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. Lock, size, design, bench and coverage passed at both levels, and
mutants at the sweep. The real failures::

    rce_bank
    OPEN  structure    5 of 6 items passed
      fail unread_input: 32 unread inputs ...: reg_wdata[0], reg_wdata[10], ...
    OPEN  gatesim      0 of 24 items passed
      fail synth/test=workload,seed=1: fails from seed2, ones: BENCH FAIL 1000 cycle 1: cmd_ready 0 free_valid 1 during core reset
    OPEN  mutants      1 of 2 items passed
      fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: setup_slack_ns=0.086799 hold_slack_ns=0.007667 power_mw=57.417 ir_drop_pct 0.676 port_skew_ns 0.028

    rce_sweep
    OPEN  structure    4 of 6 items passed
      fail constant_output: 2 constant outputs ...: fre_data[30], fre_data[31]
      fail unread_input: 16 unread inputs ...: reg_wdata[16], ...
    OPEN  gatesim      0 of 24 items passed
      (the same failure at cycle 1 of core reset, every run)
    figures: setup_slack_ns=0.20919 hold_slack_ns=0.013933 power_mw=17.152 ir_drop_pct 0.296 port_skew_ns 0.014

.. list-table:: Partition figures from the whole runs
   :header-rows: 1

   * - Figure
     - ``rce_bank``
     - ``rce_sweep``
   * - Setup, func, SS (ps)
     - +86.8
     - +209.2
   * - Hold, func, FF (ps)
     - +7.7
     - +13.9
   * - Setup, shift, SS (ps)
     - +4,732
     - +4,738
   * - Hold, shift, FF (ps)
     - +7.7
     - +13.9
   * - Clock insertion (ps)
     - 297.7
     - 265.9
   * - Clock skew / port skew (ps)
     - 48.8 / 28.0
     - 43.8 / 14.0
   * - Clock slew (ps)
     - 40.0
     - 40.5
   * - Power (mW), of it macros
     - 57.4, 53.6
     - 17.2, 12.8
   * - Static IR drop (limit 1.0%)
     - 0.68%
     - 0.30%

The gatesim failure is the same in all 48 items: from random start 2 and
from all ones, the bench sees free_valid high at cycle 1 of core reset. The
tool asks that a bench judge no output before reset has acted, and the
partitions' registers take reset synchronously, so the likely cause is the
bench's check in the first cycle; it has not been traced yet. The pending
list was rewritten after these runs to hold only what failed.

Gatesim after the bench's reset change
--------------------------------------

The bench now judges cmd_ready and free_valid in the power-on reset from its
second edge, since a reset held low from time zero has no asserting edge and
reaches the output registers through the synchronizer one edge later. With
that change, ``signoff run signoff/rce_bank.toml --only gatesim -j 6`` (and
the same for ``rce_sweep``) passed from random start 2 and still failed all 24
items from all ones::

    fail synth/test=workload,seed=1: fails from ones: %Error: rce_free_buffer.sv:165: Assertion failed in rce_tb.dut.u_free: 'assert' failed.

The assertion is judged whenever the synchronized core reset reads high, and
from all ones the synchronizer reads high before the first edge. It needs a
guard until the first reset, which is an RTL change not made in this
session. ``signoff run signoff/rce_top.toml --only bench -j 12`` passed all
16 items with the change (random 4.000, hot 1.000, round trip 7).
