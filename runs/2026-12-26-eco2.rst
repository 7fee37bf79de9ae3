The top's second ECO, routed and signed off
===========================================

The second ECO (``ahb_hreadyout`` held high by ``hresetn``) laid out on the
first ECO's final database (``build/rce_top_eco/final.odb``,
``runs/2026-12-26-eco.rst``), then its whole sign-off run, flat timing across
both levels and the project's own checks. Same machine and partitions as the
eleventh build.

Cause
-----

The slave's ``ahb_hreadyout`` register is reset at ``hclk`` edges only, on
the synchronized fabric reset. A fabric reset that falls while a core
register read waits therefore leaves the port low up to the first ``hclk``
edge with ``hresetn`` low, where AHB-Lite wants it high. The port is now the
register or NOT ``hresetn``, from the pin: high from the fall of ``hresetn``,
and the register's once the pin rises, so that a transfer taken while the
synchronized reset is still low keeps its wait state.

The other outputs were read for the same fault. ``cmd_ready`` and
``free_valid`` are gated by the first ECO. ``ahb_hresp``, ``ahb_hrdata``,
``free_data`` and ``ep_current`` have no level asked of them during a reset
(AHB-Lite names only HREADYOUT, and the interface gives ``ep_current`` as 0
after a core reset), and ``scan_out`` is a test port.

Test
----

``eco/hreadyout_gate.patch`` adds twelve fabric resets to ``fabric_reset``,
each dropped 10% to 90% into a cycle while a ``CMD_COUNT`` or
``FREE_COUNT`` read waits, and a check in the AHB monitor at every ``hclk``
edge with ``hresetn`` low. On the first ECO's RTL (``make eco2-test-fault``):

.. code-block:: text

   BENCH FAIL 1000 ahb: hreadyout 0 at hclk edge 1 with hresetn low
   BENCH FAIL 1194000 cycle 1015: ahb_hreadyout low at hclk edge 1 with hresetn low (fabric reset 0, CMD_COUNT read, hresetn fell 58% into the cycle)

The first line is the power-up reset, during which that RTL also leaves the
port low until the first edge. On the patched sources ``make eco2-bench``
passes: bench 16 of 16, lines 99.1%, branches 98.6%, mutants 96.7% and 90%
(the three survivors of the first ECO's runs).

Layout
------

``eco/rce_top_eco2.tcl`` replaces the inverter ``_14459_`` (INVx1, between
the register's buffered QN and the port's output buffer ``output2593``) by
``eco_ahb_hreadyout_gate`` (NAND2x1, RVT) at the same site, with
``hresetn``'s input buffer ``input2554`` as its second input; the pins of
both ports sit 0.3 um apart on the south edge. A scratch run to placement
and a scratch ``frozen`` run on it came first: that run named the removed
inverter under ``placement``, so the ``[frozen]`` table lists it.

``make eco2-route TOP_THREADS=12``, 12:42 to 13:21 UTC: the ECO stage's
whole detailed route took 33 min 37 s (peak 18.1 GB) and ended with no
violation or antenna. The final stage's first check read setup +12.3 ps
with no pin over the slew limit, so it ran no round: setup +12.3 ps (SS),
hold +8.4 ps (FF) and +15.9 ps (SS), 21,669 cells of the top. A scratch
OpenROAD session on ``final.odb`` with ``final.spef`` reads the new paths:

.. code-block:: text

   hresetn -> ahb_hreadyout, SS: arrival 158.0 ps, required 1250.0 ps (reset bound 2500 less the output delay), slack +1092.0
   register -> ahb_hreadyout through the gate: SS setup +944.8 ps, FF hold +104.8 ps
   hresetn -> u_fabric_reset RESETN pins, SS: 119.8 ps, slack +2395.2

Whole runs
----------

``signoff run signoff/rce_top_eco2.toml --record -j 7``, 13:30 to 14:16 UTC,
signoff 1.6d:

.. code-block:: text

   SIGNOFF FAIL rce_top_eco2 (not signed off): 26 passed; failed: rtl; open: ir, lvs, goals
   FAIL  rtl    3 of 6 items passed
         fail registers: 82 of 3766 registers' next states differ from the RTL: u_ahb.ahb_hrdata[0], ...
         fail resets: 1 of 3766 registers' resets and sets differ from the RTL: u_free.output_valid
         fail macros: 53 of 802 macro inputs differ from the RTL: u_sweep/rst_n, u_bank3/rst_n, u_bank2/rck_word[0], ...
   PASS  equiv  6 of 6 items passed (3741 of 3741 registers)
   PASS  frozen 8 of 8 items passed (1 added, 1 removed, 0 resized, 0 moved)
   PASS  drc    3 of 3 items passed

No register's logic changed: the netlist differs from the first ECO top's
by the one gate, which drives only the output buffer, and the RTL by the
port's OR. Runs of ``rtl`` alone (about a minute each) then placed the
fault in the check:

.. list-table::
   :header-rows: 1

   * - RTL
     - Netlist
     - ``rtl``
   * - first ECO
     - first ECO
     - pass, 6 of 6
   * - second ECO
     - second ECO
     - fail, the registers, resets and macros above
   * - first ECO
     - second ECO
     - fail, the same, and the output ``ahb_hreadyout``
   * - second ECO
     - first ECO
     - fail, the same, and the output ``ahb_hreadyout``
   * - second ECO, ``hresetn`` not a declared reset
     - second ECO
     - fail, the same
   * - second ECO, the OR written three other ways (inside the slave twice, under another wire name once)
     - second ECO
     - fail, the same (one also on the output)

The check trips wherever ``ahb_hreadyout`` is not a register's copy on one
side, on registers outside that port's logic (``part_rst_n``,
``u_free.output_valid``, ``bank_rck_word``). The item is on a ``tool:``
row (``rce_top_eco2:rtl``), and ``make eco2-rtl-delta`` stands in: it
proves every other point of the second ECO's RTL equal to the first's
(13,111 points, Yosys ``equiv_make``, ``equiv_simple`` and
``equiv_induct``, with the partitions, memories and clock gates cut out) and
the port equal to ``u_ahb.ahb_hreadyout`` OR NOT ``hresetn`` (three SAT
proofs), in 49 s. ``make eco2-rtl-delta-fault`` sees it fail on a port that
reads the synchronized reset and on a changed ``ahb_hresp`` reset.

