Nechako-RCE interface
=====================

Nechako-RCE counts the routes that reference each of 16,384 next-hop objects
and returns an object's ID once its count has fallen to zero and every packet
that might still hold its pointer has left the forwarding pipeline. Software
sends route updates as commands of up to four signed deltas, the forwarding
pipeline reports the packets it stamps and retires on the epoch port, and the
engine returns freed IDs on the free port. Configuration and status use
AHB-Lite. This document gives what is seen at the ports and registers, which
is everything a testbench needs.

Everything is synchronous to ``clk`` except the AHB-Lite port, which runs on
``hclk``. All ``clk`` ports are sampled and driven on the rising edge.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asserted low asynchronously, released through a synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, asserted low asynchronously, released through a synchronizer
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - route command valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - route command ready, driven by a register ANDed with the synchronized
       core reset
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - route command, four lanes
   * - ``ep_stamp_valid``
     - in
     - 2
     - ``clk``
     - one bit per stamp slot, valid only
   * - ``ep_stamp_epoch``
     - in
     - 6
     - ``clk``
     - epoch tag of stamp slot ``i`` in bits ``3i+2:3i``
   * - ``ep_retire_valid``
     - in
     - 2
     - ``clk``
     - one bit per retire slot, valid only
   * - ``ep_retire_epoch``
     - in
     - 6
     - ``clk``
     - epoch tag of retire slot ``i`` in bits ``3i+2:3i``
   * - ``ep_current``
     - out
     - 3
     - ``clk``
     - current epoch tag, driven by a register
   * - ``free_valid``
     - out
     - 1
     - ``clk``
     - freed ID valid, driven by a register ANDed with the synchronized core
       reset
   * - ``free_data``
     - out
     - 32
     - ``clk``
     - freed ID and its tag
   * - ``free_ready``
     - in
     - 1
     - ``clk``
     - the consumer takes the freed ID
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers during scan, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     -
     - scan chains (see Scan)

Route commands
--------------

