Interface of the lsu block
==========================

The ``lsu`` block is the L1 data cache and load-store unit of one in-order core. It holds 32 KiB in 4 ways of 128
sets with 64-byte lines, writes through to the L2 and does not allocate on a write miss. The core reaches it through
two load pipes, one store port and a queue of uncommitted loads. Stores gather by 32-byte block in a 16-entry buffer
that drains to the L2 in program order. The L2 refills lines, takes the drained writes and invalidates lines that
other cores write. An APB slave holds the configuration and status, and a droop and temperature sensor raises an
alarm for the cluster.

This document gives what you can see at the ports and registers. It is written for you if you verify the block or
connect it, and every rule that the testbench checks is stated here once.

Conventions
-----------

Every port except ``pclk``, ``presetn``, the APB ports and ``scan_in[8]`` belongs to the ``clk`` domain. Inputs are sampled and outputs change
at the rising edge of ``clk``. Cycle numbers in this document count ``clk`` cycles. A transfer on a valid and ready
pair takes place in a cycle in which both are 1, and that cycle is called the cycle of acceptance. Once the block
raises one of its own valid outputs (``l2_req_valid``), it holds it and the payload unchanged until the transfer
takes place. The block does not need its partner to hold a request that has not been accepted.

Payload outputs carry no meaning in a cycle in which their valid is 0, unless a rule below says otherwise. Byte ``i``
of a data bus sits in bits ``[8i+7:8i]``, and mask bit ``i`` belongs to byte ``i``.

Core interface
--------------

