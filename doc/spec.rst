Specification of the lsu block
==============================

The ``lsu`` block is the L1 data cache and load-store unit of one in-order application core. It is instanced once
per core, eight times in a chip of two clusters of four cores. It is a single flat level in ASAP7, clocked at
800 MHz at the slow corner (SS, 0.63 V, 100 C), and holds about 48,000 standard cells, 23 SRAM macros and one
sensor macro.

The cache holds 32 KiB in 4 ways of 128 sets with 64-byte lines. It writes through to the L2 and does not allocate
on a write miss. Two load pipes each return a load hit in four cycles, and one store port accepts a store in every
cycle. Stores gather by 32-byte block in a 16-entry buffer that drains to the L2 in program order. A load queue holds
every uncommitted load and flags loads for replay when an invalidation from the L2 breaks load-to-load order. An
APB slave holds the configuration and status, and the power-management team's droop and temperature sensor sits at
the middle of the east edge.

What the block shows at its ports and registers, and the outcome wherever two requests meet, is given in the
interface specification. This document describes how the block is built, so you can change it without breaking
those rules.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - name
   * - top module and sign-off configuration
     - ``lsu``, ``signoff/lsu.toml`` with the locked ``signoff/lsu.limits.toml``
   * - core clock
     - ``clk``, 1.25 ns in ``func`` and 10 ns in ``shift``
   * - APB clock
     - ``pclk``, 10 ns in both modes, asynchronous to ``clk``
   * - resets
     - ``rst_n`` for the ``clk`` domain, ``presetn`` for the ``pclk`` domain, both active low
   * - modes
     - ``func`` and ``shift`` (``scan_en`` = 1)
   * - port prefixes
     - ``core_`` core, ``l2_`` L2, ``apb_`` APB, ``scan_`` test, and ``sensor_alarm``
   * - sizing parameter
     - ``LQ_DEPTH`` on ``lsu``, default 16, range 16 to 32
   * - sensor macro and instance
     - ``droop_temp_sensor``, ``u_sensor``

Units
-----

``lsu`` holds the four reset synchronizers, the core ``u_core`` (``lsu_core``), the APB unit ``u_apb``, the sensor
interface ``u_sensor_if`` and the sensor ``u_sensor``. ``lsu_core`` holds the 23 SRAM macros behind their wrappers,
chooses which request uses each pipe's tag read, and connects the units below. Every SRAM, clock gate and
synchronizer sits behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - work
   * - ``lsu_load_pipe``
     - one per pipe: the choice of what enters stage A, the skid entry, stages A, M and W and the output registers,
       tag compare and parity, way select, forwarding and alignment
   * - ``lsu_bank_claim``
     - the claim of each bank and the input multiplexers of all 16 data macros
   * - ``lsu_lookup_table``
     - the recent-lookup table, 8 entries of line, presence and way, with match ports for both pipes and for stores
       and invalidations
   * - ``lsu_load_queue``
     - ``LQ_DEPTH`` entries in program order, the common load ready, commit and flush, parking and re-entry, replay
       flags and the replay notice
   * - ``lsu_store_port``
     - stages S0 and S1, the merge decision, the buffer macro write and the store ready
   * - ``lsu_gather_buffer``
     - 16 entries of block, byte mask, lookup state, hit and way, their order, the load match for both pipes, drain
       start and retirement
   * - ``lsu_store_lookup``
     - the tag lookup of the oldest entry that has no hit and way yet
   * - ``lsu_drain``
     - two 256-bit drain registers, the drain-copy reads, read-merge-write and the cache writes, the L2 write
   * - ``lsu_miss``
     - 4 miss registers, victim choice and clear, the refill register, beat writes, tag install, closing and errors
   * - ``lsu_invalidate``
     - one invalidation in work and one waiting, its lookup, tag write, table and buffer updates and acknowledge
   * - ``lsu_tag_write``
     - the arbiter of the shared tag write port and the 128-cycle reset walk
   * - ``lsu_l2_request``
     - the request register, the choice between line reads and drain writes, the count of owed write acknowledges
       and ``core_st_empty``
   * - ``lsu_apb``, ``lsu_cdc_handshake``
     - the APB registers and the two handshakes between ``pclk`` and ``clk``
   * - ``lsu_sensor_if``
     - the sensor's input and output flops and the alarm's three stages

Load pipeline
-------------

A load takes four cycles from its request to its response at the port.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - cycle
     - work
   * - R
     - 0
     - Handshake at the port. Address, size and ID are registered near the south edge, and a load-queue entry is
       allocated in the order the loads were presented, pipe 0 first.
   * - A
     - 1
     - Bank claim. The data-macro address goes to the four ways of bank ``addr[4:3]``. The pipe's tag copy reads
       set ``addr[12:6]``, the recent-lookup table is matched, the gathering buffer is matched on ``addr[38:5]``, and
       the pipe's buffer copy is read.
   * - M
     - 2
     - Tag compare and parity over 4 ways, way select in the bank, the forward mask from the one matching entry, and
       the choice to respond, wait or miss, all registered.
   * - W
     - 3
     - Forwarded bytes are merged over the cache bytes, then aligned and zero extended. The registered choice is
       carried out, a miss takes or joins a miss register, and the response is registered.
   * - out
     - 4
     - ``core_ldN_resp_*`` are driven from flops.

