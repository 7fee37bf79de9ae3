The third top, channel rows, and the partitions' tie fix
========================================================

Third top at global route
-------------------------

The third top (the second top's placement, with the clock tree stage's
port-register chains of commit fe8fa20) stopped at the grt stage's own gate::

    worst setup slack   -145.1 ps (slow)
    worst hold slack    -3.2 ps (fast), 8.8 ps (slow)

Its first global route had read -16.9 ps. The worst path after repair ran
through a wire buffer's net of 3.8 fF with 347 ps of delay behind it, on the
incremental global route that followed ``repair_design`` and legalization.
A whole global route of the same database (a scratch session on
``grt_unmet.odb``) read -2.8 ps setup at SS, with no overflow. The grt stage
now ends with a whole global route, and the ECOs of the route and final
stages take their guides from one (commit ce512fa). The stage then passed
its gate::

    worst setup slack   -2.8 ps (slow)
    total negative      -5.5 ps (slow)
    worst hold slack    -2.7 ps (fast), 15.3 ps (slow)

with 0 overflow (M2 23.1%, M3 17.4%, M4 19.5% used) and 13 pins over the
0.32 ns slew limit at SS on the global route's parasitics, the worst
0.535 ns (``_23532_/A``), on the long nets that cross the spine to the free
buffer.

Third top, detailed route
-------------------------

``make top-route TOP_THREADS=8``: the main detailed route reached 0 markers
(6,865 after the first pass, 832 after the second). The route stage's ECO
read the extracted wires first (``eco_before``)::

    worst setup slack   -67.0 ps (slow)
    worst hold slack    -8.2 ps (fast), 6.9 ps (slow)

The worst path is ``u_ingress.cmd_count[4]`` to ``u_free.wrap_stall``. Its
capture clock arrives at 330.2 ps and its launch clock at 424.4 ps, since
the port-register chains now clock the free buffer's registers early, and
one AO221 input at the end of a 58.9 fF net takes 246.7 ps: the net
crosses the channel beside the sweep, which has no rows for a repeater.
The ECO repaired 26 slew misses (18 buffers) and 90 hold endpoints (87
buffers). The run was stopped during the ECO's detailed route: the next top
changes the floorplan (below), and this one could not have reached a whole
sign-off run within the session. ``build/rce_top/route_before_eco.odb``
keeps its main route.

Rows in the channels
--------------------

The plan gives the channels between partitions to wires and repeaters. The
top's floorplan had taken their rows out, so repair and the clock tree
could put no buffer along the nets that cross them. The floorplan now keeps
the rows and puts a soft placement blockage over each channel, which keeps
the global placer's logic out and lets repair and the legalizer use the
rows. Rows within 1.08 um of the die's north and south edges lose their
part in the channels between the banks: a rail on the die edge lost its
vias and the power grid stage stopped (PSM-0069, VSS unconnected).