``signoff run signoff/rce_top_eco2.toml -j 9`` again with the row, 14:17 to
14:58 UTC:

.. code-block:: text

   SIGNOFF OPEN rce_top_eco2 (not signed off): 27 passed; open: rtl, ir, lvs, goals;
   not applicable: antenna, rebuilt, faults
   PASS  record  18 of 18 items passed

Its figures equal the first run's, which ``record`` compared with the rows
that the first run wrote to ``runs/signoff.csv``.

Figures of the first run (``report.json``): setup +11.7 ps (func SS), hold
+7.3 ps (func FF), port skew 33.7 ps, clock-pin slew 29.1 ps (TT), power
249.4 mW, no router or deck violation. ``ir`` and ``lvs`` fail on their
``tool:`` rows as on the first ECO top (VDD 38.395%, VSS 58.966%; 1384
n-wells), and ``goals`` on the hot-count miss.

Flat timing and own checks
--------------------------

``make -k -j2 flat-timing FLAT_THREADS=3 CHECK_TOP=rce_top_eco2
FLAT_SDC_DIR=build/rce_top_eco2`` (``build/flat/summary.txt``):

.. code-block:: text

   mode   corner     setup  setup_tns      hold   hold_tns  crossing_setup  crossing_hold  unannotated  verdict
   func   slow        22.3        0.0      15.9        0.0            54.6           72.5            0  pass
   func   fast       283.4        0.0       7.3        0.0           283.4           23.2            0  pass
   shift  slow      4340.6        0.0      37.5        0.0          4532.9           73.9            0  pass
   shift  fast      4632.2        0.0      12.0        0.0          4722.9           23.2            0  pass

With the same ``CHECK_TOP``: ``floorplan-check``, ``slvt-check`` (top 0 of
21,669 cells SLVT), ``xprop-check`` (31 control outputs known after
reset), ``wells-check`` (1891 n-well regions, 10,312 taps, none without a
tap), ``scan-check`` (24 chains, 23,464 flops) and ``budget-freeze-check``
pass, and so does ``make eco2-rtl-delta``. Every deliberate fault target of
``make signoff``'s list, ``eco2-rtl-delta-fault`` among them, failed its
check as it must (``CHECK_STAGE=final``, 14:22 to 14:29 UTC).

``budget-check`` fails on 5 of 22 groups (bank ``clear`` out hold -5.4 ps,
sweep ``ep`` out hold -5.6 ps, sweep ``evt`` in setup -0.2 ps, sweep ``fre``
in setup -27.9 ps, sweep ``reg`` out hold -4.5 ps; the first ECO top: 4),
since the whole reroute moved the crossings by a few ps. ``ir-levels`` fails
as on the first ECO top (VDD 2.329%, VSS 11.440%), from the same
one-point partition loads.

CI
--

``.ci/run`` in a fresh clone with an empty HOME passed at d8cd830 in
33 min 56 s, beside the first whole run, and at 637939e, with the RTL delta
check and its faults, in 39 min.