The choice to respond, wait or miss is made in stage M because both pipes, the miss registers and the load queue act
on it in stage W.

Each bank grants one claim a cycle, in the order that the interface specification gives in section Requests that
meet. A load claims all four ways of its bank, because its way is not known at the claim. Claiming the way after a
table lookup would add a lookup to stage A, which its timing cannot carry. Two loads to the same row of one bank
share the read. A load that loses its bank is retried in stage A in the next cycle.

A load that must wait leaves the pipe and is parked in its load-queue entry with a wait cause. It re-enters stage A
of its own pipe when the cause has cleared, so it never claims a bank while it waits. Causes are levels, not events,
so a load parked in the cycle in which its cause clears still wakes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - wait cause
     - wakes when
   * - a store in S0 or S1 matches, or the line was installed in its set while the load was in flight
     - at once, in the next free slot
   * - a store held at the port
     - that store has been accepted
   * - a buffer entry (draining, or a second match)
     - that entry has retired
   * - an open miss register of its line
     - the register has finished its refill
   * - a closed miss register of its line
     - the register has been freed
   * - no free miss register
     - any miss register is freed

Stage A takes, in this order, a retried load, a re-entering load, the skid entry and a new load. Among woken loads
the oldest re-enters first. A pipe drops ready for a retry or a re-entry. Both readies come from one registered
condition, and a one-entry skid behind each pipe takes the load accepted in the cycle in which ready fell.

A load in flight whose set receives a tag install between stages A and W is marked stale. A stale load that misses
re-enters instead of allocating a miss register, so a line never sits in two ways.

The load queue is allocated at acceptance, so its order is program order even when a load is retried behind
younger ones. Ready also falls when fewer than two entries are free.

Tags and the recent-lookup table
--------------------------------

Each load pipe has its own copy of the tags in two 128x64 register-file macros, one for ways 0 and 1 and one for
ways 2 and 3. The row is the set. Both copies share one write port, written through the macros' bit mask.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - tag word
   * - [27:0]
     - way 2h: {parity, valid, tag[25:0]}, tag = ``addr[38:13]``
   * - [55:28]
     - way 2h+1, the same fields
   * - [63:56]
     - written 0

Parity is even over {valid, tag}, that is the XOR of those 27 bits. A parity error in any way of either copy, found
by any lookup, clears that way's valid bit in both copies through the write port and drops its table entry and
buffer-entry hits. A load then completes as a miss and reads the line again from the L2, and its miss register takes
a good matching way, if there is one, as the victim. A store lookup or an invalidation still uses a matching way
with good parity, because a store lookup that reported a miss would leave the drain's bytes out of the cache, and an
invalidation that missed would leave a stale copy. Lookups that find an error in the same cycle are counted by a
small pending counter and reported to the APB unit one a cycle.

The shared tag write port takes, in this order, an invalidation, a parity clear, a victim clear and a refill install.
The reset walk owns it during the tag clear.

Stores and invalidations have no tag port of their own. The recent-lookup table holds the line, presence and way of
the last 8 lines that any tag read looked up, load or store, hit or miss. A load whose line is in the table as
present takes hit and way from it, and the pipe's tag read in that cycle goes to a waiting store lookup or
invalidation. Entries that record a line as absent serve only store lookups, because a load that misses needs the
valid bits of its set to choose a victim. Only the
tag macro's address path pays for this, because the data claim never depends on the table.

A new buffer entry takes its hit and way from the table, or from any load's tag read of the same set. Otherwise it
borrows a free tag read slot, and after 8 cycles it takes pipe 1's next slot. An invalidation always reads a tag copy,
from a free slot or at once from pipe 1's, to keep its acknowledge within 6 cycles. It does not consult the table,
because a table match would then choose the slot and retry pipe 1's load in the same cycle, which was the longest
placed path.

The table and every buffer entry follow each later refill, victim clear, invalidation and parity clear of their
lines one cycle after the tag copies, from a registered copy of the tag write, because they sit across the die
from the miss registers. In that cycle the table gives no answer for lines of the written set, and the drain does
no cache work for them and retires none of them.

A tag write to a set (victim clear, invalidation, refill install, parity clear) blocks table inserts to that set
in the two cycles after it, and restarts a store lookup of that set that read its tag or table entry in the cycle
of the write. A result inserted in the cycle of the write is corrected by the update of the next cycle. Without
this, a lookup that read the old tag could leave its result after the tag change that it raced.

Every lookup result, from a load pipe in stage W or from a store lookup, is inserted one cycle after its tag
compare, two cycles after the tag read, to keep the compare off the table's inputs. In the cycle of the insert the
table already answers for that line from the insert, so a lookup two cycles behind finds the line as it would in
an entry. The two blocked cycles are exactly the cycles between the tag read and the insert.

