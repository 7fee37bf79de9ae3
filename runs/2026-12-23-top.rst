The top's first whole run, and a second top
===========================================

First whole run
---------------

The first routed top (``make top-route top-gds top-views`` at commit
89f1d92, recorded in ``2026-12-22-signoff.rst``) had its whole run with
``signoff run signoff/rce_top.toml -j 6`` on the committed configuration of
commit 925c8d0. It took 85 minutes, most of them in DRC over 156 of the
die's 777 windows, and was made without ``--record``::

    SIGNOFF FAIL rce_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, crossings, placement,
    grid, antenna, power, sdc, constrained, exceptions, levels; open: structure, macros, routing, ir, drc,
    lvs, clocks, electrical, record; not applicable: frozen, rebuilt, faults

Every failed check failed only on its own pending row, which the run found
passing: these rows are gone. Among them, ``gatesim`` ran all twelve bench
runs on the synthesized and the final netlist from every start, so the
throughput targets and the recheck bound hold on the top's netlist too, and
``mutants`` caught 96.7% and 90% (29 of 30, 18 of 20). The three survivors
cannot be seen at the ports (every recheck takes exactly 7 cycles, and the
third changes only register loads that nothing reads), as ``tb/README.rst``
explains. The bench's ``registers`` run now also checks ``RECHECK_MAX``
after a quiet stretch, which no survivor fails.

The open checks and what they found::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": free_data[30], free_data[31]
    fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: ahb_hsel and inst:u_bank2 at 175.950 0.060 um
    fail rule/M6.W.2: 282 of 'Max. vertical width of M6 : 640nm' at (151.50, 79.00) in rce_top, ...
    fail rule/M7.W.2: 425 of 'Max. horizontal width of M7 : 640nm' at (350.63, 97.33) in rce_top, ...
    fail wells: 1380 n-wells reach no tap (fill every row): 334.908,100.446 um, 243,100.446 um, ...
    fail shorts: 1 shorts: sweep_fre_data[30] to sweep_fre_data[31]
    fail drop/VDD: 30.908 % (at most 2), 216 mV at u_bank2 (87.966, 29.552)
    fail port_skew/func/SS/clk: 0.13306 ns (at most 0.0588), u_free.free_valid$_SDFF_PN0_/CLK at 0.5408, mean 0.4077
    fail slew/func/SS: 36 pins over; worst _23571_/A 0.4242 ns (at most 0.32)

- The unread inputs and constant outputs are those that the interface leaves
  unread or zero. They are now under ``[[allow]]`` with the interface's
  words, and the interface says that ``hburst`` and ``hprot`` are not read.
  ``signoff run --only lock,design,structure`` on the same database then
  passed every structure item (``note: unread inputs that are listed: 12``).
- The M6 and M7 markers sit on the pads of pdngen's supply via arrays, 14
  cuts across an M8 or M9 strap, whose M6 pads stand 1.5 um tall and whose
  M7 pads are 1.5 um wide. The final stage now narrows each such array to
  five cuts about its centre, so that every pad shrinks inside its outline.
- The wells item counts only the top cell's own taps. ``scripts/wells.py``
  reads the same GDS with the partitions' taps counted as well and finds
  1,703 n-well regions, none without a tap, and 1,415 untied ones with only
  the top cell's taps, at the same places that the check lists. ``make
  wells-check`` now stands in for the item (``tool:`` row).
- The short joins two top nets that nothing reads, which the sweep drives
  from one tie cell. The final stage now removes partition outputs that
  drive nothing.
- The ir check puts each partition's power on one node at the partition's
  centre: ``ir/VDD.voltage.csv`` has one M1 row for each partition, and the
  worst drops lie on them (216 mV at ``u_bank2``, 315 mV of VSS at
  ``u_bank3``). A bank's 82 mA then meets the grid at one point, not at its
  M6 pins (``tool:`` row). ``make ir-levels`` now reads the top's own cells
  from the same map, and fails with VDD 2.746% and VSS 6.766% against the
  top's 2.0%; those cells sit where the point loads' current passes, so the
  figures are not the design's either.
- The slew misses sit on long nets of wire buffers that repair placed at
  global route, which the extraction reads slower. The route stage's ECO now
  runs ``repair_design`` on the extracted wires before the hold repair.