The core ports sit on the south edge. Requests use valid and ready. Responses and the replay notice have no ready,
because the core always takes them.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 58

   * - port
     - dir
     - width
     - meaning
   * - ``core_ld0_req_valid``
     - in
     - 1
     - load request on pipe 0
   * - ``core_ld0_req_ready``
     - out
     - 1
     - pipe 0 accepts a load
   * - ``core_ld0_req_addr``
     - in
     - 39
     - physical byte address, naturally aligned to the size
   * - ``core_ld0_req_size``
     - in
     - 2
     - 0 for 1 byte, 1 for 2, 2 for 4, 3 for 8
   * - ``core_ld0_req_id``
     - in
     - 4
     - returned with the response
   * - ``core_ld0_resp_valid``
     - out
     - 1
     - a response on pipe 0
   * - ``core_ld0_resp_id``
     - out
     - 4
     - the ID of the load that responds
   * - ``core_ld0_resp_data``
     - out
     - 64
     - load data, right justified and zero extended
   * - ``core_ld0_resp_error``
     - out
     - 1
     - the line came from the L2 with an error, data is 0
   * - ``core_ld1_*``
     -
     -
     - the same for pipe 1
   * - ``core_st_req_valid``
     - in
     - 1
     - store request
   * - ``core_st_req_ready``
     - out
     - 1
     - the store port accepts a store
   * - ``core_st_req_addr``
     - in
     - 36
     - address bits 38 to 3 of the doubleword
   * - ``core_st_req_data``
     - in
     - 64
     - byte ``i`` is stored at byte address ``{addr, 3'b000} + i``
   * - ``core_st_req_mask``
     - in
     - 8
     - bytes to store, never 0
   * - ``core_st_empty``
     - out
     - 1
     - no store is held and every drained write is acknowledged
   * - ``core_ld_commit``
     - in
     - 2
     - number of oldest loads that commit in this cycle, 0 to 2
   * - ``core_ld_flush``
     - in
     - 1
     - discard every uncommitted load
   * - ``core_ld_replay_valid``
     - out
     - 1
     - one of the two oldest uncommitted loads must be replayed
   * - ``core_ld_replay_slot``
     - out
     - 1
     - 0 names the oldest uncommitted load, 1 the second oldest

Program order
~~~~~~~~~~~~~

The block orders the core's accesses by their cycle of acceptance. Within one cycle a store comes first, then the
load on pipe 0, then the load on pipe 1. A lone load can use either pipe.

Loads
~~~~~

``core_ld0_req_ready`` and ``core_ld1_req_ready`` are always equal. They come from one register, so two loads
presented together are accepted together. Ready is 0 in a cycle that follows any of these conditions:

* fewer than two load-queue entries are free,
* a load is retried or re-enters a pipe,
* the block is in reset or in the tag clear that follows ``rst_n`` (section Resets).

A skid entry behind each pipe takes the load accepted in the cycle in which the condition arose.

A load responds on the pipe that accepted it, with its ID, exactly once, unless a flush discards it first. The data
holds the load's bytes in its low ``8 << size`` bits in address order, and every higher bit is 0. A load that hits in
the cache without waiting responds in cycle 4 when it is accepted in cycle 0. A load that waits (section Requests that
meet) responds later, so responses can return out of order, also across pipes. A pipe gives at most one response a
cycle. The core can reuse an ID once the load that carried it has responded, from the cycle of its response on, or has
been discarded.

When the L2 returns a line with ``l2_refill_error``, every load that waited for that line responds with
``core_ldN_resp_error`` = 1 and data 0, and the line is not installed. A later load of the line misses again.

Load data
~~~~~~~~~

Each byte that a load returns is the byte of the youngest store to that address within a prefix of the stores in
program order, or the L2's byte where no store of that prefix wrote it. The prefix contains every store older than
the load and no store accepted in or after the cycle of the load's response. A load that waits reads the buffer and
the cache again when it re-enters a pipe, so it can see stores accepted after it. The core must forward its own
stores that were not yet presented, and then both outcomes are correct.

Bytes that come from the L2 are never older than the L2 writes whose invalidations the block acknowledged before it
accepted the load (section Invalidations).

Stores
~~~~~~

The core presents committed stores. ``core_st_req_ready`` falls when fewer than two gathering-buffer entries are
free, and it is 0 while the block is in reset or in the tag clear. A store is registered (stage S0) and merged into
the gathering buffer in the next cycle (S1). It merges into the youngest entry if that entry holds the same 32-byte
block and has not started to drain. Otherwise it takes a new entry, and later bytes overwrite earlier ones.

An entry starts to drain when it is the oldest and any of these holds:

* a younger entry exists,
* all 32 bytes are written,
* no store has merged into it for 16 cycles,
* 64 cycles have passed since its first store.

Entries drain in program order, each as one write on the L2 request channel (section Drain writes). Without
contention the write is presented 22 cycles after a lone store, 9 cycles after the store that fills an entry, and 70
cycles after the first store of an entry that keeps merging a store every 4 cycles. A store that merges as the entry
reaches its 64-cycle age can delay the write by a few cycles. The testbench checks these three figures.
The grouping of stores into writes depends on timing. Every write holds the bytes of consecutive stores to one
block, so you can check a write against the program order.

``core_st_empty`` is registered. It is 1 in cycle ``t+1`` exactly when every store accepted in or before cycle
``t`` has been sent in a drain write whose ``l2_write_ack`` came in or before cycle ``t``. So it falls in the cycle
after a store is accepted and rises in the cycle after the last owed acknowledge. It is 1 from the reset's effect
until the first store. A core fence waits for it.

Commit, flush and replay
~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted load holds a load-queue entry until it commits or is discarded. The queue keeps the loads in program
order. The core must follow these rules, and the testbench's core does:

* It commits only loads that have responded, from the cycle of the response on, oldest first, at most 2 in a
  cycle (``core_ld_commit``).
* It never commits a load that the replay notice names in that cycle, nor a younger one.
* In a cycle with ``core_ld_flush`` = 1 it commits nothing and presents no load.

A flush discards every uncommitted load, including loads in a pipe, parked or waiting for a line. No response of a
discarded load appears after the flush cycle. A response in the flush cycle itself can appear and is ignored by the
core. Line reads already sent to the L2 stay outstanding and install their lines.

An invalidation of a line flags for replay every load of that line that has returned data while an older load has
not. The oldest uncommitted load is never flagged, so the core always makes progress. In terms of cycles, let the
invalidation of line L be accepted in cycle ``a`` and acknowledged in cycle ``k``:

* A load of L that responded in or before cycle ``a``, or that returns data of L from before the invalidation, is
  flagged if an older load has not responded by cycle ``k``.
* A load of L that was accepted before cycle ``k`` and responds after cycle ``a`` can be flagged, because it may have
  read its tag or table entry before the invalidation took effect, or waited on a refill that the invalidation
  cancelled. It is then judged as if it had returned data at that point.
* Any other load is never flagged by that invalidation. In particular a load is not flagged when every older load
  responded in or before cycle ``a``, and a load accepted after cycle ``k`` is not flagged.

A flag is set no later than cycle ``k``, so the notice names the load from cycle ``k+1``. A load that is still in
a pipe in cycle ``k-1`` is flagged as it leaves the pipe, and the notice names it from the cycle of its response. A
flag stays until the load is discarded. ``core_ld_replay_valid`` is 1 in a
cycle when the oldest or the second oldest uncommitted load is flagged, and ``core_ld_replay_slot`` names it, 0 when
both are. The two outputs are registered. In cycle ``t+1`` they already describe the queue after the commits of
cycle ``t``, so the core can commit 2 loads in every cycle without ever committing a flagged one. After a notice the
core commits the loads older than the named one, then flushes and presents the named load and the younger ones
again. ``core_ld_replay_slot`` carries no meaning while ``core_ld_replay_valid`` is 0.

L2 interface
------------

The L2 ports sit on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 58

   * - port
     - dir
     - width
     - meaning
   * - ``l2_req_valid``
     - out
     - 1
     - request to the L2
   * - ``l2_req_ready``
     - in
     - 1
     - the L2 takes the request
   * - ``l2_req_write``
     - out
     - 1
     - 1 for a drain write, 0 for a line read
   * - ``l2_req_addr``
     - out
     - 34
     - address bits 38 to 5, bit 0 of the port is 0 for a line read
   * - ``l2_req_id``
     - out
     - 2
     - miss register of a line read, 0 to 3
   * - ``l2_req_data``
     - out
     - 256
     - data of a drain write, byte ``i`` of the 32-byte block
   * - ``l2_req_mask``
     - out
     - 32
     - bytes written by a drain write, never 0
   * - ``l2_refill_valid``
     - in
     - 1
     - a refill beat
   * - ``l2_refill_ready``
     - out
     - 1
     - the block takes the beat
   * - ``l2_refill_id``
     - in
     - 2
     - miss register that the line is for
   * - ``l2_refill_beat``
     - in
     - 1
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``l2_refill_data``
     - in
     - 256
     - line data
   * - ``l2_refill_error``
     - in
     - 1
     - the L2 could not read the line
   * - ``l2_inv_valid``
     - in
     - 1
     - invalidation from the L2 directory
   * - ``l2_inv_ready``
     - out
     - 1
     - the block takes the invalidation
   * - ``l2_inv_addr``
     - in
     - 33
     - line address, bits 38 to 6
   * - ``l2_inv_ack``
     - out
     - 1
     - one-cycle pulse for each accepted invalidation
   * - ``l2_write_ack``
     - in
     - 1
     - one-cycle pulse for each drain write that the L2 has made visible

Line reads and refills
~~~~~~~~~~~~~~~~~~~~~~

A load that misses sends a line read with ``l2_req_write`` = 0 and the ID of its miss register. The block has 4 miss
registers, so at most 4 line reads are outstanding, each with its own ID, and an ID is sent again only after both
beats of its line have been accepted. ``l2_req_data`` and ``l2_req_mask`` carry no meaning for a read.

The L2 answers each read once, with two beats on consecutive accepted refill transfers, beat 0 first. Lines can
return in any order, but the beats of two lines never interleave. ``l2_refill_error`` on either beat marks the whole
line as failed. ``l2_refill_ready`` is 1 except while the block is in reset or in the tag clear. The victim way of a
line is cleared before its read is sent, so a refill never waits for it.

Drain writes
~~~~~~~~~~~~

A drain write has ``l2_req_write`` = 1, the block address in ``l2_req_addr``, and the entry's bytes in
``l2_req_data`` with ``l2_req_mask``. Bytes whose mask bit is 0 carry no meaning, and ``l2_req_id`` carries none
for a write. Writes leave in program order. The L2 must order every line read after each write that it accepted
earlier from this block.

For every drain write the L2 sends one pulse on ``l2_write_ack``, in the order of the writes, once every other cached
copy of the block has been invalidated. The block counts the writes that are not yet acknowledged, up to 255. The
L2 must never owe more than 255 acknowledges, and never send more acknowledges than writes.

Invalidations
~~~~~~~~~~~~~

The L2 directory sends an invalidation of a line when another core writes it. The block holds one invalidation in its
invalidation unit and one waiting, and ``l2_inv_ready`` falls while both places are full, while a refilled line waits
to be installed behind an invalidation in work, or while the block is in reset or in the tag clear. A line that waits
is installed as soon as the unit has finished the at most two invalidations that it holds (6 cycles at most) and no
victim or parity clear, which come first at the tag write port, takes that cycle. A stream of invalidations therefore
never holds back a refill. For each accepted invalidation the block removes the line from both tag copies, from the
recent-lookup table and from the gathering-buffer entries, flags loads as section Commit, flush and replay says, and
pulses ``l2_inv_ack`` for one cycle at most 6 cycles after the cycle of acceptance. It acknowledges also when the line
is absent, and acknowledgements follow the order of the invalidations.

Once the block has acknowledged an invalidation of a line, no load that it accepts later returns that line's bytes
from before the write that caused it.

APB registers
-------------

The APB ports sit on the west edge and belong to ``pclk``. The slave follows APB3, with a setup cycle
(``apb_psel`` = 1, ``apb_penable`` = 0) and an access cycle (``apb_penable`` = 1) that completes when
``apb_pready`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 58

   * - port
     - dir
     - width
     - meaning
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the port
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - the transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - the transfer failed

The slave completes every transfer with no wait state, so ``apb_pready`` is 1 in every access cycle once
``presetn`` has ended. ``apb_pslverr`` is 1 in the access cycle of a transfer to an address that no register
occupies, or of a write to a read-only register. Such a transfer changes nothing, and a read then returns 0. Only
the seven word addresses in the table are occupied, so an address with ``apb_paddr[1:0]`` other than 0 is
unoccupied. A read of the write-only ALARM_CLEAR returns 0 without an error. Bits that the table does not list read
as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4C53_5501
     - block identifier
   * - 0x04
     - SENSOR_CTRL
     - RW
     - 0
     - [0] sensor enable, [15:8] alarm threshold
   * - 0x08
     - SENSOR_STATUS
     - RO
     - 0
     - [7:0] droop code, [25:16] temperature, [31] sticky alarm
   * - 0x0C
     - ALARM_CLEAR
     - WO
     -
     - writing 1 to [0] clears the sticky alarm
   * - 0x10
     - TAG_INJECT
     - RW
     - 0
     - [0] pipe 0's tag copy, [1] pipe 1's tag copy
   * - 0x14
     - ERROR_COUNT
     - RW
     - 0
     - [7:0] tag parity errors, [15:8] refill errors
   * - 0x18
     - STATUS
     - RO
     - 0
     - [0] tag clear done, [1] core-domain configuration loaded

SENSOR_CTRL and the armed TAG_INJECT bits are copied to the ``clk`` domain through a handshake, after every change
and after either reset. The sensor's enable is SENSOR_CTRL[0] while the core-domain copy is loaded and ``scan_en`` is
0, and its threshold is SENSOR_CTRL[15:8]. A write reaches the sensor's pins within 12 ``pclk`` cycles of its access
cycle.

The ``clk`` domain sends its status to ``pclk`` in a second handshake that repeats back to back, about every 5 to 9
``pclk`` cycles. Each transfer carries the latest droop code and temperature, the STATUS bits, the completed tag
injections, and the alarm and error events collected since the previous transfer. An event in the ``clk`` domain
shows in the registers within 16 ``pclk`` cycles.

SENSOR_STATUS[25:0] is the latest snapshot. Bit 31 is set when a transfer carries an alarm and stays set until a
write of 1 to ALARM_CLEAR[0]. An alarm that arrives in the cycle of the clear wins, and an alarm that is still raised
sets the bit again with the next transfer.

A 1 written to a TAG_INJECT bit arms it, and a 0 has no effect. A 1 written while the bit reads 1 has no effect
either. The next refill that installs a line then writes
that line's tag into the named copy with inverted parity. The bit reads 1 until that install has been written and
the news has crossed back, and then clears itself. Tag reads of that set in that copy then find a parity error until
the way has been cleared, each of them counts once, and the lookup completes as section Requests that meet says. A
load whose line is in the recent-lookup table does not read the tag and finds no error.

ERROR_COUNT[7:0] counts lookups that found a tag parity error, and ERROR_COUNT[15:8] counts lines refilled with
``l2_refill_error``. Each count stops at 255. Any write to ERROR_COUNT clears both, and events that arrive in the
cycle of the write are counted after the clear.

STATUS[0] is 1 once the tag clear after ``rst_n`` has finished, and STATUS[1] once the core domain has loaded the
configuration. Both read 0 after either reset until the status transfer sets them again. STATUS reads 3 within 40
``pclk`` cycles of the rise of the core and L2 readies after ``rst_n``, and within 40 ``pclk`` cycles of the rise of
``presetn`` alone. The testbench measures at most 9 and 14 cycles (run signoff-16).

Sensor and alarm
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 58

   * - port
     - dir
     - width
     - meaning
   * - ``sensor_alarm``
     - out
     - 1
     - the sensor's alarm, for the cluster's clock stretcher

On each rising edge of ``clk`` the sensor registers its droop code and temperature while it is enabled, and raises
its alarm when the droop code exceeds the threshold. Disabled, it drives all three outputs to 0. ``sensor_alarm`` is
the sensor's alarm registered three times, so it follows the alarm exactly 3 cycles later. It is 0 while ``scan_en``
is 1, because the sensor is then disabled and the last stage is held low.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 58

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - scan shift when 1, functional operation when 0
   * - ``scan_in``
     - in
     - 9
     - chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - chain outputs

``scan_en`` must be 0 in functional operation. It also drives the test enable of every clock gate, disables the
sensor and holds ``sensor_alarm`` low. The chains are stitched in the layout flow. In the RTL ``scan_out`` is 0, and
in a netlist with chains it follows the last flop of each chain, so it carries no meaning in functional operation.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - value
     - condition
   * - load hit latency
     - 4 cycles
     - no bank conflict and no wait
   * - load hits
     - 2 a cycle
     - loads to different banks, array traffic
   * - stores accepted
     - 1 a cycle
     - at the same time as two load hits
   * - invalidation acknowledge
     - at most 6 cycles
     - from the cycle of acceptance
   * - alarm
     - exactly 3 cycles
     - from the sensor's alarm to ``sensor_alarm``

The rates hold on array traffic. Array traffic is c[i] = a[i] + b[i] over cached arrays, in which pipe 0 reads a and
pipe 1 reads b on another bank, both revisiting their lines, and one full 8-byte store a cycle writes c. Two patterns
fall short of them, because the claim order and the four tag macros leave no spare slot. The table gives the figures
of 4,000-cycle runs of each pattern (bench test ``throughput_limits`` in run signoff-16), once with the core holding
each store back while ``core_st_req_ready`` is 0, and once with the core presenting each store beside its two loads
until the store is accepted.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 12 12

   * - pattern
     - core's stores
     - loads a cycle
     - stores a cycle
     - load slots lost a new entry
   * - loads to new lines beside sequential 8-byte stores to uncached blocks
     - held while not ready
     - 1.69
     - 0.62
     - 1.99
   * -
     - presented beside the loads
     - 1.60
     - 0.80
     - 2.00
   * - loads on banks 0 and 1 to 16 cached lines, stores to the other 32-byte block of those lines
     - held while not ready
     - 1.67
     - 0.67
     - 2.00
   * -
     - presented beside the loads
     - 1.60
     - 0.80
     - 2.00

* A drain write waits for a free bank. When loads claim the same two banks in every cycle, each drained doubleword in
  those banks waits 8 cycles and then takes one load slot in its bank.
* A new gathering-buffer entry needs a tag lookup. It takes its result from the recent-lookup table or from a load's
  tag read of the same set, or else borrows a free tag read of either pipe, and after 8 cycles takes pipe 1's. Loads
  that never revisit a line turn the 8-entry table over every 4 cycles, so nearly every new entry takes pipe 1's
  tag read. The load that loses it is retried, and the retry holds the common load ready at 0 for one cycle, so
  each new entry costs the loads about two slots.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or resource. A load that must wait leaves its
pipe, is parked in its load-queue entry, and re-enters stage A of its own pipe when the cause has cleared. It never
claims a bank while it waits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - load and a store presented in the same cycle
     - The store is older. If the store is not accepted, the load is parked until the store has been accepted and
       merged into the gathering buffer. The core must present that store again, and the load waits until a store
       has been accepted.
   * - load and a store in S0 or S1
     - The load is parked until the store has merged, then takes its bytes from the entry.
   * - load and one matching buffer entry
     - The load takes the entry's bytes under its mask over the cache's bytes. If the line is not in the cache, the
       load waits until the entry has retired and then reads the line from the L2.
   * - load and two matching entries, or a draining entry
     - The load is parked until exactly one entry that is not draining matches, or none.
   * - store and a draining entry of the same block
     - The store takes a new entry.
   * - two pipes on one bank
     - Two loads to the same row of one bank share the read. Otherwise the older load takes the bank and the other is
       retried in stage A in the next cycle.
   * - bank claim order
     - A refill write first, then a drain read or write that has waited 8 cycles, a re-entering load, the older new
       load, the younger new load, and any other drain read or write.
   * - load and a drain of its line
     - A load that matches the draining entry is parked until the entry retires. It then reads the line from the
       cache, which holds the drained bytes, or from the L2, which orders the read after the write.
   * - two loads that miss on one line
     - Both wait on one miss register and one line read.
   * - miss with all miss registers busy
     - The load is parked until a miss register frees.
   * - load and a line being refilled
     - The victim way is invalidated in both tag copies, the table and the buffer entries before the first beat is
       written. A load of the victim line then misses. A load of the refilled line joins the miss register until the
       new tag is written, then hits.
   * - refill and a gathering-buffer entry of its line
     - The entry learns the new way in the cycle after the tag is written, and its drain writes into it.
   * - drain write and an outstanding line read of its line
     - The miss register is closed, the refill installs nothing, and the waiting loads complete once from the
       refilled way, with no bytes from the gathering buffer. A later miss of the line waits until the register
       frees and sends its own read.
   * - invalidation and a miss register of its line
     - The invalidation is acknowledged, and the miss register is closed as above, whether its read was sent or
       not. Each waiting load is judged for replay at the invalidation.
   * - invalidation and a load of its line
     - The replay rule of section Commit, flush and replay.
   * - invalidation and a drain of its line
     - The order is free. The L2 always receives the write, and the line is absent from the cache afterwards.
   * - invalidation of a line that is being cleared as a victim
     - The order is free. The invalidation is acknowledged and the line is absent afterwards.
   * - tag write and a table insert or store lookup of the same set
     - Table inserts to the set are blocked in the two cycles after the tag write, and a store lookup of the set
       that read its tag in the cycle of the write restarts.
   * - tag parity error in any way of either copy
     - The way's valid bit is cleared in both copies and its table entry and buffer-entry hits are dropped. A load
       completes as a miss and reads the line again from the L2. A store lookup or an invalidation still uses a
       matching way whose parity is good, so no stale copy of a line stays in the cache.
   * - loads, stores, refills or invalidations and the tag clear
     - Every ready that the block drives to the core and the L2 is 0 until the tag clear ends, so nothing meets
       it.
   * - commit or flush and the replay notice
     - The notice in cycle ``t+1`` accounts for the commits of cycle ``t``. A flush empties the queue, and the notice
       is 0 from the next cycle until a new load is flagged.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and asynchronous at the
port, and each passes through a two-flop reset synchronizer in its own domain. A reset takes effect at the third
rising edge of its clock after the pin falls (two edges through the synchronizer, one to apply the synchronous
reset), or the fourth when the pin falls close to an edge. It is released in the same way two or three edges after
the pin rises. Every flop has a synchronous reset behind a synchronizer, or none
where it holds data behind a valid. A reset of one domain alone also resets the other domain's half of the
configuration handshake, through a synchronized copy of the reset, so that neither side waits forever. The status
handshake and the ``clk``-domain record of alarm and error events follow ``presetn`` alone, so events that came
before ``rst_n`` fell still reach the registers.

No port accepts a transfer while the logic behind it is in reset. The core readies, ``l2_refill_ready`` and
``l2_inv_ready`` are 0 from the edge at which ``rst_n`` takes effect until the tag clear ends. They rise 130 to 132
``clk`` edges after ``rst_n`` rises, which covers the release, 128 cycles of tag clear and one for the ready
registers. ``apb_pready`` is 0 while ``presetn`` is in effect and rises at most four ``pclk`` edges after
``presetn`` rises. A transfer that the block accepted between the fall of ``rst_n`` and its effect is lost on both
sides, though the error of a refill beat accepted then may still be counted in ERROR_COUNT[15:8]. An APB transfer in
progress when ``presetn`` falls is abandoned.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - every load, store, gathering-buffer entry, miss register and invalidation, the count of owed write
       acknowledges, the tags (by the tag clear), the core-domain copy of the configuration, the sensor's enable,
       ``sensor_alarm``, the armed TAG_INJECT bits, the snapshot in SENSOR_STATUS[25:0] and STATUS until the next
       status transfer, and the ``pclk`` half of the configuration handshake
     - SENSOR_CTRL, the sticky alarm, ERROR_COUNT, the alarm and error events not yet sent, which reach the
       registers within 16 ``pclk`` cycles, and the status handshake
   * - ``presetn`` alone
     - every APB register to its reset value, the core-domain copy of the configuration and the alarm and error
       events not yet sent, and the ``clk`` half of the handshakes
     - the cache and all core and L2 traffic, which go on undisturbed
   * - both
     - all of the above
     -

After ``rst_n`` the block clears the tags set by set for 128 cycles, and then raises its core and L2 readies and
STATUS[0]. Meanwhile the core domain reloads the whole configuration from the APB registers before it enables the
sensor, so the sensor never runs on values that the registers do not show. After ``presetn`` alone the core-domain copy reloads from
the reset values, which disables the sensor. A cluster resets the block's L2 port with ``rst_n``, so the L2 cancels
the block's outstanding line reads and treats every owed write acknowledge as given.

Both resets must stay low for at least 40 ns, whether alone or together. That is 32 ``clk`` cycles and 4 ``pclk``
cycles. The longest chain is the synchronized copy of ``rst_n`` in the ``pclk`` domain, and of ``presetn`` in its
own domain. Each needs three ``pclk`` edges within the low time (two through the synchronizer and one to apply the
synchronous reset), and since ``pclk`` is asynchronous, only a low time of more than 30 ns guarantees three edges.
A low time of 40 ns holds at least four, which leaves one edge of margin. The ``clk`` domain needs three of its own
edges, and every pipeline stage and handshake half clears in the first cycle in effect.