A store lookup that finds a parity error in its set is read again once the clear is written, because the shared
tag write port can take a load's clear in the same cycle and drop the store lookup's. A miss there would let the
entry retire over a line that stays valid in the other copy.

Store port, gathering buffer and drain
--------------------------------------

The store port registers a store in S0 and merges it into the gathering buffer in S1. A store merges only into the
youngest entry, and only if that entry holds the same 32-byte block and is not draining, so entries drain in program
order. Otherwise it takes a new entry. The data goes into all three 64x64 buffer macros at row
{entry, ``addr[4:3]``}, with the byte mask widened to a bit mask. Each entry holds the block address, the byte mask,
and the hit and way of its line. ``core_st_req_ready`` falls when fewer than two entries are free.

The oldest entry starts to drain when a younger entry exists, when it is full, when it has been idle for 16 cycles,
or when 64 cycles have passed since its first store. The age bound keeps an entry that merges a store every few
cycles from holding its bytes back from the L2 and ``core_st_empty`` for ever. The block has no port that says a
fence is waiting, so the idle and age bounds are what bring ``core_st_empty`` back.

The drain reads only the doublewords that the mask touches, from the drain copy, into one of two 256-bit drain
registers, so the next entry's reads overlap this entry's send and writes. It sends the write on the request
channel and, if the line is in the cache, writes each touched doubleword into the hit way. A doubleword with all 8
mask bits set is written without a read. Any other is read, merged and written back, because the data macros have
no write mask. A drain read or write that has waited 8 cycles for its bank takes priority over new loads, so a
stream of loads cannot starve it. The entry retires when the L2 has taken the write and the cache write is done.

The drain counts the writes that the L2 has taken and not yet acknowledged on ``l2_write_ack``.
``core_st_empty`` is built from S0, S1, the buffer and this count.

Misses, refills and invalidations
---------------------------------

A load that misses allocates one of 4 miss registers, or joins the one already open for its line, and waits in the
load queue. The miss register's number is the line read's ID. The victim is an invalid way that no other miss
register holds, else a pseudo-random way that none holds.

The victim's valid bit is cleared in both tag copies, and the victim line is dropped from the table and the buffer
entries as an invalidation would drop it, before the register sends its read. The refill therefore never waits for
the clear, and ``l2_refill_ready`` stays 1 outside reset and the tag clear. The refill writes each beat into
the victim way of all four banks, and then writes the new tag into both copies, only if neither beat carried
``l2_refill_error``. The waiting loads then re-enter stage A of their own pipe and complete as hits, so misses use
the hit path and its forwarding. An error is kept in the miss register and in the waiting loads' entries, and each
such load completes once with the error and zero data.

An invalidation of line L clears L in both tag copies, clears the hit of buffer entries and table entries of L, and
searches the load queue, also when L is absent. It moves through three stages after its acceptance in cycle ``a``: the
tag read (I0, cycle ``a+1``), the compare (I1) and the tag write with all its effects (I2, cycle ``a+3``). A refill
install waits while the invalidation unit holds an invalidation, from I0 to I2, so a line installed after the
invalidation's tag read is still cleared by its write. While an install waits, the unit takes no new invalidation, so
the install waits at most 6 cycles for the two invalidations that the unit already holds, and longer only while victim
or parity clears, which come first at the tag write port, take it. The acknowledge follows in cycle ``a+4``, and a
waiting invalidation is acknowledged at most 6 cycles after its own acceptance. Replay flags are set in I2, so they
are in place before the acknowledge. A load that is still in a pipe in I2 is flagged as it leaves stage W, and the
notice names it from the cycle of its response.

Two events close a miss register of L that has not finished: an invalidation of L, whether the read was sent or
not, and a drain write of L loaded into the request register after the register's read and before its refill is
done (the L2 then served the read before the write). A closed register takes no new load, and its refill installs
nothing. Its waiting loads complete once from the refilled way without a tag match, and the register holds that way
until they have re-entered. They take no bytes from the gathering buffer, because the refill can predate an entry
that has drained since, and a younger entry laid over the refill would hide that entry's bytes. It frees when its refill is done and no load-queue entry refers to it. A later miss of L
waits until then and sends its own read. A drain write is not loaded into the request register in a cycle with a
tag install, so closing and installing never race.

Load queue and replay
---------------------

The load queue holds ``LQ_DEPTH`` entries in program order. Entries are allocated at acceptance and freed by
``core_ld_commit`` or ``core_ld_flush``. The tail and the count move in the cycle of acceptance. The entry's state
is written in the next cycle from a registered copy of the acceptance, so stage R only registers the request. Each
entry holds the full address, size, ID, pipe, miss register, wait cause, and the flags returned, error and
replay.

Loads are named to the core by position, because the core can reuse a 4-bit ID from the cycle of its response on. An
invalidation of L sets replay on every entry of L that has returned data while an older entry has not. A load that
read its tag or table entry before the invalidation took effect counts as having returned. The waiting loads of a
register that the invalidation closes are judged at the invalidation in the same way. The oldest load is never
flagged, so the core always makes progress.