- The port skew comes from the top's own tree, which reaches the free
  buffer's registers at the east end about 90 ps after the ingress registers
  at the west end (a group mean of 494 ps against 403 ps at SS). This is not
  addressed yet.

The macros check found no ``rce_bank_slow.lib`` because the partitions'
views were being rewritten (with the same content) while it ran. Run again
alone (``signoff run --only macros``), it passed every item but its stale
pending row, which is gone.

Flat timing on the first top
----------------------------

``make -j4 flat-timing FLAT_THREADS=2`` on the first top reads every SPEF
with no net unannotated::

    mode   corner     setup  setup_tns      hold   hold_tns  crossing_setup  crossing_hold  unannotated  verdict
    func   slow       -40.1     -629.3     -13.5      -74.8            13.3          -13.5            0  FAIL
    func   fast       249.4        0.0     -55.8    -4162.4           249.4          -55.8            0  FAIL
    shift  slow      4258.5        0.0      33.0        0.0          4529.7           33.0            0  pass
    shift  fast      4611.7        0.0     -24.2     -380.2          4721.7          -24.2            0  FAIL

The worst setup path runs from the ``free_ready`` port into
``u_free.output_entry``, and the worst hold path from a bank link register
into ``u_bank0/upd_delta_q``. The flat clock arrivals give the cause. At SS
the top's core-clock registers have a mean of 438.6 ps and the banks'
clock pins of registers and gates 511 to 536 ps.
The banks' four clock pins shared one BUFx16f over 88 fF, most of it the
wires from each pin to the bank's root buffer, which the view's 4.5 fF pin
capacitance leaves out. From that buffer through a bank's root buffer flat
timing reads 104 ps, where the root buffer alone takes 17 ps in the bank's
own run. The view's insertion delay (185.9 ps, the mean of its shortest and
longest clock tree path) is right for a sharp edge: in a session of the
bank alone, with no driver on ``clk``, ``mean_clock_arrival`` reads 179.3 ps.

Each functional session now writes the ports' delays outside the
partitions, which ``doc/budgets.rst`` keeps as the first figures. They are
not taken as the new budgets, since they carry the late partition clock.

Second top
----------

The second top keeps the first one's placement and changes what follows:

- Each partition clock pin gets a buffer of its own outside it, driven from
  the bank or sweep buffer on the tap net. At the clock tree stage the
  partitions' registers came -4.5 to -6.8 ps (banks) and +4.2 ps (sweep)
  from the top's mean of 453.1 ps.
- The south pin group moves 0.48 um along its edge once the cells are
  placed, clearing ``u_bank2``. Moving the pins before placement (a 0.5 um
  gap in ``pins.tcl``) reshuffled the placement instead: ten of the 32
  ``cmd_count`` registers went 180 um east, and the global route stage
  stopped at its gate::

      worst setup slack   -579.2 ps (slow)
      worst hold slack    -249.1 ps (fast), -217.6 ps (slow)

  A fence for the counter's registers made the global placer diverge
  (GPL-0307), so the pins are moved after placement instead.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF / SS (ps)
     - Cells of the top
   * - clock tree
     - +3.0
     - +15.9 / +35.4
     - 21,933
   * - global route
     - +3.5
     - -26.9 / +8.5
     - 21,949
   * - route, before ECO
     - +7.2
     - -57.4 / -8.6
     - 21,949

Detailed routing ended with no marker. The ECO then repaired 29 slew misses
(21 buffers) and added 49 hold buffers, and its detailed route stopped in its
third pass::

    [ERROR DRT-1231] Pin g_bank\[3\].u_link.upd_index\[2\]$_DFF_P_/D does not have access point

A second attempt, on the saved ``route_before_eco.odb``, first cleared the
detailed wires of every signal net of a cell within 1.5 um of a new or moved
cell (824 cells, 3,208 nets) and kept their guides. It stopped at the same
pin in the same pass, and the clearing was taken out again. A rerun of the
ECO's repair steps alone shows no new or moved cell within 2 um of that
register, so the access points are most likely blocked by other nets' wires
over the pin once the hold repair changes its ``D`` net. The second top therefore has no routed database after its ECO,
and no final stage, GDS or sign-off run.