A command is transferred on an edge where ``cmd_valid`` and ``cmd_ready`` are
both high. ``cmd_data`` holds four lanes. Lane ``i`` is
``cmd_data[32*i+31:32*i]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - lane valid
   * - 30
     - reserved, must be zero (ignored)
   * - 29:16
     - object ID
   * - 15:0
     - signed delta (two's complement)

Lanes apply in order 0 to 3, so two lanes of one command on one ID give the
same count as two commands in that order. A command with no valid lane is
accepted and counted but changes nothing.

Each accepted command gets a sequence number, counted from 0 at the end of a
core reset and kept modulo 2^16. The first command accepted after reset is
number 0. Software keeps the same count, and for each ID remembers the number
of the last command that had a valid lane with a nonzero delta on it.

``cmd_ready`` is low while the core is in reset or clearing its memories (see
Resets). Clearing ends 264 cycles after ``rst_n`` rises. ``cmd_ready`` is also
low while any internal buffer could not take another command. It falls within
two cycles once the command count is 2^15 - 67 ahead of the tag of a free
waiting in the engine, so no command is taken once the count is 2^15 - 65
ahead of that tag. It does not depend combinationally on ``cmd_valid``.

Counts
------

Each ID has a 15-bit count, 0 to 32,767, and the engine applies each delta in
order:

.. list-table::
   :header-rows: 1

   * - Case
     - New count
     - Reported
   * - count + delta within 0 .. 32,766
     - count + delta
     - a zero crossing if the old count was nonzero and the new one is zero
   * - count + delta below zero (underflow)
     - 0
     - underflow counted, with the first offending ID; a zero crossing if the
       old count was nonzero
   * - count + delta above 32,766, or exactly 32,767 (saturation)
     - 32,767
     - saturation counted, with the first offending ID
   * - old count is 32,767 (saturated)
     - 32,767
     - nothing; the delta is ignored
   * - the stored word has bad parity and the delta is nonzero
     - 32,767
     - parity error counted, with the first offending ID; the delta is dropped

A count of 32,767 is saturated and sticky. It never changes again and is
never freed until software rewrites it through the indirect count access or
the core is reset. A delta of zero changes nothing and reports nothing, even on
a word with bad parity.

Each count is stored with an even parity bit as one 16-bit word: bits 14:0 are
the count and bit 15 makes the number of ones in the word even. All counts are
zero after a core reset.

Reclamation
-----------

A zero crossing makes the ID a candidate, unless it is already one. A
candidate is stamped with the current epoch and waits until that epoch has
drained. The engine then rereads the count (a recheck). The ID is freed when
the count reads zero with good parity and no update or zero event of that ID
is still on its way through the engine. A count read nonzero or with bad parity
drops the candidate. If an update or zero event is still on its way, the
candidate is queued again with the current epoch. An ID that falls to zero
again while it is a candidate is kept, and it then waits for the newer epoch
before it is rechecked.

Every zero crossing leads to exactly one free of that ID, unless the count
becomes nonzero again before the recheck, in which case the next zero crossing
does. No ID is freed while its count is nonzero, and no ID is freed twice
without a zero crossing between the two frees.

Epochs
------

The epoch tag is 3 bits. The forwarding pipeline stamps each packet with
``ep_current`` when the packet reads a next-hop pointer and reports the stamp,
and reports the packet's tag again when it leaves (a retire). Up to two stamps
and two retires arrive in one cycle, each as a valid bit and a tag. The port
has no ready and every reported slot is counted. The engine keeps one 16-bit
in-flight counter for each tag. A retire against a counter that is zero leaves
it at zero and is counted.

``ep_current`` advances from ``e`` to ``e+1`` (modulo 8) once every
``EPOCH_INTERVAL`` cycles, provided that tag ``e+1`` is idle: its in-flight
counter is zero, its grace (below) is over, and no candidate or refresh entry
carries that tag. Otherwise the advance waits for the next interval.

Epoch ``e`` is drained when all of the following hold:

* ``e`` is not current,
* the settle time after the last core reset has ended,
* for ``e`` and for every older tag (from ``ep_current + 1`` round to ``e``),
  the in-flight counter is zero and ``GRACE`` cycles have passed since the
  engine advanced away from that tag.

A tag that has not been current since the last core reset is idle, and its
grace is over. The engine advances a cycle before ``ep_current`` shows the new
tag, and it counts a stamp two ``clk`` edges after the port takes it. A tag can
therefore read drained in ``EPOCH_STATUS`` up to three cycles before ``GRACE``
cycles have passed at the port, while a stamp of that tag is still on its way.
No free is early, because a candidate takes its epoch many cycles after its
zero crossing is accepted.

``GRACE`` covers the time for a new ``ep_current`` to reach the forwarding
pipeline and for its stamps to come back. It must be set to at least that
round trip, measured from ``ep_current`` changing at the port to the arrival at
the port of the last stamp with the old tag.

After a core reset ``ep_current`` is 0 and stays 0 for ``SETTLE`` cycles,
counted from the rise of ``rst_n`` with clearing included, and no epoch is
drained meanwhile. ``SETTLE`` must be at least the longest time a packet stays
in the forwarding pipeline, so that every packet stamped before the reset has
left by then. The epoch then advances to 1, and ``ep_current`` shows 1
``SETTLE`` + 6 cycles after ``rst_n`` rises. Tag 0's grace after that advance
is ``GRACE`` + ``SETTLE`` cycles instead of ``GRACE``, because retires of
packets stamped before the reset may have cancelled stamps made after it, so
its counter cannot be trusted until then. Meanwhile tag 0 holds back the
drain of every newer tag, as any tag in its grace does.

Free port
---------

A freed ID is transferred on an edge where ``free_valid`` and ``free_ready``
are both high. ``free_valid`` stays high and ``free_data`` stays stable until
the transfer or a core reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - zero
   * - 29:14
     - tag ``S``: the command sequence number when the recheck was issued
   * - 13:0
     - freed ID

A free with tag ``S`` reflects every update of the commands numbered below
``S``. Software keeps its own command count ``N`` without wrapping, and
widens the tag to the full count as ``T = N - ((N - S) mod 2^16)``, where
``N`` is the count of commands accepted up to the edge that takes the free.
It discards a free of ID ``x`` when its last command with a nonzero delta on
``x`` has full number ``n >= T``, because that command may have been applied
after the recheck read zero. A later zero crossing then frees ``x`` again. The
widening is exact because ``cmd_ready`` keeps the count of accepted commands
within 2^15 - 65 of the tag of a waiting free (see Route commands), far inside
the 2^16 that the widening needs. Comparing the 16-bit numbers directly is
wrong when the last command on ``x`` is more than 2^15 commands older than the
tag.

Frees leave in the order in which their rechecks were issued, so their tags
never decrease. While ``free_ready`` is low, frees wait in the engine and the
reclamation stalls behind them, and eventually ``cmd_ready`` falls.

Registers
---------

Registers are 32 bits wide and read through AHB-Lite. Only word accesses
(``hsize`` = 2, address bits 1:0 zero) are supported. Other sizes, unmapped
addresses and accesses to core registers while the core is in reset or
clearing complete with an ERROR response (two cycles, as AHB-Lite requires).
Addresses in a block's window that hold no register answer OKAY, read as zero
and ignore writes. Only 0x600 - 0xFFF is unmapped. Writes to read-only
registers are ignored. Fields not listed read as zero.
Bursts are taken as single transfers, so ``hburst`` is not read, and every
``hprot`` level is granted, so ``hprot`` is not read either. ``htrans[1]``
alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY).