The replay notice is registered. Its next value is chosen by the incoming ``core_ld_commit`` from three values
prepared for 0, 1 and 2 commits, so in each cycle it already describes the queue after the previous cycle's commits.
A load in stage W counts as outstanding for the loads behind it unless it responds in that cycle, and the same holds
for the other pipe's load in stage W. Each prepared value is therefore split into the flags that stand and, for
each pipe, the flags that stand unless that pipe's stage W load responds. The responses and the flags of the stage W
loads themselves (``w_replay_if_older``) enter only the last gates before the notice flops. Before this split, pipe
0's stage W ran through pipe 1's decision into the notice, the worst path at global route of run route-1 (run
record First routed block).

APB, crossings and sensor
-------------------------

The APB unit holds the registers in the ``pclk`` domain. Values cross between ``pclk`` and ``clk`` by a request and
acknowledge handshake with two-flop synchronizers, behind the ``lsu_sync`` wrapper. The data that a request
qualifies stays stable until the acknowledge returns. The source loads no word while its half is in reset, because
the two halves enter and leave a reset at different edges and the destination can still be capturing.

When ``rst_n`` ends, the core domain asks the APB domain for the whole configuration before it enables the sensor,
so the sensor never runs on values that the registers do not show. After ``presetn`` alone the core domain's copy
reloads from the reset values.

The sensor interface registers the sensor's outputs just west of its keep-out. The alarm is registered at the
sensor, at the middle of the die and at the west edge, as three separately named registers that the flow places
along the path. The sensor's enable is SENSOR_CTRL.enable, AND the configuration loaded, AND NOT ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 44

   * - use
     - macro
     - count
     - organization
   * - data
     - ``fakeram_256x64``, single port
     - 16
     - way w, bank b holds doublewords b and b+4 of each line, row {set, ``addr[5]``}
   * - tags
     - ``fakeregfile_128x64``, 1R1W, bit mask
     - 4
     - two per pipe, each with 2 ways of 28 bits, row = set
   * - gathering-buffer data
     - ``fakeregfile_64x64``, 1R1W, bit mask
     - 3
     - row {entry, ``addr[4:3]``}, read ports for pipe 0, pipe 1 and the drain

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - macro
     - wrapper
     - instance in ``lsu``
   * - ``fakeram_256x64``
     - ``lsu_sram_data``
     - ``u_core.g_bank[b].g_way[w].u_data.u_macro``, b = ``addr[4:3]``, w = way
   * - ``fakeregfile_128x64``
     - ``lsu_sram_tag``
     - ``u_core.g_pipe[p].g_tag[h].u_tag.u_macro``, p = pipe, h = 0 for ways 0 and 1
   * - ``fakeregfile_64x64``
     - ``lsu_sram_buffer``
     - ``u_core.g_buffer[c].u_buffer.u_macro``, c = 0 and 1 for the pipes, 2 for the drain
   * - ``droop_temp_sensor``
     -
     - ``u_sensor``

A data macro reads in the cycle after its enable, and a write also reads. The kit's behavioral models of these
macros do not match their LEF pins, and the kit's fakeram model ORs a write into the old word, so the project has its
own models, in which a write overwrites. Their Liberty is a typical view only, so every figure that rests on it is
an estimate, and timing derates the macros by a further 10%.

Clocks, resets and modes
------------------------

``clk`` runs at 1.25 ns in ``func`` and 10 ns in ``shift``. ``pclk`` runs at 10 ns in both modes and has no phase
relation to ``clk``. The only paths between the domains are the handshake synchronizers and the reset copies, and
timing bounds them at 1.25 ns with no hold check.

Each reset passes through a two-flop reset synchronizer in its own domain, which both asserts and releases
synchronously, because no ASAP7 scan flop has an asynchronous reset. Every flop has a synchronous reset from a
synchronizer, or none where it holds data behind a valid. Each domain also holds a synchronized copy of the other
domain's reset, which resets its half of the configuration handshake. The status handshake and the ``clk``-domain
event collectors follow ``presetn`` alone, so alarm and error events that came before ``rst_n`` still reach the
registers. The reset behaviour at the ports and the minimum low time
of 40 ns are given in the interface specification, section Resets.

After ``rst_n`` the reset walk writes every tag set to zero, one set a cycle for 128 cycles, through the shared tag
write port. Core and L2 readies stay low until it ends. The cluster resets the block's L2 port with ``rst_n``, so
the L2 cancels the block's outstanding reads and treats owed acknowledges as given.

``scan_en`` selects the mode. It drives the test enable of every clock gate, so every flop is clocked in shift, and
it holds the sensor's enable and ``sensor_alarm`` low, so scan data never reaches the cluster's clock stretcher.

Timing
------

