The partitions' rebuild and the fourth top
==========================================

Partitions from an empty build folder
-------------------------------------

The build folder was empty at the start of this run, so both partitions
were built from synthesis on, at commit 42066d0 (the output-driver and
scan-chain fixes of 1d28e29 included), with
``make -j2 bank-views sweep-views bank-gds sweep-gds PARTITION_THREADS=7``.
Synthesis to hand-off views took 51 minutes for both side by side.
The final stage's own report (slow corner for setup)::

    rce_bank:  worst setup slack  88.4 ps (slow)
               worst hold slack   10.0 ps (fast), 24.6 ps (slow)
               cells              26383
    rce_sweep: worst setup slack  205.9 ps (slow)
               worst hold slack   12.2 ps (fast), 18.6 ps (slow)
               cells              23241

The router's last pass read 0 violations at both levels. Whole runs,
``signoff run signoff/LEVEL.toml --record --out build/signoff/LEVEL -j 3``,
both side by side with the top's build::

    SIGNOFF PASS rce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rce_sweep: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's run took 17 minutes, 5 of them in DRC; the sweep's 16. Their
figures are in ``runs/signoff.csv`` (bank setup +88.4 ps, hold +10.0 ps;
sweep +205.9 ps, +12.2 ps). The sweep's structure and port-buffer misses
of the a2b4bf2 rebuild are gone. The bank's 6 slew pins of that rebuild
(``place3410/A``, 0.331 ns) do not come back in this one. Their cause was
not found: the two builds differ in the scan-chain lookup of 1d28e29 and in
the routing, and no build of a2b4bf2 was kept to compare.
The pictures ``runs/rce_bank_routed.png`` and ``runs/rce_sweep_routed.png``
are of these builds.
