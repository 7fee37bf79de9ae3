Partitions signed off, the top routed
=====================================

Partitions
----------

Both partitions were rebuilt from an empty build folder by
``make -j2 bank-route sweep-route PARTITION_THREADS=7`` and
``make bank-gds sweep-gds bank-views sweep-views`` at commit f825bc7, and
came out cell for cell as in ``2026-12-22-routed.rst`` (bank 26,231 cells,
+86.8 ps, sweep 23,424 cells, +209.2 ps). Their whole runs,
``signoff run signoff/LEVEL.toml --record -j 3``, ended::

    SIGNOFF PASS rce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rce_sweep: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Two changes closed what the earlier runs left open. The three simulation
assertions of the top's RTL (free buffer credit, link credit, staging FIFO
level) now wait for the first reset, since from the all-ones start the
synchronized reset reads high before any reset has acted. Both ``gatesim``
checks then passed every run from every start::

    PASS  gatesim      24 of 24 items passed, 1754 s

The unread register write data of the bank, the sweep's unread upper half of
it and the sweep's two zero bits of ``fre_data`` are listed under
``[[allow]]`` with their reasons, and ``structure`` passed::

    PASS  structure    7 of 7 items passed, 48 s
            note: constant outputs that are listed: 2
            note: unread inputs that are listed: 16

.. list-table::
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
   * - Clock latency / skew / port skew (ps)
     - 297.7 / 48.8 / 28.0
     - 265.9 / 43.8 / 14.0
   * - Static IR drop
     - 0.68%
     - 0.30%
   * - Power, workload (mW)
     - 57.4
     - 17.2
   * - Mutants caught, all / control
     - 90% / 100%
     - 90% / 80%

The bank's three survivors are the inverted clocks on a count macro and on a
queue entry's clock gate, and the reset value of ``a_read``, which the
testbench notes argue cannot be seen at the ports. The sweep's survivors
are listed in its run's mutants check. Both levels meet the mutant bars
(85% and 70%).

Top
---

The top was built by ``make top-route`` on the routed partitions' views,
from commit f825bc7 on for the clock tree and 89f1d92 for routing. Its clock
tree is built with the partitions' clock pins held off, and the banks and
the sweep then hang on the tree nets that bring their registers nearest the
top's mean register arrival (451.8 ps at SS), using the clock tree delay of
their timing views (bank 185.9 ps, sweep 153.7 ps, the mean of the views'
shortest and longest rise)::

    rce_bank on delaynet_16_clk
    rce_sweep on net2781
    u_bank0 registers -1.3 ps
    u_bank2 registers -1.1 ps
    u_sweep registers -6.9 ps

The tree builder had moved the clock gate of ``cmd_count`` onto the sweep,
since its 32 registers lie on both sides of it, and the gate's subtree then
drove registers 100 um away with 218 ps of clock slew. Clock buffers and
gates over 20 um from the middle of their loads are now moved to it before
legalization (16 moves).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF / SS (ps)
     - Cells of the top
     - Note
   * - clock tree
     - +3.0
     - +15.9 / +33.0
     - 21,619
     - 5,405 hold buffers at an 18 ps margin, most on shift paths
   * - global route
     - -14.4
     - -21.6 / +15.9
     - 21,636
     - no overflow; electrical repair only
   * - route, before ECO
     - +18.4
     - -35.8 / +2.9
     - 21,636
     - 2 router markers left (see below)
   * - route, after hold ECO
     - 
     - +5.0 (repair's estimate)
     - 21,682
     - 46 hold buffers for 69 endpoints
   * - final
     - +17.7
     - -7.2 / -2.9
     - 21,748
     - flow's own extraction; no setup ECO needed

Detailed routing took 60 iterations (about 70 minutes on 8 threads) and
left two markers, an M4 spacing and an end-of-line spacing between the
``ahb_hsel`` port pin on the south edge and the obstruction of ``u_bank2``
at x 175.94 um, because the AHB pins start right at the bank's edge in the
channel. The hold repair on the routed database reached +5.0 ps on
placement estimates of its new nets, and the final extraction reads
-7.2 ps at FF.

A partial run, ``signoff run signoff/rce_top.toml --only
slack,clocks,electrical,corners,parasitics``, judged the top with the
partitions by their views::

    figures: period_ns=1.176 setup_slack_ns=0.017743 hold_slack_ns=0.001995
    fail slew/func/SS: 36 pins over; worst _23571_/A 0.4242 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.13306 ns (at most 0.0588), u_free.free_valid$_SDFF_PN0_/CLK at 0.5408, mean 0.4077; 8 of 189 port registers over

Flat timing (``make -j4 flat-timing FLAT_THREADS=2``) read the top's and
all five partitions' SPEFs with no net unannotated::

    mode   corner     setup  setup_tns      hold   hold_tns  crossing_setup  crossing_hold  unannotated  verdict
    func   slow       -40.1     -629.3     -13.5      -74.8            13.3          -13.5            0  FAIL
    func   fast       249.4        0.0     -55.8    -4162.4           249.4          -55.8            0  FAIL
    shift  slow      4258.5        0.0      33.0        0.0          4529.7           33.0            0  pass
    shift  fast      4611.7        0.0     -24.2     -380.2          4721.7          -24.2            0  FAIL

The worst flat setup path runs from ``core_ready`` into the AHB slave's
ready synchronizer, and the worst hold path from a bank link register of
the top into ``u_bank0/upd_delta_q``, a spine crossing. The partitions'
views give a clock tree delay (185.9 ps for a bank, the mean of the views'
shortest and longest path) well under the partitions' own mean latency
(297.7 ps in the bank's run), so the top's tree clocks the partitions'
registers later than the balance assumed; this is the first cause to
check. The rebudget from flat timing is not made.

Not run for the top: its whole run (gatesim, equivalence, DRC, LVS, IR and
the rest), ``make ir-levels`` and the own checks on its routed database.