The slow corner is SS at 0.63 V and 100 C. Setup uncertainty is 38 ps, hold uncertainty 8 ps, and on-chip variation
is 5% early and late on cells and nets. The SRAM and sensor macros carry a further 10% derate, because their views
are typical only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - core input to stage R
     - 1,250 - 450 - 38 = 762 ps for wire and setup
   * - stage A to the data-macro pins
     - bank claim, address mux and about 100 um of wire, then 50 ps setup
   * - data macro to stage M
     - 240 ps access (derated), tag compare, way select and the wire to the south band
   * - stage W to the core port
     - 1,250 - 450 - 38 = 762 ps for the output flop's clock-to-output and wire
   * - L2 input to a north flop, north flop to L2 output
     - 1,250 - 650 - 38 = 562 ps
   * - sensor output to its capture flop
     - 1,250 - 280 - 38 = 932 ps
   * - flop to sensor input
     - 90 ps setup and 20 ps hold at the sensor's pin
   * - west alarm flop to ``sensor_alarm``
     - 1,250 - 550 - 38 = 662 ps
   * - APB ports
     - 4.5 ns of the 10 ns period
   * - between ``clk`` and ``pclk``, and from the resets
     - at most 1.25 ns, no hold check

Placed timing at the slow corner, with scan flops, clock gates, variation and uncertainty, must come within about
5% of the period (60 ps) before routing. Long paths are cut in the RTL, not left to repair.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high, sized for 52% utilization, counting standard cells and
macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 34

   * - item
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 16
     - 11,236
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 4
     - 1,124
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 3
     - 702
   * - ``droop_temp_sensor``
     - 12.00 x 16.00
     - 1
     - 192
   * - standard cells, estimate
     -
     - 48,000
     - 6,000
   * - total
     -
     -
     - 19,254

At 52% the core needs 19,254 / 0.52 = 37,030 um2. At 1.6:1 its height is the square root of 37,030 / 1.6, about
152 um, and its width about 243 um. The measured synthesis area fixes it at RTL freeze. The first synthesis gives
21,271 um2 of cells and macros (the macros counted at their Liberty areas), so the core grows to 21,271 / 0.52 =
40,900 um2, about 256 x 160 um.

The core sits 1.08 um (four rows) inside the die. It is cut into three horizontal bands and a narrow west band:

* The middle band, 2 x 42 + 2 = 86 um high, holds the data and tag macros, two data macros high. The rest of the
  height is shared 38 to 29 between the south and north bands.
* The south band, about 38 um, holds the load pipes, the load queue, the store port, the buffer entries and match
  logic, and the two load-side buffer macros. It faces the core ports.
* The north band, about 29 um, holds the request arbiter, the drain registers and the drain-side buffer macro, the
  refill register, the miss registers and the invalidation unit. It faces the L2 ports.
* The west band, about 8 um wide, holds the APB registers, the synchronizers, the alarm's output flop and the scan
  ports, about 2,000 cells.

Each bank is a column of 2 x 2 data macros, one bank each. The left macro of each pair is mirrored so that both face
a 10 um channel that holds the bank's way select, write-data select and address drive, since the fakeram pins sit on
one edge. A column is 2 x 16.72 + 10 = 43.44 um wide. The tag column at the die's center holds the four tag macros,
pipe 0's copy mirrored, facing a 10 um channel with the tag compare, so it is 2 x 8.36 + 10 = 26.72 um wide and
the hit vectors reach all four banks over equal lengths. Columns stand 1.5 um apart in the order B0, B1, tags, B2,
B3. Ways 0 and 1 of a bank sit in the lower row and ways 2 and 3 in the upper row.

Each load pipe's buffer macro sits at its own end of the south band, 4 um inside the core edge and just below the
middle band. Pipe 0's copy at the west end is mirrored, so both copies face inward toward their pipe's half of the
band. The drain-side copy sits at the east end of the north band, just below the core's top edge, and faces west. At
28 um it is taller than the north band and reaches below the top of the middle band, which is why it stands east of
bank column B3. The flow stops with an error if it would overlap that column. Every macro's y lies on a row
boundary that also puts its M4 pins on M4 tracks (a 2.16 um lattice), and its x on the site grid.

The buffer macros block M1 to M4 over their 28 um height, which is nearly a whole band. When the load-side copies
stood side by side in the middle of the south band, under the tag column, the routes between the two load pipes,
the store port and the load queue had a 12 um gap below them and one horizontal layer across them. Global routing
then overflowed on 8,819 tracks, most of them over and beside the two copies, and the drain copy at the north edge
east of the tag column overflowed in the same way on a smaller scale (run record Buffer macros block the south
band). At the band ends only the routes to the die's edge pass the copies, and global routing finishes with no
overflow (run record Global routing clears with the buffer copies at the band ends).

Across the middle band the west band, four bank columns, the tag column and four gaps take
8 + 4 x 43.44 + 26.72 + 4 x 1.5 = 214.5 um. At the planned width that leaves about 30 um at the east end for the
sensor (12 um), its 3 um keep-out and its input and output flops, and at the measured width about 41 um.