Fabric registers answer with no wait state. Core registers are reached
through a four-phase handshake into the ``clk`` domain. At the nominal clocks
a core register answers after at most 10 wait states, and one of the top's own
after at most 8.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Block
   * - 0x000 - 0x0FF
     - top (0x000 and 0x004 in the fabric domain, the rest in the core domain)
   * - 0x100 - 0x1FF
     - bank 0
   * - 0x200 - 0x2FF
     - bank 1
   * - 0x300 - 0x3FF
     - bank 2
   * - 0x400 - 0x4FF
     - bank 3
   * - 0x500 - 0x5FF
     - sweep
   * - 0x600 - 0xFFF
     - unmapped (ERROR)

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52434501
     - identification
   * - 0x004
     - ``FABRIC_STATUS``
     - RO
     - 0
     - bit 0: core ready (out of reset and cleared), synchronized into ``hclk``
   * - 0x010
     - ``CMD_COUNT``
     - RO
     - 0
     - commands accepted since core reset; bits 15:0 are the next sequence
       number
   * - 0x014
     - ``LANE_COUNT``
     - RO
     - 0
     - valid lanes accepted since core reset
   * - 0x018
     - ``STALL_COUNT``
     - RO, write clears
     - 0
     - cycles with ``cmd_valid`` high and ``cmd_ready`` low
   * - 0x020
     - ``IND_CONTROL``
     - RW
     - 0
     - bits 13:0 ID, bits 17:16 operation (1 read, 2 write); a write with
       operation 1 or 2 starts an access unless one is in progress
   * - 0x024
     - ``IND_WDATA``
     - RW
     - 0
     - bits 15:0 the raw word to write, parity bit 15 included
   * - 0x028
     - ``IND_STATUS``
     - RO
     - 0
     - bit 0 in progress, bit 1 done, bit 2 busy (not performed, retry),
       bits 31:16 the word as read (for a write, the word before it)