A trial top in a build folder of its own (the second top's netlist and
partition views, ``make top-grt TOP_THREADS=4``, then 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second top
     - With channel rows
   * - Placed setup, ideal clocks (ps)
     - +31.3
     - +43.2
   * - Placed hold, ideal clocks (ps)
     - +40.5
     - +40.8
   * - Port registers' spread at the tree stage, before chains (ps)
     - 131.8
     - 174.6
   * - Same, after chains (ps)
     - 25.7
     - 28.9
   * - Setup / hold after the tree stage's repair (ps)
     - +27.2 / +15.9
     - +25.8 / +16.0
   * - Setup at global route, SS (ps)
     - -2.8 (third top)
     - -4.4
   * - Hold at global route, FF (ps)
     - -2.7 (third top)
     - -10.9
   * - Pins over the slew limit at global route
     - 13, worst 0.535 ns (third top)
     - 0
   * - Overflow
     - 0
     - 0

With the rows, the worst setup path at global route is an input port's
(``cmd_data[112]`` to ``u_ingress.cmd_ready``); the spine crossing to
``u_free.wrap_stall`` is no longer among the worst. The trial stops at global
route: it has the second top's partition views, which the partitions'
rebuild below replaces. Its tree stage took about an hour on 8 threads,
most of it in the port-register chains' search, which times the whole top
again for every candidate tree net.

Placed, the channels held 159 buffers, 6 inverters, 5 scan flops, 4 other
logic cells and 1,138 tap cells.

Supply stacks of five cuts
--------------------------

The 282 M6.W.2 markers of the second top's whole run are the M6 pads of the
supply stacks from the M5 straps to the M8 straps: pdngen builds those with
14 cuts across an M8 strap, so the pad stands 1.536 um tall where the deck
allows 640 nm of vertical M6 (``M6.W.2 : Max. vertical width of M6``). The
final stage narrowed those arrays in the database (the final database holds
only their five-cut copies), but the GDS still held the tall pads; why the
stream kept them was not found. The power grid stage now gives every connection above M5
``-max_rows 5 -max_columns 5``. In a scratch run of the stage on the trial
top, the widest vertical M6 pad is 0.51 um and the widest M7 pad across its
strap 0.51 um (it was 1.514 um on the partitions' stacks), and both supplies
are connected. No routed top has it yet.

Partitions rebuilt with a driver for each output
------------------------------------------------

The short between ``u_sweep/fre_data[30]`` and ``fre_data[31]`` in the top's
LVS came from the partition flow: synthesis buffers each output from its
driver, and ``remove_buffers`` at the start of placement then left both
outputs on the one tie cell's net. The placement stage now gives every
further output port on a net a driver of its own (commit a2b4bf2). Both
partitions were rebuilt from synthesis (``make -j2 bank-views sweep-views
bank-gds sweep-gds PARTITION_THREADS=4``) in a build folder of their own:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rce_bank``
     - ``rce_sweep``
   * - Output ports given their own driver
     - 3 (scan outputs)
     - 5 (scan outputs, ``fre_data[30]``, ``fre_data[31]``)
   * - Setup, func, SS, final stage (ps)
     - +83.7
     - +201.1
   * - Hold, func, FF, final stage (ps)
     - +11.4
     - +13.9
   * - Cells
     - 26,385
     - 23,240

The bank's tree stage first stopped: repair had put a buffer between a flop
and the next one's scan input, and the chain reordering could not follow
it. ``scan_successor`` now follows such a buffer.

Their whole runs at a2b4bf2 (``signoff run signoff/LEVEL.toml --record``,
-j 3 and -j 4) both failed::

    SIGNOFF FAIL rce_bank (not signed off): 26 passed; failed: electrical; ...
            fail slew/func/SS: 6 pins over; worst place3410/A 0.331 ns (at most 0.32), _25166_/A1 0.3286 ns (at most 0.32)
            fail slew/shift/SS: 6 pins over; worst place3410/A 0.331 ns (at most 0.32), _25166_/A1 0.3286 ns (at most 0.32)
    SIGNOFF FAIL rce_sweep (not signed off): 25 passed; failed: structure, electrical; ...
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": fre_data[30]
            fail listed: 1 [[allow]] names that match no finding: constant_output fre_data[30]
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

Both sweep failures came from commit a2b4bf2 itself:

- The netlist writer joins a port to the net of its name. The tie's net
  kept the name ``fre_data[30]`` when the port moved to a new net, so the
  netlist gave ``fre_data[30]`` two drivers.
- Following buffers in ``scan_successor`` also passed the scan input's
  port buffer, so chain 3's first flop took ``scan_in[3]`` directly.

Commit 1d28e29 names each moved port's net after the port, and looks up a
chain's head without following buffers. Its message counts the
``scan_in[3]`` miss for both partitions; it was the sweep's alone, and the
bank's miss was slew. With the fix, the sweep's placement stage shows
``fre_data[30]`` and ``fre_data[31]`` each on a net of its own name with a
tie cell of its own. The bank's tree stage shows each ``scan_in`` port
driving its port buffer alone and no buffer without a load. The rest of the
rebuild (routing and both whole runs) did not fit in the session. The
figures these two runs wrote to ``runs/signoff.csv`` were not kept, since
they judge a build that the fix replaces. The partitions' last recorded
whole runs are still those of ``2026-12-22-signoff.rst`` (SIGNOFF PASS).
The bank's 6 slew pins are new in this rebuild and are not explained yet.

Rebudget trial
--------------

A trial set the partitions' port budgets from the second flat timing (each
group's latest figure at SS plus 25 ps, earliest at FF less 25 ps) and
rebuilt both partitions. The sweep's tree stage stopped in its hold repair::

    [INFO RSZ-0046] Found 2391 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4332 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The trial was not kept; ``doc/budgets.rst`` ("A trial of the second
figures") gives the reasons.

Landing checks
--------------

``.ci/run`` on commit ee51b6f, in a fresh clone with an empty build folder
and an empty HOME, ended with status 0 in about 48 minutes. Its FAIL lines
are those of the deliberate-fault checks, each followed by its "as it must"
line (floorplan, SLVT share, four-state reset, scan shift). It builds the
partitions and the top to placement only, so it ran the new output-driver
code of the placement stage but not the tree stage's chain change.