The sensor is placed flush with the core's east edge at half height, with its pins on M4 on its west side. No
standard cell may sit within 3 um of it, and no signal may route over it below M6. The rows are cut 3 um around it
before the tap cells are placed, and a placement blockage covers the same area. Its x is snapped so that its M5
supply stripes fall midway between reserved M7 tracks, where the via stacks to M8 can land.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 10 30

   * - edge
     - ports
     - pins
     - layer
   * - south
     - ``core_*``, ``clk`` and ``rst_n`` near the middle
     - 352
     - M5
   * - north
     - ``l2_*``
     - 626
     - M5
   * - west
     - ``apb_*``, ``pclk``, ``presetn``, ``sensor_alarm``, ``scan_*``
     - 103
     - M4 or M6

On the south edge pipe 0's pins take 6% to 40% of the width from the west, the store port 40% to 50%, ``clk`` and
``rst_n`` the middle, commit, flush and replay just east of it, and pipe 1 60% to 94%, so each pipe's pins sit under
the half of the die that serves it. On the north edge the drain and refill data of doubleword d, with its mask bits,
lie over bank column d, the request control west of the center and the refill and invalidation control east of it.
On the west edge ``scan_in[i]`` and ``scan_out[i]`` of chain i lie at the height of the i-th eighth, the APB ports,
``pclk``, ``presetn`` and chain 8 between 30% and 70% of the height, and ``sensor_alarm`` and ``scan_en`` at the
middle.

Signals use M1 to M7, and the router starts at M2 above the cells' own M1. Every third M7 track over the whole block (tracks 0, 3, 6 and so on, 0.192 um
apart) is covered by a routing obstruction, because the cluster routes the other cores' L2 buses there. M8 and M9
carry power.

Power grid
~~~~~~~~~~

The grid has rails on M1 and M2, vertical M5 straps that also reach the SRAMs' M4 supply pins, horizontal M8 and
vertical M9 straps that carry the block's supply pins, and via stacks from M2 to M5 and from M5 to M8. The sensor's
supply pins are M5 stripes across it, under a denser M8 mesh joined to the core's M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - layer
     - width (um)
     - pitch (um)
     - notes
   * - M5
     - 0.12
     - 5.376
     - VDD and VSS 2.688 apart, each midway between reserved M7 tracks
   * - M8
     - 0.8
     - 10.8
     - block supply pins
   * - M9
     - 0.8
     - 10.752
     - block supply pins
   * - M8 over the sensor
     -
     - 3.2
     - over the sensor and its keep-out

The M5 to M8 stacks use one column of cuts, so the M7 landing is 32 nm wide and sits 64 nm from the reserved tracks,
which the M7 end-of-line rule accepts. These widths and pitches are the starting point, and the IR analysis sets
the final ones. Static IR drop must stay under 2% per rail, and under 1% at the sensor's supply pins because its droop
reference assumes the grid voltage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - macro
     - power (mW)
     - condition
   * - ``fakeram_256x64``
     - 1.4
     - one access a cycle
   * - ``fakeregfile_128x64``
     - 1.0
     - one access a cycle
   * - ``fakeregfile_64x64``
     - 0.6
     - one access a cycle
   * - ``droop_temp_sensor``
     - 0.4
     - always

Scan and test
-------------

The layout flow replaces every flop by its scan twin and stitches the chains with the project's own scripts, since
``scan_replace`` fails on ASAP7. After the floorplan each ``DFFHQN`` and ``DFFLQN`` flop becomes the ``SDFH`` or
``SDFL`` flop of the same function, with its scan enable on ``scan_en``. After global placement the ``clk`` flops
are split by count into 8 bands from south to north and stitched in a serpentine over 2.7 um strips, so that each of
chains 0 to 7 starts and ends at the west edge. Chain 8 holds the ``pclk`` flops, so no chain crosses clocks. Each
scan port gets a ``BUFx2_ASAP7_75t_R``, and the ties on ``scan_out`` are removed. No chain ends on a flop whose data
comes from a reset pin or from the other clock's flops, so no chain ends on a synchronizer's first stage.

In ``shift`` both clocks run at 100 MHz. The ASAP7 scan flop has only an inverted output, so each stage inverts the
data that it shifts. The chains are recorded beside the placed database for the scan shift simulation.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - unit
     - cells, plan
     - first synthesis, 24 entries
     - synthesis, 16 entries
   * - two load pipes, with bank and way selection
     - 18,000
     - 12,536
     - 12,264
   * - gathering buffer, store port, store lookup, recent-lookup table
     - 11,000
     - 28,402
     - 16,725
   * - load queue
     - 8,000
     - 15,801
     - 10,294
   * - miss registers, refill, drain, request arbiter
     - 6,000
     - 11,528
     - 11,667
   * - invalidation, tag write, reset walk, replacement
     - 3,000
     - 1,751
     - 1,785
   * - APB, synchronizers, sensor interface
     - 2,000
     - 666
     - 930
   * - core and top-level connections
     -
     - 598
     - 311
   * - total standard cells
     - 48,000
     - 71,282
     - 53,976

In the plan each load-queue entry costs about 330 cells, so ``LQ_DEPTH`` moves the total by 16 x 330 = 5,280 cells
over its range, from about 45,400 at 16 entries to 50,600 at 32. It is set at the first synthesis to the depth that
comes nearest the estimate of 48,000 cells.

