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