.. list-table:: Bank registers (offsets within each bank's window)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``UNDERFLOW_COUNT``
     - RO, write clears this and ``UNDERFLOW_FIRST``
     - underflows
   * - 0x04
     - ``UNDERFLOW_FIRST``
     - RO
     - bit 31 valid, bits 13:0 the first ID that underflowed
   * - 0x08
     - ``SATURATE_COUNT``
     - RO, write clears this and ``SATURATE_FIRST``
     - updates that saturated a count
   * - 0x0C
     - ``SATURATE_FIRST``
     - RO
     - bit 31 valid, bits 13:0 the first ID that saturated
   * - 0x10
     - ``PARITY_COUNT``
     - RO, write clears this and ``PARITY_FIRST``
     - parity errors found by updates
   * - 0x14
     - ``PARITY_FIRST``
     - RO
     - bit 31 valid, bits 13:0 the first ID with a parity error
   * - 0x18
     - ``ZERO_COUNT``
     - RO, write clears
     - zero crossings reported
   * - 0x1C
     - ``UPDATE_COUNT``
     - RO, write clears
     - deltas applied (all valid lanes that reached the bank)

A ``*_FIRST`` register holds the first report after reset or its clear, in the
order in which the sub-banks apply updates. Of reports in one cycle it takes
the one from the lowest-numbered sub-bank (ID bits 4:2). Updates in one
sub-bank are applied in command and lane order, but each sub-bank applies its
own independently, so where the reports come from different sub-banks the ID
held can be any of theirs.

.. list-table:: Sweep registers (offsets within the sweep's window)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``EPOCH_INTERVAL``
     - RW
     - 256
     - bits 15:0, cycles between epoch advances (0 is taken as 1)
   * - 0x04
     - ``GRACE``
     - RW
     - 64
     - bits 15:0, cycles. A grace already running keeps the value it started
       with.
   * - 0x08
     - ``SETTLE``
     - RW
     - 1024
     - bits 15:0, cycles counted from the rise of ``rst_n``, clearing included
       (see Epochs). A write takes effect while settle is running, and a value
       below the cycles already counted ends the settle at once.
   * - 0x0C
     - ``EPOCH_STATUS``
     - RO
     - 0
     - bits 2:0 current epoch, bits 15:8 drained tags, bit 16 settle running
   * - 0x10
     - ``RECHECK_MAX``
     - RO, write clears
     - 0
     - bits 7:0, the longest recheck round trip in cycles, from the recheck
       leaving the sweep to its answer arriving there
   * - 0x14
     - ``FREE_COUNT``
     - RO
     - 0
     - IDs freed
   * - 0x18
     - ``CANDIDATE_COUNT``
     - RO
     - 0
     - candidates queued from zero events
   * - 0x1C
     - ``REQUEUE_COUNT``
     - RO
     - 0
     - candidates queued again (pending answer or refresh)
   * - 0x20
     - ``DUPLICATE_COUNT``
     - RO
     - 0
     - zero events for IDs already pending
   * - 0x24
     - ``DROP_COUNT``
     - RO
     - 0
     - candidates dropped because the count read nonzero or with bad parity
   * - 0x28
     - ``RETIRE_UNDERFLOW_COUNT``
     - RO
     - 0
     - retires against a zero in-flight counter
   * - 0x2C
     - ``QUEUE_LEVEL``
     - RO
     - 0
     - bits 9:0, candidates held (queue and recheck window)
   * - 0x30
     - ``REFRESH_LEVEL``
     - RO
     - 0
     - bits 6:0, refresh entries held
   * - 0x40 - 0x5C
     - ``INFLIGHT0`` - ``INFLIGHT7``
     - RO
     - 0
     - bits 15:0, the in-flight counter of each tag

Indirect count access
---------------------

Software reads or writes one count word by ID. It writes ``IND_WDATA`` (for a
write), then ``IND_CONTROL`` with the ID and the operation, and polls
``IND_STATUS`` until bit 1 is set. The access travels like a recheck. If an
update of that ID is still on its way through the engine, or a zero event of
it is still in its bank, the access is not performed and ``IND_STATUS`` shows
busy; software retries. A write stores the raw word, parity included, so a
parity error can be injected. A write never reports a zero crossing.

Before writing a count, software stops sending updates of that ID and keeps
them stopped until the access is done. A write that was answered busy wrote
nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two lanes of one command, or lanes of successive commands, on one ID
     - applied in lane and command order; each update that takes the count from
       nonzero to zero reports a zero crossing
   * - an update and a recheck of one count
     - a recheck issued after the update was accepted sees it, either in the
       count or as an update still on its way (then the candidate is queued
       again); an update accepted after the recheck was issued may or may not
       be seen, which the free's tag tells software
   * - an indirect access and an update of one ID
     - an update accepted before the access started makes it busy; software
       sends no update of that ID during the access
   * - an indirect write and a recheck of one ID
     - a recheck can read the count before the write, so a free of that ID may
       reflect the count from before the write
   * - a zero event and a recheck answer of one ID
     - the event is seen either by the bank (queued again) or by the sweep
       (queued again, or refreshed with the newer epoch); the ID is freed only
       when no zero event of it is on its way
   * - a zero event and a free of one ID
     - a zero event that reaches the sweep after the recheck answer made the
       free sees the ID as not pending and makes a new candidate
   * - a stamp and a retire of one tag in one cycle
     - both are counted; the counter changes by their difference
   * - an AHB access and a core reset
     - an access to a core register that is in progress when the core enters
       reset, or that starts while it is in reset or clearing, completes with
       ERROR; a write in progress may or may not have taken effect
   * - an AHB access and a fabric reset
     - the access is abandoned; a write in progress may or may not take effect
       in the core

Resets
------

``rst_n`` resets the core domain alone. A core reset must hold ``rst_n`` low
across at least one rising ``clk`` edge. All counts, the pending bitmap, the
candidate queue, the refresh table, the in-flight counters, the statistics and
all core registers are cleared, and ``ep_current`` returns to 0.
``cmd_ready`` and ``free_valid`` are low from the fall of ``rst_n`` until
clearing is over, so no command or free is transferred at the first ``clk``
edge of a core reset. Stamp and retire slots are lost while ``rst_n`` is low
and at the first two rising ``clk`` edges after it rises. Every slot from the
third edge on is counted, clearing included. Fabric registers keep working and
``FABRIC_STATUS`` shows the core as not ready.

``hresetn`` resets the fabric domain alone. The core keeps running, with its
counts, candidates and registers intact, and the register handshake returns to
idle on both sides. ``ahb_hreadyout`` is high while ``hresetn`` is low. AHB
accesses are accepted again from the first cycle after ``hresetn`` rises.

No port accepts a transfer while the logic behind it is in reset or clearing.

Scan
----

With ``scan_en`` and ``test_mode`` high, both clocks run at 100 MHz and the 24
chains shift. Each chain stays in one clock domain. Chains 0 to 2 are the
top's ``clk`` registers, chain 3 the top's ``hclk`` registers, chains 4 to 19
the banks' (four a bank, bank 0 first) and chains 20 to 23 the sweep's. The
ASAP7 scan flops have an inverting output, so a chain can invert data between
``scan_in`` and ``scan_out``. In functional operation ``scan_en`` and
``test_mode`` are 0.

Partition ports
---------------

Every partition port is registered on both sides, with no logic between the
pin and its flop. The top has exactly one register between a partition's pin
and another partition's pin on the zero-event and recheck-answer paths, so
these two paths take the same number of cycles.

Bank (``rce_bank``), one per bank ``b``. A bank-local index is ``id[13:2]``
(12 bits), whose bits 2:0 select the sub-bank.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, active low, from a top register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``upd_valid``, ``upd_index``, ``upd_delta``
     - in
     - 2, 24, 32
     - up to two deltas a cycle, lane ``i`` at ``upd_index[12i+11:12i]`` and
       ``upd_delta[16i+15:16i]``; lane 0 is older
   * - ``upd_credit``
     - out
     - 8
     - one pulse per delta taken from sub-bank ``s``'s queue (or issued past
       it); the top starts each credit counter at ``SUBBANK_QUEUE_DEPTH``
   * - ``rck_valid``, ``rck_op``, ``rck_index``, ``rck_word``, ``rck_busy``
     - in
     - 1, 2, 12, 16, 1
     - a recheck (op 0), indirect read (1) or write (2), at most one a cycle,
       always taken; ``rck_busy`` is the top's compare result
   * - ``ans_valid``, ``ans_op``, ``ans_index``, ``ans_word``, ``ans_busy``,
       ``ans_zero``
     - out
     - 1, 2, 12, 16, 1, 1
     - the answer, in request order; ``ans_word`` is the word as read,
       ``ans_busy`` is ``rck_busy`` or the bank's own compare,
       ``ans_zero`` is a count of zero with good parity
   * - ``evt_valid``, ``evt_index``
     - out
     - 1, 12
     - one zero event a cycle
   * - ``evt_credit``
     - in
     - 1
     - one pulse per event taken from the sweep's intake FIFO; the bank starts
       with ``EVENT_CREDITS`` (8)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 32
     - register request, one cycle, word address within the window
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - one cycle, one answer per request
   * - ``clear_done``
     - out
     - 1
     - high once the counts have been cleared after reset

Sweep (``rce_sweep``). Lane ``b`` of each bus belongs to bank ``b``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - as the bank
     -
     -
   * - ``evt_valid``, ``evt_index``
     - in
     - 4, 48
     - zero events, bank ``b`` at ``evt_index[12b+11:12b]``
   * - ``evt_credit``
     - out
     - 4
     - one pulse per event taken from intake FIFO ``b``
   * - ``rck_valid``, ``rck_index``
     - out
     - 4, 48
     - rechecks, at most one outstanding per bank
   * - ``ans_valid``, ``ans_index``, ``ans_busy``, ``ans_zero``, ``ans_seq``
     - in
     - 4, 48, 4, 4, 64
     - recheck answers with the tag captured by the top,
       ``ans_seq[16b+15:16b]``
   * - ``ep_stamp_valid``, ``ep_stamp_epoch``, ``ep_retire_valid``,
       ``ep_retire_epoch``
     - in
     - 2, 6, 2, 6
     - the epoch port, registered once in the top
   * - ``ep_current``
     - out
     - 3
     - current epoch, registered again in the top
   * - ``fre_valid``, ``fre_data``
     - out
     - 1, 32
     - freed IDs toward the top's free output buffer, in the ``free_data``
       format
   * - ``fre_credit``
     - in
     - 1
     - one pulse per entry that leaves the top's free output buffer; the sweep
       starts with ``FREE_CREDITS`` (4)
   * - ``reg_req`` ... ``reg_rdata``
     - as the bank
     -
     -
   * - ``clear_done``
     - out
     - 1
     - high once the bitmap has been cleared after reset