The first synthesis, at the slow corner with ``LQ_DEPTH`` = 24, gave 71,282 standard cells, so ``LQ_DEPTH`` is 16,
the smallest depth. The synthesis of run place-1 at 16 entries, with the path cuts made after the first placement,
gives 53,976 standard cells, 12% over the plan. A queue entry costs about 640 cells with its share of the queue's
common logic, twice the plan's figure. The gathering buffer matches its 16 entries against both pipes' addresses in
every cycle, and the drain holds two 256-bit registers, so those groups are the furthest over. The count is
reported as it stands, with no function cut to reach the plan.

The planned size stays the estimate of about 48,000 cells, and sign-off bars the synthesized count at 1.5 times it,
72,000 cells. Synthesis gives 54,820 cells at ``LQ_DEPTH`` = 16, 1.14 times the plan, of which 48,936 are neither
buffers nor ties, the count that the bar reads (run signoff-16). The outline follows from the synthesized count at
52% starting utilization and 1.6 wide to 1 high, a die of 249.7 x 156.9 um, and closure keeps that outline.

Hazard rules
------------

These rules hold the design together. The protocol models check them, and the testbench covers the cases that they
produce.

1. A load takes bytes from exactly one matching buffer entry. A load that matches two entries, an entry that is
   draining, or the store in S0 or S1 is parked until only one entry that is not draining matches.
2. A load that misses and matches a buffer entry waits until the entry retires, and the L2 orders a read after every
   earlier write from this block.
3. A refill of line L sets hit and way in every buffer entry of L one cycle after the tag write. A victim clear or
   an invalidation of L clears them one cycle after its tag write. The drain does no cache work for L in that
   cycle.
4. An invalidation that meets a miss register for L is acknowledged, and that refill installs nothing. The register
   is closed. Its waiting loads complete once from the refilled way without a tag match and without bytes from the
   gathering buffer, and each is judged for replay at the invalidation.
5. A drain write of L sent while a miss register of L has its read outstanding closes that register in the same way,
   because the L2 served the read before the write.
6. After ``presetn`` alone the core domain's copy of the configuration reloads from the reset values. After
   ``rst_n`` alone it reloads from the APB registers.
7. A load that read its tag or table entry before an invalidation of its line took effect counts, for the replay
   rule, as having returned before it.
8. A drain write waits for a free bank. When loads hold the same two banks in every cycle, each drained doubleword
   in those banks takes one load slot after 8 cycles, and the loads lose about two slots for each 32-byte entry
   drained (1.67 loads and 0.67 stores a cycle with stores held while the port is not ready).
9. A store lookup that finds no free tag slot takes one from pipe 1 after 8 cycles, and the retried load also holds
   the common load ready at 0 for a cycle. Loads that never revisit a line beside sequential stores then lose about
   two slots for each new entry and fall to 1.69 a cycle, with 0.62 stores a cycle, because the four tag macros
   leave no spare read port.

The throughput target is met and measured on array traffic, whose loads move across the banks and revisit their
lines. The interface specification, section Throughput and latency, states the limits of rules 8 and 9.

Verification
------------

The testbench ``lsu_tb`` is written from the interface specification. It holds a transaction-level reference model
of the memory as the core must see it, an L2 model and a core driver, and checks every output in every cycle in which
the interface specification defines it. Each run prints a line per phase and ends with a summary line and
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - phases
   * - ``test=basic``
     - cold misses on both pipes, hits in cycle 4, stores with forwarding and read-merge-write, both pipes on one
       bank, evictions in two busy sets, a full load queue
   * - ``test=hazards``
     - loads behind a store in S0, S1 and the buffer, a stalled store port, two matching entries, a draining entry,
       partial doublewords, the 16-cycle idle and 64-cycle age drains, fences that wait for write acknowledges,
       drains against loads that hold their banks, store lookups beside a pipe 0 stream that reads its tags in
       every cycle
   * - ``test=coherence``
     - invalidations of absent and present lines, replay after an older miss, the notice after back-to-back commits,
       a refill overtaken by a drain write, an invalidation that meets a miss, a load that reads its set in the
       cycle of its line's install, invalidations of lines whose loads have committed, an invalidation accepted
       around the last refill beat of its line, random traffic with another core writing
   * - ``test=errors``
     - refill errors on either beat and both, an error after the victim was cleared, tag parity errors injected into
       each copy and found by a load of another line of the set, a parity clear held behind an invalidation's
       tag write, parity errors found by a load and a store lookup in one cycle, the refill error count stopping at
       255, APB registers and error responses
   * - ``test=sensor``
     - alarm latency, snapshot and sticky alarm, the configuration after each reset alone, ``scan_en`` holding the
       alarm low
   * - ``test=resets``
     - both resets at minimum length from a random state, each reset alone and both in mid-traffic, transfers in the
       first cycle after each reset, minimum-length resets across a transfer between the clocks, and STATUS reading
       3 within 40 ``pclk`` cycles after each reset
   * - ``test=random``, seeds 1 and 2
     - random loads, stores, commits, flushes, invalidations, refill errors and L2 back-pressure
   * - ``test=workload``
     - sustained array traffic after a warm-up, with the five throughput and latency figures
   * - ``test=parity_retire``
     - a store lookup whose parity clear is held back by an invalidation while its entry's write is already taken
   * - ``test=inv_stream,reset_events``
     - a miss refilled while the L2 presents an invalidation in every cycle, which must respond within 64 cycles,
       and a refill error or an alarm shortly before each reset, which ``rst_n`` alone must keep
   * - ``test=throughput_limits``
     - the two patterns that fall short of the rates (interface specification, section Throughput and latency)
       with floors on their figures, and the delay of a drain write after a lone store, a merging entry and a full
       entry

``make bench-probes`` builds the testbench with probes inside the two clock-crossing handshakes, which check that a
launched word stays stable until its acknowledge and that each capture equals it, and runs ``test=resets`` and
``test=inv_stream,reset_events`` on it. It runs in CI. The sign-off runs leave the probes out, because the bench may
not reach inside the design there.

The L2 model keeps the rules of the interface specification, section L2 interface. A line read takes its snapshot
of the line when the L2 accepts the read, so a refill can carry data older than a later drain write or another
core's write. Another core's write changes the memory and then sends an invalidation, and the next such write waits
for the acknowledge, as a core with total store order would. Invalidations without a write, as for a recall, go
freely. Another core writes only one doubleword of each line with address bit 38 set, and the core's own stores never
touch it, so the rule for the core's own stores and the rule for other cores' writes never meet in one doubleword.

``pclk`` runs at 10.037 ns in the testbench, so its phase moves against ``clk``. Scan shift is entered only in
``test=sensor``, with the core checks paused, and both resets follow it.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol. You run them with ``make model``, which builds each with Rumur, runs it with 4
threads and fails on an error, on a missing verdict or after 5 minutes. ``make model`` is not part of CI.

``l1_l2_messages`` holds the messages between the block and the L2 as atomic steps: line reads, the two refill
beats with their error flag, drain writes and ``l2_write_ack``, invalidations and ``l2_inv_ack``, silent evictions
and ``rst_n``. A message that its receiver does not expect in its state is an error. It has 2 lines, 2 miss
registers, 2 loads, 2 buffer entries, 2 owed acknowledges and 2 invalidations in flight. It checks that no cached
line is older than a write whose invalidation was acknowledged, that the directory covers every cached line, that
both sides agree on owed acknowledges and invalidations, and that every load, store, read and invalidation can
complete.

``lsu_pipeline`` follows the load pipes, the store port, the gathering buffer, the load queue, the miss register,
the recent-lookup table, both tag copies with parity and the invalidation unit cycle by cycle, with the stalls and
bypasses of this specification and the claim order of the interface specification. Both lines sit in one set of 2
ways and one bank row, so every request collides in tags, table and data. It has 2 loads, 2 buffer entries, one
miss register, a one-entry table and a queue of 3, and a run holds at most two writes (own stores or another
core's), one TAG_INJECT and one tag write to another set. The victim may be either way, which includes the
pseudo-random choice, and the L2 takes a request in every cycle but returns beats and sends invalidations at any
time.

The pipeline model checks ownership, data, order and deadlock. A line sits in one way, the table and the buffer
entries agree with the tags once they have followed a tag write, and every cached byte is the L2's or that of an
own store in flight. Every response holds, at one point between the load's acceptance and its response, the bytes
of the writes that the load may see: the other cores' writes, the own stores older than the load and a prefix of
the younger ones, each byte from the last of them to reach the L2. The committed loads must fit one order of the
other cores' writes, so a missing replay flag fails. A state with work in flight from which nothing moves is a
deadlock.

Three rules of this specification each answer a counterexample that the pipeline model gives without the rule. A
refill install waits while the invalidation unit holds an invalidation between its tag read and its tag write, or a
line stays cached after the acknowledge. A store lookup that finds a parity error on the only matching way is read
again after the parity clear; reported as a miss, its entry could retire while a tag write to another set held the
clear back, and a later load would return the line without the store's bytes. A load of a closed refill takes the
refilled way alone, never bytes from a younger buffer entry over a refill that lacks an older drained entry. Each rule
has a phase in ``test=coherence`` or ``test=errors``. Without the drain's rest in the cycle after a tag write, the
model gives no error.

The pipeline model leaves out a third load and with it the queue-full stall, two own stores together with another
core's write, a second waiting invalidation, refill errors, resets, other sets beyond the one port write, bank
conflicts between loads, the 8-cycle waits and the idle and age drain timers. It starts a drain in the first cycle
without a merge, and it does not look for livelock.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - model
     - states
     - time
     - result
   * - ``l1_l2_messages``
     - 1,162,707
     - 14 s
     - no error
   * - ``lsu_pipeline``
     - 5,799,464
     - 115 s
     - no error

The figures come from ``make model`` at commit 57fce11, with 4 threads.
